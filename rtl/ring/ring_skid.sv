// Two-entry register FIFO that cuts a ready path between two units
module ring_skid #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             flush,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic [WIDTH-1:0] second;
    logic [1:0]       count;
    logic             push;
    logic             pop;

    assign in_ready  = count != 2'd2;
    assign out_valid = count != 2'd0;
    assign push      = in_valid && in_ready;
    assign pop       = out_valid && out_ready;

    always_ff @(posedge clk) begin
        if (push && (count == 2'd0 || (count == 2'd1 && pop)))
            out_data <= in_data;
        else if (pop)
            out_data <= second;
        if (push && count != 2'd0 && !pop)
            second <= in_data;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            count <= '0;
        else if (flush)
            count <= '0;
        else
            count <= count + 2'(push) - 2'(pop);
    end

endmodule
