// Captured window store

module ddc_window_store (
    input  wire         clk,
    input  wire [639:0] window_s3,
    input  wire [3:0]   first_beat,
    input  wire [3:0]   last_beat,
    input  wire [2:0]   shift_xi_s3,
    input  wire [1:0]   shift_yi_s3,
    output wire [319:0] port_a,
    output wire [319:0] port_b
);

    wire [1279:0] store;

    // Shift one group per slot
    // The older half takes the head register at a row's first output beat, because a row needs one group more than it has beats.
    // The head keeps the row's first four columns, and column 0 stands in for the four columns left of the row.
    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : store_row
            wire [159:0] beat = window_s3[160*row +: 160];
            reg  [159:0] older;
            reg  [159:0] newer;
            reg  [79:0]  head;
            reg  [79:0]  skew;

            always @(posedge clk) begin
                skew <= beat[159:80];
                head <= beat[79:0];
                older <= first_beat[row] ? {head, {4{head[19:0]}}} : newer;
                newer[79:0] <= skew;
                newer[159:80] <= last_beat[row] ? {4{skew[79:60]}} : beat[79:0];
            end

            assign store[320*row +: 320] = {newer, older};
        end
    endgenerate

    // Decode the read selects
    wire [7:0] column_pick = 8'd1 << {~shift_xi_s3[2], shift_xi_s3[1:0]};
    wire [2:0] row_pick = 3'd1 << shift_yi_s3;

    // Read two ports per lane
    // Every lane keeps its own select copies here, two for the columns, so that the one-cycle read to the lanes starts from short nets.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : read_lane
            reg [7:0]   column_upper;
            reg [7:0]   column_lower;
            reg [2:0]   row_select;
            reg [159:0] pair;
            reg         chosen;
            integer     r;
            integer     s;

            always @(posedge clk) begin
                column_upper <= column_pick;
                column_lower <= column_pick;
                row_select <= row_pick;
            end

            always @* begin
                pair = 160'd0;
                for (r = 0; r < 4; r = r + 1) begin
                    for (s = 0; s < 8; s = s + 1) begin
                        chosen = (r < 2) ? column_upper[s] : column_lower[s];
                        pair[40*r +: 20] = pair[40*r +: 20] | ({20{chosen}} & store[320*r + 20*(lane+s) +: 20]);
                        pair[40*r+20 +: 20] = pair[40*r+20 +: 20] | ({20{chosen}} & store[320*r + 20*(lane+s+1) +: 20]);
                    end
                end
            end

            assign port_a[40*lane +: 40] = ({40{row_select[0]}} & pair[39:0])
                                         | ({40{row_select[1]}} & pair[79:40])
                                         | ({40{row_select[2]}} & pair[119:80]);
            assign port_b[40*lane +: 40] = ({40{row_select[0]}} & pair[79:40])
                                         | ({40{row_select[1]}} & pair[119:80])
                                         | ({40{row_select[2]}} & pair[159:120]);
        end
    endgenerate

endmodule
