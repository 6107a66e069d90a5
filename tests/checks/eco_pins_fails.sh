#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_pins_fails.sh  The routed ECO's pin check fails on a spoilt net
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."
database=${ROUTED_DB:-build/dfe_channel/detail.odb}
[ -f "$database" ] || { echo "eco_pins_fails: no routed database at $database (run make detail-dfe_channel)"; exit 1; }
ROUTED_DB=$database openroad -exit -no_init -threads 1 tests/checks/eco_pins.tcl
