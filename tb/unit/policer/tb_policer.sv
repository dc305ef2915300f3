// Policer unit testbench: random offers and host accesses, every event logged for check.py
`timescale 1ns/1ps
module tb_policer;
    import probe_pkg::*;

    localparam logic [23:0] INTERVAL_ADDR = 24'h000200;
    localparam logic [23:0] BUDGET_BASE   = 24'h010000;
    localparam int          HOT           = 8;
    localparam int          ALIAS_CHANNEL = 4000;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        offer_valid = 1'b0;
    logic        offer_ready;
    logic [11:0] offer_channel = '0;
    logic [13:0] offer_length = '0;
    logic        result_valid;
    logic        result_admit;
    logic [7:0]  result_interval;
    logic        cleared;
    reg_req_t    reg_req = '0;
    reg_rsp_t    reg_rsp;

    always #4 clk = ~clk;

    capture_policer dut (.*);

    // ------------------------------------------------------------------
    // Event log

    int      log_file;
    longint  cycle = 0;
    longint  offer_start;
    longint  req_cycle;
    reg_req_t last_req;
    logic [7:0] last_tag = '0;
    logic    last_cleared = 1'b0;
    int      tag_changes = 0;

    always @(posedge clk) begin
        if (rst)
            $fwrite(log_file, "X %0d\n", cycle);
        if (dut.tag !== last_tag)
            tag_changes++;
        if (dut.tag !== last_tag || rst)
            $fwrite(log_file, "T %0d %0d\n", cycle, dut.tag);
        last_tag = dut.tag;
        if (cleared && !last_cleared)
            $fwrite(log_file, "C %0d\n", cycle);
        last_cleared = cleared;
        if (offer_valid && offer_ready)
            $fwrite(log_file, "O %0d %0d %0d %0d\n", cycle, offer_start, offer_channel, offer_length);
        if (result_valid)
            $fwrite(log_file, "D %0d %0d %0d\n", cycle, result_admit, result_interval);
        if (reg_rsp.ack)
            $fwrite(log_file, "G %0d %0d %0d %06x %08x %0d %08x\n", cycle, req_cycle, last_req.we,
                    last_req.addr, last_req.wdata, reg_rsp.status, reg_rsp.rdata);
        if (dut.budget_we && dut.rmw_write && dut.budget_waddr == dut.op_channel)
            $fwrite(log_file, "M %0d %0d\n", cycle, dut.op_channel);
        if (dut.reg_state == dut.REG_BUDGET_WRITE)
            $fwrite(log_file, "H %0d\n", cycle);
        cycle++;
        if (cycle > 64'd2_000_000)
            $fatal(1, "FAIL testbench ran past its cycle limit");
    end

    // ------------------------------------------------------------------
    // Drivers

    task automatic offer(input int channel, input int length);
        @(negedge clk);
        offer_valid   = 1'b1;
        offer_channel = 12'(channel);
        offer_length  = 14'(length);
        offer_start   = cycle;
        do @(posedge clk); while (!offer_ready);
        @(negedge clk);
        offer_valid = 1'b0;
    endtask

    // Offers back to back: the next one is presented in the cycle after acceptance
    task automatic burst(input int channel, input int count, input int max_length);
        for (int i = 0; i < count; i++) begin
            if (i == 0) @(negedge clk);
            offer_valid   = 1'b1;
            offer_channel = 12'(channel);
            offer_length  = 14'($urandom_range(max_length, 1));
            offer_start   = cycle;
            do @(posedge clk); while (!offer_ready);
            #1;
        end
        offer_valid = 1'b0;
    endtask

    logic        bus_busy = 1'b0;

    task automatic access(input logic we, input logic [23:0] addr, input logic [31:0] wdata);
        int waited;
        while (bus_busy) @(negedge clk);
        bus_busy = 1'b1;
        @(negedge clk);
        reg_req   = '{req: 1'b1, we: we, addr: addr, wdata: wdata};
        last_req  = reg_req;
        req_cycle = cycle;
        @(negedge clk);
        reg_req.req = 1'b0;
        waited = 0;
        do begin
            @(posedge clk);
            if (++waited > 64)
                $fatal(1, "FAIL no answer to the access of %06x", addr);
        end while (!reg_rsp.ack);
        bus_busy = 1'b0;
    endtask

    task automatic write_budget(input int channel, input logic [31:0] value);
        access(1'b1, BUDGET_BASE + 24'(channel * 4), value);
    endtask

    task automatic random_offer(input int exclude);
        int channel;
        channel = $urandom_range(99) < 70 ? $urandom_range(HOT - 1) : $urandom_range(4095);
        if (channel == exclude)
            channel = 1;
        if ($urandom_range(99) < 20)
            burst(channel, $urandom_range(8, 2), 1518);
        else
            offer(channel, $urandom_range(99) < 90 ? $urandom_range(1518, 60) : $urandom_range(16383, 1));
        repeat ($urandom_range(12)) @(negedge clk);
    endtask

    task automatic random_host();
        int pick;
        pick = $urandom_range(99);
        if (pick < 60)
            write_budget($urandom_range(HOT - 1), $urandom_range(20000));
        else if (pick < 80)
            write_budget($urandom_range(4095), $urandom);
        else
            access(1'b0, BUDGET_BASE + 24'($urandom_range(4095) * 4), '0);
        repeat ($urandom_range(60, 5)) @(negedge clk);
    endtask

    // A budget write whose RAM write falls in the cycle of the count write of
    // an offer on the same channel
    task automatic meet(input int channel);
        fork
            offer(channel, $urandom_range(1518, 60));
            begin
                do @(posedge clk); while (!(offer_valid && offer_ready && offer_channel == 12'(channel)));
                repeat (5) @(negedge clk);
                reg_req   = '{req: 1'b1, we: 1'b1, addr: BUDGET_BASE + 24'(channel * 4), wdata: $urandom_range(20000)};
                last_req  = reg_req;
                req_cycle = cycle;
                bus_busy  = 1'b1;
                @(negedge clk);
                reg_req.req = 1'b0;
                do @(posedge clk); while (!reg_rsp.ack);
                bus_busy = 1'b0;
            end
        join
        repeat (10) @(negedge clk);
    endtask

    // A budget write whose decode falls in an accept cycle and has to wait
    task automatic collide(input int channel);
        fork
            begin
                @(negedge clk);
                offer(channel, 100);
            end
            access(1'b1, BUDGET_BASE + 24'(channel * 4), $urandom_range(20000));
        join
        repeat (10) @(negedge clk);
    endtask

    // Reset release with a register read in the first cycle after it
    task automatic release_with_read(input logic [23:0] addr);
        @(negedge clk);
        rst       = 1'b0;
        bus_busy  = 1'b1;
        reg_req   = '{req: 1'b1, we: 1'b0, addr: addr, wdata: '0};
        last_req  = reg_req;
        req_cycle = cycle;
        @(negedge clk);
        reg_req.req = 1'b0;
        do @(posedge clk); while (!reg_rsp.ack);
        bus_busy = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Sequence

    int seed;

    initial begin
        string log_name;
        int    alias_start;
        if (!$value$plusargs("log=%s", log_name))
            $fatal(1, "FAIL no +log given");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        log_file = $fopen(log_name, "w");
        if (log_file == 0)
            $fatal(1, "FAIL cannot open %s", log_name);

        // Reset, then offers and a register read during the clear
        repeat (3) @(negedge clk);
        fork
            release_with_read(INTERVAL_ADDR);
            begin
                wait (!rst);
                for (int i = 0; i < 30; i++)
                    random_offer(-1);
            end
            begin
                wait (!rst);
                for (int i = 0; i < 10; i++)
                    write_budget(i, 3000 + 1000 * i);
            end
        join
        wait (cleared);

        // Register map
        $fwrite(log_file, "S %0d registers\n", cycle);
        access(1'b0, INTERVAL_ADDR, '0);
        access(1'b1, INTERVAL_ADDR, 9);
        access(1'b1, INTERVAL_ADDR, 0);
        access(1'b1, INTERVAL_ADDR, 1_000_001);
        access(1'b1, INTERVAL_ADDR, 32'hFFFF_FFFF);
        access(1'b1, INTERVAL_ADDR, 1_000_000);
        access(1'b0, INTERVAL_ADDR, '0);
        access(1'b1, INTERVAL_ADDR, 20);
        access(1'b0, INTERVAL_ADDR, '0);
        access(1'b1, 24'h000204, 1);
        access(1'b0, 24'h000204, 0);
        access(1'b1, 24'h014000, 1);
        access(1'b0, 24'h00FFFC, 0);
        access(1'b1, BUDGET_BASE + 24'd1, 5);
        write_budget(4095, 32'hFFFF_FFFF);
        access(1'b0, BUDGET_BASE + 24'(4095 * 4), '0);
        access(1'b0, BUDGET_BASE + 24'(HOT * 4), '0);

        // Hot channels, then random traffic with host writes beside it
        for (int c = 0; c < HOT; c++)
            write_budget(c, $urandom_range(12000, 1500));
        write_budget(ALIAS_CHANNEL, 1000);
        access(1'b1, INTERVAL_ADDR, 10);
        $fwrite(log_file, "S %0d traffic\n", cycle);
        fork
            for (int i = 0; i < 2500; i++)
                random_offer(ALIAS_CHANNEL);
            for (int i = 0; i < 400; i++)
                random_host();
        join

        // Requests that meet on one channel
        $fwrite(log_file, "S %0d meet\n", cycle);
        for (int i = 0; i < 20; i++) begin
            meet($urandom_range(HOT - 1));
            collide($urandom_range(HOT - 1));
        end

        // An idle channel across 256 intervals of 10 us
        $fwrite(log_file, "S %0d alias\n", cycle);
        write_budget(ALIAS_CHANNEL, 1000);
        @(negedge clk);
        wait (dut.tag != last_tag);
        offer(ALIAS_CHANNEL, 900);
        alias_start = tag_changes;
        while (tag_changes < alias_start + 256)
            random_offer(ALIAS_CHANNEL);
        $fwrite(log_file, "S %0d alias_check\n", cycle);
        offer(ALIAS_CHANNEL, 200);

        // Core reset in mid-traffic, then an access in the first cycle after it
        $fwrite(log_file, "S %0d reset\n", cycle);
        fork
            for (int i = 0; i < 20; i++)
                random_offer(-1);
            begin
                repeat (40) @(negedge clk);
                rst = 1'b1;
                repeat (2) @(negedge clk);
                release_with_read(BUDGET_BASE + 24'(ALIAS_CHANNEL * 4));
            end
        join
        for (int i = 0; i < 20; i++)
            random_offer(-1);
        wait (cleared);
        access(1'b0, INTERVAL_ADDR, '0);
        access(1'b1, INTERVAL_ADDR, 10);
        for (int i = 0; i < 300; i++)
            random_offer(-1);

        repeat (20) @(negedge clk);
        $fwrite(log_file, "END %0d\n", cycle);
        $fclose(log_file);
        $display("TB DONE %0d cycles", cycle);
        $finish;
    end

endmodule
