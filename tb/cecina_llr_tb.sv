// ============================================================================
// cecina_llr_tb.sv : self-checking top-level testbench of Cecina-LLR
// ============================================================================

`timescale 1ns/1ps

module cecina_llr_tb;

    import llr_tb_pkg::*;
    import llr_scoreboard_pkg::*;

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

    cecina_llr dut (
        .clk_lnk       (clk_lnk),
        .clk_scan      (clk_scan),
        .clk_fab_out   (clk_fab_out),
        .clk_sb_out    (clk_sb_out),
        .rst_lnk_n     (rst_lnk_n),
        .rst_fab_n     (rst_fab_n),
        .rst_sb_n      (rst_sb_n),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .phy_tx_data   (phy_tx_data),
        .phy_tx_valid  (phy_tx_valid),
        .phy_rx_data   (phy_rx_data),
        .phy_rx_valid  (phy_rx_valid),
        .sb_tx_msg     (sb_tx_msg),
        .sb_tx_valid   (sb_tx_valid),
        .sb_rx_msg     (sb_rx_msg),
        .sb_rx_valid   (sb_rx_valid),
        .fab_tx_data   (fab_tx_data),
        .fab_tx_valid  (fab_tx_valid),
        .fab_tx_ready  (fab_tx_ready),
        .fab_rx_data   (fab_rx_data),
        .fab_rx_valid  (fab_rx_valid),
        .fab_rx_ready  (fab_rx_ready),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq)
    );

    // ========================================================================
    // Models
    // ========================================================================

    // Partner outputs, which reach the pins unless the port is looped
    logic [1023:0] partner_data;
    logic [7:0]    partner_valid;
    logic [255:0]  partner_msg;
    logic [7:0]    partner_msg_valid;

    for (genvar port = 0; port < PORTS; port++) begin : g_port
        llr_partner #(
            .PORT (port)
        ) u_partner (
            .clk_lnk     (clk_lnk),
            .clk_sb      (clk_sb_out),
            .rst_lnk_n   (rst_lnk_n),
            .rx_data     (phy_tx_data[128 * port +: 128]),
            .rx_valid    (phy_tx_valid[port]),
            .tx_data     (partner_data[128 * port +: 128]),
            .tx_valid    (partner_valid[port]),
            .sb_rx_msg   (sb_tx_msg[32 * port +: 32]),
            .sb_rx_valid (sb_tx_valid[port]),
            .sb_tx_msg   (partner_msg[32 * port +: 32]),
            .sb_tx_valid (partner_msg_valid[port])
        );

        llr_fabric #(
            .PORT (port)
        ) u_fabric (
            .clk_fab   (clk_fab_out),
            .rst_fab_n (rst_fab_n),
            .tx_data   (fab_tx_data[256 * port +: 256]),
            .tx_valid  (fab_tx_valid[port]),
            .tx_ready  (fab_tx_ready[port]),
            .rx_data   (fab_rx_data[256 * port +: 256]),
            .rx_valid  (fab_rx_valid[port]),
            .rx_ready  (fab_rx_ready[port])
        );
    end

    llr_ahb_master u_ahb (
        .clk_fab   (clk_fab_out),
        .clk_lnk   (clk_lnk),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hrdata    (ahb_hrdata),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp),
        .irq       (irq)
    );

    // One slave on the bus, so its ready is the bus ready
    assign ahb_hready = ahb_hreadyout;

    // ========================================================================
    // Clocks and run control
    // ========================================================================

    real    period_ns;
    realtime high_time;
    realtime low_time;
    string  test_name;
    longint watchdog_cycles;
    bit     powered_up;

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

    always @(posedge clk_lnk) begin
        cycle++;
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
            finish_run();
        end
    end

    // The resets fall just after time 0, so that every reset flop sees the edge
    initial begin
        clk_scan  = 0;
        scan_mode = 0;
        scan_en   = 0;
        scan_in   = '0;
        rst_lnk_n = 1;
        rst_fab_n = 1;
        rst_sb_n  = 1;
        #0.05;
        rst_lnk_n = 0;
        rst_fab_n = 0;
        rst_sb_n  = 0;
    end

    // ========================================================================
    // Reset monitors
    // ========================================================================

    // No port may accept or offer a transfer while its domain is in reset,
    // from the instant the pin is asserted.
    task automatic check_quiet_in_reset();
        if (!rst_lnk_n) begin
            check(phy_tx_valid == 0, $sformatf("phy_tx_valid %b during rst_lnk_n", phy_tx_valid));
        end
        if (!rst_fab_n) begin
            check(fab_tx_ready == 0, $sformatf("fab_tx_ready %b during rst_fab_n", fab_tx_ready));
            check(fab_rx_valid == 0, $sformatf("fab_rx_valid %b during rst_fab_n", fab_rx_valid));
            check(irq == 0, "irq high during rst_fab_n");
        end
        if (!rst_sb_n) begin
            check(sb_tx_valid == 0, $sformatf("sb_tx_valid %b during rst_sb_n", sb_tx_valid));
        end
    endtask

    always @(negedge clk_lnk) begin
        if (!rst_lnk_n || !rst_fab_n || !rst_sb_n) begin
            last_reset_cycle = cycle;
        end
        check_quiet_in_reset();
        if (powered_up) begin
            check(!$isunknown({phy_tx_valid, sb_tx_valid, fab_tx_ready, fab_rx_valid, ahb_hreadyout, ahb_hresp, irq}),
                  "a control output is unknown after reset");
        end
    end

    always @(negedge rst_lnk_n) begin
        #0.01;
        check_quiet_in_reset();
    end

    always @(negedge rst_fab_n) begin
        fab_reset_start = cycle;
        fab_in_reset    = 1;
        #0.01;
        check_quiet_in_reset();
    end

    always @(posedge rst_fab_n) begin
        fab_reset_end = cycle;
        fab_in_reset  = 0;
    end

    always @(negedge rst_sb_n) begin
        for (int port = 0; port < PORTS; port++) begin
            status[port].dut_phase_known = 0;
        end
        #0.01;
        check_quiet_in_reset();
    end

    // ========================================================================
    // Divided clock monitor
    // ========================================================================

    longint  lnk_edges;
    realtime lnk_rise_time;
    realtime lnk_fall_time;
    int      fab_rises;
    int      sb_rises;
    int      fab_rises_seen;
    int      sb_rises_seen;
    realtime fab_rise_time;
    realtime sb_rise_time;
    realtime fab_fall_time;
    realtime sb_fall_time;
    realtime fall_checked_time;
    longint  reset_assert_edge;
    longint  reset_release_edge;
    longint  last_fab_edge;
    longint  last_sb_edge;
    bit      clocks_starting = 1;
    int      clock_starts;

    always @(posedge clk_lnk) begin
        lnk_edges++;
        lnk_rise_time = $realtime;
        if (fab_fall_time > fall_checked_time) begin
            check(fab_fall_time == lnk_fall_time, "clk_fab_out fell away from a clk_lnk falling edge");
        end
        if (sb_fall_time > fall_checked_time) begin
            check(sb_fall_time == lnk_fall_time, "clk_sb_out fell away from a clk_lnk falling edge");
        end
        fall_checked_time = $realtime;
    end

    always @(negedge clk_lnk) begin
        lnk_fall_time = $realtime;
    end

    always @(posedge clk_fab_out) begin
        fab_rises++;
        fab_rise_time = $realtime;
    end

    always @(posedge clk_sb_out) begin
        sb_rises++;
        sb_rise_time = $realtime;
    end

    always @(negedge clk_fab_out) begin
        fab_fall_time = $realtime;
    end

    always @(negedge clk_sb_out) begin
        sb_fall_time = $realtime;
    end

    always @(negedge rst_lnk_n) begin
        reset_assert_edge = lnk_edges;
        clocks_starting   = 1;
    end

    always @(posedge rst_lnk_n) begin
        reset_release_edge = lnk_edges;
    end

    always @(negedge clk_lnk) begin
        bit fab_rose;
        bit sb_rose;
        fab_rose = fab_rises != fab_rises_seen;
        sb_rose  = sb_rises != sb_rises_seen;
        if (fab_rose) begin
            check(fab_rises - fab_rises_seen == 1 && fab_rise_time == lnk_rise_time,
                  "clk_fab_out rose away from a clk_lnk rising edge");
        end
        if (sb_rose) begin
            check(sb_rises - sb_rises_seen == 1 && sb_rise_time == lnk_rise_time,
                  "clk_sb_out rose away from a clk_lnk rising edge");
        end
        fab_rises_seen = fab_rises;
        sb_rises_seen  = sb_rises;

        if (!rst_lnk_n) begin
            if (lnk_edges - reset_assert_edge >= 4) begin
                check(!fab_rose && !sb_rose, "a divided clock ran while rst_lnk_n was asserted");
            end
        end else if (clocks_starting) begin
            if (fab_rose || sb_rose) begin
                check(fab_rose && sb_rose, "the first rising edges of clk_fab_out and clk_sb_out do not coincide");
                check(lnk_edges - reset_release_edge <= 6,
                      $sformatf("divided clocks started %0d edges after rst_lnk_n, later than the sixth",
                                lnk_edges - reset_release_edge));
                clocks_starting = 0;
                clock_starts++;
                last_fab_edge   = lnk_edges;
                last_sb_edge    = lnk_edges;
            end else if (lnk_edges - reset_release_edge == 7) begin
                fail("divided clocks not started by the sixth edge after rst_lnk_n");
            end
        end else begin
            if (fab_rose) begin
                check(lnk_edges - last_fab_edge == 2, "clk_fab_out did not rise on every second clk_lnk edge");
                last_fab_edge = lnk_edges;
            end else begin
                check(lnk_edges - last_fab_edge < 2, "clk_fab_out missed a rising edge");
            end
            if (sb_rose) begin
                check(lnk_edges - last_sb_edge == 4, "clk_sb_out did not rise on every fourth clk_lnk edge");
                last_sb_edge = lnk_edges;
            end else begin
                check(lnk_edges - last_sb_edge < 4, "clk_sb_out missed a rising edge");
            end
        end
    end

    // ========================================================================
    // Sideband release
    // ========================================================================

    // The release reaches the logic at the fourth clk_sb edge after the
    // pin, so no registered sideband output may change before the fifth.
    localparam int SB_FIRST_EDGE = 5;

    int sb_edges_since_release = -1;

    always @(posedge rst_sb_n) begin
        sb_edges_since_release = 0;
    end

    always @(posedge clk_sb_out) begin
        if (sb_edges_since_release >= 0) begin
            sb_edges_since_release++;
        end
    end

    always @(negedge clk_sb_out) begin
        if (sb_edges_since_release >= 0 && sb_tx_valid != 0) begin
            check(sb_edges_since_release >= SB_FIRST_EDGE,
                  $sformatf("sb_tx_valid %b at clk_sb edge %0d after rst_sb_n, before edge %0d", sb_tx_valid,
                            sb_edges_since_release, SB_FIRST_EDGE));
            sb_edges_since_release = -1;
        end
    end

    // ========================================================================
    // Transmitter after rst_lnk_n
    // ========================================================================

    // A port can be UP only after it has sent an INIT with armed = 1 and
    // seen = 1, so no beat may leave before that after rst_lnk_n.
    bit [PORTS-1:0] tx_quiet;

    always @(negedge rst_lnk_n) begin
        tx_quiet = '1;
    end

    always @(negedge clk_sb_out) begin
        for (int port = 0; port < PORTS; port++) begin
            logic [31:0] message;
            message = sb_tx_msg[32 * port +: 32];
            if (rst_lnk_n && sb_tx_valid[port] && message[31:29] == MSG_INIT && message[20] && message[21]) begin
                tx_quiet[port] = 0;
            end
        end
    end

    always @(negedge clk_lnk) begin
        for (int port = 0; port < PORTS; port++) begin
            if (tx_quiet[port] && phy_tx_valid[port]) begin
                fail($sformatf("port %0d: phy_tx_valid after rst_lnk_n before an INIT with armed and seen was sent",
                               port));
                tx_quiet[port] = 0;
            end
        end
    end

    // ========================================================================
    // Fabric release
    // ========================================================================

    // The fabric logic is in reset up to the fourth clk_fab edge after the
    // pin, so fab_tx_ready and fab_rx_valid, both registered, stay low
    // until the fifth. A release in either half of clk_fab must meet this.
    localparam int FAB_FIRST_EDGE = 5;

    int fab_edges_since_release = -1;

    // The rise at time 0 comes before the reset and is no release
    always @(posedge rst_fab_n) begin
        if ($realtime > 0) begin
            fab_edges_since_release = 0;
        end
    end

    always @(negedge rst_fab_n) begin
        fab_edges_since_release = -1;
    end

    always @(posedge clk_fab_out) begin
        if (fab_edges_since_release >= 0) begin
            fab_edges_since_release++;
        end
    end

    // Discards at the release. The lnk view of the fabric reset trails the
    // fabric logic by one edge and beat 0 is judged one edge after it is
    // registered, so every data flit whose beat 0 is registered before the
    // fourth clk_fab edge is discarded. Those of the last two edges are
    // counted on their own, as they are the easiest to get wrong.
    realtime     recent_taken     [PORTS][$];
    logic [39:0] recent_marker    [PORTS][$];
    realtime     beat0_time       [PORTS];
    int          rx_beat          [PORTS];
    int          release_discards [PORTS];
    int          edge_discards    [PORTS];

    always @(posedge clk_lnk) begin
        for (int port = 0; port < PORTS; port++) begin
            if (!phy_rx_valid[port]) begin
                rx_beat[port] = 0;
            end else begin
                if (rx_beat[port] == 0 && phy_rx_data[128 * port +: 2] == TYPE_DATA) begin
                    logic [39:0] marker;
                    marker = phy_rx_data[128 * port + 32 +: 40];
                    foreach (discard_due[port][index]) begin
                        if (discard_due[port][index] == marker) begin
                            discard_due[port].delete(index);
                            break;
                        end
                    end
                    recent_taken[port].push_back($realtime);
                    recent_marker[port].push_back(marker);
                    if (recent_taken[port].size() > 4) begin
                        void'(recent_taken[port].pop_front());
                        void'(recent_marker[port].pop_front());
                    end
                    beat0_time[port] = $realtime;
                end
                rx_beat[port] = (rx_beat[port] + 1) % 16;
            end
        end
    end

    task automatic note_release_discards(realtime fourth_edge);
        for (int port = 0; port < PORTS; port++) begin
            foreach (recent_taken[port][index]) begin
                realtime lead;
                lead = fourth_edge - recent_taken[port][index];
                if (lead > period_ns / 2 && lead < period_ns * 6.5) begin
                    discard_due[port].push_back(recent_marker[port][index]);
                    release_discards[port]++;
                    if (lead < period_ns * 2.5) begin
                        edge_discards[port]++;
                    end
                end
            end
        end
    endtask

    always @(negedge clk_fab_out) begin
        if (fab_edges_since_release == 4 && rst_lnk_n) begin
            note_release_discards(fab_rise_time);
        end
        if (fab_edges_since_release >= 0 && fab_edges_since_release < FAB_FIRST_EDGE) begin
            check(fab_tx_ready == 0 && fab_rx_valid == 0,
                  $sformatf("fab_tx_ready %b fab_rx_valid %b at clk_fab edge %0d after rst_fab_n, before edge %0d",
                            fab_tx_ready, fab_rx_valid, fab_edges_since_release, FAB_FIRST_EDGE));
        end else if (fab_edges_since_release >= FAB_FIRST_EDGE) begin
            fab_edges_since_release = -1;
        end
    end

    // ========================================================================
    // Link-down bookkeeping
    // ========================================================================

    // Ports last seen UP through PORT_STATUS, and the link-down bits that
    // IRQ_STATUS must hold for the drops the bench has caused
    bit [7:0] dut_up        = '0;
    bit [7:0] link_down_due = '0;

    // clk_fab edges as the register master counts them
    longint restart_edge     = -1;
    longint fab_release_edge = -1;
    int     sb_assert_rises  = -1;
    longint sb_second_edge   = -1;
    bit     irq_held_low     = 0;

    always @(posedge rst_lnk_n) begin
        restart_edge = u_ahb.edges + 1;
    end

    always @(posedge rst_fab_n) begin
        fab_release_edge = u_ahb.edges;
    end

    always @(negedge rst_sb_n) begin
        sb_assert_rises = sb_rises;
        sb_second_edge  = -1;
    end

    always @(negedge clk_sb_out) begin
        if (sb_second_edge < 0 && sb_assert_rises >= 0 && sb_rises == sb_assert_rises + 2) begin
            sb_second_edge = u_ahb.edges;
        end
    end

    always @(negedge clk_lnk) begin
        if (irq_held_low) begin
            check(irq == 0, "irq high across rst_lnk_n and rst_fab_n together");
        end
    end

    // clk_lnk edge that takes each port's first INIT with armed and seen
    // after the partners stop holding it back. The partner drives it after a
    // falling clk_sb edge, and the DUT takes it at the next rising one.
    longint up_message_edge [PORTS];
    bit     up_message_watch;
    longint fab_edge_lnk [longint];

    always @(negedge clk_fab_out) begin
        if (up_message_watch) begin
            fab_edge_lnk[u_ahb.edges] = lnk_edges;
        end
    end

    always @(negedge clk_lnk) begin
        logic [31:0] message;
        #0.01;
        if (up_message_watch) begin
            for (int port = 0; port < PORTS; port++) begin
                message = sb_rx_msg[32 * port +: 32];
                if (up_message_edge[port] < 0 && sb_rx_valid[port] && message[31:29] == MSG_INIT
                        && message[20] && message[21]) begin
                    check(last_sb_edge == lnk_edges, $sformatf("port %0d: INIT driven away from a clk_sb edge", port));
                    up_message_edge[port] = lnk_edges + 4;
                end
            end
        end
    end

    // ========================================================================
    // Common steps
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk_lnk);
    endtask

    // Resets change between edges, a random part of a cycle after a falling edge
    task automatic between_edges();
        @(negedge clk_lnk);
        #($urandom_range(50, 350) / 1000.0);
    endtask

    task automatic wait_sb_phase(int phase);
        do begin
            @(negedge clk_lnk);
        end while ((lnk_edges - last_sb_edge) % 4 != longint'(phase));
    endtask

    task automatic power_up();
        wait_cycles(12);
        between_edges();
        rst_lnk_n = 1;
        wait_cycles(24);
        between_edges();
        rst_fab_n = 1;
        wait_cycles(16);
        between_edges();
        rst_sb_n = 1;
        wait_cycles(4);
        powered_up = 1;
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] data);
        u_ahb.read(address, data);
    endtask

    task automatic write_register(logic [11:0] address, logic [31:0] data);
        u_ahb.write(address, data);
        if (address == REG_IRQ_STATUS) begin
            link_down_due &= ~data[15:8];
        end
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
        u_ahb.read_check(address, expected, mask);
    endtask

    task automatic wait_link_up(int limit = 4000);
        longint       start;
        bit           up;
        logic [31:0]  data;
        start = cycle;
        do begin
            wait_cycles(8);
            up = 1;
            for (int port = 0; port < PORTS; port++) begin
                up &= status[port].state == LINK_UP || loop_peer[port] >= 0;
            end
        end while (!up && cycle - start < limit);
        for (int port = 0; port < PORTS; port++) begin
            do begin
                read_register(reg_port_status(port), data);
            end while (data[0] !== 1'b1 && cycle - start < limit);
        end
        check(cycle - start < limit, $sformatf("link not up on every port after %0d cycles", limit));
        if (cycle - start < limit) begin
            dut_up = '1;
        end
    endtask

    function automatic void all_traffic(bit partner_side, bit fabric_side);
        for (int port = 0; port < PORTS; port++) begin
            control[port].traffic     = partner_side;
            control[port].fab_traffic = fabric_side;
        end
    endfunction

    function automatic bit quiet(int port);
        return fabric_outstanding(port) == 0 && partner_outstanding(port) == 0
               && status[port].unacked == 0 && !status[port].fab_offering;
    endfunction

    task automatic drain(int limit = 6000);
        longint start;
        bit     done;
        all_traffic(0, 0);
        start = cycle;
        do begin
            wait_cycles(16);
            done = 1;
            for (int port = 0; port < PORTS; port++) begin
                done &= quiet(port);
            end
        end while (!done && cycle - start < limit);
        check(done, $sformatf("traffic not drained after %0d cycles", limit));
        wait_cycles(200);
        check_credits_home();
    endtask

    // Every credit comes back once a port is quiet
    task automatic check_credits_home();
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].credits == status[port].free_max,
                  $sformatf("port %0d: %0d credits back of the %0d free entries reported", port,
                            status[port].credits, status[port].free_max));
        end
    endtask

    // With the partner holding every entry, a quiet port sends exactly as
    // many flits as the partner has free entries, then waits.
    task automatic credit_probe();
        int sent [PORTS];
        for (int port = 0; port < PORTS; port++) begin
            control[port].drain_cycles = 1000000;
            control[port].fab_limit    = PARTNER_SLOTS + 4;
            control[port].fab_traffic  = 1;
            sent[port] = status[port].rx_new;
        end
        wait_cycles(600);
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].rx_new - sent[port] == PARTNER_SLOTS,
                  $sformatf("port %0d: %0d flits sent into %0d free partner entries", port,
                            status[port].rx_new - sent[port], PARTNER_SLOTS));
            control[port].drain_cycles = 0;
        end
        wait_cycles(400);
        for (int port = 0; port < PORTS; port++) begin
            control[port].fab_traffic = 0;
            control[port].fab_limit   = -1;
        end
    endtask

    task automatic check_no_error_state();
        logic [31:0] data;
        for (int port = 0; port < PORTS; port++) begin
            read_register(reg_port_status(port), data);
            check(data[1] == 0, $sformatf("port %0d in its error state", port));
            check(data[0] == 1, $sformatf("port %0d link not up", port));
        end
        expect_register(REG_IRQ_STATUS, {16'h0, link_down_due, 8'h00});
    endtask

    task automatic report_ports();
        for (int port = 0; port < PORTS; port++) begin
            $display("port %0d: partner sent %0d new %0d replayed %0d control, got %0d new %0d dup %0d bad; fabric sent %0d got %0d; DUT replays %0d, Naks %0d/%0d",
                     port, status[port].new_sent, status[port].replayed_sent, status[port].control_sent,
                     status[port].rx_new, status[port].rx_duplicate, status[port].rx_bad,
                     status[port].fab_sent, status[port].fab_received, status[port].dut_replays,
                     status[port].naks_sent, status[port].naks_received);
        end
    endtask

    task automatic finish_run();
        int lag;
        int holds;
        final_check();
        lag   = 0;
        holds = 0;
        for (int port = 0; port < PORTS; port++) begin
            holds += status[port].ready_holds;
            if (status[port].ready_lag_max > lag) begin
                lag = status[port].ready_lag_max;
            end
        end
        $display("fab_tx_ready fell within a flit %0d times, low at most %0d cycles after the flit ahead began",
                 holds, lag);
        $display("FIGURE cycles %0d", cycle);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d checks failed in run %s", failures, test_name);
            $error("BENCH FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Link-down interrupt
    // ========================================================================

    function automatic void queue_read(logic [11:0] address);
        ahb_transfer_t transfer;
        transfer         = '{default: '0};
        transfer.address = address;
        u_ahb.queued.push_back(transfer);
    endfunction

    function automatic void queue_write(logic [11:0] address, logic [31:0] data);
        ahb_transfer_t transfer;
        transfer         = '{default: '0};
        transfer.write   = 1;
        transfer.address = address;
        transfer.data    = data;
        u_ahb.queued.push_back(transfer);
    endfunction

    function automatic int queued_at(longint fab_edge);
        foreach (u_ahb.queued[index]) begin
            if (u_ahb.queued[index].address_edge == fab_edge) begin
                return index;
            end
        end
        return -1;
    endfunction

    // Edge of the first queued read of IRQ_STATUS that shows the bit
    function automatic longint first_set_edge(int bit_index);
        foreach (u_ahb.queued[index]) begin
            if (!u_ahb.queued[index].write && u_ahb.queued[index].address == REG_IRQ_STATUS
                    && u_ahb.queued[index].read_data[bit_index] === 1'b1) begin
                return u_ahb.queued[index].address_edge;
            end
        end
        return -1;
    endfunction

    // Replays the queued transfers on the interrupt registers, edge by edge.
    // Bit b is set at edge set_edge[b] (never if -1). A write acts at the
    // end of its data phase, and a bit set at that edge stays set. A read
    // and the irq of its data phase show the state after the edge that ends
    // its address phase, irq being the OR of IRQ_STATUS & IRQ_ENABLE after
    // the edge before. Edges are reported from the reference edge. Returns
    // IRQ_STATUS after the last transfer.
    function automatic logic [15:0] check_queued(string name, logic [15:0] status, logic [15:0] enable,
                                                 longint set_edge [16], longint reference);
        ahb_transfer_t transfer;
        logic [15:0]   state;
        logic [15:0]   enabled;
        logic          irq_due;
        longint        first;
        longint        last;
        int            index;
        state   = status;
        enabled = enable;
        irq_due = |(status & enable);
        first   = u_ahb.queued[0].address_edge;
        last    = u_ahb.queued[u_ahb.queued.size() - 1].address_edge + 1;
        for (longint fab_edge = first; fab_edge <= last; fab_edge++) begin
            index = queued_at(fab_edge - 1);
            if (index >= 0 && u_ahb.queued[index].write) begin
                transfer = u_ahb.queued[index];
                if (transfer.address == REG_IRQ_STATUS) begin
                    state &= ~transfer.data[15:0];
                end else if (transfer.address == REG_IRQ_ENABLE) begin
                    enabled = transfer.data[15:0];
                end
            end
            for (int bit_index = 0; bit_index < 16; bit_index++) begin
                if (set_edge[bit_index] == fab_edge) begin
                    state[bit_index] = 1'b1;
                end
            end
            index = queued_at(fab_edge);
            if (index >= 0) begin
                transfer = u_ahb.queued[index];
                check(transfer.irq === irq_due,
                      $sformatf("%s: irq %b after clk_fab edge %0d, %b expected (IRQ_STATUS %h, IRQ_ENABLE %h before)",
                                name, transfer.irq, fab_edge - reference, irq_due, state, enabled));
                if (!transfer.write && transfer.address == REG_IRQ_STATUS) begin
                    check(transfer.read_data === {16'h0, state},
                          $sformatf("%s: IRQ_STATUS reads %h at clk_fab edge %0d, %h expected", name,
                                    transfer.read_data, fab_edge - reference, state));
                end else if (!transfer.write && transfer.address == REG_IRQ_ENABLE) begin
                    check(transfer.read_data === {16'h0, enabled},
                          $sformatf("%s: IRQ_ENABLE reads %h at clk_fab edge %0d, %h expected", name,
                                    transfer.read_data, fab_edge - reference, enabled));
                end
            end
            irq_due = |(state & enabled);
        end
        return state;
    endfunction

    function automatic void no_set_edges(output longint set_edge [16]);
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            set_edge[bit_index] = -1;
        end
    endfunction

    // Back-to-back transfers from clk_fab edge 2 after a release of
    // rst_fab_n. Those accepted while llr_regs is still in reset wait for
    // it, every transfer acts, and IRQ_STATUS and IRQ_ENABLE come out of
    // reset at 0. Variant 0 only reads, variant 1 writes IRQ_ENABLE third
    // and variant 2 fourth.
    task automatic fabric_release_reads(int variant, int port, bit link_up);
        logic [15:0]   enabled;
        longint        fab_edge;
        ahb_transfer_t transfer;

        // Called at the release, before the monitor has counted it
        #0.01;
        u_ahb.queued.delete();
        queue_read(REG_VERSION);
        queue_read(REG_VERSION);
        case (variant)
            0: begin
                queue_read(REG_VERSION);
                queue_read(REG_VERSION);
            end
            1: begin
                queue_write(REG_IRQ_ENABLE, 32'h0000_0FF0);
                queue_read(REG_IRQ_ENABLE);
            end
            default: begin
                queue_read(REG_VERSION);
                queue_write(REG_IRQ_ENABLE, 32'hFFFF_F00F);
            end
        endcase
        queue_read(REG_IRQ_ENABLE);
        queue_read(REG_IRQ_STATUS);
        queue_read(reg_port_status(port));
        queue_read(REG_IRQ_STATUS);
        u_ahb.run_queued(fab_release_edge + 2);
        check(u_ahb.queued[0].address_edge == fab_release_edge + 2,
              $sformatf("rst_fab_n release: first transfer at clk_fab edge %0d, not 2",
                        u_ahb.queued[0].address_edge - fab_release_edge));
        enabled = 0;
        foreach (u_ahb.queued[index]) begin
            transfer = u_ahb.queued[index];
            fab_edge     = transfer.address_edge - fab_release_edge;
            check(transfer.irq === 1'b0, $sformatf("rst_fab_n release: irq high at clk_fab edge %0d", fab_edge));
            if (transfer.write) begin
                if (transfer.address == REG_IRQ_ENABLE) begin
                    enabled = transfer.data[15:0];
                end
            end else begin
                case (transfer.address)
                    REG_VERSION:    check(transfer.read_data === VERSION_VALUE,
                                          $sformatf("rst_fab_n release: VERSION reads %h at clk_fab edge %0d",
                                                    transfer.read_data, fab_edge));
                    REG_IRQ_ENABLE: check(transfer.read_data === {16'h0, enabled},
                                          $sformatf("rst_fab_n release: IRQ_ENABLE reads %h at clk_fab edge %0d, %h expected",
                                                    transfer.read_data, fab_edge, enabled));
                    REG_IRQ_STATUS: check(transfer.read_data === 0,
                                          $sformatf("rst_fab_n release: IRQ_STATUS reads %h at clk_fab edge %0d",
                                                    transfer.read_data, fab_edge));
                    default:        check(transfer.read_data[0] === link_up,
                                          $sformatf("rst_fab_n release: port %0d PORT_STATUS %h at clk_fab edge %0d, link %s",
                                                    port, transfer.read_data, fab_edge, link_up ? "UP" : "down"));
                endcase
            end
        end
    endtask

    function automatic void queue_status_reads(int count);
        u_ahb.queued.delete();
        repeat (count) queue_read(REG_IRQ_STATUS);
    endfunction

    // The link-down bits are clear before the pulse. The divided clocks stop
    // before any clk_fab edge sees sts_link_up fall, so each port that was UP
    // sets its bit at the first edge after the restart, once, and the others
    // set nothing.
    task automatic check_link_reset_reads(logic [15:0] enable, bit [7:0] up);
        longint      set_edge [16];
        logic [15:0] state;
        no_set_edges(set_edge);
        for (int port = 0; port < PORTS; port++) begin
            if (up[port]) begin
                set_edge[8 + port] = restart_edge;
            end
        end
        check(queued_at(restart_edge) > 0 && queued_at(restart_edge + 3) > 0,
              "IRQ_STATUS reads do not span the restart after rst_lnk_n");
        state = check_queued("rst_lnk_n", 16'h0, enable, set_edge, restart_edge);
    endtask

    // rst_sb_n takes the link DOWN within two clk_lnk cycles of the second
    // clk_sb edge after the assertion, so the bits are set at the first or
    // second clk_fab edge after that clk_sb edge.
    task automatic check_sideband_reset_reads(logic [15:0] enable, bit [7:0] up);
        longint      set_edge [16];
        longint      fab_edge;
        logic [15:0] state;
        no_set_edges(set_edge);
        check(queued_at(sb_second_edge) >= 0 && queued_at(sb_second_edge + 2) >= 0,
              "IRQ_STATUS reads do not span the drop after rst_sb_n");
        for (int port = 0; port < PORTS; port++) begin
            if (up[port]) begin
                fab_edge = first_set_edge(8 + port);
                check(fab_edge == sb_second_edge + 1 || fab_edge == sb_second_edge + 2,
                      fab_edge < 0 ? $sformatf("port %0d: link-down bit not set after rst_sb_n", port)
                      : $sformatf("port %0d: link-down bit set %0d clk_fab edges after the second clk_sb edge of rst_sb_n, 1 or 2 expected",
                                  port, fab_edge - sb_second_edge));
                set_edge[8 + port] = fab_edge;
            end
        end
        if (up[0]) begin
            $display("rst_sb_n: port 0 link-down bit set %0d clk_fab edges after the second clk_sb edge",
                     set_edge[8] - sb_second_edge);
        end
        state = check_queued("rst_sb_n", 16'h0, enable, set_edge, sb_second_edge);
    endtask

    // A port disable in the error state takes the link DOWN within two
    // clk_lnk cycles of the edge that ends the write, so the bit is set at
    // the first or second clk_fab edge after it. With a status port the
    // reads alternate with its PORT_STATUS, whose bit 0 is the sample that
    // the event comes from, and irq tells the edge between two reads.
    task automatic disable_in_error(logic [31:0] enable_value, bit [7:0] ports, logic [15:0] status,
                                    logic [15:0] irq_enable, int status_port);
        longint      set_edge [16];
        longint      write_edge;
        longint      fab_edge;
        int          index;
        logic [15:0] state;
        write_register(REG_IRQ_ENABLE, {16'h0, irq_enable});
        expect_register(REG_IRQ_STATUS, {16'h0, status});
        u_ahb.queued.delete();
        queue_write(REG_PORT_ENABLE, enable_value);
        repeat (4) begin
            queue_read(REG_IRQ_STATUS);
            queue_read(status_port >= 0 ? reg_port_status(status_port) : REG_IRQ_STATUS);
        end
        u_ahb.run_queued();
        write_edge = u_ahb.queued[0].address_edge + 1;
        no_set_edges(set_edge);
        for (int port = 0; port < PORTS; port++) begin
            if (ports[port] && !status[8 + port]) begin
                if (port == status_port) begin
                    // IRQ_STATUS is read at every second edge only. While this bit
                    // alone is enabled, the irq of the first read that shows it
                    // tells whether the edge before had set it.
                    fab_edge = first_set_edge(8 + port);
                    index    = queued_at(fab_edge);
                    if (index > 0 && irq_enable == 16'h0100 << port && u_ahb.queued[index].irq === 1'b1) begin
                        fab_edge--;
                    end
                    check(fab_edge == write_edge + 1 || fab_edge == write_edge + 2,
                          fab_edge < 0 ? $sformatf("port %0d: link-down bit not set after the disable in the error state", port)
                          : $sformatf("port %0d: link-down bit set %0d clk_fab edges after the disable in the error state, 1 or 2 expected",
                                      port, fab_edge - write_edge));

                    // PORT_STATUS against the set edge
                    for (index = 0; index < u_ahb.queued.size(); index++) begin
                        if (!u_ahb.queued[index].write && u_ahb.queued[index].address == reg_port_status(port)) begin
                            check(u_ahb.queued[index].read_data[0] === (u_ahb.queued[index].address_edge <= fab_edge),
                                  $sformatf("port %0d: PORT_STATUS %h %0d clk_fab edges after the disable in the error state, link-down bit set at edge %0d",
                                            port, u_ahb.queued[index].read_data, u_ahb.queued[index].address_edge - write_edge,
                                            fab_edge - write_edge));
                        end
                    end
                end else begin
                    fab_edge = first_set_edge(8 + port);
                    check(fab_edge == write_edge + 1 || fab_edge == write_edge + 2,
                          fab_edge < 0 ? $sformatf("port %0d: link-down bit not set after the disable in the error state", port)
                          : $sformatf("port %0d: link-down bit set %0d clk_fab edges after the disable in the error state, 1 or 2 expected",
                                      port, fab_edge - write_edge));
                end
                $display("port %0d: disabled in the error state, link-down bit set %0d clk_fab edges after the write",
                         port, fab_edge - write_edge);
                set_edge[8 + port] = fab_edge;
            end
        end
        state = check_queued("port disable in the error state", status, irq_enable, set_edge, write_edge);
        link_down_due = state[15:8];
        dut_up &= ~ports;
    endtask

    function automatic int lowest_port(bit [7:0] ports);
        for (int port = 0; port < PORTS; port++) begin
            if (ports[port]) begin
                return port;
            end
        end
        return 0;
    endfunction

    task automatic wait_ports_up(bit [7:0] ports, int limit = 4000);
        logic [31:0] data;
        longint      start;
        start = cycle;
        for (int port = 0; port < PORTS; port++) begin
            if (ports[port]) begin
                do begin
                    read_register(reg_port_status(port), data);
                end while (data[0] !== 1'b1 && cycle - start < limit);
            end
        end
        check(cycle - start < limit, $sformatf("ports %b not up after %0d cycles", ports, limit));
        dut_up |= ports;
    endtask

    // A partner restart with seq_lost takes the links of the given ports out
    // of UP. Held ports stay in INIT, because their partners drop every INIT
    // with seen = 1, and the others come UP again. The link-down bits latch,
    // so they show the drop however short it was.
    task automatic partner_restart(bit [7:0] ports, bit [7:0] held);
        logic [31:0] data;
        longint      start;
        for (int port = 0; port < PORTS; port++) begin
            if (ports[port]) begin
                control[port].expect_cut   = 1;
                control[port].restart_lost = 1;
            end
            control[port].sb_hold_own_seen = held[port];
        end
        link_down_due |= dut_up & ports;
        dut_up &= ~ports;
        start = cycle;
        do begin
            read_register(REG_IRQ_STATUS, data);
        end while ((data[15:8] & ports) != ports && cycle - start < 2000);
        check((data[15:8] & ports) == ports,
              $sformatf("IRQ_STATUS %h after a partner restart of ports %b", data, ports));
        wait_ports_up(ports & ~held);
        for (int port = 0; port < PORTS; port++) begin
            if (held[port]) begin
                expect_register(reg_port_status(port), 0, 32'h1);
            end
        end
    endtask

    // Each group of ports is held out of UP in turn while every link-down
    // bit is set. A write of 1s to IRQ_STATUS is aimed at the first clk_fab
    // edge after a restart from rst_lnk_n, where the other ports have their
    // events, and the read behind it lies in its data phase. Where the write
    // lands depends on the clk_lnk edge at which the divided clocks stop, so
    // two aims alternate and each attempt is judged by the edges it got.
    task automatic clear_against_event(int attempt, bit [7:0] held, inout int collisions);
        longint      set_edge [16];
        longint      first;
        logic [15:0] enable;
        logic [15:0] state;
        bit [7:0]    up;
        up = ~held;
        partner_restart(8'hFF, held);
        expect_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
        enable = 16'h0100 << (attempt % 2 == 0 ? lowest_port(held) : lowest_port(up));
        write_register(REG_IRQ_ENABLE, {16'h0, enable});
        u_ahb.queued.delete();
        queue_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
        repeat (12) queue_read(REG_IRQ_STATUS);
        first = u_ahb.edges + 3;
        fork
            u_ahb.run_queued(first);
            begin
                wait (u_ahb.edges == first - 1);
                if (attempt % 2 == 1) begin
                    @(negedge clk_fab_out);
                end
                pulse_reset(1, 0, 0, 8);
            end
        join
        no_set_edges(set_edge);
        for (int port = 0; port < PORTS; port++) begin
            if (up[port]) begin
                set_edge[8 + port] = restart_edge;
            end
        end
        if (u_ahb.queued[0].address_edge + 1 == restart_edge) begin
            collisions++;
        end
        $display("clearing write against the restart of ports %b: data phase ends %0d clk_fab edges from the restart",
                 up, u_ahb.queued[0].address_edge + 1 - restart_edge);
        state = check_queued("clearing write against link-down events", IRQ_LINK_BITS[15:0], enable, set_edge,
                             restart_edge);
        link_down_due = state[15:8];
        wait_ports_up(up);
        for (int port = 0; port < PORTS; port++) begin
            control[port].sb_hold_own_seen = 0;
        end
        wait_link_up();
        wait_cycles(100);
        for (int port = 0; port < PORTS; port++) begin
            control[port].expect_cut = 0;
        end

        // The new UP clears nothing
        expect_register(REG_IRQ_STATUS, {16'h0, link_down_due, 8'h00});
    endtask

    // Every link-down bit set by one restart, then each alone into irq and
    // cleared alone
    task automatic link_down_bits_alone();
        longint      set_edge [16];
        logic [15:0] state;
        write_register(REG_IRQ_ENABLE, 0);
        partner_restart(8'hFF, 8'h00);
        wait_link_up();
        wait_cycles(100);
        for (int port = 0; port < PORTS; port++) begin
            control[port].expect_cut = 0;
        end
        expect_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
        u_ahb.queued.delete();
        queue_write(REG_IRQ_ENABLE, IRQ_ERROR_BITS);
        queue_read(REG_IRQ_STATUS);
        queue_read(REG_IRQ_ENABLE);
        for (int port = 0; port < PORTS; port++) begin
            queue_write(REG_IRQ_ENABLE, 32'hFFFF_0100 << port);
            queue_read(REG_IRQ_ENABLE);
            queue_read(REG_IRQ_STATUS);
            queue_write(REG_IRQ_STATUS, 32'h0100 << port);
            queue_read(REG_IRQ_STATUS);
            queue_read(REG_IRQ_STATUS);
        end
        u_ahb.run_queued();
        no_set_edges(set_edge);
        state = check_queued("link-down bits alone", IRQ_LINK_BITS[15:0], 16'h0, set_edge,
                             u_ahb.queued[0].address_edge);
        link_down_due = state[15:8];
        check(state == 0, $sformatf("IRQ_STATUS %h after each link-down bit was cleared", state));
        write_register(REG_IRQ_ENABLE, 0);
    endtask

    task automatic link_down_cases();
        int collisions;
        collisions = 0;
        for (int port = 0; port < PORTS; port++) begin
            control[port].freed_may_restart = 1;
        end
        clear_against_event(0, 8'hF0, collisions);
        clear_against_event(1, 8'h0F, collisions);
        clear_against_event(2, 8'hAA, collisions);
        clear_against_event(3, 8'h55, collisions);
        check(collisions > 0, "no clearing write met the link-down events of a restart");
        link_down_bits_alone();
        for (int port = 0; port < PORTS; port++) begin
            control[port].freed_may_restart = 0;
        end
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    task automatic run_workload();
        int     first_count [2][PORTS];
        longint first_cycle [2][PORTS];
        int     last_count  [2][PORTS];
        longint last_cycle  [2][PORTS];
        int     count;
        longint when;
        real    rate;
        real    worst;
        logic [31:0] data;

        all_traffic(1, 1);
        wait_cycles(600);
        for (int port = 0; port < PORTS; port++) begin
            first_count[0][port] = -1;
            first_count[1][port] = -1;
            control[port].measure_round_trip = 1;
        end
        repeat (3200) begin
            @(negedge clk_lnk);
            for (int port = 0; port < PORTS; port++) begin
                for (int direction = 0; direction < 2; direction++) begin
                    count = direction == 0 ? status[port].rx_new : status[port].fab_received;
                    when  = direction == 0 ? status[port].rx_new_cycle : status[port].fab_received_cycle;
                    if (first_count[direction][port] < 0) begin
                        first_count[direction][port] = count;
                        first_cycle[direction][port] = when;
                    end
                    last_count[direction][port] = count;
                    last_cycle[direction][port] = when;
                end
            end
        end
        worst = 0.0;
        for (int port = 0; port < PORTS; port++) begin
            if (loop_peer[port] >= 0) continue;
            for (int direction = 0; direction < 2; direction++) begin
                count = last_count[direction][port] - first_count[direction][port];
                if (count < 10) begin
                    fail($sformatf("port %0d: only %0d flits %s in the window", port, count,
                                   direction == 0 ? "to the partner" : "to the fabric"));
                    rate = 1000.0;
                end else begin
                    rate = real'(last_cycle[direction][port] - first_cycle[direction][port]) / real'(count);
                end
                $display("port %0d %s: %0d flits, %.2f clk_lnk cycles per flit", port,
                         direction == 0 ? "transmit" : "receive ", count, rate);
                if (rate > worst) begin
                    worst = rate;
                end
            end
        end
        for (int port = 0; port < PORTS; port++) begin
            control[port].measure_round_trip = 0;
        end
        $display("FIGURE lnk_cycles_per_flit %.1f", worst);
        check($rtoi(worst * 10.0 + 0.5) <= 160, $sformatf("%.1f clk_lnk cycles per flit, limit 16.0", worst));
        drain();
        for (int port = 0; port < PORTS; port++) begin
            expect_register(reg_crc_errors(port), 0);
            expect_register(reg_replays(port), 0);
        end
        check_no_error_state();
    endtask

    // ========================================================================
    // Run: credit round trip
    // ========================================================================

    // The workload with the partner's own latency raised by +partner_delay
    // clk_lnk cycles in both credit loops. The receive loop is measured at
    // the partner, from the start of each flit to the cycle in which the
    // credit it took can start a flit again.
    task automatic run_round_trip();
        int longest;
        int receive_part;
        $display("partner delay %0d clk_lnk cycles", partner_delay);
        fork
            run_workload();
            measure_loop();
        join
        longest      = 0;
        receive_part = 0;
        for (int port = 0; port < PORTS; port++) begin
            if (loop_peer[port] >= 0) continue;
            $display("port %0d receive loop: %0d credits back, round trip %0d clk_lnk cycles at most, %0d of them in the DUT",
                     port, status[port].round_trip_samples, status[port].round_trip_max, status[port].receive_part_max);
            check(status[port].round_trip_samples > 100,
                  $sformatf("port %0d: only %0d credit round trips measured", port, status[port].round_trip_samples));
            if (status[port].round_trip_max > longest) begin
                longest = status[port].round_trip_max;
            end
            if (status[port].receive_part_max > receive_part) begin
                receive_part = status[port].receive_part_max;
            end
        end
        $display("DUT part of the receive loop: %0d clk_lnk cycles at most, beat 0 at phy_rx to the CREDIT at sb_tx",
                 receive_part);
        $display("FIGURE credit_round_trip_cycles %0d", longest);
    endtask

    // ========================================================================
    // Run: errors in both directions and on the sideband
    // ========================================================================

    task automatic run_errors();
        logic [31:0] data;
        int          received [PORTS];

        write_register(REG_REPLAY_TIMEOUT, 600);
        for (int port = 0; port < PORTS; port++) begin
            control[port].tx_error_percent      = 4;
            control[port].rx_error_percent      = 4;
            control[port].sb_tx_drop_percent    = 6;
            control[port].sb_tx_corrupt_percent = 6;
            control[port].sb_rx_drop_percent    = 6;
            control[port].sb_rx_corrupt_percent = 6;
            control[port].gap_max               = port;
        end
        all_traffic(1, 1);
        for (int step = 0; step < 6; step++) begin
            wait_cycles(1000);
            for (int port = 0; port < PORTS; port++) begin
                control[port].tx_cuts_pending = 1;
            end
        end
        for (int port = 0; port < PORTS; port++) begin
            control[port].tx_error_percent = 0;
            control[port].rx_error_percent = 0;
            received[port] = status[port].fab_received + status[port].rx_new;
        end
        drain(8000);
        credit_probe();
        for (int port = 0; port < PORTS; port++) begin
            control[port].sb_tx_drop_percent    = 0;
            control[port].sb_tx_corrupt_percent = 0;
            control[port].sb_rx_drop_percent    = 0;
            control[port].sb_rx_corrupt_percent = 0;
            check(received[port] > 300, $sformatf("port %0d: only %0d flits moved under errors", port, received[port]));
            check(status[port].tx_injected > 5 && status[port].rx_injected > 5,
                  $sformatf("port %0d: too few errors injected (%0d, %0d)", port,
                            status[port].tx_injected, status[port].rx_injected));
            read_register(reg_crc_errors(port), data);
            check(data == status[port].tx_injected,
                  $sformatf("port %0d: CRC_ERRORS %0d, %0d bad flits sent to it", port, data, status[port].tx_injected));
            read_register(reg_replays(port), data);
            check(data >= status[port].dut_replays,
                  $sformatf("port %0d: REPLAYS %0d, %0d replays seen at phy_tx", port, data, status[port].dut_replays));
        end
        check_no_error_state();
        report_ports();
        retry_limit_while_disabled(3);
        short_up_sweep();
        check_no_error_state();
    endtask

    // ========================================================================
    // Run: Nak loop
    // ========================================================================

    int nak_window_samples;
    int nak_ports_done;

    task automatic wait_dut_new_flit(int port, output longint start);
        longint cycle_before;
        cycle_before = status[port].dut_new_cycle;
        while (status[port].dut_new_cycle == cycle_before) wait_cycles(1);
        start = status[port].dut_new_cycle;
    endtask

    // Four ways to meet a Nak, in turn: transmitter idle; a fabric flit
    // taken in the verdict window; an Ack owed that ages to 32 cycles in
    // the window; and a flit in flight, with the Nak's last beat swept over
    // every beat of a same-bank and an other-bank flit.
    task automatic nak_port(int port);
        int     samples;
        int     delay;
        int     kind;
        int     step;
        longint sent_b;
        longint sent_c;
        longint start_b;
        int     count_before;
        for (int round = 0; round < 24; round++) begin
            kind = round % 4;
            step = round / 4 + port * 6;
            if (verbose) begin
                info($sformatf("port %0d: Nak round %0d, kind %0d", port, round, kind));
            end
            wait_cycles(40 + $urandom_range(3));

            // Flit A, received good
            count_before = status[port].rx_new;
            control[port].fab_limit   = 1;
            control[port].fab_traffic = 1;
            while (status[port].rx_new == count_before) wait_cycles(1);
            wait_cycles(30 + $urandom_range(7));

            // Flit B, corrupted on receive, then a Nak from the partner
            control[port].rx_errors_pending = 1;
            samples      = status[port].nak_samples;
            count_before = status[port].fab_sent;
            control[port].fab_limit = kind == 3 ? 4 : 1;
            wait_dut_new_flit(port, start_b);
            if (kind == 2) begin
                control[port].tx_limit       = 1;
                control[port].traffic        = 1;
                control[port].nak_hold_until = start_b + 33 + step % 16;
            end else if (kind == 3) begin
                control[port].nak_hold_until = start_b + 17 + step % 32;
            end
            while (status[port].fab_sent == count_before) wait_cycles(1);
            sent_b = status[port].fab_sent_cycle;
            if (kind == 1) begin
                delay = (step * 4) % 32;
                control[port].fab_start_cycle = sent_b + delay;
                control[port].fab_limit       = 1;
            end
            while (status[port].nak_samples == samples) wait_cycles(1);
            if (kind == 1) begin
                while (status[port].fab_sent == count_before + 1) wait_cycles(1);
                sent_c = status[port].fab_sent_cycle;
                if (status[port].nak_last_idle && sent_c >= status[port].nak_end_cycle - 16
                        && sent_c <= status[port].nak_end_cycle + 1) begin
                    nak_window_samples++;
                end
            end
            while (!quiet(port)) wait_cycles(1);
            control[port].traffic         = 0;
            control[port].nak_hold_until  = 0;
            control[port].fab_start_cycle = 0;
        end
        control[port].fab_traffic = 0;
        nak_ports_done++;
    endtask

    task automatic run_nak();
        int idle;
        int same_bank;
        int other_bank;
        int latency;
        for (int port = 0; port < PORTS; port++) begin
            fork
                automatic int current = port;
                nak_port(current);
            join_none
        end
        while (nak_ports_done < PORTS) wait_cycles(16);
        idle       = 0;
        same_bank  = 0;
        other_bank = 0;
        latency    = 0;
        for (int port = 0; port < PORTS; port++) begin
            idle       += status[port].nak_samples_idle;
            same_bank  += status[port].nak_samples_same_bank;
            other_bank += status[port].nak_samples_other_bank;
            if (status[port].nak_latency_max > latency) begin
                latency = status[port].nak_latency_max;
            end
            $display("port %0d: %0d Nak loops, %0d between flits (worst %0d cycles), %0d behind a same-bank and %0d behind another flit",
                     port, status[port].nak_samples, status[port].nak_samples_idle, status[port].nak_latency_max,
                     status[port].nak_samples_same_bank, status[port].nak_samples_other_bank);
        end
        $display("Nak loops with a fabric flit taken in the verdict window: %0d", nak_window_samples);
        $display("FIGURE nak_loop_cycles %0d", latency);
        check(idle >= 80, $sformatf("only %0d Nak loops measured between flits", idle));
        check(same_bank >= 8 && other_bank >= 8,
              $sformatf("only %0d same-bank and %0d other-bank Nak loops behind a flit in flight", same_bank, other_bank));
        check(nak_window_samples >= 8, $sformatf("only %0d Nak loops with a fabric flit in the verdict window",
                                                  nak_window_samples));
        drain();
        check_no_error_state();
        nak_timer_case();
        nak_expiry_case();
        replay_behind_control_case();
    endtask

    // ========================================================================
    // Run: Nak against the replay timer
    // ========================================================================

    // Flit A is received good and flit B corrupted while Acks are frozen, so
    // the partner's Nak for B also frees A. Its last beat (cycle 0) is swept
    // over the expiry of the timer of A, one offset for each port and round.
    // A timer replay of A whose first read falls due in cycle 2 or later
    // (beat 0 at phy_tx in cycle 7 or later) was not pending at cycle 1, so
    // B is then due at cycle 9. Behind an earlier timer replay, B follows
    // the replayed A directly.
    localparam int NAK_TIMER_TIMEOUT = 240;
    localparam int NAK_TIMER_ROUNDS  = 2;
    localparam int NAK_TIMER_LEAD    = 15;

    int nak_timer_ports_done;
    int nak_timer_promised;
    int nak_timer_behind;
    int nak_timer_collisions;

    task automatic nak_timer_sample(int port, int target);
        longint start_a;
        longint start_b;
        longint nak_end;
        longint timer_a;
        longint limit;
        int     sequence_a;
        int     count_before;
        int     bad_before;
        int     replays_seen;
        int     latency;
        int     due;
        wait_cycles(100 + $urandom_range(3));
        control[port].freeze_acks = 1;

        // Flit A, received good
        count_before = status[port].rx_new;
        control[port].fab_limit   = 1;
        control[port].fab_traffic = 1;
        wait_dut_new_flit(port, start_a);
        sequence_a = status[port].dut_new_sequence;
        while (status[port].rx_new == count_before) wait_cycles(1);

        // Flit B, corrupted on receive, and the Nak held to its offset
        bad_before = status[port].rx_bad;
        control[port].rx_errors_pending = 1;
        control[port].fab_limit         = 1;
        control[port].nak_hold_until    = start_a + NAK_TIMER_TIMEOUT - NAK_TIMER_LEAD - target;
        wait_dut_new_flit(port, start_b);
        while (status[port].rx_bad == bad_before) wait_cycles(1);
        control[port].freeze_acks = 0;

        // Replay starts up to B's first replayed beat
        status[port].nak_last_latency = -1;
        replays_seen = status[port].dut_replays;
        timer_a = 0;
        limit   = cycle + 2 * NAK_TIMER_TIMEOUT;
        while (status[port].nak_last_latency < 0 && cycle < limit) begin
            wait_cycles(1);
            if (status[port].dut_replays != replays_seen) begin
                replays_seen = status[port].dut_replays;
                if (status[port].dut_replay_sequence == sequence_a && timer_a == 0) begin
                    timer_a = status[port].dut_replay_cycle;
                end
            end
        end
        if (status[port].nak_last_latency < 0) begin
            fail($sformatf("port %0d: no replay of B after the Nak, offset %0d", port, target));
        end else begin
            nak_end = status[port].nak_end_cycle;
            latency = status[port].nak_last_latency;
            if (timer_a != 0 && timer_a - nak_end <= 6) begin
                due = int'(timer_a - nak_end) + 16;
                nak_timer_behind++;
            end else begin
                due = 9;
                nak_timer_promised++;
                if (timer_a != 0) begin
                    nak_timer_collisions++;
                end
            end
            $display("port %0d: Nak end %0d cycles after A, timer replay of A at %s, B at cycle %0d, due %0d",
                     port, nak_end - start_a, timer_a == 0 ? "none" : $sformatf("cycle %0d", timer_a - nak_end),
                     latency, due);
            nak_timer_loop : assert (latency == due)
            else fail($sformatf("port %0d: replay of B %0d cycles after the Nak, %0d due (timer replay of A %s)",
                                port, latency, due,
                                timer_a == 0 ? "none" : $sformatf("at cycle %0d", timer_a - nak_end)));
        end
        while (!quiet(port)) wait_cycles(1);
        control[port].fab_traffic    = 0;
        control[port].nak_hold_until = 0;
    endtask

    task automatic nak_timer_port(int port);
        control[port].nak_judged_by_run = 1;
        for (int round = 0; round < NAK_TIMER_ROUNDS; round++) begin
            nak_timer_sample(port, port * NAK_TIMER_ROUNDS + round - 8);
        end
        control[port].nak_judged_by_run = 0;
        nak_timer_ports_done++;
    endtask

    task automatic nak_timer_case();
        write_register(REG_REPLAY_TIMEOUT, NAK_TIMER_TIMEOUT);
        for (int port = 0; port < PORTS; port++) begin
            fork
                automatic int current = port;
                nak_timer_port(current);
            join_none
        end
        while (nak_timer_ports_done < PORTS) wait_cycles(16);
        $display("Nak against the timer: %0d within the promise (%0d behind a timer replay of A), %0d behind an earlier timer replay",
                 nak_timer_promised, nak_timer_collisions, nak_timer_behind);
        check(nak_timer_promised >= 4 && nak_timer_behind >= 4,
              $sformatf("the sweep gave %0d samples within the promise and %0d behind a timer replay",
                        nak_timer_promised, nak_timer_behind));
        write_register(REG_REPLAY_TIMEOUT, 32'h400);
        drain();
        check_no_error_state();
    endtask

    // ========================================================================
    // Flit starts at phy_tx
    // ========================================================================

    typedef struct {
        longint      cycle;
        logic [1:0]  kind;
        logic [7:0]  seq_number;
        logic [7:0]  marker;
    } flit_start_t;

    bit          start_watch [PORTS];
    int          start_beat  [PORTS];
    flit_start_t flit_starts [PORTS][$];

    always @(negedge clk_lnk) begin
        for (int port = 0; port < PORTS; port++) begin
            logic [127:0] beat;
            flit_start_t  start;
            beat = phy_tx_data[128 * port +: 128];
            if (!phy_tx_valid[port]) begin
                start_beat[port] = 0;
            end else begin
                if (start_beat[port] == 0 && start_watch[port]) begin
                    start.cycle      = cycle;
                    start.kind       = beat[1:0];
                    start.seq_number = beat[15:8];
                    start.marker     = beat[39:32];
                    flit_starts[port].push_back(start);
                end
                start_beat[port] = (start_beat[port] + 1) % 16;
            end
        end
    end

    // Up to count flit starts after cycle first, in cycles from origin
    function automatic string describe_starts(int port, longint origin, longint first, int count);
        string text;
        string kind;
        text = "";
        foreach (flit_starts[port][index]) begin
            if (flit_starts[port][index].cycle > first && count > 0) begin
                kind = flit_starts[port][index].kind == TYPE_DATA ? "flit" : "control flit";
                text = {text, $sformatf(" %s %0d in cycle %0d", kind, flit_starts[port][index].seq_number,
                                        flit_starts[port][index].cycle - origin)};
                count--;
            end
        end
        if (text == "") begin
            text = " nothing";
        end
        return text;
    endfunction

    // ========================================================================
    // Run: Nak beside a replay-timer expiry
    // ========================================================================

    // Three flits P, P+1 and P+2 stay unacknowledged until the replay timer
    // expires, with the transmitter idle. A good control flit with nak = 1
    // and ack P (P+1 corrupted) or P - 1 (P corrupted) has its last beat in
    // cycle 0, swept so that the timer's first replay read falls due at
    // bk_rd_addr from cycle -3 to cycle 6. A read due in cycle 2 or later
    // belongs to an expiry that was not pending in cycle 1, so the rewind
    // replaces it, the Nak's replay leaves in cycle 9 and REPLAYS counts
    // one. An earlier read sends P whole from the cycle of the read plus 5,
    // the Nak's replay follows it directly and REPLAYS counts two.
    localparam int EXPIRY_TIMEOUT = 299;
    localparam int EXPIRY_FIRST   = -3;
    localparam int EXPIRY_LAST    = 6;
    localparam int EXPIRY_SAMPLES = 2 * (EXPIRY_LAST - EXPIRY_FIRST + 1);

    int expiry_offset [PORTS];
    int expiry_ports_done;
    int expiry_samples;
    bit register_port_busy;

    // The ports run in parallel and share the one bus master
    task automatic read_register_shared(logic [11:0] address, output logic [31:0] data);
        while (register_port_busy) wait_cycles(1);
        register_port_busy = 1;
        read_register(address, data);
        register_port_busy = 0;
    endtask

    // Cycles from beat 0 of P to beat 0 of its timer replay, with nothing
    // acknowledged in between
    task automatic expiry_calibrate(int port);
        logic [31:0] count_before;
        logic [31:0] count_after;
        logic [7:0]  head;
        longint      start;
        int          replays;
        wait_cycles(100 + $urandom_range(3));
        read_register_shared(reg_replays(port), count_before);
        control[port].freeze_acks = 1;
        control[port].fab_limit   = 3;
        control[port].fab_traffic = 1;
        wait_dut_new_flit(port, start);
        head    = status[port].dut_new_sequence;
        replays = status[port].dut_replays;
        while (status[port].dut_replays == replays && cycle < start + 2 * EXPIRY_TIMEOUT) wait_cycles(1);
        control[port].freeze_acks = 0;
        if (status[port].dut_replays == replays || status[port].dut_replay_sequence != head) begin
            fail($sformatf("port %0d: no timer replay of flit %0d within %0d cycles", port, head, 2 * EXPIRY_TIMEOUT));
            expiry_offset[port] = EXPIRY_TIMEOUT;
        end else begin
            expiry_offset[port] = int'(status[port].dut_replay_cycle - start);
        end
        while (!quiet(port)) wait_cycles(1);
        wait_cycles(100);
        read_register_shared(reg_replays(port), count_after);
        check(count_after - count_before == 1, $sformatf("port %0d: REPLAYS advanced by %0d for one timer replay", port,
                                             count_after - count_before));
        control[port].fab_traffic = 0;
    endtask

    function automatic string expiry_name(int port, int due, bit frees_head);
        string ack;
        ack = frees_head ? "P" : "P-1";
        return $sformatf("port %0d: Nak with ack %s, timer read due in cycle %0d:", port, ack, due);
    endfunction

    task automatic expiry_sample(int port, int due, bit frees_head);
        logic [31:0] count_before;
        logic [31:0] count_after;
        logic [7:0]  head;
        logic [7:0]  replay_head;
        longint      start;
        longint      nak_end;
        longint      expected_cycle [$];
        logic [7:0]  expected_flit  [$];
        flit_start_t seen [$];
        int          accepted;
        int          replays_due;
        wait_cycles(100 + $urandom_range(3));
        read_register_shared(reg_replays(port), count_before);

        // P, P+1 and P+2 with P or P+1 corrupted, the Nak held back
        control[port].nak_hold_until    = cycle + 100000;
        control[port].freeze_acks       = !frees_head;
        control[port].rx_errors_pending = frees_head ? 0 : 1;
        accepted = status[port].rx_new;
        flit_starts[port].delete();
        start_watch[port] = 1;
        control[port].fab_limit   = 3;
        control[port].fab_traffic = 1;
        wait_dut_new_flit(port, start);
        head    = status[port].dut_new_sequence;
        nak_end = start + expiry_offset[port] - 5 - due;
        control[port].nak_hold_until = nak_end - 15;
        if (frees_head) begin
            control[port].rx_errors_pending = 1;
            while (status[port].rx_new == accepted) wait_cycles(1);
            control[port].freeze_acks = 1;
        end

        // The Nak, then the replays
        while (cycle <= nak_end) wait_cycles(1);
        control[port].freeze_acks = 0;
        check(status[port].nak_end_cycle == nak_end,
              $sformatf("%s the Nak ended in cycle %0d, not as planned", expiry_name(port, due, frees_head),
                        status[port].nak_end_cycle - nak_end));
        while (cycle <= nak_end + 60) wait_cycles(1);
        start_watch[port] = 0;

        replay_head = frees_head ? head + 8'd1 : head;
        if (due <= 1) begin
            expected_cycle.push_back(nak_end + due + 5);
            expected_flit.push_back(head);
            expected_cycle.push_back(nak_end + due + 21);
            expected_flit.push_back(replay_head);
            replays_due = 2;
        end else begin
            expected_cycle.push_back(nak_end + 9);
            expected_flit.push_back(replay_head);
            replays_due = 1;
        end
        foreach (flit_starts[port][index]) begin
            if (flit_starts[port][index].cycle > nak_end - 16) begin
                seen.push_back(flit_starts[port][index]);
            end
        end
        foreach (expected_cycle[index]) begin
            nak_expiry_flit : assert (index < seen.size() && seen[index].cycle == expected_cycle[index]
                                      && seen[index].kind == TYPE_DATA && seen[index].seq_number == expected_flit[index])
            else fail($sformatf("%s flit %0d due in cycle %0d, seen%s", expiry_name(port, due, frees_head), expected_flit[index],
                                expected_cycle[index] - nak_end, describe_starts(port, nak_end, nak_end - 16, 3)));
        end

        while (!quiet(port)) wait_cycles(1);
        wait_cycles(100);
        read_register_shared(reg_replays(port), count_after);
        nak_expiry_count : assert (count_after - count_before == replays_due)
        else fail($sformatf("%s REPLAYS advanced by %0d, %0d expected", expiry_name(port, due, frees_head),
                            count_after - count_before, replays_due));
        control[port].fab_traffic    = 0;
        control[port].nak_hold_until = 0;
        expiry_samples++;
    endtask

    task automatic expiry_port(int port);
        control[port].nak_judged_by_run = 1;
        expiry_calibrate(port);
        for (int sample = port; sample < EXPIRY_SAMPLES; sample += PORTS) begin
            expiry_sample(port, EXPIRY_FIRST + sample % (EXPIRY_SAMPLES / 2), sample >= EXPIRY_SAMPLES / 2);
        end
        control[port].nak_judged_by_run = 0;
        expiry_ports_done++;
    endtask

    task automatic nak_expiry_case();
        write_register(REG_REPLAY_TIMEOUT, EXPIRY_TIMEOUT);
        for (int port = 0; port < PORTS; port++) begin
            fork
                automatic int current = port;
                expiry_port(current);
            join_none
        end
        while (expiry_ports_done < PORTS) wait_cycles(16);
        $display("Nak beside a timer expiry: %0d samples, timer replay %0d cycles after its flit on port 0",
                 expiry_samples, expiry_offset[0]);
        check(expiry_samples == EXPIRY_SAMPLES, $sformatf("%0d of %0d samples of a Nak beside a timer expiry ran",
                                                          expiry_samples, EXPIRY_SAMPLES));
        write_register(REG_REPLAY_TIMEOUT, 32'h400);
        drain();
        check_no_error_state();
    endtask

    // ========================================================================
    // Port disable with a whole flit held
    // ========================================================================

    // Every partner entry is full, so the ingress holds a whole flit and the
    // fabric has moved words 0 and 1 of the next when PORT_ENABLE is cleared.
    // Once credits return, the held flit must leave while the port is
    // disabled. fab_tx_ready is back by the edge that registers its beat 0 at
    // phy_tx (cycle T), so words 2 to 7 of the begun flit move at one clk_fab
    // edge each and word 7 by T + 12. Both flits reach the partner before the
    // port is enabled again, and no word of a third flit moves until then.
    localparam int HELD_WORD_BOUND = 12;

    task automatic disable_with_flit_held();
        int     fab_before [PORTS];
        int     rx_before  [PORTS];
        longint start;
        longint held_start;
        bit     held;
        bit     waiting;
        int     count;
        int     word_lag;
        int     word_lag_max;
        for (int port = 0; port < PORTS; port++) begin
            fab_before[port] = status[port].fab_sent;
            control[port].drain_cycles = 1000000;
            control[port].fab_limit    = PARTNER_SLOTS + 3;
            control[port].fab_traffic  = 1;
        end
        start = cycle;
        do begin
            wait_cycles(4);
            held = 1;
            for (int port = 0; port < PORTS; port++) begin
                held &= status[port].fab_sent == fab_before[port] + PARTNER_SLOTS + 1 && status[port].fab_word == 2
                        && !fab_tx_ready[port];
            end
        end while (!held && cycle - start < 1000);
        check(held, "port disable: not every port holds a whole flit with the fabric at word 2");
        wait_cycles(20);

        // Disable, then let the partner drain
        for (int port = 0; port < PORTS; port++) begin
            fab_before[port] = status[port].fab_sent;
            rx_before[port]  = status[port].rx_new;
            flit_starts[port].delete();
            start_watch[port] = 1;
        end
        write_register(REG_PORT_ENABLE, 0);
        wait_cycles(100);
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].fab_word == 2 && status[port].rx_new == rx_before[port],
                  $sformatf("port %0d: disabled with no credit, yet the fabric went to word %0d and %0d flits left",
                            port, status[port].fab_word, status[port].rx_new - rx_before[port]));
            control[port].drain_cycles = 0;
        end
        wait_cycles(400);

        word_lag_max = -1;
        for (int port = 0; port < PORTS; port++) begin
            count = 0;
            held_start = -1;
            foreach (flit_starts[port][index]) begin
                if (flit_starts[port][index].kind == TYPE_DATA && flit_starts[port][index].marker == (8'h80 | 8'(port))) begin
                    if (held_start < 0) begin
                        held_start = flit_starts[port][index].cycle;
                    end
                    count++;
                end
            end
            start_watch[port] = 0;
            held_flit_sent : assert (held_start >= 0)
            else fail($sformatf("port %0d: the whole flit held at the disable did not leave in 400 cycles with credits back",
                                port));
            begun_flit_done : assert (status[port].fab_sent == fab_before[port] + 1)
            else fail($sformatf("port %0d: the fabric flit begun before the disable stays at word %0d with the port disabled",
                                port, status[port].fab_word));
            if (held_start >= 0 && status[port].fab_sent == fab_before[port] + 1) begin
                word_lag = int'(status[port].fab_sent_cycle - held_start);
                word_lag_max = word_lag > word_lag_max ? word_lag : word_lag_max;
                check(word_lag <= HELD_WORD_BOUND,
                      $sformatf("port %0d: word 7 of the begun flit moved %0d cycles after the held flit began at phy_tx, %0d at most",
                                port, word_lag, HELD_WORD_BOUND));
            end
            check(status[port].rx_new - rx_before[port] == 2 && count == 2,
                  $sformatf("port %0d: %0d flits reached the partner and %0d fabric flits began at phy_tx with the port disabled, 2 begun before",
                            port, status[port].rx_new - rx_before[port], count));
            if (status[port].fab_sent == fab_before[port] + 1) begin
                check(status[port].fab_word == 0,
                      $sformatf("port %0d: a fabric flit begun after the disable reached word %0d", port,
                                status[port].fab_word));
            end
        end
        $display("port disable with a whole flit held: word 7 of the begun flit at most %0d cycles after the held flit left",
                 word_lag_max);

        // Enable again: the third flit goes, and every flit arrives once
        write_register(REG_PORT_ENABLE, 32'hFF);
        start = cycle;
        do begin
            wait_cycles(4);
            waiting = 0;
            for (int port = 0; port < PORTS; port++) begin
                waiting |= status[port].fab_sent != fab_before[port] + 2;
            end
        end while (waiting && cycle - start < 400);
        drain();
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].rx_new - rx_before[port] == 3,
                  $sformatf("port %0d: %0d flits reached the partner across the disable, 3 expected", port,
                            status[port].rx_new - rx_before[port]));
            control[port].fab_limit = -1;
        end
    endtask

    // ========================================================================
    // Register port after rst_fab_n
    // ========================================================================

    // While rst_fab_n is asserted the register port answers OKAY with no
    // wait state. After the release a transfer accepted while llr_regs is
    // still in its synchronous reset, which lasts to the fourth clk_fab edge,
    // waits for it and then acts, so every data phase ends by the sixth edge.
    localparam int AHB_LAST_DATA_EDGE = 6;

    bit reset_response_seen;
    bit late_wait_seen;

    always @(negedge rst_fab_n) begin
        reset_response_seen = 0;
        late_wait_seen      = 0;
    end

    always @(negedge clk_lnk) begin
        if (powered_up && !rst_fab_n && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) && !reset_response_seen) begin
            fail($sformatf("ahb_hreadyout %b ahb_hresp %b during rst_fab_n, 1 and OKAY expected", ahb_hreadyout,
                           ahb_hresp));
            reset_response_seen = 1;
        end
        if (powered_up && rst_fab_n && ahb_hreadyout !== 1'b1
                && u_ahb.edges + 2 - fab_release_edge > AHB_LAST_DATA_EDGE && !late_wait_seen) begin
            fail($sformatf("ahb_hreadyout %b before clk_fab edge %0d after rst_fab_n, wait states end by edge %0d",
                           ahb_hreadyout, u_ahb.edges + 1 - fab_release_edge, AHB_LAST_DATA_EDGE));
            late_wait_seen = 1;
        end
    end

    // rst_fab_n for 8 clk_fab cycles, released just after a clk_fab edge,
    // then a write of IRQ_ENABLE or a read of VERSION whose address phase
    // ends at edge 1, 2, 3 or 4 after the release
    task automatic access_after_fabric_reset();
        ahb_transfer_t transfer;
        logic [31:0]   data;
        bit            write;
        int            address_edge;
        string         kind;
        for (int trial = 0; trial < 8; trial++) begin
            write        = trial % 2;
            address_edge = trial / 2 + 1;
            kind         = write ? "write" : "read";
            fabric_may_lose_all();
            between_edges();
            rst_fab_n = 0;
            link_down_due = '0;
            repeat (8) @(posedge clk_fab_out);
            #(high_time / 4);
            rst_fab_n = 1;
            #0.01;
            u_ahb.queued.delete();
            if (write) begin
                queue_write(REG_IRQ_ENABLE, 32'h5A10);
            end else begin
                queue_read(REG_VERSION);
            end
            u_ahb.run_queued(fab_release_edge + address_edge);
            transfer = u_ahb.queued[0];
            check(transfer.address_edge == fab_release_edge + address_edge,
                  $sformatf("rst_fab_n release: address phase ended at clk_fab edge %0d, not %0d",
                            transfer.address_edge - fab_release_edge, address_edge));
            $display("rst_fab_n release: %s with its address phase at clk_fab edge %0d ends its data phase at edge %0d",
                     kind, address_edge, transfer.data_edge - fab_release_edge);
            check(transfer.data_edge - fab_release_edge <= AHB_LAST_DATA_EDGE,
                  $sformatf("rst_fab_n release: data phase of the transfer at clk_fab edge %0d ended at edge %0d",
                            address_edge, transfer.data_edge - fab_release_edge));
            if (!write) begin
                release_read : assert (transfer.read_data === VERSION_VALUE)
                else fail($sformatf("rst_fab_n release: VERSION read with its address phase at clk_fab edge %0d returned %h",
                                    address_edge, transfer.read_data));
            end
            wait_cycles(16);
            if (write) begin
                read_register(REG_IRQ_ENABLE, data);
                release_write : assert (data === 32'h5A10)
                else fail($sformatf("rst_fab_n release: IRQ_ENABLE reads %h after a write of 5A10 with its address phase at clk_fab edge %0d",
                                    data, address_edge));
                write_register(REG_IRQ_ENABLE, 0);
            end
            fabric_keeps_all();
        end
    endtask

    // ========================================================================
    // Run: counters
    // ========================================================================

    task automatic start_partner_flit_at(int port, longint start, bit corrupt);
        // Set between edges, so the partner starts at the falling edge of cycle start
        while (cycle < start) begin
            @(posedge clk_lnk);
            #0.1;
        end
        control[port].tx_errors_pending = corrupt;
        control[port].tx_limit          = 1;
        control[port].traffic           = 1;
    endtask

    task automatic write_at(logic [11:0] address, longint address_cycle);
        // The write drives its address at the falling clk_fab edge of address_cycle
        do begin
            @(negedge clk_fab_out);
        end while (cycle < address_cycle - 2);
        write_register(address, 32'hFFFF_FFFF);
    endtask

    task automatic run_counters();
        logic [31:0] data;
        int          injected;
        int          replays;
        int          count_before;
        int          results [11];
        longint      base;
        longint      flit_start;
        longint      write_cycle;
        int          last_value;
        int          transitions;

        // Receive errors at random phase
        for (int port = 0; port < PORTS; port++) begin
            control[port].gap_max = 5;
        end
        all_traffic(1, 0);
        for (int error = 0; error < 12; error++) begin
            wait_cycles(60 + $urandom_range(7));
            for (int port = 0; port < PORTS; port++) begin
                if ((error + port) % 3 == 0) begin
                    control[port].tx_cuts_pending = 1;
                end else begin
                    control[port].tx_errors_pending = 1;
                end
            end
            wait_cycles(200);
            if (verbose) begin
                read_register(reg_crc_errors(0), data);
                info($sformatf("port 0: CRC_ERRORS %0d after %0d injected", data, status[0].tx_injected));
            end
        end
        drain();
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].tx_injected == 12, $sformatf("port %0d: %0d errors injected, 12 planned", port,
                                                            status[port].tx_injected));
            check(status[port].naks_received == status[port].tx_injected,
                  $sformatf("port %0d: %0d Naks for %0d errors, one each expected", port,
                            status[port].naks_received, status[port].tx_injected));
            read_register(reg_crc_errors(port), data);
            check(data == status[port].tx_injected,
                  $sformatf("port %0d: CRC_ERRORS %0d, %0d errors injected", port, data, status[port].tx_injected));
            expect_register(reg_replays(port), 0);
            control[port].gap_max = 0;
        end

        // Replays, one error at a time
        for (int port = 0; port < PORTS; port++) begin
            control[port].fab_gap_percent = 20;
        end
        all_traffic(0, 1);
        for (int error = 0; error < 10; error++) begin
            wait_cycles(50 + $urandom_range(9));
            for (int port = 0; port < PORTS; port++) begin
                control[port].rx_errors_pending = 1;
            end
            wait_cycles(250);
        end
        drain();
        for (int port = 0; port < PORTS; port++) begin
            control[port].fab_gap_percent = 0;
            check(status[port].rx_injected == 10 && status[port].dut_replays == 10,
                  $sformatf("port %0d: %0d replays seen at phy_tx after %0d injected errors", port,
                            status[port].dut_replays, status[port].rx_injected));
            read_register(reg_replays(port), data);
            check(data == status[port].dut_replays,
                  $sformatf("port %0d: REPLAYS %0d, %0d replays seen", port, data, status[port].dut_replays));
            read_register(reg_crc_errors(port), data);
            check(data == status[port].tx_injected, $sformatf("port %0d: CRC_ERRORS changed to %0d", port, data));
        end
        clear_counters_by_port();

        // A clearing write against an error, offset k = write edge - last beat
        for (int offset = -4; offset <= 6; offset++) begin
            write_register(reg_crc_errors(1), 0);
            wait_cycles(10);
            expect_register(reg_crc_errors(1), 0);
            while (!quiet(1)) wait_cycles(1);
            @(negedge clk_fab_out);
            base        = cycle;
            write_cycle = base + 24;
            flit_start  = write_cycle + 4 - offset - 15;
            count_before      = status[1].tx_injected;
            fork
                start_partner_flit_at(1, flit_start, 1);
                write_at(reg_crc_errors(1), write_cycle);
            join
            wait_cycles(40);
            control[1].traffic = 0;
            check(status[1].tx_injected == count_before + 1, "clear test: the corrupted flit was not sent");
            read_register(reg_crc_errors(1), data);
            results[offset + 4] = int'(data);
            $display("clear at offset %0d: CRC_ERRORS reads %0d", offset, data);
            check(data <= 1, $sformatf("CRC_ERRORS reads %0d after one error and a clear", data));
            if (offset <= 0) begin
                check(data == 1, $sformatf("clear %0d cycles before the error's last beat lost the error", -offset));
            end
            if (offset >= 4) begin
                check(data == 0, $sformatf("clear %0d cycles after the error's last beat left it counted", offset));
            end
            wait_cycles(100);
        end
        last_value  = 1;
        transitions = 0;
        foreach (results[index]) begin
            if (results[index] != last_value) begin
                transitions++;
            end
            last_value = results[index];
        end
        check(transitions == 1, $sformatf("clear sweep changes %0d times, once expected", transitions));
        drain();
        check_no_error_state();
    endtask

    // ========================================================================
    // Counter clears, one port at a time
    // ========================================================================

    // Every other counter holds a count at each clear, so a clearing write
    // that reaches another port's counter, or misses its own, shows in the
    // reads that follow. The cleared port then gets one error and one
    // replay back before the next port is cleared.
    task automatic read_all_counters(string step, int errors [PORTS], int replays [PORTS]);
        logic [31:0] data;
        for (int port = 0; port < PORTS; port++) begin
            read_register(reg_crc_errors(port), data);
            counter_clear_errors : assert (data == errors[port])
            else fail($sformatf("%s: CRC_ERRORS(%0d) reads %0d, %0d expected", step, port, data, errors[port]));
            read_register(reg_replays(port), data);
            counter_clear_replays : assert (data == replays[port])
            else fail($sformatf("%s: REPLAYS(%0d) reads %0d, %0d expected", step, port, data, replays[port]));
        end
    endtask

    task automatic refill_counters(int port);
        int injected;
        int replays;

        // One bad flit to the port
        injected = status[port].tx_injected;
        control[port].tx_errors_pending = 1;
        control[port].tx_limit          = 1;
        control[port].traffic           = 1;
        while (status[port].tx_injected == injected) wait_cycles(1);
        while (!quiet(port)) wait_cycles(1);
        control[port].traffic  = 0;
        control[port].tx_limit = -1;

        // One flit from the port, corrupted on receive
        replays = status[port].dut_replays;
        control[port].rx_errors_pending = 1;
        control[port].fab_limit         = 1;
        control[port].fab_traffic       = 1;
        while (status[port].dut_replays == replays) wait_cycles(1);
        while (!quiet(port)) wait_cycles(1);
        control[port].fab_traffic = 0;
        control[port].fab_limit   = -1;
        wait_cycles(20);
    endtask

    task automatic clear_counters_by_port();
        logic [31:0] data;
        int          errors  [PORTS];
        int          replays [PORTS];
        for (int port = 0; port < PORTS; port++) begin
            read_register(reg_crc_errors(port), data);
            errors[port] = int'(data);
            read_register(reg_replays(port), data);
            replays[port] = int'(data);
            check(errors[port] != 0 && replays[port] != 0,
                  $sformatf("port %0d: CRC_ERRORS %0d and REPLAYS %0d before the clears, both must count", port,
                            errors[port], replays[port]));
        end
        for (int port = 0; port < PORTS; port++) begin
            write_register(reg_crc_errors(port), 32'h0000_0000);
            errors[port] = 0;
            wait_cycles(8);
            read_all_counters($sformatf("clear of CRC_ERRORS(%0d)", port), errors, replays);

            write_register(reg_replays(port), 32'hFFFF_FFFF);
            replays[port] = 0;
            wait_cycles(8);
            read_all_counters($sformatf("clear of REPLAYS(%0d)", port), errors, replays);

            refill_counters(port);
            errors[port]  = 1;
            replays[port] = 1;
            read_all_counters($sformatf("one error and one replay after the clears of port %0d", port), errors,
                              replays);
        end
    endtask

    // ========================================================================
    // Timer replay behind a control flit
    // ========================================================================

    // With Acks frozen, flit P (round 1) or P and P + 1 (round 0) wait for
    // the replay timer, and one partner flit makes the port owe an Ack. Its
    // control flit leaves with beat 0 in cycle 39 after that flit's last
    // beat, 54 cycles after the partner starts it. The flit is placed so
    // that the timer's first read of P, due 5 cycles before the beat 0 that
    // the expiry calibration gave, falls between 12 and 4 cycles before the
    // control flit's beat 15 (cycle T). A control flit writes no bank, so P
    // follows it at T + 1 whether or not the next sequence number has the
    // bank of P.
    localparam int CONTROL_FLIT_LEAD = 54;

    int behind_control_ports_done;
    int behind_control_samples;

    function automatic string behind_control_name(int port, logic [7:0] head, bit same_bank, int lead);
        string bank;
        if (same_bank) begin
            bank = "its";
        end else begin
            bank = "the other";
        end
        return $sformatf("port %0d: timer replay of %0d behind a control flit (next flit in %s bank, read due in cycle T - %0d):",
                         port, head, bank, lead);
    endfunction

    task automatic replay_behind_control(int port, int round);
        longint      start;
        longint      read_due;
        longint      beat15;
        longint      partner_start;
        longint      limit;
        logic [7:0]  head;
        int          replays;
        bit          same_bank;
        flit_start_t seen [$];
        wait_cycles(100 + $urandom_range(3));
        control[port].freeze_acks = 1;
        flit_starts[port].delete();
        start_watch[port] = 1;
        control[port].fab_limit   = round == 0 ? 2 : 1;
        control[port].fab_traffic = 1;
        wait_dut_new_flit(port, start);
        head      = status[port].dut_new_sequence;
        replays   = status[port].dut_replays;
        same_bank = round == 0;
        read_due  = start + expiry_offset[port] - 5;
        beat15    = read_due + 12 - port - round;
        partner_start = beat15 - 15 - CONTROL_FLIT_LEAD;
        start_partner_flit_at(port, partner_start, 0);

        limit = beat15 + 60;
        while (status[port].dut_replays == replays && cycle < limit) wait_cycles(1);
        wait_cycles(2);
        start_watch[port] = 0;
        control[port].freeze_acks = 0;
        control[port].traffic     = 0;
        control[port].tx_limit    = -1;

        foreach (flit_starts[port][index]) begin
            if (flit_starts[port][index].cycle > start) begin
                seen.push_back(flit_starts[port][index]);
            end
        end
        while (seen.size() > 0 && seen[0].cycle < beat15 - 15) begin
            void'(seen.pop_front());
        end
        behind_control_placed : assert (seen.size() > 0 && seen[0].kind == TYPE_CONTROL && seen[0].cycle == beat15 - 15)
        else fail($sformatf("%s control flit due with beat 0 in cycle T - 15, seen%s",
                            behind_control_name(port, head, same_bank, int'(beat15 - read_due)),
                            describe_starts(port, beat15, start, 3)));
        behind_control_replay : assert (seen.size() > 1 && seen[1].kind == TYPE_DATA && seen[1].seq_number == head
                                        && seen[1].cycle == beat15 + 1)
        else fail($sformatf("%s flit %0d due in cycle T + 1, seen%s",
                            behind_control_name(port, head, same_bank, int'(beat15 - read_due)), head,
                            describe_starts(port, beat15, beat15 - 16, 3)));

        while (!quiet(port)) wait_cycles(1);
        control[port].fab_traffic = 0;
        control[port].fab_limit   = -1;
        behind_control_samples++;
    endtask

    task automatic replay_behind_control_port(int port);
        for (int round = 0; round < 2; round++) begin
            replay_behind_control(port, round);
        end
        behind_control_ports_done++;
    endtask

    task automatic replay_behind_control_case();
        write_register(REG_REPLAY_TIMEOUT, EXPIRY_TIMEOUT);
        for (int port = 0; port < PORTS; port++) begin
            fork
                automatic int current = port;
                replay_behind_control_port(current);
            join_none
        end
        while (behind_control_ports_done < PORTS) wait_cycles(16);
        $display("timer replays judged behind a control flit: %0d", behind_control_samples);
        check(behind_control_samples == 2 * PORTS, $sformatf("%0d of %0d timer replays behind a control flit ran",
                                                             behind_control_samples, 2 * PORTS));
        write_register(REG_REPLAY_TIMEOUT, 32'h400);
        drain();
        check_no_error_state();
    endtask

    // ========================================================================
    // Runs: resets
    // ========================================================================

    // Flits that a reset may lose are marked once the reset has reached
    // the logic, so that a flit completed in the last cycles counts too.
    task automatic pulse_reset(bit link, bit fabric, bit sideband, int length);
        between_edges();
        if (link) rst_lnk_n = 0;
        if (fabric) rst_fab_n = 0;
        if (sideband) rst_sb_n = 0;
        if (link || sideband) begin
            link_down_due |= dut_up;
            dut_up = '0;
        end
        if (fabric) begin
            link_down_due = '0;
        end
        wait_cycles(4);
        for (int port = 0; port < PORTS; port++) begin
            if (link || fabric) begin
                partner_may_lose(port, -1);
            end
            if (fabric) begin
                fabric_may_lose(port, -1);
                control[port].loss_allowed = 1;
            end
        end
        wait_cycles(length - 4);
        between_edges();
        if (link) rst_lnk_n = 1;
        if (fabric && !link) rst_fab_n = 1;
        if (sideband && !link) rst_sb_n = 1;
        if (link && (fabric || sideband)) begin
            // The divided clocks start by the sixth edge, then 8 of their own cycles
            wait_cycles(6 + 16);
            between_edges();
            if (fabric) rst_fab_n = 1;
            wait_cycles(16);
            between_edges();
            if (sideband) rst_sb_n = 1;
        end
    endtask

    task automatic assert_fabric_reset();
        fabric_may_lose_all();
        between_edges();
        rst_fab_n = 0;
        link_down_due = '0;
        wait_cycles(4);
        for (int port = 0; port < PORTS; port++) begin
            partner_may_lose(port, -1);
            fabric_may_lose(port, -1);
        end
        wait_cycles(12);
    endtask

    task automatic fabric_may_lose_all();
        for (int port = 0; port < PORTS; port++) begin
            fabric_may_lose(port, -1);
            control[port].loss_allowed = 1;
        end
    endtask

    task automatic fabric_keeps_all();
        for (int port = 0; port < PORTS; port++) begin
            control[port].loss_allowed = 0;
        end
    endtask

    task automatic wait_fabric_word(int port, int word);
        do begin
            @(negedge clk_fab_out);
        end while (!(status[port].fab_word == word && status[port].fab_offering));
    endtask

    task automatic run_rst_lnk();
        logic [31:0] data;
        logic [15:0] irq_enable;
        bit [7:0]    up;
        bit          both;
        int          alone;
        longint      start;
        for (int port = 0; port < PORTS; port++) begin
            control[port].freed_may_restart = 1;
        end
        all_traffic(1, 1);
        alone = 0;
        for (int pulse = 0; pulse < 11; pulse++) begin
            wait_cycles(250 + $urandom_range(150));
            both = pulse == 4 || pulse == 7 || pulse == 9;

            // Link-down bits cleared and one enabled before rst_lnk_n alone,
            // left set and all enabled before the resets together
            if (!both) begin
                irq_enable = alone == 5 ? IRQ_ERROR_BITS[15:0] : 16'h0100 << alone;
                alone++;
                write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
                expect_register(REG_IRQ_STATUS, 0);
                write_register(REG_IRQ_ENABLE, {16'h0, irq_enable});
            end else begin
                write_register(REG_IRQ_ENABLE, IRQ_LINK_BITS);
                expect_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
                check(irq == 1, "irq low with the link-down bits set and enabled");
            end
            wait_fabric_word(pulse % PORTS, pulse % 8);
            if (both) begin
                wait_sb_phase(pulse % 4);
                for (int port = 0; port < PORTS; port++) begin
                    control[port].expect_cut        = 1;
                    control[port].resend_stale_init = pulse % 3 == 1;
                end
                fabric_may_lose_all();
                fork
                    pulse_reset(1, 1, pulse != 7, 8);
                    begin
                        wait (!rst_fab_n);
                        #0.02;
                        irq_held_low = 1;
                    end
                join
            end else begin
                up = dut_up;
                queue_status_reads(16);
                start = u_ahb.edges;
                fork
                    u_ahb.run_queued();
                    begin
                        wait (u_ahb.edges >= start + 2);
                        wait_sb_phase(pulse % 4);
                        for (int port = 0; port < PORTS; port++) begin
                            control[port].expect_cut        = 1;
                            control[port].resend_stale_init = pulse % 3 == 1;
                        end
                        pulse_reset(1, 0, 0, pulse % 2 == 0 ? 8 : 8 + $urandom_range(60));
                    end
                join
                check_link_reset_reads(irq_enable, up);
            end

            // An access in the first cycle after the reset
            read_register(REG_VERSION, data);
            if (!both) begin
                check(data == VERSION_VALUE, $sformatf("VERSION reads %h just after rst_lnk_n", data));
            end
            wait_link_up();
            wait_cycles(100);
            if (both) begin
                // The event at the restart falls in the fabric reset or is cleared by it
                expect_register(REG_IRQ_STATUS, 0);
                expect_register(REG_IRQ_ENABLE, 0);
                irq_held_low = 0;
            end
            fabric_keeps_all();
            for (int port = 0; port < PORTS; port++) begin
                control[port].expect_cut = 0;
            end
        end

        // Resets during replay reads. A Nak from the partner starts a replay
        // of the flits in flight, and the reset is aimed at the reads of the
        // second replayed flit.
        for (int pulse = 0; pulse < 3 * PORTS; pulse++) begin
            int port;
            int replays;
            port = pulse % PORTS;
            wait_cycles(150 + $urandom_range(50));
            replays = status[port].dut_replays;
            control[port].rx_errors_pending = 1;
            wait (status[port].dut_replays != replays);
            wait_cycles(9 + 2 * (pulse / PORTS));
            for (int other = 0; other < PORTS; other++) begin
                control[other].expect_cut = 1;
            end
            pulse_reset(1, 0, 0, 8);
            wait_link_up();
            wait_cycles(100);
            for (int other = 0; other < PORTS; other++) begin
                control[other].expect_cut = 0;
            end
        end
        drain();
        check_no_error_state();
        report_ports();
    endtask

    // ========================================================================
    // Run: partner restart
    // ========================================================================

    // The partner's link layer restarts with seq_lost = 1, as after its own
    // rst_lnk_n, while the DUT is UP with traffic in both directions. Both
    // ends must drop their unacknowledged flits and start again at 0. The
    // partner sends a CREDIT in every free sideband cycle around each
    // link-up, so that one lands in the cycles where the DUT takes its
    // credit base, and the base is then probed with the partner full.
    task automatic run_restart();
        for (int restart = 0; restart < 6; restart++) begin
            write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
            write_register(REG_IRQ_ENABLE, 32'h0100 << restart);
            expect_register(REG_IRQ_STATUS, 0);
            all_traffic(1, 1);
            wait_cycles(300 + $urandom_range(100));
            for (int port = 0; port < PORTS; port++) begin
                control[port].expect_cut      = 1;
                control[port].restart_lost    = 1;
                control[port].sb_credit_flood = 1;
            end
            link_down_due |= dut_up;
            dut_up = '0;
            wait_cycles(40);
            wait_link_up();
            wait_cycles(100);
            for (int port = 0; port < PORTS; port++) begin
                control[port].expect_cut      = 0;
                control[port].sb_credit_flood = 0;
                check(status[port].restarts == restart + 1,
                      $sformatf("port %0d: %0d partner restarts, %0d made", port, status[port].restarts, restart + 1));
            end

            // Each restart sets every link-down bit once, and the new UP leaves it set
            expect_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
            check(irq == 1, $sformatf("irq low after a partner restart with IRQ_ENABLE %h", 32'h0100 << restart));
            drain();
            credit_probe();
        end
        drain();
        check_no_error_state();
        report_ports();
    endtask

    task automatic run_rst_fab();
        logic [31:0] data;
        logic [31:0] errors_before;
        int          sent_before [PORTS];

        // Link-down bits for the first reset to clear
        partner_restart(8'hFF, 8'h00);
        expect_register(REG_IRQ_STATUS, IRQ_LINK_BITS);

        // Give port 0 a count to keep across the resets
        control[0].tx_errors_pending = 2;
        all_traffic(1, 1);
        wait_cycles(300);
        read_register(reg_crc_errors(0), errors_before);
        check(errors_before == 2, $sformatf("port 0: CRC_ERRORS %0d before the resets, 2 injected", errors_before));
        for (int pulse = 0; pulse < 9; pulse++) begin
            wait_cycles(200 + $urandom_range(150));
            write_register(REG_IRQ_ENABLE, 32'hFFFF);
            wait_fabric_word(pulse % PORTS, pulse % 8);
            wait_sb_phase(pulse % 4);
            fabric_may_lose_all();
            for (int port = 0; port < PORTS; port++) begin
                sent_before[port] = status[port].new_sent;
            end
            if (pulse == 4) begin
                // Long reset: the link layer acknowledges and discards
                fork
                    pulse_reset(0, 1, 0, 3000);
                    begin
                        wait_cycles(1500);
                        read_register(REG_VERSION, data);
                        check(data == 0, $sformatf("VERSION reads %h during rst_fab_n, 0 expected", data));
                    end
                join
                for (int port = 0; port < PORTS; port++) begin
                    check(status[port].new_sent - sent_before[port] > 150,
                          $sformatf("port %0d: partner sent only %0d flits during a long rst_fab_n", port,
                                    status[port].new_sent - sent_before[port]));
                end
            end else begin
                pulse_reset(0, 1, 0, pulse % 2 == 0 ? 16 : 16 + $urandom_range(80));
            end

            // Accesses in the first cycles after the reset
            fabric_release_reads(pulse % 3, pulse % PORTS, 1);
            wait_cycles(12);
            read_register(REG_VERSION, data);
            check(data == VERSION_VALUE, $sformatf("VERSION reads %h after rst_fab_n", data));
            wait_cycles(80);
            fabric_keeps_all();
        end

        // Releases just after a clk_fab rising edge and just before one.
        // pulse_reset releases after a clk_lnk falling edge, which always
        // falls in the low half of clk_fab.
        for (int half = 0; half < 2; half++) begin
            wait_cycles(200);
            assert_fabric_reset();
            @(posedge clk_fab_out);
            #(half == 0 ? high_time / 4 : period_ns + high_time + low_time * 3 / 4);
            rst_fab_n = 1;
            fabric_release_reads(half, half, 1);
            wait_cycles(80);
            fabric_keeps_all();
        end

        // Releases aimed so that the fourth clk_fab edge falls one or two
        // edges after the next beat 0 of one port, if its partner sends
        // back to back
        for (int pulse = 0; pulse < 2 * PORTS; pulse++) begin
            realtime last_beat0;
            wait_cycles(150 + $urandom_range(50));
            assert_fabric_reset();
            last_beat0 = beat0_time[pulse % PORTS];
            wait (beat0_time[pulse % PORTS] != last_beat0);
            wait_cycles(10);
            between_edges();
            rst_fab_n = 1;
            wait_cycles(80);
            fabric_keeps_all();
        end
        drain();
        for (int port = 0; port < PORTS; port++) begin
            check(edge_discards[port] > 0,
                  $sformatf("port %0d: no flit began in the last two edges of a fabric reset (%0d in its last six)",
                            port, release_discards[port]));
        end
        read_register(reg_crc_errors(0), data);
        check(data == errors_before, $sformatf("port 0: CRC_ERRORS %0d after rst_fab_n, %0d before", data, errors_before));
        drop_in_fabric_reset();
        drop_at_fabric_release();
        check_no_error_state();
        report_ports();
    endtask

    // A drop while llr_regs is in reset is lost, and the link-up sample
    // follows sts_link_up through the reset, so a link still down at the
    // release gives no event either.
    task automatic drop_in_fabric_reset();
        write_register(REG_IRQ_ENABLE, 32'hFFFF);
        fabric_may_lose_all();
        between_edges();
        rst_fab_n = 0;
        link_down_due = '0;
        wait_cycles(8);
        between_edges();
        rst_sb_n = 0;
        dut_up   = '0;
        wait_cycles(24);
        between_edges();
        rst_fab_n = 1;
        fabric_release_reads(0, 3, 0);
        wait_cycles(16);
        between_edges();
        rst_sb_n = 1;
        wait_link_up();
        write_register(REG_IRQ_ENABLE, 32'hFFFF);
        expect_register(REG_IRQ_STATUS, 0);
        check(irq == 0, "irq high after a drop in rst_fab_n");
        fabric_keeps_all();
    endtask

    // rst_lnk_n just after a release of rst_fab_n places the link-down
    // event at the first clk_fab edge after the restart, so the release
    // counts the edge. It is lost up to edge 4 and sets the bits from edge 5.
    task automatic drop_at_fabric_release();
        logic [31:0] data;
        int          fab_edge;
        int          lost;
        int          kept;
        lost = 0;
        kept = 0;
        for (int port = 0; port < PORTS; port++) begin
            control[port].freed_may_restart = 1;
        end
        for (int trial = 0; trial < 4; trial++) begin
            fabric_may_lose_all();
            pulse_reset(0, 1, 0, 16);
            #0.01;
            wait (u_ahb.edges >= fab_release_edge + 1 + trial);
            for (int port = 0; port < PORTS; port++) begin
                control[port].expect_cut = 1;
            end
            pulse_reset(1, 0, 0, 8);
            #0.01;
            fab_edge = int'(restart_edge - fab_release_edge);
            wait_link_up();
            read_register(REG_IRQ_STATUS, data);
            $display("link-down event at clk_fab edge %0d after rst_fab_n: IRQ_STATUS %h", fab_edge, data);
            if (fab_edge <= 4) begin
                check(data == 0, $sformatf("link-down event at clk_fab edge %0d after rst_fab_n set IRQ_STATUS %h",
                                           fab_edge, data));
                link_down_due = '0;
                lost++;
            end else begin
                check(data == IRQ_LINK_BITS,
                      $sformatf("link-down event at clk_fab edge %0d after rst_fab_n gave IRQ_STATUS %h", fab_edge, data));
                kept++;
            end
            write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
            wait_cycles(100);
            fabric_keeps_all();
            for (int port = 0; port < PORTS; port++) begin
                control[port].expect_cut = 0;
            end
        end
        for (int port = 0; port < PORTS; port++) begin
            control[port].freed_may_restart = 0;
        end
        check(lost > 0 && kept > 0, $sformatf("link-down events after rst_fab_n: %0d lost and %0d kept, both expected",
                                              lost, kept));
    endtask

    // Model case M1 at power-up: one end goes UP while the other is still
    // in INIT. A DUT in INIT sends no CREDIT (model case M6), so a partner
    // already UP has no credit base and sends no data flit until the DUT
    // is UP. A flit that the DUT sends in that window must arrive once.
    task automatic early_up_case();
        logic [31:0] data;
        longint      start;
        bit          done;
        for (int port = 0; port < 4; port++) begin
            control[port].sb_hold_own_seen = 1;
            control[port].hold_seen        = 1;
            control[port].traffic          = 1;
            control[port].tx_limit         = 1;
        end
        for (int port = 4; port < PORTS; port++) begin
            control[port].hold_up     = 1;
            control[port].fab_traffic = 1;
            control[port].fab_limit   = 1;
        end
        power_up();

        // Seen is held back until the DUT has sent armed and seen, so that
        // it sees a partner INIT with armed after its sideband window
        start = cycle;
        do begin
            wait_cycles(4);
            done = 1;
            for (int port = 0; port < 4; port++) begin
                done &= status[port].dut_armed_seen;
            end
        end while (!done && cycle - start < 800);
        for (int port = 0; port < 4; port++) begin
            control[port].hold_seen = 0;
        end
        wait_cycles(800);
        for (int port = 0; port < 4; port++) begin
            check(status[port].state == LINK_UP, $sformatf("port %0d: partner not UP while the DUT waits", port));
            check(status[port].credit_messages == 0 && status[port].new_sent == 0,
                  $sformatf("port %0d: %0d CREDIT messages from the DUT in INIT, %0d flits sent to it",
                            port, status[port].credit_messages, status[port].new_sent));
            check(status[port].fab_received == 0, $sformatf("port %0d: flit used while the link was in INIT", port));
            control[port].sb_hold_own_seen = 0;
        end
        for (int port = 4; port < PORTS; port++) begin
            check(status[port].state == LINK_INIT, $sformatf("port %0d: partner went UP while held", port));
            control[port].hold_up = 0;
        end
        wait_link_up();
        wait_cycles(2000);
        for (int port = 0; port < PORTS; port++) begin
            check(fabric_outstanding(port) == 0 && partner_outstanding(port) == 0,
                  $sformatf("port %0d: flit sent while the other end was in INIT not delivered", port));
            read_register(reg_crc_errors(port), data);
            check(data == 0, $sformatf("port %0d: CRC_ERRORS %0d after an early link-up", port, data));
            control[port].tx_limit = -1;
        end
    endtask

    // Model case M4: a CREDIT lost just before rst_sb_n must not leave the
    // DUT with a wrong credit base after the link comes back.
    task automatic lost_credit_case();
        drain();
        for (int port = 0; port < PORTS; port++) begin
            control[port].fab_limit           = 1;
            control[port].fab_traffic         = 1;
            control[port].sb_drop_next_credit = 1;
        end
        wait_cycles(60);
        pulse_reset(0, 0, 1, 32);
        wait_link_up();
        for (int port = 0; port < PORTS; port++) begin
            control[port].fab_limit = -1;
        end
        credit_probe();
        drain();
    endtask

    task automatic run_rst_sb();
        logic [15:0] irq_enable;
        bit [7:0]    up;
        longint      start;
        lost_credit_case();
        all_traffic(1, 1);
        for (int pulse = 0; pulse < 9; pulse++) begin
            wait_cycles(250 + $urandom_range(150));
            irq_enable = pulse == 3 ? IRQ_ERROR_BITS[15:0] : 16'h0100 << (pulse % PORTS);
            write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
            write_register(REG_IRQ_ENABLE, {16'h0, irq_enable});
            expect_register(REG_IRQ_STATUS, 0);
            wait_fabric_word(pulse % PORTS, pulse % 8);
            up = dut_up;
            queue_status_reads(20);
            start = u_ahb.edges;
            fork
                u_ahb.run_queued();
                begin
                    wait (u_ahb.edges >= start + 2);
                    wait_sb_phase(pulse % 4);
                    pulse_reset(0, 0, 1, pulse % 2 == 0 ? 32 : 32 + $urandom_range(100));

                    // A sideband message in the first cycle after the reset
                    for (int port = 0; port < PORTS; port++) begin
                        control[port].sb_send_now       = 1;
                        control[port].expect_first_init = 1;
                    end
                end
            join
            check_sideband_reset_reads(irq_enable, up);

            // A register access just after the reset, and the bits kept at the new UP
            expect_register(REG_IRQ_STATUS, {16'h0, link_down_due, 8'h00});
            wait_link_up();
            expect_register(REG_IRQ_STATUS, {16'h0, link_down_due, 8'h00});
            wait_cycles(100);
        end
        drain();
        status_against_link_down();
        disabled_port_drops();
        check_no_error_state();
        report_ports();
    endtask

    // PORT_STATUS and IRQ_STATUS alternate at every clk_fab edge across a
    // drop from rst_sb_n, and irq, with only the port's bit enabled, shows
    // that bit one edge late in every transfer. The bit must be set one
    // clk_fab edge before the first PORT_STATUS read of 0. The reads start
    // one edge later in every second trial, so each register is read at the
    // edge that sets the bit in some trial.
    task automatic status_against_link_down();
        longint      set_edge;
        longint      first_down;
        longint      fab_edge;
        logic [31:0] data;
        int          port;
        int          status_at_set;
        int          irq_at_set;
        status_at_set = 0;
        irq_at_set    = 0;
        for (int trial = 0; trial < 4; trial++) begin
            port = (2 * trial + 1) % PORTS;
            write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
            write_register(REG_IRQ_ENABLE, 32'h0100 << port);
            expect_register(REG_IRQ_STATUS, 0);
            u_ahb.queued.delete();
            repeat (12) begin
                queue_read(reg_port_status(port));
                queue_read(REG_IRQ_STATUS);
            end
            wait_sb_phase(0);
            fork
                u_ahb.run_queued(u_ahb.edges + 2 + trial % 2);
                begin
                    wait_cycles(2);
                    pulse_reset(0, 0, 1, 32);
                    for (int other = 0; other < PORTS; other++) begin
                        control[other].sb_send_now       = 1;
                        control[other].expect_first_init = 1;
                    end
                end
            join

            // The set edge from irq, then every read against it
            set_edge   = -1;
            first_down = -1;
            foreach (u_ahb.queued[index]) begin
                if (set_edge < 0 && u_ahb.queued[index].irq === 1'b1) begin
                    set_edge = u_ahb.queued[index].address_edge - 1;
                end
            end
            check(set_edge > u_ahb.queued[0].address_edge,
                  $sformatf("port %0d: no link-down event inside the reads after rst_sb_n", port));
            foreach (u_ahb.queued[index]) begin
                fab_edge = u_ahb.queued[index].address_edge;
                data     = u_ahb.queued[index].read_data;
                check(u_ahb.queued[index].irq === (fab_edge > set_edge),
                      $sformatf("port %0d: irq %b at clk_fab edge %0d from the link-down bit", port,
                                u_ahb.queued[index].irq, fab_edge - set_edge));
                if (u_ahb.queued[index].address == REG_IRQ_STATUS) begin
                    check((data & ~IRQ_LINK_BITS | data & 32'h0100 << port) === (fab_edge >= set_edge ? 32'h0100 << port : 32'h0),
                          $sformatf("port %0d: IRQ_STATUS %h at clk_fab edge %0d from the link-down bit", port, data,
                                    fab_edge - set_edge));
                    if (fab_edge == set_edge) irq_at_set++;
                end else begin
                    check(data[0] === (fab_edge <= set_edge),
                          $sformatf("port %0d: PORT_STATUS %h at clk_fab edge %0d from the link-down bit, %0d expected",
                                    port, data, fab_edge - set_edge, fab_edge <= set_edge));
                    if (first_down < 0 && data[0] === 1'b0) first_down = fab_edge;
                    if (fab_edge == set_edge) status_at_set++;
                end
            end
            $display("port %0d: link-down bit set at clk_fab edge %0d, PORT_STATUS first reads 0 at edge %0d", port,
                     set_edge - u_ahb.queued[0].address_edge, first_down - u_ahb.queued[0].address_edge);
            wait_link_up();
            write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
            write_register(REG_IRQ_ENABLE, 0);
        end
        check(status_at_set > 0 && irq_at_set > 0,
              "PORT_STATUS and IRQ_STATUS were not each read at the edge that set the bit");
    endtask

    // ========================================================================
    // Link-down events on disabled ports
    // ========================================================================

    // clk_fab edge that takes the first INIT with seen = 0 of a watched port.
    // The partner drives it after a falling clk_sb edge and the DUT takes it
    // at the next rising one.
    bit     restart_watch     [PORTS] = '{default: 0};
    longint restart_init_edge [PORTS] = '{default: -1};

    always @(negedge clk_sb_out) begin
        logic [31:0] message;
        #0.01;
        for (int port = 0; port < PORTS; port++) begin
            message = sb_rx_msg[32 * port +: 32];
            if (restart_watch[port] && restart_init_edge[port] < 0 && sb_rx_valid[port]
                    && message[31:29] == MSG_INIT && !message[21]) begin
                restart_init_edge[port] = u_ahb.edges + 1;
            end
        end
    end

    function automatic void queue_drop_reads(int port, int pairs);
        u_ahb.queued.delete();
        repeat (pairs) begin
            queue_read(reg_port_status(port));
            queue_read(REG_IRQ_STATUS);
        end
    endfunction

    // PORT_STATUS(p) and IRQ_STATUS read on alternate clk_fab edges across
    // one drop, with only bit 8+p enabled. The set edge is taken from irq,
    // and every read and irq is judged against it. IRQ_STATUS bits outside
    // judged are left to the caller.
    task automatic judge_drop_reads(string cause, int port, logic [31:0] judged, output longint set_edge,
                                    inout int status_at_set, inout int irq_at_set);
        longint      first;
        longint      fab_edge;
        logic [31:0] data;
        logic [31:0] link_bit;
        link_bit = 32'h0100 << port;
        first    = u_ahb.queued[0].address_edge;
        set_edge = -1;
        foreach (u_ahb.queued[index]) begin
            if (set_edge < 0 && u_ahb.queued[index].irq === 1'b1) begin
                set_edge = u_ahb.queued[index].address_edge - 1;
            end
        end
        check(set_edge > first, $sformatf("port %0d: no link-down event inside the reads after %s", port, cause));
        if (set_edge <= first) begin
            set_edge = -1;
            return;
        end
        foreach (u_ahb.queued[index]) begin
            fab_edge = u_ahb.queued[index].address_edge;
            data     = u_ahb.queued[index].read_data;
            check(u_ahb.queued[index].irq === (fab_edge > set_edge),
                  $sformatf("port %0d: irq %b at clk_fab edge %0d from the link-down bit, after %s", port,
                            u_ahb.queued[index].irq, fab_edge - set_edge, cause));
            if (u_ahb.queued[index].address == REG_IRQ_STATUS) begin
                check((data & judged) === (fab_edge >= set_edge ? link_bit : 32'h0),
                      $sformatf("port %0d: IRQ_STATUS %h at clk_fab edge %0d from the link-down bit, after %s", port,
                                data, fab_edge - set_edge, cause));
                if (fab_edge == set_edge) irq_at_set++;
            end else begin
                check(data[1:0] === {1'b0, fab_edge <= set_edge},
                      $sformatf("port %0d: PORT_STATUS %h at clk_fab edge %0d from the link-down bit, after %s", port,
                                data, fab_edge - set_edge, cause));
                if (fab_edge == set_edge) status_at_set++;
            end
        end
    endtask

    // Ports 2 and 7 are disabled with their links UP and no error, which
    // leaves the links UP and sets nothing. While they stay disabled, their
    // links are taken down by rst_sb_n, by partner restarts and by rst_lnk_n,
    // and every drop must set the bit as on an enabled port. Port 3, enabled,
    // gives the delay from a restart INIT to the event.
    task automatic disabled_port_drops();
        int          disabled [2];
        int          restarted [3];
        int          restart_delay [3];
        bit [7:0]    disabled_mask;
        bit [7:0]    port_mask;
        longint      set_edge [16];
        longint      write_edge;
        longint      drop_edge;
        longint      start;
        logic [31:0] data;
        logic [15:0] state;
        int          port;
        int          status_at_set;
        int          irq_at_set;
        string       kind;
        disabled      = '{2, 7};
        restarted     = '{3, 2, 7};
        disabled_mask = 8'h01 << disabled[0] | 8'h01 << disabled[1];
        status_at_set = 0;
        irq_at_set    = 0;

        // Disable with the links UP, every edge judged
        write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
        write_register(REG_IRQ_ENABLE, {16'h0, disabled_mask, 8'h00});
        expect_register(REG_IRQ_STATUS, 0);
        u_ahb.queued.delete();
        queue_write(REG_PORT_ENABLE, 32'hFF & ~disabled_mask);
        repeat (6) begin
            foreach (disabled[index]) begin
                queue_read(reg_port_status(disabled[index]));
                queue_read(REG_IRQ_STATUS);
            end
        end
        u_ahb.run_queued();
        write_edge = u_ahb.queued[0].address_edge + 1;
        no_set_edges(set_edge);
        state = check_queued("port disable with the link UP", 16'h0, {disabled_mask, 8'h00}, set_edge, write_edge);
        foreach (u_ahb.queued[index]) begin
            if (!u_ahb.queued[index].write && u_ahb.queued[index].address != REG_IRQ_STATUS) begin
                check(u_ahb.queued[index].read_data[1:0] === 2'b01,
                      $sformatf("PORT_STATUS at %h reads %h %0d clk_fab edges after the port disable, UP without error expected",
                                u_ahb.queued[index].address, u_ahb.queued[index].read_data,
                                u_ahb.queued[index].address_edge - write_edge));
            end
        end
        wait_cycles(100);
        expect_register(REG_IRQ_STATUS, 0);
        check(irq == 0, "irq high after a port disable with the link UP");

        // rst_sb_n
        for (int trial = 0; trial < 2; trial++) begin
            port = disabled[trial];
            write_register(REG_IRQ_ENABLE, 32'h0100 << port);
            queue_drop_reads(port, 12);
            wait_sb_phase(0);
            fork
                u_ahb.run_queued(u_ahb.edges + 2 + trial);
                begin
                    wait_cycles(2);
                    pulse_reset(0, 0, 1, 32);
                end
            join
            judge_drop_reads("rst_sb_n on the disabled port", port, ~IRQ_LINK_BITS | 32'h0100 << port, drop_edge,
                             status_at_set, irq_at_set);
            if (drop_edge >= 0) begin
                check(drop_edge == sb_second_edge + 1 || drop_edge == sb_second_edge + 2,
                      $sformatf("port %0d: link-down bit set %0d clk_fab edges after the second clk_sb edge of rst_sb_n on the disabled port, 1 or 2 expected",
                                port, drop_edge - sb_second_edge));
                $display("rst_sb_n on disabled port %0d: link-down bit set %0d clk_fab edges after the second clk_sb edge",
                         port, drop_edge - sb_second_edge);
            end
            wait_link_up();
            expect_register(REG_IRQ_STATUS, {16'h0, link_down_due, 8'h00});
            write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
        end

        // Partner restarts, held in INIT across the reads
        for (int trial = 0; trial < 3; trial++) begin
            port      = restarted[trial];
            port_mask = 8'h01 << port;
            kind      = disabled_mask[port] ? "disabled" : "enabled";
            write_register(REG_IRQ_ENABLE, 32'h0100 << port);
            expect_register(REG_IRQ_STATUS, 0);
            control[port].expect_cut       = 1;
            control[port].sb_hold_own_seen = 1;
            restart_init_edge[port]        = -1;
            restart_watch[port]            = 1;
            queue_drop_reads(port, 32);
            start = u_ahb.edges;
            fork
                u_ahb.run_queued(start + 2 + trial % 2);
                begin
                    wait (u_ahb.edges >= start + 4);
                    control[port].restart_lost = 1;
                    link_down_due |= dut_up & port_mask;
                    dut_up &= ~port_mask;
                end
            join
            restart_watch[port] = 0;
            judge_drop_reads({"a partner restart on the ", kind, " port"}, port, 32'hFFFF_FFFF, drop_edge,
                             status_at_set, irq_at_set);
            check(restart_init_edge[port] > u_ahb.queued[0].address_edge,
                  $sformatf("port %0d: no restart INIT inside the reads", port));
            restart_delay[trial] = drop_edge < 0 ? -1 : int'(drop_edge - restart_init_edge[port]);
            if (drop_edge >= 0) begin
                $display("partner restart on %s port %0d: link-down bit set %0d clk_fab edges after the restart INIT",
                         kind, port, restart_delay[trial]);
            end
            if (trial > 0 && drop_edge >= 0) begin
                check(restart_delay[trial] == restart_delay[0],
                      $sformatf("port %0d: link-down bit set %0d clk_fab edges after the restart INIT on the disabled port, %0d on enabled port %0d",
                                port, restart_delay[trial], restart_delay[0], restarted[0]));
            end
            control[port].sb_hold_own_seen = 0;
            wait_ports_up(port_mask);
            wait_cycles(100);
            control[port].expect_cut = 0;
            read_register(reg_port_status(port), data);
            check(data[1:0] == 2'b01, $sformatf("port %0d: PORT_STATUS %h after the partner restart", port, data));
            expect_register(REG_IRQ_STATUS, {16'h0, link_down_due, 8'h00});
            write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
        end

        // rst_lnk_n alone, the bit set at the first clk_fab edge after the restart
        port = disabled[1];
        for (int other = 0; other < PORTS; other++) begin
            control[other].freed_may_restart = 1;
        end
        write_register(REG_IRQ_ENABLE, 32'h0100 << port);
        queue_drop_reads(port, 8);
        start = u_ahb.edges;
        fork
            u_ahb.run_queued();
            begin
                wait (u_ahb.edges >= start + 2);
                pulse_reset(1, 0, 0, 8);
            end
        join
        judge_drop_reads("rst_lnk_n on the disabled port", port, ~IRQ_LINK_BITS | 32'h0100 << port, drop_edge,
                         status_at_set, irq_at_set);
        if (drop_edge >= 0) begin
            check(drop_edge == restart_edge,
                  $sformatf("port %0d: link-down bit set %0d clk_fab edges after the restart from rst_lnk_n on the disabled port, 0 expected",
                            port, drop_edge - restart_edge));
            $display("rst_lnk_n on disabled port %0d: link-down bit set %0d clk_fab edges after the restart", port,
                     drop_edge - restart_edge);
        end
        wait_link_up();
        wait_cycles(100);
        for (int other = 0; other < PORTS; other++) begin
            control[other].freed_may_restart = 0;
        end
        expect_register(REG_IRQ_STATUS, {16'h0, link_down_due, 8'h00});
        expect_register(REG_PORT_ENABLE, 32'hFF & ~disabled_mask);
        check(status_at_set > 0 && irq_at_set > 0,
              "PORT_STATUS and IRQ_STATUS were not each read at the edge that set the bit of a disabled port");

        // Enabled again, with traffic
        write_register(REG_IRQ_ENABLE, 0);
        write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
        write_register(REG_PORT_ENABLE, 32'hFF);
        all_traffic(1, 1);
        wait_cycles(300);
        drain();
    endtask

    // ========================================================================
    // Run: clocks
    // ========================================================================

    task automatic run_clocks();
        int starts;
        all_traffic(1, 1);
        starts = clock_starts;
        for (int pulse = 0; pulse < 8; pulse++) begin
            wait_cycles(60 + $urandom_range(40));
            wait_sb_phase(pulse % 4);
            for (int port = 0; port < PORTS; port++) begin
                control[port].expect_cut        = 1;
                control[port].freed_may_restart = 1;
            end
            pulse_reset(1, 0, 0, 8 + pulse);
            wait_link_up();
        end
        check(clock_starts - starts == 8, $sformatf("%0d clock starts seen after 8 resets", clock_starts - starts));
        expect_register(REG_IRQ_STATUS, {16'h0, link_down_due, 8'h00});
        drain();
        $display("divided clock starts checked: %0d", clock_starts);
    endtask

    // ========================================================================
    // UP shorter than one clk_fab cycle
    // ========================================================================

    // Every link is held in INIT by its partner, then let go, and rst_lnk_n
    // is asserted at a clk_lnk offset from the edge that takes the INIT
    // completing the handshake. sts_link_up falls at the third clk_lnk edge
    // after the assertion and the divided clocks stop from the fourth, so
    // each step of the offset lengthens the UP by one clk_lnk cycle. The
    // observed port's PORT_STATUS is read at every clk_fab edge, and the
    // link-down bits must be set exactly when those reads show the UP, at
    // the first clk_fab edge after the restart.
    localparam int SHORT_UP_TRIALS = 12;

    task automatic hold_links_in_init();
        for (int port = 0; port < PORTS; port++) begin
            control[port].sb_hold_own_seen = 1;
            control[port].expect_cut       = 1;
        end
        pulse_reset(1, 0, 0, 8);
        wait_cycles(300);
        for (int port = 0; port < PORTS; port++) begin
            expect_register(reg_port_status(port), 0, 32'h3);
        end
        write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
        expect_register(REG_IRQ_STATUS, 0);
    endtask

    task automatic release_links(int port);
        for (int other = 0; other < PORTS; other++) begin
            up_message_edge[other] = -1;
        end
        fab_edge_lnk.delete();
        up_message_watch = 1;
        for (int other = 0; other < PORTS; other++) begin
            control[other].sb_hold_own_seen = 0;
        end
        wait (up_message_edge[port] >= 0);
    endtask

    task automatic links_up_again();
        up_message_watch = 0;
        wait_link_up();
        for (int port = 0; port < PORTS; port++) begin
            control[port].expect_cut = 0;
        end
        write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
        write_register(REG_IRQ_ENABLE, 0);
    endtask

    // The clk_lnk edge of the first PORT_STATUS read that shows an UP left
    // alone, from the edge that takes the INIT
    task automatic short_up_calibration(int port, output int first_read);
        hold_links_in_init();
        release_links(port);
        u_ahb.queued.delete();
        repeat (40) queue_read(reg_port_status(port));
        u_ahb.run_queued();
        first_read = -1;
        foreach (u_ahb.queued[index]) begin
            if (first_read < 0 && u_ahb.queued[index].read_data[0] === 1'b1) begin
                first_read = int'(fab_edge_lnk[u_ahb.queued[index].address_edge] - up_message_edge[port]);
            end
        end
        check(first_read > 0, $sformatf("port %0d: PORT_STATUS not UP within 40 clk_fab cycles of the INIT", port));
        $display("port %0d: PORT_STATUS first shows UP at clk_lnk edge %0d from the INIT", port, first_read);
        links_up_again();
    endtask

    task automatic short_up_trial(int cut, int port, output int seen);
        longint      set_edge [16];
        longint      fall_edge;
        logic [15:0] enable;
        logic [15:0] state;
        logic [31:0] data;

        hold_links_in_init();
        enable = 16'h0100 << port;
        write_register(REG_IRQ_ENABLE, {16'h0, enable});
        release_links(port);
        u_ahb.queued.delete();
        repeat (14) queue_read(reg_port_status(port));
        repeat (3) queue_read(REG_IRQ_STATUS);
        fall_edge = up_message_edge[port] + cut;
        fork
            begin
                while (lnk_edges < fall_edge - 12) @(negedge clk_lnk);
                u_ahb.run_queued();
            end
            begin
                while (lnk_edges < fall_edge - 3) @(negedge clk_lnk);
                #(low_time / 2);
                rst_lnk_n = 0;
                link_down_due = '0;
                dut_up        = '0;
                wait_cycles(4);
                for (int other = 0; other < PORTS; other++) begin
                    partner_may_lose(other, -1);
                end
                wait_cycles(4);
                between_edges();
                rst_lnk_n = 1;
            end
        join

        // The link comes UP again many clk_fab cycles after the restart
        seen = 0;
        foreach (u_ahb.queued[index]) begin
            if (u_ahb.queued[index].address == reg_port_status(port)
                    && u_ahb.queued[index].address_edge <= restart_edge + 2) begin
                data = u_ahb.queued[index].read_data;
                check(data[1] === 1'b0, $sformatf("port %0d: PORT_STATUS %h in a short UP", port, data));
                if (data[0] === 1'b1) begin
                    seen++;
                end
            end
        end
        check(queued_at(restart_edge - 2) >= 0 && queued_at(restart_edge + 2) >= 0,
              "PORT_STATUS reads do not span the restart after rst_lnk_n");

        // Ports whose INIT came at the same edge have the same UP
        no_set_edges(set_edge);
        if (seen > 0) begin
            for (int other = 0; other < PORTS; other++) begin
                if (up_message_edge[other] == up_message_edge[port]) begin
                    set_edge[8 + other] = restart_edge;
                end
            end
        end
        state = check_queued($sformatf("UP cut at clk_lnk edge %0d from the INIT", cut), 16'h0, enable, set_edge,
                             restart_edge);
        $display("UP cut at clk_lnk edge %0d from the INIT on port %0d: %0d clk_fab samples saw it, IRQ_STATUS %h",
                 cut, port, seen, state);
        link_down_due = state[15:8];
        links_up_again();
    endtask

    // A fall one clk_lnk edge later adds a clk_fab sample every second step
    task automatic short_up_sweep();
        int seen [SHORT_UP_TRIALS];
        int first_read;
        int first_cut;
        int unseen_trials;
        int once_trials;
        for (int port = 0; port < PORTS; port++) begin
            control[port].freed_may_restart = 1;
        end
        short_up_calibration(0, first_read);
        first_cut     = first_read - 6;
        unseen_trials = 0;
        once_trials   = 0;
        for (int step = 0; step < SHORT_UP_TRIALS; step++) begin
            short_up_trial(first_cut + step, step % PORTS, seen[step]);
            if (seen[step] == 0) unseen_trials++;
            if (seen[step] == 1) once_trials++;
            if (step > 0) begin
                check(seen[step] == seen[step - 1] || seen[step] == seen[step - 1] + 1,
                      $sformatf("UP one clk_lnk cycle longer seen by %0d clk_fab samples after %0d", seen[step],
                                seen[step - 1]));
            end
            if (step > 1 && seen[step - 2] > 0) begin
                check(seen[step] == seen[step - 2] + 1,
                      $sformatf("UP two clk_lnk cycles longer seen by %0d clk_fab samples after %0d", seen[step],
                                seen[step - 2]));
            end
        end
        check(unseen_trials > 0 && once_trials > 0 && seen[SHORT_UP_TRIALS - 1] >= 2,
              "the short UP sweep does not reach from an unseen UP to one seen twice");
    endtask

    // ========================================================================
    // Run: registers
    // ========================================================================

    task automatic run_registers();
        logic [31:0] data;
        longint      sent_at;
        longint      replay_one [2];
        longint      replay_two [2];
        int          timeout_value [2];
        int          fab_before;
        int          rx_before;
        longint      start_edge;

        for (int port = 0; port < PORTS; port++) begin
            control[port].sb_hold_own_seen = 1;
        end
        power_up();
        wait_cycles(100);

        // Reset values
        expect_register(REG_VERSION, VERSION_VALUE);
        expect_register(REG_PORT_ENABLE, 32'hFF);
        expect_register(REG_IRQ_STATUS, 0);
        expect_register(REG_IRQ_ENABLE, 0);
        expect_register(REG_REPLAY_TIMEOUT, 32'h400);
        for (int port = 0; port < PORTS; port++) begin
            expect_register(reg_port_ctrl(port), 7);
            expect_register(reg_port_status(port), 0);
            expect_register(reg_crc_errors(port), 0);
            expect_register(reg_replays(port), 0);
        end
        expect_register(12'h014, 0);
        expect_register(12'h0FC, 0);
        expect_register(12'h180, 0);
        expect_register(12'h7F0, 0);
        expect_register(12'hFFC, 0);
        check(irq == 0, "irq high after reset");

        // Sizes other than 32 bits, address bits 1:0, idle data
        u_ahb.read(REG_VERSION, data, 3'd0);
        check(data == 0, $sformatf("byte read of VERSION gives %h", data));
        u_ahb.read(REG_VERSION, data, 3'd1);
        check(data == 0, $sformatf("halfword read of VERSION gives %h", data));
        expect_register(REG_VERSION | 12'h3, VERSION_VALUE);
        u_ahb.write(REG_PORT_ENABLE, 0, 3'd0);
        expect_register(REG_PORT_ENABLE, 32'hFF);
        u_ahb.idle_cycle();

        // Read and write
        write_register(REG_PORT_ENABLE, 32'hFFFF_FF5A);
        expect_register(REG_PORT_ENABLE, 32'h5A);
        write_register(REG_PORT_ENABLE, 32'hFF);
        write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_register(REG_IRQ_ENABLE, 32'hFFFF);
        for (int port = 0; port < PORTS; port++) begin
            write_register(REG_IRQ_ENABLE, 32'h0100 << port);
            expect_register(REG_IRQ_ENABLE, 32'h0100 << port);
        end
        write_register(REG_IRQ_ENABLE, 0);
        expect_register(REG_IRQ_ENABLE, 0);
        write_register(REG_REPLAY_TIMEOUT, 32'hFFFF_1234);
        expect_register(REG_REPLAY_TIMEOUT, 32'h1234);
        write_register(REG_REPLAY_TIMEOUT, 32'h400);
        for (int port = 0; port < PORTS; port++) begin
            write_register(reg_port_ctrl(port), 32'hA5A5_A5A0 | port);
        end
        for (int port = 0; port < PORTS; port++) begin
            expect_register(reg_port_ctrl(port), port);
            write_register(reg_port_ctrl(port), 7);
        end
        u_ahb.write_read(reg_port_ctrl(3), 5, data);
        check(data == 5, $sformatf("read in the data phase of a write gives %h, 5 expected", data));
        write_register(reg_port_ctrl(3), 7);

        // Read-only and cleared registers
        write_register(REG_VERSION, 0);
        expect_register(REG_VERSION, VERSION_VALUE);
        write_register(reg_port_status(2), 32'hFFFF_FFFF);
        expect_register(reg_port_status(2), 0);
        write_register(REG_IRQ_STATUS, 32'hFF);
        expect_register(REG_IRQ_STATUS, 0);
        write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
        expect_register(REG_IRQ_STATUS, 0);
        write_register(reg_crc_errors(2), 32'hFFFF_FFFF);
        expect_register(reg_crc_errors(2), 0);

        // rst_fab_n and rst_lnk_n alone with every link held out of UP
        write_register(REG_IRQ_ENABLE, 32'hFFFF);
        fabric_may_lose_all();
        pulse_reset(0, 1, 0, 16);
        fabric_release_reads(2, 0, 0);
        fabric_keeps_all();
        write_register(REG_IRQ_ENABLE, 32'hFFFF);
        queue_status_reads(16);
        start_edge = u_ahb.edges;
        fork
            u_ahb.run_queued();
            begin
                wait (u_ahb.edges >= start_edge + 2);
                pulse_reset(1, 0, 0, 8);
            end
        join
        check_link_reset_reads(16'hFFFF, 8'h00);
        wait_cycles(100);
        expect_register(REG_IRQ_STATUS, 0);
        check(irq == 0, "irq high with every link held out of UP");
        write_register(REG_IRQ_ENABLE, 0);
        access_after_fabric_reset();

        // Link-up
        for (int port = 0; port < PORTS; port++) begin
            control[port].sb_hold_own_seen = 0;
        end
        wait_link_up();
        for (int port = 0; port < PORTS; port++) begin
            expect_register(reg_port_status(port), 1);
        end

        // Port disable and enable with traffic running
        all_traffic(1, 1);
        wait_cycles(300);
        write_register(REG_IRQ_ENABLE, IRQ_LINK_BITS);
        expect_register(REG_IRQ_STATUS, 0);
        write_register(REG_PORT_ENABLE, 32'hFF & ~32'h24);
        wait_cycles(60);
        fab_before = status[2].fab_sent + status[5].fab_sent;
        rx_before  = status[2].fab_received + status[5].fab_received;
        sent_at    = cycle;
        wait_cycles(500);
        check(status[2].fab_sent + status[5].fab_sent == fab_before, "a disabled port took a fabric flit");
        check(status[2].dut_new_cycle < sent_at && status[5].dut_new_cycle < sent_at,
              "a disabled port started a new data flit");
        check(status[2].fab_received + status[5].fab_received > rx_before + 40,
              "a disabled port stopped receiving");
        expect_register(reg_port_status(2), 1, 32'h3);
        expect_register(reg_port_status(5), 1, 32'h3);
        expect_register(REG_IRQ_STATUS, 0);
        check(irq == 0, "irq high after a port disable with the link UP");
        write_register(REG_PORT_ENABLE, 32'hFF);
        wait_cycles(300);
        check(status[2].fab_sent + status[5].fab_sent > fab_before + 20, "an enabled port did not resume");
        drain();
        write_register(REG_IRQ_ENABLE, 0);
        disable_with_flit_held();

        // Link-down events against clearing writes, and each bit alone
        link_down_cases();

        // Retry limit, error state and irq on port 4
        write_register(reg_port_ctrl(4), 2);
        write_register(REG_REPLAY_TIMEOUT, 600);
        write_register(REG_IRQ_ENABLE, 32'h10);
        control[4].rx_error_percent = 100;
        control[4].fab_traffic      = 1;
        control[4].fab_limit        = 1;
        wait_cycles(2600);
        read_register(reg_port_status(4), data);
        check(data[1] == 1'b1, $sformatf("port 4: PORT_STATUS %h after the retry limit, error expected", data));
        expect_register(reg_replays(4), 2);
        check(status[4].dut_replays == 2, $sformatf("port 4: %0d replays seen before the error state, 2 expected",
                                                    status[4].dut_replays));
        expect_register(REG_IRQ_STATUS, 32'h10);
        check(irq == 1, "irq low with port 4 in error and enabled");
        sent_at = status[4].dut_new_cycle > status[4].dut_replay_cycle ? status[4].dut_new_cycle
                                                                         : status[4].dut_replay_cycle;
        wait_cycles(700);
        check(status[4].dut_replay_cycle == sent_at || status[4].dut_new_cycle == sent_at,
              "port 4 transmitted in its error state");
        write_register(REG_IRQ_ENABLE, 0);
        wait_cycles(6);
        check(irq == 0, "irq high with IRQ_ENABLE cleared");
        write_register(REG_IRQ_ENABLE, 32'h10);
        wait_cycles(6);
        check(irq == 1, "irq low with IRQ_ENABLE set again");
        write_register(REG_IRQ_STATUS, 32'hEF);
        expect_register(REG_IRQ_STATUS, 32'h10);
        write_register(REG_IRQ_STATUS, 32'h10);
        expect_register(REG_IRQ_STATUS, 0);
        wait_cycles(6);
        check(irq == 0, "irq high after IRQ_STATUS was cleared");

        // rst_fab_n in the error state
        fabric_may_lose_all();
        pulse_reset(0, 1, 0, 16);
        wait_cycles(16);
        expect_register(REG_PORT_ENABLE, 32'hFF);
        expect_register(reg_port_ctrl(4), 7);
        read_register(reg_port_status(4), data);
        check(data[1] == 1, "port 4 left its error state at rst_fab_n");
        expect_register(REG_IRQ_STATUS, 32'h10);
        check(irq == 0, "irq high with IRQ_ENABLE reset");
        fabric_keeps_all();

        // Leave the error state through PORT_ENABLE
        control[4].rx_error_percent = 0;
        partner_may_lose(4, -1);
        disable_in_error(32'hEF, 8'h10, 16'h0010, 16'h1000, 4);
        wait_cycles(20);
        write_register(REG_PORT_ENABLE, 32'hFF);
        wait_link_up();
        read_register(reg_port_status(4), data);
        check(data[1:0] == 2'b01, $sformatf("port 4: PORT_STATUS %h after leaving the error state", data));

        // The new UP leaves the link-down bit set
        expect_register(REG_IRQ_STATUS, 32'h1010);
        write_register(REG_IRQ_ENABLE, 0);
        write_register(REG_IRQ_STATUS, 32'h10);
        all_traffic(1, 1);
        wait_cycles(400);
        drain();

        // Replay timer on port 6, at two timeouts
        timeout_value[0] = 700;
        timeout_value[1] = 900;
        for (int trial = 0; trial < 2; trial++) begin
            write_register(REG_REPLAY_TIMEOUT, timeout_value[trial]);
            control[6].freeze_acks = 1;
            fab_before = status[6].dut_replays;
            control[6].fab_traffic = 1;
            control[6].fab_limit   = 1;
            while (status[6].dut_replays < fab_before + 2) wait_cycles(1);
            replay_one[trial] = status[6].dut_replay_cycle;
            while (status[6].dut_replays < fab_before + 3) wait_cycles(1);
            replay_two[trial] = status[6].dut_replay_cycle;
            control[6].freeze_acks = 0;
            sent_at = status[6].dut_new_cycle;
            $display("replay timer %0d: replays %0d cycles apart", timeout_value[trial],
                     replay_two[trial] - replay_one[trial]);
            check(replay_two[trial] - replay_one[trial] >= timeout_value[trial]
                  && replay_two[trial] - replay_one[trial] <= timeout_value[trial] + 24,
                  $sformatf("replays %0d cycles apart with REPLAY_TIMEOUT %0d",
                            replay_two[trial] - replay_one[trial], timeout_value[trial]));
            drain();
        end
        check((replay_two[1] - replay_one[1]) - (replay_two[0] - replay_one[0]) == 200,
              "the replay interval does not follow REPLAY_TIMEOUT cycle for cycle");
        timer_behind_flit_case();
        error_timer_case();
        write_register(REG_REPLAY_TIMEOUT, 32'h400);
        check_no_error_state();
    endtask

    // ========================================================================
    // Retry limit reached while the port is disabled
    // ========================================================================

    // With a retry limit of 1 and Acks frozen, the second timer expiry of one
    // flit reaches the limit after the port was disabled with its link UP.
    // The port is in its error state for one clk_lnk cycle and goes DOWN, so
    // its link-down bit is set and no other. Whether bit p is set is free.
    task automatic retry_limit_while_disabled(int port);
        logic [31:0] data;
        longint      start;
        longint      sent_at;
        int          received;
        int          replays;
        write_register(REG_REPLAY_TIMEOUT, 200);
        write_register(reg_port_ctrl(port), 1);
        write_register(reg_replays(port), 0);
        write_register(REG_IRQ_STATUS, 32'hFFFF);
        write_register(REG_IRQ_ENABLE, 32'h0100 << port);
        expect_register(REG_IRQ_STATUS, 0);

        // One flit whose Ack the partner holds back, then the disable
        received = status[port].rx_new;
        control[port].fab_limit   = 1;
        control[port].fab_traffic = 1;
        start = cycle;
        while (status[port].rx_new == received && cycle - start < 400) wait_cycles(1);
        control[port].freeze_acks = 1;
        check(status[port].rx_new == received + 1, $sformatf("port %0d: flit not received before the disable", port));
        write_register(REG_PORT_ENABLE, 32'hFF & ~(32'h1 << port));
        read_register(reg_port_status(port), data);
        check(data[1:0] == 2'b01, $sformatf("port %0d: PORT_STATUS %h after the disable, UP without error expected",
                                            port, data));
        replays = status[port].dut_replays;
        partner_may_lose(port, -1);
        control[port].expect_cut = 1;
        sent_at = cycle;

        // The drop after the limit
        start = cycle;
        do begin
            read_register(REG_IRQ_STATUS, data);
        end while (data[8 + port] !== 1'b1 && cycle - start < 1500);
        $display("port %0d: retry limit while disabled, IRQ_STATUS %h read %0d cycles after the disable", port, data,
                 cycle - sent_at);
        check(data[15:8] == 8'h01 << port,
              $sformatf("port %0d: IRQ_STATUS %h after the retry limit while disabled, link-down bit %0d alone expected",
                        port, data, 8 + port));
        check((data[7:0] & ~(8'h01 << port)) == 0 && data[31:16] == 0,
              $sformatf("port %0d: IRQ_STATUS %h after the retry limit while disabled", port, data));
        check(status[port].dut_replays == replays + 1,
              $sformatf("port %0d: %0d replays before the retry limit of 1, 1 expected", port,
                        status[port].dut_replays - replays));
        wait_cycles(4);
        check(irq == 1, $sformatf("irq low with the link-down bit of port %0d set and enabled", port));
        dut_up &= ~(8'h01 << port);

        // Out of the error state, and UP again while still disabled
        wait_ports_up(8'h01 << port);
        read_register(reg_port_status(port), data);
        check(data[1:0] == 2'b01, $sformatf("port %0d: PORT_STATUS %h after the retry limit while disabled", port, data));
        expect_register(reg_replays(port), 1);
        expect_register(REG_IRQ_STATUS, 32'h0100 << port, 32'hFF00);

        control[port].freeze_acks = 0;
        control[port].expect_cut  = 0;
        write_register(REG_PORT_ENABLE, 32'hFF);
        write_register(reg_port_ctrl(port), 7);
        write_register(REG_REPLAY_TIMEOUT, 32'h400);
        write_register(REG_IRQ_ENABLE, 0);
        write_register(REG_IRQ_STATUS, 32'hFFFF);
        all_traffic(1, 1);
        wait_cycles(400);
        drain();
    endtask

    // ========================================================================
    // Replay timer behind a flit in flight
    // ========================================================================

    // With Acks frozen the timer of flit A runs out while a stream of first
    // transmissions follows it. The stream starts 4 cycles later on each
    // port, so over the ports the expiry meets every beat of two flits, one
    // of each bank. The partner judges the first replayed beat.
    localparam int TIMER_CASE_TIMEOUT = 240;

    int timer_ports_done;

    task automatic timer_behind_port(int port, int round);
        longint start_a;
        int     replays;
        longint limit;
        replays = status[port].dut_replays;
        control[port].freeze_acks = 1;
        control[port].fab_limit   = 1;
        control[port].fab_traffic = 1;
        wait_dut_new_flit(port, start_a);
        control[port].replay_due      = start_a + TIMER_CASE_TIMEOUT;
        control[port].fab_start_cycle = start_a + 4 * port + 2 * round;
        control[port].fab_limit       = 18;
        limit = cycle + 2 * TIMER_CASE_TIMEOUT;
        while (status[port].dut_replays == replays && cycle < limit) wait_cycles(1);
        check(status[port].dut_replays > replays, $sformatf("port %0d: no timer replay with Acks frozen", port));
        control[port].freeze_acks = 0;
        while (control[port].fab_limit != 0 && cycle < limit + 600) wait_cycles(1);
        control[port].fab_traffic     = 0;
        control[port].fab_start_cycle = 0;
        timer_ports_done++;
    endtask

    task automatic timer_behind_flit_case();
        int same_bank  [2];
        int other_bank [2];
        write_register(REG_REPLAY_TIMEOUT, TIMER_CASE_TIMEOUT);
        for (int round = 0; round < 2; round++) begin
            timer_ports_done = 0;
            for (int port = 0; port < PORTS; port++) begin
                fork
                    automatic int current = port;
                    automatic int current_round = round;
                    timer_behind_port(current, current_round);
                join_none
            end
            while (timer_ports_done < PORTS) wait_cycles(16);
            drain();

            // One more flit on the odd ports turns their next flit A into the other bank
            for (int port = 1; port < PORTS; port += 2) begin
                control[port].fab_limit   = 1;
                control[port].fab_traffic = 1;
            end
            drain();
        end
        same_bank  = '{0, 0};
        other_bank = '{0, 0};
        for (int port = 0; port < PORTS; port++) begin
            for (int bank = 0; bank < 2; bank++) begin
                same_bank[bank]  += status[port].timer_behind_same[bank];
                other_bank[bank] += status[port].timer_behind_other[bank];
            end
        end
        $display("timer replays judged behind a first transmission: same bank %0d even %0d odd, other bank %0d even %0d odd",
                 same_bank[0], same_bank[1], other_bank[0], other_bank[1]);
        check(same_bank[0] > 0 && same_bank[1] > 0 && other_bank[0] > 0 && other_bank[1] > 0,
              "timer replays behind a first transmission do not cover both banks on both sides");
    endtask

    // ========================================================================
    // Replay timer in the error state
    // ========================================================================

    // Each port enters its error state with flits A and B unacknowledged
    // and then gets an Ack for A alone. The timer must stay stopped in the
    // error state, so no replay is counted after it.
    task automatic error_timer_case();
        logic [31:0] data;
        int          received [PORTS];
        int          sent     [PORTS];
        bit          frozen   [PORTS];
        bit          all_done;
        longint      start;

        write_register(REG_REPLAY_TIMEOUT, 200);
        for (int port = 0; port < PORTS; port++) begin
            write_register(reg_port_ctrl(port), 1);
            write_register(reg_replays(port), 0);
        end

        // Flit A, whose Ack the partner holds back
        for (int port = 0; port < PORTS; port++) begin
            received[port] = status[port].rx_new;
            frozen[port]   = 0;
            control[port].fab_limit   = 1;
            control[port].fab_traffic = 1;
        end
        start = cycle;
        do begin
            wait_cycles(1);
            all_done = 1;
            for (int port = 0; port < PORTS; port++) begin
                if (!frozen[port] && status[port].rx_new > received[port]) begin
                    control[port].freeze_acks = 1;
                    frozen[port] = 1;
                end
                all_done &= frozen[port];
            end
        end while (!all_done && cycle - start < 400);
        check(all_done, "flit A not received on every port");

        // Flit B, then two expiries: one replay and the retry limit
        for (int port = 0; port < PORTS; port++) begin
            control[port].fab_limit   = 1;
            control[port].fab_traffic = 1;
        end
        start = cycle;
        do begin
            wait_cycles(16);
            all_done = 1;
            for (int port = 0; port < PORTS; port++) begin
                read_register(reg_port_status(port), data);
                all_done &= data[1];
            end
        end while (!all_done && cycle - start < 1500);
        check(all_done, "not every port reached its error state with Acks frozen");
        for (int port = 0; port < PORTS; port++) begin
            control[port].fab_traffic = 0;
            check(status[port].rx_new == received[port] + 2,
                  $sformatf("port %0d: %0d flits received before the error state, 2 expected", port,
                            status[port].rx_new - received[port]));
            expect_register(reg_replays(port), 1);
        end

        // A partner flit carries the Ack of A, then twice the timeout passes
        for (int port = 0; port < PORTS; port++) begin
            sent[port] = status[port].new_sent;
            control[port].tx_limit = 1;
            control[port].traffic  = 1;
        end
        wait_cycles(450);
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].new_sent == sent[port] + 1, $sformatf("port %0d: partner flit not sent", port));
            expect_register(reg_replays(port), 1);
            read_register(reg_port_status(port), data);
            check(data[2:1] == 2'b01, $sformatf("port %0d: PORT_STATUS %h in the error state after an Ack, error and not replaying expected",
                                                port, data));
        end

        // Leave the error state through PORT_ENABLE
        for (int port = 0; port < PORTS; port++) begin
            control[port].freeze_acks = 0;
            control[port].traffic     = 0;
            control[port].tx_limit    = -1;
            partner_may_lose(port, -1);
            write_register(reg_port_ctrl(port), 7);
        end
        write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
        disable_in_error(0, 8'hFF, 16'h00FF, 16'h8000, -1);
        write_register(REG_IRQ_ENABLE, 0);
        wait_cycles(20);
        write_register(REG_PORT_ENABLE, 32'hFF);
        wait_link_up();
        write_register(REG_IRQ_STATUS, 32'hFF);
        write_register(REG_REPLAY_TIMEOUT, 32'h400);
        all_traffic(1, 1);
        wait_cycles(400);
        drain();
    endtask

    // ========================================================================
    // Self-test of the bench's own codes against the specification's values
    // ========================================================================

    task automatic check_codes();
        flit_t flit;
        flit = '0;
        check(crc16(flit, 128, 126) == 16'h7ED1, "bench CRC-16 of a zero half is not 7ED1");
        flit = with_header('0, TYPE_CONTROL, 0, 1, 0, 8'h05);
        check(crc16(flit, 0, 126) == 16'hE626, "bench CRC-16 of a control half 0 is not E626");
        flit = with_header('0, TYPE_CONTROL, 0, 1, 1, 8'h05);
        check(crc16(flit, 0, 126) == 16'hC594, "bench CRC-16 of a Nak half 0 is not C594");
        check(credit_message(8'd5, 4'd4) == 32'h2004050C, "bench CREDIT encoding differs from the specification");
        check(init_message(8'd0, 4'd5, 1, 0, 1, 0, 2'd0, 2'd0) == 32'h405500CB,
              "bench INIT encoding differs from the specification");
    endtask

    // ========================================================================
    // Two ports of the block looped to each other
    // ========================================================================

    // In the round_trip run ports LOOP_FIRST and LOOP_SECOND take each
    // other's phy_tx after loop_data_latency cycles and sb_tx after
    // loop_sb_latency cycles, pin to pin, in place of their partners. The
    // lines act at falling clk_lnk edges, away from every edge that
    // registers a pin. Both ports share clk_sb, so a sideband latency that
    // is not a multiple of four clk_lnk cycles acts as the next multiple.
    localparam int LOOP_FIRST  = 3;
    localparam int LOOP_SECOND = 4;
    localparam int LOOP_WINDOW = 3200;

    int           loop_data_latency = 4;
    int           loop_sb_latency   = 16;
    logic [128:0] loop_data_line [PORTS][$];
    logic [32:0]  loop_sb_line   [PORTS][$];
    logic [127:0] loop_data      [PORTS] = '{default: '0};
    logic         loop_valid     [PORTS] = '{default: 1'b0};
    logic [31:0]  loop_msg       [PORTS] = '{default: '0};
    logic         loop_msg_valid [PORTS] = '{default: 1'b0};

    for (genvar port = 0; port < PORTS; port++) begin : g_line
        assign phy_rx_data[128 * port +: 128] = loop_peer[port] >= 0 ? loop_data[port] : partner_data[128 * port +: 128];
        assign phy_rx_valid[port]             = loop_peer[port] >= 0 ? loop_valid[port] : partner_valid[port];
        assign sb_rx_msg[32 * port +: 32]     = loop_peer[port] >= 0 ? loop_msg[port] : partner_msg[32 * port +: 32];
        assign sb_rx_valid[port]              = loop_peer[port] >= 0 ? loop_msg_valid[port] : partner_msg_valid[port];
    end

    // A latency of N cycles keeps N - 1 samples on the line
    always @(negedge clk_lnk) begin
        for (int port = 0; port < PORTS; port++) begin
            int peer;
            peer = loop_peer[port];
            if (peer >= 0) begin
                loop_data_line[port].push_back({phy_tx_valid[peer], phy_tx_data[128 * peer +: 128]});
                while (loop_data_line[port].size() >= loop_data_latency) begin
                    {loop_valid[port], loop_data[port]} = loop_data_line[port].pop_front();
                end
                loop_sb_line[port].push_back({sb_tx_valid[peer], sb_tx_msg[32 * peer +: 32]});
                while (loop_sb_line[port].size() >= loop_sb_latency) begin
                    {loop_msg_valid[port], loop_msg[port]} = loop_sb_line[port].pop_front();
                end
            end
        end
    end

    task automatic loop_ports();
        void'($value$plusargs("loop_data=%d", loop_data_latency));
        void'($value$plusargs("loop_sb=%d", loop_sb_latency));
        loop_peer[LOOP_FIRST]  = LOOP_SECOND;
        loop_peer[LOOP_SECOND] = LOOP_FIRST;
        control[LOOP_FIRST].detached  = 1;
        control[LOOP_SECOND].detached = 1;
        $display("ports %0d and %0d looped with L_data = %0d and L_sb = %0d clk_lnk cycles", LOOP_FIRST, LOOP_SECOND,
                 loop_data_latency, loop_sb_latency);
    endtask

    // Each direction is judged at its receiving fabric over the same window
    // as the workload, from the last flit before it to the last flit in it.
    task automatic measure_loop();
        int     receiver [2];
        int     first_count [2];
        longint first_cycle [2];
        int     count;
        real    rate;
        real    worst;
        receiver[0] = LOOP_SECOND;
        receiver[1] = LOOP_FIRST;
        wait_cycles(600);
        for (int direction = 0; direction < 2; direction++) begin
            first_count[direction] = status[receiver[direction]].fab_received;
            first_cycle[direction] = status[receiver[direction]].fab_received_cycle;
        end
        wait_cycles(LOOP_WINDOW);
        worst = 0.0;
        for (int direction = 0; direction < 2; direction++) begin
            count = status[receiver[direction]].fab_received - first_count[direction];
            if (count < 10) begin
                fail($sformatf("looped port %0d to %0d: only %0d flits in %0d cycles", receiver[1 - direction],
                               receiver[direction], count, LOOP_WINDOW));
                rate = 1000.0;
            end else begin
                rate = real'(status[receiver[direction]].fab_received_cycle - first_cycle[direction]) / real'(count);
            end
            $display("looped port %0d to %0d: %0d flits, %.2f clk_lnk cycles per flit", receiver[1 - direction],
                     receiver[direction], count, rate);
            check($rtoi(rate * 10.0 + 0.5) <= 160,
                  $sformatf("looped port %0d to %0d: %.2f clk_lnk cycles per flit at L_data = %0d and L_sb = %0d, limit 16.0",
                            receiver[1 - direction], receiver[direction], rate, loop_data_latency, loop_sb_latency));
            if (rate > worst) begin
                worst = rate;
            end
        end
        $display("FIGURE looped_cycles_per_flit %.1f", worst);
    endtask

    // ========================================================================
    // Link reset at one end and sideband reset at the other
    // ========================================================================

    // Link latencies of these cases, clk_lnk cycles pin to pin
    localparam int PAIR_DATA_LATENCY = 2;
    localparam int PAIR_SB_LATENCY   = 20;
    localparam int INIT_PERIOD       = 32;

    // Traffic flows again within FLOW_BOUND cycles of the end of the last
    // reset. The restart INIT leaves within one clk_sb cycle and crosses
    // the line, the handshake then takes at most two INIT periods and two
    // crossings, the first CREDIT after UP one INIT period and one
    // crossing, and a flit reaches the fabric t_credit + t_start + 15 +
    // L_data + t_verdict + t_offer + t_read later. Each of the four
    // messages in that chain is allowed one clk_sb cycle to be taken. The
    // end whose sideband was reset takes no message for SB_WINDOW_CYCLES
    // after the release, which adds to the chain.
    localparam int SB_WINDOW_CYCLES = 96;
    localparam int FLOW_BOUND = 4 + PAIR_SB_LATENCY + 2 * (INIT_PERIOD + PAIR_SB_LATENCY)
                                + INIT_PERIOD + PAIR_SB_LATENCY + 38 + PAIR_DATA_LATENCY + 4 * 4
                                + SB_WINDOW_CYCLES;

    task automatic read_counters(output int errors [PORTS], output int replays [PORTS]);
        logic [31:0] data;
        for (int port = 0; port < PORTS; port++) begin
            read_register(reg_crc_errors(port), data);
            errors[port] = int'(data);
            read_register(reg_replays(port), data);
            replays[port] = int'(data);
        end
    endtask

    // After the UP that follows ups[port], the first new flit each way
    task automatic wait_flow(string name, longint since [PORTS], int ups [PORTS], int bound);
        int     stage       [PORTS];
        int     sent_seen   [PORTS];
        int     taken_seen  [PORTS];
        longint flowing     [PORTS];
        longint start;
        bit     done;
        start = cycle;
        stage = '{default: 0};
        do begin
            @(negedge clk_lnk);
            done = 1;
            for (int port = 0; port < PORTS; port++) begin
                if (stage[port] == 0 && status[port].link_ups > ups[port]) begin
                    stage[port]      = 1;
                    sent_seen[port]  = status[port].rx_new;
                    taken_seen[port] = status[port].fab_received;
                end
                if (stage[port] == 1 && status[port].rx_new > sent_seen[port]
                        && status[port].fab_received > taken_seen[port]) begin
                    stage[port]   = 2;
                    flowing[port] = cycle;
                end
                done &= stage[port] == 2;
            end
        end while (!done && cycle - start < 4000);
        for (int port = 0; port < PORTS; port++) begin
            if (stage[port] != 2) begin
                fail($sformatf("port %0d: no flit both ways within 4000 cycles of %s", port, name));
            end else begin
                $display("port %0d: flits both ways %0d cycles after %s, bound %0d", port, flowing[port] - since[port],
                         name, bound);
                check(flowing[port] - since[port] <= bound,
                      $sformatf("port %0d: flits both ways only %0d cycles after %s, bound %0d", port,
                                flowing[port] - since[port], name, bound));
            end
        end
    endtask

    // Both ends restarted at 0 at the last UP
    function automatic void check_restart_at_zero(string name);
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].up_lost_last,
                  $sformatf("port %0d: link UP again without seq_lost after %s", port, name));
            check(status[port].first_sequence == 0,
                  $sformatf("port %0d: first DUT flit after %s has sequence %0d, not 0", port, name,
                            status[port].first_sequence));
        end
    endfunction

    // rst_lnk_n at the block, then the partner's rst_sb_n while the DUT's
    // INIT that brings it UP alone is on the line. The DUT must go back to
    // INIT with seq_lost still set.
    task automatic link_reset_then_partner_sideband();
        int     ups       [PORTS];
        int     resets    [PORTS];
        longint since     [PORTS];
        int     errors    [PORTS];
        int     replays   [PORTS];
        longint start;
        bit     done;
        for (int port = 0; port < PORTS; port++) begin
            ups[port]    = status[port].link_ups;
            resets[port] = status[port].sb_resets;
            control[port].sb_reset_at_up_init = 1;
            control[port].expect_cut          = 1;
            control[port].freed_may_restart   = 1;
        end
        pulse_reset(1, 0, 0, 8);
        start = cycle;
        do begin
            wait_cycles(4);
            done = 1;
            for (int port = 0; port < PORTS; port++) begin
                done &= status[port].sb_resets > resets[port] && status[port].state != LINK_DOWN;
            end
        end while (!done && cycle - start < 2000);
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].sb_resets == resets[port] + 1,
                  $sformatf("port %0d: the DUT's INIT with armed, seen and seq_lost never came while the partner waited",
                            port));
            since[port] = status[port].sb_reset_end_cycle;
        end
        wait_flow("the partner's rst_sb_n", since, ups, FLOW_BOUND);
        wait_link_up();
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].up_dut_phase == status[port].sb_reset_dut_phase + 2'd1,
                  $sformatf("port %0d: DUT phase %0d on the line at the partner's rst_sb_n and %0d at the new UP, so the DUT was not UP alone",
                            port, status[port].sb_reset_dut_phase, status[port].up_dut_phase));
        end
        check_restart_at_zero("rst_lnk_n at the block and rst_sb_n at the partner");
        wait_cycles(300);
        drain();

        // rst_lnk_n clears both counters, and nothing since is an error or a replay
        read_counters(errors, replays);
        for (int port = 0; port < PORTS; port++) begin
            check(errors[port] == 0 && replays[port] == 0,
                  $sformatf("port %0d: CRC_ERRORS %0d and REPLAYS %0d after rst_lnk_n at the block and rst_sb_n at the partner, 0 expected",
                            port, errors[port], replays[port]));
            control[port].expect_cut        = 0;
            control[port].freed_may_restart = 0;
        end
        write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
    endtask

    // The partner's link layer restarts, comes UP alone with the decision
    // set, and rst_sb_n at the block loses its INIT on the line. The partner
    // must keep seq_lost until the DUT's first CREDIT of an UP.
    task automatic partner_reset_then_block_sideband();
        int     ups            [PORTS];
        longint since          [PORTS];
        int     errors_before  [PORTS];
        int     replays_before [PORTS];
        int     errors         [PORTS];
        int     replays        [PORTS];
        longint start;
        bit     done;
        all_traffic(1, 1);
        wait_cycles(300);
        read_counters(errors_before, replays_before);
        for (int port = 0; port < PORTS; port++) begin
            control[port].hold_seen    = 1;
            control[port].restart_lost = 1;
            control[port].expect_cut   = 1;
        end
        link_down_due |= dut_up;
        dut_up = '0;

        // Every partner in INIT with the DUT's armed and seen taken
        start = cycle;
        do begin
            wait_cycles(4);
            done = 1;
            for (int port = 0; port < PORTS; port++) begin
                done &= status[port].state == LINK_INIT && status[port].dut_armed_seen;
            end
        end while (!done && cycle - start < 2000);
        check(done, "partners not all in INIT with the DUT's armed and seen taken after 2000 cycles");

        // All partners send armed and seen in one clk_sb cycle and go UP
        for (int port = 0; port < PORTS; port++) begin
            ups[port] = status[port].link_ups;
            control[port].hold_seen   = 0;
            control[port].sb_init_now = 1;
        end
        start = cycle;
        do begin
            @(negedge clk_lnk);
            done = 1;
            for (int port = 0; port < PORTS; port++) begin
                done &= status[port].link_ups > ups[port];
            end
        end while (!done && cycle - start < 16);
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].link_ups == ups[port] + 1 && status[port].up_lost_last,
                  $sformatf("port %0d: partner not UP with seq_lost within one clk_sb cycle of its armed and seen", port));
            ups[port] = status[port].link_ups;
        end
        pulse_reset(0, 0, 1, 4 * 8);
        for (int port = 0; port < PORTS; port++) begin
            since[port] = cycle;
        end
        // The block's restart INIT waits for its sideband's fifth clk_sb edge
        wait_flow("rst_sb_n at the block", since, ups, FLOW_BOUND - 4 + 4 * SB_FIRST_EDGE);
        wait_link_up();
        check_restart_at_zero("the partner's rst_lnk_n and rst_sb_n at the block");
        wait_cycles(300);
        drain();

        // The partner's reset may cut one flit, and no replay is due
        read_counters(errors, replays);
        for (int port = 0; port < PORTS; port++) begin
            check(errors[port] - errors_before[port] <= 1 && replays[port] == replays_before[port],
                  $sformatf("port %0d: CRC_ERRORS %0d to %0d and REPLAYS %0d to %0d across the partner's rst_lnk_n and rst_sb_n at the block, at most one cut flit expected",
                            port, errors_before[port], errors[port], replays_before[port], replays[port]));
            control[port].expect_cut = 0;
        end
        write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
    endtask

    task automatic reset_pair_cases();
        drain();
        for (int port = 0; port < PORTS; port++) begin
            control[port].data_latency = PAIR_DATA_LATENCY;
            control[port].sb_latency   = PAIR_SB_LATENCY;
        end
        all_traffic(1, 1);
        wait_cycles(300);
        link_reset_then_partner_sideband();
        partner_reset_then_block_sideband();
        stale_init_cases();
        check_no_error_state();
        report_ports();
    endtask

    // ========================================================================
    // Stale INIT of a repeated phase number
    // ========================================================================

    // The INIT that takes one end UP leaves while the other end is in
    // rst_lnk_n and rst_sb_n, and arrives after that end has entered INIT
    // again between its first and second INIT. The window is L_sb less the
    // release of the sideband synchronizer wide, so these cases use the
    // longest L_sb that the minimum rst_sb_n allows.
    localparam int STALE_SB_LATENCY = 28;

    // The block's rst_lnk_n and rst_sb_n start STALE_LEAD cycles before the
    // partners' next INIT slot as counted before the reset. The partners'
    // sideband runs on clk_sb_out, which stops in rst_lnk_n, and that slot
    // comes 11 cycles later, 2 cycles before the release of rst_sb_n.
    localparam int STALE_LEAD = 36;

    // The partner's own reset holds its sideband for 8 clk_sb cycles and
    // starts MIRROR_LEAD cycles before the block's armed and seen INIT is
    // due. That INIT is taken about L_sb later, between the partner's first
    // INIT after the release (36 cycles after the start) and its second
    // (68).
    localparam int MIRROR_LEAD = 26;

    // Traffic flows again within STALE_BOUND cycles of the release. The
    // reset end's sideband leaves reset within 4 * SB_FIRST_EDGE cycles and
    // takes no message for SB_WINDOW_CYCLES more. Its second INIT, one INIT
    // period after the lost first one, has restarted the other end by then,
    // and the handshake, first CREDIT and flit of FLOW_BOUND follow at this
    // L_sb.
    localparam int STALE_BOUND = 4 * SB_FIRST_EDGE + SB_WINDOW_CYCLES + 2 * (INIT_PERIOD + STALE_SB_LATENCY)
                                 + INIT_PERIOD + STALE_SB_LATENCY + 38 + PAIR_DATA_LATENCY + 4 * 4;

    // INITs that are not answers at each port's pins: the block's last and
    // last with armed and seen, and after a release of rst_sb_n the block's
    // first and the partner's first with armed and seen
    longint      dut_init_cycle          [PORTS];
    longint      dut_up_init_cycle       [PORTS];
    longint      dut_first_init_cycle    [PORTS];
    logic [31:0] dut_first_init_message  [PORTS];
    longint      partner_up_init_cycle   [PORTS];
    logic [31:0] partner_up_init_message [PORTS];

    always @(posedge rst_sb_n) begin
        dut_first_init_cycle  = '{default: -1};
        partner_up_init_cycle = '{default: -1};
    end

    always @(negedge clk_sb_out) begin
        logic [31:0] message;
        #0.01;
        for (int port = 0; port < PORTS; port++) begin
            message = sb_tx_msg[32 * port +: 32];
            if (sb_tx_valid[port] && message[31:29] == MSG_INIT && !message[23]) begin
                dut_init_cycle[port] = cycle;
                if (message[20] && message[21]) begin
                    dut_up_init_cycle[port] = cycle;
                end
                if (dut_first_init_cycle[port] < 0) begin
                    dut_first_init_cycle[port]   = cycle;
                    dut_first_init_message[port] = message;
                end
            end
            message = sb_rx_msg[32 * port +: 32];
            if (sb_rx_valid[port] && message[31:29] == MSG_INIT && message[23:20] == 4'b0011
                    && partner_up_init_cycle[port] < 0) begin
                partner_up_init_cycle[port]   = cycle;
                partner_up_init_message[port] = message;
            end
        end
    end

    function automatic string describe_init(logic [31:0] message);
        return $sformatf("%h: phase %0d echo %0d armed %0d seen %0d seq_lost %0d ack %0d", message, message[25:24],
                         message[27:26], message[20], message[21], message[22], message[23]);
    endfunction

    // Both ends restarted at 0 at the last UP and no DUT flit was discarded
    // as a duplicate since. The drain then finds every flit that either
    // fabric offered after the resets delivered once and in order.
    task automatic check_stale_outcome(string name, int duplicates [PORTS]);
        check_restart_at_zero(name);
        wait_cycles(300);
        drain();
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].rx_duplicate == duplicates[port],
                  $sformatf("port %0d: %0d DUT flits discarded as duplicates by the partner after %s, none expected",
                            port, status[port].rx_duplicate - duplicates[port], name));
            control[port].expect_cut        = 0;
            control[port].freed_may_restart = 0;
            control[port].keep_unacked      = 0;
        end
        write_register(REG_IRQ_STATUS, IRQ_LINK_BITS);
    endtask

    // rst_sb_n at the block alone in traffic, then rst_lnk_n and rst_sb_n
    // together while the partner's INIT that takes it UP on the block's
    // phase 1 is due. That INIT reaches the block after the release, when
    // its new phase is 1 again, and the block's first INIT with seen = 0 is
    // lost on the line.
    task automatic block_resets_with_stale_init();
        string       name;
        int          ups        [PORTS];
        int          lost       [PORTS];
        int          duplicates [PORTS];
        longint      since      [PORTS];
        logic [31:0] handshake  [PORTS];
        logic [31:0] message;
        longint      start;
        longint      slot;
        longint      assert_cycle;
        longint      release_cycle;
        bit          done;
        name = "rst_lnk_n and rst_sb_n at the block with the partner's INIT due";
        all_traffic(1, 1);
        wait_cycles(300);
        for (int port = 0; port < PORTS; port++) begin
            check(!status[port].seq_lost, $sformatf("port %0d: partner seq_lost still set in traffic", port));
            control[port].hold_seen         = 1;
            control[port].expect_cut        = 1;
            control[port].freed_may_restart = 1;
            control[port].keep_unacked      = 1;
        end

        // rst_sb_n alone: the partners restart and take the block's armed
        // and seen INIT of phase 1 while holding their own seen back
        pulse_reset(0, 0, 1, 32);
        start = cycle;
        do begin
            wait_cycles(4);
            done = 1;
            for (int port = 0; port < PORTS; port++) begin
                done &= status[port].state == LINK_INIT && status[port].dut_armed_seen;
            end
        end while (!done && cycle - start < 2000);
        slot = status[0].init_sent_cycle;
        for (int port = 0; port < PORTS; port++) begin
            handshake[port] = status[port].handshake_message;
            check(done && handshake[port][25:24] == 2'd1 && !handshake[port][22],
                  $sformatf("port %0d: partner holds no armed and seen INIT of phase 1 without seq_lost from the block (%s)",
                            port, describe_init(handshake[port])));
            check(status[port].init_sent_cycle == slot,
                  $sformatf("port %0d: partner INIT at cycle %0d, port 0 at %0d", port, status[port].init_sent_cycle,
                            slot));
            ups[port]  = status[port].link_ups;
            lost[port] = status[port].inits_lost;
        end

        // The reset, with the partners' seen released after the slot before
        // the one in the reset
        while (slot - STALE_LEAD <= cycle + 2) begin
            slot += INIT_PERIOD;
        end
        wait_cycles(int'(slot - STALE_LEAD - cycle - 1));
        assert_cycle = cycle + 1;
        fork
            pulse_reset(1, 0, 1, 8);
            begin
                // The partner's flits not acknowledged at the block's reset may be lost
                wait_cycles(4);
                for (int port = 0; port < PORTS; port++) begin
                    fabric_may_lose(port, -1);
                end
                wait_cycles(STALE_LEAD - 8);
                for (int port = 0; port < PORTS; port++) begin
                    control[port].hold_seen         = 0;
                    control[port].sb_lose_unseen_rx = 1;
                end
            end
        join
        release_cycle = cycle;
        if (verbose) begin
            info($sformatf("block's rst_lnk_n and rst_sb_n from %0d to %0d, partner UP at %0d", assert_cycle,
                           release_cycle, status[0].up_cycle));
        end
        for (int port = 0; port < PORTS; port++) begin
            check(status[port].link_ups == ups[port] + 1 && !status[port].up_lost_last
                  && status[port].up_cycle > assert_cycle && status[port].up_cycle < release_cycle,
                  $sformatf("port %0d: partner not UP without seq_lost inside the block's reset (UP at %0d, reset %0d to %0d)",
                            port, status[port].up_cycle, assert_cycle, release_cycle));
            ups[port]        = status[port].link_ups;
            since[port]      = release_cycle;
            duplicates[port] = status[port].rx_duplicate;
        end
        wait_flow(name, since, ups, STALE_BOUND);

        // The partner's INIT from the reset reached the block after its first
        // INIT of the new phase 1, which was lost on the line
        for (int port = 0; port < PORTS; port++) begin
            message = partner_up_init_message[port];
            check(partner_up_init_cycle[port] >= dut_first_init_cycle[port] && dut_first_init_cycle[port] > release_cycle
                  && dut_first_init_message[port][25:24] == 2'd1 && message[27:26] == 2'd1
                  && message[25:24] == handshake[port][27:26],
                  $sformatf("port %0d: the partner's INIT from the block's reset (%s at %0d) did not reach the block after its first INIT of phase 1 (%s at %0d)",
                            port, describe_init(message), partner_up_init_cycle[port],
                            describe_init(dut_first_init_message[port]), dut_first_init_cycle[port]));
            check(status[port].inits_lost == lost[port] + 1 && status[port].init_lost_cycle > release_cycle,
                  $sformatf("port %0d: the block's first INIT after its reset was not lost on the line", port));
        end
        wait_link_up();
        check_stale_outcome(name, duplicates);
    endtask

    // The mirror: rst_sb_n at the partner alone in traffic, then its
    // rst_lnk_n and rst_sb_n together while the block's INIT that takes it
    // UP on the partner's phase 1 is in flight. The partner arms only for
    // one slot, so that the block takes its armed and seen INIT before it
    // sends its own, and the partner's first INIT after the reset is lost.
    task automatic partner_resets_with_stale_init();
        string       name;
        int          ups            [PORTS];
        int          lost           [PORTS];
        int          duplicates     [PORTS];
        longint      since          [PORTS];
        longint      armed_at       [PORTS];
        longint      reset_at       [PORTS];
        longint      sent_at        [PORTS];
        longint      arrived_at     [PORTS];
        logic [31:0] up_init        [PORTS];
        logic [31:0] message;
        longint      start;
        longint      due;
        bit          done;
        name = "rst_lnk_n and rst_sb_n at the partner with the block's INIT in flight";
        all_traffic(1, 1);
        wait_cycles(300);
        for (int port = 0; port < PORTS; port++) begin
            check(!status[port].seq_lost, $sformatf("port %0d: partner seq_lost still set in traffic", port));
            control[port].hold_armed   = 1;
            control[port].sb_reset_now = 1;
            control[port].expect_cut   = 1;
            control[port].keep_unacked = 1;
        end
        link_down_due |= dut_up;
        dut_up = '0;

        // rst_sb_n alone: the block restarts on the partners' INITs, which
        // show them not armed, and sends its own armed INITs
        start = cycle;
        do begin
            wait_cycles(4);
            done = 1;
            for (int port = 0; port < PORTS; port++) begin
                done &= status[port].state == LINK_INIT && status[port].seen;
            end
        end while (!done && cycle - start < 2000);
        check(done, "partners not all in INIT with the block's armed INIT seen after 2000 cycles");
        wait_cycles(INIT_PERIOD);

        // Each partner arms for its next slot. The block takes that INIT and
        // sends its armed and seen INIT at its first slot after it.
        for (int port = 0; port < PORTS; port++) begin
            armed_at[port] = status[port].init_sent_cycle + INIT_PERIOD;
            while (armed_at[port] - INIT_PERIOD / 2 <= cycle + 2) begin
                armed_at[port] += INIT_PERIOD;
            end
            due = dut_init_cycle[port];
            while (due <= armed_at[port] + STALE_SB_LATENCY) begin
                due += INIT_PERIOD;
            end
            reset_at[port] = due - MIRROR_LEAD;
            ups[port]        = status[port].link_ups;
            lost[port]       = status[port].inits_lost;
            arrived_at[port] = -1;
        end
        do begin
            @(negedge clk_lnk);
            done = 1;
            for (int port = 0; port < PORTS; port++) begin
                if (cycle == armed_at[port] - INIT_PERIOD / 2) begin
                    control[port].hold_armed = 0;
                end
                if (cycle == reset_at[port]) begin
                    control[port].full_reset_now    = 1;
                    control[port].sb_lose_unseen_tx = 1;
                end
                if (arrived_at[port] < 0 && cycle > reset_at[port] + 4
                        && status[port].dut_up_init_arrival > status[port].full_reset_start_cycle) begin
                    arrived_at[port] = status[port].dut_up_init_arrival;
                    up_init[port]    = status[port].dut_up_init_message;
                    sent_at[port]    = dut_up_init_cycle[port];
                end
                done &= arrived_at[port] >= 0 || cycle > reset_at[port] + 4 * INIT_PERIOD;
            end
        end while (!done);
        for (int port = 0; port < PORTS; port++) begin
            since[port]      = status[port].sb_reset_end_cycle;
            duplicates[port] = status[port].rx_duplicate;
        end
        wait_flow(name, since, ups, STALE_BOUND);

        // The block's armed and seen INIT echoing the partner's phase 1 left
        // in the partner's reset and arrived after it, behind the partner's
        // first INIT of the new phase, which was lost on the line
        for (int port = 0; port < PORTS; port++) begin
            check(arrived_at[port] > status[port].init_lost_cycle && sent_at[port] > status[port].full_reset_start_cycle
                  && sent_at[port] < since[port] && up_init[port][27:26] == 2'd1 && !up_init[port][22],
                  $sformatf("port %0d: no armed and seen INIT of the block for phase 1 without seq_lost sent in the partner's reset (%0d to %0d) and arriving after its first INIT (sent %0d, arrived %0d, %s)",
                            port, status[port].full_reset_start_cycle, since[port], sent_at[port], arrived_at[port],
                            describe_init(up_init[port])));
            check(status[port].inits_lost == lost[port] + 1 && status[port].init_lost_cycle > since[port],
                  $sformatf("port %0d: the partner's first INIT after its reset was not lost on the line", port));
        end
        wait_link_up();
        check_stale_outcome(name, duplicates);
    endtask

    // Raising the latency lengthens the line, so no message on it is lost
    task automatic stale_init_cases();
        for (int port = 0; port < PORTS; port++) begin
            control[port].sb_latency = STALE_SB_LATENCY;
        end
        block_resets_with_stale_init();
        partner_resets_with_stale_init();
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    initial begin
        for (int port = 0; port < PORTS; port++) begin
            control_defaults(port);
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        watchdog_cycles = 60000;
        if (test_name == "errors" || test_name == "registers") begin
            watchdog_cycles = 80000;
        end
        verbose = $test$plusargs("verbose");
        void'($value$plusargs("partner_delay=%d", partner_delay));
        void'($value$plusargs("shown=%d", failures_shown));
        void'($value$plusargs("trace_port=%d", trace_port));
        check_codes();
        $display("run %s, clk_lnk period %.4f ns", test_name, period_ns);
        if (test_name == "registers") begin
            run_registers();
        end else if (test_name == "rst_sb") begin
            early_up_case();
            run_rst_sb();
            reset_pair_cases();
        end else begin
            if (test_name == "round_trip") begin
                loop_ports();
            end
            power_up();
            wait_link_up();
            case (test_name)
                "workload":   run_workload();
                "round_trip": run_round_trip();
                "errors":     run_errors();
                "nak":        run_nak();
                "nak_timer":  nak_timer_case();
                "counters":   run_counters();
                "rst_lnk":    run_rst_lnk();
                "rst_fab":    run_rst_fab();
                "restart":    run_restart();
                "clocks":     run_clocks();
                default:      fail($sformatf("unknown run %s", test_name));
            endcase
        end
        finish_run();
    end

endmodule
