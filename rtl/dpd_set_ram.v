// One set-store bank, fakeram_256x128 with its chip enable held off during scan shift.
//
// The macro's clock pin is gated by its chip enable. The kit's Liberty view charges the macro's clock energy on
// every edge of the clock pin, enabled or not, and a set-store bank is idle outside table loads and AXI accesses
// (Halfmoon-DPD specification, SRAM clock gating). The gate passes the clock while scan_en is high, as every clock
// gate of the block does, and the chip enable stays low then.
module dpd_set_ram (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    wire ram_clock;

    dpd_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (ram_clock)
    );

    fakeram_256x128 u_ram (
        .clk     (ram_clock),
        .ce_in   (enable & ~scan_en),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
