// Simulation model of the ECP5 fixed input delay
`ifndef SYNTHESIS

// The named modes carry the tap counts that nextpnr-ecp5 writes for them, and
// a tap is taken as 25 ps. Verilator treats the delay as zero, which the
// testbenches expect, while Icarus shows it.
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  logic A,
    output logic Z
);

    localparam int TAPS = DEL_MODE == "USER_DEFINED"  ? DEL_VALUE :
                          DEL_MODE == "SCLK_CENTERED" ? 39 :
                          DEL_MODE == "SCLK_ALIGNED"  ? 50 :
                          DEL_MODE == "SCLK_ZEROHOLD" ? 59 : 0;

    assign #(TAPS * 0.025) Z = A;

endmodule

`endif
