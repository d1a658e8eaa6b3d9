// ============================================================================
// phase_tb.sv : divided clock start after each reset release
// ============================================================================

`timescale 1ns/100fs

module phase_tb;

    localparam realtime HIGH_TIME  = 0.444;
    localparam realtime LOW_TIME   = 0.445;
    localparam realtime PERIOD     = HIGH_TIME + LOW_TIME;
    localparam int      RUN_CYCLES = 40;

    logic clk_lnk;
    logic rst_lnk_n;
    logic rst_fab_n;
    logic rst_sb_n;
    wire  clk_fab_out;
    wire  clk_sb_out;

    // ========================================================================
    // Design
    // ========================================================================

    // Functional mode with every data input held at 0
    cecina_llr u_dut (
        .clk_lnk       (clk_lnk),
        .clk_scan      (1'b0),
        .clk_fab_out   (clk_fab_out),
        .clk_sb_out    (clk_sb_out),
        .rst_lnk_n     (rst_lnk_n),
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
    // Probes
    // ========================================================================

    // Pins of the top
    phase_probe #(.NAME("clk_lnk:lnk:pin"    )) u_probe_lnk_pin     (.signal(clk_lnk));
    phase_probe #(.NAME("clk_fab_out:fab:pin")) u_probe_fab_out_pin (.signal(clk_fab_out));
    phase_probe #(.NAME("clk_sb_out:sb:pin"  )) u_probe_sb_out_pin  (.signal(clk_sb_out));
    phase_probe #(.NAME("rst_lnk_n:reset:pin")) u_probe_rst_lnk_pin (.signal(rst_lnk_n));
    phase_probe #(.NAME("rst_fab_n:reset:pin")) u_probe_rst_fab_pin (.signal(rst_fab_n));
    phase_probe #(.NAME("rst_sb_n:reset:pin" )) u_probe_rst_sb_pin  (.signal(rst_sb_n));

    // The top's lnk reset synchronizer, whose clock edges are counted
    phase_probe #(.NAME("sync:lnk:register"  )) u_probe_sync_clock  (.signal(u_dut.\u_rst_lnk_async.u_stage1 .CLK));
    phase_probe #(.NAME("sync:set:register"  )) u_probe_sync_set    (.signal(u_dut.\u_rst_lnk_async.u_stage1 .SETN));
    phase_probe #(.NAME("sync:reset:register")) u_probe_sync_reset  (.signal(u_dut.\u_rst_lnk_async.u_stage2 .RESETN));

    // Port 0
    phase_probe #(.NAME("u_port0:lnk:gate"    )) u_probe_0_lnk_gate     (.signal(u_dut.\u_clk_gen.u_cg_port0_lnk.u_icg .GCLK));
    phase_probe #(.NAME("u_port0:fab:gate"    )) u_probe_0_fab_gate     (.signal(u_dut.\u_clk_gen.u_cg_port0_fab.u_icg .GCLK));
    phase_probe #(.NAME("u_port0:sb:gate"     )) u_probe_0_sb_gate      (.signal(u_dut.\u_clk_gen.u_cg_port0_sb.u_icg .GCLK));
    phase_probe #(.NAME("u_port0:lnk:register")) u_probe_0_lnk_register (.signal(u_dut.u_port0.\u_rst_lnk_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port0:fab:register")) u_probe_0_fab_register (.signal(u_dut.u_port0.\u_rst_fab_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port0:sb:register" )) u_probe_0_sb_register  (.signal(u_dut.u_port0.\u_rst_sb_async.u_stage1 .CLK));

    // Port 1
    phase_probe #(.NAME("u_port1:lnk:gate"    )) u_probe_1_lnk_gate     (.signal(u_dut.\u_clk_gen.u_cg_port1_lnk.u_icg .GCLK));
    phase_probe #(.NAME("u_port1:fab:gate"    )) u_probe_1_fab_gate     (.signal(u_dut.\u_clk_gen.u_cg_port1_fab.u_icg .GCLK));
    phase_probe #(.NAME("u_port1:sb:gate"     )) u_probe_1_sb_gate      (.signal(u_dut.\u_clk_gen.u_cg_port1_sb.u_icg .GCLK));
    phase_probe #(.NAME("u_port1:lnk:register")) u_probe_1_lnk_register (.signal(u_dut.u_port1.\u_rst_lnk_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port1:fab:register")) u_probe_1_fab_register (.signal(u_dut.u_port1.\u_rst_fab_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port1:sb:register" )) u_probe_1_sb_register  (.signal(u_dut.u_port1.\u_rst_sb_async.u_stage1 .CLK));

    // Port 2
    phase_probe #(.NAME("u_port2:lnk:gate"    )) u_probe_2_lnk_gate     (.signal(u_dut.\u_clk_gen.u_cg_port2_lnk.u_icg .GCLK));
    phase_probe #(.NAME("u_port2:fab:gate"    )) u_probe_2_fab_gate     (.signal(u_dut.\u_clk_gen.u_cg_port2_fab.u_icg .GCLK));
    phase_probe #(.NAME("u_port2:sb:gate"     )) u_probe_2_sb_gate      (.signal(u_dut.\u_clk_gen.u_cg_port2_sb.u_icg .GCLK));
    phase_probe #(.NAME("u_port2:lnk:register")) u_probe_2_lnk_register (.signal(u_dut.u_port2.\u_rst_lnk_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port2:fab:register")) u_probe_2_fab_register (.signal(u_dut.u_port2.\u_rst_fab_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port2:sb:register" )) u_probe_2_sb_register  (.signal(u_dut.u_port2.\u_rst_sb_async.u_stage1 .CLK));

    // Port 3
    phase_probe #(.NAME("u_port3:lnk:gate"    )) u_probe_3_lnk_gate     (.signal(u_dut.\u_clk_gen.u_cg_port3_lnk.u_icg .GCLK));
    phase_probe #(.NAME("u_port3:fab:gate"    )) u_probe_3_fab_gate     (.signal(u_dut.\u_clk_gen.u_cg_port3_fab.u_icg .GCLK));
    phase_probe #(.NAME("u_port3:sb:gate"     )) u_probe_3_sb_gate      (.signal(u_dut.\u_clk_gen.u_cg_port3_sb.u_icg .GCLK));
    phase_probe #(.NAME("u_port3:lnk:register")) u_probe_3_lnk_register (.signal(u_dut.u_port3.\u_rst_lnk_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port3:fab:register")) u_probe_3_fab_register (.signal(u_dut.u_port3.\u_rst_fab_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port3:sb:register" )) u_probe_3_sb_register  (.signal(u_dut.u_port3.\u_rst_sb_async.u_stage1 .CLK));

    // Port 4
    phase_probe #(.NAME("u_port4:lnk:gate"    )) u_probe_4_lnk_gate     (.signal(u_dut.\u_clk_gen.u_cg_port4_lnk.u_icg .GCLK));
    phase_probe #(.NAME("u_port4:fab:gate"    )) u_probe_4_fab_gate     (.signal(u_dut.\u_clk_gen.u_cg_port4_fab.u_icg .GCLK));
    phase_probe #(.NAME("u_port4:sb:gate"     )) u_probe_4_sb_gate      (.signal(u_dut.\u_clk_gen.u_cg_port4_sb.u_icg .GCLK));
    phase_probe #(.NAME("u_port4:lnk:register")) u_probe_4_lnk_register (.signal(u_dut.u_port4.\u_rst_lnk_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port4:fab:register")) u_probe_4_fab_register (.signal(u_dut.u_port4.\u_rst_fab_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port4:sb:register" )) u_probe_4_sb_register  (.signal(u_dut.u_port4.\u_rst_sb_async.u_stage1 .CLK));

    // Port 5
    phase_probe #(.NAME("u_port5:lnk:gate"    )) u_probe_5_lnk_gate     (.signal(u_dut.\u_clk_gen.u_cg_port5_lnk.u_icg .GCLK));
    phase_probe #(.NAME("u_port5:fab:gate"    )) u_probe_5_fab_gate     (.signal(u_dut.\u_clk_gen.u_cg_port5_fab.u_icg .GCLK));
    phase_probe #(.NAME("u_port5:sb:gate"     )) u_probe_5_sb_gate      (.signal(u_dut.\u_clk_gen.u_cg_port5_sb.u_icg .GCLK));
    phase_probe #(.NAME("u_port5:lnk:register")) u_probe_5_lnk_register (.signal(u_dut.u_port5.\u_rst_lnk_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port5:fab:register")) u_probe_5_fab_register (.signal(u_dut.u_port5.\u_rst_fab_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port5:sb:register" )) u_probe_5_sb_register  (.signal(u_dut.u_port5.\u_rst_sb_async.u_stage1 .CLK));

    // Port 6
    phase_probe #(.NAME("u_port6:lnk:gate"    )) u_probe_6_lnk_gate     (.signal(u_dut.\u_clk_gen.u_cg_port6_lnk.u_icg .GCLK));
    phase_probe #(.NAME("u_port6:fab:gate"    )) u_probe_6_fab_gate     (.signal(u_dut.\u_clk_gen.u_cg_port6_fab.u_icg .GCLK));
    phase_probe #(.NAME("u_port6:sb:gate"     )) u_probe_6_sb_gate      (.signal(u_dut.\u_clk_gen.u_cg_port6_sb.u_icg .GCLK));
    phase_probe #(.NAME("u_port6:lnk:register")) u_probe_6_lnk_register (.signal(u_dut.u_port6.\u_rst_lnk_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port6:fab:register")) u_probe_6_fab_register (.signal(u_dut.u_port6.\u_rst_fab_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port6:sb:register" )) u_probe_6_sb_register  (.signal(u_dut.u_port6.\u_rst_sb_async.u_stage1 .CLK));

    // Port 7
    phase_probe #(.NAME("u_port7:lnk:gate"    )) u_probe_7_lnk_gate     (.signal(u_dut.\u_clk_gen.u_cg_port7_lnk.u_icg .GCLK));
    phase_probe #(.NAME("u_port7:fab:gate"    )) u_probe_7_fab_gate     (.signal(u_dut.\u_clk_gen.u_cg_port7_fab.u_icg .GCLK));
    phase_probe #(.NAME("u_port7:sb:gate"     )) u_probe_7_sb_gate      (.signal(u_dut.\u_clk_gen.u_cg_port7_sb.u_icg .GCLK));
    phase_probe #(.NAME("u_port7:lnk:register")) u_probe_7_lnk_register (.signal(u_dut.u_port7.\u_rst_lnk_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port7:fab:register")) u_probe_7_fab_register (.signal(u_dut.u_port7.\u_rst_fab_async.u_stage1 .CLK));
    phase_probe #(.NAME("u_port7:sb:register" )) u_probe_7_sb_register  (.signal(u_dut.u_port7.\u_rst_sb_async.u_stage1 .CLK));
    // ========================================================================
    // Clock
    // ========================================================================

    // The edge count is kept here, before the edge, so that every process
    // woken by the edge reads the new count
    longint  lnk_edges;
    realtime lnk_rise_time;

    initial begin
        clk_lnk = 0;
        forever begin
            #(LOW_TIME);
            lnk_edges++;
            lnk_rise_time = $realtime;
            clk_lnk = 1;
            #(HIGH_TIME) clk_lnk = 0;
        end
    end

    // ========================================================================
    // Reset timing at the synchronizer
    // ========================================================================

    // Latency of clk_lnk to the top's reset synchronizer, and delay of
    // rst_lnk_n to its set and reset pins, both measured in this run
    realtime sync_latency;
    realtime reset_delay;
    realtime reset_change_time;

    always @(posedge u_dut.\u_rst_lnk_async.u_stage1 .CLK) begin
        sync_latency = $realtime - lnk_rise_time;
    end

    always @(rst_lnk_n) begin
        reset_change_time = $realtime;
    end

    always @(u_dut.\u_rst_lnk_async.u_stage1 .SETN or u_dut.\u_rst_lnk_async.u_stage2 .RESETN) begin
        if ($realtime - reset_change_time > reset_delay) begin
            reset_delay = $realtime - reset_change_time;
        end
    end

    // Called just after a clk_lnk edge, it waits until a reset change will
    // reach the synchronizer half a period from its clock edges. The release
    // then falls on an exact edge of the synchronizer at every corner.
    task automatic wait_reset_point();
        realtime delay;
        delay = sync_latency - reset_delay + PERIOD / 2;
        while (delay < 0) begin
            delay += PERIOD;
        end
        while (delay >= PERIOD) begin
            delay -= PERIOD;
        end
        #(delay);
    endtask

    // Waits until the last clk_lnk edge is PHASE edges after a rising edge
    // of clk_sb_out, which counts from the gate's edge at the pin
    longint sb_rise_edge;

    always @(posedge clk_sb_out) begin
        sb_rise_edge = lnk_edges;
    end

    task automatic wait_sb_phase(int phase);
        do begin
            @(posedge clk_lnk);
        end while ((lnk_edges - sb_rise_edge) % 4 != phase);
    endtask

    // ========================================================================
    // Releases
    // ========================================================================

    task automatic mark(string kind, string name);
        $display("phase %s %s %t", kind, name, $realtime);
    endtask

    initial begin
        $timeformat(-12, 1, "", 0);
        rst_lnk_n = 1;
        rst_fab_n = 1;
        rst_sb_n  = 1;

        // Power-up with rst_lnk_n alone. The first edges give the
        // synchronizer latency and the reset delay.
        #0.05;
        mark("case", "lnk_alone");
        rst_lnk_n = 0;
        repeat (16) @(posedge clk_lnk);
        wait_reset_point();
        mark("release", "lnk_alone");
        rst_lnk_n = 1;
        repeat (RUN_CYCLES) @(posedge clk_lnk);

        // All three together, held for the sideband minimum
        mark("case", "all_three");
        wait_reset_point();
        rst_lnk_n = 0;
        rst_fab_n = 0;
        rst_sb_n  = 0;
        #(40 * PERIOD);
        mark("release", "all_three");
        rst_lnk_n = 1;
        rst_fab_n = 1;
        rst_sb_n  = 1;
        repeat (RUN_CYCLES) @(posedge clk_lnk);

        // rst_lnk_n alone at its minimum length, in each sideband phase
        for (int phase = 0; phase < 4; phase++) begin
            mark("case", $sformatf("lnk_phase%0d", phase));
            wait_sb_phase(phase);
            wait_reset_point();
            rst_lnk_n = 0;
            #(8 * PERIOD);
            mark("release", $sformatf("lnk_phase%0d", phase));
            rst_lnk_n = 1;
            repeat (RUN_CYCLES) @(posedge clk_lnk);
        end

        mark("end", "run");
        $finish;
    end

endmodule
