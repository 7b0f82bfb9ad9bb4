`timescale 1ns/1ps

module ocotillo_tb;

  import tb_protocol::*;

  logic pll_full;
  logic pll_half;
  logic cdr_full;
  logic cdr_half;
  logic hclk;
  logic rst_core_n;
  logic rst_rx_n;
  logic hresetn;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  wire [31:0] pkt_data;
  wire pkt_valid;
  wire pkt_last;
  wire pkt_ready;
  wire pkt_rate_half;
  wire [31:0] rx_data;
  wire rx_valid;
  wire rx_last;
  wire rx_error;
  wire rx_rate_half;
  wire [7:0] fe_tx_bits;
  wire fe_rate_half;
  wire [47:0] fe_samples;
  wire [15:0] fe_decisions;
  wire [7:0] fe_errors;

  wire hsel;
  wire hwrite;
  wire hready;
  wire [11:0] haddr;
  wire [1:0] htrans;
  wire [2:0] hsize;
  wire [31:0] hwdata;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;

  tb_clocks clocks (
    .pll_full(pll_full),
    .pll_half(pll_half),
    .cdr_full(cdr_full),
    .cdr_half(cdr_half),
    .hclk(hclk),
    .rst_core_n(rst_core_n),
    .rst_rx_n(rst_rx_n),
    .hresetn(hresetn)
  );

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
    .hwrite(hwrite),
    .hready(hready),
    .haddr(haddr),
    .htrans(htrans),
    .hsize(hsize),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  tb_ahb_master ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  tb_packetizer packetizer (
    .pll_full(pll_full),
    .pll_half(pll_half),
    .rst_core_n(rst_core_n),
    .pkt_ready(pkt_ready),
    .pkt_rate_half(pkt_rate_half),
    .pkt_data(pkt_data),
    .pkt_valid(pkt_valid),
    .pkt_last(pkt_last)
  );

  tb_stream_monitor stream (
    .pll_full(pll_full),
    .pll_half(pll_half),
    .rst_core_n(rst_core_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_last(rx_last),
    .rx_error(rx_error),
    .rx_rate_half(rx_rate_half)
  );

  tb_link_partner partner (
    .pll_full(pll_full),
    .pll_half(pll_half),
    .cdr_full(cdr_full),
    .cdr_half(cdr_half),
    .fe_rate_half(fe_rate_half),
    .fe_tx_bits(fe_tx_bits),
    .fe_samples(fe_samples),
    .fe_decisions(fe_decisions),
    .fe_errors(fe_errors)
  );

  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_000C;
  localparam real RESET_NS = 80.0;

  logic [11:0] unmapped[6] = '{12'h03C, 12'h05C, 12'h060, 12'h100, 12'h400, 12'hFFC};
  bit rate_expected = 0;
  bit rate_watch = 0;

  // outputs that hold whatever the traffic, and outputs in reset
  always @(posedge pll_full) begin
    #(core_port_ns);
    if (outputs_valid && rst_core_n && scan_out !== 8'h00) fail("scan_out is not 0 with scan_en low");
    if (outputs_valid && rst_core_n && (pkt_rate_half !== rx_rate_half || pkt_rate_half !== fe_rate_half))
      fail($sformatf("the rate outputs disagree: pkt_rate_half %b, rx_rate_half %b, fe_rate_half %b", pkt_rate_half,
                     rx_rate_half, fe_rate_half));
    if (rate_watch && pkt_rate_half !== rate_expected) fail("rate select moved while it must hold");
    if (outputs_valid && !rst_core_n && {pkt_ready, pkt_rate_half, rx_valid, rx_last, rx_error, rx_rate_half, fe_rate_half} !== 7'h0)
      fail("a core output is not 0 during rst_core_n");
    if (outputs_valid && !rst_core_n && {rx_data, fe_tx_bits} !== 40'h0) fail("rx_data or fe_tx_bits is not 0 during rst_core_n");
  end

  always @(posedge cdr_full) begin
    #(rx_port_ns);
    if (outputs_valid && !rst_rx_n && {fe_decisions, fe_errors} !== 24'h0) fail("fe_decisions or fe_errors is not 0 during rst_rx_n");
  end

  always @(posedge hclk) begin
    #(bus_port_ns);
    if (outputs_valid && !hresetn && {hrdata, hreadyout, hresp, irq} !== {32'h0, 1'b1, 1'b0, 1'b0})
      fail("a bus output is not at its reset value during hresetn");
  end

  // receive DSP model: the configuration as the bus slave takes it, and a join after every receive reset
  localparam logic [31:0] LMS_CFG_DEFAULT = 32'h0000_0508;
  localparam logic [31:0] SLICER_CFG_DEFAULT = {6'd0, 10'd88, 6'd0, 10'd176};
  logic [31:0] bus_ctrl = CTRL_DEFAULT;
  logic [31:0] bus_lms_cfg = LMS_CFG_DEFAULT;
  logic [31:0] bus_slicer_cfg = SLICER_CFG_DEFAULT;
  bit write_pending = 0;
  logic [11:0] write_address = '0;

  function automatic logic [29:0] dsp_settings();
    return {bus_ctrl[3:2], bus_lms_cfg[11:8], bus_lms_cfg[3:0], bus_slicer_cfg[25:16], bus_slicer_cfg[9:0]};
  endfunction

  function automatic void configure_model();
    partner.channel.configure_model(bus_ctrl[CTRL_LMS_ENABLE], bus_ctrl[CTRL_WANDER_ENABLE], int'(bus_lms_cfg[3:0]),
                                    int'(bus_lms_cfg[11:8]), int'(bus_slicer_cfg[9:0]), int'(bus_slicer_cfg[25:16]));
  endfunction

  // a setting changed under a running model takes effect in a receive cycle that the ports do not show
  always @(posedge hclk) begin
    logic [29:0] settings_before;
    settings_before = dsp_settings();
    if (!hresetn) begin
      bus_ctrl = CTRL_DEFAULT;
      bus_lms_cfg = LMS_CFG_DEFAULT;
      bus_slicer_cfg = SLICER_CFG_DEFAULT;
      write_pending = 1'b0;
    end else if (hready) begin
      if (write_pending)
        case (write_address)
          REG_CTRL: bus_ctrl = hwdata & 32'hF;
          REG_LMS_CFG: bus_lms_cfg = hwdata & 32'h0F0F;
          REG_SLICER_CFG: bus_slicer_cfg = hwdata & 32'h03FF_03FF;
          default: ;
        endcase
      write_pending = hsel && htrans[1] && hwrite;
      write_address = {haddr[11:2], 2'b00};
    end
    if (dsp_settings() != settings_before) begin
      if (partner.channel.model_check) begin
        note("receive DSP model stops at a change of its settings");
        partner.channel.stop_model();
      end
      configure_model();
      if (partner.channel.join_wait >= 0) partner.channel.join_model();
    end
  end

  always @(negedge rst_rx_n) partner.channel.hold_model();

  always @(posedge rst_rx_n) begin
    configure_model();
    partner.channel.join_model();
  end

  // helpers

  task automatic microseconds(input real count);
    #(count * 1000.0);
  endtask

  function automatic logic [31:0] ctrl_value(input bit link, input bit half);
    return CTRL_DEFAULT | (32'(link) << CTRL_LINK_ENABLE) | (32'(half) << CTRL_RATE_HALF);
  endfunction

  task automatic read_status(output logic [31:0] status);
    ahb.read(REG_STATUS, status);
  endtask

  task automatic wait_link_up(input real limit_us, input string why);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      read_status(status);
      if (status[STATUS_LINK_UP] && partner.link_up) return;
      if ($realtime > deadline)
        fail($sformatf("link not up within %0.1f us %s (STATUS %08h, partner lock %0d up %0d)",
                       limit_us, why, status, partner.lock, partner.link_up));
      microseconds(0.5);
    end
  endtask

  task automatic wait_link_down(input real limit_us);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      read_status(status);
      if (!status[STATUS_LINK_UP]) return;
      if ($realtime > deadline) fail("link did not go down");
      microseconds(0.2);
    end
  endtask

  // every frame offered so far reaches its far end
  task automatic drain(input real limit_us, input string why);
    realtime deadline;
    packetizer.enable = 1'b0;
    partner.saturate = 1'b0;
    deadline = $realtime + limit_us * 1000.0;
    while (outbound.size() > 0 || packetizer.in_frame || inbound_next < inbound.size() || partner.outstanding.size() > 0
           || partner.app_queue.size() > 0) begin
      while (inbound_next < inbound.size() && inbound[inbound_next].epoch < 0) inbound_next++;
      if ($realtime > deadline)
        fail($sformatf("%s: frames not delivered within %0.1f us (%0d outbound waiting, %0d of %0d inbound delivered, partner holds %0d)",
                       why, limit_us, outbound.size(), inbound_next, inbound.size(), partner.outstanding.size()));
      microseconds(0.5);
    end
  endtask

  task automatic start_decision_check;
    partner.channel.restart_check();
  endtask

  // both ends start as after a core reset, so each link start carries RESTART
  task automatic power_up(input bit half);
    partner.expect_restart = 1'b1;
    clocks.all_resets(RESET_NS);
    outputs_valid = 1'b1;
    ahb.write(REG_CTRL, ctrl_value(1'b1, half));
    if (half) begin
      wait (pkt_rate_half === 1'b1);
    end
    wait_link_up(60.0, "after power-up");
    partner.expect_restart = 1'b0;
    start_decision_check();
  endtask

  task automatic snapshot_within(input int reads);
    logic [31:0] value;
    ahb.write(REG_SNAPSHOT, 32'h1);
    repeat (reads) begin
      ahb.read(REG_SNAPSHOT, value);
      if (!value[0]) return;
    end
    fail($sformatf("snapshot still busy after %0d reads", reads));
  endtask

  task automatic snapshot;
    snapshot_within(200);
  endtask

  // a capture falls on a receive edge between the request and the answer
  task automatic check_dsp_snapshot(input string why);
    longint first;
    longint last;
    logic [31:0] coefficient[7];
    logic [31:0] wander;
    bit found;
    if (!partner.channel.model_check) fail($sformatf("receive DSP model not running %s", why));
    first = partner.channel.model_edges;
    snapshot();
    last = partner.channel.model_edges;
    for (int tap = 0; tap < 7; tap++) ahb.read(REG_COEFF0 + 12'(4 * tap), coefficient[tap]);
    ahb.read(REG_WANDER, wander);
    if (!partner.channel.model_check) fail($sformatf("receive DSP model stopped during the snapshot %s", why));
    if (last - first + 2 > partner.channel.MODEL_HISTORY) fail("snapshot took too long to compare with the model");
    found = 1'b0;
    for (longint edge_index = first - 1; edge_index <= last && !found; edge_index++) begin
      bit same;
      same = wander === 32'(partner.channel.wander_history[edge_index % partner.channel.MODEL_HISTORY]);
      for (int tap = 0; tap < 7; tap++)
        if (coefficient[tap] !== ((tap < dsp_model::TAPS)
            ? 32'(partner.channel.coefficient_history[edge_index % partner.channel.MODEL_HISTORY][tap]) : 32'h0))
          same = 1'b0;
      found = same;
    end
    if (!found)
      fail($sformatf("snapshot %s: COEFF0 to COEFF6 %0d %0d %0d %0d %0d %0d %0d and WANDER %0d match no model state of the capture window",
                     why, $signed(coefficient[0]), $signed(coefficient[1]), $signed(coefficient[2]),
                     $signed(coefficient[3]), $signed(coefficient[4]), $signed(coefficient[5]),
                     $signed(coefficient[6]), $signed(wander)));
    note($sformatf("snapshot %s matches the receive DSP model (cursor %0d, wander %0d)", why,
                   $signed(coefficient[1]), $signed(wander)));
  endtask

  task automatic check_counter(input logic [11:0] address, input int expected, input string name);
    logic [31:0] value;
    ahb.read(address, value);
    if (value != expected) fail($sformatf("%s reads %0d, the bench counted %0d", name, value, expected));
  endtask

  task automatic pass;
    note($sformatf("outbound %0d delivered (%0d repeats), inbound %0d delivered (%0d repeats, %0d flagged), partner replays %0d, bus accesses %0d",
                   outbound_delivered, outbound_repeats, inbound_delivered, inbound_repeats, inbound_flagged,
                   partner.replays, ahb.accesses));
    note($sformatf("receive DSP model checked %0d receive cycles", partner.channel.model_checked));
    if (partner.bad_acks > 0) fail($sformatf("far end sent %0d acknowledgements outside the window", partner.bad_acks));
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // traffic in both directions
  task automatic traffic(input int local_min, input int local_max, input int far_min, input int far_max,
                         input int gap_percent);
    packetizer.min_length = local_min;
    packetizer.max_length = local_max;
    packetizer.gap_percent = gap_percent;
    packetizer.frames_left = -1;
    packetizer.enable = 1'b1;
    partner.frame_min = far_min;
    partner.frame_max = far_max;
    partner.saturate = 1'b1;
  endtask

  // runs

  task automatic run_workload;
    real local_figure;
    real far_figure;
    int nacks;
    power_up(1'b0);
    traffic(1, 1, MAX_FRAME_WORDS, MAX_FRAME_WORDS, 0);
    microseconds(8.0);
    @(posedge pll_full);
    nacks = partner.nacks_seen;
    partner.measure = 1'b1;
    microseconds(40.0);
    partner.measure = 1'b0;
    if (partner.nacks_seen != nacks) fail($sformatf("the block sent %0d NACKs on a line without errors", partner.nacks_seen - nacks));
    if (partner.receive_useful == 0 || partner.send_useful == 0) fail("no line words were counted in the workload");
    local_figure = partner.receive_cycles_per_word();
    far_figure = partner.send_cycles_per_word();
    note($sformatf("line words: sent by the block %0d (%0d carrying), by the far end %0d (%0d carrying)",
                   partner.receive_words, partner.receive_useful, partner.send_words, partner.send_useful));
    $display("FIGURE line_cycles_per_word %0.3f", (local_figure > far_figure) ? local_figure : far_figure);
    $display("FIGURE rx_latency_cycles %0d", partner.channel.latency_cycles());
    if (partner.channel.latency_symbols != 41)
      fail($sformatf("decisions follow their samples by %0d symbols, the interface gives 41", partner.channel.latency_symbols));
    drain(100.0, "workload");
    snapshot();
    check_counter(REG_TX_FRAMES, packetizer.frames_accepted, "TX_FRAMES");
    check_counter(REG_RX_FRAMES, inbound_delivered, "RX_FRAMES");
    check_counter(REG_RX_ERRORS, 0, "RX_ERRORS");
    if (partner.channel.error_high_seen != 8'hFF || partner.channel.error_low_seen != 8'hFF)
      fail("an fe_errors lane never changed");
    check_dsp_snapshot("after the workload");
  endtask

  task automatic run_half;
    logic [31:0] value;
    int downs;
    int flagged;
    power_up(1'b1);
    ahb.expect_read(REG_STATUS, 32'h1 << STATUS_RATE_HALF, 32'h1 << STATUS_RATE_HALF);
    ahb.write(REG_REPLAY_TIMEOUT, 32'd700);
    traffic(1, 40, 1, 120, 10);
    microseconds(30.0);

    // hresetn alone in mid-traffic
    downs = partner.link_downs;
    flagged = inbound_flagged;
    rate_expected = 1'b1;
    rate_watch = 1'b1;
    note("hresetn alone");
    clocks.bus_reset(4);
    ahb.read_now(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h in the first cycle after hresetn", value));
    ahb.expect_read(REG_CTRL, 32'hF, CTRL_DEFAULT);
    ahb.expect_read(REG_REPLAY_TIMEOUT, 32'hFFFF, REPLAY_TIMEOUT_DEFAULT);
    ahb.expect_read(REG_STATUS, (32'h1 << STATUS_RATE_HALF) | (32'h1 << STATUS_LINK_UP),
                    (32'h1 << STATUS_RATE_HALF) | (32'h1 << STATUS_LINK_UP));
    microseconds(10.0);

    // every configuration write sends the whole bank, so CTRL goes first to keep the link and rate
    ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b1));
    ahb.write(REG_LMS_CFG, 32'h0000_0508);
    ahb.write(REG_SLICER_CFG, {6'd0, 10'd88, 6'd0, 10'd176});
    ahb.write(REG_REPLAY_TIMEOUT, 32'd700);
    microseconds(20.0);
    rate_watch = 1'b0;
    if (partner.link_downs != downs) fail("link went down after hresetn alone");
    if (inbound_flagged != flagged) fail("rx_error after hresetn alone");

    // a core reset at half rate returns to full rate, then the reload asks for half rate again
    partner.channel.check_enable = 1'b0;
    partner.expect_restart = 1'b1;
    inbound_flag_allowed++;
    clocks.core_reset(RESET_NS);
    wait (pkt_rate_half === 1'b1);
    wait_link_up(100.0, "after rst_core_n at half rate");
    partner.expect_restart = 1'b0;
    ahb.expect_read(REG_STATUS, 32'h1 << STATUS_RATE_HALF, 32'h1 << STATUS_RATE_HALF);
    start_decision_check();
    microseconds(10.0);
    drain(150.0, "half rate");

    // rst_core_n alone with pll_half stopped, rate changes each way that wait for a stopped receive
    // clock, and both domain resets with pll_half and cdr_half stopped
    reset_half_stopped(1'b0);
    clocks.stop_pll_half = 1'b0;
    switch_rate_stopped(1'b1);
    switch_rate_stopped(1'b0);
    switch_rate(1'b1);
    reset_half_stopped(1'b1);
    clocks.stop_pll_half = 1'b0;
    clocks.stop_cdr_half = 1'b0;
    switch_rate(1'b1);
    traffic(1, 40, 1, 120, 10);
    microseconds(10.0);
    drain(100.0, "at half rate after the stopped clocks started");
  endtask

  // a reset clears both enables of its mux, so the domain comes back on the full-rate input; the bus
  // asks for full rate during the reset, because the reload would otherwise start a change to half rate
  task automatic reset_half_stopped(input bit receive_too);
    int cycles;
    note($sformatf("%s with the half-rate clocks stopped", receive_too ? "rst_core_n and rst_rx_n" : "rst_core_n alone"));
    partner.channel.check_enable = 1'b0;
    clocks.stop_pll_half = 1'b1;
    if (receive_too) clocks.stop_cdr_half = 1'b1;
    microseconds(0.5);
    partner.expect_restart = 1'b1;
    inbound_flag_allowed++;
    fork
      clocks.core_reset(RESET_NS);
      if (receive_too) clocks.rx_reset(RESET_NS);
      begin
        #1;
        ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b0));
      end
    join
    cycles = 0;
    while (pkt_ready !== 1'b1) begin
      @(posedge pll_full);
      #(core_port_ns);
      cycles++;
      if (cycles > RATE_SETTLE + 10) fail($sformatf("pkt_ready still low %0d pll_full cycles after a reset with pll_half stopped", cycles));
    end
    note($sformatf("pkt_ready rose %0d pll_full cycles after the reset", cycles));
    if (pkt_rate_half !== 1'b0) fail("the rate outputs do not show full rate after a reset with pll_half stopped");
    wait_link_up(80.0, "after a reset with the half-rate clocks stopped");
    partner.expect_restart = 1'b0;
    ahb.expect_read(REG_STATUS, 32'h1 << STATUS_RATE_HALF, 32'h0);
    start_decision_check();
    traffic(1, 40, 1, 120, 10);
    microseconds(10.0);
    drain(100.0, "with the half-rate clocks stopped");
  endtask

  task automatic switch_rate(input bit half);
    logic [31:0] status;
    int downs;
    downs = partner.link_downs;
    ahb.write(REG_IRQ_STATUS, 32'hF);
    partner.channel.check_enable = 1'b0;
    ahb.write(REG_CTRL, ctrl_value(1'b1, half));
    wait (pkt_rate_half === half);
    wait_link_up(80.0, "after a rate change");
    read_status(status);
    if (status[STATUS_RATE_HALF] !== half || status[STATUS_RATE_BUSY]) fail($sformatf("STATUS %08h after the rate change", status));
    ahb.expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_RATE_DONE, 32'h1 << IRQ_RATE_DONE);
    if (partner.link_downs == downs) fail("the link stayed up through a rate change");
    start_decision_check();
  endtask

  // the receive mux cannot close the gate of a stopped input, so the change waits for that clock
  task automatic switch_rate_stopped(input bit half);
    logic [31:0] status;
    logic [15:0] decisions;
    logic [7:0] errors;
    realtime deadline;
    note($sformatf("rate change to %s rate with %s stopped", half ? "half" : "full", half ? "cdr_full" : "cdr_half"));
    ahb.write(REG_IRQ_STATUS, 32'hF);
    partner.channel.check_enable = 1'b0;
    if (half) clocks.stop_cdr_full = 1'b1;
    else clocks.stop_cdr_half = 1'b1;
    microseconds(0.1);
    decisions = fe_decisions;
    errors = fe_errors;
    ahb.write(REG_CTRL, ctrl_value(1'b1, half));
    deadline = $realtime + 5000.0;
    while (pkt_rate_half !== half) begin
      if ($realtime > deadline) fail("the rate outputs did not change with a receive clock stopped");
      microseconds(0.1);
    end
    for (int step = 0; step < 16; step++) begin
      microseconds(0.5);
      if (fe_decisions !== decisions || fe_errors !== errors) fail("fe_decisions or fe_errors moved while the receive clock was stopped");
      if (pkt_ready !== 1'b0) fail("pkt_ready is high while the rate change waits for a stopped clock");
      read_status(status);
      if (status[STATUS_LINK_UP] || !status[STATUS_RATE_BUSY] || status[STATUS_RATE_HALF] !== half)
        fail($sformatf("STATUS %08h while the rate change waits for a stopped clock", status));
    end
    clocks.stop_cdr_full = 1'b0;
    clocks.stop_cdr_half = 1'b0;
    wait_link_up(80.0, "after the stopped receive clock started");
    read_status(status);
    if (status[STATUS_RATE_HALF] !== half || status[STATUS_RATE_BUSY]) fail($sformatf("STATUS %08h after the rate change", status));
    ahb.expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_RATE_DONE, 32'h1 << IRQ_RATE_DONE);
    start_decision_check();
    traffic(1, 30, 1, 30, 20);
    microseconds(10.0);
    drain(80.0, "after a rate change that waited for a stopped clock");
  endtask

  task automatic run_rate_switch;
    power_up(1'b0);
    traffic(1, 30, 1, 30, 20);
    microseconds(10.0);
    drain(60.0, "before switching to half rate");
    switch_rate(1'b1);
    traffic(1, 30, 1, 30, 20);
    microseconds(20.0);
    drain(100.0, "at half rate");
    switch_rate(1'b0);
    traffic(1, 30, 1, 30, 20);
    microseconds(10.0);
    drain(60.0, "back at full rate");
  endtask

  // a far-end frame carrying words that pass for control words, sent with a broken header
  task automatic lookalike_frame;
    int unsigned id;
    logic [7:0] ahead;
    partner.saturate = 1'b0;
    packetizer.enable = 1'b0;
    drain(60.0, "before the look-alike frame");
    partner.ignore_frames = 1'b1;
    packetizer.frames_left = 10;
    packetizer.min_length = 2;
    packetizer.max_length = 2;
    packetizer.enable = 1'b1;
    wait (packetizer.frames_left == 0);
    microseconds(2.0);
    ahead = partner.expected_seq + 8'd5;
    partner.queue_frames(1, MAX_FRAME_WORDS);
    id = inbound[inbound.size() - 1].id;
    for (int k = 4; k < MAX_FRAME_WORDS; k += 24) begin
      payload_override[{id, 32'(k)}] = control_word(TYPE_ACK, ahead, 8'd0);
      payload_override[{id, 32'(k + 1)}] = control_word(TYPE_NACK, ahead, 8'd0);
      payload_override[{id, 32'(k + 2)}] = control_word(TYPE_INIT, ahead, 8'd0);
      payload_override[{id, 32'(k + 3)}] = control_word(TYPE_HDR, ahead, 8'd0);
      payload_override[{id, 32'(k + 4)}] = control_word(TYPE_IDLE, ahead, 8'd0);
      payload_override[{id, 32'(k + 5)}] = MARKER;
    end
    partner.send_faults.push_back(FAULT_HEADER);
    microseconds(12.0);
    partner.ignore_frames = 1'b0;
    partner.nack_pending = 1'b1;
    drain(120.0, "after the look-alike frame");
  endtask

  task automatic wait_for_deliveries(input int count);
    int delivered;
    realtime deadline;
    delivered = inbound_delivered;
    deadline = $realtime + 40000.0;
    while (inbound_delivered < delivered + count) begin
      if ($realtime > deadline) fail("no frame reached the stream ahead of a line fault");
      microseconds(0.1);
    end
  endtask

  // a word that the block must find wrong, and its NACK within two blocks unless it fell in a control
  // slot; the fault waits for the last error episode to end, since the block NACKs once per episode
  task automatic corrupt_and_expect_nack(input fault_t kind);
    int nacks;
    int downs;
    realtime deadline;
    wait_for_deliveries(2);
    nacks = partner.nacks_seen;
    partner.send_faults.push_back(kind);
    if (kind == FAULT_NACK) partner.receive_faults.push_back(FAULT_CRC);
    deadline = $realtime + 20000.0;
    while (partner.send_faults.size() > 0) begin
      if ($realtime > deadline) fail($sformatf("the far end sent no %s word to corrupt", kind.name()));
      microseconds(0.1);
    end
    deadline = $realtime + 4000.0;
    if (kind == FAULT_MARKER) begin
      downs = partner.link_downs;
      microseconds(6.0);
      if (partner.link_downs != downs) fail("one lost marker took the link down");
      return;
    end
    if (partner.last_fault_in_slot) begin
      microseconds(6.0);
      return;
    end
    while (partner.nacks_seen == nacks) begin
      if ($realtime > deadline) fail($sformatf("no NACK from the block after a corrupted %s word", kind.name()));
      microseconds(0.1);
    end
    microseconds(4.0);
  endtask

  task automatic run_line_errors;
    power_up(1'b0);
    ahb.write(REG_REPLAY_TIMEOUT, 32'd256);
    traffic(1, 12, 1, 40, 20);
    microseconds(5.0);

    // far end to block
    corrupt_and_expect_nack(FAULT_HEADER);
    corrupt_and_expect_nack(FAULT_LENGTH);
    corrupt_and_expect_nack(FAULT_CRC);
    corrupt_and_expect_nack(FAULT_PAYLOAD);
    corrupt_and_expect_nack(FAULT_ACK);
    corrupt_and_expect_nack(FAULT_MARKER);

    // block to far end, a NACK and the timer
    partner.receive_faults.push_back(FAULT_HEADER);
    microseconds(6.0);
    partner.receive_faults.push_back(FAULT_CRC);
    microseconds(6.0);
    partner.receive_faults.push_back(FAULT_ACK);
    microseconds(6.0);
    partner.receive_faults.push_back(FAULT_MARKER);
    microseconds(6.0);
    corrupt_and_expect_nack(FAULT_NACK);
    wait_for_deliveries(2);
    partner.receive_faults.push_back(FAULT_NACK);
    partner.send_faults.push_back(FAULT_CRC);
    microseconds(12.0);
    drain(120.0, "after line errors");
    if (partner.send_faults.size() > 0 || partner.receive_faults.size() > 0)
      fail($sformatf("%0d line faults found no word to corrupt", partner.send_faults.size() + partner.receive_faults.size()));

    lookalike_frame();
    snapshot();
    check_counter(REG_RX_FRAMES, inbound_delivered, "RX_FRAMES");
    begin
      logic [31:0] value;
      ahb.read(REG_REPLAYS, value);
      if (value < 2) fail($sformatf("REPLAYS reads %0d after a NACK and a lost NACK", value));
      ahb.read(REG_RX_ERRORS, value);
      if (value < 2) fail($sformatf("RX_ERRORS reads %0d after header and CRC errors", value));
    end
  endtask

  task automatic hold_until_ready_stays_low(input int cycles);
    int low;
    low = 0;
    while (low < cycles) begin
      @(posedge pll_full);
      #(core_port_ns);
      low = pkt_ready ? 0 : low + 1;
    end
  endtask

  task automatic run_window;
    int frames;
    int words;
    power_up(1'b0);

    // frame table full with short frames, then the replay timer's period with nothing acknowledged
    ahb.write(REG_REPLAY_TIMEOUT, 32'd200);
    partner.ignore_frames = 1'b1;
    frames = packetizer.frames_accepted;
    traffic(1, 1, 1, 1, 0);
    partner.saturate = 1'b0;
    hold_until_ready_stays_low(3000);
    frames = packetizer.frames_accepted - frames;
    note($sformatf("frame table took %0d frames", frames));
    if (frames < WINDOW || frames > WINDOW + 4) fail($sformatf("the block took %0d one-word frames with no acknowledgement", frames));
    partner.go_back_intervals.delete();
    wait (partner.go_back_intervals.size() >= 3);
    foreach (partner.go_back_intervals[i]) begin
      note($sformatf("replay after %0d line words", partner.go_back_intervals[i]));
      if (partner.go_back_intervals[i] < 198 || partner.go_back_intervals[i] > 214)
        fail($sformatf("replays come %0d line words apart with REPLAY_TIMEOUT at 200", partner.go_back_intervals[i]));
    end
    ahb.write(REG_REPLAY_TIMEOUT, 32'd512);
    partner.ignore_frames = 1'b0;
    drain(80.0, "after a full frame table");

    // buffer full with long frames
    partner.ignore_frames = 1'b1;
    words = packetizer.words_accepted;
    traffic(MAX_FRAME_WORDS, MAX_FRAME_WORDS, 1, 1, 0);
    partner.saturate = 1'b0;
    hold_until_ready_stays_low(3000);
    words = packetizer.words_accepted - words;
    note($sformatf("buffer took %0d words", words));
    if (words < BUFFER_WORDS - MAX_FRAME_WORDS || words > BUFFER_WORDS + 8)
      fail($sformatf("the block took %0d words of long frames with no acknowledgement", words));
    partner.ignore_frames = 1'b0;
    drain(150.0, "after a full buffer");

    // an overlong frame is cut at 256 words
    packetizer.frames_left = 1;
    packetizer.min_length = 300;
    packetizer.max_length = 300;
    packetizer.enable = 1'b1;
    wait (packetizer.frames_left == 0);
    drain(40.0, "after an overlong frame");
    snapshot();
    check_counter(REG_TX_TRUNCATED, 1, "TX_TRUNCATED");
    check_counter(REG_TX_FRAMES, packetizer.frames_accepted, "TX_FRAMES");

    // frames of 61 words back to back move one word against the block in each frame, so the
    // control slot meets every position of a frame and every boundary distance is checked
    traffic(61, 61, 1, 1, 0);
    partner.saturate = 1'b0;
    microseconds(120.0);
    drain(100.0, "after frames of 61 words");

    // the far end takes every frame but its acknowledgements are lost until the link drops with
    // the window full, then its INIT acknowledges them all
    frames = packetizer.frames_accepted;
    partner.mute_acknowledgements(1'b1);
    traffic(1, 2, 1, 1, 0);
    partner.saturate = 1'b0;
    hold_until_ready_stays_low(3000);
    note($sformatf("window full after %0d frames with acknowledgements lost", packetizer.frames_accepted - frames));
    rx_reset_alone(RESET_NS);
    partner.mute_acknowledgements(1'b0);
    drain(100.0, "after a link drop with the window full");
  endtask

  // a reset alone while both directions run, then an access in the first cycle after it
  task automatic core_reset_alone(input real length_ns);
    logic [31:0] value;
    partner.expect_restart = 1'b1;
    inbound_flag_allowed++;
    note("rst_core_n alone");
    clocks.core_reset(length_ns);
    ahb.write(REG_REPLAY_TIMEOUT, 32'd300);
    ahb.expect_read(REG_REPLAY_TIMEOUT, 32'hFFFF, 32'd300);
    wait_link_up(80.0, "after rst_core_n");
    partner.expect_restart = 1'b0;
    start_decision_check();
  endtask

  task automatic rx_reset_alone(input real length_ns);
    inbound_flag_allowed++;
    partner.channel.check_enable = 1'b0;
    note("rst_rx_n alone");
    clocks.rx_reset(length_ns);
    ahb.write(REG_LMS_CFG, 32'h0000_0508);
    ahb.expect_read(REG_LMS_CFG, 32'h0F0F, 32'h0508);
    wait_link_up(80.0, "after rst_rx_n");
    start_decision_check();
  endtask

  task automatic bus_reset_alone;
    logic [31:0] value;
    note("hresetn alone");
    clocks.bus_reset(4);
    ahb.read_now(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h in the first cycle after hresetn", value));
    ahb.write(REG_CTRL, ctrl_value(1'b1, rate_expected));
  endtask

  task automatic run_reset_core;
    power_up(1'b0);
    traffic(1, 24, 1, 64, 10);
    microseconds(15.0);
    for (int step = 0; step < 4; step++) begin
      wait (partner.bit_in_word == 0);
      #(step * 7.142 * 0.75 + 0.9);
      core_reset_alone(RESET_NS);
      microseconds(3.0);
    end
    microseconds(15.0);
    fork
      core_reset_alone(3000.0);
      begin
        microseconds(1.0);
        snapshot();
        check_counter(REG_TX_FRAMES, 0, "TX_FRAMES during rst_core_n");
        check_counter(REG_RX_FRAMES, 0, "RX_FRAMES during rst_core_n");
      end
    join
    microseconds(10.0);
    drain(120.0, "after core resets");
  endtask

  // the reset is swept over the cycles that carry one line word through the receive path
  task automatic run_reset_rx;
    power_up(1'b0);
    traffic(1, 24, 1, 200, 10);
    microseconds(10.0);
    for (int step = 0; step < 8; step++) begin
      wait (partner.bit_in_word == 0);
      #(step * 7.142 / 2.0 + 1.3);
      rx_reset_alone(RESET_NS);
      microseconds(4.0);
    end
    drain(120.0, "after receive resets");
    check_dsp_snapshot("after receive resets");

    // a capture requested while the receive domain is in reset is answered at once, with zeros
    fork
      rx_reset_alone(3000.0);
      begin
        logic [31:0] value;
        microseconds(1.0);
        snapshot_within(12);
        for (int tap = 0; tap < 7; tap++) check_counter(REG_COEFF0 + 12'(4 * tap), 0, $sformatf("COEFF%0d during rst_rx_n", tap));
        check_counter(REG_WANDER, 0, "WANDER during rst_rx_n");
      end
    join
    microseconds(5.0);
    check_dsp_snapshot("after a long receive reset");
    drain(60.0, "after a long receive reset");
  endtask

  task automatic config_write_with_reset(input int delay_cycles, input bit link);
    fork
      ahb.write(REG_CTRL, ctrl_value(link, 1'b0));
      begin
        @(posedge hclk);
        repeat (delay_cycles) @(posedge hclk);
        #(real'($urandom % 20000) / 1000.0);
        partner.expect_restart = 1'b1;
        inbound_flag_allowed++;
        clocks.core_reset(RESET_NS);
      end
    join
  endtask

  task automatic run_reset_min;
    logic [31:0] status;
    int choice;
    power_up(1'b0);
    traffic(1, 16, 1, 80, 10);
    microseconds(8.0);
    for (int round = 0; round < 5; round++) begin
      choice = $urandom % 4;
      #(real'($urandom % 7000) / 1000.0);
      note($sformatf("minimum-length reset, choice %0d", choice));
      case (choice)
        0: core_reset_alone(RESET_NS);
        1: rx_reset_alone(RESET_NS);
        2: bus_reset_alone();
        default: begin
          partner.expect_restart = 1'b1;
          inbound_flag_allowed++;
          partner.channel.check_enable = 1'b0;
          clocks.all_resets(RESET_NS);
          ahb.read_now(REG_ID, status);
          if (status !== ID_VALUE) fail("ID lost in the first cycle after all resets");
          ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b0));
          wait_link_up(80.0, "after all resets");
          start_decision_check();
        end
      endcase
      microseconds(5.0);
    end
    drain(120.0, "after minimum-length resets");

    // core reset in each cycle of a configuration transfer
    for (int delay = 0; delay <= 8; delay++) begin
      config_write_with_reset(delay, 1'b0);
      microseconds(12.0);
      read_status(status);
      if (status[STATUS_LINK_UP]) fail($sformatf("link up after link_enable was cleared across a core reset (%0d cycles in)", delay));
      config_write_with_reset(delay, 1'b1);
      wait_link_up(80.0, "after link_enable was set across a core reset");
      partner.expect_restart = 1'b0;
    end
    traffic(1, 16, 1, 80, 10);
    microseconds(5.0);

    // hresetn in each cycle of a configuration transfer: either bank may stay, the link runs on
    for (int delay = 0; delay <= 8; delay++) begin
      int downs;
      downs = partner.link_downs;
      fork
        ahb.write(REG_REPLAY_TIMEOUT, 32'd400 + 32'(delay));
        begin
          @(posedge hclk);
          repeat (delay) @(posedge hclk);
          #(real'($urandom % 20000) / 1000.0);
          clocks.bus_reset(4);
        end
      join
      ahb.read_now(REG_ID, status);
      if (status !== ID_VALUE) fail("ID lost in the first cycle after hresetn");
      ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b0));
      microseconds(2.0);
      if (partner.link_downs != downs) fail($sformatf("link dropped after hresetn %0d cycles into a transfer", delay));
    end
    drain(100.0, "after resets in configuration transfers");
  endtask

  task automatic run_restart;
    int downs;
    power_up(1'b0);
    traffic(1, 8, 1, 16, 10);
    microseconds(10.0);

    // the block restarts and fills its table while the far end stays away
    partner.enable_link(1'b0);
    partner.expect_restart = 1'b1;
    inbound_flag_allowed++;
    clocks.core_reset(RESET_NS);
    packetizer.frames_left = WINDOW;
    packetizer.min_length = 1;
    packetizer.max_length = 3;
    packetizer.gap_percent = 0;
    wait (packetizer.frames_left == 0);
    microseconds(3.0);
    partner.enable_link(1'b1);
    wait_link_up(80.0, "after the block restarted");
    partner.expect_restart = 1'b0;
    drain(80.0, "after the block restarted");

    // the far end restarts with new frames while the block still expects old numbers
    traffic(1, 8, 1, 16, 10);
    microseconds(10.0);
    partner.saturate = 1'b0;
    inbound_flag_allowed++;
    partner.restart();
    partner.queue_frames(WINDOW, 2);
    wait_link_up(80.0, "after the far end restarted");
    drain(80.0, "after the far end restarted");
  endtask

  // accumulators with 1.0 at 2^20; taps at or beyond FFE_TAPS (4 to 7) read 0
  task automatic check_coefficients;
    logic [31:0] value;
    int taps;
    taps = 0;
    for (int tap = 0; tap < 7; tap++) begin
      ahb.read(REG_COEFF0 + 12'(4 * tap), value);
      if (value != 0 && taps != tap) fail($sformatf("COEFF%0d is not 0 although a lower tap reads 0", tap));
      if (value != 0) taps = tap + 1;
      if ($signed(value) >= 32'sh0020_0000 || $signed(value) < -32'sh0020_0000)
        fail($sformatf("COEFF%0d reads %08h, outside a 22-bit accumulator", tap, value));
      if (tap == 1 && ($signed(value) < 32'sh000C_0000 || $signed(value) > 32'sh0014_0000))
        fail($sformatf("cursor coefficient reads %08h, far from 1.0", value));
    end
    if (taps < 4) fail($sformatf("only %0d coefficients read other than 0", taps));
  endtask

  task automatic run_registers;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] held[13];
    partner.expect_restart = 1'b1;
    clocks.all_resets(RESET_NS);
    outputs_valid = 1'b1;

    // reset values
    ahb.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    ahb.expect_read(REG_CTRL, 32'hFFFF_FFFF, CTRL_DEFAULT);
    microseconds(0.2);
    ahb.expect_read(REG_STATUS, (32'h1 << STATUS_LINK_UP) | (32'h1 << STATUS_RATE_HALF) | (32'h1 << STATUS_TX_EMPTY),
                    32'h1 << STATUS_TX_EMPTY);
    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0);
    ahb.expect_read(REG_LMS_CFG, 32'h0F0F, 32'h0508);
    ahb.expect_read(REG_SLICER_CFG, 32'h03FF_03FF, {6'd0, 10'd88, 6'd0, 10'd176});
    ahb.expect_read(REG_REPLAY_TIMEOUT, 32'hFFFF, REPLAY_TIMEOUT_DEFAULT);
    ahb.expect_read(REG_SNAPSHOT, 32'hFFFF_FFFF, 32'h0);
    if (irq !== 1'b0) fail("irq is set after reset");

    // read-write registers, unlisted bits read 0
    ahb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF);
    ahb.write(REG_IRQ_ENABLE, 32'h5);
    ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h5);
    ahb.write(REG_LMS_CFG, 32'hFFFF_FFFF);
    ahb.expect_read(REG_LMS_CFG, 32'hFFFF_FFFF, 32'h0F0F);
    ahb.write(REG_LMS_CFG, 32'h0000_0407);
    ahb.expect_read(REG_LMS_CFG, 32'hFFFF_FFFF, 32'h0407);
    ahb.write(REG_SLICER_CFG, 32'hFFFF_FFFF);
    ahb.expect_read(REG_SLICER_CFG, 32'hFFFF_FFFF, 32'h03FF_03FF);
    ahb.write(REG_SLICER_CFG, {6'd0, 10'd90, 6'd0, 10'd170});
    ahb.expect_read(REG_SLICER_CFG, 32'hFFFF_FFFF, {6'd0, 10'd90, 6'd0, 10'd170});
    ahb.write(REG_REPLAY_TIMEOUT, 32'hFFFF_1234);
    ahb.expect_read(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF, 32'h1234);
    ahb.write(REG_CTRL, 32'hFFFF_FFF0);
    ahb.expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
    ahb.write(REG_CTRL, CTRL_DEFAULT);
    ahb.write(REG_IRQ_ENABLE, 32'hF);
    ahb.write_then_read(REG_REPLAY_TIMEOUT, 32'd640, value);
    if (value[15:0] !== 16'd640) fail($sformatf("a read right behind a write returns %08h", value));
    ahb.unselected_write(REG_REPLAY_TIMEOUT, 32'd99);
    ahb.expect_read(REG_REPLAY_TIMEOUT, 32'hFFFF, 32'd640);
    ahb.write(REG_LMS_CFG, 32'h0000_0508);
    ahb.write(REG_SLICER_CFG, {6'd0, 10'd88, 6'd0, 10'd176});

    // read-only and unmapped addresses
    ahb.write(REG_ID, 32'h0);
    ahb.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    foreach (unmapped[i]) begin
      ahb.write(unmapped[i], 32'hFFFF_FFFF);
      ahb.expect_read(unmapped[i], 32'hFFFF_FFFF, 32'h0);
    end

    // link and interrupts
    ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b0));
    ahb.expect_read(REG_CTRL, 32'hF, ctrl_value(1'b1, 1'b0));
    wait_link_up(60.0, "after power-up");
    partner.expect_restart = 1'b0;
    start_decision_check();
    ahb.expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_LINK_ROSE, 32'h1 << IRQ_LINK_ROSE);
    if (irq !== 1'b1) fail("irq is low with link_up rose pending and enabled");
    ahb.write(REG_IRQ_ENABLE, 32'h0);
    #100;
    if (irq !== 1'b0) fail("irq is high with every source disabled");
    ahb.write(REG_IRQ_STATUS, 32'hF);
    ahb.expect_read(REG_IRQ_STATUS, 32'hF, 32'h0);
    ahb.write(REG_IRQ_ENABLE, 32'h1 << IRQ_CRC_ERROR);

    traffic(1, 20, 1, 20, 10);
    microseconds(10.0);
    partner.send_faults.push_back(FAULT_CRC);
    partner.receive_faults.push_back(FAULT_CRC);
    microseconds(10.0);
    ahb.expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_CRC_ERROR, 32'h1 << IRQ_CRC_ERROR);
    #100;
    if (irq !== 1'b1) fail("irq is low with a CRC error pending and enabled");
    drain(60.0, "register run");

    // counters and snapshot
    snapshot();
    check_counter(REG_TX_FRAMES, packetizer.frames_accepted, "TX_FRAMES");
    check_counter(REG_RX_FRAMES, inbound_delivered, "RX_FRAMES");
    ahb.read(REG_RX_ERRORS, value);
    if (value < 1) fail("RX_ERRORS stays 0 after a CRC error");
    ahb.read(REG_REPLAYS, value);
    if (value < 1) fail("REPLAYS stays 0 after a NACK");
    ahb.read(REG_WANDER, value);
    if ($signed(value) > 264 * 16384 || $signed(value) < -264 * 16384) fail($sformatf("WANDER reads %08h", value));
    check_coefficients();
    read_status(status);
    if (!status[STATUS_TX_EMPTY] || status[STATUS_HUNTING]) fail($sformatf("STATUS %08h with no frame outstanding", status));
    ahb.write(REG_TX_FRAMES, 32'h0);
    check_counter(REG_TX_FRAMES, packetizer.frames_accepted, "TX_FRAMES after a write");

    // adaptation off from a receive reset, then error signs against the samples; the taps may move
    // for the few cycles before the reload brings lms_enable back to 0, but not by a multiplier LSB
    ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b0) & ~(32'h1 << CTRL_LMS_ENABLE));
    rx_reset_alone(RESET_NS);
    snapshot();
    for (int tap = 0; tap < 7; tap++) begin
      ahb.read(REG_COEFF0 + 12'(4 * tap), held[tap]);
      if ($signed(held[tap]) - ((tap == 1) ? 32'sh0010_0000 : 0) >= 16384
          || $signed(held[tap]) - ((tap == 1) ? 32'sh0010_0000 : 0) <= -16384)
        fail($sformatf("COEFF%0d reads %08h after a receive reset with LMS off", tap, held[tap]));
    end
    microseconds(2.0);
    snapshot();
    for (int tap = 0; tap < 7; tap++) check_counter(REG_COEFF0 + 12'(4 * tap), held[tap], $sformatf("COEFF%0d with LMS off", tap));
    microseconds(1.0);
    partner.channel.sign_check = 1'b1;
    microseconds(4.0);
    partner.channel.sign_check = 1'b0;
    note($sformatf("%0d of %0d error signs disagree with the samples", partner.channel.signs_wrong,
                   partner.channel.signs_checked));
    if (partner.channel.signs_checked < 100 || partner.channel.signs_wrong > partner.channel.signs_checked / 100)
      fail("fe_errors do not follow the samples with the coefficients at their start values");

    // wander estimate held
    ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b0) & ~(32'h1 << CTRL_WANDER_ENABLE));
    microseconds(0.5);
    snapshot();
    ahb.read(REG_WANDER, status);
    microseconds(2.0);
    snapshot();
    check_counter(REG_WANDER, status, "WANDER with wander_enable at 0");

    // the wander loop held from a receive reset, so the slicer keeps its start offsets
    rx_reset_alone(RESET_NS);
    traffic(1, 8, 1, 40, 10);
    microseconds(6.0);
    check_dsp_snapshot("with the wander loop held");
    drain(60.0, "with the wander loop held");
    ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b0));

    // link down by software
    ahb.write(REG_IRQ_ENABLE, 32'hF);
    ahb.write(REG_CTRL, ctrl_value(1'b0, 1'b0));
    wait_link_down(20.0);
    ahb.expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_LINK_FELL, 32'h1 << IRQ_LINK_FELL);
    ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b0));
    wait_link_up(60.0, "after link_enable was set again");

    // a reset of one domain leaves the captured values in place, so the second round starts from one
    // capture after a core reset
    for (int round = 0; round < 2; round++) begin
      traffic(1, 8, 1, 8, 10);
      microseconds(5.0);
      drain(60.0, "before the snapshot kept over resets");
      snapshot();
      read_snapshot_registers(held);
      if (held[0] == 0 || held[7] == 0) fail("nothing captured ahead of the resets");
      rx_reset_alone(RESET_NS);
      compare_snapshot_registers(held, "after rst_rx_n alone");
      core_reset_alone(RESET_NS);
      compare_snapshot_registers(held, "after rst_core_n alone");
    end
  endtask

  localparam logic [11:0] SNAPSHOT_REGISTERS[13] = '{REG_TX_FRAMES, REG_RX_FRAMES, REG_RX_ERRORS, REG_REPLAYS,
                                                     REG_TX_TRUNCATED, REG_WANDER, REG_COEFF0, REG_COEFF0 + 12'h4,
                                                     REG_COEFF0 + 12'h8, REG_COEFF0 + 12'hC, REG_COEFF0 + 12'h10,
                                                     REG_COEFF0 + 12'h14, REG_COEFF0 + 12'h18};

  task automatic read_snapshot_registers(output logic [31:0] values[13]);
    foreach (SNAPSHOT_REGISTERS[i]) ahb.read(SNAPSHOT_REGISTERS[i], values[i]);
  endtask

  task automatic compare_snapshot_registers(input logic [31:0] held[13], input string why);
    logic [31:0] value;
    foreach (SNAPSHOT_REGISTERS[i]) begin
      ahb.read(SNAPSHOT_REGISTERS[i], value);
      if (value !== held[i])
        fail($sformatf("snapshot register 0x%03h reads %08h %s, captured as %08h", SNAPSHOT_REGISTERS[i], value, why, held[i]));
    end
  endtask

  // cases from tests/cases, each named after its file

  task automatic case_link_init_exchange;
    logic [31:0] value;
    int nacks;
    note("case link_init_exchange");
    ahb.write(REG_IRQ_ENABLE, 32'h0);
    ahb.expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_LINK_FELL, 32'h0);
    snapshot();
    check_counter(REG_REPLAYS, 0, "REPLAYS after a clean link start");
    nacks = partner.nacks_seen;
    traffic(1, 4, 1, 4, 0);
    microseconds(6.0);
    drain(40.0, "after the link start");
    if (partner.link_downs != 0) fail("the link went down after a clean start");
    if (partner.nacks_seen != nacks) fail("the block sent a NACK on a clean link");
    ahb.expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_LINK_FELL, 32'h0);
    snapshot();
    check_counter(REG_REPLAYS, 0, "REPLAYS after traffic on a clean link");

    // again with the far end's first three INIT words lost
    partner.expect_restart = 1'b1;
    partner.channel.check_enable = 1'b0;
    partner.restart();
    repeat (3) partner.send_faults.push_back(FAULT_INIT);
    clocks.all_resets(RESET_NS);
    ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b0));
    wait_link_up(60.0, "with the first INIT words lost");
    partner.expect_restart = 1'b0;
    start_decision_check();
    traffic(1, 4, 1, 4, 0);
    microseconds(6.0);
    drain(40.0, "after the second link start");
    ahb.expect_read(REG_IRQ_STATUS, 32'h3 << IRQ_LINK_ROSE, 32'h1 << IRQ_LINK_ROSE);
    snapshot();
    check_counter(REG_REPLAYS, 0, "REPLAYS after a link start with lost INIT words");
  endtask

  task automatic case_link_restart_ignores_acks;
    logic [31:0] status;
    note("case link_restart_ignores_acks");
    packetizer.frames_left = 7;
    packetizer.min_length = 1;
    packetizer.max_length = 1;
    packetizer.enable = 1'b1;
    drain(40.0, "before the core reset");
    partner.restart_answer_delay = 10;
    partner.expect_restart = 1'b1;
    clocks.core_reset(RESET_NS);
    packetizer.frames_left = 4;
    packetizer.enable = 1'b1;
    wait (packetizer.frames_left == 0);
    microseconds(0.2);
    while (partner.restart_answer_delay > 0) begin
      read_status(status);
      if (status[STATUS_TX_EMPTY]) fail("frames released before the far end answered RESTART");
      microseconds(0.5);
    end
    wait_link_up(60.0, "after the delayed RESTART answer");
    partner.expect_restart = 1'b0;
    drain(40.0, "after the delayed RESTART answer");
    if (partner.expected_seq != 8'd4) fail($sformatf("the 4 new frames did not arrive as 0 to 3 (far end expects %0d)", partner.expected_seq));
  endtask

  task automatic case_link_restart_one_end;
    int acks;
    note("case link_restart_one_end");
    traffic(1, 1, 4, 12, 0);
    packetizer.frames_left = 3;
    packetizer.min_length = 4;
    packetizer.max_length = 4;
    wait (packetizer.frames_left == 0);
    wait (outbound.size() == 0);
    partner.ack_slots = 3;
    acks = partner.acks_sent;
    wait (partner.acks_sent > acks);
    partner.expect_restart = 1'b1;
    inbound_flag_allowed++;
    clocks.core_reset(RESET_NS);
    packetizer.frames_left = 2;
    packetizer.min_length = 3;
    packetizer.max_length = 3;
    packetizer.enable = 1'b1;
    wait_link_up(60.0, "after the core reset with ACKs on the line");
    partner.expect_restart = 1'b0;
    microseconds(4.0);
    drain(60.0, "after the core reset with ACKs on the line");
    if (partner.expected_seq != 8'd2) fail($sformatf("the 2 new frames did not arrive as 0 and 1 (far end expects %0d)", partner.expected_seq));
  endtask

  task automatic case_link_restart_stale_answer;
    logic [31:0] status;
    note("case link_restart_stale_answer");
    partner.expect_restart = 1'b1;
    clocks.core_reset(RESET_NS);
    wait_link_up(60.0, "after the first core reset");
    packetizer.frames_left = 1;
    packetizer.min_length = 1;
    packetizer.max_length = 1;
    packetizer.enable = 1'b1;
    drain(40.0, "after the first core reset");

    // the far end's late answer and ACK arrive after a second reset, ahead of its real answer
    partner.restart_answer_delay = 8;
    clocks.core_reset(RESET_NS);
    partner.slot_words.push_back(control_word(TYPE_INIT, 8'd0, INIT_RESTART_SEEN | INIT_SEEN));
    partner.slot_words.push_back(control_word(TYPE_ACK, 8'd1, 8'd0));
    packetizer.frames_left = 2;
    packetizer.enable = 1'b1;
    wait (packetizer.frames_left == 0);
    microseconds(0.2);
    while (partner.restart_answer_delay > 0) begin
      read_status(status);
      if (status[STATUS_LINK_UP]) fail("the block came up on a RESTART_SEEN sent before its reset");
      if (status[STATUS_TX_EMPTY]) fail("an ACK sent before the reset freed new frames");
      microseconds(0.5);
    end
    wait_link_up(60.0, "after the stale RESTART_SEEN");
    partner.expect_restart = 1'b0;
    drain(40.0, "after the stale RESTART_SEEN");
    if (partner.expected_seq != 8'd2) fail($sformatf("the 2 new frames did not arrive as 0 and 1 (far end expects %0d)", partner.expected_seq));
  endtask

  task automatic case_link_drop_lost_ack;
    int delivered;
    note("case link_drop_lost_ack");
    delivered = outbound_delivered;
    partner.mute_acknowledgements(1'b1);
    traffic(1, 1, 1, 1, 0);
    partner.saturate = 1'b0;
    wait (outbound_delivered >= delivered + 5);
    partner.ignore_frames = 1'b1;
    hold_until_ready_stays_low(2000);
    partner.channel.check_enable = 1'b0;
    inbound_flag_allowed++;
    repeat (5) partner.send_faults.push_back(FAULT_MARKER);
    wait (partner.send_faults.size() == 0);
    partner.ignore_frames = 1'b0;
    partner.mute_acknowledgements(1'b0);
    wait_link_down(20.0);
    wait_link_up(60.0, "after the far end dropped its markers");
    start_decision_check();
    drain(80.0, "after a link drop with an ACK lost");
    if (outbound_repeats != 0) fail("frames delivered again after the link drop");
  endtask

  task automatic case_link_hunt_payload_ack;
    int nacks;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    note("case link_hunt_payload_ack");
    snapshot();
    ahb.read(REG_RX_ERRORS, errors_before);
    nacks = partner.nacks_seen;
    lookalike_frame();
    snapshot();
    ahb.read(REG_RX_ERRORS, errors_after);
    if (errors_after != errors_before + 1) fail($sformatf("RX_ERRORS moved by %0d for one broken header", errors_after - errors_before));
    if (partner.nacks_seen != nacks + 1) fail($sformatf("%0d NACKs for one broken header", partner.nacks_seen - nacks));
  endtask

  task automatic case_tx_ack_mid_replay;
    note("case tx_ack_mid_replay");
    ahb.write(REG_REPLAY_TIMEOUT, 32'd300);
    partner.mute_acknowledgements(1'b1);
    packetizer.frames_left = 7;
    packetizer.min_length = MAX_FRAME_WORDS;
    packetizer.max_length = MAX_FRAME_WORDS;
    packetizer.enable = 1'b1;
    wait (packetizer.frames_left == 0);
    packetizer.frames_left = 1;
    packetizer.min_length = MAX_FRAME_WORDS - 2;
    packetizer.max_length = MAX_FRAME_WORDS - 2;
    wait (packetizer.frames_left == 0);
    packetizer.frames_left = -1;
    packetizer.min_length = 8;
    packetizer.max_length = 8;
    wait (partner.duplicates_started > 0);
    partner.mute_acknowledgements(1'b0);
    microseconds(10.0);
    drain(100.0, "after an ACK in mid-replay");
    ahb.write(REG_REPLAY_TIMEOUT, 32'd512);
  endtask

  task automatic case_tx_read_write_one_bank;
    note("case tx_read_write_one_bank");
    traffic(64, 64, 1, 1, 0);
    partner.saturate = 1'b0;
    repeat (4) begin
      microseconds(3.0);
      partner.receive_faults.push_back(FAULT_CRC);
      microseconds(3.0);
    end
    drain(80.0, "after replays against intake");
  endtask

  task automatic case_tx_ready_in_flight;
    note("case tx_ready_in_flight");
    ahb.write(REG_REPLAY_TIMEOUT, 32'd128);
    partner.ignore_frames = 1'b1;
    traffic(64, 64, 1, 1, 0);
    partner.saturate = 1'b0;
    hold_until_ready_stays_low(2000);
    partner.ignore_frames = 1'b0;
    drain(120.0, "after a full buffer of 64-word frames with replays");
    ahb.write(REG_REPLAY_TIMEOUT, 32'd512);
  endtask

  task automatic run_cases;
    partner.extra_init_after_up = 1;
    power_up(1'b0);
    case_link_init_exchange();
    case_link_restart_ignores_acks();
    case_link_restart_one_end();
    case_link_restart_stale_answer();
    case_link_drop_lost_ack();
    case_link_hunt_payload_ack();
    case_tx_ack_mid_replay();
    case_tx_read_write_one_bank();
    case_tx_ready_in_flight();
  endtask

  // run selection

  initial begin
    real limit_us;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    limit_us = (test_name == "cases") ? 1500.0 : 600.0;
    note($sformatf("run %s, seed %0d", test_name, seed));
    fork
      begin
        microseconds(limit_us);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "half": run_half();
      "rate_switch": run_rate_switch();
      "line_errors": run_line_errors();
      "window": run_window();
      "reset_core": run_reset_core();
      "reset_rx": run_reset_rx();
      "reset_min": run_reset_min();
      "restart": run_restart();
      "registers": run_registers();
      "cases": run_cases();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    pass();
  end

endmodule
