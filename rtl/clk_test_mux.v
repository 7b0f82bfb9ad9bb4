module clk_test_mux (
  input  wire clk_functional,
  input  wire clk_test,
  input  wire test_mode,
  output wire clk_out
);

  // mux2_1 has the closest rise and fall delays at the root's light load
  sg13g2_mux2_1 u_mux (
    .X(clk_out),
    .A0(clk_functional),
    .A1(clk_test),
    .S(test_mode)
  );

endmodule
