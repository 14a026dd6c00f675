// Slot sequencer: frame timing, sample contexts, table decode and every per-clock command of the
// core. A sample accepted in frame f lives in context f mod 6, so the age of each sample in flight
// follows from the frame counters alone, and each command is registered one clock ahead of the
// edge at which it acts. A table copy offered by the set store is decoded into levels and delay
// line banks, rows and access cycles, and it becomes current at the next frame boundary.
module dpd_slot_sequencer #(
    parameter SLOTS = 8
) (
    input  wire                     clk,
    input  wire                     core_rst_n,
    input  wire                     scan_en,

    input  wire                     s_axis_tvalid,
    output wire                     s_axis_tready,

    input  wire [SLOTS*15-1:0]      copy0_index,
    input  wire [SLOTS*15-1:0]      copy1_index,
    input  wire                     switch_req,
    input  wire                     switch_copy,
    input  wire                     switch_restart,
    output reg                      switch_done,
    output reg  [1:0]               copy_busy,

    output reg  [5:0]               write_context,
    output reg  [SLOTS-1:0]         write_slot,
    output reg  [SLOTS-2:0]         write_product,
    output reg  [SLOTS-2:0]         write_delay,
    output reg  [SLOTS-2:0]         delay_keep,

    output reg  [5:0]               issue_context,
    output reg  [SLOTS-1:0]         issue_a,
    output reg  [SLOTS-1:0]         issue_b,
    output reg  [SLOTS-1:0]         issue_c,

    output reg  [2:0]               bank_access,
    output reg  [2:0]               bank_bypass,
    output reg  [3*7-1:0]           bank_read_address,
    output reg  [3*7-1:0]           bank_write_address,
    output reg  [3*6-1:0]           bank_context,
    output reg  [3*SLOTS-1:0]       bank_source,
    output reg  [3*(SLOTS-1)-1:0]   bank_target,
    output reg                      prefetch_clear,

    output reg                      mac_start,
    output reg  [5:0]               mac_context,
    output reg                      mac_copy
);

    localparam LINES = SLOTS - 1;
    localparam integer LAST_SLOT = SLOTS - 1;

    // Decode entry of one slot: level, line bank, line row and access offset
    localparam FIELDS = 9;

    localparam [1:0] DECODE_IDLE  = 2'd0;
    localparam [1:0] DECODE_RUN   = 2'd1;
    localparam [1:0] DECODE_READY = 2'd2;
    localparam [1:0] DECODE_HOLD  = 2'd3;

    // Context that is a fixed number of frames older than the current frame
    function automatic [5:0] frames_back(input [5:0] ring, input integer distance);
        integer i;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                frames_back[i] = ring[(i + distance) % 6];
            end
        end
    endfunction

    // Frame position of level plus offset
    function automatic [2:0] frame_cycle(input [2:0] level, input [1:0] offset);
        reg [3:0] sum;
        begin
            sum = {1'b0, level} + {2'b00, offset};
            frame_cycle = sum >= 4'd6 ? sum[2:0] - 3'd6 : sum[2:0];
        end
    endfunction

    function automatic [SLOTS-1:0] slot_select(input [4:0] field);
        slot_select = {{SLOTS-1{1'b0}}, 1'b1} << (field - 5'd1);
    endfunction

    // Age 7L + offset of the clock before a line's request is registered, as frames and position
    function automatic [5:0] request_age(input [2:0] level, input [1:0] offset);
        reg [4:0] age;
        reg [2:0] frames;
        reg [2:0] place;
        begin
            age = {level[1:0], 3'b000} - {2'b00, level} + {3'b000, offset};
            frames = 3'd0;
            if (age >= 5'd30) begin
                frames = 3'd5;
            end else if (age >= 5'd24) begin
                frames = 3'd4;
            end else if (age >= 5'd18) begin
                frames = 3'd3;
            end else if (age >= 5'd12) begin
                frames = 3'd2;
            end else if (age >= 5'd6) begin
                frames = 3'd1;
            end
            place = age[2:0] - {frames[0], 2'b00} - {frames[1:0], 1'b0};
            request_age = {frames, place};
        end
    endfunction

    // Frame position and frame number, one-hot rings. From reset until the first sample the
    // position stays in the first cycle of a frame with s_axis_tready high, so the first accepted
    // sample starts frame 0 and a periodic source sees the same latency whenever the reset ended.
    reg [5:0] position;
    reg [5:0] frame;
    reg       waiting;
    reg       ready;

    // The registered reset gates the ready register, so no sample is taken from the first clock
    // that the core spends in reset.
    assign s_axis_tready = ready & core_rst_n;

    wire accept = s_axis_tvalid & s_axis_tready;
    wire hold = waiting & position[0] & ~accept;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            position <= 6'b100000;
            frame <= 6'b100000;
            waiting <= 1'b1;
            ready <= 1'b0;
        end else begin
            if (!hold) begin
                position <= {position[4:0], position[5]};
            end
            if (position[5]) begin
                frame <= {frame[4:0], frame[5]};
            end
            if (accept) begin
                waiting <= 1'b0;
            end
            ready <= position[5] | hold;
        end
    end

    // Sample contexts
    reg  [5:0]   context_valid;
    reg  [5:0]   context_copy;
    reg  [5:0]   context_access;
    reg  [6*6-1:0] context_history;
    reg  [6*5-1:0] context_pointer;
    reg          copy_current;
    reg  [5:0]   history_next;
    reg  [4:0]   pointer_next;
    reg  [5:0]   last_context;

    reg  [1:0]   decode_state;
    reg          decode_copy;
    reg          decode_restart;

    wire [5:0]   arriving = frame & {6{position[0]}};

    // A switch meets an arriving sample only while waiting for the first sample after reset, and
    // that sample then takes the new copy and count.
    wire         restart_now = switch_done & decode_restart;
    wire         copy_next = switch_done ? decode_copy : copy_current;
    wire [5:0]   history_now = restart_now ? 6'b111100 : history_next;

    always @(posedge clk) begin : context_update
        integer c;

        if (!core_rst_n) begin
            context_valid <= 6'd0;
            context_copy <= 6'd0;
            context_access <= 6'd0;
            context_history <= {6*6{1'b0}};
            context_pointer <= {6*5{1'b0}};
            copy_current <= 1'b0;
            history_next <= 6'd0;
            pointer_next <= 5'd0;
            last_context <= 6'd0;
        end else begin
            // The last old sample makes no further history accesses after a restart
            for (c = 0; c < 6; c = c + 1) begin
                if (arriving[c]) begin
                    context_valid[c] <= accept;
                    context_copy[c] <= copy_next;
                    context_access[c] <= ~history_now[5];
                    context_history[c*6 +: 6] <= history_now;
                    context_pointer[c*5 +: 5] <= pointer_next;
                end else if (restart_now && last_context[c]) begin
                    context_access[c] <= 1'b0;
                end
            end

            if (accept) begin
                last_context <= arriving;
                pointer_next <= pointer_next + 5'd1;
            end

            if (accept && history_now != 6'd31) begin
                history_next <= history_now + 6'd1;
            end else if (restart_now) begin
                history_next <= 6'b111100;
            end

            // Table switch, in the last clock of a frame or while waiting for the first sample
            if (switch_done) begin
                copy_current <= decode_copy;
            end
        end
    end

    // The sample being accepted is seen with the values it is about to take, and as valid
    reg [5:0]     effective_copy;
    reg [5:0]     effective_access;
    reg [6*6-1:0] effective_history;

    always @* begin : effective_values
        integer c;

        effective_copy = (context_copy & ~arriving) | (arriving & {6{copy_next}});
        effective_access = (context_valid & context_access & ~arriving) | (arriving & {6{~history_now[5]}});
        for (c = 0; c < 6; c = c + 1) begin
            effective_history[c*6 +: 6] = arriving[c] ? history_now : context_history[c*6 +: 6];
        end
    end

    // Decode tables of both copies
    wire [LINES*FIELDS-1:0] decode0;
    wire [LINES*FIELDS-1:0] decode1;
    reg  [FIELDS-1:0]       decode_entry;
    reg  [3:0]              decode_slot;

    genvar r;
    generate
        for (r = 1; r < SLOTS; r = r + 1) begin : decode_table
            wire gated0;
            wire gated1;
            reg [FIELDS-1:0] entry0;
            reg [FIELDS-1:0] entry1;
            wire writing = decode_state == DECODE_RUN && decode_slot == r;

            dpd_clock_gate u_gate0 (
                .clk         (clk),
                .enable      (~core_rst_n | (writing & ~decode_copy)),
                .scan_en     (scan_en),
                .gated_clk   (gated0)
            );

            dpd_clock_gate u_gate1 (
                .clk         (clk),
                .enable      (~core_rst_n | (writing & decode_copy)),
                .scan_en     (scan_en),
                .gated_clk   (gated1)
            );

            always @(posedge gated0) begin
                entry0 <= core_rst_n ? decode_entry : {FIELDS{1'b0}};
            end

            always @(posedge gated1) begin
                entry1 <= core_rst_n ? decode_entry : {FIELDS{1'b0}};
            end

            assign decode0[(r-1)*FIELDS +: FIELDS] = entry0;
            assign decode1[(r-1)*FIELDS +: FIELDS] = entry1;
        end
    endgenerate

    // Decode of one slot per clock
    reg  [2:0]   product_count;
    reg  [1:0]   line_bank;
    reg  [1:0]   line_row;
    reg  [17:0]  bank_usage;
    reg  [4:0]   decode_f1;
    reg  [4:0]   decode_f3;
    reg  [2:0]   source_level;
    reg  [2:0]   entry_level;
    reg  [1:0]   entry_offset;
    reg  [5:0]   entry_cycle;
    reg  [5:0]   usage_row;
    reg  [17:0]  usage_taken;
    reg  [5:0]   candidate;
    reg          entry_product;
    reg          entry_delay;

    always @* begin : slot_decode
        integer e;
        integer s;

        decode_f1 = 5'd0;
        decode_f3 = 5'd0;
        for (s = 1; s < SLOTS; s = s + 1) begin
            if (decode_slot == s[3:0]) begin
                decode_f1 = decode_copy ? copy1_index[s*15+10 +: 5] : copy0_index[s*15+10 +: 5];
                decode_f3 = decode_copy ? copy1_index[s*15 +: 5] : copy0_index[s*15 +: 5];
            end
        end

        entry_product = decode_f3 != 5'd0;
        entry_delay = !entry_product && decode_f1 != 5'd0;

        source_level = 3'd0;
        for (s = 1; s < SLOTS; s = s + 1) begin
            if (decode_f1 == s[4:0] + 5'd1) begin
                source_level = decode_copy ? decode1[(s-1)*FIELDS +: 3] : decode0[(s-1)*FIELDS +: 3];
            end
        end

        if (entry_product) begin
            entry_level = product_count + 3'd1;
        end else if (entry_delay) begin
            entry_level = source_level;
        end else begin
            entry_level = 3'd0;
        end

        // First free frame cycle of the line's bank within four clocks of the level time
        usage_row = line_bank == 2'd2 ? bank_usage[17:12]
                  : line_bank == 2'd1 ? bank_usage[11:6]
                  : bank_usage[5:0];
        entry_offset = 2'd0;
        entry_cycle = 6'd0;
        for (e = 3; e >= 0; e = e - 1) begin
            candidate = 6'd1 << frame_cycle(entry_level, e[1:0]);
            if ((usage_row & candidate) == 6'd0) begin
                entry_offset = e[1:0];
                entry_cycle = candidate;
            end
        end

        // Bank cycle taken by this line. A part-select at a variable offset on the left-hand side
        // came out of Yosys as a part-select at a negative offset, which Verilator misreads in the
        // netlist, so each bank gets a fixed field instead.
        usage_taken = {entry_cycle & {6{line_bank == 2'd2}},
                       entry_cycle & {6{line_bank == 2'd1}},
                       entry_cycle & {6{line_bank == 2'd0}}};

        if (entry_delay) begin
            decode_entry = {entry_offset, line_row, line_bank, entry_level};
        end else begin
            decode_entry = {6'd0, entry_level};
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            decode_state <= DECODE_IDLE;
            decode_copy <= 1'b0;
            decode_restart <= 1'b0;
            decode_slot <= 4'd0;
            product_count <= 3'd0;
            line_bank <= 2'd0;
            line_row <= 2'd0;
            bank_usage <= 18'd0;
            switch_done <= 1'b0;
        end else begin
            case (decode_state)
                DECODE_IDLE: begin
                    if (switch_req) begin
                        decode_state <= DECODE_RUN;
                        decode_copy <= switch_copy;
                        decode_restart <= switch_restart;
                        decode_slot <= 4'd1;
                        product_count <= 3'd0;
                        line_bank <= 2'd0;
                        line_row <= 2'd0;
                        bank_usage <= 18'd0;
                    end
                end
                DECODE_RUN: begin
                    if (entry_product) begin
                        product_count <= product_count + 3'd1;
                    end
                    if (entry_delay) begin
                        bank_usage <= bank_usage | usage_taken;
                        if (line_bank == 2'd2) begin
                            line_bank <= 2'd0;
                            line_row <= line_row + 2'd1;
                        end else begin
                            line_bank <= line_bank + 2'd1;
                        end
                    end
                    decode_slot <= decode_slot + 4'd1;
                    if (decode_slot == LAST_SLOT[3:0]) begin
                        decode_state <= DECODE_READY;
                    end
                end
                DECODE_READY: begin
                    if (position[4] || hold) begin
                        switch_done <= 1'b1;
                        decode_state <= DECODE_HOLD;
                    end
                end
                default: begin
                    switch_done <= 1'b0;
                    if (!switch_req) begin
                        decode_state <= DECODE_IDLE;
                    end
                end
            endcase
        end
    end

    // Copies in use
    wire [5:0] finished = (frames_back(frame, 5) & {6{position[5]}}) | arriving;
    wire [5:0] in_flight = context_valid & ~finished;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            copy_busy <= 2'b01;
        end else begin
            copy_busy[0] <= !copy_next || (in_flight & ~context_copy) != 6'd0;
            copy_busy[1] <= copy_next || (in_flight & context_copy) != 6'd0;
        end
    end

    // Level time: bases of level L of the sample at age 7L load at the next edge
    reg  [5:0]       level_context;
    reg  [2:0]       level_time;
    reg              level_copy;
    reg              level_valid;
    reg  [5:0]       level_history;
    reg  [SLOTS-1:0] level_load;
    reg  [SLOTS-2:0] level_product;
    reg  [SLOTS-2:0] level_delay;
    reg  [SLOTS-2:0] level_keep;
    reg  [14:0]      level_fields;
    reg  [2:0]       level_entry;

    always @* begin : level_commands
        integer c;
        integer s;

        level_context = (frame & {6{position[0]}})
                      | (frames_back(frame, 1) & {6{position[1]}})
                      | (frames_back(frame, 2) & {6{position[2]}})
                      | (frames_back(frame, 3) & {6{position[3]}})
                      | (frames_back(frame, 4) & {6{position[4]}});
        level_time = {position[4], position[2] | position[3], position[1] | position[3]};
        level_copy = |(level_context & effective_copy);
        level_valid = position[0] | |(level_context & context_valid);
        level_history = 6'd0;
        for (c = 0; c < 6; c = c + 1) begin
            level_history = level_history | ({6{level_context[c]}} & effective_history[c*6 +: 6]);
        end

        level_load[0] = position[0];
        for (s = 1; s < SLOTS; s = s + 1) begin
            level_fields = level_copy ? copy1_index[s*15 +: 15] : copy0_index[s*15 +: 15];
            level_entry = level_copy ? decode1[(s-1)*FIELDS +: 3] : decode0[(s-1)*FIELDS +: 3];
            level_load[s] = level_valid && !position[5] && level_entry == level_time;
            level_product[s-1] = level_fields[4:0] != 5'd0;
            level_delay[s-1] = level_fields[4:0] == 5'd0 && level_fields[14:10] != 5'd0;
            level_keep[s-1] = !level_history[5] && {1'b0, level_fields[9:5]} <= level_history;
        end
    end

    always @(posedge clk) begin
        write_context <= level_context;
        write_slot <= level_load;
        write_product <= level_product;
        write_delay <= level_delay;
        delay_keep <= level_keep;
    end

    // Product phase q of the sample at age 7q - 6 issues at the next edge
    reg  [5:0]       phase_context;
    reg  [2:0]       phase;
    reg              phase_copy;
    reg  [SLOTS-1:0] phase_a;
    reg  [SLOTS-1:0] phase_b;
    reg  [SLOTS-1:0] phase_c;
    reg  [14:0]      phase_fields;
    reg  [2:0]       phase_entry;

    always @* begin : phase_commands
        integer s;

        phase_context = (frame & {6{position[1]}})
                      | (frames_back(frame, 1) & {6{position[2]}})
                      | (frames_back(frame, 2) & {6{position[3]}})
                      | (frames_back(frame, 3) & {6{position[4]}});
        phase = {position[4], position[2] | position[3], position[1] | position[3]};
        phase_copy = |(phase_context & context_copy);
        phase_a = {SLOTS{1'b0}};
        phase_b = {SLOTS{1'b0}};
        phase_c = {SLOTS{1'b0}};
        for (s = 1; s < SLOTS; s = s + 1) begin
            phase_fields = phase_copy ? copy1_index[s*15 +: 15] : copy0_index[s*15 +: 15];
            phase_entry = phase_copy ? decode1[(s-1)*FIELDS +: 3] : decode0[(s-1)*FIELDS +: 3];
            if (phase_fields[4:0] != 5'd0 && phase_entry == phase) begin
                phase_a = phase_a | slot_select(phase_fields[14:10]);
                phase_b = phase_b | slot_select(phase_fields[9:5]);
                phase_c = phase_c | slot_select(phase_fields[4:0]);
            end
        end
    end

    always @(posedge clk) begin
        issue_context <= phase_context;
        issue_a <= phase_a;
        issue_b <= phase_b;
        issue_c <= phase_c;
    end

    // Line requests, first stage: which line of each bank is due, for which sample. Only samples
    // that access the history may take part, because around a change of index fields the new
    // table's lines can fall on the same bank cycle as an old sample's line.
    reg  [3*(SLOTS-1)-1:0] due_target;
    reg  [3*6-1:0]         due_context;
    reg  [2:0]             due_copy;
    reg  [3*(SLOTS-1)-1:0] due_target_next;
    reg  [3*6-1:0]         due_context_next;
    reg  [2:0]             due_copy_next;
    reg  [4:0]             due_entry;
    reg  [1:0]             due_offset;
    reg                    due_delay;
    reg  [5:0]             due_age;
    reg  [5:0]             due_line_context;
    reg                    due_hit;

    always @* begin : due_requests
        integer k;
        integer s;
        integer x;

        due_target_next = {3*(SLOTS-1){1'b0}};
        due_context_next = {3*6{1'b0}};
        due_copy_next = 3'd0;
        for (x = 0; x < 2; x = x + 1) begin
            for (s = 1; s < SLOTS; s = s + 1) begin
                due_delay = x[0] ? copy1_index[s*15 +: 5] == 5'd0 && copy1_index[s*15+10 +: 5] != 5'd0
                                  : copy0_index[s*15 +: 5] == 5'd0 && copy0_index[s*15+10 +: 5] != 5'd0;
                due_entry = x[0] ? decode1[(s-1)*FIELDS +: 5] : decode0[(s-1)*FIELDS +: 5];
                due_offset = x[0] ? decode1[(s-1)*FIELDS+7 +: 2] : decode0[(s-1)*FIELDS+7 +: 2];
                due_age = request_age(due_entry[2:0], due_offset);
                due_line_context = 6'd0;
                for (k = 0; k < 6; k = k + 1) begin
                    if (due_age[5:3] == k[2:0]) begin
                        due_line_context = frames_back(frame, k);
                    end
                end
                due_hit = due_delay
                       && position[due_age[2:0]]
                       && (due_line_context & effective_access & (x[0] ? effective_copy : ~effective_copy)) != 6'd0;
                for (k = 0; k < 3; k = k + 1) begin
                    if (due_hit && due_entry[4:3] == k[1:0]) begin
                        due_target_next[k*(SLOTS-1) + s - 1] = 1'b1;
                        due_context_next[k*6 +: 6] = due_context_next[k*6 +: 6] | due_line_context;
                        due_copy_next[k] = due_copy_next[k] | x[0];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        due_target <= due_target_next;
        due_context <= due_context_next;
        due_copy <= due_copy_next;
    end

    // Line requests, second stage: bank commands for the edge after next
    reg  [2:0]             request_access;
    reg  [2:0]             request_bypass;
    reg  [3*7-1:0]         request_read_address;
    reg  [3*7-1:0]         request_write_address;
    reg  [3*SLOTS-1:0]     request_source;
    reg  [4:0]             request_f1;
    reg  [4:0]             request_delay;
    reg  [1:0]             request_row;
    reg  [4:0]             request_pointer;
    reg  [9:0]             request_fields;
    reg  [1:0]             request_entry;

    always @* begin : bank_requests
        integer c;
        integer k;
        integer s;

        for (k = 0; k < 3; k = k + 1) begin
            request_f1 = 5'd0;
            request_delay = 5'd0;
            request_row = 2'd0;
            for (s = 1; s < SLOTS; s = s + 1) begin
                request_fields = due_copy[k] ? copy1_index[s*15+5 +: 10] : copy0_index[s*15+5 +: 10];
                request_entry = due_copy[k] ? decode1[(s-1)*FIELDS+5 +: 2] : decode0[(s-1)*FIELDS+5 +: 2];
                if (due_target[k*(SLOTS-1) + s - 1]) begin
                    request_f1 = request_f1 | request_fields[9:5];
                    request_delay = request_delay | request_fields[4:0];
                    request_row = request_row | request_entry;
                end
            end
            request_pointer = 5'd0;
            for (c = 0; c < 6; c = c + 1) begin
                request_pointer = request_pointer | ({5{due_context[k*6+c]}} & context_pointer[c*5 +: 5]);
            end
            request_access[k] = (due_context[k*6 +: 6] & context_valid & context_access) != 6'd0
                             && due_target[k*(SLOTS-1) +: SLOTS-1] != {SLOTS-1{1'b0}};
            request_bypass[k] = request_delay == 5'd1;
            request_read_address[k*7 +: 7] = {request_row, request_pointer + 5'd1 - request_delay};
            request_write_address[k*7 +: 7] = {request_row, request_pointer};
            request_source[k*SLOTS +: SLOTS] = slot_select(request_f1);
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            bank_access <= 3'd0;
        end else begin
            bank_access <= request_access;
        end
    end

    always @(posedge clk) begin
        bank_bypass <= request_bypass;
        bank_read_address <= request_read_address;
        bank_write_address <= request_write_address;
        bank_context <= due_context;
        bank_source <= request_source;
        bank_target <= due_target;
    end

    // Coefficient MAC start for the sample at age 30
    wire [5:0] mac_context_next = frames_back(frame, 5) & {6{position[0]}};

    always @(posedge clk) begin
        if (!core_rst_n) begin
            mac_start <= 1'b0;
        end else begin
            mac_start <= (mac_context_next & context_valid) != 6'd0;
        end
    end

    always @(posedge clk) begin
        mac_context <= mac_context_next;
        mac_copy <= (mac_context_next & context_copy) != 6'd0;
    end

    // Prefetch clear when the first sample after a restart reaches age 24, after the last old
    // sample has taken its final delay value and before the first new access
    wire [5:0] clear_context = frames_back(frame, 3) & {6{position[5]}};
    reg  [5:0] clear_history;

    always @* begin : clear_lookup
        integer c;

        clear_history = 6'd0;
        for (c = 0; c < 6; c = c + 1) begin
            clear_history = clear_history | ({6{clear_context[c]}} & context_history[c*6 +: 6]);
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            prefetch_clear <= 1'b0;
        end else begin
            prefetch_clear <= (clear_context & context_valid) != 6'd0 && clear_history == 6'b111100;
        end
    end

endmodule
