#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fourstate_fails.sh  Four-state check must reject an unreset control output
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

scratch=build/checks/test/fourstate
rm -rf "$scratch"
mkdir -p "$scratch"
cp -r rtl "$scratch/rtl"

# out_eob loses its reset, so it stays unknown until the first beat
python3 - "$scratch/rtl/channel/dfe_output.v" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
line = "      out_eob <= 1'b0;\n"
if text.count(line) != 1:
    sys.exit('fourstate_fails: the reset of out_eob is not found once in %s' % path)
open(path, 'w').write(text.replace(line, ''))
PYTHON
[ $? -eq 0 ] || exit 1

log=$scratch/fourstate.log
if python3 scripts/fourstate.py --level dfe_channel --rtl "$scratch/rtl" --build "$scratch/run" > "$log" 2>&1; then
    echo "fourstate_fails: the check passed with out_eob unreset (see $log)"
    exit 1
fi
if ! grep -q "^unknown control\|^FAIL  four-state dfe_channel RTL" "$scratch/run/fourstate.log" "$log"; then
    echo "fourstate_fails: the check failed, but not on an unknown control output (see $log)"
    exit 1
fi
echo "fourstate_fails: rejects out_eob without reset: $(grep -m1 '^FAIL' "$log" | cut -c1-150)"
