// Reset asserted asynchronously, released on the second edge of clk
// Both flops start set, as GSR leaves them in the device, so the domain also
// begins in reset in simulation.
/* verilator lint_off PROCASSINIT */
module reset_sync (
    input  logic clk,
    input  logic rst_in,
    output logic rst_out = 1'b1
);

    logic stage = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge clk or posedge rst_in) begin
        if (rst_in) begin
            stage   <= 1'b1;
            rst_out <= 1'b1;
        end else begin
            stage   <= 1'b0;
            rst_out <= stage;
        end
    end

endmodule
