module link_ctrl (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        link_enable,
  input  wire        rate_half_request,
  input  wire [3:0]  clock_status,
  input  wire        word_lock,
  input  wire        word_request,

  input  wire        control_valid,
  input  wire [2:0]  control_type,
  input  wire [7:0]  control_seq,
  input  wire [7:0]  control_aux,
  input  wire        header_seen,
  input  wire        frame_good,
  input  wire        frame_error,

  output reg         link_up,
  output reg         rate_half,
  output reg         rate_change_busy,
  output reg         intake_block,
  output wire [2:0]  init_flags,
  output wire        restart_expected,
  output wire        go_up,
  output wire        ack_valid,
  output wire [7:0]  ack_seq,
  output wire        nack_replay,
  output wire        renumber,

  output reg  [31:0] rx_frames,
  output reg  [31:0] rx_errors,
  output reg         crc_error
);

  localparam [2:0] CONTROL_NACK = 3'd2;
  localparam [2:0] CONTROL_INIT = 3'd3;

  localparam [6:0] RATE_SETTLE = 7'd64;
  localparam [7:0] RESTART_GUARD = 8'd128;

  localparam [1:0] RATE_IDLE = 2'd0;
  localparam [1:0] RATE_DRAIN = 2'd1;
  localparam [1:0] RATE_SWITCH = 2'd2;
  localparam [1:0] RATE_WAIT = 2'd3;

  // link state
  reg        got_init;
  reg        restarting;
  reg        answer_restart;
  reg  [7:0] guard;
  reg  [1:0] rate_state;
  reg  [6:0] rate_count;

  assign init_flags = {got_init, answer_restart, restarting};

  // control word decode
  wire is_init = control_valid && control_type == CONTROL_INIT;
  wire is_other = control_valid && control_type != CONTROL_INIT;
  wire flag_restart = control_aux[0];
  wire flag_restart_seen = control_aux[1];
  wire flag_seen = control_aux[2];

  // An answer to RESTART counts only after the guard, so that an answer to an
  // earlier RESTART still on the line is not taken for this one.
  wire restart_answered = is_init && flag_restart_seen && restarting && guard == 8'd0;
  wire restarting_now = restarting && !restart_answered;

  wire link_allowed = link_enable && word_lock && rate_state == RATE_IDLE;
  wire restart_take = is_init && flag_restart;
  wire init_down = is_init && link_up && (flag_restart || !flag_seen);
  wire go_down = link_up && (!link_allowed || init_down);
  wire word_up = (header_seen || is_other) && !link_up && got_init && !restarting;
  wire init_up = is_init && !flag_restart && !link_up && flag_seen && !restarting_now;

  assign go_up = link_allowed && (word_up || init_up);
  assign restart_expected = restart_take;
  assign renumber = restart_take;
  assign ack_valid = !restarting_now && (is_other || (is_init && !flag_restart));
  assign ack_seq = control_seq;
  assign nack_replay = is_other && control_type == CONTROL_NACK && (link_up || go_up) && !go_down && !restarting;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up <= 1'b0;
      got_init <= 1'b0;
      restarting <= 1'b1;
      answer_restart <= 1'b0;
      guard <= RESTART_GUARD;
    end else begin
      if (go_up)
        link_up <= 1'b1;
      else if (go_down)
        link_up <= 1'b0;

      if (!link_allowed)
        got_init <= 1'b0;
      else if (is_init)
        got_init <= 1'b1;

      restarting <= restarting_now;

      if (go_up)
        answer_restart <= 1'b0;
      else if (restart_take)
        answer_restart <= 1'b1;

      if (word_request && guard != 8'd0)
        guard <= guard - 8'd1;
    end
  end

  // rate change
  // The link is taken down first. The select changes at a word boundary once
  // the receive engine has had three cycles to close a streamed frame, and
  // the port stays closed until RATE_SETTLE cycles after both muxes report
  // the new input. Reset starts in the settle wait.
  wire       rate_differs = rate_half_request != rate_half;
  wire [3:0] switched = {rate_half, !rate_half, rate_half, !rate_half};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_state <= RATE_WAIT;
      rate_count <= RATE_SETTLE;
      rate_half <= 1'b0;
      rate_change_busy <= 1'b0;
      intake_block <= 1'b1;
    end else begin
      case (rate_state)
        RATE_IDLE: begin
          if (rate_differs) begin
            rate_state <= RATE_DRAIN;
            rate_count <= 7'd0;
            rate_change_busy <= 1'b1;
            intake_block <= 1'b1;
          end
        end

        RATE_DRAIN: begin
          if (rate_count < 7'd4)
            rate_count <= rate_count + 7'd1;
          else if (word_request) begin
            rate_state <= RATE_SWITCH;
            rate_half <= !rate_half;
          end
        end

        RATE_SWITCH: begin
          if (clock_status == switched) begin
            rate_state <= RATE_WAIT;
            rate_count <= RATE_SETTLE;
          end
        end

        default: begin
          if (rate_count != 7'd0) begin
            rate_count <= rate_count - 7'd1;
          end else begin
            rate_state <= RATE_IDLE;
            rate_change_busy <= 1'b0;
            intake_block <= 1'b0;
          end
        end
      endcase
    end
  end

  // receive counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frames <= 32'd0;
      rx_errors <= 32'd0;
      crc_error <= 1'b0;
    end else begin
      if (frame_good)
        rx_frames <= rx_frames + 32'd1;
      if (frame_error)
        rx_errors <= rx_errors + 32'd1;
      crc_error <= frame_error;
    end
  end

endmodule
