`timescale 1ns/1ps
module async_fifo_tb;

  reg         wr_clk = 1'b0;
  reg         rd_clk = 1'b0;
  reg         wr_rst_n = 1'b0;
  reg         rd_rst_n = 1'b0;
  reg         wr_valid = 1'b0;
  reg  [32:0] wr_data = 33'd0;
  wire        wr_full;
  wire        rd_valid;
  wire [32:0] rd_data;
  reg         rd_ready = 1'b0;

  // word tag: epoch in 32:24, sequence in 23:0
  reg  [8:0]  write_epoch = 9'd0;
  reg  [23:0] write_sequence = 24'd0;
  reg  [8:0]  read_epoch = 9'd0;
  reg  [23:0] read_sequence = 24'd0;
  reg         write_enable = 1'b0;
  reg         read_enable = 1'b0;
  integer     words_read = 0;
  integer     errors = 0;
  integer     trial;
  integer     delay;

  async_fifo dut (
    .test_mode(1'b0),
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_full(wr_full),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready)
  );

  always #3.571 wr_clk = ~wr_clk;
  always #3.683 rd_clk = ~rd_clk;

  // writer
  always @(posedge wr_clk) begin
    if (wr_valid && !wr_full)
      write_sequence = write_sequence + 24'd1;
    wr_valid <= write_enable;
    wr_data <= {write_epoch, write_sequence};
  end

  // reader and scoreboard
  // After a reset only words of the new epoch may appear, in order from 0.
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (rd_data[32:24] !== read_epoch || rd_data[23:0] !== read_sequence) begin
        if (errors < 10)
          $display("FAIL trial %0d read %h expected epoch %0d sequence %0d",
                   trial, rd_data, read_epoch, read_sequence);
        errors = errors + 1;
      end
      read_sequence = rd_data[23:0] + 24'd1;
      words_read = words_read + 1;
    end
    if (rd_valid && (!rd_rst_n || !wr_rst_n)) begin
      $display("FAIL trial %0d word shown during reset", trial);
      errors = errors + 1;
    end
    rd_ready <= read_enable;
  end

  // writes stop, the FIFO fills, then one reset in a given cycle
  task reset_while_full(input integer which, input integer start_delay);
    begin
      read_enable = 1'b0;
      write_enable = 1'b1;
      repeat (20) @(posedge wr_clk);
      write_enable = 1'b0;
      repeat (start_delay) @(posedge wr_clk);
      #0.3;
      write_epoch = write_epoch + 9'd1;
      write_sequence = 24'd0;
      read_epoch = write_epoch;
      read_sequence = 24'd0;
      if (which == 0)
        wr_rst_n = 1'b0;
      else
        rd_rst_n = 1'b0;
      repeat (4) @(posedge which == 0 ? wr_clk : rd_clk);
      #0.2;
      wr_rst_n = 1'b1;
      rd_rst_n = 1'b1;
      read_enable = 1'b1;
      repeat (10) @(posedge rd_clk);
      if (rd_valid) begin
        $display("FAIL trial %0d stale word %h after reset %0d", trial, rd_data, which);
        errors = errors + 1;
      end
      words_read = 0;
      write_enable = 1'b1;
      repeat (40) @(posedge wr_clk);
      write_enable = 1'b0;
      repeat (20) @(posedge rd_clk);
      if (words_read < 30) begin
        $display("FAIL trial %0d only %0d words after reset %0d", trial, words_read, which);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge wr_clk);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    // streaming, reader slower than writer in bursts
    trial = 0;
    read_enable = 1'b1;
    write_enable = 1'b1;
    repeat (200) @(posedge wr_clk);
    write_enable = 1'b0;
    repeat (20) @(posedge rd_clk);
    if (words_read < 190) begin
      $display("FAIL streaming read %0d words", words_read);
      errors = errors + 1;
    end

    // each reset alone, in several cycles of a transfer
    for (trial = 1; trial <= 16; trial = trial + 1) begin
      delay = trial % 4;
      reset_while_full(trial % 2, delay);
    end

    // read side empty while the other side is still held
    trial = 17;
    read_enable = 1'b0;
    write_enable = 1'b1;
    repeat (20) @(posedge wr_clk);
    rd_rst_n = 1'b0;
    repeat (4) @(posedge rd_clk);
    rd_rst_n = 1'b1;
    if (!wr_full) begin
      $display("FAIL write side open while the read side reset ends");
      errors = errors + 1;
    end
    repeat (4) @(posedge wr_clk);
    write_enable = 1'b0;
    repeat (4) @(posedge wr_clk);

    if (errors == 0)
      $display("PASS async_fifo");
    else
      $display("FAIL async_fifo %0d errors", errors);
    $finish;
  end

endmodule
