// One delay history bank, fakeregfile_128x64 with both enables held off during scan shift.
//
// Each clock pin of the register file is gated by its own port's enable. The kit's Liberty view charges the
// macro's clock energy on every edge of each clock pin, enabled or not, and each port of a history bank is used in
// only some clocks of a frame (Halfmoon-DPD specification, SRAM clock gating). The gates pass the clock while
// scan_en is high, as every clock gate of the block does, and the enables stay low then.
module dpd_history_ram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [35:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [35:0] write_data
);

    // A basis is 36 bits, so the upper 28 bits of each word are masked off and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        read_clock;
    wire        write_clock;

    dpd_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_enable),
        .scan_en   (scan_en),
        .gated_clk (read_clock)
    );

    dpd_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (write_clock)
    );

    fakeregfile_128x64 u_ram (
        .rclk      (read_clock),
        .wclk      (write_clock),
        .ren_in    (read_enable & ~scan_en),
        .wen_in    (write_enable & ~scan_en),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .wdata_in  ({28'd0, write_data}),
        .wmask_in  ({28'd0, {36{1'b1}}}),
        .rdata_out (word)
    );

    assign read_data = word[35:0];

endmodule
