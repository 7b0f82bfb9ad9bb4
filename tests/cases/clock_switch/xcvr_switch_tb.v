`timescale 1ns/1ps
module xcvr_switch_tb;

  localparam ROUNDS = 8;
  localparam [11:0] CTRL = 12'h004;
  localparam [11:0] STATUS = 12'h008;

  reg         pll_full = 1'b0;
  reg         pll_half = 1'b0;
  reg         cdr_full = 1'b0;
  reg         cdr_half = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_rx_n = 1'b0;
  reg         hresetn = 1'b0;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [31:0] hwdata = 32'd0;
  reg         measure = 1'b0;

  wire [7:0]  scan_out;
  wire        pkt_ready;
  wire        pkt_rate_half;
  wire [31:0] rx_data;
  wire        rx_valid;
  wire        rx_last;
  wire        rx_error;
  wire        rx_rate_half;
  wire [7:0]  fe_tx_bits;
  wire        fe_rate_half;
  wire [15:0] fe_decisions;
  wire [7:0]  fe_errors;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;

  // traffic stopped: no words from the packetizer, a quiet line
  ocotillo_xcvr dut (
    .pll_full(pll_full),
    .pll_half(pll_half),
    .cdr_full(cdr_full),
    .cdr_half(cdr_half),
    .hclk(hclk),
    .rst_core_n(rst_core_n),
    .rst_rx_n(rst_rx_n),
    .hresetn(hresetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .pkt_data(32'd0),
    .pkt_valid(1'b0),
    .pkt_last(1'b0),
    .pkt_ready(pkt_ready),
    .pkt_rate_half(pkt_rate_half),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_last(rx_last),
    .rx_error(rx_error),
    .rx_rate_half(rx_rate_half),
    .fe_tx_bits(fe_tx_bits),
    .fe_rate_half(fe_rate_half),
    .fe_samples(48'd0),
    .fe_decisions(fe_decisions),
    .fe_errors(fe_errors),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hwdata(hwdata),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  // mux output pins
  clock_phase_monitor #(.NAME("core_mux")) u_core_mux_phase (
    .clk(dut.\u_clocking.u_core_mux.u_or .X),
    .enable(measure)
  );

  clock_phase_monitor #(.NAME("core_clk")) u_core_clk_phase (
    .clk(dut.\u_clocking.u_core_test_mux.u_mux .X),
    .enable(measure)
  );

  clock_phase_monitor #(.NAME("rx_mux")) u_rx_mux_phase (
    .clk(dut.\u_clocking.u_rx_mux.u_or .X),
    .enable(measure)
  );

  clock_phase_monitor #(.NAME("rx_clk")) u_rx_clk_phase (
    .clk(dut.\u_clocking.u_rx_test_mux.u_mux .X),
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
    half_lead[2] = 0.15;
    half_lead[3] = 1.0;
    half_lead[4] = 3.571;
    half_lead[5] = 5.2;
    half_lead[6] = 6.9;
    half_lead[7] = 7.05;
    pll_skew[0] = 0.0;
    pll_skew[1] = 0.1;
    pll_skew[2] = 0.3;
    pll_skew[3] = -0.1;
    pll_skew[4] = -0.3;
    pll_skew[5] = 1.0;
    pll_skew[6] = 3.571;
    pll_skew[7] = 0.0;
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

  initial begin
    #2.5;
    forever #10.0 hclk = ~hclk;
  end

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

  // output periods
  realtime core_rise = 0.0;
  realtime rx_rise = 0.0;
  realtime core_period = 0.0;
  realtime rx_period = 0.0;

  always @(posedge dut.\u_clocking.u_core_test_mux.u_mux .X) begin
    core_period = $realtime - core_rise;
    core_rise = $realtime;
  end

  always @(posedge dut.\u_clocking.u_rx_test_mux.u_mux .X) begin
    rx_period = $realtime - rx_rise;
    rx_rise = $realtime;
  end

  // bus
  // The bus inputs change this long after the hclk pin edge, 1 ns at zero delay. With delays the run gives
  // the time after which the block's own bus outputs have changed, so that the inputs hold past the block's
  // tree as the port budgets assume.
  real bus_skew_ns = 1.0;
  initial begin
    if ($value$plusargs("bus_skew_ns=%f", bus_skew_ns)) $display("bus inputs %0.3f ns after hclk", bus_skew_ns);
  end

  task bus_write(input [11:0] address, input [31:0] data);
    begin
      @(posedge hclk);
      #(bus_skew_ns);
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(posedge hclk);
      #(bus_skew_ns);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = data;
      @(posedge hclk);
      while (hreadyout !== 1'b1) @(posedge hclk);
    end
  endtask

  task bus_read(input [11:0] address, output [31:0] data);
    begin
      @(posedge hclk);
      #(bus_skew_ns);
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = 1'b0;
      @(posedge hclk);
      #(bus_skew_ns);
      hsel = 1'b0;
      htrans = 2'b00;
      @(posedge hclk);
      while (hreadyout !== 1'b1) @(posedge hclk);
      data = hrdata;
    end
  endtask

  integer faults = 0;
  integer switches = 0;

  task check_period(input [8*8-1:0] name, input real value, input real expected);
    begin
      if (value < expected - 0.05 || value > expected + 0.05) begin
        $display("CHECK FAIL %0s period %0.3f ns, expected %0.3f at %0.3f ns", name, value, expected, $realtime);
        faults = faults + 1;
      end
    end
  endtask

  // The link stays disabled, so a rate request is carried out at once and ends when STATUS shows
  // the new rate with no change in progress.
  task switch_rate(input half);
    reg [31:0] status;
    integer    polls;
    begin
      bus_write(CTRL, {30'd0, half, 1'b0});
      polls = 0;
      status = 32'hffff_ffff;
      while (polls < 200 && (status[2] !== half || status[3] !== 1'b0)) begin
        #200.0;
        bus_read(STATUS, status);
        polls = polls + 1;
      end
      if (status[2] !== half || status[3] !== 1'b0) begin
        $display("CHECK FAIL STATUS %h, no switch to %0s rate at %0.3f ns", status, half ? "half" : "full", $realtime);
        faults = faults + 1;
      end else begin
        switches = switches + 1;
      end
      if (fe_rate_half !== half || pkt_rate_half !== half || rx_rate_half !== half) begin
        $display("CHECK FAIL rate outputs %b%b%b at %0.3f ns", pkt_rate_half, rx_rate_half, fe_rate_half, $realtime);
        faults = faults + 1;
      end
      #(8.0 * pll_period);
      check_period("core_clk", core_period, half ? 2.0 * pll_period : pll_period);
      check_period("rx_clk", rx_period, half ? 2.0 * cdr_period : cdr_period);
    end
  endtask

  // hresetn is released as a bus input, after the block's own bus outputs have changed
  initial begin
    #80.0;
    @(posedge hclk);
    #(bus_skew_ns);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    hresetn = 1'b1;
    #1000.0;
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
    #1000000.0;
    $display("CHECK FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
