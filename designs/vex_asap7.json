{
  "top": "trona_vex",
  "files": [
    "rtl/vex_pkg.sv",
    "rtl/asap7/vex_clock_gate.sv",
    "rtl/asap7/vex_tie_pair.sv",
    "rtl/asap7/vex_spare_logic.sv",
    "rtl/asap7/vex_spare_register.sv",
    "rtl/asap7/vex_spares.sv",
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
    "VEX_MUL_SLICES": 2
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
  "platform": "asap7",
  "flow": {
    "config": "flow/vex_asap7/config.mk",
    "sdc": [
      "constraints/vex_asap7_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
