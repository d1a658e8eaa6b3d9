// ============================================================================
// llr_ahb_master.sv : AHB-Lite master for the register port
// ============================================================================

`timescale 1ns/1ps

// Inputs change at falling edges of clk_fab. Read data and hreadyout are
// sampled at the last falling edge of clk_lnk before a rising clk_fab edge,
// which is as close to that edge as a race-free sample gets. A phase ends
// at the first rising edge with hreadyout high, and everything driven for
// it is held until then.

module llr_ahb_master (
    input  logic        clk_fab,
    input  logic        clk_lnk,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic        irq
);

    import llr_tb_pkg::*;

    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    // A longer stall is reported and the phase is ended, so that a run
    // cannot hang on the bus
    localparam int WAIT_LIMIT = 16;

    int transfers;

    // Rising clk_fab edges since time 0, so that runs can name an edge
    longint edges = 0;

    always @(posedge clk_fab) begin
        edges++;
    end

    initial begin
        hsel   = 0;
        haddr  = '0;
        htrans = IDLE;
        hwrite = 0;
        hsize  = 3'd2;
        hwdata = '0;
    end

    // ========================================================================
    // Phases
    // ========================================================================

    task automatic address_phase(input bit write, input logic [11:0] address, input logic [2:0] size);
        hsel   = 1;
        htrans = NONSEQ;
        hwrite = write;
        haddr  = address;
        hsize  = size;
    endtask

    task automatic idle_phase();
        hsel   = 0;
        htrans = IDLE;
        hwrite = 0;
        haddr  = $urandom;
        hsize  = 3'd2;
    endtask

    // Returns at the falling clk_lnk edge just before the rising clk_fab edge
    // that ends the current phase
    task automatic wait_ready();
        int waits;
        waits = 0;
        @(negedge clk_lnk);
        while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
            waits++;
            @(negedge clk_fab);
            @(negedge clk_lnk);
        end
        check(hreadyout === 1'b1, $sformatf("ahb_hreadyout still low after %0d wait states", waits));
    endtask

    task automatic sample_data_phase(output logic [31:0] data);
        wait_ready();
        data = hrdata;
        check(hresp === 1'b0, "ahb_hresp is not OKAY");
        transfers++;
    endtask

    // ========================================================================
    // Transfers
    // ========================================================================

    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
        logic [31:0] unused;
        @(negedge clk_fab);
        address_phase(1, address, size);
        wait_ready();
        @(negedge clk_fab);
        idle_phase();
        hwdata = data;
        sample_data_phase(unused);
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
        @(negedge clk_fab);
        address_phase(0, address, size);
        wait_ready();
        @(negedge clk_fab);
        idle_phase();
        hwdata = $urandom;
        sample_data_phase(data);
    endtask

    // A write followed at once by a read, the read's address phase in the
    // write's data phase
    task automatic write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
        logic [31:0] unused;
        @(negedge clk_fab);
        address_phase(1, address, 3'd2);
        wait_ready();
        @(negedge clk_fab);
        address_phase(0, address, 3'd2);
        hwdata = data;
        sample_data_phase(unused);
        @(negedge clk_fab);
        idle_phase();
        hwdata = $urandom;
        sample_data_phase(read_data);
    endtask

    // ========================================================================
    // Back-to-back transfers
    // ========================================================================

    ahb_transfer_t queued [$];

    // One address phase in every clk_fab cycle without wait states, the
    // first ending at edge first_edge or at the next edge if that one is
    // past. Each transfer records the edges that end its address and data
    // phases. A stop of clk_fab only stretches the phases that span it.
    task automatic run_queued(input longint first_edge = 0);
        int count;
        count = queued.size();
        @(negedge clk_fab);
        while (edges < first_edge - 1) begin
            @(negedge clk_fab);
        end
        for (int index = 0; index <= count; index++) begin
            if (index > 0) begin
                @(negedge clk_fab);
            end
            if (index < count) begin
                address_phase(queued[index].write, queued[index].address, 3'd2);
            end else begin
                idle_phase();
            end
            if (index > 0) begin
                hwdata = queued[index - 1].write ? queued[index - 1].data : $urandom;
            end
            wait_ready();
            if (index < count) begin
                queued[index].address_edge = edges + 1;
            end
            if (index > 0) begin
                queued[index - 1].read_data = hrdata;
                queued[index - 1].irq       = irq;
                queued[index - 1].data_edge = edges + 1;
                check(hresp === 1'b0, "ahb_hresp is not OKAY");
                transfers++;
            end
        end
    endtask

    // Checks hrdata in an idle cycle
    task automatic idle_cycle();
        logic [31:0] data;
        @(negedge clk_fab);
        idle_phase();
        @(negedge clk_lnk);
        check(hrdata == 0, $sformatf("ahb_hrdata is %h outside a read data phase", hrdata));
    endtask

    task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
        logic [31:0] data;
        read(address, data);
        check((data & mask) == (expected & mask),
              $sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

endmodule
