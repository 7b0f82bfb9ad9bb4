`timescale 1ns/1ps
module reset_x_tb;

  localparam real RESET_NS = 80.0;

  reg         pll_full = 1'b0;
  reg         pll_half = 1'b0;
  reg         cdr_full = 1'b0;
  reg         cdr_half = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_rx_n = 1'b0;
  reg         hresetn = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  reg  [31:0] pkt_data = 32'd0;
  reg         pkt_valid = 1'b0;
  reg         pkt_last = 1'b0;
  reg  [47:0] fe_samples = 48'd0;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'b010;
  reg  [31:0] hwdata = 32'd0;
  reg         hready = 1'b1;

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

  ocotillo_xcvr dut (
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
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pkt_data(pkt_data),
    .pkt_valid(pkt_valid),
    .pkt_last(pkt_last),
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
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  // clocks
  always #3.571 pll_full = ~pll_full;
  always @(posedge pll_full) pll_half <= ~pll_half;

  initial begin
    #1.234;
    forever #3.5721 cdr_full = ~cdr_full;
  end

  initial begin
    #5.871;
    forever #7.1406 cdr_half = ~cdr_half;
  end

  initial begin
    #2.5;
    forever #10.0 hclk = ~hclk;
  end

  // control outputs
  wire [58:0] control = {pkt_ready, rx_valid, rx_last, rx_error, hreadyout, hresp, irq, pkt_rate_half,
    rx_rate_half, fe_rate_half, fe_tx_bits, fe_decisions, fe_errors, scan_out};

  reg         watching = 1'b0;
  integer     unknown = 0;
  integer     samples = 0;
  reg [8*16-1:0] sequence_name = "power-up";

  task show_unknown;
    begin
      if (^pkt_ready === 1'bx) $display("  pkt_ready %b", pkt_ready);
      if (^rx_valid === 1'bx) $display("  rx_valid %b", rx_valid);
      if (^rx_last === 1'bx) $display("  rx_last %b", rx_last);
      if (^rx_error === 1'bx) $display("  rx_error %b", rx_error);
      if (^hreadyout === 1'bx) $display("  hreadyout %b", hreadyout);
      if (^hresp === 1'bx) $display("  hresp %b", hresp);
      if (^irq === 1'bx) $display("  irq %b", irq);
      if (^pkt_rate_half === 1'bx) $display("  pkt_rate_half %b", pkt_rate_half);
      if (^rx_rate_half === 1'bx) $display("  rx_rate_half %b", rx_rate_half);
      if (^fe_rate_half === 1'bx) $display("  fe_rate_half %b", fe_rate_half);
      if (^fe_tx_bits === 1'bx) $display("  fe_tx_bits %b", fe_tx_bits);
      if (^fe_decisions === 1'bx) $display("  fe_decisions %b", fe_decisions);
      if (^fe_errors === 1'bx) $display("  fe_errors %b", fe_errors);
      if (^scan_out === 1'bx) $display("  scan_out %b", scan_out);
    end
  endtask

  // Z reads as x through the reduction, so one test covers both.
  always @(control or posedge pll_full or posedge cdr_full or posedge hclk) begin
    if (watching) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        if (unknown < 5) begin
          $display("CHECK FAIL unknown control output at %0.3f ns after %0s:", $realtime, sequence_name);
          show_unknown;
        end
        unknown = unknown + 1;
      end
    end
  end

  // bus write, address phase then data phase
  task bus_write(input [11:0] address, input [31:0] data);
    begin
      @(posedge hclk);
      #1.0;
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(posedge hclk);
      #1.0;
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = data;
      @(posedge hclk);
      while (hreadyout !== 1'b1) @(posedge hclk);
    end
  endtask

  // Each reset is held for its minimum length. Outputs must be known by its end and stay
  // known from then on.
  task core_reset;
    begin
      sequence_name = "rst_core_n";
      rst_core_n = 1'b0;
      #(RESET_NS);
      rst_core_n = 1'b1;
    end
  endtask

  task rx_reset;
    begin
      sequence_name = "rst_rx_n";
      rst_rx_n = 1'b0;
      #(RESET_NS);
      rst_rx_n = 1'b1;
    end
  endtask

  task bus_reset;
    begin
      sequence_name = "hresetn";
      @(posedge hclk);
      #1.0;
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      #1.0;
      hresetn = 1'b1;
    end
  endtask

  task all_resets;
    begin
      sequence_name = "all resets";
      rst_core_n = 1'b0;
      rst_rx_n = 1'b0;
      hresetn = 1'b0;
      #(RESET_NS);
      @(posedge hclk);
      #1.0;
      rst_core_n = 1'b1;
      rst_rx_n = 1'b1;
      hresetn = 1'b1;
    end
  endtask

  initial begin
    #(RESET_NS - 1.0);
    watching = 1'b1;
    @(posedge hclk);
    #1.0;
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    hresetn = 1'b1;
    #2000.0;

    // link enabled and half rate requested, so that the resets meet a running link
    bus_write(12'h004, 32'h0000_0003);
    #4000.0;
    core_reset;
    #2000.0;
    bus_write(12'h004, 32'h0000_0001);
    #2000.0;
    rx_reset;
    #2000.0;
    bus_reset;
    #2000.0;
    all_resets;
    #2000.0;

    watching = 1'b0;
    $display("FIGURE four_state_samples %0d", samples);
    $display("FIGURE four_state_unknown %0d", unknown);
    if (unknown == 0 && samples > 1000) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
