// Receive resets with capture records waiting: one port, its capture reader and
// a core model that decides frames from the header FIFO and counts lost records
`timescale 1ps/1fs

module flush_count_tb;
    import probe_pkg::*;
    import capture_pkg::*;

    class frame_c;
        int           id;
        byte unsigned data[$];
        bit           capture;
        int           frame_no = -1;
        bit           offered;
    endclass

    frame_c frames[$];

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("%t ERROR %s", $realtime, message);
    endfunction

    // Clocks
    localparam real RX_PERIOD   = 7999.6;
    localparam real CORE_PERIOD = 8000.24;

    logic    rxc = 1'b0;
    logic    tx_clk = 1'b0;
    logic    core_clk = 1'b0;
    logic    core_rst = 1'b1;
    logic    tx_rst = 1'b1;
    logic    host_rst = 1'b1;
    bit      rx_run = 1'b1;
    longint  cycle = 0;

    initial forever #4000 tx_clk = ~tx_clk;

    initial begin
        #1234;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    // RGMII peer. A frame can stop the clock at one of its bytes.
    typedef struct {
        bit       dv;
        bit [7:0] data;
        int       frame_id;
        int       index;
    } symbol_t;

    symbol_t rx_queue [$];
    logic    rx_ctl = 1'b0;
    logic [3:0] rxd = '0;
    int      stop_frame = -1;
    int      stop_index = -1;
    int      bytes_sent [int];

    initial forever begin
        symbol_t symbol;
        wait (rx_run);
        symbol = '{dv: 1'b0, data: 8'h00, frame_id: -1, index: 0};
        if (rx_queue.size() != 0) begin
            symbol = rx_queue.pop_front();
            if (symbol.frame_id >= 0 && symbol.frame_id == stop_frame && symbol.index == stop_index) begin
                rx_run = 1'b0;
                rx_queue.delete();
                rx_ctl = 1'b0;
                continue;
            end
            if (symbol.frame_id >= 0)
                bytes_sent[symbol.frame_id] = symbol.index;
        end
        #(RX_PERIOD / 4);
        rxd    = symbol.data[3:0];
        rx_ctl = symbol.dv;
        #(RX_PERIOD / 4);
        rxc = 1'b1;
        #(RX_PERIOD / 4);
        rxd    = symbol.data[7:4];
        rx_ctl = symbol.dv;
        #(RX_PERIOD / 4);
        rxc = 1'b0;
    end

    function automatic bit [31:0] fcs_of(byte unsigned bytes[$]);
        bit [31:0] crc = 32'hFFFF_FFFF;
        foreach (bytes[k]) begin
            crc ^= 32'(bytes[k]);
            repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    // The frame's index sits in byte 14, where the core model reads it
    function automatic frame_c make_frame(int length, bit capture);
        frame_c f = new;
        bit [31:0] fcs;
        f.id      = frames.size();
        f.capture = capture;
        for (int k = 0; k < 12; k++) f.data.push_back(8'(k + 1));
        f.data.push_back(8'h08);
        f.data.push_back(8'h00);
        f.data.push_back(8'(f.id));
        while (f.data.size() < length - 4) f.data.push_back(8'($urandom));
        fcs = fcs_of(f.data);
        for (int k = 0; k < 4; k++) f.data.push_back(fcs[8 * k +: 8]);
        frames.push_back(f);
        return f;
    endfunction

    task automatic send(frame_c f);
        for (int k = 0; k < 8; k++)
            rx_queue.push_back('{dv: 1'b1, data: (k == 7) ? 8'hD5 : 8'h55, frame_id: f.id, index: k});
        foreach (f.data[k])
            rx_queue.push_back('{dv: 1'b1, data: f.data[k], frame_id: f.id, index: k + 8});
        for (int k = 0; k < 12; k++)
            rx_queue.push_back('{dv: 1'b0, data: 8'h00, frame_id: -1, index: 0});
    endtask

    // DUT: clock guard, receive port and the capture reader
    logic              rx_rst;
    logic              rx_in_reset;
    logic              clock_lost;
    hdr_word_t         hdr_word;
    logic              hdr_valid;
    hdr_word_t         cap_word;
    logic              cap_valid;
    logic              cap_read;
    logic              cap_in_reset;
    logic              cap_flush_valid;
    logic [FRAME_NO_W-1:0] cap_flush_next;
    logic [17:0]       fwd_data;
    logic              fwd_valid;
    logic              fwd_in_reset;
    logic [port_pkg::TX_TIME_W-1:0] fwd_stamp;
    logic              fwd_stamp_valid;
    logic              fwd_stamp_in_reset;

    rx_clock_guard guard (
        .rx_clk(rxc), .core_clk, .core_rst, .host_rst, .rx_rst, .in_reset_core(rx_in_reset),
        .clock_lost_pulse(clock_lost)
    );

    port_rx dut (
        .rxc, .rx_ctl, .rxd, .rx_rst, .gray_count(GRAY_W'(0)),
        .core_clk, .core_rst,
        .hdr_word, .hdr_valid, .hdr_read(1'b1),
        .cap_word, .cap_valid, .cap_read, .cap_in_reset, .cap_flush_valid, .cap_flush_next,
        .tx_clk, .tx_rst, .fwd_data, .fwd_valid, .fwd_read(1'b1), .fwd_in_reset,
        .tx_time_gray('0), .fwd_stamp, .fwd_stamp_valid, .fwd_stamp_read(1'b1), .fwd_stamp_in_reset
    );

    // +no_flush keeps the next frame number from the reader, as a port without
    // it would, and the lost counts must then come out wrong
    bit no_flush;

    initial no_flush = $test$plusargs("no_flush");

    logic              port_reset;
    logic              push = 1'b0;
    decision_t         push_decision = '0;
    logic              decided = 1'b0;
    logic [FRAME_NO_W-1:0] decided_no = '0;
    logic              pending = 1'b0;
    logic              request;
    logic              grant = 1'b0;
    decision_t         head;
    logic              release_record = 1'b0;
    logic              cut;
    logic              lost;
    logic              full;
    logic [3:0]        head_index;
    logic [13:0]       length;
    logic              fcs_bad;
    logic [31:0]       data;
    logic              data_valid;

    sync_bit port_reset_sync (.clk(core_clk), .rst(core_rst), .d(cap_in_reset), .q(port_reset));

    capture_reader reader (
        .clk(core_clk), .rst(core_rst),
        .cap_word, .cap_valid, .cap_read, .in_reset(port_reset),
        .flush_valid(cap_flush_valid && !no_flush), .flush_next(cap_flush_next),
        .write(push), .push_decision, .full, .decided, .decided_no, .pending,
        .request, .grant, .head, .head_index, .length, .fcs_bad, .release_record,
        .stream(1'b0), .data, .data_valid, .cut, .lost
    );

    // Core model. A frame is decided 30 cycles after byte 14 of its header
    // arrives, as a lookup would be. Matched records are granted while grants
    // are on and released while releases are on. Every copy must be kept,
    // except around the core reset.
    localparam int DECISION_DELAY = 30;

    typedef struct {
        longint due;
        frame_c frame;
    } decision_s;

    decision_s decisions [$];
    int        header_no = -1;
    int        header_word = 0;
    bit        grants = 1'b1;
    bit        releases = 1'b1;
    int        lost_count = 0;
    int        cut_count = 0;
    int        flush_next_seen = -1;
    int        first_after_reset = -1;
    bit        watch_first = 1'b0;
    int        release_wait = 0;
    bit        copies_kept = 1'b1;

    always @(posedge core_clk) begin
        cycle++;
        push    <= 1'b0;
        decided <= 1'b0;
        grant   <= 1'b0;
        release_record <= 1'b0;

        if (core_rst) begin
            decisions.delete();
            header_no = -1;
        end

        if (hdr_valid && !core_rst) begin
            unique case (hdr_word.kind)
                HDR_SOF: begin
                    automatic hdr_sof_t sof = hdr_word.data;
                    header_no   = int'(sof.frame_no);
                    header_word = 0;
                    if (watch_first) begin
                        first_after_reset = header_no;
                        watch_first = 1'b0;
                    end
                end
                HDR_DATA: begin
                    if (header_word == 3 && header_no >= 0) begin
                        automatic int id = int'(hdr_word.data[23:16]);
                        if (id < frames.size()) begin
                            frames[id].frame_no = header_no;
                            decisions.push_back('{due: cycle + DECISION_DELAY, frame: frames[id]});
                        end else begin
                            fail($sformatf("header of frame number %0d names frame %0d", header_no, id));
                        end
                    end
                    header_word++;
                end
                HDR_EOF: begin
                    automatic hdr_eof_t eof = hdr_word.data;
                    if (eof.cap_dropped && copies_kept)
                        fail($sformatf("frame number %0d: capture copy dropped", eof.frame_no));
                    header_no = -1;
                end
                default: header_no = -1;
            endcase
        end

        // pending covers a decision from its header to the cycle of its push
        pending <= decisions.size() != 0;
        if (decisions.size() != 0 && decisions[0].due <= cycle) begin
            automatic decision_s d = decisions.pop_front();
            decided       <= 1'b1;
            decided_no    <= FRAME_NO_W'(d.frame.frame_no);
            push          <= d.frame.capture;
            push_decision <= '{frame_no: FRAME_NO_W'(d.frame.frame_no), snap: 11'd128, channel: 12'd1, hash: 8'd0};
        end

        if (request && grants && !grant && !core_rst) begin
            grant <= 1'b1;
            foreach (frames[k])
                if (frames[k].frame_no == int'(head.frame_no) && frames[k].capture && !frames[k].offered)
                    frames[k].offered = 1'b1;
            release_wait = 4;
        end
        if (release_wait > 0 && releases) begin
            release_wait--;
            if (release_wait == 0)
                release_record <= 1'b1;
        end

        if (lost && !core_rst)
            lost_count++;
        if (cut && !core_rst)
            cut_count++;
        if (cap_flush_valid && flush_next_seen < 0)
            flush_next_seen = int'(cap_flush_next);
    end

    // Phase helpers
    task automatic wait_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_sent();
        while (rx_queue.size() != 0)
            #(100_000);
        wait_cycles(400);
    endtask

    task automatic wait_request(frame_c f);
        int waited = 0;
        while (!(request && int'(head.frame_no) == f.frame_no) && waited < 20_000) begin
            @(posedge core_clk);
            waited++;
        end
        if (waited >= 20_000)
            fail($sformatf("frame %0d (number %0d) never reached the policer slot", f.id, f.frame_no));
    endtask

    task automatic receive_reset(realtime hold);
        flush_next_seen   = -1;
        first_after_reset = -1;
        host_rst = 1'b1;
        #(hold);
        host_rst = 1'b0;
        wait (!rx_in_reset);
        watch_first = 1'b1;
    endtask

    task automatic check_lost(string phase, int lost_before, int expected, int next_no);
        if (lost_count - lost_before != expected)
            fail($sformatf("%s: %0d records counted lost, expected %0d", phase, lost_count - lost_before, expected));
        if (next_no >= 0 && flush_next_seen != next_no)
            fail($sformatf("%s: next frame number %0d during the reset, expected %0d", phase,
                           flush_next_seen, next_no));
        $display("%s: %0d records counted lost of %0d, next frame number %0d", phase,
                 lost_count - lost_before, expected, flush_next_seen);
    endtask

    // Frames sent after a reset must all reach the policer slot
    task automatic check_resumed(string phase, frame_c after [$], int lost_before);
        wait_sent();
        wait_cycles(2000);
        foreach (after[k])
            if (after[k].capture && !after[k].offered)
                fail($sformatf("%s: frame %0d after the reset never reached the policer slot", phase, after[k].id));
        if (lost_count != lost_before)
            fail($sformatf("%s: %0d records counted lost after the reset", phase, lost_count - lost_before));
        if (after.size() != 0 && flush_next_seen >= 0 && first_after_reset != flush_next_seen)
            fail($sformatf("%s: first frame after the reset has number %0d, the port gave %0d", phase,
                           first_after_reset, flush_next_seen));
    endtask

    // Records waiting behind a matched one, in the capture buffer and the read stages
    task automatic stack(ref frame_c waiting [$], input int lengths [$], input bit capture [$],
                         output int captures);
        captures = 0;
        foreach (lengths[k]) begin
            frame_c f = make_frame(lengths[k], capture[k]);
            send(f);
            waiting.push_back(f);
            captures += int'(capture[k]);
        end
    endtask

    initial begin
        frame_c first;
        frame_c cut_frame;
        frame_c waiting [$];
        frame_c after [$];
        int     captures;
        int     lost_before;
        int     expected;

        #(100_000);
        core_rst = 1'b0;
        tx_rst   = 1'b0;
        #(100_000);
        host_rst = 1'b0;
        wait (!rx_in_reset);
        #(100_000);
        flush_next_seen = -1;

        // Warm-up: every capture frame reaches the slot, nothing is lost
        for (int k = 0; k < 4; k++)
            after.push_back(make_frame(64 + 50 * k, k != 2));
        foreach (after[k])
            send(after[k]);
        check_resumed("warm-up", after, 0);

        // One record waits in the slot unoffered, seven are published behind
        // it, and the reset cuts an eighth after its decision
        grants = 1'b0;
        lost_before = lost_count;
        first = make_frame(64, 1'b1);
        send(first);
        wait_request(first);
        waiting.delete();
        stack(waiting, '{64, 120, 300, 64, 250, 90, 180}, '{1, 0, 1, 1, 0, 1, 0}, captures);
        wait_sent();
        cut_frame = make_frame(800, 1'b1);
        send(cut_frame);
        while (!bytes_sent.exists(cut_frame.id) || bytes_sent[cut_frame.id] < 300)
            #(8_000);
        expected = 1 + captures + 1;
        receive_reset(1_000_000);
        wait_cycles(200);
        check_lost("reset behind an unoffered record", lost_before, expected, (cut_frame.frame_no + 1) % 4096);
        grants = 1'b1;
        lost_before = lost_count;
        after.delete();
        for (int k = 0; k < 3; k++)
            after.push_back(make_frame(100, k != 1));
        foreach (after[k])
            send(after[k]);
        check_resumed("after the reset", after, lost_before);

        // A granted record the core has not released, two captures behind it
        releases = 1'b0;
        lost_before = lost_count;
        first = make_frame(200, 1'b1);
        send(first);
        waiting.delete();
        stack(waiting, '{64, 64, 64}, '{1, 0, 1}, captures);
        wait_sent();
        wait_cycles(200);
        if (!first.offered)
            fail("granted record: never offered");
        expected = 1 + captures;
        receive_reset(1_000_000);
        wait_cycles(200);
        if (cut_count == 0)
            fail("granted record: the reset did not cut it");
        check_lost("reset behind a granted record", lost_before, expected, (waiting[$].frame_no + 1) % 4096);
        releases = 1'b1;
        release_wait = 0;
        lost_before = lost_count;
        after.delete();
        for (int k = 0; k < 2; k++)
            after.push_back(make_frame(64, 1'b1));
        foreach (after[k])
            send(after[k]);
        check_resumed("after the second reset", after, lost_before);

        // The receive clock stops in mid-frame with records waiting
        grants = 1'b0;
        lost_before = lost_count;
        first = make_frame(64, 1'b1);
        send(first);
        wait_request(first);
        waiting.delete();
        stack(waiting, '{300, 64}, '{1, 1}, captures);
        wait_sent();
        cut_frame = make_frame(600, 1'b1);
        stop_frame = cut_frame.id;
        stop_index = 8 + 300;
        flush_next_seen = -1;
        first_after_reset = -1;
        send(cut_frame);
        wait (!rx_run);
        wait (rx_in_reset);
        #(2_000_000);
        stop_frame = -1;
        rx_run = 1'b1;
        wait (!rx_in_reset);
        watch_first = 1'b1;
        wait_cycles(200);
        check_lost("receive clock stopped", lost_before, 1 + captures + 1, (cut_frame.frame_no + 1) % 4096);
        grants = 1'b1;
        lost_before = lost_count;
        after.delete();
        for (int k = 0; k < 2; k++)
            after.push_back(make_frame(80, 1'b1));
        foreach (after[k])
            send(after[k]);
        check_resumed("after the clock restarted", after, lost_before);

        // A core reset flushes the buffer too, but resets the count with it, and
        // frames arriving while the buffer is still held must not count
        grants = 1'b0;
        first = make_frame(64, 1'b1);
        send(first);
        wait_request(first);
        waiting.delete();
        stack(waiting, '{64, 64}, '{1, 1}, captures);
        wait_sent();
        copies_kept = 1'b0;
        core_rst = 1'b1;
        #(500_000);
        after.delete();
        for (int k = 0; k < 4; k++)
            after.push_back(make_frame(64, 1'b1));
        foreach (after[k])
            send(after[k]);
        core_rst = 1'b0;
        grants = 1'b1;
        lost_before = lost_count;
        wait_sent();
        wait_cycles(2000);
        if (lost_count != lost_before)
            fail($sformatf("core reset: %0d records counted lost after the release", lost_count - lost_before));
        if (cap_flush_valid)
            fail("core reset: next frame number offered without a receive reset");
        $display("core reset: %0d records counted lost after the release", lost_count - lost_before);

        if (errors == 0)
            $display("flush_count_tb: PASS");
        else
            $display("flush_count_tb: FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #(20_000_000_000);
        $display("flush_count_tb: FAIL, time limit");
        $finish;
    end

endmodule
