{
  "top": "asity_pdec",
  "files": [
    "rtl/pdec_tables_pkg.sv",
    "rtl/asity_pdec.sv",
    "rtl/pdec_cfg_cdc.sv",
    "rtl/pdec_clock_gate.sv",
    "rtl/pdec_crossbar.sv",
    "rtl/pdec_event_counter.sv",
    "rtl/pdec_fg_unit.sv",
    "rtl/pdec_frozen_set.sv",
    "rtl/pdec_list_unit.sv",
    "rtl/pdec_llr_in.sv",
    "rtl/pdec_pointer_table.sv",
    "rtl/pdec_rate_recovery.sv",
    "rtl/pdec_regs.sv",
    "rtl/pdec_reset_sync.sv",
    "rtl/pdec_result_out.sv",
    "rtl/pdec_retry_ctrl.sv",
    "rtl/pdec_sc_engine.sv",
    "rtl/pdec_sc_schedule.sv",
    "rtl/pdec_sorter.sv",
    "rtl/pdec_sram_1p_256x32.sv",
    "rtl/pdec_sram_2p_64x64.sv",
    "rtl/pdec_sync.sv",
    "rtl/pdec_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dec",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dec_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asity_pdec_tb",
    "files": [
      "tb/asity_pdec_tb_pkg.sv",
      "tb/asity_pdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=retry",
      "+test=errors",
      "+test=regs",
      "+test=backtoback",
      "+test=rst_dec +seed=1",
      "+test=rst_dec +seed=2",
      "+test=rst_reg +seed=1",
      "+test=rst_reg +seed=2",
      "+test=rst_both +seed=1",
      "+test=rst_both +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdec_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "attempt_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP NR multiplexing and channel coding"
    ]
  }
}
