module rx_lms #(
    parameter FFE_TAPS = 5
) (
    input  wire         rx_clk,
    input  wire         rst_n,
    input  wire         lms_enable,
    input  wire [3:0]   lms_step,
    input  wire [7:0]   sample_signs,
    input  wire [7:0]   errors,
    output wire [55:0]  coefficients,
    output wire [153:0] coefficient_snapshot
);

    localparam HISTORY = FFE_TAPS - 1;
    localparam WIDTH = 22;
    localparam signed [WIDTH-1:0] CURSOR = 22'sd1048576;
    localparam signed [WIDTH:0] MAXIMUM = 23'sd2097151;
    localparam signed [WIDTH:0] MINIMUM = -23'sd2097152;

    // sample signs delayed to line up with the r3 error signs
    reg [7:0]         signs_r1;
    reg [7:0]         signs_r2;
    reg [7:0]         signs_r3;
    reg [HISTORY-1:0] signs_before;

    always @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            signs_r1 <= 8'd0;
            signs_r2 <= 8'd0;
            signs_r3 <= 8'd0;
            signs_before <= {HISTORY{1'b0}};
        end else begin
            signs_r1 <= sample_signs;
            signs_r2 <= signs_r1;
            signs_r3 <= signs_r2;
            signs_before <= signs_r3[7 -: HISTORY];
        end
    end

    wire [HISTORY+7:0] window = {signs_r3, signs_before};

    genvar tap;
    genvar lane;
    generate
        for (tap = 0; tap < 7; tap = tap + 1) begin : tap_update
            if (tap < FFE_TAPS) begin : used
                reg signed [WIDTH-1:0] accumulator;

                // a lane agrees when its error sign and sample sign match
                wire [7:0] agree;
                for (lane = 0; lane < 8; lane = lane + 1) begin : lane_agree
                    assign agree[lane] = errors[lane] ^ window[lane+HISTORY-tap];
                end

                wire [1:0] count_01 = {1'b0, agree[0]} + {1'b0, agree[1]};
                wire [1:0] count_23 = {1'b0, agree[2]} + {1'b0, agree[3]};
                wire [1:0] count_45 = {1'b0, agree[4]} + {1'b0, agree[5]};
                wire [1:0] count_67 = {1'b0, agree[6]} + {1'b0, agree[7]};
                wire [2:0] count_low = {1'b0, count_01} + {1'b0, count_23};
                wire [2:0] count_high = {1'b0, count_45} + {1'b0, count_67};
                wire [3:0] count = {1'b0, count_low} + {1'b0, count_high};
                wire signed [4:0] balance = {1'b0, count} - 5'd4;
                wire signed [WIDTH:0] change = {{WIDTH-4{balance[4]}}, balance} <<< (5'd16 - {1'b0, lms_step});
                wire signed [WIDTH:0] accumulator_wide = {accumulator[WIDTH-1], accumulator};
                wire signed [WIDTH:0] difference = accumulator_wide - change;
                wire too_high = difference > MAXIMUM;
                wire too_low = difference < MINIMUM;
                wire [WIDTH-1:0] limited = too_high ? MAXIMUM[WIDTH-1:0] : (too_low ? MINIMUM[WIDTH-1:0] : difference[WIDTH-1:0]);

                always @(posedge rx_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        accumulator <= (tap == 1) ? CURSOR : {WIDTH{1'b0}};
                    end else if (lms_enable) begin
                        accumulator <= limited;
                    end
                end

                assign coefficients[8*tap +: 8] = accumulator[WIDTH-1 -: 8];
                assign coefficient_snapshot[WIDTH*tap +: WIDTH] = accumulator;
            end else begin : unused
                assign coefficients[8*tap +: 8] = 8'd0;
                assign coefficient_snapshot[WIDTH*tap +: WIDTH] = {WIDTH{1'b0}};
            end
        end
    endgenerate

endmodule
