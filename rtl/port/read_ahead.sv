// Register stage behind a first-word fall-through FIFO, same clock. The FIFO
// is read whenever a slot is free, so the consumer's read decision, which
// depends on the word itself, never reaches the FIFO's RAM address. With
// REGISTERED set, the word read first lands in a plain flop with no select in
// front of it, which takes a block RAM's output delay off the slot select,
// and a third slot keeps one word a cycle flowing.
module read_ahead #(
    parameter int WIDTH      = 18,
    parameter bit REGISTERED = 1'b0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             flush,
    input  logic [WIDTH-1:0] in_data,
    input  logic             in_valid,
    output logic             in_read,
    output logic [WIDTH-1:0] out_data,
    output logic             out_valid,
    input  logic             out_read
);

    localparam int SLOTS = REGISTERED ? 3 : 2;

    logic [WIDTH-1:0] slot [SLOTS];
    logic [1:0]       count;
    logic             take;
    logic             push;
    logic [WIDTH-1:0] push_data;
    logic [1:0]       place;

    assign out_data  = slot[0];
    assign out_valid = count != 2'd0;
    assign take      = out_read && out_valid;
    assign place     = count - 2'(take);

    // Input flop
    if (REGISTERED) begin : g_registered
        logic [WIDTH-1:0] word;
        logic             word_valid;

        always_ff @(posedge clk)
            word <= in_data;

        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                word_valid <= 1'b0;
            else
                word_valid <= in_read && !flush;
        end

        assign in_read   = in_valid && 3'(count) + 3'(word_valid) <= 3'd2;
        assign push      = word_valid && !flush;
        assign push_data = word;
    end else begin : g_direct
        assign in_read   = in_valid && count != 2'd2;
        assign push      = in_read;
        assign push_data = in_data;
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < SLOTS; i++) begin
            if (push && place == 2'(i))
                slot[i] <= push_data;
            else if (take && i + 1 < SLOTS)
                slot[i] <= slot[i + 1 < SLOTS ? i + 1 : i];
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            count <= '0;
        else if (flush)
            count <= '0;
        else
            count <= count + 2'(push) - 2'(take);
    end

endmodule
