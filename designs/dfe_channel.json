{
  "top": "dfe_channel",
  "files": [
    "rtl/common/dfe_clock_gate.v",
    "rtl/channel/dfe_channel.v",
    "rtl/channel/dfe_cic.v",
    "rtl/channel/dfe_cic_rail.v",
    "rtl/channel/dfe_control.v",
    "rtl/channel/dfe_divider.v",
    "rtl/channel/dfe_front.v",
    "rtl/channel/dfe_halfband.v",
    "rtl/channel/dfe_halving_stage1.v",
    "rtl/channel/dfe_halving_stage2.v",
    "rtl/channel/dfe_mixer.v",
    "rtl/channel/dfe_nco.v",
    "rtl/channel/dfe_nco_table.v",
    "rtl/channel/dfe_output.v",
    "rtl/channel/dfe_prefilter.v",
    "rtl/channel/dfe_resampler.v",
    "rtl/channel/dfe_reset_release.v",
    "rtl/channel/dfe_shaping_fir.v"
  ],
  "inc": [
    "rtl",
    "rtl/channel"
  ],
  "clocks": [
    {
      "port": "clk_f",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "in_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dfe_channel_tb",
    "files": [
      "tb/dfe_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=partition_rate_high",
      "+test=partition_rate_low",
      "+test=partition_reset",
      "+test=partition_sync",
      "+test=partition_boundary",
      "+test=partition_rates",
      "+test=partition_cut"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/channel.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfe_channel/setup.tcl",
    "sdc": [
      "constraints/dfe_channel.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
