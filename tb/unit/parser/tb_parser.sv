// Parser testbench: header FIFO models, time source and classifier model, with a log for check.py
module tb_parser;
    import probe_pkg::*;

    localparam int FIRST_PORT  = 2;
    localparam int RESULT_WAIT = 16;
    // The seconds pass 64 during the classifier stall of the full run, where the oldest samples
    // are looked up, so the seconds rebuild sees its low bits wrap
    localparam longint START_NS = 64'd63_999_509_600;

    logic              core_clk = 1'b0;
    logic              core_rst = 1'b1;
    hdr_word_t [1:0]   hdr_word;
    logic [1:0]        hdr_valid;
    logic [1:0]        hdr_read;
    logic [1:0]        rx_in_reset;
    logic [GRAY_W-1:0] time_count;
    time_t             time_now;
    lookup_req_t       req;
    logic              req_valid;
    logic              req_ready;
    lookup_res_t       res;
    logic              res_valid;
    action_t           runt_action;
    verdict_t [1:0]    verdict;
    logic [1:0]        verdict_valid;
    logic [1:0]        verdict_runt;
    time_t [1:0]       verdict_stamp;
    hdr_eof_t [1:0]    frame_end;
    logic [1:0]        frame_end_valid;
    logic [1:0][3:0]   headers_lost;
    logic [1:0]        headers_lost_valid;

    parser #(.FIRST_PORT(FIRST_PORT)) dut (.*);

    always #4 core_clk = !core_clk;

    // Stimulus
    typedef struct {
        byte         what;
        int          cycle;
        int          port;
        int          a;
        int          b;
        logic [31:0] data;
    } line_t;

    line_t       lines[$];
    hdr_word_t   fifo [2][$];
    int          fifo_ready [2][$];
    int          reset_until [2];
    int          stall_until;
    int          fifo_peak [2];
    int          valid_run [2];
    int          runt_peak [2];
    int          cycle;
    int          end_cycle;
    int          ready_every;
    int          log;
    lookup_res_t results [int];
    int          seed;

    function automatic time_t time_at(int at);
        longint total_ns;
        total_ns = START_NS + 64'(8 * at);
        return '{sec: 32'(total_ns / 1_000_000_000), ns: 30'(total_ns % 1_000_000_000)};
    endfunction

    function automatic logic [7:0] gray(int value);
        logic [7:0] b;
        b = 8'(value);
        return b ^ (b >> 1);
    endfunction

    initial begin
        int    file;
        int    got;
        string what;
        string path;
        line_t line;

        if (!$value$plusargs("stimulus=%s", path)) path = "stimulus.txt";
        if (!$value$plusargs("ready_every=%d", ready_every)) ready_every = 32;
        seed = 1;
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "cannot open %s", path);
        while (!$feof(file)) begin
            got = $fscanf(file, "%s %d %d %d %d %h\n", what, line.cycle, line.port, line.a, line.b, line.data);
            if (got != 6) $fatal(1, "bad stimulus line %0d", lines.size() + 1);
            line.what = what[0];
            lines.push_back(line);
        end
        $fclose(file);
        end_cycle = lines[$].cycle;
        if (!$value$plusargs("log=%s", path)) path = "parser.log";
        log = $fopen(path, "w");
    end

    initial begin
        hdr_word    = '0;
        hdr_valid   = '0;
        rx_in_reset = '0;
        time_count  = '0;
        time_now    = time_at(0);
        req_ready   = 1'b0;
        res         = '0;
        res_valid   = 1'b0;
        runt_action = '0;
        runt_action.forward = 1'b1;
        cycle       = 0;
        reset_until = '{0, 0};
        stall_until = 0;
        fifo_peak   = '{0, 0};
        valid_run   = '{0, 0};
        runt_peak   = '{0, 0};
        repeat (5) @(negedge core_clk);
        core_rst = 1'b0;
    end

    always @(posedge core_clk) begin
        if (!core_rst) begin
            // What the DUT did in the cycle that ends here
            for (int p = 0; p < 2; p++) begin
                if (hdr_read[p]) begin
                    if (fifo[p].size() == 0) $fatal(1, "read from an empty header FIFO");
                    void'(fifo[p].pop_front());
                    $fdisplay(log, "READ %0d %0d %0d %0d", cycle, FIRST_PORT + p, fifo_ready[p].pop_front(),
                              valid_run[p]);
                end
                if (verdict_valid[p])
                    $fdisplay(log, "VERDICT %0d %0d %0d %0d %0d %0d %0d", cycle, FIRST_PORT + p,
                              verdict[p].frame_no, verdict[p].forward, verdict_runt[p],
                              verdict_stamp[p].sec, verdict_stamp[p].ns);
                if (frame_end_valid[p])
                    $fdisplay(log, "END %0d %0d %08x", cycle, FIRST_PORT + p, frame_end[p]);
                if (headers_lost_valid[p])
                    $fdisplay(log, "LOST %0d %0d %0d", cycle, FIRST_PORT + p, headers_lost[p]);
            end
            // White-box: SOFs that the parser drops as stale
            if (dut.is_sof && dut.s1_stale)
                $fdisplay(log, "STALE %0d %0d %0d", cycle, FIRST_PORT + 32'(dut.port), dut.sof.frame_no);
            // Cycles each header FIFO has shown a word without a break, as the parser saw it
            for (int p = 0; p < 2; p++) begin
                valid_run[p] = hdr_valid[p] ? valid_run[p] + 1 : 0;
                if (int'(dut.runt_level[p]) > runt_peak[p]) runt_peak[p] = int'(dut.runt_level[p]);
            end

            if (req_valid && req_ready) begin
                lookup_res_t result;
                $fdisplay(log, "REQ %0d %0d %0d %0d %08x %0d %08x %0d %02x %0d %04x %0d %04x %0d %0d %03x %0d %0d",
                          cycle, req.port, req.frame_no, req.sa_valid, req.sa, req.da_valid, req.da,
                          req.proto_valid, req.proto, req.sp_valid, req.sp, req.dp_valid, req.dp,
                          req.fragment, req.vlan_valid, req.vlan, req.stamp.sec, req.stamp.ns);
                result          = '0;
                result.port     = req.port;
                result.frame_no = req.frame_no;
                result.rule     = 9'($urandom(seed));
                result.action.forward = !(req.frame_no[0] ^ req.port[0]);
                results[cycle + RESULT_WAIT] = result;
            end

            // Next cycle
            cycle++;
            while (lines.size() > 0 && lines[0].cycle <= cycle) begin
                line_t line;
                line = lines.pop_front();
                if (line.what == "W" && cycle >= reset_until[line.port]) begin
                    hdr_word_t word;
                    word.kind = hdr_kind_e'(line.a);
                    word.last = 2'(line.b);
                    word.data = line.data;
                    if (word.kind == HDR_SOF) begin
                        time_t sampled;
                        word.data[7:0] = gray(cycle - 3);
                        sampled = time_at(cycle - 3);
                        $fdisplay(log, "STAMP %0d %0d %0d %0d %0d", cycle, FIRST_PORT + line.port,
                                  line.data[19:8], sampled.sec, sampled.ns);
                    end
                    fifo[line.port].push_back(word);
                    fifo_ready[line.port].push_back(line.cycle);
                end else if (line.what == "R") begin
                    reset_until[line.port] = cycle + line.a;
                    fifo[line.port].delete();
                    fifo_ready[line.port].delete();
                    $fdisplay(log, "RESET %0d %0d %0d", cycle, FIRST_PORT + line.port, line.a);
                end else if (line.what == "S") begin
                    stall_until = cycle + line.a;
                end
            end
            for (int p = 0; p < 2; p++) begin
                rx_in_reset[p] <= cycle < reset_until[p];
                hdr_valid[p]   <= fifo[p].size() > 0;
                hdr_word[p]    <= fifo[p].size() > 0 ? fifo[p][0] : '0;
                if (fifo[p].size() > fifo_peak[p]) fifo_peak[p] = fifo[p].size();
            end
            time_count <= GRAY_W'(cycle);
            time_now   <= time_at(cycle);
            req_ready  <= cycle % ready_every == 0 && cycle >= stall_until;

            if (results.exists(cycle)) begin
                res       <= results[cycle];
                res_valid <= 1'b1;
                results.delete(cycle);
            end else if (cycle % 8 == 4) begin
                lookup_res_t foreign;
                int          other;
                foreign          = '0;
                other            = $urandom(seed) % 6;
                foreign.port     = 3'(other < FIRST_PORT ? other : other + 2);
                foreign.frame_no = FRAME_NO_W'($urandom(seed));
                foreign.action.forward = 1'($urandom(seed));
                res       <= foreign;
                res_valid <= 1'b1;
            end else begin
                res_valid <= 1'b0;
            end

            if (cycle >= end_cycle) begin
                $fdisplay(log, "PEAK %0d %0d", fifo_peak[0], fifo_peak[1]);
                $fdisplay(log, "RUNT_PEAK %0d %0d", runt_peak[0], runt_peak[1]);
                $fdisplay(log, "DONE %0d", cycle);
                $fclose(log);
                $finish;
            end
        end
    end

endmodule
