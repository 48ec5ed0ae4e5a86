{
  "top": "istres_utr",
  "files": [
    "rtl/istres_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/cdc_sync.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/crc32_word.sv",
    "rtl/crossing_reset.sv",
    "rtl/endpoint_contexts.sv",
    "rtl/event_crossing.sv",
    "rtl/framer.sv",
    "rtl/handshake_sync.sv",
    "rtl/ingress_packer.sv",
    "rtl/istres_utr.sv",
    "rtl/packet_mux.sv",
    "rtl/pcs_aligner.sv",
    "rtl/port_proxy.sv",
    "rtl/receive_fifo.sv",
    "rtl/receiver.sv",
    "rtl/reg_block.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/slot_table.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/through_path.sv",
    "rtl/transmit_fifo.sv",
    "rtl/tunnel.sv",
    "rtl/tunnel_ingress.sv",
    "rtl/tunnel_link_state.sv",
    "rtl/tunnel_receive.sv",
    "rtl/tunnel_transmit.sv",
    "rtl/usb_crc16.sv",
    "rtl/usb_crc5.sv",
    "rtl/usb_link_state.sv",
    "rtl/utmi_receiver.sv",
    "rtl/utmi_transmitter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "link_tx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "link_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "utmi_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "hclk",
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
      "port": "link_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "utmi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hreset_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "istres_utr_tb",
    "files": [
      "model/reference.sv",
      "tb/bench_pkg.sv",
      "tb/usb_host.sv",
      "tb/far_end.sv",
      "tb/thru_port.sv",
      "tb/ahb_master.sv",
      "tb/istres_utr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=link",
      "+test=credits",
      "+test=through",
      "+test=proxy",
      "+test=resets +seed=3",
      "+test=resets +seed=5",
      "+test=reset_sweep",
      "+test=protocol",
      "+test=outage",
      "+test=thru_stop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}