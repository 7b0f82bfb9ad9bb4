module async_fifo (
  input  wire        test_mode,
  input  wire        wr_clk,
  input  wire        wr_rst_n,
  input  wire        wr_valid,
  input  wire [32:0] wr_data,
  output wire        wr_full,
  input  wire        rd_clk,
  input  wire        rd_rst_n,
  output reg         rd_valid,
  output reg  [32:0] rd_data,
  input  wire        rd_ready
);

  wire        rd_up_in_wr;
  wire        wr_up_in_rd;
  wire        wr_side_rst_n;
  wire        rd_side_rst_n;
  reg  [3:0]  wr_pointer;
  reg  [3:0]  wr_gray;
  wire [3:0]  wr_pointer_next = wr_pointer + 4'd1;
  wire [3:0]  rd_gray_in_wr;
  reg  [3:0]  rd_pointer;
  reg  [3:0]  rd_gray;
  wire [3:0]  rd_pointer_next = rd_pointer + 4'd1;
  wire [3:0]  wr_gray_in_rd;
  reg  [32:0] entries [0:7];
  wire        wr_accept;
  wire        empty;
  wire        rd_load;
  integer     entry;

  // side resets
  // Each side is held in reset while the other side's reset is asserted, and
  // for two of its own clocks after it ends, so that neither side can keep a
  // pointer that the other side has cleared. Test mode leaves only the side's
  // own reset, which the pin controls.
  sync_2ff u_rd_reset_sync (
    .clk(wr_clk),
    .rst_n(rd_rst_n),
    .d(1'b1),
    .q(rd_up_in_wr)
  );

  sync_2ff u_wr_reset_sync (
    .clk(rd_clk),
    .rst_n(wr_rst_n),
    .d(1'b1),
    .q(wr_up_in_rd)
  );

  assign wr_side_rst_n = wr_rst_n & (rd_up_in_wr | test_mode);
  assign rd_side_rst_n = rd_rst_n & (wr_up_in_rd | test_mode);

  // write side
  assign wr_full = wr_gray == {~rd_gray_in_wr[3:2], rd_gray_in_wr[1:0]} || !wr_side_rst_n;
  assign wr_accept = wr_valid && !wr_full;

  always @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_pointer <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_accept) begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
    end
  end

  always @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      for (entry = 0; entry < 8; entry = entry + 1)
        entries[entry] <= 33'd0;
    end else if (wr_accept) begin
      entries[wr_pointer[2:0]] <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_side_rst_n),
    .d(rd_gray),
    .q(rd_gray_in_wr)
  );

  // read side
  sync_2ff #(.WIDTH(4)) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_side_rst_n),
    .d(wr_gray),
    .q(wr_gray_in_rd)
  );

  assign empty = rd_gray == wr_gray_in_rd;
  assign rd_load = !empty && (!rd_valid || rd_ready);

  always @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_pointer <= 4'd0;
      rd_gray <= 4'd0;
      rd_valid <= 1'b0;
      rd_data <= 33'd0;
    end else begin
      if (rd_load) begin
        rd_pointer <= rd_pointer_next;
        rd_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
        rd_data <= entries[rd_pointer[2:0]];
      end
      if (rd_load)
        rd_valid <= 1'b1;
      else if (rd_ready)
        rd_valid <= 1'b0;
    end
  end

endmodule
