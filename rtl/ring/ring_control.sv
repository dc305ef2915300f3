// Queue rings in SDRAM: write side, read-ahead, answers, publish path and free list.
// Every unit reads the queue table as it stood at the start of the cycle, and each queue's
// counters take all of the cycle's changes through one adder. A record's space is decided the
// cycle after its fourth word (which names the queue) arrives, and it is published when the
// controller reports its last word written. Published words are read ahead into a 64-word
// staging buffer per queue, and a request is answered from there once the credit covers the
// record whose header word 0 heads the buffer.
module ring_control import probe_pkg::*; #(
    parameter int PAGE_BITS   = 9,
    parameter int OFFSET_BITS = 14,
    parameter int ANSWER_BITS = 9
) (
    input  logic                  clk,
    input  logic                  rst,

    // Capture words
    input  capture_word_t         capture_word,
    input  logic                  capture_valid,
    output logic                  capture_take,
    input  logic                  capture_cut,

    // Read requests
    input  logic                  request_valid,
    input  logic [2:0]            request_queue,
    input  logic [23:0]           request_credit,
    output logic                  request_take,

    // Answers to the record FIFO
    output logic                  answer_push,
    output logic [32:0]           answer_word,
    input  logic [ANSWER_BITS:0]  answer_level,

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
    output logic [7:0][PAGE_BITS+OFFSET_BITS:0] queue_occupancy,
    output logic [7:0][PAGE_BITS:0]             queue_pages,
    output logic [PAGE_BITS:0]    free_pages,
    output logic                  rebuild_done,
    output logic                  registers_ready
);

    localparam int PAGES         = 1 << PAGE_BITS;
    localparam int PAGE_WORDS    = 1 << OFFSET_BITS;
    localparam int COUNT_BITS    = PAGE_BITS + OFFSET_BITS + 1;
    localparam int ANSWER_DEPTH  = 1 << ANSWER_BITS;
    localparam int PUBLISH_BITS  = 5;
    localparam int PUBLISH_DEPTH = 1 << PUBLISH_BITS;

    typedef logic [PAGE_BITS-1:0]   page_t;
    typedef logic [OFFSET_BITS:0]   offset_t;
    typedef logic [COUNT_BITS-1:0]  count_t;
    typedef logic [PAGE_BITS:0]     pages_t;

    // Record length in words from the captured bytes of header word 0
    function automatic offset_t record_length(input logic [15:0] bytes);
        logic [16:0] words;
        words = 17'd4 + ((17'(bytes) + 17'd3) >> 2);
        return (words > 17'(PAGE_WORDS)) ? offset_t'(PAGE_WORDS + 1) : offset_t'(words);
    endfunction

    function automatic logic [22:0] word_address(input page_t page, input logic [OFFSET_BITS-1:0] offset);
        return 23'({page, offset});
    endfunction

    // Queue table
    logic    [7:0] q_empty;
    page_t   [7:0] q_head;
    offset_t [7:0] q_rd;
    page_t   [7:0] q_tail;
    page_t   [7:0] q_wr_page;
    offset_t [7:0] q_wr_off;
    count_t  [7:0] q_published;
    count_t  [7:0] q_occupancy;
    pages_t  [7:0] q_pages;
    logic    [7:0] q_has_data;

    for (genvar x = 0; x < 8; x++) begin : has_data
        assign q_has_data[x] = q_published[x] != '0;
    end

    // Staging buffers, 64 words per queue in one block RAM
    localparam int STAGE_BITS = 6;
    localparam int STAGE_WORDS = 1 << STAGE_BITS;

    typedef logic [STAGE_BITS:0] stage_count_t;

    logic [31:0]                 stage_mem [8 * STAGE_WORDS];
    logic [31:0]                 stage_read;
    logic [31:0]                 stage_out;
    logic [7:0][STAGE_BITS-1:0]  st_head;
    logic [7:0][STAGE_BITS-1:0]  st_tail;
    stage_count_t [7:0]          st_count;
    stage_count_t [7:0]          st_flight;
    stage_count_t [7:0]          st_room;
    logic [7:0]                  st_any;

    for (genvar x = 0; x < 8; x++) begin : stage_any
        assign st_any[x] = st_count[x] != '0;
    end

    // Limits and drop counts in distributed RAM, one copy per reader
    pages_t      limit_mem [8];
    pages_t      limit_view_mem [8];
    logic [31:0] drops_mem [8];
    logic [31:0] drops_view_mem [8];

    // Free list, spare and return register
    page_t  free_mem [PAGES];
    page_t  free_head;
    page_t  free_tail;
    pages_t free_count;
    logic   free_empty;
    page_t  free_out;
    logic   fetching;
    logic   spare_valid;
    page_t  spare;
    logic   return_valid;
    page_t  return_page;
    logic   rebuilding;
    page_t  rebuild_page;

    // Next-page table
    page_t      next_mem [PAGES];
    page_t      next_read;
    page_t      next_out;
    logic [1:0] next_age;
    logic       next_ready;
    logic       tail_match;

    // Publish FIFO
    logic [2+OFFSET_BITS+1:0] publish_mem [PUBLISH_DEPTH];
    logic [PUBLISH_BITS:0]    publish_wr;
    logic [PUBLISH_BITS:0]    publish_rd;
    logic                     publish_room;
    logic                     publish_push;
    logic                     publish_pop;
    logic                     publishing;
    logic [2:0]               publish_queue;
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
        W_DROP
    } write_state_e;

    write_state_e     ws_state;
    logic [3:0][31:0] header;
    logic [1:0]       header_count;
    logic             header_last;
    logic [2:0]       ws_q;
    offset_t          ws_len;
    offset_t          ws_left;
    logic             ws_one;
    offset_t          header_len;
    logic             ws_need;
    logic             ws_full;
    logic             ws_bad;
    logic             ws_drop;
    page_t            ws_page;
    offset_t          ws_off;
    logic             ws_alloc;
    page_t            ws_new;
    logic             ws_prev_empty;
    page_t            ws_prev_tail;
    logic             ws_reached;

    // Read side
    typedef enum logic [1:0] {
        R_IDLE,
        R_READ,
        R_UNLINK
    } read_state_e;

    read_state_e          rs_state;
    logic [2:0]           rs_q;
    page_t                rs_head;
    offset_t              rs_rd;
    logic                 rs_last;
    offset_t              rs_left;
    logic [2:0]           fetch_q;
    logic                 fetch_ready;
    logic [2:0]           scan_q;

    // Answers
    typedef enum logic [2:0] {
        A_IDLE,
        A_PEEK,
        A_LENGTH,
        A_CREDIT,
        A_DECIDE,
        A_STREAM
    } answer_state_e;

    answer_state_e        as_state;
    logic                 request_held;
    logic [2:0]           request_q;
    logic [23:0]          request_cr;
    offset_t              as_len;
    offset_t              as_left;
    logic                 as_covered;
    logic [1:0]           as_pipe;
    logic [1:0]           as_pipe_last;
    logic                 answer_room;
    logic                 as_two;
    logic                 as_one;
    logic                 as_more;
    logic                 as_popped;

    // One-hot copies of the queue numbers for the per-queue updates
    logic [7:0]           request_hot;
    logic [7:0]           rs_hot;
    logic [7:0]           ws_hot;
    logic [7:0]           fetch_hot;

    // Start decision, from the header words
    logic [2:0] decide_q;
    offset_t    decide_len;
    logic       decide_need;

    // The length is taken from word 0 as it arrives, the checks against the queue when the
    // fourth word is in, and the drop itself is formed from those flags at the start.
    assign decide_q    = header[3][23:21];
    assign decide_len  = header_len;
    assign decide_need = q_empty[decide_q]
                         || ({1'b0, q_wr_off[decide_q]} + {1'b0, decide_len} > (OFFSET_BITS + 2)'(PAGE_WORDS));
    assign ws_drop     = ws_bad || (ws_need && (!spare_valid || ws_full));

    // Write side actions in this cycle
    capture_word_t word;
    logic          in_record;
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

    assign word       = capture_word;
    assign in_record  = ws_state == W_HEADER_WRITE || ws_state == W_APPEND;
    assign starting   = ws_state == W_START && !capture_cut && !ws_drop;
    assign start_link = starting && ws_need;
    assign dropping   = ws_state == W_START && !capture_cut && ws_drop;
    assign malformed  = word.abort || word.first || (word.last != ws_one);

    always_comb begin
        word_take  = 1'b0;
        word_write = 1'b0;
        case (ws_state)
            W_IDLE, W_DROP:
                word_take = capture_valid && !rebuilding;
            W_HEADER:
                word_take = capture_valid;
            W_HEADER_WRITE:
                word_write = write_ready && (!ws_one || publish_room);
            W_APPEND: begin
                word_take  = capture_valid && (malformed || (write_ready && (!word.last || publish_room)));
                word_write = word_take && !malformed;
            end
            default: ;
        endcase
        if (capture_cut) begin
            word_take  = 1'b0;
            word_write = 1'b0;
        end
    end

    assign capture_take = word_take;
    assign rolling      = in_record && (capture_cut || (ws_state == W_APPEND && capture_valid && malformed));
    assign finishing    = word_write && ws_one;
    assign publish_push = finishing;

    // The unlink writes head at this edge, so a rollback also compares with the page it is about
    // to write. Any other way for head to reach the new page has already set ws_reached.
    assign unlink_onto_new  = rs_state == R_UNLINK && rs_q == ws_q && next_out == ws_new;
    assign rollback_alloc   = rolling && ws_alloc;
    assign rollback_empties = rollback_alloc && (ws_prev_empty || ws_reached || unlink_onto_new);

    assign write_page = ws_off[OFFSET_BITS] ? ws_new : ws_page;
    assign write_off  = ws_off[OFFSET_BITS] ? '0 : ws_off;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ws_state      <= W_IDLE;
            header_count  <= '0;
            header_last   <= 1'b0;
            ws_q          <= '0;
            ws_len        <= '0;
            ws_left       <= '0;
            ws_one        <= 1'b0;
            ws_need       <= 1'b0;
            ws_full       <= 1'b0;
            ws_bad        <= 1'b0;
            ws_page       <= '0;
            ws_off        <= '0;
            ws_alloc      <= 1'b0;
            ws_new        <= '0;
            ws_prev_empty <= 1'b0;
            ws_prev_tail  <= '0;
            ws_reached    <= 1'b0;
        end else if (capture_cut) begin
            ws_state <= W_IDLE;
        end else begin
            case (ws_state)
                W_IDLE, W_DROP: begin
                    if (word_take && word.first && !word.last) begin
                        header_count <= 2'd1;
                        ws_state     <= W_HEADER;
                    end else if (word_take && word.last) begin
                        ws_state <= W_IDLE;
                    end
                end
                W_HEADER: begin
                    if (word_take) begin
                        if (word.first) begin
                            header_count <= 2'd1;
                            if (word.last)
                                ws_state <= W_IDLE;
                        end else if (word.last && (word.abort || header_count != 2'd3)) begin
                            ws_state <= W_IDLE;
                        end else begin
                            header_count <= header_count + 1'b1;
                            if (header_count == 2'd3) begin
                                header_last <= word.last;
                                ws_state    <= W_DECIDE;
                            end
                        end
                    end
                end
                W_DECIDE: begin
                    ws_q     <= decide_q;
                    ws_len   <= decide_len;
                    ws_left  <= decide_len;
                    ws_one   <= 1'b0;
                    ws_need  <= decide_need;
                    ws_full  <= q_pages[decide_q] >= limit_mem[decide_q];
                    ws_bad   <= decide_len > offset_t'(PAGE_WORDS) || header_last != (decide_len == offset_t'(4));
                    ws_state <= W_START;
                end
                W_START: begin
                    ws_one        <= ws_len == offset_t'(1);
                    ws_alloc      <= ws_need;
                    ws_new        <= spare;
                    ws_prev_empty <= q_empty[ws_q];
                    ws_prev_tail  <= q_tail[ws_q];
                    ws_reached    <= 1'b0;
                    ws_page       <= q_empty[ws_q] ? spare : q_wr_page[ws_q];
                    ws_off        <= q_empty[ws_q] ? '0 : q_wr_off[ws_q];
                    if (ws_drop)
                        ws_state <= header_last ? W_IDLE : W_DROP;
                    else
                        ws_state <= W_HEADER_WRITE;
                end
                W_HEADER_WRITE, W_APPEND: begin
                    if (unlink_onto_new)
                        ws_reached <= 1'b1;
                    if (rolling) begin
                        if (word.first && !word.last) begin
                            header_count <= 2'd1;
                            ws_state     <= W_HEADER;
                        end else begin
                            ws_state <= word.last ? W_IDLE : W_DROP;
                        end
                    end else if (word_write) begin
                        ws_page <= write_page;
                        ws_off  <= write_off + 1'b1;
                        ws_left <= ws_left - 1'b1;
                        ws_one  <= ws_left == offset_t'(2);
                        if (finishing)
                            ws_state <= W_IDLE;
                        else if (ws_state == W_HEADER_WRITE && header_count == 2'd3)
                            ws_state <= W_APPEND;
                        if (ws_state == W_HEADER_WRITE)
                            header_count <= header_count + 1'b1;
                    end
                end
                default: ws_state <= W_IDLE;
            endcase
        end
    end

    // Header words; header_count is back at 0 when the header write starts
    always_ff @(posedge clk) begin
        if (word_take && !capture_cut) begin
            if (word.first) begin
                header[0]  <= word.data;
                header_len <= record_length(word.data[31:16]);
            end else if (ws_state == W_HEADER) begin
                header[header_count] <= word.data;
            end
        end
    end

    assign write_valid = word_write;
    assign write_addr  = word_address(write_page, write_off[OFFSET_BITS-1:0]);
    assign write_data  = ws_state == W_APPEND ? word.data : header[header_count];
    assign write_last  = ws_one;

    // Read-ahead: one burst at a time from one queue's read pointer into its staging buffer
    logic       fetch_start;
    logic       fetch_wanted;
    offset_t    fetch_len;
    logic       data_issue;
    logic       release_issue;
    logic       release_empties;
    logic       unlink_step;
    logic       cancel_unlink;
    logic       stalled;
    logic       fetch_stalled;

    function automatic logic fetch_ok(input logic [2:0] x);
        return !q_empty[x] && q_has_data[x] && st_room[x] != '0 && !(rs_state != R_IDLE && rs_q == x);
    endfunction

    // The next burst is chosen two cycles ahead, first the queue and then its length, and a queue
    // waiting for its answer goes first. The queue being read is never chosen, so the room and
    // published counts can only have grown by the time the burst starts.
    logic [2:0] choice;
    logic [2:0] chosen;
    logic [7:0] fetchable;

    assign fetch_wanted = request_held && as_state == A_IDLE && !st_any[request_q];
    assign choice       = (fetch_wanted && fetchable[request_q]) ? request_q : scan_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fetchable   <= '0;
            chosen      <= '0;
            fetch_q     <= '0;
            fetch_ready <= 1'b0;
            fetch_len   <= '0;
        end else begin
            for (int x = 0; x < 8; x++)
                fetchable[x] <= fetch_ok(3'(x));
            chosen      <= choice;
            fetch_q     <= chosen;
            fetch_ready <= fetch_ok(chosen) && !fetch_start;
            fetch_len   <= (q_published[chosen] < count_t'(st_room[chosen]))
                           ? offset_t'(q_published[chosen]) : offset_t'(st_room[chosen]);
        end
    end

    // Reads of a queue are held back in any cycle in which the write side may link a page to it
    // or roll it back. This covers every start and rollback, and it is formed from registers only.
    logic write_risk;

    assign write_risk    = ws_state == W_START
                           || (in_record && (capture_cut || (ws_state == W_APPEND && capture_valid)));
    assign stalled       = write_risk && ws_q == rs_q;
    assign fetch_stalled = write_risk && ws_q == fetch_q;
    assign fetch_start   = rs_state == R_IDLE && fetch_ready && !fetch_stalled;

    // The last read of a page also waits until next[head] has been through both registers.
    assign data_issue      = rs_state == R_READ && read_ready && !stalled && (next_ready || !rs_last);
    assign release_issue   = data_issue && rs_last;
    assign release_empties = release_issue && tail_match;
    assign cancel_unlink   = rollback_empties && rs_state == R_UNLINK && rs_q == ws_q;
    assign unlink_step     = rs_state == R_UNLINK && !cancel_unlink;

    assign read_valid = data_issue;
    assign read_addr  = word_address(rs_head, rs_rd[OFFSET_BITS-1:0]);
    assign read_tag   = {1'b0, rs_last, 1'b0, rs_q, 10'(rs_head)};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rs_state    <= R_IDLE;
            rs_q        <= '0;
            rs_head     <= '0;
            rs_rd       <= '0;
            rs_last     <= 1'b0;
            rs_left     <= '0;
            scan_q      <= '0;
        end else begin
            scan_q <= scan_q + 1'b1;

            case (rs_state)
                R_IDLE:
                    if (fetch_start) begin
                        rs_state <= R_READ;
                        rs_q     <= fetch_q;
                        rs_head  <= q_head[fetch_q];
                        rs_rd    <= q_rd[fetch_q];
                        rs_last  <= q_rd[fetch_q] == offset_t'(PAGE_WORDS - 1);
                        rs_left  <= fetch_len;
                    end
                R_READ:
                    if (data_issue) begin
                        rs_rd   <= rs_rd + 1'b1;
                        rs_last <= rs_rd == offset_t'(PAGE_WORDS - 2);
                        rs_left <= rs_left - 1'b1;
                        if (release_issue && !release_empties)
                            rs_state <= R_UNLINK;
                        else if (rs_left == offset_t'(1))
                            rs_state <= R_IDLE;
                    end
                default: begin
                    rs_head  <= next_out;
                    rs_rd    <= '0;
                    rs_last  <= 1'b0;
                    rs_state <= (rs_left == '0 || cancel_unlink) ? R_IDLE : R_READ;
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
        stage_read <= stage_mem[{request_q, st_head[request_q]}];
        stage_out  <= stage_read;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            st_head   <= '0;
            st_tail   <= '0;
            st_count  <= '0;
            st_flight <= '0;
            st_room   <= {8{stage_count_t'(STAGE_WORDS)}};
        end else begin
            for (int x = 0; x < 8; x++) begin
                logic into;
                logic from;
                into = stage_write && stage_write_q == 3'(x);
                from = stage_pop && request_hot[x];
                if (into)
                    st_tail[x] <= st_tail[x] + 1'b1;
                if (from)
                    st_head[x] <= st_head[x] + 1'b1;
                st_count[x]  <= st_count[x] + stage_count_t'(into) - stage_count_t'(from);
                st_flight[x] <= st_flight[x] + stage_count_t'(data_issue && rs_hot[x]) - stage_count_t'(into);
                st_room[x]   <= st_room[x] - stage_count_t'(data_issue && rs_hot[x]) + stage_count_t'(from);
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            request_hot <= 8'd1;
            rs_hot      <= 8'd1;
            ws_hot      <= 8'd1;
            fetch_hot   <= 8'd1;
        end else begin
            if (request_take && request_valid)
                request_hot <= 8'd1 << request_queue;
            if (fetch_start)
                rs_hot <= fetch_hot;
            if (ws_state == W_DECIDE && !capture_cut)
                ws_hot <= 8'd1 << decide_q;
            fetch_hot <= 8'd1 << chosen;
        end
    end

    // Answers
    // A request with nothing staged, nothing in flight and nothing published gets "none". Otherwise
    // word 0 of the staged record is read (two cycles through the block RAM and its register), the
    // length is checked against the credit, and the record streams out of the staging buffer.
    logic req_none;
    logic req_commit;
    logic nothing_coming;
    logic pipe_empty;

    assign pipe_empty     = as_pipe == 2'b00;
    assign nothing_coming = !q_has_data[request_q] && st_flight[request_q] == '0
                            && !(rs_state != R_IDLE && rs_q == request_q);
    assign stage_peek     = as_state == A_IDLE && request_held && st_any[request_q] && pipe_empty;
    assign req_none       = answer_room && pipe_empty
                            && ((as_state == A_IDLE && request_held && !st_any[request_q] && nothing_coming)
                                || (as_state == A_DECIDE && !as_covered));
    assign req_commit     = as_state == A_DECIDE && as_covered && answer_room;
    // as_two and as_one describe the staged count a cycle ago, so they must also cover last
    // cycle's pop.
    assign stage_pop      = as_state == A_STREAM && as_more && answer_room && (as_two || (as_one && !as_popped));
    assign request_take   = !request_held && as_state == A_IDLE;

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
            request_cr   <= '0;
            as_len       <= '0;
            as_left      <= '0;
            as_covered   <= 1'b0;
            as_pipe      <= '0;
            as_pipe_last <= '0;
            as_two       <= 1'b0;
            as_one       <= 1'b0;
            as_popped    <= 1'b0;
            as_more      <= 1'b0;
            answer_room  <= 1'b0;
        end else begin
            if (request_take && request_valid) begin
                request_held <= 1'b1;
                request_q    <= request_queue;
                request_cr   <= request_credit;
            end else if (req_none || req_commit) begin
                request_held <= 1'b0;
            end

            as_pipe      <= {as_pipe[0], stage_pop};
            as_two       <= st_count[request_q] > stage_count_t'(1);
            as_one       <= st_count[request_q] == stage_count_t'(1);
            as_popped    <= stage_pop;
            as_pipe_last <= {as_pipe_last[0], stage_pop && as_left == offset_t'(1)};
            // Up to two words in the pipe, one in the output register and one more push can land
            // after this sum.
            answer_room  <= 32'(answer_level) + 32'd5 <= 32'(ANSWER_DEPTH);

            case (as_state)
                A_IDLE:
                    if (stage_peek)
                        as_state <= A_PEEK;
                A_PEEK:
                    as_state <= A_LENGTH;
                // A staged record was published, so it is never longer than a page.
                A_LENGTH: begin
                    as_len   <= offset_t'(17'd4 + ((17'(stage_out[31:16]) + 17'd3) >> 2));
                    as_state <= A_CREDIT;
                end
                A_CREDIT: begin
                    as_covered <= 25'(as_len) + 25'd1 <= 25'(request_cr);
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
    logic  release_push;
    logic  list_write;
    page_t list_page;
    logic  to_spare;
    logic  drain_return;
    logic  fetch;

    assign release_push = read_data_valid && read_data_tag[14];
    assign drain_return = return_valid && !rebuilding && !release_push;

    always_comb begin
        list_write = 1'b0;
        list_page  = rebuild_page;
        if (rebuilding) begin
            list_write = 1'b1;
        end else if (release_push) begin
            list_write = 1'b1;
            list_page  = read_data_tag[PAGE_BITS-1:0];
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
            rebuild_page <= '0;
        end else begin
            pages_t count_next;

            if (rebuilding) begin
                rebuild_page <= rebuild_page + 1'b1;
                if (rebuild_page == page_t'(PAGES - 1))
                    rebuilding <= 1'b0;
            end

            if (list_write && !to_spare)
                free_tail <= free_tail + 1'b1;
            if (fetch)
                free_head <= free_head + 1'b1;
            count_next = free_count + pages_t'(list_write && !to_spare) - pages_t'(fetch);
            free_count <= count_next;
            free_empty <= count_next == '0;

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

    assign free_pages   = free_count + pages_t'(spare_valid) + pages_t'(fetching) + pages_t'(return_valid);
    assign rebuild_done = !rebuilding;

    // Next-page table; a start links the spare behind the tail, the read side reads next[head]
    always_ff @(posedge clk) begin
        if (start_link && !q_empty[ws_q])
            next_mem[q_tail[ws_q]] <= spare;
        next_read <= next_mem[rs_head];
        next_out  <= next_read;
    end

    // Cycles since head or tail of the queue being read last changed. tail_match is taken a
    // cycle later, so the last read of a page waits for both.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            next_age <= '0;
        else if (fetch_start || rs_state == R_UNLINK || ((start_link || rolling) && ws_q == rs_q))
            next_age <= '0;
        else if (next_age != 2'd3)
            next_age <= next_age + 1'b1;
    end

    assign next_ready = next_age != 2'd0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            tail_match <= 1'b0;
        else
            tail_match <= q_tail[rs_q] == rs_head;
    end

    // Publish FIFO
    always_ff @(posedge clk) begin
        if (publish_push)
            publish_mem[publish_wr[PUBLISH_BITS-1:0]] <= {ws_q, ws_len};
    end

    // The entry is added to published a cycle after its write completes.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            publishing     <= 1'b0;
            publish_queue  <= '0;
            publish_length <= '0;
        end else begin
            publishing <= publish_pop;
            {publish_queue, publish_length} <= publish_mem[publish_rd[PUBLISH_BITS-1:0]];
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            publish_wr   <= '0;
            publish_rd   <= '0;
            publish_room <= 1'b1;
        end else begin
            logic [PUBLISH_BITS:0] wr_next;
            logic [PUBLISH_BITS:0] rd_next;
            wr_next = publish_wr + (PUBLISH_BITS + 1)'(publish_push);
            rd_next = publish_rd + (PUBLISH_BITS + 1)'(publish_pop);
            publish_wr   <= wr_next;
            publish_rd   <= rd_next;
            // From this cycle's pointers, with one entry kept for the push that may land meanwhile
            publish_room <= publish_wr - publish_rd < (PUBLISH_BITS + 1)'(PUBLISH_DEPTH - 2);
        end
    end

    // Limits and drop counts; the rebuild after a reset also loads their reset values
    logic       rebuild_regs;
    logic [2:0] regs_q;
    logic [31:0] drops_now;

    assign rebuild_regs = rebuilding && rebuild_page < page_t'(8);
    assign regs_q       = rebuild_regs ? rebuild_page[2:0] : (dropping ? ws_q : limit_queue);
    assign drops_now    = drops_mem[ws_q];

    always_ff @(posedge clk) begin
        if (rebuild_regs || limit_write) begin
            limit_mem[regs_q]      <= rebuild_regs ? pages_t'(PAGES) : limit_value;
            limit_view_mem[regs_q] <= rebuild_regs ? pages_t'(PAGES) : limit_value;
        end
        if (rebuild_regs || dropping) begin
            drops_mem[rebuild_regs ? rebuild_page[2:0] : ws_q]      <= rebuild_regs ? '0 : drops_now + 1'b1;
            drops_view_mem[rebuild_regs ? rebuild_page[2:0] : ws_q] <= rebuild_regs ? '0 : drops_now + 1'b1;
        end
    end

    assign view_limit      = limit_view_mem[view_queue];
    assign registers_ready = !rebuild_regs;
    assign view_drops = drops_view_mem[view_queue];

    // Changes to published and occupancy are summed per queue a cycle ahead and added the cycle
    // after, which keeps the wide adders off the decisions. A publish counts a cycle later,
    // which only delays reads. A burst's subtraction lands before its queue can be chosen again,
    // because the queue being read is never chosen. Occupancy is advisory.
    typedef logic signed [OFFSET_BITS+2:0] change_t;

    change_t [7:0] published_change;
    change_t [7:0] occupancy_change;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            published_change <= '0;
            occupancy_change <= '0;
        end else begin
            for (int x = 0; x < 8; x++) begin
                change_t published_sum;
                change_t occupancy_sum;

                published_sum = '0;
                if (publishing && publish_queue == 3'(x))
                    published_sum = $signed({2'b00, publish_length});
                if (fetch_start && fetch_hot[x])
                    published_sum = published_sum - $signed({2'b00, fetch_len});

                occupancy_sum = '0;
                if (starting && ws_hot[x])
                    occupancy_sum = $signed({2'b00, ws_len});
                else if (rolling && ws_hot[x])
                    occupancy_sum = -$signed({2'b00, ws_len});
                if (req_commit && request_hot[x])
                    occupancy_sum = occupancy_sum - $signed({2'b00, as_len});

                published_change[x] <= published_sum;
                occupancy_change[x] <= occupancy_sum;
            end
        end
    end

    // Queue table update
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            q_empty     <= '1;
            q_head      <= '0;
            q_rd        <= '0;
            q_tail      <= '0;
            q_wr_page   <= '0;
            q_wr_off    <= '0;
            q_published <= '0;
            q_occupancy <= '0;
            q_pages     <= '0;
        end else begin
            for (int x = 0; x < 8; x++) begin
                logic   emptied;
                pages_t pages_next;
                count_t published_next;
                count_t occupancy_next;

                pages_next     = q_pages[x];
                emptied        = 1'b0;
                published_next = q_published[x] + count_t'(published_change[x]);
                occupancy_next = q_occupancy[x] + count_t'(occupancy_change[x]);

                // write side
                if (starting && ws_hot[x]) begin
                    if (start_link) begin
                        pages_next = pages_next + 1'b1;
                        q_tail[x]  <= spare;
                        if (q_empty[x]) begin
                            q_empty[x]   <= 1'b0;
                            q_head[x]    <= spare;
                            q_rd[x]      <= '0;
                            q_wr_page[x] <= spare;
                            q_wr_off[x]  <= '0;
                        end
                    end
                end
                if (finishing && ws_hot[x]) begin
                    q_wr_page[x] <= write_page;
                    q_wr_off[x]  <= write_off + 1'b1;
                end
                if (rolling && ws_hot[x]) begin
                    if (ws_alloc) begin
                        pages_next = pages_next - 1'b1;
                        if (rollback_empties)
                            emptied = 1'b1;
                        else
                            q_tail[x] <= ws_prev_tail;
                    end
                end

                // read-ahead
                if (data_issue && rs_hot[x]) begin
                    q_rd[x] <= rs_rd + 1'b1;
                    if (release_issue) begin
                        pages_next = pages_next - 1'b1;
                        if (release_empties)
                            emptied = 1'b1;
                    end
                end
                if (unlink_step && rs_hot[x]) begin
                    q_head[x] <= next_out;
                    q_rd[x]   <= '0;
                end

                // An empty ring has nothing left to publish or count in pages, but staged
                // records still count in occupancy until they are answered.
                if (emptied)
                    q_empty[x] <= 1'b1;
                q_pages[x]     <= pages_next;
                q_published[x] <= published_next;
                q_occupancy[x] <= occupancy_next;
            end
        end
    end

    assign queue_occupancy = q_occupancy;
    assign queue_pages     = q_pages;

`ifndef SYNTHESIS
    // Rules the protocol says cannot be broken
    return_overrun: assert property (@(posedge clk) disable iff (rst)
        !(rollback_alloc && return_valid && !drain_return));
    publish_underrun: assert property (@(posedge clk) disable iff (rst)
        !(publish_pop && publish_wr == publish_rd));
    empty_with_words_left: assert property (@(posedge clk) disable iff (rst)
        !(release_empties && rs_left != offset_t'(1)));
    cancel_with_words_left: assert property (@(posedge clk) disable iff (rst)
        !(cancel_unlink && rs_left != '0));
    staging_overrun: assert property (@(posedge clk) disable iff (rst)
        !(stage_write && st_count[stage_write_q] == stage_count_t'(STAGE_WORDS)));
`endif

endmodule
