// ============================================================================
// llr_regs.sv : AHB-Lite register port
// ============================================================================

module llr_regs (
    input  logic         clk,
    input  logic         rst_pin_n,
    input  logic         rst_sync,
    input  logic         rst_async_n,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic         irq,

    output logic [7:0]   cfg_enable,
    output logic [31:0]  cfg_retry_limit,
    output logic [15:0]  cfg_replay_timeout,
    output logic [7:0]   cfg_clear_errors,
    output logic [7:0]   cfg_clear_replays,

    input  logic [7:0]   sts_link_up,
    input  logic [7:0]   sts_error,
    input  logic [7:0]   sts_replaying,
    input  logic [127:0] sts_crc_errors,
    input  logic [127:0] sts_replays
);

    // ========================================================================
    // Register map
    // ========================================================================

    // Word indices (byte offset / 4)
    localparam logic [9:0]  INDEX_VERSION        = 10'h000;
    localparam logic [9:0]  INDEX_PORT_ENABLE    = 10'h001;
    localparam logic [9:0]  INDEX_IRQ_STATUS     = 10'h002;
    localparam logic [9:0]  INDEX_IRQ_ENABLE     = 10'h003;
    localparam logic [9:0]  INDEX_REPLAY_TIMEOUT = 10'h004;

    // Port block at 0x100 + 0x10 * port, four words a port
    localparam logic [4:0]  PORT_BLOCK           = 5'b00010;
    localparam logic [1:0]  PORT_CTRL            = 2'd0;
    localparam logic [1:0]  PORT_STATUS          = 2'd1;
    localparam logic [1:0]  PORT_CRC_ERRORS      = 2'd2;
    localparam logic [1:0]  PORT_REPLAYS         = 2'd3;

    localparam logic [31:0] VERSION              = 32'h4C4C_5202;
    localparam logic [7:0]  PORT_ENABLE_RESET    = 8'hFF;
    localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'h0400;
    localparam logic [3:0]  RETRY_LIMIT_RESET    = 4'h7;

    // ========================================================================
    // Address phase
    // ========================================================================

    logic       access;
    logic       read_access;
    logic       write_pending;
    logic [9:0] address_index;

    // Only 32-bit NONSEQ and SEQ transfers act
    assign access      = ahb_hsel && ahb_hready && ahb_htrans[1] && (ahb_hsize == 3'd2);
    assign read_access = access && !ahb_hwrite;

    always_ff @(posedge clk) begin
        if (access) begin
            address_index <= ahb_haddr[11:2];
        end
    end

    // ========================================================================
    // Transfers held over the reset release
    // ========================================================================

    // A transfer whose address phase ends while the registers are in reset
    // is held with wait states. A read keeps the data of its address phase,
    // and a write is taken again from address_index at the first edge out
    // of reset. Both end their data phase at the next edge. While rst_pin_n
    // is low ahb_hreadyout is forced high, so a transfer captured then ends
    // at once (ahb_hready high) and is dropped, and a read returns 0.
    logic held;
    logic held_next;
    logic held_write;
    logic capture;
    logic waiting;
    logic retake;
    logic ready_q;

    assign capture   = access && rst_sync;
    assign waiting   = held && !ahb_hready;
    assign retake    = waiting && !rst_sync;
    assign held_next = waiting || capture;

    always_ff @(posedge clk) begin
        held    <= held_next;
        ready_q <= !held_next || retake;
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            held_write <= ahb_hwrite;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_sync) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= (access && ahb_hwrite) || (retake && held_write);
        end
    end

    // ========================================================================
    // Write decode, data phase
    // ========================================================================

    logic       write_port_enable;
    logic       write_irq_status;
    logic       write_irq_enable;
    logic       write_replay_timeout;
    logic       write_port_block;
    logic [7:0] write_port_select;
    logic [7:0] write_port_ctrl;
    logic [7:0] write_crc_errors;
    logic [7:0] write_replays;

    assign write_port_enable    = write_pending && (address_index == INDEX_PORT_ENABLE);
    assign write_irq_status     = write_pending && (address_index == INDEX_IRQ_STATUS);
    assign write_irq_enable     = write_pending && (address_index == INDEX_IRQ_ENABLE);
    assign write_replay_timeout = write_pending && (address_index == INDEX_REPLAY_TIMEOUT);
    assign write_port_block     = write_pending && (address_index[9:5] == PORT_BLOCK);

    assign write_port_select = 8'h01 << address_index[4:2];
    assign write_port_ctrl   = write_port_select & {8{write_port_block && (address_index[1:0] == PORT_CTRL)}};
    assign write_crc_errors  = write_port_select & {8{write_port_block && (address_index[1:0] == PORT_CRC_ERRORS)}};
    assign write_replays     = write_port_select & {8{write_port_block && (address_index[1:0] == PORT_REPLAYS)}};

    // ========================================================================
    // Status sample
    // ========================================================================

    // The sts_* inputs are clk_lnk registers that change at most once in
    // 16 clk_lnk cycles, or are levels, so one timed clk_fab sample is whole.
    logic [7:0]       link_up_sample;
    logic [7:0]       error_sample;
    logic [7:0]       replaying_sample;
    logic [7:0][15:0] crc_errors_sample;
    logic [7:0][15:0] replays_sample;
    logic [7:0]       error_rise;
    logic [7:0]       link_down;

    // The error sample is reset, so a port that is still in error after
    // rst_fab_n sets its IRQ_STATUS bit again.
    always_ff @(posedge clk) begin
        if (rst_sync) begin
            error_sample <= 8'h00;
        end else begin
            error_sample <= sts_error;
        end
    end

    always_ff @(posedge clk) begin
        link_up_sample    <= sts_link_up;
        replaying_sample  <= sts_replaying;
        crc_errors_sample <= sts_crc_errors;
        replays_sample    <= sts_replays;
    end

    assign error_rise = sts_error & ~error_sample;

    // The link-up sample has no reset, so a drop while llr_regs is in reset
    // is not reported after the release.
    assign link_down  = link_up_sample & ~sts_link_up;

    // ========================================================================
    // Control registers
    // ========================================================================

    logic [7:0]      port_enable;
    logic [15:0]     irq_status;
    logic [15:0]     irq_enable;
    logic [15:0]     replay_timeout;
    logic [7:0][3:0] retry_limit;
    logic [7:0]      clear_errors;
    logic [7:0]      clear_replays;
    logic            irq_request;

    logic [7:0]      port_enable_next;
    logic [15:0]     irq_status_next;
    logic [15:0]     irq_enable_next;
    logic [15:0]     replay_timeout_next;
    logic [7:0][3:0] retry_limit_next;

    assign port_enable_next    = write_port_enable ? ahb_hwdata[7:0] : port_enable;
    assign irq_enable_next     = write_irq_enable ? ahb_hwdata[15:0] : irq_enable;
    assign replay_timeout_next = write_replay_timeout ? ahb_hwdata[15:0] : replay_timeout;

    // A new error edge or link drop wins over a write-one-to-clear of the same bit
    assign irq_status_next = (irq_status & ~(write_irq_status ? ahb_hwdata[15:0] : 16'h0000)) | {link_down, error_rise};

    always_comb begin
        for (int port = 0; port < 8; port++) begin
            retry_limit_next[port] = write_port_ctrl[port] ? ahb_hwdata[3:0] : retry_limit[port];
        end
    end

    // rst_fab_n returns a clear toggle that stands at 1 to 0, and the
    // partition takes that change as one clear of its counter.
    always_ff @(posedge clk) begin
        if (rst_sync) begin
            port_enable    <= PORT_ENABLE_RESET;
            irq_status     <= 16'h0000;
            irq_enable     <= 16'h0000;
            replay_timeout <= REPLAY_TIMEOUT_RESET;
            retry_limit    <= {8{RETRY_LIMIT_RESET}};
            clear_errors   <= 8'h00;
            clear_replays  <= 8'h00;
            irq_request    <= 1'b0;
        end else begin
            port_enable    <= port_enable_next;
            irq_status     <= irq_status_next;
            irq_enable     <= irq_enable_next;
            replay_timeout <= replay_timeout_next;
            retry_limit    <= retry_limit_next;
            clear_errors   <= clear_errors ^ write_crc_errors;
            clear_replays  <= clear_replays ^ write_replays;
            irq_request    <= |(irq_status & irq_enable);
        end
    end

    assign cfg_enable         = port_enable;
    assign cfg_retry_limit    = retry_limit;
    assign cfg_replay_timeout = replay_timeout;
    assign cfg_clear_errors   = clear_errors;
    assign cfg_clear_replays  = clear_replays;

    // ========================================================================
    // Read data
    // ========================================================================

    // The read mux takes the next state of the control registers, so a read
    // in the data phase of a write to the same register returns the new value.
    logic [9:0]  read_index;
    logic [2:0]  read_port;
    logic [31:0] read_value;
    logic [31:0] read_data;

    assign read_index = ahb_haddr[11:2];
    assign read_port  = read_index[4:2];

    always_comb begin
        read_value = 32'h0000_0000;
        if (read_index[9:5] == PORT_BLOCK) begin
            case (read_index[1:0])
                PORT_CTRL:       read_value = {28'h0, retry_limit_next[read_port]};
                PORT_STATUS:     read_value = {29'h0, replaying_sample[read_port], error_sample[read_port], link_up_sample[read_port]};
                PORT_CRC_ERRORS: read_value = {16'h0, crc_errors_sample[read_port]};
                default:         read_value = {16'h0, replays_sample[read_port]};
            endcase
        end else begin
            case (read_index)
                INDEX_VERSION:        read_value = VERSION;
                INDEX_PORT_ENABLE:    read_value = {24'h0, port_enable_next};
                INDEX_IRQ_STATUS:     read_value = {16'h0, irq_status_next};
                INDEX_IRQ_ENABLE:     read_value = {16'h0, irq_enable_next};
                INDEX_REPLAY_TIMEOUT: read_value = {16'h0, replay_timeout_next};
                default:              read_value = 32'h0000_0000;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (read_access) begin
            read_data <= read_value;
        end else if (!waiting) begin
            read_data <= 32'h0000_0000;
        end
    end

    // ========================================================================
    // Bus outputs
    // ========================================================================

    // ahb_hreadyout is high at once while the reset pin is asserted, as
    // AHB-Lite asks during the bus reset. The synchronizer's output would
    // release it two edges late and let a held transfer end without acting.
    assign ahb_hrdata    = read_data & {32{ready_q}};
    assign ahb_hreadyout = ready_q || !rst_pin_n;
    assign ahb_hresp     = 1'b0;

    // The request register sees no clk_fab edge while rst_lnk_n holds the
    // dividers, so the asynchronous reset forces irq low at once.
    assign irq = irq_request && rst_async_n;

endmodule
