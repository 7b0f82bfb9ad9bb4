`timescale 1ns/1ps
module replay_buffer_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         write_valid = 1'b0;
  reg  [10:0] write_address = 11'd0;
  reg  [31:0] write_data = 32'd0;
  wire        write_ready;
  reg         read_valid = 1'b0;
  reg  [10:0] read_address = 11'd0;
  wire        read_data_valid;
  wire [31:0] read_data;

  reg  [31:0] memory [0:2047];
  reg  [31:0] expected [0:15];
  reg  [3:0]  expected_in = 4'd0;
  reg  [3:0]  expected_out = 4'd0;
  reg  [4:0]  read_history = 5'd0;
  integer     cycle = 0;
  integer     writes = 0;
  integer     reads = 0;
  integer     collisions = 0;
  integer     errors = 0;
  integer     i;

  replay_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_ready(write_ready),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data_valid(read_data_valid),
    .read_data(read_data)
  );

  always #3.571 clk = ~clk;

  function [31:0] pattern(input [10:0] address, input [7:0] pass);
    begin
      pattern = {pass, 5'd0, address, ~address[7:0]};
    end
  endfunction

  // reference memory and read scoreboard, sampled before the edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (read_valid) begin
        expected[expected_in] = memory[read_address];
        expected_in = expected_in + 4'd1;
        reads = reads + 1;
      end
      if (write_ready !== !(read_valid && read_address[2:0] == write_address[2:0])) begin
        $display("FAIL cycle %0d write_ready %b", cycle, write_ready);
        errors = errors + 1;
      end
      if (write_valid && !write_ready)
        collisions = collisions + 1;
      if (write_valid && write_ready) begin
        memory[write_address] = write_data;
        writes = writes + 1;
      end
      if (read_data_valid !== read_history[3]) begin
        $display("FAIL cycle %0d read_data_valid %b", cycle, read_data_valid);
        errors = errors + 1;
      end
      if (read_data_valid) begin
        if (read_data !== expected[expected_out]) begin
          if (errors < 10)
            $display("FAIL cycle %0d read_data %h expected %h", cycle, read_data, expected[expected_out]);
          errors = errors + 1;
        end
        expected_out = expected_out + 4'd1;
      end
      read_history = {read_history[3:0], read_valid};
      cycle = cycle + 1;
    end
  end

  // intake writes a word per cycle and keeps a refused word
  task write_pass(input [7:0] pass, input integer read_lag);
    integer next_write;
    integer next_read;
    begin
      next_write = 0;
      next_read = 0;
      while (next_write < 2048 || next_read < 2048) begin
        @(posedge clk);
        if (write_valid && write_ready)
          next_write = next_write + 1;
        write_valid <= next_write < 2048;
        write_address <= next_write;
        write_data <= pattern(next_write, pass);
        read_valid <= 1'b0;
        if (cycle % 4 == 0 && next_read < 2048 && (next_read + read_lag <= next_write || next_write == 2048)) begin
          read_valid <= 1'b1;
          read_address <= next_read;
          next_read = next_read + 1;
        end
      end
      @(posedge clk);
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      repeat (6) @(posedge clk);
    end
  endtask

  initial begin
    for (i = 0; i < 2048; i = i + 1)
      memory[i] = 32'd0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // first fill, reads behind the writes
    write_pass(8'h01, 6);

    // second pass, reads one word behind, so each read meets the write to its SRAM
    write_pass(8'h02, 0);

    // a read and a write of one address in one cycle, then again one cycle later
    @(posedge clk);
    read_valid <= 1'b1;
    read_address <= 11'd77;
    write_valid <= 1'b1;
    write_address <= 11'd77;
    write_data <= 32'hCAFE_0077;
    @(posedge clk);
    read_valid <= 1'b0;
    @(posedge clk);
    write_valid <= 1'b0;
    read_valid <= 1'b1;
    @(posedge clk);
    read_valid <= 1'b0;
    repeat (6) @(posedge clk);
    if (memory[77] !== 32'hCAFE_0077) begin
      $display("FAIL write to address 77 not taken");
      errors = errors + 1;
    end

    if (collisions < 100) begin
      $display("FAIL only %0d collisions", collisions);
      errors = errors + 1;
    end
    if (errors == 0 && expected_in == expected_out && reads == 4098)
      $display("PASS replay_buffer %0d writes %0d reads %0d collisions", writes, reads, collisions);
    else
      $display("FAIL replay_buffer %0d errors, %0d reads", errors, reads);
    $finish;
  end

endmodule
