// Region context delay line

module ddc_context_delay (
    input  wire       clk,
    input  wire       scan_en,
    input  wire       write_enable,
    input  wire [7:0] write_index,
    input  wire [5:0] write_context,
    input  wire       read_enable,
    input  wire [7:0] read_index,
    output reg  [5:0] context_s5
);

    // Store this row's context in groups of eight entries
    // A beat writes one entry, so an entry loads once a row. Each group of
    // eight entries has a clock gate of its own, opened only on the edge that
    // writes into the group, and the entry within the group is chosen by the
    // low index bits alone. The gate is thus what confines a write to its
    // group.
    wire [6*256-1:0] entries;

    genvar group;
    generate
        for (group = 0; group < 32; group = group + 1) begin : write_group
            wire      group_clk;
            reg [5:0] entry [0:7];

            ddc_clock_gate u_write_gate (
                .clk       (clk),
                .enable    (write_enable & (write_index[7:3] == group)),
                .scan_en   (scan_en),
                .gated_clk (group_clk)
            );

            always @(posedge group_clk) begin
                entry[write_index[2:0]] <= write_context;
            end

            genvar place;
            for (place = 0; place < 8; place = place + 1) begin : entry_out
                assign entries[6*(8*group + place) +: 6] = entry[place];
            end
        end
    endgenerate

    // Read the row before
    // A read and a write of one entry on the same edge return the old context.
    reg [5:0] context_held;
    reg [5:0] context_s2;
    reg [5:0] context_s3;
    reg [5:0] context_s4;

    always @(posedge clk) begin
        if (read_enable) begin
            context_held <= entries[6*read_index +: 6];
        end
    end

    // Carry the context with its output beat
    always @(posedge clk) begin
        context_s2 <= context_held;
        context_s3 <= context_s2;
        context_s4 <= context_s3;
        context_s5 <= context_s4;
    end

endmodule
