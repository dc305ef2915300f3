// Fabric stand-in for sdram_io, read only for out-of-context timing of sdram_ctrl
//
// nextpnr places the DDR cells in the I/O tiles of their pads, and an
// out-of-context run has none, so it refuses them. This module keeps the same
// ports and puts plain flops on the same edges, so the fabric paths into the
// pin registers and out of the capture registers stay in the timing report.
// The pin side belongs to the I/O budget. nextpnr has no tristate buffer
// without a pad either, so the data pins are driven all the time here and the
// output enable only gates the data register.
`ifdef SDRAM_OOC_STANDIN

module sdram_io (
    input  logic        clk,
    input  logic        clk_shift,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [11:0] a,
    input  logic        dqm,
    input  logic [31:0] dq_out,
    input  logic        dq_oe,
    output logic [31:0] dq_in,
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    output logic        sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    logic [31:0] dq_pins;
    logic [31:0] dq_sample;

    always_ff @(posedge clk_shift)
        sdram_clk <= ~sdram_clk;

    always_ff @(posedge clk) begin
        {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}
            <= {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
        if (dq_oe)
            dq_pins <= dq_out;
        dq_sample <= sdram_dq;
        dq_in     <= dq_sample;
    end

    assign sdram_dq = dq_pins;

endmodule

`endif
