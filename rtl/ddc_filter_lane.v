// Filter and classifier lane

module ddc_filter_lane (
    input  wire        clk,
    input  wire [89:0] win_t,
    input  wire [9:0]  ref_r,
    input  wire [31:0] edge_threshold,
    input  wire [31:0] corner_threshold,
    input  wire [31:0] lineend_threshold,
    output reg  [9:0]  ref_t_s7,
    output reg  [9:0]  ref_r_s7,
    output reg  [1:0]  class_s9
);

    // Register the window
    reg [89:0] window_s4;
    reg [9:0]  ref_r_s4;

    always @(posedge clk) begin
        window_s4 <= win_t;
        ref_r_s4 <= ref_r;
    end

    // Name the window samples
    wire [9:0] top_left     = window_s4[9:0];
    wire [9:0] top          = window_s4[19:10];
    wire [9:0] top_right    = window_s4[29:20];
    wire [9:0] left         = window_s4[39:30];
    wire [9:0] centre       = window_s4[49:40];
    wire [9:0] right        = window_s4[59:50];
    wire [9:0] bottom_left  = window_s4[69:60];
    wire [9:0] bottom       = window_s4[79:70];
    wire [9:0] bottom_right = window_s4[89:80];

    // Form gradients and second differences
    wire signed [12:0] gx_next   = (top_right + {right, 1'b0} + bottom_right) - (top_left + {left, 1'b0} + bottom_left);
    wire signed [12:0] gy_next   = (bottom_left + {bottom, 1'b0} + bottom_right) - (top_left + {top, 1'b0} + top_right);
    wire signed [11:0] ixy4_next = (top_left + bottom_right) - (top_right + bottom_left);

    // Register the gradients and second differences
    // Bit 0 of gx, gy and ixy4 is the parity of the four corner samples, so it is registered once, as corner_parity.
    reg               corner_parity_s5;
    reg        [12:1] gx_s5;
    reg        [12:1] gy_s5;
    reg signed [11:0] ixx_s5;
    reg signed [11:0] iyy_s5;
    reg        [11:1] ixy4_s5;
    reg        [9:0]  ref_t_s5;
    reg        [9:0]  ref_r_s5;

    always @(posedge clk) begin
        corner_parity_s5 <= gx_next[0];
        gx_s5 <= gx_next[12:1];
        gy_s5 <= gy_next[12:1];
        ixx_s5 <= (left + right) - {centre, 1'b0};
        iyy_s5 <= (top + bottom) - {centre, 1'b0};
        ixy4_s5 <= ixy4_next[11:1];
        ref_t_s5 <= centre;
        ref_r_s5 <= ref_r_s4;
    end

    // Rebuild the gradients
    wire signed [12:0] gx   = {gx_s5, corner_parity_s5};
    wire signed [12:0] gy   = {gy_s5, corner_parity_s5};
    wire signed [11:0] ixy4 = {ixy4_s5, corner_parity_s5};

    // Split each second factor
    // Each product is formed as two partial products in S6 and joined in S7, so that a stage holds half a multiplier.
    wire signed [7:0] gx_low    = {1'b0, gx[6:0]};
    wire signed [5:0] gx_high   = gx[12:7];
    wire signed [7:0] gy_low    = {1'b0, gy[6:0]};
    wire signed [5:0] gy_high   = gy[12:7];
    wire signed [6:0] iyy_low   = {1'b0, iyy_s5[5:0]};
    wire signed [5:0] iyy_high  = iyy_s5[11:6];
    wire signed [6:0] ixy4_low  = {1'b0, ixy4[5:0]};
    wire signed [5:0] ixy4_high = ixy4[11:6];

    // Form the low partial products of the squares
    wire signed [19:0] gx_low_product_next   = gx * gx_low;
    wire signed [19:0] gy_low_product_next   = gy * gy_low;
    wire signed [17:0] ixy4_low_product_next = ixy4 * ixy4_low;

    // Register the partial products
    // The high partial products keep only the bits that reach the joined product, which is exact in its own width.
    // A low partial product of a square equals the square modulo 4, so bit 1 is dropped as always 0 and bit 0 as the corner parity.
    reg               corner_parity_s6;
    reg        [19:2] gx_low_product_s6;
    reg signed [16:0] gx_high_product_s6;
    reg        [19:2] gy_low_product_s6;
    reg signed [16:0] gy_high_product_s6;
    reg signed [17:0] ixx_iyy_low_product_s6;
    reg signed [16:0] ixx_iyy_high_product_s6;
    reg        [17:2] ixy4_low_product_s6;
    reg signed [15:0] ixy4_high_product_s6;
    reg        [9:0]  ref_t_s6;
    reg        [9:0]  ref_r_s6;

    always @(posedge clk) begin
        corner_parity_s6 <= corner_parity_s5;
        gx_low_product_s6 <= gx_low_product_next[19:2];
        gx_high_product_s6 <= gx * gx_high;
        gy_low_product_s6 <= gy_low_product_next[19:2];
        gy_high_product_s6 <= gy * gy_high;
        ixx_iyy_low_product_s6 <= ixx_s5 * iyy_low;
        ixx_iyy_high_product_s6 <= ixx_s5 * iyy_high;
        ixy4_low_product_s6 <= ixy4_low_product_next[17:2];
        ixy4_high_product_s6 <= ixy4 * ixy4_high;
        ref_t_s6 <= ref_t_s5;
        ref_r_s6 <= ref_r_s5;
    end

    // Rebuild the low partial products
    wire signed [19:0] gx_low_product   = {gx_low_product_s6, 1'b0, corner_parity_s6};
    wire signed [19:0] gy_low_product   = {gy_low_product_s6, 1'b0, corner_parity_s6};
    wire signed [17:0] ixy4_low_product = {ixy4_low_product_s6, 1'b0, corner_parity_s6};

    // Join the partial products
    wire signed [23:0] gx_high_scaled      = {gx_high_product_s6, 7'b0};
    wire signed [23:0] gy_high_scaled      = {gy_high_product_s6, 7'b0};
    wire signed [22:0] ixx_iyy_high_scaled = {ixx_iyy_high_product_s6, 6'b0};
    wire signed [21:0] ixy4_high_scaled    = {ixy4_high_product_s6, 6'b0};
    wire        [23:0] gx_square_next      = gx_high_scaled + gx_low_product;
    wire        [23:0] gy_square_next      = gy_high_scaled + gy_low_product;
    wire        [21:0] ixy4_square_next    = ixy4_high_scaled + ixy4_low_product;

    // Register the squares and the product
    // Bit 1 of a square is always 0 and bit 0 is the corner parity, so both are dropped.
    reg               corner_parity_s7;
    reg        [23:2] gx_square_s7;
    reg        [23:2] gy_square_s7;
    reg signed [22:0] ixx_iyy_s7;
    reg        [21:2] ixy4_square_s7;

    always @(posedge clk) begin
        corner_parity_s7 <= corner_parity_s6;
        gx_square_s7 <= gx_square_next[23:2];
        gy_square_s7 <= gy_square_next[23:2];
        ixx_iyy_s7 <= ixx_iyy_high_scaled + ixx_iyy_low_product_s6;
        ixy4_square_s7 <= ixy4_square_next[21:2];
        ref_t_s7 <= ref_t_s6;
        ref_r_s7 <= ref_r_s6;
    end

    // Rebuild the squares
    wire [23:0] gx_square   = {gx_square_s7, 1'b0, corner_parity_s7};
    wire [23:0] gy_square   = {gy_square_s7, 1'b0, corner_parity_s7};
    wire [21:0] ixy4_square = {ixy4_square_s7, 1'b0, corner_parity_s7};

    // Form the magnitude and determinant
    wire signed [26:0] ixx_iyy_scaled     = {ixx_iyy_s7, 4'b0};
    wire signed [22:0] ixy4_square_signed = {1'b0, ixy4_square};
    wire        [24:0] mag2_next          = gx_square + gy_square;
    wire signed [27:0] det_next           = ixx_iyy_scaled - ixy4_square_signed;

    // Register the magnitude and determinant
    // Bit 0 of mag2 is always 0, while bit 1 of mag2 and bits 1 and 0 of det equal the corner parity, so all four are dropped.
    reg               corner_parity_s8;
    reg        [24:2] mag2_s8;
    reg        [27:2] det_s8;

    always @(posedge clk) begin
        corner_parity_s8 <= corner_parity_s7;
        mag2_s8 <= mag2_next[24:2];
        det_s8 <= det_next[27:2];
    end

    // Rebuild the magnitude and determinant
    wire [24:0] mag2 = {mag2_s8, corner_parity_s8, 1'b0};
    wire [27:0] det  = {det_s8, corner_parity_s8, corner_parity_s8};

    // Classify
    // Test -det > T as ~det >= T, which holds for a negative det and needs no negation before the compare.
    wire [31:0] mag2_wide     = {7'b0, mag2};
    wire [31:0] det_wide      = {5'b0, det[26:0]};
    wire [31:0] det_inverted  = {5'b0, ~det[26:0]};
    wire        det_negative  = det[27];
    wire        is_flat       = mag2_wide <= edge_threshold;
    wire        is_corner     = ~det_negative & (det_wide > corner_threshold);
    wire        is_lineend    = det_negative & (det_inverted >= lineend_threshold);

    always @(posedge clk) begin
        if (is_corner)
            class_s9 <= 2'd2;
        else if (is_flat)
            class_s9 <= 2'd0;
        else if (is_lineend)
            class_s9 <= 2'd3;
        else
            class_s9 <= 2'd1;
    end

endmodule
