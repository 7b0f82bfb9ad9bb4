`timescale 1ns/1ps
module relock_probe;

  reg measure = 1'b0;

  initial #200.0 measure = 1'b1;

  clock_phase_monitor #(.NAME("core_mux")) u_core_mux_phase (
    .clk(ocotillo_tb.dut.\u_clocking.u_core_mux.u_or .X),
    .enable(measure)
  );

  clock_phase_monitor #(.NAME("core_clk")) u_core_clk_phase (
    .clk(ocotillo_tb.dut.\u_clocking.u_core_test_mux.u_mux .X),
    .enable(measure)
  );

  clock_phase_monitor #(.NAME("rx_mux")) u_rx_mux_phase (
    .clk(ocotillo_tb.dut.\u_clocking.u_rx_mux.u_or .X),
    .enable(measure)
  );

  clock_phase_monitor #(.NAME("rx_clk")) u_rx_clk_phase (
    .clk(ocotillo_tb.dut.\u_clocking.u_rx_test_mux.u_mux .X),
    .enable(measure)
  );

  // the testbench ends the run, so the results are printed from its final step
  final begin
    $display("FIGURE relock_core_mux_min_high_ns %0.3f", u_core_mux_phase.min_high);
    $display("FIGURE relock_core_mux_min_low_ns %0.3f", u_core_mux_phase.min_low);
    $display("FIGURE relock_core_clk_min_high_ns %0.3f", u_core_clk_phase.min_high);
    $display("FIGURE relock_core_clk_min_low_ns %0.3f", u_core_clk_phase.min_low);
    $display("FIGURE relock_rx_mux_min_high_ns %0.3f", u_rx_mux_phase.min_high);
    $display("FIGURE relock_rx_mux_min_low_ns %0.3f", u_rx_mux_phase.min_low);
    $display("FIGURE relock_rx_clk_min_high_ns %0.3f", u_rx_clk_phase.min_high);
    $display("FIGURE relock_rx_clk_min_low_ns %0.3f", u_rx_clk_phase.min_low);
    if (u_core_mux_phase.faults + u_core_clk_phase.faults + u_rx_mux_phase.faults + u_rx_clk_phase.faults > 0) begin
      $display("CHECK FAIL phases");
    end else if (u_core_mux_phase.lows == 0 || u_rx_mux_phase.lows == 0) begin
      $display("CHECK FAIL a mux output never toggled");
    end else begin
      $display("CHECK PASS");
    end
  end

endmodule
