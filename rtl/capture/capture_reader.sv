// Capture buffer reader of one port. It pairs each record's head word with the
// port's decision queue by 12-bit serial frame order, drops records without a
// capture decision and decisions whose record never arrived, and holds a matched
// record for the policer slot. While the merge streams the record, the reader
// sends its data words from a flop, one a cycle, and once the core has an outcome
// (refused, dropped or merged) it skips whatever is left at one word a cycle.
// After a receive reset it drops and counts the decisions of frames numbered
// before the port's next frame, whose records went with the flushed buffer.
module capture_reader import probe_pkg::*; import capture_pkg::*; (
    input  logic                  clk,
    input  logic                  rst,

    input  hdr_word_t             cap_word,
    input  logic                  cap_valid,
    output logic                  cap_read,
    input  logic                  in_reset,
    input  logic                  flush_valid,
    input  logic [FRAME_NO_W-1:0] flush_next,

    input  logic                  write,
    input  decision_t             push_decision,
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

    input  logic                  stream,
    output logic [31:0]           data,
    output logic                  data_valid,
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

    // The first slot refills on every take and while it is empty, and the
    // second on every read, so the source of a slot depends on the count
    // alone. A slot that refills from nothing holds a word that is never used.
    always_ff @(posedge clk) begin
        if (take || slot_count == 2'd0)
            slot[0] <= slot_count == 2'd2 ? slot[1] : cap_word;
        if (cap_read)
            slot[1] <= cap_word;
    end

    logic slot_next;

    assign slot_next = cap_read || slot_count == 2'd2 || (slot_count == 2'd1 && !take);

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            slot_count <= '0;
        else if (in_reset)
            slot_count <= '0;
        else
            slot_count <= slot_count + 2'(cap_read) - 2'(take);
    end

    // Decision queue. The head is read into a register, so matching starts
    // from flops. An entry pushed at an edge shows in the head register one
    // edge later, and the push keeps the port pending until then.
    localparam int DECISION_W = $bits(decision_t);
    localparam int PART_W     = 15;
    localparam int PARTS      = (DECISION_W + PART_W - 1) / PART_W;

    decision_t   head_next;
    logic [3:0]  write_ptr;
    logic [3:0]  read_ptr;
    logic [3:0]  read_next;
    logic [3:0]  read_plus;
    logic        push;
    logic [4:0]  queue_count;
    logic        queue_some;
    logic        queue_more;
    logic        pop;
    logic        head_valid;
    logic        pushed;

    assign head_index = read_ptr;
    assign full       = queue_count[4];
    assign read_next  = pop ? read_plus : read_ptr;
    assign push       = write && !full;

    // The queue is kept as parts of four LUT RAM cells, each read at a
    // pointer copy of its own, so no read address fans out to the whole
    // entry. The copies are kept apart in synthesis and always equal read_ptr.
    for (genvar s = 0; s < PARTS; s++) begin : parts
        localparam int LOW   = s * PART_W;
        localparam int WIDTH = DECISION_W - LOW < PART_W ? DECISION_W - LOW : PART_W;

        logic [WIDTH-1:0] part_mem [16];
        logic [3:0]       part_read;
        logic [3:0]       part_next;

        assign part_next               = pop ? read_plus : part_read;
        assign head_next[LOW +: WIDTH] = part_mem[part_next];

        always_ff @(posedge clk)
            if (push)
                part_mem[write_ptr] <= push_decision[LOW +: WIDTH];

        (* keep *) always_ff @(posedge clk or posedge rst)
            if (rst)
                part_read <= '0;
            else
                part_read <= part_next;
    end

    always_ff @(posedge clk)
        head <= head_next;

    // The count flags are kept beside the count, so a pop only picks one
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_ptr   <= '0;
            read_ptr    <= '0;
            read_plus   <= 4'd1;
            queue_count <= '0;
            queue_some  <= 1'b0;
            queue_more  <= 1'b0;
            head_valid  <= 1'b0;
            pushed      <= 1'b0;
        end else begin
            write_ptr   <= write_ptr + 4'(push);
            read_ptr    <= read_next;
            read_plus   <= pop ? read_plus + 4'd1 : read_plus;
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
    logic                  found_take;
    logic                  reader_take;
    state_e                state_next;
    logic                  in_head;
    logic                  in_match;
    logic                  in_skip;
    logic                  words_step;
    logic                  skip_end;
    logic                  drain_next;
    logic                  drain_hold;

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
    logic                  head_same;
    logic                  decided_same;
    logic                  seen_head;
    logic                  seen_queue;
    logic                  seen_stray;
    logic                  seen_settled;

    always_ff @(posedge clk) begin
        head_gap     <= head_distance;
        decided_gap  <= record_no - last_decided;
        head_same    <= record_no == head.frame_no;
        decided_same <= record_no == last_decided;
        seen_head    <= is_head;
        seen_queue   <= head_valid;
        seen_stray   <= word_valid && word.kind != HDR_SOF;
        seen_settled <= !any_pending && decided_any;

        found_match        <= seen_head && seen_queue && head_same;
        found_take         <= seen_stray || (seen_head && (seen_queue ? head_same || head_gap[FRAME_NO_W-1]
                                                                      : seen_settled && (decided_same
                                                                                         || decided_gap[FRAME_NO_W-1])));
        found_old_decision <= (state == R_CHECK && !in_reset
                               && seen_head && seen_queue && !head_same && !head_gap[FRAME_NO_W-1])
                              || drain_next;
        found_stale_record <= seen_head && (seen_queue ? head_gap[FRAME_NO_W-1]
                                                       : seen_settled && (decided_same
                                                                          || decided_gap[FRAME_NO_W-1]));
        // Flags for no word and one word left keep the compares off the take
        if (in_head) begin
            words_left <= record_words;
            words_none <= record.length == '0;
            words_last <= record.length != '0 && record.length <= 14'd4;
            length     <= record.length;
            fcs_bad    <= record.fcs_bad;
        end else if (words_step) begin
            words_left <= words_left - 10'd1;
            words_none <= words_last;
            words_last <= words_left == 10'd2;
        end
    end

    // The states that take words have flags of their own, and the three
    // findings are ORed into one more flop, so the take is one LUT
    assign reader_take = !in_reset && ((in_match && found_take) || (in_skip && word_valid && !words_none));

    // An old decision is flagged only on the way into R_MATCH, and the offer
    // state has a flop of its own, so the queue pop starts from two flops.
    logic offering;

    assign take       = reader_take || data_valid;
    assign skip_end   = words_none || (words_last && word_valid);
    assign words_step = data_valid || (in_skip && !in_reset && word_valid && !words_none);
    assign pop        = (found_old_decision && !in_reset) || (offering && grant);

    assign request = offering;
    assign data    = word.data;

    // Stream. A word goes out from the slot in the cycle after the merge asked
    // for it, and the merge takes every word sent. The words left count the
    // one going out now. The request ends a cycle after the merge has taken
    // its last word, so one or two words past its need may still go out. The
    // merge drops those, and the skip would have dropped them anyway.
    logic words_more;

    assign words_more = data_valid ? !words_none && !words_last : !words_none;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            data_valid <= 1'b0;
        else
            data_valid <= stream && state == R_GRANTED && !in_reset && words_more && slot_next;
    end

    // A grant can fire in the cycle the port's reset is first seen here. The
    // record is then already lost, and the grant that arrives after it
    // reports a cut, so the pipe drops the offered entry.
    assign cut  = (in_reset && ((state == R_GRANTED && !release_record) || (offering && grant)))
               || (grant && !offering);

    // Flushed records
    // A receive reset sets flushing with the port's next frame number, and the
    // first record matched or skipped after it clears it. That record is from
    // after the reset and decisions come in frame order, so no older decision
    // can follow it. Until then a head decision numbered before flush_first
    // has lost its record. The reader holds R_HEAD while such a head is there
    // and pops it through found_old_decision, so the pop still starts from
    // flops. After any pop of an old decision it holds two more cycles,
    // because head_before is two cycles behind the head register.
    logic                  flush_seen;
    logic                  flushing;
    logic [FRAME_NO_W-1:0] flush_first;
    logic [FRAME_NO_W-1:0] flush_distance;
    logic                  head_before;
    logic                  old_popped;

    assign flush_distance = head.frame_no - flush_first;
    assign drain_next     = flushing && !in_reset && in_head && head_before && !found_old_decision && !old_popped;
    assign drain_hold     = flushing && (head_before || found_old_decision || old_popped);

    always_ff @(posedge clk) begin
        head_before <= head_valid && flush_distance[FRAME_NO_W-1];
        old_popped  <= found_old_decision;
    end

    // flush_next holds still while flush_valid is set
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            flush_seen  <= 1'b0;
            flushing    <= 1'b0;
            flush_first <= '0;
        end else begin
            flush_seen <= flush_valid;
            if (in_reset && flush_seen) begin
                flushing    <= 1'b1;
                flush_first <= flush_next;
            end else if (in_match && !in_reset && (found_match || found_stale_record)) begin
                flushing <= 1'b0;
            end
        end
    end

    // An offered record that the reset cuts before its grant keeps its
    // decision in the queue, and the flush counts it there
    assign lost = (in_reset && ((state == R_GRANTED && !release_record) || (offering && grant)))
               || (found_old_decision && !in_reset && flushing && head_before);

    always_comb begin
        state_next = state;
        case (state)
            R_HEAD:    state_next = drain_hold ? R_HEAD : R_CHECK;
            R_CHECK:   state_next = R_MATCH;
            R_MATCH:   state_next = found_match ? R_OFFER : found_stale_record ? R_SKIP : R_HEAD;
            R_OFFER:   state_next = grant ? R_GRANTED : R_OFFER;
            R_GRANTED: state_next = release_record ? R_SKIP : R_GRANTED;
            R_SKIP: begin
                if (skip_end)
                    state_next = R_HEAD;
            end
            default:   state_next = R_HEAD;
        endcase
        if (in_reset)
            state_next = R_HEAD;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state    <= R_HEAD;
            in_head  <= 1'b1;
            in_match <= 1'b0;
            in_skip  <= 1'b0;
            offering <= 1'b0;
        end else begin
            // The flags are formed from their own terms, which keeps them
            // off the encoding of the state
            state    <= state_next;
            in_head  <= in_reset || (in_head && drain_hold) || (in_match && !found_match && !found_stale_record)
                        || (in_skip && skip_end);
            in_match <= !in_reset && state == R_CHECK;
            in_skip  <= !in_reset && ((in_match && !found_match && found_stale_record)
                                      || (state == R_GRANTED && release_record) || (in_skip && !skip_end));
            offering <= !in_reset && (state == R_MATCH ? found_match : offering && !grant);
        end
    end

`ifndef SYNTHESIS
    // The flags are compared once a reset has set them, because the top level
    // can run a few cycles before its first reset arrives
    logic reset_seen;

    always_ff @(posedge clk or posedge rst)
        if (rst)
            reset_seen <= 1'b1;

    always_ff @(posedge clk or posedge rst) begin
        if (!rst) begin
            if (data_valid && !in_reset && (!word_valid || (state != R_GRANTED && state != R_SKIP)))
                $error("capture_reader: word sent that is not there");
            if (data_valid && !in_reset && (word.kind != HDR_DATA || words_left == '0))
                $error("capture_reader: stream ran past the record");
            if (pop && !head_valid)
                $error("capture_reader: pop from an empty decision queue");
            if (in_match && found_match && flushing && head_before)
                $error("capture_reader: record matched a decision from before the receive reset");
            if (reset_seen
                    && (in_head != (state == R_HEAD) || in_match != (state == R_MATCH) || in_skip != (state == R_SKIP)))
                $error("capture_reader: state flags disagree with the state");
        end
    end
`endif

endmodule
