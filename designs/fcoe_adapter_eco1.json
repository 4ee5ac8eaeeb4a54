{
  "top": "fcoe_adapter",
  "files": [
    "build/eco1/src/rtl/fcoe_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/clock_mux.sv",
    "build/eco1/src/rtl/sync_cell.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/bank_calendar.sv",
    "build/eco1/src/rtl/bank_pair.sv",
    "build/eco1/src/rtl/cdc_count.sv",
    "build/eco1/src/rtl/cdc_fifo.sv",
    "build/eco1/src/rtl/config_unit.sv",
    "build/eco1/src/rtl/crc32_words.sv",
    "build/eco1/src/rtl/credit_ctrl.sv",
    "build/eco1/src/rtl/dec_buffer.sv",
    "build/eco1/src/rtl/decap.sv",
    "build/eco1/src/rtl/enc_buffer.sv",
    "build/eco1/src/rtl/encap.sv",
    "build/eco1/src/rtl/fabric_rx.sv",
    "build/eco1/src/rtl/fabric_tx.sv",
    "build/eco1/src/rtl/fc_port.sv",
    "build/eco1/src/rtl/fcoe_adapter.sv",
    "build/eco1/src/rtl/fcs_check.sv",
    "build/eco1/src/rtl/fcs_gen.sv",
    "build/eco1/src/rtl/pfc.sv",
    "build/eco1/src/rtl/port_regs.sv",
    "build/eco1/src/rtl/queue_manager.sv",
    "build/eco1/src/rtl/rx_crc.sv",
    "build/eco1/src/rtl/rx_delineate.sv",
    "build/eco1/src/rtl/rx_fifo.sv",
    "build/eco1/src/rtl/rx_front.sv",
    "build/eco1/src/rtl/sram_256x128.sv",
    "build/eco1/src/rtl/tx_fifo.sv",
    "build/eco1/src/rtl/tx_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    },
    {
      "port": "fc_rx_clk[0]",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    },
    {
      "port": "fc_rx_clk[1]",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    },
    {
      "port": "fc_rx_clk[2]",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    },
    {
      "port": "fc_rx_clk[3]",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    },
    {
      "port": "fc_tx_clk[0]",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    },
    {
      "port": "fc_tx_clk[1]",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    },
    {
      "port": "fc_tx_clk[2]",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    },
    {
      "port": "fc_tx_clk[3]",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fc_rx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "fc_tx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fcoe_adapter_tb",
    "files": [
      "build/eco1/src/tb/fcoe_model_pkg.sv",
      "build/eco1/src/tb/fcoe_adapter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1fs",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=mixed_sizes",
      "+test=errors",
      "+test=pfc",
      "+test=credit",
      "+test=config",
      "+test=reset_core",
      "+test=reset_fc_rx",
      "+test=reset_fc_tx",
      "+test=backpressure",
      "+test=min_frames",
      "+test=pause_rates"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/fcoe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fcoe_adapter/config.mk",
    "sdc": [
      "constraints/fcoe_adapter.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
