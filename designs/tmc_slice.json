{
  "top": "tmc_slice",
  "files": [
    "rtl/common/tmc_pkg.sv",
    "rtl/common/tmc_clock_gate.sv",
    "rtl/common/tmc_sram_64x64.sv",
    "rtl/slice/tmc_bank_arbiter.sv",
    "rtl/slice/tmc_cleaner.sv",
    "rtl/slice/tmc_result_buffer.sv",
    "rtl/slice/tmc_search_lane.sv",
    "rtl/slice/tmc_slice.sv",
    "rtl/slice/tmc_slice_config.sv",
    "rtl/slice/tmc_slice_control.sv",
    "rtl/slice/tmc_stub_writer.sv",
    "rtl/slice/tmc_track_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.998,
      "target_ns": 0.998
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "tmc_tb",
    "files": [
      "rtl/common/tmc_pkg.sv",
      "rtl/common/tmc_sync.sv",
      "rtl/common/tmc_sync_clear.sv",
      "rtl/common/tmc_clock_mux.sv",
      "views/tmc_pll_model.sv",
      "rtl/top/tmc_flop_fifo.sv",
      "rtl/top/tmc_clock_reset.sv",
      "rtl/top/tmc_framing.sv",
      "rtl/top/tmc_event_count.sv",
      "rtl/top/tmc_config.sv",
      "rtl/top/tmc_ingress.sv",
      "rtl/top/tmc_trunk.sv",
      "rtl/top/tmc_merge_select.sv",
      "rtl/top/tmc_merge.sv",
      "rtl/top/tmc_east.sv",
      "rtl/top/tmc.sv",
      "tb/tmc_bank_probe.sv",
      "tb/tmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=warm_reset",
      "+test=pll_reset",
      "+test=sparse",
      "+test=overlap",
      "+test=full_empty_full",
      "+test=contention",
      "+test=config",
      "+test=framing",
      "+test=overflow",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmc_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/tmc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Prototype Track-Finding Processor for the Level-1 Trigger of the CMS Endcap Muon System",
      "The Hardware Track Finder Processor in CMS at CERN"
    ]
  }
}
