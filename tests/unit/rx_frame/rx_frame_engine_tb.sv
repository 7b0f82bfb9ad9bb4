module rx_frame_engine_tb;

  localparam integer DEPTH = 16384;

  reg         clk;
  reg         rst_n = 1'b0;
  reg         line_valid = 1'b0;
  reg  [32:0] line_word = 33'd0;
  reg         word_lock = 1'b0;
  reg         link_up = 1'b0;
  reg         restart_expected = 1'b0;
  wire [31:0] rx_data;
  wire        rx_valid;
  wire        rx_last;
  wire        rx_error;
  wire        control_valid;
  wire [2:0]  control_type;
  wire [7:0]  control_seq;
  wire [7:0]  control_aux;
  wire        header_seen;
  wire [7:0]  expected_seq;
  wire        ack_request;
  wire        nack_request;
  wire        hunting;
  wire        frame_good;
  wire        frame_error;

  reg  [39:0] stimulus [0:DEPTH-1];
  reg  [71:0] expected [0:DEPTH-1];
  string      folder;
  string      name;
  integer     cycle;
  integer     misses = 0;
  integer     words = 0;
  integer     streamed = 0;
  integer     good_count = 0;
  integer     error_count = 0;
  integer     control_count = 0;
  integer     frames_good = -1;
  integer     frame_errors = -1;
  reg  [71:0] observed;
  reg  [71:0] mask;

  rx_frame_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .line_valid(line_valid),
    .line_word(line_word),
    .word_lock(word_lock),
    .link_up(link_up),
    .restart_expected(restart_expected),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_last(rx_last),
    .rx_error(rx_error),
    .control_valid(control_valid),
    .control_type(control_type),
    .control_seq(control_seq),
    .control_aux(control_aux),
    .header_seen(header_seen),
    .expected_seq(expected_seq),
    .ack_request(ack_request),
    .nack_request(nack_request),
    .hunting(hunting),
    .frame_good(frame_good),
    .frame_error(frame_error)
  );

  always #3.571 clk = ~clk;

  // same packing as line_cases.py
  always @(*) begin
    observed = {3'd0, frame_error, frame_good, hunting, nack_request, ack_request, expected_seq,
                header_seen, control_aux, control_seq, control_type, control_valid,
                rx_error, rx_last, rx_valid, rx_data};
  end

  task report(input integer at, input [68:0] want, input [68:0] got);
    begin
      misses = misses + 1;
      if (misses <= 12)
        $display("MISS cycle %0d: expected data %08h valid %b last %b error %b control %b type %0d seq %0d aux %0d header %b expected_seq %0d ack %b nack %b hunting %b good %b frame_error %b; got data %08h valid %b last %b error %b control %b type %0d seq %0d aux %0d header %b expected_seq %0d ack %b nack %b hunting %b good %b frame_error %b",
                 at, want[31:0], want[32], want[33], want[34], want[35], want[38:36], want[46:39],
                 want[54:47], want[55], want[63:56], want[64], want[65], want[66], want[67], want[68],
                 got[31:0], got[32], got[33], got[34], got[35], got[38:36], got[46:39],
                 got[54:47], got[55], got[63:56], got[64], got[65], got[66], got[67], got[68]);
    end
  endtask

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL rx_frame: no +vectors folder");
      $finish;
    end
    if (!$value$plusargs("case=%s", name))
      name = folder;
    void'($value$plusargs("frames_good=%d", frames_good));
    void'($value$plusargs("frame_errors=%d", frame_errors));
    for (cycle = 0; cycle < DEPTH; cycle = cycle + 1)
      stimulus[cycle] = {1'b1, 39'd0};
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    if (stimulus[0][39]) begin
      $display("FAIL rx_frame %s: no stimulus", name);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    while (!stimulus[cycle][39]) begin
      @(negedge clk);

      // outputs of this cycle
      mask = {3'd0, 69'h1F_FFFF_FFFF_FFFF_FFFF};
      if (!expected[cycle][32])
        mask[31:0] = 32'd0;
      if (!expected[cycle][35])
        mask[54:36] = 19'd0;
      if ((^observed) === 1'bx || (observed & mask) !== (expected[cycle] & mask))
        report(cycle, expected[cycle][68:0], observed[68:0]);
      streamed = streamed + rx_valid;
      good_count = good_count + frame_good;
      error_count = error_count + frame_error;
      control_count = control_count + control_valid;

      // inputs of this cycle
      restart_expected = stimulus[cycle][36];
      link_up = stimulus[cycle][35];
      word_lock = stimulus[cycle][34];
      line_valid = stimulus[cycle][33];
      line_word = stimulus[cycle][32:0];
      words = words + stimulus[cycle][33];
      cycle = cycle + 1;
    end

    if (frames_good >= 0 && good_count != frames_good) begin
      $display("MISS frames good: %0d counted, %0d in the model", good_count, frames_good);
      misses = misses + 1;
    end
    if (frame_errors >= 0 && error_count != frame_errors) begin
      $display("MISS frame errors: %0d counted, %0d in the model", error_count, frame_errors);
      misses = misses + 1;
    end
    if (words == 0) begin
      $display("MISS no line words were fed");
      misses = misses + 1;
    end
    if (misses == 0)
      $display("PASS rx_frame %s: %0d cycles, %0d line words, %0d streamed, %0d good, %0d errors, %0d control words",
               name, cycle, words, streamed, good_count, error_count, control_count);
    else
      $display("FAIL rx_frame %s: %0d misses in %0d cycles", name, misses, cycle);
    $finish;
  end

endmodule
