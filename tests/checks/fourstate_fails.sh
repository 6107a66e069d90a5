#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fourstate_fails.sh  Four-state check must reject an unreset control output
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

netlist=${CHANNEL_NETLIST:-build/signoff/dfe_channel/layout/final.v}
models=${CELL_MODELS:-build/checks/cells/asap7_cells.v}
scratch=build/checks/test/fourstate
status=0
rm -rf "$scratch"
mkdir -p "$scratch"
cp -r rtl "$scratch/rtl"

# Expect the check to fail on the case, with a line matching pattern
expect_failure() {
    local case=$1 pattern=$2 log=$3
    shift 3
    if python3 scripts/fourstate.py "$@" > "$log" 2>&1; then
        echo "fourstate_fails: the check passed with $case (see $log)"
        status=1
    elif ! grep -q "$pattern" "$log"; then
        echo "fourstate_fails: the check failed with $case, but not on its cause (see $log)"
        status=1
    else
        echo "fourstate_fails: rejects $case: $(grep -m1 '^FAIL' "$log" | cut -c1-150)"
    fi
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# out_eob loses its reset, so it stays unknown until the first beat
python3 - "$scratch/rtl/channel/dfe_output.v" <<'PYTHON' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
line = "      out_eob <= 1'b0;\n"
if text.count(line) != 1:
    sys.exit('fourstate_fails: the reset of out_eob is not found once in %s' % path)
open(path, 'w').write(text.replace(line, ''))
PYTHON

expect_failure "out_eob without reset in the RTL" "^FAIL  four-state dfe_channel RTL" "$scratch/rtl.log" \
    --level dfe_channel --rtl "$scratch/rtl" --build "$scratch/rtl_run"
grep -q "^unknown control" "$scratch/rtl_run/fourstate.log" || {
    echo "fourstate_fails: no unknown control reported in $scratch/rtl_run/fourstate.log"; status=1; }

# ----------------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------------
# The out_eob register takes its own inverted output as data, so it toggles
# from the unknown it starts with and never leaves it.
python3 - "$netlist" "$scratch/unreset.v" <<'PYTHON' || exit 1
import re
import sys
text = open(sys.argv[1]).read()
flops = [flop for flop in re.finditer(r'\n\s*(\w+)\s+(\\?\S*out_eob\S*)\s*\((.*?)\);', text, re.S)
         if '.QN(' in flop.group(3) and '.D(' in flop.group(3)]
if len(flops) != 1:
    sys.exit('fourstate_fails: %d registers of out_eob in %s, one expected' % (len(flops), sys.argv[1]))
flop = flops[0]
output = re.search(r'\.QN\(([^()]*)\)', flop.group(3)).group(1)
body = re.sub(r'\.D\([^()]*\)', '.D(%s)' % output, flop.group(3))
text = text[:flop.start(3)] + body + text[flop.end(3):]
print('fourstate_fails: %s %s takes D from its own QN (%s)' % (flop.group(1), flop.group(2), output.strip()))
open(sys.argv[2], 'w').write(text)
PYTHON

expect_failure "the out_eob register without reset in the final netlist" "^FAIL  four-state dfe_channel netlist" \
    "$scratch/netlist.log" --level dfe_channel --netlist "$scratch/unreset.v" --models "$models" \
    --build "$scratch/netlist_run"
grep -q "^unknown control" "$scratch/netlist_run/fourstate.log" || {
    echo "fourstate_fails: no unknown control reported in $scratch/netlist_run/fourstate.log"; status=1; }

# An input that the bench does not drive, as a scan port left open would be
python3 - "$netlist" "$scratch/open_input.v" <<'PYTHON' || exit 1
import re
import sys
text = open(sys.argv[1]).read()
header = re.search(r'(?:^|\n)module\s+dfe_channel\s*\(', text)
if not header:
    sys.exit('fourstate_fails: module dfe_channel not found in %s' % sys.argv[1])
end = text.index(');', header.end()) + 2
text = text[:header.end()] + 'scan_mode, ' + text[header.end():end] + '\n  input scan_mode;' + text[end:]
open(sys.argv[2], 'w').write(text)
PYTHON

expect_failure "an input the bench leaves open" "inputs scan_mode of .* are not driven by the bench" \
    "$scratch/open_input.log" --level dfe_channel --netlist "$scratch/open_input.v" --models "$models" \
    --build "$scratch/open_input_run"

exit $status
