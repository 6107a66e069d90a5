#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff_gate_fails.sh  Sign-off gate must stop short of SIGNOFF PASS
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

scratch=$PWD/build/checks/test/signoff_gate
status=0
rm -rf "$scratch"
mkdir -p "$scratch"

# Stub targets, read by every sub-make through MAKEFILES, so that the gate
# runs its own recipe on a build folder with nothing in it but report.json
# files, and no flow, sign-off, check or hand-off view runs.
cat > "$scratch/stubs.mk" <<'MAKE'
.PHONY: stub-pass stub-fail
stub-pass:
	@echo "stub: pass"
stub-fail:
	@echo "stub: fail"; exit 1
MAKE
export MAKEFILES=$scratch/stubs.mk

# One case: the verdict of each level (none for a missing report.json), the
# stubs for the levels' make, the checks and the hand-off, the exit status
# and the last line expected
gate() {
    local name=$1 channel=$2 top=$3 levels=$4 checks=$5 handoff=$6 expected_status=$7 expected_line=$8
    local build=$scratch/$name log=$scratch/$name.log
    for level in dfe_channel:$channel alabaster_dfe:$top; do
        mkdir -p "$build/signoff/${level%%:*}"
        [ "${level#*:}" = none ] || echo "{\"verdict\": \"${level#*:}\"}" > "$build/signoff/${level%%:*}/report.json"
    done
    make --no-print-directory signoff BUILD="$build" SIGNOFF_LEVELS=$levels CHECKS=$checks HANDOFF_TARGETS=$handoff \
        > "$log" 2>&1
    local exit_status=$?
    # the gate's own last line, before make's error line
    local last
    last=$(grep -v '^make' "$log" | tail -n 1)
    if [ "$expected_status" = 0 ] && [ $exit_status -ne 0 ]; then
        echo "signoff_gate_fails: $name: exit $exit_status where 0 was expected (see $log)"
        status=1
    elif [ "$expected_status" != 0 ] && [ $exit_status -eq 0 ]; then
        echo "signoff_gate_fails: $name: exit 0, the gate let it through (see $log)"
        status=1
    elif [ "$last" != "$expected_line" ]; then
        echo "signoff_gate_fails: $name: last line '$last', not '$expected_line' (see $log)"
        status=1
    else
        echo "signoff_gate_fails: $name: exit $exit_status, $last"
    fi
}

gate open_top_checks_fail PASS OPEN stub-pass stub-fail stub-pass 1 \
    "signoff: stopped by alabaster_dfe (SIGNOFF OPEN), project checks (FAIL)"
gate open_channel_alone OPEN PASS stub-pass stub-pass stub-pass 1 \
    "signoff: stopped by dfe_channel (SIGNOFF OPEN)"
gate fail_and_missing FAIL none stub-pass stub-pass stub-fail 1 \
    "signoff: stopped by dfe_channel (SIGNOFF FAIL), alabaster_dfe (no report.json), hand-off views (FAIL)"
gate partial_and_levels_make PARTIAL PASS stub-fail stub-pass stub-pass 1 \
    "signoff: stopped by sign-off levels (make FAIL), dfe_channel (SIGNOFF PARTIAL)"
gate no_checks PASS PASS stub-pass "" stub-pass 1 \
    "signoff: stopped by project checks (FAIL)"

# The gate passes only where everything does.
gate all_pass PASS PASS stub-pass stub-pass stub-pass 0 "signoff: PASS"

exit $status
