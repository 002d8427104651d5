{
  "top": "ferdinand_nfc",
  "files": [
    "rtl/nfc_pkg.sv",
    "rtl/nfc_sync.sv",
    "rtl/nfc_reset_sync.sv",
    "rtl/nfc_clock_gate.sv",
    "rtl/nfc_clock_mux.sv",
    "rtl/nfc_sram_2p256x32.sv",
    "rtl/nfc_flush_ctrl.sv",
    "rtl/nfc_burst_buffer.sv",
    "rtl/nfc_op_queue.sv",
    "rtl/nfc_randomizer.sv",
    "rtl/nfc_gearbox.sv",
    "rtl/nfc_chan_regs.sv",
    "rtl/nfc_training.sv",
    "rtl/nfc_timing_engine.sv",
    "rtl/nfc_channel.sv",
    "rtl/nfc_async_fifo.sv",
    "rtl/nfc_sram_fifo.sv",
    "rtl/nfc_host_nand_reset.sv",
    "rtl/nfc_clock_gen.sv",
    "rtl/nfc_reset_ctrl.sv",
    "rtl/nfc_desc_queue.sv",
    "rtl/nfc_desc_crossing.sv",
    "rtl/nfc_dispatch.sv",
    "rtl/nfc_cpl_collect.sv",
    "rtl/nfc_cpl_queue.sv",
    "rtl/nfc_write_steer.sv",
    "rtl/nfc_read_steer.sv",
    "rtl/nfc_axil_slave.sv",
    "rtl/ferdinand_nfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_host",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_nand_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ferdinand_nfc_tb",
    "files": [
      "model/nfc_ref_pkg.sv",
      "tb/nfc_nand_model.sv",
      "tb/nfc_phy_model.sv",
      "tb/nfc_rate_meter.sv",
      "tb/nfc_desc_driver.sv",
      "tb/nfc_write_driver.sv",
      "tb/nfc_read_monitor.sv",
      "tb/nfc_completion_monitor.sv",
      "tb/nfc_axil_master.sv",
      "tb/ferdinand_nfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=train",
      "+test=timeout",
      "+test=busy",
      "+test=nand_reset",
      "+test=host_reset",
      "+test=axil",
      "+test=reject",
      "+test=random +seed=1",
      "+test=write_protect",
      "+test=handshake"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nfc_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "nfc_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ferdinand_nfc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mb_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}