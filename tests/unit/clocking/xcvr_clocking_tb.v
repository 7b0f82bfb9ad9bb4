`timescale 1ns/1ps
module xcvr_clocking_tb;

  real pll_period;
  real cdr_full_period;
  real cdr_half_period;
  real half_lead;
  real pll_skew;
  real min_phase;

  reg pll_full = 1'b0;
  reg pll_half = 1'b0;
  reg pll_half_aligned = 1'b0;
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
  integer errors = 0;
  integer switches = 0;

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

  // settings
  initial begin
    pll_period = 7.142;
    cdr_full_period = 7.142;
    cdr_half_period = 14.284;
    half_lead = 0.3;
    pll_skew = 0.0;
    min_phase = 3.5;
    if ($value$plusargs("half_lead=%f", half_lead)) begin
    end
    if ($value$plusargs("cdr_half_period=%f", cdr_half_period)) begin
    end
    if ($value$plusargs("pll_skew=%f", pll_skew)) begin
    end
    $display("half_lead %0.3f ns, cdr_half period %0.3f ns, pll_half skew %0.3f ns", half_lead, cdr_half_period, pll_skew);
  end

  // input clocks
  initial begin
    #2.0;
    forever begin
      pll_full = 1'b1;
      #(pll_period / 2.0);
      pll_full = 1'b0;
      #(pll_period / 2.0);
    end
  end

  always @(posedge pll_full) begin
    pll_half_aligned <= ~pll_half_aligned;
  end

  always @(pll_half_aligned) begin
    pll_half <= #(pll_skew) pll_half_aligned;
  end

  initial begin
    #2.0;
    forever begin
      cdr_full = 1'b1;
      #(cdr_full_period / 2.0);
      cdr_full = 1'b0;
      #(cdr_full_period / 2.0);
    end
  end

  // cdr_half falls half_lead ns before a cdr_full rise
  initial begin
    #(2.0 + 2.0 * cdr_full_period - half_lead - cdr_half_period / 2.0);
    forever begin
      cdr_half = 1'b1;
      #(cdr_half_period / 2.0);
      cdr_half = 1'b0;
      #(cdr_half_period / 2.0);
    end
  end

  always #10.0 hclk = ~hclk;

  // held rate select, as the core domain keeps it
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rate_half <= 1'b0;
    end else begin
      rate_half <= rate_request;
    end
  end

  // phase monitors
  realtime core_edge = 0.0;
  realtime rx_edge = 0.0;
  realtime core_rise = 0.0;
  realtime rx_rise = 0.0;
  realtime core_period = 0.0;
  realtime rx_period = 0.0;

  always @(core_clk) begin
    if (measure && core_edge > 0.0 && ($realtime - core_edge) < min_phase) begin
      $display("FAIL t=%0.3f core_clk phase %0.3f ns", $realtime, $realtime - core_edge);
      errors = errors + 1;
    end
    core_edge = $realtime;
    if (core_clk === 1'b1) begin
      core_period = $realtime - core_rise;
      core_rise = $realtime;
    end
  end

  always @(rx_clk) begin
    if (measure && rx_edge > 0.0 && ($realtime - rx_edge) < min_phase) begin
      $display("FAIL t=%0.3f rx_clk phase %0.3f ns", $realtime, $realtime - rx_edge);
      errors = errors + 1;
    end
    rx_edge = $realtime;
    if (rx_clk === 1'b1) begin
      rx_period = $realtime - rx_rise;
      rx_rise = $realtime;
    end
  end

  task check_near(input [8*8-1:0] name, input real value, input real expected);
    begin
      if (value < expected - 0.01 || value > expected + 0.01) begin
        $display("FAIL t=%0.3f %0s period %0.3f ns, expected %0.3f", $realtime, name, value, expected);
        errors = errors + 1;
      end
    end
  endtask

  task wait_status(input [3:0] expected);
    integer cycles;
    begin
      cycles = 0;
      while (clock_status !== expected && cycles < 400) begin
        #1.0;
        cycles = cycles + 1;
      end
      if (clock_status !== expected) begin
        $display("FAIL t=%0.3f clock_status %b, expected %b", $realtime, clock_status, expected);
        errors = errors + 1;
      end
    end
  endtask

  task check_rates(input half);
    begin
      #100.0;
      check_near("core_clk", core_period, half ? 2.0 * pll_period : pll_period);
      check_near("rx_clk", rx_period, half ? cdr_half_period : cdr_full_period);
    end
  endtask

  // switch both ways, then again after a delay that moves the phase
  task switch_rate(input half, input real settle);
    begin
      rate_request = half;
      wait_status(half ? 4'b1010 : 4'b0101);
      switches = switches + 1;
      check_rates(half);
      #(settle);
    end
  endtask

  integer round;

  initial begin
    #80.0;
    measure = 1'b1;
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    hresetn = 1'b1;
    wait_status(4'b0101);
    check_rates(1'b0);

    for (round = 0; round < 6; round = round + 1) begin
      switch_rate(1'b1, 3.1 * round);
      switch_rate(1'b0, 5.3 * round);
    end

    // receive reset at half rate stops rx_clk and restarts it at half rate
    switch_rate(1'b1, 0.0);
    #7.7 rst_rx_n = 1'b0;
    #80.0;
    if (rx_clk !== 1'b0 || ($realtime - rx_edge) < 50.0) begin
      $display("FAIL t=%0.3f rx_clk runs in receive reset", $realtime);
      errors = errors + 1;
    end
    if (rx_rst_n !== 1'b0 || core_rx_rst_n !== 1'b0 || bus_rx_rst_n !== 1'b0) begin
      $display("FAIL t=%0.3f rst_rx_n not seen in every clock", $realtime);
      errors = errors + 1;
    end
    rst_rx_n = 1'b1;
    wait_status(4'b1010);
    check_rates(1'b1);

    // core reset returns both muxes to full rate
    rate_request = 1'b0;
    #3.3 rst_core_n = 1'b0;
    #80.0;
    if (core_clk !== 1'b0 || ($realtime - core_edge) < 50.0) begin
      $display("FAIL t=%0.3f core_clk runs in core reset", $realtime);
      errors = errors + 1;
    end
    if (core_rst_n !== 1'b0 || rx_core_rst_n !== 1'b0 || bus_core_rst_n !== 1'b0) begin
      $display("FAIL t=%0.3f rst_core_n not seen in every clock", $realtime);
      errors = errors + 1;
    end
    rst_core_n = 1'b1;
    wait_status(4'b0101);
    check_rates(1'b0);

    // core reset in the middle of a switch drops the select at once
    for (round = 0; round < 4; round = round + 1) begin
      rate_request = 1'b1;
      wait (rate_half === 1'b1);
      #(4.9 * round + 1.3);
      rst_core_n = 1'b0;
      rate_request = 1'b0;
      #80.0;
      rst_core_n = 1'b1;
      wait_status(4'b0101);
      check_rates(1'b0);
    end

    // bus reset leaves the muxes alone
    hresetn = 1'b0;
    #80.0;
    if (core_bus_rst_n !== 1'b0 || rx_bus_rst_n !== 1'b0 || clock_status !== 4'b0101) begin
      $display("FAIL t=%0.3f hresetn handling", $realtime);
      errors = errors + 1;
    end
    hresetn = 1'b1;
    check_rates(1'b0);

    // test mode puts every root on pll_full
    measure = 1'b0;
    switch_rate(1'b1, 0.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #100.0;
    check_near("core_clk", core_period, pll_period);
    check_near("rx_clk", rx_period, pll_period);
    if (bus_clk !== pll_full || rx_clk !== pll_full || core_clk !== pll_full) begin
      $display("FAIL t=%0.3f roots do not follow pll_full in test mode", $realtime);
      errors = errors + 1;
    end
    rst_core_n = 1'b0;
    #1.0;
    if (core_rst_n !== 1'b0 || rx_core_rst_n !== 1'b0) begin
      $display("FAIL t=%0.3f reset bypass in test mode", $realtime);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS xcvr_clocking (%0d switches)", switches);
    end else begin
      $fatal(1, "xcvr_clocking: %0d errors", errors);
    end
    $finish;
  end

endmodule
