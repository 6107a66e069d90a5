#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing_fails.sh  Flat timing must reject a clk_f period it misses
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

scratch=build/checks/test/flat_timing
mkdir -p "$scratch"

# The same design against a 600 ps clk_f, which no path of the mixer meets
sed 's/-period 888.9 /-period 600 /' constraints/alabaster_dfe.func.sdc > "$scratch/fast.sdc"
grep -q -- '-period 600 ' "$scratch/fast.sdc" || { echo "flat_timing_fails: clk_f period not found in the SDC"; exit 1; }

log=$scratch/flat_timing.log
if CORNER=SS SDC_FUNC=$scratch/fast.sdc OUT=$scratch/SS \
        sta -no_init -no_splash -threads "${THREADS:-3}" -exit scripts/flat_timing.tcl > "$log" 2>&1; then
    echo "flat_timing_fails: the check passed at a 600 ps clk_f (see $log)"
    exit 1
fi
if ! grep -q "^FAIL  flat timing SS  setup -" "$log"; then
    echo "flat_timing_fails: the check failed, but not on setup (see $log)"
    exit 1
fi
echo "flat_timing_fails: rejects a 600 ps clk_f: $(grep -m1 '^FAIL  flat timing' "$log")"
