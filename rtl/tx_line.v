module tx_line #(
  parameter [31:0] MARKER = 32'h4B1E_D2A7
) (
  input  wire        clk,
  input  wire        rst_n,
  output reg         word_request,
  output reg         word_request_slot,
  input  wire        word_valid,
  input  wire [31:0] word_data,
  output reg  [7:0]  fe_tx_bits
);

  reg  [1:0]  phase;
  reg  [5:0]  block_index;
  reg  [31:0] line_word;
  reg  [57:0] scrambler_history;
  reg  [7:0]  line_byte;
  wire [5:0]  next_index = block_index + 6'd1;
  wire        marker_word = block_index == 6'd0;
  wire [31:0] marker_value = MARKER;
  reg  [7:0]  plain_byte;
  reg  [7:0]  scrambled_byte;
  reg  [7:0]  precoded_byte;
  integer     i;

  // word sequencing and requests
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      block_index <= 6'd0;
      line_word <= 32'd0;
      word_request <= 1'b0;
      word_request_slot <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      word_request <= phase == 2'd0 && next_index != 6'd0;
      word_request_slot <= phase == 2'd0 && next_index == 6'd1;
      if (phase == 2'd3) begin
        block_index <= next_index;
        line_word <= word_valid ? word_data : 32'd0;
      end
    end
  end

  // scrambler
  // History bit 57 is the newest line bit. Every bit of a byte reaches back at
  // least 31 bits, so the eight bits are scrambled in parallel.
  always @(*) begin
    plain_byte = marker_word ? marker_value[8*phase +: 8] : line_word[8*phase +: 8];
    for (i = 0; i < 8; i = i + 1)
      scrambled_byte[i] = plain_byte[i] ^ scrambler_history[19+i] ^ scrambler_history[i];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler_history <= 58'd0;
      line_byte <= 8'd0;
    end else if (marker_word) begin
      line_byte <= plain_byte;
    end else begin
      scrambler_history <= {scrambled_byte, scrambler_history[57:8]};
      line_byte <= scrambled_byte;
    end
  end

  // precoder
  always @(*) begin
    precoded_byte[0] = line_byte[0] ^ fe_tx_bits[6];
    precoded_byte[1] = line_byte[1] ^ fe_tx_bits[7];
    for (i = 2; i < 8; i = i + 1)
      precoded_byte[i] = line_byte[i] ^ precoded_byte[i-2];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fe_tx_bits <= 8'd0;
    else
      fe_tx_bits <= precoded_byte;
  end

endmodule
