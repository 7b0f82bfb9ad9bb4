module tx_frame_engine (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [31:0] pkt_data,
  input  wire        pkt_valid,
  input  wire        pkt_last,
  output reg         pkt_ready,

  output wire        write_valid,
  output wire [10:0] write_address,
  output wire [31:0] write_data,
  input  wire        write_ready,
  output reg         read_valid,
  output reg  [10:0] read_address,
  input  wire        read_data_valid,
  input  wire [31:0] read_data,

  input  wire        word_request,
  input  wire        word_request_slot,
  output reg         word_valid,
  output reg  [31:0] word_data,

  input  wire        link_up,
  input  wire [2:0]  init_flags,
  input  wire        intake_block,
  input  wire        go_up,
  input  wire        ack_valid,
  input  wire [7:0]  ack_seq,
  input  wire        nack_replay,
  input  wire        renumber,

  input  wire [7:0]  expected_seq,
  input  wire        ack_request,
  input  wire        nack_request,
  input  wire [15:0] replay_timeout,

  output reg         buffer_empty,
  output reg  [31:0] tx_frames,
  output reg  [31:0] replays,
  output reg  [31:0] tx_truncated
);

  localparam [7:0] TYPE_HEADER = 8'hA5;
  localparam [7:0] TYPE_IDLE = 8'h96;
  localparam [7:0] TYPE_ACK = 8'hC3;
  localparam [7:0] TYPE_NACK = 8'h5A;
  localparam [7:0] TYPE_INIT = 8'h69;
  localparam [7:0] NO_BOUNDARY = 8'hFF;

  localparam [1:0] KIND_CONTROL = 2'd0;
  localparam [1:0] KIND_HEADER = 2'd1;
  localparam [1:0] KIND_PAYLOAD = 2'd2;
  localparam [1:0] KIND_CRC = 2'd3;

  localparam [5:0]  TABLE_ENTRIES = 6'd32;
  localparam [11:0] READY_USED_LIMIT = 12'd2044;
  localparam [11:0] BUFFER_WORDS = 12'd2048;
  localparam [2:0]  SKID_DEPTH = 3'd4;
  localparam [2:0]  PREFETCH_DEPTH = 3'd4;

  integer i;

  // crc helpers, msb first
  function [31:0] crc32_step;
    input [31:0] crc;
    input [31:0] data;
    integer b;
    reg feedback;
    begin
      crc32_step = crc;
      for (b = 31; b >= 0; b = b - 1) begin
        feedback = crc32_step[31] ^ data[b];
        crc32_step = {crc32_step[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'd0);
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

  // packetizer pins
  reg  [31:0] pin_data;
  reg         pin_valid;
  reg         pin_last;
  reg         ready_before;
  wire        in_valid = pin_valid && ready_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= 32'd0;
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      pin_data <= pkt_data;
      pin_valid <= pkt_valid;
      pin_last <= pkt_last;
      ready_before <= pkt_ready;
    end
  end

  // skid buffer
  reg  [31:0] skid_data [0:3];
  reg  [3:0]  skid_last;
  reg  [1:0]  skid_read;
  reg  [1:0]  skid_write;
  reg  [2:0]  skid_count;
  wire        skid_any = skid_count != 3'd0;
  wire        candidate_valid = skid_any || in_valid;
  wire [31:0] candidate_data = skid_any ? skid_data[skid_read] : pin_data;
  wire        candidate_last = skid_any ? skid_last[skid_read] : pin_last;

  // frame table
  reg  [11:0] table_start [0:31];
  reg  [7:0]  table_length [0:31];
  reg  [5:0]  head;
  reg  [5:0]  alloc;
  reg  [7:0]  base;
  reg  [5:0]  next_index;
  reg  [5:0]  sent_high;
  reg  [5:0]  claimed;
  reg         pin_open;
  wire [5:0]  closed = alloc - head;

  // intake writes
  reg  [11:0] write_pointer;
  reg  [11:0] release_pointer;
  reg         open;
  reg  [11:0] open_start;
  reg  [8:0]  open_count;
  reg         dropping;
  wire [11:0] used_words = write_pointer - release_pointer;
  wire        intake_room = used_words != BUFFER_WORDS;
  wire        entry_room = open || closed != TABLE_ENTRIES;
  wire        write_accept = write_valid && write_ready;
  wire        consume = dropping ? candidate_valid : write_accept;
  wire [8:0]  open_count_after = open ? open_count + 9'd1 : 9'd1;
  wire [11:0] open_start_after = open ? open_start : write_pointer;
  wire        close_frame = write_accept && (candidate_last || open_count_after == 9'd256);

  assign write_valid = candidate_valid && !dropping && entry_room && intake_room;
  assign write_address = write_pointer[10:0];
  assign write_data = candidate_data;

  // sending state
  reg         sending;
  reg         sending_freed;
  reg  [5:0]  sending_entry;
  reg  [11:0] sending_start;
  reg  [8:0]  payload_left;
  reg         go_back;
  reg  [15:0] timer;
  reg         ack_pending;
  reg         nack_pending;
  reg         timer_due;

  // read prefetch
  reg  [10:0] read_pointer;
  reg  [8:0]  reads_left;
  reg  [2:0]  prefetch_held;
  reg  [31:0] prefetch_data [0:3];
  reg  [1:0]  prefetch_read;
  reg  [1:0]  prefetch_write;
  reg  [2:0]  prefetch_count;
  wire [31:0] prefetch_head = prefetch_count != 3'd0 ? prefetch_data[prefetch_read] : read_data;

  // composer pipeline
  reg         compose_valid;
  reg  [1:0]  compose_kind;
  reg  [7:0]  compose_type;
  reg  [7:0]  compose_seq;
  reg  [7:0]  compose_aux;
  reg         formed_valid;
  reg  [1:0]  formed_kind;
  reg  [31:0] frame_crc;
  wire        payload_pop = compose_valid && compose_kind == KIND_PAYLOAD;

  // word decision and acknowledgement
  reg  [15:0] timer_plus;
  reg         timer_replay;
  reg         go_back_now;
  reg  [5:0]  start_index;
  reg  [5:0]  start_entry;
  reg  [7:0]  start_length;
  reg  [11:0] start_address;
  wire [5:0]  continue_entry = head + next_index;
  wire [7:0]  continue_length = table_length[continue_entry[4:0]];
  wire [11:0] continue_start = table_start[continue_entry[4:0]];
  wire [7:0]  restart_length = table_length[head[4:0]];
  wire [11:0] restart_start = table_start[head[4:0]];
  reg         frame_ready;
  reg         start_now;
  reg  [8:0]  distance;
  reg  [7:0]  boundary;
  reg  [7:0]  ack_distance;
  reg  [5:0]  ack_count;
  reg         ack_take;
  reg  [5:0]  sending_offset;

  reg  [5:0]  head_next;
  reg  [7:0]  base_next;
  reg  [5:0]  next_index_next;
  reg  [5:0]  sent_high_next;
  reg         go_back_next;
  reg  [15:0] timer_next;
  reg         ack_pending_next;
  reg         nack_pending_next;
  reg         sending_next;
  reg         sending_freed_next;
  reg  [5:0]  sending_entry_next;
  reg  [11:0] sending_start_next;
  reg  [8:0]  payload_left_next;
  reg  [1:0]  kind_next;
  reg  [7:0]  type_next;
  reg  [7:0]  seq_next;
  reg  [7:0]  aux_next;

  always @(*) begin
    head_next = head;
    base_next = base;
    next_index_next = next_index;
    sent_high_next = sent_high;
    go_back_next = go_back;
    timer_next = timer;
    ack_pending_next = ack_pending;
    nack_pending_next = nack_pending;
    sending_next = sending;
    sending_freed_next = sending_freed;
    sending_entry_next = sending_entry;
    sending_start_next = sending_start;
    payload_left_next = payload_left;
    kind_next = compose_kind;
    type_next = compose_type;
    seq_next = compose_seq;
    aux_next = compose_aux;
    timer_replay = 1'b0;
    start_now = 1'b0;

    // replay timer, counted in requested words
    timer_plus = timer + 16'd1;
    go_back_now = go_back;
    if (word_request) begin
      if (link_up && sent_high != 6'd0) begin
        if (timer_due) begin
          timer_next = 16'd0;
          timer_replay = 1'b1;
          go_back_now = 1'b1;
        end else begin
          timer_next = timer_plus;
        end
      end else begin
        timer_next = 16'd0;
      end
    end
    go_back_next = go_back_now;

    // both candidate entries are looked up ahead of the timer compare
    start_index = go_back_now ? 6'd0 : next_index;
    start_entry = go_back_now ? head : continue_entry;
    start_length = go_back_now ? restart_length : continue_length;
    start_address = go_back_now ? restart_start : continue_start;
    frame_ready = go_back_now ? closed != 6'd0 : next_index < closed;

    distance = payload_left + 9'd1;
    if (!sending)
      boundary = 8'd0;
    else if (distance <= 9'd61)
      boundary = distance[7:0];
    else
      boundary = NO_BOUNDARY;

    // word choice, in priority order
    if (word_request) begin
      kind_next = KIND_CONTROL;
      seq_next = expected_seq;
      if (word_request_slot) begin
        aux_next = boundary;
        if (!link_up && !sending) begin
          type_next = TYPE_INIT;
          aux_next = {5'd0, init_flags};
        end else if (link_up && nack_pending) begin
          type_next = TYPE_NACK;
          nack_pending_next = 1'b0;
          ack_pending_next = 1'b0;
        end else if (link_up && ack_pending) begin
          type_next = TYPE_ACK;
          ack_pending_next = 1'b0;
        end else begin
          type_next = TYPE_IDLE;
        end
      end else if (sending) begin
        if (payload_left != 9'd0) begin
          kind_next = KIND_PAYLOAD;
          payload_left_next = payload_left - 9'd1;
        end else begin
          kind_next = KIND_CRC;
          sending_next = 1'b0;
          sending_freed_next = 1'b0;
        end
      end else if (!link_up) begin
        type_next = TYPE_INIT;
        aux_next = {5'd0, init_flags};
      end else if (nack_pending) begin
        type_next = TYPE_NACK;
        aux_next = 8'd0;
        nack_pending_next = 1'b0;
        ack_pending_next = 1'b0;
      end else if (ack_pending) begin
        type_next = TYPE_ACK;
        aux_next = 8'd0;
        ack_pending_next = 1'b0;
      end else if (frame_ready) begin
        start_now = 1'b1;
        kind_next = KIND_HEADER;
        type_next = TYPE_HEADER;
        seq_next = base + {2'd0, start_index};
        aux_next = start_length;
        sending_next = 1'b1;
        sending_freed_next = 1'b0;
        sending_entry_next = start_entry;
        sending_start_next = start_address;
        payload_left_next = {1'b0, start_length} + 9'd1;
        next_index_next = start_index + 6'd1;
        if (start_index + 6'd1 > sent_high)
          sent_high_next = start_index + 6'd1;
        go_back_next = 1'b0;
      end else begin
        type_next = TYPE_IDLE;
        aux_next = 8'd0;
      end
    end

    // link events act after the word choice of the same cycle
    if (!link_up) begin
      go_back_next = 1'b0;
      timer_next = 16'd0;
      ack_pending_next = 1'b0;
      nack_pending_next = 1'b0;
    end

    // cumulative acknowledgement
    ack_distance = ack_seq - base;
    ack_count = ack_distance[5:0];
    ack_take = ack_valid && ack_distance != 8'd0 && ack_distance <= {2'd0, sent_high_next};
    sending_offset = sending_entry_next - head;
    if (ack_take) begin
      head_next = head + ack_count;
      base_next = ack_seq;
      if (next_index_next > ack_count)
        next_index_next = next_index_next - ack_count;
      else
        next_index_next = 6'd0;
      sent_high_next = sent_high_next - ack_count;
      timer_next = 16'd0;
      if (sending_next && !sending_freed_next && sending_offset < ack_count)
        sending_freed_next = 1'b1;
    end

    if (nack_replay)
      go_back_next = 1'b1;

    if (go_up) begin
      go_back_next = 1'b1;
      timer_next = 16'd0;
      nack_pending_next = 1'b0;
    end

    if (renumber) begin
      base_next = 8'd0;
      next_index_next = 6'd0;
      sent_high_next = 6'd0;
    end

    if (link_up && ack_request)
      ack_pending_next = 1'b1;
    if (link_up && nack_request)
      nack_pending_next = 1'b1;
  end

  // The expiry compare is made a cycle ahead. The timer changes only at a
  // request or a clear, and requests are at least four cycles apart.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      timer_due <= 1'b0;
    else if (timer_next == 16'd0)
      timer_due <= replay_timeout <= 16'd1;
    else
      timer_due <= timer_plus >= replay_timeout;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 6'd0;
      base <= 8'd0;
      next_index <= 6'd0;
      sent_high <= 6'd0;
      go_back <= 1'b0;
      timer <= 16'd0;
      ack_pending <= 1'b0;
      nack_pending <= 1'b0;
      sending <= 1'b0;
      sending_freed <= 1'b0;
      sending_entry <= 6'd0;
      sending_start <= 12'd0;
      payload_left <= 9'd0;
      compose_valid <= 1'b0;
      compose_kind <= KIND_CONTROL;
      compose_type <= TYPE_IDLE;
      compose_seq <= 8'd0;
      compose_aux <= 8'd0;
    end else begin
      head <= head_next;
      base <= base_next;
      next_index <= next_index_next;
      sent_high <= sent_high_next;
      go_back <= go_back_next;
      timer <= timer_next;
      ack_pending <= ack_pending_next;
      nack_pending <= nack_pending_next;
      sending <= sending_next;
      sending_freed <= sending_freed_next;
      sending_entry <= sending_entry_next;
      sending_start <= sending_start_next;
      payload_left <= payload_left_next;
      compose_valid <= word_request;
      compose_kind <= kind_next;
      compose_type <= type_next;
      compose_seq <= seq_next;
      compose_aux <= aux_next;
    end
  end

  // line word, two cycles after the request
  wire [23:0] control_fields = {compose_type, compose_seq, compose_aux};
  wire [7:0]  control_check = crc8_of(control_fields);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= 32'd0;
      formed_valid <= 1'b0;
      formed_kind <= KIND_CONTROL;
    end else begin
      word_valid <= compose_valid;
      formed_valid <= compose_valid;
      if (compose_valid) begin
        formed_kind <= compose_kind;
        case (compose_kind)
          KIND_PAYLOAD: word_data <= prefetch_head;
          KIND_CRC: word_data <= frame_crc;
          default: word_data <= {control_fields, control_check};
        endcase
      end
    end
  end

  // frame crc from the registered word
  wire [31:0] crc_after_header = crc32_step(32'hFFFF_FFFF, word_data);
  wire [31:0] crc_after_payload = crc32_step(frame_crc, word_data);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_crc <= 32'd0;
    else if (formed_valid && formed_kind == KIND_HEADER)
      frame_crc <= crc_after_header;
    else if (formed_valid && formed_kind == KIND_PAYLOAD)
      frame_crc <= crc_after_payload;
  end

  // payload reads
  // The first read leaves in the cycle after the header is chosen and returns
  // exactly when the first payload word is formed, so the select register
  // output bypasses the prefetch buffer.
  reg         read_issue;
  reg  [10:0] read_issue_address;

  always @(*) begin
    read_issue = 1'b0;
    read_issue_address = read_pointer;
    if (start_now) begin
      read_issue = 1'b1;
      read_issue_address = sending_start_next[10:0];
    end else if (reads_left != 9'd0 && prefetch_held < PREFETCH_DEPTH) begin
      read_issue = 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_address <= 11'd0;
      read_pointer <= 11'd0;
      reads_left <= 9'd0;
      prefetch_held <= 3'd0;
    end else begin
      read_valid <= read_issue;
      if (read_issue)
        read_address <= read_issue_address;
      if (start_now) begin
        read_pointer <= sending_start_next[10:0] + 11'd1;
        reads_left <= payload_left_next - 9'd1;
      end else if (read_issue) begin
        read_pointer <= read_pointer + 11'd1;
        reads_left <= reads_left - 9'd1;
      end
      prefetch_held <= prefetch_held + {2'd0, read_issue} - {2'd0, payload_pop};
    end
  end

  wire prefetch_push = read_data_valid && !(payload_pop && prefetch_count == 3'd0);
  wire prefetch_take = payload_pop && prefetch_count != 3'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < 4; i = i + 1)
        prefetch_data[i] <= 32'd0;
      prefetch_read <= 2'd0;
      prefetch_write <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      if (prefetch_push) begin
        prefetch_data[prefetch_write] <= read_data;
        prefetch_write <= prefetch_write + 2'd1;
      end
      if (prefetch_take)
        prefetch_read <= prefetch_read + 2'd1;
      prefetch_count <= prefetch_count + {2'd0, prefetch_push} - {2'd0, prefetch_take};
    end
  end

  // intake and frame table
  wire        pin_first = in_valid && !pin_open;
  wire [5:0]  claimed_now = claimed + {5'd0, pin_first};
  wire        open_after = in_valid ? !pin_last : pin_open;
  wire [5:0]  ack_freed = ack_take ? ack_count : 6'd0;
  wire        skid_pop = consume && skid_any;
  wire        skid_push = in_valid && (skid_any || !consume);
  wire [3:0]  in_flight = {1'b0, skid_count} + {3'd0, in_valid} + {3'd0, pkt_ready};
  wire        entries_ok = claimed_now < TABLE_ENTRIES || (open_after && claimed_now == TABLE_ENTRIES);

  // pkt_ready looks two transfers ahead, since a word can arrive at this edge
  // and at the next one before the new value reaches the packetizer. A first
  // word taken just after the 32nd frame closed waits in the skid buffer for
  // an entry.
  wire        ready_next = !intake_block && in_flight < {1'b0, SKID_DEPTH} && used_words <= READY_USED_LIMIT && entries_ok;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_ready <= 1'b0;
      claimed <= 6'd0;
      pin_open <= 1'b0;
      buffer_empty <= 1'b1;
    end else begin
      pkt_ready <= ready_next;
      claimed <= claimed_now - ack_freed;
      pin_open <= open_after;
      buffer_empty <= claimed_now == 6'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < 4; i = i + 1)
        skid_data[i] <= 32'd0;
      skid_last <= 4'd0;
      skid_read <= 2'd0;
      skid_write <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (skid_push) begin
        skid_data[skid_write] <= pin_data;
        skid_last[skid_write] <= pin_last;
        skid_write <= skid_write + 2'd1;
      end
      if (skid_pop)
        skid_read <= skid_read + 2'd1;
      skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < 32; i = i + 1) begin
        table_start[i] <= 12'd0;
        table_length[i] <= 8'd0;
      end
      alloc <= 6'd0;
      write_pointer <= 12'd0;
      open <= 1'b0;
      open_start <= 12'd0;
      open_count <= 9'd0;
      dropping <= 1'b0;
    end else begin
      if (dropping && candidate_valid && candidate_last)
        dropping <= 1'b0;
      if (write_accept) begin
        write_pointer <= write_pointer + 12'd1;
        open <= !close_frame;
        open_start <= open_start_after;
        open_count <= open_count_after;
      end
      if (close_frame) begin
        table_start[alloc[4:0]] <= open_start_after;
        table_length[alloc[4:0]] <= open_count_after[7:0] - 8'd1;
        alloc <= alloc + 6'd1;
        dropping <= !candidate_last;
      end
    end
  end

  // release point
  // Space of an acknowledged frame that is still on the line stays held until
  // the frame ends, so the intake never writes over words still to be read.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_pointer <= 12'd0;
    else if (sending && sending_freed)
      release_pointer <= sending_start;
    else if (closed != 6'd0)
      release_pointer <= restart_start;
    else if (open)
      release_pointer <= open_start;
    else
      release_pointer <= write_pointer;
  end

  // counters, one cycle behind their events to keep the adders off the decision paths
  reg frame_event;
  reg truncate_event;
  reg timer_event;
  reg nack_event;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_event <= 1'b0;
      truncate_event <= 1'b0;
      timer_event <= 1'b0;
      nack_event <= 1'b0;
      tx_frames <= 32'd0;
      replays <= 32'd0;
      tx_truncated <= 32'd0;
    end else begin
      frame_event <= close_frame;
      truncate_event <= close_frame && !candidate_last;
      timer_event <= timer_replay;
      nack_event <= nack_replay;
      if (frame_event)
        tx_frames <= tx_frames + 32'd1;
      if (truncate_event)
        tx_truncated <= tx_truncated + 32'd1;
      replays <= replays + {31'd0, timer_event} + {31'd0, nack_event};
    end
  end

endmodule
