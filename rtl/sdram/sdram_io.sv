// SDRAM pins: output and capture registers in the I/O cells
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

    // Clock to the part
    // clk_shift runs 3.2 ns behind clk, so the part samples each command 3.2 ns
    // after it leaves and its read data reaches the capture registers in time
    // for the rising edge.
    ODDRX1F clock_ddr (.SCLK(clk_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

    // Command, address and mask
    // An ODDRX1F with both halves equal is the SDR output register of the I/O cell.
    logic [19:0] command_bits;
    logic [19:0] command_pins;

    assign command_bits = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};

    for (genvar i = 0; i < 20; i++) begin : g_command
        ODDRX1F command_ddr (
            .SCLK(clk), .RST(1'b0), .D0(command_bits[i]), .D1(command_bits[i]), .Q(command_pins[i])
        );
    end

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = command_pins;

    // Data
    // Read data is taken on the rising edge (Q0). The falling-edge sample is unused.
    logic [31:0] dq_pins;

    for (genvar i = 0; i < 32; i++) begin : g_data
        ODDRX1F data_ddr (
            .SCLK(clk), .RST(1'b0), .D0(dq_out[i]), .D1(dq_out[i]), .Q(dq_pins[i])
        );

        IDDRX1F capture_ddr (
            .D(sdram_dq[i]), .SCLK(clk), .RST(1'b0), .Q0(dq_in[i]), .Q1()
        );

        assign sdram_dq[i] = dq_oe ? dq_pins[i] : 1'bz;
    end

endmodule
