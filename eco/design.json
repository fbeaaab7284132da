{
  "top": "merapi_ofr",
  "files": [
    "rtl/ofr_pkg.sv",
    "rtl/ofr_clock_gate.sv",
    "rtl/ofr_sync.sv",
    "rtl/ofr_reset_sync.sv",
    "rtl/ofr_sram_64x256.sv",
    "rtl/ofr_sram_256x128.sv",
    "rtl/ofr_edge_slice.sv",
    "rtl/ofr_lane.sv",
    "rtl/ofr_outlier.sv",
    "rtl/ofr_gather.sv",
    "rtl/ofr_seq.sv",
    "rtl/ofr_flow_in.sv",
    "rtl/ofr_grad_in.sv",
    "rtl/ofr_out.sv",
    "rtl/ofr_apb.sv",
    "build/config/src/rtl/ofr_regs.sv",
    "rtl/merapi_ofr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "merapi_ofr_tb",
    "files": ["build/config/src/tb/merapi_ofr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=straddle",
      "+test=uniform",
      "+test=outlier",
      "+test=backpressure",
      "+test=framing",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=min_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ofr_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
