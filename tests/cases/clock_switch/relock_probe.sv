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

  // relock after each switch
  // A switch is timed from the held rate select at its output pin to the far end's word lock and link up,
  // in cycles of the newly selected clock. Frames count from that link up to the next switch.
  realtime switch_time = 0.0;
  real     full_period = 7.142;
  real     switch_period = 7.142;
  string   switch_name = "";
  integer  switches = 0;
  integer  relocks = 0;
  integer  out_base = 0;
  integer  in_base = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", full_period)) switch_period = full_period;
  end

  task report_frames;
    begin
      if (switches > 0) begin
        $display("FIGURE relock_%0s_frames_out %0d", switch_name, tb_protocol::outbound_delivered - out_base);
        $display("FIGURE relock_%0s_frames_in %0d", switch_name, tb_protocol::inbound_delivered - in_base);
      end
    end
  endtask

  always @(ocotillo_tb.dut.pkt_rate_half) begin
    if (ocotillo_tb.dut.pkt_rate_half === 1'b0 || ocotillo_tb.dut.pkt_rate_half === 1'b1) begin
      if (switches > 0 || ocotillo_tb.dut.pkt_rate_half === 1'b1) begin
        report_frames;
        switches = switches + 1;
        switch_time = $realtime;
        switch_period = ocotillo_tb.dut.pkt_rate_half ? 2.0 * full_period : full_period;
        switch_name = ocotillo_tb.dut.pkt_rate_half ? "to_half" : "to_full";
        $display("[%0.3f ns] probe: rate select %0s", $realtime, switch_name);
      end
    end
  end

  always @(posedge ocotillo_tb.partner.lock) begin
    if (switches > 0) begin
      $display("FIGURE relock_%0s_lock_cycles %0d", switch_name, $rtoi(($realtime - switch_time) / switch_period));
    end
  end

  always @(posedge ocotillo_tb.partner.link_up) begin
    if (switches > 0) begin
      relocks = relocks + 1;
      out_base = tb_protocol::outbound_delivered;
      in_base = tb_protocol::inbound_delivered;
      $display("FIGURE relock_%0s_link_up_cycles %0d", switch_name, $rtoi(($realtime - switch_time) / switch_period));
    end
  end

  // the testbench ends the run, so the results are printed from its final step
  final begin
    report_frames;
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
    end else if (switches < 2 || relocks < switches) begin
      $display("CHECK FAIL %0d rate switches and %0d link ups after them", switches, relocks);
    end else begin
      $display("CHECK PASS");
    end
  end

endmodule
