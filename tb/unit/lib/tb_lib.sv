// Reset behaviour of the dual-clock FIFO and the event toggle, each side reset alone
module tb_lib;

    localparam int WIDTH  = 16;
    localparam int ADDR_W = 3;

    int unsigned wr_half = 4000;
    int unsigned rd_half = 5150;
    int unsigned seed    = 1;
    int          errors  = 0;
    int unsigned failures [string];

    // The first two failures of each check are printed, the rest counted
    function automatic void fail(string check, string text);
        errors++;
        failures[check] = failures.exists(check) ? failures[check] + 1 : 1;
        if (failures[check] <= 2)
            $display("FAIL %0t ps: %s: %s", $time, check, text);
    endfunction

    // Clocks
    logic wr_clk = 1'b0;
    logic rd_clk = 1'b0;
    bit   wr_clock_on = 1'b1;

    longint last_wr_edge = -1;
    longint last_rd_edge = -1;

    always @(posedge wr_clk) last_wr_edge = $time;
    always @(posedge rd_clk) last_rd_edge = $time;

    // FIFO under test
    logic             wr_rst = 1'b1;
    logic             rd_rst = 1'b1;
    logic             wr_en  = 1'b0;
    logic [WIDTH-1:0] wr_data = '0;
    logic             wr_full;
    logic [ADDR_W:0]  wr_level;
    logic             wr_in_reset;
    logic             rd_en  = 1'b0;
    logic [WIDTH-1:0] rd_data;
    logic             rd_valid;
    logic             rd_in_reset;

    async_fifo #(.WIDTH(WIDTH), .ADDR_W(ADDR_W)) fifo (.*);

    // Outputs change on their own clock only
    always @(wr_full or wr_level or wr_in_reset)
        if ($time > 0 && $time != last_wr_edge)
            fail("write side between edges", $sformatf("full %0b, level %0d, in_reset %0b",
                           wr_full, wr_level, wr_in_reset));

    always @(rd_valid or rd_in_reset or rd_data)
        if ($time > 0 && $time != last_rd_edge)
            fail("read side between edges", $sformatf("valid %0b, in_reset %0b",
                           rd_valid, rd_in_reset));

    // Writer
    // A word is {frame[8:0], index[4:0], last, 0}. The writer keeps wr_en high
    // through a reset, so the first cycle after each release carries a write.
    bit          writer_on   = 1'b0;
    int unsigned write_rate  = 100;
    int unsigned frame_id    = 0;
    int unsigned word_index  = 0;
    int unsigned frame_words = 1;
    int unsigned completed [$];
    int unsigned length_of [int unsigned];
    int unsigned frames_written = 0;
    int unsigned first_cycle_writes = 0;
    bit          wr_was_in_reset = 1'b0;

    function automatic logic [WIDTH-1:0] word_of(int unsigned frame, int unsigned index, int unsigned words);
        return {frame[8:0], index[4:0], index == words - 1, 1'b0};
    endfunction

    task automatic new_frame();
        frame_id    = (frame_id + 1) % 512;
        word_index  = 0;
        frame_words = $urandom_range(1, 12);
    endtask

    always @(posedge wr_clk) begin
        if (wr_in_reset && !wr_full)
            fail("write accepted in reset", "wr_in_reset high with wr_full low");

        if (wr_en && !wr_full) begin
            if (wr_was_in_reset)
                first_cycle_writes++;
            if (word_index == frame_words - 1) begin
                completed.push_back(frame_id);
                length_of[frame_id] = frame_words;
                frames_written++;
                new_frame();
            end else begin
                word_index++;
            end
        end

        if (wr_in_reset && word_index != 0)
            new_frame();
        wr_was_in_reset = wr_in_reset;

        wr_en   <= (writer_on || word_index != 0) && $urandom_range(99) < write_rate;
        wr_data <= word_of(frame_id, word_index, frame_words);
    end

    // Reader
    int unsigned read_rate   = 100;
    bit          reading     = 1'b0;
    int unsigned read_frame  = 0;
    int unsigned read_index  = 0;
    bit          reset_since = 1'b0;
    int unsigned frames_read = 0;
    int unsigned frames_flushed = 0;
    int unsigned first_cycle_reads = 0;
    bit          rd_was_in_reset = 1'b0;

    task automatic take(logic [WIDTH-1:0] word);
        int unsigned frame = word[15:7];
        int unsigned index = word[6:2];
        bit          last  = word[1];

        if (reading && (frame != read_frame || index != read_index)) begin
            fail("order", $sformatf("expected frame %0d word %0d, read frame %0d word %0d", read_frame, read_index, frame, index));
            reading = 1'b0;
            return;
        end
        if (!reading && index != 0) begin
            fail("order", $sformatf("frame %0d starts at word %0d", frame, index));
            return;
        end
        reading    = !last;
        read_frame = frame;
        read_index = index + 1;
        if (!last)
            return;

        if (!length_of.exists(frame) || length_of[frame] != index + 1)
            fail("content", $sformatf("frame %0d ends at word %0d but was not written so", frame, index));
        while (completed.size() != 0 && completed[0] != frame) begin
            if (!reset_since)
                fail("loss", $sformatf("frame %0d lost without a reset", completed[0]));
            void'(completed.pop_front());
            frames_flushed++;
        end
        if (completed.size() == 0)
            fail("content", $sformatf("frame %0d read but never completed", frame));
        else
            void'(completed.pop_front());
        frames_read++;
        reset_since = 1'b0;
    endtask

    always @(posedge rd_clk) begin
        if (rd_in_reset && rd_valid)
            fail("read offered in reset", "rd_in_reset high with rd_valid high");

        if (rd_en && rd_valid) begin
            if (rd_was_in_reset)
                first_cycle_reads++;
            take(rd_data);
        end

        if (rd_in_reset) begin
            reading     = 1'b0;
            reset_since = 1'b1;
        end
        rd_was_in_reset = rd_in_reset;

        rd_en <= $urandom_range(99) < read_rate;
    end

    // Domain resets, asserted between edges and released on an edge of their own clock
    task automatic reset_write(int unsigned cycles);
        #($urandom_range(1, 2 * wr_half - 1));
        wr_rst = 1'b1;
        repeat (cycles) @(posedge wr_clk);
        wr_rst <= 1'b0;
    endtask

    task automatic reset_read(int unsigned cycles);
        #($urandom_range(1, 2 * rd_half - 1));
        rd_rst = 1'b1;
        repeat (cycles) @(posedge rd_clk);
        rd_rst <= 1'b0;
    endtask

    task automatic settle(int unsigned cycles);
        repeat (cycles) @(posedge wr_clk);
        repeat (cycles) @(posedge rd_clk);
    endtask

    // Event toggle under test, source on wr_clk and destination on rd_clk
    logic src_rst   = 1'b1;
    logic dst_rst   = 1'b1;
    logic src_pulse = 1'b0;
    logic dst_pulse;
    int unsigned events_sent = 0;
    int unsigned pulses_seen = 0;

    toggle_sync toggle (
        .src_clk(wr_clk), .src_rst(src_rst), .src_pulse(src_pulse),
        .dst_clk(rd_clk), .dst_rst(dst_rst), .dst_pulse(dst_pulse)
    );

    always @(posedge rd_clk)
        if (dst_pulse)
            pulses_seen++;

    always @(dst_pulse)
        if ($time > 0 && $time != last_rd_edge)
            fail("pulse between edges", "dst_pulse changed between rd_clk edges");

    task automatic send_events(int unsigned count);
        // Four destination cycles between pulses, counted in source cycles
        int unsigned gap = (8 * rd_half) / (2 * wr_half) + 2;
        repeat (count) begin
            @(posedge wr_clk) src_pulse <= 1'b1;
            @(posedge wr_clk) src_pulse <= 1'b0;
            repeat (gap) @(posedge wr_clk);
        end
        events_sent += count;
    endtask

    task automatic reset_source(int unsigned cycles);
        #($urandom_range(1, 2 * wr_half - 1));
        src_rst = 1'b1;
        repeat (cycles) @(posedge wr_clk);
        src_rst <= 1'b0;
    endtask

    task automatic reset_destination(int unsigned cycles);
        #($urandom_range(1, 2 * rd_half - 1));
        dst_rst = 1'b1;
        repeat (cycles) @(posedge rd_clk);
        dst_rst <= 1'b0;
    endtask

    task automatic check_events(string after);
        settle(12);
        if (pulses_seen != events_sent)
            fail("events", $sformatf("%0d events sent, %0d pulses seen, after %s", events_sent, pulses_seen, after));
        pulses_seen = events_sent;
    endtask

    // Sequence
    initial begin
        int unsigned rounds = 30;

        void'($value$plusargs("wr_half=%d", wr_half));
        void'($value$plusargs("rd_half=%d", rd_half));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rounds=%d", rounds));
        void'($urandom(seed));

        fork
            forever begin
                #(wr_half);
                if (wr_clock_on)
                    wr_clk = !wr_clk;
            end
            forever begin
                #(rd_half);
                rd_clk = !rd_clk;
            end
        join_none

        // Start from reset, then plain traffic
        repeat (4) @(posedge wr_clk);
        wr_rst <= 1'b0;
        repeat (4) @(posedge rd_clk);
        rd_rst <= 1'b0;
        writer_on = 1'b1;
        write_rate = 70;
        read_rate = 60;
        settle(400);
        if (frames_read == 0)
            fail("traffic", "no frame crossed before the first reset");

        // Each side alone, both together and a stopped write clock, in mid-traffic
        for (int round = 0; round < rounds; round++) begin
            write_rate = $urandom_range(1) ? 100 : 60;
            read_rate  = $urandom_range(1) ? 100 : 60;
            case ($urandom_range(4))
                0, 1: reset_write($urandom_range(1, 30));
                2:    reset_read($urandom_range(1, 30));
                3: fork
                    reset_write($urandom_range(1, 30));
                    reset_read($urandom_range(1, 30));
                join
                4: begin
                    #($urandom_range(1, 2 * wr_half - 1));
                    wr_rst = 1'b1;
                    #($urandom_range(1, 2 * wr_half - 1));
                    wr_clock_on = 1'b0;
                    repeat ($urandom_range(5, 60)) @(posedge rd_clk);
                    if (!rd_in_reset)
                        fail("stopped clock", "read side not in reset while the write clock is stopped in reset");
                    wr_clock_on = 1'b1;
                    repeat (20) @(posedge wr_clk);
                    wr_rst <= 1'b0;
                end
            endcase
            settle($urandom_range(10, 120));
        end

        // Drain
        writer_on = 1'b0;
        read_rate = 100;
        settle(100);
        if (completed.size() != 0)
            fail("drain", $sformatf("%0d completed frames never read", completed.size()));
        if (first_cycle_writes == 0)
            fail("first cycle", "no write was accepted in the first cycle after a release");

        // Toggle: a source reset alone, then a destination reset alone, with the toggle high
        repeat (4) @(posedge wr_clk);
        src_rst <= 1'b0;
        repeat (4) @(posedge rd_clk);
        dst_rst <= 1'b0;
        settle(12);
        pulses_seen = 0;
        send_events(5);
        check_events("five events");
        reset_source(10);
        check_events("a source reset alone");
        send_events(3);
        check_events("three events");
        reset_destination(10);
        check_events("a destination reset alone");

        for (int round = 0; round < rounds; round++) begin
            case ($urandom_range(3))
                0: send_events($urandom_range(1, 5));
                1: reset_source($urandom_range(1, 20));
                2: reset_destination($urandom_range(1, 20));
                3: fork
                    reset_source($urandom_range(1, 20));
                    reset_destination($urandom_range(1, 20));
                join
            endcase
            check_events($sformatf("round %0d", round));
        end

        $display("tb_lib: clocks %0d/%0d ps, %0d frames written, %0d read, %0d flushed, %0d first-cycle writes, %0d first-cycle reads, %0d events",
                 2 * wr_half, 2 * rd_half, frames_written, frames_read, frames_flushed,
                 first_cycle_writes, first_cycle_reads, events_sent);
        foreach (failures[check])
            $display("tb_lib: %0d failures of check '%s'", failures[check], check);
        if (errors == 0)
            $display("tb_lib: PASS");
        $finish;
    end

endmodule
