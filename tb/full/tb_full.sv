// Capture back end at full length: ring engine, SDRAM controller and part, host block and bridge chip
module tb_full;
    import probe_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    // Planted controller fault for the failing run
    parameter int CONTROLLER_T_RCD = 3;

    // Board oscillator and the probe's PLL settings
    logic ref_clk_25 = 1'b0;
    logic tx_clk;
    logic core_clk;
    logic sdram_clk;
    logic sdram_clk_shift;
    logic pll_locked;

    initial begin
        #7.0;
        forever #20.0 ref_clk_25 = ~ref_clk_25;
    end

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(6), .CLKOS3_FPHASE(0)
    ) pll (
        .CLKI(ref_clk_25), .CLKFB(tx_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_clk), .CLKOS(core_clk), .CLKOS2(sdram_clk), .CLKOS3(sdram_clk_shift),
        .LOCK(pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Resets
    logic       bridge_clk;
    logic [3:0] bridge_por = 4'hF;
    logic       config_rst;
    logic       core_rst_req, tx_rst_req, sdram_rst_req;
    logic [7:0] rx_rst_req;
    logic       core_rst, sdram_rst;

    always_ff @(posedge bridge_clk) bridge_por <= {bridge_por[2:0], 1'b0};

    assign config_rst = bridge_por[3];

    reset_sync core_reset (.clk(core_clk), .rst_in(!pll_locked || core_rst_req), .rst_out(core_rst));
    reset_sync sdram_reset (.clk(sdram_clk), .rst_in(!pll_locked || sdram_rst_req), .rst_out(sdram_rst));

    // Capture records
    capture_word_t capture_data;
    logic          capture_valid;
    logic          capture_ready;
    logic          capture_in_reset;
    logic          source_enable = 1'b0;

    capture_source source (
        .clk(core_clk), .rst(core_rst), .enable(source_enable),
        .capture_data, .capture_valid, .capture_ready, .capture_in_reset
    );

    // Ring engine and SDRAM controller
    logic        ring_cross_req, ring_cross_we, ring_cross_ack;
    logic [23:0] ring_cross_addr;
    logic [31:0] ring_cross_wdata, ring_cross_rdata;
    logic [2:0]  ring_cross_status;
    logic [7:0][14:0] occupancy;
    logic        occupancy_toggle;
    logic        request_valid, request_ready;
    logic [2:0]  request_queue;
    logic [23:0] request_credit;
    logic        request_follows;
    logic [7:0]  queue_ready;
    logic [31:0] record_data;
    logic        record_valid, record_ready, record_last, record_source_reset;
    logic        wr_valid, wr_ready, wr_last, wr_done, wr_done_last;
    logic [22:0] wr_addr;
    logic [31:0] wr_data;
    logic        rd_valid, rd_ready, rd_data_valid;
    logic [22:0] rd_addr;
    logic [15:0] rd_tag, rd_data_tag;
    logic [31:0] rd_data;
    logic        init_done;

    ring_engine u_ring (
        .core_clk, .core_rst, .capture_data, .capture_valid, .capture_ready, .capture_in_reset,
        .ring_cross_req, .ring_cross_we, .ring_cross_addr, .ring_cross_wdata,
        .ring_cross_ack, .ring_cross_status, .ring_cross_rdata,
        .sdram_clk, .sdram_rst, .occupancy, .occupancy_toggle,
        .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_last, .wr_done, .wr_done_last,
        .rd_valid, .rd_ready, .rd_addr, .rd_tag, .rd_data_valid, .rd_data, .rd_data_tag,
        .init_done,
        .bridge_clk, .bridge_rst(config_rst), .request_valid, .request_ready, .request_queue,
        .request_credit, .request_follows, .queue_ready, .record_data, .record_valid, .record_ready,
        .record_last, .record_source_reset
    );

    logic        ram_clk, ram_cke, ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n, ram_dqm;
    logic [1:0]  ram_ba;
    logic [11:0] ram_a;
    wire  [31:0] ram_dq;

    sdram_ctrl #(.T_RCD(CONTROLLER_T_RCD)) u_sdram (
        .sdram_clk, .sdram_clk_shift, .sdram_rst,
        .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_last, .wr_done, .wr_done_last,
        .rd_valid, .rd_ready, .rd_addr, .rd_tag, .rd_data_valid, .rd_data, .rd_data_tag,
        .init_done,
        .ram_clk, .ram_cke, .ram_cs_n, .ram_ras_n, .ram_cas_n, .ram_we_n, .ram_ba, .ram_a, .ram_dqm,
        .ram_dq
    );

    sdram_model memory (
        .clk(ram_clk), .cke(ram_cke), .cs_n(ram_cs_n), .ras_n(ram_ras_n), .cas_n(ram_cas_n),
        .we_n(ram_we_n), .ba(ram_ba), .a(ram_a), .dqm(ram_dqm), .dq(ram_dq)
    );

    // Host block, bridge pins and the chip
    wire  [31:0] bridge_data;
    wire  [3:0]  bridge_be;
    logic        bridge_rxf_n, bridge_txe_n, bridge_oe_n, bridge_rd_n, bridge_wr_n;
    logic [31:0] link_data_in, link_data_out;
    logic [3:0]  link_be_in, link_be_out;
    logic        link_rxf_n, link_txe_n, link_data_oe, link_oe_n, link_rd_n, link_wr_n;
    reg_req_t    classifier_req, time_req, capture_req;

    host_block u_host (
        .bridge_clk, .config_rst,
        .bridge_data_in(link_data_in), .bridge_data_out(link_data_out), .bridge_data_oe(link_data_oe),
        .bridge_be_in(link_be_in), .bridge_be_out(link_be_out), .bridge_rxf_n(link_rxf_n),
        .bridge_txe_n(link_txe_n), .bridge_oe_n(link_oe_n), .bridge_rd_n(link_rd_n),
        .bridge_wr_n(link_wr_n), .bridge_reset_n(),
        .core_rst_req, .tx_rst_req, .sdram_rst_req, .rx_rst_req,
        .core_in_reset(core_rst), .tx_in_reset(core_rst), .sdram_in_reset(sdram_rst),
        .rx_in_reset(8'h00), .pll_locked,
        .active_bank(), .core_bank(1'b0), .bank_idle(2'b11),
        .pair_enable(), .watchdog_kick(), .watchdog_timeout(), .fault_status(8'h00),
        .relay_state(4'h0), .phy_reset_n(),
        .request_valid, .request_ready, .request_queue, .request_credit, .request_follows, .queue_ready,
        .record_data, .record_valid, .record_last, .record_ready, .record_source_reset,
        .queue_credit(),
        .core_clk, .core_rst,
        .classifier_req, .classifier_rsp('0), .time_req, .time_rsp('0), .capture_req, .capture_rsp('0),
        .ring_cross_req, .ring_cross_we, .ring_cross_addr, .ring_cross_wdata,
        .ring_cross_ack, .ring_cross_status, .ring_cross_rdata,
        .noverdict_forward(),
        .frame_end('0), .frame_end_valid(8'h00), .headers_lost('0), .headers_lost_valid(8'h00),
        .ev_forwarded(8'h00), .ev_rule_drop(8'h00), .ev_no_verdict(8'h00), .ev_tx_abort(8'h00),
        .lookup_result('0), .lookup_result_valid(1'b0),
        .mdc(), .mdio_out(), .mdio_oe(), .mdio_in(2'b11)
    );

    bridge_pins u_bridge_pins (
        .bridge_clk, .bridge_data, .bridge_be, .bridge_rxf_n, .bridge_txe_n,
        .bridge_oe_n, .bridge_rd_n, .bridge_wr_n,
        .link_data_in, .link_be_in, .link_rxf_n, .link_txe_n, .link_data_out, .link_be_out,
        .link_data_oe, .link_oe_n, .link_rd_n, .link_wr_n
    );

    bridge_chip host (
        .bridge_clk, .bridge_data, .bridge_be, .bridge_rxf_n, .bridge_txe_n,
        .bridge_oe_n, .bridge_rd_n, .bridge_wr_n
    );

    // SDRAM figures, counted once the part is initialized
    longint sdram_cycles = 0;
    longint sdram_writes = 0;
    longint sdram_reads = 0;
    longint refreshes = 0;
    longint write_waits = 0;
    longint read_waits = 0;

    always @(posedge sdram_clk) begin
        if (init_done && !sdram_rst) begin
            sdram_cycles++;
            if (wr_done)
                sdram_writes++;
            if (rd_data_valid)
                sdram_reads++;
            if (wr_valid && !wr_ready)
                write_waits++;
            if (rd_valid && !rd_ready)
                read_waits++;
        end
    end

    always @(posedge ram_clk) begin
        if (init_done && {ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n} == 4'b0001)
            refreshes++;
    end

    // Occupancy as the ring publishes it to the core (1 KB units)
    longint occupancy_words = 0;
    longint occupancy_peak = 0;
    logic   toggle_seen = 1'b0;

    always @(posedge sdram_clk) begin
        longint sum;
        toggle_seen <= occupancy_toggle;
        if (occupancy_toggle != toggle_seen) begin
            sum = 0;
            for (int q = 0; q < 8; q++)
                sum += 256 * longint'(occupancy[q]);
            occupancy_words = sum;
            if (sum > occupancy_peak)
                occupancy_peak = sum;
        end
    end

    // Event log
    int log_fd;

    task automatic figures(input string kind, input string name);
        $fdisplay(log_fd, "%s %s %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", kind, name,
                  longint'($realtime), source.offered_words, source.offered_records,
                  host.delivered_words, host.delivered_records, host.link_words,
                  sdram_writes, sdram_reads, sdram_cycles, refreshes, write_waits, read_waits,
                  occupancy_words, occupancy_peak, source.lag_max);
    endtask

    task automatic read_register(input string name, input int queue, input logic [23:0] address);
        logic [31:0] data;
        logic [2:0]  status;
        host.read_reg(address, data, status);
        $fdisplay(log_fd, "reg %s %0d %0d %0d %0d", name, queue, data, status, longint'($realtime));
    endtask

    task automatic read_ring_registers(input string when);
        $fdisplay(log_fd, "registers %s", when);
        read_register("RING_STATUS", 0, 24'h000B00);
        for (int q = 0; q < 8; q++) begin
            read_register("QUEUE_LIMIT", q, 24'h000C00 + 24'(16 * q));
            read_register("QUEUE_OCCUPANCY", q, 24'h000C04 + 24'(16 * q));
            read_register("QUEUE_PAGES", q, 24'h000C08 + 24'(16 * q));
            read_register("QUEUE_DROPS", q, 24'h000C0C + 24'(16 * q));
        end
    endtask

    function automatic bit all_delivered(input int unsigned target [8]);
        for (int q = 0; q < 8; q++)
            if (host.delivered_count[q] < longint'(target[q]))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int bench_errors();
        return source.errors + host.errors;
    endfunction

    // Run
    string       out_dir;
    string       mix;
    real         warm_us, stall_us, measure_us, settle_us, limit_us, sample_us;
    int          rate_mbps;
    longint      seed;
    int unsigned target [8];

    initial begin
        if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
        if (!$value$plusargs("mix=%s", mix)) mix = "mix";
        if (!$value$plusargs("rate_mbps=%d", rate_mbps)) rate_mbps = 1200;
        if (!$value$plusargs("warm_us=%f", warm_us)) warm_us = 1000;
        if (!$value$plusargs("stall_us=%f", stall_us)) stall_us = 0;
        if (!$value$plusargs("measure_us=%f", measure_us)) measure_us = 2000;
        if (!$value$plusargs("settle_us=%f", settle_us)) settle_us = 200;
        if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 10000;
        if (!$value$plusargs("sample_us=%f", sample_us)) sample_us = 100;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("refuse_percent=%d", host.refuse_percent)) host.refuse_percent = 0;

        log_fd = $fopen({out_dir, "/events.log"}, "w");
        source.log_fd = $fopen({out_dir, "/offered.log"}, "w");
        host.log_fd = $fopen({out_dir, "/delivered.log"}, "w");
        if (log_fd == 0 || source.log_fd == 0 || host.log_fd == 0)
            $fatal(1, "cannot open the logs in %s", out_dir);
        source.event_fd = log_fd;
        host.event_fd   = log_fd;

        source.rate_mbps    = rate_mbps;
        source.small_only   = mix == "small";
        source.random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17);
        $fdisplay(log_fd, "setting mix %s", mix);
        $fdisplay(log_fd, "setting rate_mbps %0d", rate_mbps);
        $fdisplay(log_fd, "setting stall_us %0.0f", stall_us);
        $fdisplay(log_fd, "setting seed %0d", seed);
        $fdisplay(log_fd, "setting credit_window %0d", host.credit_window);
        $fdisplay(log_fd, "setting refuse_percent %0d", host.refuse_percent);

        // Bring-up
        wait (pll_locked);
        forever begin
            logic [31:0] data;
            logic [2:0]  status;
            #1000.0;
            host.read_reg(24'h000B00, data, status);
            if (status == 3'd0 && data[0])
                break;
        end
        read_ring_registers("start");

        host.credit_on = 1'b1;
        source_enable  = 1'b1;
        figures("mark", "start");
        #(warm_us * 1000.0);
        figures("mark", "measure");

        if (stall_us > 0) begin
            // +withhold keeps the credit back for ever, for the failing run
            host.stalled  = 1'b1;
            host.withhold = $test$plusargs("withhold");
            figures("mark", "stall_start");
            #(stall_us * 1000.0);
            host.stalled = 1'b0;
            foreach (target[q]) target[q] = source.next_sequence[q];
            figures("mark", "stall_end");
            read_ring_registers("stall_end");
            while (!all_delivered(target))
                #1000.0;
            figures("mark", "stall_records_delivered");

            // Drained once every queue is back under 256 words on the occupancy bus
            while (occupancy_words != 0)
                #1000.0;
            figures("mark", "drained");
            #(settle_us * 1000.0);
        end else begin
            #(measure_us * 1000.0);
        end

        figures("mark", "stop");
        source_enable = 1'b0;
        wait (source.words.size() == 0);
        foreach (target[q]) target[q] = source.next_sequence[q];
        while (!all_delivered(target))
            #1000.0;
        #20000.0;
        figures("mark", "idle");
        read_ring_registers("end");
        $fdisplay(log_fd, "bench_errors %0d", bench_errors());
        figures("mark", "end");
        $fclose(source.log_fd);
        $fclose(host.log_fd);
        $fclose(log_fd);
        $finish;
    end

    // Samples and the run limit
    initial begin
        #1.0;
        forever begin
            #(sample_us * 1000.0);
            figures("sample", "-");
        end
    end

    initial begin
        #1.0;
        #(limit_us * 1000.0);
        figures("mark", "limit");
        $fdisplay(log_fd, "error run limit of %0.0f us reached", limit_us);
        $fflush(log_fd);
        $fatal(1, "run limit of %0.0f us reached", limit_us);
    end

endmodule
