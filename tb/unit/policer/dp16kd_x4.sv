// Simulation model of DP16KD in the 4,096 x 4 arrangement of the policer tables
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
    parameter int    DATA_WIDTH_A        = 4,
    parameter int    DATA_WIDTH_B        = 4,
    parameter string REGMODE_A           = "NOREG",
    parameter string REGMODE_B           = "NOREG",
    parameter string RESETMODE           = "SYNC",
    parameter string ASYNC_RESET_RELEASE = "SYNC",
    parameter string CSDECODE_A          = "0b000",
    parameter string CSDECODE_B          = "0b000",
    parameter string WRITEMODE_A         = "NORMAL",
    parameter string WRITEMODE_B         = "NORMAL",
    parameter string GSR                 = "ENABLED"
) (
    input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    initial begin
        if (DATA_WIDTH_A != 4 || DATA_WIDTH_B != 4 || WRITEMODE_A != "NORMAL"
                || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD x4 model: only 4-bit ports, WRITEMODE NORMAL and CSDECODE 0b000");
    end

    logic [3:0]  data_a;
    logic [11:0] word_a, word_b;
    logic [3:0]  memory [4096];
    logic [3:0]  latch_a, latch_b, register_a, register_b;

    assign data_a = {DIA3, DIA2, DIA1, DIA0};
    assign word_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2};
    assign word_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2};

    initial
        for (int i = 0; i < 4096; i++)
            memory[i] = '0;

    // A port B read of the word that port A writes in the same cycle is
    // undefined in the device, so the model returns the written data inverted.
    always_ff @(posedge CLKA) begin
        if (CEA) begin
            if (WEA)
                memory[word_a] <= data_a;
            else
                latch_a <= memory[word_a];
        end
        if (OCEA)
            register_a <= latch_a;
    end

    always_ff @(posedge CLKB) begin
        if (CEB)
            latch_b <= WEA && CEA && word_a == word_b ? ~data_a : memory[word_b];
        if (OCEB)
            register_b <= latch_b;
    end

    logic [3:0] out_a, out_b;

    assign out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
    assign out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
    assign {DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB3, DOB2, DOB1, DOB0} = out_b;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4} = '0;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4} = '0;

    always @(posedge CLKA or posedge CLKB)
        if (RSTA || RSTB || WEB)
            $fatal(1, "DP16KD x4 model: port B writes and the output reset are not modelled");

endmodule
