// Register stage behind a first-word fall-through FIFO, same clock. The FIFO
// is read whenever a slot is free, so the consumer's read decision, which
// depends on the word itself, never reaches the FIFO's RAM address. With
// STAGES above zero, the word read first passes that many plain flops with no
// select in front of them, which takes a block RAM's output delay off the slot
// select and lets the first flop sit beside the RAM, and one more slot per
// stage keeps one word a cycle flowing.
module read_ahead #(
    parameter int WIDTH  = 18,
    parameter int STAGES = 0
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

    localparam int SLOTS   = STAGES + 2;
    localparam int COUNT_W = $clog2(SLOTS + 1);

    logic [WIDTH-1:0]   slot [SLOTS];
    logic [WIDTH-1:0]   slot_kept [SLOTS];
    logic [WIDTH-1:0]   slot_moved [SLOTS];
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_next;
    logic [COUNT_W-1:0] held_next;
    logic               take;
    logic               push;
    logic               fill;
    logic [WIDTH-1:0]   push_data;
    logic               room;
    logic               filled;

    assign out_data   = slot[0];
    assign out_valid  = filled;
    assign take       = out_read && out_valid;
    assign count_next = flush ? '0 : count + COUNT_W'(push) - COUNT_W'(take);

    // The read request leaves from a flop of its own, settled a cycle ahead
    // from the next count and the words in flight, so the FIFO's address and
    // valid logic never wait on the consumer or on count, whose slot-select
    // loads pull it away.
    assign in_read = in_valid && room;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            room <= 1'b1;
        else
            room <= held_next <= COUNT_W'(SLOTS - 1);
    end

    // Input flops
    if (STAGES > 0) begin : g_staged
        logic [WIDTH-1:0]  stage [STAGES];
        logic [STAGES-1:0] stage_valid;

        always_ff @(posedge clk) begin
            stage[0] <= in_data;
            for (int k = 1; k < STAGES; k++)
                stage[k] <= stage[k - 1];
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                stage_valid <= '0;
            else if (flush)
                stage_valid <= '0;
            else
                stage_valid <= STAGES'({stage_valid, in_read});
        end

        // Count and words in flight in the coming cycle
        always_comb begin
            held_next = count_next + COUNT_W'(in_read && !flush);
            for (int k = 0; k + 1 < STAGES; k++)
                held_next = held_next + COUNT_W'(stage_valid[k] && !flush);
        end

        assign push      = stage_valid[STAGES - 1] && !flush;
        assign fill      = stage_valid[STAGES - 1];
        assign push_data = stage[STAGES - 1];
    end else begin : g_direct
        assign held_next = count_next;
        assign push      = in_read;
        assign fill      = in_read;
        assign push_data = in_data;
    end

    // Slots. Both choices of each slot are formed from flops, so take only
    // picks one. A flush empties the count and the slots are then never read,
    // so they follow the word without the flush.
    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            slot_kept[i]  = fill && count == COUNT_W'(i) ? push_data : slot[i];
            slot_moved[i] = fill && count == COUNT_W'(i + 1) ? push_data
                                                             : slot[i + 1 < SLOTS ? i + 1 : i];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < SLOTS; i++)
            slot[i] <= take ? slot_moved[i] : slot_kept[i];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            count  <= '0;
            filled <= 1'b0;
        end else begin
            count  <= count_next;
            filled <= count_next != '0;
        end
    end

endmodule
