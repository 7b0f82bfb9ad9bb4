module rx_slicer (
    input  wire        rx_clk,
    input  wire        rst_n,
    input  wire [79:0] equalized,
    input  wire        equalized_valid,
    input  wire        wander_enable,
    input  wire [3:0]  wander_step,
    input  wire [9:0]  level,
    input  wire [9:0]  threshold,
    output wire [7:0]  errors,
    output wire [7:0]  data_bits,
    output reg         data_valid,
    output wire [25:0] wander_estimate,
    output reg  [15:0] fe_decisions,
    output reg  [7:0]  fe_errors
);

    localparam FRACTION = 14;
    localparam signed [11:0] LIMIT = 12'sd256;

    // wander estimate and its four offset copies
    reg        [FRACTION-1:0] wander_fraction;
    reg signed [11:0]         wander_center;
    reg signed [11:0]         wander_upper;
    reg signed [11:0]         wander_lower;
    reg signed [11:0]         wander_high;
    reg signed [11:0]         wander_low;

    // r3
    reg [15:0] decisions;
    reg [7:0]  error_signs;

    wire fraction_nonzero = |wander_fraction;

    wire [15:0] next_decisions;
    wire [7:0]  next_errors;

    // five compares per lane
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lane_slice
            wire signed [9:0]  y = equalized[10*lane +: 10];
            wire signed [11:0] y_wide = {{2{y[9]}}, y};

            wire above_upper = y_wide > wander_upper;
            wire below_lower = (y_wide < wander_lower) | ((y_wide == wander_lower) & fraction_nonzero);
            wire above_high = y_wide > wander_high;
            wire above_center = y_wide > wander_center;
            wire above_low = y_wide > wander_low;

            wire minus = ~above_upper & below_lower;
            wire nonzero = above_upper | below_lower;

            assign next_decisions[2*lane +: 2] = {minus, nonzero};
            assign next_errors[lane] = above_upper ? above_high : (below_lower ? above_low : above_center);
        end
    endgenerate

    // count of positive error signs
    wire [1:0] ones_01 = {1'b0, next_errors[0]} + {1'b0, next_errors[1]};
    wire [1:0] ones_23 = {1'b0, next_errors[2]} + {1'b0, next_errors[3]};
    wire [1:0] ones_45 = {1'b0, next_errors[4]} + {1'b0, next_errors[5]};
    wire [1:0] ones_67 = {1'b0, next_errors[6]} + {1'b0, next_errors[7]};
    wire [2:0] ones_low = {1'b0, ones_01} + {1'b0, ones_23};
    wire [2:0] ones_high = {1'b0, ones_45} + {1'b0, ones_67};
    wire [3:0] ones = {1'b0, ones_low} + {1'b0, ones_high};

    wire at_top = wander_center >= LIMIT;
    wire at_bottom = wander_center < -LIMIT;
    wire hold = ~wander_enable | (at_top & (ones > 4'd4)) | (at_bottom & (ones < 4'd4));

    // estimate update
    // The -4 part of the step and the offsets are added from the registers ahead of the count,
    // to leave one add after it.
    wire [3:0]  shift = 4'd15 - wander_step;
    wire [25:0] scale = {22'd0, ones} << shift;
    wire [25:0] four_steps = 26'd4 << shift;

    wire [25:0] center_now = {wander_center, wander_fraction};
    wire [25:0] upper_now = {wander_center + {2'b0, threshold}, wander_fraction};
    wire [25:0] lower_now = {wander_center - {2'b0, threshold}, wander_fraction};
    wire [25:0] high_now = {wander_center + {2'b0, level}, wander_fraction};
    wire [25:0] low_now = {wander_center - {2'b0, level}, wander_fraction};

    wire [25:0] center_next = center_now - four_steps + scale;
    wire [25:0] upper_next = upper_now - four_steps + scale;
    wire [25:0] lower_next = lower_now - four_steps + scale;
    wire [25:0] high_next = high_now - four_steps + scale;
    wire [25:0] low_next = low_now - four_steps + scale;

    always @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            wander_fraction <= {FRACTION{1'b0}};
            wander_center <= 12'sd0;
            wander_upper <= 12'sd0;
            wander_lower <= 12'sd0;
            wander_high <= 12'sd0;
            wander_low <= 12'sd0;
        end else if (hold) begin
            wander_upper <= upper_now[25:FRACTION];
            wander_lower <= lower_now[25:FRACTION];
            wander_high <= high_now[25:FRACTION];
            wander_low <= low_now[25:FRACTION];
        end else begin
            wander_fraction <= center_next[FRACTION-1:0];
            wander_center <= center_next[25:FRACTION];
            wander_upper <= upper_next[25:FRACTION];
            wander_lower <= lower_next[25:FRACTION];
            wander_high <= high_next[25:FRACTION];
            wander_low <= low_next[25:FRACTION];
        end
    end

    // r3 and r4
    always @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            decisions <= 16'd0;
            error_signs <= 8'd0;
            data_valid <= 1'b0;
            fe_decisions <= 16'd0;
            fe_errors <= 8'd0;
        end else begin
            decisions <= next_decisions;
            error_signs <= next_errors;
            data_valid <= equalized_valid;
            fe_decisions <= decisions;
            fe_errors <= error_signs;
        end
    end

    assign errors = error_signs;
    assign wander_estimate = {wander_center, wander_fraction};

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lane_bit
            assign data_bits[lane] = decisions[2*lane];
        end
    endgenerate

endmodule
