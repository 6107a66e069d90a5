#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_inputs_fails.sh  The scan-input check must reject functional inputs and latches
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

scratch=build/checks/test/scan_inputs
mkdir -p "$scratch"

# The ADC data ports reach D pins of the front end, which the check must name
log=$scratch/scan_inputs.log
if SCAN_PORTS='adc_data*' TOP_OUT=${TOP_OUT:-build/signoff/alabaster_dfe} CHANNEL_OUT=${CHANNEL_OUT:-build/signoff/dfe_channel} \
        sta -no_init -no_splash -threads "${THREADS:-3}" -exit scripts/scan_inputs.tcl > "$log" 2>&1; then
    echo "scan_inputs_fails: the check passed on the ADC data ports (see $log)"
    exit 1
fi
if ! grep -q "^FAIL  scan inputs: [0-9]* of [0-9]* endpoints are not SI pins" "$log"; then
    echo "scan_inputs_fails: the check failed, but not on the endpoints (see $log)"
    exit 1
fi
echo "scan_inputs_fails: rejects the ADC data ports: $(grep -m1 '^FAIL  scan inputs' "$log" | cut -c1-160)"

# The top's correction-router registers drive functional logic, which the
# lockup part of the check must name when given them in place of the latches
log=$scratch/scan_lockups.log
if SCAN_LOCKUPS='u_router.*' TOP_OUT=${TOP_OUT:-build/signoff/alabaster_dfe} CHANNEL_OUT=${CHANNEL_OUT:-build/signoff/dfe_channel} \
        sta -no_init -no_splash -threads "${THREADS:-3}" -exit scripts/scan_inputs.tcl > "$log" 2>&1; then
    echo "scan_inputs_fails: the lockup check passed on functional registers (see $log)"
    exit 1
fi
if ! grep -q "^FAIL  scan lockups: [0-9]* of [0-9]* endpoints are not SI pins" "$log"; then
    echo "scan_inputs_fails: the lockup check failed, but not on the endpoints (see $log)"
    exit 1
fi
echo "scan_inputs_fails: rejects functional registers as lockups: $(grep -m1 '^FAIL  scan lockups' "$log" | cut -c1-160)"
