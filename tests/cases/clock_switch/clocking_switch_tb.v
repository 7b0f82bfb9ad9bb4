`timescale 1ns/1ps
module clocking_switch_tb;

  localparam ROUNDS = 16;

  reg pll_full = 1'b0;
  reg pll_half = 1'b0;
  reg cdr_full = 1'b0;
  reg cdr_half = 1'b0;
  reg hclk = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_rx_n = 1'b0;
  reg hresetn = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg rate_half = 1'b0;
  reg rate_request = 1'b0;
  reg measure = 1'b0;

  wire core_clk;
  wire rx_clk;
  wire bus_clk;
  wire core_rst_n;
  wire core_rx_rst_n;
  wire core_bus_rst_n;
  wire rx_rst_n;
  wire rx_core_rst_n;
  wire rx_bus_rst_n;
  wire bus_core_rst_n;
  wire bus_rx_rst_n;
  wire [3:0] clock_status;

  xcvr_clocking dut (
    .pll_full(pll_full),
    .pll_half(pll_half),
    .cdr_full(cdr_full),
    .cdr_half(cdr_half),
    .hclk(hclk),
    .rst_core_n(rst_core_n),
    .rst_rx_n(rst_rx_n),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rate_half(rate_half),
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .bus_clk(bus_clk),
    .core_rst_n(core_rst_n),
    .core_rx_rst_n(core_rx_rst_n),
    .core_bus_rst_n(core_bus_rst_n),
    .rx_rst_n(rx_rst_n),
    .rx_core_rst_n(rx_core_rst_n),
    .rx_bus_rst_n(rx_bus_rst_n),
    .bus_core_rst_n(bus_core_rst_n),
    .bus_rx_rst_n(bus_rx_rst_n),
    .clock_status(clock_status)
  );

  // mux output pins
  clock_phase_monitor #(.NAME("core_mux")) u_core_mux_phase (
    .clk(dut.\u_core_mux.u_or .X),
    .enable(measure)
  );

  clock_phase_monitor #(.NAME("core_clk")) u_core_clk_phase (
    .clk(dut.\u_core_test_mux.u_mux .X),
    .enable(measure)
  );

  clock_phase_monitor #(.NAME("rx_mux")) u_rx_mux_phase (
    .clk(dut.\u_rx_mux.u_or .X),
    .enable(measure)
  );

  clock_phase_monitor #(.NAME("rx_clk")) u_rx_clk_phase (
    .clk(dut.\u_rx_test_mux.u_mux .X),
    .enable(measure)
  );

  // phase offsets per round
  // pll_skew delays pll_half behind its pll_full rise. half_lead is the time from a
  // cdr_half fall to the next cdr_full rise.
  real pll_skew [0:ROUNDS-1];
  real half_lead [0:ROUNDS-1];
  integer round;

  // word-clock period, 7.142 ns unless the run gives its own. The offsets below were chosen at
  // 7.142 ns and scale with the period.
  real pll_period = 7.142;
  real cdr_period = 7.142;
  real scale;

  initial begin
    if ($value$plusargs("period_ns=%f", pll_period)) cdr_period = pll_period;
    scale = pll_period / 7.142;
    half_lead[0] = 0.3;
    half_lead[1] = 0.0;
    half_lead[2] = 0.1;
    half_lead[3] = 0.2;
    half_lead[4] = 0.5;
    half_lead[5] = 1.0;
    half_lead[6] = 1.8;
    half_lead[7] = 2.7;
    half_lead[8] = 3.4;
    half_lead[9] = 3.571;
    half_lead[10] = 3.7;
    half_lead[11] = 4.6;
    half_lead[12] = 5.5;
    half_lead[13] = 6.4;
    half_lead[14] = 6.9;
    half_lead[15] = 7.05;
    for (round = 0; round < ROUNDS; round = round + 1) begin
      pll_skew[round] = 0.0;
    end
    pll_skew[1] = 0.1;
    pll_skew[2] = 0.3;
    pll_skew[3] = -0.1;
    pll_skew[4] = -0.3;
    pll_skew[5] = 1.0;
    pll_skew[6] = 3.571;
    pll_skew[7] = -3.571;
    for (round = 0; round < ROUNDS; round = round + 1) begin
      pll_skew[round] = pll_skew[round] * scale;
      half_lead[round] = half_lead[round] * scale;
    end
  end

  // input clocks
  // A phase is moved only by stretching one low phase of a clock that its mux does not
  // select, so that no input ever has a short phase of its own.
  real pll_half_offset = 0.0;
  real pll_half_stretch = 0.0;
  real cdr_half_offset = 0.0;
  real cdr_half_stretch = 0.0;

  function real wrap(input real value, input real period);
    begin
      wrap = value;
      while (wrap < 0.0) wrap = wrap + period;
      while (wrap >= period) wrap = wrap - period;
    end
  endfunction

  initial begin
    #5.0;
    forever begin
      pll_full = 1'b1;
      #(pll_period / 2.0);
      pll_full = 1'b0;
      #(pll_period / 2.0);
    end
  end

  initial begin
    #5.0;
    forever begin
      pll_half = 1'b1;
      #(pll_period);
      pll_half = 1'b0;
      #(pll_period);
      if (pll_half_stretch > 0.0) begin
        #(pll_half_stretch);
        pll_half_stretch = 0.0;
      end
    end
  end

  initial begin
    #5.0;
    forever begin
      cdr_full = 1'b1;
      #(cdr_period / 2.0);
      cdr_full = 1'b0;
      #(cdr_period / 2.0);
    end
  end

  initial begin
    #5.0;
    forever begin
      cdr_half = 1'b1;
      #(cdr_period);
      cdr_half = 1'b0;
      #(cdr_period);
      if (cdr_half_stretch > 0.0) begin
        #(cdr_half_stretch);
        cdr_half_stretch = 0.0;
      end
    end
  end

  always #10.0 hclk = ~hclk;

  task move_half_clocks(input real skew, input real lead);
    real target;
    begin
      target = wrap(skew, 2.0 * pll_period);
      pll_half_stretch = wrap(target - pll_half_offset, 2.0 * pll_period);
      pll_half_offset = target;
      target = wrap(-lead, 2.0 * cdr_period);
      cdr_half_stretch = wrap(target - cdr_half_offset, 2.0 * cdr_period);
      cdr_half_offset = target;
      #(4.0 * pll_period + 2.0 * cdr_period);
    end
  endtask

  // held rate select, as the core domain keeps it
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rate_half <= 1'b0;
    end else begin
      rate_half <= rate_request;
    end
  end

  // output periods
  realtime core_rise = 0.0;
  realtime rx_rise = 0.0;
  realtime core_period = 0.0;
  realtime rx_period = 0.0;

  always @(posedge core_clk) begin
    core_period = $realtime - core_rise;
    core_rise = $realtime;
  end

  always @(posedge rx_clk) begin
    rx_period = $realtime - rx_rise;
    rx_rise = $realtime;
  end

  integer faults = 0;
  integer switches = 0;

  task wait_status(input [3:0] expected);
    integer waited;
    begin
      waited = 0;
      while (clock_status !== expected && waited < 1000) begin
        #1.0;
        waited = waited + 1;
      end
      if (clock_status !== expected) begin
        $display("CHECK FAIL clock_status %b, expected %b at %0.3f ns", clock_status, expected, $realtime);
        faults = faults + 1;
      end
    end
  endtask

  task check_period(input [8*8-1:0] name, input real value, input real expected);
    begin
      if (value < expected - 0.05 || value > expected + 0.05) begin
        $display("CHECK FAIL %0s period %0.3f ns, expected %0.3f at %0.3f ns", name, value, expected, $realtime);
        faults = faults + 1;
      end
    end
  endtask

  task switch_rate(input half);
    begin
      rate_request = half;
      wait_status(half ? 4'b1010 : 4'b0101);
      switches = switches + 1;
      #(8.0 * pll_period);
      check_period("core_clk", core_period, half ? 2.0 * pll_period : pll_period);
      check_period("rx_clk", rx_period, half ? 2.0 * cdr_period : cdr_period);
    end
  endtask

  initial begin
    #80.0;
    @(posedge hclk);
    #1.0;
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    hresetn = 1'b1;
    wait_status(4'b0101);
    measure = 1'b1;

    for (round = 0; round < ROUNDS; round = round + 1) begin
      move_half_clocks(pll_skew[round], half_lead[round]);
      $display("round %0d: pll_half %0.3f ns behind pll_full, cdr_half falls %0.3f ns before cdr_full rises",
        round, pll_skew[round], half_lead[round]);
      switch_rate(1'b1);
      switch_rate(1'b0);
    end

    measure = 1'b0;
    u_core_mux_phase.report;
    u_core_clk_phase.report;
    u_rx_mux_phase.report;
    u_rx_clk_phase.report;
    faults = faults + u_core_mux_phase.faults + u_core_clk_phase.faults + u_rx_mux_phase.faults
      + u_rx_clk_phase.faults;
    $display("FIGURE switches %0d", switches);
    if (faults == 0 && switches == 2 * ROUNDS) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d faults", faults);
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("CHECK FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
