// ============================================================================
// llr_tb_pkg.sv : testbench constants, CRCs, flit helpers, port records
// ============================================================================

`timescale 1ns/1ps

package llr_tb_pkg;

    // ========================================================================
    // Sizes and codes
    // ========================================================================

    localparam int PORTS          = 8;
    localparam int PARTNER_SLOTS  = 6;
    localparam int RETRY_SLOTS    = 32;

    typedef logic [2047:0] flit_t;

    localparam logic [1:0] TYPE_DATA    = 2'b01;
    localparam logic [1:0] TYPE_CONTROL = 2'b10;

    localparam logic [2:0] MSG_CREDIT = 3'd1;
    localparam logic [2:0] MSG_INIT   = 3'd2;

    typedef enum int {
        LINK_DOWN,
        LINK_INIT,
        LINK_UP
    } link_state_t;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [11:0] REG_VERSION        = 12'h000;
    localparam logic [11:0] REG_PORT_ENABLE    = 12'h004;
    localparam logic [11:0] REG_IRQ_STATUS     = 12'h008;
    localparam logic [11:0] REG_IRQ_ENABLE     = 12'h00C;
    localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h010;
    localparam logic [31:0] VERSION_VALUE      = 32'h4C4C5202;
    localparam logic [31:0] IRQ_ERROR_BITS     = 32'h0000_00FF;
    localparam logic [31:0] IRQ_LINK_BITS      = 32'h0000_FF00;

    function automatic logic [11:0] reg_port_ctrl(int port);
        return 12'h100 + 12'(16 * port);
    endfunction

    function automatic logic [11:0] reg_port_status(int port);
        return 12'h104 + 12'(16 * port);
    endfunction

    function automatic logic [11:0] reg_crc_errors(int port);
        return 12'h108 + 12'(16 * port);
    endfunction

    function automatic logic [11:0] reg_replays(int port);
        return 12'h10C + 12'(16 * port);
    endfunction

    // One transfer of a back-to-back sequence. The read data and irq are
    // those of its data phase, so both show the state after the edge that
    // ends its address phase.
    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
        longint      address_edge;
        longint      data_edge;
        logic [31:0] read_data;
        logic        irq;
    } ahb_transfer_t;

    // ========================================================================
    // Run state and verdict
    // ========================================================================

    longint cycle;
    int     partner_delay;
    int     failures;
    int     failures_shown = 60;
    bit     verbose;
    int     trace_port = -1;

    function automatic void fail(string text);
        failures++;
        if (failures <= failures_shown) begin
            $display("CHECK FAILED at cycle %0d: %s", cycle, text);
        end
    endfunction

    function automatic void check(bit condition, string text);
        if (!condition) begin
            fail(text);
        end
    endfunction

    function automatic void info(string text);
        $display("[%0d] %s", cycle, text);
    endfunction

    // ========================================================================
    // CRC-16/CCITT-FALSE and CRC-8
    // ========================================================================

    logic [15:0] crc16_table [256];
    bit          crc16_table_ready;

    function automatic logic [15:0] crc16_byte_slow(logic [15:0] crc, logic [7:0] value);
        logic feedback;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            feedback = crc[15] ^ value[bit_index];
            crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    function automatic void crc16_prepare();
        for (int index = 0; index < 256; index++) begin
            crc16_table[index] = crc16_byte_slow(16'(index) << 8, 8'h00);
        end
        crc16_table_ready = 1;
    endfunction

    function automatic logic [15:0] crc16(flit_t flit, int first, int count);
        logic [15:0] crc;
        logic [7:0]  value;
        if (!crc16_table_ready) begin
            crc16_prepare();
        end
        crc = 16'hFFFF;
        for (int index = first; index < first + count; index++) begin
            value = flit[8 * index +: 8];
            crc   = {crc[7:0], 8'h00} ^ crc16_table[crc[15:8] ^ value];
        end
        return crc;
    endfunction

    function automatic logic [7:0] crc8(logic [23:0] value);
        logic [7:0] crc;
        logic       feedback;
        crc = 8'h00;
        for (int bit_index = 23; bit_index >= 0; bit_index--) begin
            feedback = crc[7] ^ value[bit_index];
            crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    // ========================================================================
    // Flit fields
    // ========================================================================

    function automatic logic [7:0] flit_byte(flit_t flit, int index);
        return flit[8 * index +: 8];
    endfunction

    function automatic flit_t with_byte(flit_t flit, int index, logic [7:0] value);
        flit[8 * index +: 8] = value;
        return flit;
    endfunction

    function automatic flit_t seal(flit_t flit);
        logic [15:0] crc;
        crc  = crc16(flit, 0, 126);
        flit = with_byte(flit, 126, crc[15:8]);
        flit = with_byte(flit, 127, crc[7:0]);
        crc  = crc16(flit, 128, 126);
        flit = with_byte(flit, 254, crc[15:8]);
        flit = with_byte(flit, 255, crc[7:0]);
        return flit;
    endfunction

    function automatic bit crc0_good(flit_t flit);
        return crc16(flit, 0, 126) == {flit_byte(flit, 126), flit_byte(flit, 127)};
    endfunction

    function automatic bit crc1_good(flit_t flit);
        return crc16(flit, 128, 126) == {flit_byte(flit, 254), flit_byte(flit, 255)};
    endfunction

    function automatic flit_t with_header(flit_t flit, logic [1:0] kind, logic [7:0] seq_number,
                                          bit ack, bit nak, logic [7:0] ack_sequence);
        flit = with_byte(flit, 0, {4'b0000, nak, ack, kind});
        flit = with_byte(flit, 1, seq_number);
        flit = with_byte(flit, 2, ack_sequence);
        flit = with_byte(flit, 3, 8'h00);
        return flit;
    endfunction

    function automatic flit_t random_flit();
        flit_t flit;
        for (int word = 0; word < 64; word++) begin
            flit[32 * word +: 32] = $urandom;
        end
        return flit;
    endfunction

    // Bytes 4 to 125 and 128 to 253: what the fabric owns end to end
    function automatic flit_t payload_mask();
        flit_t mask;
        mask = '0;
        for (int index = 4; index < 126; index++) begin
            mask[8 * index +: 8] = 8'hFF;
        end
        for (int index = 128; index < 254; index++) begin
            mask[8 * index +: 8] = 8'hFF;
        end
        return mask;
    endfunction

    function automatic bit payload_zero(flit_t flit);
        return (flit & payload_mask()) == '0;
    endfunction

    // ========================================================================
    // Sideband messages
    // ========================================================================

    function automatic logic [31:0] seal_message(logic [2:0] kind, logic [20:0] payload);
        logic [23:0] body;
        body = {kind, payload};
        return {body, crc8(body)};
    endfunction

    function automatic logic [31:0] credit_message(logic [7:0] freed, logic [3:0] free_entries);
        return seal_message(MSG_CREDIT, {9'd0, free_entries, freed});
    endfunction

    function automatic logic [31:0] init_message(logic [7:0] expected, logic [3:0] free_entries,
                                                 bit armed, bit seen, bit seq_lost, bit answer,
                                                 logic [1:0] phase, logic [1:0] echo);
        return seal_message(MSG_INIT, {1'b0, echo, phase, answer, seq_lost, seen, armed, free_entries, expected});
    endfunction

    function automatic bit message_good(logic [31:0] message);
        return crc8(message[31:8]) == message[7:0];
    endfunction

    // ========================================================================
    // Port controls, set by the runs
    // ========================================================================

    typedef struct {
        // partner transmitter
        bit  traffic;
        int  tx_limit;
        int  gap_max;
        int  tx_error_percent;
        int  tx_errors_pending;
        int  tx_cuts_pending;
        bit  freeze_acks;
        longint nak_hold_until;
        bit  nak_judged_by_run;
        longint replay_due;
        bit  measure_round_trip;
        int  timeout;
        // partner receiver
        int  rx_error_percent;
        int  rx_errors_pending;
        int  drain_cycles;
        bit  expect_cut;
        bit  hold_up;
        // partner sideband
        int  sb_tx_drop_percent;
        int  sb_tx_corrupt_percent;
        int  sb_rx_drop_percent;
        int  sb_rx_corrupt_percent;
        bit  sb_hold_own_seen;
        bit  sb_hold_dut_seen;
        bit  sb_send_now;
        bit  sb_drop_next_credit;
        bit  resend_stale_init;
        bit  expect_first_init;
        bit  freed_may_restart;
        bit  restart_lost;
        bit  sb_credit_flood;
        bit  sb_reset_at_up_init;
        bit  hold_seen;
        bit  hold_armed;
        bit  sb_init_now;
        bit  sb_lose_unseen_rx;
        bit  sb_lose_unseen_tx;
        bit  sb_reset_now;
        bit  full_reset_now;
        // link between the pins and the partner, clk_lnk cycles pin to pin
        int  data_latency;
        int  sb_latency;
        bit  detached;
        // scoreboard
        bit  loss_allowed;
        bit  keep_unacked;
        // fabric model
        bit  fab_traffic;
        int  fab_limit;
        int  fab_gap_percent;
        longint fab_start_cycle;
        int  fab_ready_percent;
        bit  fab_check_disabled;
    } port_control_t;

    // ========================================================================
    // Port observations, kept by the models
    // ========================================================================

    typedef struct {
        link_state_t state;
        int     link_ups;
        int     restarts;
        // partner transmit
        int     new_sent;
        int     replayed_sent;
        int     control_sent;
        int     naks_sent;
        int     tx_injected;
        int     partner_replays;
        int     unacked;
        int     credits;
        int     free_max;
        int     consecutive_replays;
        // partner receive
        int     rx_new;
        longint rx_new_cycle;
        int     rx_duplicate;
        int     rx_ahead;
        int     rx_bad;
        int     rx_injected;
        int     rx_control;
        int     naks_received;
        int     dut_replays;
        longint dut_replay_cycle;
        int     dut_replay_sequence;
        longint dut_new_cycle;
        int     dut_new_sequence;
        // partner sideband
        int     sb_sent;
        int     sb_received;
        int     sb_bad;
        int     credit_messages;
        int     init_messages;
        // Nak loop
        int     nak_samples;
        int     nak_samples_idle;
        int     nak_samples_same_bank;
        int     nak_samples_other_bank;
        int     nak_latency_max;
        longint nak_end_cycle;
        int     nak_last_latency;
        bit     nak_last_idle;
        // credit round trip of the DUT's receive FIFO, clk_lnk cycles
        int     round_trip_samples;
        int     round_trip_max;
        int     receive_part_max;
        // timer replays behind a first transmission, by replay bank
        int     timer_behind_same  [2];
        int     timer_behind_other [2];
        // fabric model
        int     fab_sent;
        longint fab_sent_cycle;
        int     fab_received;
        longint fab_received_cycle;
        int     fab_word;
        bit     fab_offering;
        // reasons for the DUT to hold a whole fabric flit
        longint hold_cause_cycle;
        // DUT phase, from its INITs, forgotten at rst_sb_n
        bit     dut_phase_known;
        bit [1:0] dut_phase_last;
        // partner's own sideband resets and the last UP
        int     sb_resets;
        bit [1:0] sb_reset_dut_phase;
        longint sb_reset_end_cycle;
        bit     dut_armed_seen;
        longint up_cycle;
        bit     up_lost_last;
        bit [1:0] up_dut_phase;
        int     first_sequence;
        bit     seq_lost;
        bit     seen;
        longint init_sent_cycle;
        int     inits_lost;
        longint init_lost_cycle;
        longint dut_up_init_arrival;
        logic [31:0] dut_up_init_message;
        longint full_reset_start_cycle;
        longint handshake_cycle;
        logic [31:0] handshake_message;
        int     ready_holds;
        int     ready_lag_max;
    } port_status_t;

    port_control_t control [PORTS];
    port_status_t  status  [PORTS];

    // ========================================================================
    // Fabric flits at phy_tx
    // ========================================================================

    // Cycle of the first beat 0 of each fabric flit, by its bench number
    localparam int STARTED_SLOTS = 64;

    int     fabric_started_number [PORTS][STARTED_SLOTS];
    longint fabric_started_cycle  [PORTS][STARTED_SLOTS];
    longint last_reset_cycle = -1000;

    function automatic void note_fabric_start(int port, int number);
        int slot;
        slot = number % STARTED_SLOTS;
        if (fabric_started_number[port][slot] != number || fabric_started_cycle[port][slot] == 0) begin
            fabric_started_number[port][slot] = number;
            fabric_started_cycle[port][slot]  = cycle;
        end
    endfunction

    function automatic longint fabric_start_cycle(int port, int number);
        int slot;
        slot = number % STARTED_SLOTS;
        if (number < 0 || fabric_started_number[port][slot] != number || fabric_started_cycle[port][slot] == 0) begin
            return -1;
        end
        return fabric_started_cycle[port][slot];
    endfunction

    // ========================================================================
    // Partner flits that arrive while the receive FIFO is in reset
    // ========================================================================

    // Cycles of the last rst_fab_n assertion and release at the pins
    longint fab_reset_start = -1000;
    longint fab_reset_end   = -1000;
    bit     fab_in_reset;

    // Bench numbers of partner flits whose last copy was sent in reset
    int     reset_dropped [PORTS][$];

    function automatic void mark_reset_dropped(int port, int number, bit dropped);
        foreach (reset_dropped[port][index]) begin
            if (reset_dropped[port][index] == number) begin
                reset_dropped[port].delete(index);
                break;
            end
        end
        if (dropped) begin
            reset_dropped[port].push_back(number);
            if (reset_dropped[port].size() > 64) begin
                void'(reset_dropped[port].pop_front());
            end
        end
    endfunction

    function automatic bit is_reset_dropped(int port, int number);
        foreach (reset_dropped[port][index]) begin
            if (reset_dropped[port][index] == number) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic void control_defaults(int port);
        control[port] = '{default: 0};
        control[port].timeout           = 400;
        control[port].tx_limit          = -1;
        control[port].fab_limit         = -1;
        control[port].fab_ready_percent = 100;
        control[port].data_latency      = 1;
        control[port].sb_latency        = 4;
    endfunction

endpackage
