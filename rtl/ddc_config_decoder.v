// Configuration decoder

module ddc_config_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_sampled_n,
    input  wire         beats_enabled,

    input  wire         ref_valid_s1,
    input  wire [1:0]   ref_type_s1,
    input  wire         ref_last_s1,
    input  wire [137:0] ref_data_s1,
    input  wire         scan_en_s1,

    input  wire         row_start,
    input  wire         row_end,
    input  wire         internal_row,
    input  wire         internal_end,

    output reg  [6:0]   pending_x,
    output reg  [5:0]   pending_y,
    output reg          pending_table,
    output reg          pending_valid,

    output wire         table_write,
    output wire         table_write_select,
    output wire [5:0]   table_write_address,
    output wire [255:0] table_write_data,

    output wire         clear_errors,
    output reg          error
);

    localparam [3:0] SHIFT = 4'd1;
    localparam [3:0] STAGE = 4'd2;
    localparam [3:0] WRITE = 4'd3;
    localparam [3:0] SWAP = 4'd4;
    localparam [3:0] CLEAR = 4'd5;

    // Hold writes off for seven cycles after the taking row's last beat is at S1
    // With that count, a WRITE sampled at the 8th edge after the edge that samples the last beat is the first one accepted.
    localparam [2:0] RELEASE_CYCLES = 3'd7;

    reg [127:0] staging;
    reg         swap_waiting;
    reg         swap_row_open;
    reg         swap_internal;
    reg [2:0]   release_count;

    // Qualify the beat
    // Beats sampled while rst_n is low, and the beat after, are also ignored here, because the staging register and the tables keep their contents through a reset.
    wire       config_beat = ref_valid_s1 & (ref_type_s1 == 2'd3) & beats_enabled & rst_sampled_n & rst_n;
    wire [3:0] command = ref_data_s1[3:0];
    wire       well_formed = config_beat & ref_last_s1;

    // Decode the command
    wire shift_taken = well_formed & (command == SHIFT) & (ref_data_s1[16:11] <= 6'd47);
    wire stage_taken = well_formed & (command == STAGE);
    wire write_refused = swap_waiting | swap_row_open | swap_internal | (release_count != 3'd0);
    wire write_taken = well_formed & (command == WRITE) & ~write_refused;
    wire swap_taken = well_formed & (command == SWAP) & ~swap_waiting;
    wire clear_taken = well_formed & (command == CLEAR);
    wire refused = config_beat & ~(shift_taken | stage_taken | write_taken | swap_taken | clear_taken);

    // Follow the row that takes the swap
    wire swap_taking = row_start & swap_waiting;
    wire swap_row_ends = row_end & (swap_row_open | swap_taking);

    // Follow the internal row when the swap is taken inside it
    // The internal row reads the old table to its last slot, even after an early TLAST of the taking row, so its end starts the count as well.
    wire swap_internal_ends = internal_end & swap_internal;

    // Write the loading table
    // A write sampled during scan shift is dropped, since the macros are held idle then.
    assign table_write = write_taken & ~scan_en_s1;
    assign table_write_select = ~pending_table;
    assign table_write_address = ref_data_s1[9:4];
    assign table_write_data = {ref_data_s1[137:10], staging};
    assign clear_errors = clear_taken;

    // Load the staging register
    always @(posedge clk) begin
        if (stage_taken) begin
            staging <= ref_data_s1[131:4];
        end
    end

    // Update the pending settings and the table state
    always @(posedge clk) begin
        if (~rst_n) begin
            pending_x <= 7'd0;
            pending_y <= 6'd32;
            pending_table <= 1'b0;
            pending_valid <= 1'b0;
            swap_waiting <= 1'b0;
            swap_row_open <= 1'b0;
            swap_internal <= 1'b0;
            release_count <= 3'd0;
            error <= 1'b0;
        end else begin
            if (shift_taken) begin
                pending_x <= ref_data_s1[10:4];
                pending_y <= ref_data_s1[16:11];
            end

            if (swap_taken) begin
                pending_table <= ~pending_table;
                pending_valid <= 1'b1;
            end

            if (swap_taken) begin
                swap_waiting <= 1'b1;
            end else if (swap_taking) begin
                swap_waiting <= 1'b0;
            end

            if (swap_row_ends) begin
                swap_row_open <= 1'b0;
            end else if (swap_taking) begin
                swap_row_open <= 1'b1;
            end

            if (internal_end) begin
                swap_internal <= 1'b0;
            end else if (swap_taking & internal_row) begin
                swap_internal <= 1'b1;
            end

            if (swap_row_ends | swap_internal_ends) begin
                release_count <= RELEASE_CYCLES;
            end else if (release_count != 3'd0) begin
                release_count <= release_count - 3'd1;
            end

            error <= refused | (error & ~clear_taken);
        end
    end

endmodule
