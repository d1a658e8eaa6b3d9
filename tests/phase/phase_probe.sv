// ============================================================================
// phase_probe.sv : logs every change of one clock or reset net
// ============================================================================

`timescale 1ns/100fs

module phase_probe #(
    parameter string NAME = ""
) (
    input logic signal
);

    initial begin
        $display("phase point %s", NAME);
    end

    always @(signal) begin
        $display("phase edge %s %b %t", NAME, signal, $realtime);
    end

endmodule
