// Captured line buffer

module ddc_capture_buffer (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [3:0]   write_enable,
    input  wire [3:0]   internal_address,
    input  wire [7:0]   write_index,
    input  wire [7:0]   internal_index,
    input  wire [159:0] write_data,
    input  wire [159:0] live_s2,
    input  wire [3:0]   select_row0,
    input  wire [3:0]   select_row1,
    input  wire [3:0]   select_row2,
    input  wire         row3_history,
    output reg  [159:0] row0_s3,
    output reg  [159:0] row1_s3,
    output reg  [159:0] row2_s3,
    output reg  [159:0] row3_s3
);

    wire [639:0] read_data;

    // Row macros
    // A macro that holds a history row of the internal row takes that row's index, so that the next swath's first row can write the free macro at its own index.
    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : buffer_row
            wire [7:0] address = internal_address[row] ? internal_index : write_index;

            ddc_sram_256x128 u_low (
                .clk          (clk),
                .scan_en      (scan_en),
                .write_enable (write_enable[row]),
                .address      (address),
                .write_data   (write_data[127:0]),
                .read_data    (read_data[160*row +: 128])
            );

            ddc_sram_256x32 u_high (
                .clk          (clk),
                .scan_en      (scan_en),
                .write_enable (write_enable[row]),
                .address      (address),
                .write_data   (write_data[159:128]),
                .read_data    (read_data[160*row+128 +: 32])
            );
        end
    endgenerate

    // Pick the history rows
    function [159:0] pick;
        input [3:0]   select;
        input [639:0] rows;
        begin
            pick = ({160{select[0]}} & rows[159:0])
                 | ({160{select[1]}} & rows[319:160])
                 | ({160{select[2]}} & rows[479:320])
                 | ({160{select[3]}} & rows[639:480]);
        end
    endfunction

    wire [159:0] history_row2 = pick(select_row2, read_data);

    // Register the window rows
    // The internal row has no live row, so row 3 repeats row 2 there.
    always @(posedge clk) begin
        row0_s3 <= pick(select_row0, read_data);
        row1_s3 <= pick(select_row1, read_data);
        row2_s3 <= history_row2;
        row3_s3 <= row3_history ? history_row2 : live_s2;
    end

endmodule
