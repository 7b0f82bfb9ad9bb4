{
  "top": "ocotillo_xcvr",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/sync_reset.v",
    "rtl/clk_gate.v",
    "rtl/clk_test_mux.v",
    "rtl/clk_mux.v",
    "rtl/xcvr_clocking.v",
    "rtl/ahb_regs.v",
    "rtl/cfg_cdc.v",
    "rtl/link_ctrl.v",
    "rtl/sram_256x32.v",
    "rtl/replay_buffer.v",
    "rtl/tx_frame_engine.v",
    "rtl/tx_line.v",
    "rtl/rx_ffe.v",
    "rtl/rx_lms.v",
    "rtl/rx_slicer.v",
    "rtl/rx_aligner.v",
    "rtl/async_fifo.v",
    "rtl/rx_frame_engine.v",
    "rtl/ocotillo_xcvr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_full",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "pll_half",
      "period_ns": 14.284,
      "target_ns": 14.284
    },
    {
      "port": "cdr_full",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "cdr_half",
      "period_ns": 14.284,
      "target_ns": 14.284
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ocotillo_tb",
    "files": [
      "tb/tb_protocol.sv",
      "tb/tb_clocks.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_packetizer.sv",
      "tb/tb_stream_monitor.sv",
      "tb/tb_channel.sv",
      "tb/tb_link_partner.sv",
      "tb/ocotillo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=half +seed=2",
      "+test=rate_switch +seed=3",
      "+test=line_errors +seed=4",
      "+test=window +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_rx +seed=7",
      "+test=reset_min +seed=8",
      "+test=restart +seed=9",
      "+test=registers +seed=10",
      "+test=cases +seed=11",
      "+test=reset_min +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
