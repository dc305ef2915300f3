// Small register FIFO that cuts a ready path between two units
module ring_skid #(
    parameter int WIDTH = 32,
    // With LATE set, a word accepted through in_ready arrives on in_valid a cycle later and must be
    // taken then, so the FIFO keeps a third entry for it.
    parameter bit LATE  = 1'b0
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

    // Fill level as flags: at least one, two or three entries
    logic             one;
    logic             two;
    logic             three;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    logic             push;
    logic             pop;

    assign out_valid = one;
    assign push      = in_valid && (LATE || in_ready);
    assign pop       = one && out_ready;

    // Each entry loads either the input or the entry behind it, so the output register sees one
    // two-way choice.
    always_ff @(posedge clk) begin
        if (!one || pop)
            out_data <= two ? second : in_data;
        if ((one && !two && !pop) || (pop && two))
            second <= three ? third : in_data;
        if (LATE && ((two && !three && !pop) || (three && pop)))
            third <= in_data;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            one      <= 1'b0;
            two      <= 1'b0;
            three    <= 1'b0;
            in_ready <= 1'b1;
        end else if (flush) begin
            one      <= 1'b0;
            two      <= 1'b0;
            three    <= 1'b0;
            in_ready <= 1'b1;
        end else begin
            // The pop, which comes late, picks between two precomputed outcomes
            one      <= pop ? (push || two) : (push || one);
            two      <= pop ? (push ? two : three) : (push ? one : two);
            three    <= LATE && (pop ? (push && three) : (push ? two : three));
            in_ready <= pop ? !(push ? two : three) : !(push ? one : two);
        end
    end

endmodule
