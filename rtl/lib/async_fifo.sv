// Dual-clock FIFO with gray-coded pointers and first-word fall-through output
//
// A reset of either side flushes both sides through a handshake on the two
// clocks, and no flop in here is reset asynchronously. Each side freezes on its
// own clock once it sees either reset (full to the writer, empty to the reader,
// in-reset flag up). The write side then raises wr_hold, the read side clears
// its pointer and answers with read_done, and the write side clears its own
// pointer and thaws, which lets the read side thaw. Each pointer jumps only
// while the other side is frozen, and every output is made from registers of
// the domain that reads it.
module async_fifo #(
    parameter int WIDTH  = 36,
    parameter int ADDR_W = 9
) (
    input  logic              wr_clk,
    input  logic              wr_rst,
    input  logic              wr_en,
    input  logic [WIDTH-1:0]  wr_data,
    output logic              wr_full,
    output logic [ADDR_W:0]   wr_level,
    output logic              wr_in_reset,

    input  logic              rd_clk,
    input  logic              rd_rst,
    input  logic              rd_en,
    output logic [WIDTH-1:0]  rd_data,
    output logic              rd_valid,
    output logic              rd_in_reset
);

    localparam int DEPTH = 1 << ADDR_W;

    function automatic logic [ADDR_W:0] bin2gray(input logic [ADDR_W:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [ADDR_W:0] gray2bin(input logic [ADDR_W:0] g);
        logic [ADDR_W:0] b;
        b[ADDR_W] = g[ADDR_W];
        for (int i = ADDR_W - 1; i >= 0; i--)
            b[i] = b[i + 1] ^ g[i];
        return b;
    endfunction

    logic [WIDTH-1:0] mem [DEPTH];

    // Reset requests
    // reset_sync catches a pulse of either side however short, but its output
    // rises asynchronously, so two more flops stand between it and the logic.
    logic either_rst;
    logic wr_caught;
    logic rd_caught;
    logic wr_request;
    logic rd_request;

    assign either_rst = wr_rst | rd_rst;

    reset_sync wr_catch (.clk(wr_clk), .rst_in(either_rst), .rst_out(wr_caught));
    reset_sync rd_catch (.clk(rd_clk), .rst_in(either_rst), .rst_out(rd_caught));

    sync_bit #(.RESET_VALUE(1'b1)) wr_request_sync (.clk(wr_clk), .rst(1'b0), .d(wr_caught), .q(wr_request));
    sync_bit #(.RESET_VALUE(1'b1)) rd_request_sync (.clk(rd_clk), .rst(1'b0), .d(rd_caught), .q(rd_request));

    // Every flop below starts from its initial value at configuration
    /* verilator lint_off PROCASSINIT */

    // Write side
    logic              wr_freeze      = 1'b1;
    logic              wr_hold        = 1'b0;
    logic              done_seen_last = 1'b0;
    logic [ADDR_W:0]   wptr_bin       = '0;
    logic [ADDR_W:0]   wptr_gray      = '0;
    logic [ADDR_W:0]   level          = '0;

    logic              read_done;
    logic              done_seen;
    logic              wr_clear;
    logic              wr_release;
    logic              wr_freeze_next;
    logic [ADDR_W:0]   rptr_gray;
    logic [ADDR_W:0]   rptr_gray_at_wr;
    logic [ADDR_W:0]   full_gray;
    logic              do_write;

    sync_bit read_done_sync (.clk(wr_clk), .rst(1'b0), .d(read_done), .q(done_seen));

    sync_bit #(.WIDTH(ADDR_W + 1)) rptr_sync (
        .clk(wr_clk), .rst(1'b0), .d(rptr_gray), .q(rptr_gray_at_wr)
    );

    // read_done must be seen low before wr_hold rises and high on two samples
    // before the freeze ends. The second sample gives the cleared read pointer
    // a full cycle to settle in rptr_sync, and puts a cycle between clearing
    // the write pointer and dropping wr_hold, for the same reason on the other side.
    assign wr_clear       = wr_hold && done_seen;
    assign wr_release     = wr_hold && done_seen && done_seen_last && !wr_request;
    assign wr_freeze_next = wr_request || (wr_freeze && !wr_release);

    assign full_gray = {~rptr_gray_at_wr[ADDR_W:ADDR_W-1], rptr_gray_at_wr[ADDR_W-2:0]};
    assign wr_full   = wr_freeze || (wptr_gray == full_gray);
    assign do_write  = wr_en && !wr_full;

    always_ff @(posedge wr_clk) begin
        if (do_write)
            mem[wptr_bin[ADDR_W-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk) begin
        done_seen_last <= done_seen;
        wr_freeze      <= wr_freeze_next;

        if (wr_release)
            wr_hold <= 1'b0;
        else if (wr_freeze && !done_seen && !done_seen_last)
            wr_hold <= 1'b1;

        if (wr_clear) begin
            wptr_bin  <= '0;
            wptr_gray <= '0;
        end else if (do_write) begin
            wptr_bin  <= wptr_bin + 1'b1;
            wptr_gray <= bin2gray(wptr_bin + 1'b1);
        end

        // Registered from the next write pointer and the current read
        // pointer, so it can only overstate the fill
        if (wr_freeze_next)
            level <= '0;
        else
            level <= wptr_bin + (ADDR_W + 1)'(do_write) - gray2bin(rptr_gray_at_wr);
    end

    assign wr_level    = level;
    assign wr_in_reset = wr_freeze;

    // Read side
    logic              rd_freeze      = 1'b1;
    logic              flushed        = 1'b0;
    logic              read_cleared      = 1'b0;
    logic              done           = 1'b0;
    logic              hold_seen_last = 1'b0;
    logic              valid_reg      = 1'b0;
    logic [ADDR_W-1:0] rptr_addr      = '0;
    logic [ADDR_W:0]   rptr_plus_one  = (ADDR_W + 1)'(1);
    logic [ADDR_W:0]   rptr_gray_reg  = '0;

    /* verilator lint_on PROCASSINIT */

    logic              hold_seen;
    logic              clear_read;
    logic              rd_release;
    logic              rd_freeze_next;
    logic [ADDR_W:0]   wptr_gray_at_rd;
    logic [ADDR_W:0]   rptr_gray_next;
    logic              do_read;

    sync_bit write_hold_sync (.clk(rd_clk), .rst(1'b0), .d(wr_hold), .q(hold_seen));

    sync_bit #(.WIDTH(ADDR_W + 1)) wptr_sync (
        .clk(rd_clk), .rst(1'b0), .d(wptr_gray), .q(wptr_gray_at_rd)
    );

    // The pointer is cleared on the second sample of the hold, when the read
    // side is already frozen. With the write clock stopped in reset there is no
    // hold to answer, so the read side stays frozen until that clock runs again.
    assign clear_read     = hold_seen && hold_seen_last && !read_cleared;
    assign rd_release     = flushed && !hold_seen && !rd_request;
    assign rd_freeze_next = rd_request || hold_seen || (rd_freeze && !rd_release);

    assign rptr_gray      = rptr_gray_reg;
    assign read_done      = done;
    assign do_read        = rd_en && valid_reg;
    assign rptr_gray_next = do_read ? bin2gray(rptr_plus_one) : rptr_gray_reg;

    // The RAM is read every cycle at the next pointer, so the output always
    // shows the head word. A word becomes visible only after its pointer has
    // crossed, by which time its RAM write is at least one cycle old.
    always_ff @(posedge rd_clk) begin
        rd_data <= mem[do_read ? rptr_plus_one[ADDR_W-1:0] : rptr_addr];
    end

    // done follows read_cleared a cycle later, so the cleared pointer always
    // leaves before the answer that releases the writer.
    always_ff @(posedge rd_clk) begin
        hold_seen_last <= hold_seen;
        rd_freeze      <= rd_freeze_next;
        done           <= read_cleared && hold_seen;

        if (!hold_seen)
            read_cleared <= 1'b0;
        else if (clear_read)
            read_cleared <= 1'b1;

        if (rd_release)
            flushed <= 1'b0;
        else if (clear_read)
            flushed <= 1'b1;

        if (clear_read) begin
            rptr_addr     <= '0;
            rptr_gray_reg <= '0;
            rptr_plus_one <= (ADDR_W + 1)'(1);
        end else if (do_read) begin
            rptr_addr     <= rptr_plus_one[ADDR_W-1:0];
            rptr_gray_reg <= rptr_gray_next;
            rptr_plus_one <= rptr_plus_one + 1'b1;
        end

        valid_reg <= !rd_freeze_next && rptr_gray_next != wptr_gray_at_rd;
    end

    assign rd_valid    = valid_reg;
    assign rd_in_reset = rd_freeze;

endmodule
