// The real SDRAM controller and the SDRAM model behind the knobs of ring_memory
`timescale 1ns/1ps
module ring_sdram (
    input  logic        clk,
    input  logic        rst,

    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [22:0] wr_addr,
    input  logic [31:0] wr_data,
    input  logic        wr_last,
    output logic        wr_done,
    output logic        wr_done_last,

    input  logic        rd_valid,
    output logic        rd_ready,
    input  logic [22:0] rd_addr,
    input  logic [15:0] rd_tag,
    output logic        rd_data_valid,
    output logic [31:0] rd_data,
    output logic [15:0] rd_data_tag,

    output logic        init_done
);

    // Knobs of the behavioural memory, which the real controller does not have
    int  ready_percent   = 100;
    int  turn_gap        = 10;
    int  refresh_period  = 1950;
    int  read_latency    = 6;
    int  latency_spread  = 0;
    bit  hold_writes     = 0;
    bit  hold_reads      = 0;
    bit  hold_release    = 0;
    int  release_budget  = 0;
    int  read_budget     = 0;
    bit  gate_reads      = 0;
    longint gate_after   = -1;
    int  errors          = 0;

    // The read capture clock is the PLL output 3.2 ns behind sdram_clk.
    logic clk_shift;
    assign #3.2 clk_shift = clk;

    logic        ram_clk, ram_cke, ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n, ram_dqm;
    logic [1:0]  ram_ba;
    logic [11:0] ram_a;
    wire  [31:0] ram_dq;

    sdram_ctrl controller (
        .sdram_clk(clk), .sdram_clk_shift(clk_shift), .sdram_rst(rst),
        .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_last, .wr_done, .wr_done_last,
        .rd_valid, .rd_ready, .rd_addr, .rd_tag, .rd_data_valid, .rd_data, .rd_data_tag,
        .init_done,
        .ram_clk, .ram_cke, .ram_cs_n, .ram_ras_n, .ram_cas_n, .ram_we_n, .ram_ba, .ram_a, .ram_dqm, .ram_dq
    );

    sdram_model model (
        .clk(ram_clk), .cke(ram_cke), .cs_n(ram_cs_n), .ras_n(ram_ras_n), .cas_n(ram_cas_n),
        .we_n(ram_we_n), .ba(ram_ba), .a(ram_a), .dqm(ram_dqm), .dq(ram_dq)
    );

    // Words accepted and not yet completed
    int writes_open = 0;
    int reads_open  = 0;

    always @(posedge clk) begin
        if (rst) begin
            writes_open = 0;
            reads_open  = 0;
        end else begin
            writes_open += int'(wr_valid && wr_ready) - int'(wr_done);
            reads_open  += int'(rd_valid && rd_ready) - int'(rd_data_valid);
        end
    end

    function automatic bit release_waiting();
        return 0;
    endfunction

    function automatic bit idle();
        return writes_open == 0 && reads_open == 0;
    endfunction

endmodule
