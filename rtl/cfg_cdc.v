module cfg_cdc #(
  parameter FFE_TAPS = 5,
  parameter COEFF_WIDTH = 22,
  parameter WANDER_WIDTH = 26,
  parameter [3:0] LMS_SHIFT_RESET = 4'd8,
  parameter [3:0] WANDER_SHIFT_RESET = 4'd5,
  parameter [9:0] LEVEL_RESET = 10'd176,
  parameter [9:0] THRESHOLD_RESET = 10'd88,
  parameter [15:0] REPLAY_TIMEOUT_RESET = 16'd512
) (
  input  wire                            bus_clk,
  input  wire                            hresetn,
  input  wire                            bus_core_rst_n,
  input  wire                            bus_rx_rst_n,
  input  wire                            config_link_enable,
  input  wire                            config_rate_half_request,
  input  wire                            config_lms_enable,
  input  wire                            config_wander_enable,
  input  wire [3:0]                      config_lms_shift,
  input  wire [3:0]                      config_wander_shift,
  input  wire [9:0]                      config_level,
  input  wire [9:0]                      config_threshold,
  input  wire [15:0]                     config_replay_timeout,
  input  wire                            config_write,
  input  wire                            config_lock,
  output wire                            config_busy,
  input  wire                            snapshot_write,
  output wire                            snapshot_busy,
  output reg  [31:0]                     snapshot_tx_frames,
  output reg  [31:0]                     snapshot_rx_frames,
  output reg  [31:0]                     snapshot_rx_errors,
  output reg  [31:0]                     snapshot_replays,
  output reg  [31:0]                     snapshot_tx_truncated,
  output reg  [WANDER_WIDTH-1:0]         snapshot_wander,
  output reg  [FFE_TAPS*COEFF_WIDTH-1:0] snapshot_coeff,
  input  wire [5:0]                      status,
  output wire [5:0]                      bus_status,
  output wire                            crc_error_event,

  input  wire                            core_clk,
  input  wire                            core_rst_n,
  input  wire                            core_bus_rst_n,
  output reg                             core_link_enable,
  output reg                             core_rate_half_request,
  output reg  [15:0]                     core_replay_timeout,
  input  wire [31:0]                     tx_frames,
  input  wire [31:0]                     rx_frames,
  input  wire [31:0]                     rx_errors,
  input  wire [31:0]                     replays,
  input  wire [31:0]                     tx_truncated,
  input  wire                            crc_error,

  input  wire                            rx_clk,
  input  wire                            rx_rst_n,
  input  wire                            rx_bus_rst_n,
  output reg                             rx_lms_enable,
  output reg                             rx_wander_enable,
  output reg  [3:0]                      rx_lms_shift,
  output reg  [3:0]                      rx_wander_shift,
  output reg  [9:0]                      rx_level,
  output reg  [9:0]                      rx_threshold,
  input  wire [WANDER_WIDTH-1:0]         wander,
  input  wire [FFE_TAPS*COEFF_WIDTH-1:0] coeff
);

  // both ends of a bus handshake are cleared by hresetn and by the reset of
  // the other domain, each through a synchronizer in its own clock, so the
  // toggles always restart from 0 together.
  wire bus_core_end_n = hresetn & bus_core_rst_n;
  wire bus_rx_end_n = hresetn & bus_rx_rst_n;
  wire core_end_n = core_rst_n & core_bus_rst_n;
  wire rx_end_n = rx_rst_n & rx_bus_rst_n;

  // far ends out of reset
  reg  core_alive;
  reg  rx_alive;
  wire core_alive_bus;
  wire rx_alive_bus;

  always @(posedge core_clk or negedge core_end_n) begin
    if (!core_end_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always @(posedge rx_clk or negedge rx_end_n) begin
    if (!rx_end_n) begin
      rx_alive <= 1'b0;
    end else begin
      rx_alive <= 1'b1;
    end
  end

  sync_2ff u_core_alive_sync (
    .clk(bus_clk),
    .rst_n(bus_core_end_n),
    .d(core_alive),
    .q(core_alive_bus)
  );

  sync_2ff u_rx_alive_sync (
    .clk(bus_clk),
    .rst_n(bus_rx_end_n),
    .d(rx_alive),
    .q(rx_alive_bus)
  );

  // configuration requests
  reg  core_config_dirty;
  reg  core_config_request;
  wire core_config_ack_bus;
  reg  rx_config_dirty;
  reg  rx_config_request;
  wire rx_config_ack_bus;

  wire core_config_flight = core_config_request ^ core_config_ack_bus;
  wire rx_config_flight = rx_config_request ^ rx_config_ack_bus;
  wire core_config_start = core_config_dirty & ~core_config_flight & core_alive_bus & ~config_lock;
  wire rx_config_start = rx_config_dirty & ~rx_config_flight & rx_alive_bus & ~config_lock;

  assign config_busy = core_config_flight | core_config_start | rx_config_flight | rx_config_start;

  // a destination reset marks its bank dirty, so the bank is sent again once
  // both ends are out of reset. hresetn clears the marks and sends nothing.
  always @(posedge bus_clk or negedge hresetn) begin
    if (!hresetn) begin
      core_config_dirty <= 1'b0;
      rx_config_dirty <= 1'b0;
    end else begin
      if (config_write || !bus_core_rst_n) begin
        core_config_dirty <= 1'b1;
      end else if (core_config_start) begin
        core_config_dirty <= 1'b0;
      end

      if (config_write || !bus_rx_rst_n) begin
        rx_config_dirty <= 1'b1;
      end else if (rx_config_start) begin
        rx_config_dirty <= 1'b0;
      end
    end
  end

  always @(posedge bus_clk or negedge bus_core_end_n) begin
    if (!bus_core_end_n) begin
      core_config_request <= 1'b0;
    end else if (core_config_start) begin
      core_config_request <= ~core_config_request;
    end
  end

  always @(posedge bus_clk or negedge bus_rx_end_n) begin
    if (!bus_rx_end_n) begin
      rx_config_request <= 1'b0;
    end else if (rx_config_start) begin
      rx_config_request <= ~rx_config_request;
    end
  end

  // configuration capture in the core
  wire core_config_request_core;
  reg  core_config_ack;

  sync_2ff u_core_config_request_sync (
    .clk(core_clk),
    .rst_n(core_end_n),
    .d(core_config_request),
    .q(core_config_request_core)
  );

  always @(posedge core_clk or negedge core_end_n) begin
    if (!core_end_n) begin
      core_config_ack <= 1'b0;
    end else begin
      core_config_ack <= core_config_request_core;
    end
  end

  // the bank is held by the bus side until the acknowledge returns.
  wire core_config_capture = core_config_request_core ^ core_config_ack;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_link_enable <= 1'b0;
      core_rate_half_request <= 1'b0;
      core_replay_timeout <= REPLAY_TIMEOUT_RESET;
    end else if (core_config_capture) begin
      core_link_enable <= config_link_enable;
      core_rate_half_request <= config_rate_half_request;
      core_replay_timeout <= config_replay_timeout;
    end
  end

  sync_2ff u_core_config_ack_sync (
    .clk(bus_clk),
    .rst_n(bus_core_end_n),
    .d(core_config_ack),
    .q(core_config_ack_bus)
  );

  // configuration capture in the receive domain
  wire rx_config_request_rx;
  reg  rx_config_ack;

  sync_2ff u_rx_config_request_sync (
    .clk(rx_clk),
    .rst_n(rx_end_n),
    .d(rx_config_request),
    .q(rx_config_request_rx)
  );

  always @(posedge rx_clk or negedge rx_end_n) begin
    if (!rx_end_n) begin
      rx_config_ack <= 1'b0;
    end else begin
      rx_config_ack <= rx_config_request_rx;
    end
  end

  wire rx_config_capture = rx_config_request_rx ^ rx_config_ack;

  // adaptation stays off from a receive reset until the reload brings the bus's
  // enables, so the coefficients and the wander estimate never adapt under
  // settings that software did not choose
  always @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_lms_enable <= 1'b0;
      rx_wander_enable <= 1'b0;
      rx_lms_shift <= LMS_SHIFT_RESET;
      rx_wander_shift <= WANDER_SHIFT_RESET;
      rx_level <= LEVEL_RESET;
      rx_threshold <= THRESHOLD_RESET;
    end else if (rx_config_capture) begin
      rx_lms_enable <= config_lms_enable;
      rx_wander_enable <= config_wander_enable;
      rx_lms_shift <= config_lms_shift;
      rx_wander_shift <= config_wander_shift;
      rx_level <= config_level;
      rx_threshold <= config_threshold;
    end
  end

  sync_2ff u_rx_config_ack_sync (
    .clk(bus_clk),
    .rst_n(bus_rx_end_n),
    .d(rx_config_ack),
    .q(rx_config_ack_bus)
  );

  // snapshot requests
  reg  core_snapshot_wanted;
  reg  core_snapshot_request;
  reg  core_snapshot_seen;
  wire core_snapshot_ack_bus;
  reg  rx_snapshot_wanted;
  reg  rx_snapshot_request;
  reg  rx_snapshot_seen;
  wire rx_snapshot_ack_bus;

  assign snapshot_busy = core_snapshot_wanted | rx_snapshot_wanted;

  wire snapshot_accept = snapshot_write & ~snapshot_busy;
  wire core_snapshot_flight = core_snapshot_request ^ core_snapshot_seen;
  wire rx_snapshot_flight = rx_snapshot_request ^ rx_snapshot_seen;
  wire core_snapshot_start = core_snapshot_wanted & ~core_snapshot_flight & core_alive_bus;
  wire rx_snapshot_start = rx_snapshot_wanted & ~rx_snapshot_flight & rx_alive_bus;
  wire core_snapshot_done = core_snapshot_ack_bus ^ core_snapshot_seen;
  wire rx_snapshot_done = rx_snapshot_ack_bus ^ rx_snapshot_seen;

  // a domain in reset answers at once with zeros
  wire core_snapshot_zero = core_snapshot_wanted & ~bus_core_rst_n;
  wire rx_snapshot_zero = rx_snapshot_wanted & ~bus_rx_rst_n;

  always @(posedge bus_clk or negedge hresetn) begin
    if (!hresetn) begin
      core_snapshot_wanted <= 1'b0;
      rx_snapshot_wanted <= 1'b0;
    end else begin
      if (snapshot_accept) begin
        core_snapshot_wanted <= 1'b1;
      end else if (core_snapshot_done || core_snapshot_zero) begin
        core_snapshot_wanted <= 1'b0;
      end

      if (snapshot_accept) begin
        rx_snapshot_wanted <= 1'b1;
      end else if (rx_snapshot_done || rx_snapshot_zero) begin
        rx_snapshot_wanted <= 1'b0;
      end
    end
  end

  always @(posedge bus_clk or negedge bus_core_end_n) begin
    if (!bus_core_end_n) begin
      core_snapshot_request <= 1'b0;
      core_snapshot_seen <= 1'b0;
    end else begin
      if (core_snapshot_start) begin
        core_snapshot_request <= ~core_snapshot_request;
      end
      core_snapshot_seen <= core_snapshot_ack_bus;
    end
  end

  always @(posedge bus_clk or negedge bus_rx_end_n) begin
    if (!bus_rx_end_n) begin
      rx_snapshot_request <= 1'b0;
      rx_snapshot_seen <= 1'b0;
    end else begin
      if (rx_snapshot_start) begin
        rx_snapshot_request <= ~rx_snapshot_request;
      end
      rx_snapshot_seen <= rx_snapshot_ack_bus;
    end
  end

  // capture in the core
  wire        core_snapshot_request_core;
  reg         core_snapshot_ack;
  reg  [31:0] core_tx_frames;
  reg  [31:0] core_rx_frames;
  reg  [31:0] core_rx_errors;
  reg  [31:0] core_replays;
  reg  [31:0] core_tx_truncated;

  sync_2ff u_core_snapshot_request_sync (
    .clk(core_clk),
    .rst_n(core_end_n),
    .d(core_snapshot_request),
    .q(core_snapshot_request_core)
  );

  wire core_snapshot_capture = core_snapshot_request_core ^ core_snapshot_ack;

  always @(posedge core_clk or negedge core_end_n) begin
    if (!core_end_n) begin
      core_snapshot_ack <= 1'b0;
    end else begin
      core_snapshot_ack <= core_snapshot_request_core;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_tx_frames <= 32'd0;
      core_rx_frames <= 32'd0;
      core_rx_errors <= 32'd0;
      core_replays <= 32'd0;
      core_tx_truncated <= 32'd0;
    end else if (core_snapshot_capture) begin
      core_tx_frames <= tx_frames;
      core_rx_frames <= rx_frames;
      core_rx_errors <= rx_errors;
      core_replays <= replays;
      core_tx_truncated <= tx_truncated;
    end
  end

  sync_2ff u_core_snapshot_ack_sync (
    .clk(bus_clk),
    .rst_n(bus_core_end_n),
    .d(core_snapshot_ack),
    .q(core_snapshot_ack_bus)
  );

  // capture in the receive domain
  wire                            rx_snapshot_request_rx;
  reg                             rx_snapshot_ack;
  reg  [WANDER_WIDTH-1:0]         rx_wander;
  reg  [FFE_TAPS*COEFF_WIDTH-1:0] rx_coeff;

  sync_2ff u_rx_snapshot_request_sync (
    .clk(rx_clk),
    .rst_n(rx_end_n),
    .d(rx_snapshot_request),
    .q(rx_snapshot_request_rx)
  );

  wire rx_snapshot_capture = rx_snapshot_request_rx ^ rx_snapshot_ack;

  always @(posedge rx_clk or negedge rx_end_n) begin
    if (!rx_end_n) begin
      rx_snapshot_ack <= 1'b0;
    end else begin
      rx_snapshot_ack <= rx_snapshot_request_rx;
    end
  end

  always @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_wander <= {WANDER_WIDTH{1'b0}};
      rx_coeff <= {(FFE_TAPS*COEFF_WIDTH){1'b0}};
    end else if (rx_snapshot_capture) begin
      rx_wander <= wander;
      rx_coeff <= coeff;
    end
  end

  sync_2ff u_rx_snapshot_ack_sync (
    .clk(bus_clk),
    .rst_n(bus_rx_end_n),
    .d(rx_snapshot_ack),
    .q(rx_snapshot_ack_bus)
  );

  // captured values are copied on the acknowledge and read from here, so a
  // read during a capture returns the previous snapshot.
  always @(posedge bus_clk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_tx_frames <= 32'd0;
      snapshot_rx_frames <= 32'd0;
      snapshot_rx_errors <= 32'd0;
      snapshot_replays <= 32'd0;
      snapshot_tx_truncated <= 32'd0;
    end else if (core_snapshot_zero) begin
      snapshot_tx_frames <= 32'd0;
      snapshot_rx_frames <= 32'd0;
      snapshot_rx_errors <= 32'd0;
      snapshot_replays <= 32'd0;
      snapshot_tx_truncated <= 32'd0;
    end else if (core_snapshot_done) begin
      snapshot_tx_frames <= core_tx_frames;
      snapshot_rx_frames <= core_rx_frames;
      snapshot_rx_errors <= core_rx_errors;
      snapshot_replays <= core_replays;
      snapshot_tx_truncated <= core_tx_truncated;
    end
  end

  always @(posedge bus_clk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_wander <= {WANDER_WIDTH{1'b0}};
      snapshot_coeff <= {(FFE_TAPS*COEFF_WIDTH){1'b0}};
    end else if (rx_snapshot_zero) begin
      snapshot_wander <= {WANDER_WIDTH{1'b0}};
      snapshot_coeff <= {(FFE_TAPS*COEFF_WIDTH){1'b0}};
    end else if (rx_snapshot_done) begin
      snapshot_wander <= rx_wander;
      snapshot_coeff <= rx_coeff;
    end
  end

  // status levels
  sync_2ff #(
    .WIDTH(6)
  ) u_status_sync (
    .clk(bus_clk),
    .rst_n(hresetn),
    .d(status),
    .q(bus_status)
  );

  // a crc error that arrives while the previous one is still crossing is
  // held and sent after it, so none is lost.
  reg  crc_toggle;
  reg  crc_held;
  wire crc_seen_core;
  wire crc_toggle_bus;
  reg  crc_seen;

  wire crc_send = crc_error | crc_held;
  wire crc_free = ~(crc_toggle ^ crc_seen_core);

  always @(posedge core_clk or negedge core_end_n) begin
    if (!core_end_n) begin
      crc_toggle <= 1'b0;
      crc_held <= 1'b0;
    end else begin
      if (crc_send && crc_free) begin
        crc_toggle <= ~crc_toggle;
      end
      crc_held <= crc_send & ~crc_free;
    end
  end

  sync_2ff u_crc_sync (
    .clk(bus_clk),
    .rst_n(bus_core_end_n),
    .d(crc_toggle),
    .q(crc_toggle_bus)
  );

  always @(posedge bus_clk or negedge bus_core_end_n) begin
    if (!bus_core_end_n) begin
      crc_seen <= 1'b0;
    end else begin
      crc_seen <= crc_toggle_bus;
    end
  end

  assign crc_error_event = crc_toggle_bus ^ crc_seen;

  sync_2ff u_crc_seen_sync (
    .clk(core_clk),
    .rst_n(core_end_n),
    .d(crc_seen),
    .q(crc_seen_core)
  );

endmodule
