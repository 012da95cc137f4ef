{
  "top": "downy_vqm",
  "files": [
    "rtl/vqm_pkg.sv",
    "rtl/vqm_sync.sv",
    "rtl/vqm_clock_gate.sv",
    "rtl/vqm_sram.sv",
    "rtl/vqm_reset.sv",
    "rtl/vqm_async_fifo.sv",
    "rtl/vqm_fabric.sv",
    "rtl/vqm_crossbar.sv",
    "rtl/vqm_config.sv",
    "rtl/vqm_profiles.sv",
    "rtl/vqm_ecc_encode.sv",
    "rtl/vqm_ecc_decode.sv",
    "rtl/vqm_threshold.sv",
    "rtl/vqm_bank.sv",
    "rtl/vqm_request.sv",
    "rtl/vqm_status.sv",
    "rtl/downy_vqm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "fab_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "downy_vqm_tb",
    "files": ["tb/vqm_ref_pkg.sv", "tb/downy_vqm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=ecc",
      "+test=hazard",
      "+test=deq_chase",
      "+test=sweep",
      "+test=backpressure",
      "+test=reset_core +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_fab +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vqm_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
