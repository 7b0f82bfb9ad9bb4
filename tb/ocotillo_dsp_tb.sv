`timescale 1ns/1ps

module ocotillo_dsp_tb;

  import dsp_model::*;
  import dsp_line::*;

  localparam real HCLK_NS = 20.0;
  localparam real RESET_NS = 80.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int STREAM_CYCLES = 20000;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LMS_CFG = 12'h014;
  localparam logic [11:0] REG_SLICER_CFG = 12'h018;
  localparam logic [11:0] REG_SNAPSHOT = 12'h020;
  localparam logic [11:0] REG_WANDER = 12'h034;
  localparam logic [11:0] REG_COEFF0 = 12'h040;

  real period_ns = 7.142;

  logic pll_full = 1'b0;
  logic pll_half = 1'b0;
  logic cdr_full = 1'b0;
  logic cdr_half = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rx_n = 1'b1;
  logic hresetn = 1'b1;

  logic [31:0] pkt_data = 32'h0;
  logic pkt_valid = 1'b0;
  logic pkt_last = 1'b0;
  logic [47:0] fe_samples = 48'h0;

  logic hsel = 1'b0;
  logic [11:0] haddr = 12'h0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = 32'h0;

  wire [7:0] scan_out;
  wire pkt_ready;
  wire pkt_rate_half;
  wire [31:0] rx_data;
  wire rx_valid;
  wire rx_last;
  wire rx_error;
  wire rx_rate_half;
  wire [7:0] fe_tx_bits;
  wire fe_rate_half;
  wire [15:0] fe_decisions;
  wire [7:0] fe_errors;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;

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
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  // $finish ends the run only at the end of the time step, so later checks in that step stay quiet
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    forever begin
      #(period_ns / 2.0);
      pll_full = ~pll_full;
      if (pll_full) pll_half = ~pll_half;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(7.142 / 2.0);
      cdr_full = ~cdr_full;
      if (cdr_full) cdr_half = ~cdr_half;
    end
  end

  initial begin
    #3.1;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    #WATCHDOG_NS;
    fail("watchdog");
  end

  // bus master
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    while (!hreadyout) begin
      @(negedge hclk);
      waits++;
      if (waits > 1000) fail($sformatf("bus transfer at 0x%03h never completed", address));
    end
    read_data = hrdata;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'h0, data);
  endtask

  // sample source
  typedef enum {SOURCE_NEUTRAL, SOURCE_CHANNEL, SOURCE_LINE} source_t;
  source_t source = SOURCE_NEUTRAL;
  line_source line = new();
  real channel_state[6];
  real coupled = 0.0;
  logic precoded[2];
  longint symbol = 0;

  localparam real CHANNEL_TAPS[6] = '{0.06, 1.0, 0.18, -0.92, -0.12, 0.05};
  localparam real AC_POLE = 1.0 / 2048.0;
  localparam real DRIFT = 0.3;
  localparam real DRIFT_PHASE = 0.7;
  localparam real DRIFT_STEP = 2.0 * 3.14159265 * 2.0e-4;
  localparam real NOISE_SIGMA = 0.13;
  localparam real ADC_GAIN = 11.0;

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'($urandom_range(32'hFFFF_FFFE)) + 1.0) / 4294967296.0;
    u2 = real'($urandom) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * 3.14159265 * u2);
  endfunction

  // the channel runs one symbol ahead, so that tap 0 sees the next symbol
  function automatic int channel_sample();
    logic data;
    logic bit_out;
    real received;
    real analog;
    int value;
    data = $urandom_range(1);
    bit_out = data ^ precoded[0];
    precoded[0] = precoded[1];
    precoded[1] = bit_out;
    for (int k = 5; k > 0; k--) channel_state[k] = channel_state[k-1];
    channel_state[0] = bit_out ? 1.0 : -1.0;
    received = 0.0;
    for (int k = 0; k < 6; k++) received += CHANNEL_TAPS[k] * channel_state[k];
    coupled += AC_POLE * (received - coupled);
    analog = received - coupled + DRIFT * $sin(DRIFT_PHASE + DRIFT_STEP * real'(symbol)) +
             NOISE_SIGMA * gaussian();
    symbol++;
    value = int'($floor(ADC_GAIN * analog + 0.5));
    if (value > 31) value = 31;
    if (value < -32) value = -32;
    return value;
  endfunction

  // every sample is at or above 0 and four lanes err high, so neither loop moves from its start state
  function automatic row_t next_row();
    row_t row;
    for (int lane = 0; lane < LANES; lane++)
      case (source)
        SOURCE_CHANNEL: row[lane] = channel_sample();
        SOURCE_LINE: row[lane] = line.next_sample();
        default: row[lane] = (lane >= 4) ? 1 : 0;
      endcase
    return row;
  endfunction

  function automatic logic [47:0] pack(input row_t row);
    logic [47:0] word;
    for (int lane = 0; lane < LANES; lane++) word[6*lane +: 6] = 6'(row[lane]);
    return word;
  endfunction

  // lock-step check on every rx edge
  receive_dsp model = new();
  row_t current_row;
  bit checking = 1'b0;
  longint edges = 0;
  localparam int HISTORY = 256;
  longint accumulator_history[HISTORY][TAPS];
  longint wander_history[HISTORY];

  initial begin
    int stream_seed;
    if (!$value$plusargs("seed=%d", stream_seed)) stream_seed = 1;
    void'($urandom(stream_seed));
    foreach (current_row[i]) current_row[i] = (i >= 4) ? 1 : 0;
    fe_samples = pack(current_row);
    forever begin
      @(posedge cdr_full);
      #1;
      if (checking) begin
        model.clock(current_row);
        if (fe_decisions !== model.out_decisions || fe_errors !== model.out_errors)
          fail($sformatf("rx edge %0d: fe_decisions %04h fe_errors %02h, expected %04h %02h", edges, fe_decisions,
                         fe_errors, model.out_decisions, model.out_errors));
        for (int k = 0; k < TAPS; k++) accumulator_history[edges % HISTORY][k] = model.accumulator[k];
        wander_history[edges % HISTORY] = model.wander;
        edges++;
      end
      current_row = next_row();
      fe_samples = pack(current_row);
    end
  end

  task automatic rx_cycles(input int count);
    repeat (count) @(posedge cdr_full);
    #2;
  endtask

  // snapshots
  logic [31:0] snapshot_coeff[7];
  logic [31:0] snapshot_wander;

  task automatic snapshot(input int limit, output int reads);
    logic [31:0] value;
    bus_write(REG_SNAPSHOT, 32'h1);
    reads = 0;
    do begin
      bus_read(REG_SNAPSHOT, value);
      reads++;
      if (reads > limit) fail($sformatf("SNAPSHOT still busy after %0d reads", limit));
    end while (value[0]);
    for (int k = 0; k < 7; k++) bus_read(REG_COEFF0 + 12'(4 * k), snapshot_coeff[k]);
    bus_read(REG_WANDER, snapshot_wander);
  endtask

  // COEFFn is taken either as the whole accumulator or as its top eight bits
  function automatic bit snapshot_matches(input int entry);
    bit whole;
    bit top;
    whole = 1'b1;
    top = 1'b1;
    for (int k = 0; k < 7; k++) begin
      longint expected;
      expected = (k < TAPS) ? accumulator_history[entry % HISTORY][k] : 0;
      if (snapshot_coeff[k] !== 32'(expected)) whole = 1'b0;
      if (snapshot_coeff[k] !== 32'(expected >>> (ACCUMULATOR_FRACTION - COEFFICIENT_FRACTION))) top = 1'b0;
    end
    return (whole || top) && snapshot_wander === 32'(wander_history[entry % HISTORY]);
  endfunction

  function automatic string snapshot_text();
    string text;
    text = "";
    for (int k = 0; k < 7; k++) text = {text, $sformatf("%0d ", $signed(snapshot_coeff[k]))};
    return {text, $sformatf("wander %0d", $signed(snapshot_wander))};
  endfunction

  // the receive domain captures at an edge between the request and the answer
  task automatic check_running_snapshot();
    longint first;
    longint last;
    int reads;
    bit found;
    first = edges;
    snapshot(40, reads);
    last = edges;
    found = 1'b0;
    for (longint entry = first - 1; entry < last && !found; entry++)
      if (snapshot_matches(int'(entry))) found = 1'b1;
    if (last - first + 1 > HISTORY) fail("snapshot took too long to compare");
    if (found) $display("snapshot %s matches the model", snapshot_text());
    else fail($sformatf("snapshot %s matches no model state of rx edges %0d to %0d (model %0d %0d %0d %0d %0d %0d wander %0d)",
                     snapshot_text(), first - 1, last - 1, model.accumulator[0], model.accumulator[1],
                     model.accumulator[2], model.accumulator[3], model.accumulator[4], model.accumulator[5],
                     model.wander));
  endtask

  // receive stream
  bit recording = 1'b0;
  logic [31:0] stream_data[$];
  logic [1:0] stream_flags[$];

  always @(posedge pll_full) begin
    #1;
    if (recording && rx_valid === 1'b1) begin
      stream_data.push_back(rx_data);
      stream_flags.push_back({rx_last, rx_error});
    end
  end

  task automatic wait_status(input int field, input bit value, input int limit, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      bus_read(REG_STATUS, status);
      reads++;
      if (reads > limit) fail({"timed out waiting for ", what});
    end while (status[field] !== value);
  endtask

  // a frame cut by lost word lock ends with one word flagged last and error, with data 0
  task automatic check_cut_frame();
    int count;
    bus_write(REG_CTRL, 32'h1);
    source = SOURCE_LINE;
    recording = 1'b1;
    wait_status(0, 1'b1, 2000, "link up from the line");
    line.phase = LINE_FRAME_NEXT;
    wait_status(1, 1'b0, 4000, "word lock to drop on the dead line");
    #2000;
    recording = 1'b0;
    count = stream_data.size();
    $display("cut frame: %0d words streamed", count);
    if (count < line.payload_words + 1) fail($sformatf("cut frame streamed %0d words", count));
    for (int i = 0; i < line.payload_words; i++)
      if (stream_data[i] !== line_source::payload(i))
        fail($sformatf("payload word %0d streamed as %08h, sent %08h", i, stream_data[i], line_source::payload(i)));
    for (int i = 0; i < count - 1; i++)
      if (stream_flags[i] !== 2'b00) fail($sformatf("stream word %0d of %0d flagged %b", i, count, stream_flags[i]));
    if (stream_flags[count - 1] !== 2'b11) fail("the cut frame's last word is not flagged last and error");
    if (stream_data[count - 1] !== 32'h0)
      fail($sformatf("the closing word of the cut frame carries %08h", stream_data[count - 1]));
  endtask

  function automatic logic [31:0] ctrl_value(input bit lms, input bit wander);
    return {28'h0, wander, lms, 2'b00};
  endfunction

  // runs
  initial begin
    bit wander_run;
    bit moved;
    int reads;

    wander_run = !$test$plusargs("held_wander");
    foreach (channel_state[k]) channel_state[k] = -1.0;
    precoded[0] = 1'b0;
    precoded[1] = 1'b0;

    #1;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS + 20.0);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    // configuration, then the model joins the block in its start state
    // +held_wander also takes large steps and other levels, and holds the wander estimate at 0
    model.lms_enable = 1'b1;
    model.wander_enable = wander_run;
    if (wander_run) begin
      bus_write(REG_CTRL, ctrl_value(1'b1, 1'b1));
    end else begin
      model.lms_step = 3;
      model.wander_step = 2;
      model.level = 140;
      model.threshold = 60;
      bus_write(REG_CTRL, ctrl_value(1'b1, 1'b0));
      bus_write(REG_LMS_CFG, 32'h0000_0203);
      bus_write(REG_SLICER_CFG, {6'h0, 10'd60, 6'h0, 10'd140});
    end
    #1000;
    @(posedge cdr_full);
    #0.5;
    model.reset();
    begin
      bit lms;
      bit wander;
      lms = model.lms_enable;
      wander = model.wander_enable;
      model.lms_enable = 1'b0;
      model.wander_enable = 1'b0;
      repeat (8) model.clock(current_row);
      model.lms_enable = lms;
      model.wander_enable = wander;
    end
    checking = 1'b1;

    // channel stream, with a snapshot in mid-stream and one at the end
    source = SOURCE_CHANNEL;
    rx_cycles(STREAM_CYCLES / 2);
    check_running_snapshot();
    rx_cycles(STREAM_CYCLES / 2);
    check_running_snapshot();
    $display("rx edges checked %0d", edges);

    // rst_rx_n alone with adaptation off brings back the start values
    checking = 1'b0;
    bus_write(REG_CTRL, ctrl_value(1'b0, 1'b0));
    #1000;
    snapshot(40, reads);
    $display("before rst_rx_n: %s", snapshot_text());
    moved = 1'b0;
    for (int k = 0; k < 7; k++)
      if (k != 1 && snapshot_coeff[k] !== 32'h0) moved = 1'b1;
    if (!moved) fail("no tap left its start value before the receive reset");
    source = SOURCE_NEUTRAL;
    @(posedge cdr_full);
    #2.3;
    rst_rx_n = 1'b0;
    #(RESET_NS);
    rst_rx_n = 1'b1;
    #1000;
    snapshot(40, reads);
    for (int k = 0; k < 7; k++) begin
      logic [31:0] start_top;
      logic [31:0] start_whole;
      start_top = (k == 1) ? 32'd64 : 32'd0;
      start_whole = (k == 1) ? 32'h0010_0000 : 32'd0;
      if (snapshot_coeff[k] !== start_top && snapshot_coeff[k] !== start_whole)
        fail($sformatf("COEFF%0d reads %0d after rst_rx_n, not its start value", k, $signed(snapshot_coeff[k])));
    end
    if (snapshot_wander !== 32'h0) fail($sformatf("WANDER reads %0d after rst_rx_n", $signed(snapshot_wander)));

    // a capture while the receive domain is in reset answers at once with zeros
    rst_rx_n = 1'b0;
    #300;
    snapshot(12, reads);
    for (int k = 0; k < 7; k++)
      if (snapshot_coeff[k] !== 32'h0)
        fail($sformatf("COEFF%0d reads %0d from a snapshot in rst_rx_n", k, $signed(snapshot_coeff[k])));
    if (snapshot_wander !== 32'h0) fail("WANDER is not 0 from a snapshot in rst_rx_n");
    $display("snapshot in rst_rx_n answered after %0d reads with zeros", reads);
    rst_rx_n = 1'b1;
    #500;

    check_cut_frame();

    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
