// One set-store bank, fakeram_256x128 with its chip enable held off during scan shift.
module dpd_set_ram (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (enable & ~scan_en),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
