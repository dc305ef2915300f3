// Fabric stand-ins for IDDRX1F, ODDRX1F and DELAYG, read only for out-of-context timing
//
// nextpnr packs the DDR and delay cells into the I/O tiles of their pads, and
// an out-of-context run has no pads, so it refuses them. For that run we
// replace each DDR cell by flops on the same clock edges and each delay by a
// wire, which keeps the fabric paths into and out of the I/O registers in the
// timing report. The real cells are used everywhere else, and their own pin
// timing belongs to the I/O budget.
`ifdef PORT_OOC_STANDIN

/* verilator lint_off DECLFILENAME */
module IDDRX1F (
    input  logic D,
    input  logic SCLK,
    input  logic RST,
    output logic Q0,
    output logic Q1
);

    logic rise_sample;
    logic fall_sample;

    always_ff @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0          <= rise_sample;
            Q1          <= fall_sample;
        end
    end

    always_ff @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;
    end

endmodule

module ODDRX1F (
    input  logic SCLK,
    input  logic RST,
    input  logic D0,
    input  logic D1,
    output logic Q
);

    logic high_half;
    logic low_half;

    always_ff @(posedge SCLK or posedge RST) begin
        if (RST) begin
            high_half <= 1'b0;
            low_half  <= 1'b0;
        end else begin
            high_half <= D0;
            low_half  <= D1;
        end
    end

    // one output pin stands for both halves
    assign Q = high_half ^ low_half;

endmodule

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  logic A,
    output logic Z
);

    assign Z = A;

endmodule

/* verilator lint_on DECLFILENAME */

`endif
