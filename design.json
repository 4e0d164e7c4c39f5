{
  "top": "scd_top",
  "files": [
    "rtl/scd_sync.sv",
    "rtl/scd_clock_gate.sv",
    "rtl/scd_sram_256x64.sv",
    "rtl/scd_input.sv",
    "rtl/scd_steer.sv",
    "rtl/scd_pack.sv",
    "rtl/scd_queue.sv",
    "rtl/scd_build.sv",
    "rtl/scd_strobe.sv",
    "rtl/scd_passthru.sv",
    "rtl/scd_regs.sv",
    "rtl/scd_top.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "cfg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "scd_tb",
    "files": [
      "model/scd_model.sv",
      "tb/scd_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=frames",
      "+test=swap",
      "+test=registers",
      "+test=calendar",
      "+test=zeros",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=slow_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scd_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
