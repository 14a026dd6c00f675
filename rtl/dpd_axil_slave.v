// AXI4-Lite slave on aclk with the INFO, ACTIVATE and STATUS registers. Reads and writes run
// independently, one transfer each at a time, and set-store accesses and activations are passed
// to the set store over toggle handshakes. While the core reset flag is up no address is taken,
// and accepted transfers that need the core are answered with SLVERR. After its own reset the
// slave takes no transfer until the set store has finished what it was doing.
module dpd_axil_slave #(
    parameter SLOTS = 8
) (
    input  wire        aclk,
    input  wire        axi_rst_n,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]  s_axi_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]  s_axi_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    output reg         axi_in_reset,
    output reg         store_request,
    output reg         store_write,
    output reg  [8:0]  store_address,
    output reg  [31:0] store_write_data,
    output reg  [3:0]  store_strobe,
    input  wire        store_acknowledge,
    input  wire [31:0] store_read_data,
    input  wire        store_busy,
    output reg         activate_request,
    output reg  [3:0]  activate_set,
    output reg         activate_swap,
    input  wire        activate_acknowledge,
    input  wire        activate_refused,
    input  wire        active_bank,
    input  wire [3:0]  active_set,
    input  wire        core_reset_flag,
    output reg         core_reset_clear
);

    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    localparam [1:0] WRITE_IDLE = 2'd0;
    localparam [1:0] WRITE_ACTIVATE = 2'd1;
    localparam [1:0] WRITE_STORE = 2'd2;
    localparam [1:0] WRITE_RESPONSE = 2'd3;

    localparam [1:0] READ_IDLE = 2'd0;
    localparam [1:0] READ_STORE = 2'd1;
    localparam [1:0] READ_RESPONSE = 2'd3;

    localparam [31:0] INFO_VALUE = {8'd0, 8'd39, 8'd16, SLOTS[7:0]};

    reg [1:0]  write_state;
    reg        aw_have;
    reg [9:0]  aw_word;
    reg        w_have;
    reg [31:0] w_data;
    reg [3:0]  w_strobe;
    reg        write_reset_hit;

    reg [1:0]  read_state;
    reg        ar_have;
    reg [9:0]  ar_word;
    reg        read_reset_hit;

    reg        activate_value_swap;
    reg [3:0]  activate_value_set;
    reg        reset_seen;
    reg        core_wait;

    // Handshakes
    wire aw_handshake = s_axi_awvalid && s_axi_awready;
    wire w_handshake = s_axi_wvalid && s_axi_wready;
    wire b_handshake = s_axi_bvalid && s_axi_bready;
    wire ar_handshake = s_axi_arvalid && s_axi_arready;
    wire r_handshake = s_axi_rvalid && s_axi_rready;

    wire aw_have_next = (aw_have || aw_handshake) && !b_handshake;
    wire w_have_next = (w_have || w_handshake) && !b_handshake;
    wire ar_have_next = (ar_have || ar_handshake) && !r_handshake;
    wire core_wait_next = core_wait && store_busy;

    // Address decode
    wire write_is_info = aw_word == 10'd0;
    wire write_is_activate = aw_word == 10'd1;
    wire write_is_status = aw_word == 10'd2;
    wire write_is_store = aw_word[9];
    wire read_is_info = ar_word == 10'd0;
    wire read_is_activate = ar_word == 10'd1;
    wire read_is_status = ar_word == 10'd2;
    wire read_is_store = ar_word[9];

    // Channel arbitration, write first
    wire write_run = write_state == WRITE_IDLE && aw_have && w_have;
    wire read_run = read_state == READ_IDLE && ar_have;
    wire write_blocked = core_reset_flag || write_reset_hit;
    wire read_blocked = core_reset_flag || read_reset_hit;
    wire store_free = store_request == store_acknowledge && write_state != WRITE_STORE && read_state != READ_STORE;
    wire activate_free = activate_request == activate_acknowledge;
    wire write_wants_store = write_run && write_is_store && !write_blocked;
    wire read_wants_store = read_run && read_is_store && !read_blocked;
    wire write_grant = write_wants_store && store_free;
    wire read_grant = read_wants_store && store_free && !write_wants_store;
    wire activate_issue = write_run && write_is_activate && !write_blocked && activate_free;
    wire status_read = read_run && read_is_status;

    // Reset link
    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            axi_in_reset <= 1'b1;
            core_reset_clear <= 1'b0;
            reset_seen <= 1'b0;
            core_wait <= 1'b1;
        end else begin
            axi_in_reset <= 1'b0;
            core_reset_clear <= core_reset_flag;
            core_wait <= core_wait_next;
            reset_seen <= core_reset_flag || (reset_seen && !status_read);
        end
    end

    // Write address and data
    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            aw_have <= 1'b0;
            w_have <= 1'b0;
            write_reset_hit <= 1'b0;
        end else begin
            s_axi_awready <= !aw_have_next && !core_reset_flag && !core_wait_next;
            s_axi_wready <= !w_have_next && !core_wait_next;
            aw_have <= aw_have_next;
            w_have <= w_have_next;
            write_reset_hit <= !b_handshake && (write_reset_hit || (core_reset_flag && (aw_have || aw_handshake)));
        end
    end

    always @(posedge aclk) begin
        if (aw_handshake) begin
            aw_word <= s_axi_awaddr[11:2];
        end
        if (w_handshake) begin
            w_data <= s_axi_wdata;
            w_strobe <= s_axi_wstrb;
        end
    end

    // Write sequence
    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            write_state <= WRITE_IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= RESP_OKAY;
        end else begin
            case (write_state)
                WRITE_IDLE: begin
                    if (write_run) begin
                        if (write_is_info || write_is_status) begin
                            write_state <= WRITE_RESPONSE;
                            s_axi_bvalid <= 1'b1;
                            s_axi_bresp <= RESP_OKAY;
                        end else if (write_is_activate || write_is_store) begin
                            if (write_blocked) begin
                                write_state <= WRITE_RESPONSE;
                                s_axi_bvalid <= 1'b1;
                                s_axi_bresp <= RESP_SLVERR;
                            end else if (activate_issue) begin
                                write_state <= WRITE_ACTIVATE;
                            end else if (write_grant) begin
                                write_state <= WRITE_STORE;
                            end
                        end else begin
                            write_state <= WRITE_RESPONSE;
                            s_axi_bvalid <= 1'b1;
                            s_axi_bresp <= RESP_SLVERR;
                        end
                    end
                end
                WRITE_ACTIVATE: begin
                    if (core_reset_flag) begin
                        write_state <= WRITE_RESPONSE;
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp <= RESP_SLVERR;
                    end else if (activate_free) begin
                        write_state <= WRITE_RESPONSE;
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp <= activate_refused ? RESP_SLVERR : RESP_OKAY;
                    end
                end
                WRITE_STORE: begin
                    if (core_reset_flag || store_request == store_acknowledge) begin
                        write_state <= WRITE_RESPONSE;
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp <= core_reset_flag ? RESP_SLVERR : RESP_OKAY;
                    end
                end
                default: begin
                    if (b_handshake) begin
                        write_state <= WRITE_IDLE;
                        s_axi_bvalid <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ACTIVATE register
    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            activate_value_set <= 4'd0;
            activate_value_swap <= 1'b0;
        end else if (write_run && write_is_activate && (write_blocked || activate_free)) begin
            activate_value_set <= w_data[3:0];
            activate_value_swap <= w_data[8];
        end
    end

    // Requests to the set store
    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            store_request <= 1'b0;
            activate_request <= 1'b0;
        end else begin
            if (write_grant || read_grant) begin
                store_request <= ~store_request;
            end
            if (activate_issue) begin
                activate_request <= ~activate_request;
            end
        end
    end

    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            store_write <= 1'b0;
            store_address <= 9'd0;
            store_write_data <= 32'd0;
            store_strobe <= 4'd0;
            activate_set <= 4'd0;
            activate_swap <= 1'b0;
        end else begin
            if (write_grant) begin
                store_write <= 1'b1;
                store_address <= aw_word[8:0];
                store_write_data <= w_data;
                store_strobe <= w_strobe;
            end else if (read_grant) begin
                store_write <= 1'b0;
                store_address <= ar_word[8:0];
            end
            if (activate_issue) begin
                activate_set <= w_data[3:0];
                activate_swap <= w_data[8];
            end
        end
    end

    // Read address
    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            s_axi_arready <= 1'b0;
            ar_have <= 1'b0;
            read_reset_hit <= 1'b0;
        end else begin
            s_axi_arready <= !ar_have_next && !core_reset_flag && !core_wait_next;
            ar_have <= ar_have_next;
            read_reset_hit <= !r_handshake && (read_reset_hit || (core_reset_flag && (ar_have || ar_handshake)));
        end
    end

    always @(posedge aclk) begin
        if (ar_handshake) begin
            ar_word <= s_axi_araddr[11:2];
        end
    end

    // Read sequence
    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            read_state <= READ_IDLE;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= 32'd0;
        end else begin
            case (read_state)
                READ_IDLE: begin
                    if (read_run) begin
                        if (read_is_info) begin
                            read_state <= READ_RESPONSE;
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp <= RESP_OKAY;
                            s_axi_rdata <= INFO_VALUE;
                        end else if (read_is_activate) begin
                            read_state <= READ_RESPONSE;
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp <= RESP_OKAY;
                            s_axi_rdata <= {23'd0, activate_value_swap, 4'd0, activate_value_set};
                        end else if (read_is_status) begin
                            read_state <= READ_RESPONSE;
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp <= RESP_OKAY;
                            s_axi_rdata <= {22'd0, reset_seen, activate_refused, active_set, 3'd0, active_bank};
                        end else if (read_is_store) begin
                            if (read_blocked) begin
                                read_state <= READ_RESPONSE;
                                s_axi_rvalid <= 1'b1;
                                s_axi_rresp <= RESP_SLVERR;
                                s_axi_rdata <= 32'd0;
                            end else if (read_grant) begin
                                read_state <= READ_STORE;
                            end
                        end else begin
                            read_state <= READ_RESPONSE;
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp <= RESP_SLVERR;
                            s_axi_rdata <= 32'd0;
                        end
                    end
                end
                READ_STORE: begin
                    if (core_reset_flag) begin
                        read_state <= READ_RESPONSE;
                        s_axi_rvalid <= 1'b1;
                        s_axi_rresp <= RESP_SLVERR;
                        s_axi_rdata <= 32'd0;
                    end else if (store_request == store_acknowledge) begin
                        read_state <= READ_RESPONSE;
                        s_axi_rvalid <= 1'b1;
                        s_axi_rresp <= RESP_OKAY;
                        s_axi_rdata <= store_read_data;
                    end
                end
                default: begin
                    if (r_handshake) begin
                        read_state <= READ_IDLE;
                        s_axi_rvalid <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
