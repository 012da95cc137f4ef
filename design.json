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
    "files": ["tb/downy_vqm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=smoke"]
  },
  "spec": "doc/interface.rst",
  "model": "model/vqm_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
