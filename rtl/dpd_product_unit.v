// Three-operand basis product b_a * b_b * conj(b_c), seven register stages from operand select to
// the basis registers, so that a result lands exactly as the next product phase issues. Each
// complex multiply splits its second operand into a signed upper and an unsigned lower half of
// nine bits: the first stage forms the eight 18 by 9 products, and the second adds them exactly.
// The conjugate is folded into the signs of the second multiply, because negating -1.0 overflows.
module dpd_product_unit #(
    parameter SLOTS = 8
) (
    input  wire                     clk,

    input  wire [5:0]               issue_context,
    input  wire [SLOTS-1:0]         select_a,
    input  wire [SLOTS-1:0]         select_b,
    input  wire [SLOTS-1:0]         select_c,
    input  wire [6*SLOTS*36-1:0]    basis,

    output wire [35:0]              result
);

    function automatic [36:0] widen27(input [26:0] x);
        widen27 = {{10{x[26]}}, x};
    endfunction

    // (upper_a - upper_b) * 512 + (lower_a - lower_b), exact in 37 bits
    function automatic [36:0] combine_difference(input [26:0] upper_a, input [26:0] upper_b,
                                                 input [26:0] lower_a, input [26:0] lower_b);
        reg [27:0] upper;
        begin
            upper = {upper_a[26], upper_a} - {upper_b[26], upper_b};
            combine_difference = {upper, 9'd0} + widen27(lower_a) - widen27(lower_b);
        end
    endfunction

    // (upper_a + upper_b) * 512 + (lower_a + lower_b), exact in 37 bits
    function automatic [36:0] combine_sum(input [26:0] upper_a, input [26:0] upper_b,
                                          input [26:0] lower_a, input [26:0] lower_b);
        reg [27:0] upper;
        begin
            upper = {upper_a[26], upper_a} + {upper_b[26], upper_b};
            combine_sum = {upper, 9'd0} + widen27(lower_a) + widen27(lower_b);
        end
    endfunction

    // Round half to even to Q1.17 and saturate
    function automatic [17:0] round_basis(input [36:0] value);
        reg        round_up;
        reg [20:0] rounded;
        begin
            round_up = value[16] & ((|value[15:0]) | value[17]);
            rounded = {value[36], value[36:17]} + {20'd0, round_up};
            if (rounded[20:17] == 4'b0000 || rounded[20:17] == 4'b1111) begin
                round_basis = rounded[17:0];
            end else if (rounded[20]) begin
                round_basis = 18'h20000;
            end else begin
                round_basis = 18'h1ffff;
            end
        end
    endfunction

    // Operand select, context first and then slot
    reg [SLOTS*36-1:0] context_basis;
    reg [35:0] next_a;
    reg [35:0] next_b;
    reg [35:0] next_c;

    always @* begin : operand_select
        integer c;
        integer r;

        context_basis = {SLOTS*36{1'b0}};
        for (c = 0; c < 6; c = c + 1) begin
            context_basis = context_basis | ({SLOTS*36{issue_context[c]}} & basis[c*SLOTS*36 +: SLOTS*36]);
        end

        next_a = 36'd0;
        next_b = 36'd0;
        next_c = 36'd0;
        for (r = 0; r < SLOTS; r = r + 1) begin
            next_a = next_a | ({36{select_a[r]}} & context_basis[r*36 +: 36]);
            next_b = next_b | ({36{select_b[r]}} & context_basis[r*36 +: 36]);
            next_c = next_c | ({36{select_c[r]}} & context_basis[r*36 +: 36]);
        end
    end

    reg [35:0] operand_a;
    reg [35:0] operand_b;
    reg [35:0] operand_c;

    always @(posedge clk) begin
        operand_a <= next_a;
        operand_b <= next_b;
        operand_c <= next_c;
    end

    // First multiply, the products of each part with the halves of b
    wire signed [17:0] a_re = operand_a[17:0];
    wire signed [17:0] a_im = operand_a[35:18];
    wire signed [8:0]  b_re_upper = operand_b[17:9];
    wire signed [9:0]  b_re_lower = {1'b0, operand_b[8:0]};
    wire signed [8:0]  b_im_upper = operand_b[35:27];
    wire signed [9:0]  b_im_lower = {1'b0, operand_b[26:18]};

    reg signed [26:0] first_rr_upper;
    reg signed [26:0] first_ii_upper;
    reg signed [26:0] first_ri_upper;
    reg signed [26:0] first_ir_upper;
    reg signed [26:0] first_rr_lower;
    reg signed [26:0] first_ii_lower;
    reg signed [26:0] first_ri_lower;
    reg signed [26:0] first_ir_lower;
    reg [35:0] first_conj;

    always @(posedge clk) begin
        first_rr_upper <= a_re * b_re_upper;
        first_ii_upper <= a_im * b_im_upper;
        first_ri_upper <= a_re * b_im_upper;
        first_ir_upper <= a_im * b_re_upper;
        first_rr_lower <= a_re * b_re_lower;
        first_ii_lower <= a_im * b_im_lower;
        first_ri_lower <= a_re * b_im_lower;
        first_ir_lower <= a_im * b_re_lower;
        first_conj <= operand_c;
    end

    // First multiply, exact sums, re = a.re * b.re - a.im * b.im, im = a.re * b.im + a.im * b.re
    reg [36:0] first_re;
    reg [36:0] first_im;
    reg [35:0] sum_conj;

    always @(posedge clk) begin
        first_re <= combine_difference(first_rr_upper, first_ii_upper, first_rr_lower, first_ii_lower);
        first_im <= combine_sum(first_ri_upper, first_ir_upper, first_ri_lower, first_ir_lower);
        sum_conj <= first_conj;
    end

    // First rounding
    reg [35:0] partial;
    reg [35:0] partial_conj;

    always @(posedge clk) begin
        partial <= {round_basis(first_im), round_basis(first_re)};
        partial_conj <= sum_conj;
    end

    // Second multiply by the conjugate, re = pr*cr + pi*ci, im = pi*cr - pr*ci
    wire signed [17:0] p_re = partial[17:0];
    wire signed [17:0] p_im = partial[35:18];
    wire signed [8:0]  c_re_upper = partial_conj[17:9];
    wire signed [9:0]  c_re_lower = {1'b0, partial_conj[8:0]};
    wire signed [8:0]  c_im_upper = partial_conj[35:27];
    wire signed [9:0]  c_im_lower = {1'b0, partial_conj[26:18]};

    reg signed [26:0] second_rr_upper;
    reg signed [26:0] second_ii_upper;
    reg signed [26:0] second_ir_upper;
    reg signed [26:0] second_ri_upper;
    reg signed [26:0] second_rr_lower;
    reg signed [26:0] second_ii_lower;
    reg signed [26:0] second_ir_lower;
    reg signed [26:0] second_ri_lower;

    always @(posedge clk) begin
        second_rr_upper <= p_re * c_re_upper;
        second_ii_upper <= p_im * c_im_upper;
        second_ir_upper <= p_im * c_re_upper;
        second_ri_upper <= p_re * c_im_upper;
        second_rr_lower <= p_re * c_re_lower;
        second_ii_lower <= p_im * c_im_lower;
        second_ir_lower <= p_im * c_re_lower;
        second_ri_lower <= p_re * c_im_lower;
    end

    // Second multiply, exact sums
    reg [36:0] second_re;
    reg [36:0] second_im;

    always @(posedge clk) begin
        second_re <= combine_sum(second_rr_upper, second_ii_upper, second_rr_lower, second_ii_lower);
        second_im <= combine_difference(second_ir_upper, second_ri_upper, second_ir_lower, second_ri_lower);
    end

    // Second rounding, written straight into the basis registers
    assign result = {round_basis(second_im), round_basis(second_re)};

endmodule
