// Behavioural model of ICGx2_ASAP7_75t_L

module ICGx2_ASAP7_75t_L (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule
