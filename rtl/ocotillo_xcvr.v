module ocotillo_xcvr #(
  parameter FFE_TAPS = 6
) (
  input  wire        pll_full,
  input  wire        pll_half,
  input  wire        cdr_full,
  input  wire        cdr_half,
  input  wire        hclk,
  input  wire        rst_core_n,
  input  wire        rst_rx_n,
  input  wire        hresetn,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,

  input  wire [31:0] pkt_data,
  input  wire        pkt_valid,
  input  wire        pkt_last,
  output wire        pkt_ready,
  output reg         pkt_rate_half,

  output wire [31:0] rx_data,
  output wire        rx_valid,
  output wire        rx_last,
  output wire        rx_error,
  output reg         rx_rate_half,

  output wire [7:0]  fe_tx_bits,
  output reg         fe_rate_half,
  input  wire [47:0] fe_samples,
  output wire [15:0] fe_decisions,
  output wire [7:0]  fe_errors,

  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  output wire        irq
);

  localparam COEFF_WIDTH = 22;
  localparam WANDER_WIDTH = 26;

  // clocks and resets
  wire       core_clk;
  wire       rx_clk;
  wire       bus_clk;
  wire       core_rst_n;
  wire       core_rx_rst_n;
  wire       core_bus_rst_n;
  wire       rx_rst_n;
  wire       rx_core_rst_n;
  wire       rx_bus_rst_n;
  wire       bus_core_rst_n;
  wire       bus_rx_rst_n;
  wire [3:0] clock_status;
  wire       rate_half;

  xcvr_clocking u_clocking (
    .pll_full(pll_full),
    .pll_half(pll_half),
    .cdr_full(cdr_full),
    .cdr_half(cdr_half),
    .hclk(hclk),
    .rst_core_n(rst_core_n),
    .rst_rx_n(rst_rx_n),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rate_half(rate_half),
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .bus_clk(bus_clk),
    .core_rst_n(core_rst_n),
    .core_rx_rst_n(core_rx_rst_n),
    .core_bus_rst_n(core_bus_rst_n),
    .rx_rst_n(rx_rst_n),
    .rx_core_rst_n(rx_core_rst_n),
    .rx_bus_rst_n(rx_bus_rst_n),
    .bus_core_rst_n(bus_core_rst_n),
    .bus_rx_rst_n(bus_rx_rst_n),
    .clock_status(clock_status)
  );

  // bus registers
  wire                            config_link_enable;
  wire                            config_rate_half_request;
  wire                            config_lms_enable;
  wire                            config_wander_enable;
  wire [3:0]                      config_lms_shift;
  wire [3:0]                      config_wander_shift;
  wire [9:0]                      config_level;
  wire [9:0]                      config_threshold;
  wire [15:0]                     config_replay_timeout;
  wire                            config_write;
  wire                            config_lock;
  wire                            config_busy;
  wire                            snapshot_write;
  wire                            snapshot_busy;
  wire [31:0]                     snapshot_tx_frames;
  wire [31:0]                     snapshot_rx_frames;
  wire [31:0]                     snapshot_rx_errors;
  wire [31:0]                     snapshot_replays;
  wire [31:0]                     snapshot_tx_truncated;
  wire [WANDER_WIDTH-1:0]         snapshot_wander;
  wire [FFE_TAPS*COEFF_WIDTH-1:0] snapshot_coeff;
  wire [5:0]                      bus_status;
  wire                            crc_error_event;

  ahb_regs #(
    .FFE_TAPS(FFE_TAPS)
  ) u_ahb_regs (
    .hclk(bus_clk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .config_link_enable(config_link_enable),
    .config_rate_half_request(config_rate_half_request),
    .config_lms_enable(config_lms_enable),
    .config_wander_enable(config_wander_enable),
    .config_lms_shift(config_lms_shift),
    .config_wander_shift(config_wander_shift),
    .config_level(config_level),
    .config_threshold(config_threshold),
    .config_replay_timeout(config_replay_timeout),
    .config_write(config_write),
    .config_lock(config_lock),
    .config_busy(config_busy),
    .snapshot_write(snapshot_write),
    .snapshot_busy(snapshot_busy),
    .snapshot_tx_frames(snapshot_tx_frames),
    .snapshot_rx_frames(snapshot_rx_frames),
    .snapshot_rx_errors(snapshot_rx_errors),
    .snapshot_replays(snapshot_replays),
    .snapshot_tx_truncated(snapshot_tx_truncated),
    .snapshot_wander(snapshot_wander),
    .snapshot_coeff(snapshot_coeff),
    .bus_status(bus_status),
    .crc_error_event(crc_error_event)
  );

  // register crossing
  wire                            core_link_enable;
  wire                            core_rate_half_request;
  wire [15:0]                     core_replay_timeout;
  wire [31:0]                     count_tx_frames;
  wire [31:0]                     count_rx_frames;
  wire [31:0]                     count_rx_errors;
  wire [31:0]                     count_replays;
  wire [31:0]                     count_tx_truncated;
  wire                            crc_error;
  wire                            rx_lms_enable;
  wire                            rx_wander_enable;
  wire [3:0]                      rx_lms_shift;
  wire [3:0]                      rx_wander_shift;
  wire [9:0]                      rx_level;
  wire [9:0]                      rx_threshold;
  wire [WANDER_WIDTH-1:0]         wander_estimate;
  wire [7*COEFF_WIDTH-1:0]        coefficient_snapshot;
  reg  [5:0]                      core_status;

  cfg_cdc #(
    .FFE_TAPS(FFE_TAPS)
  ) u_cfg_cdc (
    .bus_clk(bus_clk),
    .hresetn(hresetn),
    .bus_core_rst_n(bus_core_rst_n),
    .bus_rx_rst_n(bus_rx_rst_n),
    .config_link_enable(config_link_enable),
    .config_rate_half_request(config_rate_half_request),
    .config_lms_enable(config_lms_enable),
    .config_wander_enable(config_wander_enable),
    .config_lms_shift(config_lms_shift),
    .config_wander_shift(config_wander_shift),
    .config_level(config_level),
    .config_threshold(config_threshold),
    .config_replay_timeout(config_replay_timeout),
    .config_write(config_write),
    .config_lock(config_lock),
    .config_busy(config_busy),
    .snapshot_write(snapshot_write),
    .snapshot_busy(snapshot_busy),
    .snapshot_tx_frames(snapshot_tx_frames),
    .snapshot_rx_frames(snapshot_rx_frames),
    .snapshot_rx_errors(snapshot_rx_errors),
    .snapshot_replays(snapshot_replays),
    .snapshot_tx_truncated(snapshot_tx_truncated),
    .snapshot_wander(snapshot_wander),
    .snapshot_coeff(snapshot_coeff),
    .status(core_status),
    .bus_status(bus_status),
    .crc_error_event(crc_error_event),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_bus_rst_n(core_bus_rst_n),
    .core_link_enable(core_link_enable),
    .core_rate_half_request(core_rate_half_request),
    .core_replay_timeout(core_replay_timeout),
    .tx_frames(count_tx_frames),
    .rx_frames(count_rx_frames),
    .rx_errors(count_rx_errors),
    .replays(count_replays),
    .tx_truncated(count_tx_truncated),
    .crc_error(crc_error),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_bus_rst_n(rx_bus_rst_n),
    .rx_lms_enable(rx_lms_enable),
    .rx_wander_enable(rx_wander_enable),
    .rx_lms_shift(rx_lms_shift),
    .rx_wander_shift(rx_wander_shift),
    .rx_level(rx_level),
    .rx_threshold(rx_threshold),
    .wander(wander_estimate),
    .coeff(coefficient_snapshot[FFE_TAPS*COEFF_WIDTH-1:0])
  );

  // receive equalizer
  wire [55:0] coefficients;
  wire [7:0]  sample_signs;
  wire [79:0] equalized;
  wire        equalized_valid;
  wire [7:0]  error_signs;
  wire [7:0]  data_bits;
  wire        data_valid;

  rx_ffe #(
    .FFE_TAPS(FFE_TAPS)
  ) u_rx_ffe (
    .rx_clk(rx_clk),
    .rst_n(rx_rst_n),
    .fe_samples(fe_samples),
    .coefficients(coefficients),
    .sample_signs(sample_signs),
    .equalized(equalized),
    .equalized_valid(equalized_valid)
  );

  rx_lms #(
    .FFE_TAPS(FFE_TAPS)
  ) u_rx_lms (
    .rx_clk(rx_clk),
    .rst_n(rx_rst_n),
    .lms_enable(rx_lms_enable),
    .lms_step(rx_lms_shift),
    .sample_signs(sample_signs),
    .errors(error_signs),
    .coefficients(coefficients),
    .coefficient_snapshot(coefficient_snapshot)
  );

  rx_slicer u_rx_slicer (
    .rx_clk(rx_clk),
    .rst_n(rx_rst_n),
    .equalized(equalized),
    .equalized_valid(equalized_valid),
    .wander_enable(rx_wander_enable),
    .wander_step(rx_wander_shift),
    .level(rx_level),
    .threshold(rx_threshold),
    .errors(error_signs),
    .data_bits(data_bits),
    .data_valid(data_valid),
    .wander_estimate(wander_estimate),
    .fe_decisions(fe_decisions),
    .fe_errors(fe_errors)
  );

  // word alignment
  wire        aligned_valid;
  wire        aligned_slot;
  wire [31:0] aligned_data;
  wire        rx_word_lock;

  rx_aligner u_rx_aligner (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .data_bits(data_bits),
    .data_valid(data_valid),
    .word_valid(aligned_valid),
    .word_slot(aligned_slot),
    .word_data(aligned_data),
    .word_lock(rx_word_lock)
  );

  // receive to core crossing
  wire        fifo_full;
  wire        line_valid;
  wire [32:0] line_word;
  wire        word_lock;

  async_fifo u_rx_fifo (
    .test_mode(test_mode),
    .wr_clk(rx_clk),
    .wr_rst_n(rx_rst_n),
    .wr_valid(aligned_valid),
    .wr_data({aligned_slot, aligned_data}),
    .wr_full(fifo_full),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_valid(line_valid),
    .rd_data(line_word),
    .rd_ready(1'b1)
  );

  sync_2ff u_lock_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(rx_word_lock),
    .q(word_lock)
  );

  // receive frame engine
  wire        link_up;
  wire        restart_expected;
  wire        control_valid;
  wire [2:0]  control_type;
  wire [7:0]  control_seq;
  wire [7:0]  control_aux;
  wire        header_seen;
  wire [7:0]  expected_seq;
  wire        ack_request;
  wire        nack_request;
  wire        hunting;
  wire        frame_good;
  wire        frame_error;

  rx_frame_engine u_rx_frame_engine (
    .clk(core_clk),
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

  // link control
  wire        word_request;
  wire        word_request_slot;
  wire        intake_block;
  wire [2:0]  init_flags;
  wire        go_up;
  wire        ack_valid;
  wire [7:0]  ack_seq;
  wire        nack_replay;
  wire        renumber;
  wire        rate_change_busy;

  link_ctrl u_link_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .link_enable(core_link_enable),
    .rate_half_request(core_rate_half_request),
    .clock_status(clock_status),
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

  // transmit frame engine
  wire        write_valid;
  wire [10:0] write_address;
  wire [31:0] write_data;
  wire        write_ready;
  wire        read_valid;
  wire [10:0] read_address;
  wire        read_data_valid;
  wire [31:0] read_data;
  wire        word_valid;
  wire [31:0] word_data;
  wire        tx_buffer_empty;

  tx_frame_engine u_tx_frame_engine (
    .clk(core_clk),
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
    .replay_timeout(core_replay_timeout),
    .buffer_empty(tx_buffer_empty),
    .tx_frames(count_tx_frames),
    .replays(count_replays),
    .tx_truncated(count_tx_truncated)
  );

  replay_buffer u_replay_buffer (
    .clk(core_clk),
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
    .clk(core_clk),
    .rst_n(core_rst_n),
    .word_request(word_request),
    .word_request_slot(word_request_slot),
    .word_valid(word_valid),
    .word_data(word_data),
    .fe_tx_bits(fe_tx_bits)
  );

  // status for the bus
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_status <= 6'd0;
    else
      core_status <= {tx_buffer_empty, hunting, rate_change_busy, rate_half, word_lock, link_up};
  end

  // rate outputs
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pkt_rate_half <= 1'b0;
      rx_rate_half <= 1'b0;
      fe_rate_half <= 1'b0;
    end else begin
      pkt_rate_half <= rate_half;
      rx_rate_half <= rate_half;
      fe_rate_half <= rate_half;
    end
  end

  // scan outputs
  // the tails are placeholders that the layout flow replaces with the stitched chains
  wire [7:0] scan_tail = 8'b0;

  assign scan_out = scan_tail & {8{scan_en}};

endmodule
