// Class tables

module ddc_class_table (
    input  wire         clk,
    input  wire         gated_clk,
    input  wire         scan_en,
    input  wire [5:0]   read_address_s5,
    input  wire         read_table_s6,
    input  wire         write_enable,
    input  wire         write_table,
    input  wire [5:0]   write_address,
    input  wire [255:0] write_data,
    output reg  [191:0] thresholds_s7
);

    wire [255:0] read_a;
    wire [255:0] read_b;

    // Steer a write to the loading table
    // Both tables are read at the beat's context on every edge, and a write takes its own address for that edge.
    wire       write_a = write_enable & ~write_table;
    wire       write_b = write_enable & write_table;
    wire [5:0] address_a = write_a ? write_address : read_address_s5;
    wire [5:0] address_b = write_b ? write_address : read_address_s5;

    ddc_sram_64x256 u_table_a (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   (write_data),
        .read_data    (read_a)
    );

    ddc_sram_64x256 u_table_b (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   (write_data),
        .read_data    (read_b)
    );

    // Pick the row's table
    wire [255:0] entry = read_table_s6 ? read_b : read_a;

    // Register the fields that the lanes read
    integer class_code;

    always @(posedge gated_clk) begin
        thresholds_s7[95:0] <= entry[95:0];
        for (class_code = 0; class_code < 4; class_code = class_code + 1) begin
            thresholds_s7[96 + 24*class_code +: 12] <= entry[32*class_code + 128 +: 12];
            thresholds_s7[108 + 24*class_code +: 12] <= entry[32*class_code + 144 +: 12];
        end
    end

endmodule
