// Behavioural model of fakeram7_256x32

module fakeram7_256x32 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [31:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [31:0] wd_in;
    input             clk;
    input             ce_in;

    reg [31:0] memory [0:255];
    integer word;

    // Read the old word on every enabled edge, and replace the word on a write
    // An unknown enable, write enable or address with a possible write spoils every word, as in the macro.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {32{1'bx}};
        end
        if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            memory[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            for (word = 0; word < 256; word = word + 1) begin
                memory[word] <= {32{1'bx}};
            end
        end
    end

endmodule
