// Ring engine unit testbench
`timescale 1ps/1ps
module tb_ring;
    import probe_pkg::*;

    parameter int PAGE_BITS   = 4;
    parameter int OFFSET_BITS = 6;

    localparam int PAGES      = 1 << PAGE_BITS;
    localparam int PAGE_WORDS = 1 << OFFSET_BITS;

    // Write and read side states, as numbered in ring_control
    localparam int W_HEADER = 1, W_START = 3, W_APPEND = 5;
    localparam int R_IDLE = 0, R_READ = 1, R_UNLINK = 2;
    localparam int A_IDLE = 0, A_STREAM = 3;

    // Clocks
    int core_half   = 4000;
    int sdram_half  = 3990;
    int bridge_half = 5000;
    logic core_clk = 1'b0;
    logic sdram_clk = 1'b0;
    logic bridge_clk = 1'b0;

    always #(core_half) core_clk = !core_clk;
    always #(sdram_half) sdram_clk = !sdram_clk;
    always #(bridge_half) bridge_clk = !bridge_clk;

    logic core_rst = 1'b1;
    logic sdram_rst = 1'b1;
    logic bridge_rst = 1'b1;

    // DUT
    capture_word_t capture_data;
    logic          capture_valid;
    logic          capture_ready;
    logic          capture_in_reset;
    logic          ring_cross_req = 1'b0;
    logic          ring_cross_we = 1'b0;
    logic [23:0]   ring_cross_addr = '0;
    logic [31:0]   ring_cross_wdata = '0;
    logic          ring_cross_ack;
    logic [2:0]    ring_cross_status;
    logic [31:0]   ring_cross_rdata;
    logic [7:0][14:0] occupancy;
    logic          occupancy_toggle;
    logic          wr_valid, wr_ready, wr_last, wr_done, wr_done_last;
    logic [22:0]   wr_addr;
    logic [31:0]   wr_data;
    logic          rd_valid, rd_ready, rd_data_valid;
    logic [22:0]   rd_addr;
    logic [15:0]   rd_tag, rd_data_tag;
    logic [31:0]   rd_data;
    logic          init_done;
    logic          request_valid;
    logic          request_ready;
    logic [2:0]    request_queue;
    logic [23:0]   request_credit;
    logic          request_follows;
    logic [7:0]    queue_ready;
    logic [31:0]   record_data;
    logic          record_valid;
    logic          record_ready;
    logic          record_last;
    logic          record_source_reset;

    ring_engine #(.PAGE_BITS(PAGE_BITS), .OFFSET_BITS(OFFSET_BITS)) dut (.*);

`ifdef REAL_SDRAM
    ring_sdram memory (
`else
    ring_memory memory (
`endif
        .clk(sdram_clk), .rst(sdram_rst),
        .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_last, .wr_done, .wr_done_last,
        .rd_valid, .rd_ready, .rd_addr, .rd_tag, .rd_data_valid, .rd_data, .rd_data_tag,
        .init_done
    );

    int errors = 0;

    // Planted faults for the self-test of this bench
    string corrupt;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t: %s", $time, message);
        if (errors > 20)
            $fatal(1, "too many failures");
    endtask

    // Records
    typedef struct {
        int unsigned serial;
        int          queue;
        int          bytes;
        int          abort_at;
        int          pause_at;
    } record_t;

    int unsigned next_serial = 1;
    int          record_queue_of [int unsigned];
    int          record_bytes_of [int unsigned];

    function automatic int words_of(input int bytes);
        return 4 + (bytes + 3) / 4;
    endfunction

    function automatic logic [31:0] record_word(input int unsigned serial, input int queue,
                                                input int bytes, input int index);
        case (index)
            0: return {16'(bytes), 16'(bytes)};
            1: return serial;
            2: return serial * 32'h9E37_79B1;
            3: return {5'b0, 3'(serial), 3'(queue), 9'(serial), 12'(serial >> 3)};
            default: return (serial * 32'h0100_0193) ^ (32'(index) * 32'h85EB_CA6B);
        endcase
    endfunction

    // Capture source (core_clk)
    record_t source_list [$];
    record_t current;
    bit      source_busy = 0;
    int      source_word = 0;
    bit      source_go = 0;
    int      source_gap_percent = 0;
    int      source_cuts = 0;

    function automatic int unsigned send(input int queue, input int bytes,
                                         input int abort_at = -1, input int pause_at = -1);
        record_t record;
        record.serial   = next_serial++;
        record.queue    = queue;
        record.bytes    = bytes;
        record.abort_at = abort_at;
        record.pause_at = pause_at;
        record_queue_of[record.serial] = queue;
        record_bytes_of[record.serial] = bytes;
        source_list.push_back(record);
        return record.serial;
    endfunction

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            capture_valid <= 1'b0;
            capture_data  <= '0;
            if (source_busy)
                source_cuts++;
            source_busy = 0;
        end else begin
            if (capture_valid && capture_ready) begin
                if (capture_data.last)
                    source_busy = 0;
                else
                    source_word++;
            end
            if (capture_in_reset) begin
                if (source_busy)
                    source_cuts++;
                source_busy = 0;
                capture_valid <= 1'b0;
            end else begin
                if (!source_busy && source_list.size() != 0) begin
                    current     = source_list.pop_front();
                    source_busy = 1;
                    source_word = 0;
                end
                if (source_busy && !(current.pause_at == source_word && !source_go)
                    && $urandom_range(99) >= source_gap_percent) begin
                    capture_valid <= 1'b1;
                    if (current.abort_at == source_word)
                        capture_data <= '{abort: 1'b1, last: 1'b1, first: 1'b0, data: '0};
                    else
                        capture_data <= '{abort: 1'b0,
                                          last: source_word == words_of(current.bytes) - 1,
                                          first: source_word == 0,
                                          data: record_word(current.serial, current.queue,
                                                            current.bytes, source_word)};
                end else begin
                    capture_valid <= 1'b0;
                end
            end
        end
    end

    function automatic bit source_idle();
        return source_list.size() == 0 && !source_busy;
    endfunction

    // White-box view of the engine
    `define C dut.control

    int unsigned pending [8][$];
    int          dropped_count [8];
    int          rollbacks = 0;
    int          published_total [8];
    int          starts = 0;
    int          releases_out = 0;
    longint      sdram_cycle = 0;

    // Meetings seen
    int hit_p1, hit_p2, hit_p3, hit_p4, hit_p5, hit_publish_commit, hit_release_to_spare;
    int hit_page_end_none;
    int hit_s1, hit_s2, hit_s3, hit_s4, hit_s5, hit_n1a, hit_n1b;

    // Reads issued and not yet staged, per queue
    int in_flight [8];
    int promised_before [8];
    int s2_watch = 0;
    int s2_queue = 0;
    bit s4_emptied = 0;

    // Cycles of the last link and the last read of a page, and the first request and burst of
    // the N1 queue
    longint link_cycle [8];
    longint release_cycle;
    int     previous_queue = -1;
    bit     previous_none = 0;
    localparam int n1_queue = 1;
    longint n1_request = -1;
    longint n1_start = -1;
    int     n1_after_queue;
    bit     n1_after_none;
    bit     n1_published;
    bit     s5_seen = 0;

    // Records in the engine are lost with an SDRAM reset, but words already in the record FIFO can
    // still reach the bridge until it sees the FIFO flushed, so the list is cleared there.
    bit sdram_reset_seen = 0;

    always @(posedge sdram_rst) begin
        sdram_reset_seen = 1;
        for (int q = 0; q < 8; q++) begin
            published_total[q] = 0;
            in_flight[q]       = 0;
        end
        releases_out = 0;
        s2_watch     = 0;
        s4_emptied   = 0;
    end

    always @(posedge sdram_clk) begin
        sdram_cycle++;
        if (!sdram_rst) begin
            int total;
            int unsigned serial;

            // every page is in one place
            if (!`C.rebuilding) begin
                total = int'(`C.free_pages) + releases_out;
                for (int q = 0; q < 8; q++)
                    total += int'(`C.q_pages[q]) + int'($signed(`C.page_delta[q]));
                if (total != PAGES)
                    fail($sformatf("page count %0d, expected %0d", total, PAGES));
            end
            // the page count of a queue follows its changes a cycle later, through page_delta
            releases_out += int'(`C.release_issue) - int'(`C.release_return);

            // records the write side keeps, drops and rolls back
            serial = `C.header[1];
            if (`C.starting || `C.dropping) begin
                if (!record_queue_of.exists(serial))
                    fail($sformatf("start of unknown record %0d", serial));
                else if (`C.ws_q != 3'(record_queue_of[serial])
                         || `C.ws_len != 15'(words_of(record_bytes_of[serial])))
                    fail($sformatf("record %0d started with queue %0d length %0d", serial, `C.ws_q, `C.ws_len));
                if (`C.dropping) begin
                    dropped_count[`C.ws_q]++;
                end else begin
                    pending[`C.ws_q].push_back(serial);
                    starts++;
                end
            end
            if (`C.rolling) begin
                if (pending[`C.ws_q].size() == 0 || pending[`C.ws_q][$] != serial)
                    fail($sformatf("rollback of record %0d that is not the last started", serial));
                else
                    void'(pending[`C.ws_q].pop_back());
                rollbacks++;
            end

            if (`C.publishing)
                for (int q = 0; q < 8; q++)
                    if (`C.publish_hot[q])
                        published_total[q] += int'(`C.publish_length);

            // meetings
            if (`C.release_push && `C.rollback_alloc)
                hit_p1++;
            if (`C.start_link && `C.rs_state == R_READ && `C.ws_q == `C.rs_q
                && `C.rs_last && `C.q_tail[`C.rs_q] == `C.rs_head && `C.read_ready)
                hit_p2++;
            if (`C.rollback_alloc && `C.rs_state == R_READ && `C.ws_q == `C.rs_q
                && `C.rs_last && `C.read_ready)
                hit_p3++;
            if (`C.rollback_alloc && `C.rs_state == R_UNLINK && `C.rs_q == `C.ws_q
                && `C.next_out == `C.ws_new)
                hit_p4++;
            if (`C.release_push && `C.return_valid)
                hit_p5++;
            if (`C.publishing && `C.fetch_start && `C.publish_hot[`C.fetch_q])
                hit_publish_commit++;
            if (`C.release_push && `C.to_spare)
                hit_release_to_spare++;
            if (`C.req_none && !`C.q_empty[`C.request_q] && `C.q_wr_off[`C.request_q] == 15'(PAGE_WORDS)
                && `C.q_wr_page[`C.request_q] != `C.q_head[`C.request_q])
                hit_page_end_none++;

            // S1: a link on the queue being read while its last read is held by nothing else
            if (`C.start_link && `C.rs_reading && `C.rs_q == `C.ws_q && `C.rs_last
                && `C.q_tail[`C.rs_q] == `C.rs_head && `C.read_ready && `C.next_ready)
                hit_s1++;
            if (`C.release_issue && `C.release_empties != (`C.q_tail[`C.rs_q] == `C.rs_head))
                fail($sformatf("S1: last read of page %0d on queue %0d with a stale tail compare",
                               `C.rs_head, `C.rs_q));
            if (`C.rs_state == R_UNLINK && !`C.cancel_unlink && `C.next_out != `C.next_mem[`C.rs_head])
                fail($sformatf("S1: unlink from page %0d to %0d, next page is %0d", `C.rs_head, `C.next_out,
                               `C.next_mem[`C.rs_head]));

            // S2: a one-word burst takes the last published word at a page end, and only the
            // fetch lock keeps its queue from the next choice
            if (s2_watch > 0) begin
                if (`C.fetch_lock[s2_queue] && !`C.q_empty[s2_queue] && `C.q_has_data[s2_queue]
                    && `C.st_room[s2_queue] != '0) begin
                    hit_s2++;
                    s2_watch = 0;
                end else begin
                    s2_watch--;
                end
            end
            if (`C.fetch_start && `C.fetch_len == 7'd1 && `C.q_published[`C.fetch_q] == 1
                && `C.q_rd[`C.fetch_q] == 15'(PAGE_WORDS - 1)) begin
                s2_watch = 3;
                s2_queue = int'(`C.fetch_q);
            end

            // S3: a burst sized while the staging buffer is one word short of full, reads in flight
            if (`C.fetch_start && `C.fetch_len == 7'd1 && in_flight[`C.fetch_q] > 0
                && int'(`C.st_count[`C.fetch_q]) + in_flight[`C.fetch_q] == 63)
                hit_s3++;
            for (int q = 0; q < 8; q++) begin
                int promised;
                promised = int'(`C.st_count[q]) + in_flight[q];
                if (`C.rs_state != R_IDLE && int'(`C.rs_q) == q)
                    promised += int'(`C.rs_left);
                if (promised > 64 && promised_before[q] <= 64)
                    fail($sformatf("S3: queue %0d has %0d words staged or on their way", q, promised));
                promised_before[q] = promised;
            end
            in_flight[`C.rs_q] += int'(`C.data_issue);
            in_flight[`C.stage_write_q] -= int'(`C.stage_write);

            // N1: "none" only when nothing of the queue is staged, read or in flight
            if (`C.req_none && `C.as_state == A_IDLE
                && (`C.st_count[`C.request_q] != '0 || in_flight[`C.request_q] > 0
                    || (`C.rs_state != R_IDLE && `C.rs_q == `C.request_q)))
                fail($sformatf("N1: none for queue %0d with %0d staged, %0d in flight, reader on queue %0d",
                               `C.request_q, `C.st_count[`C.request_q], in_flight[`C.request_q],
                               `C.rs_state != R_IDLE ? int'(`C.rs_q) : -1));
            if (`C.req_none || `C.req_commit) begin
                previous_queue = int'(`C.request_q);
                previous_none  = `C.req_none;
            end
            if (`C.fetch_start && int'(`C.fetch_q) == n1_queue && n1_start < 0)
                n1_start = sdram_cycle;
            if (`C.request_new && int'(`C.request_queue) == n1_queue && n1_request < 0) begin
                n1_request     = sdram_cycle;
                n1_after_queue = previous_queue;
                n1_after_none  = previous_none;
                n1_published   = `C.q_published[n1_queue] != 0 && `C.st_count[n1_queue] == '0;
            end

            // S5: a rollback in the unlink cycle onto its page, after a last read at the earliest
            // the next-page wait allows after the link
            if (`C.start_link)
                link_cycle[`C.ws_q] = sdram_cycle;
            if (`C.release_issue)
                release_cycle = sdram_cycle;
            if (`C.rollback_alloc && `C.rs_state == R_UNLINK && `C.rs_q == `C.ws_q && `C.next_out == `C.ws_new
                && release_cycle - link_cycle[`C.ws_q] <= 3) begin
                hit_s5++;
                s5_seen = 1;
                if (!`C.cancel_unlink)
                    fail("S5: rollback in the unlink cycle onto its page did not cancel the unlink");
            end

            // S4: a streaming record pops its only staged word, and the next one arrives a cycle later
            if (s4_emptied && `C.stage_write && `C.stage_write_q == `C.request_q && `C.as_more)
                hit_s4++;
            s4_emptied = `C.as_state == A_STREAM && `C.stage_pop && `C.st_count[`C.request_q] == 7'd1
                         && !(`C.stage_write && `C.stage_write_q == `C.request_q);
        end
    end

    // Bridge model (bridge_clk): one request at a time, round robin over queues with credit
    typedef enum logic [2:0] {B_IDLE, B_REQUEST, B_WAIT, B_RECORD} bridge_state_e;

    bridge_state_e bridge_state = B_IDLE;
    longint      credit [8];
    int          bridge_next = 0;
    int          bridge_q;
    longint      bridge_credit_sent;
    int unsigned bridge_serial;
    int          bridge_length;
    int          bridge_index;
    int          bridge_ready_percent = 100;
    bit          bridge_hold_data = 0;
    int          none_count [8];
    int          delivered = 0;
    longint      delivered_words = 0;
    int          cancels = 0;
    int          aborts = 0;
    bit          delivered_serial [int unsigned];

    // Two-request bridge for case_two. Up to two requests are unanswered at a
    // time and their answers are read in request order. Every request carries
    // its queue's whole credit. A queue with a request unanswered is asked
    // again only with 10 words of credit, and that request has
    // request_follows set, so the engine takes its answer to the first off
    // the credit. The answers to a following request and to the one before
    // it must fit that credit together.
    typedef struct {
        int     queue;
        longint credit;
        bit     follows;
    } ask_t;

    bit     bridge_pipelined = 0;
    ask_t   asks [$];
    ask_t   asking;
    bit     pipe_streaming = 0;
    int     most_asks = 0;
    int     same_queue_asks = 0;
    int     two_queue_asks = 0;
    longint last_answer_words = 0;
    int     following_records = 0;
    int     following_cuts = 0;

    task automatic take_header(input ask_t ask);
        longint words;
        bridge_q = ask.queue;
        words    = 0;
        if (record_data[31:28] == 4'hE) begin
            if (record_data[26:24] != 3'(bridge_q) || !record_last)
                fail($sformatf("bad none word %h", record_data));
            none_count[bridge_q]++;
            if (ask.follows && pending[bridge_q].size() != 0
                && longint'(words_of(record_bytes_of[pending[bridge_q][0]])) + 1 <= ask.credit)
                following_cuts++;
        end else if (record_data[31:28] == 4'h5 && !record_last) begin
            bridge_length = int'(record_data[15:0]);
            words         = longint'(bridge_length) + 1;
            if (record_data[26:24] != 3'(bridge_q))
                fail($sformatf("record header %h for another queue", record_data));
            if (words > ask.credit)
                fail($sformatf("record of %0d words against credit %0d", bridge_length, ask.credit));
            if (ask.follows && last_answer_words + words > ask.credit)
                fail($sformatf("answers of %0d and %0d words to queue %0d against the following request's credit %0d",
                               last_answer_words, words, bridge_q, ask.credit));
            following_records += int'(ask.follows);
            credit[bridge_q] -= bridge_length + 1;
            if (pending[bridge_q].size() == 0) begin
                fail($sformatf("record on queue %0d with nothing appended", bridge_q));
                bridge_serial = 0;
            end else begin
                bridge_serial = pending[bridge_q][0];
                if (bridge_length != words_of(record_bytes_of[bridge_serial]))
                    fail($sformatf("record %0d has length %0d", bridge_serial, bridge_length));
            end
            bridge_index   = 0;
            pipe_streaming = 1;
        end else begin
            fail($sformatf("unexpected answer word %h", record_data));
        end
        last_answer_words = words;
    endtask

    task automatic take_word();
        logic [31:0] expected;
        expected = record_word(bridge_serial, bridge_q, record_bytes_of[bridge_serial], bridge_index);
        if (record_data != expected)
            fail($sformatf("record %0d word %0d is %h, expected %h", bridge_serial, bridge_index,
                           record_data, expected));
        if (record_last != (bridge_index == bridge_length - 1))
            fail($sformatf("record %0d word %0d last flag wrong", bridge_serial, bridge_index));
        bridge_index++;
        if (bridge_index == bridge_length) begin
            if (delivered_serial.exists(bridge_serial))
                fail($sformatf("record %0d delivered twice", bridge_serial));
            delivered_serial[bridge_serial] = 1;
            if (pending[bridge_q].size() != 0 && pending[bridge_q][0] == bridge_serial)
                void'(pending[bridge_q].pop_front());
            delivered++;
            delivered_words += bridge_length;
            pipe_streaming = 0;
        end
    endtask

    always @(posedge bridge_clk or posedge bridge_rst) begin
        if (bridge_rst) begin
            bridge_state  <= B_IDLE;
            request_valid <= 1'b0;
            request_queue <= '0;
            request_credit <= '0;
            request_follows <= 1'b0;
            record_ready  <= 1'b0;
        end else if (record_source_reset) begin
            if (record_valid)
                fail("record word offered while the record FIFO is in reset");
            if (sdram_reset_seen) begin
                for (int q = 0; q < 8; q++)
                    pending[q].delete();
                sdram_reset_seen = 0;
            end
            request_valid <= 1'b0;
            record_ready  <= 1'b0;
            if (bridge_state == B_WAIT || bridge_state == B_REQUEST)
                cancels++;
            if (bridge_state == B_RECORD)
                aborts++;
            bridge_state <= B_IDLE;
            if (bridge_pipelined) begin
                cancels += asks.size();
                aborts  += int'(pipe_streaming);
                asks.delete();
                pipe_streaming = 0;
            end
        end else if (bridge_pipelined) begin
            // Answers, oldest request first
            if (record_valid && record_ready) begin
                if (pipe_streaming)
                    take_word();
                else if (asks.size() == 0)
                    fail($sformatf("answer word %h with no request in flight", record_data));
                else
                    take_header(asks.pop_front());
            end

            // Requests
            if (request_valid) begin
                if (request_ready) begin
                    request_valid <= 1'b0;
                    if (asks.size() == 1) begin
                        if (asks[0].queue == asking.queue)
                            same_queue_asks++;
                        else
                            two_queue_asks++;
                    end
                    asks.push_back(asking);
                    if (asks.size() > most_asks)
                        most_asks = asks.size();
                end
            end else if (asks.size() < 2) begin
                for (int k = 0; k < 8; k++) begin
                    int     q;
                    longint allowed;
                    bit     follows;
                    q = (bridge_next + k) % 8;
                    allowed = credit[q] > 64'hFFFFFF ? 64'hFFFFFF : credit[q];
                    follows = 0;
                    foreach (asks[i])
                        if (asks[i].queue == q)
                            follows = 1;
                    if (allowed > 0 && (!follows || allowed >= 10)) begin
                        asking          = '{queue: q, credit: allowed, follows: follows};
                        request_valid   <= 1'b1;
                        request_queue   <= 3'(q);
                        request_credit  <= 24'(allowed);
                        request_follows <= follows && corrupt != "follows";
                        bridge_next     = (q + 1) % 8;
                        break;
                    end
                end
            end
            record_ready <= (asks.size() != 0 || pipe_streaming) && !bridge_hold_data
                            && $urandom_range(99) < bridge_ready_percent;
        end else begin
            case (bridge_state)
                B_IDLE: begin
                    for (int k = 0; k < 8; k++) begin
                        int q;
                        q = (bridge_next + k) % 8;
                        if (credit[q] > 0 && bridge_state == B_IDLE) begin
                            bridge_q           = q;
                            bridge_credit_sent = credit[q] > 64'hFFFFFF ? 64'hFFFFFF : credit[q];
                            request_valid     <= 1'b1;
                            request_queue     <= 3'(q);
                            request_credit    <= 24'(bridge_credit_sent);
                            request_follows   <= 1'b0;
                            bridge_state      <= B_REQUEST;
                            bridge_next        = (q + 1) % 8;
                            break;
                        end
                    end
                end
                B_REQUEST:
                    if (request_ready) begin
                        request_valid <= 1'b0;
                        record_ready  <= 1'b1;
                        bridge_state  <= B_WAIT;
                    end
                B_WAIT:
                    if (record_valid && record_ready) begin
                        if (record_data[31:28] == 4'hE) begin
                            if (record_data[26:24] != 3'(bridge_q) || !record_last)
                                fail($sformatf("bad none word %h", record_data));
                            none_count[bridge_q]++;
                            record_ready <= 1'b0;
                            bridge_state <= B_IDLE;
                        end else if (record_data[31:28] == 4'h5 && !record_last) begin
                            bridge_length = int'(record_data[15:0]);
                            if (record_data[26:24] != 3'(bridge_q))
                                fail($sformatf("record header %h for another queue", record_data));
                            if (longint'(bridge_length) + 1 > bridge_credit_sent)
                                fail($sformatf("record of %0d words against credit %0d", bridge_length, bridge_credit_sent));
                            credit[bridge_q] -= bridge_length + 1;
                            if (pending[bridge_q].size() == 0) begin
                                fail($sformatf("record on queue %0d with nothing appended", bridge_q));
                                bridge_serial = 0;
                            end else begin
                                bridge_serial = pending[bridge_q][0];
                                if (bridge_length != words_of(record_bytes_of[bridge_serial]))
                                    fail($sformatf("record %0d has length %0d", bridge_serial, bridge_length));
                            end
                            bridge_index = 0;
                            record_ready <= !bridge_hold_data && $urandom_range(99) < bridge_ready_percent;
                            bridge_state <= B_RECORD;
                        end else begin
                            fail($sformatf("unexpected answer word %h", record_data));
                        end
                    end
                B_RECORD: begin
                    if (record_valid && record_ready) begin
                        take_word();
                        if (bridge_index == bridge_length) begin
                            record_ready <= 1'b0;
                            bridge_state <= B_IDLE;
                        end else begin
                            record_ready <= !bridge_hold_data && $urandom_range(99) < bridge_ready_percent;
                        end
                    end else begin
                        record_ready <= !bridge_hold_data && $urandom_range(99) < bridge_ready_percent;
                    end
                end
                default: bridge_state <= B_IDLE;
            endcase
        end
    end

    // Register access over the four-phase handshake (core_clk)
    task automatic register_access(input bit write, input logic [23:0] address, input logic [31:0] value,
                                   output logic [2:0] status, output logic [31:0] data);
        int waited;
        @(posedge core_clk);
        ring_cross_we    <= write;
        ring_cross_addr  <= address;
        ring_cross_wdata <= value;
        ring_cross_req   <= 1'b1;
        waited = 0;
        do begin
            @(posedge core_clk);
            waited++;
        end while (!ring_cross_ack && waited < 200);
        status = ring_cross_status;
        data   = ring_cross_rdata;
        if (!ring_cross_ack) begin
            status = 3'd7;
            data   = '0;
        end
        ring_cross_req <= 1'b0;
        waited = 0;
        do begin
            @(posedge core_clk);
            waited++;
        end while (ring_cross_ack && waited < 200);
    endtask

    task automatic expect_register(input bit write, input logic [23:0] address, input logic [31:0] value,
                                   input logic [2:0] want_status, input logic [31:0] want_data,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [2:0]  status;
        logic [31:0] data;
        register_access(write, address, value, status, data);
        if (status != want_status || ((data ^ want_data) & mask) != 0)
            fail($sformatf("register %s %h: status %0d data %h, expected %0d %h", write ? "write" : "read",
                           address, status, data, want_status, want_data));
    endtask

    // Helpers
    task automatic sdram_cycles(input int n);
        repeat (n) @(posedge sdram_clk);
    endtask

    task automatic reset_all();
        core_rst  <= 1'b1;
        sdram_rst <= 1'b1;
        sdram_cycles(12);
        source_list.delete();
        source_go = 0;
        for (int q = 0; q < 8; q++)
            credit[q] = 0;
        memory.hold_writes    = 0;
        memory.hold_reads     = 0;
        memory.hold_release   = 0;
        memory.release_budget = 0;
        memory.read_budget    = 0;
        memory.gate_reads     = 0;
        memory.gate_after     = -1;
        bridge_hold_data      = 0;
        @(posedge sdram_clk);
        sdram_rst <= 1'b0;
        @(posedge core_clk);
        core_rst <= 1'b0;
        while (`C.rebuilding || !init_done)
            @(posedge sdram_clk);
        sdram_cycles(20);
    endtask

    task automatic core_reset_pulse();
        @(posedge core_clk);
        core_rst <= 1'b1;
        repeat (8) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (8) @(posedge core_clk);
    endtask

    task automatic sdram_reset_pulse();
        @(posedge sdram_clk);
        sdram_rst <= 1'b1;
        sdram_cycles(8);
        sdram_rst <= 1'b0;
        while (`C.rebuilding || !init_done)
            @(posedge sdram_clk);
    endtask

    // Waits up to limit sdram cycles for every started record to reach the host
    task automatic drain(input int limit = 200000);
        int waited;
        bit busy;
        waited = 0;
        memory.hold_writes  = 0;
        memory.hold_reads   = 0;
        memory.hold_release = 0;
        memory.gate_reads   = 0;
        memory.gate_after   = -1;
        bridge_hold_data    = 0;
        source_go           = 1;
        for (int q = 0; q < 8; q++)
            credit[q] = 64'h7FFF_FFFF;
        do begin
            sdram_cycles(16);
            waited += 16;
            busy = !source_idle() || `C.ws_state != 0 || `C.rs_state != R_IDLE || !memory.idle()
                   || bridge_state != B_IDLE || asks.size() != 0 || pipe_streaming || request_valid;
            for (int q = 0; q < 8; q++)
                busy |= pending[q].size() != 0 || `C.q_published[q] != 0;
        end while (busy && waited < limit);
        if (busy) begin
            fail("engine did not drain");
            for (int q = 0; q < 8; q++)
                $display("  queue %0d: pending %0d published %0d occupancy %0d pages %0d", q,
                         pending[q].size(), `C.q_published[q], `C.occupancy_mem[q], `C.q_pages[q]);
        end
        for (int q = 0; q < 8; q++)
            credit[q] = 0;
        sdram_cycles(64);
    endtask

    // After a drain: nothing published or reserved, and every page in exactly one place (a ring,
    // the free list, the spare or the return register). A queue keeps its tail page until it fills.
    task automatic check_idle(input string name);
        bit seen [int];
        int count;
        count = 0;
        for (int q = 0; q < 8; q++) begin
            if (`C.q_published[q] != 0 || `C.occupancy_mem[q] != 0 || `C.st_count[q] != 0
                || `C.st_room[q] != 7'd64)
                fail($sformatf("%s: queue %0d holds published %0d occupancy %0d staged %0d room %0d", name, q,
                               `C.q_published[q], `C.occupancy_mem[q], `C.st_count[q], `C.st_room[q]));
            if (`C.q_empty[q]) begin
                if (`C.q_pages[q] != 0)
                    fail($sformatf("%s: empty queue %0d counts %0d pages", name, q, `C.q_pages[q]));
            end else begin
                int page, length;
                page   = int'(`C.q_head[q]);
                length = 0;
                forever begin
                    if (seen.exists(page))
                        fail($sformatf("%s: page %0d of queue %0d has another owner", name, page, q));
                    seen[page] = 1;
                    length++;
                    count++;
                    if (page == int'(`C.q_tail[q]) || length > PAGES)
                        break;
                    page = int'(`C.next_mem[page]);
                end
                if (length != int'(`C.q_pages[q]))
                    fail($sformatf("%s: queue %0d ring of %0d pages counts %0d", name, q, length, `C.q_pages[q]));
            end
        end
        for (int i = 0; i < int'(`C.free_count); i++) begin
            int page;
            page = int'(`C.free_mem[(int'(`C.free_head) + i) % PAGES]);
            if (seen.exists(page))
                fail($sformatf("%s: free page %0d has another owner", name, page));
            seen[page] = 1;
            count++;
        end
        if (`C.spare_valid) begin
            if (seen.exists(int'(`C.spare)))
                fail($sformatf("%s: spare page %0d has another owner", name, `C.spare));
            seen[int'(`C.spare)] = 1;
            count++;
        end
        if (`C.return_valid) begin
            if (seen.exists(int'(`C.return_page)))
                fail($sformatf("%s: returned page %0d has another owner", name, `C.return_page));
            seen[int'(`C.return_page)] = 1;
            count++;
        end
        if (count != PAGES || `C.fetching)
            fail($sformatf("%s: %0d pages accounted for, expected %0d", name, count, PAGES));
    endtask

    task automatic wait_delivered(input int unsigned serial, input int limit = 20000);
        int waited;
        waited = 0;
        while (!delivered_serial.exists(serial) && waited < limit) begin
            @(posedge sdram_clk);
            waited++;
        end
        if (!delivered_serial.exists(serial))
            fail($sformatf("record %0d not delivered", serial));
    endtask

    task automatic wait_started(input int unsigned serial, input int limit = 5000);
        int waited;
        bit found;
        waited = 0;
        do begin
            @(posedge sdram_clk);
            waited++;
            found = 0;
            for (int q = 0; q < 8; q++)
                foreach (pending[q][i])
                    if (pending[q][i] == serial)
                        found = 1;
        end while (!found && waited < limit);
        if (!found)
            fail($sformatf("record %0d never started", serial));
    endtask

    // Waits until a queue has published the given number of words since the last SDRAM reset
    task automatic wait_published(input int queue, input int words, input int limit = 5000);
        int waited;
        waited = 0;
        while (published_total[queue] < words && waited < limit) begin
            @(posedge sdram_clk);
            waited++;
        end
        if (published_total[queue] < words)
            fail($sformatf("queue %0d published %0d words, expected %0d", queue, published_total[queue], words));
    endtask

    function automatic int total_occupancy();
        int total;
        total = 0;
        for (int q = 0; q < 8; q++)
            total += int'(`C.occupancy_mem[q]);
        return total;
    endfunction

    // Bytes giving a record of exactly half a page
    localparam int HALF_BYTES = (PAGE_WORDS / 2 - 4) * 4;

    // M1: a record ends exactly at a page end and is read while the next one, on a new page,
    // is not yet written; the read side must answer "none" until it is published
    task automatic case_m1();
        int unsigned a, b, c;
        int nones;
        reset_all();
        a = send(0, HALF_BYTES);
        b = send(0, HALF_BYTES);
        wait_published(0, PAGE_WORDS);
        c = send(0, HALF_BYTES, -1, 8);
        wait_started(c);
        credit[0] = 1000;
        wait_delivered(b);
        nones = none_count[0];
        sdram_cycles(400);
        if (none_count[0] == nones || hit_page_end_none == 0)
            fail("M1: no \"none\" answer while the next record was unwritten");
        if (delivered_serial.exists(c))
            fail("M1: unwritten record delivered");
        source_go = 1;
        wait_delivered(c);
        drain();
        check_idle("M1");
    endtask

    // M2: the old tail page is read and released while a record on a new page is appended,
    // then a core reset cuts that record; the queue must end up empty with both pages free
    task automatic case_m2();
        int unsigned a, b, c, d;
        reset_all();
        a = send(0, HALF_BYTES);
        b = send(0, HALF_BYTES);
        c = send(0, HALF_BYTES, -1, 8);
        wait_started(c);
        credit[0] = 1000;
        wait_delivered(b);
        while (!`C.ws_reached)
            @(posedge sdram_clk);
        core_reset_pulse();
        if (!`C.q_empty[0] || `C.q_pages[0] != 0 || int'(`C.free_pages) != PAGES)
            fail("M2: queue not empty after the rollback");
        d = send(0, 40);
        wait_delivered(d);
        drain();
        check_idle("M2");
    endtask

    // P1: a tagged read returns in the same cycle as a rollback with an allocated page
    task automatic case_p1(input int offset);
        int unsigned c;
        reset_all();
        memory.hold_release = 1;
        void'(send(0, HALF_BYTES));
        void'(send(0, HALF_BYTES));
        c = send(1, HALF_BYTES, -1, 8);
        wait_started(c);
        while (!memory.release_waiting())
            @(posedge sdram_clk);
        sdram_cycles(4);
        fork
            begin
                repeat (1 + (offset > 0 ? offset : 0)) @(posedge sdram_clk);
                #1;
                memory.release_budget = 1;
            end
            begin
                repeat (1 + (offset < 0 ? -offset : 0)) @(posedge sdram_clk);
                #1;
                core_rst = 1'b1;
                repeat (8) @(posedge core_clk);
                core_rst <= 1'b0;
            end
        join
        drain();
        check_idle("P1");
    endtask

    // P2: a record start links a page to a queue whose only page is being read to its end. The
    // fourth word of the record is let go in 2 ns steps against the publish of the full page.
    task automatic case_p2(input int offset);
        int unsigned c;
        reset_all();
        memory.hold_writes = 1;
        void'(send(0, HALF_BYTES));
        void'(send(0, HALF_BYTES));
        c = send(0, HALF_BYTES, -1, 3);
        while (`C.publish_wr - `C.publish_rd != 2)
            @(posedge sdram_clk);
        sdram_cycles(20);
        fork
            begin
                @(posedge sdram_clk);
                memory.hold_writes = 0;
            end
            begin
                #(longint'(offset) * 2000);
                source_go = 1;
            end
        join
        credit[0] = 1000;
        wait_delivered(c);
        drain();
        check_idle("P2");
    endtask

    // P3 and P4: a core reset rolls back a record on a new page as the read side reaches the
    // end of the old tail (P3) or steps onto the new page (P4)
    task automatic case_p3_p4(input int offset);
        int unsigned c;
        reset_all();
        memory.hold_writes = 1;
        void'(send(0, HALF_BYTES));
        void'(send(0, HALF_BYTES));
        c = send(0, HALF_BYTES, -1, 8);
        wait_started(c);
        sdram_cycles(20);
        memory.hold_writes = 0;
        while (!(`C.rs_state == R_READ && `C.rs_rd == 15'(PAGE_WORDS - 12)))
            @(posedge sdram_clk);
        repeat (offset) @(posedge sdram_clk);
        #1;
        core_rst = 1'b1;
        repeat (8) @(posedge core_clk);
        core_rst <= 1'b0;
        drain();
        check_idle("P3/P4");
    endtask

    // P5: two rollbacks with allocated pages, with the free-list port taken by a release between
    task automatic case_p5(input int offset);
        reset_all();
        memory.hold_release = 1;
        void'(send(0, HALF_BYTES));
        void'(send(0, HALF_BYTES));
        while (!memory.release_waiting())
            @(posedge sdram_clk);
        void'(send(1, HALF_BYTES, 8));
        void'(send(2, HALF_BYTES, 6));
        while (`C.ws_state != W_APPEND || `C.ws_q != 3'd1)
            @(posedge sdram_clk);
        repeat (offset) @(posedge sdram_clk);
        #1;
        memory.release_budget = 1;
        drain();
        check_idle("P5");
    endtask

    // Waits up to limit sdram cycles for a condition on the engine, seen after the clock edge
    `define WAIT_FOR(condition, limit, message) \
        begin \
            int waited_; \
            waited_ = 0; \
            do begin \
                @(posedge sdram_clk); \
                #1; \
                waited_++; \
            end while (!(condition) && waited_ < (limit)); \
            if (!(condition)) \
                fail(message); \
        end

    function automatic longint word_address(input int page, input int offset);
        return (longint'(page) << OFFSET_BITS) | longint'(offset);
    endfunction

    // S1: the memory holds the burst at the last word of the queue's only page. The fourth header
    // word of the next record is then let go, and the hold ends `delay` cycles after the write
    // side takes it, so with no delay the link alone holds the read.
    task automatic case_s1(input int delay);
        int unsigned first, last;
        int page;
        reset_all();
        first = send(0, HALF_BYTES);
        void'(send(0, HALF_BYTES));
        last = send(0, HALF_BYTES, -1, 3);
        wait_started(first);
        sdram_cycles(4);
        page = int'(`C.q_head[0]);
        memory.gate_after = word_address(page, PAGE_WORDS - 4);
        `WAIT_FOR(`C.rs_reading && `C.rs_last && `C.rs_q == 3'd0 && !`C.read_ready, 2000,
                  "S1: burst not held at the last word of the page")
        sdram_cycles(8);
        if (`C.q_tail[0] != `C.rs_head || !`C.next_ready)
            fail("S1: page is not the only one of its queue");
        source_go = 1;
        `WAIT_FOR(`C.header_full, 200, "S1: fourth header word not taken")
        repeat (delay) @(posedge sdram_clk);
        #1;
        memory.gate_reads = 0;
        `WAIT_FOR(`C.rs_state == R_UNLINK || `C.release_empties, 50, "S1: last read of the page not issued")
        sdram_cycles(6);
        if (`C.q_empty[0] || `C.q_pages[0] != 1 || int'(`C.q_head[0]) == page)
            fail($sformatf("S1: queue lost its new page (empty %0d, pages %0d)", `C.q_empty[0], `C.q_pages[0]));
        credit[0] = 1000;
        wait_delivered(last);
        drain();
        check_idle("S1");
    endtask

    // S2: the first record leaves one word of its page, which the second record takes, and the
    // third ends at the end of the next page. Once the first record is answered, the staging buffer
    // holds 64 words and exactly one published word is left, the last of that page. Answering the
    // second record makes room, and that word is read in a one-word burst while the fourth record,
    // on a new page, waits for its write to complete.
    task automatic case_s2();
        int unsigned first, second, third, fourth;
        reset_all();
        first  = send(0, (PAGE_WORDS - 5) * 4);
        second = send(0, 16);
        third  = send(0, (PAGE_WORDS - 11) * 4);
        wait_published(0, 2 * PAGE_WORDS);
        credit[0] = PAGE_WORDS;
        wait_delivered(first);
        `WAIT_FOR(`C.st_count[0] == 7'd64 && `C.q_published[0] == 1 && `C.rs_state == R_IDLE, 2000,
                  "S2: staging buffer not full with one word published")
        if (`C.q_rd[0] != 15'(PAGE_WORDS - 1))
            fail($sformatf("S2: read pointer at %0d, not at the last word of the page", `C.q_rd[0]));
        memory.hold_writes = 1;
        fourth = send(0, 144);
        wait_started(fourth);
        sdram_cycles(20);
        if (corrupt == "late_lock")
            force dut.control.fetch_lock = '0;
        credit[0] = 9;
        wait_delivered(second);
        sdram_cycles(200);
        if (`C.rs_state != R_IDLE || `C.q_published[0] != 0 || `C.q_rd[0] != 0 || in_flight[0] != 0
            || `C.st_count[0] != 7'(PAGE_WORDS - 7) || `C.q_pages[0] != 1)
            fail($sformatf("S2: queue read past its published words (rd %0d, staged %0d)", `C.q_rd[0],
                           `C.st_count[0]));
        memory.hold_writes = 0;
        credit[0] = 1000;
        wait_delivered(third);
        wait_delivered(fourth);
        drain();
        check_idle("S2");
    endtask

    // S3: a 63-word burst is issued with its reads held, `returned` of them are let through, and
    // a second record is published. The next burst finds one word of room.
    task automatic case_s3(input int returned);
        int unsigned first, second;
        reset_all();
        memory.hold_reads = 1;
        first = send(0, (PAGE_WORDS - 5) * 4);
        wait_published(0, PAGE_WORDS - 1);
        `WAIT_FOR(in_flight[0] == PAGE_WORDS - 1, 500, "S3: first burst not issued")
        memory.read_budget = returned;
        `WAIT_FOR(`C.st_count[0] == 7'(returned), 500, "S3: held reads not returned")
        second = send(0, 80);
        wait_published(0, PAGE_WORDS + 23);
        `WAIT_FOR(int'(`C.st_count[0]) + in_flight[0] == 64, 500, "S3: second burst not issued")
        sdram_cycles(40);
        if (`C.st_room[0] != '0 || int'(`C.st_count[0]) + in_flight[0] != 64)
            fail($sformatf("S3: room %0d with %0d staged and %0d in flight", `C.st_room[0], `C.st_count[0],
                           in_flight[0]));
        memory.hold_reads = 0;
        `WAIT_FOR(`C.st_count[0] == 7'd64, 500, "S3: staging buffer not filled")
        credit[0] = 1000;
        wait_delivered(second);
        drain();
        check_idle("S3");
    endtask

    // S4: a 40-word record is committed with only its first word staged, and the memory returns
    // the rest one word at a time, `spacing` cycles apart
    task automatic case_s4(input int spacing);
        int unsigned first;
        reset_all();
        memory.hold_reads = 1;
        first = send(0, 144);
        wait_published(0, 40);
        `WAIT_FOR(in_flight[0] == 40, 500, "S4: burst not issued")
        memory.read_budget = 1;
        credit[0] = 41;
        `WAIT_FOR(`C.as_state == A_STREAM, 500, "S4: record not committed")
        for (int i = 1; i < 40; i++) begin
            repeat (spacing) @(posedge sdram_clk);
            #1;
            memory.read_budget++;
        end
        wait_delivered(first);
        drain();
        check_idle("S4");
    endtask

    // N1: a record is published on queue 1 while the read-ahead is idle, and its reads return 16
    // cycles after they are issued. A request for the idle queue 0 is answered "none", and the
    // bridge then asks for queue 1. The record is published `offset` cycles after the bridge is
    // given credit for queue 0, which moves the burst start from after the queue 1 request (b)
    // to before it (a). The credit is given `shift` ps after an sdram_clk edge, which moves the
    // bridge_clk edges against it, so that some run takes the request exactly three cycles after
    // the burst start.
    task automatic case_n1(input int offset, input int bytes, input int shift);
        int unsigned record;
        int nones;
        reset_all();
        memory.read_latency = 16;
        memory.hold_writes  = 1;
        record = send(1, bytes);
        `WAIT_FOR(`C.publish_wr != `C.publish_rd, 500, "N1: record not appended")
        sdram_cycles(100);
        if (`C.q_published[1] != 0 || `C.rs_state != R_IDLE)
            fail("N1: record published before its writes were let go");
        nones      = none_count[1];
        n1_request = -1;
        n1_start   = -1;
        #(shift);
        credit[0]  = 1000;
        fork
            begin
                `WAIT_FOR(`C.request_new && `C.request_queue == 3'd0, 500, "N1: request for queue 0 not taken")
                credit[0] = 0;
                credit[1] = 1000;
            end
            begin
                repeat (offset) @(posedge sdram_clk);
                memory.hold_writes = 0;
            end
        join
        wait_delivered(record);
        // A request that comes before the publish is rightly answered "none".
        if (none_count[1] != nones && (n1_published || n1_request > n1_start))
            fail($sformatf("N1: queue 1 answered none (offset %0d, request %0d cycles after the burst start)",
                           offset, n1_request - n1_start));
        if (n1_after_queue == 0 && n1_after_none && n1_request - n1_start == 3)
            hit_n1a++;
        if (n1_after_queue == 0 && n1_after_none && n1_published && n1_request < n1_start)
            hit_n1b++;
        if (verbose)
            $display("N1: offset %0d, shift %0d, %0d bytes, request %0d cycles after the burst start, published %0d",
                     offset, shift, bytes, n1_request - n1_start, n1_published);
        memory.read_latency = 6;
        drain();
        check_idle("N1");
    endtask

    // S5: as in S1, the burst is held at the last word of the queue's only page, and the hold
    // ends as the fourth header word of the next record is taken, so the last read goes as soon as
    // the next-page wait after the link allows. A core reset `delay` ps after that word is let go
    // rolls the record back, and some delay puts the rollback in the unlink cycle.
    task automatic case_s5(input int delay);
        int unsigned first, second, last;
        int page;
        reset_all();
        // The next-page table keeps its contents through a reset, and an earlier case may have left
        // the same link behind the page, which hides a stale unlink compare. Each entry is set to
        // its own page, which no link writes.
        for (int p = 0; p < PAGES; p++)
            `C.next_mem[p] = PAGE_BITS'(p);
        first  = send(0, HALF_BYTES);
        second = send(0, HALF_BYTES);
        last   = send(0, HALF_BYTES, -1, 3);
        wait_started(first);
        sdram_cycles(4);
        page = int'(`C.q_head[0]);
        memory.gate_after = word_address(page, PAGE_WORDS - 4);
        `WAIT_FOR(`C.rs_reading && `C.rs_last && `C.rs_q == 3'd0 && !`C.read_ready, 2000,
                  "S5: burst not held at the last word of the page")
        sdram_cycles(8);
        s5_seen = 0;
        fork
            begin
                @(posedge core_clk);
                source_go = 1;
                #(delay);
                core_rst = 1'b1;
                repeat (8) @(posedge core_clk);
                core_rst <= 1'b0;
            end
            begin
                int waited;
                waited = 0;
                do begin
                    @(posedge sdram_clk);
                    #1;
                    waited++;
                end while (!`C.header_full && !`C.cut && waited < 200);
                memory.gate_reads = 0;
            end
        join
        sdram_cycles(40);
        if (s5_seen && (!`C.q_empty[0] || `C.q_pages[0] != 0 || int'(`C.free_pages) != PAGES))
            fail($sformatf("S5: queue left with %0d pages and %0d free after the rollback", `C.q_pages[0],
                           `C.free_pages));
        if (verbose)
            $display("S5: delay %0d, link %0d, last read %0d, hit %0d", delay, link_cycle[0], release_cycle,
                     s5_seen);
        credit[0] = 1000;
        wait_delivered(second);
        drain();
        check_idle("S5");
        if (delivered_serial.exists(last))
            fail("S5: rolled-back record delivered");
    endtask

    // A read request while the record's last word is still in the write batch
    task automatic case_publish_after_write();
        int unsigned a;
        int nones;
        reset_all();
        memory.hold_writes = 1;
        a = send(0, 60);
        while (`C.publish_wr == `C.publish_rd)
            @(posedge sdram_clk);
        nones = none_count[0];
        credit[0] = 1000;
        sdram_cycles(300);
        if (delivered_serial.exists(a) || none_count[0] == nones)
            fail("publish after write: record sent before its write completed");
        memory.hold_writes = 0;
        wait_delivered(a);
        drain();
        check_idle("publish after write");
    endtask

    // The last read of a page is outstanding when another queue needs a page
    task automatic case_release_after_read();
        int unsigned x, y;
        int drops;
        reset_all();
        for (int i = 0; i < 2 * PAGES + 2; i++)
            void'(send(0, HALF_BYTES));
        while (!source_idle())
            @(posedge sdram_clk);
        sdram_cycles(400);
        if (`C.spare_valid || `C.free_count != 0 || `C.st_count[0] != 15'(PAGE_WORDS))
            fail("release after read: pages left after filling every page");
        memory.hold_release = 1;
        credit[0] = 2 * (PAGE_WORDS / 2 + 1);
        while (!memory.release_waiting())
            @(posedge sdram_clk);
        drops = dropped_count[1];
        x = send(1, 40);
        sdram_cycles(200);
        if (dropped_count[1] != drops + 1 || `C.spare_valid)
            fail("release after read: page allocated before its last read returned");
        memory.release_budget = 1;
        sdram_cycles(20);
        if (!`C.spare_valid || hit_release_to_spare == 0)
            fail("release after read: released page did not go to the spare");
        y = send(1, 40);
        wait_started(y);
        drain(400000);
        check_idle("release after read");
        if (delivered_serial.exists(x))
            fail("release after read: dropped record delivered");
    endtask

    // A core reset cuts a record that allocated a page
    task automatic case_rollback_returns_page();
        int unsigned a, c;
        int free_before, pages_before;
        reset_all();
        a = send(3, 200);
        wait_published(3, words_of(200));
        free_before  = int'(`C.free_pages);
        pages_before = int'(`C.q_pages[3]);
        c = send(3, HALF_BYTES, -1, 8);
        wait_started(c);
        sdram_cycles(2);
        if (int'(`C.q_pages[3]) != pages_before + 1)
            fail("rollback: record did not allocate a page");
        core_reset_pulse();
        if (int'(`C.free_pages) != free_before || int'(`C.q_pages[3]) != pages_before)
            fail($sformatf("rollback: free %0d pages %0d, expected %0d %0d", `C.free_pages, `C.q_pages[3],
                           free_before, pages_before));
        drain();
        check_idle("rollback returns page");
        if (!delivered_serial.exists(a) || delivered_serial.exists(c))
            fail("rollback: wrong records delivered");
    endtask

    // An SDRAM reset with a request in flight, and again after a record header went out
    task automatic case_sdram_reset_with_request();
        int unsigned a, b;
        int was;
        reset_all();
        void'(send(0, 200));
        wait_published(0, words_of(200));
        memory.hold_reads = 1;
        credit[0] = 1000;
        while (bridge_state != B_WAIT)
            @(posedge sdram_clk);
        sdram_cycles(30);
        was = cancels;
        memory.hold_reads = 0;
        sdram_reset_pulse();
        sdram_cycles(10);
        if (cancels != was + 1)
            fail("SDRAM reset: the bridge did not cancel its request");
        a = send(0, 60);
        wait_delivered(a);

        void'(send(1, 200));
        wait_published(1, words_of(200));
        bridge_hold_data = 1;
        credit[1] = 1000;
        while (bridge_state != B_RECORD)
            @(posedge sdram_clk);
        sdram_cycles(30);
        was = aborts;
        sdram_reset_pulse();
        bridge_hold_data = 0;
        sdram_cycles(10);
        if (aborts != was + 1)
            fail("SDRAM reset: record in flight not aborted");
        b = send(1, 60);
        wait_delivered(b);
        drain();
        check_idle("SDRAM reset");
    endtask

    // Registers, including accesses around an SDRAM reset
    task automatic case_registers();
        logic [2:0]  status;
        logic [31:0] data;
        reset_all();
        expect_register(0, 24'h000B00, 0, RSP_OK, (32'(PAGES) << 16) | 32'd1);
        expect_register(0, 24'h000C70, 0, RSP_OK, PAGES);
        expect_register(1, 24'h000C30, 3, RSP_OK, 0);
        expect_register(0, 24'h000C30, 0, RSP_OK, 3);
        expect_register(1, 24'h000C30, 0, RSP_REFUSED, 0);
        expect_register(1, 24'h000C30, PAGES + 1, RSP_REFUSED, 0);
        expect_register(0, 24'h000C30, 0, RSP_OK, 3);
        expect_register(1, 24'h000C34, 5, RSP_BAD_ADDR, 0);
        expect_register(0, 24'h000D00, 0, RSP_BAD_ADDR, 0);
        expect_register(0, 24'h000B04, 0, RSP_BAD_ADDR, 0);
        expect_register(0, 24'h000C32, 0, RSP_BAD_ADDR, 0);

        // Limit of queue 3 is 3 pages. The first page is read ahead into staging and released, so
        // three more pages take six more records and the last two are refused and counted.
        for (int i = 0; i < 2; i++)
            void'(send(3, HALF_BYTES));
        while (!source_idle() || `C.st_count[3] != 15'(PAGE_WORDS) || !`C.q_empty[3])
            @(posedge sdram_clk);
        for (int i = 0; i < 8; i++)
            void'(send(3, HALF_BYTES));
        while (!source_idle())
            @(posedge sdram_clk);
        sdram_cycles(200);
        expect_register(0, 24'h000C38, 0, RSP_OK, 3);
        expect_register(0, 24'h000C34, 0, RSP_OK, 4 * PAGE_WORDS);
        expect_register(0, 24'h000C3C, 0, RSP_OK, 2);
        if (dropped_count[3] != 2)
            fail($sformatf("limit: %0d drops counted by the testbench", dropped_count[3]));
        drain();
        check_idle("registers");

        // a write left pending through a reset is not carried out, and one issued in the first
        // cycle after the reset is
        fork
            register_access(1, 24'h000C70, 5, status, data);
            begin
                @(posedge sdram_clk);
                sdram_rst <= 1'b1;
                sdram_cycles(300);
                sdram_rst <= 1'b0;
            end
        join
        if (status != 3'd7)
            fail("register write answered during an SDRAM reset");
        while (`C.rebuilding || !init_done)
            @(posedge sdram_clk);
        expect_register(0, 24'h000C70, 0, RSP_OK, PAGES);
        @(posedge sdram_clk);
        sdram_rst <= 1'b1;
        sdram_cycles(8);
        fork
            begin
                sdram_rst <= 1'b0;
                @(posedge sdram_clk);
            end
            expect_register(1, 24'h000C70, 6, RSP_OK, 0);
        join
        expect_register(0, 24'h000C70, 0, RSP_OK, 6);
        expect_register(0, 24'h000C3C, 0, RSP_OK, 0);
    endtask

    // Random traffic on every queue with random credit, aborts and resets of both sides
    task automatic case_random(input int records, input bit resets);
        int sdram_resets, core_resets;
        reset_all();
        memory.ready_percent  = 80;
        memory.latency_spread = 12;
        memory.turn_gap       = 3;
        memory.refresh_period = 300;
        bridge_ready_percent  = 70;
        source_gap_percent    = 30;
        sdram_resets = 0;
        core_resets  = 0;
        for (int q = 0; q < 8; q++)
            expect_register(1, 24'h000C00 + 24'(q * 16), $urandom_range(2, PAGES), RSP_OK, 0);
        for (int i = 0; i < records; i++) begin
            int bytes, queue, abort_at;
            queue    = $urandom_range(7);
            bytes    = $urandom_range(10) == 0 ? $urandom_range((PAGE_WORDS - 4) * 4) : $urandom_range(120);
            abort_at = $urandom_range(19) == 0 ? $urandom_range(1, words_of(bytes) - 1) : -1;
            void'(send(queue, bytes, abort_at));
            while (source_list.size() > 8) begin
                @(posedge sdram_clk);
                if ($urandom_range(60) == 0)
                    credit[$urandom_range(7)] += $urandom_range(200);
            end
            if (resets && $urandom_range(400) == 0) begin
                core_reset_pulse();
                core_resets++;
            end
            if (resets && $urandom_range(1500) == 0) begin
                sdram_reset_pulse();
                sdram_resets++;
            end
        end
        drain(1000000);
        check_idle("random");
        memory.ready_percent  = 100;
        memory.latency_spread = 0;
        memory.turn_gap       = 10;
        memory.refresh_period = 1950;
        bridge_ready_percent  = 100;
        source_gap_percent    = 0;
        $display("random: %0d records sent, %0d started, %0d rolled back, %0d delivered, %0d core resets, %0d SDRAM resets",
                 records, starts, rollbacks, delivered, core_resets, sdram_resets);
    endtask

    // Sustained rate: a backlog builds with no credit, then drains while capture goes on at
    // 1.2 Gb/s (20-word records, one every 66.7 ns of sdram time on average)
    bit traffic_on = 0;

    task automatic case_rate(input int backlog_us, input int measure_us);
        longint words_start, time_start, drained_at;
        real rate;
        reset_all();
        if (!$value$plusargs("turn=%d", memory.turn_gap))
            memory.turn_gap = 10;
        memory.refresh_period = 1950;
        memory.read_latency   = 8;
        traffic_on = 1;
        fork
            while (traffic_on) begin
                void'(send($urandom_range(7), 64));
                #533333;
            end
        join_none
        #(longint'(backlog_us) * 1000000);
        $display("rate: backlog of %0d words after %0d us", total_occupancy(), backlog_us);
        words_start = delivered_words;
        time_start  = $time;
        for (int q = 0; q < 8; q++)
            credit[q] = 64'h7FFF_FFFF;
        drained_at = 0;
        while ($time - time_start < longint'(measure_us) * 1000000) begin
            sdram_cycles(100);
            if (drained_at == 0 && total_occupancy() < 200)
                drained_at = $time;
        end
        traffic_on = 0;
        rate = real'(delivered_words - words_start) / (real'($time - time_start) * 1.0e-12) / 1.0e6;
        $display("rate: %0d record words in %0d us while capture writes 37.5 M words/s: %0.1f M words/s to the bridge",
                 delivered_words - words_start, measure_us, rate);
        if (drained_at != 0)
            $display("rate: backlog drained %0.1f us after credit was granted, %0.1f M words/s above the capture rate",
                     real'(drained_at - time_start) / 1.0e6,
                     real'(longint'(backlog_us) * 375 / 10) / (real'(drained_at - time_start) / 1.0e6));
        else
            fail("rate: backlog not drained");
        if (drained_at == 0 || rate < 37.5)
            fail("rate: records reach the bridge below 37.5 M words/s");
        drain(2000000);
        check_idle("rate");
    endtask

    // Record FIFO fill, and cycles in which a waiting request is held for room
    int most_answer_level = 0;
    int room_holds = 0;

    always @(posedge sdram_clk) begin
        if (!sdram_rst) begin
            if (int'(dut.answer_level) > most_answer_level)
                most_answer_level = int'(dut.answer_level);
            if (!dut.answer_room && dut.request_head_valid)
                room_holds++;
            if (dut.answer_push && dut.answer_full)
                fail("record FIFO written while full");
        end
    end

    // Two requests in flight and a reader that takes one word in ten. Most
    // records are the longest (2,047 bytes, 516 words and the link header), so
    // two answers do not fit the record FIFO's 1,024 words together and the
    // second must wait for room. Queue 2 is asked twice while queues 0 and 1
    // alternate, and queue 3 then runs on a tight credit, where a following
    // request's answer depends on the one before it.
    task automatic case_two();
        int unsigned last;
        int          first;
        int          records;
        reset_all();
        first   = delivered;
        records = 0;
        for (int i = 0; i < 8; i++) begin
            last = send(2, i == 5 ? 40 : 2047);
            records++;
        end
        while (!source_idle())
            @(posedge sdram_clk);
        sdram_cycles(2000);
        most_answer_level = 0;
        room_holds        = 0;
        most_asks         = 0;
        same_queue_asks   = 0;
        two_queue_asks    = 0;
        bridge_ready_percent = 10;
        bridge_pipelined     = 1;
        credit[2] = 64'h7FFF_FFFF;
        wait_delivered(last, 400000);
        for (int i = 0; i < 8; i++) begin
            last = send(i % 2, i % 4 == 3 ? 0 : 2047);
            records++;
        end
        credit[0] = 64'h7FFF_FFFF;
        credit[1] = 64'h7FFF_FFFF;
        wait_delivered(last, 400000);
        for (int q = 0; q < 8; q++)
            credit[q] = 0;
        while (asks.size() != 0 || pipe_streaming || request_valid)
            @(posedge bridge_clk);

        // Tight credit on queue 3: records of 517, 517, 5 and 27 words with
        // the link header, in turn, and 540 words more whenever the credit
        // falls under 540. A following request then often finds its credit
        // covering its record alone but not after the answer before it.
        for (int i = 0; i < 24; i++) begin
            last = send(3, i % 4 < 2 ? 2047 : i % 4 == 2 ? 0 : 88);
            records++;
        end
        while (!source_idle())
            @(posedge sdram_clk);
        sdram_cycles(2000);
        bridge_ready_percent = 50;
        fork
            while (!delivered_serial.exists(last)) begin
                @(negedge bridge_clk);
                if (credit[3] < 540)
                    credit[3] += 540;
            end
            wait_delivered(last, 400000);
        join
        credit[3] = 0;
        while (asks.size() != 0 || pipe_streaming || request_valid)
            @(posedge bridge_clk);
        bridge_pipelined     = 0;
        bridge_ready_percent = 100;
        $display("two: %0d records delivered, most in flight %0d, %0d second requests to one queue and %0d to another, record FIFO at most %0d of 1024 words, %0d sdram cycles of requests held for room",
                 delivered - first, most_asks, same_queue_asks, two_queue_asks, most_answer_level, room_holds);
        $display("two: %0d following requests answered with a record, %0d answered none although their credit alone covered the record",
                 following_records, following_cuts);
        if (delivered - first != records)
            fail($sformatf("two: %0d of %0d records delivered", delivered - first, records));
        if (most_asks != 2 || same_queue_asks == 0 || two_queue_asks == 0)
            fail("two: two requests never in flight to one queue and to two queues");
        if (room_holds == 0 || most_answer_level <= 517)
            fail("two: the record FIFO never held a whole answer with a request waiting for room");
        if (following_records == 0 || following_cuts == 0)
            fail("two: following requests never answered both ways");
        drain();
        check_idle("two requests in flight");
    endtask

    int random_records = 6000;
    bit verbose = 0;
    int s3_returned [4] = '{0, 1, 31, 62};
    int n1_bytes [2] = '{0, 16};

    initial begin
        string which;
        if (!$value$plusargs("test=%s", which))
            which = "all";
        void'($value$plusargs("records=%d", random_records));
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("corrupt=%s", corrupt))
            corrupt = "";
        for (int q = 0; q < 8; q++) begin
            credit[q]        = 0;
            none_count[q]    = 0;
            dropped_count[q] = 0;
        end
        hit_p1 = 0; hit_p2 = 0; hit_p3 = 0; hit_p4 = 0; hit_p5 = 0;
        hit_publish_commit = 0; hit_release_to_spare = 0; hit_page_end_none = 0;
        hit_s1 = 0; hit_s2 = 0; hit_s3 = 0; hit_s4 = 0; hit_s5 = 0; hit_n1a = 0; hit_n1b = 0;
        for (int q = 0; q < 8; q++) begin
            published_total[q] = 0;
            in_flight[q]       = 0;
        end

        repeat (4) @(posedge bridge_clk);
        bridge_rst <= 1'b0;

        if (corrupt == "stall")
            force dut.control.stalled = 1'b0;
        if (corrupt == "return")
            force dut.control.drain_return = 1'b0;
        if (corrupt == "publish")
            force dut.control.publish_pop = dut.control.publish_push;
        if (corrupt == "lock")
            force dut.control.fetch_lock = '0;
        if (corrupt == "next")
            force dut.control.next_ready = 1'b1;
        if (corrupt == "room")
            force dut.control.room_taking = 1'b0;
        if (corrupt == "flush")
            force dut.record_skid.flush = 1'b0;
        if (corrupt == "release")
            force dut.control.release_page = dut.control.read_data_tag[PAGE_BITS-1:0];
        if (corrupt == "idle")
            force dut.control.fetch_lock = dut.control.rs_hot & {8{dut.control.rs_state != 2'd0}};
        if (corrupt == "settle")
            force dut.control.next_settling = 1'b1;
        if (corrupt == "answer_room")
            force dut.answer_room = 1'b1;
        if (corrupt == "pop")
            force dut.control.stage_pop = dut.control.as_state == 2'd3 && dut.control.as_more
                                          && (dut.control.as_two || dut.control.as_one);
        if (corrupt != "" && corrupt != "stall" && corrupt != "return" && corrupt != "publish"
            && corrupt != "lock" && corrupt != "late_lock" && corrupt != "next" && corrupt != "room"
            && corrupt != "pop" && corrupt != "flush" && corrupt != "release" && corrupt != "settle" && corrupt != "idle"
            && corrupt != "answer_room" && corrupt != "follows")
            $fatal(1, "FAIL: unknown fault %s", corrupt);

        if (!(which inside {"all", "rate", "m1", "m2", "p1", "p2", "p3", "p5", "s1", "s2", "s3", "s4", "s5", "n1",
                            "publish", "release", "rollback", "sdram", "registers", "random", "two"}))
            $fatal(1, "FAIL: unknown case %s", which);

        if (which == "rate") begin
            case_rate(200, 600);
        end else if (which == "two") begin
            case_two();
        end else begin
            if (which == "all" || which == "m1") case_m1();
            if (which == "all" || which == "m2") case_m2();
            if (which == "all" || which == "p1") begin
                for (int d = -4; d <= 10; d++)
                    case_p1(d);
                if (hit_p1 == 0) fail("P1 meeting never reached");
            end
            if (which == "all" || which == "p2") begin
                for (int d = 340; d <= 540; d++)
                    case_p2(d);
                if (hit_p2 == 0) fail("P2 meeting never reached");
            end
            if (which == "all" || which == "p3") begin
                for (int d = 0; d <= 16; d++)
                    case_p3_p4(d);
                if (hit_p3 == 0) fail("P3 meeting never reached");
                if (hit_p4 == 0) fail("P4 meeting never reached");
            end
            if (which == "all" || which == "p5") begin
                for (int d = 0; d <= 12; d++)
                    case_p5(d);
                if (hit_p5 == 0) fail("P5 meeting never reached");
            end
            if (which == "all" || which == "s1") begin
                for (int d = 0; d <= 3; d++)
                    case_s1(d);
                if (hit_s1 == 0) fail("S1 meeting never reached");
            end
            if (which == "all" || which == "s2") begin
                case_s2();
                if (hit_s2 == 0) fail("S2 meeting never reached");
            end
            if (which == "all" || which == "s3") begin
                foreach (s3_returned[i])
                    case_s3(s3_returned[i]);
                if (hit_s3 == 0) fail("S3 meeting never reached");
            end
            if (which == "all" || which == "s4") begin
                for (int spacing = 1; spacing <= 5; spacing++)
                    case_s4(spacing);
                if (hit_s4 == 0) fail("S4 meeting never reached");
            end
            if (which == "all" || which == "s5") begin
                for (int delay = 46000; delay <= 66000; delay += 500)
                    case_s5(delay);
                if (hit_s5 == 0) fail("S5 meeting never reached");
            end
            if (which == "all" || which == "n1") begin
                foreach (n1_bytes[i])
                    for (int offset = 0; offset <= 14; offset++)
                        for (int shift = 0; shift < 10000; shift += 2000)
                            case_n1(offset, n1_bytes[i], shift);
                if (hit_n1a == 0) fail("N1 case (a) never reached");
                if (hit_n1b == 0) fail("N1 case (b) never reached");
            end
            if (which == "all" || which == "publish") case_publish_after_write();
            if (which == "all" || which == "release") case_release_after_read();
            if (which == "all" || which == "rollback") case_rollback_returns_page();
            if (which == "all" || which == "sdram") case_sdram_reset_with_request();
            if (which == "all" || which == "registers") case_registers();
            if (which == "all" || which == "random") begin
                case_random(random_records, 1);
                if (hit_publish_commit == 0) fail("publish and fetch never met on one queue");
            end
        end

        $display("meetings: P1 %0d, P2 %0d, P3 %0d, P4 %0d, P5 %0d, S1 %0d, S2 %0d, S3 %0d, S4 %0d, S5 %0d, N1a %0d, N1b %0d, publish+fetch %0d, release to spare %0d, none at page end %0d",
                 hit_p1, hit_p2, hit_p3, hit_p4, hit_p5, hit_s1, hit_s2, hit_s3, hit_s4, hit_s5, hit_n1a, hit_n1b,
                 hit_publish_commit, hit_release_to_spare, hit_page_end_none);
        if (memory.errors != 0)
            fail($sformatf("%0d memory errors", memory.errors));
        $display("%0d records delivered, %0d words", delivered, delivered_words);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #(64'd2_000_000_000_000);
        $fatal(1, "FAIL: time-out");
    end

endmodule
