// Line buffer macro, 256 x 32

module ddc_sram_256x32 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [31:0]  write_data,
    output wire [31:0]  read_data
);

    // Keep the macro idle during scan shift
    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (~scan_en),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
