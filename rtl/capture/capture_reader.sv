// Capture buffer reader of one port. It pairs each record's head word with the
// port's decision queue by 12-bit serial frame order, drops records without a
// capture decision and decisions whose record never arrived, and holds a matched
// record for the policer slot. Once the core has an outcome (refused, dropped or
// merged) the reader skips whatever is left of the record at one word a cycle.
module capture_reader import probe_pkg::*; import capture_pkg::*; (
    input  logic                  clk,
    input  logic                  rst,

    input  hdr_word_t             cap_word,
    input  logic                  cap_valid,
    output logic                  cap_read,
    input  logic                  in_reset,

    input  logic                  push,
    input  decision_t             push_decision,
    output logic [3:0]            push_index,
    output logic                  full,
    input  logic                  decided,
    input  logic [FRAME_NO_W-1:0] decided_no,
    input  logic                  pending,

    output logic                  request,
    input  logic                  grant,
    output decision_t             head,
    output logic [3:0]            head_index,
    output logic [13:0]           length,
    output logic                  fcs_bad,
    input  logic                  release_record,

    output logic [31:0]           data,
    output logic                  data_next,
    input  logic                  data_take,
    output logic                  cut,
    output logic                  lost
);

    // Input stage
    // Two registered words in front of the capture buffer keep cap_read off
    // the reader's decisions and off the merge's output handshake.
    hdr_word_t  slot [2];
    logic [1:0] slot_count;
    logic       take;
    /* verilator lint_off UNUSEDSIGNAL */
    // Lengths come from the head word, so the valid-byte field is not needed
    hdr_word_t  word;
    cap_head_t  record;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       word_valid;

    assign cap_read   = cap_valid && slot_count != 2'd2 && !in_reset;
    assign word       = slot[0];
    assign word_valid = slot_count != 2'd0;

    always_ff @(posedge clk) begin
        if (cap_read && (slot_count == 2'd0 || (slot_count == 2'd1 && take)))
            slot[0] <= cap_word;
        else if (take)
            slot[0] <= slot[1];
        if (cap_read && slot_count == 2'd1 && !take)
            slot[1] <= cap_word;
    end

    logic [1:0] slot_count_next;

    assign slot_count_next = slot_count + 2'(cap_read) - 2'(take);
    assign data_next       = cap_read || slot_count == 2'd2 || (slot_count == 2'd1 && !take);

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            slot_count <= '0;
        else if (in_reset)
            slot_count <= '0;
        else
            slot_count <= slot_count_next;
    end

    // Decision queue. The head is read into a register, so matching starts
    // from flops. An entry pushed at an edge shows in the head register one
    // edge later, and the push keeps the port pending until then.
    decision_t   queue [16];
    logic [3:0]  write_ptr;
    logic [3:0]  read_ptr;
    logic [3:0]  read_next;
    logic [4:0]  queue_count;
    logic        queue_some;
    logic        queue_more;
    logic        pop;
    logic        head_valid;
    logic        pushed;

    assign push_index = write_ptr;
    assign head_index = read_ptr;
    assign full       = queue_count[4];
    assign read_next  = read_ptr + 4'(pop);

    always_ff @(posedge clk) begin
        if (push)
            queue[write_ptr] <= push_decision;
        head <= queue[read_next];
    end

    // The count flags are kept beside the count, so a pop only picks one
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_ptr   <= '0;
            read_ptr    <= '0;
            queue_count <= '0;
            queue_some  <= 1'b0;
            queue_more  <= 1'b0;
            head_valid  <= 1'b0;
            pushed      <= 1'b0;
        end else begin
            write_ptr   <= write_ptr + 4'(push);
            read_ptr    <= read_next;
            queue_count <= queue_count + 5'(push) - 5'(pop);
            queue_some  <= push || (pop ? queue_more : queue_some);
            queue_more  <= push && !pop ? queue_some
                         : !push && pop ? queue_count > 5'd2 : queue_more;
            head_valid  <= pop ? queue_more : queue_some;
            pushed      <= push;
        end
    end

    // Last decision seen
    logic                  decided_any;
    logic [FRAME_NO_W-1:0] last_decided;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            decided_any  <= 1'b0;
            last_decided <= '0;
        end else if (decided) begin
            decided_any  <= 1'b1;
            last_decided <= decided_no;
        end
    end

    // Record matching. The head word and the queue head are compared over
    // R_HEAD and R_CHECK and the registered outcome is acted on in R_MATCH,
    // so no action depends on a compare made in the same cycle. Meanwhile the
    // inputs can only change by a push into an empty queue, which turns a wait
    // into a match a little later, or by a newer decision, which leaves a stale
    // record stale.
    typedef enum logic [2:0] {
        R_HEAD,
        R_CHECK,
        R_MATCH,
        R_OFFER,
        R_GRANTED,
        R_SKIP
    } state_e;

    state_e                state;
    logic [9:0]            words_left;
    logic                  words_none;
    logic                  words_last;
    logic [FRAME_NO_W-1:0] record_no;
    logic [9:0]            record_words;
    logic                  is_head;
    logic [FRAME_NO_W-1:0] head_distance;
    logic                  any_pending;
    logic                  found_match;
    logic                  found_old_decision;
    logic                  found_stale_record;
    logic                  found_stray;
    logic                  reader_take;

    assign record        = cap_head_t'(word.data);
    assign record_no     = record.frame_no;
    assign record_words  = record.length[13:11] != '0 ? 10'(CAPTURE_COPY / 4)
                                                      : 10'(({1'b0, record.length[10:0]} + 12'd3) >> 2);
    assign is_head       = word_valid && word.kind == HDR_SOF;
    assign head_distance = record_no - head.frame_no;
    assign any_pending   = pending || pushed;

    // The frame distances are registered in R_HEAD and tested in R_CHECK. A
    // decision older than the record belongs to a record that was never
    // published. A record older than the decision at the head, or no newer
    // than the last decision with no capture decision queued, has no capture.
    logic [FRAME_NO_W-1:0] head_gap;
    logic [FRAME_NO_W-1:0] decided_gap;
    logic                  seen_head;
    logic                  seen_queue;
    logic                  seen_stray;
    logic                  seen_settled;

    always_ff @(posedge clk) begin
        head_gap     <= head_distance;
        decided_gap  <= record_no - last_decided;
        seen_head    <= is_head;
        seen_queue   <= head_valid;
        seen_stray   <= word_valid && word.kind != HDR_SOF;
        seen_settled <= !any_pending && decided_any;

        found_stray        <= seen_stray;
        found_match        <= seen_head && seen_queue && head_gap == '0;
        found_old_decision <= state == R_CHECK && !in_reset
                              && seen_head && seen_queue && head_gap != '0 && !head_gap[FRAME_NO_W-1];
        found_stale_record <= seen_head && (seen_queue ? head_gap[FRAME_NO_W-1]
                                                       : seen_settled && (decided_gap == '0
                                                                          || decided_gap[FRAME_NO_W-1]));
        // Flags for no word and one word left keep the compares off the take
        if (state == R_HEAD) begin
            words_left <= record_words;
            words_none <= record.length == '0;
            words_last <= record.length != '0 && record.length <= 14'd4;
            length     <= record.length;
            fcs_bad    <= record.fcs_bad;
        end else if ((state == R_SKIP && reader_take) || (state == R_GRANTED && data_take)) begin
            words_left <= words_left - 10'd1;
            words_none <= words_last;
            words_last <= words_left == 10'd2;
        end
    end

    always_comb begin
        reader_take = 1'b0;
        if (!in_reset) begin
            case (state)
                R_MATCH: reader_take = found_stray || found_match || found_stale_record;
                R_SKIP:  reader_take = word_valid && !words_none;
                default: reader_take = 1'b0;
            endcase
        end
    end

    // An old decision is flagged only on the way into R_MATCH, and the offer
    // state has a flop of its own, so the queue pop starts from two flops.
    logic offering;

    assign take = reader_take || data_take;
    assign pop  = (found_old_decision && !in_reset) || (offering && grant);

    assign request = offering;
    assign data    = word.data;
    assign cut     = in_reset && ((state == R_GRANTED && !release_record) || (offering && grant));
    assign lost    = in_reset && (offering || (state == R_GRANTED && !release_record));

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state    <= R_HEAD;
            offering <= 1'b0;
        end else if (in_reset) begin
            state    <= R_HEAD;
            offering <= 1'b0;
        end else begin
            offering <= state == R_MATCH ? found_match : offering && !grant;
            case (state)
                R_HEAD:    state <= R_CHECK;
                R_CHECK:   state <= R_MATCH;
                R_MATCH:   state <= found_match ? R_OFFER : found_stale_record ? R_SKIP : R_HEAD;
                R_OFFER:   state <= grant ? R_GRANTED : R_OFFER;
                R_GRANTED: state <= release_record ? R_SKIP : R_GRANTED;
                R_SKIP: begin
                    if (words_none || (words_last && reader_take))
                        state <= R_HEAD;
                end
                default:   state <= R_HEAD;
            endcase
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk or posedge rst) begin
        if (!rst) begin
            if (data_take && !in_reset && (!word_valid || state != R_GRANTED))
                $error("capture_reader: merge took a word that is not there");
            if (data_take && !in_reset && (word.kind != HDR_DATA || words_left == '0))
                $error("capture_reader: merge ran past the record");
            if (push && full)
                $error("capture_reader: push into a full decision queue");
        end
    end
`endif

endmodule
