// Unit testbench of port_pair: RGMII peers on drifting clocks, a core model
// that answers with verdicts and reads capture records, and transmit monitors
// that check every frame.
`timescale 1ps/1fs

module port_pair_tb;
    import probe_pkg::*;

    // Frames
    typedef enum int {ACT_FORWARD, ACT_DROP, ACT_NONE, ACT_STALE} action_e;
    typedef enum int {OUT_SENT, OUT_NOT_SENT, OUT_ABORTED, OUT_NOT_RECEIVED, OUT_ANY} outcome_e;

    class frame_c;
        int          id;
        int          port;
        byte unsigned data[$];
        action_e     action;
        int          verdict_delay;
        int          er_at;
        int          stop_at;
        bit          fcs_bad;
        outcome_e    outcome;
        int          cut_at;
        bit          cap_drop;
        bit          cap_flushed;
        bit          cap_either;
        bit          cap_optional;
        bit          header_eof;
        bit          eof_cap_dropped;
        bit          cap_whole;
        int          cap_bytes;
        bit          fwd_dropped;
        int          frame_no;
        realtime     sfd_at;
        realtime     first_in;
        realtime     last_in;
        realtime     end_in;
        realtime     first_out;
    endclass

    frame_c frames[$];

    // Symbols on the receive pins, one per clock
    typedef struct {
        bit         dv;
        bit         er;
        bit [7:0]   data;
        int         frame_id;
        int         index;
    } symbol_t;

    symbol_t rx_queue [2][$];

    // DUT
    logic [1:0]       rgmii_rxc = '0;
    logic [1:0]       rgmii_rx_ctl = '0;
    logic [7:0]       rgmii_rxd = '0;
    logic [1:0]       rgmii_txc;
    logic [1:0]       rgmii_tx_ctl;
    logic [7:0]       rgmii_txd;
    logic             tx_clk = 1'b0;
    logic             tx_rst = 1'b1;
    logic             core_clk = 1'b0;
    logic             core_rst = 1'b1;
    logic [1:0]       rx_host_rst = 2'b11;
    logic [1:0]       rx_in_reset;
    logic [1:0]       rx_clock_lost;
    logic [GRAY_W-1:0] gray_count = '0;
    hdr_word_t [1:0]  hdr_word;
    logic [1:0]       hdr_valid;
    logic [1:0]       hdr_read = 2'b11;
    hdr_word_t [1:0]  cap_word;
    logic [1:0]       cap_valid;
    logic [1:0]       cap_read = 2'b11;
    logic [1:0]       cap_in_reset;
    logic [1:0]       cap_flush_valid;
    logic [1:0][FRAME_NO_W-1:0] cap_flush_next;
    verdict_t [1:0]   verdict = '0;
    logic [1:0]       verdict_valid = '0;
    logic             noverdict_forward = 1'b1;
    logic [1:0]       ev_forwarded;
    logic [1:0]       ev_rule_drop;
    logic [1:0]       ev_no_verdict;
    logic [1:0]       ev_tx_abort;
    logic [1:0]       fwd_stall;

    port_pair #(.FIRST_PORT(0)) dut (.*);

    // No-verdict window after the SFD edge on the receive pins
    localparam realtime NO_VERDICT_EARLIEST = 1_768_000;
    localparam realtime NO_VERDICT_LATEST   = 1_800_000;

    // Reset-edge trials: byte-time steps of the runt, its lead on the core
    // release or on the measured rx release, and the cycles after the hold
    // that must each see a record read
    localparam int EDGE_STEPS     = 12;
    localparam int EDGE_CORE_LEAD = 10;
    localparam int EDGE_RX_BACK   = 11;
    localparam int EDGE_COVER     = 6;

    int errors = 0;
    bit wrong_expectation = 1'b0;
    bit wrong_capture = 1'b0;

    function automatic void fail(string message);
        errors++;
        $display("%t ERROR %s", $realtime, message);
    endfunction

    // Clocks
    real rx_period [2] = '{8000.4, 7999.6};
    real tx_period     = 8000.0;
    real core_period   = 8000.24;
    real rx_wander [2] = '{0.0, 0.0};
    bit  rx_run [2]    = '{1'b1, 1'b1};
    realtime rx_stopped_at [2];
    longint  rx_edges [2] = '{0, 0};

    initial forever begin
        #(tx_period / 2) tx_clk = ~tx_clk;
    end

    initial begin
        #1234;
        forever #(core_period / 2) core_clk = ~core_clk;
    end

    // Slow triangular wander of each receive clock, up to 40 ppm either way
    initial forever begin
        for (int step = 0; step < 40; step++) begin
            #(2_000_000);
            rx_wander[0] += 0.016;
            rx_wander[1] -= 0.016;
        end
        for (int step = 0; step < 40; step++) begin
            #(2_000_000);
            rx_wander[0] -= 0.016;
            rx_wander[1] += 0.016;
        end
    end

    // RGMII peers: data is centered on both clock edges
    for (genvar p = 0; p < 2; p++) begin : g_peer
        initial begin
            symbol_t symbol;
            real     quarter;
            forever begin
                wait (rx_run[p]);
                quarter = (rx_period[p] + rx_wander[p]) / 4.0;
                if (rx_queue[p].size() != 0) begin
                    symbol = rx_queue[p].pop_front();
                    if (symbol.frame_id >= 0 && frames[symbol.frame_id].stop_at == symbol.index) begin
                        rx_run[p] = 1'b0;
                        rx_stopped_at[p] = $realtime;
                        rx_queue[p].delete();
                        rgmii_rx_ctl[p] = 1'b0;
                        continue;
                    end
                    if (symbol.frame_id >= 0 && symbol.index == 8)
                        frames[symbol.frame_id].first_in = $realtime;
                    if (symbol.frame_id >= 0)
                        frames[symbol.frame_id].last_in = $realtime;
                    if (symbol.frame_id >= 0 && symbol.index == 7 + frames[symbol.frame_id].data.size()
                        && frames[symbol.frame_id].end_in == 0)
                        frames[symbol.frame_id].end_in = $realtime;
                    // an errored byte ends the frame
                    if (symbol.frame_id >= 0 && symbol.er && symbol.index >= 8)
                        frames[symbol.frame_id].end_in = $realtime;
                end else begin
                    symbol = '{dv: 1'b0, er: 1'b0, data: 8'h00, frame_id: -1, index: 0};
                end
                #(quarter);
                rgmii_rxd[4 * p +: 4] = symbol.data[3:0];
                rgmii_rx_ctl[p]       = symbol.dv;
                #(quarter);
                rgmii_rxc[p] = 1'b1;
                rx_edges[p]++;
                if (symbol.frame_id >= 0 && symbol.index == 7)
                    frames[symbol.frame_id].sfd_at = $realtime;
                #(quarter);
                rgmii_rxd[4 * p +: 4] = symbol.data[7:4];
                rgmii_rx_ctl[p]       = symbol.dv ^ symbol.er;
                #(quarter);
                rgmii_rxc[p] = 1'b0;
            end
        end
    end

    // Frame building
    function automatic bit [31:0] fcs_of(byte unsigned bytes[$]);
        bit [31:0] crc = 32'hFFFF_FFFF;
        foreach (bytes[k]) begin
            crc ^= 32'(bytes[k]);
            repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic frame_c make_frame(int port, int length, action_e action);
        frame_c f = new;
        bit [31:0] fcs;
        f.id            = frames.size();
        f.port          = port;
        f.action        = action;
        f.verdict_delay = 40;
        f.er_at         = -1;
        f.stop_at       = -1;
        f.fcs_bad       = 1'b0;
        f.frame_no      = -1;
        f.cut_at        = -1;
        f.outcome       = (action == ACT_DROP) ? OUT_NOT_SENT : OUT_SENT;
        for (int k = 0; k < 6; k++) f.data.push_back(k == 5 ? 8'(port + 1) : 8'h02);
        for (int k = 0; k < 6; k++) f.data.push_back(8'(8'h10 * (port + 1) + k));
        f.data.push_back(8'h08);
        f.data.push_back(8'h00);
        f.data.push_back(8'(f.id));
        while (f.data.size() < length - 4) f.data.push_back(8'($urandom));
        fcs = fcs_of(f.data);
        for (int k = 0; k < 4; k++) f.data.push_back(fcs[8 * k +: 8]);
        frames.push_back(f);
        return f;
    endfunction

    // A runt of a few bytes, too short to carry an FCS
    function automatic frame_c make_runt(int port, int length);
        frame_c f = make_frame(port, 64, ACT_DROP);
        f.data.delete();
        for (int k = 0; k < length; k++)
            f.data.push_back(8'(f.id + k));
        f.fcs_bad = 1'b1;
        return f;
    endfunction

    // Queue of frames each direction must transmit, in order
    frame_c tx_expect [2][$];
    frame_c rx_expect [2][$];

    // A short preamble keeps the symbol indices, so the SFD is always index 7
    task automatic send(frame_c f, int gap = 12, int preamble = 7);
        symbol_t s;
        for (int k = 7 - preamble; k < 8; k++)
            rx_queue[f.port].push_back('{dv: 1'b1, er: 1'b0, data: (k == 7) ? 8'hD5 : 8'h55,
                                          frame_id: f.id, index: k});
        foreach (f.data[k])
            rx_queue[f.port].push_back('{dv: 1'b1, er: (k == f.er_at), data: f.data[k],
                                          frame_id: f.id, index: k + 8});
        for (int k = 0; k < gap; k++)
            rx_queue[f.port].push_back('{dv: 1'b0, er: 1'b0, data: 8'h00, frame_id: f.id,
                                          index: k + 8 + f.data.size()});
        if (f.outcome != OUT_NOT_RECEIVED)
            rx_expect[f.port].push_back(f);
        if (f.outcome == OUT_SENT || f.outcome == OUT_ABORTED || f.outcome == OUT_ANY)
            tx_expect[f.port].push_back(f);
    endtask

    // Core model: reads headers and captures, returns verdicts
    typedef struct {
        longint due;
        int     frame_no;
        bit     forward;
    } pending_t;

    pending_t  verdict_queue [2][$];
    frame_c    record_frame [2];
    frame_c    cap_order [2][$];
    frame_c    cap_frame [2];
    int        cap_total [2];
    bit        cap_reset_seen [2] = '{1'b0, 1'b0};
    bit [1:0]  cap_hold = '0;
    int        capture_checked = 0;
    realtime   publish_worst = 0;
    realtime   hold_released [2] = '{0, 0};
    int        record_bytes [2];
    int        last_frame_no [2] = '{-1, -1};
    int        headers_lost [2] = '{0, 0};
    frame_c    edge_frame [2];
    longint    core_cycle = 0;
    int        count_forwarded [2]  = '{0, 0};
    int        count_rule_drop [2]  = '{0, 0};
    int        count_no_verdict [2] = '{0, 0};
    int        count_tx_abort [2]   = '{0, 0};
    int        count_clock_lost [2] = '{0, 0};
    realtime   clock_lost_at [2];
    bit [1:0]  in_reset_last = '1;
    int        flush_next_seen [2] = '{-1, -1};

    always @(posedge core_clk) begin
        core_cycle++;
        gray_count <= GRAY_W'(core_cycle ^ (core_cycle >> 1));
        verdict_valid <= '0;
        cap_read <= ~cap_hold;

        for (int p = 0; p < 2; p++) begin
            count_forwarded[p]  += int'(ev_forwarded[p]);
            count_rule_drop[p]  += int'(ev_rule_drop[p]);
            count_no_verdict[p] += int'(ev_no_verdict[p]);
            count_tx_abort[p]   += int'(ev_tx_abort[p]);
            if (rx_clock_lost[p]) begin
                count_clock_lost[p]++;
                clock_lost_at[p] = $realtime;
            end

            // a header cut by an rx or core reset never ends
            if ((rx_in_reset[p] && !in_reset_last[p]) || core_rst)
                record_frame[p] = null;
            in_reset_last[p] = rx_in_reset[p];

            // a capture record part way through is flushed with the buffer
            if (cap_in_reset[p]) begin
                cap_reset_seen[p] = 1'b1;
                cap_frame[p] = null;
            end

            if (hdr_valid[p])
                take_header(p, hdr_word[p]);
            if (cap_valid[p] && cap_read[p])
                take_capture(p, cap_word[p]);
            if (cap_flush_valid[p] && flush_next_seen[p] < 0)
                flush_next_seen[p] = int'(cap_flush_next[p]);

            if (verdict_queue[p].size() != 0 && verdict_queue[p][0].due <= core_cycle) begin
                pending_t v;
                v = verdict_queue[p].pop_front();
                verdict[p]       <= '{frame_no: FRAME_NO_W'(v.frame_no), forward: v.forward};
                verdict_valid[p] <= 1'b1;
            end
        end
    end

    function automatic void schedule(int p, longint due, int frame_no, bit forward);
        int at = verdict_queue[p].size();
        while (at > 0 && verdict_queue[p][at - 1].due > due) at--;
        verdict_queue[p].insert(at, '{due: due, frame_no: frame_no, forward: forward});
    endfunction

    function automatic void take_header(int p, hdr_word_t word);
        unique case (word.kind)
            HDR_SOF: begin
                hdr_sof_t sof = word.data;
                frame_c f;
                if (record_frame[p] != null)
                    fail($sformatf("port %0d: SOF inside a record", p));
                if (rx_expect[p].size() == 0) begin
                    fail($sformatf("port %0d: record for a frame never sent", p));
                    return;
                end
                f = rx_expect[p].pop_front();
                record_frame[p] = f;
                cap_order[p].push_back(f);
                record_bytes[p] = 0;
                f.frame_no = int'(sof.frame_no);
                if (int'(sof.lost) != headers_lost[p])
                    fail($sformatf("port %0d: SOF reports %0d headers lost, expected %0d",
                                   p, sof.lost, headers_lost[p]));
                headers_lost[p] = 0;
                if (last_frame_no[p] >= 0 && f.stop_at < 0 &&
                    int'(sof.frame_no) != ((last_frame_no[p] + 1) % 4096))
                    fail($sformatf("port %0d: frame number %0d after %0d", p, sof.frame_no, last_frame_no[p]));
                last_frame_no[p] = int'(sof.frame_no);
                unique case (f.action)
                    ACT_FORWARD: schedule(p, core_cycle + f.verdict_delay, f.frame_no, 1'b1);
                    ACT_DROP:    schedule(p, core_cycle + f.verdict_delay, f.frame_no, 1'b0);
                    ACT_STALE: begin
                        schedule(p, core_cycle + f.verdict_delay - 2, (f.frame_no + 4093) % 4096, 1'b0);
                        schedule(p, core_cycle + f.verdict_delay, f.frame_no, 1'b1);
                    end
                    default: ;
                endcase
            end

            HDR_DATA: begin
                frame_c f = record_frame[p];
                if (f == null) begin
                    fail($sformatf("port %0d: DATA outside a record", p));
                    return;
                end
                for (int k = 0; k <= int'(word.last); k++) begin
                    int at = record_bytes[p] + k;
                    if (at >= received_bytes(f) || word.data[8 * k +: 8] != f.data[at])
                        fail($sformatf("port %0d frame %0d: header byte %0d wrong", p, f.id, at));
                end
                record_bytes[p] += int'(word.last) + 1;
            end

            HDR_EOF: begin
                hdr_eof_t eof = word.data;
                frame_c f = record_frame[p];
                if (f == null) begin
                    fail($sformatf("port %0d: EOF outside a record", p));
                    return;
                end
                record_frame[p] = null;
                f.header_eof      = 1'b1;
                f.eof_cap_dropped = eof.cap_dropped;
                if (record_bytes[p] != ((received_bytes(f) < 128) ? received_bytes(f) : 128))
                    fail($sformatf("port %0d frame %0d: %0d header bytes", p, f.id, record_bytes[p]));
                if (int'(eof.length) != wire_length(f) || int'(eof.frame_no) != f.frame_no ||
                    eof.runt != (received_bytes(f) < 64) || (f.er_at < 0 && eof.fcs_bad != f.fcs_bad) ||
                    eof.rx_er != (f.er_at >= 0) || (eof.fwd_dropped && f.outcome != OUT_ANY) || eof.aborted)
                    fail($sformatf("port %0d frame %0d: EOF %p", p, f.id, eof));
                // a frame the forward buffer refused is never sent
                if (eof.fwd_dropped) begin
                    f.fwd_dropped = 1'b1;
                    foreach (tx_expect[p][k])
                        if (tx_expect[p][k] == f) begin
                            tx_expect[p].delete(k);
                            break;
                        end
                end
                if (eof.cap_dropped != f.cap_drop && !f.cap_either)
                    fail($sformatf("port %0d frame %0d: capture drop flag %0d, expected %0d",
                                   p, f.id, eof.cap_dropped, f.cap_drop));
            end

            default: fail($sformatf("port %0d: bad word kind", p));
        endcase
    endfunction

    // Capture records: a head word, then the first 2,048 bytes of the frame.
    // Frames in the header FIFO whose record never came are passed over.
    localparam int CAPTURE_CAPACITY = 1024 + 2;


    // A frame with RX_ER ends at the errored byte, so its record, length and
    // runt flag count the bytes before it, and its FCS flag is free.
    function automatic int received_bytes(frame_c f);
        return (f.er_at >= 0 && f.er_at < f.data.size()) ? f.er_at : f.data.size();
    endfunction

    function automatic int wire_length(frame_c f);
        return (received_bytes(f) > 16383) ? 16383 : received_bytes(f);
    endfunction

    function automatic int copy_bytes(int length);
        return (length > CAPTURE_COPY) ? CAPTURE_COPY : length;
    endfunction

    function automatic int record_words(int length);
        return 1 + (copy_bytes(length) + 3) / 4;
    endfunction

    function automatic void take_capture(int p, hdr_word_t word);
        frame_c f = null;
        if (cap_frame[p] == null) begin
            cap_head_t head = word.data;
            if (word.kind != HDR_SOF) begin
                fail($sformatf("port %0d: capture word of kind %0d outside a record", p, word.kind));
                return;
            end
            if (edge_frame[p] != null && edge_frame[p].frame_no < 0 && cap_order[p].size() == 0)
                f = edge_frame[p];
            while (f == null && cap_order[p].size() != 0) begin
                frame_c c = cap_order[p].pop_front();
                if (c.frame_no == int'(head.frame_no)) begin
                    f = c;
                    break;
                end
            end
            if (f == null) begin
                fail($sformatf("port %0d: record of frame number %0d, not in the header FIFO", p, head.frame_no));
                return;
            end
            // the head must come after the frame's last byte on the pins
            if (f.end_in == 0 || $realtime < f.end_in)
                fail($sformatf("port %0d frame %0d: record published before the frame ended", p, f.id));
            else if (f.end_in > hold_released[p] && !cap_hold[p] && $realtime - f.end_in > publish_worst)
                publish_worst = $realtime - f.end_in;
            if (int'(head.length) != wire_length(f) || head.runt != (received_bytes(f) < 64) ||
                (f.er_at < 0 && head.fcs_bad != f.fcs_bad) || head.rx_er != (f.er_at >= 0) ||
                head.reserved != '0 || head.reserved2 != 1'b0 || word.last != 2'd0)
                fail($sformatf("port %0d frame %0d: capture head %p", p, f.id, head));
            cap_frame[p] = f;
            cap_total[p] = copy_bytes(received_bytes(f));
            f.cap_bytes  = 0;
        end else begin
            int expect_last;
            f = cap_frame[p];
            expect_last = ((cap_total[p] - f.cap_bytes >= 4) ? 4 : cap_total[p] - f.cap_bytes) - 1;
            if (word.kind != HDR_DATA || int'(word.last) != expect_last) begin
                fail($sformatf("port %0d frame %0d: capture word kind %0d last %0d after %0d bytes",
                               p, f.id, word.kind, word.last, f.cap_bytes));
                cap_frame[p] = null;
                return;
            end
            for (int k = 0; k <= int'(word.last); k++)
                if (word.data[8 * k +: 8] != f.data[f.cap_bytes + k])
                    fail($sformatf("port %0d frame %0d: capture byte %0d wrong", p, f.id, f.cap_bytes + k));
            f.cap_bytes += int'(word.last) + 1;
        end
        if (f.cap_bytes == cap_total[p]) begin
            f.cap_whole  = 1'b1;
            cap_frame[p] = null;
        end
    endfunction

    // A record must arrive exactly when the header's EOF says it was kept and
    // no reset flushed it before it was read
    task automatic check_capture(string phase, bit verbose = 1'b1);
        int records = 0;
        for (int k = capture_checked; k < frames.size(); k++) begin
            frame_c f = frames[k];
            bit expected = f.header_eof && !f.eof_cap_dropped && !f.cap_flushed;
            if (f.cap_whole != expected && !f.cap_optional)
                fail($sformatf("%s: frame %0d (port %0d, %0d bytes) record %0s, expected %0s", phase,
                               f.id, f.port, f.data.size(), f.cap_whole ? "read" : "missing",
                               expected ? "one" : "none"));
            records += int'(f.cap_whole);
        end
        if (verbose)
            $display("%s: %0d capture records of %0d frames checked", phase, records,
                     frames.size() - capture_checked);
        capture_checked = frames.size();
    endtask

    // Transmit monitors: port q carries direction 1 - q
    int gap_histogram [2][int];
    int tx_bytes_on_wire [2] = '{0, 0};

    for (genvar q = 0; q < 2; q++) begin : g_monitor
        initial begin
            byte unsigned bytes[$];
            bit      in_frame = 1'b0;
            bit      er_seen  = 1'b0;
            int      idle     = 0;
            bit      enable;
            bit      second;
            bit [3:0] low;
            realtime first_byte_at;
            forever begin
                @(posedge rgmii_txc[q]);
                #(tx_period / 4);
                enable = rgmii_tx_ctl[q];
                low    = rgmii_txd[4 * q +: 4];
                @(negedge rgmii_txc[q]);
                #(tx_period / 4);
                second = rgmii_tx_ctl[q];
                if (enable) begin
                    if (!in_frame) begin
                        if (idle < 20)
                            gap_histogram[q][idle]++;
                        bytes.delete();
                        er_seen = 1'b0;
                    end
                    if (bytes.size() == 8)
                        first_byte_at = $realtime;
                    in_frame = 1'b1;
                    bytes.push_back({rgmii_txd[4 * q +: 4], low});
                    tx_bytes_on_wire[q] = bytes.size();
                    er_seen |= enable ^ second;
                end else if (in_frame) begin
                    in_frame = 1'b0;
                    idle     = 1;
                    tx_bytes_on_wire[q] = 0;
                    check_sent(1 - q, bytes, er_seen, first_byte_at);
                end else begin
                    idle++;
                end
            end
        end
    end

    function automatic void check_sent(int p, byte unsigned bytes[$], bit er_seen, realtime at);
        frame_c f;
        int     body;
        if (tx_expect[p].size() == 0) begin
            fail($sformatf("direction %0d: unexpected frame of %0d bytes", p, bytes.size()));
            return;
        end
        f = tx_expect[p].pop_front();
        f.first_out = at;
        for (int k = 0; k < 8 && k < bytes.size(); k++)
            if (bytes[k] != ((k == 7) ? 8'hD5 : 8'h55))
                fail($sformatf("direction %0d frame %0d: preamble byte %0d is %h", p, f.id, k, bytes[k]));
        body = bytes.size() - 8;
        if (f.outcome == OUT_ANY)
            f.outcome = er_seen ? OUT_ABORTED : OUT_SENT;
        if (f.outcome == OUT_SENT) begin
            if (er_seen || body != f.data.size())
                fail($sformatf("direction %0d frame %0d: sent %0d bytes, er %0d, expected %0d",
                               p, f.id, body, er_seen, f.data.size()));
            for (int k = 0; k < body && k < f.data.size(); k++)
                if (bytes[k + 8] != f.data[k]) begin
                    fail($sformatf("direction %0d frame %0d: byte %0d differs", p, f.id, k));
                    break;
                end
        end else begin
            // an aborted frame is a clean prefix followed by one TX_ER byte
            if (!er_seen || body < 1 || body - 1 > f.data.size() || (f.cut_at >= 0 && body - 1 != f.cut_at))
                fail($sformatf("direction %0d frame %0d: expected a TX_ER end, got %0d bytes er %0d",
                               p, f.id, body, er_seen));
            for (int k = 0; k < body - 1 && k < f.data.size(); k++)
                if (bytes[k + 8] != f.data[k]) begin
                    fail($sformatf("direction %0d frame %0d: prefix byte %0d differs", p, f.id, k));
                    break;
                end
        end
    endfunction

    // Forward buffer level, against the backlog bound of the specification
    // (125 entries in flight, 12 of frame overhead, 3 of drift)
    localparam int FWD_BACKLOG = 140;
    int fwd_level_max [2] = '{0, 0};

    always @(posedge rgmii_rxc[0])
        if (int'(dut.g_port[0].receive.fwd_level) > fwd_level_max[0])
            fwd_level_max[0] = int'(dut.g_port[0].receive.fwd_level);

    always @(posedge rgmii_rxc[1])
        if (int'(dut.g_port[1].receive.fwd_level) > fwd_level_max[1])
            fwd_level_max[1] = int'(dut.g_port[1].receive.fwd_level);

    // A write that a full forward buffer refuses would lose bytes silently
    always @(posedge rgmii_rxc[0])
        if (dut.g_port[0].receive.forward_fifo.wr_en && dut.g_port[0].receive.forward_fifo.wr_full &&
            !dut.g_port[0].receive.forward_fifo.wr_in_reset)
            fail("direction 0: write into a full forward buffer");

    always @(posedge rgmii_rxc[1])
        if (dut.g_port[1].receive.forward_fifo.wr_en && dut.g_port[1].receive.forward_fifo.wr_full &&
            !dut.g_port[1].receive.forward_fifo.wr_in_reset)
            fail("direction 1: write into a full forward buffer");

    // Frame starts, counted at the MAC, and where each falls against the
    // capture write side's hold (0 is the first cycle out of it). Also the
    // cycles where a start meets the previous record's commit, and commits
    // made while the writer still sees the read side held.
    int start_count [2]          = '{0, 0};
    int start_offset [2]         = '{0, 0};
    int out_of_hold [2]          = '{-1, -1};
    int start_at_commit [2]      = '{0, 0};
    int commit_in_read_hold [2]  = '{0, 0};

    always @(posedge rgmii_rxc[0]) begin
        if (dut.g_port[0].receive.capture_fifo.wr_hold)
            out_of_hold[0] = -1;
        else if (out_of_hold[0] < 1_000_000)
            out_of_hold[0]++;
        if (dut.g_port[0].receive.start) begin
            start_count[0]++;
            start_offset[0] = out_of_hold[0];
        end
        if (dut.g_port[0].receive.capture_fifo.wr_start && dut.g_port[0].receive.capture_fifo.wr_commit)
            start_at_commit[0]++;
        if (dut.g_port[0].receive.capture_fifo.wr_commit && dut.g_port[0].receive.capture_fifo.open &&
            !dut.g_port[0].receive.capture_fifo.wr_hold &&
            dut.g_port[0].receive.capture_fifo.read_hold_at_wr)
            commit_in_read_hold[0]++;
    end

    always @(posedge rgmii_rxc[1]) begin
        if (dut.g_port[1].receive.capture_fifo.wr_hold)
            out_of_hold[1] = -1;
        else if (out_of_hold[1] < 1_000_000)
            out_of_hold[1]++;
        if (dut.g_port[1].receive.start) begin
            start_count[1]++;
            start_offset[1] = out_of_hold[1];
        end
        if (dut.g_port[1].receive.capture_fifo.wr_start && dut.g_port[1].receive.capture_fifo.wr_commit)
            start_at_commit[1]++;
        if (dut.g_port[1].receive.capture_fifo.wr_commit && dut.g_port[1].receive.capture_fifo.open &&
            !dut.g_port[1].receive.capture_fifo.wr_hold &&
            dut.g_port[1].receive.capture_fifo.read_hold_at_wr)
            commit_in_read_hold[1]++;
    end

    // A publication offered while the read side is held must be withdrawn
    // by a flush of the write side before the read side leaves its hold.
    // Otherwise the handshake would rest on the toggle taking longer to cross
    // than the hold, which no traffic in this testbench can show.
    bit offered_in_hold [2] = '{1'b0, 1'b0};

    always @(posedge rgmii_rxc[0]) begin
        if (dut.g_port[0].receive.capture_fifo.publish_now && dut.g_port[0].receive.capture_fifo.rd_hold)
            offered_in_hold[0] = 1'b1;
        if (dut.g_port[0].receive.capture_fifo.wr_hold)
            offered_in_hold[0] = 1'b0;
    end

    always @(posedge rgmii_rxc[1]) begin
        if (dut.g_port[1].receive.capture_fifo.publish_now && dut.g_port[1].receive.capture_fifo.rd_hold)
            offered_in_hold[1] = 1'b1;
        if (dut.g_port[1].receive.capture_fifo.wr_hold)
            offered_in_hold[1] = 1'b0;
    end

    always @(negedge dut.g_port[0].receive.capture_fifo.rd_hold)
        if (offered_in_hold[0])
            fail("port 0: capture publication offered to the held read side and never withdrawn");

    always @(negedge dut.g_port[1].receive.capture_fifo.rd_hold)
        if (offered_in_hold[1])
            fail("port 1: capture publication offered to the held read side and never withdrawn");

    // No-verdict actions, seen at the transmitter's own event pulse
    realtime no_verdict_at [2][$];

    always @(posedge dut.g_port[0].transmit.pulse_no_verdict) no_verdict_at[0].push_back($realtime);
    always @(posedge dut.g_port[1].transmit.pulse_no_verdict) no_verdict_at[1].push_back($realtime);

    // Phase helpers
    task automatic wait_drained(string phase, realtime limit = 200_000_000, bit records = 1'b1,
                                bit verbose = 1'b1);
        realtime start = $realtime;
        while ((rx_queue[0].size() != 0 || rx_queue[1].size() != 0 ||
                tx_expect[0].size() != 0 || tx_expect[1].size() != 0 ||
                rx_expect[0].size() != 0 || rx_expect[1].size() != 0) &&
               $realtime - start < limit)
            #(100_000);
        #(5_000_000);
        if (tx_expect[0].size() != 0 || tx_expect[1].size() != 0 ||
            rx_expect[0].size() != 0 || rx_expect[1].size() != 0)
            fail($sformatf("%s: frames still expected (tx %0d %0d, rx %0d %0d)", phase,
                           tx_expect[0].size(), tx_expect[1].size(),
                           rx_expect[0].size(), rx_expect[1].size()));
        if (verbose)
            $display("%t phase %s done, errors %0d", $realtime, phase, errors);
        if (records)
            check_capture(phase, verbose);
    endtask

    task automatic check_counts(string phase, int p, int forwarded, int rule_drop, int no_verdict,
                                int tx_abort);
        if (count_forwarded[p] != forwarded || count_rule_drop[p] != rule_drop ||
            count_no_verdict[p] != no_verdict || count_tx_abort[p] != tx_abort)
            fail($sformatf("%s: direction %0d events fwd %0d drop %0d nov %0d abort %0d, expected %0d %0d %0d %0d",
                           phase, p, count_forwarded[p], count_rule_drop[p], count_no_verdict[p],
                           count_tx_abort[p], forwarded, rule_drop, no_verdict, tx_abort));
        count_forwarded[p]  = 0;
        count_rule_drop[p]  = 0;
        count_no_verdict[p] = 0;
        count_tx_abort[p]   = 0;
    endtask

    function automatic realtime latency(frame_c f);
        return f.first_out - f.first_in;
    endfunction

    // Test sequence
    initial begin
        frame_c f;
        frame_c stopped;
        frame_c late [$];
        realtime worst;
        realtime action;
        realtime earliest;
        realtime latest;
        frame_c  silent [2][$];
        frame_c  resumed [$];
        frame_c  cut;
        longint  edges_at_restart;
        int      short_gaps;

        wrong_expectation = $test$plusargs("wrong_expectation");
        wrong_capture     = $test$plusargs("wrong_capture");

        #(100_000);
        tx_rst = 1'b0;
        core_rst = 1'b0;
        #(100_000);
        rx_host_rst = 2'b00;
        wait (rx_in_reset == 2'b00);
        #(100_000);

        // Forwarding, both directions at once
        for (int k = 0; k < 12; k++) begin
            int lengths [6] = '{64, 65, 127, 128, 600, 1518};
            send(make_frame(0, lengths[k % 6], ACT_FORWARD));
            send(make_frame(1, lengths[(k + 3) % 6], ACT_FORWARD));
        end
        f = make_frame(0, 1518, ACT_FORWARD);
        f.verdict_delay = 20;
        send(f);
        wait_drained("forward");
        check_counts("forward", 0, 13, 0, 0, 0);
        check_counts("forward", 1, 12, 0, 0, 0);
        if (!(f.first_out < f.last_in))
            fail("cut-through: the 1518-byte frame started after it had arrived");
        $display("cut-through 1518-byte frame: first byte out %0.0f ns after first byte in, %0.0f ns before its last byte in",
                 latency(f) / 1000.0, (f.last_in - f.first_out) / 1000.0);

        // Verdict drop and stale verdicts
        send(make_frame(0, 200, ACT_DROP));
        f = make_frame(0, 200, ACT_STALE);
        send(f);
        send(make_frame(0, 64, ACT_DROP));
        f = make_frame(0, 90, ACT_DROP);
        if (wrong_expectation)
            f.outcome = OUT_SENT;
        send(f);
        send(make_frame(0, 300, ACT_FORWARD));
        send(make_frame(1, 100, ACT_STALE));
        send(make_frame(1, 100, ACT_DROP));
        wait_drained("drop and stale");
        check_counts("drop and stale", 0, 2, 3, 0, 0);
        check_counts("drop and stale", 1, 1, 1, 0, 0);

        // No verdict: forwarded by default, dropped when the host says so
        f = make_frame(0, 400, ACT_NONE);
        send(f);
        send(make_frame(1, 80, ACT_NONE), 40);
        wait_drained("no verdict, forward");
        if (latency(f) < 1_800_000 || latency(f) > 2_000_000)
            fail($sformatf("no-verdict latency %0.0f ns", latency(f) / 1000.0));
        $display("no-verdict frame: first byte out %0.0f ns after first byte in", latency(f) / 1000.0);
        check_counts("no verdict, forward", 0, 1, 0, 1, 0);
        check_counts("no verdict, forward", 1, 1, 0, 1, 0);
        noverdict_forward = 1'b0;
        f = make_frame(0, 400, ACT_NONE);
        f.outcome = OUT_NOT_SENT;
        send(f);
        send(make_frame(0, 64, ACT_FORWARD));
        wait_drained("no verdict, drop");
        check_counts("no verdict, drop", 0, 1, 0, 1, 0);
        noverdict_forward = 1'b1;

        // Runts, bad FCS and RX_ER
        send(make_frame(0, 40, ACT_FORWARD));
        f = make_frame(1, 100, ACT_FORWARD);
        f.data[50] ^= 8'h01;
        f.fcs_bad = 1'b1;
        send(f);
        f = make_frame(0, 63, ACT_DROP);
        send(f);
        f = make_frame(0, 600, ACT_FORWARD);
        f.er_at = 300;
        f.verdict_delay = 10;
        f.outcome = OUT_ABORTED;
        send(f);
        f = make_frame(1, 200, ACT_FORWARD);
        f.er_at = 20;
        f.verdict_delay = 100;
        f.outcome = OUT_ABORTED;
        send(f);
        wait_drained("runt, FCS, RX_ER");
        check_counts("runt, FCS, RX_ER", 0, 1, 1, 0, 1);
        check_counts("runt, FCS, RX_ER", 1, 1, 0, 0, 1);

        // Receive clock stopped mid-frame while the partner keeps sending
        stopped = make_frame(0, 1000, ACT_FORWARD);
        stopped.verdict_delay = 10;
        stopped.stop_at = 8 + 300;
        stopped.outcome = OUT_ABORTED;
        send(stopped);
        for (int k = 0; k < 20; k++)
            send(make_frame(1, 300, ACT_FORWARD));
        wait (!rx_run[0]);
        // the partial record is flushed, so the frame is never seen complete
        wait (count_clock_lost[0] == 1);
        if (clock_lost_at[0] - rx_stopped_at[0] > 32 * core_period)
            fail($sformatf("clock loss seen after %0.0f ns", (clock_lost_at[0] - rx_stopped_at[0]) / 1000.0));
        $display("clock loss seen %0.0f ns after the last edge", (clock_lost_at[0] - rx_stopped_at[0]) / 1000.0);
        #(20_000);
        if (!rx_in_reset[0])
            fail("rx domain 0 not in reset after clock loss");
        if (rx_expect[0].size() != 0 && rx_expect[0][0] == stopped)
            void'(rx_expect[0].pop_front());
        #(2_000_000);

        // restart with frames already on the wire: none may be taken in the hold
        edges_at_restart = rx_edges[0];
        for (int k = 0; k < 4; k++) begin
            f = make_frame(0, 200, ACT_FORWARD);
            f.outcome = OUT_NOT_RECEIVED;
            send(f, 20);
        end
        rx_run[0] = 1'b1;
        wait (!rx_in_reset[0]);
        if (rx_edges[0] - edges_at_restart < 1024)
            fail($sformatf("rx domain 0 left reset after %0d clocks", rx_edges[0] - edges_at_restart));
        $display("rx domain 0 left reset %0d clocks after its clock restarted", rx_edges[0] - edges_at_restart);
        wait (rx_queue[0].size() == 0);
        last_frame_no[0] = -1;
        send(make_frame(0, 64, ACT_FORWARD));
        send(make_frame(0, 500, ACT_FORWARD));
        wait_drained("clock loss");
        check_counts("clock loss", 0, 2, 0, 0, 1);
        check_counts("clock loss", 1, 20, 0, 0, 0);
        if (count_clock_lost[0] != 1 || count_clock_lost[1] != 0)
            fail($sformatf("clock-lost pulses %0d %0d", count_clock_lost[0], count_clock_lost[1]));

        // Host reset of one rx domain while idle, then traffic
        rx_host_rst[1] = 1'b1;
        #(1_000_000);
        if (!rx_in_reset[1])
            fail("rx domain 1 not in reset under host reset");
        rx_host_rst[1] = 1'b0;
        wait (!rx_in_reset[1]);
        last_frame_no[1] = -1;
        send(make_frame(1, 64, ACT_FORWARD));
        wait_drained("host reset");
        check_counts("host reset", 1, 1, 0, 0, 0);

        // No verdicts for 20 us: every frame must take the no-verdict action
        // 1.8 us after its own SFD, however many frames are queued ahead of it
        for (int p = 0; p < 2; p++) begin
            no_verdict_at[p].delete();
            silent[p].delete();
        end
        resumed.delete();
        for (int k = 0; k < 30; k++) begin
            for (int p = 0; p < 2; p++) begin
                f = make_frame(p, 64, ACT_NONE);
                send(f);
                silent[p].push_back(f);
            end
        end

        // then verdicts resume, some of them drops
        for (int k = 0; k < 40; k++) begin
            for (int p = 0; p < 2; p++) begin
                f = make_frame(p, (k % 5 == 0) ? 300 : 64, (k % 7 == 3) ? ACT_DROP : ACT_FORWARD);
                send(f);
                if (f.action == ACT_FORWARD)
                    resumed.push_back(f);
            end
        end
        wait_drained("no verdicts for 20 us");
        check_counts("no verdicts for 20 us", 0, 30 + 34, 6, 30, 0);
        check_counts("no verdicts for 20 us", 1, 30 + 34, 6, 30, 0);

        earliest = 1.0e12;
        latest   = 0;
        worst    = 0;
        for (int p = 0; p < 2; p++) begin
            if (no_verdict_at[p].size() != silent[p].size())
                fail($sformatf("direction %0d: %0d no-verdict actions for %0d frames without a verdict",
                               p, no_verdict_at[p].size(), silent[p].size()));
            foreach (silent[p][k]) begin
                if (k >= no_verdict_at[p].size())
                    break;
                action = no_verdict_at[p][k] - silent[p][k].sfd_at;
                if (action < earliest) earliest = action;
                if (action > latest) latest = action;
                if (latency(silent[p][k]) > worst) worst = latency(silent[p][k]);
                if (action < NO_VERDICT_EARLIEST || action > NO_VERDICT_LATEST)
                    fail($sformatf("direction %0d frame %0d: no-verdict action %0.0f ns after its SFD",
                                   p, silent[p][k].id, action / 1000.0));
                if (latency(silent[p][k]) > 2_000_000)
                    fail($sformatf("direction %0d frame %0d: no-verdict latency %0.0f ns",
                                   p, silent[p][k].id, latency(silent[p][k]) / 1000.0));
            end
        end
        $display("no verdicts for 20 us: actions %0.0f to %0.0f ns after the SFD, worst latency %0.0f ns",
                 earliest / 1000.0, latest / 1000.0, worst / 1000.0);
        worst = 0;
        foreach (resumed[k])
            if (latency(resumed[k]) > worst) worst = latency(resumed[k]);
        $display("verdicts resumed: worst latency %0.0f ns", worst / 1000.0);
        if (worst > 2_000_000)
            fail($sformatf("verdicts resumed: latency %0.0f ns", worst / 1000.0));

        // tx reset while a frame is on the wire: it must end with TX_ER
        cut = make_frame(0, 600, ACT_FORWARD);
        cut.verdict_delay = 100;
        cut.outcome = OUT_ABORTED;
        send(cut);
        // rx is done by then, since transmit trails it by the verdict delay
        while (tx_bytes_on_wire[1] < 8 + 500)
            #(8_000);
        if (cut.last_in == 0 || $realtime - cut.last_in < 50_000)
            fail("tx reset: the frame is still being received");
        if (tx_bytes_on_wire[1] < 100)
            fail($sformatf("tx reset: only %0d bytes on the wire", tx_bytes_on_wire[1]));
        $display("tx reset after %0d bytes on the wire", tx_bytes_on_wire[1]);
        tx_rst = 1'b1;
        #(1_000_000);
        tx_rst = 1'b0;
        #(1_000_000);
        send(make_frame(0, 64, ACT_FORWARD));
        send(make_frame(1, 64, ACT_FORWARD));
        wait_drained("tx reset");
        check_counts("tx reset", 0, 1, 0, 0, 0);
        check_counts("tx reset", 1, 1, 0, 0, 0);

        // Capture records of every length class, byte for byte
        begin
            int lengths [10] = '{64, 65, 66, 67, 1518, 2047, 2048, 2049, 2051, 9600};
            frame_c snap_frame;
            frame_c jumbo;
            foreach (lengths[k]) begin
                f = make_frame(k % 2, lengths[k], ACT_FORWARD);
                send(f);
                if (lengths[k] == 1518 && snap_frame == null)
                    snap_frame = f;
                if (lengths[k] == 9600)
                    jumbo = f;
            end
            wait_drained("capture records", 400_000_000);
            check_counts("capture records", 0, 5, 0, 0, 0);
            check_counts("capture records", 1, 5, 0, 0, 0);
            // a snap of 2,047 bytes takes the whole of a 1,518-byte frame
            if (snap_frame.cap_bytes != 1518)
                fail($sformatf("1,518-byte frame: %0d bytes in its record", snap_frame.cap_bytes));
            if (jumbo.cap_bytes != 2048)
                fail($sformatf("9,600-byte frame: %0d bytes in its record", jumbo.cap_bytes));
            $display("records: %0d bytes of the 1,518-byte frame (2,047-byte snap), %0d bytes of the 9,600-byte frame",
                     snap_frame.cap_bytes, jumbo.cap_bytes);
        end

        // One byte time of gap, then 0x55 and the SFD: each start falls in
        // the cycle that commits the record before it
        begin
            frame_c chain [$];
            int     collisions [2];
            collisions = start_at_commit;
            for (int p = 0; p < 2; p++)
                for (int k = 0; k < 4; k++) begin
                    f = make_frame(p, (k == 3) ? 1518 : 64 + k, ACT_FORWARD);
                    send(f, (k == 3) ? 12 : 1, (k == 0) ? 7 : 1);
                    chain.push_back(f);
                end
            wait_drained("start in the commit cycle");
            check_counts("start in the commit cycle", 0, 4, 0, 0, 0);
            check_counts("start in the commit cycle", 1, 4, 0, 0, 0);
            foreach (chain[k])
                if (!chain[k].cap_whole)
                    fail($sformatf("start in the commit cycle: frame %0d (port %0d) has no record",
                                   chain[k].id, chain[k].port));
            for (int p = 0; p < 2; p++)
                if (start_at_commit[p] - collisions[p] != 3)
                    fail($sformatf("start in the commit cycle: port %0d had %0d starts in a commit cycle, expected 3",
                                   p, start_at_commit[p] - collisions[p]));
        end

        // Jumbo frames: 9,600 bytes cross whole, longer ones are cut at 9,600 with TX_ER
        send(make_frame(1, 9600, ACT_FORWARD));
        f = make_frame(1, 9601, ACT_FORWARD);
        f.outcome = OUT_ABORTED;
        f.cut_at  = 9600;
        send(f);
        f = make_frame(1, 12000, ACT_FORWARD);
        f.outcome = OUT_ABORTED;
        f.cut_at  = 9600;
        send(f);
        send(make_frame(1, 64, ACT_FORWARD));
        wait_drained("jumbo frames", 800_000_000);
        check_counts("jumbo frames", 1, 2, 0, 0, 2);

        // Full capture buffer: the core stops reading, and a record is kept
        // only while it fits beside those already published
        begin
            int used = 0;
            int drops = 0;
            int capacity;
            int collisions;
            frame_c held [$];
            capacity   = wrong_capture ? CAPTURE_CAPACITY + 381 : CAPTURE_CAPACITY;
            collisions = start_at_commit[0];
            cap_hold[0] = 1'b1;
            #(1_000_000);
            // The 32-byte record fills the buffer to the last word. Two empty
            // runts follow, the first starting in its commit cycle, and
            // neither has room for a head word.
            for (int k = 0; k < 24; k++) begin
                if (k == 20 || k == 21)
                    f = make_runt(0, 0);
                else
                    f = make_frame(0, (k < 4) ? 1518 : (k == 19) ? 32 : (k == 22) ? 20 : 64, ACT_FORWARD);
                if (used + record_words(received_bytes(f)) <= capacity) begin
                    used += record_words(received_bytes(f));
                end else begin
                    f.cap_drop = 1'b1;
                    drops++;
                end
                send(f, (k == 19) ? 1 : 12, (k == 20) ? 1 : 7);
                held.push_back(f);
            end
            wait_drained("full capture buffer", 400_000_000, 1'b0);
            check_counts("full capture buffer", 0, 22, 2, 0, 0);
            if (start_at_commit[0] != collisions + 1)
                fail("full capture buffer: the first empty runt did not start in a commit cycle");
            if (used != CAPTURE_CAPACITY && !wrong_capture)
                fail($sformatf("full capture buffer: the test filled %0d words", used));
            foreach (held[k])
                if (held[k].cap_whole)
                    fail($sformatf("full capture buffer: frame %0d read while the core held off", held[k].id));
            $display("full capture buffer: %0d words published, %0d records dropped", used, drops);
            cap_hold[0] = 1'b0;
            hold_released[0] = $realtime;
            #(20_000_000);
            send(make_frame(0, 1518, ACT_FORWARD));
            send(make_frame(0, 64, ACT_FORWARD));
            wait_drained("capture buffer drained", 400_000_000);
            check_counts("capture buffer drained", 0, 2, 0, 0, 0);
        end

        // rx reset in mid-frame: the record is never published, the partner
        // side sees TX_ER, and the other port's capture buffer is left alone
        cap_reset_seen = '{1'b0, 1'b0};
        flush_next_seen = '{-1, -1};
        cut = make_frame(1, 1000, ACT_FORWARD);
        cut.verdict_delay = 10;
        cut.outcome = OUT_ABORTED;
        send(cut);
        while (cut.first_in == 0)
            #(8_000);
        #(400 * 8_000);
        rx_host_rst[1] = 1'b1;
        #(2_000_000);
        rx_host_rst[1] = 1'b0;
        wait (!rx_in_reset[1]);
        last_frame_no[1] = -1;
        f = make_frame(1, 200, ACT_FORWARD);
        send(f);
        send(make_frame(1, 64, ACT_FORWARD));
        wait_drained("rx reset in mid-frame");
        if (flush_next_seen[1] != f.frame_no || flush_next_seen[0] >= 0)
            fail($sformatf("rx reset in mid-frame: next frame numbers %0d %0d, the next frame on port 1 is %0d",
                           flush_next_seen[0], flush_next_seen[1], f.frame_no));
        check_counts("rx reset in mid-frame", 1, 2, 0, 0, 1);
        if (!cap_reset_seen[1] || cap_reset_seen[0])
            fail($sformatf("rx reset in mid-frame: capture in-reset seen %0d %0d", cap_reset_seen[0], cap_reset_seen[1]));
        if (cut.cap_whole || cut.header_eof)
            fail("rx reset in mid-frame: the cut frame was published");

        // Core reset with records waiting on port 0 and a frame arriving on
        // port 1: both are flushed, and records after the release are whole
        cap_reset_seen = '{1'b0, 1'b0};
        flush_next_seen = '{-1, -1};
        cap_hold[0] = 1'b1;
        for (int k = 0; k < 3; k++) begin
            f = make_frame(0, 300, ACT_FORWARD);
            f.cap_flushed = 1'b1;
            send(f);
        end
        wait_drained("records waiting", 200_000_000, 1'b0);
        check_counts("records waiting", 0, 3, 0, 0, 0);
        cut = make_frame(1, 1518, ACT_NONE);
        send(cut);
        while (cut.first_in == 0)
            #(8_000);
        #(100 * 8_000);
        core_rst = 1'b1;
        #(500_000);
        core_rst = 1'b0;
        cap_hold[0] = 1'b0;
        hold_released[0] = $realtime;
        send(make_frame(0, 64, ACT_FORWARD));
        send(make_frame(1, 100, ACT_FORWARD));
        wait_drained("core reset", 400_000_000);
        check_counts("core reset", 0, 1, 0, 0, 0);
        check_counts("core reset", 1, 2, 0, 1, 0);
        if (!cap_reset_seen[0] || !cap_reset_seen[1])
            fail($sformatf("core reset: capture in-reset seen %0d %0d", cap_reset_seen[0], cap_reset_seen[1]));
        if (flush_next_seen[0] >= 0 || flush_next_seen[1] >= 0)
            fail("core reset: a next frame number was given without a receive reset");
        if (cut.cap_whole || cut.header_eof)
            fail("core reset: the cut frame was published");

        // Runts at the end of a reset. A core reset, then an rx reset of each
        // port, is released with a runt of no byte or one byte on the wire.
        // The runt moves by a byte time every eight trials and the release by
        // a quarter of one every two, so the starts sweep across the first
        // cycles in which the port takes frames again. A header refused at
        // the edge must be counted in the next SOF, and a record whose EOF
        // says kept must be read before the next trial, with no later commit
        // to carry it.
        noverdict_forward = 1'b0;
        for (int kind = 0; kind < 3; kind++) begin
            string   name;
            int      first_port;
            int      last_port;
            int      lead;
            int      pad;
            realtime early;
            int      starts_before [2];
            int      read_at [2][int];
            int      refused_at [2][int];
            int      capture_refused [2];
            int      early_commits [2];
            int      last_refused;
            longint  edges_at_release;
            name       = (kind == 0) ? "core reset edge" : $sformatf("rx %0d reset edge", kind - 1);
            first_port = (kind == 0) ? 0 : kind - 1;
            last_port  = (kind == 0) ? 1 : kind - 1;
            for (int p = 0; p < 2; p++) begin
                read_at[p].delete();
                refused_at[p].delete();
                capture_refused[p] = 0;
                early_commits[p]   = commit_in_read_hold[p];
            end

            // the rx domain leaves reset about a thousand receive clocks
            // after the host lets go, so we measure that once
            lead = EDGE_CORE_LEAD;
            if (kind != 0) begin
                rx_host_rst[first_port] = 1'b1;
                #(1_000_000);
                headers_lost[first_port] = 0;
                @(posedge core_clk);
                rx_host_rst[first_port] = 1'b0;
                edges_at_release = rx_edges[first_port];
                wait (!rx_in_reset[first_port]);
                lead = int'(rx_edges[first_port] - edges_at_release) - EDGE_RX_BACK;
                #(1_000_000);
            end

            for (int trial = 0; trial < 8 * EDGE_STEPS; trial++) begin
                if (kind == 0)
                    core_rst = 1'b1;
                else
                    rx_host_rst[first_port] = 1'b1;
                #(1_000_000);
                @(posedge core_clk);
                pad   = ((kind == 0) ? 0 : lead) + trial / 8;
                early = ((trial / 2) % 4) * 2_000;
                for (int p = first_port; p <= last_port; p++) begin
                    // the lost count lives in the rx domain and goes with its reset
                    if (kind != 0)
                        headers_lost[p] = 0;
                    f = make_runt(p, trial % 2);
                    f.cap_either = 1'b1;
                    edge_frame[p] = f;
                    starts_before[p] = start_count[p];
                    repeat (pad)
                        rx_queue[p].push_back('{dv: 1'b0, er: 1'b0, data: 8'h00, frame_id: -1, index: 0});
                    send(f);
                end
                if (kind == 0) begin
                    #(lead * 8_000 - early);
                    core_rst = 1'b0;
                end else begin
                    #(8_000 - early);
                    rx_host_rst[first_port] = 1'b0;
                end
                for (int p = first_port; p <= last_port; p++)
                    hold_released[p] = $realtime;
                wait (rx_queue[first_port].size() == 0 && rx_queue[last_port].size() == 0);
                #(3_000_000);

                // a frame with no SOF was refused at the edge, or never
                // started while the rx domain was held
                for (int p = first_port; p <= last_port; p++) begin
                    int started;
                    f = edge_frame[p];
                    started = start_count[p] - starts_before[p];
                    if (started > 1)
                        fail($sformatf("%s: %0d starts for one runt on port %0d", name, started, p));
                    if (f.frame_no < 0) begin
                        foreach (rx_expect[p][k])
                            if (rx_expect[p][k] == f) begin
                                rx_expect[p].delete(k);
                                break;
                            end
                        if (started == 1) begin
                            if (headers_lost[p] < 15)
                                headers_lost[p]++;
                            f.cap_optional = 1'b1;
                            refused_at[p][start_offset[p]]++;
                        end
                    end else if (!f.header_eof) begin
                        fail($sformatf("%s: runt %0d on port %0d has no EOF", name, f.id, p));
                    end else if (f.eof_cap_dropped) begin
                        capture_refused[p]++;
                    end else if (f.cap_whole) begin
                        read_at[p][start_offset[p]]++;
                    end
                    last_frame_no[p] = -1;
                end
                wait_drained($sformatf("%s, trial %0d", name, trial), 200_000_000, 1'b1, 1'b0);
                for (int p = first_port; p <= last_port; p++)
                    edge_frame[p] = null;
            end

            // Every cycle from the last refusal on must have a record read
            for (int p = first_port; p <= last_port; p++) begin
                string text;
                text = "";
                last_refused = -1000;
                for (int k = -8; k <= 16; k++)
                    if (refused_at[p].exists(k)) begin
                        text = {text, $sformatf(" %0d:%0d", k, refused_at[p][k])};
                        last_refused = k;
                    end
                text = {text, ", records read at cycle"};
                for (int k = -8; k <= 16; k++)
                    if (read_at[p].exists(k))
                        text = {text, $sformatf(" %0d:%0d", k, read_at[p][k])};
                early_commits[p] = commit_in_read_hold[p] - early_commits[p];
                $display("%s, port %0d: headers refused at cycle%s (cycle:trials, -1 is inside the hold), %0d kept without a record, %0d committed while the writer saw the read side held",
                         name, p, text, capture_refused[p], early_commits[p]);
                if (early_commits[p] == 0)
                    fail($sformatf("%s: no runt on port %0d ended while the writer saw the read side held",
                                   name, p));
                if (last_refused == -1000)
                    fail($sformatf("%s: no runt on port %0d came before the port took frames again", name, p));
                for (int k = (last_refused < 0) ? 0 : last_refused + 1; k <= EDGE_COVER; k++)
                    if (!read_at[p].exists(k))
                        fail($sformatf("%s: no record read for a start %0d cycles after the hold on port %0d",
                                       name, k, p));
                if (count_forwarded[p] != 0 || count_tx_abort[p] != 0)
                    fail($sformatf("%s: direction %0d sent a runt", name, p));
                count_forwarded[p]  = 0;
                count_rule_drop[p]  = 0;
                count_no_verdict[p] = 0;
                count_tx_abort[p]   = 0;
            end
        end
        noverdict_forward = 1'b1;

        // Back-to-back minimum frames, transmit clock 200 ppm slow
        rx_period   = '{8000.0, 8000.0};
        rx_wander   = '{0.0, 0.0};
        tx_period   = 8000.0 * 1.0002;
        gap_histogram[0].delete();
        gap_histogram[1].delete();
        #(1_000_000);
        late.delete();
        for (int k = 0; k < 600; k++) begin
            for (int p = 0; p < 2; p++) begin
                f = make_frame(p, 64, ACT_FORWARD);
                f.verdict_delay = 8;
                send(f);
                late.push_back(f);
            end
        end
        wait_drained("line rate, slow transmit clock", 600_000_000);
        check_counts("line rate", 0, 600, 0, 0, 0);
        check_counts("line rate", 1, 600, 0, 0, 0);
        worst = 0;
        foreach (late[k])
            if (latency(late[k]) > worst) worst = latency(late[k]);
        short_gaps = 0;
        for (int q = 0; q < 2; q++)
            foreach (gap_histogram[q][g]) begin
                $display("port %0d transmit gap %0d bytes: %0d times", q, g, gap_histogram[q][g]);
                if (g < 8)
                    fail($sformatf("port %0d: gap of %0d bytes", q, g));
                if (g < 12)
                    short_gaps += gap_histogram[q][g];
            end
        $display("line rate: worst latency %0.0f ns, %0d short gaps", worst / 1000.0, short_gaps);
        if (worst > 1_000_000)
            fail($sformatf("line rate: latency grew to %0.0f ns", worst / 1000.0));
        if (short_gaps == 0)
            fail("line rate: the transmitter never shortened a gap");
        if (fwd_stall != '0)
            fail("forward stall reported");

        // Jumbo and minimum frames at line rate, transmit clock 200 ppm slow.
        // Some jumbo frames wait out the no-verdict deadline, which builds
        // the largest backlog the forward buffer must hold.
        fwd_level_max = '{0, 0};
        for (int k = 0; k < 6; k++) begin
            for (int p = 0; p < 2; p++) begin
                f = make_frame(p, (k % 2 == 0) ? 9000 : 9600, (k % 3 == 2) ? ACT_NONE : ACT_FORWARD);
                f.verdict_delay = 150;
                send(f);
                for (int m = 0; m < 20; m++) begin
                    f = make_frame(p, 64, ACT_FORWARD);
                    f.verdict_delay = 150;
                    send(f);
                end
            end
        end
        wait_drained("jumbo and minimum frames", 1_500_000_000);
        check_counts("jumbo and minimum frames", 0, 126, 0, 2, 0);
        check_counts("jumbo and minimum frames", 1, 126, 0, 2, 0);
        $display("jumbo and minimum frames: forward buffer peaks %0d and %0d entries against %0d",
                 fwd_level_max[0], fwd_level_max[1], FWD_BACKLOG);
        for (int p = 0; p < 2; p++)
            if (fwd_level_max[p] > FWD_BACKLOG)
                fail($sformatf("direction %0d: forward buffer reached %0d entries", p, fwd_level_max[p]));
        if (fwd_stall != '0)
            fail("forward stall reported");

        // Transmit clock 10 % slow, far outside the 200 ppm the design
        // allows. The forward buffer fills, and each frame must then be sent
        // whole, cut with TX_ER, or refused at its start, never corrupted.
        begin
            int total = 0;
            int refused = 0;
            tx_period = 8800.0;
            #(1_000_000);
            count_forwarded[0] = 0;
            count_tx_abort[0]  = 0;
            for (int k = 0; k < 10; k++) begin
                f = make_frame(0, 9600, ACT_FORWARD);
                f.outcome = OUT_ANY;
                send(f);
                total++;
                for (int m = 0; m < 3; m++) begin
                    f = make_frame(0, 64, ACT_FORWARD);
                    f.outcome = OUT_ANY;
                    send(f);
                    total++;
                end
            end
            wait_drained("transmit clock 10 % slow", 2_000_000_000);
            for (int k = frames.size() - total; k < frames.size(); k++)
                refused += int'(frames[k].fwd_dropped);
            $display("transmit clock 10 %% slow: %0d frames sent whole, %0d cut with TX_ER, %0d refused at the start",
                     count_forwarded[0], count_tx_abort[0], refused);
            if (count_forwarded[0] + count_tx_abort[0] + refused != total || refused == 0 || count_tx_abort[0] == 0)
                fail("transmit clock 10 % slow: outcomes do not add up, or no frame was refused or cut");
            count_forwarded[0] = 0;
            count_tx_abort[0]  = 0;
            tx_period = 8000.0 * 1.0002;
        end

        $display("capture records: head read at most %0.0f ns after the frame's last byte", publish_worst / 1000.0);
        if (errors != 0)
            $fatal(1, "port_pair_tb: %0d errors", errors);
        $display("port_pair_tb: PASS");
        $finish;
    end

    initial begin
        #(40_000_000_000.0);
        $fatal(1, "port_pair_tb: time limit");
    end

endmodule
