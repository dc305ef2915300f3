// Policer table of 4,096 words in DP16KD blocks of 4,096 x 4, two cycles read latency
module policer_ram #(
    parameter int WIDTH = 36
) (
    input  logic             clk,
    input  logic             a_we,
    input  logic [11:0]      a_addr,
    input  logic [WIDTH-1:0] a_wdata,
    output logic [WIDTH-1:0] a_rdata,
    input  logic [11:0]      b_addr,
    output logic [WIDTH-1:0] b_rdata
);

    localparam int BLOCKS = (WIDTH + 3) / 4;

    logic [4*BLOCKS-1:0] write_word;
    logic [4*BLOCKS-1:0] read_a;
    logic [4*BLOCKS-1:0] read_b;
    logic [13:0]         address_a;
    logic [13:0]         address_b;

    assign write_word = (4*BLOCKS)'(a_wdata);
    assign a_rdata    = read_a[WIDTH-1:0];
    assign b_rdata    = read_b[WIDTH-1:0];
    assign address_a  = {a_addr, 2'b00};
    assign address_b  = {b_addr, 2'b00};

    logic unused_bits;
    assign unused_bits = ^{read_a >> WIDTH, read_b >> WIDTH};

    // Each block holds four bits of every word. The two halves of a word
    // range could share a wider block, but the static placer then stacks the
    // identically connected blocks on one site and never converges.
    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        logic [17:0] data_a;
        logic [17:0] pins_a;
        logic [17:0] pins_b;
        logic        unused;

        assign data_a          = 18'(write_word[4*b +: 4]);
        assign read_a[4*b +: 4] = pins_a[3:0];
        assign read_b[4*b +: 4] = pins_b[3:0];
        assign unused          = ^{pins_a[17:4], pins_b[17:4]};

        // A read of the word that the other port writes in the same cycle
        // returns undefined data. The policer never lets the two meet.
        DP16KD #(
            .DATA_WIDTH_A (4),
            .DATA_WIDTH_B (4),
            .REGMODE_A    ("OUTREG"),
            .REGMODE_B    ("OUTREG"),
            .RESETMODE    ("SYNC"),
            .CSDECODE_A   ("0b000"),
            .CSDECODE_B   ("0b000"),
            .WRITEMODE_A  ("NORMAL"),
            .WRITEMODE_B  ("NORMAL")
        ) u_block (
            .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .WEA(a_we),
            .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
            .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0), .WEB(1'b0),
            .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
            .DIA0(data_a[0]), .DIA1(data_a[1]), .DIA2(data_a[2]), .DIA3(data_a[3]), .DIA4(data_a[4]), .DIA5(data_a[5]),
            .DIA6(data_a[6]), .DIA7(data_a[7]), .DIA8(data_a[8]), .DIA9(data_a[9]), .DIA10(data_a[10]), .DIA11(data_a[11]),
            .DIA12(data_a[12]), .DIA13(data_a[13]), .DIA14(data_a[14]), .DIA15(data_a[15]), .DIA16(data_a[16]), .DIA17(data_a[17]),
            .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]), .ADA4(address_a[4]),
            .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]), .ADA8(address_a[8]), .ADA9(address_a[9]),
            .ADA10(address_a[10]), .ADA11(address_a[11]), .ADA12(address_a[12]), .ADA13(address_a[13]),
            .DOA0(pins_a[0]), .DOA1(pins_a[1]), .DOA2(pins_a[2]), .DOA3(pins_a[3]), .DOA4(pins_a[4]), .DOA5(pins_a[5]),
            .DOA6(pins_a[6]), .DOA7(pins_a[7]), .DOA8(pins_a[8]), .DOA9(pins_a[9]), .DOA10(pins_a[10]), .DOA11(pins_a[11]),
            .DOA12(pins_a[12]), .DOA13(pins_a[13]), .DOA14(pins_a[14]), .DOA15(pins_a[15]), .DOA16(pins_a[16]), .DOA17(pins_a[17]),
            .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
            .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
            .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
            .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]), .ADB4(address_b[4]),
            .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]), .ADB8(address_b[8]), .ADB9(address_b[9]),
            .ADB10(address_b[10]), .ADB11(address_b[11]), .ADB12(address_b[12]), .ADB13(address_b[13]),
            .DOB0(pins_b[0]), .DOB1(pins_b[1]), .DOB2(pins_b[2]), .DOB3(pins_b[3]), .DOB4(pins_b[4]), .DOB5(pins_b[5]),
            .DOB6(pins_b[6]), .DOB7(pins_b[7]), .DOB8(pins_b[8]), .DOB9(pins_b[9]), .DOB10(pins_b[10]), .DOB11(pins_b[11]),
            .DOB12(pins_b[12]), .DOB13(pins_b[13]), .DOB14(pins_b[14]), .DOB15(pins_b[15]), .DOB16(pins_b[16]), .DOB17(pins_b[17])
        );
    end

endmodule
