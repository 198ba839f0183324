{
  "top": "cfe",
  "files": [
    "rtl/cfe_pkg.sv",
    "rtl/cfe.sv",
    "rtl/cfe_accum.sv",
    "rtl/cfe_ahb_regs.sv",
    "rtl/cfe_background.sv",
    "rtl/cfe_bank_ctrl.sv",
    "rtl/cfe_cfg_cdc.sv",
    "rtl/cfe_clock_gate.sv",
    "rtl/cfe_cooc.sv",
    "rtl/cfe_image_out.sv",
    "rtl/cfe_ingest.sv",
    "rtl/cfe_pass_ctrl.sv",
    "rtl/cfe_record.sv",
    "rtl/cfe_reset_sync.sv",
    "rtl/cfe_sram.sv",
    "rtl/cfe_sync.sv",
    "rtl/cfe_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "fab_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfe_tb",
    "files": [
      "tb/cfe_tb_pkg.sv",
      "tb/cfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=config +seed=3",
      "+test=resets +seed=4 +fab_ps=20011",
      "+test=malformed,cadence +seed=6",
      "+test=ahb +seed=7",
      "+test=texture +seed=8",
      "+test=threshold,restart +seed=9",
      "+test=random +seed=11",
      "+test=random +seed=12 +fab_ps=19987 +fab_phase_ps=11300",
      "+test=flags +seed=13",
      "+test=flag_resets,reset_take +seed=14"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfe_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
