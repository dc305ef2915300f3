// Single-clock FIFO in distributed RAM with a registered head word
module sdram_fifo #(
    parameter int WIDTH  = 32,
    parameter int ADDR_W = 6
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              push,
    input  logic [WIDTH-1:0]  push_data,
    input  logic              pop,
    output logic [WIDTH-1:0]  head,
    output logic              empty,
    output logic              full
);

    (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [1 << ADDR_W];
    logic [ADDR_W:0]  write_ptr;
    logic [ADDR_W:0]  read_ptr;
    logic             head_valid;
    logic             stored_empty;
    logic             advance;
    logic             refill;

    // The head register loads whenever it is free, whether or not a word is
    // stored, which keeps the stored-empty test off its enable.
    assign stored_empty = write_ptr == read_ptr;
    assign advance      = !head_valid || pop;
    assign refill       = advance && !stored_empty;

    always_ff @(posedge clk) begin
        if (push && !full)
            mem[write_ptr[ADDR_W-1:0]] <= push_data;
        if (advance)
            head <= mem[read_ptr[ADDR_W-1:0]];
    end

    // full is registered and ignores this cycle's refill, so it may hold one
    // cycle longer than needed but never lets a push overwrite a word.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_ptr  <= '0;
            read_ptr   <= '0;
            head_valid <= 1'b0;
            full       <= 1'b0;
        end else begin
            full <= (ADDR_W + 1)'(write_ptr - read_ptr + (ADDR_W + 1)'(push && !full)) == (ADDR_W + 1)'(1 << ADDR_W);
            if (push && !full)
                write_ptr <= write_ptr + 1'b1;
            if (refill) begin
                read_ptr   <= read_ptr + 1'b1;
                head_valid <= 1'b1;
            end else if (pop) begin
                head_valid <= 1'b0;
            end
        end
    end

    assign empty = !head_valid;

endmodule
