// Unit testbench of sdram_ctrl against sdram_model
module tb_sdram;

    timeunit 1ns;
    timeprecision 1ps;

    // Planted faults, one per build
`ifdef FAULT_TRCD
    localparam int T_RCD = 2;
`else
    localparam int T_RCD = 3;
`endif
`ifdef FAULT_TRP
    localparam int T_RP = 2;
`else
    localparam int T_RP = 3;
`endif
`ifdef FAULT_TRAS
    localparam int T_RAS = 4;
`else
    localparam int T_RAS = 6;
`endif
`ifdef FAULT_TWR
    localparam int T_WR = 1;
`else
    localparam int T_WR = 2;
`endif
`ifdef FAULT_TRFC
    localparam int T_RFC = 6;
`else
    localparam int T_RFC = 8;
`endif
`ifdef FAULT_REFRESH
    localparam int REFRESH_CYCLES = 2000;
`else
    localparam int REFRESH_CYCLES = 1800;
`endif
`ifdef FAULT_CAS
    localparam int CAS_LATENCY = 2;
`else
    localparam int CAS_LATENCY = 3;
`endif
`ifdef FAULT_TURNAROUND
    localparam int READ_TO_WRITE = 3;
`else
    localparam int READ_TO_WRITE = 7;
`endif
`ifdef FAULT_POWER_UP
    localparam int POWER_UP_CYCLES = 1000;
`else
    localparam int POWER_UP_CYCLES = 12800;
`endif
`ifdef FAULT_TRC
    localparam real PART_T_RC = 75.0;
