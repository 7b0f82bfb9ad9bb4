`timescale 1ns/1ps

`include "dsp_model.sv"

module tb_channel;

  import tb_protocol::*;

  // pulse response at symbol offsets -1 to 4, in units of the sent level
  localparam int TAPS = 6;
  localparam real RESPONSE[TAPS] = '{0.06, 1.0, 0.14, -0.93, -0.11, 0.05};
  localparam real GAIN = 11.0;
  localparam real AC_POLE = 1.0 / 2048.0;
  localparam real DRIFT = 0.25;
  localparam real DRIFT_STEP = 2.0 * 3.14159265 * 4.0e-5;
  localparam int HISTORY = 2048;
  localparam int LATENCY_MIN = 16;
  localparam int LATENCY_MAX = 80;
  localparam int TRAIN_CYCLES = 200;

  real noise_sigma = 0.6;
  real coupling_state = 0.0;
  real drift_phase = 0.7;
  real symbols[TAPS];
  longint cycle = 0;
  longint symbol_count = 0;
  logic signed [1:0] ideal[HISTORY];
  int sample_level[HISTORY];

  // decision checking
  bit check_enable = 0;
  longint check_start_cycle = 0;
  int mismatch[LATENCY_MAX + 1];
  int latency_symbols = -1;
  longint checked = 0;
  longint decision_errors = 0;
  int allowed_errors = 0;
  bit [7:0] error_high_seen = '0;
  bit [7:0] error_low_seen = '0;

  // error signs, judged with the cursor at 1.0 and the other taps at 0, where the sample sits
  // further from its level than the wander estimate can move it
  bit sign_check = 0;
  longint signs_checked = 0;
  longint signs_wrong = 0;
  localparam int SIGN_MARGIN = 48;

  // bit-exact model of the receive DSP
  // From a receive reset the samples are held at a row that keeps both loops still, whatever the
  // configuration, so the model can join the block in its start state once the reload has acted.
  localparam int JOIN_CYCLES = 200;
  localparam int MODEL_HISTORY = 512;
  dsp_model::receive_dsp model = new();
  bit neutral = 0;
  bit model_check = 0;
  bit model_half = 0;
  int join_wait = -1;
  logic [47:0] driven = '0;
  longint model_edges = 0;
  longint model_checked = 0;
  longint coefficient_history[MODEL_HISTORY][dsp_model::TAPS];
  longint wander_history[MODEL_HISTORY];

  initial begin
    for (int k = 0; k < TAPS; k++) symbols[k] = -1.0;
    for (int n = 0; n < HISTORY; n++) ideal[n] = 2'sd0;
    for (int n = 0; n < HISTORY; n++) sample_level[n] = 0;
  end

  function automatic real gaussian();
    real total;
    total = 0.0;
    for (int k = 0; k < 4; k++) total = total + real'($urandom % 65536) / 65536.0;
    return (total - 2.0) * 1.732;
  endfunction

  // takes one symbol, the newest, and gives the sample of the symbol before it
  function automatic int sample_of(input bit line_bit);
    real value;
    int level;
    for (int k = TAPS - 1; k > 0; k--) symbols[k] = symbols[k - 1];
    symbols[0] = line_bit ? 1.0 : -1.0;
    value = 0.0;
    for (int k = 0; k < TAPS; k++) value = value + RESPONSE[k] * symbols[k];
    coupling_state = coupling_state + AC_POLE * (value - coupling_state);
    value = value - coupling_state + DRIFT * $sin(drift_phase) + noise_sigma * gaussian() / GAIN;
    drift_phase = drift_phase + DRIFT_STEP;
    level = int'($floor(GAIN * value + 0.5));
    if (level > 31) level = 31;
    if (level < -32) level = -32;
    return level;
  endfunction

  // eight new symbols in, the samples of the eight before them out
  task automatic send(input logic [7:0] line_bits, output logic [47:0] samples);
    int level;
    for (int lane = 0; lane < 8; lane++) begin
      level = sample_of(line_bits[lane]);
      samples[6 * lane +: 6] = 6'(level);
      sample_level[symbol_count % HISTORY] = level;
      ideal[symbol_count % HISTORY] = (symbols[1] == symbols[3]) ? 2'sd0 : (symbols[1] > 0.0 ? 2'sd1 : -2'sd1);
      symbol_count++;
    end
    if (neutral) samples = neutral_row();
    driven = samples;
    cycle++;
  endtask

  // model control

  // every sample at or above 0 and four lanes erring high
  function automatic logic [47:0] neutral_row();
    logic [47:0] row;
    for (int lane = 0; lane < 8; lane++) row[6 * lane +: 6] = (lane >= 4) ? 6'd1 : 6'd0;
    return row;
  endfunction

  function automatic dsp_model::row_t unpack(input logic [47:0] samples);
    dsp_model::row_t row;
    for (int lane = 0; lane < 8; lane++) row[lane] = int'($signed(samples[6 * lane +: 6]));
    return row;
  endfunction

  function automatic void hold_model();
    neutral = 1'b1;
    model_check = 1'b0;
    join_wait = -1;
  endfunction

  function automatic void stop_model();
    neutral = 1'b0;
    model_check = 1'b0;
    join_wait = -1;
  endfunction

  // the bus configuration that the receive domain reloads
  function automatic void configure_model(input bit lms_enable, input bit wander_enable, input int lms_step,
                                          input int wander_step, input int level, input int threshold);
    model.lms_enable = lms_enable;
    model.wander_enable = wander_enable;
    model.lms_step = lms_step;
    model.wander_step = wander_step;
    model.level = level;
    model.threshold = threshold;
  endfunction

  function automatic void join_model();
    neutral = 1'b1;
    model_check = 1'b0;
    join_wait = JOIN_CYCLES;
  endfunction

  function automatic void record_model();
    for (int k = 0; k < dsp_model::TAPS; k++) coefficient_history[model_edges % MODEL_HISTORY][k] = model.accumulator[k];
    wander_history[model_edges % MODEL_HISTORY] = model.wander;
  endfunction

  // one receive edge of the model against the block, before the next samples are driven
  task automatic model_step(input logic [15:0] decisions, input logic [7:0] errors, input bit half);
    if (join_wait >= 0 && half != model_half) begin
      model_half = half;
      join_wait = JOIN_CYCLES;
    end
    if (model_check && half != model_half) begin
      note("receive DSP model stops at the rate change");
      stop_model();
    end
    if (join_wait > 0) begin
      join_wait--;
      return;
    end
    if (join_wait == 0) begin
      bit lms;
      bit wander;
      join_wait = -1;
      model.reset();
      lms = model.lms_enable;
      wander = model.wander_enable;
      model.lms_enable = 1'b0;
      model.wander_enable = 1'b0;
      repeat (8) model.clock(unpack(neutral_row()));
      model.lms_enable = lms;
      model.wander_enable = wander;
      neutral = 1'b0;
      model_check = 1'b1;
      detail("receive DSP model joins the block");
    end else if (model_check) begin
      model.clock(unpack(driven));
    end else begin
      return;
    end
    model_edges++;
    record_model();
    model_checked++;
    if (decisions !== model.out_decisions || errors !== model.out_errors)
      fail($sformatf("fe_decisions %04h fe_errors %02h, the receive DSP model gives %04h %02h (%0d cycles checked)",
                     decisions, errors, model.out_decisions, model.out_errors, model_checked));
  endtask

  function automatic logic signed [1:0] decoded(input logic [1:0] code);
    case (code)
      2'b01: return 2'sd1;
      2'b11: return -2'sd1;
      default: return 2'sd0;
    endcase
  endfunction

  task automatic restart_check;
    check_enable = 1'b1;
    check_start_cycle = cycle;
    latency_symbols = -1;
    for (int k = 0; k <= LATENCY_MAX; k++) mismatch[k] = 0;
  endtask

  // the decisions seen in this cycle against those of the symbols already sent
  task automatic observe(input logic [15:0] decisions, input logic [7:0] errors, input bit half);
    longint position;
    longint index;
    int best;
    model_step(decisions, errors, half);
    if (!check_enable) return;
    foreach (decisions[bit_index])
      if ($isunknown(decisions[bit_index])) begin
        fail("fe_decisions is unknown while the receiver runs");
        return;
      end
    for (int lane = 0; lane < 8; lane++) begin
      if (decisions[2 * lane +: 2] == 2'b10) fail($sformatf("fe_decisions lane %0d carries the unused code", lane));
      if (errors[lane]) error_high_seen[lane] = 1'b1;
      else error_low_seen[lane] = 1'b1;
    end
    position = 8 * cycle;
    if (latency_symbols < 0) begin
      if (cycle - check_start_cycle < TRAIN_CYCLES / 4) return;
      for (int candidate = LATENCY_MIN; candidate <= LATENCY_MAX; candidate++)
        for (int lane = 0; lane < 8; lane++) begin
          index = position + lane - candidate;
          if (index >= 0 && decoded(decisions[2 * lane +: 2]) != ideal[index % HISTORY]) mismatch[candidate]++;
        end
      if (cycle - check_start_cycle >= TRAIN_CYCLES) begin
        best = LATENCY_MIN;
        for (int candidate = LATENCY_MIN; candidate <= LATENCY_MAX; candidate++)
          if (mismatch[candidate] < mismatch[best]) best = candidate;
        if (mismatch[best] > 8 * TRAIN_CYCLES / 50)
          fail($sformatf("fe_decisions do not follow the sent symbols at any latency (best %0d symbols, %0d of %0d wrong)",
                         best, mismatch[best], 6 * TRAIN_CYCLES));
        latency_symbols = best;
        note($sformatf("decisions follow the samples by %0d symbols", best));
      end
      return;
    end
    if (sign_check)
      for (int lane = 0; lane < 8; lane++) begin
        int margin;
        index = position + lane - latency_symbols;
        margin = 8 * sample_level[index % HISTORY] - 176 * int'(ideal[index % HISTORY]);
        if (margin >= SIGN_MARGIN || margin <= -SIGN_MARGIN) begin
          signs_checked++;
          if (errors[lane] != (margin > 0)) signs_wrong++;
        end
      end
    for (int lane = 0; lane < 8; lane++) begin
      index = position + lane - latency_symbols;
      checked++;
      if (decoded(decisions[2 * lane +: 2]) != ideal[index % HISTORY]) begin
        decision_errors++;
        if (decision_errors > allowed_errors)
          fail($sformatf("fe_decisions lane %0d is %0d, the sent symbol gives %0d (%0d errors in %0d)", lane,
                         decoded(decisions[2 * lane +: 2]), ideal[index % HISTORY], decision_errors, checked));
      end
    end
  endtask

  // worst symbol from the sample port to the decision port, in receive cycles
  function automatic int latency_cycles();
    if (latency_symbols < 0) return -1;
    return (latency_symbols + 7) / 8;
  endfunction

endmodule
