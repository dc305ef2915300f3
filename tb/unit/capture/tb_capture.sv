// Capture core testbench: parsers, classifier, capture buffers, ring and host around the core
`timescale 1ns / 1ps

module tb_capture;
    import probe_pkg::*;

    localparam int BUFFER_WORDS   = 1024;

    // ------------------------------------------------------------------
    // Clocks and resets

    logic core_clk = 1'b0;
    logic sdram_clk = 1'b0;
    logic core_rst;

    always #4 core_clk = ~core_clk;
    always #3.95 sdram_clk = ~sdram_clk;

    longint cycle = -20;
    int     log_fd;

    // ------------------------------------------------------------------
    // Stimulus

    typedef struct {
        int          port;
        int          frame_no;
        int          kind;
        int          publish;
        longint      t_dec;
        longint      t_rec;
        int          length;
        int          fcs_bad;
        longint      sec;
        longint      ns;
        longint      field [16];
        int          words;
        int          base;
    } frame_s;

    typedef struct {
        longint      cycle;
        string       op;
        longint      arg [8];
    } control_s;

    frame_s      frames [$];
    logic [31:0] words [$];
    control_s    controls [$];
    int          port_frames [8][$];

    initial begin
        string  path;
        int     fd;
        string  token;
        int     count;

        if (!$value$plusargs("stimulus=%s", path))
            $fatal(1, "no +stimulus");
        fd = $fopen(path, "r");
        if (fd == 0)
            $fatal(1, "cannot open %s", path);
        while ($fscanf(fd, "%s", token) == 1) begin
            if (token == "C") begin
                control_s c;
                count = $fscanf(fd, "%d %s", c.cycle, c.op);
                case (c.op)
                    "W", "PRESET":         count += $fscanf(fd, "%d %d", c.arg[0], c.arg[1]);
                    "R", "FRESET", "CRESET", "RUNT", "READY", "LATENCY", "GAP":
                                           count += $fscanf(fd, "%d", c.arg[0]);
                    "OCC":                 for (int q = 0; q < 8; q++) count += $fscanf(fd, "%d", c.arg[q]);
                    "PHASE":               begin string name; count += $fscanf(fd, "%s", name); end
                    "READ_COUNTERS", "END": ;
                    default:               $fatal(1, "unknown control %s", c.op);
                endcase
                controls.push_back(c);
            end else if (token == "F") begin
                frame_s f;
                count = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", f.port, f.frame_no, f.kind, f.publish,
                                f.t_dec, f.t_rec, f.length, f.fcs_bad, f.sec, f.ns);
                for (int i = 0; i < 16; i++)
                    count += $fscanf(fd, "%d", f.field[i]);
                count += $fscanf(fd, "%d", f.words);
                if (count != 27)
                    $fatal(1, "bad frame line near frame %0d", frames.size());
                f.base = words.size();
                for (int i = 0; i < f.words; i++) begin
                    logic [31:0] w;
                    if ($fscanf(fd, "%h", w) != 1)
                        $fatal(1, "short word list");
                    words.push_back(w);
                end
                port_frames[f.port].push_back(frames.size());
                frames.push_back(f);
            end else begin
                $fatal(1, "bad stimulus token %s", token);
            end
        end
        $fclose(fd);

        if (!$value$plusargs("log=%s", path))
            $fatal(1, "no +log");
        log_fd = $fopen(path, "w");
        $display("stimulus: %0d frames, %0d words, %0d controls", frames.size(), words.size(), controls.size());

        begin
            string       text;
            logic [31:0] crc;
            text = "123456789";
            crc  = '1;
            for (int i = 0; i < text.len(); i++)
                crc = capture_pkg::crc32c_update(crc, text[i]);
            $fwrite(log_fd, "CRC %0d\n", ~crc);
        end
    end

    always @(posedge core_clk)
        cycle <= cycle + 1;

    initial
        core_rst = 1'b1;

    // In the device every unit around the core shares its domain reset, so
    // its registered outputs still show reset values in the first cycle after
    // core_rst falls, and the FIFOs still report in reset. The models here
    // hold back for that cycle as well, because the core leaves reset a
    // cycle after core_rst.
    logic core_rst_late = 1'b1;

    always @(posedge core_clk)
        core_rst_late <= core_rst;

    // ------------------------------------------------------------------
    // Device under test

    hdr_word_t [7:0]   cap_word;
    logic [7:0]        cap_valid;
    logic [7:0]        cap_read;
    logic [7:0]        cap_in_reset;
    logic [7:0]        cap_flush_valid = '0;
    logic [7:0][FRAME_NO_W-1:0] cap_flush_next = '0;
    lookup_req_t [3:0] lookup_req;
    logic [3:0]        lookup_req_valid;
    logic [3:0]        lookup_req_ready;
    lookup_req_t       lookup_accepted;
    logic              lookup_accepted_valid;
    lookup_res_t       lookup_res;
    logic              lookup_res_valid;
    verdict_t [7:0]    verdict;
    logic [7:0]        verdict_valid;
    logic [7:0]        verdict_runt;
    time_t [7:0]       verdict_stamp;
    action_t           runt_action;
    capture_word_t     capture_data;
    logic              capture_valid;
    logic              capture_ready;
    logic              capture_in_reset;
    logic [7:0][14:0]  occupancy;
    logic              occupancy_toggle;
    reg_req_t          reg_req;
    reg_rsp_t          reg_rsp;

    capture_core dut (.*);

    // Full-width hash of every accepted request, against the model's flow_hash
    logic                  hash_valid;
    logic [31:0]           hash_value;
    time_t                 hash_stamp;
    logic [2:0]            hash_port;
    logic [FRAME_NO_W-1:0] hash_frame;

    capture_hash #(.HASH_W(32)) full_hash (
        .clk(core_clk), .rst(core_rst), .taken(lookup_accepted), .taken_valid(lookup_accepted_valid),
        .hash_valid, .hash(hash_value), .stamp(hash_stamp), .port(hash_port), .frame_no(hash_frame)
    );

    always @(posedge core_clk)
        if (hash_valid)
            $fwrite(log_fd, "HASH %0d %0d %0d %0d\n", cycle, hash_port, hash_frame, hash_value);

    // ------------------------------------------------------------------
    // Models around the core, all in one clocked block so their order is fixed

    typedef struct {
        logic        we;
        logic [23:0] addr;
        logic [31:0] data;
    } access_s;

    typedef struct {
        int     frame;
        longint due;
    } result_s;

    int               control_index = 0;
    int               result_latency = 11;
    int               request_gap = 8;
    int               ready_mode = 0;
    int               core_hold = 0;
    int               fifo_hold = 0;
    int               port_hold [8];
    logic             finishing = 1'b0;
    access_s          accesses [$];
    logic             access_busy = 1'b0;
    int               access_wait;
    logic [7:0][14:0] occupancy_request;
    logic             occupancy_pending = 1'b0;
    logic             occupancy_toggle_sent = 1'b0;
    int               request_fifo [4][$];
    result_s          results [$];
    int               outstanding [8];
    int               decision_index [8];
    int               record_index [8];
    int               cooldown = 0;
    int               stream_last = 3;
    logic [3:0]       ready_reg = '0;
    logic [7:0]       lookup_verdict = '0;
    hdr_word_t        buffer [8][$];
    int               open_words = 0;
    int               open_port = -1;
    int               armed_port = -1;
    int               armed_port_cycles;
    int               armed_fifo_cycles = 0;
    int               flush_wait [8];
    bit               no_flush;

    // +no_flush keeps the next frame number from the core, so the records
    // flushed by the port reset go uncounted and the check must fail
    initial begin
        no_flush      = $test$plusargs("no_flush");
        runt_action   = '0;
        reg_req       = '0;
        capture_ready = 1'b0;
        for (int p = 0; p < 8; p++) begin
            port_hold[p]      = 0;
            flush_wait[p]     = 0;
            outstanding[p]    = 0;
            decision_index[p] = 0;
            record_index[p]   = 0;
        end
    end

    assign capture_in_reset = core_rst || core_rst_late || fifo_hold > 0;

    always_comb
        for (int p = 0; p < 8; p++) begin
            cap_in_reset[p] = core_rst || core_rst_late || port_hold[p] > 0;
            cap_valid[p]    = buffer[p].size() > 0 && !cap_in_reset[p];
            cap_word[p]     = buffer[p].size() > 0 ? buffer[p][0] : '0;
        end

    function automatic lookup_req_t request_of(int index);
        frame_s f;
        lookup_req_t r;
        f = frames[index];
        r = '0;
        r.port        = 3'(f.port);
        r.frame_no    = 12'(f.frame_no);
        r.sa_valid    = f.field[3][0];
        r.sa          = 32'(f.field[4]);
        r.da_valid    = f.field[5][0];
        r.da          = 32'(f.field[6]);
        r.proto_valid = f.field[7][0];
        r.proto       = 8'(f.field[8]);
        r.sp_valid    = f.field[9][0];
        r.sp          = 16'(f.field[10]);
        r.dp_valid    = f.field[11][0];
        r.dp          = 16'(f.field[12]);
        r.fragment    = f.field[13][0];
        r.vlan_valid  = f.field[14][0];
        r.vlan        = 12'(f.field[15]);
        r.stamp       = '{sec: 32'(f.sec), ns: 30'(f.ns)};
        return r;
    endfunction

    always_comb
        for (int s = 0; s < 4; s++) begin
            lookup_req_valid[s] = request_fifo[s].size() > 0;
            lookup_req[s]       = lookup_req_valid[s] ? request_of(request_fifo[s][0]) : '0;
            lookup_req_ready[s] = ready_reg[s] && lookup_req_valid[s];
        end

    // The classifier hands over the one request it takes in a cycle
    always_comb begin
        lookup_accepted       = '0;
        lookup_accepted_valid = 1'b0;
        for (int s = 0; s < 4; s++)
            if (lookup_req_ready[s]) begin
                lookup_accepted       = lookup_req[s];
                lookup_accepted_valid = 1'b1;
            end
    end

    always @(posedge core_clk) begin
        logic [7:0] port_flush;
        logic       model_flush;
        logic [7:0] verdict_busy;

        // Transfers of the cycle that ends, seen before anything changes
        if (capture_valid && capture_ready) begin
            $fwrite(log_fd, "OUT %0d %0d %0d %0d %0d\n", cycle, capture_data.first, capture_data.last,
                    capture_data.abort, capture_data.data);
            open_words = capture_data.first ? 1 : open_words + 1;
            if (open_words == 4)
                open_port = int'(capture_data.data[26:24]);
            if (capture_data.last) begin
                open_words = 0;
                open_port  = -1;
            end
        end
        if (dut.policer_event)
            $fwrite(log_fd, "POL %0d %0d %0d %0d %0d %0d %0d\n", cycle, dut.policer_port, dut.policer_frame_no,
                    dut.policer_channel, dut.policer_length, dut.policer_interval, dut.policer_admit);
        if (dut.lookup_behind)
            $fwrite(log_fd, "BEHIND %0d\n", cycle);
        if (dut.write_valid && !dut.reader_full[dut.write_port])
            $fwrite(log_fd, "PUSH %0d %0d %0d\n", cycle, dut.write_port, dut.write_decision.frame_no);
        for (int p = 0; p < 8; p++)
            if (dut.overrun_step[p] != '0)
                $fwrite(log_fd, "OVR %0d %0d %0d\n", cycle, p, dut.overrun_step[p]);
        if (dut.red_event)
            $fwrite(log_fd, "RED %0d %0d %0d %0d %0d %0d %0d\n", cycle, dut.red_port, dut.red_frame_no,
                    dut.red_queue, dut.red_occupancy, dut.red_random, dut.red_drop);
        for (int p = 0; p < 8; p++)
            if (cap_read[p] && cap_valid[p])
                void'(buffer[p].pop_front());
        if (!core_rst)
            for (int s = 0; s < 4; s++)
                if (lookup_req_ready[s]) begin
                    results.push_back('{frame: request_fifo[s][0], due: cycle + result_latency});
                    void'(request_fifo[s].pop_front());
                end
        if (access_busy) begin
            access_wait++;
            if (reg_rsp.ack) begin
                $fwrite(log_fd, "REG %0d %0d %0d %0d %0d\n", cycle, accesses[0].we, accesses[0].addr,
                        reg_rsp.status, accesses[0].we ? accesses[0].data : reg_rsp.rdata);
                void'(accesses.pop_front());
                access_busy = 1'b0;
            end else if (access_wait > 600) begin
                $fwrite(log_fd, "ERROR no answer to address %0h\n", accesses[0].addr);
                $display("ERROR no answer to address %0h", accesses[0].addr);
                void'(accesses.pop_front());
                access_busy = 1'b0;
            end
        end

        // Controls
        port_flush  = '0;
        model_flush = 1'b0;
        while (control_index < controls.size() && controls[control_index].cycle <= cycle) begin
            control_s c;
            c = controls[control_index];
            control_index++;
            case (c.op)
                "W":      accesses.push_back('{we: 1'b1, addr: 24'(c.arg[0]), data: 32'(c.arg[1])});
                "R":      accesses.push_back('{we: 1'b0, addr: 24'(c.arg[0]), data: 32'd0});
                "RUNT":   runt_action <= action_t'(32'(c.arg[0]));
                "READY":  ready_mode = int'(c.arg[0]);
                "LATENCY": result_latency = int'(c.arg[0]);
                "GAP":     request_gap = int'(c.arg[0]);
                "OCC": begin
                    for (int q = 0; q < 8; q++)
                        occupancy_request[q] <= 15'(c.arg[q]);
                    occupancy_pending <= 1'b1;
                    $fwrite(log_fd, "OCC %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, c.arg[0], c.arg[1],
                            c.arg[2], c.arg[3], c.arg[4], c.arg[5], c.arg[6], c.arg[7]);
                end
                "PRESET": begin
                    armed_port        = int'(c.arg[0]);
                    armed_port_cycles = int'(c.arg[1]);
                end
                "FRESET":  armed_fifo_cycles = int'(c.arg[0]);
                "CRESET": begin
                    core_hold = int'(c.arg[0]);
                    model_flush = 1'b1;
                    port_flush = '1;
                    open_words = 0;
                    open_port  = -1;
                    $fwrite(log_fd, "CRESET %0d\n", cycle);
                end
                "READ_COUNTERS": begin
                    accesses.push_back('{we: 1'b0, addr: 24'h000204, data: 32'd0});
                    for (int p = 0; p < 8; p++)
                        accesses.push_back('{we: 1'b0, addr: 24'h000300 + 24'(4 * p), data: 32'd0});
                    for (int q = 0; q < 8; q++)
                        accesses.push_back('{we: 1'b0, addr: 24'h00080C + 24'(16 * q), data: 32'd0});
                end
                "END":    finishing = 1'b1;
                default:  ;
            endcase
        end

        // Armed resets go off part way through a record: a port reset while the
    // merge is taking that port's data words, a capture FIFO reset once a
    // record's first words have gone into the FIFO
        if (armed_port >= 0 && dut.merge_state == 2'd2 && dut.merge_select[armed_port] && dut.merge_left > 10'd4) begin
            int next_no;
            next_no = record_index[armed_port] < port_frames[armed_port].size()
                    ? frames[port_frames[armed_port][record_index[armed_port]]].frame_no
                    : frames[port_frames[armed_port][$]].frame_no + 1;
            port_hold[armed_port]      = armed_port_cycles;
            port_flush[armed_port]     = 1'b1;
            flush_wait[armed_port]     = 6;
            cap_flush_next[armed_port] <= FRAME_NO_W'(next_no);
            $fwrite(log_fd, "PRESET %0d %0d %0d\n", cycle, armed_port, next_no % 4096);
            armed_port = -1;
        end
        if (armed_fifo_cycles > 0 && open_words >= 5) begin
            fifo_hold = armed_fifo_cycles;
            $fwrite(log_fd, "FRESET %0d %0d\n", cycle, open_port);
            armed_fifo_cycles = 0;
            open_words = 0;
            open_port  = -1;
        end

        // Reset levels: the first reset ends before cycle 0
        core_rst <= cycle < -1 || core_hold > 0;
        if (core_hold > 0)
            core_hold--;
        if (fifo_hold > 0)
            fifo_hold--;
        // The port's next frame number follows a few cycles into the hold, as
        // it does from the receive side
        for (int p = 0; p < 8; p++) begin
            if (port_hold[p] > 0)
                port_hold[p]--;
            if (flush_wait[p] > 0)
                flush_wait[p]--;
            cap_flush_valid[p] <= !no_flush && port_hold[p] > 0 && flush_wait[p] == 0;
        end

        // Host access start
        reg_req.req <= 1'b0;
        if (!access_busy && accesses.size() > 0 && core_hold == 0 && !core_rst && cycle >= 0) begin
            reg_req     <= '{req: 1'b1, we: accesses[0].we, addr: accesses[0].addr, wdata: accesses[0].data};
            access_busy = 1'b1;
            access_wait = 0;
        end

        // Capture FIFO readiness
        if (core_hold > 0 || fifo_hold > 0)
            capture_ready <= 1'b0;
        else if (ready_mode == 0)
            capture_ready <= 1'b1;
        else
            capture_ready <= ($urandom % 100) < 75;

        if (occupancy_pending && occupancy_toggle_sent)
            occupancy_pending <= 1'b0;

        // Classifier
        lookup_res_valid <= 1'b0;
        verdict_valid    <= '0;
        verdict_runt     <= '0;
        verdict_busy     = '0;
        if (model_flush || core_rst) begin
            for (int s = 0; s < 4; s++)
                request_fifo[s].delete();
            results.delete();
            for (int p = 0; p < 8; p++)
                outstanding[p] = 0;
            ready_reg      <= '0;
            lookup_verdict = '0;
        end else begin
            for (int p = 0; p < 8; p++)
                if (lookup_verdict[p]) begin
                    verdict_valid[p] <= 1'b1;
                    $fwrite(log_fd, "LV %0d %0d %0d\n", cycle, p, verdict[p].frame_no);
                    verdict_busy[p]  = 1'b1;
                    outstanding[p]--;
                end
            lookup_verdict = '0;
            if (results.size() > 0 && results[0].due <= cycle) begin
                frame_s f;
                f = frames[results[0].frame];
                lookup_res_valid <= 1'b1;
                lookup_res <= '{port: 3'(f.port), frame_no: 12'(f.frame_no), bank: 1'b0,
                                matched: f.field[1][0], rule: 9'(f.field[2]),
                                action: action_t'(32'(f.field[0]))};
                verdict[f.port] <= '{frame_no: 12'(f.frame_no), forward: 1'b1};
                lookup_verdict[f.port] = 1'b1;
                void'(results.pop_front());
            end

            // One request taken every request_gap cycles, round robin
            ready_reg <= '0;
            if (cooldown > 0) begin
                cooldown--;
            end else begin
                for (int k = 1; k <= 4; k++) begin
                    int s;
                    s = (stream_last + k) % 4;
                    if (request_fifo[s].size() > 0 && cooldown == 0) begin
                        ready_reg[s] <= 1'b1;
                        stream_last = s;
                        cooldown = request_gap - 1;
                    end
                end
            end
        end

        // Decisions in frame order per port. A runt verdict waits for the
        // port's lookups and never shares a cycle with one of its results.
        for (int p = 0; p < 8; p++) begin
            if (decision_index[p] < port_frames[p].size()) begin
                frame_s f;
                f = frames[port_frames[p][decision_index[p]]];
                if (f.t_dec <= cycle) begin
                    if (core_rst || model_flush) begin
                        if (f.kind != 2)
                            $fwrite(log_fd, "LOSTDEC %0d %0d %0d\n", cycle, p, f.frame_no);
                        decision_index[p]++;
                    end else if (f.kind == 0) begin
                        request_fifo[p / 2].push_back(port_frames[p][decision_index[p]]);
                        outstanding[p]++;
                        decision_index[p]++;
                    end else if (f.kind == 1) begin
                        if (outstanding[p] == 0 && !lookup_verdict[p] && !verdict_busy[p]) begin
                            verdict_valid[p] <= 1'b1;
                            verdict_runt[p]  <= 1'b1;
                            verdict[p]       <= '{frame_no: 12'(f.frame_no), forward: runt_action.forward};
                            verdict_stamp[p] <= '{sec: 32'(f.sec), ns: 30'(f.ns)};
                            $fwrite(log_fd, "RV %0d %0d %0d %0d\n", cycle, p, f.frame_no, 32'(runt_action));
                            decision_index[p]++;
                        end
                    end else begin
                        decision_index[p]++;
                    end
                end
            end
        end

        // Capture buffers, publishing whole records
        for (int p = 0; p < 8; p++) begin
            logic in_reset;
            in_reset = port_flush[p] || port_hold[p] > 0 || core_hold > 0;
            if (in_reset)
                buffer[p].delete();
            if (record_index[p] < port_frames[p].size()) begin
                frame_s f;
                f = frames[port_frames[p][record_index[p]]];
                if (f.t_rec <= cycle) begin
                    record_index[p]++;
                    if (f.publish != 0 && !in_reset && buffer[p].size() + 1 + f.words <= BUFFER_WORDS) begin
                        cap_head_t head;
                        head = '0;
                        head.frame_no = 12'(f.frame_no);
                        head.fcs_bad  = f.fcs_bad[0];
                        head.runt     = f.length < 64;
                        head.length   = 14'(f.length);
                        buffer[p].push_back('{kind: HDR_SOF, last: 2'd3, data: 32'(head)});
                        for (int i = 0; i < f.words; i++) begin
                            int left;
                            left = f.length - 4 * i;
                            buffer[p].push_back('{kind: HDR_DATA, last: left >= 4 ? 2'd3 : 2'(left - 1),
                                                  data: words[f.base + i]});
                        end
                        $fwrite(log_fd, "PUB %0d %0d %0d\n", cycle, p, f.frame_no);
                    end else if (f.publish != 0) begin
                        $fwrite(log_fd, "CAPDROP %0d %0d %0d\n", cycle, p, f.frame_no);
                    end
                end
            end
        end

        if (finishing && accesses.size() == 0 && !access_busy) begin
            $fwrite(log_fd, "END %0d\n", cycle);
            $fclose(log_fd);
            $display("simulation ended at cycle %0d", cycle);
            $finish;
        end
    end

    // Occupancy snapshot in sdram_clk, bus and toggle on one edge
    logic occupancy_seen = 1'b0;
    logic occupancy_seen_meta = 1'b0;

    initial begin
        occupancy        = '0;
        occupancy_toggle = 1'b0;
    end

    always @(posedge sdram_clk) begin
        occupancy_seen_meta   <= occupancy_pending;
        occupancy_seen        <= occupancy_seen_meta;
        occupancy_toggle_sent <= occupancy_seen;
        if (occupancy_seen && !occupancy_toggle_sent) begin
            occupancy        <= occupancy_request;
            occupancy_toggle <= ~occupancy_toggle;
        end
    end

    initial begin
        #5ms;
        $display("ERROR simulation did not end");
        $fatal(1, "time-out");
    end

endmodule
