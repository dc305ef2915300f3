// Placement harness for the SDRAM pins: the controller on its real pins with
// pseudo-random traffic, read data folded onto one bridge pin
module io_top (
    input  logic        ref_clk_25,
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    output logic        sdram_dqm,
    inout  wire  [31:0] sdram_dq,
    output logic        bridge_wr_n
);

    logic feedback;
    logic clk;
    logic clk_shift;
    logic locked;

    // Same PLL settings as the top level, plus CLKOS3 two VCO cycles (3.2 ns) late
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(6), .CLKOS3_FPHASE(0)
    ) pll (
        .CLKI(ref_clk_25), .CLKFB(feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(feedback), .CLKOS(), .CLKOS2(clk), .CLKOS3(clk_shift),
        .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    logic rst;

    reset_sync reset (.clk(clk), .rst_in(!locked), .rst_out(rst));

    // Traffic
    logic [63:0] lfsr;
    logic        wr_ready, rd_ready, wr_done, wr_done_last, rd_data_valid, init_done;
    logic [31:0] rd_data;
    logic [15:0] rd_data_tag;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            lfsr <= 64'h1;
        else
            lfsr <= {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]};
    end

    sdram_ctrl controller (
        .sdram_clk(clk), .sdram_clk_shift(clk_shift), .sdram_rst(rst),
        .wr_valid(lfsr[0]), .wr_ready, .wr_addr(lfsr[23:1]), .wr_data(lfsr[63:32]), .wr_last(lfsr[24]),
        .wr_done, .wr_done_last,
        .rd_valid(lfsr[25]), .rd_ready, .rd_addr(lfsr[48:26]), .rd_tag(lfsr[15:0]),
        .rd_data_valid, .rd_data, .rd_data_tag, .init_done,
        .ram_clk(sdram_clk), .ram_cke(sdram_cke), .ram_cs_n(sdram_cs_n), .ram_ras_n(sdram_ras_n),
        .ram_cas_n(sdram_cas_n), .ram_we_n(sdram_we_n), .ram_ba(sdram_ba), .ram_a(sdram_a),
        .ram_dqm(sdram_dqm), .ram_dq(sdram_dq)
    );

    always_ff @(posedge clk)
        bridge_wr_n <= ^{rd_data, rd_data_tag, rd_data_valid, wr_done, wr_done_last, wr_ready, rd_ready, init_done};

endmodule
