{
  "top": "hagen_che",
  "files": [
    "rtl/che_sync.sv",
    "rtl/che_reset_sync.sv",
    "rtl/che_clock_gate.sv",
    "rtl/che_sram_512x32.sv",
    "rtl/che_sram_256x32.sv",
    "rtl/che_phasor_rom.sv",
    "rtl/che_pilot_extract.sv",
    "rtl/che_traj_store.sv",
    "rtl/che_fit_weights.sv",
    "rtl/che_traj_fit.sv",
    "rtl/che_doppler.sv",
    "rtl/che_order_select.sv",
    "rtl/che_interp_datapath.sv",
    "rtl/che_freq_interp.sv",
    "rtl/che_ring_node.sv",
    "rtl/hagen_che.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.937,
      "target_ns": 10.937
    },
    {
      "port": "ring_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hagen_che_tb",
    "files": [
      "tb/hagen_che_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pp2_4k",
      "+test=pp8_4k",
      "+test=pp4_8k_normal",
      "+test=mode_1k",
      "+test=gaps",
      "+test=frame",
      "+test=changes",
      "+test=coef_load",
      "+test=table",
      "+test=resets",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/che_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}