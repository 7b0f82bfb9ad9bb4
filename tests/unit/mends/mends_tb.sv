`timescale 1ns/1ps

// The far-end model reaches its neighbours through the name ocotillo_tb, so the bench runs as an instance of
// that name.
module mends_tb;
  mends_bench ocotillo_tb ();
endmodule

module mends_bench;

  import tb_protocol::*;

  logic pll_full;
  logic pll_half;
  logic cdr_full;
  logic cdr_half;
  logic hclk;
  logic rst_core_n;
  logic rst_rx_n;
  logic hresetn;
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
  wire [47:0] far_samples;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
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
    .fe_samples(far_samples),
    .fe_decisions(fe_decisions),
    .fe_errors(fe_errors)
  );

  // far end in core reset: its fe_tx_bits are 0, so the line carries the channel's response to a constant
  // level, which the AC coupling takes to 0, and the noise
  tb_channel quiet_line ();
  bit far_in_reset = 0;
  logic [47:0] quiet_samples = '0;

  assign fe_samples = far_in_reset ? quiet_samples : far_samples;

  // The quiet-line run holds the channel's slow drift at 0, so that a quiet line carries noise around 0 alone.
  // With the drift, its samples sit to one side of 0 most of the time, and the update of earlier releases takes
  // more than 8 us to bring the cursor under the threshold.
  bit drift_held = 0;

  always @(posedge cdr_full) begin
    logic [47:0] samples;
    if (drift_held) begin
      partner.channel.drift_phase = 0.0;
      quiet_line.drift_phase = 0.0;
    end
    #(rx_port_ns);
    if (far_in_reset) begin
      quiet_line.send(8'h00, samples);
      quiet_samples = samples;
    end
  end

  localparam logic [31:0] CTRL_RUNNING = 32'h0000_000D;
  localparam real RESET_NS = 80.0;
  localparam real CORE_NS = 6.4;
  localparam real WORD_NS = 4.0 * CORE_NS;
  localparam logic [11:0] REG_COEFF1 = REG_COEFF0 + 12'h4;
  localparam logic [31:0] COEFF_ONE = 32'h0010_0000;

  // helpers

  task automatic microseconds(input real count);
    #(count * 1000.0);
  endtask

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'($urandom % 100001) / 100000.0;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic wait_link_up(input real limit_us, input string why);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      ahb.read(REG_STATUS, status);
      if (status[STATUS_LINK_UP] && partner.link_up) return;
      if ($realtime > deadline)
        fail($sformatf("link not up within %0.1f us %s (STATUS %08h, far end lock %0d up %0d)", limit_us, why,
                       status, partner.lock, partner.link_up));
      microseconds(0.5);
    end
  endtask

  // both ends start as after a core reset, so the link start carries RESTART
  task automatic power_up;
    partner.expect_restart = 1'b1;
    clocks.all_resets(RESET_NS);
    outputs_valid = 1'b1;
    ahb.write(REG_CTRL, CTRL_RUNNING);
    wait_link_up(60.0, "after power-up");
    partner.expect_restart = 1'b0;
  endtask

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
        fail($sformatf("%s: frames not delivered within %0.1f us (%0d outbound waiting, %0d of %0d inbound delivered)",
                       why, limit_us, outbound.size(), inbound_next, inbound.size()));
      microseconds(0.5);
    end
  endtask

  task automatic snapshot;
    logic [31:0] value;
    ahb.write(REG_SNAPSHOT, 32'h1);
    repeat (200) begin
      ahb.read(REG_SNAPSHOT, value);
      if (!value[0]) return;
    end
    fail("SNAPSHOT still busy after 200 reads");
  endtask

  task automatic snapshot_read(input logic [11:0] address, output logic [31:0] value);
    snapshot();
    ahb.read(address, value);
  endtask

  function automatic string coefficient_text(input logic [31:0] value);
    return $sformatf("%08h (%0.4f)", value, real'($signed(value)) / 1048576.0);
  endfunction

  // hresetn is released at the bus port point after an hclk rise, as the system releases it
  task automatic release_bus_reset;
    @(posedge hclk);
    #(bus_port_ns);
    clocks.hresetn = 1'b1;
  endtask

  task automatic finish_run(input bit good, input string text);
    if (finished) return;
    finished = 1;
    $display("BENCH %s %s", good ? "PASS" : "FAIL", text);
    $finish;
  endtask

  // quiet line (E9)

  localparam real QUIET_US = 8.0;
  // Bounds from the far end's release, in line words of 25.6 ns. Its transmit line starts with a marker and
  // the aligner locks at the second, 64 words later, or at the third if the first is missed: 128 words. The
  // block then takes the far end's RESTART in the control slot that follows the marker. Its answer waits for
  // the end of any frame that its own line carries, up to 258 words, while the far end's lock (128 words) and
  // restart guard (128 words) run out. The far end's INIT with SEEN, the block's first IDLE or header and the
  // far end's link up then follow within one block. Link up at both ends therefore comes within
  // 64 + 258 + 64 = 386 words. Each bound adds 0.5 us for the STATUS synchronizer and the polling.
  localparam real LOCK_BOUND_US = 128.0 * WORD_NS / 1000.0 + 0.5;
  localparam real LINK_BOUND_US = 386.0 * WORD_NS / 1000.0 + 0.5;

  task automatic far_reset_begin;
    for (int k = 0; k < 6; k++) quiet_line.symbols[k] = partner.channel.symbols[k];
    quiet_line.coupling_state = partner.channel.coupling_state;
    quiet_line.noise_sigma = partner.channel.noise_sigma;
    partner.saturate = 1'b0;
    partner.enable_link(1'b0);
    far_in_reset = 1'b1;
  endtask

  // after the release the far end's transmit line starts from its reset state with a marker, and its receiver
  // searches for word lock
  task automatic far_reset_end;
    @(posedge cdr_full);
    #(rx_port_ns + 0.1);
    for (int k = 0; k < 6; k++) partner.channel.symbols[k] = quiet_line.symbols[k];
    partner.channel.coupling_state = quiet_line.coupling_state;
    partner.block_position = 0;
    partner.bit_in_word = 0;
    partner.scramble_state = '0;
    partner.precode_state = '0;
    partner.restart();
    partner.lose_lock();
    partner.enable_link(1'b1);
    far_in_reset = 1'b0;
  endtask

  task automatic read_coefficients(output logic [31:0] values[7]);
    snapshot();
    for (int tap = 0; tap < 7; tap++) ahb.read(REG_COEFF0 + 12'(4 * tap), values[tap]);
  endtask

  function automatic string taps_text(input logic [31:0] values[7]);
    string text;
    text = "";
    for (int tap = 0; tap < 6; tap++)
      text = {text, $sformatf("%s%0.3f", tap ? " " : "", real'($signed(values[tap])) / 1048576.0)};
    return text;
  endfunction

  task automatic run_quiet_line;
    logic [31:0] earlier[7];
    logic [31:0] quiet[7];
    logic [31:0] later[7];
    logic [31:0] status;
    logic [31:0] ctrl;
    realtime quiet_from;
    realtime released;
    realtime locked_at;
    realtime up_at;
    real lock_us;
    real up_us;
    int delivered;
    string figures;

    drift_held = 1'b1;
    power_up();
    traffic(1, 24, 1, 64, 10);
    microseconds(20.0);
    ahb.read(REG_CTRL, ctrl);
    read_coefficients(earlier);
    note($sformatf("taps before the quiet line: %s", taps_text(earlier)));

    // The far end is held in core reset between its frames. The block takes a frame cut by the quiet line as
    // words of 0 up to its length and flags it, which the stream monitor does not expect.
    inbound_flag_allowed += 2;
    partner.saturate = 1'b0;
    wait (partner.outstanding.size() == 0 && partner.app_queue.size() == 0 && !partner.in_frame
          && inbound_next == inbound.size());
    far_reset_begin();
    quiet_from = $realtime;
    microseconds(QUIET_US - 1.0);
    read_coefficients(quiet);
    note($sformatf("taps at the end of the quiet line: %s", taps_text(quiet)));
    wait_until(quiet_from + QUIET_US * 1000.0);
    far_reset_end();
    released = $realtime;
    note("far end released");

    // word lock and link up, by themselves
    locked_at = -1.0;
    up_at = -1.0;
    while ($realtime < released + LINK_BOUND_US * 1000.0 && (locked_at < 0.0 || up_at < 0.0)) begin
      ahb.read(REG_STATUS, status);
      if (locked_at < 0.0 && status[STATUS_WORD_LOCK]) locked_at = $realtime;
      if (up_at < 0.0 && status[STATUS_LINK_UP] && partner.link_up) up_at = $realtime;
    end
    lock_us = (locked_at < 0.0) ? -1.0 : (locked_at - released) / 1000.0;
    up_us = (up_at < 0.0) ? -1.0 : (up_at - released) / 1000.0;
    read_coefficients(later);
    note($sformatf("taps after the release: %s", taps_text(later)));
    figures = $sformatf("CTRL %08h, COEFF1 before %s, at the end of %0.1f us of quiet line %s, after %s", ctrl,
                        coefficient_text(earlier[1]), QUIET_US, coefficient_text(quiet[1]),
                        coefficient_text(later[1]));
    if (locked_at < 0.0 || locked_at - released > LOCK_BOUND_US * 1000.0 || up_at < 0.0) begin
      finish_run(1'b0, $sformatf("mends quiet_line: word lock after %0.2f us (bound %0.2f), link up after %0.2f us (bound %0.1f), -1 for never; STATUS %08h; %s",
                                 lock_us, LOCK_BOUND_US, up_us, LINK_BOUND_US, status, figures));
      return;
    end

    // frames of both ends flow again, each delivered once
    delivered = inbound_delivered;
    traffic(1, 24, 1, 64, 10);
    microseconds(10.0);
    drain(100.0, "after the quiet line");
    if (inbound_repeats != 0) fail($sformatf("%0d far-end frames streamed twice", inbound_repeats));
    if (inbound_delivered - delivered < 8)
      fail($sformatf("only %0d far-end frames streamed after the release", inbound_delivered - delivered));
    finish_run(1'b1, $sformatf("mends quiet_line: word lock %0.2f us (bound %0.2f) and link up %0.2f us (bound %0.1f) after the release, %0d far-end frames streamed after it, none twice; %s",
                               lock_us, LOCK_BOUND_US, up_us, LINK_BOUND_US, inbound_delivered - delivered, figures));
  endtask

  // events taken while hresetn is asserted (E10)

  localparam int MARGIN_CORE_CYCLES = 15;

  int failures = 0;
  string outcome_text = "";
  real margin_least = 1.0e9;
  real margin_most = 0.0;

  task automatic clear_irq;
    logic [31:0] value;
    ahb.write(REG_IRQ_STATUS, 32'h3F);
    ahb.read(REG_IRQ_STATUS, value);
    if (value[5:0] !== 6'h0) fail($sformatf("IRQ_STATUS reads %08h after a write of 1 to every bit", value));
  endtask

  // the event first taken with hresetn high sets its bit, which is the check that the bench makes the event
  task automatic wait_bit(input int position, input string what);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + 4000.0;
    forever begin
      ahb.read(REG_IRQ_STATUS, value);
      if (value[position]) return;
      if ($realtime > deadline) fail($sformatf("IRQ_STATUS bit %0d not set by %s with hresetn high", position, what));
    end
  endtask

  task automatic cut_frame;
    packetizer.min_length = pick(MAX_FRAME_WORDS + 1, 300);
    packetizer.max_length = packetizer.min_length;
    packetizer.gap_percent = 0;
    packetizer.frames_left = 1;
    packetizer.enable = 1'b1;
  endtask

  task automatic wait_frames_taken;
    wait (packetizer.frames_left == 0 && !packetizer.in_frame);
    packetizer.enable = 1'b0;
  endtask

  // one frame from the far end whose CRC-32 word the line corrupts, sent when every earlier frame has been
  // streamed, so that the block streams it and flags its last word
  task automatic crc_error_frame;
    wait_far_end_idle();
    partner.send_faults.push_back(FAULT_CRC);
    partner.queue_frames(1, pick(1, 16));
  endtask

  task automatic wait_far_end_idle;
    realtime deadline;
    deadline = $realtime + 20000.0;
    while (partner.outstanding.size() > 0 || partner.app_queue.size() > 0 || inbound_next < inbound.size()) begin
      if ($realtime > deadline) fail("far-end frames not streamed within 20 us");
      microseconds(0.1);
    end
  endtask

  task automatic bus_reset_round(input int round, input bit truncation);
    logic [31:0] count;
    logic [31:0] value;
    logic [31:0] after;
    realtime taken;
    realtime released;
    int flagged;
    int cuts;
    int position;
    string name;
    string parity;

    position = truncation ? IRQ_TRUNCATED : IRQ_CRC_ERROR;
    name = truncation ? "truncation" : "CRC-32 error";

    // the count of earlier events is made odd in even rounds and even in odd rounds
    snapshot_read(truncation ? REG_TX_TRUNCATED : REG_RX_ERRORS, count);
    if (count[0] == round[0]) begin
      if (truncation) begin
        cut_frame();
        wait_frames_taken();
      end else begin
        crc_error_frame();
      end
      wait_bit(position, {"a ", name});
      clear_irq();
      microseconds(1.0);
      snapshot_read(truncation ? REG_TX_TRUNCATED : REG_RX_ERRORS, count);
    end
    parity = count[0] ? "odd" : "even";

    // the event taken in hresetn, which is released 15 core cycles or more after it
    #(uniform(0.0, 20.0));
    clocks.hresetn = 1'b0;
    microseconds(uniform(0.05, 2.0));
    cuts = packetizer.cuts;
    flagged = inbound_flagged;
    if (truncation) begin
      cut_frame();
      wait (packetizer.cuts != cuts);
      taken = packetizer.cut_edge;
    end else begin
      crc_error_frame();
      wait (inbound_flagged != flagged);
      taken = $realtime - core_port_ns;
    end
    #(MARGIN_CORE_CYCLES * CORE_NS + uniform(0.0, 3000.0));
    release_bus_reset();
    released = $realtime - bus_port_ns;
    ahb.write_now(REG_CTRL, CTRL_RUNNING);
    microseconds(2.0);
    ahb.read(REG_IRQ_STATUS, value);
    if (truncation) wait_frames_taken();
    microseconds(0.5);
    snapshot_read(truncation ? REG_TX_TRUNCATED : REG_RX_ERRORS, after);

    if (after != count + 1) fail($sformatf("%s counted %0d times over one round", name, after - count));
    if (value[position]) failures++;
    if ((released - taken) / CORE_NS < margin_least) margin_least = (released - taken) / CORE_NS;
    if ((released - taken) / CORE_NS > margin_most) margin_most = (released - taken) / CORE_NS;
    outcome_text = {outcome_text, $sformatf(" %s%0d:%s:%02h", truncation ? "T" : "C", count, parity, value[7:0])};
    note($sformatf("round %0d, %s in hresetn after %0d earlier (%s), released %0.1f core cycles after it: IRQ_STATUS %08h",
                   round, name, count, parity, (released - taken) / CORE_NS, value));
    clear_irq();
  endtask

  localparam int EVENT_ROUNDS = 8;

  task automatic run_bus_reset_events;
    power_up();
    ahb.write(REG_IRQ_ENABLE, 32'h0);
    clear_irq();

    // The block hunts after the error and misses the replay that follows its NACK at once, so the far end's
    // timer brings the frame again, here after 64 line words.
    partner.replay_timeout = 64;
    microseconds(2.0);

    for (int round = 0; round < EVENT_ROUNDS; round++) bus_reset_round(round, 1'b1);
    for (int round = 0; round < EVENT_ROUNDS; round++) bus_reset_round(round, 1'b0);

    traffic(1, 16, 1, 32, 10);
    microseconds(5.0);
    drain(100.0, "after the rounds");
    finish_run(failures == 0, $sformatf("mends bus_reset_events: IRQ_STATUS bit 4 or 2 set after %0d of %0d rounds, hresetn released %0.1f to %0.1f core cycles after the event (event:earlier count:parity:IRQ_STATUS)%s",
                                        failures, 2 * EVENT_ROUNDS, margin_least, margin_most, outcome_text));
  endtask

  // receive bank across hresetn (E11)

  localparam int BANK_ROUNDS = 8;

  task automatic run_receive_bank;
    logic [31:0] wander;
    logic [31:0] coefficient;
    logic [31:0] ctrl;
    real rx_to_bus;
    real rx_length;
    real bus_after;

    power_up();
    traffic(1, 24, 1, 64, 10);
    microseconds(5.0);

    for (int round = 0; round < BANK_ROUNDS; round++) begin
      // one configuration write since the last hresetn, and a second in odd rounds
      if (round % 2 == 1) ahb.write(REG_CTRL, CTRL_RUNNING);
      microseconds(uniform(1.0, 3.0));

      rx_to_bus = uniform(50.0, 150.0);
      rx_length = uniform(200.0, 500.0);
      bus_after = uniform(200.0, 1700.0);
      inbound_flag_allowed++;
      clocks.rst_rx_n = 1'b0;
      #(rx_to_bus);
      clocks.hresetn = 1'b0;
      #(rx_length);
      clocks.rst_rx_n = 1'b1;
      #(bus_after);
      release_bus_reset();

      // no configuration write until the check
      microseconds(5.0);
      snapshot();
      ahb.read(REG_WANDER, wander);
      ahb.read(REG_COEFF1, coefficient);
      ahb.read(REG_CTRL, ctrl);
      if (wander == 0 && coefficient == COEFF_ONE) failures++;
      outcome_text = {outcome_text, $sformatf(" %0d:%0d:%08h:%08h", round % 2 + 1, $signed(wander), coefficient, ctrl)};
      note($sformatf("round %0d: hresetn %0.0f ns after rst_rx_n, rst_rx_n released %0.0f ns after hresetn, hresetn %0.0f ns after that; 5 us later WANDER %0d, COEFF1 %s, CTRL %08h",
                     round, rx_to_bus, rx_length, bus_after, $signed(wander), coefficient_text(coefficient), ctrl));

      // software's rewrite after hresetn
      ahb.write(REG_CTRL, CTRL_RUNNING);
    end

    drain(100.0, "after the rounds");
    finish_run(failures == 0, $sformatf("mends receive_bank: loops still at their start values 5 us after the release in %0d of %0d rounds (writes before:WANDER:COEFF1:CTRL)%s",
                                        failures, BANK_ROUNDS, outcome_text));
  endtask

  // SNAPSHOT written during a capture (E12)

  // frames streamed with the time of each, for the age of a captured RX_FRAMES; TX_FRAMES is left out, since a
  // frame taken at the port can wait in the skid buffer for a table entry before it is counted
  realtime delivered_at[$];
  int last_delivered = 0;

  always @(posedge pll_full) begin
    #(core_port_ns + 0.1);
    while (last_delivered < inbound_delivered) begin
      delivered_at.push_back($realtime);
      last_delivered++;
    end
  end

  function automatic int count_until(input realtime stamps[$], input realtime moment);
    int count;
    count = 0;
    foreach (stamps[i]) if (stamps[i] <= moment) count++;
    return count;
  endfunction

  // RX_FRAMES can follow the stream by a few core cycles, so a capture taken after an edge holds at least the
  // frames streamed this long before it.
  localparam real COUNTER_LAG_NS = 8.0 * CORE_NS;

  // Transfers in every hclk cycle from the port point after an edge: a write of SNAPSHOT in cycle 0 and in
  // cycle `gap`, and reads in the other cycles, each read taking the address after it in `addresses`; after
  // `reads_after` reads past the second write, or once a read of SNAPSHOT returns 0 with stop_on_idle, the
  // run ends. Read values come with the cycle of their address phase.
  logic [11:0] read_addresses[$];
  logic [31:0] read_values[$];
  int read_cycles[$];
  realtime second_write_end;

  task automatic pipelined_snapshots(input int gap, input logic [11:0] addresses[$], input int reads_after,
                                     input bit stop_on_idle, input bit twice);
    int cycle;
    int after;
    int next_address;
    bit pending_read;
    bit pending_write;
    logic [11:0] pending_address;
    bit done;
    read_addresses.delete();
    read_values.delete();
    read_cycles.delete();
    ahb.bus.get(1);
    @(posedge hclk);
    #(bus_port_ns);
    cycle = 0;
    after = 0;
    next_address = 0;
    pending_read = 1'b0;
    pending_write = 1'b0;
    done = 1'b0;
    while (!done || pending_read || pending_write) begin
      if (hreadyout !== 1'b1) fail($sformatf("a transfer waited in cycle %0d of the snapshot sequence", cycle));
      if (pending_read) begin
        read_addresses.push_back(pending_address);
        read_values.push_back(hrdata);
        read_cycles.push_back(cycle - 1);
        if (stop_on_idle && pending_address == REG_SNAPSHOT && !hrdata[0] && (!twice || cycle - 1 > gap)) done = 1'b1;
      end
      if (twice && cycle == gap + 2) second_write_end = $realtime - bus_port_ns;
      pending_read = 1'b0;
      pending_write = 1'b0;
      if (cycle > 400) fail("SNAPSHOT still busy 400 hclk cycles after the write");
      if (done) begin
        ahb.hsel = 1'b0;
        ahb.htrans = 2'b00;
        ahb.hwrite = 1'b0;
      end else if (cycle == 0 || (twice && cycle == gap)) begin
        ahb.hsel = 1'b1;
        ahb.haddr = REG_SNAPSHOT;
        ahb.htrans = 2'b10;
        ahb.hwrite = 1'b1;
        pending_write = 1'b1;
      end else begin
        ahb.hsel = 1'b1;
        ahb.haddr = addresses[next_address % addresses.size()];
        ahb.htrans = 2'b10;
        ahb.hwrite = 1'b0;
        pending_address = ahb.haddr;
        pending_read = 1'b1;
        next_address++;
        if (!twice || cycle > gap) after++;
        if (after >= reads_after && reads_after > 0) done = 1'b1;
      end
      @(posedge hclk);
      #(bus_port_ns);
      ahb.hwdata = 32'h1;
      cycle++;
    end
    ahb.hsel = 1'b0;
    ahb.htrans = 2'b00;
    ahb.hwrite = 1'b0;
    ahb.bus.put(1);
  endtask

  // the cycle of the first read of SNAPSHOT that returns 0, counted from the first write's address phase
  function automatic int busy_cycles(input int gap, input bit twice);
    foreach (read_values[i])
      if (read_addresses[i] == REG_SNAPSHOT && !read_values[i][0] && (!twice || read_cycles[i] > gap)) return read_cycles[i];
    return -1;
  endfunction

  function automatic bit reads_busy_at(input int cycle);
    foreach (read_values[i]) if (read_cycles[i] == cycle) return read_values[i][0];
    return 1'b0;
  endfunction

  // value changes of one register over the reads, the first read included as the starting value
  function automatic int changes_of(input logic [11:0] address);
    int count;
    bit seen;
    logic [31:0] last;
    count = 0;
    seen = 1'b0;
    foreach (read_values[i])
      if (read_addresses[i] == address) begin
        if (seen && read_values[i] !== last) count++;
        last = read_values[i];
        seen = 1'b1;
      end
    return count;
  endfunction

  function automatic int max_of(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  // the captured RX_FRAMES covers every frame streamed before the second write
  int stale_counts = 0;

  task automatic check_count_after_second_write(input int gap);
    logic [31:0] rx_frames;
    int floor;
    ahb.read(REG_RX_FRAMES, rx_frames);
    floor = count_until(delivered_at, second_write_end - COUNTER_LAG_NS);
    if (rx_frames < floor) begin
      stale_counts++;
      note($sformatf("second write %0d cycles after the first: RX_FRAMES %0d, where %0d frames had been streamed %0.1f ns before the second write",
                     gap, rx_frames, floor, COUNTER_LAG_NS));
    end
  endtask

  localparam int SINGLES = 4;
  localparam int BUSY_ROUNDS = 9;
  localparam int GROUP_ROUNDS = 6;
  localparam int GROUP_READS = 40;

  task automatic run_snapshot_again;
    logic [11:0] snapshot_only[$];
    logic [11:0] group_registers[$];
    int single_longest;
    int single_shortest;
    int single_cycles[$];
    int busy;
    int gap;
    int core_changes;
    int receive_changes;
    int short_busy;
    int one_capture;
    string busy_text;
    string group_text;

    power_up();
    traffic(1, 1, 1, 1, 0);
    microseconds(10.0);
    snapshot_only = '{REG_SNAPSHOT};
    group_registers = '{REG_TX_FRAMES, REG_RX_FRAMES, REG_COEFF1, REG_WANDER};

    // one capture
    single_longest = 0;
    single_shortest = 1000;
    for (int round = 0; round < SINGLES; round++) begin
      #(uniform(0.0, 300.0));
      pipelined_snapshots(0, snapshot_only, 0, 1'b1, 1'b0);
      busy = busy_cycles(0, 1'b0);
      single_cycles.push_back(busy);
      if (busy > single_longest) single_longest = busy;
      if (busy < single_shortest) single_shortest = busy;
    end

    // a second write 2, 3 or 4 cycles after the first, SNAPSHOT read in every other cycle
    short_busy = 0;
    busy_text = "";
    for (int round = 0; round < BUSY_ROUNDS; round++) begin
      gap = 2 + round % 3;
      #(uniform(0.0, 300.0));
      pipelined_snapshots(gap, snapshot_only, 0, 1'b1, 1'b1);
      if (!reads_busy_at(gap - 1)) fail($sformatf("SNAPSHOT read 0 as the second write came %0d cycles after the first", gap));
      busy = busy_cycles(gap, 1'b1);
      if (busy <= single_longest) short_busy++;
      busy_text = {busy_text, $sformatf(" %0d:%0d", gap, busy)};
      check_count_after_second_write(gap);
    end

    // the same, with the snapshot registers read in every other cycle: each capture changes its group once
    one_capture = 0;
    group_text = "";
    for (int round = 0; round < GROUP_ROUNDS; round++) begin
      logic [31:0] value;
      gap = 2 + round % 3;
      #(uniform(0.0, 300.0));
      pipelined_snapshots(gap, group_registers, GROUP_READS, 1'b0, 1'b1);
      ahb.read(REG_SNAPSHOT, value);
      if (value[0]) fail($sformatf("SNAPSHOT still busy %0d hclk cycles after the second write", GROUP_READS));
      core_changes = max_of(changes_of(REG_TX_FRAMES), changes_of(REG_RX_FRAMES));
      receive_changes = max_of(changes_of(REG_COEFF1), changes_of(REG_WANDER));
      if (core_changes > 2 || receive_changes > 2)
        fail($sformatf("a group changed %0d and %0d times for two writes", core_changes, receive_changes));
      if (core_changes < 2 && receive_changes < 2) one_capture++;
      group_text = {group_text, $sformatf(" %0d:%0d/%0d", gap, core_changes, receive_changes)};
      check_count_after_second_write(gap);
    end

    drain(100.0, "after the snapshots");
    finish_run(short_busy == 0 && one_capture == 0 && stale_counts == 0,
               $sformatf("mends snapshot_again: one write, SNAPSHOT busy %0d to %0d hclk cycles; two writes (gap:busy)%s, %0d no longer than one capture; group changes (gap:core/receive)%s, %0d rounds with one capture; %0d of %0d rounds with RX_FRAMES from before the second write",
                         single_shortest, single_longest, busy_text, short_busy, group_text, one_capture, stale_counts,
                         BUSY_ROUNDS + GROUP_ROUNDS));
  endtask

  // slot after the lock-giving marker (E13)

  // The far end's 256-word frame is sent with its payload at block words 62 and 63 chosen so that the next
  // slot leaves the scrambler as a valid INIT with RESTART, while the slot still descrambles to the IDLE that
  // the far end sends inside a long frame. Only a receiver whose descrambler history is empty reads the INIT.
  int craft_frame = -1;
  bit crafting = 0;
  bit slot_pending = 0;
  int craft_errors = 0;
  logic [31:0] craft_target = '0;
  realtime word_start = 0.0;
  realtime header_at = -1.0;
  int header_position = -1;
  realtime crafted_slots[$];
  string lock_text = "";

  // The line bits x of words 62 and 63 fix slot line bit k as plain bit k ^ x[25+k] ^ x[6+k], so x[25+k]
  // follows in order from the target once x[0..24] and x[57..63] are chosen freely. The payload words are x
  // descrambled from the far end's present state, and the slot is then sent through a copy of that state.
  function automatic void craft_slot();
    logic [57:0] state;
    logic [63:0] line;
    logic [63:0] data;
    logic [31:0] plain;
    logic [31:0] sent;
    int remaining;
    int unsigned id;
    remaining = partner.frame_length - partner.frame_word - 1;
    plain = control_word(TYPE_IDLE, partner.expected_seq, (remaining <= BLOCK_WORDS - 3) ? 8'(remaining) : 8'hFF);
    line = {$urandom, $urandom};
    for (int k = 0; k < 32; k++) line[25 + k] = craft_target[k] ^ plain[k] ^ line[6 + k];
    state = partner.scramble_state;
    for (int i = 0; i < 64; i++) begin
      data[i] = line[i] ^ state[38] ^ state[57];
      state = {state[56:0], line[i]};
    end
    for (int k = 0; k < 32; k++) begin
      sent[k] = plain[k] ^ state[38] ^ state[57];
      state = {state[56:0], sent[k]};
    end
    id = inbound[craft_frame].id;
    if (sent != craft_target || payload_override.exists({id, 32'(partner.frame_word)})
        || payload_override.exists({id, 32'(partner.frame_word + 1)}) || partner.slot_words.size() != 0) begin
      craft_errors++;
      return;
    end
    payload_override[{id, 32'(partner.frame_word)}] = data[31:0];
    payload_override[{id, 32'(partner.frame_word + 1)}] = data[63:32];
    partner.slot_words.push_back(plain);
    slot_pending = 1'b1;
  endfunction

  // At a rise of cdr_full the far end has not yet sent in this cycle, and with bit_in_word at 0 its next
  // send starts the word at block_position.
  always @(posedge cdr_full) begin
    if (craft_frame >= 0 && partner.bit_in_word == 0) begin
      bit in_target;
      in_target = partner.in_frame && partner.frame_app == craft_frame;
      if (header_at < 0.0 && in_target && partner.frame_header_sent && partner.frame_word == 0) begin
        header_at = word_start;
        header_position = (partner.block_position + BLOCK_WORDS - 1) % BLOCK_WORDS;
      end
      if (header_at >= 0.0 && !in_target) crafting = 1'b0;
      if (crafting && in_target && partner.block_position == BLOCK_WORDS - 2 && partner.frame_header_sent
          && partner.frame_word + 1 < partner.frame_length)
        craft_slot();
      if (partner.block_position == 1 && slot_pending) begin
        crafted_slots.push_back($realtime + rx_port_ns);
        slot_pending = 1'b0;
      end
      word_start = $realtime + rx_port_ns;
    end
  end

  // the block's numbers as the far end reads them
  // Its expected number may only move ahead by the far-end frames streamed since the reset, and its headers
  // stay within a window of its own frames delivered since.
  task automatic watch_numbers(input logic [7:0] far_number, input logic [7:0] block_number,
                               input int streamed_before, input int delivered_before);
    logic [7:0] ack_seen;
    logic [7:0] header_seen;
    int bad_acks;
    ack_seen = partner.last_ack_seen;
    header_seen = partner.last_header_seq;
    bad_acks = partner.bad_acks;
    forever begin
      @(posedge pll_full);
      #(core_port_ns + 0.2);
      if (partner.last_ack_seen != ack_seen) begin
        ack_seen = partner.last_ack_seen;
        if (seq_distance(far_number, ack_seen) > inbound_delivered - streamed_before + 1)
          finish_run(1'b0, $sformatf("mends lock_slot: the block's IDLE or ACK carries expected number %0d, where it expected %0d before rst_rx_n and %0d far-end frames have been streamed since (far end expects %0d, its link %0s); %s",
                                     ack_seen, far_number, inbound_delivered - streamed_before, partner.expected_seq,
                                     partner.link_up ? "up" : "down", lock_text));
      end
      if (partner.last_header_seq != header_seen) begin
        header_seen = partner.last_header_seq;
        if (seq_distance(block_number, header_seen) >= outbound_delivered - delivered_before + WINDOW)
          finish_run(1'b0, $sformatf("mends lock_slot: the block sends a header numbered %0d, where its next frame was %0d before rst_rx_n and %0d of its frames have been delivered since; %s",
                                     header_seen, block_number, outbound_delivered - delivered_before, lock_text));
      end
      if (partner.bad_acks != bad_acks)
        finish_run(1'b0, $sformatf("mends lock_slot: the block acknowledges a far-end frame never sent (far end's oldest %0d, block expected %0d before rst_rx_n); %s",
                                   partner.send_base, far_number, lock_text));
    end
  endtask

  function automatic string slots_text();
    string text;
    text = "";
    foreach (crafted_slots[i]) text = {text, $sformatf(" %0.1f", crafted_slots[i])};
    return text;
  endfunction

  function automatic bit far_end_settled();
    return partner.outstanding.size() == 0 && partner.app_queue.size() == 0 && !partner.in_frame
           && inbound_next == inbound.size();
  endfunction

  function automatic bit both_settled();
    return far_end_settled() && outbound.size() == 0 && !packetizer.in_frame;
  endfunction

  // Bounds in line words of 25.6 ns, from the release of rst_rx_n. The receive domain leaves reset within
  // 3 cycles, takes no sample at the next 40 edges and decides 6 cycles later, 13 words in all. The aligner
  // then sees a whole marker within 65 words and locks at the next, 64 words on, and one marker that the
  // restarting equalizer misses adds 64: word lock within 206 words. The frame cut by the reset has left the
  // far end within 268 words (258 frame words, 5 markers and 5 slots from its header, which came earlier).
  // The far end has been down since the block's first INIT without SEEN, and sends INIT between frames and in
  // slots outside a frame. The block passes over the slot at the lock and reads the next one, or the boundary
  // that a slot's distance gives, so it reads an INIT with SEEN and comes up by max(206 + 64, 268) + 1 words,
  // and its next IDLE brings the far end up 2 words later. 276 words allows 3 words of receive latency. The
  // far end then resends every frame from the oldest unacknowledged one, each frame taking its length plus
  // 2 words and the line 64 words for 62. Should that resend be lost, the far end's replay timer
  // (REPLAY_TIMEOUT, 512 words) brings it once more, which the bound also allows. 1 us more covers the
  // stream's latency and the polling.
  localparam int LOCK_WORDS = 206;
  localparam int LINK_WORDS = 276;
  localparam real POLL_NS = 500.0;
  // The marker ends as its slot starts at the far end, and STATUS shows the lock after 6 receive cycles,
  // 3 core cycles and 3 hclk cycles, read within one read of 3 hclk cycles, about 180 ns in all. 600 ns
  // keeps a margin and stays far below the 1,638 ns between slots.
  localparam real LOCK_LAG_NS = 600.0;

  function automatic int line_words(input int frame_words);
    return (frame_words * BLOCK_WORDS + BLOCK_WORDS - 3) / (BLOCK_WORDS - 2);
  endfunction

  task automatic run_lock_slot;
    logic [31:0] status;
    logic [7:0] far_number;
    logic [7:0] block_number;
    int warm_frames;
    int queued;
    int resend_words;
    int streamed_before;
    int delivered_before;
    int flagged_before;
    int far_words;
    int block_words;
    int far_frames;
    int block_frames;
    int lock_marker;
    realtime deadline;
    realtime window_start;
    realtime window_end;
    realtime reset_at;
    realtime released;
    realtime lost_at;
    realtime locked_at;
    realtime lock_slot_at;
    realtime settled_at;
    realtime stopped_at;
    real far_word_ns;
    real pulse_ns;
    real phase_bound_ns;
    real drain_bound_ns;

    power_up();

    // warm-up, so that both expected numbers are well away from 0
    warm_frames = pick(8, 16);
    traffic(1, 24, 1, 64, 10);
    deadline = $realtime + 100000.0;
    while (inbound_delivered < warm_frames || outbound_delivered < warm_frames) begin
      if ($realtime > deadline) fail("lock_slot: warm-up frames not delivered within 100 us");
      microseconds(0.5);
    end
    packetizer.enable = 1'b0;
    partner.saturate = 1'b0;
    deadline = $realtime + 100000.0;
    forever begin
      ahb.read(REG_STATUS, status);
      if (both_settled() && status[STATUS_TX_EMPTY] && status[STATUS_LINK_UP] && partner.link_up) break;
      if ($realtime > deadline) fail("lock_slot: warm-up frames not acknowledged within 100 us");
      microseconds(0.5);
    end
    far_number = partner.send_base;
    block_number = partner.expected_seq;
    streamed_before = inbound_delivered;
    delivered_before = outbound_delivered;
    flagged_before = inbound_flagged;
    note($sformatf("block expects far-end frame %0d and sends its frame %0d next", far_number, block_number));

    // far-end frames with the crafted one first, from a random block word
    microseconds(uniform(0.0, BLOCK_WORDS * WORD_NS / 1000.0));
    craft_target = control_word(TYPE_INIT, 8'(pick(0, 255)), INIT_RESTART | INIT_SEEN);
    partner.queue_frames(1, MAX_FRAME_WORDS);
    craft_frame = inbound.size() - 1;
    crafting = 1'b1;
    resend_words = line_words(MAX_FRAME_WORDS + 2);
    queued = pick(2, 6);
    for (int n = 0; n < queued; n++) begin
      int length;
      length = pick(1, 64);
      partner.queue_frames(1, length);
      resend_words += line_words(length + 2);
    end
    fork
      watch_numbers(far_number, block_number, streamed_before, delivered_before);
    join_none

    deadline = $realtime + 10000.0;
    while (header_at < 0.0) begin
      if ($realtime > deadline) fail("lock_slot: the far end did not start its 256-word frame");
      #(WORD_NS);
    end

    // The reset falls after the frame's first three words and before the next marker, so the block finds
    // its first marker one or two blocks later and locks one block after that, at a slot of the frame's first
    // sending whose words 62 and 63 were crafted.
    far_word_ns = 4.0 * clocks.cdr_full_period;
    window_start = header_at + 3.0 * far_word_ns;
    window_end = header_at + (BLOCK_WORDS - header_position) * far_word_ns;
    while (window_end <= window_start) window_end += BLOCK_WORDS * far_word_ns;
    reset_at = window_start + uniform(0.0, 1.0) * (window_end - window_start);
    pulse_ns = uniform(RESET_NS, 280.0);
    inbound_flag_allowed++;
    wait_until(reset_at);
    clocks.rst_rx_n = 1'b0;
    #(pulse_ns);
    clocks.rst_rx_n = 1'b1;
    released = $realtime;
    note($sformatf("rst_rx_n for %0.1f ns, %0.1f far-end words after the header at block word %0d", pulse_ns,
                   (reset_at - header_at) / far_word_ns, header_position));

    // word lock as STATUS shows it, after its fall
    lost_at = -1.0;
    locked_at = -1.0;
    deadline = released + LOCK_WORDS * WORD_NS + POLL_NS;
    while (locked_at < 0.0 && $realtime < deadline) begin
      ahb.read(REG_STATUS, status);
      if (!status[STATUS_WORD_LOCK] && lost_at < 0.0) lost_at = $realtime;
      if (status[STATUS_WORD_LOCK] && lost_at >= 0.0) locked_at = $realtime;
    end
    if (locked_at < 0.0) begin
      finish_run(1'b0, $sformatf("mends lock_slot: no word lock within %0.2f us of the release of rst_rx_n (STATUS %08h, lock loss %0s)",
                                 (deadline - released) / 1000.0, status, lost_at < 0.0 ? "not seen" : "seen"));
      return;
    end

    lock_slot_at = -1.0;
    foreach (crafted_slots[i]) if (crafted_slots[i] < locked_at) lock_slot_at = crafted_slots[i];
    if (craft_errors != 0) fail($sformatf("lock_slot: %0d slots could not be crafted", craft_errors));
    if (lock_slot_at < released || locked_at - lock_slot_at > LOCK_LAG_NS)
      fail($sformatf("lock_slot: word lock seen at %0.1f ns, not within %0.0f ns of a crafted slot after the release at %0.1f ns (crafted slots at%s ns)",
                     locked_at, LOCK_LAG_NS, released, slots_text()));
    lock_marker = int'($floor((lock_slot_at - far_word_ns - released) / (BLOCK_WORDS * far_word_ns))) + 1;
    lock_text = $sformatf("frame header at block word %0d, rst_rx_n for %0.1f ns from %0.1f far-end words into the frame, word lock seen %0.1f ns after the crafted slot at %0.1f ns (marker %0d after the release), target %08h, numbers %0d and %0d before the reset",
                          header_position, pulse_ns, (reset_at - header_at) / far_word_ns, locked_at - lock_slot_at,
                          lock_slot_at, lock_marker, craft_target, far_number, block_number);
    note(lock_text);

    // far-end frames alone, with the block's packetizer stopped
    phase_bound_ns = (LINK_WORDS + REPLAY_TIMEOUT_DEFAULT + 2 * resend_words) * WORD_NS + 1000.0;
    deadline = released + phase_bound_ns;
    while (!far_end_settled()) begin
      if ($realtime > deadline) begin
        finish_run(1'b0, $sformatf("mends lock_slot: %0d of %0d far-end frames streamed within %0.1f us of the release (far end expects %0d, its oldest %0d, block's last IDLE or ACK %0d, far end %0s); %s",
                                   inbound_delivered - streamed_before, queued + 1, phase_bound_ns / 1000.0,
                                   partner.expected_seq, partner.send_base, partner.last_ack_seen,
                                   partner.link_up ? "up" : "down", lock_text));
        return;
      end
      #(WORD_NS);
    end
    settled_at = $realtime;
    if (inbound_repeats != 0 || inbound_delivered - streamed_before != queued + 1) begin
      finish_run(1'b0, $sformatf("mends lock_slot: %0d far-end frames streamed for %0d sent, %0d twice; %s",
                                 inbound_delivered - streamed_before, queued + 1, inbound_repeats, lock_text));
      return;
    end

    // both directions
    traffic(1, 24, 1, 64, 10);
    microseconds(uniform(5.0, 10.0));
    packetizer.enable = 1'b0;
    partner.saturate = 1'b0;
    stopped_at = $realtime;

    // Every frame still waiting crosses its line at its length plus 2 words, 64 line words for 62, with one
    // ACK word for each frame of the other direction. Both lines are counted as one, the last ACK can wait
    // 64 words for a slot, and one replay timer period covers a lost last ACK.
    far_words = 0;
    far_frames = 0;
    for (int index = inbound_next; index < inbound.size(); index++) begin
      far_words += inbound[index].length + 2;
      far_frames++;
    end
    block_words = packetizer.in_frame ? packetizer.max_length + 2 : 0;
    block_frames = packetizer.in_frame ? 1 : 0;
    foreach (outbound[i]) begin
      block_words += outbound[i].length + 2;
      block_frames++;
    end
    drain_bound_ns = (line_words(far_words + block_frames + block_words + far_frames) + BLOCK_WORDS
                      + REPLAY_TIMEOUT_DEFAULT) * WORD_NS + 1000.0;
    deadline = stopped_at + drain_bound_ns;
    while (!both_settled()) begin
      if ($realtime > deadline) begin
        finish_run(1'b0, $sformatf("mends lock_slot: with both directions running, %0d block frames and %0d far-end frames still waiting %0.1f us after the sources stopped (far end expects %0d, its oldest %0d); %s",
                                   outbound.size() + packetizer.in_frame, inbound.size() - inbound_next,
                                   drain_bound_ns / 1000.0, partner.expected_seq, partner.send_base, lock_text));
        return;
      end
      #(WORD_NS);
    end
    if (inbound_repeats != 0 || outbound_repeats != 0) begin
      finish_run(1'b0, $sformatf("mends lock_slot: %0d far-end and %0d block frames delivered twice; %s",
                                 inbound_repeats, outbound_repeats, lock_text));
      return;
    end
    finish_run(1'b1, $sformatf("mends lock_slot: %0d far-end frames streamed once %0.2f us after the release (bound %0.1f), then %0d far-end and %0d block frames delivered once, the last %0.2f us after the sources stopped (bound %0.1f), %0d frame flagged; %s; crafted slots at%s ns",
                               queued + 1, (settled_at - released) / 1000.0, phase_bound_ns / 1000.0,
                               inbound_delivered - streamed_before - queued - 1, outbound_delivered - delivered_before,
                               ($realtime - stopped_at) / 1000.0, drain_bound_ns / 1000.0,
                               inbound_flagged - flagged_before, lock_text, slots_text()));
  endtask

  // run selection
  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    note($sformatf("run %s, seed %0d", test_name, seed));
    fork
      begin
        microseconds(1000.0);
        fail($sformatf("watchdog: run %s still going after 1000 us", test_name));
      end
    join_none
    case (test_name)
      "quiet_line": run_quiet_line();
      "bus_reset_events": run_bus_reset_events();
      "receive_bank": run_receive_bank();
      "snapshot_again": run_snapshot_again();
      "lock_slot": run_lock_slot();
      default: fail($sformatf("no run named %s", test_name));
    endcase
  end

endmodule
