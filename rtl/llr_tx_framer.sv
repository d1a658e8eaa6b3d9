// ============================================================================
// llr_tx_framer.sv : flit start decision, header and CRC insertion
// ============================================================================

module llr_tx_framer
    import llr_pkg::*;
(
    input  logic         clk_lnk,
    input  logic         rst_lnk_sync,

    input  logic         link_up,
    input  logic         port_error,
    input  logic         credit_fresh,
    input  logic         credit_ok,
    input  logic         seq_reset,

    input  logic [7:0]   next_seq,
    input  logic         unacked_full,
    input  logic         replay_pending,
    input  logic         replay_rewind,
    input  logic         nak_verdict_due,
    input  logic         replay_bank,
    output logic         replay_grant,
    output logic         new_flit_start,

    input  logic         nak_hold,
    input  logic         ack_request,
    input  logic         nak_request,
    input  logic         ack_valid,
    input  logic [7:0]   ack_seq,
    input  logic         replay_header_sent,
    output logic         header_nak,

    input  logic         ing_valid,
    input  logic [127:0] ing_beat,
    output logic [3:0]   fr_beat,
    output logic         fr_take,

    output logic [127:0] frame_data,
    output logic         frame_valid,
    output logic         frame_new,
    output logic [8:0]   frame_addr,
    output logic         tx_idle
);

    // ========================================================================
    // PHY slot booking
    // ========================================================================

    // busy counts the coming cycles whose phy_tx beat is already booked. A
    // framed flit reaches phy_tx two cycles after its start and a replayed
    // flit five, so each may start once busy is down to its own latency.
    localparam logic [4:0] FRAME_LATENCY  = 5'd2;
    localparam logic [4:0] REPLAY_LATENCY = 5'd5;

    logic [4:0] busy;
    logic       last_writes;
    logic       last_bank;

    logic       nak_owed;
    logic [5:0] ack_age;

    logic       tx_allowed;
    logic       bank_clash;
    logic       frame_allowed;
    logic       start_data;
    logic       start_control;
    logic       start_frame;

    // A replay read into the bank that the last flit is still writing waits
    // until that write has ended.
    assign bank_clash    = last_writes && (last_bank == replay_bank) && (busy != 5'd0);
    assign tx_allowed    = link_up && !port_error;

    // No replay leaves after UP before the first CREDIT has set the base.
    // None leaves in the cycle before a Nak flit's verdict or in the cycle of
    // the rewind that follows, so the rewind replaces a replay not yet read.
    assign replay_grant  = tx_allowed && replay_pending && credit_fresh && (busy <= REPLAY_LATENCY) && !bank_clash
                           && !nak_verdict_due && !replay_rewind;

    assign frame_allowed = tx_allowed && !replay_pending && !nak_hold && (busy <= FRAME_LATENCY);
    assign start_data    = frame_allowed && ing_valid && credit_ok && !unacked_full;
    assign start_control = frame_allowed && !start_data && (nak_owed || ack_age[5]);
    assign start_frame   = start_data || start_control;

    assign new_flit_start = start_data;
    assign tx_idle        = busy == 5'd0;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            busy        <= 5'd0;
            last_writes <= 1'b0;
            last_bank   <= 1'b0;
        end else if (start_frame) begin
            busy        <= FRAME_LATENCY + 5'd15;
            last_writes <= start_data;
            last_bank   <= next_seq[0];
        end else if (replay_grant) begin
            busy        <= REPLAY_LATENCY + 5'd15;
            last_writes <= 1'b0;
        end else if (busy != 5'd0) begin
            busy        <= busy - 5'd1;
        end
    end

    // ========================================================================
    // Owed Ack and Nak
    // ========================================================================

    logic header_sent;
    logic ack_owed;

    assign header_sent = start_frame || replay_header_sent;
    assign header_nak  = nak_owed;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || seq_reset) begin
            nak_owed <= 1'b0;
            ack_owed <= 1'b0;
        end else begin
            nak_owed <= (nak_owed && !header_sent) || nak_request;
            ack_owed <= (ack_owed && !header_sent) || ack_request;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || !ack_owed || header_sent) begin
            ack_age <= 6'd0;
        end else if (!ack_age[5]) begin
            ack_age <= ack_age + 6'd1;
        end
    end

    // ========================================================================
    // Beat sequencing
    // ========================================================================

    logic       active;
    logic       active_control;
    logic [3:0] beat_count;
    logic [4:0] flit_slot;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            active <= 1'b0;
        end else if (start_frame) begin
            active <= 1'b1;
        end else if (beat_count == 4'd15) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (start_frame) begin
            beat_count     <= 4'd1;
            active_control <= start_control;
            flit_slot      <= next_seq[4:0];
        end else if (active) begin
            beat_count     <= beat_count + 4'd1;
        end
    end

    assign fr_beat = active ? beat_count : 4'd0;
    assign fr_take = start_data || (active && !active_control);

    // ========================================================================
    // Stage 1: header
    // ========================================================================

    // The wide selects here use registers only, so that the start decision
    // (which waits on the ingress) drives few loads. A control flit is
    // framed as a data flit and cleared in stage 2.
    logic [31:0]  header;

    assign header = {8'd0, ack_seq, next_seq, 4'd0, nak_owed, ack_valid, FLIT_DATA};

    logic [127:0] stage1_data;
    logic         stage1_valid;
    logic         stage1_control;
    logic         stage1_new;
    logic [3:0]   stage1_beat;
    logic [4:0]   stage1_slot;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= start_frame || active;
        end
    end

    always_ff @(posedge clk_lnk) begin
        stage1_data    <= active ? ing_beat : {ing_beat[127:32], header};
        stage1_control <= active ? active_control : start_control;
        stage1_new     <= start_data || (active && !active_control);
        stage1_beat    <= fr_beat;
        stage1_slot    <= active ? flit_slot : next_seq[4:0];
    end

    // ========================================================================
    // Stage 2: CRC insertion
    // ========================================================================

    logic [31:0]  control_header;
    logic [127:0] control_beat_data;
    logic [127:0] framed;

    assign control_header    = {8'd0, stage1_data[23:16], 8'd0, stage1_data[7:2], FLIT_CONTROL};
    assign control_beat_data = (stage1_beat == 4'd0) ? {96'd0, control_header} : 128'd0;
    assign framed            = stage1_control ? control_beat_data : stage1_data;

    logic [15:0] crc_state;
    logic [15:0] crc_base;
    logic [15:0] crc_full;
    logic [15:0] crc_short;
    logic        half_last;

    assign crc_base  = (stage1_beat[2:0] == 3'd0) ? CRC16_INIT : crc_state;
    assign crc_full  = crc16_beat(crc_base, framed);
    assign crc_short = crc16_beat_short(crc_base, framed);
    assign half_last = stage1_beat[2:0] == 3'd7;

    always_ff @(posedge clk_lnk) begin
        crc_state <= crc_full;
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (half_last) begin
            frame_data <= {crc_short[7:0], crc_short[15:8], framed[111:0]};
        end else begin
            frame_data <= framed;
        end
        frame_new  <= stage1_new;
        frame_addr <= {stage1_slot, stage1_beat};
    end

endmodule
