// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ps/100fs

module xcheck_tb;

    // ========================================================================
    // Timing and sequence
    // ========================================================================

    localparam realtime CLK_LOW_PS      = 444.5;
    localparam realtime CLK_HIGH_PS     = 444.4;
    localparam realtime SAMPLE_DELAY_PS = 222.2;
    localparam realtime RESET_FALL_PS   = 100.0;

    localparam int LNK_RESET_CYCLES  = 8;
    localparam int FAB_RELEASE_CYCLE = 22;
    localparam int SB_RELEASE_CYCLE  = 38;
    localparam int DIVIDED_MIN_EDGES = 8;
    localparam int FAB_QUIET_EDGES   = 4;
    localparam int AHB_FIRST_EDGE    = 5;
    localparam int AHB_HELD_EDGE     = 2;
    localparam int AHB_LAST_EDGE     = 6;
    localparam int RUN_CYCLES        = 400;
    localparam int RESET_RUN_CYCLES  = 300;
    localparam int MAX_CYCLES        = 4000;
    localparam int REPORT_LIMIT      = 10;
    localparam int VERSION_READS     = 4;

    localparam logic [31:0] VERSION  = 32'h4C4C_5202;

    // ========================================================================
    // Design pins
    // ========================================================================

    logic          clk_lnk;
    logic          clk_scan;
    logic          clk_fab_out;
    logic          clk_sb_out;
    logic          rst_lnk_n;
    logic          rst_fab_n;
    logic          rst_sb_n;
    logic          scan_mode;
    logic          scan_en;
    logic [35:0]   scan_in;
    logic [35:0]   scan_out;
    logic [1023:0] phy_tx_data;
    logic [7:0]    phy_tx_valid;
    logic [1023:0] phy_rx_data;
    logic [7:0]    phy_rx_valid;
    logic [255:0]  sb_tx_msg;
    logic [7:0]    sb_tx_valid;
    logic [255:0]  sb_rx_msg;
    logic [7:0]    sb_rx_valid;
    logic [2047:0] fab_tx_data;
    logic [7:0]    fab_tx_valid;
    logic [7:0]    fab_tx_ready;
    logic [2047:0] fab_rx_data;
    logic [7:0]    fab_rx_valid;
    logic [7:0]    fab_rx_ready;
    logic          ahb_hsel;
    logic [11:0]   ahb_haddr;
    logic [1:0]    ahb_htrans;
    logic          ahb_hwrite;
    logic [2:0]    ahb_hsize;
    logic [31:0]   ahb_hwdata;
    logic          ahb_hready;
    logic [31:0]   ahb_hrdata;
    logic          ahb_hreadyout;
    logic          ahb_hresp;
    logic          irq;

    cecina_llr dut (.*);

    // ========================================================================
    // Clock and quiet inputs
    // ========================================================================

    always begin
        #(CLK_LOW_PS)  clk_lnk = 1'b1;
        #(CLK_HIGH_PS) clk_lnk = 1'b0;
    end

    task automatic bus_idle();
        ahb_hsel   = 1'b0;
        ahb_haddr  = 12'h000;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize  = 3'd2;
        ahb_hwdata = 32'h0000_0000;
    endtask

    // The block is the only slave on the bus
    assign ahb_hready = ahb_hreadyout;

    // The resets start high and fall before the first clk_lnk edge. A
    // two-state start may hold a pin at 0 from time 0, and the asynchronous
    // flops act only on a falling edge.
    initial begin
        clk_lnk      = 1'b0;
        clk_scan     = 1'b0;
        scan_mode    = 1'b0;
        scan_en      = 1'b0;
        scan_in      = '0;
        phy_rx_data  = '0;
        phy_rx_valid = '0;
        sb_rx_msg    = '0;
        sb_rx_valid  = '0;
        fab_tx_data  = '0;
        fab_tx_valid = '0;
        fab_rx_ready = '1;
        bus_idle();
        rst_lnk_n    = 1'b1;
        rst_fab_n    = 1'b1;
        rst_sb_n     = 1'b1;
        #(RESET_FALL_PS);
        rst_lnk_n    = 1'b0;
        rst_fab_n    = 1'b0;
        rst_sb_n     = 1'b0;
        #(SAMPLE_DELAY_PS);
        reset_checks();
    end

    // ========================================================================
    // Sequence state
    // ========================================================================

    int  cycle;
    int  fab_edges;
    int  sb_edges;
    int  fab_release_edges;
    bit  fab_released;
    bit  check_known;
    bit  bus_held;

    // ========================================================================
    // Check rows
    // ========================================================================

    typedef enum int {
        KNOWN_PHY_TX_VALID,
        KNOWN_SB_TX_VALID,
        KNOWN_FAB_TX_READY,
        KNOWN_FAB_RX_VALID,
        KNOWN_HREADYOUT,
        KNOWN_HRESP,
        KNOWN_IRQ,
        KNOWN_CLK_FAB_OUT,
        KNOWN_CLK_SB_OUT,
        KNOWN_SCAN_OUT,
        DATA_PHY_TX,
        DATA_SB_TX,
        DATA_FAB_RX,
        DATA_HRDATA,
        ZERO_PHY_TX_VALID,
        ZERO_SB_TX_VALID,
        ZERO_FAB_TX_READY,
        ZERO_FAB_RX_VALID,
        ZERO_IRQ,
        READY_IN_RESET,
        BUS_RESPONSE,
        HELD_READ,
        HELD_FAB,
        HELD_SB,
        RUNS_CLK_FAB,
        RUNS_CLK_SB,
        ROW_COUNT
    } row_t;

    string row_signal   [ROW_COUNT];
    string row_rule     [ROW_COUNT];
    bit    row_required [ROW_COUNT];
    int    row_samples  [ROW_COUNT];
    int    row_failures [ROW_COUNT];

    function automatic void define_row(row_t row, string signal, string rule, bit required);
        row_signal[row]   = signal;
        row_rule[row]     = rule;
        row_required[row] = required;
    endfunction

    initial begin
        define_row(KNOWN_PHY_TX_VALID, "phy_tx_valid",  "known after release",                1);
        define_row(KNOWN_SB_TX_VALID,  "sb_tx_valid",   "known after release",                1);
        define_row(KNOWN_FAB_TX_READY, "fab_tx_ready",  "known after release",                1);
        define_row(KNOWN_FAB_RX_VALID, "fab_rx_valid",  "known after release",                1);
        define_row(KNOWN_HREADYOUT,    "ahb_hreadyout", "known after release",                1);
        define_row(KNOWN_HRESP,        "ahb_hresp",     "known after release",                1);
        define_row(KNOWN_IRQ,          "irq",           "known after release",                1);
        define_row(KNOWN_CLK_FAB_OUT,  "clk_fab_out",   "known after release",                1);
        define_row(KNOWN_CLK_SB_OUT,   "clk_sb_out",    "known after release",                1);
        define_row(KNOWN_SCAN_OUT,     "scan_out",      "known after release",                1);
        define_row(DATA_PHY_TX,        "phy_tx_data",   "known while its valid is 1",         0);
        define_row(DATA_SB_TX,         "sb_tx_msg",     "known while its valid is 1",         1);
        define_row(DATA_FAB_RX,        "fab_rx_data",   "known while its valid is 1",         0);
        define_row(DATA_HRDATA,        "ahb_hrdata",    "VERSION in the read data phase",     1);
        define_row(ZERO_PHY_TX_VALID,  "phy_tx_valid",  "0 while rst_lnk_n is low",           1);
        define_row(ZERO_SB_TX_VALID,   "sb_tx_valid",   "0 while rst_sb_n is low",            1);
        define_row(ZERO_FAB_TX_READY,  "fab_tx_ready",  "0 in rst_fab_n and 4 clk_fab after", 1);
        define_row(ZERO_FAB_RX_VALID,  "fab_rx_valid",  "0 in rst_fab_n and 4 clk_fab after", 1);
        define_row(ZERO_IRQ,           "irq",           "0 while rst_fab_n is low",           1);
        define_row(READY_IN_RESET,     "ahb_hreadyout", "1 while rst_fab_n is low",           1);
        define_row(BUS_RESPONSE,       "hreadyout/resp", "OKAY, 1 but in a held read",        1);
        define_row(HELD_READ,          "ahb_hreadyout", "read at edge 2 ends at edge 6",      1);
        define_row(HELD_FAB,           "rst_fab_n",     "held for 8 clk_fab edges",           1);
        define_row(HELD_SB,            "rst_sb_n",      "held for 8 clk_sb edges",            1);
        define_row(RUNS_CLK_FAB,       "clk_fab_out",   "rising edges after release",         1);
        define_row(RUNS_CLK_SB,        "clk_sb_out",    "rising edges after release",         1);
    end

    function automatic void record(row_t row, bit pass, string value);
        row_samples[row]++;
        if (!pass) begin
            row_failures[row]++;
            if (row_failures[row] <= REPORT_LIMIT) begin
                $display("xcheck: cycle %0d (%0.1f ps): %s not %s, value %s",
                         cycle, $realtime, row_signal[row], row_rule[row], value);
            end
        end
    endfunction

    // ========================================================================
    // Edge counts
    // ========================================================================

    always @(posedge clk_lnk) begin
        cycle++;
    end

    // An edge counts only where the clock reaches a known 1
    always @(posedge clk_fab_out) begin
        if (clk_fab_out === 1'b1) begin
            fab_edges++;
            if (check_known) record(RUNS_CLK_FAB, 1'b1, "");
        end
    end

    always @(posedge clk_sb_out) begin
        if (clk_sb_out === 1'b1) begin
            sb_edges++;
            if (check_known) record(RUNS_CLK_SB, 1'b1, "");
        end
    end

    // ========================================================================
    // Output sample, a quarter period after each clk_lnk edge
    // ========================================================================

    function automatic bit fab_quiet();
        return (rst_fab_n !== 1'b1)
            || (fab_released && (fab_edges - fab_release_edges < FAB_QUIET_EDGES));
    endfunction

    function automatic void reset_checks();
        if (rst_lnk_n !== 1'b1) begin
            record(ZERO_PHY_TX_VALID, phy_tx_valid === 8'h00, $sformatf("%b", phy_tx_valid));
        end
        if (rst_sb_n !== 1'b1) begin
            record(ZERO_SB_TX_VALID, sb_tx_valid === 8'h00, $sformatf("%b", sb_tx_valid));
        end
        if (fab_quiet()) begin
            record(ZERO_FAB_TX_READY, fab_tx_ready === 8'h00, $sformatf("%b", fab_tx_ready));
            record(ZERO_FAB_RX_VALID, fab_rx_valid === 8'h00, $sformatf("%b", fab_rx_valid));
        end
        if (rst_fab_n !== 1'b1) begin
            record(ZERO_IRQ, irq === 1'b0, $sformatf("%b", irq));
            record(READY_IN_RESET, ahb_hreadyout === 1'b1, $sformatf("%b", ahb_hreadyout));
        end
    endfunction

    function automatic void sample_outputs();
        record(BUS_RESPONSE, ((ahb_hreadyout === 1'b1) || bus_held) && (ahb_hresp === 1'b0),
               $sformatf("%b/%b", ahb_hreadyout, ahb_hresp));
        reset_checks();

        // Control outputs
        if (check_known) begin
            record(KNOWN_PHY_TX_VALID, !$isunknown(phy_tx_valid),  $sformatf("%b", phy_tx_valid));
            record(KNOWN_SB_TX_VALID,  !$isunknown(sb_tx_valid),   $sformatf("%b", sb_tx_valid));
            record(KNOWN_FAB_TX_READY, !$isunknown(fab_tx_ready),  $sformatf("%b", fab_tx_ready));
            record(KNOWN_FAB_RX_VALID, !$isunknown(fab_rx_valid),  $sformatf("%b", fab_rx_valid));
            record(KNOWN_HREADYOUT,    !$isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout));
            record(KNOWN_HRESP,        !$isunknown(ahb_hresp),     $sformatf("%b", ahb_hresp));
            record(KNOWN_IRQ,          !$isunknown(irq),           $sformatf("%b", irq));
            record(KNOWN_CLK_FAB_OUT,  !$isunknown(clk_fab_out),   $sformatf("%b", clk_fab_out));
            record(KNOWN_CLK_SB_OUT,   !$isunknown(clk_sb_out),    $sformatf("%b", clk_sb_out));
            record(KNOWN_SCAN_OUT,     !$isunknown(scan_out),      $sformatf("%h", scan_out));
        end

        // Data outputs of each port while their valid is 1
        for (int port = 0; port < 8; port++) begin
            if (phy_tx_valid[port] === 1'b1) begin
                record(DATA_PHY_TX, !$isunknown(phy_tx_data[128*port +: 128]),
                       $sformatf("port %0d %h", port, phy_tx_data[128*port +: 128]));
            end
            if (sb_tx_valid[port] === 1'b1) begin
                record(DATA_SB_TX, !$isunknown(sb_tx_msg[32*port +: 32]),
                       $sformatf("port %0d %h", port, sb_tx_msg[32*port +: 32]));
            end
            if (fab_rx_valid[port] === 1'b1) begin
                record(DATA_FAB_RX, !$isunknown(fab_rx_data[256*port +: 256]),
                       $sformatf("port %0d %h", port, fab_rx_data[256*port +: 256]));
            end
        end
    endfunction

    always @(posedge clk_lnk) begin
        #(SAMPLE_DELAY_PS);
        sample_outputs();
    end

    // ========================================================================
    // Sequence steps
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk_lnk);
    endtask

    // Waits until the counted divided-clock edges pass a target, then stops
    // at the next clk_lnk falling edge, where the resets change.
    task automatic wait_fab_edges(int target);
        do begin
            @(posedge clk_lnk);
            #(SAMPLE_DELAY_PS);
        end while (fab_edges < target);
        @(negedge clk_lnk);
    endtask

    task automatic wait_sb_edges(int target);
        do begin
            @(posedge clk_lnk);
            #(SAMPLE_DELAY_PS);
        end while (sb_edges < target);
        @(negedge clk_lnk);
    endtask

    task automatic release_fab(int held_from);
        rst_fab_n         = 1'b1;
        fab_released      = 1'b1;
        fab_release_edges = fab_edges;
        record(HELD_FAB, fab_edges - held_from >= DIVIDED_MIN_EDGES,
               $sformatf("%0d edges", fab_edges - held_from));
        $display("xcheck: cycle %0d: rst_fab_n released after %0d clk_fab edges",
                 cycle, fab_edges - held_from);
    endtask

    task automatic release_sb(int held_from);
        rst_sb_n = 1'b1;
        record(HELD_SB, sb_edges - held_from >= DIVIDED_MIN_EDGES,
               $sformatf("%0d edges", sb_edges - held_from));
        $display("xcheck: cycle %0d: rst_sb_n released after %0d clk_sb edges",
                 cycle, sb_edges - held_from);
    endtask

    // One NONSEQ word read of VERSION. Its address phase ends at clk_fab
    // edge first_edge after the last release of rst_fab_n, or at the next
    // edge if that has passed. A read whose address phase ends before
    // AHB_FIRST_EDGE waits, and its data phase must end at AHB_LAST_EDGE.
    // The data is checked in the last cycle of the data phase.
    task automatic read_version(string label, int first_edge);
        int address_edge;
        int waits;
        int waits_due;
        do begin
            @(posedge clk_fab_out);
            #(SAMPLE_DELAY_PS);
        end while (fab_edges - fab_release_edges < first_edge - 1);

        ahb_hsel     = 1'b1;
        ahb_haddr    = 12'h000;
        ahb_htrans   = 2'b10;
        ahb_hwrite   = 1'b0;
        ahb_hsize    = 3'd2;
        address_edge = fab_edges - fab_release_edges + 1;
        waits_due    = (address_edge < AHB_FIRST_EDGE) ? AHB_LAST_EDGE - address_edge - 1 : 0;
        bus_held     = waits_due > 0;

        @(posedge clk_fab_out);
        #(SAMPLE_DELAY_PS);
        bus_idle();
        waits = 0;
        while (ahb_hreadyout !== 1'b1 && waits <= waits_due) begin
            waits++;
            @(posedge clk_fab_out);
            #(SAMPLE_DELAY_PS);
        end
        bus_held = 1'b0;
        if (waits_due > 0) begin
            record(HELD_READ, waits == waits_due, $sformatf("%0d wait states, %0d due", waits, waits_due));
        end
        record(DATA_HRDATA, (ahb_hreadyout === 1'b1) && (ahb_hrdata === VERSION), $sformatf("%h", ahb_hrdata));
        $display("xcheck: cycle %0d: VERSION read %s, address phase at clk_fab edge %0d after release, %0d wait states, hrdata %h",
                 cycle, label, address_edge, waits, ahb_hrdata);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    int held_from;

    initial begin
        // Power-up, all three resets low from time 0
        wait_cycles(LNK_RESET_CYCLES);
        @(negedge clk_lnk);
        rst_lnk_n = 1'b1;
        $display("xcheck: cycle %0d: rst_lnk_n released after %0d clk_lnk cycles", cycle, LNK_RESET_CYCLES);

        wait_cycles(FAB_RELEASE_CYCLE);
        @(negedge clk_lnk);
        release_fab(0);

        wait_cycles(SB_RELEASE_CYCLE - FAB_RELEASE_CYCLE);
        @(negedge clk_lnk);
        release_sb(0);

        // Control outputs are checked from the first sample after the last release
        check_known = 1'b1;
        $display("xcheck: cycle %0d: known check starts", cycle + 1);
        read_version("after power-up", AHB_FIRST_EDGE);
        wait_cycles(RUN_CYCLES);

        // rst_lnk_n alone. Each reset is also checked before the next
        // clk_lnk edge, where only the asynchronous path can force the outputs.
        @(negedge clk_lnk);
        rst_lnk_n = 1'b0;
        #(SAMPLE_DELAY_PS);
        reset_checks();
        wait_cycles(LNK_RESET_CYCLES);
        @(negedge clk_lnk);
        rst_lnk_n = 1'b1;
        $display("xcheck: cycle %0d: rst_lnk_n released after %0d clk_lnk cycles", cycle, LNK_RESET_CYCLES);
        read_version("after rst_lnk_n", AHB_FIRST_EDGE);
        wait_cycles(RESET_RUN_CYCLES);

        // rst_fab_n alone
        @(negedge clk_lnk);
        rst_fab_n = 1'b0;
        #(SAMPLE_DELAY_PS);
        reset_checks();
        held_from = fab_edges;
        wait_fab_edges(held_from + DIVIDED_MIN_EDGES);
        release_fab(held_from);
        read_version("after rst_fab_n", AHB_HELD_EDGE);
        wait_cycles(RESET_RUN_CYCLES);

        // rst_sb_n alone
        @(negedge clk_lnk);
        rst_sb_n = 1'b0;
        #(SAMPLE_DELAY_PS);
        reset_checks();
        held_from = sb_edges;
        wait_sb_edges(held_from + DIVIDED_MIN_EDGES);
        release_sb(held_from);
        read_version("after rst_sb_n", AHB_FIRST_EDGE);
        wait_cycles(RESET_RUN_CYCLES);

        report();
        $finish;
    end

    initial begin
        wait_cycles(MAX_CYCLES);
        $error("XCHECK FAIL: time-out at cycle %0d", cycle);
        $finish;
    end

    // ========================================================================
    // Report
    // ========================================================================

    function automatic string pad(string text, int width);
        string padded;
        padded = text;
        while (padded.len() < width) begin
            padded = {padded, " "};
        end
        return padded;
    endfunction

    task automatic report();
        int failures;
        int unexercised;

        failures    = 0;
        unexercised = 0;
        $display("");
        $display("Row  %s  %s   Samples  Failures", pad("Signal", 15), pad("Check", 35));
        $display("---  ---------------  -----------------------------------  --------  --------");
        for (int row = 0; row < ROW_COUNT; row++) begin
            $display("%3d  %s  %s  %8d  %8d%s", row + 1, pad(row_signal[row], 15), pad(row_rule[row], 35),
                     row_samples[row], row_failures[row],
                     (row_samples[row] == 0) ? (row_required[row] ? "  never sampled" : "  not exercised") : "");
            failures += row_failures[row];
            if (row_required[row] && (row_samples[row] == 0)) begin
                unexercised++;
            end
        end
        $display("");

        if (row_samples[DATA_HRDATA] != VERSION_READS) begin
            unexercised++;
        end

        if ((failures == 0) && (unexercised == 0)) begin
            $display("XCHECK PASS: %0d rows, %0d clk_lnk cycles, no failure", ROW_COUNT, cycle);
        end else begin
            $error("XCHECK FAIL: %0d failures, %0d required checks not run", failures, unexercised);
        end
    endtask

endmodule
