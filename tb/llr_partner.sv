// ============================================================================
// llr_partner.sv : link partner model with error injection
// ============================================================================

`timescale 1ns/1ps

// Every process acts at falling clock edges: it samples what the design
// registered at the last rising edge and drives what the design takes at the
// next one, so no ordering within a time step can matter.

module llr_partner #(
    parameter int PORT = 0
) (
    input  logic         clk_lnk,
    input  logic         clk_sb,
    input  logic         rst_lnk_n,
    input  logic [127:0] rx_data,
    input  logic         rx_valid,
    output logic [127:0] tx_data,
    output logic         tx_valid,
    input  logic [31:0]  sb_rx_msg,
    input  logic         sb_rx_valid,
    output logic [31:0]  sb_tx_msg,
    output logic         sb_tx_valid
);

    import llr_tb_pkg::*;
    import llr_scoreboard_pkg::*;

    localparam int ACK_AGE     = 16;
    localparam int RETRY_LIMIT = 12;
    localparam int SB_REPEAT   = 8;
    localparam int SB_RESET    = 8;
    localparam int SB_WINDOW   = 24;

    // ========================================================================
    // Link state (sideband process)
    // ========================================================================

    link_state_t state;
    bit   [1:0]  phase;
    bit   [1:0]  echo;
    bit   [1:0]  dut_phase;
    bit   [1:0]  dut_up_phase;
    bit          up_lost;
    bit          base_pending;
    bit          seq_lost;
    bit          seen;
    bit          sent_armed_seen;
    bit          dut_armed_seen;
    bit          dut_seq_lost;
    bit   [7:0]  dut_expected;
    bit   [7:0]  dut_freed;
    int          dut_free_max;
    bit          answer_due;
    bit          credit_due;
    int          init_timer;
    int          idle_timer;
    bit   [7:0]  credit_sent;
    bit          sent_any_armed_seen;
    bit          started;
    bit   [31:0] last_armed_seen_message;
    bit   [31:0] stale_message;
    int          sb_since_release = -1;
    int          sb_quiet;
    bit          reset_restart;
    int          stray_messages;
    int          sb_reset_left;
    int          sb_deaf_left;

    // ========================================================================
    // Transmitter (lnk process)
    // ========================================================================

    bit          tx_active;
    int          tx_beat;
    flit_t       tx_flit;
    int          tx_bad_beat;
    int          tx_cut_beat;
    bit          tx_is_nak;
    longint      tx_start_cycle;
    bit   [7:0]  next_sequence;
    bit   [7:0]  ack_pointer;
    flit_t       retry_buffer [RETRY_SLOTS];
    bit          replay_pending;
    bit   [7:0]  replay_pointer;
    bit   [7:0]  sent_count;
    bit   [7:0]  credit_base;
    int          replay_timer;
    int          gap_timer;
    int          credit_bad_cycles;
    int          flit_number;
    int          errors_sent;
    int          naks_counted;

    // ========================================================================
    // Receiver (lnk process)
    // ========================================================================

    bit          rx_armed;
    int          rx_count;
    flit_t       rx_flit;
    bit          rx_corrupt;
    bit   [7:0]  expected;
    bit          received_any;
    bit          nak_owed;
    bit          nak_armed;
    bit          ack_owed;
    int          ack_age;
    int          occupancy;
    longint      entry_free_at [$];
    int          drain_timer;
    bit   [7:0]  freed_count;
    bit   [7:0]  frozen_ack;

    // DUT sequence numbers as seen at the pins, before any injection
    bit          dut_next_known;
    bit   [7:0]  dut_next;
    bit   [7:0]  dut_last_sequence;
    bit          dut_in_replay;
    longint      dut_last_end;
    bit [1:0]    dut_current_type;
    bit [7:0]    dut_current_sequence;
    bit          dut_current_new;

    // Nak loop measurement
    bit          nak_waiting;
    bit   [7:0]  nak_sequence;
    longint      nak_beat0_cycle;
    longint      nak_end_cycle;
    bit          nak_dut_idle;
    bit          nak_clean;

    // What the DUT can know of the partner's credit and acks
    bit          dut_data_since_up;
    bit   [7:0]  acked_next;
    bit   [7:0]  freed_delivered;
    bit   [7:0]  freed_in_flight;
    longint      freed_sent_cycle;
    longint      nak_flit_end_cycle = -1000;

    // Partner delay: DUT messages waiting to be taken
    logic [31:0] delayed_message   [$];
    bit          delayed_corrupted [$];
    longint      delayed_cycle     [$];

    // Credit round trip of the DUT's receive FIFO: the start cycle of each
    // new flit whose credit is still out, -1 for an entry taken by a replay
    longint      credit_out [$];

    // Lines that add link latency beyond the direct connection, both ways.
    // The model works on their far ends, so it sees the DUT late and is seen
    // late by it.
    logic [128:0] data_in_line  [$];
    logic [128:0] data_out_line [$];
    logic [32:0]  sb_in_line    [$];
    logic [32:0]  sb_out_line   [$];
    logic [127:0] line_rx_data;
    logic         line_rx_valid;
    logic [127:0] line_tx_data;
    logic         line_tx_valid;
    logic [31:0]  line_sb_rx_msg;
    logic         line_sb_rx_valid;
    logic [31:0]  line_sb_tx_msg;
    logic         line_sb_tx_valid;

    // First DUT data flit after the partner's UP
    bit          first_data_due;
    bit   [7:0]  up_expected;

    initial begin
        tx_valid    = 0;
        tx_data     = '0;
        sb_tx_valid = 0;
        sb_tx_msg   = '0;
        line_tx_valid    = 0;
        line_tx_data     = '0;
        line_sb_tx_valid = 0;
        line_sb_tx_msg   = '0;
        state       = LINK_INIT;
        seq_lost    = 1;
        status[PORT].state = LINK_INIT;
        init_timer  = SB_REPEAT;
    end

    // ========================================================================
    // Helpers
    // ========================================================================

    function automatic logic [7:0] unacked();
        return next_sequence - ack_pointer;
    endfunction

    function automatic logic [7:0] credits();
        return dut_freed + credit_base - sent_count;
    endfunction

    function automatic logic [3:0] own_free_entries();
        int free;
        free = PARTNER_SLOTS - occupancy;
        return 4'(free);
    endfunction

    function automatic bit armed_now();
        return rx_armed && !tx_active;
    endfunction

    function automatic flit_t header(flit_t flit, logic [1:0] kind, logic [7:0] seq_number);
        logic [7:0] ack_sequence;
        ack_sequence = control[PORT].freeze_acks ? frozen_ack : expected - 8'd1;
        flit = with_header(flit, kind, seq_number, received_any, nak_owed, ack_sequence);
        return seal(flit);
    endfunction

    function automatic void restart_sequences();
        if (!control[PORT].keep_unacked) begin
            fabric_may_lose(PORT, int'(unacked()));
        end
        next_sequence  = 0;
        ack_pointer    = 0;
        replay_pending = 0;
        replay_timer   = 0;
        expected       = 0;
        received_any   = 0;
        nak_owed       = 0;
        nak_armed      = 1;
        ack_owed       = 0;
        ack_age        = 0;
        status[PORT].consecutive_replays = 0;
    endfunction

    // ========================================================================
    // Ack and Nak fields from the DUT
    // ========================================================================

    function automatic void use_ack(logic [7:0] ack_sequence, bit is_nak);
        logic [7:0] distance;
        logic [7:0] outstanding;
        distance    = ack_sequence + 8'd1 - ack_pointer;
        outstanding = unacked();
        if (distance <= outstanding) begin
            ack_pointer = ack_pointer + distance;
            if (distance != 0) begin
                replay_timer = 0;
                status[PORT].consecutive_replays = 0;
            end
            if (is_nak) begin
                status[PORT].naks_received++;
                if (verbose) begin
                    info($sformatf("port %0d: Nak for %0d from the DUT", PORT, ack_sequence));
                end
                // One Nak per error at most, so Naks never outnumber the errors
                naks_counted++;
                if (naks_counted > errors_sent && !control[PORT].expect_cut) begin
                    fail($sformatf("port %0d: Nak for %0d from the DUT, %0d Naks for %0d errors sent to it",
                                   PORT, ack_sequence, naks_counted, errors_sent));
                    naks_counted = errors_sent;
                end
                if (ack_pointer != next_sequence) begin
                    replay_pending = 1;
                    replay_pointer = ack_pointer;
                    replay_timer   = 0;
                    status[PORT].partner_replays++;
                    status[PORT].consecutive_replays++;
                end
            end
        end else if (distance < 8'd128) begin
            fail($sformatf("port %0d: DUT acknowledged %0d, beyond the next sequence number %0d",
                           PORT, ack_sequence, next_sequence));
        end else begin
            // Every flit, a replayed one too, carries the receiver's current
            // Ack, so the field never falls behind one already taken
            fail($sformatf("port %0d: DUT acknowledged %0d, behind its earlier acknowledgement of %0d",
                           PORT, ack_sequence, ack_pointer - 8'd1));
        end
    endfunction

    // ========================================================================
    // DUT sequence numbers at the pins
    // ========================================================================

    function automatic void observe_beat0(logic [127:0] beat);
        logic [7:0] seq_number;
        logic [7:0] behind;
        bit   [1:0] flight_type;
        bit   [7:0] flight_sequence;
        bit         flight_new;
        flight_type          = dut_current_type;
        flight_sequence      = dut_current_sequence;
        flight_new           = dut_current_new;
        dut_current_type     = beat[1:0];
        dut_current_sequence = beat[15:8];
        dut_current_new      = beat[1:0] == TYPE_DATA && (!dut_next_known || beat[15:8] == dut_next);
        if (beat[1:0] != TYPE_DATA) begin
            return;
        end
        if (state == LINK_UP) begin
            dut_data_since_up = 1;
        end

        // Both ends restarted at 0, or both resumed
        if (state == LINK_UP && first_data_due) begin
            first_data_due = 0;
            status[PORT].first_sequence = int'(beat[15:8]);
            check(beat[15:8] == up_expected,
                  $sformatf("port %0d: first DUT flit after UP has sequence %0d, the partner expects %0d (restart %0d)",
                            PORT, beat[15:8], up_expected, up_lost));
        end
        if (beat[8 * 4 +: 8] == (8'h80 | 8'(PORT))) begin
            note_fabric_start(PORT, int'(beat[8 * 5 +: 32]));
        end
        seq_number = beat[15:8];
        if (!dut_next_known) begin
            dut_next_known = 1;
            dut_next       = seq_number + 8'd1;
            dut_in_replay  = 0;
            status[PORT].dut_new_cycle    = cycle;
            status[PORT].dut_new_sequence = seq_number;
        end else if (seq_number == dut_next) begin
            dut_next      = dut_next + 8'd1;
            dut_in_replay = 0;
            status[PORT].dut_new_cycle    = cycle;
            status[PORT].dut_new_sequence = seq_number;
        end else begin
            behind = dut_next - seq_number;
            if (behind >= 8'd1 && behind <= 8'd32) begin
                if (!(dut_in_replay && seq_number == dut_last_sequence + 8'd1)) begin
                    status[PORT].dut_replays++;
                    status[PORT].dut_replay_cycle    = cycle;
                    status[PORT].dut_replay_sequence = seq_number;
                    check_replay_slot(flight_type, flight_sequence, flight_new, seq_number);
                end
                dut_in_replay = 1;
            end else begin
                fail($sformatf("port %0d: DUT sent sequence %0d, next new one is %0d", PORT, seq_number, dut_next));
                dut_next = seq_number + 8'd1;
            end
        end
        dut_last_sequence = seq_number;

        // First replayed beat after a Nak
        if (nak_waiting && cycle > nak_end_cycle && seq_number == nak_sequence && dut_in_replay) begin
            nak_waiting = 0;
            status[PORT].nak_last_latency = int'(cycle - nak_end_cycle);
            status[PORT].nak_last_idle    = nak_dut_idle;
            if (nak_clean && !control[PORT].nak_judged_by_run) begin
                status[PORT].nak_samples++;
                if (nak_dut_idle) begin
                    status[PORT].nak_samples_idle++;
                    if (status[PORT].nak_last_latency > status[PORT].nak_latency_max) begin
                        status[PORT].nak_latency_max = status[PORT].nak_last_latency;
                    end
                    nak_loop_limit : assert (status[PORT].nak_last_latency <= 11)
                    else fail($sformatf("port %0d: first replayed beat %0d cycles after the Nak flit, limit 11",
                                        PORT, status[PORT].nak_last_latency));
                    nak_loop_fixed : assert (status[PORT].nak_last_latency == 9)
                    else fail($sformatf("port %0d: Nak loop of %0d cycles, the specification fixes 9",
                                        PORT, status[PORT].nak_last_latency));
                end else begin
                    check_busy_replay(flight_type, flight_sequence, flight_new);
                end
            end
        end
    endfunction

    // A flit in flight at the verdict: the replay follows it directly when
    // its first flit lives in the other bank, or once the last write of a
    // first transmission in the same bank has reached the SRAM (edge e + 2,
    // so the earliest read gives its first beat at e + 6).
    function automatic void check_busy_replay(bit [1:0] flight_type, bit [7:0] flight_sequence, bit flight_new);
        longint earliest;
        longint lower;
        longint upper;
        bit     same_bank;
        earliest  = nak_end_cycle + 9;
        same_bank = flight_type == TYPE_DATA && flight_new && flight_sequence[0] == nak_sequence[0];
        if (same_bank) begin
            lower = dut_last_end + 6 > earliest ? dut_last_end + 6 : earliest;
            upper = lower + 1;
            status[PORT].nak_samples_same_bank++;
        end else begin
            lower = dut_last_end + 1 > earliest ? dut_last_end + 1 : earliest;
            upper = lower;
            status[PORT].nak_samples_other_bank++;
        end
        nak_busy : assert (cycle >= lower && cycle <= upper)
        else fail($sformatf("port %0d: replay after a Nak at cycle %0d with %s in flight (type %0d seq %0d, last beat %0d, Nak end %0d): expected %0d to %0d",
                            PORT, cycle, same_bank ? "a same-bank flit" : "another flit", flight_type,
                            flight_sequence, dut_last_end, nak_end_cycle, lower, upper));
    endfunction

    // Any replay that follows a first transmission to its own bank leaves
    // its first beat no sooner than T + 6, where T is the cycle of beat 15
    // of that flit. When a timer replay was pending well before the earliest
    // read, its first beat is due exactly then: T + 6 in the same bank and
    // T + 1 in the other.
    function automatic void check_replay_slot(bit [1:0] flight_type, bit [7:0] flight_sequence, bit flight_new,
                                              bit [7:0] seq_number);
        bit     behind_first;
        bit     same_bank;
        longint due;
        longint expected;
        due = control[PORT].replay_due;
        control[PORT].replay_due = 0;
        behind_first = flight_type == TYPE_DATA && flight_new && cycle - dut_last_end <= 40;
        if (!behind_first) begin
            return;
        end
        same_bank = flight_sequence[0] == seq_number[0];
        if (same_bank) begin
            replay_after_write : assert (cycle >= dut_last_end + 6)
            else fail($sformatf("port %0d: replay of %0d at cycle %0d, %0d cycles after a first transmission to its bank ended, 6 at least",
                                PORT, seq_number, cycle, cycle - dut_last_end));
        end
        if (due > 0 && due + 12 <= dut_last_end) begin
            expected = dut_last_end + (same_bank ? 6 : 1);
            timer_replay_slot : assert (cycle == expected)
            else fail($sformatf("port %0d: timer replay of %0d behind %s flit %0d at cycle %0d, %0d expected",
                                PORT, seq_number, same_bank ? "a same-bank" : "an other-bank", flight_sequence,
                                cycle, expected));
            if (same_bank) begin
                status[PORT].timer_behind_same[seq_number[0]]++;
            end else begin
                status[PORT].timer_behind_other[seq_number[0]]++;
            end
        end
    endfunction

    // ========================================================================
    // Verdict on a flit from the DUT
    // ========================================================================

    function automatic void owe_nak();
        if (nak_armed) begin
            nak_owed  = 1;
            nak_armed = 0;
        end
    endfunction

    function automatic void verdict();
        logic [7:0] byte0;
        logic [7:0] seq_number;
        logic [7:0] distance;
        bit         good;
        byte0 = flit_byte(rx_flit, 0);
        good  = crc0_good(rx_flit) && crc1_good(rx_flit)
                && (byte0[1:0] == TYPE_DATA || byte0[1:0] == TYPE_CONTROL);
        if (PORT == trace_port) begin
            info($sformatf("port %0d: verdict good %0d corrupted %0d byte0 %h seq %0d ack %0d", PORT, good,
                           rx_corrupt, byte0, flit_byte(rx_flit, 1), flit_byte(rx_flit, 2)));
        end
        if (!good) begin
            status[PORT].rx_bad++;
            if (!rx_corrupt) begin
                fail($sformatf("port %0d: DUT sent a bad flit (CRC0 %0d CRC1 %0d type %0d)", PORT,
                               crc0_good(rx_flit), crc1_good(rx_flit), byte0[1:0]));
            end
            if (state == LINK_UP) begin
                owe_nak();
            end
            return;
        end
        check(byte0[7:4] == 0 && flit_byte(rx_flit, 3) == 0,
              $sformatf("port %0d: DUT header bytes 0 and 3 carry stray bits", PORT));
        if (state != LINK_UP) begin
            return;
        end
        if (byte0[2] || byte0[3]) begin
            use_ack(flit_byte(rx_flit, 2), byte0[3]);
        end
        if (byte0[1:0] == TYPE_CONTROL) begin
            status[PORT].rx_control++;
            check(flit_byte(rx_flit, 1) == 0 && payload_zero(rx_flit),
                  $sformatf("port %0d: DUT control flit with a sequence number or payload", PORT));
            return;
        end
        seq_number = flit_byte(rx_flit, 1);
        distance = seq_number - expected;
        if (distance == 0) begin
            if (occupancy >= PARTNER_SLOTS) begin
                fail($sformatf("port %0d: DUT sent flit %0d with no credit", PORT, seq_number));
                return;
            end
            occupancy++;
            entry_free_at.push_back(cycle + partner_delay);
            expected     = expected + 8'd1;
            received_any = 1;
            ack_owed     = 1;
            nak_armed    = 1;
            status[PORT].rx_new++;
            status[PORT].rx_new_cycle = cycle;
            delivered_at_partner(PORT, rx_flit);
        end else if (distance >= 8'd128) begin
            status[PORT].rx_duplicate++;
            ack_owed     = 1;
        end else begin
            status[PORT].rx_ahead++;
            owe_nak();
        end
    endfunction

    // ========================================================================
    // Receive path
    // ========================================================================

    function automatic void receive();
        logic [127:0] beat;
        int           bit_index;
        if (!rx_armed) begin
            rx_count = 0;
            if (state == LINK_INIT && !line_rx_valid) begin
                rx_armed = 1;
            end
            return;
        end
        if (!line_rx_valid) begin
            if (rx_count != 0) begin
                rx_count = 0;
                status[PORT].rx_bad++;
                check(control[PORT].expect_cut,
                      $sformatf("port %0d: phy_tx_valid dropped within a flit", PORT));
                if (state == LINK_UP) begin
                    owe_nak();
                end
            end
            return;
        end
        beat = line_rx_data;
        if (rx_count == 0) begin
            if (PORT == trace_port) begin
                info($sformatf("port %0d: DUT flit type %0d seq %0d nak %0d ack %0d/%0d, partner state %0d", PORT,
                               beat[1:0], beat[15:8], beat[3], beat[2], beat[23:16], state));
            end
            if (!sent_any_armed_seen) begin
                fail($sformatf("port %0d: DUT sent a flit before it could be UP", PORT));
            end
            observe_beat0(beat);
            rx_corrupt = 0;
            if (state == LINK_UP && beat[1:0] == TYPE_DATA) begin
                if (control[PORT].rx_errors_pending > 0) begin
                    control[PORT].rx_errors_pending--;
                    rx_corrupt = 1;
                end else if (control[PORT].rx_error_percent > 0
                             && $urandom_range(99) < control[PORT].rx_error_percent) begin
                    rx_corrupt = 1;
                end
            end
            if (rx_corrupt) begin
                status[PORT].rx_injected++;
            end
        end
        rx_flit[128 * rx_count +: 128] = beat;
        rx_count++;
        if (rx_count == 16) begin
            rx_count     = 0;
            dut_last_end = cycle;
            if (rx_corrupt) begin
                bit_index = $urandom_range(2047);
                rx_flit[bit_index] = ~rx_flit[bit_index];
            end
            verdict();
        end
    endfunction

    // ========================================================================
    // Transmit path
    // ========================================================================

    // The assertion of rst_fab_n reaches the receive check at most 7 clk_lnk
    // cycles after the pin (two clk_fab edges, one register) and the
    // release no sooner than 6 (four clk_fab edges). A data flit with a beat
    // inside that window must be acknowledged and discarded.
    localparam int RESET_SEEN_AFTER = 8;
    localparam int RESET_HELD_AFTER = 2;

    function automatic void note_reset_overlap();
        longint window_start;
        longint window_end;
        bit     overlap;
        window_start = fab_reset_start + RESET_SEEN_AFTER;
        window_end   = fab_in_reset ? cycle : fab_reset_end + RESET_HELD_AFTER;
        overlap      = window_start <= window_end && window_start <= cycle && window_end >= tx_start_cycle;
        mark_reset_dropped(PORT, int'(tx_flit[8 * 5 +: 32]), overlap);
    endfunction

    function automatic void begin_flit(flit_t flit, bit inject);
        tx_flit        = flit;
        tx_active      = 1;
        tx_beat        = 0;
        tx_bad_beat    = -1;
        tx_cut_beat    = -1;
        tx_is_nak      = nak_owed;
        tx_start_cycle = cycle;
        if (PORT == trace_port) begin
            info($sformatf("port %0d: partner starts flit type %0d seq %0d nak %0d ack %0d/%0d", PORT, flit[1:0],
                           flit_byte(flit, 1), flit[3], flit[2], flit_byte(flit, 2)));
        end
        if (nak_owed) begin
            status[PORT].naks_sent++;
        end
        if (flit[2]) begin
            acked_next = flit_byte(flit, 2) + 8'd1;
        end
        nak_owed = 0;
        ack_owed = 0;
        ack_age  = 0;
        if (inject) begin
            if (control[PORT].tx_cuts_pending > 0) begin
                control[PORT].tx_cuts_pending--;
                tx_cut_beat = $urandom_range(1, 15);
            end else if (control[PORT].tx_errors_pending > 0) begin
                control[PORT].tx_errors_pending--;
                tx_bad_beat = $urandom_range(15);
            end else if (control[PORT].tx_error_percent > 0
                         && $urandom_range(99) < control[PORT].tx_error_percent) begin
                tx_bad_beat = $urandom_range(15);
            end
            if (tx_bad_beat >= 0 || tx_cut_beat >= 0) begin
                status[PORT].tx_injected++;
                errors_sent++;
                if (verbose) begin
                    info($sformatf("port %0d: flit type %0d seq %0d sent with beat %0d bad, cut at %0d, state %0d", PORT,
                                   flit[1:0], flit_byte(flit, 1), tx_bad_beat, tx_cut_beat, state));
                end
            end
        end
    endfunction

    function automatic void start_flit();
        flit_t flit;
        if (state != LINK_UP) begin
            return;
        end
        if (replay_pending && !base_pending) begin
            flit = header(retry_buffer[replay_pointer[4:0]], TYPE_DATA, replay_pointer);
            replay_pointer = replay_pointer + 8'd1;
            if (replay_pointer == next_sequence) begin
                replay_pending = 0;
            end
            status[PORT].replayed_sent++;
            begin_flit(flit, 1);
            return;
        end
        if (control[PORT].traffic && control[PORT].tx_limit != 0 && gap_timer == 0 && !base_pending && unacked() < 8'd32
                && credits() > 0 && credits() <= 8'(dut_free_max)) begin
            flit = random_flit();
            flit[8 * 4 +: 8]  = 8'(PORT);
            flit[8 * 5 +: 32] = flit_number;
            flit_number++;
            flit = header(flit, TYPE_DATA, next_sequence);
            retry_buffer[next_sequence[4:0]] = flit;
            if (unacked() == 0) begin
                replay_timer = 0;
            end
            next_sequence = next_sequence + 8'd1;
            sent_count    = sent_count + 8'd1;
            credit_out.push_back(cycle);
            expect_at_fabric(PORT, flit, control[PORT].loss_allowed);
            status[PORT].new_sent++;
            if (control[PORT].tx_limit > 0) begin
                control[PORT].tx_limit--;
            end
            gap_timer = control[PORT].gap_max > 0 ? $urandom_range(control[PORT].gap_max) : 0;
            begin_flit(flit, 1);
            return;
        end
        if ((nak_owed && cycle >= control[PORT].nak_hold_until)
                || (ack_owed && ack_age >= ACK_AGE && !control[PORT].freeze_acks && !nak_owed)) begin
            flit = header('0, TYPE_CONTROL, 8'd0);
            status[PORT].control_sent++;
            begin_flit(flit, 1);
        end
    endfunction

    function automatic void transmit();
        logic [127:0] beat;
        int           bit_index;
        if (!tx_active) begin
            start_flit();
        end
        if (!tx_active) begin
            line_tx_valid = 0;
            line_tx_data  = {4{$urandom}};
            return;
        end
        if (tx_beat == tx_cut_beat) begin
            if (tx_is_nak) begin
                nak_flit_end_cycle = cycle;
            end
            tx_active     = 0;
            line_tx_valid = 0;
            line_tx_data  = '0;
            return;
        end
        beat = tx_flit[128 * tx_beat +: 128];
        if (tx_beat == tx_bad_beat) begin
            bit_index = $urandom_range(127);
            beat[bit_index] = ~beat[bit_index];
        end
        if (tx_beat == 0 && tx_is_nak) begin
            nak_beat0_cycle = cycle;
        end
        if (tx_beat == 15 && tx_is_nak && state == LINK_UP) begin
            nak_waiting   = tx_bad_beat < 0 && tx_cut_beat < 0 && flit_byte(tx_flit, 2) + 8'd1 != dut_next;
            nak_sequence  = flit_byte(tx_flit, 2) + 8'd1;
            // The loop counts from the DUT's pins, and the line adds its
            // latency once each way
            nak_end_cycle = cycle + 2 * (control[PORT].data_latency - 1);
            nak_clean     = !dut_in_replay;
            status[PORT].nak_end_cycle = cycle;
        end
        line_tx_valid = 1;
        line_tx_data  = beat;
        tx_beat++;
        if (tx_beat == 16) begin
            tx_active = 0;
            if (tx_is_nak) begin
                nak_flit_end_cycle = cycle;
            end
            if (tx_flit[1:0] == TYPE_DATA && tx_bad_beat < 0 && state == LINK_UP) begin
                note_reset_overlap();
            end
        end
    endfunction

    // ========================================================================
    // Timers and the receive buffer
    // ========================================================================

    function automatic void timers();
        if (state != LINK_UP) begin
            replay_timer = 0;
            return;
        end
        if (unacked() != 0) begin
            replay_timer++;
        end else begin
            replay_timer = 0;
        end
        if (replay_timer >= control[PORT].timeout && !replay_pending) begin
            replay_pending = 1;
            replay_pointer = ack_pointer;
            replay_timer   = 0;
            status[PORT].partner_replays++;
            status[PORT].consecutive_replays++;
            if (status[PORT].consecutive_replays > RETRY_LIMIT) begin
                fail($sformatf("port %0d: partner reached its retry limit", PORT));
                status[PORT].consecutive_replays = 0;
            end
        end
        if (ack_owed) begin
            ack_age++;
        end
        if (gap_timer > 0 && !tx_active) begin
            gap_timer--;
        end
        if (!base_pending && credits() > 8'(dut_free_max)) begin
            credit_bad_cycles++;
            if (credit_bad_cycles == 2000) begin
                fail($sformatf("port %0d: credits %0d stay above the %0d free entries the DUT reported",
                               PORT, credits(), dut_free_max));
            end
        end else begin
            credit_bad_cycles = 0;
        end
    endfunction

    function automatic void drain();
        if (occupancy == 0) begin
            drain_timer = 0;
            return;
        end
        drain_timer++;
        if (state != LINK_UP || (drain_timer > control[PORT].drain_cycles && entry_free_at[0] <= cycle)) begin
            occupancy--;
            void'(entry_free_at.pop_front());
            freed_count = freed_count + 8'd1;
            drain_timer = 0;
        end
    endfunction

    // ========================================================================
    // Reasons for the DUT to hold a whole fabric flit
    // ========================================================================

    // Each reason is judged from the pins with some slack, because the
    // DUT learns of credits and acks through the sideband and the link
    // with a delay of its own.
    function automatic bit dut_may_hold();
        int free_seen;
        if (cycle - freed_sent_cycle >= 20 + control[PORT].sb_latency) begin
            freed_delivered = freed_in_flight;
        end
        free_seen = PARTNER_SLOTS - occupancy - int'(8'(freed_count - freed_delivered)) - (rx_count != 0 ? 1 : 0);
        return state != LINK_UP || !dut_data_since_up
               || cycle - last_reset_cycle < 64
               || line_rx_valid
               || (tx_active && tx_is_nak) || cycle - nak_flit_end_cycle <= 12
               || free_seen <= 1
               || control[PORT].freeze_acks || 8'(dut_next - acked_next) >= 8'd30;
    endfunction

    // ========================================================================
    // Link process
    // ========================================================================

    // A reset of the partner's own link layer, as by its rst_lnk_n: the flit
    // in flight is cut and the sideband stays quiet while the divided clocks
    // are stopped, so the first INIT of the new phase follows the cut.
    function automatic void partner_reset();
        control[PORT].restart_lost = 0;
        seq_lost       = 1;

        // With +overlap the restart INIT goes out at once while the flit in
        // flight is finished, as a partner that enters INIT may do
        if ($test$plusargs("overlap")) begin
            if (tx_active) begin
                info($sformatf("port %0d: restart INIT with flit seq %0d at beat %0d", PORT, flit_byte(tx_flit, 1), tx_beat));
            end
        end else begin
            tx_active      = 0;
            sb_quiet       = 10;
        end
        reset_restart  = 1;
        enter_init();
    endfunction

    // A message sampled at cycle c with no delay is used from cycle c + 1
    function automatic void take_delayed_messages();
        while (delayed_cycle.size() > 0 && delayed_cycle[0] + 1 + partner_delay <= cycle) begin
            take_message(delayed_message.pop_front(), delayed_corrupted.pop_front(), delayed_cycle.pop_front());
        end
    endfunction

    function automatic void link_cycle();
        take_delayed_messages();
        if (tx_is_nak && tx_active && cycle == nak_beat0_cycle + 1) begin
            nak_dut_idle = !line_rx_valid;
        end
        if (control[PORT].restart_lost && state == LINK_UP) begin
            partner_reset();
        end
        receive();
        drain();
        timers();
        transmit();
        if (dut_may_hold()) begin
            status[PORT].hold_cause_cycle = cycle;
        end
        if (!control[PORT].freeze_acks) begin
            frozen_ack = expected - 8'd1;
        end
        status[PORT].seq_lost = seq_lost;
        status[PORT].seen     = seen;
        status[PORT].unacked  = int'(unacked());
        status[PORT].credits  = int'(credits());
        status[PORT].free_max = dut_free_max;
        if (nak_waiting && cycle > nak_end_cycle + 400) begin
            nak_waiting = 0;
            if (!control[PORT].expect_cut) begin
                fail($sformatf("port %0d: no replay of %0d within 400 cycles of a Nak", PORT, nak_sequence));
            end
        end
    endfunction

    // A latency of N cycles keeps N - 1 beats on the line in each direction
    function automatic void data_line_in();
        data_in_line.push_back({rx_valid, rx_data});
        {line_rx_valid, line_rx_data} = {1'b0, 128'h0};
        while (data_in_line.size() >= control[PORT].data_latency) begin
            {line_rx_valid, line_rx_data} = data_in_line.pop_front();
        end
    endfunction

    function automatic void data_line_out();
        data_out_line.push_back({line_tx_valid, line_tx_data});
        {tx_valid, tx_data} = {1'b0, 128'h0};
        while (data_out_line.size() >= control[PORT].data_latency) begin
            {tx_valid, tx_data} = data_out_line.pop_front();
        end
    endfunction

    always @(negedge clk_lnk) begin
        if (started && !control[PORT].detached) begin
            data_line_in();
            link_cycle();
            data_line_out();
        end
    end

    // ========================================================================
    // Link initialization
    // ========================================================================

    function automatic void enter_init();
        state           = LINK_INIT;
        phase           = phase + 2'd1;
        seen            = 0;
        sent_armed_seen = 0;
        dut_armed_seen  = 0;
        rx_armed        = 0;
        rx_count        = 0;
        init_timer      = SB_REPEAT;
        credit_due      = 1;
        nak_waiting     = 0;
        dut_next_known  = 0;
        dut_data_since_up   = 0;
        sent_any_armed_seen = 0;
        status[PORT].state          = LINK_INIT;
        status[PORT].dut_armed_seen = 0;
        status[PORT].restarts++;
    endfunction

    // The decision of a restart is kept in seq_lost until the DUT's first
    // CREDIT of this UP shows that it came UP in the same phase.
    function automatic void go_up();
        logic [7:0] distance;
        up_lost      = seq_lost || dut_seq_lost;
        seq_lost     = up_lost;
        dut_up_phase = dut_phase;
        status[PORT].up_lost_last = up_lost;
        status[PORT].up_dut_phase = dut_phase;
        status[PORT].up_cycle     = cycle;

        // The DUT drops the flits it sent into the partner's reset
        if (reset_restart) begin
            reset_restart = 0;
            partner_may_lose(PORT, -1);
        end
        if (up_lost) begin
            restart_sequences();
        end else begin
            distance = dut_expected - ack_pointer;
            if (distance <= unacked()) begin
                ack_pointer = dut_expected;
            end else begin
                fail($sformatf("port %0d: DUT expects %0d, outside %0d to %0d", PORT, dut_expected,
                               ack_pointer, next_sequence));
            end
            if (ack_pointer != next_sequence) begin
                replay_pending = 1;
                replay_pointer = ack_pointer;
            end
            replay_timer = 0;
        end
        first_data_due = 1;
        up_expected    = expected;
        if (verbose) begin
            info($sformatf("port %0d: partner UP, lost %0d, DUT expects %0d, partner expects %0d, ack pointer %0d, next %0d, replay %0d",
                           PORT, up_lost, dut_expected, expected, ack_pointer, next_sequence, replay_pending));
        end
        // Flits sent before the DUT itself is UP are dropped there and Naked
        errors_sent++;
        base_pending       = 1;
        dut_data_since_up  = 0;
        credit_bad_cycles  = 0;
        state              = LINK_UP;
        idle_timer         = 0;
        status[PORT].state = LINK_UP;
        status[PORT].link_ups++;
    endfunction

    // Only an INIT that echoes the partner's own phase counts for the
    // handshake. In UP an INIT with seen = 0 or of another phase than the
    // one of the last UP is a restart, because after rst_sb_n the DUT's
    // phase starts again from its reset value.
    function automatic void take_init(logic [31:0] message);
        bit         armed_bit;
        bit         seen_bit;
        bit         lost_bit;
        bit         answer_bit;
        logic [1:0] phase_field;
        logic [1:0] echo_field;
        armed_bit   = message[20];
        seen_bit    = message[21];
        lost_bit    = message[22];
        answer_bit  = message[23];
        phase_field = message[25:24];
        echo_field  = message[27:26];
        status[PORT].init_messages++;

        // The phase starts from 0 at rst_sb_n and steps by one at every entry to INIT
        if (!answer_bit) begin
            if (!status[PORT].dut_phase_known) begin
                check(phase_field == 2'd1, $sformatf("port %0d: first DUT INIT after rst_sb_n has phase %0d, not 1",
                                                     PORT, phase_field));
            end else if (phase_field != status[PORT].dut_phase_last) begin
                check(phase_field == status[PORT].dut_phase_last + 2'd1,
                      $sformatf("port %0d: DUT phase went from %0d to %0d", PORT, status[PORT].dut_phase_last,
                                phase_field));
            end
            status[PORT].dut_phase_known = 1;
            status[PORT].dut_phase_last  = phase_field;
        end
        if (verbose) begin
            info($sformatf("port %0d: INIT from the DUT phase %0d echo %0d armed %0d seen %0d lost %0d answer %0d expected %0d, partner phase %0d state %0d",
                           PORT, phase_field, echo_field, armed_bit, seen_bit, lost_bit, answer_bit,
                           message[15:8], phase, state));
        end
        if (state == LINK_UP) begin
            if (seen_bit && phase_field == dut_up_phase) begin
                if (!answer_bit) begin
                    answer_due = 1;
                end
                return;
            end
            enter_init();
        end
        if (armed_bit) begin
            seen = 1;
            echo = phase_field;
        end

        // In INIT an INIT with seen = 0 or of another phase than the DUT's
        // handshake INIT already taken means that the DUT restarted, so that
        // one no longer counts, unless this INIT is itself a handshake INIT
        if (dut_armed_seen && (!seen_bit || phase_field != dut_phase)
                && !(armed_bit && seen_bit && echo_field == phase)) begin
            dut_armed_seen = 0;
            status[PORT].dut_armed_seen = 0;
        end
        if (echo_field != phase) begin
            return;
        end
        // Until the partner has sent its own, the DUT's armed and seen is
        // lost on the line when a sideband reset waits for it
        if (armed_bit && seen_bit && (control[PORT].sb_hold_dut_seen
                                      || (control[PORT].sb_reset_at_up_init && !sent_armed_seen))) begin
            return;
        end
        dut_seq_lost   = lost_bit;
        dut_expected   = message[15:8];
        dut_phase      = phase_field;
        dut_armed_seen = armed_bit && seen_bit;
        status[PORT].dut_armed_seen = dut_armed_seen;
        if (dut_armed_seen) begin
            status[PORT].handshake_cycle   = cycle;
            status[PORT].handshake_message = message;
        end
        if (dut_armed_seen && sent_armed_seen && !control[PORT].hold_up) begin
            go_up();
        end
    endfunction

    // Each freed entry returns the credit of the oldest flit still out. The
    // round trip runs from the start of that flit to the cycle in which its
    // credit can start a flit again. The DUT's part runs from the edge that
    // registered beat 0 at phy_rx to the edge that registered the CREDIT at
    // sb_tx.
    function automatic void credits_returned(int count, longint sent_at);
        longint start;
        longint usable;
        usable = partner_delay == 0 ? cycle + 1 : cycle;
        repeat (count) begin
            if (credit_out.size() == 0) begin
                return;
            end
            start = credit_out.pop_front();
            if (start >= 0 && control[PORT].measure_round_trip) begin
                status[PORT].round_trip_samples++;
                if (int'(usable - start) > status[PORT].round_trip_max) begin
                    status[PORT].round_trip_max = int'(usable - start);
                end
                if (int'(sent_at - start - 1) > status[PORT].receive_part_max) begin
                    status[PORT].receive_part_max = int'(sent_at - start - 1);
                end
            end
        end
    endfunction

    function automatic void take_message(logic [31:0] message, bit corrupted, longint sampled_cycle);
        logic [7:0] step;
        if (!message_good(message)) begin
            status[PORT].sb_bad++;
            check(corrupted, $sformatf("port %0d: sideband message %h from the DUT with a bad check",
                                       PORT, message));
            return;
        end
        status[PORT].sb_received++;
        if (control[PORT].expect_first_init) begin
            control[PORT].expect_first_init = 0;
            check(message[31:29] == MSG_INIT,
                  $sformatf("port %0d: first sideband message after reset is %h, not an INIT", PORT, message));
        end
        case (message[31:29])
            MSG_CREDIT: begin
                status[PORT].credit_messages++;
                step = message[15:8] - dut_freed;
                if (step > 8'd32 && !control[PORT].freed_may_restart) begin
                    fail($sformatf("port %0d: DUT freed count went from %0d to %0d", PORT, dut_freed,
                                   message[15:8]));
                end
                check(message[28:20] == 0, $sformatf("port %0d: CREDIT %h with unused bits set", PORT, message));
                dut_freed = message[15:8];
                if (state == LINK_UP) begin
                    seq_lost = 0;
                end
                if (int'(message[19:16]) > dut_free_max) begin
                    dut_free_max = int'(message[19:16]);
                end
                if (state == LINK_UP && base_pending) begin
                    credit_base  = message[19:16] + sent_count - unacked() - message[15:8];
                    base_pending = 0;
                    credit_out.delete();
                    repeat (int'(unacked())) credit_out.push_back(-1);
                end else if (state == LINK_UP && step <= 8'd32) begin
                    credits_returned(int'(step), sampled_cycle);
                end
            end
            MSG_INIT: begin
                if (message[28] != 0) begin
                    stray_messages++;
                    if (stray_messages <= 2) begin
                        fail($sformatf("port %0d: INIT %h with unused bits set", PORT, message));
                    end else begin
                        failures++;
                    end
                end
                take_init(message);
            end
            default: begin
                fail($sformatf("port %0d: sideband message %h of unknown type", PORT, message));
            end
        endcase
    endfunction

    // ========================================================================
    // Sideband process
    // ========================================================================

    function automatic void send(logic [31:0] message);
        bit drop;
        int bit_index;
        drop = control[PORT].sb_tx_drop_percent > 0 && $urandom_range(99) < control[PORT].sb_tx_drop_percent;
        if (control[PORT].sb_hold_own_seen && message[31:29] == MSG_INIT && message[21]) begin
            drop = 1;
        end
        if (control[PORT].sb_drop_next_credit && message[31:29] == MSG_CREDIT) begin
            control[PORT].sb_drop_next_credit = 0;
            drop = 1;
        end
        if (message[31:29] == MSG_INIT && message[20] && message[21]) begin
            last_armed_seen_message = message;
        end
        if (message[31:29] == MSG_INIT) begin
            status[PORT].init_sent_cycle = cycle;
        end

        // The next INIT is lost on the line if it carries seen = 0
        if (control[PORT].sb_lose_unseen_tx && message[31:29] == MSG_INIT) begin
            control[PORT].sb_lose_unseen_tx = 0;
            if (!message[21]) begin
                drop = 1;
                status[PORT].inits_lost++;
                status[PORT].init_lost_cycle = cycle;
            end
        end
        if (control[PORT].sb_tx_corrupt_percent > 0 && $urandom_range(99) < control[PORT].sb_tx_corrupt_percent) begin
            bit_index = $urandom_range(31);
            message[bit_index] = ~message[bit_index];
        end
        status[PORT].sb_sent++;
        if (!drop && message_good(message) && message[31:29] == MSG_CREDIT) begin
            if (cycle - freed_sent_cycle >= 20 + control[PORT].sb_latency) begin
                freed_delivered = freed_in_flight;
            end
            freed_in_flight  = message[15:8];
            freed_sent_cycle = cycle;
        end
        if (verbose && message[31:29] == MSG_INIT) begin
            info($sformatf("port %0d: partner sends INIT %h%s", PORT, message, drop ? ", dropped" : ""));
        end
        line_sb_tx_valid = !drop;
        line_sb_tx_msg   = message;
    endfunction

    // The sideband line holds whole clk_sb cycles, so a latency that is not
    // a multiple of four clk_lnk cycles is rounded up.
    function automatic int sb_line_stages();
        return (control[PORT].sb_latency + 3) / 4 - 1;
    endfunction

    function automatic void sb_line_in();
        sb_in_line.push_back({sb_rx_valid, sb_rx_msg});
        {line_sb_rx_valid, line_sb_rx_msg} = {1'b0, 32'h0};
        while (sb_in_line.size() > sb_line_stages()) begin
            {line_sb_rx_valid, line_sb_rx_msg} = sb_in_line.pop_front();
        end
    endfunction

    function automatic void sb_line_out();
        sb_out_line.push_back({line_sb_tx_valid, line_sb_tx_msg});
        {sb_tx_valid, sb_tx_msg} = {1'b0, 32'h0};
        while (sb_out_line.size() > sb_line_stages()) begin
            {sb_tx_valid, sb_tx_msg} = sb_out_line.pop_front();
        end
    endfunction

    // The DUT's INIT with armed, seen and seq_lost after its rst_lnk_n, seen
    // at the pins once the partner has sent its own armed and seen. The DUT
    // is then UP, or will be when that INIT of the partner arrives.
    function automatic bit up_init_at_pins();
        return sb_rx_valid && message_good(sb_rx_msg) && sb_rx_msg[31:29] == MSG_INIT
               && sb_rx_msg[22:20] == 3'b111 && state == LINK_INIT && sent_armed_seen;
    endfunction

    // A reset of the partner's own sideband side, as by its rst_sb_n held for
    // SB_RESET clk_sb cycles, which is longer than the line. Messages that
    // arrive meanwhile are lost, its link layer keeps its state and seq_lost,
    // and the phase starts again from 0.
    function automatic void sideband_reset();
        control[PORT].sb_reset_at_up_init = 0;
        status[PORT].sb_resets++;
        status[PORT].sb_reset_dut_phase = sb_rx_msg[25:24];
        if (verbose) begin
            info($sformatf("port %0d: partner rst_sb_n with INIT %h from the DUT on the line", PORT, sb_rx_msg));
        end
        state              = LINK_DOWN;
        status[PORT].state = LINK_DOWN;
        answer_due         = 0;
        credit_due         = 0;
        seen               = 0;
        sent_armed_seen    = 0;
        dut_armed_seen     = 0;
        sb_reset_left      = SB_RESET;
    endfunction

    // The partner's rst_lnk_n and rst_sb_n together. The link layer sets
    // seq_lost and cuts the flit in flight, and the sideband is held as by
    // sideband_reset. Flits in flight and unacknowledged both ways may be
    // lost.
    function automatic void full_reset();
        control[PORT].full_reset_now = 0;
        status[PORT].full_reset_start_cycle = cycle;
        seq_lost  = 1;
        tx_active = 0;
        partner_may_lose(PORT, -1);
        fabric_may_lose(PORT, -1);
        sideband_reset();
    endfunction

    always @(negedge clk_sb) begin
        if (started && !control[PORT].detached) begin
            if (control[PORT].sb_reset_at_up_init && up_init_at_pins()) begin
                sideband_reset();
            end
            if (control[PORT].sb_reset_now) begin
                control[PORT].sb_reset_now = 0;
                sideband_reset();
            end
            if (control[PORT].full_reset_now) begin
                full_reset();
            end
            sb_line_in();
            line_sb_tx_valid = 0;
            if (sb_reset_left > 0) begin
                sb_reset_left--;
                if (sb_reset_left == 0) begin
                    phase        = 2'd0;
                    echo         = 2'd0;
                    sb_deaf_left = SB_WINDOW;
                    enter_init();
                    status[PORT].sb_reset_end_cycle = cycle;
                end
            end else begin
                sideband_cycle();
            end
            sb_line_out();
        end
    end

    function automatic void sideband_cycle();
        logic [31:0] message;
        bit          corrupted;
        bit          lost;
        bit          armed_flag;
        int          bit_index;

        // Receive
        if (line_sb_rx_valid) begin
            message   = line_sb_rx_msg;
            corrupted = 0;
            if (control[PORT].sb_rx_corrupt_percent > 0 && $urandom_range(99) < control[PORT].sb_rx_corrupt_percent) begin
                bit_index = $urandom_range(31);
                message[bit_index] = ~message[bit_index];
                corrupted = 1;
            end
            lost = control[PORT].sb_rx_drop_percent > 0 && $urandom_range(99) < control[PORT].sb_rx_drop_percent;
            if (message_good(message) && message[31:29] == MSG_INIT && message[23:20] == 4'b0011) begin
                status[PORT].dut_up_init_arrival = cycle;
                status[PORT].dut_up_init_message = message;
            end

            // The DUT's next INIT is lost on the line if it carries seen = 0
            if (control[PORT].sb_lose_unseen_rx && message_good(message) && message[31:29] == MSG_INIT) begin
                control[PORT].sb_lose_unseen_rx = 0;
                if (!message[21]) begin
                    lost = 1;
                    status[PORT].inits_lost++;
                    status[PORT].init_lost_cycle = cycle;
                end
            end

            // Nothing is taken for SB_WINDOW clk_sb cycles after the
            // partner's own rst_sb_n. A DUT message in that time may react
            // to an INIT from before the reset and echo the repeated phase.
            if (sb_deaf_left > 0) begin
                lost = 1;
            end
            if (!lost) begin
                if (partner_delay == 0) begin
                    take_message(message, corrupted, cycle);
                end else begin
                    delayed_message.push_back(message);
                    delayed_corrupted.push_back(corrupted);
                    delayed_cycle.push_back(cycle);
                end
            end
        end

        if (sb_deaf_left > 0) begin
            sb_deaf_left--;
        end

        // Send, a CREDIT only in UP
        if (sb_quiet > 0) begin
            sb_quiet--;
            return;
        end
        init_timer++;
        idle_timer++;
        armed_flag = armed_now() && !control[PORT].hold_armed;
        if (sb_since_release >= 0) begin
            sb_since_release++;
        end
        if (control[PORT].resend_stale_init && sb_since_release == 3) begin
            // Model case M3: an INIT of the phase before the DUT's reset
            control[PORT].resend_stale_init = 0;
            send(stale_message);
        end else if (answer_due) begin
            answer_due = 0;
            send(init_message(expected, own_free_entries(), 1, 1, up_lost, 1, phase, dut_up_phase));
            credit_sent = freed_count;
            idle_timer  = 0;
        end else if (state == LINK_UP && (freed_count != credit_sent || credit_due || control[PORT].sb_send_now)) begin
            credit_due  = 0;
            control[PORT].sb_send_now = 0;
            credit_sent = freed_count;
            send(credit_message(freed_count, own_free_entries()));
            idle_timer  = 0;
        end else if (state == LINK_INIT && (init_timer >= SB_REPEAT || control[PORT].sb_init_now)) begin
            // hold_seen keeps the partner's seen back, so that the DUT cannot
            // come UP before the partner
            init_timer = 0;
            control[PORT].sb_init_now = 0;
            send(init_message(expected, own_free_entries(), armed_flag, seen && !control[PORT].hold_seen, seq_lost, 0,
                              phase, echo));
            if (armed_flag && seen && !control[PORT].hold_seen) begin
                sent_armed_seen     = 1;
                sent_any_armed_seen = 1;
                if (dut_armed_seen && !control[PORT].hold_up) begin
                    go_up();
                end
            end
        end else if (state == LINK_UP && (idle_timer >= SB_REPEAT || control[PORT].sb_credit_flood)) begin
            credit_sent = freed_count;
            send(credit_message(freed_count, own_free_entries()));
            idle_timer = 0;
        end
    endfunction

    // A reset of the DUT's link layer re-opens the check that no flit comes
    // before the DUT could be UP. Nothing is judged before the power-up reset.
    always @(negedge rst_lnk_n) begin
        sent_any_armed_seen = 0;
        started             = 1;
        stale_message       = last_armed_seen_message;
    end

    always @(posedge rst_lnk_n) begin
        sb_since_release = 0;
    end

endmodule
