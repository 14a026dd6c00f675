// Coefficient set store: two single-port banks, one active and one idle, and the two table copies
// that the core reads. Software reaches the idle bank over toggle handshakes from the AXI side, and
// a word write reads its row, merges the word and writes the row back. An activation loads a set
// from the incoming bank into the spare copy, checks it, offers it to the sequencer and changes the
// bank roles when the sequencer takes it.
module dpd_set_store #(
    parameter SLOTS = 8
) (
    input  wire                  clk,
    input  wire                  core_rst_n,
    input  wire                  scan_en,

    input  wire                  axi_in_reset,
    input  wire                  store_request,
    input  wire                  store_write,
    input  wire [8:0]            store_address,
    input  wire [31:0]           store_write_data,
    input  wire [3:0]            store_strobe,
    output reg                   store_acknowledge,
    output reg  [31:0]           store_read_data,
    output wire                  store_busy,
    input  wire                  activate_request,
    input  wire [3:0]            activate_set,
    input  wire                  activate_swap,
    output reg                   activate_acknowledge,
    output reg                   activate_refused,
    output reg                   active_bank,
    output reg  [3:0]            active_set,
    output reg                   core_reset_flag,
    input  wire                  core_reset_clear,

    output wire [SLOTS*18-1:0]   copy0_coef_re,
    output wire [SLOTS*18-1:0]   copy0_coef_im,
    output wire [SLOTS*15-1:0]   copy0_index,
    output wire [SLOTS*18-1:0]   copy1_coef_re,
    output wire [SLOTS*18-1:0]   copy1_coef_im,
    output wire [SLOTS*15-1:0]   copy1_index,
    output reg                   switch_req,
    output wire                  switch_copy,
    output reg                   switch_restart,
    input  wire                  switch_done,
    input  wire [1:0]            copy_busy
);

    localparam ROWS = SLOTS / 2;
    localparam [2:0] LAST_ROW = ROWS[2:0] - 3'd1;
    localparam DELAY_LIMIT_REACHABLE = (SLOTS - 1) > 12;

    localparam [2:0] ACT_IDLE = 3'd0;
    localparam [2:0] ACT_WAIT = 3'd1;
    localparam [2:0] ACT_LOAD = 3'd2;
    localparam [2:0] ACT_DRAIN = 3'd3;
    localparam [2:0] ACT_DECIDE = 3'd4;
    localparam [2:0] ACT_OFFER = 3'd5;

    reg [2:0]   act_state;
    reg         act_owned;
    reg [3:0]   act_set;
    reg         act_swap;
    reg         act_bank;
    reg [2:0]   issue_row;
    reg         current_copy;

    reg         access_stage1;
    reg         access_stage2;
    reg         write_stage;
    reg         access_write;
    reg         access_bank;
    reg [1:0]   access_word;

    reg         load_issue_valid;
    reg [2:0]   load_issue_row;
    reg         load_read_valid;
    reg [2:0]   load_read_row;
    reg         load_row_valid;
    reg [2:0]   load_row_index;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [127:0] load_row;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [3:0]   product_count;
    reg         entry_illegal;

    reg [1:0]   ram_enable;
    reg [1:0]   ram_write;
    reg [7:0]   ram_address [0:1];
    reg [127:0] ram_write_data;
    wire [127:0] ram_read_data [0:1];

    // Core reset flag for the AXI side
    always @(posedge clk) begin
        if (!core_rst_n) begin
            core_reset_flag <= 1'b1;
        end else if (core_reset_clear) begin
            core_reset_flag <= 1'b0;
        end
    end

    // Requests seen while the flag is up were sent before the AXI side learnt of the reset, so
    // they are dropped and answered there with SLVERR.
    wire core_hold = !core_rst_n || core_reset_flag;
    wire link_hold = core_hold || axi_in_reset;

    wire idle_bank = ~active_bank;
    wire spare_copy = ~current_copy;
    assign switch_copy = spare_copy;

    // Request decode
    wire access_pending = store_request != store_acknowledge;
    wire activate_pending = activate_request != activate_acknowledge;
    wire access_busy = access_stage1 || access_stage2 || write_stage;
    wire act_start = act_state == ACT_IDLE && activate_pending && !link_hold && !access_busy;
    wire bank_taken = (act_state != ACT_IDLE && act_swap) || (act_start && activate_swap);
    wire access_start = access_pending && !access_busy && !link_hold && !bank_taken;
    wire merge = access_stage2 && access_write;
    wire load_issue = act_state == ACT_LOAD;

    // The AXI side holds its READY outputs low after its own reset until this is low.
    assign store_busy = act_state != ACT_IDLE || access_busy;

    // Access handshake
    always @(posedge clk) begin
        if (link_hold) begin
            store_acknowledge <= store_request;
        end else if ((access_stage2 && !access_write) || write_stage) begin
            store_acknowledge <= store_request;
        end
    end

    // Access pipeline
    always @(posedge clk) begin
        if (!core_rst_n) begin
            access_stage1 <= 1'b0;
            access_stage2 <= 1'b0;
            write_stage <= 1'b0;
        end else begin
            access_stage1 <= access_start;
            access_stage2 <= access_stage1;
            write_stage <= merge;
        end
    end

    always @(posedge clk) begin
        if (access_start) begin
            access_write <= store_write;
            access_bank <= idle_bank;
            access_word <= store_address[1:0];
        end
    end

    always @(posedge clk) begin
        if (access_stage2) begin
            store_read_data <= ram_read_data[access_bank][access_word*32 +: 32];
        end
    end

    // Row merge
    wire [127:0] access_row = ram_read_data[access_bank];

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : merge_lanes
            localparam integer WORD = lane / 4;
            localparam integer BYTE = lane % 4;

            wire replace = access_word == WORD[1:0] && store_strobe[BYTE];

            always @(posedge clk) begin
                if (merge) begin
                    ram_write_data[8*lane +: 8] <= replace ? store_write_data[8*BYTE +: 8] : access_row[8*lane +: 8];
                end
            end
        end
    endgenerate

    // Bank inputs
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            wire load_uses_bank = load_issue && act_bank == bank;
            wire access_uses_bank = access_start && idle_bank == bank;
            wire merge_uses_bank = merge && access_bank == bank;

            always @(posedge clk) begin
                if (!core_rst_n) begin
                    ram_enable[bank] <= 1'b0;
                end else begin
                    ram_enable[bank] <= load_uses_bank || access_uses_bank || merge_uses_bank;
                end
            end

            // The row write keeps the address of its own read.
            always @(posedge clk) begin
                if (load_uses_bank) begin
                    ram_write[bank] <= 1'b0;
                    ram_address[bank] <= {1'b0, act_set, issue_row};
                end else if (access_uses_bank) begin
                    ram_write[bank] <= 1'b0;
                    ram_address[bank] <= {1'b0, store_address[8:2]};
                end else if (merge_uses_bank) begin
                    ram_write[bank] <= 1'b1;
                end
            end

            dpd_set_ram u_ram (
                .clk        (clk),
                .scan_en    (scan_en),
                .enable     (ram_enable[bank]),
                .write      (ram_write[bank]),
                .address    (ram_address[bank]),
                .write_data (ram_write_data),
                .read_data  (ram_read_data[bank])
            );
        end
    endgenerate

    // Activation sequence
    wire set_legal;
    wire index_changed = copy0_index != copy1_index;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            act_state <= ACT_IDLE;
            issue_row <= 3'd0;
            switch_req <= 1'b0;
            switch_restart <= 1'b0;
            current_copy <= 1'b0;
            active_bank <= 1'b0;
            active_set <= 4'd0;
        end else begin
            case (act_state)
                ACT_IDLE: begin
                    if (act_start) begin
                        act_state <= ACT_WAIT;
                    end
                end
                ACT_WAIT: begin
                    if (!copy_busy[spare_copy]) begin
                        act_state <= ACT_LOAD;
                        issue_row <= 3'd0;
                    end
                end
                ACT_LOAD: begin
                    issue_row <= issue_row + 3'd1;
                    if (issue_row == LAST_ROW) begin
                        act_state <= ACT_DRAIN;
                    end
                end
                ACT_DRAIN: begin
                    if (load_row_valid && load_row_index == LAST_ROW) begin
                        act_state <= ACT_DECIDE;
                    end
                end
                ACT_DECIDE: begin
                    if (set_legal) begin
                        act_state <= ACT_OFFER;
                        switch_req <= 1'b1;
                        switch_restart <= index_changed;
                    end else begin
                        act_state <= ACT_IDLE;
                    end
                end
                ACT_OFFER: begin
                    if (switch_done) begin
                        act_state <= ACT_IDLE;
                        switch_req <= 1'b0;
                        current_copy <= spare_copy;
                        active_set <= act_set;
                        if (act_swap) begin
                            active_bank <= ~active_bank;
                        end
                    end
                end
                default: begin
                    act_state <= ACT_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (act_start) begin
            act_set <= activate_set;
            act_swap <= activate_swap;
            act_bank <= activate_swap ? idle_bank : active_bank;
        end
    end

    wire act_refuse = act_state == ACT_DECIDE && !set_legal;
    wire act_accept = act_state == ACT_OFFER && switch_done;

    // An activation that an AXI reset cut still completes, but answers no request and reports no
    // refusal, as if it had ended before the reset.
    always @(posedge clk) begin
        if (!core_rst_n || axi_in_reset) begin
            act_owned <= 1'b0;
        end else if (act_start) begin
            act_owned <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (link_hold) begin
            activate_acknowledge <= activate_request;
        end else if ((act_refuse || act_accept) && act_owned) begin
            activate_acknowledge <= activate_request;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n || axi_in_reset) begin
            activate_refused <= 1'b0;
        end else if (act_refuse && act_owned) begin
            activate_refused <= 1'b1;
        end else if (act_accept) begin
            activate_refused <= 1'b0;
        end
    end

    // Loader pipeline
    always @(posedge clk) begin
        if (!core_rst_n) begin
            load_issue_valid <= 1'b0;
            load_read_valid <= 1'b0;
            load_row_valid <= 1'b0;
        end else begin
            load_issue_valid <= load_issue;
            load_read_valid <= load_issue_valid;
            load_row_valid <= load_read_valid;
        end
    end

    always @(posedge clk) begin
        load_issue_row <= issue_row;
        load_read_row <= load_issue_row;
        if (load_read_valid) begin
            load_row_index <= load_read_row;
            load_row <= ram_read_data[act_bank];
        end
    end

    // Set checker
    wire [1:0] entry_product;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] entry_delay;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0] entry_bad;

    genvar entry;
    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : checks
            wire [4:0] number = {load_row_index, 1'b0} + entry + 1;
            wire [4:0] f1 = load_row[64*entry + 18 +: 5];
            wire [4:0] f2 = load_row[64*entry + 23 +: 5];
            wire [4:0] f3 = load_row[64*entry + 50 +: 5];
            wire f1_valid = f1 != 5'd0 && f1 < number;
            wire f2_valid = f2 != 5'd0 && f2 < number;
            wire f3_valid = f3 != 5'd0 && f3 < number;
            wire is_input = number == 5'd1;
            wire is_unused = f1 == 5'd0 && f2 == 5'd0 && f3 == 5'd0;
            wire is_delay = f3 == 5'd0 && f1_valid && f2 != 5'd0;
            wire is_product = f1_valid && f2_valid && f3_valid;

            assign entry_product[entry] = !is_input && is_product;
            assign entry_delay[entry] = !is_input && is_delay;
            assign entry_bad[entry] = !is_input && !is_unused && !is_delay && !is_product;
        end
    endgenerate

    always @(posedge clk) begin
        if (act_start) begin
            product_count <= 4'd0;
            entry_illegal <= 1'b0;
        end else if (load_row_valid) begin
            product_count <= product_count + {3'd0, entry_product[0]} + {3'd0, entry_product[1]};
            entry_illegal <= entry_illegal || entry_bad != 2'b00;
        end
    end

    generate
        if (DELAY_LIMIT_REACHABLE) begin : delay_limit
            reg [3:0] delay_count;

            always @(posedge clk) begin
                if (act_start) begin
                    delay_count <= 4'd0;
                end else if (load_row_valid) begin
                    delay_count <= delay_count + {3'd0, entry_delay[0]} + {3'd0, entry_delay[1]};
                end
            end

            assign set_legal = !entry_illegal && product_count <= 4'd4 && delay_count <= 4'd12;
        end else begin : no_delay_limit
            assign set_legal = !entry_illegal && product_count <= 4'd4;
        end
    endgenerate

    // Table copies
    wire [2*SLOTS*18-1:0] coef_re_all;
    wire [2*SLOTS*18-1:0] coef_im_all;
    wire [2*SLOTS*15-1:0] index_all;

    genvar copy;
    genvar row;
    genvar half;
    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : copies
            for (row = 0; row < ROWS; row = row + 1) begin : rows
                wire row_clock;

                dpd_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (!core_rst_n || (load_row_valid && load_row_index == row && spare_copy == copy)),
                    .scan_en   (scan_en),
                    .gated_clk (row_clock)
                );

                for (half = 0; half < 2; half = half + 1) begin : entries
                    localparam SLOT = 2 * row + half;
                    localparam BASE = 64 * half;

                    reg [17:0] coef_re;
                    reg [17:0] coef_im;

                    always @(posedge row_clock) begin
                        if (!core_rst_n) begin
                            coef_re <= 18'd0;
                            coef_im <= 18'd0;
                        end else begin
                            coef_re <= load_row[BASE +: 18];
                            coef_im <= load_row[BASE + 32 +: 18];
                        end
                    end

                    assign coef_re_all[(copy*SLOTS + SLOT)*18 +: 18] = coef_re;
                    assign coef_im_all[(copy*SLOTS + SLOT)*18 +: 18] = coef_im;

                    // Entry 1 is the input sample and has no index fields.
                    if (SLOT == 0) begin : input_slot
                        assign index_all[(copy*SLOTS + SLOT)*15 +: 15] = 15'd0;
                    end else begin : indexed_slot
                        reg [14:0] index;

                        always @(posedge row_clock) begin
                            if (!core_rst_n) begin
                                index <= 15'd0;
                            end else begin
                                index <= {load_row[BASE + 18 +: 5], load_row[BASE + 23 +: 5], load_row[BASE + 50 +: 5]};
                            end
                        end

                        assign index_all[(copy*SLOTS + SLOT)*15 +: 15] = index;
                    end
                end
            end
        end
    endgenerate

    assign copy0_coef_re = coef_re_all[0 +: SLOTS*18];
    assign copy0_coef_im = coef_im_all[0 +: SLOTS*18];
    assign copy0_index = index_all[0 +: SLOTS*15];
    assign copy1_coef_re = coef_re_all[SLOTS*18 +: SLOTS*18];
    assign copy1_coef_im = coef_im_all[SLOTS*18 +: SLOTS*18];
    assign copy1_index = index_all[SLOTS*15 +: SLOTS*15];

endmodule
