`timescale 1ns/1ps

module tb_clocks (
  output logic pll_full,
  output logic pll_half,
  output logic cdr_full,
  output logic cdr_half,
  output logic hclk,
  output logic rst_core_n,
  output logic rst_rx_n,
  output logic hresetn
);

  import tb_protocol::*;

  localparam real RESET_MIN_NS = 80.0;
  localparam real HCLK_NS = 20.0;

  real pll_period = 7.142;
  real cdr_full_period = 7.142 * 1.0003;
  real cdr_half_period = 14.284 * 0.9998;
  real cdr_full_phase = 1.234;
  real cdr_half_phase = 5.871;
  real hclk_phase = 2.5;

  // a stopped clock holds low from its next fall and restarts at a rise of its own grid
  bit stop_pll_half = 0;
  bit stop_cdr_full = 0;
  bit stop_cdr_half = 0;

  initial begin
    real value;
    pll_full = 1'b0;
    pll_half = 1'b0;
    cdr_full = 1'b0;
    cdr_half = 1'b0;
    hclk = 1'b0;
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    hresetn = 1'b1;
    if ($value$plusargs("period_ns=%f", value)) pll_period = value;
    if ($value$plusargs("core_skew_ns=%f", value)) core_port_ns = 1.0 + value;
    if ($value$plusargs("rx_skew_ns=%f", value)) rx_port_ns = 1.0 + value;
    if ($value$plusargs("bus_skew_ns=%f", value)) bus_port_ns = 1.0 + value;
  end

  // pll_half rises with every other pll_full rise, both from time zero
  initial begin
    realtime next_edge;
    bit half_phase;
    #0;
    next_edge = 0.0;
    half_phase = 1'b0;
    forever begin
      next_edge = next_edge + pll_period / 2.0;
      #(next_edge - $realtime);
      pll_full = ~pll_full;
      if (pll_full) begin
        half_phase = ~half_phase;
        pll_half = half_phase && !stop_pll_half;
      end
    end
  end

  initial begin
    realtime next_edge;
    bit phase;
    #0;
    next_edge = cdr_full_phase;
    phase = 1'b0;
    #(next_edge);
    forever begin
      phase = ~phase;
      cdr_full = phase && !stop_cdr_full;
      next_edge = next_edge + cdr_full_period / 2.0;
      #(next_edge - $realtime);
    end
  end

  initial begin
    realtime next_edge;
    bit phase;
    #0;
    next_edge = cdr_half_phase;
    phase = 1'b0;
    #(next_edge);
    forever begin
      phase = ~phase;
      cdr_half = phase && !stop_cdr_half;
      next_edge = next_edge + cdr_half_period / 2.0;
      #(next_edge - $realtime);
    end
  end

  initial begin
    realtime next_edge;
    #0;
    next_edge = hclk_phase;
    #(next_edge);
    forever begin
      hclk = ~hclk;
      next_edge = next_edge + HCLK_NS / 2.0;
      #(next_edge - $realtime);
    end
  end

  // resets

  task automatic core_reset(input real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic rx_reset(input real length_ns);
    rst_rx_n = 1'b0;
    #(length_ns);
    rst_rx_n = 1'b1;
  endtask

  // hresetn is released at the bus port point after an hclk rise, as the system releases it
  task automatic bus_reset(input int cycles);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(bus_port_ns);
    hresetn = 1'b1;
  endtask

  // the resets start high for 1 ns, so that the first assertion is an edge from any start state
  task automatic all_resets(input real length_ns);
    if ($realtime < 1.0) #1;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    hresetn = 1'b0;
    #(length_ns);
    @(posedge hclk);
    #(bus_port_ns);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    hresetn = 1'b1;
  endtask

endmodule
