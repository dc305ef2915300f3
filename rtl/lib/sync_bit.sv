// Two-flop synchronizer for a quasi-static or level signal
// Both flops also start at RESET_VALUE, so an instance whose rst is tied low
// is defined from configuration on.
/* verilator lint_off PROCASSINIT */
module sync_bit #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q = RESET_VALUE
);

    logic [WIDTH-1:0] meta = RESET_VALUE;
    /* verilator lint_on PROCASSINIT */

    // Keep stops synthesis merging the synchronizers of several receivers of
    // one signal into a single pair of flops that would then fan out across
    // the device.
    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            meta <= RESET_VALUE;
            q    <= RESET_VALUE;
        end else begin
            meta <= d;
            q    <= meta;
        end
    end

endmodule
