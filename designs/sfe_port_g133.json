{
  "top": "sfe_port",
  "files": [
    "rtl/sfe_pkg.sv",
    "rtl/sfe_crc_pkg.sv",
    "rtl/sfe_sram_2p.sv",
    "rtl/sfe_clock_gate.sv",
    "rtl/sfe_sync.sv",
    "rtl/sfe_reset_sync.sv",
    "rtl/sfe_sched.sv",
    "rtl/sfe_retry.sv",
    "rtl/sfe_tx.sv",
    "rtl/sfe_rx.sv",
    "rtl/sfe_rxbuf.sv",
    "rtl/sfe_txbuf.sv",
    "rtl/sfe_credit.sv",
    "rtl/sfe_bist_collar.sv",
    "rtl/sfe_port_regs.sv",
    "rtl/sfe_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hekat_sfe_tb",
    "files": [
      "rtl/sfe_fifo.sv",
      "rtl/sfe_txq_feed.sv",
      "rtl/sfe_axis_in.sv",
      "rtl/sfe_rxq_collect.sv",
      "rtl/sfe_axis_out.sv",
      "rtl/sfe_two_entry_queue.sv",
      "rtl/sfe_bcast.sv",
      "rtl/sfe_regs_front.sv",
      "rtl/sfe_regs_core.sv",
      "rtl/sfe_regs.sv",
      "rtl/sfe_mbist.sv",
      "rtl/sfe_mm_stage.sv",
      "rtl/sfe_mm_pipe.sv",
      "rtl/hekat_sfe.sv",
      "tb/sfe_lane_pkg.sv",
      "tb/sfe_ref_model.sv",
      "tb/sfe_far_end.sv",
      "tb/sfe_axis_source.sv",
      "tb/hekat_sfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +runs=3",
      "+test=errors +runs=3",
      "+test=bcast +runs=3",
      "+test=nack +runs=3",
      "+test=credit +runs=3",
      "+test=lengths +runs=3",
      "+test=resets +runs=3 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=regreset +runs=3",
      "+test=bist +runs=3",
      "+test=restart +runs=3",
      "+test=room_sched +runs=3",
      "+test=peak +runs=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/sfe_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sfe_port_g133.sdc"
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
