// USB 3 FIFO bridge chip and the host behind it, running a host script
module bridge_host (
    output logic        bridge_clk,
    inout  wire  [31:0] bridge_data,
    inout  wire  [3:0]  bridge_be,
    output logic        bridge_rxf_n,
    output logic        bridge_txe_n,
    input  logic        bridge_oe_n,
    input  logic        bridge_rd_n,
    input  logic        bridge_wr_n,
    input  logic        bridge_reset_n,
    input  logic [3:0]  relay_n,
    output logic        pps
);

    timeunit 1ns;
    timeprecision 1ps;

    // Host-to-probe words, each tagged with the script line that sent it
    typedef struct {
        logic [31:0] word;
        logic [3:0]  be;
        int          line;
        bit          last;
    } host_word_t;

    host_word_t to_probe[$];

    // Script lines still waiting for their response
    int      pending_line[$];
    realtime taken_at[int];

    int      log_fd;
    real     clock_ppm;
    real     stall_probability;
    bit      clock_running = 1'b1;
    bit      stalled = 1'b0;
    bit      random_stall;
    int      responses;
    logic [31:0] last_data;
    logic [2:0]  last_status;

    // Bridge clock
    initial begin
        bridge_clk = 1'b0;
        if (!$value$plusargs("bridge_ppm=%f", clock_ppm))
            clock_ppm = 0;
        #(3.0);
        forever begin
            if (!clock_running) begin
                bridge_clk = 1'b0;
                wait (clock_running);
            end
            #(5.0 * (1.0 + clock_ppm * 1.0e-6));
            bridge_clk = ~bridge_clk;
        end
    end

    // Chip side of the FIFO bus
    logic [31:0] data_out;
    logic [3:0]  be_out;

    assign bridge_data = bridge_oe_n ? 32'bz : data_out;
    assign bridge_be   = bridge_oe_n ? 4'bz : be_out;

    initial begin
        bridge_rxf_n = 1'b1;
        bridge_txe_n = 1'b1;
        data_out = '0;
        be_out = '0;
        if (!$value$plusargs("stall_probability=%f", stall_probability))
            stall_probability = 0;
    end

    // Probe-to-host stream decoder
    typedef enum {EXPECT_HEADER, EXPECT_DATA, EXPECT_RECORD} decode_e;
    decode_e     decode_state = EXPECT_HEADER;
    logic [31:0] header;
    int          record_left;
    int          record_queue;
    int          stream_fd;
    realtime     last_record_word = 0;

    // Credit kept topped up per queue, the way a host driver refills its rings
    int          credit_window = 0;
    logic [7:0]  credit_queues = '0;
    longint      credit_held[8];

    initial foreach (credit_held[q]) credit_held[q] = 0;

    always @(posedge bridge_clk) begin
        // Words that move on this edge
        if (!bridge_rxf_n && !bridge_rd_n) begin
            if (to_probe.size() == 0) begin
                $fdisplay(log_fd, "error %0d read from an empty bridge FIFO", tb_pkg::to_ps($realtime));
            end else begin
                if (to_probe[0].last)
                    taken_at[to_probe[0].line] = $realtime;
                void'(to_probe.pop_front());
            end
        end
        if (!bridge_txe_n && !bridge_wr_n)
            accept(bridge_data, bridge_be);

        // Flags for the next edge
        random_stall = stall_probability > 0 && ($urandom % 10000) < stall_probability * 10000;
        bridge_rxf_n <= to_probe.size() == 0 || stalled || random_stall;
        random_stall = stall_probability > 0 && ($urandom % 10000) < stall_probability * 10000;
        bridge_txe_n <= stalled || random_stall;
        if (to_probe.size() != 0) begin
            data_out <= to_probe[0].word;
            be_out <= to_probe[0].be;
        end
    end

    task automatic accept(logic [31:0] word, logic [3:0] be);
        if (be != 4'hF)
            $fdisplay(log_fd, "bad_be %0d %h %h", tb_pkg::to_ps($realtime), word, be);
        $fdisplay(stream_fd, "%h", word);
        case (decode_state)
            EXPECT_HEADER: begin
                header = word;
                case (word[31:28])
                    4'hA: decode_state = EXPECT_DATA;
                    4'h5: begin
                        record_left = int'(word[15:0]);
                        record_queue = int'(word[26:24]);
                        credit_held[record_queue] -= longint'(record_left) + 1;
                        last_record_word = $realtime;
                        $fdisplay(log_fd, "record %0d %h", tb_pkg::to_ps($realtime), word);
                        if (record_left != 0)
                            decode_state = EXPECT_RECORD;
                    end
                    4'h7: $fdisplay(log_fd, "abort %0d %h", tb_pkg::to_ps($realtime), word);
                    default: $fdisplay(log_fd, "junk %0d %h", tb_pkg::to_ps($realtime), word);
                endcase
            end
            EXPECT_DATA: begin
                int line;
                line = -1;
                if (pending_line.size() != 0)
                    line = pending_line.pop_front();
                $fdisplay(log_fd, "resp %0d %0d %0d %h %h", line,
                          taken_at.exists(line) ? tb_pkg::to_ps(taken_at[line]) : -1,
                          tb_pkg::to_ps($realtime), header, word);
                last_status = header[26:24];
                last_data = word;
                responses = responses + 1;
                decode_state = EXPECT_HEADER;
            end
            EXPECT_RECORD: begin
                record_left = record_left - 1;
                last_record_word = $realtime;
                if (record_left == 0) begin
                    $fdisplay(log_fd, "record_end %0d", tb_pkg::to_ps($realtime));
                    decode_state = EXPECT_HEADER;
                end
            end
        endcase
    endtask

    // Host
    task automatic send(int line, logic [31:0] word, logic [3:0] be, bit last);
        host_word_t entry;
        entry.word = word;
        entry.be = be;
        entry.line = line;
        entry.last = last;
        to_probe.push_back(entry);
    endtask

    task automatic write_reg(int line, logic [23:0] address, logic [31:0] data);
        pending_line.push_back(line);
        send(line, {4'h1, 4'h0, address}, 4'hF, 1'b0);
        send(line, data, 4'hF, 1'b1);
    endtask

    task automatic read_reg(int line, logic [23:0] address);
        pending_line.push_back(line);
        send(line, {4'h2, 4'h0, address}, 4'hF, 1'b1);
    endtask

    task automatic grant(int queue, longint words);
        send(0, {4'h3, 1'b0, 3'(queue), 24'(words)}, 4'hF, 1'b1);
        credit_held[queue] += words;
    endtask

    always @(posedge bridge_clk) begin
        if (credit_window > 0 && !stalled)
            for (int q = 0; q < 8; q++)
                if (credit_queues[q] && credit_held[q] <= longint'(credit_window / 2))
                    grant(q, longint'(credit_window) - credit_held[q]);
    end

    task automatic wait_responses();
        while (pending_line.size() != 0)
            @(posedge bridge_clk or negedge clock_running);
    endtask

    initial begin
        int      fd;
        int      count;
        int      line;
        string   op;
        longint  a;
        longint  b;
        longint  c;
        longint  d;
        realtime limit;
        bit      done;

        pps = 1'b0;
        responses = 0;
        log_fd = tb_pkg::open_log("host.log");
        stream_fd = tb_pkg::open_log("stream.log");
        fd = tb_pkg::open_input("host.txt");
        done = 1'b0;
        while (!done) begin
            count = $fscanf(fd, "%d %s %d %d %d %d", line, op, a, b, c, d);
            if (count != 6) begin
                $fdisplay(log_fd, "error %0d host.txt unreadable at line %0d", tb_pkg::to_ps($realtime), line);
                $finish;
            end
            $fdisplay(log_fd, "cmd %0d %0d %s", line, tb_pkg::to_ps($realtime), op);
            case (op)
                "W": write_reg(line, 24'(a), 32'(b));
                "R": read_reg(line, 24'(a));
                "RAW": begin
                    if (c != 0)
                        pending_line.push_back(line);
                    send(line, 32'(a), 4'(b), 1'b1);
                end
                "CREDIT": grant(int'(a), b);
                "WINDOW": begin
                    credit_window = int'(a);
                    credit_queues = 8'(b);
                end
                "RIDLE": begin
                    // wait for the traffic to end, then for a gap of a ns in the records
                    // The gap is counted from the end of the traffic at the earliest, so a
                    // backlog whose first record has not come out yet is not taken as idle.
                    realtime idle_from;
                    wait (tb_pkg::frames_left == 0);
                    idle_from = $realtime;
                    while ($realtime - (last_record_word > idle_from ? last_record_word : idle_from) < real'(a))
                        #(500.0);
                    $fdisplay(log_fd, "records_idle %0d %0d", line, tb_pkg::to_ps($realtime));
                end
                "WAIT": #(real'(a));
                "UNTIL": begin
                    if (tb_pkg::traffic_started && tb_pkg::traffic_start + real'(a) > $realtime)
                        #(tb_pkg::traffic_start + real'(a) - $realtime);
                end
                "SYNC": wait_responses();
                "TDONE": wait (tb_pkg::frames_left == 0);
                "GO": begin
                    tb_pkg::traffic_start = $realtime;
                    tb_pkg::traffic_started = 1'b1;
                end
                "STALL": begin
                    stalled = 1'b1;
                    #(real'(a));
                    stalled = 1'b0;
                end
                "BCLK": clock_running = (a != 0);
                "RXCLK": tb_pkg::rx_hold[a] = (b == 0);
                "PLL": ecp5_clock_hooks::pll_hold_unlocked = (a == 0);
                "PPS": begin
                    pps = 1'b1;
                    $fdisplay(log_fd, "pps %0d %0d", line, tb_pkg::to_ps($realtime));
                    #(2000.0);
                    pps = 1'b0;
                end
                "RELAY": $fdisplay(log_fd, "relay_check %0d %0d %h", line, tb_pkg::to_ps($realtime), ~relay_n);
                "POLL": begin
                    // read a until (data & b) == c, for at most d ns
                    limit = $realtime + real'(d);
                    forever begin
                        read_reg(line, 24'(a));
                        wait_responses();
                        if (last_status == 3'd0 && (last_data & 32'(b)) == 32'(c)) begin
                            $fdisplay(log_fd, "poll %0d %0d ok %h", line, tb_pkg::to_ps($realtime), last_data);
                            break;
                        end
                        if ($realtime > limit) begin
                            $fdisplay(log_fd, "poll %0d %0d timeout %h", line, tb_pkg::to_ps($realtime), last_data);
                            break;
                        end
                        #(200.0);
                    end
                end
                "END": begin
                    wait (tb_pkg::frames_left == 0);
                    wait_responses();
                    #(real'(a));
                    $fdisplay(log_fd, "end %0d %0d", line, tb_pkg::to_ps($realtime));
                    done = 1'b1;
                end
                default: begin
                    $fdisplay(log_fd, "error %0d unknown host op %s", tb_pkg::to_ps($realtime), op);
                    done = 1'b1;
                end
            endcase
        end
        $fclose(fd);
        $fflush();
        $finish;
    end

    // Pin trace for debugging, +bridge_trace_us=FROM,TO
    real trace_from = -1;
    real trace_to = -1;

    initial void'($value$plusargs("bridge_trace_from_us=%f", trace_from));
    initial void'($value$plusargs("bridge_trace_to_us=%f", trace_to));

    always @(posedge bridge_clk) begin
        if (trace_from >= 0 && $realtime >= trace_from * 1000.0 && $realtime <= trace_to * 1000.0)
            $fdisplay(log_fd, "trace %0d rxf %b oe %b rd %b txe %b wr %b data %h be %h queued %0d",
                      tb_pkg::to_ps($realtime), bridge_rxf_n, bridge_oe_n, bridge_rd_n, bridge_txe_n,
                      bridge_wr_n, bridge_data, bridge_be, to_probe.size());
    end

    // Relay drive changes
    initial begin
        logic [3:0] seen;
        #(0.1);
        seen = relay_n;
        $fdisplay(log_fd, "relay %0d %h", tb_pkg::to_ps($realtime), ~relay_n);
        forever begin
            @(relay_n);
            $fdisplay(log_fd, "relay %0d %h", tb_pkg::to_ps($realtime), ~relay_n);
        end
    end

    initial begin
        real limit;
        if ($value$plusargs("limit_us=%f", limit)) begin
            #(limit * 1000.0);
            $fdisplay(log_fd, "timeout %0d", tb_pkg::to_ps($realtime));
            $fflush();
            $finish;
        end
    end

endmodule
