{
  "top": "bindura",
  "files": [
    "rtl/bindura_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_invert.sv",
    "rtl/scan_mux.sv",
    "rtl/delay_line.sv",
    "rtl/async_fifo.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_pair.sv",
    "rtl/encoder_8b10b.sv",
    "rtl/decoder_8b10b.sv",
    "rtl/tx_lane.sv",
    "rtl/rx_lane.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/outbound_queue.sv",
    "rtl/copy_engine.sv",
    "rtl/hi_lane.sv",
    "rtl/host_ingress.sv",
    "rtl/txn_table.sv",
    "rtl/inbound_router.sv",
    "rtl/inbound_buffer.sv",
    "rtl/host_egress.sv",
    "rtl/spi_target.sv",
    "rtl/reg_file.sv",
    "rtl/clock_reset.sv",
    "rtl/bindura_core.sv",
    "rtl/bindura.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CORE_CLK",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "REFCLK",
      "period_ns": 16,
      "target_ns": 16
    },
    {
      "port": "RX_CLK",
      "period_ns": 16,
      "target_ns": 16
    },
    {
      "port": "HI_CLK",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "SPI_SCLK",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "RESET_N",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "SPI_CS_N",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "bindura_tb",
    "files": [
      "tb/bindura_ref_pkg.sv",
      "tb/link_partner.sv",
      "tb/host_input.sv",
      "tb/host_output.sv",
      "tb/spi_master.sv",
      "tb/bindura_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=retry",
      "+test=not_accepted",
      "+test=routing",
      "+test=transactions",
      "+test=deadlock",
      "+test=spi",
      "+test=reset_core",
      "+test=reset_lanes",
      "+test=reset_min +seed=3",
      "+test=murphi",
      "+test=inbound_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bindura_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bindura_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
