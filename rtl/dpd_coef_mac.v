// Coefficient multiply-accumulate: one complex coefficient multiplier per slot, a two-level adder
// tree and the output rounding. A sample's bases and its table copy's coefficients are registered
// at cycle 31 after acceptance, the exact products two cycles later, and the result leaves the
// output register at cycle 36. Each lane uses three real multiplies, with the sums they need
// formed ahead of the operand registers.
module dpd_coef_mac #(
    parameter SLOTS = 8
) (
    input  wire                     clk,
    input  wire                     core_rst_n,
    input  wire                     scan_en,

    input  wire                     start,
    input  wire [5:0]               start_context,
    input  wire                     start_copy,
    input  wire [6*SLOTS*36-1:0]    basis,
    input  wire [SLOTS*18-1:0]      copy0_coef_re,
    input  wire [SLOTS*18-1:0]      copy0_coef_im,
    input  wire [SLOTS*18-1:0]      copy1_coef_re,
    input  wire [SLOTS*18-1:0]      copy1_coef_im,

    output reg  [31:0]              m_axis_tdata,
    output reg                      m_axis_tvalid
);


    function automatic [47:0] widen37(input [36:0] x);
        widen37 = {{11{x[36]}}, x};
    endfunction

    // Round half to even to Q1.15 and saturate
    function automatic [15:0] round_output(input [47:0] value);
        reg        round_up;
        reg [32:0] rounded;
        begin
            round_up = value[15] & ((|value[14:0]) | value[16]);
            rounded = {value[47], value[47:16]} + {32'd0, round_up};
            if (rounded[32:15] == 18'h00000 || rounded[32:15] == 18'h3ffff) begin
                round_output = rounded[15:0];
            end else if (rounded[32]) begin
                round_output = 16'h8000;
            end else begin
                round_output = 16'h7fff;
            end
        end
    endfunction

    // Stage valid bits drive the clock gates
    reg [4:0] stage_valid;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            stage_valid <= 5'd0;
            m_axis_tvalid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[3:0], start};
            m_axis_tvalid <= stage_valid[4];
        end
    end

    wire operand_load = start;
    wire product_capture = stage_valid[1];

    wire sum_capture = stage_valid[3];

    wire [2:0] stage_enable = {sum_capture, product_capture, operand_load};
    wire [2:0] stage_clk;

    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : stage_gate
            dpd_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_enable[s]),
                .scan_en     (scan_en),
                .gated_clk   (stage_clk[s])
            );
        end
    endgenerate

    // The lane multiplies are timed as two-cycle paths from the operand registers to the product
    // registers. This holds only while a capture comes exactly two cycles after a load, with no
    // load in the cycle between, which one start per frame guarantees.
    always @(posedge clk) begin
        if (core_rst_n && product_capture) begin
            assert ($past(operand_load, 2) && !$past(operand_load, 1));
        end
    end

    always @(posedge clk) begin
        if (core_rst_n && sum_capture) begin
            assert ($past(product_capture, 2) && !$past(product_capture, 1));
        end
    end

    // Bases of the sample's context
    reg [SLOTS*36-1:0] context_basis;

    always @* begin : context_select
        integer c;

        context_basis = {SLOTS*36{1'b0}};
        for (c = 0; c < 6; c = c + 1) begin
            context_basis = context_basis | ({SLOTS*36{start_context[c]}} & basis[c*SLOTS*36 +: SLOTS*36]);
        end
    end

    wire [SLOTS*18-1:0] coef_re = start_copy ? copy1_coef_re : copy0_coef_re;
    wire [SLOTS*18-1:0] coef_im = start_copy ? copy1_coef_im : copy0_coef_im;

    // Per-slot products
    wire [SLOTS*37-1:0] product_re;
    wire [SLOTS*37-1:0] product_im;

    genvar r;
    generate
        for (r = 0; r < SLOTS; r = r + 1) begin : lane
            wire signed [17:0] basis_re = context_basis[r*36 +: 18];
            wire signed [17:0] basis_im = context_basis[r*36 + 18 +: 18];
            wire signed [17:0] lane_coef_re = coef_re[r*18 +: 18];
            wire signed [17:0] lane_coef_im = coef_im[r*18 +: 18];

            // Operands with their sums, re = br*(cr+ci) - ci*(br+bi), im = br*(cr+ci) + cr*(bi-br)
            reg signed [17:0] operand_basis_re;
            reg signed [18:0] operand_basis_sum;
            reg signed [18:0] operand_basis_difference;
            reg signed [17:0] operand_coef_re;
            reg signed [17:0] operand_coef_im;
            reg signed [18:0] operand_coef_sum;

            always @(posedge stage_clk[0]) begin
                operand_basis_re <= basis_re;
                operand_basis_sum <= basis_re + basis_im;
                operand_basis_difference <= basis_im - basis_re;
                operand_coef_re <= lane_coef_re;
                operand_coef_im <= lane_coef_im;
                operand_coef_sum <= lane_coef_re + lane_coef_im;
            end

            // Exact products, two cycles after the operands
            reg signed [36:0] product_exact_re;
            reg signed [36:0] product_exact_im;

            always @(posedge stage_clk[1]) begin
                product_exact_re <= operand_basis_re * operand_coef_sum - operand_coef_im * operand_basis_sum;
                product_exact_im <= operand_basis_re * operand_coef_sum + operand_coef_re * operand_basis_difference;
            end

            assign product_re[r*37 +: 37] = product_exact_re;
            assign product_im[r*37 +: 37] = product_exact_im;
        end
    endgenerate

    // Sum of all lanes
    // The sum is timed as a two-cycle path from the product registers to the accumulator, like
    // the lane multiplies, because the products load once per frame.
    reg [47:0] sum_re;
    reg [47:0] sum_im;

    always @* begin : total_sum
        integer k;

        sum_re = 48'd0;
        sum_im = 48'd0;
        for (k = 0; k < SLOTS; k = k + 1) begin
            sum_re = sum_re + widen37(product_re[k*37 +: 37]);
            sum_im = sum_im + widen37(product_im[k*37 +: 37]);
        end
    end

    // Accumulator
    reg [47:0] accumulator_re;
    reg [47:0] accumulator_im;

    always @(posedge stage_clk[2]) begin
        accumulator_re <= sum_re;
        accumulator_im <= sum_im;
    end

    // Output register, loaded on every clock from the held accumulator
    always @(posedge clk) begin
        m_axis_tdata <= {round_output(accumulator_im), round_output(accumulator_re)};
    end

endmodule
