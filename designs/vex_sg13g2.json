{
  "top": "trona_vex",
  "files": [
    "rtl/vex_pkg.sv",
    "rtl/sg13g2/vex_clock_gate.sv",
    "rtl/sg13g2/vex_tie_pair.sv",
    "rtl/sg13g2/vex_spare_logic.sv",
    "rtl/sg13g2/vex_spare_register.sv",
    "rtl/sg13g2/vex_spares.sv",
    "rtl/vex_carry_save_adder.sv",
    "rtl/vex_beat_alu.sv",
    "rtl/vex_beat_bank.sv",
    "rtl/vex_mul_slice.sv",
    "rtl/vex_issue_buffer.sv",
    "rtl/vex_decode.sv",
    "rtl/vex_sequencer.sv",
    "rtl/vex_mul_unit.sv",
    "rtl/vex_memory_unit.sv",
    "rtl/vex_completion_tracker.sv",
    "rtl/trona_vex.sv"
  ],
  "inc": [],
  "defines": {
    "VEX_MUL_SLICES": 1
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.555,
      "target_ns": 5.555
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vex_tb",
    "files": [
      "tb/vex_model.sv",
      "tb/vex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=scalar",
      "+test=memory",
      "+test=backpressure",
      "+test=reset",
      "+test=edges",
      "+test=ordering"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vex_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vex_sg13g2/config.mk",
    "sdc": [
      "constraints/vex_sg13g2_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
