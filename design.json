{
  "top": "whipbird_sync",
  "files": [
    "rtl/ws_sync.sv",
    "rtl/ws_rstsync.sv",
    "rtl/ws_clkgate.sv",
    "rtl/ws_sram_256x64.sv",
    "rtl/ws_sram_2048x39.sv",
    "rtl/ws_sincos.sv",
    "rtl/ws_sbuf.sv",
    "rtl/ws_acq_corr.sv",
    "rtl/ws_acq_detect.sv",
    "rtl/ws_acq.sv",
    "rtl/ws_cordic.sv",
    "rtl/ws_rot.sv",
    "rtl/ws_binin.sv",
    "rtl/ws_smooth.sv",
    "rtl/ws_chest.sv",
    "rtl/ws_eqrd.sv",
    "rtl/ws_pilot_fit.sv",
    "rtl/ws_pilot.sv",
    "rtl/ws_regs_core.sv",
    "rtl/ws_regs.sv",
    "rtl/ws_acq_phase.sv",
    "rtl/whipbird_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "whipbird_tb",
    "files": [
      "tb/whipbird_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rst_core +then=short_reset",
      "+test=rst_cfg",
      "+test=stalls +then=end_edge",
      "+test=collisions",
      "+test=axi",
      "+test=phase +then=retrain_data",
      "+test=streams +then=retrain_train",
      "+test=polarity +then=retrain_queue",
      "+test=sram +then=read_train",
      "+test=abort +then=detect_end",
      "+test=reset_axi"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/whipbird_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
