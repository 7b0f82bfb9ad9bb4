`timescale 1ns/1ps
module reset_x_tb;

  localparam real RESET_NS = 80.0;
  localparam real SETTLE_NS = 100.0;

  // expected state of a clock mux
  localparam UNCHECKED = 0;
  localparam KNOWN = 1;
  localparam FULL = 2;
  localparam HALF = 3;
  localparam CLOSED = 4;

  reg         pll_full_source = 1'b0;
  reg         pll_half_source = 1'b0;
  reg         cdr_full_source = 1'b0;
  reg         cdr_half_source = 1'b0;
  reg         pll_full_run = 1'b1;
  reg         pll_half_run = 1'b1;
  reg         cdr_full_run = 1'b1;
  reg         cdr_half_run = 1'b1;
  reg         hclk = 1'b0;
  reg         rst_core_n = 1'bx;
  reg         rst_rx_n = 1'bx;
  reg         hresetn = 1'bx;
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

  wire        pll_full = pll_full_source & pll_full_run;
  wire        pll_half = pll_half_source & pll_half_run;
  wire        cdr_full = cdr_full_source & cdr_full_run;
  wire        cdr_half = cdr_half_source & cdr_half_run;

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

  // free-running sources, gated at the pins; a faster grade gives its word-clock period, which scales them
  real scale = 1.0;
  real period_ns;
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) scale = period_ns / 7.142;
    forever #(3.571 * scale) pll_full_source = ~pll_full_source;
  end
  always @(posedge pll_full_source) pll_half_source <= ~pll_half_source;

  initial begin
    #(1.234 * scale);
    forever #(3.5721 * scale) cdr_full_source = ~cdr_full_source;
  end

  initial begin
    #(5.871 * scale);
    forever #(7.1406 * scale) cdr_half_source = ~cdr_half_source;
  end

  initial begin
    #2.5;
    forever #10.0 hclk = ~hclk;
  end

  // a run flag changes only while its source is low, so a pin stops low and restarts with a
  // whole high phase
  task start_half_clocks;
    begin
      @(negedge pll_half_source);
      pll_half_run = 1'b1;
      @(negedge cdr_half_source);
      cdr_half_run = 1'b1;
    end
  endtask

  task stop_full_clocks;
    begin
      @(negedge pll_full_source);
      pll_full_run = 1'b0;
      @(negedge cdr_full_source);
      cdr_full_run = 1'b0;
    end
  endtask

  task start_full_clocks;
    begin
      @(negedge pll_full_source);
      pll_full_run = 1'b1;
      @(negedge cdr_full_source);
      cdr_full_run = 1'b1;
    end
  endtask

  // control outputs by domain
  wire [14:0] core_outputs = {pkt_ready, pkt_rate_half, rx_rate_half, fe_rate_half, rx_valid, rx_last,
    rx_error, fe_tx_bits};
  wire [23:0] rx_outputs = {fe_decisions, fe_errors};
  wire [10:0] bus_outputs = {hreadyout, hresp, irq, scan_out};

  reg         watch_core = 1'b0;
  reg         watch_rx = 1'b0;
  reg         watch_bus = 1'b0;
  integer     unknown = 0;
  integer     samples = 0;
  reg [8*24-1:0] sequence_name = "power-up";

  task show_unknown;
    begin
      if (watch_core && ^pkt_ready === 1'bx) $display("  pkt_ready %b", pkt_ready);
      if (watch_core && ^rx_valid === 1'bx) $display("  rx_valid %b", rx_valid);
      if (watch_core && ^rx_last === 1'bx) $display("  rx_last %b", rx_last);
      if (watch_core && ^rx_error === 1'bx) $display("  rx_error %b", rx_error);
      if (watch_core && ^pkt_rate_half === 1'bx) $display("  pkt_rate_half %b", pkt_rate_half);
      if (watch_core && ^rx_rate_half === 1'bx) $display("  rx_rate_half %b", rx_rate_half);
      if (watch_core && ^fe_rate_half === 1'bx) $display("  fe_rate_half %b", fe_rate_half);
      if (watch_core && ^fe_tx_bits === 1'bx) $display("  fe_tx_bits %b", fe_tx_bits);
      if (watch_rx && ^fe_decisions === 1'bx) $display("  fe_decisions %b", fe_decisions);
      if (watch_rx && ^fe_errors === 1'bx) $display("  fe_errors %b", fe_errors);
      if (watch_bus && ^hreadyout === 1'bx) $display("  hreadyout %b", hreadyout);
      if (watch_bus && ^hresp === 1'bx) $display("  hresp %b", hresp);
      if (watch_bus && ^irq === 1'bx) $display("  irq %b", irq);
      if (watch_bus && ^scan_out === 1'bx) $display("  scan_out %b", scan_out);
    end
  endtask

  // Z reads as x through the reduction, so one test covers both.
  always @(core_outputs or rx_outputs or bus_outputs or posedge pll_full_source or posedge cdr_full_source
      or posedge hclk) begin
    if (watch_core || watch_rx || watch_bus) begin
      samples = samples + 1;
      if ((watch_core && ^core_outputs === 1'bx) || (watch_rx && ^rx_outputs === 1'bx)
          || (watch_bus && ^bus_outputs === 1'bx)) begin
        if (unknown < 5) begin
          $display("CHECK FAIL unknown control output at %0.3f ns after %0s:", $realtime, sequence_name);
          show_unknown;
        end
        unknown = unknown + 1;
      end
    end
  end

  // mux state from bit 0: full stages 1 and 2, half stages 1 and 2 (stage 2 is the enable),
  // full and half gate latches, full and half gated clocks, mux output
  wire [8:0]  core_mux;
  wire [8:0]  rx_mux;

  mux_probe probe (
    .core_mux(core_mux),
    .rx_mux(rx_mux)
  );

  integer     core_expect = UNCHECKED;
  integer     rx_expect = UNCHECKED;
  integer     mux_samples = 0;
  integer     mux_errors = 0;

  task check_mux(input [8*4-1:0] name, input [8:0] state, input integer expect, input full_pin,
      input half_pin, input compare_full, input compare_half);
    reg wrong;
    begin
      wrong = 1'b0;
      case (expect)
        KNOWN: wrong = ^state === 1'bx;
        FULL: wrong = state[5:0] !== 6'b01_0011 || state[7] !== 1'b0 || ^state === 1'bx
          || (compare_full && (state[6] !== full_pin || state[8] !== full_pin));
        HALF: wrong = state[5:0] !== 6'b10_1100 || state[6] !== 1'b0 || ^state === 1'bx
          || (compare_half && (state[7] !== half_pin || state[8] !== half_pin));
        CLOSED: wrong = state !== 9'b0_0000_0000;
        default: wrong = 1'b0;
      endcase
      if (expect != UNCHECKED) begin
        mux_samples = mux_samples + 1;
        if (wrong) begin
          if (mux_errors < 5) begin
            $display("CHECK FAIL %0s mux state %b at %0.3f ns after %0s, expected %0s", name, state, $realtime,
              sequence_name, expect == KNOWN ? "known" : expect == FULL ? "full" : expect == HALF ? "half" : "closed");
          end
          mux_errors = mux_errors + 1;
        end
      end
    end
  endtask

  // sampled 1 ns after each source edge. pll_half moves only on pll_full rises, so the core
  // mux output can be compared with either pin there.
  always @(pll_full_source) begin
    #1.0;
    check_mux("core", core_mux, core_expect, pll_full, pll_half, 1'b1, 1'b1);
  end

  always @(cdr_full_source) begin
    #1.0;
    check_mux("rx", rx_mux, rx_expect, cdr_full, cdr_half, 1'b1, 1'b0);
  end

  always @(cdr_half_source) begin
    #1.0;
    check_mux("rx", rx_mux, rx_expect, cdr_full, cdr_half, 1'b0, 1'b1);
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

  // bus read: the data is registered at the edge that ends the address phase, so hrdata holds it
  // through the data phase
  task bus_read(input [11:0] address);
    begin
      @(posedge hclk);
      #1.0;
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = 1'b0;
      @(posedge hclk);
      #1.0;
      hsel = 1'b0;
      htrans = 2'b00;
      if (^hrdata === 1'bx) begin
        $display("CHECK FAIL unknown read data %h at address %h at %0.3f ns after %0s", hrdata, address,
          $realtime, sequence_name);
        unknown = unknown + 1;
      end
      while (hreadyout !== 1'b1) @(posedge hclk);
    end
  endtask

  // ID and the interrupt registers read right after a bus reset, whose flops start unknown
  task read_interrupts;
    begin
      bus_read(12'h000);
      bus_read(12'h00C);
      bus_read(12'h010);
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

  // the RTL's asynchronous resets act on a falling edge, so the pins leave x after time 0. A
  // reset held low from time 0 clears a synchronizer only at its first clock edge.
  task power_up_resets(input asserted);
    begin
      #0.5;
      rst_core_n = !asserted;
      rst_rx_n = !asserted;
      hresetn = !asserted;
    end
  endtask

  task wait_for_half;
    integer waited;
    begin
      waited = 0;
      while (!(core_mux[3] === 1'b1 && rx_mux[3] === 1'b1) && waited < 20000) begin
        #10.0;
        waited = waited + 10;
      end
      if (waited >= 20000) begin
        $display("CHECK FAIL half rate not selected within 20 us after %0s", sequence_name);
        mux_errors = mux_errors + 1;
      end
    end
  endtask

  // every clock running
  task run_with_clocks;
    begin
      power_up_resets(1'b1);
      #(RESET_NS - 1.5);
      watch_core = 1'b1;
      watch_rx = 1'b1;
      watch_bus = 1'b1;
      core_expect = KNOWN;
      rx_expect = KNOWN;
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
      read_interrupts;
      #2000.0;
      all_resets;
      read_interrupts;
      #2000.0;
    end
  endtask

  // all resets from power-up, half-rate clocks stopped
  task stopped_all;
    begin
      pll_half_run = 1'b0;
      cdr_half_run = 1'b0;
      sequence_name = "all resets, half stopped";
      power_up_resets(1'b1);
      #(RESET_NS - 1.5);
      watch_core = 1'b1;
      watch_rx = 1'b1;
      watch_bus = 1'b1;
      core_expect = KNOWN;
      rx_expect = KNOWN;
      @(posedge hclk);
      #1.0;
      rst_core_n = 1'b1;
      rst_rx_n = 1'b1;
      hresetn = 1'b1;
      #(SETTLE_NS);
      core_expect = FULL;
      rx_expect = FULL;
      #2000.0;

      sequence_name = "half clocks started";
      start_half_clocks;
      #3000.0;
    end
  endtask

  // each reset alone on its own unknown domain, half-rate clocks stopped. rst_rx_n is held until
  // the core is out of reset, because the receive mux takes its select from the core and the
  // core reads the receive FIFO.
  task stopped_each;
    begin
      pll_half_run = 1'b0;
      cdr_half_run = 1'b0;
      power_up_resets(1'b0);
      #100.0;
      bus_reset;
      sequence_name = "hresetn, half stopped";
      watch_bus = 1'b1;
      #1000.0;

      sequence_name = "rst_rx_n, half stopped";
      rst_rx_n = 1'b0;
      rx_expect = KNOWN;
      #(RESET_NS);
      core_reset;
      sequence_name = "rst_core_n, half stopped";
      watch_core = 1'b1;
      core_expect = KNOWN;
      #(SETTLE_NS);
      core_expect = FULL;
      #1000.0;

      sequence_name = "rst_rx_n, half stopped";
      rst_rx_n = 1'b1;
      watch_rx = 1'b1;
      #(SETTLE_NS);
      rx_expect = FULL;
      #2000.0;

      // alone again, with every domain known
      core_expect = KNOWN;
      core_reset;
      sequence_name = "rst_core_n again";
      #(SETTLE_NS);
      core_expect = FULL;
      #1000.0;

      rx_expect = KNOWN;
      rx_reset;
      sequence_name = "rst_rx_n again";
      #(SETTLE_NS);
      rx_expect = FULL;
      #1000.0;

      bus_reset;
      sequence_name = "hresetn again";
      #1000.0;

      sequence_name = "half clocks started";
      start_half_clocks;
      #3000.0;
    end
  endtask

  // half rate, then the full-rate clocks stop before the reset
  task half_then_stopped(input all_domains);
    begin
      power_up_resets(1'b1);
      #(RESET_NS - 1.5);
      watch_core = 1'b1;
      watch_rx = 1'b1;
      watch_bus = 1'b1;
      core_expect = KNOWN;
      rx_expect = KNOWN;
      @(posedge hclk);
      #1.0;
      rst_core_n = 1'b1;
      rst_rx_n = 1'b1;
      hresetn = 1'b1;
      #(SETTLE_NS);
      core_expect = FULL;
      rx_expect = FULL;
      #1000.0;

      sequence_name = "rate change to half";
      core_expect = KNOWN;
      rx_expect = KNOWN;
      bus_write(12'h004, 32'h0000_0002);
      wait_for_half;
      #(SETTLE_NS);
      core_expect = HALF;
      rx_expect = HALF;
      #1000.0;

      sequence_name = "full clocks stopped";
      stop_full_clocks;
      #500.0;

      core_expect = KNOWN;
      rx_expect = KNOWN;
      if (all_domains) begin
        all_resets;
        sequence_name = "all resets, full stopped";
      end else begin
        core_reset;
        sequence_name = "rst_core_n, full stopped";
      end
      #(SETTLE_NS);
      core_expect = CLOSED;
      rx_expect = CLOSED;
      #2000.0;

      // the bus registers still request half rate after a core reset alone, so link_ctrl
      // changes back to it once the core runs
      sequence_name = "full clocks started";
      core_expect = KNOWN;
      rx_expect = KNOWN;
      start_full_clocks;
      #(SETTLE_NS);
      if (all_domains) begin
        core_expect = FULL;
        rx_expect = FULL;
      end else begin
        wait_for_half;
        #(SETTLE_NS);
        core_expect = HALF;
        rx_expect = HALF;
      end
      #3000.0;
    end
  endtask

  // revision 3.0 power-up: every mux input but pll_full held low until 200 ns after hresetn's
  // release, with the domain resets held over that time
  task rev3_power_up;
    begin
      pll_half_run = 1'b0;
      cdr_full_run = 1'b0;
      cdr_half_run = 1'b0;
      sequence_name = "revision 3.0 power-up";
      power_up_resets(1'b1);
      #(RESET_NS);
      @(posedge hclk);
      #1.0;
      hresetn = 1'b1;
      watch_bus = 1'b1;
      #200.0;
      core_expect = KNOWN;
      rx_expect = KNOWN;
      #1.0;
      rst_core_n = 1'b1;
      rst_rx_n = 1'b1;
      watch_core = 1'b1;
      #(SETTLE_NS);
      core_expect = FULL;

      sequence_name = "recovered clocks started";
      @(negedge cdr_full_source);
      cdr_full_run = 1'b1;
      watch_rx = 1'b1;
      #(SETTLE_NS);
      rx_expect = FULL;
      #2000.0;
    end
  endtask

  // each reset alone after that power-up, half-rate clocks stopped
  task rev3_power_up_each;
    begin
      rev3_power_up;

      core_expect = KNOWN;
      core_reset;
      sequence_name = "rst_core_n, half stopped";
      #(SETTLE_NS);
      core_expect = FULL;
      #1000.0;

      rx_expect = KNOWN;
      rx_reset;
      sequence_name = "rst_rx_n, half stopped";
      #(SETTLE_NS);
      rx_expect = FULL;
      #1000.0;

      bus_reset;
      sequence_name = "hresetn, half stopped";
      #1000.0;

      core_expect = KNOWN;
      rx_expect = KNOWN;
      all_resets;
      sequence_name = "all resets, half stopped";
      #(SETTLE_NS);
      core_expect = FULL;
      rx_expect = FULL;
      #1000.0;

      sequence_name = "half clocks started";
      start_half_clocks;
      #3000.0;
    end
  endtask

  reg [8*16-1:0] case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "running";
    if (case_name == "running") begin
      run_with_clocks;
    end else if (case_name == "stopped_all") begin
      stopped_all;
    end else if (case_name == "stopped_each") begin
      stopped_each;
    end else if (case_name == "half_all") begin
      half_then_stopped(1'b1);
    end else if (case_name == "half_core") begin
      half_then_stopped(1'b0);
    end else if (case_name == "rev3_power_up") begin
      rev3_power_up;
    end else if (case_name == "rev3_each") begin
      rev3_power_up_each;
    end else begin
      $display("CHECK FAIL unknown case %0s", case_name);
      $finish;
    end

    watch_core = 1'b0;
    watch_rx = 1'b0;
    watch_bus = 1'b0;
    core_expect = UNCHECKED;
    rx_expect = UNCHECKED;
    if (case_name == "running") begin
      $display("FIGURE four_state_samples %0d", samples);
      $display("FIGURE four_state_unknown %0d", unknown);
    end else begin
      $display("FIGURE four_state_%0s_samples %0d", case_name, samples);
      $display("FIGURE four_state_%0s_unknown %0d", case_name, unknown);
    end
    $display("FIGURE four_state_%0s_mux_samples %0d", case_name, mux_samples);
    $display("FIGURE four_state_%0s_mux_errors %0d", case_name, mux_errors);
    if (unknown == 0 && mux_errors == 0 && samples > 1000 && mux_samples > 1000) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d unknown samples, %0d wrong mux samples", unknown, mux_errors);
    end
    $finish;
  end

endmodule
