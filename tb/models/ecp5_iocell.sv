// Simulation models of the ECP5 I/O buffer and I/O cell registers used by the bridge pins
`ifndef SYNTHESIS

// The cells share this file, named for the I/O cell they stand in for
/* verilator lint_off DECLFILENAME */
// GSR is accepted for compatibility with the device cells and has no effect here
/* verilator lint_off UNUSEDPARAM */

// T high releases the pad. O always follows the pad.
module BB (
    input  logic I,
    input  logic T,
    output logic O,
    inout  wire  B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

// SCLK registers D while SP is high. CD clears and PD presets at once,
// whatever the clock, and a register starts from its set or reset value as
// the device does after configuration.
module IFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  logic D,
    input  logic SP,
    input  logic SCLK,
    input  logic CD,
    output logic Q = 1'b0
);

    always_ff @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule

module IFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  logic D,
    input  logic SP,
    input  logic SCLK,
    input  logic PD,
    output logic Q = 1'b1
);

    always_ff @(posedge SCLK or posedge PD) begin
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
    end

endmodule

module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  logic D,
    input  logic SP,
    input  logic SCLK,
    input  logic CD,
    output logic Q = 1'b0
);

    always_ff @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  logic D,
    input  logic SP,
    input  logic SCLK,
    input  logic PD,
    output logic Q = 1'b1
);

    always_ff @(posedge SCLK or posedge PD) begin
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
    end

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */

`endif
