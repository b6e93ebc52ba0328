{
  "top": "sgu",
  "files": [
    "rtl/sgu_pkg.sv",
    "rtl/sgu_sync.sv",
    "rtl/sgu_reset_mux.sv",
    "rtl/sgu_reset_sync.sv",
    "rtl/sgu_clock_gate.sv",
    "rtl/sgu_fifo.sv",
    "rtl/sgu_skid.sv",
    "rtl/sgu_stream_in.sv",
    "rtl/sgu_merge.sv",
    "rtl/sgu_dispatch.sv",
    "rtl/sgu_feature_ram.sv",
    "rtl/sgu_feature_bank.sv",
    "rtl/sgu_bf16_mul.sv",
    "rtl/sgu_lane.sv",
    "rtl/sgu_feature_xbar.sv",
    "rtl/sgu_psum_xbar.sv",
    "rtl/sgu_fp32_add.sv",
    "rtl/sgu_psum_ram.sv",
    "rtl/sgu_psum_bank.sv",
    "rtl/sgu_evict.sv",
    "rtl/sgu_ahb_regs.sv",
    "rtl/sgu_core_cdc.sv",
    "rtl/sgu_ctrl.sv",
    "rtl/sgu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sgu_tb",
    "files": [
      "rtl/macros/fakeram7_256x32.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "build/bench/tb/sgu_tb_pkg.sv",
      "build/bench/tb/sgu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=stalls",
      "+test=reset_core,reset_both,reset_core_ports",
      "+test=reset_bus,reset_bus_tiles",
      "+test=boundary",
      "+test=range",
      "+test=rounding",
      "+test=ahb,reset_bus_copy",
      "+test=conflict,reset_bus_fill",
      "+test=base_latch",
      "+test=psum_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sgu_ref.py",
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": [
        "rtl/macros/fakeram7_256x32.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "rtl/macros/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sgu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
