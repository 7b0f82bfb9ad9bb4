module rx_dsp_unit #(
    parameter FFE_TAPS = 5
) (
    input  wire         rx_clk,
    input  wire         rst_n,
    input  wire [47:0]  fe_samples,
    input  wire         lms_enable,
    input  wire         wander_enable,
    input  wire [3:0]   lms_step,
    input  wire [3:0]   wander_step,
    input  wire [9:0]   level,
    input  wire [9:0]   threshold,
    output wire [15:0]  fe_decisions,
    output wire [7:0]   fe_errors,
    output wire [7:0]   data_bits,
    output wire         data_valid,
    output wire [153:0] coefficient_snapshot,
    output wire [25:0]  wander_estimate
);

    wire [55:0] coefficients;
    wire [7:0]  sample_signs;
    wire [79:0] equalized;
    wire        equalized_valid;
    wire [7:0]  errors;

    rx_ffe #(
        .FFE_TAPS(FFE_TAPS)
    ) u_ffe (
        .rx_clk(rx_clk),
        .rst_n(rst_n),
        .fe_samples(fe_samples),
        .coefficients(coefficients),
        .sample_signs(sample_signs),
        .equalized(equalized),
        .equalized_valid(equalized_valid)
    );

    rx_slicer u_slicer (
        .rx_clk(rx_clk),
        .rst_n(rst_n),
        .equalized(equalized),
        .equalized_valid(equalized_valid),
        .wander_enable(wander_enable),
        .wander_step(wander_step),
        .level(level),
        .threshold(threshold),
        .errors(errors),
        .data_bits(data_bits),
        .data_valid(data_valid),
        .wander_estimate(wander_estimate),
        .fe_decisions(fe_decisions),
        .fe_errors(fe_errors)
    );

    rx_lms #(
        .FFE_TAPS(FFE_TAPS)
    ) u_lms (
        .rx_clk(rx_clk),
        .rst_n(rst_n),
        .lms_enable(lms_enable),
        .lms_step(lms_step),
        .sample_signs(sample_signs),
        .errors(errors),
        .coefficients(coefficients),
        .coefficient_snapshot(coefficient_snapshot)
    );

endmodule
