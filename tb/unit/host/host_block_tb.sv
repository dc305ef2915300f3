// host_block testbench: bridge chip model, core-side stubs and the checks
`timescale 1ns/1ps
module host_block_tb;
    import probe_pkg::*;

    int errors = 0;
    int wrong  = 0;
    int debug  = 0;     // +wrong=N makes check N expect a deliberately wrong value

    // Clocks
    logic bridge_clk = 1'b0;
    logic core_clk   = 1'b0;

    always #5 bridge_clk = !bridge_clk;
    always #4 core_clk   = !core_clk;

    logic config_rst = 1'b1;

    // DUT signals
    logic [31:0]      bridge_data_in;
    logic [31:0]      bridge_data_out;
    logic             bridge_data_oe;
    logic [3:0]       bridge_be_in;
    logic [3:0]       bridge_be_out;
    logic             bridge_rxf_n;
    logic             bridge_txe_n;
    logic             bridge_oe_n;
    logic             bridge_rd_n;
    logic             bridge_wr_n;
    logic             bridge_reset_n;
    logic             core_rst_req;
    logic             tx_rst_req;
    logic             sdram_rst_req;
    logic [7:0]       rx_rst_req;
    logic             core_in_reset;
    logic             tx_in_reset;
    logic             sdram_in_reset;
    logic [7:0]       rx_in_reset;
    logic             pll_locked = 1'b1;
    logic             active_bank;
    logic             core_bank;
    logic [1:0]       bank_idle;
    logic [3:0]       pair_enable;
    logic             watchdog_kick;
    logic [15:0]      watchdog_timeout;
    logic [7:0]       fault_status = '0;
    logic [3:0]       relay_state = '0;
    logic [1:0]       phy_reset_n;
    logic             request_valid;
    logic             request_ready = 1'b0;
    logic [2:0]       request_queue;
    logic [23:0]      request_credit;
    logic             request_follows;
    logic [7:0]       queue_ready = 8'hFF;
    logic [31:0]      record_data = '0;
    logic             record_valid = 1'b0;
    logic             record_last = 1'b0;
    logic             record_ready;
    logic             record_source_reset;
    logic [7:0][23:0] queue_credit;
    logic             core_rst;
    reg_req_t         classifier_req;
    reg_rsp_t         classifier_rsp;
    reg_req_t         time_req;
    reg_rsp_t         time_rsp;
    reg_req_t         capture_req;
    reg_rsp_t         capture_rsp;
    logic             ring_cross_req;
    logic             ring_cross_we;
    logic [23:0]      ring_cross_addr;
    logic [31:0]      ring_cross_wdata;
    logic             ring_cross_ack = 1'b0;
    logic [2:0]       ring_cross_status = 3'd0;
    logic [31:0]      ring_cross_rdata = '0;
    logic             noverdict_forward;
    hdr_eof_t [7:0]   frame_end = '0;
    logic [7:0]       frame_end_valid = '0;
    logic [7:0][3:0]  headers_lost = '0;
    logic [7:0]       headers_lost_valid = '0;
    logic [7:0]       ev_forwarded = '0;
    logic [7:0]       ev_rule_drop = '0;
    logic [7:0]       ev_no_verdict = '0;
    logic [7:0]       ev_tx_abort = '0;
    lookup_res_t      lookup_result = '0;
    logic             lookup_result_valid = 1'b0;
    logic [1:0]       mdc;
    logic [1:0]       mdio_out;
    logic [1:0]       mdio_oe;
    logic [1:0]       mdio_in;

    host_block dut (.*);

    // Bridge pins, with the I/O cell registers between the chip and the DUT
    wire  [31:0] pad_data;
    wire  [3:0]  pad_be;
    logic        pad_rxf_n = 1'b1;
    logic        pad_txe_n = 1'b1;
    logic        pad_oe_n;
    logic        pad_rd_n;
    logic        pad_wr_n;
    logic [31:0] chip_data = '0;
    logic [3:0]  chip_be = '0;
    logic [35:0] released;

    assign pad_data = pad_oe_n ? 'z : chip_data;
    assign pad_be   = pad_oe_n ? 'z : chip_be;

    bridge_pins pins (
        .bridge_clk, .bridge_data(pad_data), .bridge_be(pad_be), .bridge_rxf_n(pad_rxf_n),
        .bridge_txe_n(pad_txe_n), .bridge_oe_n(pad_oe_n), .bridge_rd_n(pad_rd_n), .bridge_wr_n(pad_wr_n),
        .link_data_in(bridge_data_in), .link_be_in(bridge_be_in), .link_rxf_n(bridge_rxf_n),
        .link_txe_n(bridge_txe_n), .link_data_out(bridge_data_out), .link_be_out(bridge_be_out),
        .link_data_oe(bridge_data_oe), .link_oe_n(bridge_oe_n), .link_rd_n(bridge_rd_n), .link_wr_n(bridge_wr_n)
    );

    // The probe drives a pad while its tristate register is low
    for (genvar i = 0; i < 36; i++) begin : g_released
        assign released[i] = pins.g_bus[i].tristate;
    end

    // Domain resets, released on the core clock as the top level will
    logic core_hold  = 1'b1;
    logic sdram_hold = 1'b0;

    logic core_rst_sync;
    logic core_flash = 1'b0;

    reset_sync core_reset  (.clk(core_clk), .rst_in(core_hold | core_rst_req | config_rst), .rst_out(core_rst_sync));
    reset_sync tx_reset    (.clk(core_clk), .rst_in(tx_rst_req | config_rst), .rst_out(tx_in_reset));
    reset_sync sdram_reset (.clk(core_clk), .rst_in(sdram_hold | sdram_rst_req | config_rst), .rst_out(sdram_in_reset));
    for (genvar i = 0; i < 8; i++) begin : g_rx
        reset_sync rx_reset (.clk(core_clk), .rst_in(rx_rst_req[i] | config_rst), .rst_out(rx_in_reset[i]));
    end
    // A flash is a core reset that starts and ends between two bridge edges
    assign core_rst      = core_rst_sync | core_flash;
    assign core_in_reset = core_rst;

    // SDRAM clock for the far end of the ring registers, and the record FIFO's
    // read-side reset as the ring engine gives it
    logic sdram_clk = 1'b0;
    logic ring_rst;

    always #4.1 sdram_clk = !sdram_clk;

    reset_sync ring_reset   (.clk(sdram_clk), .rst_in(sdram_in_reset), .rst_out(ring_rst));
    reset_sync record_reset (.clk(bridge_clk), .rst_in(sdram_in_reset), .rst_out(record_source_reset));

    // Internal oscillator side of the watchdog kick, as the safety monitor samples it
    logic osc_clk = 1'b0;
    logic kick_osc;
    logic kick_osc_last = 1'b0;
    int   kick_flips = 0;

    always #206.6 osc_clk = !osc_clk;

    sync_bit kick_sync (.clk(osc_clk), .rst(config_rst), .d(watchdog_kick), .q(kick_osc));

    always @(posedge osc_clk) begin
        kick_osc_last <= kick_osc;
        if (!config_rst && kick_osc != kick_osc_last)
            kick_flips++;
    end

    longint bridge_cycle = 0;

    // Bridge chip model
    logic [35:0] to_probe [$];
    logic [31:0] to_host [$];
    int          rx_pause_percent = 20;
    int          tx_pause_percent = 20;
    logic        oe_n_last = 1'b1;
    logic        oe_n_last2 = 1'b1;

    // Chip outputs change 1 ns after the edge, so they are steady at the
    // falling edge, where the record stub samples ready
    always @(posedge bridge_clk) begin
        #1;
        pad_rxf_n <= !(to_probe.size() > 0 && $urandom_range(99) >= rx_pause_percent);
        pad_txe_n <= $urandom_range(99) < tx_pause_percent;
        if (to_probe.size() > 0) begin
            chip_data <= to_probe[0][31:0];
            chip_be   <= to_probe[0][35:32];
        end else begin
            chip_data <= 32'hDEADBEEF;
            chip_be   <= 4'h0;
        end
    end

    always @(posedge bridge_clk) begin
        oe_n_last  <= pad_oe_n;
        oe_n_last2 <= oe_n_last;
        if (!config_rst) begin
            if (released != '0 && released != '1) begin
                $display("%t: probe drives some bus pads and not others (%h released)", $time, released);
                errors++;
            end
            if (released != '1 && (!pad_oe_n || !oe_n_last)) begin
                $display("%t: bus contention, probe drives while oe_n is low", $time);
                errors++;
            end
            if (!pad_rd_n && (pad_oe_n || oe_n_last)) begin
                $display("%t: rd_n low without oe_n low the cycle before", $time);
                errors++;
            end
            if (!pad_rxf_n && !pad_rd_n)
                void'(to_probe.pop_front());
            if (!pad_txe_n && !pad_wr_n) begin
                if (released != '0 || pad_be != 4'hF) begin
                    $display("%t: word given without data drive or byte enables", $time);
                    errors++;
                end
                to_host.push_back(pad_data);
                if (debug) $display("%t: to host %h", $time, pad_data);
            end
        end
    end

    // Frames from the probe. A record is settled when the next frame starts:
    // an abort word right after it marks it cut.
    typedef struct {
        logic [2:0]  status;
        logic [23:0] addr;
        logic [31:0] data;
    } response_t;

    typedef struct {
        logic [2:0]  queue;
        int          length;
        logic [31:0] words [$];
    } record_t;

    response_t   responses [$];
    record_t     received [$];
    record_t     building;
    logic        record_open = 1'b0;
    logic        record_settle = 1'b0;
    int          frame_words = 0;
    int          frame_kind = 0;
    logic [31:0] frame_header;
    int          aborted_records = 0;
    int          accepted_records = 0;
    longint      record_word_count = 0;
    longint      record_cycles [$];

    // A record whose words all carry the ring's pattern is whole. A padded
    // one must be followed by its abort word.
    function automatic logic whole_record(input record_t r);
        if (committed[r.queue].size() == 0)
            return 1'b1;
        foreach (r.words[i])
            if (r.words[i] != {4'(r.queue), 12'(committed[r.queue][0]), 16'(i)})
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic settle_record(input logic aborted, input logic [2:0] abort_queue);
        if (!record_settle)
            return;
        record_settle = 1'b0;
        if (aborted) begin
            aborted_records++;
            if (abort_queue != building.queue) begin
                $display("%t: abort word for queue %0d after a record of queue %0d", $time, abort_queue,
                         building.queue);
                errors++;
            end
            check_cut(building);
        end else begin
            $display("%t: record of queue %0d with padding and no abort word (first words %h %h, next committed %p)",
                     $time, building.queue, building.words[0], building.words[1], committed[building.queue]);
            errors++;
        end
    endtask

    always @(posedge bridge_clk) begin
        #1;
        while (to_host.size() > 0) begin
            logic [31:0] w;
            w = to_host.pop_front();
            if (frame_words == 0) begin
                frame_header = w;
                settle_record(w[31:28] == 4'h7, w[26:24]);
                case (w[31:28])
                    4'hA: begin frame_kind = 1; frame_words = 1; end
                    4'h5: begin
                        frame_kind = 2;
                        frame_words = int'(w[15:0]);
                        building.queue = w[26:24];
                        building.length = int'(w[15:0]);
                        building.words.delete();
                        record_open = 1'b1;
                        charge_record(w[26:24], int'(w[15:0]));
                        record_cycles.push_back(bridge_cycle);
                    end
                    4'h7: begin
                        if (!(frame_kind == 2 && !record_open)) begin
                            $display("%t: abort word %h not right after a record", $time, w);
                            errors++;
                        end
                        frame_kind = 3;
                    end
                    default: begin
                        $display("%t: unknown frame word %h", $time, w);
                        errors++;
                    end
                endcase
            end else begin
                frame_words--;
                if (frame_kind == 1) begin
                    responses.push_back('{status: frame_header[26:24], addr: frame_header[23:0], data: w});
                end else begin
                    building.words.push_back(w);
                    record_word_count++;
                end
            end
            if (frame_kind == 2 && record_open && frame_words == 0) begin
                record_open = 1'b0;
                if (whole_record(building)) begin
                    accepted_records++;
                    check_delivered(building);
                end else begin
                    record_settle = 1'b1;
                end
            end
        end
    end

    // Host commands
    int check_number = 0;

    task automatic send_word(input logic [31:0] w, input logic [3:0] be = 4'hF);
        to_probe.push_back({be, w});
    endtask

    task automatic write(input logic [23:0] addr, input logic [31:0] data);
        send_word({4'h1, 4'h0, addr});
        send_word(data);
    endtask

    task automatic read(input logic [23:0] addr);
        send_word({4'h2, 4'h0, addr});
    endtask

    task automatic expect_response(input logic [2:0] status, input logic [23:0] addr,
                                   input logic [31:0] data, input string what);
        response_t r;
        int        waited = 0;
        check_number++;
        if (check_number == wrong)
            data = ~data;
        while (responses.size() == 0) begin
            @(posedge bridge_clk);
            waited++;
            if (waited > 20000) begin
                $display("%t: %s: no response", $time, what);
                errors++;
                return;
            end
        end
        r = responses.pop_front();
        if (r.status != status || r.addr != addr || r.data != data) begin
            $display("%t: %s: got status %0d addr %h data %h, expected %0d %h %h",
                     $time, what, r.status, r.addr, r.data, status, addr, data);
            errors++;
        end
    endtask

    task automatic expect_status(input logic [2:0] status, input logic [23:0] addr, input string what);
        response_t r;
        while (responses.size() == 0)
            @(posedge bridge_clk);
        r = responses.pop_front();
        check(r.status == status && r.addr == addr, what);
    endtask

    task automatic check(input logic ok, input string what);
        check_number++;
        if (debug)
            $display("check %0d: %s", check_number, what);
        if (check_number == wrong)
            ok = !ok;
        if (!ok) begin
            $display("%t: %s failed", $time, what);
            errors++;
        end
    endtask

    task automatic write_ok(input logic [23:0] addr, input logic [31:0] data, input string what);
        write(addr, data);
        expect_response(RSP_OK, addr, 32'h0, what);
    endtask

    task automatic read_expect(input logic [23:0] addr, input logic [31:0] data, input string what);
        read(addr);
        expect_response(RSP_OK, addr, data, what);
    endtask

    task automatic read_value(input logic [23:0] addr, output logic [31:0] data);
        response_t r;
        read(addr);
        while (responses.size() == 0)
            @(posedge bridge_clk);
        r = responses.pop_front();
        data = r.data;
        if (r.status != RSP_OK || r.addr != addr) begin
            $display("%t: read of %h answered %0d", $time, addr, r.status);
            errors++;
        end
    endtask

    // Classifier stub: the bank in use follows active_bank after bank_lag
    // cycles, and the bank left is idle idle_lag cycles later.
    int          bank_lag = 300;
    int          idle_lag = 300;
    int          bank_timer = 0;
    int          idle_timer = 0;
    logic        bank_now = 1'b0;
    logic        left_idle = 1'b1;
    reg_req_t    table_writes [$];
    int          classifier_delay = 0;

    always @(posedge core_clk) begin
        if (core_rst) begin
            bank_timer = 0;
        end else if (active_bank != bank_now) begin
            bank_timer++;
            if (bank_timer >= bank_lag) begin
                bank_now   = active_bank;
                bank_timer = 0;
                idle_timer = 0;
                left_idle  = 1'b0;
            end
        end else if (!left_idle) begin
            idle_timer++;
            if (idle_timer >= idle_lag)
                left_idle = 1'b1;
        end
    end

    assign core_bank    = bank_now;
    assign bank_idle[0] = bank_now != 1'b0 && left_idle;
    assign bank_idle[1] = bank_now != 1'b1 && left_idle;

    always @(posedge core_clk) begin
        classifier_rsp <= '0;
        if (!core_rst && classifier_req.req) begin
            table_writes.push_back(classifier_req);
            repeat (3) @(posedge core_clk);
            classifier_rsp <= '{ack: 1'b1, status: RSP_OK, rdata: 32'h0};
        end
    end

    // Time base stub, with a host-set answer delay
    int time_delay = 2;

    always @(posedge core_clk) begin
        time_rsp <= '0;
        if (!core_rst && time_req.req) begin
            repeat (time_delay) begin
                @(posedge core_clk);
                if (core_rst)
                    break;
            end
            if (!core_rst)
                time_rsp <= '{ack: 1'b1, status: RSP_OK, rdata: {8'h77, time_req.addr}};
        end
    end

    // PHY model on each side: collects the frame and answers reads
    logic [63:0] mdio_frame [2];
    int          mdio_bits [2];
    logic [15:0] phy_data = 16'hC0DE;

    for (genvar s = 0; s < 2; s++) begin : g_phy
        logic drive_bit = 1'b1;
        logic driving = 1'b0;

        initial mdio_bits[s] = 0;

        always @(posedge mdc[s]) begin
            mdio_frame[s] = {mdio_frame[s][62:0], mdio_oe[s] ? mdio_out[s] : mdio_in[s]};
            mdio_bits[s]++;
            #100;
            if (mdio_bits[s] == 47 && mdio_frame[s][12:11] == 2'b10) begin
                driving   = 1'b1;
                drive_bit = 1'b0;
            end else if (driving && mdio_bits[s] >= 48 && mdio_bits[s] < 64) begin
                drive_bit = phy_data[63 - mdio_bits[s]];
            end else if (mdio_bits[s] >= 64) begin
                driving = 1'b0;
            end
        end

        assign mdio_in[s] = mdio_oe[s] ? mdio_out[s] : (driving ? drive_bit : 1'b1);
    end

    // Statistics reference and event source. On each port frame ends and
    // lost-header words fire at most once every 8 core cycles, the other event
    // inputs once every 16, and lookup results once every 8, the rates the
    // statistics are built for. At full rate every
    // input fires at exactly that rate on all ports, with every flag set, the
    // longest length and the most lost headers.
    logic [31:0] expected_count [8][13];
    logic [31:0] expected_hits [513];
    logic        traffic = 1'b0;
    logic        full_rate = 1'b1;
    int          event_wait [8][6];
    int          lookup_wait = 0;
    int          hit_rules [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 16, 24, 200, 255, 256, 500, 511};
    logic [31:0] bytes_history [$];
    logic [31:0] hits_history [$];

    task automatic clear_expected();
        for (int p = 0; p < 8; p++)
            for (int k = 0; k < 13; k++)
                expected_count[p][k] = 0;
        for (int r = 0; r < 513; r++)
            expected_hits[r] = 0;
        bytes_history.delete();
        hits_history.delete();
        bytes_history.push_back(0);
        hits_history.push_back(0);
    endtask

    task automatic start_traffic(input logic full, input logic aligned);
        @(negedge core_clk);
        full_rate = full;
        for (int p = 0; p < 8; p++)
            for (int i = 0; i < 6; i++)
                event_wait[p][i] = aligned ? 0 : $urandom_range(15);
        lookup_wait = aligned ? 0 : $urandom_range(7);
        traffic = 1'b1;
    endtask

    task automatic stop_traffic();
        @(negedge core_clk);
        traffic = 1'b0;
    endtask

    function automatic logic fire(inout int wait_cycles, input int spacing);
        if (wait_cycles != 0) begin
            wait_cycles--;
            return 1'b0;
        end
        if (full_rate || $urandom_range(2) == 0) begin
            wait_cycles = spacing - 1;
            return 1'b1;
        end
        return 1'b0;
    endfunction

    always @(negedge core_clk) begin
        frame_end_valid     <= '0;
        headers_lost_valid  <= '0;
        ev_forwarded        <= '0;
        ev_rule_drop        <= '0;
        ev_no_verdict       <= '0;
        ev_tx_abort         <= '0;
        lookup_result_valid <= 1'b0;
        if (traffic) begin
            hdr_eof_t [7:0]  ends;
            logic [7:0][3:0] lost;
            logic [7:0]      fv, lv, fw, rd, nv, ta;
            lookup_res_t     res;
            logic            rv;
            for (int p = 0; p < 8; p++) begin
                ends[p] = hdr_eof_t'($urandom);
                lost[p] = full_rate ? 4'hF : 4'($urandom_range(15));
                if (full_rate) begin
                    ends[p].length  = 14'h3FFF;
                    ends[p].fcs_bad = 1; ends[p].runt = 1; ends[p].rx_er = 1;
                    ends[p].aborted = 1; ends[p].fwd_dropped = 1; ends[p].cap_dropped = 1;
                end
                fv[p] = fire(event_wait[p][0], 8);
                lv[p] = fire(event_wait[p][1], 8);
                fw[p] = fire(event_wait[p][2], 16);
                rd[p] = fire(event_wait[p][3], 16);
                nv[p] = fire(event_wait[p][4], 16);
                ta[p] = fire(event_wait[p][5], 16);
                if (fv[p]) begin
                    expected_count[p][0] += 1;
                    expected_count[p][1] += 32'(ends[p].length);
                    expected_count[p][2] += 32'(ends[p].fcs_bad);
                    expected_count[p][3] += 32'(ends[p].runt);
                    expected_count[p][4] += 32'(ends[p].rx_er);
                    expected_count[p][5] += 32'(ends[p].aborted);
                    expected_count[p][7] += 32'(ends[p].fwd_dropped);
                    expected_count[p][8] += 32'(ends[p].cap_dropped);
                end
                if (lv[p])
                    expected_count[p][6] += 32'(lost[p]);
                expected_count[p][9]  += 32'(fw[p]);
                expected_count[p][10] += 32'(rd[p]);
                expected_count[p][11] += 32'(nv[p]);
                expected_count[p][12] += 32'(ta[p]);
            end
            if (fv[0])
                bytes_history.push_back(expected_count[0][1]);
            res = lookup_res_t'(58'({$urandom, $urandom}));
            res.rule = 9'(hit_rules[$urandom_range(15)]);
            res.matched = $urandom_range(3) != 0;
            rv = fire(lookup_wait, 8);
            if (rv) begin
                if (res.matched)
                    expected_hits[res.rule] += 1;
                else
                    expected_hits[512] += 1;
                if (res.matched && res.rule == 0)
                    hits_history.push_back(expected_hits[0]);
            end
            frame_end           <= ends;
            frame_end_valid     <= fv;
            headers_lost        <= lost;
            headers_lost_valid  <= lv;
            ev_forwarded        <= fw;
            ev_rule_drop        <= rd;
            ev_no_verdict       <= nv;
            ev_tx_abort         <= ta;
            lookup_result       <= res;
            lookup_result_valid <= rv;
        end
    end

    task automatic check_statistics(input string what);
        logic [31:0] value;
        int          bad = 0;
        for (int p = 0; p < 8; p++) begin
            for (int k = 0; k < 13; k++) begin
                read_value(24'h001000 + 24'(p * 64 + k * 4), value);
                if (value != expected_count[p][k]) begin
                    if (bad < 5)
                        $display("%t: %s: port %0d counter %0d is %0d, expected %0d",
                                 $time, what, p, k, value, expected_count[p][k]);
                    bad++;
                end
            end
        end
        for (int i = 0; i < 20; i++) begin
            int r;
            r = i < 16 ? hit_rules[i] : (i - 16) * 100 + 9;
            read_value(24'h002000 + 24'(r * 4), value);
            if (value != expected_hits[r]) begin
                $display("%t: %s: rule %0d hits %0d, expected %0d", $time, what, r, value, expected_hits[r]);
                bad++;
            end
        end
        read_value(24'h002800, value);
        if (value != expected_hits[512]) begin
            $display("%t: %s: no-match %0d, expected %0d", $time, what, value, expected_hits[512]);
            bad++;
        end
        check(bad == 0, what);
    endtask

    // Timestamps of the reset pulse and its response
    longint response_taken_at = -1;
    longint core_pulse_at = -1;
    logic   core_rst_req_last = 1'b0;

    always @(posedge bridge_clk) begin
        bridge_cycle++;
        core_rst_req_last <= core_rst_req;
        if (dut.response_valid && dut.response_ready && dut.response_addr == 24'h000010)
            response_taken_at = bridge_cycle;
        if (core_rst_req && !core_rst_req_last)
            core_pulse_at = bridge_cycle;
    end

    // Decode-time view of the core state, for the first access after release
    logic   exec_core_down [$];
    logic   first_clear_seen = 1'b0;
    logic   core_down_last = 1'b1;

    always @(posedge bridge_clk) begin
        core_down_last <= dut.command.core_down;
        if (dut.command.state == 3'd2 && !dut.command.local_access) begin
            exec_core_down.push_back(dut.command.core_down);
            if (!dut.command.core_down && core_down_last)
                first_clear_seen = 1'b1;
        end
    end

    // Bridge cycles at which a watchdog kick is decoded
    longint kick_decodes [$];

    always @(posedge bridge_clk) begin
        if (dut.command.local_write && dut.command.addr[7:0] == 8'h28)
            kick_decodes.push_back(bridge_cycle);
    end

    // Ring engine stub, bridge side. Records wait per queue. Requests are
    // held in order, and each is answered answer_delay cycles after it was
    // taken but never ahead of an earlier one, with "none" or the oldest record
    // when the request's credit covers it. A request with request_follows set
    // has the words of the answer before it taken off its credit first, as the
    // ring engine does: a record and its link header, 0 for "none", and the
    // longest answer (517) while none has been given since a reset. The answer
    // words come with random gaps. A request stays in flight until the link
    // takes the first word of its answer. An SDRAM reset flushes the answers
    // and the requests and empties every queue.
    typedef struct {
        int id;
        int length;
    } stored_t;

    typedef struct {
        logic [2:0]  queue;
        logic [23:0] credit;
        logic        follows;
        longint      due;
    } request_t;

    typedef struct {
        logic [2:0] queue;
        longint     cycle;
    } answered_t;

    stored_t     ring_store [8][$];
    request_t    asked [$];
    logic [2:0]  in_flight [$];
    logic [32:0] answer [$];
    int          answer_delay = 12;
    int          answer_spread = 0;
    int          answer_gap_percent = 0;
    int          ready_percent = 70;
    int          delivering = -1;
    int          next_id = 1;
    int          requests = 0;
    int          none_answers = 0;
    logic        answer_start = 1'b1;
    int          words_taken = 0;
    int          committed [8][$];
    int          cut_ids [$];
    int          record_queue_order [$];
    logic        request_taken;
    logic        record_taken;
    longint      last_word_at = -1;
    longint      turnaround_sum = 0;
    int          turnarounds = 0;

    // Pairs of requests in flight, and the most seen at once
    int          same_queue_pairs = 0;
    int          same_queue_pairs_of [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int          two_queue_pairs = 0;
    int          most_in_flight = 0;
    logic        flush_seen = 1'b0;
    int          flushed_requests = 0;

    // Words of the last answer, the words answered and not yet started per
    // queue, the queue credits of the last two cycles, and the requests
    // answered lately with the cycle their answer was taken
    int          last_answer_words = 517;
    int          unstarted_words [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    logic [7:0][23:0] credit_before;
    logic [7:0][23:0] credit_before2;
    logic        valid_before = 1'b0;
    answered_t   answered_lately [$];
    int          follower_nones = 0;
    int          follows_either = 0;

    // Bounds of the request rule. +wrong_model=N gives rule N a deliberately
    // wrong value in the ring model or the checks:
    //   1  one request in flight
    //   2  a following request answered against its credit alone
    //   3  11 words of credit to ask a queue again
    //   4  one word short on every grant
    //   5  the requests in flight before a record FIFO reset still counted
    //   6  a record's last answer taken without its link header word
    //   7  a following request expected to carry its credit less 517 words
    //   8  request_follows expected with any request unanswered, whatever
    //      its queue
    // +corrupt=rich holds the link's rich flags low, and +corrupt=follows
    // holds request_follows low.
    int          wrong_model = 0;
    string       corrupt = "";
    int          flight_limit = 2;
    int          rich_credit = 10;

    initial begin
        void'($value$plusargs("wrong_model=%d", wrong_model));
        void'($value$plusargs("corrupt=%s", corrupt));
        if (wrong_model == 1) flight_limit = 1;
        if (wrong_model == 3) rich_credit = 11;
        if (corrupt == "rich")
            force dut.link.rich = '0;
        else if (corrupt == "follows")
            force dut.link.request_follows = 1'b0;
        else if (corrupt != "")
            $fatal(1, "host_block_tb: unknown fault %s", corrupt);
    end

    // Cycles beyond answer_delay between record starts with one request at a time
    localparam int SINGLE_REQUEST_SLACK = 8;

    string event_log [$];

    task automatic note(input string what);
        event_log.push_back($sformatf("%0t %s", $time, what));
        if (event_log.size() > 12)
            void'(event_log.pop_front());
    endtask

    task automatic stock(input logic [2:0] queue, input int count, input int length);
        for (int i = 0; i < count; i++) begin
            ring_store[queue].push_back('{id: next_id, length: length});
            next_id++;
        end
    endtask

    // Handshakes are sampled with the design's own flops at the clock edge
    always @(posedge bridge_clk) begin
        request_taken <= request_valid && request_ready;
        record_taken  <= record_valid && record_ready;
    end

    always @(posedge bridge_clk) begin
        #1;
        if (record_source_reset) begin
            if (in_flight.size() != 0) begin
                note($sformatf("reset cuts %0d requests in flight", in_flight.size()));
                flushed_requests = in_flight.size();
            end
            if (delivering >= 0)
                cut_ids.push_back(delivering);
            delivering       = -1;
            answer_start     = 1'b1;
            answer.delete();
            asked.delete();
            in_flight.delete();
            answered_lately.delete();
            flush_seen       = 1'b1;
            last_answer_words = 517;
            for (int q = 0; q < 8; q++) begin
                ring_store[q].delete();
                unstarted_words[q] = 0;
            end
            request_ready <= 1'b0;
            record_valid  <= 1'b0;
            record_last   <= 1'b0;
        end else begin
            // Requests cut by the reset are gone from the link's own count in
            // the first cycle after it
            if (flush_seen) begin
                int expected;
                expected = wrong_model == 5 ? flushed_requests : 0;
                if (int'(dut.link.pending) != expected) begin
                    $display("%t: the link counts %0d requests in flight after a record FIFO reset, expected %0d",
                             $time, dut.link.pending, expected);
                    errors++;
                end
                flush_seen = 1'b0;
                flushed_requests = 0;
            end

            if (record_taken) begin
                logic [32:0] w;
                w = answer.pop_front();
                words_taken++;
                if (answer_start) begin
                    answered_lately.push_back('{queue: in_flight.pop_front(), cycle: bridge_cycle});
                    if (answered_lately.size() > 4)
                        void'(answered_lately.pop_front());
                end
                if (answer_start && w[31:28] == 4'h5) begin
                    unstarted_words[w[26:24]] -= int'(w[15:0]) + 1;
                    delivering = int'(answer[0][27:16]);
                    committed[w[26:24]].push_back(delivering);
                    record_queue_order.push_back(int'(w[26:24]));
                end
                if (answer_start && w[31:28] == 4'hE)
                    none_answers++;
                answer_start = w[32];
                if (w[32]) begin
                    note($sformatf("last word %h", w[31:0]));
                    delivering  = -1;
                    last_word_at = bridge_cycle;
                end
            end

            // A request as the link raises it. Its credit is what the queue
            // held in the choice cycle, the credit read cycle or just after it
            // (a record start in the read cycle is already charged there), and
            // never less. request_follows is set when the one request
            // unanswered at the choice, two cycles before, is to the same
            // queue, and such a request needs rich credit. An answer taken in
            // the choice cycle itself lets request_follows go either way,
            // since both are safe.
            if (request_valid && !valid_before) begin
                logic   must_follow;
                logic   may_follow;
                longint sent;
                must_follow = 1'b0;
                may_follow  = 1'b0;
                foreach (in_flight[i])
                    if (in_flight[i] == request_queue || wrong_model == 8)
                        must_follow = 1'b1;
                foreach (answered_lately[i])
                    if (answered_lately[i].queue == request_queue || wrong_model == 8) begin
                        if (answered_lately[i].cycle >= bridge_cycle)
                            must_follow = 1'b1;
                        else if (answered_lately[i].cycle == bridge_cycle - 1)
                            may_follow = 1'b1;
                    end
                may_follow |= must_follow;
                follows_either += int'(may_follow && !must_follow);
                if (must_follow != request_follows && !(may_follow && request_follows)) begin
                    $display("%t: request for queue %0d with request_follows %0b, %0d requests unanswered (queues %p)",
                             $time, request_queue, request_follows, in_flight.size(), in_flight);
                    errors++;
                end

                sent = longint'(request_credit) + (wrong_model == 7 && request_follows ? 517 : 0);
                if (request_credit < 24'd5
                        || !(sent inside {longint'(credit_before2[request_queue]), longint'(credit_before[request_queue]),
                                          longint'(queue_credit[request_queue])})) begin
                    $display("%t: request for queue %0d carries credit %0d, the queue held %0d, %0d and %0d",
                             $time, request_queue, request_credit, credit_before2[request_queue],
                             credit_before[request_queue], queue_credit[request_queue]);
                    errors++;
                end
                if ((must_follow || request_follows) && request_credit < 24'(rich_credit)) begin
                    $display("%t: queue %0d asked again with its first request unanswered and %0d words of credit",
                             $time, request_queue, request_credit);
                    errors++;
                end
            end

            if (request_taken) begin
                int earlier;
                requests++;
                earlier = 0;
                foreach (in_flight[i])
                    earlier += int'(in_flight[i] == request_queue);
                if (in_flight.size() >= flight_limit) begin
                    $display("%t: request for queue %0d with %0d already in flight (queues %p), %0d words waiting",
                             $time, request_queue, in_flight.size(), in_flight, answer.size());
                    $display("    last events: %p", event_log);
                    errors++;
                end
                if (in_flight.size() == 1) begin
                    if (earlier > 0) begin
                        same_queue_pairs++;
                        same_queue_pairs_of[request_queue]++;
                    end else begin
                        two_queue_pairs++;
                    end
                end
                if (last_word_at >= 0) begin
                    turnaround_sum += bridge_cycle - last_word_at;
                    turnarounds++;
                    last_word_at = -1;
                end
                note($sformatf("request q%0d credit %0d%s, %0d in flight", request_queue, request_credit,
                               request_follows ? " following" : "", in_flight.size()));
                in_flight.push_back(request_queue);
                if (in_flight.size() > most_in_flight)
                    most_in_flight = in_flight.size();
                asked.push_back('{queue: request_queue, credit: request_credit, follows: request_follows,
                                  due: bridge_cycle + answer_delay + $urandom_range(answer_spread)});
            end

            // Answers in request order. A record must also fit the credit the
            // link holds for its queue less the answers to it not yet started,
            // or it would wait at the head of the record FIFO and stop every
            // queue behind it.
            while (asked.size() > 0 && bridge_cycle > asked[0].due) begin
                request_t request;
                longint   room;
                request = asked.pop_front();
                room = longint'(request.credit);
                if (request.follows && wrong_model != 2)
                    room -= last_answer_words;
                if (ring_store[request.queue].size() == 0 || ring_store[request.queue][0].length + 1 > room) begin
                    if (ring_store[request.queue].size() != 0
                            && ring_store[request.queue][0].length + 1 <= longint'(request.credit))
                        follower_nones++;
                    answer.push_back({1'b1, 4'hE, 1'b0, request.queue, 24'h0});
                    last_answer_words = 0;
                end else begin
                    stored_t r;
                    r = ring_store[request.queue].pop_front();
                    if (r.length + 1 > longint'(queue_credit[request.queue]) - unstarted_words[request.queue]) begin
                        $display("%t: answer of %0d words to queue %0d, whose credit is %0d with %0d words answered ahead",
                                 $time, r.length + 1, request.queue, queue_credit[request.queue],
                                 unstarted_words[request.queue]);
                        errors++;
                    end
                    unstarted_words[request.queue] += r.length + 1;
                    last_answer_words = wrong_model == 6 ? r.length : r.length + 1;
                    answer.push_back({1'b0, 4'h5, 1'b0, request.queue, 8'h00, 16'(r.length)});
                    for (int i = 0; i < r.length; i++)
                        answer.push_back({i == r.length - 1, 4'(request.queue), 12'(r.id), 16'(i)});
                end
            end

            request_ready <= $urandom_range(99) < ready_percent;
            if (answer.size() > 0 && $urandom_range(99) >= answer_gap_percent) begin
                record_valid <= 1'b1;
                record_data  <= answer[0][31:0];
                record_last  <= answer[0][32];
            end else begin
                record_valid <= 1'b0;
                record_data  <= 32'hBAD0_BAD0;
                record_last  <= 1'b0;
            end
        end

        credit_before2 = credit_before;
        credit_before  = queue_credit;
        valid_before   = request_valid;
    end

    // Credit the host has granted, less what records have charged
    longint expected_credit [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

    task automatic grant(input logic [2:0] queue, input int words);
        send_word({4'h3, 1'b0, queue, 24'(words)});
        expected_credit[queue] += wrong_model == 4 ? words - 1 : words;
        if (expected_credit[queue] > 64'hFFFFFF)
            expected_credit[queue] = 64'hFFFFFF;
    endtask

    task automatic charge_record(input logic [2:0] queue, input int length);
        expected_credit[queue] -= length + 1;
        if (expected_credit[queue] < 0) begin
            $display("%t: record of queue %0d sent beyond the credit granted", $time, queue);
            errors++;
        end
    endtask

    // Every record the ring committed reaches the host whole and in order, or
    // cut by a reset and followed by an abort word
    task automatic check_delivered(input record_t r);
        int id;
        if (committed[r.queue].size() == 0) begin
            $display("%t: record on queue %0d that the ring never committed", $time, r.queue);
            errors++;
            return;
        end
        id = committed[r.queue].pop_front();
        foreach (r.words[i])
            if (r.words[i] != {4'(r.queue), 12'(id), 16'(i)}) begin
                $display("%t: record %0d of queue %0d word %0d is %h", $time, id, r.queue, i, r.words[i]);
                errors++;
                break;
            end
    endtask

    task automatic check_cut(input record_t r);
        int id;
        if (committed[r.queue].size() == 0 || !(committed[r.queue][0] inside {cut_ids})) begin
            $display("%t: abort after a record of queue %0d that was not cut", $time, r.queue);
            errors++;
            return;
        end
        id = committed[r.queue].pop_front();
        foreach (r.words[i])
            if (r.words[i] != {4'(r.queue), 12'(id), 16'(i)} && r.words[i] != 32'h0) begin
                $display("%t: cut record %0d word %0d is %h", $time, id, i, r.words[i]);
                errors++;
                break;
            end
    endtask

    // Records that a valid response waits behind: the one under way when it
    // became valid, and any started after
    int   most_held = 0;
    int   held_now = 0;
    logic response_waiting = 1'b0;

    logic       held_valid;
    logic       held_ready;
    logic       held_start;
    logic       held_meet;
    logic [2:0] held_state;
    int         meetings = 0;

    always @(posedge bridge_clk) begin
        held_valid <= dut.response_valid;
        held_ready <= dut.response_ready;
        held_start <= dut.link.record_start;
        held_meet  <= dut.link.frame_start && dut.response_valid && dut.link.record_due;
        held_state <= dut.link.build_state;
    end

    // The link adds a credit in two steps and relies on credit commands
    // arriving at least two cycles apart
    logic credit_seen = 1'b0;

    always @(posedge bridge_clk) begin
        #1;
        if (credit_seen && dut.credit_add) begin
            $display("%t: credit commands in consecutive cycles", $time);
            errors++;
        end
        credit_seen = dut.credit_add;
    end

    // A response and a record header that wait at one frame boundary: the
    // response must go first
    always @(posedge bridge_clk) begin
        #1;
        meetings += int'(held_meet);
        if (held_start && held_valid) begin
            $display("%t: a record started ahead of a waiting response", $time);
            errors++;
        end
        if (held_valid && !response_waiting) begin
            response_waiting = 1'b1;
            held_now = held_state >= 3'd2 ? 1 : 0;
        end
        if (response_waiting && held_start)
            held_now++;
        if (response_waiting && held_ready) begin
            most_held = held_now > most_held ? held_now : most_held;
            response_waiting = 1'b0;
        end
    end

    task automatic wait_records(input int count, input int limit = 20000);
        int waited = 0;
        while (accepted_records + aborted_records < count && waited < limit) begin
            @(posedge bridge_clk);
            waited++;
        end
    endtask

    // Capture core stub: answers after a few cycles and echoes the address
    reg_req_t capture_log [$];

    always @(posedge core_clk) begin
        capture_rsp <= '0;
        if (!core_rst && capture_req.req) begin
            capture_log.push_back(capture_req);
            repeat ($urandom_range(4)) @(posedge core_clk);
            capture_rsp <= '{ack: 1'b1, status: RSP_OK, rdata: {8'hC0, capture_req.addr}};
        end
    end

    // Ring registers, far end of the handshake in sdram_clk. 0x000CF0 never
    // answers, and 0x000CF4 answers after 300 cycles.
    logic        ring_req_seen;
    logic [31:0] ring_regs [logic [23:0]];
    int          ring_countdown = -1;
    int          ring_accesses = 0;

    sync_bit ring_req_sync (.clk(sdram_clk), .rst(ring_rst), .d(ring_cross_req), .q(ring_req_seen));

    always @(posedge sdram_clk or posedge ring_rst) begin
        if (ring_rst) begin
            ring_cross_ack <= 1'b0;
            ring_countdown = -1;
        end else if (ring_cross_ack) begin
            if (!ring_req_seen)
                ring_cross_ack <= 1'b0;
        end else if (!ring_req_seen) begin
            ring_countdown = -1;
        end else begin
            if (ring_countdown < 0)
                ring_countdown = ring_cross_addr == 24'h000CF0 ? 1000000
                               : ring_cross_addr == 24'h000CF4 ? 300 : $urandom_range(3);
            if (ring_countdown == 0) begin
                ring_countdown = -1;
                ring_accesses++;
                ring_cross_status <= RSP_OK;
                if (ring_cross_we) begin
                    ring_regs[ring_cross_addr] = ring_cross_wdata;
                    ring_cross_rdata <= 32'h0;
                end else begin
                    ring_cross_rdata <= ring_regs.exists(ring_cross_addr) ? ring_regs[ring_cross_addr]
                                                                          : {8'hB0, ring_cross_addr};
                end
                ring_cross_ack <= 1'b1;
            end else begin
                ring_countdown--;
            end
        end
    end

    task automatic wait_bridge(input int n);
        repeat (n) @(posedge bridge_clk);
    endtask

    // Sequence
    logic [31:0] value;

    initial begin
        void'($value$plusargs("wrong=%d", wrong));
        void'($value$plusargs("debug=%d", debug));
        clear_expected();

        repeat (4) @(posedge bridge_clk);
        config_rst = 1'b0;
        repeat (4) @(posedge core_clk);
        core_hold = 1'b0;
        wait (!record_source_reset);
        stock(3'd6, 2, 3);
        repeat (40) @(posedge bridge_clk);
        check(requests == 0 && !request_valid, "no request without credit across reset release");
        @(posedge bridge_clk);

        // Control block
        read_expect(24'h000000, 32'h53504341, "ID");
        read_expect(24'h000004, 32'h00010000, "VERSION");
        read_expect(24'h000008, 32'h0, "SCRATCH reset");
        write_ok(24'h000008, 32'hA5A55A5A, "SCRATCH write");
        read_expect(24'h000008, 32'hA5A55A5A, "SCRATCH read");
        write(24'h000000, 32'h1);
        expect_response(RSP_BAD_ADDR, 24'h000000, 32'h0, "ID write");
        read(24'h000010);
        expect_response(RSP_BAD_ADDR, 24'h000010, 32'h0, "RESET_PULSE read");
        read(24'h00000C);
        expect_response(RSP_BAD_ADDR, 24'h00000C, 32'h0, "unmapped control address");
        read_expect(24'h000014, 32'h0, "RESET_STATE idle");
        read_expect(24'h000018, 32'h0, "RESET_COUNT reset");
        read_expect(24'h00001C, 32'h0, "LINK_ERRORS reset");
        send_word(32'h0000_0000);
        send_word({4'h2, 4'h0, 24'h000000}, 4'h7);
        send_word({4'h9, 4'h0, 24'h123456});
        expect_response(RSP_BAD_CMD, 24'h123456, 32'h0, "unknown opcode");
        read_expect(24'h00001C, 32'h1, "LINK_ERRORS after a partial word");
        write_ok(24'h000020, 32'hF, "PAIR_ENABLE write");
        read_expect(24'h000020, 32'hF, "PAIR_ENABLE read");
        check(pair_enable == 4'hF, "pair_enable output");
        relay_state = 4'hA;
        wait_bridge(4);
        read_expect(24'h000030, 32'hA, "RELAY_STATE follows the relay drive");
        relay_state = 4'h5;
        wait_bridge(4);
        read_expect(24'h000030, 32'h5, "RELAY_STATE after a change");
        write_ok(24'h000024, 32'h0001_2345, "WATCHDOG_TIMEOUT write");
        read_expect(24'h000024, 32'h0000_2345, "WATCHDOG_TIMEOUT read");
        check(watchdog_timeout == 16'h2345, "watchdog_timeout output");
        value[0] = watchdog_kick;
        write_ok(24'h000028, 32'h0, "WATCHDOG_KICK");
        check(watchdog_kick != value[0], "watchdog_kick toggles");
        read(24'h000028);
        expect_response(RSP_BAD_ADDR, 24'h000028, 32'h0, "WATCHDOG_KICK read");
        write_ok(24'h000034, 32'h2, "PHY_RESET write");
        read_expect(24'h000034, 32'h2, "PHY_RESET read");
        check(phy_reset_n == 2'b01, "phy_reset_n output");
        check(bridge_reset_n == 1'b1, "bridge_reset_n");

        // Faults: sticky bits, released pairs and write-one-to-clear
        fault_status = 8'h20;
        wait_bridge(5);
        fault_status = 8'h00;
        wait_bridge(5);
        read_expect(24'h00002C, 32'h20, "FAULT_STATUS stall of pair 1");
        read_expect(24'h000020, 32'hD, "PAIR_ENABLE after a stall");
        relay_state = 4'hD;
        wait_bridge(4);
        read_expect(24'h000030, 32'hD, "RELAY_STATE after a stall");
        write_ok(24'h00002C, 32'h20, "FAULT_STATUS clear");
        read_expect(24'h00002C, 32'h0, "FAULT_STATUS cleared");
        fault_status = 8'h04;
        wait_bridge(5);
        write_ok(24'h000020, 32'hF, "PAIR_ENABLE while a fault holds");
        read_expect(24'h000020, 32'h0, "PAIR_ENABLE held clear by a fault");
        write_ok(24'h00002C, 32'hFF, "FAULT_STATUS clear while present");
        read_expect(24'h00002C, 32'h04, "FAULT_STATUS set again while present");
        fault_status = 8'h00;
        wait_bridge(5);
        write_ok(24'h00002C, 32'hFF, "FAULT_STATUS clear after");
        write_ok(24'h000020, 32'h5, "PAIR_ENABLE after the fault");
        read_expect(24'h000020, 32'h5, "PAIR_ENABLE re-enabled");

        // Credits, back to back on one queue
        grant(3'd2, 100);
        grant(3'd2, 24'hFFFFF0);
        grant(3'd5, 3);
        grant(3'd5, 4);
        read_expect(24'h000008, 32'hA5A55A5A, "SCRATCH after credits");
        check(queue_credit[2] == 24'hFFFFFF, "credit saturates");
        check(queue_credit[5] == 24'd7, "credit adds");
        wait_bridge(200);
        check(accepted_records == 0 && none_answers > 0, "queues with credit and no record answer none");

        // Records: a queue is asked only with credit for the smallest record,
        // a record goes out only when credit covers it, and it is charged
        wait_bridge(20);
        stock(3'd1, 1, 5);
        grant(3'd1, 4);
        wait_bridge(200);
        check(accepted_records == 0 && queue_credit[1] == 24'd4, "queue with 4 words of credit not served");
        begin
            int asked;
            asked = requests;
            grant(3'd1, 1);
            wait_bridge(200);
            check(accepted_records == 0 && requests > asked, "record held with credit for the words only");
        end
        grant(3'd1, 1);
        wait_records(1);
        wait_bridge(20);
        check(accepted_records == 1 && queue_credit[1] == 24'd0, "record sent and charged for header and words");
        check(ring_store[6].size() == 2, "no record from a queue without credit");

        // An SDRAM reset cuts a record whose header went out: padded and aborted
        stock(3'd5, 1, 6);
        answer_gap_percent = 85;
        wait (delivering >= 0);
        begin
            int taken;
            taken = words_taken;
            wait (words_taken >= taken + 3);
        end
        sdram_hold = 1'b1;
        wait_records(2);
        wait_bridge(20);
        check(aborted_records == 1 && cut_ids.size() == 1, "cut record padded and aborted");
        check(queue_credit[5] == 24'd0, "credit of a cut record stays charged");
        sdram_hold = 1'b0;
        answer_gap_percent = 0;
        wait_bridge(20);

        // An SDRAM reset while a request waits for its answer cancels it, and
        // the next request after the release is served
        answer_delay = 400;
        stock(3'd3, 1, 8);
        grant(3'd3, 9);
        wait (in_flight.size() > 0);
        wait_bridge(50);
        sdram_hold = 1'b1;
        wait_bridge(20);
        check(dut.link.request_state == 2'd0 && !request_valid, "request cancelled by the record FIFO reset");
        sdram_hold = 1'b0;
        answer_delay = 12;
        wait (!record_source_reset);
        stock(3'd3, 1, 8);
        wait_records(3);
        wait_bridge(20);
        check(accepted_records == 2 && queue_credit[3] == 24'd0, "request after the cancelled one served");

        // Two requests in flight. Answers come slowly and records are short,
        // so the link can ask again before the first answer is taken. Only the
        // queues under test are shown as holding records.
        answer_delay = 60;
        begin
            int first;
            int pairs;
            int windows [2] = '{200, 1000};

            // One queue with the most credit it can hold
            queue_ready = 8'b0000_0100;
            first = accepted_records + aborted_records;
            stock(3'd2, 24, 4);
            wait_records(first + 24, 50000);
            check(accepted_records + aborted_records == first + 24, "every record of a queue asked twice delivered");
            check(same_queue_pairs_of[2] > 0, "two requests in flight to one queue");

            // Two queues at once
            queue_ready = 8'b0000_1010;
            first = accepted_records + aborted_records;
            pairs = two_queue_pairs;
            stock(3'd1, 12, 4);
            stock(3'd3, 12, 4);
            grant(3'd1, 600);
            grant(3'd3, 600);
            wait_records(first + 24, 50000);
            check(accepted_records + aborted_records == first + 24, "every record of two queues delivered");
            check(two_queue_pairs > pairs, "two requests in flight to different queues");

            // Exactly 10 words allow one second request, and two records of
            // 5 words with the link header fit them together
            queue_ready = 8'b0010_0000;
            first = accepted_records + aborted_records;
            stock(3'd5, 2, 4);
            grant(3'd5, 10);
            wait_records(first + 2, 50000);
            wait_bridge(20);
            check(accepted_records + aborted_records == first + 2 && queue_credit[5] == 24'd0,
                  "two records of 5 words sent against 10 words of credit");
            check(same_queue_pairs_of[5] == 1, $sformatf("a queue with 10 words asked twice once, seen %0d times",
                                                         same_queue_pairs_of[5]));

            // Records of 5 and 6 words with the link header against 10 words.
            // The second request follows the first, and the 5 words that
            // remain after the first answer do not cover the second record,
            // so it waits for one more word.
            first = accepted_records + aborted_records;
            pairs = follower_nones;
            stock(3'd5, 1, 4);
            stock(3'd5, 1, 5);
            grant(3'd5, 10);
            wait_records(first + 1, 50000);
            wait_bridge(2000);
            check(accepted_records + aborted_records == first + 1 && ring_store[5].size() == 1
                  && follower_nones > pairs, "a record of 6 words held after one of 5 against 10 words");
            grant(3'd5, 1);
            wait_records(first + 2, 50000);
            wait_bridge(20);
            check(accepted_records + aborted_records == first + 2 && queue_credit[5] == 24'd0,
                  "the record of 6 words sent once credit covers both");

            // 9 words ask once at a time
            queue_ready = 8'b0000_0001;
            first = accepted_records + aborted_records;
            stock(3'd0, 2, 4);
            grant(3'd0, 9);
            wait_records(first + 1, 50000);
            wait_bridge(2000);
            check(accepted_records + aborted_records == first + 1 && queue_credit[0] == 24'd4,
                  "one record of 5 words sent against 9 words of credit");
            grant(3'd0, 1);
            wait_records(first + 2, 50000);
            wait_bridge(20);
            check(accepted_records + aborted_records == first + 2, "the second record sent after one more word");
            check(same_queue_pairs_of[0] == 0, "a queue with 9 words asked once at a time");

            // Two of the longest records (516 words) against 1,024 words. The
            // second request follows the first, and the 517 words of the first
            // answer leave 507, so the second record waits for more credit.
            queue_ready = 8'b1000_0000;
            first = accepted_records + aborted_records;
            pairs = follower_nones;
            stock(3'd7, 2, 516);
            grant(3'd7, 1024);
            wait_records(first + 1, 50000);
            wait_bridge(2000);
            check(accepted_records + aborted_records == first + 1 && ring_store[7].size() == 1,
                  "the second longest record held with 507 words of credit");
            check(follower_nones > pairs, "the second longest record answered none while it follows the first");
            grant(3'd7, 10);
            wait_records(first + 2, 50000);
            wait_bridge(20);
            check(accepted_records + aborted_records == first + 2 && queue_credit[7] == 24'd0,
                  "the second longest record sent once credit covers it");

            // A record FIFO reset with two requests in flight cancels both,
            // and two are in flight again after the release
            queue_ready = 8'b0000_0100;
            answer_delay = 400;
            stock(3'd2, 4, 4);
            for (int i = 0; i < 2000 && in_flight.size() < 2; i++)
                wait_bridge(1);
            check(in_flight.size() == 2 && answer.size() == 0, "two requests wait for their answers");
            sdram_hold = 1'b1;
            wait (record_source_reset);
            wait_bridge(5);
            check(dut.link.pending == 2'd0 && in_flight.size() == 0 && !request_valid,
                  "no request in flight while the record FIFO is in reset");
            sdram_hold = 1'b0;
            answer_delay = 60;
            wait (!record_source_reset);
            most_in_flight = 0;
            first = accepted_records + aborted_records;
            stock(3'd2, 12, 4);
            wait_records(first + 12, 50000);
            check(accepted_records + aborted_records == first + 12, "records after the reset delivered");
            check(most_in_flight == 2, "two requests in flight again after the reset");

            // Credit windows on one queue of records of 4 words (5 with the
            // link header). The host grants half the window whenever its own
            // count of the queue's credit falls to half or less. With one
            // request at a time, record starts are at least answer_delay + 8
            // cycles apart: 3 of the charge guard, 2 to issue, 1 before the
            // ring model answers, 1 to offer the header and 1 for the link's
            // cover check. Two requests in flight halve that to about 35
            // cycles at an answer_delay of 60, so we require the average over
            // the last 360 of 400 records to stay under 60 % of the
            // one-request spacing, which one request at a time cannot meet.
            rx_pause_percent = 0;
            tx_pause_percent = 0;
            ready_percent    = 100;
            queue_ready      = 8'b0001_0000;
            foreach (windows[w]) begin
                int  first_index;
                int  waited;
                real spacing;
                first       = accepted_records + aborted_records;
                pairs       = same_queue_pairs_of[4];
                first_index = record_cycles.size();
                stock(3'd4, 400, 4);
                waited = 0;
                while (accepted_records + aborted_records < first + 400 && waited < 200000) begin
                    if (expected_credit[4] <= longint'(windows[w] / 2))
                        grant(3'd4, windows[w] / 2);
                    wait_bridge(1);
                    waited++;
                end
                check(accepted_records + aborted_records == first + 400,
                      $sformatf("every record of the %0d-word window delivered", windows[w]));
                spacing = 1.0e9;
                if (record_cycles.size() >= first_index + 400)
                    spacing = real'(record_cycles[first_index + 399] - record_cycles[first_index + 40]) / 359.0;
                $display("credit window of %0d words: %0d requests to queue 4 with one unanswered, %0.1f cycles per record against %0.1f with one request at a time",
                         windows[w], same_queue_pairs_of[4] - pairs, spacing, real'(answer_delay + SINGLE_REQUEST_SLACK));
                check(same_queue_pairs_of[4] > pairs,
                      $sformatf("two requests in flight to one queue in a %0d-word window", windows[w]));
                check(spacing < 0.6 * real'(answer_delay + SINGLE_REQUEST_SLACK),
                      $sformatf("records leave at two requests in flight in a %0d-word window", windows[w]));
            end
            rx_pause_percent = 20;
            tx_pause_percent = 20;
            ready_percent    = 70;
            queue_ready      = 8'hFF;
        end
        answer_delay = 12;
        $display("requests in flight: %0d pairs to one queue, %0d to two queues, %0d following requests answered none for want of credit, %0d chosen as an answer was taken",
                 same_queue_pairs, two_queue_pairs, follower_nones, follows_either);

        // Core registers
        read(24'h000100);
        expect_response(RSP_BAD_ADDR, 24'h000100, 32'h0, "DEFAULT_ACTION read, now in the bank windows");
        write(24'h000100, 32'h07FF_0FF3);
        expect_response(RSP_BAD_ADDR, 24'h000100, 32'h0, "DEFAULT_ACTION write, now in the bank windows");
        read(24'h000104);
        expect_response(RSP_BAD_ADDR, 24'h000104, 32'h0, "RUNT_ACTION read, now in the bank windows");
        write(24'h000104, 32'h0040_0012);
        expect_response(RSP_BAD_ADDR, 24'h000104, 32'h0, "RUNT_ACTION write, now in the bank windows");
        read_expect(24'h000108, 32'h1, "NOVERDICT_ACTION reset");
        write_ok(24'h000108, 32'h0, "NOVERDICT_ACTION write");
        check(noverdict_forward == 1'b0, "noverdict_forward output");
        read_expect(24'h000108, 32'h0, "NOVERDICT_ACTION read");
        read_expect(24'h000118, 32'h7700_0118, "TB_SEC forwarded");
        write_ok(24'h000124, 32'h1234, "TB_SET_NS forwarded");
        read(24'h00010C);
        expect_response(RSP_BAD_ADDR, 24'h00010C, 32'h0, "unmapped core address");
        read(24'h000130);
        expect_response(RSP_BAD_ADDR, 24'h000130, 32'h0, "address past the time base");
        write(24'h001000, 32'h0);
        expect_response(RSP_BAD_ADDR, 24'h001000, 32'h0, "write to a counter");
        read(24'h001034);
        expect_response(RSP_BAD_ADDR, 24'h001034, 32'h0, "hole in a port block");
        read(24'h400000);
        expect_response(RSP_BAD_ADDR, 24'h400000, 32'h0, "far address");

        // MDIO write then read on side 1
        write_ok(24'h000140, {1'b0, 1'b1, 4'h0, 5'd3, 5'd9, 16'hBEEF}, "MDIO write");
        write(24'h000140, 32'h0);
        expect_response(RSP_REFUSED, 24'h000140, 32'h0, "MDIO command while busy");
        read_expect(24'h000144, 32'h8000_0000, "MDIO busy");
        wait (mdio_bits[1] == 64);
        wait_bridge(100);
        check(mdio_frame[1] == {32'hFFFFFFFF, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'hBEEF}, "MDIO write frame");
        check(mdio_bits[0] == 0, "other side quiet");
        mdio_bits[1] = 0;
        write_ok(24'h000140, {1'b1, 1'b1, 4'h0, 5'd3, 5'd2, 16'h0}, "MDIO read");
        wait (mdio_bits[1] == 64);
        wait_bridge(100);
        read_expect(24'h000144, 32'h0000_C0DE, "MDIO read data");

        // Capture and ring windows
        read_expect(24'h000200, 32'hC000_0200, "POLICER_INTERVAL forwarded to the capture core");
        read_expect(24'h000AFC, 32'hC000_0AFC, "last capture register forwarded");
        read_expect(24'h010000, 32'hC001_0000, "first CHANNEL_BUDGET forwarded");
        read_expect(24'h013FFC, 32'hC001_3FFC, "last CHANNEL_BUDGET forwarded");
        write_ok(24'h000404, 32'h5, "QUEUE_MAP write");
        check(capture_log.size() == 5 && capture_log[4].we && capture_log[4].addr == 24'h000404
              && capture_log[4].wdata == 32'h5, "capture write forwarded");
        read(24'h014000);
        expect_response(RSP_BAD_ADDR, 24'h014000, 32'h0, "past the channel budgets");
        read(24'h0001FC);
        expect_response(RSP_BAD_ADDR, 24'h0001FC, 32'h0, "below the capture window");
        read_expect(24'h000B00, 32'hB000_0B00, "RING_STATUS forwarded to sdram_clk");
        write_ok(24'h000C10, 32'd77, "QUEUE_LIMIT of queue 1");
        read_expect(24'h000C10, 32'd77, "QUEUE_LIMIT read back");
        read_expect(24'h000CFC, 32'hB000_0CFC, "last ring address forwarded");
        read(24'h000D00);
        expect_response(RSP_BAD_ADDR, 24'h000D00, 32'h0, "past the ring window");
        check(capture_log.size() == 5 && ring_accesses == 4, "each window reaches only its own unit");
        read(24'h000CF0);
        expect_response(RSP_BAD_ADDR, 24'h000CF0, 32'h0, "ring register that never answers times out");
        read_expect(24'h000B00, 32'hB000_0B00, "ring access after a time-out");

        // SDRAM domain in reset, and a reset under a ring access
        sdram_hold = 1'b1;
        wait_bridge(5);
        read(24'h000C04);
        expect_response(RSP_IN_RESET, 24'h000C04, 32'h0, "ring register with the SDRAM domain in reset");
        read_expect(24'h000208, 32'hC000_0208, "capture window while the SDRAM domain is in reset");
        for (int phase = 0; phase < 16; phase++) begin
            int ok_seen;
            int bad;
            sdram_hold = 1'b1;
            wait_bridge(10);
            for (int i = 0; i < 8; i++)
                read(24'h000C10);
            wait_bridge(phase);
            #((phase % 4) * 2.5);
            sdram_hold = 1'b0;
            ok_seen = 0;
            bad = 0;
            for (int i = 0; i < 8; i++) begin
                response_t r;
                while (responses.size() == 0)
                    @(posedge bridge_clk);
                r = responses.pop_front();
                if (r.status == RSP_OK)
                    ok_seen = 1;
                else if (r.status != RSP_IN_RESET || ok_seen)
                    bad++;
            end
            check(bad == 0 && ok_seen == 1, $sformatf("ring accesses around an SDRAM release, phase %0d", phase));
        end
        read(24'h000CF4);
        wait_bridge(60);
        sdram_hold = 1'b1;
        expect_response(RSP_IN_RESET, 24'h000CF4, 32'h0, "ring access cut by an SDRAM reset");
        wait_bridge(10);
        sdram_hold = 1'b0;
        wait_bridge(10);
        read_expect(24'h000B00, 32'hB000_0B00, "ring access after the cut one");

        // Bank rules
        write(24'h100000, 32'h1);
        expect_response(RSP_REFUSED, 24'h100000, 32'h0, "table write to the bank in force");
        read(24'h140000);
        expect_response(RSP_BAD_ADDR, 24'h140000, 32'h0, "table read");
        write_ok(24'h140008, 32'h1234_5678, "table write to the idle bank");
        wait_bridge(20);
        check(table_writes.size() == 1 && table_writes[0].addr == 24'h140008
              && table_writes[0].wdata == 32'h1234_5678 && table_writes[0].we, "table write forwarded");
        read_expect(24'h000044, 32'h0000_0008, "CLS_STATUS before commit");
        write_ok(24'h000040, 32'h1, "CLS_COMMIT bank 1");
        write(24'h000040, 32'h0);
        expect_response(RSP_REFUSED, 24'h000040, 32'h0, "second commit before the core took the first");
        write(24'h100004, 32'h5);
        expect_response(RSP_REFUSED, 24'h100004, 32'h0, "write to the bank just left");
        write(24'h140004, 32'h5);
        expect_response(RSP_REFUSED, 24'h140004, 32'h0, "write to the bank just committed");
        read_expect(24'h000044, 32'h0000_0109, "CLS_STATUS right after commit");
        wait (core_bank == 1'b1);
        wait_bridge(10);
        read_expect(24'h000044, 32'h0000_0103, "CLS_STATUS once the core took the commit");
        write(24'h100004, 32'h5);
        expect_response(RSP_REFUSED, 24'h100004, 32'h0, "write before the bank left is idle");
        wait_bridge(400);
        read_expect(24'h000044, 32'h0000_0107, "CLS_STATUS when the old bank is idle");
        write_ok(24'h100004, 32'h6, "write to the bank left once idle");
        write_ok(24'h130804, 32'h0040_0012, "runt action word of the bank left once idle");
        write_ok(24'h000040, 32'h1, "commit of the bank in force");
        read_expect(24'h000044, 32'h0000_0207, "CLS_STATUS after a repeated commit");
        check(table_writes.size() == 3 && table_writes[2].addr == 24'h130804
              && table_writes[2].wdata == 32'h0040_0012, "no refused write forwarded, runt word forwarded");
        check(active_bank == 1'b1, "active_bank output");

        // Core held in reset
        core_hold = 1'b1;
        wait_bridge(5);
        read(24'h000100);
        expect_response(RSP_IN_RESET, 24'h000100, 32'h0, "core access in reset");
        write(24'h100000, 32'h0);
        expect_response(RSP_IN_RESET, 24'h100000, 32'h0, "table write in reset");
        read(24'h000200);
        expect_response(RSP_IN_RESET, 24'h000200, 32'h0, "capture register with the core in reset");
        read(24'h000B00);
        expect_response(RSP_IN_RESET, 24'h000B00, 32'h0, "ring register with the core in reset");
        read_expect(24'h000014, 32'h1, "RESET_STATE core held");
        read_expect(24'h000008, 32'hA5A55A5A, "control block while core held");
        check(active_bank == 1'b1, "bank kept over a core reset");

        // Releases at four phases and over sixteen bridge cycles, with core reads
        // queued back to back, so that one decode lands on the first cycle
        for (int phase = 0; phase < 64; phase++) begin
            core_hold = 1'b1;
            wait_bridge(10);
            while (responses.size() != 0)
                void'(responses.pop_front());
            exec_core_down.delete();
            for (int i = 0; i < 12; i++)
                read(24'h000108);
            wait_bridge(phase / 4);
            #((phase % 4) * 2.5);
            core_hold = 1'b0;
            wait_bridge(400);
            begin
                int ok_seen;
                int bad;
                ok_seen = 0;
                bad = 0;
                for (int i = 0; i < 12; i++) begin
                    response_t r;
                    if (responses.size() == 0) begin
                        bad++;
                        break;
                    end
                    r = responses.pop_front();
                    if (r.status == RSP_OK) begin
                        ok_seen = 1;
                        if (r.data != 32'h1)
                            bad++;
                    end else if (r.status != RSP_IN_RESET || ok_seen) begin
                        bad++;
                    end
                    if (i < exec_core_down.size() && (exec_core_down[i] == (r.status == RSP_OK)))
                        bad++;
                    if (debug)
                        $display("  access %0d: status %0d data %h down at decode %b", i, r.status, r.data, exec_core_down[i]);
                end
                if (debug)
                    $display("phase %0d: %0d decodes, bad %0d ok_seen %0d", phase, exec_core_down.size(), bad, ok_seen);
                check(bad == 0 && (ok_seen == 1) == (0 inside {exec_core_down}),
                      $sformatf("access around release, phase %0d", phase));
            end
        end
        check(first_clear_seen, "an access decoded in the first cycle after release");

        // Core reset under an access in the crossing
        time_delay = 100;
        read(24'h000118);
        wait_bridge(30);
        core_hold = 1'b1;
        expect_response(RSP_IN_RESET, 24'h000118, 32'h0, "access cut by a core reset");
        wait_bridge(10);
        core_hold = 1'b0;
        time_delay = 2;
        wait_bridge(10);
        read_expect(24'h000118, 32'h7700_0118, "next access after the cut one");
        read_expect(24'h000108, 32'h1, "NOVERDICT_ACTION back to reset value");

        // Reset pulse issued after its own response
        response_taken_at = -1;
        core_pulse_at = -1;
        write_ok(24'h000010, 32'h1, "RESET_PULSE core");
        wait_bridge(10);
        check(response_taken_at > 0 && core_pulse_at > response_taken_at, "pulse after the response");
        read_expect(24'h000014, 32'h1, "RESET_STATE during a pulse");
        read(24'h000100);
        expect_response(RSP_IN_RESET, 24'h000100, 32'h0, "access during a pulse");
        wait_bridge(80);
        check(!core_rst_req && core_pulse_at > 0, "pulse ended");
        read_expect(24'h000014, 32'h0, "RESET_STATE after a pulse");
        read_expect(24'h000108, 32'h1, "access after a pulse");
        write_ok(24'h000010, 32'h402, "RESET_PULSE tx and rx 7");
        wait_bridge(2);
        check(tx_rst_req && rx_rst_req == 8'h80 && !core_rst_req, "pulse bits");
        wait_bridge(100);
        read_expect(24'h000018, 32'h3, "RESET_COUNT");

        // Statistics at the worst event rate on every port, with reads under way.
        // A read must return a value the counter really held, never a torn one.
        wait_bridge(50);
        clear_expected();
        start_traffic(1'b1, 1'b1);
        for (int i = 0; i < 20; i++) begin
            read(24'h001004);
            read(24'h002000);
        end
        begin
            int torn;
            torn = 0;
            for (int i = 0; i < 40; i++) begin
                response_t r;
                while (responses.size() == 0)
                    @(posedge bridge_clk);
                r = responses.pop_front();
                if (r.status != RSP_OK || r.addr != (i % 2 ? 24'h002000 : 24'h001004))
                    torn++;
                else if (i % 2 ? !(r.data inside {hits_history}) : !(r.data inside {bytes_history}))
                    torn++;
            end
            check(torn == 0, "reads under traffic give a value the counter held");
        end
        wait_bridge(3000);
        stop_traffic();
        wait_bridge(20);
        check_statistics("statistics after traffic at the worst rate, aligned");

        clear_expected();
        write_ok(24'h000010, 32'h1, "RESET_PULSE before the staggered run");
        wait_bridge(100);
        start_traffic(1'b1, 1'b0);
        wait_bridge(3000);
        stop_traffic();
        wait_bridge(20);
        check_statistics("statistics after traffic at the worst rate, staggered");

        clear_expected();
        write_ok(24'h000010, 32'h1, "RESET_PULSE before the random run");
        wait_bridge(100);
        start_traffic(1'b0, 1'b0);
        wait_bridge(3000);
        stop_traffic();
        wait_bridge(20);
        check_statistics("statistics after random traffic");

        // Counting restarts at a core reset
        write_ok(24'h000010, 32'h1, "RESET_PULSE before counting again");
        wait_bridge(100);
        clear_expected();
        check_statistics("statistics after a core reset");
        start_traffic(1'b1, 1'b0);
        wait_bridge(500);
        stop_traffic();
        wait_bridge(20);
        check_statistics("statistics counted from release");

        // A core reset of 9 ns between two bridge edges, as a chattering PLL
        // lock can give, still cuts the access in the crossing
        wait_bridge(2000);
        time_delay = 100;
        read(24'h000118);
        wait_bridge(30);
        #0.5;
        core_flash = 1'b1;
        #9;
        core_flash = 1'b0;
        expect_response(RSP_IN_RESET, 24'h000118, 32'h0, "access cut by a short core reset");
        wait_bridge(300);
        time_delay = 2;
        read_expect(24'h000118, 32'h7700_0118, "next access after the short reset");
        clear_expected();
        check_statistics("statistics restart at a short core reset");

        // Two watchdog kicks 100 ns apart both reach osc_clk. They are sent just
        // after an osc_clk edge, so that both land inside one osc cycle.
        rx_pause_percent = 0;
        for (int pair = 0; pair < 3; pair++) begin
            int flips_before;
            wait_bridge(300);
            kick_decodes.delete();
            flips_before = kick_flips;
            @(posedge osc_clk);
            write(24'h000028, 32'h0);
            write(24'h000028, 32'h0);
            expect_response(RSP_OK, 24'h000028, 32'h0, "first close kick");
            expect_response(RSP_OK, 24'h000028, 32'h0, "second close kick");
            check(kick_decodes.size() == 2 && kick_decodes[1] - kick_decodes[0] <= 12,
                  "two kicks decoded within 120 ns");
            wait_bridge(1000);
            check(kick_flips - flips_before == 2, "both kicks seen on osc_clk");
        end
        rx_pause_percent = 20;

        // Round robin and the record rate. Every queue holds credit first and
        // is answered none, then all get records at once.
        rx_pause_percent = 0;
        tx_pause_percent = 0;
        ready_percent = 100;
        for (int q = 0; q < 8; q++)
            if (q != 2)
                grant(3'(q), 20000);
        void'($value$plusargs("answer_delay=%d", answer_delay));
        wait_bridge(300);
        record_queue_order.delete();
        begin
            int     first;
            longint started;
            longint words_before;
            int     held;
            first = accepted_records;
            for (int q = 0; q < 8; q++)
                stock(3'(q), 40, 20);
            turnaround_sum = 0;
            turnarounds = 0;
            wait (accepted_records > first);
            started = bridge_cycle;
            words_before = record_word_count;

            // Register reads under the stream, each answered behind at most one record
            most_held = 0;
            for (int i = 0; i < 40; i++) begin
                wait_bridge(40);
                read_expect(24'h000008, 32'hA5A55A5A, "SCRATCH under the record stream");
            end
            wait_records(first + aborted_records + 320, 100000);
            check(accepted_records == first + 320, "every record of the stream delivered");
            if (accepted_records != first + 320)
                for (int q = 0; q < 8; q++)
                    $display("  queue %0d: %0d waiting in the ring, credit %0d", q, ring_store[q].size(), queue_credit[q]);
            begin
                real cycles;
                real words;
                cycles = real'(bridge_cycle - started);
                words  = real'(record_word_count - words_before);
                $display("record stream: %0d records of 20 words, answer delay %0d cycles, %0.3f record words per cycle (%0.1f M words/s at 100 MHz)",
                         accepted_records - first, answer_delay, words / cycles, 100.0 * words / cycles);
                $display("record stream: %0.1f cycles from a record's last word to the next request, on average",
                         real'(turnaround_sum) / real'(turnarounds));
            end
            check(most_held <= 1, $sformatf("a response waited behind %0d records", most_held));
            held = 0;
            for (int i = 0; i + 8 <= 48; i += 8) begin
                int seen [8];
                seen = '{0, 0, 0, 0, 0, 0, 0, 0};
                for (int k = 0; k < 8; k++)
                    seen[record_queue_order[i + k]]++;
                foreach (seen[q])
                    if (seen[q] != 1)
                        held++;
            end
            check(held == 0, "queues served round robin");
        end

        // Records and responses meeting at frame boundaries, with pauses on
        // both sides of the bus and answers at random delays. A meeting needs
        // a response and an answer to fall due while the builder is held, so
        // the run is repeated, up to four times, until a few have been seen.
        tx_pause_percent = 30;
        answer_delay = 0;
        answer_spread = 20;
        meetings = 0;
        for (int round = 0; round < 4 && meetings < 3; round++) begin
            int first;
            first = accepted_records + aborted_records;
            for (int q = 0; q < 8; q++)
                stock(3'(q), 10, 4 + q);
            for (int i = 0; i < 60; i++) begin
                wait_bridge($urandom_range(5, 30));
                read_expect(24'h000008, 32'hA5A55A5A, "SCRATCH among records at random delays");
            end
            wait_records(first + 80, 50000);
            check(accepted_records + aborted_records == first + 80, "every record of the mixed run delivered");
        end
        $display("responses and records meeting at a frame boundary: %0d times", meetings);
        check(meetings > 0, "a response and a record met at a frame boundary");
        answer_delay = 12;
        answer_spread = 0;
        rx_pause_percent = 20;
        tx_pause_percent = 20;
        ready_percent = 70;

        // Every committed record delivered, and credit matches what was granted and charged
        wait_bridge(200);
        begin
            int left;
            int wrong_credit;
            left = 0;
            wrong_credit = 0;
            for (int q = 0; q < 8; q++)
                if (q != 2 && longint'(queue_credit[q]) != expected_credit[q]) begin
                    $display("queue %0d credit %0d, expected %0d", q, queue_credit[q], expected_credit[q]);
                    wrong_credit++;
                end
            check(!record_settle, "no padded record left without its abort word");
            foreach (committed[q])
                left += committed[q].size();
            check(left == 0, "every committed record reached the host");
            check(wrong_credit == 0, "credit is what the host granted less what records charged");
        end

        wait_bridge(50);
        check(responses.size() == 0, "no stray responses");
        if (errors != 0)
            $fatal(1, "host_block_tb: %0d errors", errors);
        $display("host_block_tb: PASS (%0d checks)", check_number);
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "host_block_tb: time-out");
    end

endmodule
