// Queue rings in SDRAM: write side, read-ahead, answers, publish path and free list.
// Records are appended to linked page rings and published when the controller reports their last
// word written. Published words are read ahead into a 64-word staging buffer per queue, and a
// request is answered from there once its credit covers the record at the head of the buffer.
// Decisions are taken from registers, and counters and table fields follow their events a cycle
// or more later wherever a lock or a stall keeps the old value from being used.
module ring_control import probe_pkg::*; #(
    parameter int PAGE_BITS   = 9,
    parameter int OFFSET_BITS = 14
) (
    input  logic                  clk,
    input  logic                  rst,

    // Capture words
    input  capture_word_t         capture_word,
    input  logic                  capture_valid,
    output logic                  capture_take,
    input  logic                  capture_cut,
    input  logic [1:0]            capture_bad,

    // Read requests
    input  logic                  request_valid,
    input  logic [2:0]            request_queue,
    input  logic [23:0]           request_credit,
    input  logic                  request_follows,
    output logic                  request_take,

    // Answers to the record FIFO
    output logic                  answer_push,
    output logic [32:0]           answer_word,
    input  logic                  answer_full,
    input  logic                  answer_room,

    // SDRAM controller, through output registers
    output logic                  write_valid,
    input  logic                  write_ready,
    output logic [22:0]           write_addr,
    output logic [31:0]           write_data,
    output logic                  write_last,
    input  logic                  write_done,
    input  logic                  write_done_last,

    output logic                  read_valid,
    input  logic                  read_ready,
    output logic [22:0]           read_addr,
    output logic [15:0]           read_tag,
    input  logic                  read_data_valid,
    input  logic [31:0]           read_data,
    input  logic [15:0]           read_data_tag,

    // Registers
    input  logic                  limit_write,
    input  logic [2:0]            limit_queue,
    input  logic [PAGE_BITS:0]    limit_value,
    input  logic [2:0]            view_queue,
    output logic [PAGE_BITS:0]    view_limit,
    output logic [31:0]           view_drops,
    output logic [PAGE_BITS+OFFSET_BITS:0]      view_occupancy,
    input  logic [2:0]            snapshot_queue,
    output logic [PAGE_BITS+OFFSET_BITS:0]      snapshot_occupancy,
    output logic [7:0][PAGE_BITS:0]             queue_pages,
    output logic [7:0]            queue_ready,
    output logic [PAGE_BITS:0]    free_pages,
    output logic                  rebuild_done,
    output logic                  registers_ready
);

    localparam int PAGES         = 1 << PAGE_BITS;
    localparam int PAGE_WORDS    = 1 << OFFSET_BITS;
    localparam int COUNT_BITS    = PAGE_BITS + OFFSET_BITS + 1;
    localparam int PUBLISH_BITS  = 5;
    localparam int PUBLISH_DEPTH = 1 << PUBLISH_BITS;

    typedef logic [PAGE_BITS-1:0]   page_t;
    typedef logic [OFFSET_BITS:0]   offset_t;
    typedef logic [COUNT_BITS-1:0]  count_t;
    typedef logic [PAGE_BITS:0]     pages_t;
    typedef logic signed [OFFSET_BITS+2:0] change_t;

    // Record length in words from the captured bytes of header word 0. A record is longer than a
    // page when its bytes exceed four per payload word of the page, a compare that runs beside the
    // add rather than after it.
    function automatic offset_t record_length(input logic [15:0] bytes);
        return (18'(bytes) > 18'(4 * (PAGE_WORDS - 4))) ? offset_t'(PAGE_WORDS + 1)
                                                         : offset_t'(17'd4 + ((17'(bytes) + 17'd3) >> 2));
    endfunction

    localparam int STAGE_BITS  = 6;
    localparam int STAGE_WORDS = 1 << STAGE_BITS;

    typedef logic [STAGE_BITS:0] stage_count_t;

    function automatic logic [22:0] word_address(input page_t page, input logic [OFFSET_BITS-1:0] offset);
        return 23'({page, offset});
    endfunction

    // Sum of two operands and a carry in, through one carry chain
    function automatic logic [STAGE_BITS:0] stage_add(input logic [STAGE_BITS:0] a,
                                                      input logic [STAGE_BITS:0] b, input logic carry);
        return (STAGE_BITS + 1)'(({a, 1'b1} + {b, carry}) >> 1);
    endfunction

    // Queue table
    logic    [7:0] q_empty;
    page_t         q_head [8];
    offset_t       q_rd [8];
    // Fields that only the write side changes, in distributed RAM
    page_t         q_tail [8];
    page_t         q_tail_copy [8];
    page_t         q_wr_page [8];
    offset_t       q_wr_off [8];
    count_t  [7:0] q_published;
    pages_t  [7:0] q_pages;

    // Flags of published, a cycle behind it
    logic         [7:0] q_has_data;
    stage_count_t [7:0] q_ready_words;

    // Staging buffers, 64 words per queue in one block RAM. st_room counts the slots not yet
    // promised to a read burst. No block RAM here is read at an address written in the same
    // cycle while the result matters, so all three are mapped without collision logic
    // (no_rw_check), which keeps a LUT off their 4 ns outputs.
    (* no_rw_check *)
    logic [31:0]                 stage_mem [8 * STAGE_WORDS];
    logic [31:0]                 stage_read;
    logic [31:0]                 stage_out;
    logic [STAGE_BITS-1:0]       st_head [8];
    logic [STAGE_BITS-1:0]       st_tail [8];
    stage_count_t [7:0]          st_count;
    stage_count_t [7:0]          st_room;

    // Limits and drop counts in distributed RAM, one copy per reader
    pages_t      limit_mem [8];
    pages_t      limit_view_mem [8];
    logic [31:0] drops_mem [8];
    logic [31:0] drops_view_mem [8];

    // Free list, spare and return register
    (* no_rw_check *)
    page_t  free_mem [PAGES];
    page_t  free_head;
    page_t  free_tail;
    pages_t free_count;
    logic   free_empty;
    logic   free_single;
    page_t  free_out;
    logic   fetching;
    logic   spare_valid;
    page_t  spare;
    logic   return_valid;
    page_t  return_page;
    logic   rebuilding;
    logic   rebuild_regs;
    page_t  rebuild_page;

    // Next-page table
    (* no_rw_check *)
    page_t  next_mem [PAGES];
    page_t  next_read;
    page_t  next_out;
    logic   next_ready;
    logic   next_is_new;
    logic   tail_match;

    // Publish FIFO
    logic [2+OFFSET_BITS+1:0] publish_mem [PUBLISH_DEPTH];
    logic [PUBLISH_BITS:0]    publish_wr;
    logic [PUBLISH_BITS:0]    publish_rd;
    logic [PUBLISH_BITS:0]    publish_fill;
    logic                     publish_room;
    logic                     publish_push;
    logic                     publish_pop;
    logic                     publishing;
    logic [7:0]               publish_hot;
    offset_t                  publish_length;

    assign publish_pop = write_done && write_done_last;

    // Write side
    typedef enum logic [2:0] {
        W_IDLE,
        W_HEADER,
        W_DECIDE,
        W_START,
        W_HEADER_WRITE,
        W_APPEND,
        W_DROP,
        W_ROLL
    } write_state_e;

    write_state_e     ws_state;
    write_state_e     roll_next;
    logic [3:0][31:0] header;
    logic [1:0]       header_count;
    logic             header_last;
    offset_t          header_len;
    logic             header_long;
    logic             header_bare;
    logic [OFFSET_BITS+1:0] header_space;
    logic [2:0]       ws_q;
    logic [7:0]       ws_hot;
    offset_t          ws_len;
    offset_t          ws_left;
    logic             ws_one;
    logic             ws_drop;
    page_t            ws_page;
    offset_t          ws_off;
    logic             ws_alloc;
    page_t            ws_new;
    logic             ws_prev_empty;
    page_t            ws_prev_tail;
    page_t            ws_wr_page;
    offset_t          ws_wr_off;
    logic             ws_reached;

    // Queue view, taken as each header word arrives so that the last one (word 3) names the queue
    logic [2:0]       decide_q;
    logic             decide_empty;
    offset_t          decide_off;
    page_t            decide_page;
    page_t            decide_tail;
    pages_t           decide_pages;
    pages_t           decide_limit;

    // Read side
    typedef enum logic [1:0] {
        R_IDLE,
        R_READ,
        R_UNLINK
    } read_state_e;

    read_state_e          rs_state;
    logic                 rs_unlinking;
    logic [2:0]           rs_q;
    logic [7:0]           rs_hot;
    page_t                rs_head;
    offset_t              rs_rd;
    logic                 rs_last;
    stage_count_t         rs_left;
    logic                 rs_final;
    logic [1:0]           rs_idle;
    logic [2:0]           fetch_q;
    logic [7:0]           fetch_hot;
    logic                 fetch_ready;

    // Answers
    typedef enum logic [1:0] {
        A_IDLE,
        A_LENGTH,
        A_DECIDE,
        A_STREAM
    } answer_state_e;

    answer_state_e        as_state;
    logic                 request_held;
    logic                 request_seen;
    logic [2:0]           request_q;
    logic [7:0]           request_hot;
    logic [24:0]          request_room;
    logic [14:0]          follow_cut;
    logic [STAGE_BITS-1:0] as_head;
    offset_t              as_len;
    offset_t              as_left;
    logic                 as_covered;
    logic [1:0]           as_pipe;
    logic [1:0]           as_pipe_last;
    logic                 as_two;
    logic                 as_one;
    logic                 as_more;
    logic                 as_popped;
    logic [7:0]           popped_hot;

    // View of the requested queue, a cycle behind
    logic                 rq_staged;
    logic                 rq_reading;
    logic                 rq_quiet;
    logic                 rq_nothing;
    stage_count_t         rq_room;
    stage_count_t         rq_count;
    logic [STAGE_BITS+1:0] rq_promised;
    logic                 rq_fetchable;

    // Write side actions in this cycle
    capture_word_t word;
    logic          starting;
    logic          start_link;
    logic          dropping;
    logic          word_take;
    logic          word_write;
    logic          malformed;
    logic          rolling;
    logic          rollback_alloc;
    logic          rollback_empties;
    logic          finishing;
    page_t         write_page;
    offset_t       write_off;
    logic          unlink_onto_new;
    logic          write_risk;
    logic          start_coming;
    logic          roll_coming;
    logic          same_rs;

    assign word = capture_word;

    // The write side sees a cut of the capture FIFO a cycle late. It may still take a word that
    // reached the skid before the cut, which is the same as the cut arriving a cycle later.
    logic cut;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            cut <= 1'b0;
        else
            cut <= capture_cut;
    end

    // The write side is one-hot (ws_at), and ws_state is its encoded view. A start's outcome is
    // settled in W_DECIDE except for the spare, so starting and start_link are one LUT each.
    logic [7:0] ws_at;
    logic       start_plain;
    logic       start_alloc;

    always_comb begin
        ws_state = W_IDLE;
        for (int i = 0; i < 8; i++)
            if (ws_at[i])
                ws_state = write_state_e'(i);
    end

    assign ws_drop    = !(start_plain || (start_alloc && spare_valid));
    assign starting   = ws_at[W_START] && !ws_drop;
    assign start_link = ws_at[W_START] && start_alloc && spare_valid;

    // W_START again, one flop per queue, for the queue table and page counts
    logic [7:0] start_slot;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            start_slot <= '0;
        else
            start_slot <= (ws_at[W_DECIDE] && !cut) ? 8'd1 << decide_q : '0;
    end
    assign dropping   = ws_at[W_START] && ws_drop && !cut;
    assign malformed  = ws_one ? capture_bad[1] : capture_bad[0];
    assign rolling    = ws_at[W_ROLL];

    // Words taken and written in this cycle
    logic valid_now;
    logic take_idle;
    logic take_header;
    logic append_bad;
    logic append_write;
    logic header_write;
    logic header_quit;
    logic header_full;

    // A cut flushes the skid at the edge before cut rises, so a valid word never meets a cut.
    assign valid_now    = capture_valid;
    assign take_idle    = (ws_at[W_IDLE] || ws_at[W_DROP]) && valid_now && !rebuilding;
    assign take_header  = ws_at[W_HEADER] && valid_now;
    // A word that does not break the record is its last one exactly when ws_one is set.
    assign append_bad   = ws_at[W_APPEND] && valid_now && malformed;
    assign append_write = ws_at[W_APPEND] && valid_now && !malformed && write_ready
                          && (!ws_one || publish_room);
    assign header_write = ws_at[W_HEADER_WRITE] && !cut && write_ready && (!ws_one || publish_room);
    assign header_quit  = take_header && word.last && (word.first || word.abort || header_count != 2'd3);
    assign header_full  = take_header && !word.first && header_count == 2'd3 && !(word.last && word.abort);

    assign word_take  = take_idle || take_header || append_bad || append_write;
    assign word_write = header_write || append_write;

    assign capture_take = word_take;
    assign finishing    = ws_one && write_ready && publish_room && !cut
                          && (ws_at[W_HEADER_WRITE] || (ws_at[W_APPEND] && capture_valid && !capture_bad[1]));

    // The write pointer and the publish entry follow the last word a cycle later. The entry is
    // still in place before the controller can report that word written.
    logic    finished;
    page_t   finished_page;
    offset_t finished_off;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            finished      <= 1'b0;
            finished_page <= '0;
            finished_off  <= '0;
        end else begin
            finished      <= finishing;
            finished_page <= write_page;
            finished_off  <= write_off + 1'b1;
        end
    end

    assign publish_push = finished;

    // A start links a page and a rollback unlinks one, each in a state of its own, so the read
    // side holds off that queue from registers alone. A cut or a malformed word only moves the
    // write side to W_ROLL, and the rollback happens there a cycle later.
    assign write_risk   = ws_at[W_START] || ws_at[W_ROLL];
    assign start_coming = ws_at[W_DECIDE] && !cut;
    assign roll_coming  = (ws_at[W_START] && !ws_drop && cut)
                          || ((ws_at[W_HEADER_WRITE] || ws_at[W_APPEND]) && cut) || append_bad;

    // The unlink writes head at this edge, so a rollback also compares with the page it is about
    // to write. Any other way for head to reach the new page has already set ws_reached.
    assign unlink_onto_new  = rs_unlinking && same_rs && next_is_new;
    assign rollback_alloc   = rolling && ws_alloc;
    assign rollback_empties = rollback_alloc && (ws_prev_empty || ws_reached || unlink_onto_new);

    assign write_page = ws_off[OFFSET_BITS] ? ws_new : ws_page;
    assign write_off  = ws_off[OFFSET_BITS] ? '0 : ws_off;

    // Next state, one bit at a time
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ws_at <= 8'd1 << W_IDLE;
        end else begin
            logic first_word;
            first_word = take_idle && word.first && !word.last;

            ws_at[W_IDLE] <= (ws_at[W_IDLE] && !first_word)
                             || (ws_at[W_DROP] && (cut || (take_idle && word.last)))
                             || (ws_at[W_HEADER] && (cut || header_quit))
                             || (ws_at[W_DECIDE] && cut)
                             || (ws_at[W_START] && ws_drop && (header_last || cut))
                             || finishing
                             || (ws_at[W_ROLL] && (cut || roll_next == W_IDLE));
            ws_at[W_HEADER] <= first_word
                               || (ws_at[W_HEADER] && !cut && !header_quit && !header_full)
                               || (ws_at[W_ROLL] && !cut && roll_next == W_HEADER);
            ws_at[W_DECIDE] <= header_full;
            ws_at[W_START] <= ws_at[W_DECIDE] && !cut;
            ws_at[W_HEADER_WRITE] <= (ws_at[W_START] && !ws_drop && !cut)
                                     || (ws_at[W_HEADER_WRITE] && !cut
                                         && !(header_write && (ws_one || header_count == 2'd3)));
            ws_at[W_APPEND] <= (header_write && !ws_one && header_count == 2'd3)
                               || (ws_at[W_APPEND] && !cut && !append_bad && !finishing);
            ws_at[W_DROP] <= (ws_at[W_START] && ws_drop && !header_last && !cut)
                             || (ws_at[W_DROP] && !cut && !(take_idle && (word.first || word.last)))
                             || (ws_at[W_ROLL] && !cut && roll_next == W_DROP);
            ws_at[W_ROLL] <= roll_coming;
        end
    end

    // Registers of the record in progress
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            roll_next     <= W_IDLE;
            header_count  <= '0;
            header_last   <= 1'b0;
            ws_q          <= '0;
            ws_hot        <= 8'd1;
            ws_len        <= '0;
            ws_left       <= '0;
            ws_one        <= 1'b0;
            start_plain   <= 1'b0;
            start_alloc   <= 1'b0;
            ws_page       <= '0;
            ws_off        <= '0;
            ws_alloc      <= 1'b0;
            ws_new        <= '0;
            ws_prev_empty <= 1'b0;
            ws_prev_tail  <= '0;
            ws_wr_page    <= '0;
            ws_wr_off     <= '0;
            ws_reached    <= 1'b0;
        end else begin
            if (take_idle && word.first && !word.last)
                header_count <= 2'd1;
            if (take_header) begin
                if (word.first)
                    header_count <= 2'd1;
                else
                    header_count <= header_count + 1'b1;
                if (header_count == 2'd3)
                    header_last <= word.last;
            end

            if (ws_at[W_DECIDE]) begin
                logic [OFFSET_BITS+2:0] margin;
                logic [PAGE_BITS+1:0]   headroom;
                logic                   need;
                logic                   bad;
                // Compares as subtractions, so that they map to carry chains
                margin   = {1'b0, header_space} - (OFFSET_BITS + 3)'(decide_off);
                headroom = {1'b0, decide_pages} - {1'b0, decide_limit};
                need     = decide_empty || margin[OFFSET_BITS+2];
                bad      = header_long || header_last != header_bare;
                ws_q         <= decide_q;
                ws_hot       <= 8'd1 << decide_q;
                ws_len       <= header_len;
                ws_left      <= header_len;
                ws_one       <= 1'b0;
                start_plain  <= !bad && !need;
                start_alloc  <= !bad && need && headroom[PAGE_BITS+1];
                ws_prev_tail <= decide_tail;
                ws_wr_page   <= decide_page;
                ws_wr_off    <= decide_off;
            end

            // A start goes ahead even when a cut arrives with it, and W_ROLL then takes it back.
            if (ws_at[W_START]) begin
                logic empty_now;
                empty_now      = |(ws_hot & q_empty);
                ws_one        <= ws_len == offset_t'(1);
                ws_alloc      <= !start_plain;
                ws_new        <= spare;
                ws_prev_empty <= empty_now;
                ws_reached    <= 1'b0;
                ws_page       <= empty_now ? spare : ws_wr_page;
                ws_off        <= empty_now ? '0 : ws_wr_off;
                roll_next     <= W_IDLE;
            end

            if (ws_at[W_HEADER_WRITE] || ws_at[W_APPEND]) begin
                if (unlink_onto_new)
                    ws_reached <= 1'b1;
                if (cut)
                    roll_next <= W_IDLE;
                else if (append_bad) begin
                    if (word.first && !word.last) begin
                        header_count <= 2'd1;
                        roll_next    <= W_HEADER;
                    end else begin
                        roll_next <= word.last ? W_IDLE : W_DROP;
                    end
                end
            end

            if (word_write) begin
                ws_page <= write_page;
                ws_off  <= write_off + 1'b1;
                ws_left <= ws_left - 1'b1;
                ws_one  <= ws_left == offset_t'(2);
                if (ws_at[W_HEADER_WRITE])
                    header_count <= header_count + 1'b1;
            end
        end
    end

    // Header words. A first word at the output is always taken in these states, so header[0] is
    // loaded without waiting for the take decision. Words 1 to 3 shift in from the top.
    logic head_load;
    logic header_load;

    assign head_load   = capture_valid && word.first && !cut
                         && (ws_at[W_IDLE] || ws_at[W_DROP] || ws_at[W_HEADER] || ws_at[W_APPEND]);
    assign header_load = capture_valid && !word.first && !cut && ws_at[W_HEADER];

    always_ff @(posedge clk) begin
        if (head_load) begin
            header[0]  <= word.data;
            header_len <= record_length(word.data[31:16]);
        end
        if (header_load)
            header[3:1] <= {word.data, header[3:2]};
        header_space <= (OFFSET_BITS + 2)'(PAGE_WORDS) - {1'b0, header_len};
        header_long  <= header_len > offset_t'(PAGE_WORDS);
        header_bare  <= header_len == offset_t'(4);
    end

    // The write pointer, tail and page count of a queue change only through the write side, and a
    // queue that the read side empties has a full tail page, so a view taken with word 3 gives the
    // same start as one taken later. Pages can only have fallen since.
    always_ff @(posedge clk) begin
        if (header_load) begin
            logic [2:0] x;
            x = word.data[23:21];
            decide_q     <= x;
            decide_empty <= q_empty[x];
            decide_off   <= q_wr_off[x];
            decide_page  <= q_wr_page[x];
            decide_tail  <= q_tail[x];
            decide_pages <= q_pages[x];
            decide_limit <= limit_mem[x];
        end
    end

    assign write_valid = word_write;
    assign write_addr  = word_address(write_page, write_off[OFFSET_BITS-1:0]);
    assign write_data  = ws_at[W_APPEND] ? word.data : header[header_count];
    assign write_last  = ws_one;

    // Queue compares for the stalls, registered from the next values of the queue numbers
    logic [2:0] ws_q_next;

    assign ws_q_next = ws_at[W_DECIDE] ? decide_q : ws_q;

    // Read-ahead: one burst at a time from one queue's read pointer into its staging buffer
    logic         fetch_start;
    logic         fetch_started;
    logic [7:0]   started_hot;
    stage_count_t started_len;
    logic         room_taking;
    logic [7:0]   room_hot;
    stage_count_t room_taken;
    stage_count_t fetch_len;
    logic         data_issue;
    logic         release_issue;
    logic         release_empties;
    logic         cancel_unlink;
    logic         stalled;
    logic         fetch_stalled;
    logic         rs_reading;
    logic [7:0]   fetch_lock;
    logic [7:0]   fetch_ok;
    logic [7:0]   fetchable;
    logic [2:0]   choice;
    logic [2:0]   chosen;
    stage_count_t chosen_words;
    stage_count_t chosen_room;

    // A burst's queue stays locked while it is read and for two cycles after, until its
    // subtractions from published and room have reached the flags that choose the next burst.
    assign fetch_lock = rs_hot & {8{rs_state != R_IDLE || rs_idle != 2'd2}};

    for (genvar x = 0; x < 8; x++) begin : fetch_flags
        assign fetch_ok[x] = !q_empty[x] && q_has_data[x] && st_room[x] != '0 && !fetch_lock[x];
    end

    // The next burst is chosen three cycles ahead from flags a cycle old. A queue waiting for its
    // answer goes first, and otherwise the pick is the first fetchable queue after the last one
    // started (scan_from), made a cycle earlier still. fetch_ready checks the choice again, and a
    // queue can start no sooner than three cycles after its last start.
    logic [7:0] scan_from;
    logic [2:0] picked;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            picked <= '0;
        end else begin
            logic [7:0] ahead;
            ahead  = fetchable & scan_from;
            picked <= '0;
            for (int i = 7; i >= 0; i--)
                if ((ahead != '0) ? ahead[i] : fetchable[i])
                    picked <= 3'(i);
        end
    end

    assign choice    = (request_seen && as_state == A_IDLE && !rq_staged && rq_fetchable)
                       ? request_q : picked;
    assign fetch_len = chosen_words < chosen_room ? chosen_words : chosen_room;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fetchable     <= '0;
            chosen        <= '0;
            fetch_q       <= '0;
            fetch_hot     <= 8'd1;
            fetch_ready   <= 1'b0;
            chosen_words  <= '0;
            chosen_room   <= '0;
            same_rs       <= 1'b0;
            stalled       <= 1'b0;
            fetch_stalled <= 1'b0;
        end else begin
            fetchable     <= fetch_ok;
            chosen        <= choice;
            fetch_q       <= chosen;
            fetch_hot     <= 8'd1 << chosen;
            fetch_ready   <= fetchable[chosen] && !fetch_start && !fetch_started;
            chosen_words  <= q_ready_words[chosen];
            chosen_room   <= st_room[chosen];
            same_rs       <= fetch_start ? fetch_q == ws_q_next : rs_q == ws_q_next;
            // write_risk of the next cycle on the queue being read and on the one to be fetched
            stalled       <= (start_coming || roll_coming)
                             && (fetch_start ? fetch_q == ws_q_next : rs_q == ws_q_next);
            fetch_stalled <= (start_coming || roll_coming) && chosen == ws_q_next;
        end
    end

    assign fetch_start   = rs_state == R_IDLE && fetch_ready && !fetch_stalled;

    // The last read of a page also waits until next[head] has been through both registers.
    assign data_issue      = rs_reading && read_ready && !stalled && (next_ready || !rs_last);
    assign release_issue   = data_issue && rs_last;
    assign release_empties = release_issue && tail_match;
    assign cancel_unlink   = rollback_empties && rs_unlinking && same_rs;

    assign read_valid = data_issue;
    assign read_addr  = word_address(rs_head, rs_rd[OFFSET_BITS-1:0]);
    assign read_tag   = {1'b0, rs_last, 1'b0, rs_q, 10'(rs_head)};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rs_state      <= R_IDLE;
            rs_reading    <= 1'b0;
            rs_unlinking  <= 1'b0;
            rs_q          <= '0;
            rs_hot        <= 8'd1;
            rs_head       <= '0;
            rs_rd         <= '0;
            rs_last       <= 1'b0;
            rs_left       <= '0;
            rs_final      <= 1'b0;
            rs_idle       <= 2'd2;
            scan_from     <= '1;
            fetch_started <= 1'b0;
            started_hot   <= '0;
            started_len   <= '0;
            room_taking   <= 1'b0;
            room_hot      <= '0;
            room_taken    <= '0;
        end else begin
            if (fetch_start)
                scan_from <= ~((8'd2 << fetch_q) - 8'd1);
            fetch_started <= fetch_start;
            started_hot   <= fetch_hot;
            started_len   <= fetch_len;
            room_taking   <= fetch_started;
            room_hot      <= started_hot;
            room_taken    <= -started_len;

            rs_unlinking <= release_issue && !release_empties;

            if (rs_state != R_IDLE)
                rs_idle <= '0;
            else if (rs_idle != 2'd2)
                rs_idle <= rs_idle + 1'b1;

            case (rs_state)
                R_IDLE:
                    if (fetch_start) begin
                        rs_state   <= R_READ;
                        rs_reading <= 1'b1;
                        rs_q       <= fetch_q;
                        rs_hot     <= fetch_hot;
                        rs_head    <= q_head[fetch_q];
                        rs_rd      <= q_rd[fetch_q];
                        rs_last    <= q_rd[fetch_q] == offset_t'(PAGE_WORDS - 1);
                        rs_left    <= fetch_len;
                        rs_final   <= chosen_words == stage_count_t'(1) || chosen_room == stage_count_t'(1);
                    end
                R_READ:
                    if (data_issue) begin
                        rs_rd    <= rs_rd + 1'b1;
                        rs_last  <= rs_rd == offset_t'(PAGE_WORDS - 2);
                        rs_left  <= rs_left - 1'b1;
                        rs_final <= rs_left == stage_count_t'(2);
                        if (release_issue && !release_empties) begin
                            rs_state   <= R_UNLINK;
                            rs_reading <= 1'b0;
                        end else if (rs_final) begin
                            rs_state   <= R_IDLE;
                            rs_reading <= 1'b0;
                        end
                    end
                default: begin
                    rs_head    <= next_out;
                    rs_rd      <= '0;
                    rs_last    <= 1'b0;
                    rs_state   <= (rs_left == '0 || cancel_unlink) ? R_IDLE : R_READ;
                    rs_reading <= !(rs_left == '0 || cancel_unlink);
                end
            endcase
        end
    end

    // Staging buffers
    logic       stage_write;
    logic [2:0] stage_write_q;
    logic       stage_pop;
    logic       stage_peek;

    assign stage_write   = read_data_valid;
    assign stage_write_q = read_data_tag[12:10];

    always_ff @(posedge clk) begin
        if (stage_write)
            stage_mem[{stage_write_q, st_tail[stage_write_q]}] <= read_data;
        // Head and tail of each staging buffer, cleared by the rebuild after a reset
        if (rebuild_regs || stage_write)
            st_tail[rebuild_regs ? rebuild_page[2:0] : stage_write_q]
                <= rebuild_regs ? '0 : st_tail[stage_write_q] + 1'b1;
        if (rebuild_regs || stage_pop)
            st_head[rebuild_regs ? rebuild_page[2:0] : request_q] <= rebuild_regs ? '0 : as_head + 1'b1;
        stage_read <= stage_mem[{request_q, as_head}];
        stage_out  <= stage_read;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            st_count <= '0;
            st_room  <= {8{stage_count_t'(STAGE_WORDS)}};
        end else begin
            for (int x = 0; x < 8; x++) begin
                logic         into;
                logic         from;
                stage_count_t taken;
                into  = stage_write && stage_write_q == 3'(x);
                from  = stage_pop && request_hot[x];
                taken = (room_taking && room_hot[x]) ? room_taken : '0;
                if (into && !from)
                    st_count[x] <= st_count[x] + 1'b1;
                else if (from && !into)
                    st_count[x] <= st_count[x] - 1'b1;
                // A pop returns its slot to room a cycle late, which only delays a burst.
                st_room[x] <= stage_add(st_room[x], taken, as_popped && popped_hot[x]);
            end
        end
    end

    // Answers
    // A request that follows another to its queue is checked against its credit less our answer
    // to that one (follow_cut holds that answer's words plus the 5 of the smallest record). The
    // two answers then fit in the credit together. After a reset our last answer is unknown and
    // the longest is assumed.
    localparam int LONGEST_ANSWER = 517;

    // A request with nothing staged, nothing promised and nothing published gets "none". Otherwise
    // the length in word 0 of the staged record is checked against the credit, and the record
    // streams out of the staging buffer. The block RAM reads the head of the requested queue every
    // cycle, and rq_staged is a cycle late, so word 0 is already in stage_out when it is needed.
    // Either answer waits while the record FIFO has no room for the longest one.
    logic       req_none;
    logic       req_commit;
    logic       pipe_empty;
    logic       request_new;

    assign request_take = !request_held && as_state == A_IDLE;
    assign request_new  = request_take && request_valid;
    assign pipe_empty   = as_pipe == 2'b00;
    assign stage_peek   = as_state == A_IDLE && request_seen && rq_staged && pipe_empty;
    assign req_none     = pipe_empty && answer_room
                          && ((as_state == A_IDLE && request_seen && !rq_staged && rq_nothing)
                              || (as_state == A_DECIDE && !as_covered));
    assign req_commit   = as_state == A_DECIDE && as_covered && answer_room;
    // as_two and as_one describe the staged count a cycle ago, so they must also cover last
    // cycle's pop.
    assign stage_pop    = as_state == A_STREAM && as_more && (as_two || (as_one && !as_popped));

    // The requested queue's flags are a cycle old, and a request is looked at only once they
    // belong to it (request_seen). Its staged count cannot fall while no record streams, and words
    // still promised to it keep room + count below the buffer size, so a stale rq_staged can only
    // delay an answer.
    //
    // rq_nothing must describe one cycle of the requested queue. q_has_data is a cycle behind
    // published, so the reader and room terms pass one more register to meet it, and rq_nothing
    // is three cycles old. A new request clears the room pipe, which holds rq_nothing low until
    // all three terms belong to the new queue. Terms of different ages can answer "none" while a
    // burst of the queue is under way.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            request_seen <= 1'b0;
            rq_room      <= '0;
            rq_count     <= '0;
            rq_promised  <= '0;
            rq_staged    <= 1'b0;
            rq_reading   <= 1'b0;
            rq_quiet     <= 1'b0;
            rq_nothing   <= 1'b0;
            rq_fetchable <= 1'b0;
        end else begin
            request_seen <= request_held && !req_none && !req_commit;
            rq_staged    <= st_count[request_q] != '0;
            rq_reading   <= rs_state != R_IDLE && rs_q == request_q;
            rq_quiet     <= !q_has_data[request_q] && !rq_reading;
            rq_fetchable <= fetchable[request_q];

            if (request_new) begin
                rq_room     <= '0;
                rq_count    <= '0;
                rq_promised <= '0;
                rq_nothing  <= 1'b0;
            end else begin
                rq_room     <= st_room[request_q];
                rq_count    <= st_count[request_q];
                rq_promised <= (STAGE_BITS + 2)'(rq_room) + (STAGE_BITS + 2)'(rq_count);
                rq_nothing  <= rq_quiet && rq_promised == (STAGE_BITS + 2)'(STAGE_WORDS);
            end
        end
    end

    // The record FIFO is written from a register, which keeps the decisions above off its
    // pointer and level logic.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            answer_push <= 1'b0;
            answer_word <= '0;
        end else begin
            answer_push <= as_pipe[1] || req_none || req_commit;
            if (as_pipe[1])
                answer_word <= {as_pipe_last[1], stage_out};
            else if (req_none)
                answer_word <= {1'b1, 4'hE, 1'b0, request_q, 24'h0};
            else
                answer_word <= {1'b0, 4'h5, 1'b0, request_q, 8'h0, 16'(as_len)};
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            as_state     <= A_IDLE;
            request_held <= 1'b0;
            request_q    <= '0;
            request_hot  <= 8'd1;
            request_room <= '0;
            follow_cut   <= 15'(LONGEST_ANSWER + 5);
            as_head      <= '0;
            as_len       <= '0;
            as_left      <= '0;
            as_covered   <= 1'b0;
            as_pipe      <= '0;
            as_pipe_last <= '0;
            as_two       <= 1'b0;
            as_one       <= 1'b0;
            as_popped    <= 1'b0;
            popped_hot   <= '0;
            as_more      <= 1'b0;
        end else begin
            if (request_new) begin
                request_held <= 1'b1;
                request_q    <= request_queue;
                request_hot  <= 8'd1 << request_queue;
                request_room <= 25'(request_credit) - 25'(request_follows ? follow_cut : 15'd5);
                as_head      <= st_head[request_queue];
            end else if (req_none || req_commit) begin
                request_held <= 1'b0;
            end
            if (req_commit)
                follow_cut <= 15'(as_len) + 15'd6;
            else if (req_none)
                follow_cut <= 15'd5;
            if (stage_pop)
                as_head <= as_head + 1'b1;

            as_pipe      <= {as_pipe[0], stage_pop};
            as_two       <= st_count[request_q] > stage_count_t'(1);
            as_one       <= st_count[request_q] == stage_count_t'(1);
            as_popped    <= stage_pop;
            popped_hot   <= request_hot;
            as_pipe_last <= {as_pipe_last[0], stage_pop && as_left == offset_t'(1)};

            case (as_state)
                A_IDLE:
                    if (stage_peek)
                        as_state <= A_LENGTH;
                // A staged record was published, so it is never longer than a page. The credit
                // must cover the link header and the record's 4 header words besides the payload.
                // With R = credit - 5, ceil(bytes / 4) <= R is the same as bytes <= 4 R, which
                // needs one compare and no adder in front of it.
                A_LENGTH: begin
                    as_len     <= offset_t'(17'd4 + ((17'(stage_out[31:16]) + 17'd3) >> 2));
                    as_covered <= !request_room[24]
                                  && (request_room[23:14] != '0
                                      || stage_out[31:16] <= {request_room[13:0], 2'b00});
                    as_state   <= A_DECIDE;
                end
                A_DECIDE:
                    if (req_commit) begin
                        as_left  <= as_len;
                        as_more  <= 1'b1;
                        as_state <= A_STREAM;
                    end else if (req_none) begin
                        as_state <= A_IDLE;
                    end
                default: begin
                    if (stage_pop) begin
                        as_left <= as_left - 1'b1;
                        as_more <= as_left != offset_t'(1);
                    end
                    if (!as_more)
                        as_state <= A_IDLE;
                end
            endcase
        end
    end

    // Free list and spare
    logic  release_return;
    logic  release_push;
    page_t release_page;
    logic  list_write;
    page_t list_page;
    logic  to_spare;
    logic  drain_return;
    logic  fetch;

    // A freed page is held one cycle before it takes the free-list port, to keep the controller's
    // read data valid and tag off the RAM's write data.
    assign release_return = read_data_valid && read_data_tag[14];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            release_push <= 1'b0;
            release_page <= '0;
        end else begin
            release_push <= release_return;
            release_page <= read_data_tag[PAGE_BITS-1:0];
        end
    end

    assign drain_return = return_valid && !rebuilding && !release_push;
    assign free_single  = free_count == pages_t'(1);

    always_comb begin
        list_write = 1'b0;
        list_page  = rebuild_page;
        if (rebuilding) begin
            list_write = 1'b1;
        end else if (release_push) begin
            list_write = 1'b1;
            list_page  = release_page;
        end else if (drain_return) begin
            list_write = 1'b1;
            list_page  = return_page;
        end
    end

    // A page freed into an empty list goes straight to the spare when the spare would stay empty.
    assign to_spare = list_write && !rebuilding && free_empty && !fetching && (!spare_valid || start_link);
    assign fetch    = !fetching && !free_empty && (!spare_valid || start_link);

    always_ff @(posedge clk) begin
        if (list_write && !to_spare)
            free_mem[free_tail] <= list_page;
        free_out <= free_mem[free_head];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            free_head    <= '0;
            free_tail    <= '0;
            free_count   <= '0;
            free_empty   <= 1'b1;
            fetching     <= 1'b0;
            spare_valid  <= 1'b0;
            spare        <= '0;
            return_valid <= 1'b0;
            return_page  <= '0;
            rebuilding   <= 1'b1;
            rebuild_regs <= 1'b1;
            rebuild_page <= '0;
        end else begin
            logic listed;

            if (rebuilding) begin
                rebuild_page <= rebuild_page + 1'b1;
                if (rebuild_page == page_t'(PAGES - 1))
                    rebuilding <= 1'b0;
                if (rebuild_page == page_t'(7))
                    rebuild_regs <= 1'b0;
            end

            listed = list_write && !to_spare;
            if (listed)
                free_tail <= free_tail + 1'b1;
            if (fetch)
                free_head <= free_head + 1'b1;
            if (listed && !fetch)
                free_count <= free_count + 1'b1;
            else if (fetch && !listed)
                free_count <= free_count - 1'b1;

            // The list changes by at most one page a cycle, so emptiness follows from two flags.
            free_empty <= (free_empty && !(listed && !fetch)) || (free_single && fetch && !listed);

            fetching <= fetch;
            if (fetching) begin
                spare_valid <= 1'b1;
                spare       <= free_out;
            end else if (to_spare) begin
                spare_valid <= 1'b1;
                spare       <= list_page;
            end else if (start_link) begin
                spare_valid <= 1'b0;
            end

            if (rollback_alloc) begin
                return_valid <= 1'b1;
                return_page  <= ws_new;
            end else if (drain_return) begin
                return_valid <= 1'b0;
            end
        end
    end

    assign free_pages   = free_count + pages_t'(spare_valid) + pages_t'(fetching) + pages_t'(return_valid)
                          + pages_t'(release_push);
    assign rebuild_done = !rebuilding;

    // Next-page table; a start links the spare behind the tail, the read side reads next[head]
    always_ff @(posedge clk) begin
        if (start_link && !(|(ws_hot & q_empty)))
            next_mem[ws_prev_tail] <= spare;
        next_read <= next_mem[rs_head];
        next_out  <= next_read;
    end

    // next[head] is good once two cycles have passed since head or the tail of its queue last
    // changed. The second cycle lets next_is_new compare the previous next_out, which then equals
    // the present one, and keeps the block RAM output off the compare. tail_match is taken a cycle
    // later, so the last read of a page waits for both.
    logic next_settling;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            next_settling <= 1'b0;
            next_ready    <= 1'b0;
            next_is_new   <= 1'b0;
            tail_match    <= 1'b0;
        end else begin
            next_settling <= !(fetch_start || rs_unlinking || ((start_link || rolling) && same_rs));
            next_ready    <= next_settling
                             && !(fetch_start || rs_unlinking || ((start_link || rolling) && same_rs));
            next_is_new   <= next_out == (ws_at[W_START] ? spare : ws_new);
            tail_match    <= q_tail_copy[rs_q] == rs_head;
        end
    end

    // Publish FIFO
    always_ff @(posedge clk) begin
        if (publish_push)
            publish_mem[publish_wr[PUBLISH_BITS-1:0]] <= {ws_q, ws_len};
    end

    // The entry is added to published a cycle after its write completes.
    logic [2+OFFSET_BITS+1:0] publish_entry;

    assign publish_entry = publish_mem[publish_rd[PUBLISH_BITS-1:0]];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            publishing     <= 1'b0;
            publish_hot    <= '0;
            publish_length <= '0;
        end else begin
            publishing     <= publish_pop;
            publish_length <= publish_entry[OFFSET_BITS:0];
            publish_hot    <= 8'd1 << publish_entry[2+OFFSET_BITS+1:OFFSET_BITS+1];
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            publish_wr   <= '0;
            publish_rd   <= '0;
            publish_fill <= '0;
            publish_room <= 1'b1;
        end else begin
            if (publish_push)
                publish_wr <= publish_wr + 1'b1;
            if (publish_pop)
                publish_rd <= publish_rd + 1'b1;
            if (publish_push && !publish_pop)
                publish_fill <= publish_fill + 1'b1;
            else if (publish_pop && !publish_push)
                publish_fill <= publish_fill - 1'b1;
            // From this cycle's fill, with entries kept for the pushes that may land meanwhile
            publish_room <= publish_fill < (PUBLISH_BITS + 1)'(PUBLISH_DEPTH - 3);
        end
    end

    // Limits and drop counts; the rebuild after a reset also loads their reset values
    logic [2:0]  regs_q;
    logic [31:0] drops_now;

    assign regs_q = rebuild_regs ? rebuild_page[2:0] : limit_queue;

    // The count is incremented while the start is decided and written a cycle after the drop. The
    // next start on any queue is at least five cycles away.
    logic       drop_write;
    logic [2:0] drop_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            drop_write <= 1'b0;
            drop_q     <= '0;
            drops_now  <= '0;
        end else begin
            drop_write <= dropping;
            drop_q     <= ws_q;
            drops_now  <= drops_mem[ws_q] + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rebuild_regs || limit_write) begin
            limit_mem[regs_q]      <= rebuild_regs ? pages_t'(PAGES) : limit_value;
            limit_view_mem[regs_q] <= rebuild_regs ? pages_t'(PAGES) : limit_value;
        end
        if (rebuild_regs || drop_write) begin
            drops_mem[rebuild_regs ? rebuild_page[2:0] : drop_q]      <= rebuild_regs ? '0 : drops_now;
            drops_view_mem[rebuild_regs ? rebuild_page[2:0] : drop_q] <= rebuild_regs ? '0 : drops_now;
        end
    end

    assign view_limit      = limit_view_mem[view_queue];
    assign registers_ready = !rebuild_regs;
    assign view_drops      = drops_view_mem[view_queue];

    // Page and occupancy events of the write side, the read side and the answers, registered
    // before they reach the counters. A link, a rollback and a release can meet on one queue, so
    // the page change is -2 to +1.
    logic [7:0][1:0] page_delta;
    logic            commit_waiting;
    logic [2:0]      commit_q;
    offset_t         commit_len;
    logic            occupancy_write;
    logic            occupancy_clear;
    logic [2:0]      occupancy_q;
    change_t         occupancy_step;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            page_delta <= '0;
        end else begin
            for (int x = 0; x < 8; x++)
                page_delta[x] <= 2'(start_slot[x] && start_alloc && spare_valid)
                                 - 2'(rollback_alloc && ws_hot[x]) - 2'(release_issue && rs_hot[x]);
        end
    end

    // Occupancy in distributed RAM, one read-modify-write a cycle from one registered change, with
    // a copy for each reader. A write-side change goes first, and a commit that meets one waits
    // in commit_waiting. Write-side changes come at most two cycles running and commits at least
    // four cycles apart, so a commit waits two cycles at most. The rebuild after a reset clears
    // the counts.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            commit_waiting  <= 1'b0;
            commit_q        <= '0;
            commit_len      <= '0;
            occupancy_write <= 1'b0;
            occupancy_clear <= 1'b0;
            occupancy_q     <= '0;
            occupancy_step  <= '0;
        end else begin
            occupancy_write <= rebuild_regs || starting || rolling || commit_waiting || req_commit;
            occupancy_clear <= rebuild_regs;
            if (rebuild_regs) begin
                occupancy_q    <= rebuild_page[2:0];
                occupancy_step <= '0;
            end else if (starting || rolling) begin
                occupancy_q    <= ws_q;
                occupancy_step <= rolling ? -$signed({2'b00, ws_len}) : $signed({2'b00, ws_len});
            end else if (commit_waiting) begin
                occupancy_q    <= commit_q;
                occupancy_step <= -$signed({2'b00, commit_len});
            end else begin
                occupancy_q    <= request_q;
                occupancy_step <= -$signed({2'b00, as_len});
            end

            if (req_commit) begin
                commit_q   <= request_q;
                commit_len <= as_len;
            end
            if (starting || rolling)
                commit_waiting <= commit_waiting || req_commit;
            else
                commit_waiting <= commit_waiting && req_commit;
        end
    end

    count_t occupancy_mem [8];
    count_t occupancy_view_mem [8];
    count_t occupancy_snapshot_mem [8];

    always_ff @(posedge clk) begin
        if (occupancy_write) begin
            count_t value;
            value = (occupancy_clear ? '0 : occupancy_mem[occupancy_q]) + count_t'(occupancy_step);
            occupancy_mem[occupancy_q]          <= value;
            occupancy_view_mem[occupancy_q]     <= value;
            occupancy_snapshot_mem[occupancy_q] <= value;
        end
    end

    assign view_occupancy     = occupancy_view_mem[view_queue];
    assign snapshot_occupancy = occupancy_snapshot_mem[snapshot_queue];

    // Changes to published are summed per queue a cycle ahead and added the cycle after, which
    // keeps the wide adders off the decisions. A burst's subtraction lands three cycles after its
    // start, which the fetch lock covers. A publish counts a cycle later, which only delays reads.
    change_t [7:0] published_change;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            published_change <= '0;
        end else begin
            for (int x = 0; x < 8; x++) begin
                change_t published_sum;

                published_sum = '0;
                if (publishing && publish_hot[x])
                    published_sum = $signed({2'b00, publish_length});
                if (fetch_started && started_hot[x])
                    published_sum = published_sum - change_t'(started_len);

                published_change[x] <= published_sum;
            end
        end
    end

    // Tail and write pointer. A start, a rollback and the end of a record never fall in one cycle,
    // so one write port serves them, and the rebuild after a reset clears the entries.
    always_ff @(posedge clk) begin
        logic [2:0] x;
        logic       empty_now;
        x         = rebuild_regs ? rebuild_page[2:0] : ws_q;
        empty_now = |(ws_hot & q_empty);
        if (rebuild_regs || start_link || (rollback_alloc && !rollback_empties)) begin
            q_tail[x]      <= rebuild_regs ? '0 : (start_link ? spare : ws_prev_tail);
            q_tail_copy[x] <= rebuild_regs ? '0 : (start_link ? spare : ws_prev_tail);
        end
        if (rebuild_regs || (start_link && empty_now) || finished) begin
            q_wr_page[x] <= rebuild_regs ? '0 : (finished ? finished_page : spare);
            q_wr_off[x]  <= (rebuild_regs || !finished) ? '0 : finished_off;
        end
    end

    // Read pointer. The read side writes it back the cycle after its first idle cycle after a
    // burst, before the fetch lock lets the queue go, and a start on an empty queue sets it a
    // cycle later unless a write-back has the port. Starts are five cycles apart and write-backs
    // two, so a start waits one cycle at most, and its queue cannot be fetched before its first
    // publish.
    logic       back_write;
    logic [2:0] back_q;
    page_t      back_head;
    offset_t    back_rd;
    logic       head_pending;
    logic [2:0] head_pending_q;
    page_t      head_pending_page;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            back_write        <= 1'b0;
            back_q            <= '0;
            back_head         <= '0;
            back_rd           <= '0;
            head_pending      <= 1'b0;
            head_pending_q    <= '0;
            head_pending_page <= '0;
        end else begin
            back_write <= rs_state == R_IDLE && rs_idle == 2'd0;
            back_q     <= rs_q;
            back_head  <= rs_head;
            back_rd    <= rs_rd;
            if (start_link && |(ws_hot & q_empty)) begin
                head_pending      <= 1'b1;
                head_pending_q    <= ws_q;
                head_pending_page <= spare;
            end else if (!back_write) begin
                head_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rebuild_regs) begin
            q_head[rebuild_page[2:0]] <= '0;
            q_rd[rebuild_page[2:0]]   <= '0;
        end else if (back_write) begin
            q_head[back_q] <= back_head;
            q_rd[back_q]   <= back_rd;
        end else if (head_pending) begin
            q_head[head_pending_q] <= head_pending_page;
            q_rd[head_pending_q]   <= '0;
        end
    end

    // Queue table update
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            q_empty       <= '1;
            q_published   <= '0;
            q_pages       <= '0;
            q_has_data    <= '0;
            q_ready_words <= '0;
        end else begin
            for (int x = 0; x < 8; x++) begin
                logic emptied;

                emptied = 1'b0;

                // write side
                if (start_slot[x] && start_alloc && spare_valid && q_empty[x])
                    q_empty[x] <= 1'b0;
                if (rollback_empties && ws_hot[x])
                    emptied = 1'b1;

                // read-ahead
                if (release_empties && rs_hot[x])
                    emptied = 1'b1;

                // An empty ring has nothing left to publish or count in pages, but staged
                // records still count in occupancy until they are answered.
                if (emptied)
                    q_empty[x] <= 1'b1;
                // The page count follows a link, rollback or release a cycle later.
                q_pages[x]       <= q_pages[x] + pages_t'($signed(page_delta[x]));
                q_published[x]   <= q_published[x] + count_t'(published_change[x]);
                q_has_data[x]    <= q_published[x] != '0;
                q_ready_words[x] <= q_published[x] >= count_t'(STAGE_WORDS)
                                    ? stage_count_t'(STAGE_WORDS) : stage_count_t'(q_published[x]);
            end
        end
    end

    assign queue_pages = q_pages;

    // Queues with a record published, staged or on its way to staging. The
    // bridge asks only these, so an empty queue costs it no request.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_ready <= '0;
        end else begin
            for (int x = 0; x < 8; x++)
                queue_ready[x] <= q_has_data[x] || st_room[x] != stage_count_t'(STAGE_WORDS);
        end
    end

`ifndef SYNTHESIS
    // Rules the protocol says cannot be broken
    return_overrun: assert property (@(posedge clk) disable iff (rst)
        !(rollback_alloc && return_valid && !drain_return));
    publish_underrun: assert property (@(posedge clk) disable iff (rst)
        !(publish_pop && publish_wr == publish_rd));
    empty_with_words_left: assert property (@(posedge clk) disable iff (rst)
        !(release_empties && !rs_final));
    cancel_with_words_left: assert property (@(posedge clk) disable iff (rst)
        !(cancel_unlink && rs_left != '0));
    head_overrun: assert property (@(posedge clk) disable iff (rst)
        !(start_link && |(ws_hot & q_empty) && head_pending));
    commit_overrun: assert property (@(posedge clk) disable iff (rst)
        !(req_commit && commit_waiting && (starting || rolling)));
    // An answer starts only while the record FIFO has room for the longest one.
    record_fifo_overrun: assert property (@(posedge clk) disable iff (rst)
        !(answer_push && answer_full));
    staging_overrun: assert property (@(posedge clk) disable iff (rst)
        !(stage_write && st_count[stage_write_q] == stage_count_t'(STAGE_WORDS)));
    // The fetch lock must keep a burst from starting on stale published and room counts.
    burst_within_published: assert property (@(posedge clk) disable iff (rst)
        !(fetch_start && (fetch_len == '0 || count_t'(fetch_len) > q_published[fetch_q]
                          || fetch_len > st_room[fetch_q])));
    stall_on_start_or_rollback: assert property (@(posedge clk) disable iff (rst)
        !(data_issue && write_risk && rs_q == ws_q));
    // The last read of a page must see the tail as it is now, not as it was before a link or rollback.
    last_read_sees_tail: assert property (@(posedge clk) disable iff (rst)
        !(release_issue && tail_match != (q_tail[rs_q] == rs_head)));
    stage_underrun: assert property (@(posedge clk) disable iff (rst)
        !(stage_pop && st_count[request_q] == '0));
`endif

endmodule
