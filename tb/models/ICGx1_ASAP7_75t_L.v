// Behavioural model of ICGx1_ASAP7_75t_L for Icarus. The kit ships Verilog only for the R flavour.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // Transparent while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

    // A flop loads on a rising edge from 0 to x as on a real edge, so an unknown enable would pass
    // unseen. It is reported here instead.
    always @(posedge CLK) begin
        if (enable_latch !== 1'b0 && enable_latch !== 1'b1) begin
            $display("ICG UNKNOWN ENABLE %0t %m", $time);
        end
    end

endmodule
