module tb_rx_dsp;

    parameter FFE_TAPS = 5;

    reg         rx_clk;
    reg         rst_n = 1'b0;
    reg  [47:0] fe_samples = 48'd0;
    reg         lms_enable;
    reg         wander_enable;
    reg  [3:0]  lms_step;
    reg  [3:0]  wander_step;
    reg  [9:0]  level;
    reg  [9:0]  threshold;

    wire [15:0]  fe_decisions;
    wire [7:0]   fe_errors;
    wire [7:0]   data_bits;
    wire         data_valid;
    wire [153:0] coefficient_snapshot;
    wire [25:0]  wander_estimate;

    rx_dsp_unit #(
        .FFE_TAPS(FFE_TAPS)
    ) dut (
        .rx_clk(rx_clk),
        .rst_n(rst_n),
        .fe_samples(fe_samples),
        .lms_enable(lms_enable),
        .wander_enable(wander_enable),
        .lms_step(lms_step),
        .wander_step(wander_step),
        .level(level),
        .threshold(threshold),
        .fe_decisions(fe_decisions),
        .fe_errors(fe_errors),
        .data_bits(data_bits),
        .data_valid(data_valid),
        .coefficient_snapshot(coefficient_snapshot),
        .wander_estimate(wander_estimate)
    );

    initial rx_clk = 1'b0;

    always #3.571 rx_clk = ~rx_clk;

    reg [47:0] samples [0:65535];
    reg [32:0] expected [0:65535];
    reg [25:0] final_state [0:7];
    integer cycles;
    integer value;
    integer k;
    integer mismatches = 0;
    reg [32:0] seen;
    string folder;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "FAIL: no +vectors");
        if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "FAIL: no +cycles");
        if (!$value$plusargs("lms_enable=%d", value)) $fatal(1, "FAIL: no +lms_enable");
        lms_enable = value[0];
        if (!$value$plusargs("wander_enable=%d", value)) $fatal(1, "FAIL: no +wander_enable");
        wander_enable = value[0];
        if (!$value$plusargs("lms_step=%d", value)) $fatal(1, "FAIL: no +lms_step");
        lms_step = value[3:0];
        if (!$value$plusargs("wander_step=%d", value)) $fatal(1, "FAIL: no +wander_step");
        wander_step = value[3:0];
        if (!$value$plusargs("level=%d", value)) $fatal(1, "FAIL: no +level");
        level = value[9:0];
        if (!$value$plusargs("threshold=%d", value)) $fatal(1, "FAIL: no +threshold");
        threshold = value[9:0];
        $readmemh({folder, "/samples.hex"}, samples, 0, cycles - 1);
        $readmemh({folder, "/expected.hex"}, expected, 0, cycles - 1);
        $readmemh({folder, "/final.hex"}, final_state);

        // release reset away from the edge, then row k goes in before edge k
        #10;
        @(negedge rx_clk);
        rst_n = 1'b1;
        for (k = 0; k < cycles; k = k + 1) begin
            fe_samples = samples[k];
            @(posedge rx_clk);
            #1;
            seen = {data_valid, data_bits, fe_errors, fe_decisions};
            if (seen !== expected[k]) begin
                mismatches = mismatches + 1;
                if (mismatches <= 10) begin
                    $display("cycle %0d: got valid %b bits %h errors %h decisions %h, expected %h",
                             k, data_valid, data_bits, fe_errors, fe_decisions, expected[k]);
                end
            end
            @(negedge rx_clk);
        end

        for (k = 0; k < 7; k = k + 1) begin
            if (coefficient_snapshot[22*k +: 22] !== final_state[k][21:0]) begin
                mismatches = mismatches + 1;
                $display("tap %0d: got %h, expected %h", k, coefficient_snapshot[22*k +: 22], final_state[k][21:0]);
            end
        end
        if (wander_estimate !== final_state[7]) begin
            mismatches = mismatches + 1;
            $display("wander: got %h, expected %h", wander_estimate, final_state[7]);
        end

        if (mismatches == 0) begin
            $display("PASS: %0d cycles, taps %0d", cycles, FFE_TAPS);
            $finish;
        end else begin
            $display("FAIL: %0d mismatches in %0d cycles, taps %0d", mismatches, cycles, FFE_TAPS);
            $fatal(1);
        end
    end

endmodule
