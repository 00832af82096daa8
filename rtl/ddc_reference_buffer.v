// Reference line buffer

module ddc_reference_buffer (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [2:0]   write_enable,
    input  wire [2:0]   internal_address,
    input  wire [7:0]   write_index,
    input  wire [7:0]   internal_index,
    input  wire [159:0] write_data,
    input  wire [79:0]  live_t_s2,
    input  wire [2:0]   select_row0,
    input  wire [2:0]   select_row1,
    input  wire         row2_history,
    output reg  [79:0]  row0_t_s3,
    output reg  [159:0] row1_s3,
    output reg  [79:0]  row2_t_s3
);

    wire [479:0] read_data;

    // Row macros
    genvar row;
    generate
        for (row = 0; row < 3; row = row + 1) begin : buffer_row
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
        input [2:0]   select;
        input [479:0] rows;
        begin
            pick = ({160{select[0]}} & rows[159:0])
                 | ({160{select[1]}} & rows[319:160])
                 | ({160{select[2]}} & rows[479:320]);
        end
    endfunction

    // Keep the transmitted samples of the outer rows
    // Only the centre row's reflected samples are compared, so the outer rows drop theirs here.
    function [79:0] transmitted;
        input [159:0] pairs;
        integer pixel;
        begin
            for (pixel = 0; pixel < 8; pixel = pixel + 1) begin
                transmitted[10*pixel +: 10] = pairs[20*pixel +: 10];
            end
        end
    endfunction

    wire [159:0] history_row1 = pick(select_row1, read_data);

    // Register the window rows
    // The internal row has no live row, so row 2 repeats row 1 there.
    always @(posedge clk) begin
        row0_t_s3 <= transmitted(pick(select_row0, read_data));
        row1_s3 <= history_row1;
        row2_t_s3 <= row2_history ? transmitted(history_row1) : live_t_s2;
    end

endmodule
