// Region context delay line

module ddc_context_delay (
    input  wire       clk,
    input  wire       write_enable,
    input  wire [7:0] write_index,
    input  wire [5:0] write_context,
    input  wire       read_enable,
    input  wire [7:0] read_index,
    output reg  [5:0] context_s5
);

    reg [5:0] entry [0:255];
    reg [5:0] context_held;
    reg [5:0] context_s2;
    reg [5:0] context_s3;
    reg [5:0] context_s4;

    // Read the row before, then store this row
    // A read and a write of one entry on the same edge return the old context.
    always @(posedge clk) begin
        if (read_enable) begin
            context_held <= entry[read_index];
        end
        if (write_enable) begin
            entry[write_index] <= write_context;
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
