module xcvr_clocking (
  input  wire       pll_full,
  input  wire       pll_half,
  input  wire       cdr_full,
  input  wire       cdr_half,
  input  wire       hclk,
  input  wire       rst_core_n,
  input  wire       rst_rx_n,
  input  wire       hresetn,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       rate_half,
  output wire       core_clk,
  output wire       rx_clk,
  output wire       bus_clk,
  output wire       core_rst_n,
  output wire       core_rx_rst_n,
  output wire       core_bus_rst_n,
  output wire       rx_rst_n,
  output wire       rx_core_rst_n,
  output wire       rx_bus_rst_n,
  output wire       bus_core_rst_n,
  output wire       bus_rx_rst_n,
  output wire [3:0] clock_status
);

  wire pll_half_root;
  wire cdr_full_root;
  wire cdr_half_root;
  wire core_mux_clk;
  wire rx_mux_clk;
  wire core_enable_full;
  wire core_enable_half;
  wire rx_enable_full;
  wire rx_enable_half;

  // pin roots, used only by the mux synchronizers and the bus domain
  clk_test_mux u_pll_half_test_mux (
    .clk_functional(pll_half),
    .clk_test(pll_full),
    .test_mode(test_mode),
    .clk_out(pll_half_root)
  );

  clk_test_mux u_cdr_full_test_mux (
    .clk_functional(cdr_full),
    .clk_test(pll_full),
    .test_mode(test_mode),
    .clk_out(cdr_full_root)
  );

  clk_test_mux u_cdr_half_test_mux (
    .clk_functional(cdr_half),
    .clk_test(pll_full),
    .test_mode(test_mode),
    .clk_out(cdr_half_root)
  );

  clk_test_mux u_hclk_test_mux (
    .clk_functional(hclk),
    .clk_test(pll_full),
    .test_mode(test_mode),
    .clk_out(bus_clk)
  );

  // core clock
  clk_mux u_core_mux (
    .clk_full(pll_full),
    .clk_half(pll_half),
    .sync_clk_full(pll_full),
    .sync_clk_half(pll_half_root),
    .rst_n(rst_core_n),
    .select_half(rate_half),
    .scan_en(scan_en),
    .clk_out(core_mux_clk),
    .enable_full(core_enable_full),
    .enable_half(core_enable_half)
  );

  clk_test_mux u_core_test_mux (
    .clk_functional(core_mux_clk),
    .clk_test(pll_full),
    .test_mode(test_mode),
    .clk_out(core_clk)
  );

  // receive clock
  clk_mux u_rx_mux (
    .clk_full(cdr_full),
    .clk_half(cdr_half),
    .sync_clk_full(cdr_full_root),
    .sync_clk_half(cdr_half_root),
    .rst_n(rst_rx_n),
    .select_half(rate_half),
    .scan_en(scan_en),
    .clk_out(rx_mux_clk),
    .enable_full(rx_enable_full),
    .enable_half(rx_enable_half)
  );

  clk_test_mux u_rx_test_mux (
    .clk_functional(rx_mux_clk),
    .clk_test(pll_full),
    .test_mode(test_mode),
    .clk_out(rx_clk)
  );

  // resets in the core clock
  sync_reset u_core_reset (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  sync_reset u_core_rx_reset (
    .clk(core_clk),
    .rst_n(rst_rx_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rx_rst_n)
  );

  sync_reset u_core_bus_reset (
    .clk(core_clk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .rst_sync_n(core_bus_rst_n)
  );

  // resets in the receive clock
  sync_reset u_rx_reset (
    .clk(rx_clk),
    .rst_n(rst_rx_n),
    .test_mode(test_mode),
    .rst_sync_n(rx_rst_n)
  );

  sync_reset u_rx_core_reset (
    .clk(rx_clk),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rx_core_rst_n)
  );

  sync_reset u_rx_bus_reset (
    .clk(rx_clk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .rst_sync_n(rx_bus_rst_n)
  );

  // resets in the bus clock
  sync_reset u_bus_core_reset (
    .clk(bus_clk),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(bus_core_rst_n)
  );

  sync_reset u_bus_rx_reset (
    .clk(bus_clk),
    .rst_n(rst_rx_n),
    .test_mode(test_mode),
    .rst_sync_n(bus_rx_rst_n)
  );

  // mux enables for the rate change sequence
  sync_2ff #(
    .WIDTH(4)
  ) u_status_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({rx_enable_half, rx_enable_full, core_enable_half, core_enable_full}),
    .q(clock_status)
  );

endmodule
