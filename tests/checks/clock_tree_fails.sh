#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_tree_fails.sh  Clock check must reject a partition without a tree
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

scratch=build/checks/test/clock_tree
mkdir -p "$scratch"
threads=${THREADS:-3}

# The placed partition has no clock tree yet: every clock net is one wire.
BLOCK=dfe_channel THREADS=$threads VIEWS=$scratch/views openroad -exit -no_init -threads "$threads" \
    tests/checks/placed_views.tcl > "$scratch/views.log" 2>&1 \
    || { echo "clock_tree_fails: could not write the placed views (see $scratch/views.log)"; exit 1; }

log=$scratch/clock_tree.log
if LEVEL=dfe_channel LEVEL_OUT=$scratch/views CORNER=SS OUT=$scratch/run \
        sta -no_init -no_splash -threads "$threads" -exit scripts/clock_tree.tcl > "$log" 2>&1; then
    echo "clock_tree_fails: the check passed without a clock tree (see $log)"
    exit 1
fi
if ! grep -q "^FAIL  clock dfe_channel SS skew" "$log"; then
    echo "clock_tree_fails: the check failed, but not on skew (see $log)"
    exit 1
fi
echo "clock_tree_fails: rejects the untreed partition: $(grep -m1 '^FAIL  clock dfe_channel SS skew' "$log" | tr -s ' ')"
