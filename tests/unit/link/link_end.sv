module link_end (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        rx_rst_n,
  input  wire        link_enable,
  input  wire [15:0] replay_timeout,

  input  wire [31:0] pkt_data,
  input  wire        pkt_valid,
  input  wire        pkt_last,
  output wire        pkt_ready,

  output wire [7:0]  fe_tx_bits,
  input  wire [7:0]  data_bits,

  output wire [31:0] rx_data,
  output wire        rx_valid,
  output wire        rx_last,
  output wire        rx_error,

  output wire        link_up,
  output wire        hunting,
  output wire        tx_buffer_empty,
  output wire [2:0]  init_flags
);

  // receive side up to the frame engine
  wire        aligned_valid;
  wire        aligned_slot;
  wire [31:0] aligned_data;
  wire        rx_word_lock;
  wire        fifo_full;
  wire        line_valid;
  wire [32:0] line_word;
  wire        word_lock;

  rx_aligner u_rx_aligner (
    .clk(clk),
    .rst_n(rx_rst_n),
    .data_bits(data_bits),
    .data_valid(1'b1),
    .word_valid(aligned_valid),
    .word_slot(aligned_slot),
    .word_data(aligned_data),
    .word_lock(rx_word_lock)
  );

  async_fifo u_rx_fifo (
    .test_mode(1'b0),
    .wr_clk(clk),
    .wr_rst_n(rx_rst_n),
    .wr_valid(aligned_valid),
    .wr_data({aligned_slot, aligned_data}),
    .wr_full(fifo_full),
    .rd_clk(clk),
    .rd_rst_n(core_rst_n),
    .rd_valid(line_valid),
    .rd_data(line_word),
    .rd_ready(1'b1)
  );

  sync_2ff u_lock_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(rx_word_lock),
    .q(word_lock)
  );

  // frame engines and link control
  wire        restart_expected;
  wire        control_valid;
  wire [2:0]  control_type;
  wire [7:0]  control_seq;
  wire [7:0]  control_aux;
  wire        header_seen;
  wire [7:0]  expected_seq;
  wire        ack_request;
  wire        nack_request;
  wire        frame_good;
  wire        frame_error;
  wire        rate_half;
  wire        rate_change_busy;
  wire        intake_block;
  wire        go_up;
  wire        ack_valid;
  wire [7:0]  ack_seq;
  wire        nack_replay;
  wire        renumber;
  wire [31:0] count_rx_frames;
  wire [31:0] count_rx_errors;
  wire        crc_error;
  wire        word_request;
  wire        word_request_slot;
  wire        word_valid;
  wire [31:0] word_data;
  wire        write_valid;
  wire [10:0] write_address;
  wire [31:0] write_data;
  wire        write_ready;
  wire        read_valid;
  wire [10:0] read_address;
  wire        read_data_valid;
  wire [31:0] read_data;
  wire [31:0] count_tx_frames;
  wire [31:0] count_replays;
  wire [31:0] count_tx_truncated;

  rx_frame_engine u_rx_frame_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .line_valid(line_valid),
    .line_word(line_word),
    .word_lock(word_lock),
    .link_up(link_up),
    .restart_expected(restart_expected),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_last(rx_last),
    .rx_error(rx_error),
    .control_valid(control_valid),
    .control_type(control_type),
    .control_seq(control_seq),
    .control_aux(control_aux),
    .header_seen(header_seen),
    .expected_seq(expected_seq),
    .ack_request(ack_request),
    .nack_request(nack_request),
    .hunting(hunting),
    .frame_good(frame_good),
    .frame_error(frame_error)
  );

  link_ctrl u_link_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .link_enable(link_enable),
    .rate_half_request(1'b0),
    .clock_status(4'b0101),
    .word_lock(word_lock),
    .word_request(word_request),
    .control_valid(control_valid),
    .control_type(control_type),
    .control_seq(control_seq),
    .control_aux(control_aux),
    .header_seen(header_seen),
    .frame_good(frame_good),
    .frame_error(frame_error),
    .link_up(link_up),
    .rate_half(rate_half),
    .rate_change_busy(rate_change_busy),
    .intake_block(intake_block),
    .init_flags(init_flags),
    .restart_expected(restart_expected),
    .go_up(go_up),
    .ack_valid(ack_valid),
    .ack_seq(ack_seq),
    .nack_replay(nack_replay),
    .renumber(renumber),
    .rx_frames(count_rx_frames),
    .rx_errors(count_rx_errors),
    .crc_error(crc_error)
  );

  tx_frame_engine u_tx_frame_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .pkt_data(pkt_data),
    .pkt_valid(pkt_valid),
    .pkt_last(pkt_last),
    .pkt_ready(pkt_ready),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_ready(write_ready),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .word_request(word_request),
    .word_request_slot(word_request_slot),
    .word_valid(word_valid),
    .word_data(word_data),
    .link_up(link_up),
    .init_flags(init_flags),
    .intake_block(intake_block),
    .go_up(go_up),
    .ack_valid(ack_valid),
    .ack_seq(ack_seq),
    .nack_replay(nack_replay),
    .renumber(renumber),
    .expected_seq(expected_seq),
    .ack_request(ack_request),
    .nack_request(nack_request),
    .replay_timeout(replay_timeout),
    .buffer_empty(tx_buffer_empty),
    .tx_frames(count_tx_frames),
    .replays(count_replays),
    .tx_truncated(count_tx_truncated)
  );

  replay_buffer u_replay_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_ready(write_ready),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data_valid(read_data_valid),
    .read_data(read_data)
  );

  tx_line u_tx_line (
    .clk(clk),
    .rst_n(core_rst_n),
    .word_request(word_request),
    .word_request_slot(word_request_slot),
    .word_valid(word_valid),
    .word_data(word_data),
    .fe_tx_bits(fe_tx_bits)
  );

endmodule
