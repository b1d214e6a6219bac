{
  "top": "boxelder",
  "files": [
    "rtl/boxelder_pkg.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/chain_buffer.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/stream_input.sv",
    "rtl/register_file.sv",
    "rtl/ring_node.sv",
    "rtl/pilot_extractor.sv",
    "rtl/time_filter.sv",
    "rtl/estimate_slice.sv",
    "rtl/estimate_memory.sv",
    "rtl/frequency_interpolator.sv",
    "rtl/interference_canceller.sv",
    "rtl/decision_slice.sv",
    "rtl/decision_memory.sv",
    "rtl/equalizer.sv",
    "rtl/slicer.sv",
    "rtl/boxelder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "ring_clk", "period_ns": 80, "target_ns": 80}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "boxelder_tb",
    "files": ["tb/boxelder_tb_pkg.sv", "tb/ring_host.sv", "tb/boxelder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=boundary",
      "+test=stalls +seed=1",
      "+test=flags",
      "+test=core_reset",
      "+test=ring_drift",
      "+test=settings",
      "+test=saturate",
      "+test=constellations",
      "+test=clear",
      "+test=weak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/boxelder_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
