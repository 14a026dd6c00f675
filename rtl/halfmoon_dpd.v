// Halfmoon-DPD predistorter of one transmit path: reset registers beside the pins and unit wiring.
module halfmoon_dpd #(
    parameter SLOTS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         aclk,
    input  wire         aresetn,

    input  wire [31:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [31:0]  m_axis_tdata,
    output wire         m_axis_tvalid,

    input  wire [127:0] cap_in_data,
    input  wire         cap_in_valid,
    output wire [127:0] cap_out_data,
    output wire         cap_out_valid,

    input  wire [11:0]  s_axi_awaddr,
    input  wire [2:0]   s_axi_awprot,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire [2:0]   s_axi_arprot,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // Scan chains are stitched by scan insertion
    assign scan_out = 8'd0;

    // Reset registers
    reg core_rst_n;
    reg axi_rst_n;

    always @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    always @(posedge aclk) begin
        axi_rst_n <= aresetn;
    end

    // AXI side and set store
    wire                 axi_in_reset;
    wire                 store_request;
    wire                 store_write;
    wire [8:0]           store_address;
    wire [31:0]          store_write_data;
    wire [3:0]           store_strobe;
    wire                 store_acknowledge;
    wire [31:0]          store_read_data;
    wire                 store_busy;
    wire                 activate_request;
    wire [3:0]           activate_set;
    wire                 activate_swap;
    wire                 activate_acknowledge;
    wire                 activate_refused;
    wire                 active_bank;
    wire [3:0]           active_set;
    wire                 core_reset_flag;
    wire                 core_reset_clear;

    // A clear of the core reset flag counts only from an AXI side whose own reset has acted and is
    // not being sampled, so that a notice is never lost at power-up or at aresetn.
    wire                 core_reset_notice_read = core_reset_clear & axi_rst_n;

    wire [SLOTS*18-1:0]  copy0_coef_re;
    wire [SLOTS*18-1:0]  copy0_coef_im;
    wire [SLOTS*15-1:0]  copy0_index;
    wire [SLOTS*18-1:0]  copy1_coef_re;
    wire [SLOTS*18-1:0]  copy1_coef_im;
    wire [SLOTS*15-1:0]  copy1_index;
    wire                 switch_req;
    wire                 switch_copy;
    wire                 switch_restart;
    wire                 switch_done;
    wire [1:0]           copy_busy;

    dpd_axil_slave #(
        .SLOTS (SLOTS)
    ) u_axil_slave (
        .aclk                 (aclk),
        .axi_rst_n            (axi_rst_n),
        .s_axi_awaddr         (s_axi_awaddr),
        .s_axi_awprot         (s_axi_awprot),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_araddr         (s_axi_araddr),
        .s_axi_arprot         (s_axi_arprot),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .axi_in_reset         (axi_in_reset),
        .store_request        (store_request),
        .store_write          (store_write),
        .store_address        (store_address),
        .store_write_data     (store_write_data),
        .store_strobe         (store_strobe),
        .store_acknowledge    (store_acknowledge),
        .store_read_data      (store_read_data),
        .store_busy           (store_busy),
        .activate_request     (activate_request),
        .activate_set         (activate_set),
        .activate_swap        (activate_swap),
        .activate_acknowledge (activate_acknowledge),
        .activate_refused     (activate_refused),
        .active_bank          (active_bank),
        .active_set           (active_set),
        .core_reset_flag      (core_reset_flag),
        .core_reset_clear     (core_reset_clear)
    );

    dpd_set_store #(
        .SLOTS (SLOTS)
    ) u_set_store (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (scan_en),
        .axi_in_reset         (axi_in_reset),
        .store_request        (store_request),
        .store_write          (store_write),
        .store_address        (store_address),
        .store_write_data     (store_write_data),
        .store_strobe         (store_strobe),
        .store_acknowledge    (store_acknowledge),
        .store_read_data      (store_read_data),
        .store_busy           (store_busy),
        .activate_request     (activate_request),
        .activate_set         (activate_set),
        .activate_swap        (activate_swap),
        .activate_acknowledge (activate_acknowledge),
        .activate_refused     (activate_refused),
        .active_bank          (active_bank),
        .active_set           (active_set),
        .core_reset_flag      (core_reset_flag),
        .core_reset_clear     (core_reset_notice_read),
        .copy0_coef_re        (copy0_coef_re),
        .copy0_coef_im        (copy0_coef_im),
        .copy0_index          (copy0_index),
        .copy1_coef_re        (copy1_coef_re),
        .copy1_coef_im        (copy1_coef_im),
        .copy1_index          (copy1_index),
        .switch_req           (switch_req),
        .switch_copy          (switch_copy),
        .switch_restart       (switch_restart),
        .switch_done          (switch_done),
        .copy_busy            (copy_busy)
    );

    // Core
    wire [5:0]               write_context;
    wire [SLOTS-1:0]         write_slot;
    wire [SLOTS-2:0]         write_product;
    wire [SLOTS-2:0]         write_delay;
    wire [SLOTS-2:0]         delay_keep;
    wire [5:0]               issue_context;
    wire [SLOTS-1:0]         issue_a;
    wire [SLOTS-1:0]         issue_b;
    wire [SLOTS-1:0]         issue_c;
    wire [2:0]               bank_access;
    wire [2:0]               bank_bypass;
    wire [3*7-1:0]           bank_read_address;
    wire [3*7-1:0]           bank_write_address;
    wire [3*6-1:0]           bank_context;
    wire [3*SLOTS-1:0]       bank_source;
    wire [3*(SLOTS-1)-1:0]   bank_target;
    wire                     prefetch_clear;
    wire                     mac_start;
    wire [5:0]               mac_context;
    wire                     mac_copy;
    wire [6*SLOTS*36-1:0]    basis;
    wire [35:0]              product_result;
    wire [(SLOTS-1)*36-1:0]  delay_value;

    dpd_slot_sequencer #(
        .SLOTS (SLOTS)
    ) u_sequencer (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .copy0_index        (copy0_index),
        .copy1_index        (copy1_index),
        .switch_req         (switch_req),
        .switch_copy        (switch_copy),
        .switch_restart     (switch_restart),
        .switch_done        (switch_done),
        .copy_busy          (copy_busy),
        .write_context      (write_context),
        .write_slot         (write_slot),
        .write_product      (write_product),
        .write_delay        (write_delay),
        .delay_keep         (delay_keep),
        .issue_context      (issue_context),
        .issue_a            (issue_a),
        .issue_b            (issue_b),
        .issue_c            (issue_c),
        .bank_access        (bank_access),
        .bank_bypass        (bank_bypass),
        .bank_read_address  (bank_read_address),
        .bank_write_address (bank_write_address),
        .bank_context       (bank_context),
        .bank_source        (bank_source),
        .bank_target        (bank_target),
        .prefetch_clear     (prefetch_clear),
        .mac_start          (mac_start),
        .mac_context        (mac_context),
        .mac_copy           (mac_copy)
    );

    dpd_basis_regs #(
        .SLOTS (SLOTS)
    ) u_basis (
        .clk            (clk),
        .s_axis_tdata   (s_axis_tdata),
        .write_context  (write_context),
        .write_slot     (write_slot),
        .write_product  (write_product),
        .write_delay    (write_delay),
        .product_result (product_result),
        .delay_value    (delay_value),
        .basis          (basis)
    );

    dpd_product_unit #(
        .SLOTS (SLOTS)
    ) u_product (
        .clk           (clk),
        .issue_context (issue_context),
        .select_a      (issue_a),
        .select_b      (issue_b),
        .select_c      (issue_c),
        .basis         (basis),
        .result        (product_result)
    );

    dpd_delay_history #(
        .SLOTS (SLOTS)
    ) u_history (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .bank_access        (bank_access),
        .bank_bypass        (bank_bypass),
        .bank_read_address  (bank_read_address),
        .bank_write_address (bank_write_address),
        .bank_context       (bank_context),
        .bank_source        (bank_source),
        .bank_target        (bank_target),
        .prefetch_clear     (prefetch_clear),
        .delay_keep         (delay_keep),
        .basis              (basis),
        .delay_value        (delay_value)
    );

    dpd_coef_mac #(
        .SLOTS (SLOTS)
    ) u_mac (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .start         (mac_start),
        .start_context (mac_context),
        .start_copy    (mac_copy),
        .basis         (basis),
        .copy0_coef_re (copy0_coef_re),
        .copy0_coef_im (copy0_coef_im),
        .copy1_coef_re (copy1_coef_re),
        .copy1_coef_im (copy1_coef_im),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid)
    );

    // Capture bus
    dpd_capture_pipe u_capture (
        .clk           (clk),
        .cap_in_data   (cap_in_data),
        .cap_in_valid  (cap_in_valid),
        .cap_out_data  (cap_out_data),
        .cap_out_valid (cap_out_valid)
    );

endmodule
