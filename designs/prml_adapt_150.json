{
  "top": "prml_adapt",
  "files": [
    "rtl/prml_adapt.sv",
    "rtl/prml_clock_gate.sv",
    "rtl/prml_config_decoder.sv",
    "rtl/prml_context.sv",
    "rtl/prml_delay_line.sv",
    "rtl/prml_divider.sv",
    "rtl/prml_equalizer.sv",
    "rtl/prml_level_learner.sv",
    "rtl/prml_register_crossing.sv",
    "rtl/prml_reset_synchronizer.sv",
    "rtl/prml_sram_256x32.sv",
    "rtl/prml_sweep.sv",
    "rtl/prml_synchronizer.sv",
    "rtl/prml_tap_trainer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_chan",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "clk_ctrl",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_chan_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prml_adapt_tb",
    "files": [
      "tb/prml_adapt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_chan,sparse_reset",
      "+test=reset_ctrl",
      "+test=reset_phases",
      "+test=write_reset",
      "+test=forwarding,group_edges,group_overrun,group_learn,group_reset",
      "+test=delay",
      "+test=learn_enable,learn_off_swap",
      "+test=overrun,sparse",
      "+test=epoch_length,bank_swap",
      "+test=gaps",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prml_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prml_adapt_150_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msample_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