`else
    localparam real PART_T_RC = 60.0;
`endif

    // Clocks
    // sdram_clk_shift stands for the PLL output 3.2 ns behind sdram_clk.
    logic sdram_clk = 1'b0;
    logic sdram_clk_shift = 1'b0;
    logic sdram_rst = 1'b1;

    always #4.0 sdram_clk = ~sdram_clk;

    initial begin
        #3.2;
        forever #4.0 sdram_clk_shift = ~sdram_clk_shift;
    end

    // Controller
    logic        wr_valid = 1'b0;
    logic        wr_ready;
    logic [22:0] wr_addr = '0;
    logic [31:0] wr_data = '0;
    logic        wr_last = 1'b0;
    logic        wr_done;
    logic        wr_done_last;
    logic        rd_valid = 1'b0;
    logic        rd_ready;
    logic [22:0] rd_addr = '0;
    logic [15:0] rd_tag = '0;
    logic        rd_data_valid;
    logic [31:0] rd_data;
    logic [15:0] rd_data_tag;
    logic        init_done;

    logic        ram_clk, ram_cke, ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n, ram_dqm;
    logic [1:0]  ram_ba;
    logic [11:0] ram_a;
    wire  [31:0] ram_dq;

    sdram_ctrl #(
        .CAS_LATENCY(CAS_LATENCY), .T_RCD(T_RCD), .T_RP(T_RP), .T_RAS(T_RAS), .T_WR(T_WR), .T_RFC(T_RFC),
        .READ_TO_WRITE(READ_TO_WRITE), .POWER_UP_CYCLES(POWER_UP_CYCLES), .REFRESH_CYCLES(REFRESH_CYCLES)
    ) dut (
        .sdram_clk, .sdram_clk_shift, .sdram_rst,
        .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_last, .wr_done, .wr_done_last,
        .rd_valid, .rd_ready, .rd_addr, .rd_tag, .rd_data_valid, .rd_data, .rd_data_tag,
        .init_done,
        .ram_clk, .ram_cke, .ram_cs_n, .ram_ras_n, .ram_cas_n, .ram_we_n, .ram_ba, .ram_a, .ram_dqm, .ram_dq
    );

    // Direct commands
    // The testbench can take the command pins for one cycle to send a sequence
    // the controller never would.
    logic        direct = 1'b0;
    logic [3:0]  direct_command = 4'b0111;
    logic [1:0]  direct_ba = '0;
    logic [11:0] direct_a = '0;

    logic        model_cs_n, model_ras_n, model_cas_n, model_we_n;
    logic [1:0]  model_ba;
    logic [11:0] model_a;

    assign {model_cs_n, model_ras_n, model_cas_n, model_we_n} =
        direct ? direct_command : {ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n};
    assign model_ba = direct ? direct_ba : ram_ba;
    assign model_a  = direct ? direct_a : ram_a;

    sdram_model #(.CAS_LATENCY(3), .T_RC(PART_T_RC)) memory (
        .clk(ram_clk), .cke(ram_cke), .cs_n(model_cs_n), .ras_n(model_ras_n), .cas_n(model_cas_n),
        .we_n(model_we_n), .ba(model_ba), .a(model_a), .dqm(ram_dqm), .dq(ram_dq)
    );

    // Results
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10)
            $display("ERROR at %0t ns: %s", $realtime, message);
    endtask

    // Write traffic
    // write_mode: 0 idle, 1 random addresses, 2 ring pages at write_rate, 3 one record
    int          write_mode = 0;
    real         write_rate = 1.0;
    real         write_credit = 0.0;
    int          record_left = 0;
    int          record_queue = 0;
    logic [22:0] queue_write [8];
    logic [22:0] queue_done [8];
    logic [22:0] queue_read [8];
    int          next_page = 0;
    int          single_record_words = 0;

    logic [31:0] shadow [int unsigned];
    logic [22:0] page_trail [8][$];
    logic [22:0] last_done;
    logic [22:0] random_done [$];
    logic [22:0] random_address;
    int          random_run = 0;

    typedef struct {
        logic [22:0] addr;
        logic        last;
        int          queue;
        longint      cycle;
    } write_entry_t;

    write_entry_t writes_in_flight [$];

    longint cycle = 0;
    longint words_written = 0;
    longint words_read = 0;

    function automatic logic [22:0] new_page();
        logic [22:0] page;
        page = 23'(next_page) << 14;
        next_page = (next_page + 37) % 512;
        return page;
    endfunction

    function automatic logic [22:0] fresh_random_address();
        logic [22:0] candidate;
        do
            candidate = 23'($urandom);
        while (shadow.exists(candidate));
        return candidate;
    endfunction

    always @(posedge sdram_clk) begin
        cycle <= cycle + 1;

        if (wr_valid && wr_ready) begin
            write_entry_t entry;
            entry.addr  = wr_addr;
            entry.last  = wr_last;
            entry.queue = record_queue;
            entry.cycle = cycle;
            writes_in_flight.push_back(entry);
            shadow[wr_addr] = wr_data;
            if (write_mode >= 2) begin
                queue_write[record_queue] = wr_addr + 1'b1;
                if (queue_write[record_queue][13:0] == 14'd0) begin
                    queue_write[record_queue] = new_page();
                    page_trail[record_queue].push_back(queue_write[record_queue]);
                end
                record_left--;
            end else if (write_mode == 1) begin
                random_run--;
                random_address = random_address + 1'b1;
            end
            if (write_mode == 3)
                single_record_words--;
            write_credit = write_credit - 1.0;
        end

        if (write_mode >= 2 && write_credit < 64.0)
            write_credit = write_credit + write_rate;

        // Next word to offer
        wr_valid <= 1'b0;
        case (write_mode)
            1: begin
                if (random_run <= 0 || shadow.exists(random_address)) begin
                    random_address = fresh_random_address();
                    random_run     = 1 + $urandom_range(0, 3) * $urandom_range(0, 12);
                end
                wr_valid <= $urandom_range(0, 7) != 0;
                wr_addr  <= random_address;
                wr_data  <= $urandom;
                wr_last  <= random_run == 1;
            end
            2, 3: begin
                if (record_left == 0 && (write_mode == 2 || single_record_words > 0)) begin
                    record_queue = $urandom_range(0, 7);
                    record_left  = write_mode == 3 ? single_record_words
                                 : ($urandom_range(0, 3) == 0 ? 4 + $urandom_range(16, 380) : 20);
                end
                if (record_left > 0 && write_credit >= 1.0) begin
                    wr_valid <= 1'b1;
                    wr_addr  <= queue_write[record_queue];
                    wr_data  <= $urandom;
                    wr_last  <= record_left == 1;
                end
            end
            default: ;
        endcase
    end

    // Write completions, in acceptance order
    longint single_record_done_cycle = 0;

    always @(posedge sdram_clk) begin
        if (wr_done) begin
            if (writes_in_flight.size() == 0) begin
                fail("wr_done with no write outstanding");
            end else begin
                write_entry_t entry;
                entry = writes_in_flight.pop_front();
                if (wr_done_last !== entry.last)
                    fail($sformatf("wr_done_last %b for the word at %h, expected %b", wr_done_last, entry.addr, entry.last));
                if (write_mode == 1)
                    random_done.push_back(entry.addr);
                else
                    queue_done[entry.queue] = entry.addr + 1'b1;
                if (entry.last && write_mode == 3)
                    single_record_done_cycle = cycle;
                last_done = entry.addr;
                words_written++;
            end
        end
    end

    // Read traffic
    // read_mode: 0 idle, 1 random finished writes, 2 ring queues as fast as accepted
    int          read_mode = 0;
    int          read_queue = 0;
    int          read_chunk = 0;
    logic [15:0] next_tag = '0;

    typedef struct {
        logic [15:0] tag;
        logic [31:0] data;
        logic [22:0] addr;
    } read_entry_t;

    read_entry_t reads_in_flight [$];

    // +corrupt plants a wrong expectation on the thousandth read
    bit corrupt = 1'b0;

    initial corrupt = $test$plusargs("corrupt");
    logic [22:0] read_pick;
    bit          read_have;

    always @(posedge sdram_clk) begin
        if (rd_valid && rd_ready) begin
            read_entry_t entry;
            entry.tag  = rd_tag;
            entry.addr = rd_addr;
            entry.data = shadow[rd_addr];
            reads_in_flight.push_back(entry);
            next_tag = next_tag + 1'b1;
            if (read_mode == 2) begin
                queue_read[read_queue] = rd_addr + 1'b1;
                if (queue_read[read_queue][13:0] == 14'd0)
                    queue_read[read_queue] = queue_done_page(read_queue);
                read_chunk--;
            end
        end

        rd_valid  <= 1'b0;
        read_have = 1'b0;
        case (read_mode)
            1: begin
                if (random_done.size() > 0 && $urandom_range(0, 1) == 0) begin
                    read_pick = random_done[$urandom_range(0, random_done.size() - 1)];
                    read_have = 1'b1;
                end
            end
            2: begin
                for (int i = 0; i < 8 && (read_chunk <= 0 || queue_read[read_queue] == queue_done[read_queue]); i++) begin
                    read_queue = (read_queue + 1) % 8;
                    read_chunk = 8 + $urandom_range(0, 400);
                end
                if (queue_read[read_queue] != queue_done[read_queue] && read_chunk > 0) begin
                    read_pick = queue_read[read_queue];
                    read_have = 1'b1;
                end
            end
            default: ;
        endcase
        if (read_have) begin
            rd_valid <= 1'b1;
            rd_addr  <= read_pick;
            rd_tag   <= next_tag;
        end
    end

    // The read pointer follows the writer onto its next page, as a ring would
    function automatic logic [22:0] queue_done_page(input int queue);
        if (page_trail[queue].size() == 0)
            return queue_done[queue];
        return page_trail[queue].pop_front();
    endfunction

    // Read data, in acceptance order
    always @(posedge sdram_clk) begin
        if (rd_data_valid) begin
            if (reads_in_flight.size() == 0) begin
                fail("read data with no read outstanding");
            end else begin
                read_entry_t entry;
                entry = reads_in_flight.pop_front();
                if (corrupt && words_read == 1000)
                    entry.data[0] = ~entry.data[0];
                if (rd_data_tag !== entry.tag)
                    fail($sformatf("read tag %h, expected %h", rd_data_tag, entry.tag));
                if (rd_data !== entry.data)
                    fail($sformatf("read %h from %h, expected %h", rd_data, entry.addr, entry.data));
                words_read++;
            end
        end
    end

    // Pins while held in reset
    // The pin registers take the reset state at the first clock edge after
    // sdram_rst rises. At time zero the reset has no rising edge and the
    // registers settle one edge later still, so the check waits two edges.
    int reset_edges = 0;

    always @(posedge sdram_clk)
        reset_edges <= sdram_rst ? reset_edges + 1 : 0;

    always @(negedge sdram_clk) begin
        if (sdram_rst && reset_edges >= 2) begin
            if (ram_cke !== 1'b0 || ram_cs_n !== 1'b1 || ram_dqm !== 1'b1 || dut.dq_oe_q !== 1'b0)
                fail("pins not idle while sdram_rst is held");
            if (wr_ready !== 1'b0 || rd_ready !== 1'b0)
                fail("a port is ready while sdram_rst is held");
        end
    end

    // Refresh spacing after power-up, as the part sees it
    realtime last_refresh = 0.0;
    realtime longest_refresh_gap = 0.0;
    int      refreshes = 0;

    always @(posedge ram_clk) begin
        if (ram_cke === 1'b1 && {model_cs_n, model_ras_n, model_cas_n, model_we_n} === 4'b0001) begin
            if (init_done && last_refresh > 0.0 && $realtime - last_refresh > longest_refresh_gap)
                longest_refresh_gap = $realtime - last_refresh;
            last_refresh = $realtime;
            refreshes++;
        end
        if (!init_done)
            last_refresh = 0.0;
    end

    // Phases
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge sdram_clk);
    endtask

    task automatic drain(input int limit);
        int waited;
        waited = 0;
        while ((writes_in_flight.size() != 0 || reads_in_flight.size() != 0 || wr_valid || rd_valid)
               && waited < limit) begin
            @(posedge sdram_clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("traffic did not drain in %0d cycles", limit));
    endtask

    task automatic start_ring();
        for (int q = 0; q < 8; q++) begin
            queue_write[q] = new_page();
            queue_done[q]  = queue_write[q];
            queue_read[q]  = queue_write[q];
            page_trail[q].delete();
        end
        record_left = 0;
    endtask

    task automatic wait_init();
        int waited;
        waited = 0;
        while (!init_done && waited < POWER_UP_CYCLES + 200) begin
            if (wr_ready !== 1'b0 || rd_ready !== 1'b0)
                fail("a port is ready before init_done");
            @(posedge sdram_clk);
            waited++;
        end
        if (!init_done)
            fail("init_done never rose");
        $display("INFO init_done after %0d cycles", waited);
    endtask

    longint window_start;
    longint written_start;
    longint read_start;
    real    write_gbps, read_gbps, efficiency;
    longint latency;
    int     window_cycles;

    initial begin
        if (!$value$plusargs("window=%d", window_cycles))
            window_cycles = 200000;

        // Reset and power-up
        wait_cycles(20);
        sdram_rst <= 1'b0;
        wait_init();

`ifdef FAULT_ROW
        @(negedge sdram_clk);
        direct         = 1'b1;
        direct_command = 4'b0101;
        direct_ba      = 2'd2;
        direct_a       = 12'h010;
        @(negedge sdram_clk);
        direct         = 1'b0;
        wait_cycles(20);
`endif

        // Random addresses, both directions
        write_mode = 1;
        read_mode  = 1;
        wait_cycles(30000);
        write_mode = 0;
        read_mode  = 0;
        drain(2000);
        $display("INFO random traffic: %0d words written, %0d read", words_written, words_read);

        // Backlog, as after a host stall
        start_ring();
        write_rate = 1.0;
        write_mode = 2;
        wait_cycles(100000);

        // Capture at 1.2 Gb/s and reads as fast as they are taken
        write_rate = 0.3;
        read_mode  = 2;
        wait_cycles(2000);
        window_start  = cycle;
        written_start = words_written;
        read_start    = words_read;
        wait_cycles(window_cycles);
        write_gbps = real'(words_written - written_start) * 32.0 * 0.125 / real'(cycle - window_start);
        read_gbps  = real'(words_read - read_start) * 32.0 * 0.125 / real'(cycle - window_start);
        efficiency = (write_gbps + read_gbps) / 4.0;
        $display("INFO window %0d cycles: writes %0.3f Gb/s, reads %0.3f Gb/s, total %0.3f Gb/s, efficiency %0.1f %%",
                 cycle - window_start, write_gbps, read_gbps, write_gbps + read_gbps, 100.0 * efficiency);
        if (write_gbps < 1.19)
            fail($sformatf("writes ran at %0.3f Gb/s, below 1.2", write_gbps));
        if (write_gbps + read_gbps < 2.4)
            fail($sformatf("writes plus reads ran at %0.3f Gb/s, below 2.4", write_gbps + read_gbps));

        // One record beside a busy read stream waits for its 10 us
        write_mode = 0;
        wait_cycles(3000);
        single_record_words = 20;
        single_record_done_cycle = 0;
        record_left = 0;
        write_credit = 64.0;
        write_mode = 3;
        wait_cycles(2);
        latency = cycle;
        wait_cycles(3000);
        if (single_record_done_cycle == 0) begin
            fail("the lone record was never written");
        end else begin
            latency = single_record_done_cycle - latency;
            $display("INFO lone record beside a busy read stream: last word done after %0d cycles", latency);
            if (latency < 1200 || latency > 1450)
                fail($sformatf("lone record done after %0d cycles, expected 1,250 to 1,450", latency));
        end
        write_mode = 0;
        read_mode  = 0;
        drain(5000);

        // One read on an idle controller
        begin
            longint issued;
            read_mode = 1;
            random_done.delete();
            random_done.push_back(last_done);
            issued = cycle;
            while (reads_in_flight.size() == 0) @(posedge sdram_clk);
            read_mode = 0;
            while (reads_in_flight.size() != 0 && cycle - issued < 100) @(posedge sdram_clk);
            $display("INFO lone read on an idle controller: data after %0d cycles", cycle - issued);
            if (cycle - issued > 30)
                fail($sformatf("lone read took %0d cycles", cycle - issued));
        end
        drain(1000);

        // Reset in mid-traffic, then an access right after it ends
        write_mode = 1;
        read_mode  = 1;
        wait_cycles(3000);
        #1.3;
        sdram_rst = 1'b1;
        write_mode = 0;
        read_mode  = 0;
        wait_cycles(50);
        writes_in_flight.delete();
        reads_in_flight.delete();
        random_done.delete();
        shadow.delete();
        @(negedge sdram_clk);
        sdram_rst = 1'b0;
        write_mode = 1;
        wait_init();
        read_mode = 1;
        wait_cycles(10000);
        write_mode = 0;
        read_mode  = 0;
        drain(2000);

        $display("INFO %0d words written, %0d read and checked in all", words_written, words_read);
        $display("INFO %0d refreshes, longest gap %0.1f ns", refreshes, longest_refresh_gap);
        if (errors != 0) begin
            $display("FAIL sdram: %0d errors", errors);
            $fatal(1, "sdram unit testbench failed");
        end
        $display("PASS sdram: %0d words written, %0d read, writes %0.3f Gb/s and reads %0.3f Gb/s (%0.1f %% of peak), lone record %0d cycles",
                 words_written, words_read, write_gbps, read_gbps, 100.0 * efficiency, latency);
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "FAIL sdram: time-out");
    end

endmodule
