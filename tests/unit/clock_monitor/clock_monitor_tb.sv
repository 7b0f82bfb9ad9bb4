`timescale 1ns/1ps

module clock_monitor_tb;

  localparam real WATCHDOG_NS = 1000000.0;
  localparam int ROUNDS = 3;
  localparam int CASES = 12;
  localparam real HCLK_NS = 20.0;
  localparam real BUS_INPUT_NS = 9.0;

  // mux synchronizers, in the order of the enables below
  localparam int CORE_FULL = 0;
  localparam int CORE_HALF = 1;
  localparam int RX_FULL = 2;
  localparam int RX_HALF = 3;

  // model values
  localparam int LOW = 0;
  localparam int HIGH = 1;
  localparam int EITHER = 2;

  real period_ns = 7.142;
  real min_phase_ns;
  real skew_ns = 0.0;
  real cdr_full_ns;
  real cdr_half_ns;

  logic pll_full = 1'b0;
  logic pll_half = 1'b0;
  logic cdr_full = 1'b0;
  logic cdr_half = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rx_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rate_half = 1'b0;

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
  wire [1:0] rx_select;

  xcvr_clocking dut (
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
    .clock_status(clock_status),
    .rx_select(rx_select)
  );

  // $finish ends the run only at the end of the time step, so later checks in that step stay quiet
  bit failed = 1'b0;
  string case_name = "power-up";

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (at %0.3f ns, %s)", reason, $realtime, case_name);
    failed = 1'b1;
    $finish;
  endtask

  function automatic string name_of(input int index);
    case (index)
      CORE_FULL: return "the core mux's pll_full";
      CORE_HALF: return "the core mux's pll_half";
      RX_FULL: return "the receive mux's cdr_full";
      default: return "the receive mux's cdr_half";
    endcase
  endfunction

  // one random stream for every process, so that the seed sets the whole run in any simulator
  integer random_state = 1;

  function automatic int draw(input int largest);
    int value;
    value = $random(random_state);
    if (value < 0) value = -value;
    return value % (largest + 1);
  endfunction

  // clocks
  bit half_runs = 1'b0;
  bit cdr_full_runs = 1'b0;
  bit cdr_half_runs = 1'b0;

  initial begin
    real value;
    int seed;
    int offset;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    min_phase_ns = 3.5 * period_ns / 7.142;
    if (seed > 1) skew_ns = draw(300) / 1000.0;
    offset = draw(60);
    cdr_full_ns = period_ns * (1.0 + (offset - 30) / 10000.0);
    offset = draw(60);
    cdr_half_ns = 2.0 * period_ns * (1.0 + (offset - 30) / 10000.0);
    forever begin
      #(period_ns / 2.0);
      pll_full = ~pll_full;
    end
  end

  // pll_half shares pll_full's origin, a little behind it in some runs, and stops only low
  always @(posedge pll_full) begin
    if (skew_ns > 0.0) #(skew_ns);
    if (pll_half) pll_half = 1'b0;
    else if (half_runs) pll_half = 1'b1;
  end

  initial begin
    #0.001;
    #(draw(7000) / 1000.0);
    forever begin
      #(cdr_full_ns / 2.0);
      if (cdr_full) cdr_full = 1'b0;
      else if (cdr_full_runs) cdr_full = 1'b1;
    end
  end

  initial begin
    #0.001;
    #(draw(14000) / 1000.0);
    forever begin
      #(cdr_half_ns / 2.0);
      if (cdr_half) cdr_half = 1'b0;
      else if (cdr_half_runs) cdr_half = 1'b1;
    end
  end

  initial begin
    #0.001;
    #(draw(19000) / 1000.0);
    forever begin
      #(HCLK_NS / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    #WATCHDOG_NS;
    fail("watchdog");
  end

  // the clock that each synchronizer and monitor counter takes, through the pin-root test muxes
  wire core_full_root = pll_full;
  wire core_half_root = test_mode ? pll_full : pll_half;
  wire rx_full_root = test_mode ? pll_full : cdr_full;
  wire rx_half_root = test_mode ? pll_full : cdr_half;

  function automatic logic enable_of(input int index);
    case (index)
      CORE_FULL: return dut.core_enable_full;
      CORE_HALF: return dut.core_enable_half;
      RX_FULL: return rx_select[0];
      default: return rx_select[1];
    endcase
  endfunction

  function automatic logic pin_of(input int index);
    return index < RX_FULL ? rst_core_n : rst_rx_n;
  endfunction

  function automatic logic domain_of(input int index);
    return index < RX_FULL ? core_rst_n : rx_rst_n;
  endfunction

  // synchronizer model
  // Each stage is LOW, HIGH or EITHER. A stage is EITHER where the specification lets the monitor clear it
  // or not, and becomes known again as known requests shift through.
  int stage1 [4] = '{EITHER, EITHER, EITHER, EITHER};
  int stage2 [4] = '{EITHER, EITHER, EITHER, EITHER};
  realtime last_edge [4] = '{-1.0e6, -1.0e6, -1.0e6, -1.0e6};
  realtime restart_edge [4] = '{-1.0e6, -1.0e6, -1.0e6, -1.0e6};
  bit count_waits [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int edges_after_bus [4] = '{0, 0, 0, 0};
  realtime domain_release [2] = '{-1.0e6, -1.0e6};
  realtime pin_fall [2] = '{-1.0e6, -1.0e6};
  realtime bus_release = -1.0e6;
  realtime test_change = -1.0e6;
  bit powered = 1'b0;
  bit phases_checked = 1'b0;

  int clears_seen [4] = '{0, 0, 0, 0};
  int clears_required [4] = '{0, 0, 0, 0};
  int pin_clears = 0;
  int captures = 0;
  int mode_entries = 0;

  function automatic int request_of(input int index);
    logic other;
    other = enable_of(index ^ 1);
    if (rate_half !== 1'b0 && rate_half !== 1'b1) return EITHER;
    if (index == CORE_FULL || index == RX_FULL) begin
      if (rate_half) return LOW;
    end else begin
      if (!rate_half) return LOW;
    end
    if (other === 1'b0) return HIGH;
    if (other === 1'b1) return LOW;
    return EITHER;
  endfunction

  // the monitor may clear an input's synchronizer only while the input shows no edge for three pll_full
  // periods, the domain's reset synchronizer is low (its view lags by up to four periods), and hresetn has
  // been released for at least 80 ns
  function automatic bit clear_allowed(input int index, input realtime at);
    int domain;
    bit stopped;
    bit in_reset;
    bit bus_ready;
    if (index == CORE_FULL || test_mode) return 1'b0;
    domain = index < RX_FULL ? 0 : 1;
    stopped = (at - last_edge[index] >= 3.0 * period_ns) || count_waits[index] ||
              (at < restart_edge[index] + 4.0 * period_ns);
    in_reset = (domain_of(index) !== 1'b1) || (at < domain_release[domain] + 4.0 * period_ns);
    bus_ready = (hresetn === 1'b1) && (at - bus_release >= 80.0);
    return stopped && in_reset && bus_ready;
  endfunction

  // the clear must have acted once the input has been quiet for seven periods, the reset pin low for four and
  // hresetn released for 100 ns and one period
  function automatic bit clear_required(input int index);
    int domain;
    if (index == CORE_FULL || test_mode || !powered) return 1'b0;
    domain = index < RX_FULL ? 0 : 1;
    return pin_of(index) === 1'b0 && $realtime - pin_fall[domain] >= 4.0 * period_ns &&
           $realtime - last_edge[index] >= 7.0 * period_ns && hresetn === 1'b1 &&
           $realtime - bus_release >= 100.0 + period_ns;
  endfunction

  function automatic string refusal(input int index);
    if (test_mode) return "in test mode with its reset pin high";
    if (index == CORE_FULL) return "which no monitor clears";
    if ($realtime - last_edge[index] < 3.0 * period_ns) return "while its input runs";
    if (hresetn !== 1'b1 || $realtime - bus_release < 80.0) return "within 80 ns of hresetn";
    return "with its domain out of reset";
  endfunction

  // The clear ends within four pll_full periods of the monitor counter's first step after the input restarts.
  // The counter's reset synchronizer holds it for the input's first two edges after hresetn, so where the
  // input was stopped through hresetn's release the counter steps only at its third edge.
  task automatic shift(input int index);
    int request;
    request = request_of(index);
    if ($realtime - last_edge[index] >= 3.0 * period_ns) count_waits[index] = 1'b1;
    if (count_waits[index] && (edges_after_bus[index] >= 2 || test_mode)) begin
      count_waits[index] = 1'b0;
      restart_edge[index] = $realtime;
    end
    if (hresetn === 1'b1 && edges_after_bus[index] < 2) edges_after_bus[index]++;
    last_edge[index] = $realtime;
    stage2[index] = stage1[index];
    stage1[index] = request;
    if (test_mode && pin_of(index) === 1'b0) begin
      stage1[index] = LOW;
      stage2[index] = LOW;
    end
  endtask

  task automatic compare(input int index, input string when);
    logic actual;
    actual = enable_of(index);
    if (stage2[index] == EITHER) return;
    if (actual !== logic'(stage2[index] == HIGH))
      fail($sformatf("enable of %s is %b %s, %0d expected", name_of(index), actual, when, stage2[index]));
  endtask

  task automatic apply_rules(input int index);
    if (test_mode && pin_of(index) === 1'b0) begin
      stage1[index] = LOW;
      stage2[index] = LOW;
    end else if (clear_required(index)) begin
      if (stage2[index] != LOW || stage1[index] != LOW) clears_required[index]++;
      stage1[index] = LOW;
      stage2[index] = LOW;
    end else if (!powered || clear_allowed(index, $realtime) || clear_allowed(index, $realtime + period_ns)) begin
      stage1[index] = EITHER;
      stage2[index] = EITHER;
    end
  endtask

  // synchronizer edges, compared once the edge's updates are in
  always @(posedge core_full_root) shift(CORE_FULL);
  always @(posedge core_half_root) shift(CORE_HALF);
  always @(posedge rx_full_root) shift(RX_FULL);
  always @(posedge rx_half_root) shift(RX_HALF);

  always @(posedge core_full_root) begin
    #0.01;
    compare(CORE_FULL, "after an edge of its input");
  end

  always @(posedge core_half_root) begin
    #0.01;
    compare(CORE_HALF, "after an edge of its input");
  end

  always @(posedge rx_full_root) begin
    #0.01;
    compare(RX_FULL, "after an edge of its input");
  end

  always @(posedge rx_half_root) begin
    #0.01;
    compare(RX_HALF, "after an edge of its input");
  end

  // rules and comparison midway between pll_full edges, where the monitor's registers are settled
  always @(negedge pll_full) begin
    for (int index = 0; index < 4; index++) begin
      apply_rules(index);
      compare(index, "between edges");
    end
  end

  // a pin clears the synchronizers at once in test mode
  always @(negedge rst_core_n) begin
    #0.01;
    if (test_mode) begin
      apply_rules(CORE_FULL);
      apply_rules(CORE_HALF);
      compare(CORE_FULL, "just after rst_core_n in test mode");
      compare(CORE_HALF, "just after rst_core_n in test mode");
      pin_clears++;
    end
  end

  always @(negedge rst_rx_n) begin
    #0.01;
    if (test_mode) begin
      apply_rules(RX_FULL);
      apply_rules(RX_HALF);
      compare(RX_FULL, "just after rst_rx_n in test mode");
      compare(RX_HALF, "just after rst_rx_n in test mode");
      pin_clears++;
    end
  end

  // an enable changes just after an edge of its own input, or falls by a clear that the rules allow
  task automatic enable_changed(input int index, input logic value, inout logic previous);
    if (powered && (previous === 1'b0 || previous === 1'b1) && $realtime != last_edge[index]) begin
      if (value === 1'b1) begin
        fail($sformatf("enable of %s rose with no edge of its input", name_of(index)));
      end else if (test_mode) begin
        if (pin_of(index) !== 1'b0) fail($sformatf("enable of %s cleared %s", name_of(index), refusal(index)));
      end else if (clear_allowed(index, $realtime)) begin
        clears_seen[index]++;
      end else begin
        fail($sformatf("enable of %s cleared %s", name_of(index), refusal(index)));
      end
    end
    previous = value;
  endtask

  logic core_full_before = 1'bx;
  logic core_half_before = 1'bx;
  logic rx_full_before = 1'bx;
  logic rx_half_before = 1'bx;

  always @(dut.core_enable_full) enable_changed(CORE_FULL, dut.core_enable_full, core_full_before);
  always @(dut.core_enable_half) enable_changed(CORE_HALF, dut.core_enable_half, core_half_before);
  always @(rx_select[0]) enable_changed(RX_FULL, rx_select[0], rx_full_before);
  always @(rx_select[1]) enable_changed(RX_HALF, rx_select[1], rx_half_before);

  // reset times
  always @(posedge core_rst_n) domain_release[0] = $realtime;
  always @(posedge rx_rst_n) domain_release[1] = $realtime;
  always @(negedge rst_core_n) pin_fall[0] = $realtime;
  always @(negedge rst_rx_n) pin_fall[1] = $realtime;
  always @(posedge hresetn) bus_release = $realtime;
  always @(negedge hresetn) edges_after_bus = '{0, 0, 0, 0};
  always @(test_mode) test_change = $realtime;

  // no high or low phase under 3.5 ns at 140 MHz, scaled with the period
  realtime core_last = 0.0;
  realtime rx_last = 0.0;

  task automatic phase(input string clock, inout realtime last);
    if (phases_checked && !test_mode && last > test_change && $realtime - last < min_phase_ns)
      fail($sformatf("%s phase of %0.3f ns", clock, $realtime - last));
    last = $realtime;
  endtask

  always @(core_clk) phase("core_clk", core_last);
  always @(rx_clk) phase("rx_clk", rx_last);

  // stimulus helpers
  task automatic wait_ns(input real length);
    #(length);
  endtask

  // pins change away from clock edges, so that model and design take the same side of each edge
  task automatic settle_to_full_edge();
    @(posedge pll_full);
    #(period_ns * (0.2 + draw(100) / 1000.0));
  endtask

  // test_mode changes while pll_full is low, so that no root takes an edge from the change
  task automatic settle_to_low_phase();
    @(negedge pll_full);
    #(period_ns * (0.1 + draw(100) / 1000.0));
  endtask

  realtime bus_fall = 0.0;

  task automatic bus_reset_start();
    settle_to_full_edge();
    hresetn <= 1'b0;
    bus_fall = $realtime;
  endtask

  // hresetn is released by the system just after an hclk edge, inside the bus input budget
  task automatic bus_reset_end();
    if ($realtime < bus_fall + 80.0) wait_ns(bus_fall + 80.0 - $realtime);
    @(posedge hclk);
    #(1.0 + draw(int'((BUS_INPUT_NS - 1.0) * 1000.0)) / 1000.0);
    hresetn <= 1'b1;
    #0.001;
  endtask

  task automatic set_runs(input int index, input bit runs);
    case (index)
      CORE_HALF: half_runs = runs;
      RX_FULL: cdr_full_runs = runs;
      default: cdr_half_runs = runs;
    endcase
  endtask

  task automatic all_run();
    half_runs = 1'b1;
    cdr_full_runs = 1'b1;
    cdr_half_runs = 1'b1;
  endtask

  // the switch takes up to three periods of each input
  task automatic rate_change(input logic to);
    if (rate_half === to) return;
    settle_to_full_edge();
    rate_half <= to;
    wait_ns(12.0 * period_ns + 60.0);
  endtask

  // rst_core_n also returns link_ctrl's select to full rate unless the select is held
  task automatic core_reset(input real length, input bit select_follows);
    settle_to_full_edge();
    #(draw(int'(period_ns * 1000.0)) / 1000.0);
    rst_core_n <= 1'b0;
    if (select_follows) rate_half <= 1'b0;
    wait_ns(length);
    rst_core_n <= 1'b1;
  endtask

  task automatic rx_reset(input real length);
    settle_to_full_edge();
    #(draw(int'(period_ns * 1000.0)) / 1000.0);
    rst_rx_n <= 1'b0;
    wait_ns(length);
    rst_rx_n <= 1'b1;
  endtask

  function automatic real reset_length();
    return 80.0 + draw(120);
  endfunction

  // power-up: every input but pll_full low, hresetn released at least 80 ns after the start and the domain
  // resets 200 ns after that
  task automatic power_up();
    half_runs = 1'b0;
    cdr_full_runs = 1'b0;
    cdr_half_runs = 1'b0;
    rst_core_n <= 1'b0;
    rst_rx_n <= 1'b0;
    rate_half <= 1'b0;
    hresetn <= 1'b0;
    wait_ns(80.0 + draw(40));
    bus_reset_end();
    powered = 1'b1;
    wait_ns(200.0 + draw(60));
    for (int index = 0; index < 4; index++)
      if (enable_of(index) !== (index == CORE_FULL))
        fail($sformatf("enable of %s is %b at the end of power-up", name_of(index), enable_of(index)));
    settle_to_full_edge();
    if (draw(1)) begin
      rst_core_n <= 1'b1;
      wait_ns(draw(30));
      rst_rx_n <= 1'b1;
    end else begin
      rst_rx_n <= 1'b1;
      wait_ns(draw(30));
      rst_core_n <= 1'b1;
    end
    wait_ns(draw(20));
    all_run();
    wait_ns(12.0 * period_ns + 60.0);
    if (enable_of(RX_FULL) !== 1'b1 || enable_of(CORE_FULL) !== 1'b1)
      fail("the muxes are not at full rate after power-up");
    phases_checked = 1'b1;
  endtask

  // a selected input stops, a switch away from it waits, and the domain's reset frees the mux
  task automatic stopped_input(input int index, input bit during_reset, input bit with_bus_reset, input bit switch_first);
    logic rate;
    realtime stopped_at;
    realtime reset_at;
    real length;
    rate = index == RX_FULL ? 1'b0 : 1'b1;
    rate_change(rate);

    if (!during_reset) begin
      settle_to_full_edge();
      set_runs(index, 1'b0);
      stopped_at = $realtime;
      wait_ns(100.0 + draw(200));
      if (switch_first || index != CORE_HALF) begin
        settle_to_full_edge();
        rate_half <= ~rate;
        wait_ns(100.0 + draw(100));
        if (enable_of(index) !== 1'b1 || enable_of(index ^ 1) !== 1'b0)
          fail($sformatf("a switch away from the stopped input of %s did not wait", name_of(index)));
      end
    end

    if (with_bus_reset) bus_reset_start();
    length = reset_length();
    settle_to_full_edge();
    reset_at = $realtime;
    if (index == CORE_HALF) begin
      rst_core_n <= 1'b0;
      rate_half <= 1'b0;
    end else begin
      rst_rx_n <= 1'b0;
    end
    if (during_reset) begin
      wait_ns(draw(20));
      set_runs(index, 1'b0);
      stopped_at = $realtime;
    end
    if (with_bus_reset) begin
      wait_ns(draw(60));
      bus_reset_end();
    end
    wait_ns(length);
    if (index == CORE_HALF) rst_core_n <= 1'b1;
    else rst_rx_n <= 1'b1;

    // the input stays low until 200 ns after the later of the reset and hresetn's release
    wait_ns(150.0 + draw(50));
    if ($realtime < reset_at + 210.0) wait_ns(reset_at + 210.0 - $realtime);
    if ($realtime < bus_release + 210.0) wait_ns(bus_release + 210.0 - $realtime);
    if (enable_of(index) !== 1'b0)
      fail($sformatf("the stopped input of %s was not released by its monitor", name_of(index)));
    if (enable_of(index ^ 1) !== 1'b1 && (index != RX_HALF || rate_half === 1'b0) &&
        (index != RX_FULL || rate_half === 1'b1))
      fail($sformatf("%s did not open after its monitor's clear", name_of(index ^ 1)));
    set_runs(index, 1'b1);
    wait_ns(12.0 * period_ns + 60.0);
  endtask

  // enter test mode in a clear, shift, capture with every pin asserted, shift again, and power up again
  task automatic test_mode_visit(input bit in_clear);
    phases_checked = 1'b0;
    if (in_clear) begin
      rate_change(1'b1);
      settle_to_full_edge();
      cdr_half_runs = 1'b0;
      wait_ns(50.0);
      rst_rx_n <= 1'b0;
      wait_ns(100.0 + draw(50));
      if (enable_of(RX_HALF) !== 1'b0) fail("the stopped cdr_half was not released before test mode");
      settle_to_low_phase();
      test_mode <= 1'b1;
      rst_rx_n <= 1'b1;
    end else begin
      settle_to_low_phase();
      test_mode <= 1'b1;
    end
    mode_entries++;

    scan_en <= 1'b1;
    repeat (8 + draw(8)) @(posedge pll_full);
    settle_to_full_edge();
    scan_en <= 1'b0;
    if (in_clear && enable_of(RX_HALF) !== 1'b1) fail("cdr_half stayed cleared in test mode with rst_rx_n high");

    // capture with the pins asserted: they alone reset every register
    settle_to_full_edge();
    hresetn <= 1'b0;
    wait_ns(draw(10));
    rst_core_n <= 1'b0;
    wait_ns(draw(10));
    rst_rx_n <= 1'b0;
    repeat (2) @(posedge pll_full);
    repeat (4) begin
      @(negedge pll_full);
      capture();
    end

    settle_to_full_edge();
    hresetn <= 1'b1;
    rst_core_n <= 1'b1;
    rst_rx_n <= 1'b1;
    scan_en <= 1'b1;
    repeat (8 + draw(8)) @(posedge pll_full);
    settle_to_full_edge();
    scan_en <= 1'b0;

    // back to functional mode through a power-up with the pins asserted
    rst_core_n <= 1'b0;
    rst_rx_n <= 1'b0;
    hresetn <= 1'b0;
    half_runs = 1'b0;
    cdr_full_runs = 1'b0;
    cdr_half_runs = 1'b0;
    wait_ns(2.0 * cdr_half_ns);
    settle_to_low_phase();
    test_mode <= 1'b0;
    power_up();
  endtask

  task automatic check_zero(input string name, input logic [3:0] value);
    if (value !== 4'd0) fail($sformatf("%s is %b in test mode with every reset pin asserted", name, value));
  endtask

  task automatic capture();
    check_zero("the pll_half monitor counter", {2'b00, dut.u_core_mux.half_count});
    check_zero("the cdr_half monitor counter", {2'b00, dut.u_rx_mux.half_count});
    check_zero("the cdr_full monitor counter", {2'b00, dut.u_rx_mux.full_monitor.full_count});
    check_zero("the hresetn hold-off chain", dut.bus_settle);
    check_zero("the pll_half counter reset", {2'b00, dut.u_core_mux.u_half_count_reset.u_sync.stage1,
                                              dut.u_core_mux.u_half_count_reset.u_sync.stage2});
    check_zero("the cdr_half counter reset", {2'b00, dut.u_rx_mux.u_half_count_reset.u_sync.stage1,
                                              dut.u_rx_mux.u_half_count_reset.u_sync.stage2});
    check_zero("the cdr_full counter reset", {2'b00, dut.u_rx_mux.full_monitor.u_full_count_reset.u_sync.stage1,
                                              dut.u_rx_mux.full_monitor.u_full_count_reset.u_sync.stage2});
    check_zero("the core mux synchronizers", {dut.u_core_mux.u_sync_full.stage1, dut.u_core_mux.u_sync_full.stage2,
                                              dut.u_core_mux.u_sync_half.stage1, dut.u_core_mux.u_sync_half.stage2});
    check_zero("the receive mux synchronizers", {dut.u_rx_mux.u_sync_full.stage1, dut.u_rx_mux.u_sync_full.stage2,
                                                 dut.u_rx_mux.u_sync_half.stage1, dut.u_rx_mux.u_sync_half.stage2});
    check_zero("the mux status", dut.clock_status);
    captures++;
  endtask

  // cases
  initial begin
    int number;

    // the resets fall just after the start, so that a two-state simulator also sees them asserted
    #0.001;
    power_up();

    for (int round = 0; round < ROUNDS; round++) begin
      for (int kind = 0; kind < CASES; kind++) begin
        wait_ns(50.0 + draw(200));
        case_name = $sformatf("round %0d case %0d", round, kind);
        case (kind)
          0: begin
            all_run();
            rate_change(~rate_half);
            rate_change(~rate_half);
          end
          1: begin
            rate_change(1'b1);
            core_reset(reset_length(), 1'b1);
            wait_ns(200.0);
          end
          // the select held at half rate through a core reset, which link_ctrl never does, so that the
          // pll_half monitor is seen to leave a running input alone for the whole reset
          2: begin
            rate_change(1'b1);
            core_reset(reset_length() + 200.0, 1'b0);
            wait_ns(200.0);
          end
          3: begin
            rate_change(draw(1));
            rx_reset(reset_length() + draw(200));
            wait_ns(200.0);
          end
          4: stopped_input(CORE_HALF, 1'b0, 1'b0, round == 1);
          5: stopped_input(RX_HALF, 1'b0, 1'b0, 1'b1);
          6: stopped_input(RX_FULL, 1'b0, 1'b0, 1'b1);
          7: begin
            number = 1 + draw(2);
            stopped_input(number, 1'b1, 1'b0, 1'b0);
          end
          8: begin
            number = 1 + (round % 3);
            stopped_input(number, round == 2, 1'b1, 1'b1);
          end
          // hresetn holds the counters, so running inputs look stopped to the monitors until the hold-off ends
          9: begin
            rate_change(draw(1));
            fork
              begin
                bus_reset_start();
                wait_ns(reset_length());
                bus_reset_end();
              end
              begin
                wait_ns(draw(40));
                rx_reset(reset_length() + draw(100));
              end
              begin
                wait_ns(draw(40));
                core_reset(reset_length() + draw(100), 1'b0);
              end
            join
            wait_ns(200.0);
          end
          // an input stopped outside any reset is never cleared
          10: begin
            number = 1 + draw(2);
            rate_change(number == RX_FULL ? 1'b0 : 1'b1);
            settle_to_full_edge();
            set_runs(number, 1'b0);
            wait_ns(300.0 + draw(200));
            if (enable_of(number) !== 1'b1)
              fail($sformatf("the stopped input of %s was cleared outside a reset", name_of(number)));
            set_runs(number, 1'b1);
            wait_ns(100.0);
          end
          default: test_mode_visit(round != 1);
        endcase
        all_run();
      end
    end

    wait_ns(500.0);
    for (int index = CORE_HALF; index < 4; index++)
      if (clears_required[index] == 0) fail($sformatf("no clear of %s was required", name_of(index)));
    if (captures == 0 || pin_clears == 0) fail("test mode was not checked");
    $display("clears seen %0d %0d %0d, required %0d %0d %0d, pin clears %0d, captures %0d, test mode entries %0d",
             clears_seen[CORE_HALF], clears_seen[RX_FULL], clears_seen[RX_HALF], clears_required[CORE_HALF],
             clears_required[RX_FULL], clears_required[RX_HALF], pin_clears, captures, mode_entries);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
