// Simulation model of the ECP5 DP16KD block RAM in the modes the design uses
`ifndef SYNTHESIS

// Chip selects, reset modes and GSR are accepted for compatibility with the device cell
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

// Both ports share one width of 4, 9, 18 or 36 bits, port A writes and port B
// reads, and port A can also read outside the 36-bit mode. Each port registers
// its address on the clock edge and, in OUTREG mode, its read data once more on
// the next edge. The output keeps its
// value during a write (WRITEMODE NORMAL). Writes through port B and the output
// reset are not modelled, and a cycle that asserts either stops the simulation.
module DP16KD #(
    parameter int    DATA_WIDTH_A        = 18,
    parameter int    DATA_WIDTH_B        = 18,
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

    localparam int WIDTH = DATA_WIDTH_A;
    localparam int DEPTH = WIDTH == 4 ? 4096 : 18432 / WIDTH;
    localparam int SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : 2;
    localparam int LANES = WIDTH == 4 ? 1 : WIDTH / 9;
    localparam bit WIDE  = WIDTH == 36;

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH == 4 || WIDTH == 9 || WIDTH == 18 || WIDTH == 36))
            $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL"
                || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD model: only WRITEMODE NORMAL and CSDECODE 0b000 are modelled");
        if (WIDE && REGMODE_A != REGMODE_B)
            $fatal(1, "DP16KD model: the 36-bit mode needs one REGMODE on both ports");
    end

    // Pins as vectors
    logic [17:0] data_a, data_b, out_a, out_b;
    logic [13:0] address_a, address_b;
    logic [2:0]  select_a, select_b;

    assign data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    assign select_a  = {CSA2, CSA1, CSA0};
    assign select_b  = {CSB2, CSB1, CSB0};
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    logic [WIDTH-1:0] memory [DEPTH];
    logic [13-SHIFT:0] word_a, word_b;

    assign word_a = address_a[13:SHIFT];
    assign word_b = address_b[13:SHIFT];

    // Lane enables sit on the low address pins in the 36 and 18 bit modes.
    function automatic logic [LANES-1:0] lanes_of(input logic [13:0] address);
        if (WIDTH <= 9)
            return '1;
        return address[LANES-1:0];
    endfunction

    function automatic logic [WIDTH-1:0] merge(input logic [WIDTH-1:0] old, input logic [WIDTH-1:0] new_word,
                                               input logic [LANES-1:0] enable);
        for (int i = 0; i < WIDTH; i++)
            if (enable[i / 9])
                old[i] = new_word[i];
        return old;
    endfunction

    // Port A
    logic [WIDTH-1:0] write_word_a;
    logic [WIDTH-1:0] latch_a, register_a;

    assign write_word_a = WIDE ? WIDTH'({data_b, data_a}) : WIDTH'(data_a);

    always_ff @(posedge CLKA) begin
        if (CEA && select_a == '0) begin
            if (WEA)
                memory[word_a] <= merge(memory[word_a], write_word_a, lanes_of(address_a));
            else if (!WIDE)
                latch_a <= memory[word_a];
        end
        if (OCEA)
            register_a <= latch_a;
    end

    // Port B
    logic [WIDTH-1:0] latch_b, register_b, read_b;

    always_ff @(posedge CLKB) begin
        if (CEB && select_b == '0 && !WEB)
            latch_b <= memory[word_b];
        if (OCEB)
            register_b <= latch_b;
    end

    assign read_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

    // The 36-bit read comes out on both ports' data pins.
    if (WIDTH == 36) begin : g_wide
        assign out_a = read_b[17:0];
        assign out_b = read_b[35:18];
    end else begin : g_narrow
        assign out_a = 18'(REGMODE_A == "OUTREG" ? register_a : latch_a);
        assign out_b = 18'(read_b);
    end

    always @(posedge CLKA or posedge CLKB)
        if (RSTA || RSTB || WEB)
            $fatal(1, "DP16KD model: port B writes and the output reset are not modelled");

endmodule

`endif
