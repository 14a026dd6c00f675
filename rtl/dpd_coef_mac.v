// Coefficient multiply-accumulate with output rounding. At cycle 31 after acceptance a sample's
// bases and its table copy's coefficients are loaded into a staging register, and LANES = SLOTS/4
// lanes, rounded up, then take LANES slots a cycle from it for four cycles, at every SLOTS; slots
// beyond SLOTS hold zero. Each complex multiply is split like those of the product unit: the first
// stage forms the products with the nine-bit halves of the coefficient, the second adds them
// exactly, and the third adds all lanes into one exact accumulator. The rounded result leaves the
// output register at cycle 38.
module dpd_coef_mac #(
    parameter SLOTS = 8
) (
    input  wire                     clk,
    input  wire                     core_rst_n,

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

    // Four steps of LANES slots each cover every slot within four of the six cycles of a frame.
    localparam STEPS = 4;
    localparam LANES = (SLOTS + STEPS - 1) / STEPS;
    localparam STAGED = LANES * STEPS;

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

    // Step flags, one bit per pipeline stage
    reg [STEPS-1:0] operand_step;
    reg             partial_valid;
    reg             partial_first;
    reg             partial_last;
    reg             product_valid;
    reg             product_first;
    reg             product_last;
    reg             sum_done;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            operand_step <= {STEPS{1'b0}};
            partial_valid <= 1'b0;
            partial_first <= 1'b0;
            partial_last <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            sum_done <= 1'b0;
            m_axis_tvalid <= 1'b0;
        end else begin
            operand_step <= {operand_step[STEPS-2:0], start};
            partial_valid <= |operand_step;
            partial_first <= operand_step[0];
            partial_last <= operand_step[STEPS-1];
            product_valid <= partial_valid;
            product_first <= partial_first;
            product_last <= partial_last;
            sum_done <= product_valid & product_last;
            m_axis_tvalid <= sum_done;
        end
    end

    // A start comes once per frame, so a sample's steps are done before the next one loads.
    always @(posedge clk) begin
        if (core_rst_n && start) begin
            assert (operand_step[STEPS-2:0] == {(STEPS-1){1'b0}});
        end
    end

    // Bases of the sample's context, with the coefficients of its copy beside each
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

    // Staging register, shifted down by LANES slots a step
    reg [STAGED*72-1:0] staging;
    reg [STAGED*72-1:0] staging_next;

    always @* begin : staging_select
        integer r;

        if (start) begin
            staging_next = {STAGED*72{1'b0}};
            for (r = 0; r < SLOTS; r = r + 1) begin
                staging_next[r*72 +: 72] = {coef_im[r*18 +: 18], coef_re[r*18 +: 18], context_basis[r*36 +: 36]};
            end
        end else begin
            staging_next = {{LANES*72{1'b0}}, staging[STAGED*72-1:LANES*72]};
        end
    end

    always @(posedge clk) begin
        staging <= staging_next;
    end

    // Lanes
    wire [37*LANES-1:0] lane_product_re;
    wire [37*LANES-1:0] lane_product_im;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            wire [71:0] operand = staging[l*72 +: 72];

            wire signed [17:0] basis_re = operand[17:0];
            wire signed [17:0] basis_im = operand[35:18];
            wire signed [8:0]  coef_re_upper = operand[53:45];
            wire signed [9:0]  coef_re_lower = {1'b0, operand[44:36]};
            wire signed [8:0]  coef_im_upper = operand[71:63];
            wire signed [9:0]  coef_im_lower = {1'b0, operand[62:54]};

            // Products with the halves of the coefficient
            reg signed [26:0] partial_rr_upper;
            reg signed [26:0] partial_ii_upper;
            reg signed [26:0] partial_ri_upper;
            reg signed [26:0] partial_ir_upper;
            reg signed [26:0] partial_rr_lower;
            reg signed [26:0] partial_ii_lower;
            reg signed [26:0] partial_ri_lower;
            reg signed [26:0] partial_ir_lower;

            always @(posedge clk) begin
                partial_rr_upper <= basis_re * coef_re_upper;
                partial_ii_upper <= basis_im * coef_im_upper;
                partial_ri_upper <= basis_re * coef_im_upper;
                partial_ir_upper <= basis_im * coef_re_upper;
                partial_rr_lower <= basis_re * coef_re_lower;
                partial_ii_lower <= basis_im * coef_im_lower;
                partial_ri_lower <= basis_re * coef_im_lower;
                partial_ir_lower <= basis_im * coef_re_lower;
            end

            // Exact products, re = br*cr - bi*ci, im = br*ci + bi*cr
            reg [36:0] product_re;
            reg [36:0] product_im;

            always @(posedge clk) begin
                product_re <= combine_difference(partial_rr_upper, partial_ii_upper, partial_rr_lower, partial_ii_lower);
                product_im <= combine_sum(partial_ri_upper, partial_ir_upper, partial_ri_lower, partial_ir_lower);
            end

            assign lane_product_re[l*37 +: 37] = product_re;
            assign lane_product_im[l*37 +: 37] = product_im;
        end
    endgenerate

    // Accumulator, exact over all slots
    reg [47:0] accumulator_re;
    reg [47:0] accumulator_im;

    wire [47:0] base_re = product_first ? 48'd0 : accumulator_re;
    wire [47:0] base_im = product_first ? 48'd0 : accumulator_im;

    reg [47:0] accumulator_re_next;
    reg [47:0] accumulator_im_next;

    always @* begin : lane_sum
        integer n;

        accumulator_re_next = base_re;
        accumulator_im_next = base_im;
        for (n = 0; n < LANES; n = n + 1) begin
            accumulator_re_next = accumulator_re_next + widen37(lane_product_re[n*37 +: 37]);
            accumulator_im_next = accumulator_im_next + widen37(lane_product_im[n*37 +: 37]);
        end
    end

    always @(posedge clk) begin
        accumulator_re <= accumulator_re_next;
        accumulator_im <= accumulator_im_next;
    end

    // Output register
    always @(posedge clk) begin
        if (sum_done) begin
            m_axis_tdata <= {round_output(accumulator_im), round_output(accumulator_re)};
        end
    end

endmodule
