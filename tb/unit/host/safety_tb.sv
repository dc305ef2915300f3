// safety_monitor with host_block: watchdog with a stopped bridge clock, faults and recovery
`timescale 1ns/1ps
module safety_tb;
    import probe_pkg::*;

    int errors = 0;
    int wrong  = 0;
    int check_number = 0;

    // Clocks; the bridge clock can be stopped
    logic bridge_run = 1'b1;
    logic bridge_clk = 1'b0;
    logic core_clk   = 1'b0;
    logic osc_clk    = 1'b0;

    always #5 if (bridge_run) bridge_clk = !bridge_clk; else bridge_clk = 1'b0;
    always #4 core_clk = !core_clk;
    always #206.6 osc_clk = !osc_clk;

    logic config_rst = 1'b0;
    logic pll_locked = 1'b1;
    logic core_beat_run = 1'b1;

    // Heartbeats every 128 cycles of their clocks
    logic       core_heartbeat = 1'b0;
    logic       bridge_heartbeat = 1'b0;
    logic [6:0] core_divider = '0;
    logic [6:0] bridge_divider = '0;

    always @(posedge core_clk) begin
        core_divider <= core_divider + 1'b1;
        if (core_divider == 0 && core_beat_run)
            core_heartbeat <= !core_heartbeat;
    end

    always @(posedge bridge_clk) begin
        bridge_divider <= bridge_divider + 1'b1;
        if (bridge_divider == 0)
            bridge_heartbeat <= !bridge_heartbeat;
    end

    // host_block with idle core side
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
    logic             active_bank;
    logic [3:0]       pair_enable;
    logic             watchdog_kick;
    logic [15:0]      watchdog_timeout;
    logic [7:0]       fault_status;
    logic [1:0]       phy_reset_n;
    logic             record_ready;
    logic [7:0][23:0] queue_credit;
    reg_req_t         classifier_req;
    reg_req_t         time_req;
    reg_req_t         capture_req;
    logic             request_valid;
    logic [2:0]       request_queue;
    logic [23:0]      request_credit;
    logic             request_follows;
    logic             ring_cross_req;
    logic             ring_cross_we;
    logic [23:0]      ring_cross_addr;
    logic [31:0]      ring_cross_wdata;
    logic             noverdict_forward;
    logic [1:0]       mdc;
    logic [1:0]       mdio_out;
    logic [1:0]       mdio_oe;
    logic [7:0]       fwd_stall = '0;
    logic [3:0]       relay_n;
    logic [3:0]       relay_state;

    host_block host (
        .bridge_clk, .config_rst, .bridge_data_in, .bridge_data_out, .bridge_data_oe,
        .bridge_be_in, .bridge_be_out, .bridge_rxf_n, .bridge_txe_n, .bridge_oe_n,
        .bridge_rd_n, .bridge_wr_n, .bridge_reset_n, .core_rst_req, .tx_rst_req,
        .sdram_rst_req, .rx_rst_req,
        .core_in_reset(config_rst), .tx_in_reset(config_rst), .sdram_in_reset(config_rst),
        .rx_in_reset({8{config_rst}}), .pll_locked, .active_bank,
        .core_bank(1'b0), .bank_idle(2'b10), .pair_enable, .watchdog_kick, .watchdog_timeout,
        .fault_status, .relay_state, .phy_reset_n, .request_valid, .request_ready(1'b0), .request_queue, .request_credit,
        .request_follows,
        .record_data(32'h0), .record_valid(1'b0), .record_last(1'b0), .record_ready,
        .record_source_reset(config_rst), .queue_credit, .core_clk, .core_rst(config_rst),
        .classifier_req, .classifier_rsp('0), .time_req, .time_rsp('0),
        .capture_req, .capture_rsp('0), .ring_cross_req, .ring_cross_we, .ring_cross_addr,
        .ring_cross_wdata, .ring_cross_ack(1'b0), .ring_cross_status(3'd0), .ring_cross_rdata(32'h0),
        .noverdict_forward,
        .frame_end('0), .frame_end_valid('0), .headers_lost('0), .headers_lost_valid('0),
        .ev_forwarded('0), .ev_rule_drop('0), .ev_no_verdict('0), .ev_tx_abort('0),
        .lookup_result('0), .lookup_result_valid(1'b0),
        .mdc, .mdio_out, .mdio_oe, .mdio_in(2'b11)
    );

    safety_monitor monitor (
        .osc_clk, .config_rst, .pll_locked, .core_heartbeat, .bridge_heartbeat,
        .watchdog_kick, .watchdog_timeout, .pair_enable, .fwd_stall,
        .relay_n, .relay_state, .fault_status
    );

    // Bridge pins
    wire  [31:0] pad_data;
    wire  [3:0]  pad_be;
    logic        pad_rxf_n = 1'b1;
    logic        pad_txe_n = 1'b1;
    logic        pad_oe_n;
    logic        pad_rd_n;
    logic        pad_wr_n;
    logic [31:0] chip_data = '0;

    assign pad_data = pad_oe_n ? 'z : chip_data;
    assign pad_be   = pad_oe_n ? 'z : 4'hF;

    bridge_pins pins (
        .bridge_clk, .bridge_data(pad_data), .bridge_be(pad_be), .bridge_rxf_n(pad_rxf_n),
        .bridge_txe_n(pad_txe_n), .bridge_oe_n(pad_oe_n), .bridge_rd_n(pad_rd_n), .bridge_wr_n(pad_wr_n),
        .link_data_in(bridge_data_in), .link_be_in(bridge_be_in), .link_rxf_n(bridge_rxf_n),
        .link_txe_n(bridge_txe_n), .link_data_out(bridge_data_out), .link_be_out(bridge_be_out),
        .link_data_oe(bridge_data_oe), .link_oe_n(bridge_oe_n), .link_rd_n(bridge_rd_n), .link_wr_n(bridge_wr_n)
    );

    // Bridge chip model, responses only
    logic [31:0] to_probe [$];
    logic [31:0] to_host [$];
    logic [31:0] response_data [$];
    logic [2:0]  response_status [$];

    always @(posedge bridge_clk) begin
        if (!pad_rxf_n && !pad_rd_n)
            void'(to_probe.pop_front());
        if (!pad_txe_n && !pad_wr_n)
            to_host.push_back(pad_data);
        if (to_host.size() >= 2) begin
            response_status.push_back(to_host[0][26:24]);
            void'(to_host.pop_front());
            response_data.push_back(to_host.pop_front());
        end
        #1;
        pad_rxf_n <= to_probe.size() == 0;
        pad_txe_n <= 1'b0;
        chip_data <= to_probe.size() > 0 ? to_probe[0] : 32'h0;
    end

    task automatic check(input logic ok, input string what);
        check_number++;
        if (check_number == wrong)
            ok = !ok;
        if (!ok) begin
            $display("%t: %s failed", $time, what);
            errors++;
        end
    endtask

    task automatic access(input logic write, input logic [23:0] addr, input logic [31:0] data,
                          output logic [31:0] result);
        int waited = 0;
        to_probe.push_back({write ? 4'h1 : 4'h2, 4'h0, addr});
        if (write)
            to_probe.push_back(data);
        while (response_data.size() == 0 && waited < 10000) begin
            @(posedge bridge_clk);
            waited++;
        end
        if (response_data.size() == 0) begin
            $display("%t: no response for %h", $time, addr);
            errors++;
            result = 'x;
        end else begin
            if (response_status.pop_front() != RSP_OK) begin
                $display("%t: access to %h refused", $time, addr);
                errors++;
            end
            result = response_data.pop_front();
        end
    endtask

    logic [31:0] value;

    task automatic write(input logic [23:0] addr, input logic [31:0] data);
        access(1'b1, addr, data, value);
    endtask

    task automatic read_expect(input logic [23:0] addr, input logic [31:0] data, input string what);
        logic [31:0] result;
        access(1'b0, addr, 32'h0, result);
        check(result === data, $sformatf("%s (read %h)", what, result));
    endtask

    // Time taken for relays to leave the inline position
    task automatic expect_release(input logic [3:0] pairs, input realtime limit, input string what);
        realtime start;
        start = $realtime;
        while ((relay_n & pairs) != pairs && $realtime - start < limit)
            #100;
        check((relay_n & pairs) == pairs, $sformatf("%s within %0.0f us", what, limit / 1000.0));
        $display("%s: released after %0.1f us", what, ($realtime - start) / 1000.0);
    endtask

    task automatic recover(input logic [3:0] pairs, input string what);
        write(24'h00002C, 32'hFF);
        write(24'h000020, 32'h0);
        write(24'h000020, {28'h0, pairs});
        #5us;
        check(relay_n == ~pairs && relay_state == pairs, what);
        read_expect(24'h000030, {28'h0, pairs}, {what, ", RELAY_STATE"});
    endtask

    realtime last_kick;

    initial begin
        void'($value$plusargs("wrong=%d", wrong));
        #1;
        config_rst = 1'b1;
        #2us;
        config_rst = 1'b0;
        #20us;
        check(relay_n == 4'hF, "relays released after configuration");

        // Enable, then keep the watchdog alive for 3 ms
        write(24'h000020, 32'hF);
        #5us;
        check(relay_n == 4'h0 && relay_state == 4'hF, "relays inline once enabled");
        write(24'h000024, 32'd2);
        for (int i = 0; i < 4; i++) begin
            #900us;
            write(24'h000028, 32'h0);
            last_kick = $realtime;
        end
        check(relay_n == 4'h0, "kicked watchdog holds the relays inline");

        // Bridge clock stops: no kicks, no bridge heartbeat. The lost clock
        // releases the relays first, and the watchdog still expires on time.
        bridge_run = 1'b0;
        expect_release(4'hF, 1000us, "bridge clock stopped");
        check(fault_status[3] && !fault_status[2], "bridge clock fault alone at first");
        #(last_kick + 1900us - $realtime);
        check(!fault_status[2], "watchdog quiet before its timeout");
        #200us;
        check(fault_status[2], "watchdog expired with the bridge clock stopped");
        #100us;
        bridge_run = 1'b1;
        #2us;

        // Recovery: kick, clear, re-enable
        write(24'h000028, 32'h0);
        #20us;
        read_expect(24'h000020, 32'h0, "PAIR_ENABLE cleared by the fault");
        read_expect(24'h00002C, 32'h0C, "FAULT_STATUS after the watchdog");
        check(relay_n == 4'hF, "relays stay released until re-enabled");
        write(24'h000024, 32'd0);
        recover(4'hF, "re-enabled after the watchdog");

        // Stall on direction 5 releases pair 2 only
        fwd_stall[5] = 1'b1;
        expect_release(4'h4, 1000us, "forwarding stall of pair 2");
        #20us;
        check(relay_n == 4'h4, "other pairs stay inline");
        read_expect(24'h000020, 32'hB, "PAIR_ENABLE bit 2 cleared");
        fwd_stall[5] = 1'b0;
        #20us;
        read_expect(24'h00002C, 32'h40, "FAULT_STATUS stall bit");
        write(24'h00002C, 32'hFF);
        write(24'h000020, 32'hF);
        #5us;
        check(relay_n == 4'h0, "pair 2 back inline");

        // PLL lock lost
        pll_locked = 1'b0;
        expect_release(4'hF, 1000us, "PLL lock lost");
        #10us;
        pll_locked = 1'b1;
        #10us;
        read_expect(24'h00002C, 32'h01, "FAULT_STATUS PLL bit");
        recover(4'hF, "re-enabled after relock");

        // Core heartbeat stops
        core_beat_run = 1'b0;
        expect_release(4'hF, 1000us, "core heartbeat lost");
        write(24'h000020, 32'hF);
        #20us;
        check(relay_n == 4'hF, "enable during a fault does not arm");
        core_beat_run = 1'b1;
        #100us;
        recover(4'hF, "re-enabled after the heartbeat returned");

        if (errors != 0)
            $fatal(1, "safety_tb: %0d errors", errors);
        $display("safety_tb: PASS (%0d checks)", check_number);
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "safety_tb: time-out");
    end

endmodule
