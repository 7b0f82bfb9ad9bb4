`timescale 1ns/1ps

package dsp_model;

  localparam int TAPS = 6;
  localparam int LANES = 8;
  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int ACCUMULATOR_WIDTH = 22;
  localparam int ACCUMULATOR_FRACTION = 20;
  localparam int COEFFICIENT_FRACTION = 6;
  localparam int WANDER_FRACTION = 14;
  localparam int WANDER_LIMIT = 256;

  typedef int row_t[LANES];

  function automatic longint saturate(input longint value, input int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  class receive_dsp;
    bit lms_enable;
    bit wander_enable;
    int lms_step;
    int wander_step;
    int level;
    int threshold;

    // r0 and the late samples of the cycle before
    int samples[LANES];
    int history[TAPS-1];

    // r1, r2
    longint partial[LANES][PAIRS];
    int equalized[LANES];

    // r3
    int decisions[LANES];
    bit errors[LANES];
    longint wander;

    // r4
    logic [15:0] out_decisions;
    logic [7:0] out_errors;

    longint accumulator[TAPS];
    bit sign_delay[3][LANES];
    bit sign_history[TAPS-1];

    function new();
      lms_enable = 1;
      wander_enable = 1;
      lms_step = 8;
      wander_step = 5;
      level = 176;
      threshold = 88;
      reset();
    endfunction

    function void reset();
      foreach (samples[i]) samples[i] = 0;
      foreach (history[i]) history[i] = 0;
      foreach (partial[i, p]) partial[i][p] = 0;
      foreach (equalized[i]) equalized[i] = 0;
      foreach (decisions[i]) decisions[i] = 0;
      foreach (errors[i]) errors[i] = 0;
      wander = 0;
      out_decisions = 16'h0;
      out_errors = 8'h0;
      foreach (accumulator[k]) accumulator[k] = 0;
      accumulator[1] = longint'(1) <<< ACCUMULATOR_FRACTION;
      foreach (sign_delay[d, i]) sign_delay[d][i] = 0;
      foreach (sign_history[i]) sign_history[i] = 0;
    endfunction

    function int coefficient(input int k);
      if (k >= TAPS) return 0;
      return int'(accumulator[k] >>> (ACCUMULATOR_FRACTION - COEFFICIENT_FRACTION));
    endfunction

    function void clock(input row_t port);
      int c[TAPS];
      longint scale;
      longint wander_integer;
      int ones;
      bit hold;
      longint step;
      bit window_signs[TAPS-1+LANES];
      int window[TAPS-1+LANES];
      int next_decisions[LANES];
      bit next_errors[LANES];
      longint next_accumulator[TAPS];
      int next_equalized[LANES];
      longint next_partial[LANES][PAIRS];

      foreach (c[k]) c[k] = coefficient(k);
      scale = longint'(1) <<< WANDER_FRACTION;

      // r4
      for (int lane = 0; lane < LANES; lane++) begin
        out_decisions[2*lane +: 2] = 2'(decisions[lane]);
        out_errors[lane] = errors[lane];
      end

      // slicer against the wander estimate at full precision
      ones = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        longint y;
        int d;
        y = longint'(equalized[lane]) * scale;
        if (y > wander + threshold * scale) d = 1;
        else if (y < wander - threshold * scale) d = -1;
        else d = 0;
        next_decisions[lane] = d;
        next_errors[lane] = y > wander + longint'(level * d) * scale;
        ones += next_errors[lane];
      end

      // wander update
      wander_integer = wander >>> WANDER_FRACTION;
      hold = !wander_enable || (wander_integer >= WANDER_LIMIT && ones > 4) ||
             (wander_integer < -WANDER_LIMIT && ones < 4);
      step = hold ? 0 : longint'(ones - 4) <<< (15 - wander_step);

      // sign-sign lms on the r3 error signs
      for (int i = 0; i < TAPS - 1; i++) window_signs[i] = sign_history[i];
      for (int i = 0; i < LANES; i++) window_signs[TAPS-1+i] = sign_delay[2][i];
      foreach (next_accumulator[k]) begin
        int agree;
        agree = 0;
        for (int lane = 0; lane < LANES; lane++) agree += errors[lane] ^ window_signs[TAPS - 1 + lane - k];
        next_accumulator[k] = accumulator[k];
        if (lms_enable)
          next_accumulator[k] = saturate(accumulator[k] - (longint'(agree - 4) <<< (16 - lms_step)), ACCUMULATOR_WIDTH);
      end

      // r2
      for (int lane = 0; lane < LANES; lane++) begin
        longint total;
        total = 0;
        for (int p = 0; p < PAIRS; p++) total += partial[lane][p];
        next_equalized[lane] = int'(saturate((total + 4) >>> 3, 10));
      end

      // r1
      for (int i = 0; i < TAPS - 1; i++) window[i] = history[i];
      for (int i = 0; i < LANES; i++) window[TAPS-1+i] = samples[i];
      for (int lane = 0; lane < LANES; lane++) begin
        for (int p = 0; p < PAIRS; p++) next_partial[lane][p] = 0;
        for (int k = 0; k < TAPS; k++)
          next_partial[lane][k/2] += longint'(window[lane + TAPS - 1 - k]) * c[k];
      end

      // commit
      for (int i = 0; i < TAPS - 1; i++) sign_history[i] = sign_delay[2][LANES - (TAPS - 1) + i];
      sign_delay[2] = sign_delay[1];
      sign_delay[1] = sign_delay[0];
      for (int i = 0; i < LANES; i++) sign_delay[0][i] = samples[i] < 0;
      decisions = next_decisions;
      errors = next_errors;
      wander = wander + step;
      accumulator = next_accumulator;
      equalized = next_equalized;
      partial = next_partial;
      for (int i = 0; i < TAPS - 1; i++) history[i] = samples[LANES - (TAPS - 1) + i];
      foreach (samples[i]) samples[i] = port[i];
    endfunction
  endclass

endpackage
