#!/bin/sh
# ----------------------------------------------------------------------------
# synth_front.sh  ASAP7 trial synthesis of dfe_front, cells per unit
# ----------------------------------------------------------------------------
# Run from the project root. Writes build/front/synth/.
set -e

build=build/front/synth
libraries=build/front/lib
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p $build $libraries

# uncompressed SS corner libraries for abc
for name in INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120; do
  [ -f $libraries/$name.lib ] || zcat $kit/asap7sc7p5t_$name.lib.gz > $libraries/$name.lib
done
sequential=$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
logic="-liberty $libraries/INVBUF_RVT_SS_nldm_220122.lib -liberty $libraries/SIMPLE_RVT_SS_nldm_211120.lib -liberty $libraries/AO_RVT_SS_nldm_211120.lib"

sources="rtl/common/dfe_clock_gate.v rtl/channel/dfe_divider.v rtl/channel/dfe_reset_release.v"
sources="$sources rtl/channel/dfe_nco_table.v rtl/channel/dfe_nco.v rtl/channel/dfe_mixer.v"
sources="$sources rtl/channel/dfe_halving_stage1.v rtl/channel/dfe_halving_stage2.v"
sources="$sources rtl/channel/dfe_cic_rail.v rtl/channel/dfe_cic.v rtl/channel/dfe_front.v"

# Assertions and their registers are removed before synthesis. abc crashes on
# the merged library when OA is added to AO, so the trial leaves OA out.
yosys -q -l $build/dfe_front.log -p "
read_liberty -lib $sequential
read_verilog -sv $sources
chformal -remove
synth -top dfe_front
dfflegalize -cell \$_DFF_P_ 01
dfflibmap -liberty $sequential
abc $logic
opt_clean
tee -o $build/dfe_front.stat stat -liberty $sequential $logic
write_verilog -noattr $build/dfe_front.v
"

yosys -q -l $build/dfe_reset_sync.log -p "
read_liberty -lib $sequential
read_verilog -sv rtl/common/dfe_reset_sync.v
synth -top dfe_reset_sync
dfflibmap -liberty $sequential
abc $logic
opt_clean
tee -o $build/dfe_reset_sync.stat stat -liberty $sequential $logic
"
