`timescale 1ns/1ps

package dsp_line;

  localparam logic [31:0] MARKER = 32'h4B1E_D2A7;
  localparam logic [7:0] TYPE_HDR = 8'hA5;
  localparam logic [7:0] TYPE_IDLE = 8'h96;
  localparam logic [7:0] TYPE_INIT = 8'h69;
  localparam logic [7:0] INIT_RESTART_SEEN = 8'h02;
  localparam logic [7:0] INIT_SEEN = 8'h04;
  localparam int LEVEL = 22;

  typedef enum {LINE_INIT, LINE_FRAME_NEXT, LINE_FRAME, LINE_DEAD} line_phase_t;

  function automatic logic [7:0] crc8(input logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc ^= 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [31:0] control_word(input logic [7:0] kind, input logic [7:0] seq, input logic [7:0] aux);
    return {kind, seq, aux, crc8({kind, seq, aux})};
  endfunction

  // transmit side of the far end, from line words to precoded bits and ideal 1-D^2 samples
  class line_source;
    line_phase_t phase;
    int position;
    int frame_index;
    int payload_words;
    logic [31:0] word;
    bit word_is_marker;
    int bit_index;
    logic [57:0] scrambled;
    logic [1:0] precoded;

    function new();
      phase = LINE_INIT;
      position = 0;
      frame_index = 0;
      payload_words = 8;
      word = 32'h0;
      word_is_marker = 1'b0;
      bit_index = 0;
      scrambled = 58'h0;
      precoded = 2'b00;
    endfunction

    static function logic [31:0] payload(input int index);
      return 32'h5EED_0000 ^ (index * 32'h0101_0103);
    endfunction

    // a frame always starts right after a control slot, so every slot carries distance 0
    function void next_word();
      int slot;
      slot = position;
      position = (position + 1) % 64;
      word_is_marker = slot == 0;
      if (slot == 0) begin
        word = MARKER;
        return;
      end
      if (slot == 1 && phase == LINE_FRAME_NEXT) begin
        phase = LINE_FRAME;
        frame_index = 0;
        word = control_word(TYPE_IDLE, 8'h00, 8'h00);
        return;
      end
      case (phase)
        LINE_INIT: word = control_word(TYPE_INIT, 8'h00, INIT_SEEN | INIT_RESTART_SEEN);
        LINE_FRAME: begin
          if (frame_index == 0) word = control_word(TYPE_HDR, 8'h00, 8'hFF);
          else word = payload(frame_index - 1);
          frame_index++;
          if (frame_index > payload_words) phase = LINE_DEAD;
        end
        default: word = control_word(TYPE_IDLE, 8'h00, 8'h00);
      endcase
    endfunction

    function int next_sample();
      logic data;
      logic sent;
      int sample;
      if (bit_index == 0 && phase == LINE_DEAD) return 0;
      if (bit_index == 0) next_word();
      data = word[bit_index];
      bit_index = (bit_index + 1) % 32;
      if (!word_is_marker) begin
        data = data ^ scrambled[38] ^ scrambled[57];
        scrambled = {scrambled[56:0], data};
      end
      sent = data ^ precoded[1];
      sample = LEVEL * (int'(sent) - int'(precoded[1]));
      precoded = {precoded[0], sent};
      return sample;
    endfunction
  endclass

endpackage
