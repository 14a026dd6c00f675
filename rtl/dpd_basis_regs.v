// Basis registers of the six samples in flight, one context per sample and one 36-bit complex
// basis per slot ({im, re}, Q1.17 each). Every basis is written once per sample at its level
// time, from the input sample, the product unit, a delay value or zero. The input sample register
// beside the pins loads on every clock.
module dpd_basis_regs #(
    parameter SLOTS = 8
) (
    input  wire                      clk,

    input  wire [31:0]               s_axis_tdata,

    input  wire [5:0]                write_context,
    input  wire [SLOTS-1:0]          write_slot,
    input  wire [SLOTS-2:0]          write_product,
    input  wire [SLOTS-2:0]          write_delay,
    input  wire [35:0]               product_result,
    input  wire [(SLOTS-1)*36-1:0]   delay_value,

    output wire [6*SLOTS*36-1:0]     basis
);

    reg  [31:0] sample;
    wire [35:0] input_basis;
    wire [SLOTS*36-1:0] slot_data;

    // Input sample
    always @(posedge clk) begin
        sample <= s_axis_tdata;
    end

    assign input_basis = {sample[31:16], 2'b00, sample[15:0], 2'b00};
    assign slot_data[35:0] = input_basis;

    // Write data per slot
    genvar r;
    genvar c;
    generate
        for (r = 1; r < SLOTS; r = r + 1) begin : slot_source
            assign slot_data[r*36 +: 36] = write_product[r-1] ? product_result
                                         : write_delay[r-1]   ? delay_value[(r-1)*36 +: 36]
                                         : 36'd0;
        end

        for (c = 0; c < 6; c = c + 1) begin : context_regs
            for (r = 0; r < SLOTS; r = r + 1) begin : slot_regs
                reg [35:0] value;

                always @(posedge clk) begin
                    if (write_context[c] & write_slot[r]) begin
                        value <= slot_data[r*36 +: 36];
                    end
                end

                assign basis[(c*SLOTS+r)*36 +: 36] = value;
            end
        end
    endgenerate

endmodule
