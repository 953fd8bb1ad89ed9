{
  "top": "mrigal_frm",
  "files": [
    "rtl/frm_clock_gate.sv",
    "rtl/frm_crc_mf.sv",
    "rtl/frm_ctx_pipe.sv",
    "rtl/frm_engine.sv",
    "rtl/frm_engine_ctrl.sv",
    "rtl/frm_event_fifo.sv",
    "rtl/frm_event_merge.sv",
    "rtl/frm_hunt.sv",
    "rtl/frm_hunt_handover.sv",
    "rtl/frm_hunt_slot.sv",
    "rtl/frm_mbist.sv",
    "rtl/frm_realign.sv",
    "rtl/frm_reset_sync.sv",
    "rtl/frm_ring.sv",
    "rtl/frm_ring_engine_port.sv",
    "rtl/frm_ring_node.sv",
    "rtl/frm_ring_shared_port.sv",
    "rtl/frm_sig.sv",
    "rtl/frm_sram_2p_1024x32.sv",
    "rtl/frm_sram_2p_512x16.sv",
    "rtl/frm_sram_2p_512x32.sv",
    "rtl/frm_sync.sv",
    "rtl/mrigal_frm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "frm_tb",
    "files": [
      "tb/frm_bench_if.sv",
      "tb/frm_stream_pkg.sv",
      "tb/frm_model_pkg.sv",
      "tb/frm_ring_pkg.sv",
      "tb/frm_event_pkg.sv",
      "tb/frm_bench_pkg.sv",
      "tb/frm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=framing_ds1",
      "+test=framing_e1",
      "+test=bypass",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bist",
      "+test=ring",
      "+test=events",
      "+test=mass_lof",
      "+test=modes",
      "+test=slot_leak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/frm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mrigal_frm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}