module replay_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write_valid,
  input  wire [10:0] write_address,
  input  wire [31:0] write_data,
  output wire        write_ready,
  input  wire        read_valid,
  input  wire [10:0] read_address,
  output reg         read_data_valid,
  output reg  [31:0] read_data
);

  wire [2:0]   write_bank = write_address[2:0];
  wire [2:0]   read_bank = read_address[2:0];
  wire         write_accept;
  reg  [7:0]   read_hit;
  reg  [7:0]   write_hit;
  reg  [63:0]  bank_address;
  reg  [7:0]   bank_chip_enable;
  reg  [7:0]   bank_write_enable;
  reg  [7:0]   bank_read_enable;
  reg  [31:0]  bank_write_data;
  wire [255:0] sram_read_data;
  reg  [255:0] capture_data;
  reg          issue_valid;
  reg  [2:0]   issue_bank;
  reg          access_valid;
  reg  [2:0]   access_bank;
  reg          capture_valid;
  reg  [2:0]   capture_bank;
  integer      bank;

  // arbitration, read first
  assign write_ready = !(read_valid && read_bank == write_bank);
  assign write_accept = write_valid && write_ready;

  always @(*) begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      read_hit[bank] = read_valid && read_bank == bank[2:0];
      write_hit[bank] = write_accept && write_bank == bank[2:0];
    end
  end

  // bank input registers, placed in each SRAM's channel
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_address <= 64'd0;
      bank_chip_enable <= 8'd0;
      bank_write_enable <= 8'd0;
      bank_read_enable <= 8'd0;
    end else begin
      for (bank = 0; bank < 8; bank = bank + 1) begin
        if (read_hit[bank])
          bank_address[8*bank +: 8] <= read_address[10:3];
        else if (write_hit[bank])
          bank_address[8*bank +: 8] <= write_address[10:3];
      end
      bank_chip_enable <= read_hit | write_hit;
      bank_write_enable <= write_hit;
      bank_read_enable <= read_hit;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_write_data <= 32'd0;
    else if (write_accept)
      bank_write_data <= write_data;
  end

  // memories
  sram_256x32 u_sram_0 (
    .clk(clk),
    .chip_enable(bank_chip_enable[0]),
    .write_enable(bank_write_enable[0]),
    .read_enable(bank_read_enable[0]),
    .address(bank_address[7:0]),
    .write_data(bank_write_data),
    .read_data(sram_read_data[31:0])
  );

  sram_256x32 u_sram_1 (
    .clk(clk),
    .chip_enable(bank_chip_enable[1]),
    .write_enable(bank_write_enable[1]),
    .read_enable(bank_read_enable[1]),
    .address(bank_address[15:8]),
    .write_data(bank_write_data),
    .read_data(sram_read_data[63:32])
  );

  sram_256x32 u_sram_2 (
    .clk(clk),
    .chip_enable(bank_chip_enable[2]),
    .write_enable(bank_write_enable[2]),
    .read_enable(bank_read_enable[2]),
    .address(bank_address[23:16]),
    .write_data(bank_write_data),
    .read_data(sram_read_data[95:64])
  );

  sram_256x32 u_sram_3 (
    .clk(clk),
    .chip_enable(bank_chip_enable[3]),
    .write_enable(bank_write_enable[3]),
    .read_enable(bank_read_enable[3]),
    .address(bank_address[31:24]),
    .write_data(bank_write_data),
    .read_data(sram_read_data[127:96])
  );

  sram_256x32 u_sram_4 (
    .clk(clk),
    .chip_enable(bank_chip_enable[4]),
    .write_enable(bank_write_enable[4]),
    .read_enable(bank_read_enable[4]),
    .address(bank_address[39:32]),
    .write_data(bank_write_data),
    .read_data(sram_read_data[159:128])
  );

  sram_256x32 u_sram_5 (
    .clk(clk),
    .chip_enable(bank_chip_enable[5]),
    .write_enable(bank_write_enable[5]),
    .read_enable(bank_read_enable[5]),
    .address(bank_address[47:40]),
    .write_data(bank_write_data),
    .read_data(sram_read_data[191:160])
  );

  sram_256x32 u_sram_6 (
    .clk(clk),
    .chip_enable(bank_chip_enable[6]),
    .write_enable(bank_write_enable[6]),
    .read_enable(bank_read_enable[6]),
    .address(bank_address[55:48]),
    .write_data(bank_write_data),
    .read_data(sram_read_data[223:192])
  );

  sram_256x32 u_sram_7 (
    .clk(clk),
    .chip_enable(bank_chip_enable[7]),
    .write_enable(bank_write_enable[7]),
    .read_enable(bank_read_enable[7]),
    .address(bank_address[63:56]),
    .write_data(bank_write_data),
    .read_data(sram_read_data[255:224])
  );

  // read capture
  // DOUT is captured every cycle without an enable, so no gate sits in the
  // 0.95 ns left after the access time. Only the cycle after a read is used.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      capture_data <= 256'd0;
    else
      capture_data <= sram_read_data;
  end

  // read select
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_bank <= 3'd0;
      access_valid <= 1'b0;
      access_bank <= 3'd0;
      capture_valid <= 1'b0;
      capture_bank <= 3'd0;
      read_data_valid <= 1'b0;
      read_data <= 32'd0;
    end else begin
      issue_valid <= read_valid;
      issue_bank <= read_bank;
      access_valid <= issue_valid;
      access_bank <= issue_bank;
      capture_valid <= access_valid;
      capture_bank <= access_bank;
      read_data_valid <= capture_valid;
      if (capture_valid)
        read_data <= capture_data[32*capture_bank +: 32];
    end
  end

endmodule
