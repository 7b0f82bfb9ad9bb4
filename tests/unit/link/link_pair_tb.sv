`timescale 1ns/1ps

module link_pair_tb;

  localparam integer FRAMES = 60;
  localparam integer RESET_CYCLES = 12;

  reg clk = 1'b0;
  always #3.571 clk = !clk;

  string test_name;
  integer limit_cycles;
  integer gap;
  integer cycle = 0;
  integer faults = 0;
  bit bad_input = 0;

  // ends and their resets
  reg  [1:0]  core_rst_n = 2'b00;
  reg  [1:0]  rx_rst_n = 2'b00;
  reg  [1:0]  link_enable = 2'b11;
  reg  [31:0] pkt_data [0:1];
  reg  [1:0]  pkt_valid = 2'b00;
  reg  [1:0]  pkt_last = 2'b00;
  wire [1:0]  pkt_ready;
  wire [7:0]  fe_tx_bits [0:1];
  reg  [7:0]  data_bits [0:1];
  wire [31:0] rx_data [0:1];
  wire [1:0]  rx_valid;
  wire [1:0]  rx_last;
  wire [1:0]  rx_error;
  wire [1:0]  link_up;
  wire [1:0]  hunting;
  wire [1:0]  tx_buffer_empty;
  wire [2:0]  init_flags [0:1];

  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : ends
      link_end u_end (
        .clk(clk),
        .core_rst_n(core_rst_n[g]),
        .rx_rst_n(rx_rst_n[g]),
        .link_enable(link_enable[g]),
        .replay_timeout(16'd512),
        .pkt_data(pkt_data[g]),
        .pkt_valid(pkt_valid[g]),
        .pkt_last(pkt_last[g]),
        .pkt_ready(pkt_ready[g]),
        .fe_tx_bits(fe_tx_bits[g]),
        .data_bits(data_bits[g]),
        .rx_data(rx_data[g]),
        .rx_valid(rx_valid[g]),
        .rx_last(rx_last[g]),
        .rx_error(rx_error[g]),
        .link_up(link_up[g]),
        .hunting(hunting[g]),
        .tx_buffer_empty(tx_buffer_empty[g]),
        .init_flags(init_flags[g])
      );
    end
  endgenerate

  // channel: precoded bits back to data bits, a fixed delay and bit errors
  localparam integer DELAY = 24;
  reg  [7:0]  delay_line [0:1][0:DELAY-1];
  reg  [1:0]  last_bits [0:1];
  real        error_rate = 0.0;
  integer     noise_until [0:1];

  function automatic [7:0] decode(input [7:0] bits, input [1:0] previous);
    reg [9:0] history;
    integer i;
    begin
      history = {bits, previous};
      for (i = 0; i < 8; i = i + 1)
        decode[i] = history[i + 2] ^ history[i];
    end
  endfunction

  integer k;
  integer direction;
  always @(posedge clk) begin
    for (direction = 0; direction < 2; direction = direction + 1) begin
      reg [7:0] bits;
      bits = decode(fe_tx_bits[direction], last_bits[direction]);
      last_bits[direction] <= fe_tx_bits[direction][7:6];
      for (k = 0; k < 8; k = k + 1)
        if (error_rate > 0.0 && $urandom_range(1000000) < error_rate * 1000000.0)
          bits[k] = !bits[k];
      if (cycle < noise_until[direction])
        bits = $urandom();
      for (k = DELAY - 1; k > 0; k = k - 1)
        delay_line[direction][k] <= delay_line[direction][k - 1];
      delay_line[direction][0] <= bits;
      data_bits[1 - direction] <= delay_line[direction][DELAY - 1];
    end
    cycle <= cycle + 1;
  end

  // packetizers
  integer sent_frames [0:1];
  integer sent_index [0:1];
  integer frame_length [0:1];
  integer lost_below [0:1];
  integer hold_at [0:1];

  function automatic integer length_of(input integer end_id, input integer frame);
    integer pick;
    begin
      pick = (frame * 37 + end_id * 11) % 29;
      if (pick == 0)
        length_of = 256;
      else if (pick < 4)
        length_of = 40 + pick;
      else
        length_of = 1 + pick % 7;
    end
  endfunction

  function automatic [31:0] word_of(input integer end_id, input integer frame, input integer index);
    word_of = {end_id[3:0], frame[11:0], index[15:0]};
  endfunction

  integer p;
  always @(posedge clk) begin
    for (p = 0; p < 2; p = p + 1) begin
      if (!core_rst_n[p]) begin
        pkt_valid[p] <= 1'b0;
        if (sent_index[p] != 0) begin
          sent_frames[p] = sent_frames[p] + 1;
          sent_index[p] = 0;
        end
      end else begin
        if (pkt_valid[p] && pkt_ready[p]) begin
          sent_index[p] = sent_index[p] + 1;
          if (sent_index[p] == frame_length[p]) begin
            sent_frames[p] = sent_frames[p] + 1;
            sent_index[p] = 0;
          end
        end
        if (sent_frames[p] < FRAMES && sent_frames[p] < hold_at[p]) begin
          frame_length[p] = length_of(p, sent_frames[p]);
          pkt_valid[p] <= 1'b1;
          pkt_data[p] <= word_of(p, sent_frames[p], sent_index[p]);
          pkt_last[p] <= sent_index[p] == frame_length[p] - 1;
          if (bad_input && p == 0 && sent_frames[p] == 7 && sent_index[p] == 0)
            pkt_data[p] <= word_of(p, sent_frames[p], sent_index[p]) ^ 32'h0000_0100;
        end else begin
          pkt_valid[p] <= 1'b0;
        end
      end
    end
  end


  // consumers: frames in order and exactly once, apart from what a reset allows
  integer next_frame [0:1];
  integer got_index [0:1];
  integer got_frame [0:1];
  bit     got_bad [0:1];
  bit     repeat_ok [0:1];
  integer delivered [0:1];
  integer repeats [0:1];

  task automatic fault(input string text);
    begin
      faults = faults + 1;
      if (faults <= 10)
        $display("FAULT cycle %0d: %s", cycle, text);
    end
  endtask

  integer c;
  always @(posedge clk) begin
    for (c = 0; c < 2; c = c + 1) begin
      // end c receives the frames of end 1-c
      if (rx_valid[c]) begin
        if (got_index[c] == 0)
          got_frame[c] = rx_data[c][27:16];
        if (rx_data[c] != word_of(1 - c, got_frame[c], got_index[c]) && !rx_error[c])
          got_bad[c] = 1;
        got_index[c] = got_index[c] + 1;
        if (rx_last[c]) begin
          if (!rx_error[c]) begin
            if (got_bad[c])
              fault($sformatf("end %0d: frame %0d streamed with wrong data", c, got_frame[c]));
            else if (got_index[c] != length_of(1 - c, got_frame[c]) && length_of(1 - c, got_frame[c]) <= 256)
              fault($sformatf("end %0d: frame %0d has %0d words", c, got_frame[c], got_index[c]));
            if (got_frame[c] == next_frame[c]) begin
            end else if (got_frame[c] > next_frame[c] && got_frame[c] <= lost_below[1 - c]) begin
            end else if (repeat_ok[c] && got_frame[c] < next_frame[c]) begin
              repeats[c] = repeats[c] + 1;
            end else begin
              fault($sformatf("end %0d: frame %0d streamed, %0d expected", c, got_frame[c], next_frame[c]));
            end
            next_frame[c] = got_frame[c] + 1;
            repeat_ok[c] = 0;
            delivered[c] = delivered[c] + 1;
          end
          got_index[c] = 0;
          got_bad[c] = 0;
        end
      end
    end
  end

  // the reset is asserted between clock edges, so that the stream flops clear
  // before the consumer samples them
  task automatic core_reset(input integer end_id);
    begin
      @(negedge clk);
      lost_below[end_id] = sent_frames[end_id] + 1;
      repeat_ok[end_id] = 1;
      got_index[end_id] = 0;
      got_bad[end_id] = 0;
      core_rst_n[end_id] = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      core_rst_n[end_id] = 1'b1;
    end
  endtask

  function automatic bit finished();
    finished = (next_frame[0] >= FRAMES || lost_below[1] >= FRAMES)
               && (next_frame[1] >= FRAMES || lost_below[0] >= FRAMES)
               && tx_buffer_empty == 2'b11 && sent_frames[0] >= FRAMES && sent_frames[1] >= FRAMES;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clean";
    bad_input = $test$plusargs("bad");
    if (!$value$plusargs("gap=%d", gap))
      gap = 40;
    for (p = 0; p < 2; p = p + 1) begin
      sent_frames[p] = 0;
      sent_index[p] = 0;
      frame_length[p] = length_of(p, 0);
      lost_below[p] = 0;
      hold_at[p] = FRAMES;
      next_frame[p] = 0;
      got_index[p] = 0;
      got_frame[p] = 0;
      got_bad[p] = 0;
      repeat_ok[p] = 0;
      delivered[p] = 0;
      repeats[p] = 0;
      noise_until[p] = 0;
      last_bits[p] = 2'b00;
      pkt_data[p] = 32'd0;
      data_bits[p] = 8'd0;
      for (k = 0; k < DELAY; k = k + 1)
        delay_line[p][k] = 8'd0;
    end
    limit_cycles = 400000;

    repeat (RESET_CYCLES) @(posedge clk);
    core_rst_n = 2'b11;
    rx_rst_n = 2'b11;

    case (test_name)
      "clean": begin
      end
      "errors": begin
        error_rate = 0.0002;
      end
      "lock_loss": begin
        wait (link_up == 2'b11 && delivered[1] > 10);
        noise_until[0] = cycle + 1500;
        wait (cycle > noise_until[0] + 4000);
        noise_until[1] = cycle + 1500;
      end
      "reset_a": begin
        wait (link_up == 2'b11 && delivered[1] > 15);
        core_reset(0);
      end
      "reset_b": begin
        wait (link_up == 2'b11 && delivered[0] > 15);
        core_reset(1);
      end
      "reset_twice": begin
        wait (link_up == 2'b11 && delivered[1] > 10);
        core_reset(1);
        hold_at[1] = sent_frames[1] + 3;
        wait (link_up[1]);
        repeat (gap) @(posedge clk);
        core_reset(1);
        hold_at[1] = FRAMES;
      end
      "reset_both": begin
        wait (link_up == 2'b11 && delivered[1] > 10);
        fork
          core_reset(0);
          core_reset(1);
        join
      end
      "disable": begin
        wait (link_up == 2'b11 && delivered[1] > 10);
        link_enable[1] = 1'b0;
        repeat (3000) @(posedge clk);
        link_enable[1] = 1'b1;
      end
      default: begin
        $display("FAIL link %s: unknown test", test_name);
        $finish;
      end
    endcase

    while (!finished() && cycle < limit_cycles)
      @(posedge clk);
    repeat (200) @(posedge clk);

    if (!finished())
      fault($sformatf("not finished: frames streamed up to %0d and %0d, handed over %0d and %0d, buffers empty %b",
                      next_frame[0], next_frame[1], sent_frames[0], sent_frames[1], tx_buffer_empty));
    if (faults == 0)
      $display("PASS link %s: %0d and %0d frames streamed, %0d repeated after reset, %0d cycles",
               test_name, delivered[0], delivered[1], repeats[0] + repeats[1], cycle);
    else
      $display("FAIL link %s: %0d faults", test_name, faults);
    $finish;
  end

endmodule


