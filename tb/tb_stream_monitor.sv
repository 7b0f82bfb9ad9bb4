`timescale 1ns/1ps

module tb_stream_monitor (
  input logic        pll_full,
  input logic        pll_half,
  input logic        rst_core_n,
  input logic [31:0] rx_data,
  input logic        rx_valid,
  input logic        rx_last,
  input logic        rx_error,
  input logic        rx_rate_half
);

  import tb_protocol::*;

  logic [31:0] words[MAX_FRAME_WORDS];
  int length = 0;
  bit rate_half = 0;
  bit reset_seen = 0;
  int settle_ticks = 0;

  always @(negedge rst_core_n) reset_seen = 1'b1;

  always @(posedge rst_core_n) settle_ticks = RATE_SETTLE;

  // a core reset wakes the wait, since pll_half may be stopped
  task automatic tick;
    if (rate_half) @(posedge pll_half or negedge rst_core_n);
    else @(posedge pll_full);
    #(core_port_ns);
  endtask

  function automatic bit same_as(input int index);
    if (inbound[index].length != length) return 0;
    for (int k = 0; k < length; k++)
      if (words[k] !== payload_word(inbound[index].id, k)) return 0;
    return 1;
  endfunction

  // a flagged frame of full length differs from a far-end frame in at most the one word that the line
  // corrupted; any other is a frame cut short, closed by one extra word of data 0
  function automatic bit full_length_frame();
    foreach (inbound[index]) begin
      int differences;
      if (inbound[index].length != length) continue;
      differences = 0;
      for (int k = 0; k < length && differences <= 1; k++)
        if (words[k] !== payload_word(inbound[index].id, k)) differences++;
      if (differences <= 1) return 1;
    end
    return 0;
  endfunction

  task automatic frame_end(input bit flagged);
    if (flagged) begin
      if (words[length - 1] !== 32'h0 && !full_length_frame())
        fail($sformatf("a frame cut short after %0d words is closed with data %08h, not 0", length - 1,
                       words[length - 1]));
      inbound_flagged++;
      note($sformatf("rx stream frame of %0d words ends with rx_error", length));
      if (inbound_flagged > inbound_flag_allowed)
        fail($sformatf("rx_error on a frame of %0d words that the line did not corrupt (%0d flagged, %0d allowed)",
                       length, inbound_flagged, inbound_flag_allowed));
      return;
    end
    // frames lost with the far end's own buffer are skipped
    while (inbound_next < inbound.size() && inbound[inbound_next].epoch < 0 && !same_as(inbound_next))
      inbound_next++;
    if (inbound_next < inbound.size() && same_as(inbound_next)) begin
      detail($sformatf("rx stream delivers frame %0d", inbound_next));
      inbound_next++;
      inbound_delivered++;
      return;
    end
    for (int index = inbound_repeat_floor; index < inbound_next; index++) begin
      if (same_as(index)) begin
        note($sformatf("stream repeats frame %0d after a core reset", index));
        inbound_next = index + 1;
        inbound_repeats++;
        return;
      end
    end
    if (inbound_next >= inbound.size()) begin
      fail($sformatf("rx stream delivered a frame of %0d words with nothing outstanding", length));
    end else begin
      int found;
      found = -1;
      foreach (inbound[index]) if (found < 0 && same_as(index)) found = index;
      fail($sformatf("rx stream frame of %0d words without rx_error is far-end frame %0d, expected frame %0d (%0d words)",
                     length, found, inbound_next, inbound[inbound_next].length));
    end
  endtask

  initial begin
    rate_half = 1'b0;
    length = 0;
    forever begin
      tick();

      if (reset_seen || !rst_core_n) begin
        if (outputs_valid && rx_valid !== 1'b0 && !rst_core_n) fail("rx_valid is high during core reset");
        length = 0;
        reset_seen = 1'b0;
        rate_half = rx_rate_half;
        continue;
      end

      if (settle_ticks > 0) begin
        if (rx_valid) fail("rx_valid rose during the settling time after core reset or rate change");
        settle_ticks--;
      end
      if (rx_rate_half !== rate_half) begin
        if (rx_valid) fail("rx_valid is high where the rate select changes");
        settle_ticks = RATE_SETTLE;
        rate_half = rx_rate_half;
      end

      if (rx_valid === 1'b1) begin
        if ($isunknown({rx_data, rx_last, rx_error})) fail("rx stream carries an unknown value");
        if (length >= MAX_FRAME_WORDS) fail("rx stream frame runs past 256 words");
        words[length] = rx_data;
        length++;
        if (rx_error && !rx_last) fail("rx_error without rx_last");
        if (rx_last) begin
          frame_end(rx_error);
          length = 0;
        end
      end else if (rx_valid !== 1'b0) begin
        fail("rx_valid is unknown");
      end
    end
  end

endmodule
