// Per-port counters and rule hits (core_clk)
//
// Each port owns one block RAM and a read-modify-write engine that runs a fixed
// round of 16 slots: one slot for each of the 13 port counters and three rule
// slots. An event adds to a small pending count (or to a length or lost-count
// sum), and the counter's slot folds it into the RAM word. Rule r lives in
// the RAM of engine r mod 8, and its hits use the rule slots. A host read of a
// port counter rides in that counter's slot, so it returns the exact count.
//
// Counting restarts at every core reset without a clearing pass: each RAM word
// carries a 4-bit epoch tag, a word whose tag is not the current epoch reads as
// zero, and the epoch advances once per core reset. A scrubber rewrites the rule
// words in free rule slots, so a stale tag can come round again only if 16 core
// resets start within one scrub pass (64 free rule slots, about 1,000 cycles at
// the highest hit rate).
module host_stats import probe_pkg::*; (
    input  logic                clk,
    input  logic                rst,           // core reset
    input  logic                keep_rst,      // configuration reset, released on clk

    input  hdr_eof_t [7:0]      frame_end,
    input  logic [7:0]          frame_end_valid,
    input  logic [7:0][3:0]     headers_lost,
    input  logic [7:0]          headers_lost_valid,
    input  logic [7:0]          ev_forwarded,
    input  logic [7:0]          ev_rule_drop,
    input  logic [7:0]          ev_no_verdict,
    input  logic [7:0]          ev_tx_abort,
    input  lookup_res_t         lookup_result,
    input  logic                lookup_result_valid,

    input  logic                read_req,
    input  logic [23:0]         read_addr,
    output logic                read_ack,
    output logic                read_ok,
    output logic [31:0]         read_data
);

    // Worst event rate, and why nothing is lost. On one port, frame ends and
    // lost-header words come at most once every 8 cycles, which lets the parser
    // drain a backlog at twice the worst legal frame rate. Each transmit event
    // fires at most once every 16 cycles, the shortest frame on the wire. Lookup
    // results come at most once every 8 cycles. A counter's slot comes round
    // every 16 cycles and takes whatever its count or sum holds, at most two
    // events, and an event in the slot's own cycle stays for the next round.
    // Rule slots are at most 6 cycles apart, so a hit is folded in before the
    // next lookup result can arrive, and two hits on one rule reach the RAM at
    // least 5 cycles apart, more than the 3-cycle write-back.
    localparam int KINDS      = 13;
    localparam int K_BYTES    = 1;
    localparam int K_HDR_DROP = 6;
    localparam int K_TRANSMIT = 9;             // first of the four transmit events
    localparam int WORD_W     = 6;             // rule words per engine, 64
    localparam int ADDEND_W   = 15;            // two lengths of up to 16,383

    // Epoch
    logic [3:0] epoch_base;
    logic       epoch_pending;
    logic [3:0] epoch;

    // The epoch in use is registered. It already holds the new value while the
    // core is in reset, because the pending flag is set throughout.
    always_ff @(posedge clk or posedge keep_rst) begin
        if (keep_rst) begin
            epoch_base    <= '0;
            epoch_pending <= 1'b1;
            epoch         <= 4'd1;
        end else begin
            epoch <= epoch_base + 4'(epoch_pending);
            if (rst) begin
                epoch_pending <= 1'b1;
            end else if (epoch_pending) begin
                epoch_base    <= epoch_base + 1'b1;
                epoch_pending <= 1'b0;
            end
        end
    end

    // Slot round: rule slots at 0, 5 and 10, counters in the others
    logic [3:0]       slot;
    logic             visit_rule;
    logic [3:0]       visit_kind;
    logic [KINDS-1:0] visit_take;

    function automatic logic [4:0] slot_use(input logic [3:0] position);
        if (position == 4'd0 || position == 4'd5 || position == 4'd10)
            return {1'b1, 4'd0};
        else if (position < 4'd5)
            return {1'b0, position - 4'd1};
        else if (position < 4'd10)
            return {1'b0, position - 4'd2};
        else
            return {1'b0, position - 4'd3};
    endfunction

    always_ff @(posedge clk or posedge keep_rst) begin
        if (keep_rst) begin
            slot       <= '0;
            visit_rule <= 1'b0;
            visit_kind <= '0;
            visit_take <= '0;
        end else begin
            slot                     <= slot + 1'b1;
            {visit_rule, visit_kind} <= slot_use(slot);
            for (int k = 0; k < KINDS; k++)
                visit_take[k] <= slot_use(slot) == {1'b0, 4'(k)};
        end
    end

    // Rule hit waiting for a rule slot
    logic       hit_valid;
    logic [8:0] hit_rule;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            hit_valid <= 1'b0;
            hit_rule  <= '0;
        end else begin
            if (visit_rule)
                hit_valid <= 1'b0;
            if (lookup_result_valid && lookup_result.matched) begin
                hit_valid <= 1'b1;
                hit_rule  <= lookup_result.rule;
            end
        end
    end

    // No-match counter
    logic [31:0] nomatch_count;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            nomatch_count <= '0;
        else if (lookup_result_valid && !lookup_result.matched)
            nomatch_count <= nomatch_count + 1'b1;
    end

    // Host read decode
    logic       port_window;
    logic       rule_window;
    logic       nomatch_addr;
    logic       host_port_pending;
    logic       host_rule_pending;
    logic [2:0] host_engine;
    logic [3:0] host_kind;
    logic [5:0] host_word;
    logic       host_port_take;
    logic       host_rule_take;

    assign port_window  = read_addr[23:9] == 15'h0008 && read_addr[5:2] < 4'(KINDS);
    assign rule_window  = read_addr[23:11] == 13'h0004;
    assign nomatch_addr = read_addr == 24'h002800;

    // A rule read waits while any hit is pending, so every engine can take its
    // rule word from one shared choice of hit or host.
    assign host_port_take = host_port_pending && !visit_rule && visit_kind == host_kind;
    assign host_rule_take = host_rule_pending && visit_rule && !hit_valid;

    // Scrubber, advanced only when every engine scrubs the same word
    logic [WORD_W-1:0] scrub_word;
    logic [WORD_W-1:0] other_word;

    assign other_word = hit_valid ? hit_rule[8:3] : host_word;

    always_ff @(posedge clk or posedge keep_rst) begin
        if (keep_rst)
            scrub_word <= '0;
        else if (visit_rule && !hit_valid && !host_rule_pending)
            scrub_word <= scrub_word + 1'b1;
    end

    // Engines
    logic [7:0]        host_done;
    logic [7:0][31:0]  host_value;

    for (genvar p = 0; p < 8; p++) begin : g_engine
        // Pending events per counter, and the sums of lengths and lost counts
        logic [KINDS-1:0]      event_bit;
        logic [KINDS-1:0][1:0] pending;
        logic [ADDEND_W-1:0]   length;
        logic [4:0]            lost;
        logic [ADDEND_W-1:0]   port_addend;

        always_comb begin
            event_bit     = '0;
            event_bit[0]  = frame_end_valid[p];
            event_bit[1]  = frame_end_valid[p];
            event_bit[2]  = frame_end_valid[p] && frame_end[p].fcs_bad;
            event_bit[3]  = frame_end_valid[p] && frame_end[p].runt;
            event_bit[4]  = frame_end_valid[p] && frame_end[p].rx_er;
            event_bit[5]  = frame_end_valid[p] && frame_end[p].aborted;
            event_bit[6]  = headers_lost_valid[p];
            event_bit[7]  = frame_end_valid[p] && frame_end[p].fwd_dropped;
            event_bit[8]  = frame_end_valid[p] && frame_end[p].cap_dropped;
            event_bit[9]  = ev_forwarded[p];
            event_bit[10] = ev_rule_drop[p];
            event_bit[11] = ev_no_verdict[p];
            event_bit[12] = ev_tx_abort[p];
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                pending <= '0;
                length  <= '0;
                lost    <= '0;
            end else begin
                for (int k = 0; k < KINDS; k++) begin
                    if (k < K_TRANSMIT)
                        pending[k] <= (visit_take[k] ? 2'd0 : pending[k]) + 2'(event_bit[k]);
                    else
                        pending[k] <= {1'b0, (pending[k][0] && !visit_take[k]) || event_bit[k]};
                end
                length <= (visit_take[K_BYTES] ? '0 : length)
                        + (frame_end_valid[p] ? ADDEND_W'(frame_end[p].length) : '0);
                lost   <= (visit_take[K_HDR_DROP] ? 5'd0 : lost)
                        + (headers_lost_valid[p] ? 5'(headers_lost[p]) : 5'd0);
            end
        end

        always_comb begin
            port_addend = '0;
            for (int k = 0; k < KINDS; k++) begin
                if (k == K_BYTES)
                    port_addend = port_addend | ({ADDEND_W{visit_take[k]}} & length);
                else if (k == K_HDR_DROP)
                    port_addend = port_addend | ({ADDEND_W{visit_take[k]}} & ADDEND_W'(lost));
                else
                    port_addend = port_addend | ({ADDEND_W{visit_take[k]}} & ADDEND_W'(pending[k]));
            end
        end

        // Slot operation
        logic                hit_here;
        logic                host_here;
        logic                use_other;
        logic [WORD_W-1:0]   rule_word;
        logic [6:0]          address0;
        logic [ADDEND_W-1:0] addend0;
        logic                host0;

        assign hit_here  = hit_valid && hit_rule[2:0] == 3'(p);
        assign host_here = host_engine == 3'(p);
        assign use_other = hit_here || (host_rule_pending && !hit_valid && host_here);
        assign rule_word = use_other ? other_word : scrub_word;
        assign address0  = visit_rule ? {1'b1, rule_word} : {3'b000, visit_kind};
        assign addend0   = visit_rule ? ADDEND_W'(hit_here) : port_addend;
        assign host0     = host_here && (host_port_take || host_rule_take);

        // Read-modify-write: the word is read at the first edge, registered at the
        // second, cleared if its tag is stale at the third, and the sum is written
        // at the fourth. The RAM output is slow (over 4 ns), so the tag check waits
        // for the register. The tag written is the epoch the check used, so a
        // count caught in the pipe by a core reset stays stale. No word is read
        // within 4 cycles of its last read, so the RAM needs no read-during-write
        // logic.
        (* no_rw_check *)
        logic [35:0]         ram [128];
        logic [35:0]         word1;
        logic [35:0]         word2;
        logic [3:0]          tag2;
        logic [31:0]         old3;
        logic [3:0]          tag3;
        logic [6:0]          address1;
        logic [6:0]          address2;
        logic [6:0]          address3;
        logic [ADDEND_W-1:0] addend1;
        logic [ADDEND_W-1:0] addend2;
        logic [ADDEND_W-1:0] addend3;
        logic                host1;
        logic                host2;
        logic                host3;
        logic [31:0]         sum;
        logic [2:0]          filled;

        // Configuration leaves the block RAM at zero, which reads as zero in any epoch
        initial begin
            for (int i = 0; i < 128; i++)
                ram[i] = '0;
        end

        assign sum = old3 + 32'(addend3);

        always_ff @(posedge clk) begin
            word1 <= ram[address0];
            if (filled[2])
                ram[address3] <= {tag3, sum};
        end

        // The stale clear maps onto the flip-flops' synchronous reset
        // and must stay the only reset of old3
        always_ff @(posedge clk) begin
            old3 <= word2[35:32] != tag2 ? '0 : word2[31:0];
        end

        always_ff @(posedge clk or posedge keep_rst) begin
            if (keep_rst) begin
                word2    <= '0;
                tag2     <= '0;
                tag3     <= '0;
                filled   <= '0;
                address1 <= '0;
                address2 <= '0;
                address3 <= '0;
            end else begin
                word2    <= word1;
                tag2     <= epoch;
                tag3     <= tag2;
                filled   <= {filled[1:0], 1'b1};
                address1 <= address0;
                address2 <= address1;
                address3 <= address2;
            end
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                addend1 <= '0;
                addend2 <= '0;
                addend3 <= '0;
                host1   <= 1'b0;
                host2   <= 1'b0;
                host3   <= 1'b0;
            end else begin
                addend1 <= addend0;
                addend2 <= addend1;
                addend3 <= addend2;
                host1   <= host0;
                host2   <= host1;
                host3   <= host2;
            end
        end

        // Host copy, cleared when this engine has no read for the host
        logic [31:0] host_copy;

        always_ff @(posedge clk) begin
            host_copy <= host3 ? sum : '0;
        end

        assign host_done[p]  = host3;
        assign host_value[p] = host_copy;
    end

    // Host reads
    logic        host_answer;
    logic [31:0] host_merged;

    always_comb begin
        host_merged = '0;
        for (int p = 0; p < 8; p++)
            host_merged = host_merged | host_value[p];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            host_port_pending <= 1'b0;
            host_rule_pending <= 1'b0;
            host_engine       <= '0;
            host_kind         <= '0;
            host_word         <= '0;
            host_answer       <= 1'b0;
            read_ack          <= 1'b0;
            read_ok           <= 1'b0;
            read_data         <= '0;
        end else begin
            read_ack    <= 1'b0;
            host_answer <= |host_done;
            if (host_port_take)
                host_port_pending <= 1'b0;
            if (host_rule_take)
                host_rule_pending <= 1'b0;

            if (read_req) begin
                if (port_window) begin
                    host_port_pending <= 1'b1;
                    host_engine       <= read_addr[8:6];
                    host_kind         <= read_addr[5:2];
                end else if (rule_window) begin
                    host_rule_pending <= 1'b1;
                    host_engine       <= read_addr[4:2];
                    host_word         <= read_addr[10:5];
                end else begin
                    read_ack  <= 1'b1;
                    read_ok   <= nomatch_addr;
                    read_data <= nomatch_addr ? nomatch_count : '0;
                end
            end

            if (host_answer) begin
                read_ack  <= 1'b1;
                read_ok   <= 1'b1;
                read_data <= host_merged;
            end
        end
    end

endmodule
