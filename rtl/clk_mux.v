module clk_mux (
  input  wire clk_full,
  input  wire clk_half,
  input  wire sync_clk_full,
  input  wire sync_clk_half,
  input  wire rst_n,
  input  wire select_half,
  input  wire scan_en,
  output wire clk_out,
  output wire enable_full,
  output wire enable_half
);

  wire request_full;
  wire request_half;
  wire gated_full;
  wire gated_half;

  // each request waits until the other input's enable is seen off, so one gate
  // has closed before the other can open. both enables reset to 0, so the
  // output stays low in reset and restarts on the selected input.
  assign request_full = ~select_half & ~enable_half;
  assign request_half = select_half & ~enable_full;

  sync_2ff u_sync_full (
    .clk(sync_clk_full),
    .rst_n(rst_n),
    .d(request_full),
    .q(enable_full)
  );

  sync_2ff u_sync_half (
    .clk(sync_clk_half),
    .rst_n(rst_n),
    .d(request_half),
    .q(enable_half)
  );

  // gated paths take the input pins
  clk_gate u_gate_full (
    .clk(clk_full),
    .enable(enable_full),
    .test_enable(scan_en),
    .gated_clk(gated_full)
  );

  clk_gate u_gate_half (
    .clk(clk_half),
    .enable(enable_half),
    .test_enable(scan_en),
    .gated_clk(gated_half)
  );

  // or2_1 offsets most of the gate's rise and fall difference
  sg13g2_or2_1 u_or (
    .X(clk_out),
    .A(gated_full),
    .B(gated_half)
  );

endmodule
