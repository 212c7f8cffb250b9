{
  "top": "hyrrokkin_mc",
  "files": [
    "rtl/mc_sync.sv",
    "rtl/mc_reset_sync.sv",
    "rtl/mc_clock_gate.sv",
    "rtl/mc_sram_1r1w.sv",
    "rtl/mc_sram_1rw.sv",
    "rtl/mc_ahb_regs.sv",
    "rtl/mc_config_sync.sv",
    "rtl/mc_vector_buffer.sv",
    "rtl/mc_quad_setup.sv",
    "rtl/mc_sequencer.sv",
    "rtl/mc_position_gen.sv",
    "rtl/mc_address_gen.sv",
    "rtl/mc_ref_window.sv",
    "rtl/mc_tap_select.sv",
    "rtl/mc_bilinear.sv",
    "rtl/mc_blend.sv",
    "rtl/mc_output_fifo.sv",
    "rtl/hyrrokkin_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "hyrrokkin_mc_tb",
    "files": [
      "tb/hyrrokkin_mc_tb_ahb.sv",
      "tb/hyrrokkin_mc_tb_hub.sv",
      "tb/hyrrokkin_mc_tb_writer.sv",
      "tb/hyrrokkin_mc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=basic +seed=2",
      "+test=phase +seed=3",
      "+test=poison +seed=4",
      "+test=wide +seed=5",
      "+test=nonaffine +seed=6",
      "+test=backpressure +seed=7",
      "+test=core_reset +seed=8",
      "+test=ahb_reset +seed=9",
      "+test=both_reset +seed=10",
      "+test=bad_hub +seed=11",
      "+test=commit +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hyrrokkin_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hyrrokkin_mc/config.tcl",
    "sdc": [
      "constraints/hyrrokkin_mc_func.sdc"
    ]
  },
  "goal": {
    "figure": "full_rate_share",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Regularly Structured Parallel Multiplier with Low-power Non-binary-logic Counter Circuits"
    ]
  }
}