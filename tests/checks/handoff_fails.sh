#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff_fails.sh  Read-back must reject a lost port and moved slack
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

handoff=${HANDOFF:-build/handoff}
python=${PYTHON:-python3}
level=alabaster_dfe
scratch=build/checks/test/handoff
status=0

for file in lib/${level}_SS.lib readback/model/$level/SS/ports.tsv readback/model/$level/SS/wrapper.v \
        readback/flat/$level/func/SS/ports_nominal_nocrpr.tsv; do
    [ -f "$handoff/$file" ] || { echo "handoff_fails: run make handoff first ($handoff/$file)"; exit 1; }
done

# A copy of the hand-off whose views are links to the real ones, and whose
# model results are files of its own, so that one view can be spoilt.
rm -rf "$scratch"
mkdir -p "$scratch/handoff/lib" "$scratch/readback"
for folder in lef netlist sdc spef; do
    ln -s "$(realpath "$handoff/$folder")" "$scratch/handoff/$folder"
done
for file in "$handoff"/lib/*; do
    ln -s "$(realpath "$file")" "$scratch/handoff/lib/$(basename "$file")"
done
ln -s "$(realpath "$handoff/readback/flat")" "$scratch/readback/flat"
cp -r "$handoff/readback/model" "$scratch/readback/model"

compare() {
    "$python" scripts/handoff_readback.py compare --level $level --handoff "$scratch/handoff" \
        --readback "$scratch/readback" --interface doc/interface.rst --setup flow/$level/setup.tcl
}

# Expect an item of the read-back to fail on the spoilt views
expect_failure() {
    local log=$scratch/$1.log case=$2 item=$3
    if compare > "$log" 2>&1; then
        echo "handoff_fails: the read-back passed with $case (see $log)"
        status=1
    elif ! grep -q "^FAIL  hand-off $level $item" "$log"; then
        echo "handoff_fails: the read-back failed with $case, but not on $item (see $log)"
        status=1
    else
        echo "handoff_fails: rejects $case: $(grep -m1 "^FAIL  hand-off $level $item" "$log" | cut -c1-150)"
    fi
}

# Both items must pass on the hand-off as it stands.
compare > "$scratch/original.log" 2>&1
for item in "Liberty pins SS" "model vs flat SS"; do
    if ! grep -q "^PASS  hand-off $level $item" "$scratch/original.log"; then
        echo "handoff_fails: '$item' does not pass on the hand-off as it stands (see $scratch/original.log)"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# A timing model that lost a port
# ----------------------------------------------------------------------------
rm "$scratch/handoff/lib/${level}_SS.lib"
"$python" - "$handoff/lib/${level}_SS.lib" "$scratch/handoff/lib/${level}_SS.lib" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("tc_valid")')
depth = 0
for end in range(text.index('{', start), len(text)):
    depth += {'{': 1, '}': -1}.get(text[end], 0)
    if depth == 0:
        break
open(sys.argv[2], 'w').write(text[:start] + text[end + 1:])
PYTHON
grep -q 'pin("tc_valid")' "$scratch/handoff/lib/${level}_SS.lib" && { echo "handoff_fails: tc_valid not removed"; exit 1; }
expect_failure port "a model without tc_valid" "Liberty pins SS"

# The same model must not link in the wrapper either.
mkdir -p "$scratch/model"
cp "$handoff/readback/model/$level/SS/wrapper.v" "$handoff/readback/model/$level/SS/wrapper.sdc" "$scratch/model/"
log=$scratch/wrapper.log
if LEVEL=$level CORNER=SS HANDOFF=$scratch/handoff OUT=$scratch/model \
        openroad -exit -no_init -threads "${THREADS:-4}" scripts/handoff_wrapper.tcl > "$log" 2>&1; then
    echo "handoff_fails: the wrapper linked a model without tc_valid (see $log)"
    status=1
elif ! grep -q "^FAIL  hand-off model $level SS" "$log"; then
    echo "handoff_fails: the wrapper session failed without its verdict line (see $log)"
    status=1
else
    echo "handoff_fails: the wrapper rejects it: $(grep -m1 "^FAIL  hand-off model" "$log" | cut -c1-150)"
fi
ln -sf "$(realpath "$handoff/lib/${level}_SS.lib")" "$scratch/handoff/lib/${level}_SS.lib"

# ----------------------------------------------------------------------------
# A model slack moved past the tolerance
# ----------------------------------------------------------------------------
# dm_valid's setup slack in the model becomes the flat figure that the
# comparison reads (without derates or the reconvergence credit) plus the
# tolerance and 10 ps.
"$python" - "$handoff/readback/flat/$level/func/SS/ports_nominal_nocrpr.tsv" "$handoff/readback/model/$level/SS/ports.tsv" \
        "$scratch/readback/model/$level/SS/ports.tsv" <<'PYTHON' || { echo "handoff_fails: no setup slack on dm_valid"; exit 1; }
import sys
sys.path.insert(0, 'scripts')
import handoff_readback
flat = handoff_readback.port_slacks(sys.argv[1])[('dm_valid', 'max')]
changed = 0
with open(sys.argv[2]) as source, open(sys.argv[3], 'w') as spoilt:
    for line in source:
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'dm_valid' and fields[2] == 'max' and flat is not None:
            fields[3] = '%.2f' % (flat + handoff_readback.TOLERANCE_PS + 10)
            changed += 1
        spoilt.write('\t'.join(fields) + '\n')
sys.exit(0 if changed == 1 else 1)
PYTHON
expect_failure slack "dm_valid's setup slack 10 ps past the tolerance" "model vs flat SS"

# ----------------------------------------------------------------------------
# An early model that is the late one
# ----------------------------------------------------------------------------
# The wrapper reads the late model, under the early twin's library name, in
# place of the twin. Its outputs then read the late clock-to-output arcs on
# hold paths, later than the netlist's earliest path (20.8 ps later at SS on
# dm_chan[2] on the build of 2026-12-21, 29.1 ps more hold slack than the
# flat run without the credit).
rm -rf "$scratch/readback/model/$level/SS"
cp -r "$handoff/readback/model/$level/SS" "$scratch/readback/model/$level/SS"
rm -f "$scratch/handoff/lib/${level}_SS_early.lib"
sed "1s/^library (${level}_SS) {/library (${level}_SS_early) {/" "$handoff/lib/${level}_SS.lib" \
    > "$scratch/handoff/lib/${level}_SS_early.lib"
grep -q "^library (${level}_SS_early) {" "$scratch/handoff/lib/${level}_SS_early.lib" \
    || { echo "handoff_fails: the late model's library was not renamed"; exit 1; }
log=$scratch/early_wrapper.log
if ! LEVEL=$level CORNER=SS HANDOFF=$scratch/handoff OUT=$scratch/readback/model/$level/SS \
        openroad -exit -no_init -threads "${THREADS:-4}" scripts/handoff_wrapper.tcl > "$log" 2>&1; then
    echo "handoff_fails: the wrapper did not run with the late model as its early twin (see $log)"
    status=1
else
    expect_failure early "the late model as its own early twin" "model vs flat SS"
fi
rm -f "$scratch/handoff/lib/${level}_SS_early.lib"
ln -s "$(realpath "$handoff/lib/${level}_SS_early.lib")" "$scratch/handoff/lib/${level}_SS_early.lib"
exit $status
