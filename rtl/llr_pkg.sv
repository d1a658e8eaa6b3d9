// ============================================================================
// llr_pkg.sv : flit format, CRC functions, header correction
// ============================================================================

package llr_pkg;

    // ========================================================================
    // Flit format
    // ========================================================================

    localparam logic [1:0]  FLIT_DATA      = 2'b01;
    localparam logic [1:0]  FLIT_CONTROL   = 2'b10;

    // Header bits in beat 0
    localparam int unsigned HDR_TYPE_LSB   = 0;
    localparam int unsigned HDR_ACK_BIT    = 2;
    localparam int unsigned HDR_NAK_BIT    = 3;
    localparam int unsigned HDR_SEQ_LSB    = 8;
    localparam int unsigned HDR_ACKSEQ_LSB = 16;

    localparam logic [15:0] CRC16_INIT     = 16'hFFFF;
    localparam logic [15:0] CRC16_POLY     = 16'h1021;
    localparam logic [7:0]  CRC8_POLY      = 8'h07;

    // ========================================================================
    // Sideband message format
    // ========================================================================

    localparam logic [2:0]  SB_CREDIT          = 3'd1;
    localparam logic [2:0]  SB_INIT            = 3'd2;

    localparam int unsigned SB_TYPE_LSB        = 29;
    localparam int unsigned SB_PAYLOAD_LSB     = 8;

    // CREDIT payload fields, counted from payload bit 0
    localparam int unsigned CREDIT_FREED_LSB   = 0;
    localparam int unsigned CREDIT_FREE_LSB    = 8;

    // INIT payload fields, counted from payload bit 0
    localparam int unsigned INIT_EXPECTED_LSB  = 0;
    localparam int unsigned INIT_ARMED_BIT     = 12;
    localparam int unsigned INIT_SEEN_BIT      = 13;
    localparam int unsigned INIT_SEQ_LOST_BIT  = 14;
    localparam int unsigned INIT_ACK_BIT       = 15;
    localparam int unsigned INIT_PHASE_LSB     = 16;
    localparam int unsigned INIT_ECHO_LSB      = 18;

    // ========================================================================
    // CRC-16 over one beat
    // ========================================================================

    // Each row is the set of inputs {crc_in, beat} whose XOR gives one bit of
    // the result. The rows are built at elaboration by feeding the bytes
    // symbolically, so the logic is one balanced XOR tree per bit.
    typedef logic [15:0][143:0] crc16_rows_t;

    function automatic crc16_rows_t crc16_feed(
        input crc16_rows_t state_in,
        input int unsigned byte_count,
        input bit          symbolic_data
    );
        crc16_rows_t  state;
        logic [143:0] feedback;
        logic [143:0] data_bit;

        state = state_in;
        for (int b = 0; b < 16; b++) begin
            for (int i = 7; i >= 0; i--) begin
                data_bit = '0;
                if (symbolic_data) begin
                    data_bit[8*b + i] = 1'b1;
                end
                if (b < int'(byte_count)) begin
                    feedback = state[15] ^ data_bit;
                    for (int o = 15; o > 0; o--) begin
                        state[o] = CRC16_POLY[o] ? (state[o-1] ^ feedback) : state[o-1];
                    end
                    state[0] = feedback;
                end
            end
        end
        return state;
    endfunction

    function automatic crc16_rows_t crc16_beat_rows(input int unsigned byte_count);
        crc16_rows_t start;

        start = '0;
        for (int o = 0; o < 16; o++) begin
            start[o][128 + o] = 1'b1;
        end
        return crc16_feed(start, byte_count, 1'b1);
    endfunction

    localparam crc16_rows_t CRC16_ROWS_16 = crc16_beat_rows(16);
    localparam crc16_rows_t CRC16_ROWS_14 = crc16_beat_rows(14);

    function automatic logic [15:0] crc16_apply(
        input crc16_rows_t rows,
        input logic [15:0]  crc_in,
        input logic [127:0] beat
    );
        logic [15:0] crc;

        for (int o = 0; o < 16; o++) begin
            crc[o] = ^(rows[o] & {crc_in, beat});
        end
        return crc;
    endfunction

    // Bytes 0 to 15 of the beat, byte 0 first, each byte MSB first
    function automatic logic [15:0] crc16_beat(input logic [15:0] crc_in, input logic [127:0] beat);
        return crc16_apply(CRC16_ROWS_16, crc_in, beat);
    endfunction

    // Bytes 0 to 13 only: the last beat of a half, ahead of its CRC bytes
    function automatic logic [15:0] crc16_beat_short(input logic [15:0] crc_in, input logic [127:0] beat);
        return crc16_apply(CRC16_ROWS_14, crc_in, beat);
    endfunction

    // ========================================================================
    // CRC0 correction for a rewritten header
    // ========================================================================

    // CRC0 is linear, so changing beat 0 by a difference D changes CRC0 by
    // the CRC of D followed by 110 zero bytes, started from zero.
    function automatic crc16_rows_t crc16_header_rows();
        crc16_rows_t state;

        state = crc16_feed('0, 16, 1'b1);
        for (int k = 0; k < 6; k++) begin
            state = crc16_feed(state, 16, 1'b0);
        end
        state = crc16_feed(state, 14, 1'b0);
        return state;
    endfunction

    localparam crc16_rows_t CRC16_ROWS_HEADER = crc16_header_rows();

    function automatic logic [15:0] crc16_header_fix(input logic [127:0] beat0_difference);
        return crc16_apply(CRC16_ROWS_HEADER, 16'h0000, beat0_difference);
    endfunction

    // ========================================================================
    // CRC-8 of a sideband message
    // ========================================================================

    typedef logic [7:0][23:0] crc8_rows_t;

    function automatic crc8_rows_t crc8_rows();
        crc8_rows_t  state;
        logic [23:0] feedback;
        logic [23:0] data_bit;

        state = '0;
        for (int i = 23; i >= 0; i--) begin
            data_bit = '0;
            data_bit[i] = 1'b1;
            feedback = state[7] ^ data_bit;
            for (int o = 7; o > 0; o--) begin
                state[o] = CRC8_POLY[o] ? (state[o-1] ^ feedback) : state[o-1];
            end
            state[0] = feedback;
        end
        return state;
    endfunction

    localparam crc8_rows_t CRC8_ROWS = crc8_rows();

    // Check byte over message bits [31:8], bit 31 first, initial value 0
    function automatic logic [7:0] crc8_message(input logic [23:0] message_high);
        logic [7:0] crc;

        for (int o = 0; o < 8; o++) begin
            crc[o] = ^(CRC8_ROWS[o] & message_high);
        end
        return crc;
    endfunction

endpackage
