// Reset fan-out

module ddc_reset_fanout #(
    parameter COPIES = 3
) (
    input  wire              clk,
    input  wire              rst_n,
    output reg               rst_sampled_n,
    output reg  [COPIES-1:0] rst_copy_n
);

    // Sample the pin at the east edge
    always @(posedge clk) begin
        rst_sampled_n <= rst_n;
    end

    // Drive one copy per region
    // The copies are equal on purpose and must stay separate registers, so that each one is placed beside its own loads.
    always @(posedge clk) begin
        rst_copy_n <= {COPIES{rst_sampled_n}};
    end

endmodule
