module ahb_regs #(
  parameter FFE_TAPS = 5,
  parameter COEFF_WIDTH = 22,
  parameter WANDER_WIDTH = 26,
  parameter [3:0] LMS_SHIFT_RESET = 4'd8,
  parameter [3:0] WANDER_SHIFT_RESET = 4'd5,
  parameter [9:0] LEVEL_RESET = 10'd176,
  parameter [9:0] THRESHOLD_RESET = 10'd88,
  parameter [15:0] REPLAY_TIMEOUT_RESET = 16'd512
) (
  input  wire                            hclk,
  input  wire                            hresetn,
  input  wire                            hsel,
  input  wire [11:0]                     haddr,
  input  wire [1:0]                      htrans,
  input  wire                            hwrite,
  input  wire [2:0]                      hsize,
  input  wire [31:0]                     hwdata,
  input  wire                            hready,
  output reg  [31:0]                     hrdata,
  output reg                             hreadyout,
  output reg                             hresp,
  output reg                             irq,

  output reg                             config_link_enable,
  output reg                             config_rate_half_request,
  output reg                             config_lms_enable,
  output reg                             config_wander_enable,
  output reg  [3:0]                      config_lms_shift,
  output reg  [3:0]                      config_wander_shift,
  output reg  [9:0]                      config_level,
  output reg  [9:0]                      config_threshold,
  output reg  [15:0]                     config_replay_timeout,
  output wire                            config_write,
  output wire                            config_lock,
  input  wire                            config_busy,
  output wire                            snapshot_write,
  input  wire                            snapshot_busy,
  input  wire [31:0]                     snapshot_tx_frames,
  input  wire [31:0]                     snapshot_rx_frames,
  input  wire [31:0]                     snapshot_rx_errors,
  input  wire [31:0]                     snapshot_replays,
  input  wire [31:0]                     snapshot_tx_truncated,
  input  wire [WANDER_WIDTH-1:0]         snapshot_wander,
  input  wire [FFE_TAPS*COEFF_WIDTH-1:0] snapshot_coeff,
  input  wire [5:0]                      bus_status,
  input  wire                            crc_error_event
);

  // word addresses
  localparam [9:0] ID = 10'h000;
  localparam [9:0] CTRL = 10'h001;
  localparam [9:0] STATUS = 10'h002;
  localparam [9:0] IRQ_STATUS = 10'h003;
  localparam [9:0] IRQ_ENABLE = 10'h004;
  localparam [9:0] LMS_CFG = 10'h005;
  localparam [9:0] SLICER_CFG = 10'h006;
  localparam [9:0] REPLAY_TIMEOUT = 10'h007;
  localparam [9:0] SNAPSHOT = 10'h008;
  localparam [9:0] TX_FRAMES = 10'h009;
  localparam [9:0] RX_FRAMES = 10'h00A;
  localparam [9:0] RX_ERRORS = 10'h00B;
  localparam [9:0] REPLAYS = 10'h00C;
  localparam [9:0] WANDER = 10'h00D;
  localparam [9:0] TX_TRUNCATED = 10'h00E;
  localparam [9:0] COEFF0 = 10'h010;
  localparam [9:0] COEFF1 = 10'h011;
  localparam [9:0] COEFF2 = 10'h012;
  localparam [9:0] COEFF3 = 10'h013;
  localparam [9:0] COEFF4 = 10'h014;
  localparam [9:0] COEFF5 = 10'h015;
  localparam [9:0] COEFF6 = 10'h016;
  localparam [31:0] ID_VALUE = 32'h0C07_0100;

  // address phase
  wire       accept = hsel & htrans[1] & hready;
  wire [9:0] address = haddr[11:2];
  wire       address_config = (address == CTRL) | (address == LMS_CFG) | (address == SLICER_CFG) | (address == REPLAY_TIMEOUT);

  // data phase
  reg        write_phase;
  reg  [9:0] write_address;
  wire       write_config = (write_address == CTRL) | (write_address == LMS_CFG) | (write_address == SLICER_CFG) | (write_address == REPLAY_TIMEOUT);
  wire       write_done = write_phase & hreadyout;

  assign config_write = write_done & write_config;
  assign config_lock = write_phase & write_config;
  assign snapshot_write = write_done & (write_address == SNAPSHOT);

  wire write_ctrl = write_done & (write_address == CTRL);
  wire write_lms = write_done & (write_address == LMS_CFG);
  wire write_slicer = write_done & (write_address == SLICER_CFG);
  wire write_replay = write_done & (write_address == REPLAY_TIMEOUT);
  wire write_irq_status = write_done & (write_address == IRQ_STATUS);
  wire write_irq_enable = write_done & (write_address == IRQ_ENABLE);

  // a configuration write waits while the bank is being sent, because the
  // bank registers are the data of that crossing. it never waits otherwise.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      write_address <= 10'd0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hresp <= 1'b0;
      if (hready) begin
        write_phase <= accept & hwrite;
        write_address <= address;
        hreadyout <= ~(accept & hwrite & address_config & config_busy);
      end else if (!hreadyout) begin
        hreadyout <= ~config_busy;
      end
    end
  end

  // next values, so that a read right after a write returns the new value
  wire [3:0]  ctrl = {config_wander_enable, config_lms_enable, config_rate_half_request, config_link_enable};
  wire [3:0]  ctrl_next = write_ctrl ? hwdata[3:0] : ctrl;
  wire [3:0]  lms_shift_next = write_lms ? hwdata[3:0] : config_lms_shift;
  wire [3:0]  wander_shift_next = write_lms ? hwdata[11:8] : config_wander_shift;
  wire [9:0]  level_next = write_slicer ? hwdata[9:0] : config_level;
  wire [9:0]  threshold_next = write_slicer ? hwdata[25:16] : config_threshold;
  wire [15:0] replay_timeout_next = write_replay ? hwdata[15:0] : config_replay_timeout;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_link_enable <= 1'b0;
      config_rate_half_request <= 1'b0;
      config_lms_enable <= 1'b1;
      config_wander_enable <= 1'b1;
      config_lms_shift <= LMS_SHIFT_RESET;
      config_wander_shift <= WANDER_SHIFT_RESET;
      config_level <= LEVEL_RESET;
      config_threshold <= THRESHOLD_RESET;
      config_replay_timeout <= REPLAY_TIMEOUT_RESET;
    end else begin
      config_link_enable <= ctrl_next[0];
      config_rate_half_request <= ctrl_next[1];
      config_lms_enable <= ctrl_next[2];
      config_wander_enable <= ctrl_next[3];
      config_lms_shift <= lms_shift_next;
      config_wander_shift <= wander_shift_next;
      config_level <= level_next;
      config_threshold <= threshold_next;
      config_replay_timeout <= replay_timeout_next;
    end
  end

  // interrupt events
  reg  [1:0] settle;
  reg        link_up_last;
  reg        rate_busy_last;
  wire       settled = settle == 2'd3;

  // the status synchronizers restart from 0 after hresetn, so edges are
  // ignored until they hold the real levels.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 2'd0;
      link_up_last <= 1'b0;
      rate_busy_last <= 1'b0;
    end else begin
      if (!settled) begin
        settle <= settle + 2'd1;
      end
      link_up_last <= bus_status[0];
      rate_busy_last <= bus_status[3];
    end
  end

  wire [3:0] irq_events;

  assign irq_events[0] = settled & bus_status[0] & ~link_up_last;
  assign irq_events[1] = settled & ~bus_status[0] & link_up_last;
  assign irq_events[2] = crc_error_event;
  assign irq_events[3] = settled & ~bus_status[3] & rate_busy_last;

  reg  [3:0] irq_status;
  reg  [3:0] irq_enable;
  wire [3:0] irq_clear = write_irq_status ? hwdata[3:0] : 4'd0;
  wire [3:0] irq_status_next = (irq_status & ~irq_clear) | irq_events;
  wire [3:0] irq_enable_next = write_irq_enable ? hwdata[3:0] : irq_enable;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // snapshot words, signed
  wire signed [WANDER_WIDTH-1:0] wander_value = snapshot_wander;
  wire signed [31:0]             wander_word = wander_value;
  wire        [31:0]             coeff_word [0:6];

  genvar tap;
  generate
    for (tap = 0; tap < 7; tap = tap + 1) begin : g_coeff
      if (tap < FFE_TAPS) begin : g_used
        wire signed [COEFF_WIDTH-1:0] value = snapshot_coeff[tap*COEFF_WIDTH +: COEFF_WIDTH];
        wire signed [31:0]            word = value;
        assign coeff_word[tap] = word;
      end else begin : g_unused
        assign coeff_word[tap] = 32'd0;
      end
    end
  endgenerate

  // read data
  reg [31:0] read_value;

  always @(*) begin
    case (address)
      ID: read_value = ID_VALUE;
      CTRL: read_value = {28'd0, ctrl_next};
      STATUS: read_value = {26'd0, bus_status};
      IRQ_STATUS: read_value = {28'd0, irq_status_next};
      IRQ_ENABLE: read_value = {28'd0, irq_enable_next};
      LMS_CFG: read_value = {20'd0, wander_shift_next, 4'd0, lms_shift_next};
      SLICER_CFG: read_value = {6'd0, threshold_next, 6'd0, level_next};
      REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout_next};
      SNAPSHOT: read_value = {31'd0, snapshot_busy | snapshot_write};
      TX_FRAMES: read_value = snapshot_tx_frames;
      RX_FRAMES: read_value = snapshot_rx_frames;
      RX_ERRORS: read_value = snapshot_rx_errors;
      REPLAYS: read_value = snapshot_replays;
      WANDER: read_value = wander_word;
      TX_TRUNCATED: read_value = snapshot_tx_truncated;
      COEFF0: read_value = coeff_word[0];
      COEFF1: read_value = coeff_word[1];
      COEFF2: read_value = coeff_word[2];
      COEFF3: read_value = coeff_word[3];
      COEFF4: read_value = coeff_word[4];
      COEFF5: read_value = coeff_word[5];
      COEFF6: read_value = coeff_word[6];
      default: read_value = 32'd0;
    endcase
  end

  // read data is registered in the address phase, so reads take no wait state.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (hready) begin
      hrdata <= (accept & ~hwrite) ? read_value : 32'd0;
    end
  end

endmodule
