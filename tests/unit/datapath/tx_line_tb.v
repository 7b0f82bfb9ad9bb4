`timescale 1ns/1ps
module tx_line_tb;

  localparam [31:0] MARKER = 32'h4B1E_D2A7;
  localparam integer WORDS = 64 * 12;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  wire        word_request;
  wire        word_request_slot;
  reg         word_valid = 1'b0;
  reg  [31:0] word_data = 32'd0;
  wire [7:0]  fe_tx_bits;

  reg  [31:0] answers [0:WORDS-1];
  integer     answer_count = 0;
  integer     request_count = 0;
  reg         request_delayed = 1'b0;
  reg  [31:0] seed = 32'h1234_5678;

  reg  [57:0] reference_scrambled = 58'd0;
  reg         reference_b1 = 1'b0;
  reg         reference_b2 = 1'b0;
  integer     cycle = 0;
  integer     errors = 0;
  integer     checked = 0;

  // line words and fe_tx_bits from the reference model
  string      vectors;
  integer     model_words = 0;
  reg  [31:0] model_plain [0:WORDS-1];
  reg  [7:0]  model_bytes [0:4*WORDS-1];
  integer     model_checked = 0;

  tx_line dut (
    .clk(clk),
    .rst_n(rst_n),
    .word_request(word_request),
    .word_request_slot(word_request_slot),
    .word_valid(word_valid),
    .word_data(word_data),
    .fe_tx_bits(fe_tx_bits)
  );

  always #3.571 clk = ~clk;

  function integer line_word_of_request(input integer request);
    begin
      line_word_of_request = request + request / 63 + 1;
    end
  endfunction

  // engine model, answers two cycles after each request
  always @(posedge clk) begin
    request_delayed <= word_request;
    word_valid <= 1'b0;
    if (request_delayed) begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      if (line_word_of_request(answer_count) < model_words)
        answers[answer_count] = model_plain[line_word_of_request(answer_count)];
      else
        answers[answer_count] = seed ^ {seed[15:0], seed[31:16]};
      word_valid <= 1'b1;
      word_data <= answers[answer_count];
      answer_count = answer_count + 1;
    end
    if (word_request) begin
      if (word_request_slot !== (line_word_of_request(request_count) % 64 == 1)) begin
        $display("FAIL request %0d slot flag %b", request_count, word_request_slot);
        errors = errors + 1;
      end
      request_count = request_count + 1;
    end
  end

  // reference scrambler and precoder, one bit at a time
  function [7:0] reference_byte(input [7:0] plain, input marker);
    integer i;
    reg     a;
    reg     s;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        if (marker) begin
          a = plain[i];
        end else begin
          s = plain[i] ^ reference_scrambled[38] ^ reference_scrambled[57];
          reference_scrambled = {reference_scrambled[56:0], s};
          a = s;
        end
        reference_byte[i] = a ^ reference_b2;
        reference_b2 = reference_b1;
        reference_b1 = reference_byte[i];
      end
    end
  endfunction

  // fe_tx_bits in cycle k carries byte k-2
  integer     word_index;
  integer     byte_index;
  reg  [31:0] word;
  reg  [7:0]  expected;
  always @(negedge clk) begin
    if (rst_n) begin
      if (cycle >= 2 && cycle - 2 < 4 * WORDS) begin
        word_index = (cycle - 2) / 4;
        byte_index = (cycle - 2) % 4;
        if (word_index % 64 == 0)
          word = MARKER;
        else
          word = answers[word_index - word_index / 64 - 1];
        expected = reference_byte(word[8*byte_index +: 8], word_index % 64 == 0);
        if (fe_tx_bits !== expected) begin
          if (errors < 10)
            $display("FAIL cycle %0d word %0d byte %0d fe_tx_bits %h expected %h",
                     cycle, word_index, byte_index, fe_tx_bits, expected);
          errors = errors + 1;
        end
        checked = checked + 1;
        if (word_index < model_words) begin
          if (fe_tx_bits !== model_bytes[cycle - 2]) begin
            if (errors < 10)
              $display("FAIL cycle %0d fe_tx_bits %h, model %h", cycle, fe_tx_bits, model_bytes[cycle - 2]);
            errors = errors + 1;
          end
          model_checked = model_checked + 1;
        end
      end
      cycle = cycle + 1;
    end else if (word_request || fe_tx_bits !== 8'd0) begin
      $display("FAIL activity in reset");
      errors = errors + 1;
    end
  end

  initial begin
    if ($value$plusargs("vectors=%s", vectors) && $value$plusargs("model_words=%d", model_words)) begin
      $readmemh({vectors, "/line_plain.hex"}, model_plain, 0, model_words - 1);
      $readmemh({vectors, "/fe_tx_bits.hex"}, model_bytes, 0, 4 * model_words - 1);
    end
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4 * WORDS + 4) @(posedge clk);
    if (request_count != WORDS - WORDS / 64 + 1) begin
      $display("FAIL %0d requests", request_count);
      errors = errors + 1;
    end
    if (model_words < 64) begin
      $display("FAIL no model vectors (+vectors, +model_words)");
      errors = errors + 1;
    end
    if (errors == 0 && checked == 4 * WORDS)
      $display("PASS tx_line %0d bytes, %0d of them from the model", checked, model_checked);
    else
      $display("FAIL tx_line %0d errors", errors);
    $finish;
  end

endmodule
