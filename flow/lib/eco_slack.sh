#!/bin/bash
# ----------------------------------------------------------------------------
# eco_slack.sh BLOCK  The hold ECO's slack sessions (hold_eco.tcl), one mode
# and one corner each, side by side on one thread each
# ----------------------------------------------------------------------------
# A session that fails, or that leaves no table or no summary line, fails
# the stage.
set -u
block=$1
build=build/$block
pids=()
for mode in func shift; do
    for corner in SS TT FF; do
        rm -f "$build/eco_slack_${mode}_${corner}.tsv"
        BLOCK=$block THREADS=1 ECO_STEP=slack MODE=$mode CORNER=$corner \
            openroad -exit -no_init -threads 1 -log "$build/eco_slack_${mode}_${corner}.log" \
            flow/lib/eco.tcl > /dev/null 2>&1 &
        pids+=($!)
    done
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for mode in func shift; do
    for corner in SS TT FF; do
        log=$build/eco_slack_${mode}_${corner}.log
        if [ ! -s "$build/eco_slack_${mode}_${corner}.tsv" ] || ! grep -q "^hold ECO: $mode $corner:" "$log"; then
            echo "eco_slack: the $mode session at $corner left no table or summary (see $log)" >&2
            status=1
        else
            grep "^hold ECO: $mode $corner:" "$log"
        fi
    done
done
for corner in SS TT FF; do
    if [ ! -s "$build/eco_delay_${corner}.tsv" ]; then
        echo "eco_slack: no delay table at $corner" >&2
        status=1
    fi
done
exit $status
