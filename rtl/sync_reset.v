module sync_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  wire released;

  sync_2ff u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // scan controls the reset from the pin
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
