{
  "top": "fc_port",
  "files": [
    "rtl/fcoe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_count.sv",
    "rtl/cdc_fifo.sv",
    "rtl/crc32_words.sv",
    "rtl/credit_ctrl.sv",
    "rtl/decap.sv",
    "rtl/encap.sv",
    "rtl/fc_port.sv",
    "rtl/fcs_check.sv",
    "rtl/fcs_gen.sv",
    "rtl/port_regs.sv",
    "rtl/rx_crc.sv",
    "rtl/rx_delineate.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_front.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    },
    {
      "port": "fc_rx_clk",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    },
    {
      "port": "fc_tx_clk",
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
      "rtl/bank_calendar.sv",
      "rtl/bank_pair.sv",
      "rtl/config_unit.sv",
      "rtl/dec_buffer.sv",
      "rtl/enc_buffer.sv",
      "rtl/fabric_rx.sv",
      "rtl/fabric_tx.sv",
      "rtl/fcoe_adapter.sv",
      "rtl/pfc.sv",
      "rtl/queue_manager.sv",
      "rtl/sram_256x128.sv",
      "tb/fcoe_model_pkg.sv",
      "tb/fcoe_adapter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1fs",
    "seconds": 30,
    "instance": "dut.u_port0",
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
      "+test=min_frames"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fcoe_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fc_port/config.mk",
    "sdc": [
      "constraints/fc_port.func.sdc"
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
