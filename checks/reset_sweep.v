`timescale 1ns/1ps
module reset_sweep_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real RESET_NS = 80.0;
  localparam real RATE_LIMIT_NS = 20000.0;
  localparam integer SETTLE_CYCLES = 24;
  localparam [11:0] CTRL = 12'h004;
  localparam [11:0] STATUS = 12'h008;

  reg         pll_full = 1'b0;
  reg         pll_half = 1'b0;
  reg         cdr_full = 1'b0;
  reg         cdr_half = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_core_n = 1'b1;
  reg         rst_rx_n = 1'b1;
  reg         hresetn = 1'b1;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [31:0] hwdata = 32'd0;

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

  // link disabled and traffic stopped, so a rate request is carried out at once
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

  // input clocks
  // The word-clock period is 7.142 ns unless the run gives its own, and the receive clocks keep their
  // small offsets from it.
  real pll_period = 7.142;
  real cdr_full_period = 7.142 * 1.0003;
  real cdr_half_period = 14.284 * 0.9998;

  initial begin
    if ($value$plusargs("period_ns=%f", pll_period)) begin
      cdr_full_period = pll_period * 1.0003;
      cdr_half_period = 2.0 * pll_period * 0.9998;
    end
  end

  // pll_half rises with every other pll_full rise. The receive clocks keep grids of their own, so each
  // assertion is timed from an edge seen at the pin.
  initial begin : pll_clocks
    realtime next_edge;
    next_edge = 5.0;
    #(next_edge);
    forever begin
      pll_full = ~pll_full;
      if (pll_full) pll_half = ~pll_half;
      next_edge = next_edge + pll_period / 2.0;
      #(next_edge - $realtime);
    end
  end

  initial begin : cdr_full_clock
    realtime next_edge;
    next_edge = 6.234;
    #(next_edge);
    forever begin
      cdr_full = ~cdr_full;
      next_edge = next_edge + cdr_full_period / 2.0;
      #(next_edge - $realtime);
    end
  end

  initial begin : cdr_half_clock
    realtime next_edge;
    next_edge = 10.871;
    #(next_edge);
    forever begin
      cdr_half = ~cdr_half;
      next_edge = next_edge + cdr_half_period / 2.0;
      #(next_edge - $realtime);
    end
  end

  initial begin
    #2.5;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // bus
  // The bus inputs and hresetn change this long after the hclk pin edge, 1 ns unless the run gives the time
  // after which the block's own bus outputs have changed, so that they hold past the block's tree.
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
  integer offsets = 64;
  integer episodes = 0;
  reg     half = 1'b0;
  reg     [8*8-1:0] rate_name;

  task fault(input [8*96-1:0] text);
    begin
      $display("SWEEP FAIL %0s at %0.3f ns", text, $realtime);
      faults = faults + 1;
    end
  endtask

  task set_rate;
    reg [31:0] status;
    integer polls;
    begin
      bus_write(CTRL, {30'd0, half, 1'b0});
      polls = 0;
      status = 32'hffff_ffff;
      while (polls < 200 && (status[2] !== half || status[3] !== 1'b0)) begin
        #200.0;
        bus_read(STATUS, status);
        polls = polls + 1;
      end
      if (status[2] !== half || status[3] !== 1'b0) fault("STATUS does not show the rate");
    end
  endtask

  // edges of the input that each mux selects
  task selected_edge(input core);
    begin
      if (core && half) @(posedge pll_half);
      else if (core) @(posedge pll_full);
      else if (half) @(posedge cdr_half);
      else @(posedge cdr_full);
    end
  endtask

  // One reset pin is asserted at the offset after a rising edge of its mux's selected input, held for
  // the minimum length and released. The episode ends once the rate outputs are back at the rate and
  // the input has run for SETTLE_CYCLES more cycles.
  task episode(input core, input integer index);
    real period;
    real offset;
    realtime begun;
    realtime limit;
    integer cycles;
    begin
      period = core ? (half ? 2.0 * pll_period : pll_period) : (half ? cdr_half_period : cdr_full_period);
      offset = period * index / offsets;
      selected_edge(core);
      #(offset);
      begun = $realtime;
      if (core) rst_core_n = 1'b0;
      else rst_rx_n = 1'b0;
      #(RESET_NS);
      if (core) rst_core_n = 1'b1;
      else rst_rx_n = 1'b1;
      limit = $realtime + RATE_LIMIT_NS;
      while ((pkt_rate_half !== half || rx_rate_half !== half || fe_rate_half !== half) && $realtime < limit)
        #(pll_period);
      if (pkt_rate_half !== half || rx_rate_half !== half || fe_rate_half !== half)
        fault("rate outputs not back at the rate after the reset");
      for (cycles = 0; cycles < SETTLE_CYCLES; cycles = cycles + 1) selected_edge(core);
      $display("SWEEP %0s %0s %0d %0.3f %0.3f %0.3f", rate_name, core ? "rst_core_n" : "rst_rx_n", index,
               offset, begun, $realtime);
      episodes = episodes + 1;
    end
  endtask

  integer index;

  initial begin
    if (!$value$plusargs("offsets=%d", offsets)) offsets = 64;
    half = $test$plusargs("half");
    rate_name = half ? "half" : "full";

    // the resets start high for 1 ns, so that the first assertion is an edge from any start state
    #1.0;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    @(posedge hclk);
    #1.0;
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    #((bus_skew_ns > 1.0) ? bus_skew_ns - 1.0 : 0.0);
    hresetn = 1'b1;
    #1000.0;
    set_rate;
    #(20.0 * pll_period);

    for (index = 0; index < offsets; index = index + 1) begin
      episode(1'b1, index);
      episode(1'b0, index);
    end

    $display("FIGURE sweep_episodes %0d", episodes);
    if (faults == 0 && episodes == 2 * offsets) $display("SWEEP DONE");
    $finish;
  end

  initial begin
    #5000000.0;
    fault("watchdog");
    $finish;
  end

endmodule
