`timescale 1ns/1ps

module tb_packetizer (
  input  logic        pll_full,
  input  logic        pll_half,
  input  logic        rst_core_n,
  input  logic        pkt_ready,
  input  logic        pkt_rate_half,
  output logic [31:0] pkt_data,
  output logic        pkt_valid,
  output logic        pkt_last
);

  import tb_protocol::*;

  // traffic settings, changed by the test
  bit enable = 0;
  int frames_left = -1;
  int min_length = 1;
  int max_length = 1;
  int gap_percent = 0;

  // state of the frame being offered
  int unsigned next_id = 32'h8000_0000;
  int unsigned frame_id = 0;
  int frame_length = 0;
  int word_index = 0;
  bit in_frame = 0;

  // counts and observations
  int frames_accepted = 0;
  int words_accepted = 0;
  bit rate_half = 0;
  bit reset_seen = 0;
  int settle_ticks = 0;

  initial begin
    pkt_data = 32'h0;
    pkt_valid = 1'b0;
    pkt_last = 1'b0;
  end

  always @(negedge rst_core_n) begin
    reset_seen = 1'b1;
    core_epoch++;
  end

  always @(posedge rst_core_n) settle_ticks = RATE_SETTLE;

  // a core reset wakes the wait, since pll_half may be stopped
  task automatic tick;
    if (rate_half) @(posedge pll_half or negedge rst_core_n);
    else @(posedge pll_full);
    #(core_port_ns);
  endtask

  task automatic start_frame;
    frame_id = next_id;
    next_id++;
    frame_length = (max_length > min_length) ? min_length + int'($urandom % (max_length - min_length + 1))
                                             : min_length;
    word_index = 0;
    in_frame = 1'b1;
  endtask

  task automatic offer;
    pkt_valid = 1'b1;
    pkt_data = payload_word(frame_id, word_index);
    pkt_last = (word_index == frame_length - 1);
  endtask

  task automatic withdraw;
    pkt_valid = 1'b0;
    pkt_data = $urandom;
    pkt_last = $urandom_range(0, 1);
  endtask

  task automatic abandon_frame;
    in_frame = 1'b0;
    withdraw();
  endtask

  // the word offered before this edge was taken if pkt_ready stood high in the same cycle
  logic ready_before = '0;
  bit taken = 0;

  initial begin
    ready_before = 1'b0;
    rate_half = 1'b0;
    forever begin
      tick();

      if (reset_seen || !rst_core_n) begin
        if (outputs_valid && pkt_ready !== 1'b0 && !rst_core_n) fail("pkt_ready is high during core reset");
        reset_seen = 1'b0;
        ready_before = 1'b0;
        if (in_frame) abandon_frame();
        rate_half = pkt_rate_half;
        continue;
      end

      taken = pkt_valid && ready_before;
      if (taken) begin
        words_accepted++;
        if (pkt_last) begin
          outbound.push_back('{id: frame_id, length: (frame_length > MAX_FRAME_WORDS) ? MAX_FRAME_WORDS : frame_length,
                               epoch: core_epoch});
          frames_accepted++;
          in_frame = 1'b0;
          if (frames_left > 0) frames_left--;
        end else begin
          word_index++;
        end
      end

      // pkt_ready stays low after reset and around a rate change
      if (settle_ticks > 0) begin
        if (pkt_ready) fail($sformatf("pkt_ready rose %0d cycles after core reset or rate change",
                                      RATE_SETTLE - settle_ticks));
        settle_ticks--;
      end
      if (pkt_rate_half !== rate_half) begin
        if (pkt_ready || ready_before) fail("pkt_ready is high where the rate select changes");
        settle_ticks = RATE_SETTLE;
        rate_half = pkt_rate_half;
      end
      ready_before = pkt_ready;

      // next offer, held until taken
      if (pkt_valid && !taken) begin
        offer();
      end else begin
        if (!in_frame && enable && frames_left != 0) start_frame();
        if (in_frame && $urandom_range(0, 99) >= gap_percent) offer();
        else withdraw();
      end
    end
  end

  // checks for frames that the far end delivers


  function automatic bit same_frame(input int unsigned id, input int length, input int received_length,
                                    input logic [31:0] words[MAX_FRAME_WORDS]);
    if (received_length != length) return 0;
    for (int k = 0; k < length; k++)
      if (words[k] !== payload_word(id, k)) return 0;
    return 1;
  endfunction

  task automatic check_delivery(input int length, input logic [31:0] words[MAX_FRAME_WORDS],
                                output int unsigned id);
    id = 0;
    forever begin
      if (outbound.size() == 0) begin
        if (outbound_repeat_ok) begin
          foreach (outbound_history[i])
            if (same_frame(outbound_history[i], length, length, words)) begin
              outbound_repeats++;
              return;
            end
        end
        fail($sformatf("far end received a frame of %0d words that the packetizer never sent", length));
        return;
      end
      if (same_frame(outbound[0].id, outbound[0].length, length, words)) begin
        id = outbound[0].id;
        outbound_history.push_back(outbound[0].id);
        if (outbound_history.size() > 2 * WINDOW) void'(outbound_history.pop_front());
        void'(outbound.pop_front());
        outbound_delivered++;
        outbound_repeat_ok = 0;
        return;
      end
      if (outbound[0].epoch < core_epoch) begin
        void'(outbound.pop_front());
        continue;
      end
      if (outbound_repeat_ok) begin
        foreach (outbound_history[i])
          if (same_frame(outbound_history[i], length, length, words)) begin
            outbound_repeats++;
            return;
          end
      end
      fail($sformatf("far end received frame of %0d words out of order or corrupted, expected id %0h of %0d words (word0 %08h, expected %08h)",
                     length, outbound[0].id, outbound[0].length, words[0], payload_word(outbound[0].id, 0)));
      return;
    end
  endtask

  // frames lost to a core reset of this end
  task automatic drop_before_epoch;
    while (outbound.size() > 0 && outbound[0].epoch < core_epoch) void'(outbound.pop_front());
  endtask

endmodule
