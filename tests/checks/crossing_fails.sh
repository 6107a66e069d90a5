#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# crossing_fails.sh  Pin agreement must reject a top slack off by 100 ps
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

flat=build/checks/flat
scratch=build/checks/test/crossing
for corner in SS FF; do
    [ -f "$flat/$corner/pins.tsv" ] || { echo "crossing_fails: run make check-flat-timing first ($flat/$corner/pins.tsv)"; exit 1; }
    mkdir -p "$scratch/timing/func/$corner"
done

# The top's sign-off timing, with the setup slack on u_channel_3/tc_valid
# raised by 100 ps at SS, as a view that misses a path inside would show it.
cp "$TOP_OUT/timing/func/FF/sta.tsv" "$scratch/timing/func/FF/sta.tsv" || exit 1
awk -F'\t' 'BEGIN { OFS = "\t" }
    $1 == "slack" && $2 == "max" && $6 == "u_channel_3/tc_valid" { $5 = sprintf("%.6f", $5 + 0.1); changed = 1 }
    { print }
    END { if (!changed) exit 1 }' "$TOP_OUT/timing/func/SS/sta.tsv" > "$scratch/timing/func/SS/sta.tsv" \
    || { echo "crossing_fails: no setup slack on u_channel_3/tc_valid in the sign-off timing"; exit 1; }

# The comparison must list the shifted pin, which it does not list on the
# sign-off timing as it stands.
mkdir -p "$scratch/original"
python3 scripts/crossing_report.py --flat "$flat" --signoff "$TOP_OUT" --report "$scratch/original/crossing_report.rst" \
    > "$scratch/original.log" 2>&1
[ -f "$scratch/original/crossing_report.rst" ] || { echo "crossing_fails: no report on the sign-off timing (see $scratch/original.log)"; exit 1; }
if grep -q "^- SS setup u_channel_3/tc_valid:" "$scratch/original/crossing_report.rst"; then
    echo "crossing_fails: u_channel_3/tc_valid is already over the tolerance on the sign-off timing"
    exit 1
fi

log=$scratch/crossing.log
if python3 scripts/crossing_report.py --flat "$flat" --signoff "$scratch" --report "$scratch/crossing_report.rst" \
        > "$log" 2>&1; then
    echo "crossing_fails: the comparison passed with a pin 100 ps off (see $log)"
    exit 1
fi
if ! grep -q "^- SS setup u_channel_3/tc_valid:" "$scratch/crossing_report.rst"; then
    echo "crossing_fails: the report failed, but does not list the shifted pin (see $scratch/crossing_report.rst)"
    exit 1
fi
echo "crossing_fails: rejects the shifted pin: $(grep -m1 '^FAIL  partition pins' "$log" | cut -c1-80) ..., lists $(grep -m1 '^- SS setup u_channel_3/tc_valid:' "$scratch/crossing_report.rst")"
