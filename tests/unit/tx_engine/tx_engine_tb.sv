`timescale 1ns/1ps
module tx_engine_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [31:0] pkt_data = '0;
  logic        pkt_valid = 1'b0;
  logic        pkt_last = 1'b0;
  wire         pkt_ready;

  logic        link_up = 1'b0;
  logic        go_up = 1'b0;
  logic        ack_valid = 1'b0;
  logic [7:0]  ack_seq = '0;
  logic        nack_replay = 1'b0;
  logic        renumber = 1'b0;
  logic        ack_request = 1'b0;
  logic        nack_request = 1'b0;
  logic        intake_block = 1'b0;
  logic [15:0] replay_timeout = 16'd512;

  wire         write_valid;
  wire  [10:0] write_address;
  wire  [31:0] write_data;
  wire         write_ready;
  wire         read_valid;
  wire  [10:0] read_address;
  wire         read_data_valid;
  wire  [31:0] read_data;
  wire         word_request;
  wire         word_request_slot;
  wire         word_valid;
  wire  [31:0] word_data;
  wire  [7:0]  fe_tx_bits;
  wire         buffer_empty;
  wire  [31:0] tx_frames;
  wire  [31:0] replays;
  wire  [31:0] tx_truncated;

  tx_frame_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pkt_data(pkt_data),
    .pkt_valid(pkt_valid),
    .pkt_last(pkt_last),
    .pkt_ready(pkt_ready),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_ready(write_ready),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .word_request(word_request),
    .word_request_slot(word_request_slot),
    .word_valid(word_valid),
    .word_data(word_data),
    .link_up(link_up),
    .init_flags(3'd0),
    .intake_block(intake_block),
    .go_up(go_up),
    .ack_valid(ack_valid),
    .ack_seq(ack_seq),
    .nack_replay(nack_replay),
    .renumber(renumber),
    .expected_seq(8'd0),
    .ack_request(ack_request),
    .nack_request(nack_request),
    .replay_timeout(replay_timeout),
    .buffer_empty(buffer_empty),
    .tx_frames(tx_frames),
    .replays(replays),
    .tx_truncated(tx_truncated)
  );

  replay_buffer u_replay_buffer (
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

  tx_line u_tx_line (
    .clk(clk),
    .rst_n(rst_n),
    .word_request(word_request),
    .word_request_slot(word_request_slot),
    .word_valid(word_valid),
    .word_data(word_data),
    .fe_tx_bits(fe_tx_bits)
  );

  always #3.571 clk = ~clk;

  string test_name;
  string trace_name;
  int    trace;
  int    cycle = 0;
  int    errors = 0;
  int    requests = 0;
  int    frames_closed = 0;
  int    request_age [$];

  task automatic fail(input string why);
    $display("FAIL cycle %0d: %s", cycle, why);
    errors++;
  endtask

  // trace for the reference model, in the order of events within a cycle
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (pkt_valid && pkt_ready)
        $fdisplay(trace, "P %0d %08h", pkt_last, pkt_data);
      if (word_request) begin
        $fdisplay(trace, "R %0d %0d", word_request_slot, frames_closed);
        requests++;
      end
      if (dut.close_frame)
        frames_closed++;
      if (renumber)
        $fdisplay(trace, "E renumber 0");
      if (ack_valid && nack_replay)
        $fdisplay(trace, "E nack %0d", ack_seq);
      else if (ack_valid)
        $fdisplay(trace, "E ack %0d", ack_seq);
      if (go_up)
        $fdisplay(trace, "E up 0");
      if (ack_request)
        $fdisplay(trace, "E ackreq 0");
      if (nack_request)
        $fdisplay(trace, "E nackreq 0");
      if (word_valid)
        $fdisplay(trace, "W %08h", word_data);
      $fdisplay(trace, "B %02h", fe_tx_bits);
    end
  end

  // word_valid exactly two cycles after each request, and no prefetch underrun
  logic [1:0] request_delay = 2'b00;

  always @(posedge clk) begin
    if (rst_n) begin
      if (word_valid !== request_delay[1])
        fail("word_valid is not two cycles after word_request");
      request_delay <= {request_delay[0], word_request};
      if (dut.payload_pop && dut.prefetch_count == 3'd0 && !read_data_valid)
        fail("payload word formed before its read returned");
      if (dut.skid_count > 3'd4)
        fail("skid buffer overrun");
      if (write_valid && write_ready && read_valid && read_address[2:0] == write_address[2:0])
        fail("read and write taken in one SRAM");
    end
  end

  // packetizer
  int frame_lengths [$];
  int frame_number = 0;
  int word_number = 0;
  bit hold_valid = 1'b0;
  int gap_percent = 0;
  int words_taken = 0;
  int frames_taken = 0;

  function automatic logic [31:0] payload(input int frame, input int index);
    logic [31:0] x;
    x = frame * 32'h9E37_79B1 + index * 32'h85EB_CA6B + 32'h1234_5678;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  task automatic present;
    if (frame_lengths.size() > 0 && (hold_valid || $urandom_range(0, 99) >= gap_percent)) begin
      pkt_valid = 1'b1;
      pkt_data = payload(frame_number, word_number);
      pkt_last = word_number == frame_lengths[0] - 1;
    end else begin
      pkt_valid = 1'b0;
      pkt_data = $urandom;
      pkt_last = $urandom_range(0, 1);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && pkt_valid && pkt_ready) begin
      words_taken++;
      if (pkt_last) begin
        frames_taken++;
        frame_number++;
        word_number = 0;
        void'(frame_lengths.pop_front());
      end else begin
        word_number++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n)
      present();
  end

  // link side pulses, set after a falling edge and seen at the next rising edge
  task automatic pulse_ack(input logic [7:0] seq, input bit nack);
    @(negedge clk);
    #0.1;
    ack_valid = 1'b1;
    ack_seq = seq;
    nack_replay = nack;
    @(negedge clk);
    #0.1;
    ack_valid = 1'b0;
    nack_replay = 1'b0;
  endtask

  task automatic bring_up;
    @(negedge clk);
    #0.1;
    go_up = 1'b1;
    @(negedge clk);
    #0.1;
    go_up = 1'b0;
    link_up = 1'b1;
  endtask

  task automatic owe(input bit ack, input bit nack);
    @(negedge clk);
    #0.1;
    ack_request = ack;
    nack_request = nack;
    @(negedge clk);
    #0.1;
    ack_request = 1'b0;
    nack_request = 1'b0;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // header words seen on the way to the line
  int headers_seen [256];
  int header_words = 0;

  always @(posedge clk) begin
    if (rst_n && word_valid && word_data[31:24] == 8'hA5 && word_data[7:0] == crc8(word_data[31:8])) begin
      headers_seen[word_data[23:16]]++;
      header_words++;
    end
  end

  function automatic logic [7:0] crc8(input logic [23:0] data);
    logic [7:0] crc;
    crc = 8'd0;
    for (int b = 23; b >= 0; b--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[b]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  task automatic wait_header(input int seq, input int count);
    while (headers_seen[seq] < count) @(posedge clk);
  endtask

  // acknowledge every frame sent so far once the line is quiet
  task automatic acknowledge_all(input int limit);
    int waited;
    waited = 0;
    while ((frame_lengths.size() != 0 || dut.closed != 6'd0 || dut.open) && waited < limit) begin
      cycles(200);
      waited += 200;
      if (dut.sent_high != 6'd0)
        pulse_ack(dut.base + dut.sent_high, 1'b0);
    end
    if (waited >= limit) fail("frames still held at the end");
  endtask

  // scenarios
  task automatic run_clean;
    frame_lengths = '{1, 4, 256, 17, 60, 3, 2, 100, 61, 62};
    gap_percent = 30;
    cycles(400);
    bring_up();
    acknowledge_all(40000);
  endtask

  task automatic run_replay;
    frame_lengths = '{30, 5, 40, 3, 20, 7, 9, 70};
    gap_percent = 10;
    cycles(600);
    bring_up();
    wait_header(3, 1);
    pulse_ack(8'd1, 1'b1);
    wait_header(1, 2);
    wait_header(2, 2);
    cycles(30);
    pulse_ack(8'd2, 1'b1);
    wait_header(2, 3);
    cycles(12);
    pulse_ack(8'd3, 1'b0);
    acknowledge_all(40000);
  endtask

  // an acknowledgement frees the frame being replayed while new frames wait for its space
  task automatic run_replay_full;
    frame_lengths = '{255, 255, 255, 255, 255, 255, 255, 255, 200, 200, 40};
    hold_valid = 1'b1;
    cycles(2400);
    if (pkt_ready) fail("pkt_ready high with 2,040 words held");
    bring_up();
    wait_header(1, 1);
    pulse_ack(8'd0, 1'b1);
    wait_header(0, 2);
    cycles(200);
    pulse_ack(8'd2, 1'b0);
    cycles(3000);
    acknowledge_all(80000);
  endtask

  task automatic run_owed;
    frame_lengths = '{10, 3, 8, 1, 1, 30};
    cycles(300);
    bring_up();
    wait_header(0, 1);
    owe(1'b1, 1'b1);
    cycles(40);
    owe(1'b1, 1'b0);
    cycles(1);
    owe(1'b0, 1'b1);
    wait_header(2, 1);
    pulse_ack(8'd1, 1'b0);
    pulse_ack(8'd1, 1'b1);
    cycles(300);
    owe(1'b1, 1'b0);
    acknowledge_all(40000);
  endtask

  task automatic run_window;
    int taken;
    frame_lengths = {};
    for (int k = 0; k < 40; k++)
      frame_lengths.push_back(1);
    hold_valid = 1'b1;
    bring_up();
    cycles(1500);
    taken = frames_taken;
    $display("NOTE window took %0d one-word frames, pkt_ready %b", taken, pkt_ready);
    if (taken < 32 || taken > 33) fail($sformatf("window took %0d frames", taken));
    if (pkt_ready) fail("pkt_ready high with a full frame table");
    pulse_ack(8'd5, 1'b0);
    cycles(600);
    acknowledge_all(40000);
  endtask

  task automatic run_truncate;
    frame_lengths = '{300, 5, 257, 256};
    gap_percent = 5;
    bring_up();
    acknowledge_all(40000);
    if (tx_truncated != 32'd2) fail($sformatf("TX_TRUNCATED %0d after two long frames", tx_truncated));
  endtask

  task automatic run_timer;
    frame_lengths = '{20, 6, 1};
    replay_timeout = 16'd40;
    bring_up();
    cycles(2500);
    if (replays < 32'd3) fail($sformatf("only %0d timer replays", replays));
    pulse_ack(8'd3, 1'b0);
    cycles(600);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "clean";
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "trace.txt";
    trace = $fopen(trace_name, "w");
    $fdisplay(trace, "T %s", test_name);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $fdisplay(trace, "C %0d", test_name == "timer" ? 40 : 512);
    case (test_name)
      "clean": run_clean();
      "replay": run_replay();
      "replay_full": run_replay_full();
      "owed": run_owed();
      "window": run_window();
      "truncate": run_truncate();
      "timer": run_timer();
      default: fail({"unknown test ", test_name});
    endcase
    cycles(400);
    if (tx_frames != frames_closed)
      fail($sformatf("TX_FRAMES %0d for %0d frames", tx_frames, frames_closed));
    $fclose(trace);
    if (errors == 0)
      $display("DONE %s: %0d requests, %0d frames taken, %0d replays, %0d headers", test_name, requests, frames_taken, replays, header_words);
    else
      $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
