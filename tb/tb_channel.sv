`timescale 1ns/1ps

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
    cycle++;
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
  task automatic observe(input logic [15:0] decisions, input logic [7:0] errors);
    longint position;
    longint index;
    int best;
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
