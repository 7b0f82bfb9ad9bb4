`timescale 1ns/1ps
module clock_phase_monitor #(
  parameter NAME = "clk"
) (
  input wire clk,
  input wire enable
);

  real    limit;
  real    min_high;
  real    min_low;
  real    last_edge;
  integer highs;
  integer lows;
  integer faults;
  reg     started;

  // shortest phase allowed, 3.5 ns unless the run gives its own
  initial begin
    if (!$value$plusargs("phase_least_ns=%f", limit)) limit = 3.5;
    min_high = 1.0e9;
    min_low = 1.0e9;
    last_edge = 0.0;
    highs = 0;
    lows = 0;
    faults = 0;
    started = 1'b0;
  end

  always @(negedge enable) begin
    started = 1'b0;
  end

  always @(clk) begin
    if (enable) begin
      if (clk !== 1'b0 && clk !== 1'b1) begin
        faults = faults + 1;
        $display("CHECK FAIL %0s is %b at %0.3f ns", NAME, clk, $realtime);
        started = 1'b0;
      end else if (started) begin
        if (clk === 1'b1) begin
          lows = lows + 1;
          if ($realtime - last_edge < min_low) min_low = $realtime - last_edge;
          if ($realtime - last_edge < limit) begin
            faults = faults + 1;
            $display("CHECK FAIL %0s low phase %0.3f ns ending at %0.3f ns", NAME, $realtime - last_edge, $realtime);
          end
        end else begin
          highs = highs + 1;
          if ($realtime - last_edge < min_high) min_high = $realtime - last_edge;
          if ($realtime - last_edge < limit) begin
            faults = faults + 1;
            $display("CHECK FAIL %0s high phase %0.3f ns ending at %0.3f ns", NAME, $realtime - last_edge, $realtime);
          end
        end
        last_edge = $realtime;
      end else begin
        started = 1'b1;
        last_edge = $realtime;
      end
    end
  end

  task report;
    begin
      if (highs == 0 || lows == 0) begin
        faults = faults + 1;
        $display("CHECK FAIL %0s was never seen to toggle", NAME);
      end else begin
        $display("FIGURE %0s_min_high_ns %0.3f", NAME, min_high);
        $display("FIGURE %0s_min_low_ns %0.3f", NAME, min_low);
      end
    end
  endtask

endmodule
