// Capture bus pass-through, two stages and no reset so that a reset never cuts the row.
module dpd_capture_pipe (
    input  wire         clk,
    input  wire [127:0] cap_in_data,
    input  wire         cap_in_valid,
    output reg  [127:0] cap_out_data,
    output reg          cap_out_valid
);

    reg [127:0] stage_data;
    reg         stage_valid;

    always @(posedge clk) begin
        stage_data <= cap_in_data;
        stage_valid <= cap_in_valid;
        cap_out_data <= stage_data;
        cap_out_valid <= stage_valid;
    end

endmodule
