// A stall flag crossing to a slow clock, compared in front of its synchronizer or registered first
module stall_flag #(parameter bit REGISTERED = 1'b0) (
    input  logic fast_clk,
    input  logic slow_clk,
    input  logic moving,
    output logic stalled
);

    logic [13:0] count = '0;
    logic        flag;

    always_ff @(posedge fast_clk)
        count <= moving ? '0 : count + 14'(count != 14'd12500);

    if (REGISTERED) begin : g_registered
        always_ff @(posedge fast_clk)
            flag <= count == 14'd12500;
    end else begin : g_compare
        assign flag = count == 14'd12500;
    end

    sync_bit stall_sync (.clk(slow_clk), .rst(1'b0), .d(flag), .q(stalled));

endmodule
