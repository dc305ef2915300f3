// Dual-clock buffer that the write side fills a record at a time
//
// A record opens with a head slot at the committed end, its words follow, and
// the commit writes the head slot last and publishes the whole record. A start
// in the commit cycle commits first and opens behind it. A record that meets a
// full buffer, or a reset of either side, is never published and its space is
// reused. The published end jumps by a whole record, so it crosses as a binary
// value under a toggle handshake rather than as a gray count. Each side
// flushes when either resets, and each in-reset flag is a register of the
// domain that reads it.
module record_fifo #(
    parameter int WIDTH  = 36,
    parameter int ADDR_W = 10
) (
    input  logic             wr_clk,
    input  logic             wr_rst,
    input  logic             wr_start,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    input  logic             wr_commit,
    input  logic [WIDTH-1:0] wr_head,
    output logic             wr_open,
    output logic             wr_in_reset,

    input  logic             rd_clk,
    input  logic             rd_rst,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_valid,
    output logic             rd_in_reset
);

    function automatic logic [ADDR_W:0] binary_to_gray(input logic [ADDR_W:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [ADDR_W:0] gray_to_binary(input logic [ADDR_W:0] gray);
        logic [ADDR_W:0] value;
        value[ADDR_W] = gray[ADDR_W];
        for (int i = ADDR_W - 1; i >= 0; i--)
            value[i] = value[i + 1] ^ gray[i];
        return value;
    endfunction

    // A pointer DEPTH words ahead of the read pointer has no room behind it
    function automatic logic at_limit(input logic [ADDR_W:0] pointer, input logic [ADDR_W:0] read);
        return pointer == {~read[ADDR_W], read[ADDR_W-1:0]};
    endfunction

    logic [WIDTH-1:0] mem [1 << ADDR_W];

    // Own resets
    logic wr_own_rst;
    logic rd_own_rst;

    reset_sync write_reset (.clk(wr_clk), .rst_in(wr_rst), .rst_out(wr_own_rst));
    reset_sync read_reset (.clk(rd_clk), .rst_in(rd_rst), .rst_out(rd_own_rst));

    // Hold of each side. The write side follows the read side's own reset, and
    // the read side follows the write side's hold, so the read side always
    // leaves its hold after the write side has flushed and left its own. A
    // side's own reset sets its hold at once, but everything that reads the
    // flag is in that reset too. The stretch in reset_sync keeps every reset
    // long enough for a clock of similar speed on the other side to see it.
    logic wr_hold;
    logic rd_hold;
    logic read_reset_at_wr;
    logic write_hold_at_rd;
    logic read_hold_at_wr;

    sync_bit #(.RESET_VALUE(1'b1)) read_reset_sync (
        .clk(wr_clk), .rst(wr_own_rst), .d(rd_own_rst), .q(read_reset_at_wr)
    );

    sync_bit #(.RESET_VALUE(1'b1)) write_hold_sync (
        .clk(rd_clk), .rst(rd_own_rst), .d(wr_hold), .q(write_hold_at_rd)
    );

    sync_bit #(.RESET_VALUE(1'b1)) read_hold_sync (
        .clk(wr_clk), .rst(wr_own_rst), .d(rd_hold), .q(read_hold_at_wr)
    );

    always_ff @(posedge wr_clk or posedge wr_own_rst) begin
        if (wr_own_rst)
            wr_hold <= 1'b1;
        else
            wr_hold <= read_reset_at_wr;
    end

    always_ff @(posedge rd_clk or posedge rd_own_rst) begin
        if (rd_own_rst)
            rd_hold <= 1'b1;
        else
            rd_hold <= write_hold_at_rd;
    end

    assign wr_in_reset = wr_hold;
    assign rd_in_reset = rd_hold;

    // Read pointer seen by the writer. It can lag, which only understates the
    // room. While the read side flushes it may be sampled mid-jump, but the
    // write side is then about to flush as well and nothing it writes survives.
    logic [ADDR_W:0] read_gray;
    logic [ADDR_W:0] read_gray_at_wr;
    logic [ADDR_W:0] read_at_wr;

    sync_bit #(.WIDTH(ADDR_W + 1)) read_pointer_sync (
        .clk(wr_clk), .rst(wr_own_rst), .d(read_gray), .q(read_gray_at_wr)
    );

    always_ff @(posedge wr_clk or posedge wr_own_rst) begin
        if (wr_own_rst)
            read_at_wr <= '0;
        else
            read_at_wr <= gray_to_binary(read_gray_at_wr);
    end

    // Record being written
    logic [ADDR_W:0] committed;
    logic [ADDR_W-1:0] head_addr;
    logic [ADDR_W:0] write_addr;
    logic            open;
    logic            head_fits;
    logic            data_fits;
    logic            commit_now;

    assign head_fits  = !at_limit(committed, read_at_wr);
    assign data_fits  = !at_limit(write_addr, read_at_wr);
    assign wr_open    = open && !wr_hold;
    assign commit_now = wr_commit && open;

    always_ff @(posedge wr_clk or posedge wr_own_rst) begin
        if (wr_own_rst) begin
            committed  <= '0;
            head_addr  <= '0;
            write_addr <= '0;
            open       <= 1'b0;
        end else if (wr_hold) begin
            committed  <= '0;
            head_addr  <= '0;
            write_addr <= '0;
            open       <= 1'b0;
        end else if (wr_start && commit_now) begin
            // A one-byte gap and a one-byte preamble put the next start in
            // the commit cycle. We commit first and open the new head slot
            // right behind the record, where data_fits is its room check.
            committed  <= write_addr;
            open       <= data_fits;
            head_addr  <= write_addr[ADDR_W-1:0];
            write_addr <= write_addr + 1'b1;
        end else if (wr_start) begin
            open       <= head_fits;
            head_addr  <= committed[ADDR_W-1:0];
            write_addr <= committed + 1'b1;
        end else if (wr_en && open) begin
            if (data_fits)
                write_addr <= write_addr + 1'b1;
            else
                open <= 1'b0;
        end else if (commit_now) begin
            committed <= write_addr;
            open      <= 1'b0;
        end
    end

    // The RAM write is registered to keep the room compare off the block
    // RAM's address. It lands a cycle after the commit, still well ahead of
    // the publication. The head of a record committed beside a start is
    // still written, at the old head_addr.
    logic              ram_write;
    logic [ADDR_W-1:0] ram_addr;
    logic [WIDTH-1:0]  ram_data;

    always_ff @(posedge wr_clk or posedge wr_own_rst) begin
        if (wr_own_rst)
            ram_write <= 1'b0;
        else
            ram_write <= wr_open && ((wr_en && data_fits && !wr_start) || wr_commit);
    end

    always_ff @(posedge wr_clk) begin
        ram_addr <= wr_en ? write_addr[ADDR_W-1:0] : head_addr;
        ram_data <= wr_en ? wr_data : wr_head;
    end

    always_ff @(posedge wr_clk) begin
        if (ram_write)
            mem[ram_addr] <= ram_data;
    end

    // Publication. The pointer and toggle have no reset so that a reset of
    // either side can never show the other a false toggle or a moving pointer.
    // After a hold we send again, because the read side has flushed to zero
    // whatever it last took.
    /* verilator lint_off PROCASSINIT */
    logic [ADDR_W:0] publish_pointer = '0;
    logic            publish_toggle  = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic            publish_blocked;
    logic            publish_again;
    logic            publish_now;
    logic            taken_toggle;
    logic            taken_at_wr;

    sync_bit taken_sync (.clk(wr_clk), .rst(1'b0), .d(taken_toggle), .q(taken_at_wr));

    // We publish only after seeing the read side leave its hold. The toggle
    // crosses a cycle slower than the hold, so an earlier publication would
    // still be taken, but with no margin beyond that cycle.
    assign publish_blocked = wr_hold || read_hold_at_wr;
    assign publish_now     = !publish_blocked && taken_at_wr == publish_toggle &&
                             (committed != publish_pointer || publish_again);

    always_ff @(posedge wr_clk) begin
        if (publish_now) begin
            publish_pointer <= committed;
            publish_toggle  <= !publish_toggle;
        end
    end

    always_ff @(posedge wr_clk or posedge wr_own_rst) begin
        if (wr_own_rst)
            publish_again <= 1'b1;
        else if (publish_blocked)
            publish_again <= 1'b1;
        else if (publish_now)
            publish_again <= 1'b0;
    end

    // The pointer is taken two cycles after its toggle has passed the
    // synchronizer, so the pointer bits may arrive up to a cycle later than
    // the toggle. The writer holds the pointer until the toggle comes back.
    logic            toggle_at_rd;
    logic [ADDR_W:0] pointer_at_rd;
    /* verilator lint_off PROCASSINIT */
    logic            toggle_seen    = 1'b0;
    logic            toggle_settled = 1'b0;
    logic            toggle_taken   = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic            take_pointer;

    sync_bit publish_sync (.clk(rd_clk), .rst(1'b0), .d(publish_toggle), .q(toggle_at_rd));

    sync_bit #(.WIDTH(ADDR_W + 1)) pointer_sync (
        .clk(rd_clk), .rst(1'b0), .d(publish_pointer), .q(pointer_at_rd)
    );

    always_ff @(posedge rd_clk) begin
        toggle_seen    <= toggle_at_rd;
        toggle_settled <= toggle_seen;
        toggle_taken   <= toggle_settled;
    end

    assign take_pointer = toggle_settled != toggle_taken;
    assign taken_toggle = toggle_taken;

    // Read side. A toggle that arrives during the hold carries an end from
    // before the flush, so it is acknowledged and ignored.
    logic [ADDR_W:0] published;
    logic [ADDR_W:0] read_pointer;
    logic [ADDR_W:0] read_next;
    logic            valid_reg;
    logic            do_read;
    logic [ADDR_W:0] read_after;

    assign rd_valid   = valid_reg;
    assign do_read    = rd_en && valid_reg;
    assign read_after = do_read ? read_next : read_pointer;

    // The RAM is read every cycle at the next pointer, so the output always
    // shows the head word. A word is read only after the end behind it has
    // crossed, several cycles after its RAM write.
    always_ff @(posedge rd_clk) begin
        rd_data <= mem[read_after[ADDR_W-1:0]];
    end

    always_ff @(posedge rd_clk or posedge rd_own_rst) begin
        if (rd_own_rst) begin
            published    <= '0;
            read_pointer <= '0;
            read_next    <= (ADDR_W + 1)'(1);
            read_gray    <= '0;
            valid_reg    <= 1'b0;
        end else if (rd_hold) begin
            published    <= '0;
            read_pointer <= '0;
            read_next    <= (ADDR_W + 1)'(1);
            read_gray    <= '0;
            valid_reg    <= 1'b0;
        end else begin
            if (take_pointer)
                published <= pointer_at_rd;
            valid_reg <= read_after != published;
            if (do_read) begin
                read_pointer <= read_next;
                read_next    <= read_next + 1'b1;
                read_gray    <= binary_to_gray(read_next);
            end
        end
    end

endmodule
