// ============================================================================
// llr_scoreboard.sv : in-order, exactly-once flit checks per direction
// ============================================================================

`timescale 1ns/1ps

package llr_scoreboard_pkg;

    import llr_tb_pkg::*;

    // A flit marked optional may be lost by a reset, but it may not come out
    // of order or twice. Anything that matches no flit at or after the first
    // mandatory one is a failure.
    flit_t to_fabric             [PORTS][$];
    bit    to_fabric_optional    [PORTS][$];
    flit_t to_partner            [PORTS][$];
    bit    to_partner_optional   [PORTS][$];

    flit_t fabric_history        [PORTS][$];
    flit_t partner_history       [PORTS][$];
    int    fabric_delivered      [PORTS];
    int    fabric_lost           [PORTS];
    int    partner_delivered     [PORTS];
    int    partner_lost          [PORTS];

    // Markers of flits that arrived while the fabric side was in reset
    logic [39:0] discard_due     [PORTS][$];

    // Port whose phy_tx and sb_tx feed this port's inputs, -1 for a partner
    int          loop_peer       [PORTS] = '{default: -1};

    // ========================================================================
    // Expected flits
    // ========================================================================

    function automatic void expect_at_fabric(int port, flit_t flit, bit optional);
        to_fabric[port].push_back(flit);
        to_fabric_optional[port].push_back(optional);
    endfunction

    function automatic void expect_at_partner(int port, flit_t flit, bit optional);
        to_partner[port].push_back(flit);
        to_partner_optional[port].push_back(optional);
    endfunction

    // The newest count entries, or all of them with count < 0
    function automatic void fabric_may_lose(int port, int count);
        int size;
        size = to_fabric[port].size();
        for (int index = (count < 0 || count > size) ? 0 : size - count; index < size; index++) begin
            to_fabric_optional[port][index] = 1;
        end
    endfunction

    function automatic void partner_may_lose(int port, int count);
        int size;
        size = to_partner[port].size();
        for (int index = (count < 0 || count > size) ? 0 : size - count; index < size; index++) begin
            to_partner_optional[port][index] = 1;
        end
    endfunction

    // ========================================================================
    // Matching
    // ========================================================================

    // The receiver rewrites bytes 0 and 2 and CRC0 of a replayed flit, so
    // those are checked for consistency and the rest for equality.
    function automatic bit fabric_match(flit_t expected, flit_t received);
        flit_t mask;
        mask = payload_mask();
        mask[8 * 1 +: 8]   = 8'hFF;
        mask[8 * 3 +: 8]   = 8'hFF;
        mask[8 * 254 +: 8] = 8'hFF;
        mask[8 * 255 +: 8] = 8'hFF;
        mask[1:0]          = 2'b11;
        return ((expected ^ received) & mask) == '0;
    endfunction

    function automatic bit partner_match(flit_t expected, flit_t received);
        return ((expected ^ received) & payload_mask()) == '0;
    endfunction

    function automatic string describe(flit_t flit);
        return $sformatf("seq %0d marker %h", flit_byte(flit, 1), flit[8 * 4 +: 40]);
    endfunction

    function automatic void remember(ref flit_t history [$], input flit_t flit);
        history.push_back(flit);
        if (history.size() > 64) begin
            void'(history.pop_front());
        end
    endfunction

    // Beats of received that differ from the queued flit with its marker
    function automatic string difference(flit_t queue [$], flit_t history [$], flit_t received);
        string text;
        text = "";
        foreach (history[index]) begin
            if (history[index][8 * 4 +: 40] == received[8 * 4 +: 40]) begin
                return $sformatf(" (delivered before, %0d flits ago)", history.size() - index);
            end
        end
        foreach (queue[index]) begin
            if (queue[index][8 * 4 +: 40] == received[8 * 4 +: 40]) begin
                text = $sformatf(" (entry %0d of %0d has its marker; beats differing:", index, queue.size());
                for (int beat = 0; beat < 16; beat++) begin
                    if (((queue[index] ^ received) & payload_mask()) >> (128 * beat) & {128{1'b1}}) begin
                        text = {text, $sformatf(" %0d", beat)};
                    end
                end
                return {text, ")"};
            end
        end
        return " (no entry has its marker)";
    endfunction

    // ========================================================================
    // Delivered flits
    // ========================================================================

    function automatic void delivered_at_fabric(int port, flit_t flit);
        if (!crc0_good(flit) || !crc1_good(flit)) begin
            fail($sformatf("port %0d: fab_rx flit with a bad CRC (%s)", port, describe(flit)));
        end
        if (flit[1:0] != TYPE_DATA) begin
            fail($sformatf("port %0d: fab_rx flit of type %0d", port, flit[1:0]));
        end
        foreach (discard_due[port][index]) begin
            if (discard_due[port][index] == flit[8 * 4 +: 40]) begin
                fail($sformatf("port %0d: fab_rx flit %s arrived while the fabric side was in reset",
                               port, describe(flit)));
            end
        end
        while (to_fabric[port].size() > 0) begin
            if (loop_peer[port] >= 0 ? partner_match(to_fabric[port][0], flit) : fabric_match(to_fabric[port][0], flit)) begin
                void'(to_fabric[port].pop_front());
                void'(to_fabric_optional[port].pop_front());
                remember(fabric_history[port], flit);
                fabric_delivered[port]++;
                return;
            end
            if (!to_fabric_optional[port][0]) begin
                break;
            end
            void'(to_fabric[port].pop_front());
            void'(to_fabric_optional[port].pop_front());
            fabric_lost[port]++;
        end
        if (to_fabric[port].size() > 0) begin
            fail($sformatf("port %0d: fab_rx flit %s out of order, duplicated or corrupted; expected %s%s",
                           port, describe(flit), describe(to_fabric[port][0]), difference(to_fabric[port], fabric_history[port], flit)));
        end else begin
            fail($sformatf("port %0d: fab_rx flit %s was never sent", port, describe(flit)));
        end
    endfunction

    function automatic void delivered_at_partner(int port, flit_t flit);
        while (to_partner[port].size() > 0) begin
            if (partner_match(to_partner[port][0], flit)) begin
                void'(to_partner[port].pop_front());
                void'(to_partner_optional[port].pop_front());
                remember(partner_history[port], flit);
                partner_delivered[port]++;
                return;
            end
            if (!to_partner_optional[port][0]) begin
                break;
            end
            void'(to_partner[port].pop_front());
            void'(to_partner_optional[port].pop_front());
            partner_lost[port]++;
        end
        if (to_partner[port].size() > 0) begin
            fail($sformatf("port %0d: phy_tx flit %s out of order, duplicated or corrupted; expected %s%s",
                           port, describe(flit), describe(to_partner[port][0]), difference(to_partner[port], partner_history[port], flit)));
        end else begin
            fail($sformatf("port %0d: phy_tx flit %s was never offered by the fabric%s", port, describe(flit),
                           difference(to_partner[port], partner_history[port], flit)));
        end
    endfunction

    // ========================================================================
    // Outstanding flits
    // ========================================================================

    function automatic int fabric_outstanding(int port);
        int count;
        count = 0;
        for (int index = 0; index < to_fabric_optional[port].size(); index++) begin
            count += to_fabric_optional[port][index] ? 0 : 1;
        end
        return count;
    endfunction

    function automatic int partner_outstanding(int port);
        int count;
        count = 0;
        for (int index = 0; index < to_partner_optional[port].size(); index++) begin
            count += to_partner_optional[port][index] ? 0 : 1;
        end
        return count;
    endfunction

    function automatic int outstanding();
        int count;
        count = 0;
        for (int port = 0; port < PORTS; port++) begin
            count += fabric_outstanding(port) + partner_outstanding(port);
        end
        return count;
    endfunction

    function automatic void final_check();
        for (int port = 0; port < PORTS; port++) begin
            if (fabric_outstanding(port) != 0) begin
                fail($sformatf("port %0d: %0d flits sent by the partner never reached fab_rx",
                               port, fabric_outstanding(port)));
            end
            if (partner_outstanding(port) != 0) begin
                fail($sformatf("port %0d: %0d fabric flits never reached the partner",
                               port, partner_outstanding(port)));
            end
        end
    endfunction

endpackage
