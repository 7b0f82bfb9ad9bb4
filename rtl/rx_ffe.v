module rx_ffe #(
    parameter FFE_TAPS = 5
) (
    input  wire        rx_clk,
    input  wire        rst_n,
    input  wire [47:0] fe_samples,
    input  wire [55:0] coefficients,
    output wire [7:0]  sample_signs,
    output reg  [79:0] equalized,
    output reg         equalized_valid
);

    localparam HISTORY = FFE_TAPS - 1;
    localparam PAIRS = (FFE_TAPS + 1) / 2;
    localparam PRODUCT = 14;
    localparam PARTIAL = 15;
    localparam SUM = 17;

    // r0, with the late lanes of the cycle before
    reg [47:0]          samples;
    reg [6*HISTORY-1:0] history;
    reg                 sample_valid;

    always @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            samples <= 48'd0;
            history <= {6*HISTORY{1'b0}};
            sample_valid <= 1'b0;
        end else begin
            samples <= fe_samples;
            history <= samples[47 -: 6*HISTORY];
            sample_valid <= 1'b1;
        end
    end

    wire [6*(HISTORY+8)-1:0] window = {samples, history};

    genvar lane;
    genvar tap;
    genvar pair;
    generate
        for (tap = 0; tap < 8; tap = tap + 1) begin : sign_bit
            assign sample_signs[tap] = samples[6*tap+5];
        end
    endgenerate

    // r1: products and first adder level
    reg [8*PAIRS*PARTIAL-1:0] partials;
    reg                       partial_valid;
    wire [8*PAIRS*PARTIAL-1:0] next_partials;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lane_product
            wire [2*PAIRS*PRODUCT-1:0] products;

            for (tap = 0; tap < 2 * PAIRS; tap = tap + 1) begin : tap_product
                if (tap < FFE_TAPS) begin : used
                    wire signed [5:0] sample = window[6*(lane+HISTORY-tap) +: 6];
                    wire signed [7:0] coefficient = coefficients[8*tap +: 8];
                    assign products[PRODUCT*tap +: PRODUCT] = sample * coefficient;
                end else begin : unused
                    assign products[PRODUCT*tap +: PRODUCT] = {PRODUCT{1'b0}};
                end
            end

            for (pair = 0; pair < PAIRS; pair = pair + 1) begin : pair_sum
                wire signed [PRODUCT-1:0] first = products[PRODUCT*(2*pair) +: PRODUCT];
                wire signed [PRODUCT-1:0] second = products[PRODUCT*(2*pair+1) +: PRODUCT];
                wire signed [PARTIAL-1:0] first_wide = {first[PRODUCT-1], first};
                wire signed [PARTIAL-1:0] second_wide = {second[PRODUCT-1], second};
                assign next_partials[PARTIAL*(PAIRS*lane+pair) +: PARTIAL] = first_wide + second_wide;
            end
        end
    endgenerate

    always @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            partials <= {8*PAIRS*PARTIAL{1'b0}};
            partial_valid <= 1'b0;
        end else begin
            partials <= next_partials;
            partial_valid <= sample_valid;
        end
    end

    // r2: rest of the tree, rounding and saturation
    wire [79:0] next_equalized;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lane_sum
            wire [4*SUM-1:0] padded;

            for (pair = 0; pair < 4; pair = pair + 1) begin : widen
                if (pair < PAIRS) begin : used
                    wire signed [PARTIAL-1:0] partial = partials[PARTIAL*(PAIRS*lane+pair) +: PARTIAL];
                    assign padded[SUM*pair +: SUM] = {{SUM-PARTIAL{partial[PARTIAL-1]}}, partial};
                end else begin : unused
                    assign padded[SUM*pair +: SUM] = {SUM{1'b0}};
                end
            end

            wire signed [SUM-1:0] low_pair = padded[0 +: SUM] + padded[SUM +: SUM];
            wire signed [SUM-1:0] high_pair = padded[2*SUM +: SUM] + padded[3*SUM +: SUM];
            wire signed [SUM-1:0] sum = low_pair + high_pair;
            wire signed [SUM-1:0] rounded = sum + 17'sd4;
            wire signed [SUM-4:0] scaled = rounded[SUM-1:3];
            wire too_high = (scaled > 14'sd511);
            wire too_low = (scaled < -14'sd512);
            wire [9:0] clipped = too_high ? 10'h1ff : (too_low ? 10'h200 : scaled[9:0]);

            assign next_equalized[10*lane +: 10] = clipped;
        end
    endgenerate

    always @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            equalized <= 80'd0;
            equalized_valid <= 1'b0;
        end else begin
            equalized <= next_equalized;
            equalized_valid <= partial_valid;
        end
    end

endmodule
