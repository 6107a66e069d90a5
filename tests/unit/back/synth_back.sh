#!/bin/sh
# ----------------------------------------------------------------------------
# synth_back.sh  ASAP7 trial synthesis of dfe_channel, cells per unit
# ----------------------------------------------------------------------------
# Run from the project root. Writes build/back/synth/. An argument of
# "plain" maps multipliers without Booth recoding.
set -e

build=build/back/synth
libraries=build/back/synth/lib
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p $build $libraries

# uncompressed SS corner libraries for abc
for name in AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122; do
  [ -f $libraries/$name.lib ] || zcat $kit/asap7sc7p5t_$name.lib.gz > $libraries/$name.lib
done
sequential=$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
logic="-liberty $libraries/AO_RVT_SS_nldm_211120.lib -liberty $libraries/OA_RVT_SS_nldm_211120.lib"
logic="$logic -liberty $libraries/SIMPLE_RVT_SS_nldm_211120.lib -liberty $libraries/INVBUF_RVT_SS_nldm_220122.lib"

booth=-booth
[ "$1" = plain ] && booth=

sources="rtl/common/dfe_clock_gate.v"
for name in dfe_divider dfe_reset_release dfe_nco_table dfe_nco dfe_mixer dfe_halving_stage1 \
            dfe_halving_stage2 dfe_cic_rail dfe_cic dfe_front dfe_control dfe_prefilter dfe_resampler \
            dfe_halfband dfe_shaping_fir dfe_output dfe_channel; do
  sources="$sources rtl/channel/$name.v"
done

# Assertions and their registers are removed before synthesis.
yosys -q -l $build/dfe_channel.log -p "
read_liberty -lib $sequential
read_verilog -sv -Irtl -Irtl/channel $sources
chformal -remove
synth -top dfe_channel $booth
dfflibmap -liberty $sequential
abc $logic
opt_clean
tee -o $build/dfe_channel.stat stat
"
grep -A40 "design hierarchy" $build/dfe_channel.stat | grep -E "^ +[0-9]+ "
