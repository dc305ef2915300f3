// Icarus models of the vendor cells whose tb/models versions Icarus cannot compile
// Icarus rejects the unpacked array parameters of the PLL model and aborts
// on the RAM model, so the four-state run uses these plainer versions, built
// for the configurations in the netlist. Every output and every RAM word
// starts at zero, as the device leaves them after configuration.

`timescale 1ns / 1ps

module EHXPLLL #(
    parameter CLKI_DIV = 1, parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8, parameter CLKOS_DIV = 8, parameter CLKOS2_DIV = 8, parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED", parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED", parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0, parameter CLKOS_CPHASE = 0, parameter CLKOS2_CPHASE = 0, parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0, parameter CLKOS_FPHASE = 0, parameter CLKOS2_FPHASE = 0, parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter OUTDIVIDER_MUXA = "DIVA", parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC", parameter OUTDIVIDER_MUXD = "DIVD",
    parameter STDBY_ENABLE = "DISABLED", parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED", parameter INTFB_WAKE = "DISABLED"
) (
    input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
    input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output CLKOP, CLKOS, CLKOS2, CLKOS3, output reg LOCK, output INTLOCK, REFCLK, CLKINTFB
);

    // Outputs start after four reference cycles and LOCK follows 32 later
    localparam RUN_CYCLES = 4;
    localparam LOCK_CYCLES = 36;

    reg [3:0] clock = 4'b0;
    reg       running = 1'b0;
    integer   cycles = 0;
    realtime  last_edge = 0;
    realtime  reference = 0;

    assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = clock;
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        LOCK = 1'b0;
        if (FEEDBK_PATH != "CLKOP")
            $fatal(1, "EHXPLLL: only feedback from CLKOP is modelled");
    end

    always @(posedge CLKI) begin
        reference = $realtime - last_edge;
        last_edge = $realtime;
        cycles = cycles + 1;
        running <= cycles >= RUN_CYCLES;
        LOCK <= cycles >= LOCK_CYCLES;
    end

    // One output divider, its phase in VCO cycles with DIV - 1 as zero
    task automatic run_output(input integer index, input integer divide, input integer cphase,
                              input integer fphase);
        realtime vco;
        begin
            wait (running);
            vco = reference * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
            #(vco * ((cphase - (divide - 1)) + fphase / 8.0 + divide));
            forever begin
                clock[index] = 1'b1;
                #(vco * divide / 2.0);
                clock[index] = 1'b0;
                #(vco * divide / 2.0);
            end
        end
    endtask

    initial if (CLKOP_ENABLE == "ENABLED") run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    initial if (CLKOS_ENABLE == "ENABLED") run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
    initial if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    initial if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

endmodule

// Nominal 310 MHz divided by DIV
module OSCG #(parameter DIV = 128) (output reg OSC);

    initial begin
        OSC = 1'b0;
        forever #(1000.0 * DIV / 310.0 / 2.0) OSC = ~OSC;
    end

endmodule

// Port A writes and port B reads, as every RAM of the design is used. In the
// 36-bit mode the read comes out on both ports' data pins and the low address
// pins of port A select the byte lanes written.
module DP16KD #(
    parameter DATA_WIDTH_A = 18, parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG", parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC", parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000", parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL", parameter WRITEMODE_B = "NORMAL",
    parameter GSR = "ENABLED"
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam WIDTH = DATA_WIDTH_A;
    localparam SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : 2;
    localparam DEPTH = 1 << (14 - SHIFT);

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [35:0] write_word = WIDTH == 36 ? {data_b, data_a} : {18'b0, data_a};
    wire [3:0]  lanes = WIDTH == 36 ? address_a[3:0] : WIDTH == 18 ? {2'b0, address_a[1:0]} : 4'b0001;

    reg [35:0] memory [0:DEPTH-1];
    reg [35:0] latch_b = 36'b0;
    reg [35:0] register_b = 36'b0;
    integer    word;

    initial begin
        for (word = 0; word < DEPTH; word = word + 1)
            memory[word] = 36'b0;
        if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH == 4 || WIDTH == 9 || WIDTH == 18 || WIDTH == 36))
            $fatal(1, "DP16KD: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != REGMODE_B)
            $fatal(1, "DP16KD: only one REGMODE on both ports is modelled");
    end

    // Write port
    integer lane;
    reg [35:0] merged;

    always @(posedge CLKA)
        if (CEA === 1'b1 && {CSA2, CSA1, CSA0} === 3'b000 && WEA === 1'b1) begin
            merged = memory[address_a[13:SHIFT]];
            if (WIDTH == 4)
                merged[3:0] = write_word[3:0];
            else
                for (lane = 0; lane < 4; lane = lane + 1)
                    if (WIDTH == 9 ? lane == 0 : lanes[lane])
                        merged[9*lane +: 9] = write_word[9*lane +: 9];
            memory[address_a[13:SHIFT]] = merged;
        end else if (CEA !== 1'b0 && WEA !== 1'b0 && {CSA2, CSA1, CSA0} !== 3'b111)
            memory[address_a[13:SHIFT]] = 36'bx;

    // Port A reads outside the 36-bit mode
    reg [35:0] latch_a = 36'b0;
    reg [35:0] register_a = 36'b0;

    always @(posedge CLKA) begin
        if (WIDTH != 36 && CEA === 1'b1 && {CSA2, CSA1, CSA0} === 3'b000 && WEA === 1'b0)
            latch_a <= memory[address_a[13:SHIFT]];
        else if (WIDTH != 36 && CEA !== 1'b0 && WEA !== 1'b1)
            latch_a <= 36'bx;
        if (OCEA)
            register_a <= latch_a;
    end

    wire [35:0] read_a = REGMODE_A == "OUTREG" ? register_a : latch_a;

    // Read port
    always @(posedge CLKB) begin
        if (CEB === 1'b1 && {CSB2, CSB1, CSB0} === 3'b000 && WEB === 1'b0)
            latch_b <= memory[address_b[13:SHIFT]];
        else if (CEB !== 1'b0)
            latch_b <= 36'bx;
        if (OCEB)
            register_b <= latch_b;
    end

    always @(posedge CLKA or posedge CLKB)
        if (RSTA !== 1'b0 || RSTB !== 1'b0 || WEB !== 1'b0)
            $fatal(1, "DP16KD: port B writes and the output reset are not modelled");

    wire [35:0] read = REGMODE_B == "OUTREG" ? register_b : latch_b;

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
        WIDTH == 36 ? read[35:18] : read[17:0];
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
        WIDTH == 36 ? read[17:0] : read_a[17:0];

endmodule
