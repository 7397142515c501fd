{
  "top": "aisrx",
  "files": [
    "rtl/aisrx_reset_sync.sv",
    "rtl/aisrx_clock_gate.sv",
    "rtl/aisrx_sram_512x32.sv",
    "rtl/aisrx_sram_256x32.sv",
    "rtl/aisrx_capture.sv",
    "rtl/aisrx_ring.sv",
    "rtl/aisrx_radix4.sv",
    "rtl/aisrx_fft.sv",
    "rtl/aisrx_spectrum.sv",
    "rtl/aisrx_lane.sv",
    "rtl/aisrx_refcand.sv",
    "rtl/aisrx_sched.sv",
    "rtl/aisrx_cordic.sv",
    "rtl/aisrx_decoder.sv",
    "rtl/aisrx_canceller_trial.sv",
    "rtl/aisrx_canceller.sv",
    "rtl/aisrx_msgout.sv",
    "rtl/aisrx_regs.sv",
    "rtl/aisrx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.02, "target_ns": 13.02},
    {"port": "aclk", "period_ns": 26.04, "target_ns": 26.04}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "aisrx_tb",
    "files": ["tb/aisrx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=flow",
      "+test=axi",
      "+test=lags",
      "+test=cancel",
      "+test=gain",
      "+test=doppler",
      "+test=margins",
      "+test=repeat",
      "+test=lanes +then=lanejob",
      "+test=history"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aisrx/receiver.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/aisrx_func.sdc"]},
  "goal": {"figure": "bench_hop_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
