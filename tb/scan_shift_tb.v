// Scan shift through all eight chains of the netlist, both clocks at 10 ns.
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam PATTERN = 256;
    localparam DEPTH = 32768;
    localparam REPORTED = 5;

    reg        clk = 1'b0;
    reg        aclk = 1'b0;
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    // Only the clocks and the scan ports are driven. Scan flops ignore D while scan_en is high.
    halfmoon_dpd dut (
        .clk      (clk),
        .aclk     (aclk),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Both clocks in one process, so their edges fall in the same time step
    always begin
        #5;
        clk = ~clk;
        aclk = ~aclk;
    end

    // Chain lengths and inversions from the trace
    integer length [0:CHAINS-1];
    integer invert [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    reg     bits [0:CHAINS*DEPTH-1];

    integer chain;
    integer cycle;
    integer longest;
    integer failures;
    reg [31:0] random_state;
    reg expected;
    reg [8*16-1:0] option;
    integer value;

    // Runs of zeros and ones, then alternating bits, then random bits for each chain
    function pattern_bit(input integer chain_index, input integer position, input [31:0] random_value);
        begin
            if (position < 16) begin
                pattern_bit = 1'b0;
            end else if (position < 32) begin
                pattern_bit = 1'b1;
            end else if (position < 64) begin
                pattern_bit = position[0] ^ chain_index[0];
            end else begin
                pattern_bit = random_value[7];
            end
        end
    endfunction

    initial begin
        failures = 0;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
            invert[chain] = -1;
            mismatches[chain] = 0;
            compared[chain] = 0;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(option, "length%0d=%%d", chain);
            if ($value$plusargs(option, value)) length[chain] = value;
            $sformat(option, "invert%0d=%%d", chain);
            if ($value$plusargs(option, value)) invert[chain] = value;
            if (length[chain] < 0 || invert[chain] < 0) failures = failures + 1;
        end
        if (failures != 0) begin
            $display("scan-shift: FAIL chain lengths or inversions missing from the plusargs");
            $display("SCAN SHIFT FAIL");
            $finish;
        end

        // Patterns
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 1 || length[chain] + PATTERN > DEPTH) begin
                $display("scan-shift: FAIL chain %0d length %0d is out of range", chain, length[chain]);
                failures = failures + 1;
            end
            if (length[chain] > longest) longest = length[chain];
            random_state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
            for (cycle = 0; cycle < DEPTH; cycle = cycle + 1) begin
                random_state = random_state ^ (random_state << 13);
                random_state = random_state ^ (random_state >> 17);
                random_state = random_state ^ (random_state << 5);
                bits[chain * DEPTH + cycle] = pattern_bit(chain, cycle, random_state);
            end
        end
        if (failures != 0) begin
            $display("SCAN SHIFT FAIL");
            $finish;
        end

        // Shift, checking each output in the middle of the cycle before the next bit goes in
        for (cycle = 0; cycle < longest + PATTERN; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
                    expected = bits[chain * DEPTH + cycle - length[chain]] ^ (invert[chain] != 0);
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < REPORTED) begin
                            $display("scan-shift: chain %0d cycle %0d scan_out %b, expected %b (bit %0d in)",
                                     chain, cycle, scan_out[chain], expected, cycle - length[chain]);
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
                scan_in[chain] = bits[chain * DEPTH + cycle];
            end
        end

        // Result
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0 && compared[chain] == PATTERN) begin
                $display("scan-shift: chain %0d passed %0d bits after %0d shifts", chain, compared[chain], length[chain]);
            end else begin
                $display("scan-shift: FAIL chain %0d %0d of %0d bits wrong after %0d shifts",
                         chain, mismatches[chain], compared[chain], length[chain]);
                failures = failures + 1;
            end
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule
