#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift_fails.sh  Scan shift check must reject a broken chain
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

netlist=${CHANNEL_NETLIST:-build/signoff/dfe_channel/layout/final.v}
chains=${CHANNEL_CHAINS:-build/dfe_channel/scan_chains.json}
models=${CELL_MODELS:-build/checks/cells/asap7_cells.v}
scratch=build/checks/test/scan_shift
mkdir -p "$scratch"

# One scan flop in the middle of the netlist takes its own output as scan
# input, so the chain through it is cut there.
python3 - "$netlist" "$scratch/broken.v" <<'PYTHON' || exit 1
import re
import sys
text = open(sys.argv[1]).read()
flops = list(re.finditer(r'SDF[HL]\w+\s+(\S+)\s*\((.*?)\);', text, re.S))
if not flops:
    sys.exit('scan_shift_fails: no scan flop in %s' % sys.argv[1])
for flop in flops[len(flops) // 2:]:
    pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', flop.group(2)))
    if pins.get('SI') and pins.get('QN') and pins['SI'] != pins['QN']:
        body = re.sub(r'\.SI\([^()]*\)', '.SI(%s)' % pins['QN'], flop.group(2))
        text = text[:flop.start(2)] + body + text[flop.end(2):]
        print('scan_shift_fails: %s takes SI from its own QN (%s)' % (flop.group(1), pins['QN']))
        break
else:
    sys.exit('scan_shift_fails: no stitched scan flop found')
open(sys.argv[2], 'w').write(text)
PYTHON

log=$scratch/scan_shift.log
if python3 scripts/scan_shift.py --module dfe_channel --netlist "$scratch/broken.v" --chains "$chains" \
        --models "$models" --build "$scratch/run" > "$log" 2>&1; then
    echo "scan_shift_fails: the check passed with a cut chain (see $log)"
    exit 1
fi
if ! grep -q "^FAIL  scan chain" "$log"; then
    echo "scan_shift_fails: the check failed, but on no chain (see $log)"
    exit 1
fi
echo "scan_shift_fails: rejects the cut chain: $(grep -m1 '^FAIL  scan chain' "$log")"
