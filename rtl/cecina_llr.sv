// ============================================================================
// cecina_llr.sv : eight-port link-layer retry unit, top level
// ============================================================================

module cecina_llr (
    input  logic          clk_lnk,
    input  logic          clk_scan,
    output logic          clk_fab_out,
    output logic          clk_sb_out,

    input  logic          rst_lnk_n,
    input  logic          rst_fab_n,
    input  logic          rst_sb_n,

    input  logic          scan_mode,
    input  logic          scan_en,
    input  logic [35:0]   scan_in,
    output logic [35:0]   scan_out,

    output logic [1023:0] phy_tx_data,
    output logic [7:0]    phy_tx_valid,
    input  logic [1023:0] phy_rx_data,
    input  logic [7:0]    phy_rx_valid,

    output logic [255:0]  sb_tx_msg,
    output logic [7:0]    sb_tx_valid,
    input  logic [255:0]  sb_rx_msg,
    input  logic [7:0]    sb_rx_valid,

    input  logic [2047:0] fab_tx_data,
    input  logic [7:0]    fab_tx_valid,
    output logic [7:0]    fab_tx_ready,
    output logic [2047:0] fab_rx_data,
    output logic [7:0]    fab_rx_valid,
    input  logic [7:0]    fab_rx_ready,

    input  logic          ahb_hsel,
    input  logic [11:0]   ahb_haddr,
    input  logic [1:0]    ahb_htrans,
    input  logic          ahb_hwrite,
    input  logic [2:0]    ahb_hsize,
    input  logic [31:0]   ahb_hwdata,
    input  logic          ahb_hready,
    output logic [31:0]   ahb_hrdata,
    output logic          ahb_hreadyout,
    output logic          ahb_hresp,
    output logic          irq
);

    // ========================================================================
    // Clocks
    // ========================================================================

    logic       clk_lnk_top;
    logic       clk_fab_regs;
    logic [7:0] clk_lnk_port;
    logic [7:0] clk_fab_port;
    logic [7:0] clk_sb_port;
    logic [7:0] clk_lnk_bank;
    logic       rst_lnk_sync;

    llr_clk_gen u_clk_gen (
        .clk_lnk      (clk_lnk),
        .clk_scan     (clk_scan),
        .scan_mode    (scan_mode),
        .rst_lnk_sync (rst_lnk_sync),
        .clk_lnk_top  (clk_lnk_top),
        .clk_fab_regs (clk_fab_regs),
        .clk_lnk_port (clk_lnk_port),
        .clk_fab_port (clk_fab_port),
        .clk_sb_port  (clk_sb_port),
        .clk_lnk_bank (clk_lnk_bank),
        .clk_fab_out  (clk_fab_out),
        .clk_sb_out   (clk_sb_out)
    );

    // ========================================================================
    // Reset synchronizers
    // ========================================================================

    // The partitions synchronize the raw resets themselves. The top has
    // logic on clk_lnk and clk_fab only, so it needs no clk_sb chain.
    logic rst_lnk_async_n;
    logic rst_lnk_sync_n;
    logic rst_fab_async_n;
    logic rst_fab_sync_n;
    logic rst_fab_sync;

    llr_rst_sync u_rst_lnk_async (
        .clk       (clk_lnk_top),
        .rst_in_n  (rst_lnk_n),
        .rst_out_n (rst_lnk_async_n)
    );

    llr_sync u_rst_lnk_sync (
        .clk (clk_lnk_top),
        .d   (rst_lnk_async_n),
        .q   (rst_lnk_sync_n)
    );

    assign rst_lnk_sync = !rst_lnk_sync_n;

    llr_rst_sync u_rst_fab_async (
        .clk       (clk_fab_regs),
        .rst_in_n  (rst_fab_n),
        .rst_out_n (rst_fab_async_n)
    );

    llr_sync u_rst_fab_sync (
        .clk (clk_fab_regs),
        .d   (rst_fab_async_n),
        .q   (rst_fab_sync_n)
    );

    assign rst_fab_sync = !rst_fab_sync_n;

    // ========================================================================
    // Registers
    // ========================================================================

    logic [7:0]   cfg_enable;
    logic [31:0]  cfg_retry_limit;
    logic [15:0]  cfg_replay_timeout;
    logic [7:0]   cfg_clear_errors;
    logic [7:0]   cfg_clear_replays;
    logic [7:0]   sts_link_up;
    logic [7:0]   sts_error;
    logic [7:0]   sts_replaying;
    logic [127:0] sts_crc_errors;
    logic [127:0] sts_replays;

    llr_regs u_regs (
        .clk                (clk_fab_regs),
        .rst_pin_n          (rst_fab_n),
        .rst_sync           (rst_fab_sync),
        .rst_async_n        (rst_fab_async_n),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .irq                (irq),
        .cfg_enable         (cfg_enable),
        .cfg_retry_limit    (cfg_retry_limit),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_clear_errors   (cfg_clear_errors),
        .cfg_clear_replays  (cfg_clear_replays),
        .sts_link_up        (sts_link_up),
        .sts_error          (sts_error),
        .sts_replaying      (sts_replaying),
        .sts_crc_errors     (sts_crc_errors),
        .sts_replays        (sts_replays)
    );

    // ========================================================================
    // Bank interface nets
    // ========================================================================

    logic [7:0]    bk_wr_en;
    logic [71:0]   bk_wr_addr;
    logic [1023:0] bk_wr_data;
    logic [7:0]    bk_rd_en;
    logic [71:0]   bk_rd_addr;
    logic [1023:0] bk_rd_data;

    // ========================================================================
    // Port 0
    // ========================================================================

    llr_port u_port0 (
        .clk_lnk            (clk_lnk_port[0]),
        .clk_fab            (clk_fab_port[0]),
        .clk_sb             (clk_sb_port[0]),
        .rst_lnk_n          (rst_lnk_n),
        .rst_fab_n          (rst_fab_n),
        .rst_sb_n           (rst_sb_n),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[4*0 +: 4]),
        .scan_out           (scan_out[4*0 +: 4]),
        .phy_tx_data        (phy_tx_data[128*0 +: 128]),
        .phy_tx_valid       (phy_tx_valid[0]),
        .phy_rx_data        (phy_rx_data[128*0 +: 128]),
        .phy_rx_valid       (phy_rx_valid[0]),
        .sb_tx_msg          (sb_tx_msg[32*0 +: 32]),
        .sb_tx_valid        (sb_tx_valid[0]),
        .sb_rx_msg          (sb_rx_msg[32*0 +: 32]),
        .sb_rx_valid        (sb_rx_valid[0]),
        .fab_tx_data        (fab_tx_data[256*0 +: 256]),
        .fab_tx_valid       (fab_tx_valid[0]),
        .fab_tx_ready       (fab_tx_ready[0]),
        .fab_rx_data        (fab_rx_data[256*0 +: 256]),
        .fab_rx_valid       (fab_rx_valid[0]),
        .fab_rx_ready       (fab_rx_ready[0]),
        .bk_wr_en           (bk_wr_en[0]),
        .bk_wr_addr         (bk_wr_addr[9*0 +: 9]),
        .bk_wr_data         (bk_wr_data[128*0 +: 128]),
        .bk_rd_en           (bk_rd_en[0]),
        .bk_rd_addr         (bk_rd_addr[9*0 +: 9]),
        .bk_rd_data         (bk_rd_data[128*0 +: 128]),
        .cfg_enable         (cfg_enable[0]),
        .cfg_retry_limit    (cfg_retry_limit[4*0 +: 4]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_clear_errors   (cfg_clear_errors[0]),
        .cfg_clear_replays  (cfg_clear_replays[0]),
        .sts_link_up        (sts_link_up[0]),
        .sts_error          (sts_error[0]),
        .sts_replaying      (sts_replaying[0]),
        .sts_crc_errors     (sts_crc_errors[16*0 +: 16]),
        .sts_replays        (sts_replays[16*0 +: 16])
    );

    logic         bank0_even_chip_enable;
    logic         bank0_even_write_enable;
    logic [7:0]   bank0_even_address;
    logic [127:0] bank0_even_read_data;
    logic         bank0_odd_chip_enable;
    logic         bank0_odd_write_enable;
    logic [7:0]   bank0_odd_address;
    logic [127:0] bank0_odd_read_data;
    logic [127:0] bank0_write_data;

    llr_bank_ctrl u_bank_ctrl0 (
        .clk               (clk_lnk_bank[0]),
        .rst_sync          (rst_lnk_sync),
        .bk_wr_en          (bk_wr_en[0]),
        .bk_wr_addr        (bk_wr_addr[9*0 +: 9]),
        .bk_wr_data        (bk_wr_data[128*0 +: 128]),
        .bk_rd_en          (bk_rd_en[0]),
        .bk_rd_addr        (bk_rd_addr[9*0 +: 9]),
        .bk_rd_data        (bk_rd_data[128*0 +: 128]),
        .even_chip_enable  (bank0_even_chip_enable),
        .even_write_enable (bank0_even_write_enable),
        .even_address      (bank0_even_address),
        .even_read_data    (bank0_even_read_data),
        .odd_chip_enable   (bank0_odd_chip_enable),
        .odd_write_enable  (bank0_odd_write_enable),
        .odd_address       (bank0_odd_address),
        .odd_read_data     (bank0_odd_read_data),
        .write_data        (bank0_write_data)
    );

    llr_sram_256x128 u_bank0_even (
        .clk          (clk_lnk_bank[0]),
        .chip_enable  (bank0_even_chip_enable),
        .write_enable (bank0_even_write_enable),
        .address      (bank0_even_address),
        .write_data   (bank0_write_data),
        .read_data    (bank0_even_read_data)
    );

    llr_sram_256x128 u_bank0_odd (
        .clk          (clk_lnk_bank[0]),
        .chip_enable  (bank0_odd_chip_enable),
        .write_enable (bank0_odd_write_enable),
        .address      (bank0_odd_address),
        .write_data   (bank0_write_data),
        .read_data    (bank0_odd_read_data)
    );

    // ========================================================================
    // Port 1
    // ========================================================================

    llr_port u_port1 (
        .clk_lnk            (clk_lnk_port[1]),
        .clk_fab            (clk_fab_port[1]),
        .clk_sb             (clk_sb_port[1]),
        .rst_lnk_n          (rst_lnk_n),
        .rst_fab_n          (rst_fab_n),
        .rst_sb_n           (rst_sb_n),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[4*1 +: 4]),
        .scan_out           (scan_out[4*1 +: 4]),
        .phy_tx_data        (phy_tx_data[128*1 +: 128]),
        .phy_tx_valid       (phy_tx_valid[1]),
        .phy_rx_data        (phy_rx_data[128*1 +: 128]),
        .phy_rx_valid       (phy_rx_valid[1]),
        .sb_tx_msg          (sb_tx_msg[32*1 +: 32]),
        .sb_tx_valid        (sb_tx_valid[1]),
        .sb_rx_msg          (sb_rx_msg[32*1 +: 32]),
        .sb_rx_valid        (sb_rx_valid[1]),
        .fab_tx_data        (fab_tx_data[256*1 +: 256]),
        .fab_tx_valid       (fab_tx_valid[1]),
        .fab_tx_ready       (fab_tx_ready[1]),
        .fab_rx_data        (fab_rx_data[256*1 +: 256]),
        .fab_rx_valid       (fab_rx_valid[1]),
        .fab_rx_ready       (fab_rx_ready[1]),
        .bk_wr_en           (bk_wr_en[1]),
        .bk_wr_addr         (bk_wr_addr[9*1 +: 9]),
        .bk_wr_data         (bk_wr_data[128*1 +: 128]),
        .bk_rd_en           (bk_rd_en[1]),
        .bk_rd_addr         (bk_rd_addr[9*1 +: 9]),
        .bk_rd_data         (bk_rd_data[128*1 +: 128]),
        .cfg_enable         (cfg_enable[1]),
        .cfg_retry_limit    (cfg_retry_limit[4*1 +: 4]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_clear_errors   (cfg_clear_errors[1]),
        .cfg_clear_replays  (cfg_clear_replays[1]),
        .sts_link_up        (sts_link_up[1]),
        .sts_error          (sts_error[1]),
        .sts_replaying      (sts_replaying[1]),
        .sts_crc_errors     (sts_crc_errors[16*1 +: 16]),
        .sts_replays        (sts_replays[16*1 +: 16])
    );

    logic         bank1_even_chip_enable;
    logic         bank1_even_write_enable;
    logic [7:0]   bank1_even_address;
    logic [127:0] bank1_even_read_data;
    logic         bank1_odd_chip_enable;
    logic         bank1_odd_write_enable;
    logic [7:0]   bank1_odd_address;
    logic [127:0] bank1_odd_read_data;
    logic [127:0] bank1_write_data;

    llr_bank_ctrl u_bank_ctrl1 (
        .clk               (clk_lnk_bank[1]),
        .rst_sync          (rst_lnk_sync),
        .bk_wr_en          (bk_wr_en[1]),
        .bk_wr_addr        (bk_wr_addr[9*1 +: 9]),
        .bk_wr_data        (bk_wr_data[128*1 +: 128]),
        .bk_rd_en          (bk_rd_en[1]),
        .bk_rd_addr        (bk_rd_addr[9*1 +: 9]),
        .bk_rd_data        (bk_rd_data[128*1 +: 128]),
        .even_chip_enable  (bank1_even_chip_enable),
        .even_write_enable (bank1_even_write_enable),
        .even_address      (bank1_even_address),
        .even_read_data    (bank1_even_read_data),
        .odd_chip_enable   (bank1_odd_chip_enable),
        .odd_write_enable  (bank1_odd_write_enable),
        .odd_address       (bank1_odd_address),
        .odd_read_data     (bank1_odd_read_data),
        .write_data        (bank1_write_data)
    );

    llr_sram_256x128 u_bank1_even (
        .clk          (clk_lnk_bank[1]),
        .chip_enable  (bank1_even_chip_enable),
        .write_enable (bank1_even_write_enable),
        .address      (bank1_even_address),
        .write_data   (bank1_write_data),
        .read_data    (bank1_even_read_data)
    );

    llr_sram_256x128 u_bank1_odd (
        .clk          (clk_lnk_bank[1]),
        .chip_enable  (bank1_odd_chip_enable),
        .write_enable (bank1_odd_write_enable),
        .address      (bank1_odd_address),
        .write_data   (bank1_write_data),
        .read_data    (bank1_odd_read_data)
    );

    // ========================================================================
    // Port 2
    // ========================================================================

    llr_port u_port2 (
        .clk_lnk            (clk_lnk_port[2]),
        .clk_fab            (clk_fab_port[2]),
        .clk_sb             (clk_sb_port[2]),
        .rst_lnk_n          (rst_lnk_n),
        .rst_fab_n          (rst_fab_n),
        .rst_sb_n           (rst_sb_n),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[4*2 +: 4]),
        .scan_out           (scan_out[4*2 +: 4]),
        .phy_tx_data        (phy_tx_data[128*2 +: 128]),
        .phy_tx_valid       (phy_tx_valid[2]),
        .phy_rx_data        (phy_rx_data[128*2 +: 128]),
        .phy_rx_valid       (phy_rx_valid[2]),
        .sb_tx_msg          (sb_tx_msg[32*2 +: 32]),
        .sb_tx_valid        (sb_tx_valid[2]),
        .sb_rx_msg          (sb_rx_msg[32*2 +: 32]),
        .sb_rx_valid        (sb_rx_valid[2]),
        .fab_tx_data        (fab_tx_data[256*2 +: 256]),
        .fab_tx_valid       (fab_tx_valid[2]),
        .fab_tx_ready       (fab_tx_ready[2]),
        .fab_rx_data        (fab_rx_data[256*2 +: 256]),
        .fab_rx_valid       (fab_rx_valid[2]),
        .fab_rx_ready       (fab_rx_ready[2]),
        .bk_wr_en           (bk_wr_en[2]),
        .bk_wr_addr         (bk_wr_addr[9*2 +: 9]),
        .bk_wr_data         (bk_wr_data[128*2 +: 128]),
        .bk_rd_en           (bk_rd_en[2]),
        .bk_rd_addr         (bk_rd_addr[9*2 +: 9]),
        .bk_rd_data         (bk_rd_data[128*2 +: 128]),
        .cfg_enable         (cfg_enable[2]),
        .cfg_retry_limit    (cfg_retry_limit[4*2 +: 4]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_clear_errors   (cfg_clear_errors[2]),
        .cfg_clear_replays  (cfg_clear_replays[2]),
        .sts_link_up        (sts_link_up[2]),
        .sts_error          (sts_error[2]),
        .sts_replaying      (sts_replaying[2]),
        .sts_crc_errors     (sts_crc_errors[16*2 +: 16]),
        .sts_replays        (sts_replays[16*2 +: 16])
    );

    logic         bank2_even_chip_enable;
    logic         bank2_even_write_enable;
    logic [7:0]   bank2_even_address;
    logic [127:0] bank2_even_read_data;
    logic         bank2_odd_chip_enable;
    logic         bank2_odd_write_enable;
    logic [7:0]   bank2_odd_address;
    logic [127:0] bank2_odd_read_data;
    logic [127:0] bank2_write_data;

    llr_bank_ctrl u_bank_ctrl2 (
        .clk               (clk_lnk_bank[2]),
        .rst_sync          (rst_lnk_sync),
        .bk_wr_en          (bk_wr_en[2]),
        .bk_wr_addr        (bk_wr_addr[9*2 +: 9]),
        .bk_wr_data        (bk_wr_data[128*2 +: 128]),
        .bk_rd_en          (bk_rd_en[2]),
        .bk_rd_addr        (bk_rd_addr[9*2 +: 9]),
        .bk_rd_data        (bk_rd_data[128*2 +: 128]),
        .even_chip_enable  (bank2_even_chip_enable),
        .even_write_enable (bank2_even_write_enable),
        .even_address      (bank2_even_address),
        .even_read_data    (bank2_even_read_data),
        .odd_chip_enable   (bank2_odd_chip_enable),
        .odd_write_enable  (bank2_odd_write_enable),
        .odd_address       (bank2_odd_address),
        .odd_read_data     (bank2_odd_read_data),
        .write_data        (bank2_write_data)
    );

    llr_sram_256x128 u_bank2_even (
        .clk          (clk_lnk_bank[2]),
        .chip_enable  (bank2_even_chip_enable),
        .write_enable (bank2_even_write_enable),
        .address      (bank2_even_address),
        .write_data   (bank2_write_data),
        .read_data    (bank2_even_read_data)
    );

    llr_sram_256x128 u_bank2_odd (
        .clk          (clk_lnk_bank[2]),
        .chip_enable  (bank2_odd_chip_enable),
        .write_enable (bank2_odd_write_enable),
        .address      (bank2_odd_address),
        .write_data   (bank2_write_data),
        .read_data    (bank2_odd_read_data)
    );

    // ========================================================================
    // Port 3
    // ========================================================================

    llr_port u_port3 (
        .clk_lnk            (clk_lnk_port[3]),
        .clk_fab            (clk_fab_port[3]),
        .clk_sb             (clk_sb_port[3]),
        .rst_lnk_n          (rst_lnk_n),
        .rst_fab_n          (rst_fab_n),
        .rst_sb_n           (rst_sb_n),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[4*3 +: 4]),
        .scan_out           (scan_out[4*3 +: 4]),
        .phy_tx_data        (phy_tx_data[128*3 +: 128]),
        .phy_tx_valid       (phy_tx_valid[3]),
        .phy_rx_data        (phy_rx_data[128*3 +: 128]),
        .phy_rx_valid       (phy_rx_valid[3]),
        .sb_tx_msg          (sb_tx_msg[32*3 +: 32]),
        .sb_tx_valid        (sb_tx_valid[3]),
        .sb_rx_msg          (sb_rx_msg[32*3 +: 32]),
        .sb_rx_valid        (sb_rx_valid[3]),
        .fab_tx_data        (fab_tx_data[256*3 +: 256]),
        .fab_tx_valid       (fab_tx_valid[3]),
        .fab_tx_ready       (fab_tx_ready[3]),
        .fab_rx_data        (fab_rx_data[256*3 +: 256]),
        .fab_rx_valid       (fab_rx_valid[3]),
        .fab_rx_ready       (fab_rx_ready[3]),
        .bk_wr_en           (bk_wr_en[3]),
        .bk_wr_addr         (bk_wr_addr[9*3 +: 9]),
        .bk_wr_data         (bk_wr_data[128*3 +: 128]),
        .bk_rd_en           (bk_rd_en[3]),
        .bk_rd_addr         (bk_rd_addr[9*3 +: 9]),
        .bk_rd_data         (bk_rd_data[128*3 +: 128]),
        .cfg_enable         (cfg_enable[3]),
        .cfg_retry_limit    (cfg_retry_limit[4*3 +: 4]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_clear_errors   (cfg_clear_errors[3]),
        .cfg_clear_replays  (cfg_clear_replays[3]),
        .sts_link_up        (sts_link_up[3]),
        .sts_error          (sts_error[3]),
        .sts_replaying      (sts_replaying[3]),
        .sts_crc_errors     (sts_crc_errors[16*3 +: 16]),
        .sts_replays        (sts_replays[16*3 +: 16])
    );

    logic         bank3_even_chip_enable;
    logic         bank3_even_write_enable;
    logic [7:0]   bank3_even_address;
    logic [127:0] bank3_even_read_data;
    logic         bank3_odd_chip_enable;
    logic         bank3_odd_write_enable;
    logic [7:0]   bank3_odd_address;
    logic [127:0] bank3_odd_read_data;
    logic [127:0] bank3_write_data;

    llr_bank_ctrl u_bank_ctrl3 (
        .clk               (clk_lnk_bank[3]),
        .rst_sync          (rst_lnk_sync),
        .bk_wr_en          (bk_wr_en[3]),
        .bk_wr_addr        (bk_wr_addr[9*3 +: 9]),
        .bk_wr_data        (bk_wr_data[128*3 +: 128]),
        .bk_rd_en          (bk_rd_en[3]),
        .bk_rd_addr        (bk_rd_addr[9*3 +: 9]),
        .bk_rd_data        (bk_rd_data[128*3 +: 128]),
        .even_chip_enable  (bank3_even_chip_enable),
        .even_write_enable (bank3_even_write_enable),
        .even_address      (bank3_even_address),
        .even_read_data    (bank3_even_read_data),
        .odd_chip_enable   (bank3_odd_chip_enable),
        .odd_write_enable  (bank3_odd_write_enable),
        .odd_address       (bank3_odd_address),
        .odd_read_data     (bank3_odd_read_data),
        .write_data        (bank3_write_data)
    );

    llr_sram_256x128 u_bank3_even (
        .clk          (clk_lnk_bank[3]),
        .chip_enable  (bank3_even_chip_enable),
        .write_enable (bank3_even_write_enable),
        .address      (bank3_even_address),
        .write_data   (bank3_write_data),
        .read_data    (bank3_even_read_data)
    );

    llr_sram_256x128 u_bank3_odd (
        .clk          (clk_lnk_bank[3]),
        .chip_enable  (bank3_odd_chip_enable),
        .write_enable (bank3_odd_write_enable),
        .address      (bank3_odd_address),
        .write_data   (bank3_write_data),
        .read_data    (bank3_odd_read_data)
    );

    // ========================================================================
    // Port 4
    // ========================================================================

    llr_port u_port4 (
        .clk_lnk            (clk_lnk_port[4]),
        .clk_fab            (clk_fab_port[4]),
        .clk_sb             (clk_sb_port[4]),
        .rst_lnk_n          (rst_lnk_n),
        .rst_fab_n          (rst_fab_n),
        .rst_sb_n           (rst_sb_n),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[4*4 +: 4]),
        .scan_out           (scan_out[4*4 +: 4]),
        .phy_tx_data        (phy_tx_data[128*4 +: 128]),
        .phy_tx_valid       (phy_tx_valid[4]),
        .phy_rx_data        (phy_rx_data[128*4 +: 128]),
        .phy_rx_valid       (phy_rx_valid[4]),
        .sb_tx_msg          (sb_tx_msg[32*4 +: 32]),
        .sb_tx_valid        (sb_tx_valid[4]),
        .sb_rx_msg          (sb_rx_msg[32*4 +: 32]),
        .sb_rx_valid        (sb_rx_valid[4]),
        .fab_tx_data        (fab_tx_data[256*4 +: 256]),
        .fab_tx_valid       (fab_tx_valid[4]),
        .fab_tx_ready       (fab_tx_ready[4]),
        .fab_rx_data        (fab_rx_data[256*4 +: 256]),
        .fab_rx_valid       (fab_rx_valid[4]),
        .fab_rx_ready       (fab_rx_ready[4]),
        .bk_wr_en           (bk_wr_en[4]),
        .bk_wr_addr         (bk_wr_addr[9*4 +: 9]),
        .bk_wr_data         (bk_wr_data[128*4 +: 128]),
        .bk_rd_en           (bk_rd_en[4]),
        .bk_rd_addr         (bk_rd_addr[9*4 +: 9]),
        .bk_rd_data         (bk_rd_data[128*4 +: 128]),
        .cfg_enable         (cfg_enable[4]),
        .cfg_retry_limit    (cfg_retry_limit[4*4 +: 4]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_clear_errors   (cfg_clear_errors[4]),
        .cfg_clear_replays  (cfg_clear_replays[4]),
        .sts_link_up        (sts_link_up[4]),
        .sts_error          (sts_error[4]),
        .sts_replaying      (sts_replaying[4]),
        .sts_crc_errors     (sts_crc_errors[16*4 +: 16]),
        .sts_replays        (sts_replays[16*4 +: 16])
    );

    logic         bank4_even_chip_enable;
    logic         bank4_even_write_enable;
    logic [7:0]   bank4_even_address;
    logic [127:0] bank4_even_read_data;
    logic         bank4_odd_chip_enable;
    logic         bank4_odd_write_enable;
    logic [7:0]   bank4_odd_address;
    logic [127:0] bank4_odd_read_data;
    logic [127:0] bank4_write_data;

    llr_bank_ctrl u_bank_ctrl4 (
        .clk               (clk_lnk_bank[4]),
        .rst_sync          (rst_lnk_sync),
        .bk_wr_en          (bk_wr_en[4]),
        .bk_wr_addr        (bk_wr_addr[9*4 +: 9]),
        .bk_wr_data        (bk_wr_data[128*4 +: 128]),
        .bk_rd_en          (bk_rd_en[4]),
        .bk_rd_addr        (bk_rd_addr[9*4 +: 9]),
        .bk_rd_data        (bk_rd_data[128*4 +: 128]),
        .even_chip_enable  (bank4_even_chip_enable),
        .even_write_enable (bank4_even_write_enable),
        .even_address      (bank4_even_address),
        .even_read_data    (bank4_even_read_data),
        .odd_chip_enable   (bank4_odd_chip_enable),
        .odd_write_enable  (bank4_odd_write_enable),
        .odd_address       (bank4_odd_address),
        .odd_read_data     (bank4_odd_read_data),
        .write_data        (bank4_write_data)
    );

    llr_sram_256x128 u_bank4_even (
        .clk          (clk_lnk_bank[4]),
        .chip_enable  (bank4_even_chip_enable),
        .write_enable (bank4_even_write_enable),
        .address      (bank4_even_address),
        .write_data   (bank4_write_data),
        .read_data    (bank4_even_read_data)
    );

    llr_sram_256x128 u_bank4_odd (
        .clk          (clk_lnk_bank[4]),
        .chip_enable  (bank4_odd_chip_enable),
        .write_enable (bank4_odd_write_enable),
        .address      (bank4_odd_address),
        .write_data   (bank4_write_data),
        .read_data    (bank4_odd_read_data)
    );

    // ========================================================================
    // Port 5
    // ========================================================================

    llr_port u_port5 (
        .clk_lnk            (clk_lnk_port[5]),
        .clk_fab            (clk_fab_port[5]),
        .clk_sb             (clk_sb_port[5]),
        .rst_lnk_n          (rst_lnk_n),
        .rst_fab_n          (rst_fab_n),
        .rst_sb_n           (rst_sb_n),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[4*5 +: 4]),
        .scan_out           (scan_out[4*5 +: 4]),
        .phy_tx_data        (phy_tx_data[128*5 +: 128]),
        .phy_tx_valid       (phy_tx_valid[5]),
        .phy_rx_data        (phy_rx_data[128*5 +: 128]),
        .phy_rx_valid       (phy_rx_valid[5]),
        .sb_tx_msg          (sb_tx_msg[32*5 +: 32]),
        .sb_tx_valid        (sb_tx_valid[5]),
        .sb_rx_msg          (sb_rx_msg[32*5 +: 32]),
        .sb_rx_valid        (sb_rx_valid[5]),
        .fab_tx_data        (fab_tx_data[256*5 +: 256]),
        .fab_tx_valid       (fab_tx_valid[5]),
        .fab_tx_ready       (fab_tx_ready[5]),
        .fab_rx_data        (fab_rx_data[256*5 +: 256]),
        .fab_rx_valid       (fab_rx_valid[5]),
        .fab_rx_ready       (fab_rx_ready[5]),
        .bk_wr_en           (bk_wr_en[5]),
        .bk_wr_addr         (bk_wr_addr[9*5 +: 9]),
        .bk_wr_data         (bk_wr_data[128*5 +: 128]),
        .bk_rd_en           (bk_rd_en[5]),
        .bk_rd_addr         (bk_rd_addr[9*5 +: 9]),
        .bk_rd_data         (bk_rd_data[128*5 +: 128]),
        .cfg_enable         (cfg_enable[5]),
        .cfg_retry_limit    (cfg_retry_limit[4*5 +: 4]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_clear_errors   (cfg_clear_errors[5]),
        .cfg_clear_replays  (cfg_clear_replays[5]),
        .sts_link_up        (sts_link_up[5]),
        .sts_error          (sts_error[5]),
        .sts_replaying      (sts_replaying[5]),
        .sts_crc_errors     (sts_crc_errors[16*5 +: 16]),
        .sts_replays        (sts_replays[16*5 +: 16])
    );

    logic         bank5_even_chip_enable;
    logic         bank5_even_write_enable;
    logic [7:0]   bank5_even_address;
    logic [127:0] bank5_even_read_data;
    logic         bank5_odd_chip_enable;
    logic         bank5_odd_write_enable;
    logic [7:0]   bank5_odd_address;
    logic [127:0] bank5_odd_read_data;
    logic [127:0] bank5_write_data;

    llr_bank_ctrl u_bank_ctrl5 (
        .clk               (clk_lnk_bank[5]),
        .rst_sync          (rst_lnk_sync),
        .bk_wr_en          (bk_wr_en[5]),
        .bk_wr_addr        (bk_wr_addr[9*5 +: 9]),
        .bk_wr_data        (bk_wr_data[128*5 +: 128]),
        .bk_rd_en          (bk_rd_en[5]),
        .bk_rd_addr        (bk_rd_addr[9*5 +: 9]),
        .bk_rd_data        (bk_rd_data[128*5 +: 128]),
        .even_chip_enable  (bank5_even_chip_enable),
        .even_write_enable (bank5_even_write_enable),
        .even_address      (bank5_even_address),
        .even_read_data    (bank5_even_read_data),
        .odd_chip_enable   (bank5_odd_chip_enable),
        .odd_write_enable  (bank5_odd_write_enable),
        .odd_address       (bank5_odd_address),
        .odd_read_data     (bank5_odd_read_data),
        .write_data        (bank5_write_data)
    );

    llr_sram_256x128 u_bank5_even (
        .clk          (clk_lnk_bank[5]),
        .chip_enable  (bank5_even_chip_enable),
        .write_enable (bank5_even_write_enable),
        .address      (bank5_even_address),
        .write_data   (bank5_write_data),
        .read_data    (bank5_even_read_data)
    );

    llr_sram_256x128 u_bank5_odd (
        .clk          (clk_lnk_bank[5]),
        .chip_enable  (bank5_odd_chip_enable),
        .write_enable (bank5_odd_write_enable),
        .address      (bank5_odd_address),
        .write_data   (bank5_write_data),
        .read_data    (bank5_odd_read_data)
    );

    // ========================================================================
    // Port 6
    // ========================================================================

    llr_port u_port6 (
        .clk_lnk            (clk_lnk_port[6]),
        .clk_fab            (clk_fab_port[6]),
        .clk_sb             (clk_sb_port[6]),
        .rst_lnk_n          (rst_lnk_n),
        .rst_fab_n          (rst_fab_n),
        .rst_sb_n           (rst_sb_n),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[4*6 +: 4]),
        .scan_out           (scan_out[4*6 +: 4]),
        .phy_tx_data        (phy_tx_data[128*6 +: 128]),
        .phy_tx_valid       (phy_tx_valid[6]),
        .phy_rx_data        (phy_rx_data[128*6 +: 128]),
        .phy_rx_valid       (phy_rx_valid[6]),
        .sb_tx_msg          (sb_tx_msg[32*6 +: 32]),
        .sb_tx_valid        (sb_tx_valid[6]),
        .sb_rx_msg          (sb_rx_msg[32*6 +: 32]),
        .sb_rx_valid        (sb_rx_valid[6]),
        .fab_tx_data        (fab_tx_data[256*6 +: 256]),
        .fab_tx_valid       (fab_tx_valid[6]),
        .fab_tx_ready       (fab_tx_ready[6]),
        .fab_rx_data        (fab_rx_data[256*6 +: 256]),
        .fab_rx_valid       (fab_rx_valid[6]),
        .fab_rx_ready       (fab_rx_ready[6]),
        .bk_wr_en           (bk_wr_en[6]),
        .bk_wr_addr         (bk_wr_addr[9*6 +: 9]),
        .bk_wr_data         (bk_wr_data[128*6 +: 128]),
        .bk_rd_en           (bk_rd_en[6]),
        .bk_rd_addr         (bk_rd_addr[9*6 +: 9]),
        .bk_rd_data         (bk_rd_data[128*6 +: 128]),
        .cfg_enable         (cfg_enable[6]),
        .cfg_retry_limit    (cfg_retry_limit[4*6 +: 4]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_clear_errors   (cfg_clear_errors[6]),
        .cfg_clear_replays  (cfg_clear_replays[6]),
        .sts_link_up        (sts_link_up[6]),
        .sts_error          (sts_error[6]),
        .sts_replaying      (sts_replaying[6]),
        .sts_crc_errors     (sts_crc_errors[16*6 +: 16]),
        .sts_replays        (sts_replays[16*6 +: 16])
    );

    logic         bank6_even_chip_enable;
    logic         bank6_even_write_enable;
    logic [7:0]   bank6_even_address;
    logic [127:0] bank6_even_read_data;
    logic         bank6_odd_chip_enable;
    logic         bank6_odd_write_enable;
    logic [7:0]   bank6_odd_address;
    logic [127:0] bank6_odd_read_data;
    logic [127:0] bank6_write_data;

    llr_bank_ctrl u_bank_ctrl6 (
        .clk               (clk_lnk_bank[6]),
        .rst_sync          (rst_lnk_sync),
        .bk_wr_en          (bk_wr_en[6]),
        .bk_wr_addr        (bk_wr_addr[9*6 +: 9]),
        .bk_wr_data        (bk_wr_data[128*6 +: 128]),
        .bk_rd_en          (bk_rd_en[6]),
        .bk_rd_addr        (bk_rd_addr[9*6 +: 9]),
        .bk_rd_data        (bk_rd_data[128*6 +: 128]),
        .even_chip_enable  (bank6_even_chip_enable),
        .even_write_enable (bank6_even_write_enable),
        .even_address      (bank6_even_address),
        .even_read_data    (bank6_even_read_data),
        .odd_chip_enable   (bank6_odd_chip_enable),
        .odd_write_enable  (bank6_odd_write_enable),
        .odd_address       (bank6_odd_address),
        .odd_read_data     (bank6_odd_read_data),
        .write_data        (bank6_write_data)
    );

    llr_sram_256x128 u_bank6_even (
        .clk          (clk_lnk_bank[6]),
        .chip_enable  (bank6_even_chip_enable),
        .write_enable (bank6_even_write_enable),
        .address      (bank6_even_address),
        .write_data   (bank6_write_data),
        .read_data    (bank6_even_read_data)
    );

    llr_sram_256x128 u_bank6_odd (
        .clk          (clk_lnk_bank[6]),
        .chip_enable  (bank6_odd_chip_enable),
        .write_enable (bank6_odd_write_enable),
        .address      (bank6_odd_address),
        .write_data   (bank6_write_data),
        .read_data    (bank6_odd_read_data)
    );

    // ========================================================================
    // Port 7
    // ========================================================================

    llr_port u_port7 (
        .clk_lnk            (clk_lnk_port[7]),
        .clk_fab            (clk_fab_port[7]),
        .clk_sb             (clk_sb_port[7]),
        .rst_lnk_n          (rst_lnk_n),
        .rst_fab_n          (rst_fab_n),
        .rst_sb_n           (rst_sb_n),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[4*7 +: 4]),
        .scan_out           (scan_out[4*7 +: 4]),
        .phy_tx_data        (phy_tx_data[128*7 +: 128]),
        .phy_tx_valid       (phy_tx_valid[7]),
        .phy_rx_data        (phy_rx_data[128*7 +: 128]),
        .phy_rx_valid       (phy_rx_valid[7]),
        .sb_tx_msg          (sb_tx_msg[32*7 +: 32]),
        .sb_tx_valid        (sb_tx_valid[7]),
        .sb_rx_msg          (sb_rx_msg[32*7 +: 32]),
        .sb_rx_valid        (sb_rx_valid[7]),
        .fab_tx_data        (fab_tx_data[256*7 +: 256]),
        .fab_tx_valid       (fab_tx_valid[7]),
        .fab_tx_ready       (fab_tx_ready[7]),
        .fab_rx_data        (fab_rx_data[256*7 +: 256]),
        .fab_rx_valid       (fab_rx_valid[7]),
        .fab_rx_ready       (fab_rx_ready[7]),
        .bk_wr_en           (bk_wr_en[7]),
        .bk_wr_addr         (bk_wr_addr[9*7 +: 9]),
        .bk_wr_data         (bk_wr_data[128*7 +: 128]),
        .bk_rd_en           (bk_rd_en[7]),
        .bk_rd_addr         (bk_rd_addr[9*7 +: 9]),
        .bk_rd_data         (bk_rd_data[128*7 +: 128]),
        .cfg_enable         (cfg_enable[7]),
        .cfg_retry_limit    (cfg_retry_limit[4*7 +: 4]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_clear_errors   (cfg_clear_errors[7]),
        .cfg_clear_replays  (cfg_clear_replays[7]),
        .sts_link_up        (sts_link_up[7]),
        .sts_error          (sts_error[7]),
        .sts_replaying      (sts_replaying[7]),
        .sts_crc_errors     (sts_crc_errors[16*7 +: 16]),
        .sts_replays        (sts_replays[16*7 +: 16])
    );

    logic         bank7_even_chip_enable;
    logic         bank7_even_write_enable;
    logic [7:0]   bank7_even_address;
    logic [127:0] bank7_even_read_data;
    logic         bank7_odd_chip_enable;
    logic         bank7_odd_write_enable;
    logic [7:0]   bank7_odd_address;
    logic [127:0] bank7_odd_read_data;
    logic [127:0] bank7_write_data;

    llr_bank_ctrl u_bank_ctrl7 (
        .clk               (clk_lnk_bank[7]),
        .rst_sync          (rst_lnk_sync),
        .bk_wr_en          (bk_wr_en[7]),
        .bk_wr_addr        (bk_wr_addr[9*7 +: 9]),
        .bk_wr_data        (bk_wr_data[128*7 +: 128]),
        .bk_rd_en          (bk_rd_en[7]),
        .bk_rd_addr        (bk_rd_addr[9*7 +: 9]),
        .bk_rd_data        (bk_rd_data[128*7 +: 128]),
        .even_chip_enable  (bank7_even_chip_enable),
        .even_write_enable (bank7_even_write_enable),
        .even_address      (bank7_even_address),
        .even_read_data    (bank7_even_read_data),
        .odd_chip_enable   (bank7_odd_chip_enable),
        .odd_write_enable  (bank7_odd_write_enable),
        .odd_address       (bank7_odd_address),
        .odd_read_data     (bank7_odd_read_data),
        .write_data        (bank7_write_data)
    );

    llr_sram_256x128 u_bank7_even (
        .clk          (clk_lnk_bank[7]),
        .chip_enable  (bank7_even_chip_enable),
        .write_enable (bank7_even_write_enable),
        .address      (bank7_even_address),
        .write_data   (bank7_write_data),
        .read_data    (bank7_even_read_data)
    );

    llr_sram_256x128 u_bank7_odd (
        .clk          (clk_lnk_bank[7]),
        .chip_enable  (bank7_odd_chip_enable),
        .write_enable (bank7_odd_write_enable),
        .address      (bank7_odd_address),
        .write_data   (bank7_write_data),
        .read_data    (bank7_odd_read_data)
    );

    // ========================================================================
    // Top scan chains
    // ========================================================================

    // Chains 32 to 35 are stitched in the layout
    assign scan_out[35:32] = 4'h0;

endmodule
