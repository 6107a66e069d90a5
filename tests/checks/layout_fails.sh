#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# layout_fails.sh  Layout check must reject a wide channel
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

database=${TOP_DATABASE:-build/alabaster_dfe/final.odb}
scratch=build/checks/test/layout
mkdir -p "$scratch"
openroad="openroad -exit -no_init -threads ${THREADS:-3}"

# u_channel_1 moved 5 um east widens the channel west of it to about 15 um
DATABASE=$database BAD_DATABASE=$scratch/moved.odb $openroad tests/checks/move_partition.tcl \
    > "$scratch/move.log" 2>&1 || { echo "layout_fails: could not write the moved database (see $scratch/move.log)"; exit 1; }

log=$scratch/check_layout.log
if BLOCK=alabaster_dfe DATABASE=$scratch/moved.odb $openroad scripts/check_layout.tcl > "$log" 2>&1; then
    echo "layout_fails: the check passed with a partition moved (see $log)"
    exit 1
fi
if ! grep -q "^FAIL  layout alabaster_dfe channels" "$log"; then
    echo "layout_fails: the check failed, but not on the channels (see $log)"
    exit 1
fi
echo "layout_fails: rejects the moved partition: $(grep -m1 '^FAIL  layout alabaster_dfe channels' "$log")"
