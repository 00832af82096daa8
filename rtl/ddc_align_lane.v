// Alignment lane

module ddc_align_lane (
    input  wire        clk,
    input  wire [39:0] port_a,
    input  wire [39:0] port_b,
    input  wire [3:0]  fx_s5,
    input  wire [3:0]  fy_s6,
    output reg  [17:0] v_t_s7,
    output reg  [17:0] v_r_s7
);

    // Register the store read
    // Nothing may be placed ahead of these flops, because the read from the window store takes the whole cycle.
    reg [39:0] port_a_s5;
    reg [39:0] port_b_s5;

    always @(posedge clk) begin
        port_a_s5 <= port_a;
        port_b_s5 <= port_b;
    end

    // Split the pairs into samples
    wire [9:0] a_t = port_a_s5[9:0];
    wire [9:0] a_r = port_a_s5[19:10];
    wire [9:0] b_t = port_a_s5[29:20];
    wire [9:0] b_r = port_a_s5[39:30];
    wire [9:0] d_t = port_b_s5[9:0];
    wire [9:0] d_r = port_b_s5[19:10];
    wire [9:0] e_t = port_b_s5[29:20];
    wire [9:0] e_r = port_b_s5[39:30];

    // Interpolate along the rows
    wire [4:0] fx_left = 5'd16 - {1'b0, fx_s5};

    reg [13:0] h0_t_s6;
    reg [13:0] h1_t_s6;
    reg [13:0] h0_r_s6;
    reg [13:0] h1_r_s6;

    always @(posedge clk) begin
        h0_t_s6 <= a_t * fx_left + b_t * fx_s5;
        h1_t_s6 <= d_t * fx_left + e_t * fx_s5;
        h0_r_s6 <= a_r * fx_left + b_r * fx_s5;
        h1_r_s6 <= d_r * fx_left + e_r * fx_s5;
    end

    // Interpolate between the rows
    wire [4:0] fy_upper = 5'd16 - {1'b0, fy_s6};

    always @(posedge clk) begin
        v_t_s7 <= h0_t_s6 * fy_upper + h1_t_s6 * fy_s6;
        v_r_s7 <= h0_r_s6 * fy_upper + h1_r_s6 * fy_s6;
    end

endmodule
