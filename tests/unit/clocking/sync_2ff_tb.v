`timescale 1ns/1ps
module sync_2ff_tb;

  reg        clk = 1'b0;
  reg        rst_n = 1'b0;
  reg  [2:0] d = 3'b000;
  wire [2:0] q;
  integer    errors = 0;
  integer    cycle;

  sync_2ff #(.WIDTH(3)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q)
  );

  always #3.571 clk = ~clk;

  task expect_q(input [2:0] value);
    begin
      if (q !== value) begin
        $display("FAIL t=%0t q=%b expected %b", $time, q, value);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    // reset holds both stages low
    d = 3'b111;
    repeat (3) @(posedge clk);
    #1 expect_q(3'b000);

    // two edges of latency
    rst_n = 1'b1;
    d = 3'b000;
    repeat (3) @(posedge clk);
    #1 d = 3'b101;
    @(posedge clk);
    #1 expect_q(3'b000);
    @(posedge clk);
    #1 expect_q(3'b101);

    // reset asserts asynchronously
    #1 rst_n = 1'b0;
    #0.5 expect_q(3'b000);
    rst_n = 1'b1;
    for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
      @(posedge clk);
    end
    #1 expect_q(3'b101);

    if (errors == 0) begin
      $display("PASS sync_2ff");
    end else begin
      $fatal(1, "sync_2ff: %0d errors", errors);
    end
    $finish;
  end

endmodule
