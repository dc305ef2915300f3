// One-entry valid/ready register slice with a registered ready.
// Both directions leave from flops, so the slice cuts a long path at the cost
// of one cycle and of accepting at most one transfer every second cycle.
module register_slice #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] in_data,
    input  logic             in_valid,
    output logic             in_ready,
    output logic [WIDTH-1:0] out_data,
    output logic             out_valid,
    input  logic             out_ready
);

    assign in_ready = !out_valid;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            out_valid <= 1'b0;
        else if (out_valid)
            out_valid <= !out_ready;
        else
            out_valid <= in_valid;
    end

    // An empty slice loads whatever is offered, so the sender's valid, which
    // comes from across the die, never reaches the enables of the data flops.
    always_ff @(posedge clk) begin
        if (!out_valid)
            out_data <= in_data;
    end

endmodule
