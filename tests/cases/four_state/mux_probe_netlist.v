module mux_probe (
  output wire [8:0] core_mux,
  output wire [8:0] rx_mux
);

  // the netlist is flat and keeps each register and kept cell under its RTL path
  assign core_mux = {
    reset_x_tb.dut.\u_clocking.u_core_mux.u_or .X,
    reset_x_tb.dut.\u_clocking.u_core_mux.u_gate_half.u_icg .GCLK,
    reset_x_tb.dut.\u_clocking.u_core_mux.u_gate_full.u_icg .GCLK,
    reset_x_tb.dut.\u_clocking.u_core_mux.u_gate_half.u_icg .int_fwire_int_GATE,
    reset_x_tb.dut.\u_clocking.u_core_mux.u_gate_full.u_icg .int_fwire_int_GATE,
    reset_x_tb.dut.\u_clocking.u_core_mux.u_sync_half.stage2 ,
    reset_x_tb.dut.\u_clocking.u_core_mux.u_sync_half.stage1 ,
    reset_x_tb.dut.\u_clocking.u_core_mux.u_sync_full.stage2 ,
    reset_x_tb.dut.\u_clocking.u_core_mux.u_sync_full.stage1 
  };

  assign rx_mux = {
    reset_x_tb.dut.\u_clocking.u_rx_mux.u_or .X,
    reset_x_tb.dut.\u_clocking.u_rx_mux.u_gate_half.u_icg .GCLK,
    reset_x_tb.dut.\u_clocking.u_rx_mux.u_gate_full.u_icg .GCLK,
    reset_x_tb.dut.\u_clocking.u_rx_mux.u_gate_half.u_icg .int_fwire_int_GATE,
    reset_x_tb.dut.\u_clocking.u_rx_mux.u_gate_full.u_icg .int_fwire_int_GATE,
    reset_x_tb.dut.\u_clocking.u_rx_mux.u_sync_half.stage2 ,
    reset_x_tb.dut.\u_clocking.u_rx_mux.u_sync_half.stage1 ,
    reset_x_tb.dut.\u_clocking.u_rx_mux.u_sync_full.stage2 ,
    reset_x_tb.dut.\u_clocking.u_rx_mux.u_sync_full.stage1 
  };

endmodule
