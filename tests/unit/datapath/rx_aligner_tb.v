`timescale 1ns/1ps
module rx_aligner_tb;

  localparam [31:0] MARKER = 32'h4B1E_D2A7;
  localparam integer BLOCKS = 12;
  localparam integer STREAM_BITS = 32 + BLOCKS * 64 * 32;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [7:0]  data_bits = 8'd0;
  reg         data_valid = 1'b0;
  wire        word_valid;
  wire        word_slot;
  wire [31:0] word_data;
  wire        word_lock;

  reg         stream [0:STREAM_BITS-1];
  reg  [31:0] words [0:BLOCKS*64-1];
  reg  [BLOCKS-1:0] marker_lost;
  reg  [BLOCKS-1:0] block_expected;
  integer     skew;
  integer     expected_word;
  integer     received;
  integer     errors = 0;
  integer     lock_rises;
  integer     lock_falls;
  reg         lock_before = 1'b0;
  reg  [31:0] seed = 32'h0BAD_5EED;
  integer     scenario;

  rx_aligner dut (
    .clk(clk),
    .rst_n(rst_n),
    .data_bits(data_bits),
    .data_valid(data_valid),
    .word_valid(word_valid),
    .word_slot(word_slot),
    .word_data(word_data),
    .word_lock(word_lock)
  );

  always #3.571 clk = ~clk;

  function [31:0] next_random(input integer unused);
    begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      next_random = seed ^ {seed[15:0], seed[31:16]};
    end
  endfunction

  // skew random bits, then the blocks, word bit 0 first
  task build_stream;
    integer b;
    integer w;
    integer j;
    reg [31:0] value;
    begin
      value = next_random(0);
      for (j = 0; j < skew; j = j + 1)
        stream[j] = value[j];
      for (b = 0; b < BLOCKS; b = b + 1) begin
        for (w = 0; w < 64; w = w + 1) begin
          if (w == 0)
            value = marker_lost[b] ? MARKER ^ 32'h0001_0000 : MARKER;
          else
            value = next_random(0);
          words[b * 64 + w] = value;
          for (j = 0; j < 32; j = j + 1)
            stream[skew + (b * 64 + w) * 32 + j] = value[j];
        end
      end
      for (j = skew + BLOCKS * 64 * 32; j < STREAM_BITS; j = j + 1)
        stream[j] = 1'b0;
    end
  endtask

  // scoreboard, words of the expected blocks in order
  always @(posedge clk) begin
    if (rst_n && word_valid) begin
      while (expected_word < BLOCKS * 64 &&
             (expected_word % 64 == 0 || !block_expected[expected_word / 64]))
        expected_word = expected_word + 1;
      if (expected_word >= BLOCKS * 64 || word_data !== words[expected_word] ||
          word_slot !== (expected_word % 64 == 1)) begin
        if (errors < 10)
          $display("FAIL scenario %0d skew %0d word %h slot %b, expected word %0d",
                   scenario, skew, word_data, word_slot, expected_word);
        errors = errors + 1;
      end
      expected_word = expected_word + 1;
      received = received + 1;
    end
    if (rst_n && word_lock && !lock_before)
      lock_rises = lock_rises + 1;
    if (rst_n && !word_lock && lock_before)
      lock_falls = lock_falls + 1;
    lock_before = word_lock;
  end

  // feed eight bits per valid cycle, with gaps
  task run_stream;
    integer position;
    integer j;
    reg [31:0] gap;
    begin
      build_stream;
      expected_word = 64;
      received = 0;
      lock_rises = 0;
      lock_falls = 0;
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      position = 0;
      while (position + 8 <= STREAM_BITS) begin
        @(posedge clk);
        gap = next_random(0);
        if (gap[4:0] == 5'd0) begin
          data_valid <= 1'b0;
          data_bits <= gap[15:8];
        end else begin
          data_valid <= 1'b1;
          for (j = 0; j < 8; j = j + 1)
            data_bits[j] <= stream[position + j];
          position = position + 8;
        end
      end
      @(posedge clk);
      data_valid <= 1'b0;
      repeat (3) @(posedge clk);
    end
  endtask

  task expect_counts(input integer words_seen, input integer rises, input integer falls);
    begin
      if (received != words_seen || lock_rises != rises || lock_falls != falls) begin
        $display("FAIL scenario %0d skew %0d: %0d words, lock rose %0d fell %0d, expected %0d %0d %0d",
                 scenario, skew, received, lock_rises, lock_falls, words_seen, rises, falls);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    // lock at every bit offset
    scenario = 0;
    marker_lost = {BLOCKS{1'b0}};
    block_expected = {{BLOCKS-1{1'b1}}, 1'b0};
    for (skew = 0; skew < 32; skew = skew + 1) begin
      run_stream;
      expect_counts((BLOCKS - 1) * 63, 1, 0);
    end

    // one lost marker keeps lock
    scenario = 1;
    skew = 13;
    marker_lost = 12'b0000_0001_0000;
    run_stream;
    expect_counts((BLOCKS - 1) * 63, 1, 0);

    // three lost markers keep lock
    scenario = 2;
    skew = 5;
    marker_lost = 12'b0000_0011_1000;
    run_stream;
    expect_counts((BLOCKS - 1) * 63, 1, 0);

    // four lost markers drop lock, then two found markers lock again
    scenario = 3;
    skew = 27;
    marker_lost = 12'b0000_0011_1100;
    block_expected = 12'b1111_1001_1110;
    run_stream;
    expect_counts(4 * 63 + 5 * 63, 2, 1);

    if (errors == 0)
      $display("PASS rx_aligner");
    else
      $display("FAIL rx_aligner %0d errors", errors);
    $finish;
  end

endmodule
