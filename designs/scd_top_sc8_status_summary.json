{
  "top": "scd_top",
  "files": [
    "build/scd_top_sc8_status_summary/source/rtl/scd_sync.sv",
    "build/scd_top_sc8_status_summary/source/rtl/scd_clock_gate.sv",
    "build/scd_top_sc8_status_summary/source/rtl/scd_sram_256x64.sv",
    "build/scd_top_sc8_status_summary/source/rtl/scd_input.sv",
    "build/scd_top_sc8_status_summary/source/rtl/scd_steer.sv",
    "build/scd_top_sc8_status_summary/source/rtl/scd_pack.sv",
    "build/scd_top_sc8_status_summary/source/rtl/scd_queue.sv",
    "build/scd_top_sc8_status_summary/source/rtl/scd_build.sv",
    "build/scd_top_sc8_status_summary/source/rtl/scd_strobe.sv",
    "build/scd_top_sc8_status_summary/source/rtl/scd_passthru.sv",
    "build/scd_top_sc8_status_summary/source/rtl/scd_regs.sv",
    "build/scd_top_sc8_status_summary/source/rtl/scd_top.sv"
  ],
  "inc": ["build/scd_top_sc8_status_summary/source/rtl"],
  "defines": ["SCD_SUBCARRIERS=8"],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "cfg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "scd_tb",
    "files": [
      "build/scd_top_sc8_status_summary/source/model/scd_model.sv",
      "build/scd_top_sc8_status_summary/source/tb/scd_tb.sv"
    ],
    "inc": [
      "build/scd_top_sc8_status_summary/source/tb",
      "build/scd_top_sc8_status_summary/source/rtl"
    ],
    "defines": ["SCD_SUBCARRIERS=8"],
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
  "model": "build/scd_top_sc8_status_summary/source/model/scd_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
