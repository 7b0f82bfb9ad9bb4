`timescale 1ns/1ps

module tb_link_partner (
  input  logic        pll_full,
  input  logic        pll_half,
  input  logic        cdr_full,
  input  logic        cdr_half,
  input  logic        fe_rate_half,
  input  logic [7:0]  fe_tx_bits,
  output logic [47:0] fe_samples,
  input  logic [15:0] fe_decisions,
  input  logic [7:0]  fe_errors
);

  import tb_protocol::*;

  tb_channel channel ();

  // settings, changed by the test
  bit link_enable = 1'b1;
  bit saturate = 0;
  int frame_min = 1;
  int frame_max = 1;
  bit ignore_frames = 0;
  bit mute = 0;
  int extra_init_after_up = 0;
  int extra_inits = 0;
  int restart_answer_delay = 0;
  int ack_slots = 0;
  int acks_sent = 0;
  logic [31:0] slot_words[$];
  int unsigned delivered_id[256];
  bit delivered_known[256];
  bit last_fault_in_slot = 0;
  logic [7:0] muted_seq = '0;
  bit expect_restart = 0;
  bit check_boundary = 1'b1;
  int replay_timeout = REPLAY_TIMEOUT_DEFAULT;
  int unsigned next_app_id = 32'h4000_0000;

  // injected line faults, applied to the next word of the named kind
  fault_t send_faults[$];
  fault_t receive_faults[$];

  // link state
  bit link_up = 0;
  bit got_init = 0;
  bit restart_pending = 1'b1;
  int restart_guard = 2 * BLOCK_WORDS;
  bit restart_seen_reply = 0;
  int link_downs = 0;

  // transmit state
  int outstanding[$];
  int app_queue[$];
  logic [7:0] send_base = '0;
  int send_index = 0;
  int sent_high = 0;
  bit replay_request = 0;
  int timer_words = 0;
  int replays = 0;
  int nacks_seen = 0;
  int bad_acks = 0;

  bit in_frame = 0;
  int frame_app = 0;
  logic [7:0] frame_seq = '0;
  int frame_length = 0;
  int frame_word = 0;
  logic [31:0] frame_crc_value = '0;
  bit frame_header_sent = 0;

  int block_position = 0;
  logic [31:0] word_now = '0;
  bit word_is_marker = 0;
  int bit_in_word = 0;
  logic [57:0] scramble_state = '0;
  logic [1:0] precode_state = '0;
  logic [7:0] sent_bits = '0;

  // transmit line counts
  bit measure = 0;
  longint send_words = 0;
  longint send_useful = 0;
  longint receive_words = 0;
  longint receive_useful = 0;

  // receive state
  logic [7:0] expected_seq = '0;
  bit ack_pending = 0;
  bit nack_pending = 0;
  bit nack_sent = 0;

  typedef enum int {SEARCH, CONFIRM, LOCKED} align_t;
  align_t align_state;
  logic [31:0] shift = '0;
  logic [127:0] line_history = '0;
  logic [57:0] descramble_state = '0;
  logic [1:0] unprecode_state = '0;
  int confirm_bits = 0;
  int word_bits = 0;
  int word_position = 0;
  int missed_markers = 0;
  logic [31:0] word_in = '0;
  bit lock = 0;

  typedef enum int {BOUNDARY, PAYLOAD, CHECK, SKIP, HUNT} deframe_t;
  deframe_t deframe_state;
  logic [7:0] rx_seq = '0;
  int rx_length = 0;
  int rx_count = 0;
  logic [31:0] rx_crc = '0;
  int rx_skip = 0;
  typedef enum int {DELIVER, DUPLICATE, AHEAD, IGNORE} rx_mode_t;
  rx_mode_t rx_mode;
  logic [31:0] rx_words[MAX_FRAME_WORDS];

  int duplicates_started = 0;

  // replays of the block seen while the far end holds back every acknowledgement
  longint words_seen = 0;
  longint last_go_back = -1;
  logic [7:0] last_header_seq = '0;
  int go_back_intervals[$];
  logic [7:0] last_ack_seen = '0;

  // frames for the far end

  task automatic queue_frames(input int count, input int length);
    for (int n = 0; n < count; n++) begin
      inbound.push_back('{id: next_app_id, length: length, epoch: 0});
      app_queue.push_back(inbound.size() - 1);
      next_app_id++;
    end
  endtask

  function automatic int random_length();
    if (frame_max > frame_min) return frame_min + int'($urandom % (frame_max - frame_min + 1));
    return frame_min;
  endfunction

  // acknowledgements

  task automatic take_ack(input logic [7:0] seq);
    int count;
    if (restart_pending) return;
    count = seq_distance(send_base, seq);
    if (count == 0) return;
    if (count > sent_high) begin
      if (count < 256 - WINDOW) begin
        bad_acks++;
        note($sformatf("partner ignores acknowledgement %0d beyond the frames sent (base %0d, %0d sent)",
                       seq, send_base, sent_high));
      end
      return;
    end
    detail($sformatf("partner takes acknowledgement %0d, %0d frames", seq, count));
    repeat (count) void'(outstanding.pop_front());
    send_base = seq;
    send_index = (send_index > count) ? send_index - count : 0;
    sent_high = sent_high - count;
    timer_words = 0;
  endtask

  task automatic go_down(input string why, input bit got);
    if (link_up) begin
      link_downs++;
      note($sformatf("partner link down: %s", why));
    end
    link_up = 1'b0;
    got_init = got && link_enable;
    nack_pending = 1'b0;
    replay_request = 1'b0;
  endtask

  task automatic go_up;
    link_up = 1'b1;
    replay_request = 1'b1;
    restart_seen_reply = 1'b0;
    nack_sent = 1'b0;
    nack_pending = 1'b0;
    timer_words = 0;
    extra_inits = extra_init_after_up;
    note($sformatf("partner link up, expecting %0d, base %0d", expected_seq, send_base));
  endtask

  // a word that only an end whose link is up sends
  task automatic up_on_word;
    if (!link_up && got_init && !restart_pending && link_enable) go_up();
  endtask

  task automatic take_init(input logic [7:0] seq, input logic [7:0] flags);
    if ((flags & INIT_RESTART_SEEN) && restart_pending && restart_guard == 0) begin
      restart_pending = 1'b0;
      note("partner restart answered");
    end
    if ((flags & INIT_RESTART) && restart_answer_delay > 0) return;
    if (flags & INIT_RESTART) begin
      foreach (delivered_known[i]) delivered_known[i] = 1'b0;
      if (!expect_restart) fail("far end sent RESTART without a core reset");
      if (!restart_seen_reply) begin
        int floor;
        note("partner takes RESTART: expects 0 and renumbers from 0");
        floor = (outstanding.size() > 0) ? outstanding[0] : inbound.size();
        foreach (app_queue[i]) if (app_queue[i] < floor) floor = app_queue[i];
        if (floor < inbound_next) begin
          inbound_repeat_floor = floor;
          inbound_next = floor;
        end
        ocotillo_tb.packetizer.drop_before_epoch();
      end
      if (link_up) go_down("RESTART", 1'b1);
      if (link_enable) got_init = 1'b1;
      expected_seq = 8'd0;
      send_base = 8'd0;
      send_index = 0;
      sent_high = 0;
      nack_sent = 1'b0;
      restart_seen_reply = 1'b1;
    end else if (link_up) begin
      if (!(flags & INIT_SEEN)) go_down("INIT from a far end that has not seen ours", 1'b1);
      take_ack(seq);
    end else begin
      if (link_enable) got_init = 1'b1;
      take_ack(seq);
      if ((flags & INIT_SEEN) && !restart_pending && link_enable) go_up();
    end
  endtask

  function automatic logic [7:0] init_flags();
    return (restart_pending ? INIT_RESTART : 8'h00) | (restart_seen_reply ? INIT_RESTART_SEEN : 8'h00)
           | (got_init ? INIT_SEEN : 8'h00);
  endfunction

  task automatic enable_link(input bit on);
    link_enable = on;
    if (!on) go_down("link disabled", 1'b0);
  endtask

  // a core reset of the partner: its buffer and numbers are lost
  task automatic restart;
    foreach (outstanding[i]) inbound[outstanding[i]].epoch = -1;
    outstanding.delete();
    send_base = 8'd0;
    send_index = 0;
    sent_high = 0;
    expected_seq = 8'd0;
    in_frame = 1'b0;
    restart_pending = 1'b1;
    foreach (delivered_known[i]) delivered_known[i] = 1'b0;
    restart_guard = 2 * BLOCK_WORDS;
    restart_seen_reply = 1'b0;
    nack_sent = 1'b0;
    deframe_state = HUNT;
    outbound_repeat_ok = 1;
    go_down("partner restart", 1'b0);
  endtask

  // transmit words

  function automatic logic [7:0] boundary_distance();
    int remaining;
    if (!in_frame) return 8'd0;
    remaining = frame_length - frame_word + 1;
    if (!frame_header_sent) remaining = remaining + 1;
    return (remaining <= BLOCK_WORDS - 3) ? 8'(remaining) : 8'hFF;
  endfunction

  function automatic logic [31:0] fault_mask(input fault_t kind);
    case (kind)
      FAULT_HEADER: return 32'h0100_0000 << ($urandom % 8);
      FAULT_LENGTH: return 32'h0000_0100 << ($urandom % 8);
      FAULT_MARKER: return 32'h0001_0000;
      default: return 32'h1 << ($urandom % 32);
    endcase
  endfunction

  function automatic logic [31:0] apply_send_fault(input fault_t kind, input logic [31:0] word);
    if (send_faults.size() > 0 && send_faults[0] == kind) begin
      void'(send_faults.pop_front());
      note($sformatf("partner corrupts its next %s word, block word %0d", kind.name(), block_position));
      last_fault_in_slot = block_position == 1;
      inbound_flag_allowed++;
      return word ^ fault_mask(kind);
    end
    return word;
  endfunction

  task automatic start_frame;
    if (replay_request) begin
      send_index = 0;
      replay_request = 1'b0;
      if (outstanding.size() > 0) replays++;
    end
    if (send_index >= outstanding.size()) begin
      if (outstanding.size() >= WINDOW || app_queue.size() == 0) return;
      outstanding.push_back(app_queue.pop_front());
    end
    frame_app = outstanding[send_index];
    frame_seq = send_base + 8'(send_index);
    detail($sformatf("partner sends frame %0d as %0d, %0d words", frame_app, frame_seq, inbound[frame_app].length));
    frame_length = inbound[frame_app].length;
    frame_word = 0;
    frame_header_sent = 1'b0;
    in_frame = 1'b1;
    send_index++;
    if (send_index > sent_high) sent_high = send_index;
  endtask

  function automatic bit frame_ready();
    if (replay_request && outstanding.size() > 0) return 1'b1;
    if (send_index < outstanding.size()) return 1'b1;
    return outstanding.size() < WINDOW && app_queue.size() > 0;
  endfunction

  task automatic next_frame_word(output logic [31:0] word);
    if (!frame_header_sent) begin
      word = control_word(TYPE_HDR, frame_seq, 8'(frame_length - 1));
      frame_crc_value = crc32_step(32'hFFFF_FFFF, word);
      frame_header_sent = 1'b1;
      word = apply_send_fault(FAULT_HEADER, word);
      word = apply_send_fault(FAULT_LENGTH, word);
    end else if (frame_word < frame_length) begin
      word = payload_word(inbound[frame_app].id, frame_word);
      frame_crc_value = crc32_step(frame_crc_value, word);
      frame_word++;
      word = apply_send_fault(FAULT_PAYLOAD, word);
    end else begin
      word = apply_send_fault(FAULT_CRC, frame_crc_value);
      in_frame = 1'b0;
    end
  endtask

  task automatic control_for_slot(output logic [31:0] word, output bit useful);
    logic [7:0] aux;
    aux = boundary_distance();
    useful = 1'b1;
    if (restart_answer_delay > 0) restart_answer_delay--;
    if (slot_words.size() > 0) begin
      word = slot_words.pop_front();
    end else if (!link_up && !in_frame) begin
      word = apply_send_fault(FAULT_INIT, control_word(TYPE_INIT, expected_seq, init_flags()));
    end else if (!link_up) begin
      word = control_word(TYPE_IDLE, expected_seq, aux);
    end else if (extra_inits > 0 && !in_frame) begin
      word = control_word(TYPE_INIT, expected_seq, init_flags());
      extra_inits--;
    end else if (mute) begin
      word = control_word(TYPE_IDLE, muted_seq, aux);
    end else if (nack_pending) begin
      word = apply_send_fault(FAULT_NACK, control_word(TYPE_NACK, expected_seq, aux));
      nack_pending = 1'b0;
      ack_pending = 1'b0;
    end else if (ack_pending || ack_slots > 0) begin
      word = apply_send_fault(FAULT_ACK, control_word(TYPE_ACK, expected_seq, aux));
      ack_pending = 1'b0;
      if (ack_slots > 0) ack_slots--;
      acks_sent++;
    end else begin
      word = control_word(TYPE_IDLE, expected_seq, aux);
    end
    word = apply_send_fault(FAULT_SLOT, word);
  endtask

  // acknowledgements lost on the line: every control word repeats the number held at this call
  task automatic mute_acknowledgements(input bit on);
    mute = on;
    muted_seq = expected_seq;
  endtask

  task automatic next_word(output logic [31:0] word, output bit marker);
    bit useful;
    marker = 1'b0;
    useful = 1'b1;
    if (saturate && app_queue.size() < 4) queue_frames(4, random_length());
    if (block_position == 0) begin
      word = MARKER;
      marker = 1'b1;
      if (send_faults.size() > 0 && send_faults[0] == FAULT_MARKER) word = apply_send_fault(FAULT_MARKER, word);
    end else if (block_position == 1) begin
      control_for_slot(word, useful);
    end else if (in_frame) begin
      next_frame_word(word);
    end else if (!link_up) begin
      word = apply_send_fault(FAULT_INIT, control_word(TYPE_INIT, expected_seq, init_flags()));
    end else if (extra_inits > 0) begin
      word = control_word(TYPE_INIT, expected_seq, init_flags());
      extra_inits--;
    end else if (mute && !frame_ready()) begin
      word = control_word(TYPE_IDLE, muted_seq, 8'd0);
      useful = 1'b0;
    end else if (mute) begin
      start_frame();
      next_frame_word(word);
    end else if (nack_pending) begin
      word = apply_send_fault(FAULT_NACK, control_word(TYPE_NACK, expected_seq, 8'd0));
      nack_pending = 1'b0;
      ack_pending = 1'b0;
    end else if (ack_pending) begin
      word = apply_send_fault(FAULT_ACK, control_word(TYPE_ACK, expected_seq, 8'd0));
      ack_pending = 1'b0;
      acks_sent++;
    end else if (frame_ready()) begin
      start_frame();
      next_frame_word(word);
    end else begin
      word = control_word(TYPE_IDLE, expected_seq, 8'd0);
      useful = 1'b0;
    end
    block_position = (block_position + 1) % BLOCK_WORDS;

    // replay timer and restart guard, in line words other than markers
    if (!marker && restart_guard > 0) restart_guard--;
    if (!marker && sent_high > 0 && link_up) begin
      timer_words++;
      if (timer_words >= replay_timeout) begin
        timer_words = 0;
        replay_request = 1'b1;
        note("partner replay timer ran out");
      end
    end else if (!link_up || sent_high == 0) begin
      timer_words = 0;
    end

    if (measure) begin
      send_words++;
      send_useful += useful;
    end
  endtask

  // one receive cycle: eight line bits out to the channel
  task automatic send_cycle(output logic [7:0] bits);
    logic s;
    for (int i = 0; i < 8; i++) begin
      if (bit_in_word == 0) next_word(word_now, word_is_marker);
      if (word_is_marker) begin
        s = word_now[bit_in_word];
      end else begin
        s = word_now[bit_in_word] ^ scramble_state[38] ^ scramble_state[57];
        scramble_state = {scramble_state[56:0], s};
      end
      bits[i] = s ^ precode_state[1];
      precode_state = {precode_state[0], bits[i]};
      bit_in_word = (bit_in_word + 1) % 32;
    end
  endtask

  // a rate output that changes while its clock is stopped moves the wait to the other clock
  task automatic transmit_tick;
    bit half;
    do begin
      half = fe_rate_half;
      if (half) @(posedge cdr_half or fe_rate_half);
      else @(posedge cdr_full or fe_rate_half);
    end while (fe_rate_half !== half);
    #(rx_port_ns);
  endtask

  initial begin
    logic [47:0] samples;
    logic [7:0] bits;
    fe_samples = 48'h0;
    block_position = 0;
    bit_in_word = 0;
    scramble_state = '0;
    precode_state = 2'b00;
    forever begin
      transmit_tick();
      channel.observe(fe_decisions, fe_errors, fe_rate_half);
      send_cycle(bits);
      sent_bits = bits;
      channel.send(bits, samples);
      fe_samples = samples;
    end
  end

  // receive side: line words from fe_tx_bits

  function automatic bit take_receive_fault(input fault_t kind);
    if (receive_faults.size() > 0 && receive_faults[0] == kind) begin
      void'(receive_faults.pop_front());
      note($sformatf("partner receives a corrupted %s word", kind.name()));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic receive_error(input string why);
    note($sformatf("partner receive error: %s", why));
    if (link_up && !nack_sent) begin
      nack_pending = 1'b1;
      nack_sent = 1'b1;
    end
    deframe_state = HUNT;
  endtask

  task automatic take_control(input logic [31:0] word);
    logic [7:0] kind;
    logic [7:0] seq;
    kind = word[31:24];
    seq = word[23:16];
    if (kind == TYPE_INIT) begin
      if (lock) take_init(seq, word[15:8]);
      return;
    end
    if (kind == TYPE_ACK || kind == TYPE_NACK || kind == TYPE_IDLE) begin
      up_on_word();
      take_ack(seq);
    end
    if (kind == TYPE_NACK) nacks_seen++;
    if (kind == TYPE_NACK && link_up && !restart_pending) begin
      note($sformatf("partner takes NACK %0d", seq));
      replay_request = 1'b1;
    end
  endtask

  task automatic check_slot_distance(input logic [31:0] word);
    int remaining;
    logic [7:0] expected;
    if (!check_boundary || !link_up || word[31:24] == TYPE_INIT) return;
    case (deframe_state)
      BOUNDARY: expected = 8'd0;
      PAYLOAD, CHECK: begin
        remaining = rx_length - rx_count + 1;
        expected = (remaining <= BLOCK_WORDS - 3) ? 8'(remaining) : 8'hFF;
      end
      default: return;
    endcase
    if (word[15:8] != expected) begin
      fail($sformatf("control slot gives boundary distance %0d where %0d words of the frame remain",
                     word[15:8], expected));
    end
  endtask

  task automatic take_slot(input logic [31:0] word);
    if (take_receive_fault(FAULT_SLOT)) word = word ^ 32'h0000_0400;
    if (word[31:24] == TYPE_ACK && take_receive_fault(FAULT_ACK)) word = word ^ 32'h0001_0000;
    if (word[31:24] == TYPE_NACK && take_receive_fault(FAULT_NACK)) word = word ^ 32'h0001_0000;
    if (!word_checks(word) || !is_control_type(word[31:24])) return;
    if (word[31:24] == TYPE_ACK || word[31:24] == TYPE_IDLE) last_ack_seen = word[23:16];
    check_slot_distance(word);
    take_control(word);
    if (deframe_state == HUNT) begin
      if (word[31:24] == TYPE_INIT) begin
        deframe_state = BOUNDARY;
      end else if (word[15:8] != 8'hFF) begin
        rx_skip = word[15:8];
        deframe_state = (rx_skip == 0) ? BOUNDARY : SKIP;
      end
    end
  endtask

  task automatic frame_checked(input bit good);
    if (!good) begin
      receive_error("frame CRC");
      return;
    end
    if (!link_up || ignore_frames) return;
    case (rx_mode)
      IGNORE: ;
      DELIVER: begin
        int unsigned id;
        ocotillo_tb.packetizer.check_delivery(rx_length, rx_words, id);
        delivered_id[rx_seq] = id;
        delivered_known[rx_seq] = id != 0;
        expected_seq++;
        ack_pending = 1'b1;
        nack_sent = 1'b0;
      end
      DUPLICATE: begin
        ack_pending = 1'b1;
        if (delivered_known[rx_seq] && !ocotillo_tb.packetizer.same_frame(delivered_id[rx_seq], rx_length, rx_length, rx_words))
          fail($sformatf("frame %0d sent again with other payload than when it was delivered", rx_seq));
      end
      AHEAD: begin
        if (!nack_sent) begin
          nack_pending = 1'b1;
          nack_sent = 1'b1;
        end
      end
    endcase
  endtask

  task automatic take_word(input logic [31:0] word, input bit slot);
    bit useful;
    useful = 1'b1;
    words_seen++;
    if (!slot && (deframe_state == HUNT || deframe_state == SKIP) && word_checks(word) && word[31:24] == TYPE_NACK) begin
      detail($sformatf("partner passes over NACK %0d while hunting", word[23:16]));
      nacks_seen++;
    end
    if (slot) begin
      take_slot(word);
    end else begin
      if (deframe_state == SKIP) begin
        if (rx_skip > 0) begin
          rx_skip--;
          if (rx_skip == 0) deframe_state = BOUNDARY;
          word = 32'h0;
          useful = 1'b1;
        end
      end else begin
        case (deframe_state)
          BOUNDARY: begin
            if (word[31:24] == TYPE_HDR && take_receive_fault(FAULT_HEADER)) word = word ^ 32'h0000_0200;
            if (word[31:24] == TYPE_ACK && take_receive_fault(FAULT_ACK)) word = word ^ 32'h0001_0000;
            if (word[31:24] == TYPE_NACK && take_receive_fault(FAULT_NACK)) word = word ^ 32'h0001_0000;
            if (!word_checks(word)) begin
              receive_error($sformatf("header check on %08h", word));
            end else if (word[31:24] == TYPE_HDR) begin
              up_on_word();
              rx_seq = word[23:16];
              rx_length = int'(word[15:8]) + 1;
              rx_count = 0;
              rx_crc = crc32_step(32'hFFFF_FFFF, word);
              detail($sformatf("partner receives header %0d of %0d words, expecting %0d", rx_seq, rx_length, expected_seq));
              if (!link_up) rx_mode = IGNORE;
              else if (rx_seq == expected_seq) rx_mode = DELIVER;
              else if (seq_distance(rx_seq, expected_seq) <= 128) rx_mode = DUPLICATE;
              else rx_mode = AHEAD;
              if (rx_mode == DUPLICATE) duplicates_started++;
              if (ignore_frames && rx_seq == expected_seq && last_header_seq != expected_seq) begin
                if (last_go_back >= 0) go_back_intervals.push_back(int'(words_seen - last_go_back));
                last_go_back = words_seen;
              end
              last_header_seq = rx_seq;
              if (rx_mode == AHEAD && seq_distance(expected_seq, rx_seq) >= WINDOW)
                fail($sformatf("frame %0d is outside the window of 32 from %0d", rx_seq, expected_seq));
              deframe_state = PAYLOAD;
            end else if (is_control_type(word[31:24])) begin
              useful = word[31:24] != TYPE_IDLE && !(word[31:24] == TYPE_ACK && word[23:16] == last_ack_seen);
              if (word[31:24] == TYPE_ACK || word[31:24] == TYPE_IDLE) last_ack_seen = word[23:16];
              take_control(word);
            end else begin
              receive_error($sformatf("unknown type %02h", word[31:24]));
            end
          end
          PAYLOAD: begin
            rx_words[rx_count] = word;
            rx_crc = crc32_step(rx_crc, word);
            rx_count++;
            if (rx_count == rx_length) deframe_state = CHECK;
          end
          CHECK: begin
            if (take_receive_fault(FAULT_CRC)) word = word ^ 32'h0000_8000;
            deframe_state = BOUNDARY;
            frame_checked(word == rx_crc);
          end
          default: ;
        endcase
      end
    end
    if (measure) begin
      receive_words++;
      receive_useful += useful;
    end
  endtask

  task automatic lose_lock;
    lock = 1'b0;
    align_state = SEARCH;
    if (deframe_state == PAYLOAD || deframe_state == CHECK) receive_error("lock lost in a frame");
    deframe_state = HUNT;
    go_down("lock lost", 1'b0);
  endtask

  task automatic receive_bit(input logic line_bit);
    logic a;
    logic d;
    a = line_bit ^ unprecode_state[1];
    unprecode_state = {unprecode_state[0], line_bit};
    shift = {a, shift[31:1]};
    line_history = {line_history[126:0], a};
    case (align_state)
      SEARCH: begin
        if (shift == MARKER) begin
          align_state = CONFIRM;
          confirm_bits = 0;
        end
      end
      CONFIRM: begin
        confirm_bits++;
        if (confirm_bits == 32 * BLOCK_WORDS) begin
          if (shift == MARKER) begin
            align_state = LOCKED;
            lock = 1'b1;
            word_position = 1;
            word_bits = 0;
            missed_markers = 0;
            descramble_state = line_history[89:32];
            deframe_state = HUNT;
            note("partner word lock");
          end else begin
            align_state = SEARCH;
          end
        end
      end
      LOCKED: begin
        if (word_position == 0) begin
          word_bits++;
          if (word_bits == 32) begin
            logic [31:0] marker_word;
            marker_word = shift;
            if (take_receive_fault(FAULT_MARKER)) marker_word = marker_word ^ 32'h1;
            word_bits = 0;
            word_position = 1;
            if (marker_word == MARKER) begin
              missed_markers = 0;
            end else begin
              missed_markers++;
              if (missed_markers >= 4) lose_lock();
            end
            if (measure && lock) begin
              receive_words++;
              receive_useful++;
            end
          end
        end else begin
          d = a ^ descramble_state[38] ^ descramble_state[57];
          descramble_state = {descramble_state[56:0], a};
          word_in[word_bits] = d;
          word_bits++;
          if (word_bits == 32) begin
            word_bits = 0;
            take_word(word_in, word_position == 1);
            word_position = (word_position + 1) % BLOCK_WORDS;
          end
        end
      end
    endcase
  endtask

  task automatic receive_tick;
    bit half;
    do begin
      half = fe_rate_half;
      if (half) @(posedge pll_half or fe_rate_half);
      else @(posedge pll_full or fe_rate_half);
    end while (fe_rate_half !== half);
    #(core_port_ns);
  endtask

  initial begin
    align_state = SEARCH;
    deframe_state = HUNT;
    unprecode_state = 2'b00;
    shift = '0;
    line_history = '0;
    expected_seq = 8'd0;
    send_base = 8'd0;
    foreach (delivered_known[i]) delivered_known[i] = 1'b0;
    forever begin
      receive_tick();
      if ($isunknown(fe_tx_bits)) begin
        if (lock) lose_lock();
        continue;
      end
      for (int i = 0; i < 8; i++) receive_bit(fe_tx_bits[i]);
    end
  end

  // line use over whole words, four cycles to a word
  function automatic real send_cycles_per_word();
    return (send_useful == 0) ? 1.0e9 : 4.0 * real'(send_words) / real'(send_useful);
  endfunction

  function automatic real receive_cycles_per_word();
    return (receive_useful == 0) ? 1.0e9 : 4.0 * real'(receive_words) / real'(receive_useful);
  endfunction

endmodule
