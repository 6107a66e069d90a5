#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_floorplan_fails.sh  Floorplan check must reject a wrong plan
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

scratch=build/check_floorplan_bad
mkdir -p "$scratch"
threads=${THREADS:-8}
status=0

# Expect the check to fail on the settings file given, and say why
expect_failure() {
    local block=$1 settings=$2 item=$3
    local log=$scratch/$block.$(basename "$settings" .tcl).log
    if BLOCK=$block SETTINGS=$settings openroad -exit -no_init -threads "$threads" \
        scripts/check_floorplan.tcl > "$log" 2>&1; then
        echo "check_floorplan: $block passed with $settings, expected a failure of '$item'"
        status=1
    elif ! grep -q "^FAIL  $item" "$log"; then
        echo "check_floorplan: $block failed with $settings, but not on '$item' (see $log)"
        status=1
    else
        echo "check_floorplan: $block rejects $settings: $(grep "^FAIL  $item" "$log" | head -1)"
    fi
}

# Partition routed up to M7
sed 's/^set signal_layers .*/set signal_layers   {M2 M7}/' flow/dfe_channel/setup.tcl > $scratch/dfe_channel_m7.tcl
expect_failure dfe_channel $scratch/dfe_channel_m7.tcl "signal layers"

# Top with the south row unmirrored, once the top is placed
if [ -f build/alabaster_dfe/place.odb ]; then
    sed 's/^set south_row .*/set south_row       R0/' flow/alabaster_dfe/setup.tcl > $scratch/alabaster_dfe_r0.tcl
    expect_failure alabaster_dfe $scratch/alabaster_dfe_r0.tcl "row orientations"
fi

exit $status
