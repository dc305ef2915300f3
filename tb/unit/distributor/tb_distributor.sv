// Distributor unit testbench: offers, occupancy and host accesses, every event logged for check.py
`timescale 1ns/1ps
module tb_distributor;
    import probe_pkg::*;

    localparam logic [23:0] MAP_BASE = 24'h000400;
    localparam logic [23:0] RED_BASE = 24'h000800;

    logic             clk = 1'b0;
    logic             rst = 1'b1;
    logic             offer_valid = 1'b0;
    logic             offer_ready;
    logic [7:0]       offer_hash = '0;
    logic [7:0][14:0] occupancy = '0;
    logic             result_valid;
    logic [2:0]       result_queue;
    logic             result_drop;
    logic [23:0]      result_occupancy;
    logic [15:0]      result_random;
    reg_req_t         reg_req = '0;
    reg_rsp_t         reg_rsp;

    always #4 clk = ~clk;

    capture_distributor dut (.*);

    // ------------------------------------------------------------------
    // Event log

    int       log_file;
    longint   cycle = 0;
    longint   offer_start;
    longint   req_cycle;
    reg_req_t last_req;
    logic [7:0][14:0] last_occupancy = '0;

    always @(posedge clk) begin
        if (rst)
            $fwrite(log_file, "X %0d\n", cycle);
        for (int q = 0; q < QUEUES; q++)
            if (occupancy[q] != last_occupancy[q] || rst)
                $fwrite(log_file, "Q %0d %0d %0d\n", cycle, q, occupancy[q]);
        last_occupancy = occupancy;
        if (offer_valid && offer_ready)
            $fwrite(log_file, "O %0d %0d %0d\n", cycle, offer_start, offer_hash);
        if (result_valid)
            $fwrite(log_file, "D %0d %0d %0d %0d %0d\n", cycle, result_queue, result_drop,
                    result_occupancy, result_random);
        if (reg_rsp.ack)
            $fwrite(log_file, "G %0d %0d %0d %06x %08x %0d %08x\n", cycle, req_cycle, last_req.we,
                    last_req.addr, last_req.wdata, reg_rsp.status, reg_rsp.rdata);
        cycle++;
        if (cycle > 64'd1_000_000)
            $fatal(1, "FAIL testbench ran past its cycle limit");
    end

    // ------------------------------------------------------------------
    // Drivers

    logic bus_busy = 1'b0;

    task automatic present(input int hash);
        offer_valid = 1'b1;
        offer_hash  = 8'(hash);
        offer_start = cycle;
        do @(posedge clk); while (!offer_ready);
        #1;
        offer_valid = 1'b0;
    endtask

    task automatic offer(input int hash);
        @(negedge clk);
        present(hash);
    endtask

    // Offers held back to back, each presented in the cycle after the last acceptance
    task automatic burst(input int count);
        @(negedge clk);
        for (int i = 0; i < count; i++)
            present($urandom_range(255));
    endtask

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

    task automatic set_red(input int queue, input int low, input int high, input int prob);
        access(1'b1, RED_BASE + 24'(queue * 16), low);
        access(1'b1, RED_BASE + 24'(queue * 16 + 4), high);
        access(1'b1, RED_BASE + 24'(queue * 16 + 8), prob);
    endtask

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

    task automatic read_all();
        for (int q = 0; q < QUEUES; q++)
            for (int f = 0; f < 4; f++)
                access(1'b0, RED_BASE + 24'(q * 16 + f * 4), '0);
    endtask

    // Occupancy moves at random, a few queues at a time
    task automatic wander(input int cycles, input int top);
        for (int i = 0; i < cycles; i++) begin
            @(negedge clk);
            if ($urandom_range(15) == 0)
                occupancy[$urandom_range(7)] = 15'($urandom_range(top));
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence

    int seed;

    initial begin
        string log_name;
        if (!$value$plusargs("log=%s", log_name))
            $fatal(1, "FAIL no +log given");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        log_file = $fopen(log_name, "w");
        if (log_file == 0)
            $fatal(1, "FAIL cannot open %s", log_name);

        // First values of the LFSR after reset, and the reset state of the registers
        repeat (3) @(negedge clk);
        release_with_read(MAP_BASE + 24'(37 * 4));
        $fwrite(log_file, "S %0d first\n", cycle);
        for (int i = 0; i < 3; i++)
            offer($urandom_range(255));
        for (int i = 0; i < 256; i++)
            access(1'b0, MAP_BASE + 24'(i * 4), '0);
        read_all();
        access(1'b1, RED_BASE + 24'h0C, 5);
        access(1'b0, RED_BASE + 24'h80, 0);
        access(1'b1, 24'h000A00, 0);
        access(1'b0, MAP_BASE + 24'd2, 0);
        access(1'b0, 24'h0003FC, 0);

        // The worked example at 256 times its size, first record after a reset
        $fwrite(log_file, "S %0d example\n", cycle);
        rst = 1'b1;
        repeat (2) @(negedge clk);
        release_with_read(RED_BASE);
        set_red(0, 256_000, 768_000, 128);
        occupancy[0] = 15'd2000;
        repeat (2) @(negedge clk);
        for (int i = 0; i < 200; i++)
            offer(8);

        // The first record after a reset lands exactly on the edge of the ramp,
        // R x (MAX - MIN) = 4,643 x 367 just above (Q - MIN) x P x 256 = 256 x 26 x 256
        $fwrite(log_file, "S %0d edge\n", cycle);
        rst = 1'b1;
        repeat (2) @(negedge clk);
        release_with_read(RED_BASE + 24'h50);
        set_red(5, 0, 367, 26);
        occupancy[5] = 15'd1;
        repeat (2) @(negedge clk);
        offer(5);

        // Ramps as a queue fills, and empty ramps
        $fwrite(log_file, "S %0d ramp\n", cycle);
        set_red(1, 100 * 256, 300 * 256, 255);
        set_red(2, 300 * 256, 200 * 256, 200);
        set_red(3, 250 * 256, 250 * 256, 255);
        set_red(4, 0, 24'hFFFFFF, 255);
        for (int level = 0; level < 420; level += 2) begin
            occupancy[1] = 15'(level);
            occupancy[2] = 15'(level);
            occupancy[3] = 15'(level);
            occupancy[4] = 15'(level * 78);
            for (int i = 0; i < 4; i++)
                offer(1 + 8 * i);
            for (int q = 2; q <= 4; q++)
                offer(q);
        end

        // Random thresholds, map writes and occupancy beside back-to-back offers
        $fwrite(log_file, "S %0d random\n", cycle);
        fork
            for (int i = 0; i < 600; i++) begin
                if ($urandom_range(3) == 0)
                    burst($urandom_range(12, 2));
                else
                    offer($urandom_range(255));
                repeat ($urandom_range(10)) @(negedge clk);
            end
            for (int i = 0; i < 150; i++) begin
                int pick;
                pick = $urandom_range(99);
                if (pick < 30)
                    access(1'b1, MAP_BASE + 24'($urandom_range(255) * 4), $urandom);
                else if (pick < 70)
                    access(1'b1, RED_BASE + 24'($urandom_range(7) * 16 + $urandom_range(2) * 4),
                           $urandom_range(99) < 50 ? $urandom_range(32767 * 256) : $urandom);
                else
                    access(1'b0, RED_BASE + 24'($urandom_range(7) * 16 + $urandom_range(3) * 4), '0);
                repeat ($urandom_range(40)) @(negedge clk);
            end
            wander(30000, 32767);
        join
        read_all();

        // Core reset in mid-traffic: the map stays, registers and LFSR start again
        $fwrite(log_file, "S %0d reset\n", cycle);
        fork
            burst(30);
            begin
                repeat (50) @(negedge clk);
                rst = 1'b1;
                repeat (2) @(negedge clk);
                release_with_read(MAP_BASE + 24'(5 * 4));
            end
        join
        $fwrite(log_file, "S %0d first\n", cycle);
        for (int i = 0; i < 3; i++)
            offer($urandom_range(255));
        for (int i = 0; i < 256; i++)
            access(1'b0, MAP_BASE + 24'(i * 4), '0);
        read_all();
        for (int i = 0; i < 100; i++)
            offer($urandom_range(255));

        repeat (20) @(negedge clk);
        $fwrite(log_file, "END %0d\n", cycle);
        $fclose(log_file);
        $display("TB DONE %0d cycles", cycle);
        $finish;
    end

endmodule
