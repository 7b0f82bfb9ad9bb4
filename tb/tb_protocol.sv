`timescale 1ns/1ps

package tb_protocol;

  // line format
  localparam logic [31:0] MARKER = 32'h4B1E_D2A7;
  localparam logic [7:0] TYPE_HDR = 8'hA5;
  localparam logic [7:0] TYPE_IDLE = 8'h96;
  localparam logic [7:0] TYPE_ACK = 8'hC3;
  localparam logic [7:0] TYPE_NACK = 8'h5A;
  localparam logic [7:0] TYPE_INIT = 8'h69;
  localparam int BLOCK_WORDS = 64;
  localparam int WINDOW = 32;
  localparam int MAX_FRAME_WORDS = 256;
  localparam int BUFFER_WORDS = 2048;
  localparam int RATE_SETTLE = 64;
  localparam int REPLAY_TIMEOUT_DEFAULT = 512;
  localparam logic [7:0] INIT_RESTART = 8'h01;
  localparam logic [7:0] INIT_RESTART_SEEN = 8'h02;
  localparam logic [7:0] INIT_SEEN = 8'h04;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_LMS_CFG = 12'h014;
  localparam logic [11:0] REG_SLICER_CFG = 12'h018;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h01C;
  localparam logic [11:0] REG_SNAPSHOT = 12'h020;
  localparam logic [11:0] REG_TX_FRAMES = 12'h024;
  localparam logic [11:0] REG_RX_FRAMES = 12'h028;
  localparam logic [11:0] REG_RX_ERRORS = 12'h02C;
  localparam logic [11:0] REG_REPLAYS = 12'h030;
  localparam logic [11:0] REG_WANDER = 12'h034;
  localparam logic [11:0] REG_TX_TRUNCATED = 12'h038;
  localparam logic [11:0] REG_COEFF0 = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h0C07_0100;

  localparam int CTRL_LINK_ENABLE = 0;
  localparam int CTRL_RATE_HALF = 1;
  localparam int CTRL_LMS_ENABLE = 2;
  localparam int CTRL_WANDER_ENABLE = 3;
  localparam int STATUS_LINK_UP = 0;
  localparam int STATUS_WORD_LOCK = 1;
  localparam int STATUS_RATE_HALF = 2;
  localparam int STATUS_RATE_BUSY = 3;
  localparam int STATUS_HUNTING = 4;
  localparam int STATUS_TX_EMPTY = 5;
  localparam int IRQ_LINK_ROSE = 0;
  localparam int IRQ_LINK_FELL = 1;
  localparam int IRQ_CRC_ERROR = 2;
  localparam int IRQ_RATE_DONE = 3;

  // line faults, each applied to the next word of its kind
  typedef enum int {
    FAULT_HEADER, FAULT_LENGTH, FAULT_PAYLOAD, FAULT_CRC, FAULT_ACK, FAULT_NACK, FAULT_MARKER,
    FAULT_SLOT, FAULT_INIT
  } fault_t;

  // frame records shared by the drivers and checkers
  typedef struct {
    int unsigned id;
    int length;
    int epoch;
  } frame_t;

  // frames taken by pkt_* in order, waiting for the far end
  frame_t outbound[$];
  int outbound_delivered = 0;
  int outbound_repeats = 0;
  int outbound_repeat_ok = 0;
  int unsigned outbound_history[$];

  // frames queued at the far end, in order, never removed
  frame_t inbound[$];
  int inbound_next = 0;
  int inbound_repeat_floor = 0;
  int inbound_delivered = 0;
  int inbound_repeats = 0;
  int inbound_flagged = 0;
  int inbound_flag_allowed = 0;

  // payload words that stand for control words, by frame id and word
  logic [31:0] payload_override[longint];

  int core_epoch = 0;
  string test_name = "workload";
  int unsigned seed = 1;
  bit finished = 0;
  // set once the first reset has acted, before which no output is judged
  bit outputs_valid = 0;
  bit verbose = 0;

  // port sample points
  // Outputs are sampled and inputs driven this long after the clock pin edge. A layout run adds its
  // tree insertion to each domain's point, because the neighbours' trees match ours.
  real core_port_ns = 1.0;
  real rx_port_ns = 1.0;
  real bus_port_ns = 1.0;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic void detail(input string text);
    if (verbose) $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic logic [7:0] crc8(input logic [23:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [31:0] word);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] control_word(input logic [7:0] kind, input logic [7:0] seq,
                                               input logic [7:0] aux);
    return {kind, seq, aux, crc8({kind, seq, aux})};
  endfunction

  function automatic bit word_checks(input logic [31:0] word);
    return crc8(word[31:8]) == word[7:0];
  endfunction

  function automatic bit is_control_type(input logic [7:0] kind);
    return kind == TYPE_IDLE || kind == TYPE_ACK || kind == TYPE_NACK || kind == TYPE_INIT;
  endfunction

  // payload words depend only on the frame id and position, so a checker needs no copy
  function automatic logic [31:0] payload_word(input int unsigned id, input int index);
    logic [63:0] mix;
    longint key;
    key = {id, 32'(index)};
    if (payload_override.exists(key)) return payload_override[key];
    mix = {id, 32'(index)} ^ 64'h9E37_79B9_7F4A_7C15;
    mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
    mix = mix ^ (mix >> 31);
    return mix[31:0];
  endfunction

  function automatic logic [31:0] frame_crc(input int unsigned id, input logic [7:0] seq,
                                            input int length);
    logic [31:0] crc;
    crc = crc32_step(32'hFFFF_FFFF, control_word(TYPE_HDR, seq, 8'(length - 1)));
    for (int k = 0; k < length; k++) crc = crc32_step(crc, payload_word(id, k));
    return crc;
  endfunction

  function automatic int seq_distance(input logic [7:0] from, input logic [7:0] to);
    return int'(8'(to - from));
  endfunction

endpackage
