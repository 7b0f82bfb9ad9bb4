module clk_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  sg13g2_slgcp_1 u_icg (
    .GCLK(gated_clk),
    .GATE(enable),
    .CLK(clk),
    .SCE(test_enable)
  );

endmodule
