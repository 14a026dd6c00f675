// Delay history: three register-file banks of four 32-word lines, and one prefetch register per
// slot holding that slot's delay value for the next sample. A line access reads the prefetch word
// at the edge its command reaches the bank, takes the write word from the basis registers at the
// same edge and writes it one clock later, when the prefetch register also loads (from the write
// word itself for a delay of one). Delay values are masked to zero where the fill count says the
// delayed sample does not exist.
module dpd_delay_history #(
    parameter SLOTS = 8
) (
    input  wire                      clk,
    input  wire                      core_rst_n,
    input  wire                      scan_en,

    input  wire [2:0]                bank_access,
    input  wire [2:0]                bank_bypass,
    input  wire [3*7-1:0]            bank_read_address,
    input  wire [3*7-1:0]            bank_write_address,
    input  wire [3*6-1:0]            bank_context,
    input  wire [3*SLOTS-1:0]        bank_source,
    input  wire [3*(SLOTS-1)-1:0]    bank_target,
    input  wire                      prefetch_clear,
    input  wire [SLOTS-2:0]          delay_keep,
    input  wire [6*SLOTS*36-1:0]     basis,

    output wire [(SLOTS-1)*36-1:0]   delay_value
);

    // Write stage of each bank
    reg  [2:0]                 write_pending;
    wire [3*36-1:0]            write_word;
    wire [3*36-1:0]            read_word;
    wire [3*(SLOTS-1)-1:0]     write_target;
    wire [2:0]                 write_bypass;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            write_pending <= 3'd0;
        end else begin
            write_pending <= bank_access;
        end
    end

    genvar b;
    generate
        for (b = 0; b < 3; b = b + 1) begin : bank
            wire gated_clk;
            reg [35:0] word;
            reg [6:0] address;
            reg [SLOTS-2:0] target;
            reg bypass;
            reg [35:0] selected;
            reg [SLOTS*36-1:0] context_basis;

            // Write word from the basis registers
            always @* begin : write_select
                integer c;
                integer j;

                context_basis = {SLOTS*36{1'b0}};
                for (c = 0; c < 6; c = c + 1) begin
                    context_basis = context_basis | ({SLOTS*36{bank_context[b*6+c]}} & basis[c*SLOTS*36 +: SLOTS*36]);
                end
                selected = 36'd0;
                for (j = 0; j < SLOTS; j = j + 1) begin
                    selected = selected | ({36{bank_source[b*SLOTS+j]}} & context_basis[j*36 +: 36]);
                end
            end

            dpd_clock_gate u_gate (
                .clk         (clk),
                .enable      (bank_access[b]),
                .scan_en     (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                word <= selected;
                address <= bank_write_address[b*7 +: 7];
                target <= bank_target[b*(SLOTS-1) +: SLOTS-1];
                bypass <= bank_bypass[b];
            end

            dpd_history_ram u_ram (
                .clk           (clk),
                .scan_en       (scan_en),
                .read_enable   (bank_access[b] & ~bank_bypass[b]),
                .read_address  (bank_read_address[b*7 +: 7]),
                .read_data     (read_word[b*36 +: 36]),
                .write_enable  (write_pending[b]),
                .write_address (address),
                .write_data    (word)
            );

            assign write_word[b*36 +: 36] = word;
            assign write_target[b*(SLOTS-1) +: SLOTS-1] = target;
            assign write_bypass[b] = bypass;
        end
    endgenerate

    // Prefetch registers, one per delayable slot
    genvar r;
    generate
        for (r = 1; r < SLOTS; r = r + 1) begin : slot
            wire gated_clk;
            reg [35:0] prefetch;
            reg [35:0] incoming;
            reg load;

            always @* begin : prefetch_source
                integer k;

                load = 1'b0;
                incoming = 36'd0;
                for (k = 0; k < 3; k = k + 1) begin
                    if (write_pending[k] && write_target[k*(SLOTS-1)+r-1]) begin
                        load = 1'b1;
                        incoming = incoming | (write_bypass[k] ? write_word[k*36 +: 36] : read_word[k*36 +: 36]);
                    end
                end
            end

            dpd_clock_gate u_gate (
                .clk         (clk),
                .enable      (load | prefetch_clear | ~core_rst_n),
                .scan_en     (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (!core_rst_n || prefetch_clear) begin
                    prefetch <= 36'd0;
                end else begin
                    prefetch <= incoming;
                end
            end

            // Fill mask
            assign delay_value[(r-1)*36 +: 36] = delay_keep[r-1] ? prefetch : 36'd0;
        end
    endgenerate

endmodule
