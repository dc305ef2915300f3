// ECP5 fabric cells for netlist simulation
// The Yosys library is read where it is installed (-I to its ecp5 folder).
// Its cells_sim.v is not read, because its DP16KD is an empty black box that
// would clash with our own model, so the two files holding the fabric cells
// are included alone and NO_INCLUDES keeps out the Diamond-named wrappers.
`define NO_INCLUDES
`include "common_sim.vh"
`include "ccu2c_sim.vh"

// Bidirectional pad, T high releases the pin
module TRELLIS_IO_BIDIR #(parameter DIR = "BIDIR") (inout B, input I, input T, output O);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

// Tristate buffer left by synthesis on the MDIO lines
module \$_TBUF_ (input A, input E, output Y);
    assign Y = E ? A : 1'bz;
endmodule
