`timescale 1ns/1ps
module scan_shift_tb;

  localparam CHAINS = 8;
  localparam DEPTH = 8192;
  localparam EXTRA = 128;
  localparam real PERIOD = 40.0;

  reg         pll_full = 1'b0;
  reg         test_mode = 1'b1;
  reg         scan_en = 1'b1;
  reg  [7:0]  scan_in = 8'd0;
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

  // every other clock pin is still, and the resets are held off
  ocotillo_xcvr dut (
    .pll_full(pll_full),
    .pll_half(1'b0),
    .cdr_full(1'b0),
    .cdr_half(1'b0),
    .hclk(1'b0),
    .rst_core_n(1'b1),
    .rst_rx_n(1'b1),
    .hresetn(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata(32'd0),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  always #(PERIOD / 2.0) pll_full = ~pll_full;

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer cycles;
  integer faults = 0;

  reg [DEPTH-1:0] expected [0:CHAINS-1];
  reg [DEPTH-1:0] seen [0:CHAINS-1];
  reg [DEPTH-1:0] seen_x [0:CHAINS-1];
  reg [15:0]      pattern [0:CHAINS-1];

  // chain lengths from the netlist
  initial begin
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      inverted[chain] = 0;
      pattern[chain] = 16'hACE1 + 16'd4099 * chain;
    end
    if ($value$plusargs("length0=%d", length[0])) begin end
    if ($value$plusargs("length1=%d", length[1])) begin end
    if ($value$plusargs("length2=%d", length[2])) begin end
    if ($value$plusargs("length3=%d", length[3])) begin end
    if ($value$plusargs("length4=%d", length[4])) begin end
    if ($value$plusargs("length5=%d", length[5])) begin end
    if ($value$plusargs("length6=%d", length[6])) begin end
    if ($value$plusargs("length7=%d", length[7])) begin end
    if ($value$plusargs("inverted0=%d", inverted[0])) begin end
    if ($value$plusargs("inverted1=%d", inverted[1])) begin end
    if ($value$plusargs("inverted2=%d", inverted[2])) begin end
    if ($value$plusargs("inverted3=%d", inverted[3])) begin end
    if ($value$plusargs("inverted4=%d", inverted[4])) begin end
    if ($value$plusargs("inverted5=%d", inverted[5])) begin end
    if ($value$plusargs("inverted6=%d", inverted[6])) begin end
    if ($value$plusargs("inverted7=%d", inverted[7])) begin end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("CHECK FAIL no length for chain %0d", chain);
        faults = faults + 1;
      end
      if (length[chain] + EXTRA > cycles) cycles = length[chain] + EXTRA;
    end
    if (cycles > DEPTH) begin
      $display("CHECK FAIL %0d shifts needed, the record holds %0d", cycles, DEPTH);
      faults = faults + 1;
      cycles = DEPTH;
    end
  end

  // shift
  // scan_in changes on the falling edge and scan_out is read in the high phase, after the
  // rising edge of the same shift.
  integer first;
  integer mismatches;
  integer delay;
  integer found;
  integer position;

  initial begin
    @(negedge pll_full);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        pattern[chain] = {pattern[chain][14:0], pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10]};
        scan_in[chain] = pattern[chain][0];
        expected[chain][cycle] = pattern[chain][0] ^ inverted[chain][0];
      end
      @(posedge pll_full);
      #(PERIOD / 4.0);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
        seen_x[chain][cycle] = (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1);
      end
      @(negedge pll_full);
    end

    // compare each output with its input, delayed by the chain length
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches = 0;
      first = length[chain] - 1;
      for (cycle = first; cycle < cycles; cycle = cycle + 1) begin
        if (seen_x[chain][cycle] || seen[chain][cycle] !== expected[chain][cycle - first]) begin
          mismatches = mismatches + 1;
        end
      end

      // the shortest delay that the output follows
      found = 0;
      for (delay = 1; delay <= cycles - 64 && found == 0; delay = delay + 1) begin
        found = delay;
        for (position = delay - 1; position < cycles && found != 0; position = position + 1) begin
          if (seen_x[chain][position] || seen[chain][position] !== expected[chain][position - delay + 1]) found = 0;
        end
      end

      $display("chain %0d: length %0d, pattern seen after %0d shifts, %0d of %0d bits wrong", chain,
        length[chain], found, mismatches, cycles - first);
      if (mismatches != 0 || found != length[chain]) begin
        $display("CHECK FAIL chain %0d does not shift its %0d flops", chain, length[chain]);
        faults = faults + 1;
      end else begin
        $display("FIGURE scan_chain_%0d_length %0d", chain, length[chain]);
      end
    end

    // outside shift the outputs stay low
    scan_en = 1'b0;
    repeat (4) begin
      @(posedge pll_full);
      #(PERIOD / 4.0);
      if (scan_out !== 8'd0) begin
        $display("CHECK FAIL scan_out is %b with scan_en low", scan_out);
        faults = faults + 1;
      end
    end

    if (faults == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d faults", faults);
    end
    $finish;
  end

endmodule
