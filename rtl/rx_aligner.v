module rx_aligner #(
  parameter [31:0] MARKER = 32'h4B1E_D2A7
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  data_bits,
  input  wire        data_valid,
  output reg         word_valid,
  output reg         word_slot,
  output reg  [31:0] word_data,
  output reg         word_lock
);

  reg  [31:0] history;
  wire [39:0] window = {data_bits, history};
  reg  [7:0]  match;
  reg  [2:0]  found_offset;
  reg         checking;
  reg  [2:0]  offset;
  reg  [7:0]  cycle_count;
  reg  [1:0]  missed;
  wire        marker_position = cycle_count == 8'd255;
  wire        word_end = cycle_count[1:0] == 2'd3 && !marker_position;
  integer     c;

  // marker search at the eight bit offsets of this cycle
  always @(*) begin
    found_offset = 3'd0;
    for (c = 0; c < 8; c = c + 1)
      match[c] = window[c +: 32] == MARKER;
    for (c = 7; c >= 0; c = c - 1)
      if (match[c])
        found_offset = c[2:0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      history <= 32'd0;
    else if (data_valid)
      history <= window[39:8];
  end

  // lock state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_lock <= 1'b0;
      checking <= 1'b0;
      offset <= 3'd0;
      cycle_count <= 8'd0;
      missed <= 2'd0;
    end else if (data_valid) begin
      cycle_count <= cycle_count + 8'd1;
      if (word_lock) begin
        if (marker_position && match[offset]) begin
          missed <= 2'd0;
        end else if (marker_position) begin
          missed <= missed + 2'd1;
          if (missed == 2'd3)
            word_lock <= 1'b0;
        end
      end else if (checking) begin
        if (marker_position) begin
          checking <= 1'b0;
          word_lock <= match[offset];
        end
      end else if (match != 8'd0) begin
        checking <= 1'b1;
        offset <= found_offset;
        cycle_count <= 8'd0;
      end
    end
  end

  // word output, the marker stripped
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_slot <= 1'b0;
      word_data <= 32'd0;
    end else begin
      word_valid <= data_valid && word_lock && word_end;
      if (data_valid && word_lock && word_end) begin
        word_slot <= cycle_count == 8'd3;
        word_data <= window[offset +: 32];
      end
    end
  end

endmodule
