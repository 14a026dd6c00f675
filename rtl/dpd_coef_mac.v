// Coefficient multiply-accumulate: one complex coefficient multiplier per slot, a two-level adder
// tree and the output rounding. A sample's bases and its table copy's coefficients are registered
// at cycle 31 after acceptance, and its result leaves the output register at cycle 36. Each
// 18x18 multiply is split over two stages in the same way as in the product unit.
module dpd_coef_mac #(
    parameter SLOTS = 12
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

    localparam GROUPS = (SLOTS + 3) / 4;

    // x times the signed upper nine bits of an 18-bit operand
    function automatic [26:0] upper_product(input [17:0] x, input [8:0] upper);
        upper_product = $signed(x) * $signed(upper);
    endfunction

    // x times the unsigned lower nine bits
    function automatic [26:0] lower_product(input [17:0] x, input [8:0] lower);
        lower_product = $signed(x) * $signed({1'b0, lower});
    endfunction

    // (upper sum) * 512 + (lower sum), exact in 37 bits
    function automatic [36:0] combine(input [27:0] upper, input [27:0] lower);
        combine = {upper, 9'd0} + {{9{lower[27]}}, lower};
    endfunction

    function automatic [27:0] add27(input [26:0] x, input [26:0] y);
        add27 = {x[26], x} + {y[26], y};
    endfunction

    function automatic [27:0] sub27(input [26:0] x, input [26:0] y);
        sub27 = {x[26], x} - {y[26], y};
    endfunction

    function automatic [38:0] widen37(input [36:0] x);
        widen37 = {{2{x[36]}}, x};
    endfunction

    function automatic [47:0] widen39(input [38:0] x);
        widen39 = {{9{x[38]}}, x};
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

    wire [4:0] stage_enable = {stage_valid[3:0], start};
    wire [4:0] stage_clk;

    genvar s;
    generate
        for (s = 0; s < 5; s = s + 1) begin : stage_gate
            dpd_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_enable[s]),
                .scan_en     (scan_en),
                .gated_clk   (stage_clk[s])
            );
        end
    endgenerate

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
            reg [35:0] operand_basis;
            reg [17:0] operand_re;
            reg [17:0] operand_im;

            always @(posedge stage_clk[0]) begin
                operand_basis <= context_basis[r*36 +: 36];
                operand_re <= coef_re[r*18 +: 18];
                operand_im <= coef_im[r*18 +: 18];
            end

            // Partial products, re = cr*br - ci*bi, im = cr*bi + ci*br
            reg [26:0] rr_upper;
            reg [26:0] rr_lower;
            reg [26:0] ii_upper;
            reg [26:0] ii_lower;
            reg [26:0] ri_upper;
            reg [26:0] ri_lower;
            reg [26:0] ir_upper;
            reg [26:0] ir_lower;

            always @(posedge stage_clk[1]) begin
                rr_upper <= upper_product(operand_re, operand_basis[17:9]);
                rr_lower <= lower_product(operand_re, operand_basis[8:0]);
                ii_upper <= upper_product(operand_im, operand_basis[35:27]);
                ii_lower <= lower_product(operand_im, operand_basis[26:18]);
                ri_upper <= upper_product(operand_re, operand_basis[35:27]);
                ri_lower <= lower_product(operand_re, operand_basis[26:18]);
                ir_upper <= upper_product(operand_im, operand_basis[17:9]);
                ir_lower <= lower_product(operand_im, operand_basis[8:0]);
            end

            // Exact products
            reg [36:0] exact_re;
            reg [36:0] exact_im;

            always @(posedge stage_clk[2]) begin
                exact_re <= combine(sub27(rr_upper, ii_upper), sub27(rr_lower, ii_lower));
                exact_im <= combine(add27(ri_upper, ir_upper), add27(ri_lower, ir_lower));
            end

            assign product_re[r*37 +: 37] = exact_re;
            assign product_im[r*37 +: 37] = exact_im;
        end
    endgenerate

    // Adder tree, groups of four slots
    reg [GROUPS*39-1:0] group_re_next;
    reg [GROUPS*39-1:0] group_im_next;
    always @* begin : group_sums
        integer g;
        integer k;

        group_re_next = {GROUPS*39{1'b0}};
        group_im_next = {GROUPS*39{1'b0}};
        for (g = 0; g < GROUPS; g = g + 1) begin
            for (k = 4*g; k < 4*g + 4 && k < SLOTS; k = k + 1) begin
                group_re_next[g*39 +: 39] = group_re_next[g*39 +: 39] + widen37(product_re[k*37 +: 37]);
                group_im_next[g*39 +: 39] = group_im_next[g*39 +: 39] + widen37(product_im[k*37 +: 37]);
            end
        end
    end

    reg [GROUPS*39-1:0] group_re;
    reg [GROUPS*39-1:0] group_im;

    always @(posedge stage_clk[3]) begin
        group_re <= group_re_next;
        group_im <= group_im_next;
    end

    reg [47:0] sum_re;
    reg [47:0] sum_im;

    always @* begin : total_sum
        integer g;

        sum_re = 48'd0;
        sum_im = 48'd0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            sum_re = sum_re + widen39(group_re[g*39 +: 39]);
            sum_im = sum_im + widen39(group_im[g*39 +: 39]);
        end
    end

    // Accumulator
    reg [47:0] accumulator_re;
    reg [47:0] accumulator_im;

    always @(posedge stage_clk[4]) begin
        accumulator_re <= sum_re;
        accumulator_im <= sum_im;
    end

    // Output register, loaded on every clock from the held accumulator
    always @(posedge clk) begin
        m_axis_tdata <= {round_output(accumulator_im), round_output(accumulator_re)};
    end

endmodule
