// Four-state run of the RTL: no control output may be x or z once the resets have acted.
`timescale 1ps / 1ps

module four_state_tb;

    localparam HALF_PERIOD = 452;
    localparam RESET_CYCLES = 16;
    localparam CHECK_FROM_EDGE = 6;
    localparam AXI_TIMEOUT = 400;
    localparam WATCHDOG_CYCLES = 20000;
    localparam CONTROLS = 12;

    reg clk = 1'b0;
    reg aclk = 1'b0;
    reg rst_n = 1'b0;
    reg aresetn = 1'b0;

    reg  [31:0]  s_axis_tdata = 32'd0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    wire [31:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    reg  [127:0] cap_in_data = 128'd0;
    reg          cap_in_valid = 1'b0;
    wire [127:0] cap_out_data;
    wire         cap_out_valid;

    reg  [11:0]  s_axi_awaddr = 12'd0;
    reg          s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    reg  [31:0]  s_axi_wdata = 32'd0;
    reg          s_axi_wvalid = 1'b0;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    reg          s_axi_bready = 1'b1;
    reg  [11:0]  s_axi_araddr = 12'd0;
    reg          s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    reg          s_axi_rready = 1'b1;

    wire [7:0]   scan_out;

    halfmoon_dpd dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .cap_in_data   (cap_in_data),
        .cap_in_valid  (cap_in_valid),
        .cap_out_data  (cap_out_data),
        .cap_out_valid (cap_out_valid),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (3'd0),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (4'hf),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (3'd0),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Clocks
    // Both clocks change in one process, so that every aclk edge falls in the same time step as a clk edge.
    reg [1:0] phase = 2'd0;

    // Power-up order: 0 for both resets released together after RESET_CYCLES, 1 for rst_n released
    // first (+power_up=core_first) and 2 for aresetn first (+power_up=axi_first). In both orders the
    // first clk edge (edge 0) comes alone, so aclk rises at the odd clk edges.
    reg [8*10-1:0] power_up_name;
    integer power_up = 0;

    task read_power_up;
        begin
            if ($value$plusargs("power_up=%s", power_up_name)) begin
                if (power_up_name == "core_first") begin
                    power_up = 1;
                end else if (power_up_name == "axi_first") begin
                    power_up = 2;
                end else begin
                    $display("four-state: FAIL unknown power-up order %0s", power_up_name);
                    $display("FOUR-STATE FAIL");
                    $finish;
                end
            end
            if (power_up != 0) begin
                phase = 2'd2;

                // The reset registers start at the values that lose a core reset notice: the core's
                // low, as after its first edge, and the AXI side's high, before its first edge.
                dut.core_rst_n = 1'b0;
                dut.axi_rst_n = 1'b1;
            end
        end
    endtask

    always begin
        #HALF_PERIOD;
        phase = phase + 2'd1;
        clk = phase[0];
        aclk = phase[1] ^ phase[0];
    end

    // Control outputs
    wire [CONTROLS-1:0] controls = {
        s_axis_tready, m_axis_tvalid, cap_out_valid,
        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
        s_axi_arready, s_axi_rvalid, s_axi_rresp
    };

    reg [8*16-1:0] control_names [0:CONTROLS-1];
    integer unknown_cycles [0:CONTROLS-1];
    time first_unknown [0:CONTROLS-1];

    integer index;

    initial begin
        control_names[11] = "s_axis_tready";
        control_names[10] = "m_axis_tvalid";
        control_names[9]  = "cap_out_valid";
        control_names[8]  = "s_axi_awready";
        control_names[7]  = "s_axi_wready";
        control_names[6]  = "s_axi_bvalid";
        control_names[5]  = "s_axi_bresp[1]";
        control_names[4]  = "s_axi_bresp[0]";
        control_names[3]  = "s_axi_arready";
        control_names[2]  = "s_axi_rvalid";
        control_names[1]  = "s_axi_rresp[1]";
        control_names[0]  = "s_axi_rresp[0]";
        for (index = 0; index < CONTROLS; index = index + 1) begin
            unknown_cycles[index] = 0;
            first_unknown[index] = 0;
        end
    end

    // Check in the middle of every clk cycle
    reg checking = 1'b0;
    integer checked_cycles = 0;
    integer unknown_output_data = 0;
    integer unknown_read_data = 0;

    always @(negedge clk) begin
        if (checking) begin
            checked_cycles = checked_cycles + 1;
            for (index = 0; index < CONTROLS; index = index + 1) begin
                if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
                    if (unknown_cycles[index] == 0) begin
                        first_unknown[index] = $time;
                    end
                    unknown_cycles[index] = unknown_cycles[index] + 1;
                end
            end
            if (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx) begin
                unknown_output_data = unknown_output_data + 1;
            end
            if (s_axi_rvalid === 1'b1 && ^s_axi_rdata === 1'bx) begin
                unknown_read_data = unknown_read_data + 1;
            end
        end
    end

    // Transfer counts, taken on the edge
    integer samples_in = 0;
    integer samples_out = 0;
    integer capture_out = 0;

    always @(posedge clk) begin
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
            samples_in <= samples_in + 1;
        end
        if (m_axis_tvalid === 1'b1) begin
            samples_out <= samples_out + 1;
        end
        if (cap_out_valid === 1'b1) begin
            capture_out <= capture_out + 1;
        end
    end

    // Sample and capture traffic, also during reset
    reg [31:0] random_state = 32'h1d87_2b41;

    function [31:0] next_random(input [31:0] value);
        next_random = value ^ (value << 13);
        next_random = next_random ^ (next_random >> 17);
        next_random = next_random ^ (next_random << 5);
    endfunction

    always @(negedge clk) begin
        random_state = next_random(random_state);
        s_axis_tvalid <= random_state[2:0] != 3'd0;
        s_axis_tdata <= random_state;
        cap_in_valid <= random_state[5];
        cap_in_data <= {4{random_state}};
    end

    // AXI4-Lite master
    // Inputs change in the middle of the first clk cycle of an aclk cycle, and handshakes are taken on aclk edges.
    integer failures = 0;
    integer axi_writes = 0;
    integer axi_reads = 0;
    integer axi_slverr = 0;

    task aclk_step;
        begin
            @(posedge aclk);
            @(negedge clk);
        end
    endtask

    task axi_write(input [11:0] address, input [31:0] data, output [1:0] response);
        integer waited;
        reg address_done;
        reg data_done;
        begin
            s_axi_awaddr <= address;
            s_axi_awvalid <= 1'b1;
            s_axi_wdata <= data;
            s_axi_wvalid <= 1'b1;
            address_done = 1'b0;
            data_done = 1'b0;
            response = 2'bxx;
            waited = 0;
            while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
                @(posedge aclk);
                if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
                if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
                @(negedge clk);
                if (address_done) s_axi_awvalid <= 1'b0;
                if (data_done) s_axi_wvalid <= 1'b0;
                waited = waited + 1;
            end
            while (response === 2'bxx && waited < AXI_TIMEOUT) begin
                @(posedge aclk);
                if (s_axi_bvalid === 1'b1) response = s_axi_bresp;
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited >= AXI_TIMEOUT) begin
                $display("four-state: FAIL write to 0x%03h got no response in %0d aclk cycles", address, AXI_TIMEOUT);
                failures = failures + 1;
                s_axi_awvalid <= 1'b0;
                s_axi_wvalid <= 1'b0;
            end else begin
                axi_writes = axi_writes + 1;
                if (response == 2'b10) axi_slverr = axi_slverr + 1;
                if (address < 12'h800) $display("four-state: %0t ps write 0x%03h = 0x%08h, response %b", $time, address, data, response);
            end
        end
    endtask

    task axi_read(input [11:0] address, output [31:0] data, output [1:0] response);
        integer waited;
        reg address_done;
        begin
            s_axi_araddr <= address;
            s_axi_arvalid <= 1'b1;
            address_done = 1'b0;
            response = 2'bxx;
            data = 32'hxxxx_xxxx;
            waited = 0;
            while (!address_done && waited < AXI_TIMEOUT) begin
                @(posedge aclk);
                if (s_axi_arready === 1'b1) address_done = 1'b1;
                @(negedge clk);
                if (address_done) s_axi_arvalid <= 1'b0;
                waited = waited + 1;
            end
            while (response === 2'bxx && waited < AXI_TIMEOUT) begin
                @(posedge aclk);
                if (s_axi_rvalid === 1'b1) begin
                    response = s_axi_rresp;
                    data = s_axi_rdata;
                end
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited >= AXI_TIMEOUT) begin
                $display("four-state: FAIL read of 0x%03h got no response in %0d aclk cycles", address, AXI_TIMEOUT);
                failures = failures + 1;
                s_axi_arvalid <= 1'b0;
            end else begin
                axi_reads = axi_reads + 1;
                if (response == 2'b10) axi_slverr = axi_slverr + 1;
                $display("four-state: %0t ps read 0x%03h = 0x%08h, response %b", $time, address, data, response);
            end
        end
    endtask

    // Set 2: x, x delayed by one sample and x * x * conj(x), with small weights on the last two
    function [31:0] set_word(input integer entry_word);
        integer entry;
        integer word;
        begin
            entry = entry_word / 2 + 1;
            word = entry_word % 2;
            set_word = 32'd0;
            if (entry == 1 && word == 0) set_word = 32'h0000_4000;
            if (entry == 2 && word == 0) set_word = {4'd0, 5'd1, 5'd1, 18'h00400};
            if (entry == 3 && word == 0) set_word = {4'd0, 5'd1, 5'd1, 18'h00200};
            if (entry == 3 && word == 1) set_word = {9'd0, 5'd1, 18'h3fe00};
        end
    endfunction

    integer slots;
    integer word;
    reg [31:0] read_data;
    reg [1:0]  response;
    reg [1:0]  pulse_read_response;

    task load_set_two;
        begin
            for (word = 0; word < slots * 2; word = word + 1) begin
                axi_write(12'h800 + 2 * 12'h080 + word * 4, set_word(word), response);
            end
        end
    endtask

    // Sequence
    time check_start;

    // Power-up with rst_n sampled low at clk edges 0 and 1 and aresetn at aclk edges 1 and 3, or
    // with rst_n low until edge 7 for aresetn first. STATUS must then read bank 0, set 0 and the
    // notice of the core reset.
    integer clk_edge;
    integer core_high_edge;
    integer axi_high_edge;

    task power_up_release;
        begin
            core_high_edge = power_up == 1 ? 2 : 8;
            axi_high_edge = 5;
            fork
                begin
                    for (clk_edge = 0; clk_edge < core_high_edge || clk_edge < axi_high_edge; clk_edge = clk_edge + 1) begin
                        @(posedge clk);
                        @(negedge clk);
                        if (clk_edge + 1 == core_high_edge) rst_n <= 1'b1;
                        if (clk_edge + 1 == axi_high_edge) aresetn <= 1'b1;
                    end
                end
                begin
                    repeat (CHECK_FROM_EDGE) @(posedge clk);
                    @(negedge clk);
                    checking = 1'b1;
                    check_start = $time;
                    $display("four-state: checking from %0t ps, clk edge %0d of a power-up with rst_n high from clk edge %0d and aresetn from clk edge %0d",
                             check_start, CHECK_FROM_EDGE, core_high_edge, axi_high_edge);
                end
            join
            repeat (4) aclk_step;
            axi_read(12'h008, read_data, response);
            if (response !== 2'b00 || read_data !== 32'h0000_0200) begin
                $display("four-state: FAIL STATUS after power-up 0x%08h with response %b, expected 0x00000200 and OKAY", read_data, response);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        read_power_up;
        if (power_up == 0) begin
            // Both resets, with traffic on the sample and capture inputs
            repeat (CHECK_FROM_EDGE) @(posedge clk);
            @(negedge clk);
            checking = 1'b1;
            check_start = $time;
            $display("four-state: checking from %0t ps, clk edge %0d of a %0d-cycle reset of both sides",
                     check_start, CHECK_FROM_EDGE, RESET_CYCLES);
            repeat (RESET_CYCLES - CHECK_FROM_EDGE) @(negedge clk);
            while (aclk !== 1'b1) @(negedge clk);
            rst_n <= 1'b1;
            aresetn <= 1'b1;
            repeat (4) aclk_step;
        end else begin
            power_up_release;
        end

        // Registers, set store and an activation with swap
        axi_read(12'h000, read_data, response);
        slots = read_data[7:0];
        if (response !== 2'b00 || slots < 8 || slots > 16) begin
            $display("four-state: FAIL INFO read 0x%08h with response %b", read_data, response);
            failures = failures + 1;
            slots = 16;
        end
        load_set_two;
        axi_write(12'h004, 32'h0000_0102, response);
        axi_read(12'h008, read_data, response);
        axi_read(12'h00c, read_data, response);
        axi_write(12'h010, 32'hdead_beef, response);
        axi_read(12'h800, read_data, response);
        repeat (60) @(negedge clk);

        // One-cycle core reset on a clk edge between aclk edges, with a set-store read outstanding
        fork
            axi_read(12'h804, read_data, pulse_read_response);
            begin
                @(posedge aclk);
                @(negedge clk);
                @(negedge clk);
                rst_n <= 1'b0;
                @(negedge clk);
                rst_n <= 1'b1;
            end
        join
        axi_read(12'h008, read_data, response);
        axi_write(12'h004, 32'h0000_0102, response);
        repeat (60) @(negedge clk);

        // AXI reset alone, mid-stream
        aresetn <= 1'b0;
        repeat (3) aclk_step;
        aresetn <= 1'b1;
        repeat (2) aclk_step;
        axi_read(12'h008, read_data, response);
        axi_write(12'h004, 32'h0000_0002, response);

        // Core reset alone with the stream running, then a transfer in the first cycle after it
        rst_n <= 1'b0;
        repeat (8) @(negedge clk);
        rst_n <= 1'b1;
        axi_read(12'h008, read_data, response);
        repeat (80) @(negedge clk);

        // Summary
        checking = 1'b0;
        $display("four-state: %0d clk cycles checked (%0d to %0d ps)", checked_cycles, check_start, $time);
        $display("four-state: traffic %0d samples in, %0d out, %0d capture words out, %0d AXI writes, %0d reads, %0d SLVERR",
                 samples_in, samples_out, capture_out, axi_writes, axi_reads, axi_slverr);
        for (index = CONTROLS - 1; index >= 0; index = index - 1) begin
            if (unknown_cycles[index] == 0) begin
                $display("four-state: %0s known in every checked cycle", control_names[index]);
            end else begin
                $display("four-state: FAIL %0s unknown in %0d cycles, first at %0t ps",
                         control_names[index], unknown_cycles[index], first_unknown[index]);
                failures = failures + 1;
            end
        end
        $display("four-state: note m_axis_tdata unknown in %0d valid cycles, s_axi_rdata in %0d (not judged)",
                 unknown_output_data, unknown_read_data);
        if (samples_in == 0 || samples_out == 0 || capture_out == 0 || axi_writes == 0 || axi_reads == 0) begin
            $display("four-state: FAIL some interface carried no traffic");
            failures = failures + 1;
        end
        if (failures == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL %0d", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("four-state: FAIL watchdog after %0d clk cycles", WATCHDOG_CYCLES);
        $display("FOUR-STATE FAIL watchdog");
        $finish;
    end

endmodule
