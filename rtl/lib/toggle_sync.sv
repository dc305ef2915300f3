// Event crossing: a source pulse flips a toggle, the destination turns each flip back into a pulse
//
// Reset rule: neither side's reset touches the toggle or its copies, so a reset
// of one side alone leaves both sides agreeing and can never show a flip. A
// reset only masks events. A source pulse is dropped from the moment src_rst
// rises until two source cycles after it falls. The destination gives no pulse
// from two cycles after dst_rst rises until four cycles after it falls, while
// its copy keeps following the toggle so that nothing is pending at the
// release. Source pulses must be at least three destination cycles apart.
module toggle_sync (
    input  logic src_clk,
    input  logic src_rst,
    input  logic src_pulse,
    input  logic dst_clk,
    input  logic dst_rst,
    output logic dst_pulse
);

    /* verilator lint_off PROCASSINIT */
    logic src_toggle      = 1'b0;
    logic dst_toggle_last = 1'b0;
    /* verilator lint_on PROCASSINIT */

    logic src_held;
    logic dst_caught;
    logic dst_held;
    logic dst_toggle;

    // Source. The held level rises asynchronously, but the toggle flop is its
    // only reader and the toggle is read only through the destination's
    // synchronizer, so a pulse in the cycle of the rise is simply counted or not.
    reset_sync src_reset (.clk(src_clk), .rst_in(src_rst), .rst_out(src_held));

    always_ff @(posedge src_clk) begin
        if (src_pulse && !src_held)
            src_toggle <= !src_toggle;
    end

    // Destination
    reset_sync dst_reset (.clk(dst_clk), .rst_in(dst_rst), .rst_out(dst_caught));

    sync_bit #(.RESET_VALUE(1'b1)) held_sync (.clk(dst_clk), .rst(1'b0), .d(dst_caught), .q(dst_held));

    sync_bit sync (.clk(dst_clk), .rst(1'b0), .d(src_toggle), .q(dst_toggle));

    always_ff @(posedge dst_clk) begin
        dst_toggle_last <= dst_toggle;
    end

    assign dst_pulse = (dst_toggle ^ dst_toggle_last) && !dst_held;

endmodule
