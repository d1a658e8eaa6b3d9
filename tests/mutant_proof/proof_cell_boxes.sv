// ============================================================================
// proof_cell_boxes.sv : empty kit cells for the SystemVerilog reader
// ============================================================================

module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
endmodule

module INVx2_ASAP7_75t_R (
    input  logic A,
    output logic Y
);
endmodule

module AO22x2_ASAP7_75t_R (
    input  logic A1,
    input  logic A2,
    input  logic B1,
    input  logic B2,
    output logic Y
);
endmodule

module DFFHQNx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic D,
    output logic QN
);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic D,
    input  logic SETN,
    input  logic RESETN,
    output logic QN
);
endmodule
