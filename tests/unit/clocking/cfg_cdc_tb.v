`timescale 1ns/1ps
module cfg_cdc_tb;

  localparam [11:0] ID = 12'h000;
  localparam [11:0] CTRL = 12'h004;
  localparam [11:0] STATUS = 12'h008;
  localparam [11:0] IRQ_STATUS = 12'h00C;
  localparam [11:0] IRQ_ENABLE = 12'h010;
  localparam [11:0] LMS_CFG = 12'h014;
  localparam [11:0] SLICER_CFG = 12'h018;
  localparam [11:0] REPLAY_TIMEOUT = 12'h01C;
  localparam [11:0] SNAPSHOT = 12'h020;
  localparam [11:0] TX_FRAMES = 12'h024;
  localparam [11:0] REPLAYS = 12'h030;
  localparam [11:0] WANDER = 12'h034;
  localparam [11:0] TX_TRUNCATED = 12'h038;
  localparam [11:0] COEFF0 = 12'h040;

  reg pll_full = 1'b0;
  reg pll_half = 1'b0;
  reg cdr_full = 1'b0;
  reg cdr_half = 1'b0;
  reg hclk = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_rx_n = 1'b0;
  reg hresetn = 1'b0;
  reg rate_half = 1'b0;

  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [31:0] hwdata = 32'd0;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;

  reg  [5:0]  status = 6'd0;
  reg         crc_error = 1'b0;
  reg  [31:0] tx_frames = 32'd0;
  reg  [31:0] rx_frames = 32'd0;
  reg  [31:0] rx_errors = 32'd0;
  reg  [31:0] replays = 32'd0;
  reg  [31:0] tx_truncated = 32'd0;
  reg  [25:0] wander = 26'd0;
  reg  [109:0] coeff = 110'd0;

  integer errors = 0;

  // clocks: PLL pair, receive pair asynchronous to it, bus
  always #3.571 pll_full = ~pll_full;
  always @(posedge pll_full) pll_half <= ~pll_half;
  always #3.65 cdr_full = ~cdr_full;
  always #7.3 cdr_half = ~cdr_half;
  always #10.0 hclk = ~hclk;

  wire core_clk;
  wire rx_clk;
  wire bus_clk;
  wire core_rst_n;
  wire core_rx_rst_n;
  wire core_bus_rst_n;
  wire rx_rst_n;
  wire rx_core_rst_n;
  wire rx_bus_rst_n;
  wire bus_core_rst_n;
  wire bus_rx_rst_n;
  wire [3:0] clock_status;

  xcvr_clocking u_clocking (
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
    .rate_half(rate_half),
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .bus_clk(bus_clk),
    .core_rst_n(core_rst_n),
    .core_rx_rst_n(core_rx_rst_n),
    .core_bus_rst_n(core_bus_rst_n),
    .rx_rst_n(rx_rst_n),
    .rx_core_rst_n(rx_core_rst_n),
    .rx_bus_rst_n(rx_bus_rst_n),
    .bus_core_rst_n(bus_core_rst_n),
    .bus_rx_rst_n(bus_rx_rst_n),
    .clock_status(clock_status)
  );

  wire        config_link_enable;
  wire        config_rate_half_request;
  wire        config_lms_enable;
  wire        config_wander_enable;
  wire [3:0]  config_lms_shift;
  wire [3:0]  config_wander_shift;
  wire [9:0]  config_level;
  wire [9:0]  config_threshold;
  wire [15:0] config_replay_timeout;
  wire        config_write;
  wire        config_lock;
  wire        config_busy;
  wire        snapshot_write;
  wire        snapshot_busy;
  wire [31:0] snapshot_tx_frames;
  wire [31:0] snapshot_rx_frames;
  wire [31:0] snapshot_rx_errors;
  wire [31:0] snapshot_replays;
  wire [31:0] snapshot_tx_truncated;
  wire [25:0] snapshot_wander;
  wire [109:0] snapshot_coeff;
  wire [5:0]  bus_status;
  wire        crc_error_event;
  wire        core_link_enable;
  wire        core_rate_half_request;
  wire [15:0] core_replay_timeout;
  wire        rx_lms_enable;
  wire        rx_wander_enable;
  wire [3:0]  rx_lms_shift;
  wire [3:0]  rx_wander_shift;
  wire [9:0]  rx_level;
  wire [9:0]  rx_threshold;

  ahb_regs u_regs (
    .hclk(bus_clk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .config_link_enable(config_link_enable),
    .config_rate_half_request(config_rate_half_request),
    .config_lms_enable(config_lms_enable),
    .config_wander_enable(config_wander_enable),
    .config_lms_shift(config_lms_shift),
    .config_wander_shift(config_wander_shift),
    .config_level(config_level),
    .config_threshold(config_threshold),
    .config_replay_timeout(config_replay_timeout),
    .config_write(config_write),
    .config_lock(config_lock),
    .config_busy(config_busy),
    .snapshot_write(snapshot_write),
    .snapshot_busy(snapshot_busy),
    .snapshot_tx_frames(snapshot_tx_frames),
    .snapshot_rx_frames(snapshot_rx_frames),
    .snapshot_rx_errors(snapshot_rx_errors),
    .snapshot_replays(snapshot_replays),
    .snapshot_tx_truncated(snapshot_tx_truncated),
    .snapshot_wander(snapshot_wander),
    .snapshot_coeff(snapshot_coeff),
    .bus_status(bus_status),
    .crc_error_event(crc_error_event)
  );

  cfg_cdc u_cdc (
    .bus_clk(bus_clk),
    .hresetn(hresetn),
    .bus_core_rst_n(bus_core_rst_n),
    .bus_rx_rst_n(bus_rx_rst_n),
    .config_link_enable(config_link_enable),
    .config_rate_half_request(config_rate_half_request),
    .config_lms_enable(config_lms_enable),
    .config_wander_enable(config_wander_enable),
    .config_lms_shift(config_lms_shift),
    .config_wander_shift(config_wander_shift),
    .config_level(config_level),
    .config_threshold(config_threshold),
    .config_replay_timeout(config_replay_timeout),
    .config_write(config_write),
    .config_lock(config_lock),
    .config_busy(config_busy),
    .snapshot_write(snapshot_write),
    .snapshot_busy(snapshot_busy),
    .snapshot_tx_frames(snapshot_tx_frames),
    .snapshot_rx_frames(snapshot_rx_frames),
    .snapshot_rx_errors(snapshot_rx_errors),
    .snapshot_replays(snapshot_replays),
    .snapshot_tx_truncated(snapshot_tx_truncated),
    .snapshot_wander(snapshot_wander),
    .snapshot_coeff(snapshot_coeff),
    .status(status),
    .bus_status(bus_status),
    .crc_error_event(crc_error_event),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_bus_rst_n(core_bus_rst_n),
    .core_link_enable(core_link_enable),
    .core_rate_half_request(core_rate_half_request),
    .core_replay_timeout(core_replay_timeout),
    .tx_frames(tx_frames),
    .rx_frames(rx_frames),
    .rx_errors(rx_errors),
    .replays(replays),
    .tx_truncated(tx_truncated),
    .crc_error(crc_error),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_bus_rst_n(rx_bus_rst_n),
    .rx_lms_enable(rx_lms_enable),
    .rx_wander_enable(rx_wander_enable),
    .rx_lms_shift(rx_lms_shift),
    .rx_wander_shift(rx_wander_shift),
    .rx_level(rx_level),
    .rx_threshold(rx_threshold),
    .wander(wander),
    .coeff(coeff)
  );

  // destination captures, counted
  integer core_captures = 0;
  integer rx_captures = 0;
  integer crc_events = 0;

  always @(posedge core_clk) begin
    if (u_cdc.core_config_capture === 1'b1) begin
      core_captures = core_captures + 1;
    end
  end

  always @(posedge rx_clk) begin
    if (u_cdc.rx_config_capture === 1'b1) begin
      rx_captures = rx_captures + 1;
    end
  end

  integer snapshot_captures = 0;
  integer snapshot_taken = 0;
  integer snapshot_ignored = 0;
  integer busy_cycles = 0;
  integer busy_longest = 0;

  always @(posedge core_clk) begin
    if (u_cdc.core_snapshot_capture === 1'b1) begin
      snapshot_captures = snapshot_captures + 1;
    end
  end

  always @(posedge bus_clk) begin
    if (snapshot_write === 1'b1 && snapshot_busy === 1'b1) begin
      snapshot_ignored = snapshot_ignored + 1;
    end
    if (snapshot_write === 1'b1 && snapshot_busy === 1'b0) begin
      snapshot_taken = snapshot_taken + 1;
    end
    if (snapshot_busy === 1'b1) begin
      busy_cycles = busy_cycles + 1;
      if (busy_cycles > busy_longest) begin
        busy_longest = busy_cycles;
      end
    end else begin
      busy_cycles = 0;
    end
  end

  always @(posedge bus_clk) begin
    if (crc_error_event === 1'b1) begin
      crc_events = crc_events + 1;
    end
  end

  // the bank must hold still while a transfer is in flight
  wire [47:0] bank = {config_link_enable, config_rate_half_request, config_lms_enable, config_wander_enable,
                      config_lms_shift, config_wander_shift, config_level, config_threshold, config_replay_timeout};
  wire        flight = u_cdc.core_config_flight | u_cdc.rx_config_flight;
  reg  [47:0] bank_last = 48'd0;

  always @(negedge bus_clk) begin
    if (hresetn && flight && bank !== bank_last) begin
      $display("FAIL t=%0t bank changed during a transfer", $time);
      errors = errors + 1;
    end
    bank_last = bank;
  end

  // bus transfers, driven and sampled on the falling edge
  integer waits;

  task bus_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = 1'b1;
      haddr = address;
      while (!hreadyout) @(negedge hclk);
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = data;
      waits = 0;
      while (!hreadyout) begin
        waits = waits + 1;
        @(negedge hclk);
      end
      if (hresp !== 1'b0) begin
        $display("FAIL t=%0t hresp %b", $time, hresp);
        errors = errors + 1;
      end
    end
  endtask

  task bus_read(input [11:0] address, output [31:0] data);
    begin
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = 1'b0;
      haddr = address;
      while (!hreadyout) @(negedge hclk);
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      while (!hreadyout) @(negedge hclk);
      data = hrdata;
    end
  endtask

  task expect_read(input [11:0] address, input [31:0] expected);
    reg [31:0] data;
    begin
      bus_read(address, data);
      if (data !== expected) begin
        $display("FAIL t=%0t read %h = %h, expected %h", $time, address, data, expected);
        errors = errors + 1;
      end
    end
  endtask

  task check(input ok, input [8*40-1:0] what);
    begin
      if (!ok) begin
        $display("FAIL t=%0t %0s", $time, what);
        errors = errors + 1;
      end
    end
  endtask

  task settle;
    begin
      #1000;
    end
  endtask

  // bring a handshake's toggle to the wanted value with repeated writes
  task set_core_toggle(input value, input [15:0] timeout);
    begin
      bus_write(REPLAY_TIMEOUT, {16'd0, timeout});
      settle;
      if (u_cdc.core_config_request !== value) begin
        bus_write(REPLAY_TIMEOUT, {16'd0, timeout});
        settle;
      end
      check(u_cdc.core_config_request === value, "core toggle value");
    end
  endtask

  task set_rx_toggle(input value, input [9:0] level);
    begin
      bus_write(SLICER_CFG, {6'd0, 10'd60, 6'd0, level});
      settle;
      if (u_cdc.rx_config_request !== value) begin
        bus_write(SLICER_CFG, {6'd0, 10'd60, 6'd0, level});
        settle;
      end
      check(u_cdc.rx_config_request === value, "rx toggle value");
    end
  endtask

  integer toggle;
  integer offset;
  integer count;
  integer captures;
  reg [31:0] data;

  initial begin
    if ($test$plusargs("half")) begin
      rate_half = 1'b1;
    end

    // power-up reset at the minimum length
    #80;
    @(negedge hclk);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    hresetn = 1'b1;
    settle;

    // reset values
    expect_read(ID, 32'h0C07_0100);
    expect_read(CTRL, 32'h0000_000C);
    expect_read(LMS_CFG, 32'h0000_0508);
    expect_read(SLICER_CFG, {6'd0, 10'd88, 6'd0, 10'd176});
    expect_read(REPLAY_TIMEOUT, 32'd512);
    expect_read(SNAPSHOT, 32'd0);
    expect_read(12'h05C, 32'd0);
    check(core_replay_timeout === 16'd512 && rx_level === 10'd176, "destination reset values");

    // normal transfer, and a read straight after a write
    bus_write(CTRL, 32'h0000_0007);
    @(negedge hclk);
    count = 1;
    while (config_busy || u_cdc.core_config_dirty || u_cdc.rx_config_dirty) begin
      @(negedge hclk);
      count = count + 1;
    end
    $display("transfer %0d hclk cycles", count);
    check(count <= 8, "transfer within 8 hclk cycles");
    expect_read(CTRL, 32'h0000_0007);
    settle;
    check(core_link_enable === 1'b1 && core_rate_half_request === 1'b1 && rx_lms_enable === 1'b1 && rx_wander_enable === 1'b0, "CTRL transfer");

    // a second configuration write waits for the first transfer
    bus_write(LMS_CFG, 32'h0000_0A03);
    bus_write(REPLAY_TIMEOUT, 32'd777);
    check(waits > 0, "wait state behind a transfer");
    bus_write(IRQ_ENABLE, 32'd0);
    check(waits == 0, "no wait state for other registers");
    settle;
    check(rx_lms_shift === 4'd3 && rx_wander_shift === 4'd10 && core_replay_timeout === 16'd777, "back-to-back transfers");

    // each reset alone, with the handshake toggles at 0 and at 1
    for (toggle = 0; toggle < 2; toggle = toggle + 1) begin
      $display("toggle value %0d", toggle);

      // rst_core_n: the core reloads the bank, once
      set_core_toggle(toggle, 16'd300 + toggle);
      captures = core_captures;
      @(negedge hclk);
      rst_core_n = 1'b0;
      #80;
      check(core_replay_timeout === 16'd512 && core_rate_half_request === 1'b0, "core reset values");
      rst_core_n = 1'b1;
      settle;
      check(core_replay_timeout === 16'd300 + toggle && core_rate_half_request === 1'b1, "core reload after rst_core_n");
      check(core_captures == captures + 1, "one core capture after rst_core_n");
      expect_read(REPLAY_TIMEOUT, 32'd300 + toggle);

      // rst_rx_n: the receive domain reloads the bank, once
      set_rx_toggle(toggle, 10'd200 + toggle);
      captures = rx_captures;
      @(negedge hclk);
      rst_rx_n = 1'b0;
      #80;
      check(rx_level === 10'd176, "rx reset values");
      rst_rx_n = 1'b1;
      settle;
      check(rx_level === 10'd200 + toggle && rx_threshold === 10'd60, "rx reload after rst_rx_n");
      check(rx_captures == captures + 1, "one rx capture after rst_rx_n");

      // hresetn: bus registers to reset values, held configuration kept
      set_core_toggle(toggle, 16'd400 + toggle);
      captures = core_captures + rx_captures;
      @(negedge hclk);
      hresetn = 1'b0;
      #80;
      @(negedge hclk);
      hresetn = 1'b1;
      if (toggle == 0) begin
        // a write in the first cycle after release
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        haddr = IRQ_ENABLE;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'h0000_0005;
        check(hreadyout === 1'b1, "first write after hresetn without wait");
        expect_read(IRQ_ENABLE, 32'h0000_0005);
        bus_write(IRQ_ENABLE, 32'd0);
      end else begin
        // a read in the first cycle after release
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b0;
        haddr = ID;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        check(hreadyout === 1'b1 && hrdata === 32'h0C07_0100, "first read after hresetn");
      end
      settle;
      expect_read(CTRL, 32'h0000_000C);
      expect_read(REPLAY_TIMEOUT, 32'd512);
      check(core_replay_timeout === 16'd400 + toggle && core_link_enable === 1'b1, "held core configuration kept");
      check(rx_level === 10'd200 + toggle, "held rx configuration kept");
      check(core_captures + rx_captures == captures, "no transfer after hresetn");

      // the next write sends the whole bank
      bus_write(CTRL, 32'h0000_000F);
      settle;
      check(core_replay_timeout === 16'd512 && rx_level === 10'd176 && core_link_enable === 1'b1, "whole bank after hresetn");
    end

    // a write during a destination reset completes and is applied after it
    @(negedge hclk);
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    #40;
    bus_write(REPLAY_TIMEOUT, 32'd999);
    check(waits == 0, "write during reset does not wait");
    bus_write(SLICER_CFG, {6'd0, 10'd70, 6'd0, 10'd150});
    check(waits == 0, "second write during reset does not wait");
    #200;
    check(core_replay_timeout === 16'd512 && rx_level === 10'd176, "destinations held in reset");
    rst_rx_n = 1'b1;
    #300;
    rst_core_n = 1'b1;
    settle;
    check(core_replay_timeout === 16'd999 && rx_level === 10'd150 && rx_threshold === 10'd70, "write during reset applied by reload");

    // a write waiting behind a transfer is released by a destination reset
    bus_write(REPLAY_TIMEOUT, 32'd1000);
    fork
      begin
        bus_write(REPLAY_TIMEOUT, 32'd1001);
      end
      begin
        #5;
        rst_core_n = 1'b0;
      end
    join
    check(waits < 8, "waiting write released by destination reset");
    #400;
    rst_core_n = 1'b1;
    settle;
    check(core_replay_timeout === 16'd1001, "released write applied by reload");

    // writes issued while the core comes out of reset, at every offset
    for (offset = 0; offset < 8; offset = offset + 1) begin
      @(negedge hclk);
      rst_core_n = 1'b0;
      #80;
      rst_core_n = 1'b1;
      repeat (offset) @(negedge hclk);
      for (count = 0; count < 4; count = count + 1) begin
        bus_write(REPLAY_TIMEOUT, 32'd2000 + offset * 4 + count);
      end
      settle;
      check(core_replay_timeout === 16'd2003 + offset * 4, "writes across a core reset release");
    end

    // snapshot, with a second request during the capture ignored
    tx_frames = 32'd1234;
    replays = 32'd17;
    tx_truncated = 32'd3;
    wander = -26'sd5000;
    coeff = {22'd0, -22'sd6, 22'd3, 22'd64, -22'sd3};
    count = snapshot_captures - snapshot_taken;
    bus_write(SNAPSHOT, 32'd1);
    expect_read(SNAPSHOT, 32'd1);
    expect_read(TX_FRAMES, 32'd0);
    settle;
    check(busy_longest <= 8, "capture within 8 hclk cycles");
    $display("longest capture %0d hclk cycles", busy_longest);
    expect_read(SNAPSHOT, 32'd0);
    expect_read(TX_FRAMES, 32'd1234);
    expect_read(REPLAYS, 32'd17);
    expect_read(TX_TRUNCATED, 32'd3);
    expect_read(WANDER, -32'sd5000);
    expect_read(COEFF0, 32'hFFFF_FFFD);
    expect_read(COEFF0 + 12'h004, 32'd64);
    expect_read(COEFF0 + 12'h00C, 32'hFFFF_FFFA);
    expect_read(COEFF0 + 12'h014, 32'd0);
    count = snapshot_captures - snapshot_taken;
    bus_write(SNAPSHOT, 32'd1);
    @(negedge hclk);
    while (snapshot_busy) begin
      bus_write(SNAPSHOT, 32'd1);
    end
    settle;
    $display("snapshot captures %0d taken %0d ignored %0d base %0d", snapshot_captures, snapshot_taken, snapshot_ignored, count);
    check(snapshot_ignored > 0 && snapshot_captures - snapshot_taken == count, "SNAPSHOT write during a capture ignored");

    // a domain in reset answers at once with zeros
    tx_frames = 32'd42;
    @(negedge hclk);
    rst_core_n = 1'b0;
    #60;
    bus_write(SNAPSHOT, 32'd1);
    #200;
    expect_read(SNAPSHOT, 32'd0);
    expect_read(TX_FRAMES, 32'd0);
    expect_read(WANDER, -32'sd5000);
    rst_core_n = 1'b1;
    settle;
    bus_write(SNAPSHOT, 32'd1);
    settle;
    expect_read(TX_FRAMES, 32'd42);

    // interrupts
    bus_write(IRQ_ENABLE, 32'h0000_000F);
    status = 6'b001001;
    settle;
    status = 6'b000001;
    settle;
    expect_read(IRQ_STATUS, 32'h0000_0009);
    check(irq === 1'b1, "irq raised");
    bus_write(IRQ_STATUS, 32'h0000_0009);
    expect_read(IRQ_STATUS, 32'd0);
    check(irq === 1'b0, "irq cleared");
    expect_read(STATUS, 32'h0000_0001);
    @(posedge core_clk);
    crc_error <= 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    crc_error <= 1'b0;
    settle;
    check(crc_events == 2, "two CRC errors crossed");
    expect_read(IRQ_STATUS, 32'h0000_0004);
    bus_write(IRQ_STATUS, 32'h0000_0004);

    // no link_up edge is made up after hresetn
    @(negedge hclk);
    hresetn = 1'b0;
    #80;
    @(negedge hclk);
    hresetn = 1'b1;
    bus_write(IRQ_ENABLE, 32'h0000_000F);
    settle;
    expect_read(IRQ_STATUS, 32'd0);
    check(irq === 1'b0, "no irq after hresetn");

    if (errors == 0) begin
      $display("PASS cfg_cdc and ahb_regs");
    end else begin
      $fatal(1, "cfg_cdc and ahb_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "cfg_cdc_tb: timeout");
  end

endmodule
