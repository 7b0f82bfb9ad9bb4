module copies_property (
    input wire       rx_clk,
    input wire       rst_n,
    input wire       lms_enable,
    input wire [3:0] lms_step,
    input wire [7:0] sample_signs,
    input wire [7:0] errors
);

    wire [55:0]  coefficients_low;
    wire [55:0]  coefficients_high;
    wire [153:0] coefficient_snapshot;

    rx_lms #(
        .FFE_TAPS(6)
    ) u_rx_lms (
        .rx_clk(rx_clk),
        .rst_n(rst_n),
        .lms_enable(lms_enable),
        .lms_step(lms_step),
        .sample_signs(sample_signs),
        .errors(errors),
        .coefficients_low(coefficients_low),
        .coefficients_high(coefficients_high),
        .coefficient_snapshot(coefficient_snapshot)
    );

    genvar tap;
    generate
        for (tap = 0; tap < 7; tap = tap + 1) begin : tap_check
            always @(*) begin
                assert (coefficients_low[8*tap +: 8] == coefficient_snapshot[22*tap+14 +: 8]);
                assert (coefficients_high[8*tap +: 8] == coefficient_snapshot[22*tap+14 +: 8]);
            end
        end
    endgenerate

endmodule
