// Compare lane

module ddc_compare_lane (
    input  wire        clk,
    input  wire [17:0] v_t_s7,
    input  wire [17:0] v_r_s7,
    input  wire [9:0]  ref_t_s7,
    input  wire [9:0]  ref_r_s7,
    input  wire [1:0]  class_s9,
    input  wire [95:0] compare_thresholds,
    input  wire        flag_enable_s9,
    output reg  [25:0] lane_data_s11
);

    // Round and subtract the reference
    // The 18-bit rounding sum cannot wrap, because v never exceeds 261,888.
    wire [17:0] v_t_rounded = v_t_s7 + 18'd32;
    wire [17:0] v_r_rounded = v_r_s7 + 18'd32;
    wire [11:0] s_t         = v_t_rounded[17:6];
    wire [11:0] s_r         = v_r_rounded[17:6];

    reg signed [12:0] diff_t_s8;
    reg signed [12:0] diff_r_s8;

    always @(posedge clk) begin
        diff_t_s8 <= {1'b0, s_t} - {1'b0, ref_t_s7, 2'b00};
        diff_r_s8 <= {1'b0, s_r} - {1'b0, ref_r_s7, 2'b00};
    end

    // Take the magnitudes
    wire [12:0] diff_t_negated = 13'd0 - diff_t_s8;
    wire [12:0] diff_r_negated = 13'd0 - diff_r_s8;

    reg [11:0] magnitude_t_s9;
    reg [11:0] magnitude_r_s9;

    always @(posedge clk) begin
        magnitude_t_s9 <= diff_t_s8[12] ? diff_t_negated[11:0] : diff_t_s8[11:0];
        magnitude_r_s9 <= diff_r_s8[12] ? diff_r_negated[11:0] : diff_r_s8[11:0];
    end

    // Select the class thresholds
    reg [11:0] threshold_t;
    reg [11:0] threshold_r;

    always @* begin
        case (class_s9)
            2'd0: begin
                threshold_t = compare_thresholds[11:0];
                threshold_r = compare_thresholds[23:12];
            end
            2'd1: begin
                threshold_t = compare_thresholds[35:24];
                threshold_r = compare_thresholds[47:36];
            end
            2'd2: begin
                threshold_t = compare_thresholds[59:48];
                threshold_r = compare_thresholds[71:60];
            end
            default: begin
                threshold_t = compare_thresholds[83:72];
                threshold_r = compare_thresholds[95:84];
            end
        endcase
    end

    // Test the thresholds
    reg        flag_t_s10;
    reg        flag_r_s10;
    reg [11:0] magnitude_t_s10;
    reg [11:0] magnitude_r_s10;

    always @(posedge clk) begin
        flag_t_s10 <= flag_enable_s9 & (magnitude_t_s9 > threshold_t);
        flag_r_s10 <= flag_enable_s9 & (magnitude_r_s9 > threshold_r);
        magnitude_t_s10 <= magnitude_t_s9;
        magnitude_r_s10 <= magnitude_r_s9;
    end

    // Register the output
    always @(posedge clk) begin
        lane_data_s11 <= {flag_t_s10, flag_r_s10, magnitude_t_s10, magnitude_r_s10};
    end

endmodule
