{
  "top": "alabaster_dfe",
  "files": [
    "rtl/common/dfe_clock_gate.v",
    "rtl/common/dfe_coef_ram.v",
    "rtl/common/dfe_context_ram.v",
    "rtl/common/dfe_reset_sync.v",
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
    "rtl/channel/dfe_shaping_fir.v",
    "rtl/top/alabaster_dfe.v",
    "rtl/top/dfe_beat_fifo.v",
    "rtl/top/dfe_burst_queue.v",
    "rtl/top/dfe_burst_scheduler.v",
    "rtl/top/dfe_config_decoder.v",
    "rtl/top/dfe_correction_router.v",
    "rtl/top/dfe_memory_interface.v",
    "rtl/top/dfe_output_arbiter.v",
    "rtl/top/dfe_sample_spine.v",
    "rtl/top/dfe_top_clocking.v"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "alabaster_dfe_tb",
    "files": [
      "tb/alabaster_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sync",
      "+test=block_reset",
      "+test=channel_reset",
      "+test=boundary",
      "+test=backpressure",
      "+test=coefficients",
      "+test=late",
      "+test=loop_high",
      "+test=loop_low",
      "+test=cut_corrections",
      "+test=commit_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "dfe_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alabaster_dfe/setup.tcl",
    "sdc": [
      "constraints/alabaster_dfe.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
