module rx_frame_engine (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        line_valid,
  input  wire [32:0] line_word,
  input  wire        word_lock,
  input  wire        link_up,
  input  wire        restart_expected,
  output reg  [31:0] rx_data,
  output reg         rx_valid,
  output reg         rx_last,
  output reg         rx_error,
  output reg         control_valid,
  output reg  [2:0]  control_type,
  output reg  [7:0]  control_seq,
  output reg  [7:0]  control_aux,
  output reg         header_seen,
  output reg  [7:0]  expected_seq,
  output reg         ack_request,
  output reg         nack_request,
  output reg         hunting,
  output reg         frame_good,
  output reg         frame_error
);

  localparam [7:0] TYPE_HEADER = 8'hA5;
  localparam [7:0] TYPE_IDLE = 8'h96;
  localparam [7:0] TYPE_ACK = 8'hC3;
  localparam [7:0] TYPE_NACK = 8'h5A;
  localparam [7:0] TYPE_INIT = 8'h69;
  localparam [7:0] NO_BOUNDARY = 8'hFF;

  localparam [1:0] KIND_IDLE = 2'd0;
  localparam [1:0] KIND_INIT = 2'd3;

  localparam [2:0] STATE_HUNT = 3'd0;
  localparam [2:0] STATE_SKIP = 3'd1;
  localparam [2:0] STATE_BOUNDARY = 3'd2;
  localparam [2:0] STATE_PAYLOAD = 3'd3;
  localparam [2:0] STATE_CHECK = 3'd4;

  localparam [1:0] MODE_OTHER = 2'd0;
  localparam [1:0] MODE_DELIVER = 2'd1;
  localparam [1:0] MODE_DUPLICATE = 2'd2;

  // crc helpers, msb first
  function [31:0] crc32_shift;
    input [31:0] crc;
    input [31:0] data;
    integer b;
    reg feedback;
    begin
      crc32_shift = crc;
      for (b = 31; b >= 0; b = b - 1) begin
        feedback = crc32_shift[31] ^ data[b];
        crc32_shift = {crc32_shift[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'd0);
      end
    end
  endfunction

  function [7:0] crc8_of;
    input [23:0] data;
    integer b;
    reg feedback;
    begin
      crc8_of = 8'd0;
      for (b = 23; b >= 0; b = b - 1) begin
        feedback = crc8_of[7] ^ data[b];
        crc8_of = {crc8_of[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'd0);
      end
    end
  endfunction

  // descrambler
  // History bit j holds line bit n-58+j for the first bit n of the word, so
  // both taps of all 32 bits come from the history. The history is cleared
  // while word lock is low, so every lock starts from an empty history, as a
  // far end that has just left reset starts its scrambler.
  reg  [57:0] descrambler_history;
  wire [31:0] scrambled_word = line_word[31:0];
  wire [31:0] plain_word = scrambled_word ^ descrambler_history[31:0] ^ descrambler_history[50:19];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      descrambler_history <= 58'd0;
    else if (line_valid)
      descrambler_history <= {scrambled_word, descrambler_history[57:32]};
    else if (!word_lock)
      descrambler_history <= 58'd0;
  end

  // word lock travels with the words to the frame stage
  reg         descrambled_valid;
  reg         descrambled_slot;
  reg         descrambled_lock;
  reg  [31:0] descrambled_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descrambled_valid <= 1'b0;
      descrambled_slot <= 1'b0;
      descrambled_lock <= 1'b0;
      descrambled_word <= 32'd0;
    end else begin
      descrambled_valid <= line_valid;
      descrambled_lock <= word_lock;
      if (line_valid) begin
        descrambled_slot <= line_word[32];
        descrambled_word <= plain_word;
      end
    end
  end

  // decode stage
  wire [7:0]  plain_type = descrambled_word[31:24];
  wire        plain_checked = crc8_of(descrambled_word[31:8]) == descrambled_word[7:0];
  reg         decode_valid;
  reg         decode_slot;
  reg         decode_lock;
  reg  [31:0] decode_word;
  reg         decode_header;
  reg         decode_control;
  reg  [1:0]  decode_kind;
  reg  [31:0] decode_crc_term;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_slot <= 1'b0;
      decode_lock <= 1'b0;
      decode_word <= 32'd0;
      decode_header <= 1'b0;
      decode_control <= 1'b0;
      decode_kind <= KIND_IDLE;
      decode_crc_term <= 32'd0;
    end else begin
      decode_valid <= descrambled_valid;
      decode_lock <= descrambled_lock;
      if (descrambled_valid) begin
        decode_slot <= descrambled_slot;
        decode_word <= descrambled_word;
        decode_header <= plain_checked && plain_type == TYPE_HEADER;
        decode_control <= plain_checked && (plain_type == TYPE_IDLE || plain_type == TYPE_ACK || plain_type == TYPE_NACK || plain_type == TYPE_INIT);
        decode_kind <= {plain_type == TYPE_NACK || plain_type == TYPE_INIT, plain_type == TYPE_ACK || plain_type == TYPE_INIT};
        decode_crc_term <= crc32_shift(32'd0, descrambled_word);
      end
    end
  end

  wire [7:0]  decode_seq = decode_word[23:16];
  wire [7:0]  decode_aux = decode_word[15:8];

  // frame state
  reg  [2:0]  state;
  reg  [7:0]  count;
  reg  [1:0]  mode;
  reg  [31:0] frame_crc;
  reg  [31:0] held_word;
  reg         held_valid;
  reg         close_pending;
  reg         nack_sent;
  reg         link_up_before;

  // The crc step is linear, so the data half is formed in the decode stage
  // and only the state half stays in the loop.
  wire [31:0] crc_after_header = crc32_shift(32'hFFFF_FFFF, 32'd0) ^ decode_crc_term;
  wire [31:0] crc_after_payload = crc32_shift(frame_crc, 32'd0) ^ decode_crc_term;
  wire        crc_match = decode_word == frame_crc;
  wire        delivering = mode == MODE_DELIVER && link_up;

  // restart and link start act on a word in the same cycle
  wire [7:0]  expected_now = restart_expected ? 8'd0 : expected_seq;
  wire        nack_blocked = nack_sent && !(link_up && !link_up_before) && !restart_expected;
  wire [7:0]  sequence_ahead = decode_seq - expected_now;

  reg  [2:0]  state_next;
  reg  [7:0]  count_next;
  reg  [1:0]  mode_next;
  reg  [31:0] frame_crc_next;
  reg  [31:0] held_word_next;
  reg         held_valid_next;
  reg         close_next;
  reg  [7:0]  expected_next;
  reg         nack_sent_next;
  reg         stream_push;
  reg         stream_last;
  reg         stream_error;
  reg         control_take;
  reg         header_take;
  reg         ack_next;
  reg         nack_wanted;
  reg         nack_next;
  reg         good_next;
  reg         error_next;

  always @(*) begin
    state_next = state;
    count_next = count;
    mode_next = mode;
    frame_crc_next = frame_crc;
    held_word_next = held_word;
    held_valid_next = held_valid;
    close_next = 1'b0;
    expected_next = expected_now;
    nack_sent_next = nack_blocked;
    stream_push = 1'b0;
    stream_last = 1'b0;
    stream_error = 1'b0;
    control_take = 1'b0;
    header_take = 1'b0;
    ack_next = 1'b0;
    nack_wanted = 1'b0;
    good_next = 1'b0;
    error_next = 1'b0;

    // link down: close a streamed frame and ignore the rest of it
    if (mode == MODE_DELIVER && !link_up) begin
      mode_next = MODE_OTHER;
      if (held_valid) begin
        stream_push = 1'b1;
        held_valid_next = 1'b0;
        close_next = 1'b1;
      end
    end

    if (!decode_lock) begin
      // lock lost: close the frame and hunt
      state_next = STATE_HUNT;
      mode_next = MODE_OTHER;
      if (state == STATE_PAYLOAD || state == STATE_CHECK)
        error_next = 1'b1;
      if (held_valid) begin
        stream_push = 1'b1;
        held_valid_next = 1'b0;
        close_next = 1'b1;
      end
    end else if (decode_valid && decode_slot) begin
      // control slot, taken in every state
      if (decode_control) begin
        control_take = 1'b1;
        if (state == STATE_HUNT) begin
          if (decode_kind == KIND_INIT || decode_aux == 8'd0) begin
            state_next = STATE_BOUNDARY;
          end else if (decode_aux != NO_BOUNDARY) begin
            state_next = STATE_SKIP;
            count_next = decode_aux;
          end
        end
      end
    end else if (decode_valid) begin
      case (state)
        STATE_SKIP: begin
          count_next = count - 8'd1;
          if (count == 8'd1)
            state_next = STATE_BOUNDARY;
        end

        STATE_BOUNDARY: begin
          if (decode_header) begin
            header_take = 1'b1;
            state_next = STATE_PAYLOAD;
            count_next = decode_aux;
            frame_crc_next = crc_after_header;
            if (!link_up)
              mode_next = MODE_OTHER;
            else if (sequence_ahead == 8'd0)
              mode_next = MODE_DELIVER;
            else if (sequence_ahead[7])
              mode_next = MODE_DUPLICATE;
            else
              mode_next = MODE_OTHER;
          end else if (decode_control) begin
            control_take = 1'b1;
          end else begin
            error_next = 1'b1;
            nack_wanted = 1'b1;
            state_next = STATE_HUNT;
          end
        end

        STATE_PAYLOAD: begin
          frame_crc_next = crc_after_payload;
          if (count == 8'd0)
            state_next = STATE_CHECK;
          else
            count_next = count - 8'd1;
          if (delivering) begin
            stream_push = held_valid;
            held_word_next = decode_word;
            held_valid_next = 1'b1;
          end
        end

        STATE_CHECK: begin
          state_next = STATE_BOUNDARY;
          mode_next = MODE_OTHER;
          held_valid_next = 1'b0;
          if (delivering) begin
            stream_push = 1'b1;
            stream_last = 1'b1;
            stream_error = !crc_match;
          end
          if (!crc_match) begin
            error_next = 1'b1;
            nack_wanted = 1'b1;
            state_next = STATE_HUNT;
          end else if (delivering) begin
            good_next = 1'b1;
            ack_next = 1'b1;
            expected_next = expected_now + 8'd1;
            nack_sent_next = 1'b0;
          end else if (link_up && mode == MODE_DUPLICATE) begin
            ack_next = 1'b1;
          end else if (link_up) begin
            nack_wanted = 1'b1;
          end
        end

        default: begin
        end
      endcase
    end

    // one nack per error episode
    nack_next = nack_wanted && link_up && !nack_blocked;
    if (nack_next)
      nack_sent_next = 1'b1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HUNT;
      count <= 8'd0;
      mode <= MODE_OTHER;
      frame_crc <= 32'd0;
      held_word <= 32'd0;
      held_valid <= 1'b0;
      close_pending <= 1'b0;
      nack_sent <= 1'b0;
      link_up_before <= 1'b0;
      expected_seq <= 8'd0;
      hunting <= 1'b1;
    end else begin
      state <= state_next;
      count <= count_next;
      mode <= mode_next;
      frame_crc <= frame_crc_next;
      held_word <= held_word_next;
      held_valid <= held_valid_next;
      close_pending <= close_next;
      nack_sent <= nack_sent_next;
      link_up_before <= link_up;
      expected_seq <= expected_next;
      hunting <= state_next == STATE_HUNT || state_next == STATE_SKIP;
    end
  end

  // receive stream
  // A payload word is held until the next word of its frame arrives, so the
  // last word can carry rx_last and the result of the crc check.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_data <= 32'd0;
      rx_valid <= 1'b0;
      rx_last <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_valid <= stream_push || close_pending;
      rx_last <= stream_last || close_pending;
      rx_error <= stream_error || close_pending;
      if (stream_push)
        rx_data <= held_word;
      else if (close_pending)
        rx_data <= 32'd0;
    end
  end

  // control and event outputs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
      control_type <= 3'd0;
      control_seq <= 8'd0;
      control_aux <= 8'd0;
      header_seen <= 1'b0;
      ack_request <= 1'b0;
      nack_request <= 1'b0;
      frame_good <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      control_valid <= control_take;
      if (control_take) begin
        control_type <= {1'b0, decode_kind};
        control_seq <= decode_seq;
        control_aux <= decode_aux;
      end
      header_seen <= header_take;
      ack_request <= ack_next;
      nack_request <= nack_next;
      frame_good <= good_next;
      frame_error <= error_next;
    end
  end

endmodule
