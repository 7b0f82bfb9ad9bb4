`timescale 1ns/1ps

module rx_reset_tb;

  localparam real WATCHDOG_NS = 400000.0;
  localparam int TRIALS = 12;
  localparam real HCLK_NS = 20.0;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [31:0] FULL_RATE = 32'h0000_000C;
  localparam logic [31:0] HALF_RATE = 32'h0000_000E;
  localparam int HELD_EDGES = 40;
  localparam int FROZEN_EDGES = 47;

  real period_ns = 7.142;
  real cdr_full_ns;
  real cdr_half_ns;

  logic pll_full = 1'b0;
  logic pll_half = 1'b0;
  logic cdr_full = 1'b0;
  logic cdr_half = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rx_n = 1'b1;
  logic hresetn = 1'b1;
  logic inputs_run = 1'b0;

  logic hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = 32'd0;
  logic [47:0] fe_samples = 48'd0;

  wire [7:0] scan_out;
  wire pkt_ready;
  wire pkt_rate_half;
  wire [31:0] rx_data;
  wire rx_valid;
  wire rx_last;
  wire rx_error;
  wire rx_rate_half;
  wire [7:0] fe_tx_bits;
  wire fe_rate_half;
  wire [15:0] fe_decisions;
  wire [7:0] fe_errors;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;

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
    .fe_samples(fe_samples),
    .fe_decisions(fe_decisions),
    .fe_errors(fe_errors),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  // $finish ends the run only at the end of the time step, so later checks in that step stay quiet
  bit failed = 1'b0;
  string case_name = "power-up";

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (at %0.3f ns, %s)", reason, $realtime, case_name);
    failed = 1'b1;
    $finish;
  endtask

  // one random stream for every process, so that the seed sets the whole run in any simulator
  integer random_state = 1;

  function automatic int draw(input int largest);
    int value;
    value = $random(random_state);
    if (value < 0) value = -value;
    return value % (largest + 1);
  endfunction

  // clocks: the PLL outputs share an origin, the recovered clocks are free and stop only low
  initial begin
    real value;
    int seed;
    int offset;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    offset = draw(60);
    cdr_full_ns = period_ns * (1.0 + (offset - 30) / 10000.0);
    offset = draw(60);
    cdr_half_ns = 2.0 * period_ns * (1.0 + (offset - 30) / 10000.0);
    forever begin
      #(period_ns / 2.0);
      pll_full = ~pll_full;
    end
  end

  always @(posedge pll_full) begin
    if (pll_half) pll_half = 1'b0;
    else if (inputs_run) pll_half = 1'b1;
  end

  initial begin
    #0.001;
    #(draw(7000) / 1000.0);
    forever begin
      #(cdr_full_ns / 2.0);
      if (cdr_full) cdr_full = 1'b0;
      else if (inputs_run) cdr_full = 1'b1;
    end
  end

  initial begin
    #0.001;
    #(draw(14000) / 1000.0);
    forever begin
      #(cdr_half_ns / 2.0);
      if (cdr_half) cdr_half = 1'b0;
      else if (inputs_run) cdr_half = 1'b1;
    end
  end

  initial begin
    #0.001;
    #(draw(19000) / 1000.0);
    forever begin
      #(HCLK_NS / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    #WATCHDOG_NS;
    fail("watchdog");
  end

  // the front end samples at the rate of fe_rate_half
  always @(posedge cdr_full) begin
    if (fe_rate_half === 1'b0) begin
      #(0.3 * cdr_full_ns);
      fe_samples = {$random(random_state), $random(random_state)};
    end
  end

  always @(posedge cdr_half) begin
    if (fe_rate_half === 1'b1) begin
      #(0.3 * cdr_half_ns);
      fe_samples = {$random(random_state), $random(random_state)};
    end
  end

  // equalizer hold
  // Edge 1 is the first receive edge through a newly opened gate, or the first after the receive reset
  // synchronizer releases. The equalizer's reset must be in place when each of edges 1 to 40 arrives and gone
  // at edge 41, and LMS and wander updates stop from edge 1 through edge 47.
  int edge_number = 1000;
  string edge_origin = "";
  int openings = 0;
  int releases = 0;
  int holds_checked = 0;

  always @(posedge dut.rx_select[0]) begin
    edge_number = 0;
    edge_origin = "the receive mux opened cdr_full";
    openings++;
  end

  always @(posedge dut.rx_select[1]) begin
    edge_number = 0;
    edge_origin = "the receive mux opened cdr_half";
    openings++;
  end

  always @(posedge dut.rx_rst_n) begin
    edge_number = 0;
    edge_origin = "the receive reset released";
    releases++;
  end

  always @(posedge dut.rx_clk) begin
    if (edge_number < 1000) edge_number++;
    if (dut.rx_rst_n === 1'b1 && edge_number <= HELD_EDGES && dut.u_rx_ffe.rst_n !== 1'b0)
      fail($sformatf("the equalizer was out of reset at edge %0d after %s", edge_number, edge_origin));
    if (dut.rx_rst_n === 1'b1 && edge_number == HELD_EDGES + 1) begin
      if (dut.u_rx_ffe.rst_n !== 1'b1)
        fail($sformatf("the equalizer was still in reset at edge %0d after %s", edge_number, edge_origin));
      holds_checked++;
    end
    if (dut.rx_rst_n === 1'b1 && edge_number <= FROZEN_EDGES && (dut.lms_enable !== 1'b0 || dut.wander_enable !== 1'b0))
      fail($sformatf("adaptation ran at edge %0d after %s", edge_number, edge_origin));
  end

  // bus
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
  endtask

  task automatic wait_ns(input real length);
    #(length);
  endtask

  // a rate change takes the switch, RATE_SETTLE core cycles and the hold
  task automatic settle();
    wait_ns(2000.0 + 100.0 * period_ns);
  endtask

  task automatic pin_reset(input bit core);
    @(posedge pll_full);
    #(draw(int'(period_ns * 1000.0)) / 1000.0);
    if (core) rst_core_n = 1'b0;
    else rst_rx_n = 1'b0;
    wait_ns(80.0 + draw(120));
    if (core) rst_core_n = 1'b1;
    else rst_rx_n = 1'b1;
  endtask

  // power-up as the specification gives it: the inputs but pll_full held low until the monitors have
  // cleared their synchronizers
  initial begin
    int opened;
    #0.001;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    hresetn = 1'b0;
    wait_ns(100.0 + draw(40));
    @(posedge hclk);
    #(1.0 + draw(8000) / 1000.0);
    hresetn = 1'b1;
    wait_ns(220.0 + draw(60));
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    wait_ns(draw(20));
    inputs_run = 1'b1;
    settle();

    for (int trial = 0; trial < TRIALS; trial++) begin
      case_name = $sformatf("trial %0d", trial);
      opened = openings;
      bus_write(CTRL, HALF_RATE);
      settle();
      if (openings == opened) fail("the receive mux did not open cdr_half after a rate change");
      opened = openings;
      case (trial % 3)
        0: bus_write(CTRL, FULL_RATE);
        1: pin_reset(1'b1);
        default: pin_reset(1'b0);
      endcase
      settle();
      if (trial % 3 != 2 && openings == opened) fail("the receive mux did not open cdr_full");

      // the reload after rst_core_n has asked for half rate again
      if (trial % 3 != 0) begin
        bus_write(CTRL, FULL_RATE);
        settle();
      end
    end

    wait_ns(500.0);
    if (holds_checked < 2 * TRIALS) fail($sformatf("only %0d holds were checked", holds_checked));
    $display("%0d openings, %0d receive reset releases, %0d holds checked", openings, releases, holds_checked);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
