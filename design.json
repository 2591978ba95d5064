{
  "top": "nrx",
  "files": [
    "rtl/nrx_pkg.sv",
    "rtl/nrx_sync.sv",
    "rtl/nrx_reset_sync.sv",
    "rtl/nrx_clock_gate.sv",
    "rtl/nrx_sram_512x32.sv",
    "rtl/nrx_sram_1024x8.sv",
    "rtl/nrx_ring_node.sv",
    "rtl/nrx_cfg_cdc.sv",
    "rtl/nrx_re_input.sv",
    "rtl/nrx_fe_multiply.sv",
    "rtl/nrx_fe_cordic.sv",
    "rtl/nrx_fe_rmw.sv",
    "rtl/nrx_chest.sv",
    "rtl/nrx_equalizer.sv",
    "rtl/nrx_combiner.sv",
    "rtl/nrx_soft_buffer.sv",
    "rtl/nrx_scheduler.sv",
    "rtl/nrx_turbo_qpp.sv",
    "rtl/nrx_turbo_crc.sv",
    "rtl/nrx_turbo_hd.sv",
    "rtl/nrx_map_engine.sv",
    "rtl/nrx_turbo.sv",
    "rtl/nrx_axis_out.sv",
    "rtl/nrx_passthru.sv",
    "rtl/nrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "nrx_tb",
    "files": [
      "tb/nrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sizes +seed=2",
      "+test=position_map +seed=3",
      "+test=drift +seed=4",
      "+test=ring +seed=5",
      "+test=resets +seed=6",
      "+test=transfer_resets +seed=7",
      "+test=config_rewrite +seed=8",
      "+test=stall +seed=9",
      "+test=second_review +seed=10",
      "+test=packet_resets +seed=11",
      "+test=margins +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nrx_model/__init__.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "attempt_cycles_over_budget",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
