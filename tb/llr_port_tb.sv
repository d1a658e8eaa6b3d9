// ============================================================================
// llr_port_tb.sv : partition bench, lnk resets skewed by one edge
// ============================================================================

`timescale 1ns/1ps

module llr_port_tb;

    import llr_tb_pkg::*;
    import llr_scoreboard_pkg::*;

    localparam int PORT = 0;

    // Reset values of PORT_CTRL and REPLAY_TIMEOUT
    localparam logic [3:0]  RETRY_LIMIT    = 4'd7;
    localparam logic [15:0] REPLAY_TIMEOUT = 16'd1024;

    localparam int  LNK_RESET_CYCLES = 8;
    localparam int  FIRST_OFFSET     = -2;
    localparam int  LAST_OFFSET      = 5;
    localparam int  BURST_FLITS      = 3;
    localparam real EDGE_MARGIN_NS   = 0.05;
    localparam int  UP_LIMIT         = 3000;
    localparam int  RESUME_CYCLES    = 400;
    localparam int  RESUME_FLITS     = 8;
    localparam int  DRAIN_LIMIT      = 4000;

    // ========================================================================
    // Pins and nets
    // ========================================================================

    logic         clk_lnk;
    logic         rst_lnk_n;
    logic         rst_lnk_top_n;
    logic         rst_fab_n;
    logic         rst_sb_n;

    logic         clk_lnk_top;
    logic [7:0]   clk_lnk_port;
    logic [7:0]   clk_fab_port;
    logic [7:0]   clk_sb_port;
    logic [7:0]   clk_lnk_bank;
    logic         clk_fab_out;
    logic         clk_sb_out;

    logic [127:0] phy_tx_data;
    logic         phy_tx_valid;
    logic [127:0] phy_rx_data;
    logic         phy_rx_valid;
    logic [31:0]  sb_tx_msg;
    logic         sb_tx_valid;
    logic [31:0]  sb_rx_msg;
    logic         sb_rx_valid;
    logic [255:0] fab_tx_data;
    logic         fab_tx_valid;
    logic         fab_tx_ready;
    logic [255:0] fab_rx_data;
    logic         fab_rx_valid;
    logic         fab_rx_ready;

    logic         bk_wr_en;
    logic [8:0]   bk_wr_addr;
    logic [127:0] bk_wr_data;
    logic         bk_rd_en;
    logic [8:0]   bk_rd_addr;
    logic [127:0] bk_rd_data;

    logic         sts_link_up;
    logic         sts_error;
    logic         sts_replaying;
    logic [15:0]  sts_crc_errors;
    logic [15:0]  sts_replays;

    // ========================================================================
    // Top-level surroundings of one port
    // ========================================================================

    logic rst_lnk_async_n;
    logic rst_lnk_sync_n;
    logic rst_lnk_sync;

    llr_clk_gen u_clk_gen (
        .clk_lnk      (clk_lnk),
        .clk_scan     (1'b0),
        .scan_mode    (1'b0),
        .rst_lnk_sync (rst_lnk_sync),
        .clk_lnk_top  (clk_lnk_top),
        .clk_fab_regs (),
        .clk_lnk_port (clk_lnk_port),
        .clk_fab_port (clk_fab_port),
        .clk_sb_port  (clk_sb_port),
        .clk_lnk_bank (clk_lnk_bank),
        .clk_fab_out  (clk_fab_out),
        .clk_sb_out   (clk_sb_out)
    );

    // The top's lnk synchronizer takes its own reset wire
    llr_rst_sync u_rst_lnk_async (
        .clk       (clk_lnk_top),
        .rst_in_n  (rst_lnk_top_n),
        .rst_out_n (rst_lnk_async_n)
    );

    llr_sync u_rst_lnk_sync (
        .clk (clk_lnk_top),
        .d   (rst_lnk_async_n),
        .q   (rst_lnk_sync_n)
    );

    assign rst_lnk_sync = !rst_lnk_sync_n;

    logic         even_chip_enable;
    logic         even_write_enable;
    logic [7:0]   even_address;
    logic [127:0] even_read_data;
    logic         odd_chip_enable;
    logic         odd_write_enable;
    logic [7:0]   odd_address;
    logic [127:0] odd_read_data;
    logic [127:0] bank_write_data;

    llr_bank_ctrl u_bank_ctrl (
        .clk               (clk_lnk_bank[PORT]),
        .rst_sync          (rst_lnk_sync),
        .bk_wr_en          (bk_wr_en),
        .bk_wr_addr        (bk_wr_addr),
        .bk_wr_data        (bk_wr_data),
        .bk_rd_en          (bk_rd_en),
        .bk_rd_addr        (bk_rd_addr),
        .bk_rd_data        (bk_rd_data),
        .even_chip_enable  (even_chip_enable),
        .even_write_enable (even_write_enable),
        .even_address      (even_address),
        .even_read_data    (even_read_data),
        .odd_chip_enable   (odd_chip_enable),
        .odd_write_enable  (odd_write_enable),
        .odd_address       (odd_address),
        .odd_read_data     (odd_read_data),
        .write_data        (bank_write_data)
    );

    llr_sram_256x128 u_bank_even (
        .clk          (clk_lnk_bank[PORT]),
        .chip_enable  (even_chip_enable),
        .write_enable (even_write_enable),
        .address      (even_address),
        .write_data   (bank_write_data),
        .read_data    (even_read_data)
    );

    llr_sram_256x128 u_bank_odd (
        .clk          (clk_lnk_bank[PORT]),
        .chip_enable  (odd_chip_enable),
        .write_enable (odd_write_enable),
        .address      (odd_address),
        .write_data   (bank_write_data),
        .read_data    (odd_read_data)
    );

    // ========================================================================
    // Reference top
    // ========================================================================

    // The whole top on the top's reset wire with its other inputs idle. Its
    // forwarded clocks must rise at the same edges as those of the clock
    // generator above, so that a change to the top's lnk reset path shows.
    logic ref_clk_fab_out;
    logic ref_clk_sb_out;

    cecina_llr u_top_reference (
        .clk_lnk       (clk_lnk),
        .clk_scan      (1'b0),
        .clk_fab_out   (ref_clk_fab_out),
        .clk_sb_out    (ref_clk_sb_out),
        .rst_lnk_n     (rst_lnk_top_n),
        .rst_fab_n     (rst_fab_n),
        .rst_sb_n      (rst_sb_n),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       ('0),
        .scan_out      (),
        .phy_tx_data   (),
        .phy_tx_valid  (),
        .phy_rx_data   ('0),
        .phy_rx_valid  ('0),
        .sb_tx_msg     (),
        .sb_tx_valid   (),
        .sb_rx_msg     ('0),
        .sb_rx_valid   ('0),
        .fab_tx_data   ('0),
        .fab_tx_valid  ('0),
        .fab_tx_ready  (),
        .fab_rx_data   (),
        .fab_rx_valid  (),
        .fab_rx_ready  ('0),
        .ahb_hsel      (1'b0),
        .ahb_haddr     ('0),
        .ahb_htrans    ('0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     ('0),
        .ahb_hwdata    ('0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .irq           ()
    );

    // ========================================================================
    // Partition
    // ========================================================================

    llr_port dut (
        .clk_lnk            (clk_lnk_port[PORT]),
        .clk_fab            (clk_fab_port[PORT]),
        .clk_sb             (clk_sb_port[PORT]),
        .rst_lnk_n          (rst_lnk_n),
        .rst_fab_n          (rst_fab_n),
        .rst_sb_n           (rst_sb_n),
        .scan_mode          (1'b0),
        .scan_en            (1'b0),
        .scan_in            (4'd0),
        .scan_out           (),
        .phy_tx_data        (phy_tx_data),
        .phy_tx_valid       (phy_tx_valid),
        .phy_rx_data        (phy_rx_data),
        .phy_rx_valid       (phy_rx_valid),
        .sb_tx_msg          (sb_tx_msg),
        .sb_tx_valid        (sb_tx_valid),
        .sb_rx_msg          (sb_rx_msg),
        .sb_rx_valid        (sb_rx_valid),
        .fab_tx_data        (fab_tx_data),
        .fab_tx_valid       (fab_tx_valid),
        .fab_tx_ready       (fab_tx_ready),
        .fab_rx_data        (fab_rx_data),
        .fab_rx_valid       (fab_rx_valid),
        .fab_rx_ready       (fab_rx_ready),
        .bk_wr_en           (bk_wr_en),
        .bk_wr_addr         (bk_wr_addr),
        .bk_wr_data         (bk_wr_data),
        .bk_rd_en           (bk_rd_en),
        .bk_rd_addr         (bk_rd_addr),
        .bk_rd_data         (bk_rd_data),
        .cfg_enable         (1'b1),
        .cfg_retry_limit    (RETRY_LIMIT),
        .cfg_replay_timeout (REPLAY_TIMEOUT),
        .cfg_clear_errors   (1'b0),
        .cfg_clear_replays  (1'b0),
        .sts_link_up        (sts_link_up),
        .sts_error          (sts_error),
        .sts_replaying      (sts_replaying),
        .sts_crc_errors     (sts_crc_errors),
        .sts_replays        (sts_replays)
    );

    // ========================================================================
    // Models
    // ========================================================================

    llr_partner #(
        .PORT (PORT)
    ) u_partner (
        .clk_lnk     (clk_lnk),
        .clk_sb      (clk_sb_out),
        .rst_lnk_n   (rst_lnk_n),
        .rx_data     (phy_tx_data),
        .rx_valid    (phy_tx_valid),
        .tx_data     (phy_rx_data),
        .tx_valid    (phy_rx_valid),
        .sb_rx_msg   (sb_tx_msg),
        .sb_rx_valid (sb_tx_valid),
        .sb_tx_msg   (sb_rx_msg),
        .sb_tx_valid (sb_rx_valid)
    );

    llr_fabric #(
        .PORT (PORT)
    ) u_fabric (
        .clk_fab   (clk_fab_out),
        .rst_fab_n (rst_fab_n),
        .tx_data   (fab_tx_data),
        .tx_valid  (fab_tx_valid),
        .tx_ready  (fab_tx_ready),
        .rx_data   (fab_rx_data),
        .rx_valid  (fab_rx_valid),
        .rx_ready  (fab_rx_ready)
    );

    // ========================================================================
    // Clock and run control
    // ========================================================================

    real     period_ns;
    realtime high_time;
    realtime low_time;
    longint  watchdog_cycles;
    bit      powered_up;

    initial begin
        period_ns = 0.8889;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_time = $rtoi(period_ns * 500.0) / 1000.0;
        low_time  = period_ns - high_time;
        clk_lnk   = 0;
        forever begin
            #(low_time) clk_lnk = 1;
            #(high_time) clk_lnk = 0;
        end
    end

    // Every reset flop sees the first assertion
    initial begin
        rst_lnk_n     = 1;
        rst_lnk_top_n = 1;
        rst_fab_n     = 1;
        rst_sb_n      = 1;
        #0.05;
        rst_lnk_n     = 0;
        rst_lnk_top_n = 0;
        rst_fab_n     = 0;
        rst_sb_n      = 0;
    end

    // ========================================================================
    // Monitors
    // ========================================================================

    // Edges counted, beats registered at phy_rx, and the edge and header of
    // the last beat 0
    int         rx_beat;
    longint     rx_beat0_edge;
    logic [7:0] rx_beat0_header;

    always @(posedge clk_lnk) begin
        cycle++;
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: sweep still going after %0d cycles", watchdog_cycles));
            finish_run();
        end
        if (!phy_rx_valid) begin
            rx_beat = 0;
        end else begin
            if (rx_beat == 0) begin
                rx_beat0_edge     = cycle;
                rx_beat0_header   = phy_rx_data[7:0];
            end
            rx_beat = (rx_beat + 1) % 16;
        end
    end

    // clk_lnk edges at which the divided clocks rose, judged a half cycle
    // later, for the clock generator and for the reference top
    int     fab_rises;
    int     sb_rises;
    int     ref_fab_rises;
    int     ref_sb_rises;
    int     fab_rises_seen;
    int     sb_rises_seen;
    int     ref_fab_rises_seen;
    int     ref_sb_rises_seen;
    longint last_sb_edge;
    int     clock_mismatches;

    always @(posedge clk_fab_out) begin
        fab_rises++;
    end

    always @(posedge clk_sb_out) begin
        sb_rises++;
    end

    always @(posedge ref_clk_fab_out) begin
        ref_fab_rises++;
    end

    always @(posedge ref_clk_sb_out) begin
        ref_sb_rises++;
    end

    always @(negedge clk_lnk) begin
        bit fab_rose;
        bit sb_rose;
        bit ref_fab_rose;
        bit ref_sb_rose;
        fab_rose     = fab_rises != fab_rises_seen;
        sb_rose      = sb_rises != sb_rises_seen;
        ref_fab_rose = ref_fab_rises != ref_fab_rises_seen;
        ref_sb_rose  = ref_sb_rises != ref_sb_rises_seen;
        if (sb_rose) begin
            last_sb_edge = cycle;
        end
        if (powered_up && (fab_rose != ref_fab_rose || sb_rose != ref_sb_rose)) begin
            clock_mismatches++;
            if (clock_mismatches <= 4) begin
                fail($sformatf("bench: divided clocks of the clock generator and of cecina_llr differ at edge %0d (clk_fab rose %0d and %0d, clk_sb %0d and %0d)",
                               cycle, fab_rose, ref_fab_rose, sb_rose, ref_sb_rose));
            end
        end
        fab_rises_seen     = fab_rises;
        sb_rises_seen      = sb_rises;
        ref_fab_rises_seen = ref_fab_rises;
        ref_sb_rises_seen  = ref_sb_rises;
    end

    // Edge parity of the divided clocks while they run
    function automatic int sb_phase_at(longint lnk_edge);
        return int'((lnk_edge - last_sb_edge) % 4);
    endfunction

    // First edge that sees the partition's wire, and the edge after which
    // the top's synchronous reset is first high
    longint port_seen_edge = -1;
    longint top_sync_edge  = -1;

    always @(negedge rst_lnk_n) begin
        port_seen_edge = cycle + 1;
    end

    always @(negedge rst_lnk_top_n) begin
        top_sync_edge = -1;
    end

    always @(negedge clk_lnk) begin
        if (rst_lnk_sync && top_sync_edge < 0) begin
            top_sync_edge = cycle;
        end
    end

    // Quiet outputs in reset, status registers cleared once the reset acts,
    // and no error state at any time
    always @(negedge clk_lnk) begin
        if (!rst_lnk_n || !rst_lnk_top_n || !rst_fab_n || !rst_sb_n) begin
            last_reset_cycle = cycle;
        end
        if (!rst_lnk_n) begin
            check(!phy_tx_valid, "phy_tx_valid during rst_lnk_n");
        end
        if (powered_up) begin
            check(!$isunknown({phy_tx_valid, sb_tx_valid, fab_tx_ready, fab_rx_valid, sts_link_up, sts_error}),
                  "a control output is unknown after reset");
            check(!sts_error, "the port entered its error state");
            if (!rst_lnk_n && cycle >= port_seen_edge + 2) begin
                check(!sts_link_up && !sts_replaying && sts_crc_errors == 0 && sts_replays == 0,
                      $sformatf("status not cleared %0d edges into rst_lnk_n: link_up %0d replaying %0d crc_errors %0d replays %0d",
                                cycle - port_seen_edge + 1, sts_link_up, sts_replaying, sts_crc_errors,
                                sts_replays));
            end
        end
    end

    always @(negedge rst_fab_n) begin
        fab_reset_start = cycle;
        fab_in_reset    = 1;
    end

    always @(posedge rst_fab_n) begin
        fab_reset_end = cycle;
        fab_in_reset  = 0;
    end

    // ========================================================================
    // Steps
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk_lnk);
    endtask

    // Just after the models have acted at a falling edge
    task automatic after_models();
        @(negedge clk_lnk);
        #0.01;
    endtask

    task automatic wait_edge(longint lnk_edge);
        while (cycle < lnk_edge) begin
            @(negedge clk_lnk);
        end
    endtask

    task automatic power_up();
        wait_cycles(12);
        #0.2;
        rst_lnk_n     = 1;
        rst_lnk_top_n = 1;
        wait_cycles(24);
        #0.2;
        rst_fab_n = 1;
        wait_cycles(16);
        #0.2;
        rst_sb_n = 1;
        wait_cycles(4);
        powered_up = 1;
    endtask

    task automatic wait_link_up(int ups_before, string text);
        longint start;
        start = cycle;
        while ((status[PORT].link_ups == ups_before || !sts_link_up) && cycle - start < UP_LIMIT) begin
            wait_cycles(8);
        end
        check(status[PORT].link_ups > ups_before && sts_link_up,
              $sformatf("link not UP within %0d cycles %s", UP_LIMIT, text));
    endtask

    function automatic bit quiet();
        return fabric_outstanding(PORT) == 0 && partner_outstanding(PORT) == 0
               && status[PORT].unacked == 0 && !status[PORT].fab_offering;
    endfunction

    task automatic drain();
        longint start;
        control[PORT].traffic     = 0;
        control[PORT].fab_traffic = 0;
        start = cycle;
        while (!quiet() && cycle - start < DRAIN_LIMIT) begin
            wait_cycles(16);
        end
        check(quiet(), $sformatf("traffic not drained after %0d cycles: %0d flits owed to the fabric, %0d to the partner, %0d unacknowledged",
                                 DRAIN_LIMIT, fabric_outstanding(PORT), partner_outstanding(PORT),
                                 status[PORT].unacked));
        wait_cycles(200);
        check(status[PORT].credits == status[PORT].free_max,
              $sformatf("%0d credits back of the %0d free entries reported", status[PORT].credits,
                        status[PORT].free_max));
    endtask

    // The partner starts a burst of new data flits at a falling edge at
    // which it is free, with beat 15 of the second flit of the burst
    // registered at an edge A that clk_sb follows by sb_delay edges. The
    // partner's Acks to a fabric stream would keep it busy at one phase,
    // so that stream pauses until the burst has begun and then starts
    // again at a random edge before A.
    task automatic start_burst(int sb_delay, output longint target_edge, output bit started);
        int sent;
        int attempts;
        started  = 0;
        attempts = 0;
        control[PORT].fab_traffic = 0;
        while (!started && attempts < 400) begin
            after_models();
            attempts++;

            // Beat 0 is driven at the next falling edge and registered at cycle + 2
            if ((!phy_rx_valid || rx_beat == 15) && sb_phase_at(cycle + 2 + 31 + sb_delay) == 0) begin
                sent = status[PORT].new_sent;
                control[PORT].tx_limit = BURST_FLITS;
                control[PORT].traffic  = 1;
                after_models();
                started = status[PORT].new_sent == sent + 1;
                if (!started) begin
                    control[PORT].traffic = 0;
                end
            end
        end
        target_edge = cycle + 1 + 31;
        control[PORT].fab_start_cycle = target_edge - $urandom_range(48);
        control[PORT].fab_traffic     = 1;
        check(started, $sformatf("bench: no partner burst started in %0d cycles", attempts));
        if (verbose) begin
            info($sformatf("burst started after %0d attempts, edge A %0d", attempts, target_edge));
        end
    endtask

    // The partition's wire falls EDGE_MARGIN_NS after edge A + offset, or
    // as much before the edge after it, and the top's wire skew cycles later.
    // Both are held for the minimum length.
    task automatic pulse_lnk_reset(longint target_edge, int sb_delay, int offset, bit late, int skew);
        realtime port_delay;
        realtime top_delay;
        realtime hold;
        wait_edge(target_edge - 14);
        check(rx_beat0_edge == target_edge - 15 && rx_beat0_header[1:0] == TYPE_DATA,
              $sformatf("bench: the flit due at edge %0d began at edge %0d", target_edge - 15, rx_beat0_edge));
        check(sb_phase_at(target_edge + sb_delay) == 0, "bench: clk_sb phase at edge A differs from the plan");
        wait_edge(target_edge + offset - 2);
        port_delay = low_time + period_ns + (late ? period_ns - EDGE_MARGIN_NS : EDGE_MARGIN_NS);
        top_delay  = port_delay + skew * period_ns;
        hold       = LNK_RESET_CYCLES * period_ns;
        control[PORT].expect_cut = 1;
        fork
            begin
                #(port_delay);
                rst_lnk_n = 0;
                #(hold);
                rst_lnk_n = 1;
            end
            begin
                #(top_delay);
                rst_lnk_top_n = 0;
                #(hold);
                rst_lnk_top_n = 1;
            end
            begin
                #(port_delay);
                wait_cycles(4);
                partner_may_lose(PORT, -1);
            end
        join
    endtask

    // ========================================================================
    // Sweep
    // ========================================================================

    function automatic string edge_name(int offset);
        string name;
        name = "A";
        if (offset != 0) begin
            name = $sformatf("A%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
        end
        return name;
    endfunction

    string case_name;
    string first_failure = "";
    string grid [3][4];

    task automatic run_case(int skew, int sb_delay, int offset, bit late);
        longint target_edge;
        int     failures_before;
        int     ups_before;
        int     replays_before;
        int     delivered_before;
        int     received_before;
        bit     started;
        string  position;

        position = late ? "just before the edge after" : "just after";
        case_name = $sformatf("skew %0d, rst_lnk_n %s %s, clk_sb rising at %s and clk_fab at %s", skew, position,
                              edge_name(offset), edge_name(sb_delay), edge_name(sb_delay % 2));
        if (verbose) begin
            info($sformatf("case: %s", case_name));
        end
        failures_before = failures;

        // Traffic from the fabric, then a burst from the partner into a
        // FIFO that the fabric no longer reads
        control[PORT].fab_traffic = 1;
        wait_cycles(20 + $urandom_range(40));
        control[PORT].fab_ready_percent = 0;
        start_burst(sb_delay, target_edge, started);
        if (!started) begin
            control[PORT].fab_ready_percent = 100;
            drain();
            note_case_result(failures_before);
            return;
        end
        ups_before = status[PORT].link_ups;

        pulse_lnk_reset(target_edge, sb_delay, offset, late, skew);
        replays_before = status[PORT].dut_replays;
        check(top_sync_edge == port_seen_edge + skew + 1,
              $sformatf("bench: the top's synchronous reset rose after edge %0d, the partition's wire was first seen at %0d",
                        top_sync_edge, port_seen_edge));

        // Link UP again, then the fabric reads and both directions run
        wait_link_up(ups_before, "after rst_lnk_n");
        wait_cycles(50);
        control[PORT].expect_cut        = 0;
        control[PORT].fab_ready_percent = 100;
        control[PORT].tx_limit          = -1;
        control[PORT].traffic           = 1;
        control[PORT].fab_traffic       = 1;
        control[PORT].fab_start_cycle   = 0;
        delivered_before = status[PORT].fab_received;
        received_before  = status[PORT].rx_new;
        wait_cycles(RESUME_CYCLES);
        check(status[PORT].fab_received - delivered_before >= RESUME_FLITS,
              $sformatf("only %0d flits reached the fabric in %0d cycles after the link came UP",
                        status[PORT].fab_received - delivered_before, RESUME_CYCLES));
        check(status[PORT].rx_new - received_before >= RESUME_FLITS,
              $sformatf("only %0d fabric flits reached the partner in %0d cycles after the link came UP",
                        status[PORT].rx_new - received_before, RESUME_CYCLES));
        drain();

        // Counters of the new link: no receive error, every replay seen
        check(sts_crc_errors == 0, $sformatf("sts_crc_errors %0d with no receive error", sts_crc_errors));
        check(sts_replays == 16'(status[PORT].dut_replays - replays_before),
              $sformatf("sts_replays %0d, %0d replays seen at phy_tx since the reset", sts_replays,
                        status[PORT].dut_replays - replays_before));
        check(!sts_replaying, "sts_replaying with nothing to replay");

        note_case_result(failures_before);
    endtask

    function automatic void note_case_result(int failures_before);
        if (failures != failures_before) begin
            $display("CASE FAILED (%0d checks): %s", failures - failures_before, case_name);
            if (first_failure == "") begin
                first_failure = case_name;
            end
        end
    endfunction

    task automatic run_sweep();
        string header;
        int skew_first;
        int skew_last;
        if (failures != 0) begin
            first_failure = "before the sweep";
        end
        skew_first = -1;
        skew_last  = 1;
        if ($value$plusargs("skew=%d", skew_first)) begin
            skew_last = skew_first;
        end
        for (int skew = skew_first; skew <= skew_last; skew++) begin
            for (int sb_delay = 0; sb_delay < 4; sb_delay++) begin
                grid[skew + 1][sb_delay] = "";
                for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
                    for (int late = 0; late < 2; late++) begin
                        int failures_before;
                        failures_before = failures;
                        run_case(skew, sb_delay, offset, late == 1);
                        grid[skew + 1][sb_delay] = {grid[skew + 1][sb_delay], failures == failures_before ? "." : "F"};
                    end
                    grid[skew + 1][sb_delay] = {grid[skew + 1][sb_delay], "  "};
                end
            end
        end

        // One row per skew and divided clock phase, two marks per edge (F failed)
        header = $sformatf("%-47s", "rst_lnk_n after edge (early, late)");
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            header = {header, $sformatf("%-4s", edge_name(offset))};
        end
        $display("%s", header);
        for (int skew = skew_first; skew <= skew_last; skew++) begin
            for (int sb_delay = 0; sb_delay < 4; sb_delay++) begin
                $display("  skew %2d, clk_sb rising at %-3s clk_fab at %-3s %s", skew, edge_name(sb_delay),
                         edge_name(sb_delay % 2), grid[skew + 1][sb_delay]);
            end
        end
    endtask

    task automatic finish_run();
        final_check();
        $display("partner sent %0d new, got %0d new; fabric sent %0d, got %0d; flits lost to the fabric %0d, to the partner %0d",
                 status[PORT].new_sent, status[PORT].rx_new, status[PORT].fab_sent, status[PORT].fab_received,
                 fabric_lost[PORT], partner_lost[PORT]);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            if (first_failure == "") begin
                first_failure = "after the sweep";
            end
            $display("BENCH FAIL: %0d checks failed, first in case %s", failures, first_failure);
            $error("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        control_defaults(PORT);
        control[PORT].freed_may_restart = 1;
        watchdog_cycles = 400000;
        verbose = $test$plusargs("verbose");
        void'($value$plusargs("shown=%d", failures_shown));
        void'($value$plusargs("trace_port=%d", trace_port));
        $display("partition bench, clk_lnk period %.4f ns", period_ns);
        $display("skew -1, 0 and +1: the top's lnk synchronizer sees rst_lnk_n one edge before, at, or one edge after the partition's");
        power_up();
        wait_link_up(0, "after power-up");
        run_sweep();
        finish_run();
    end

endmodule
