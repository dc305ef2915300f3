// Behavioural stand-in for the SDRAM controller: in-order per direction, batched, with knobs
module ring_memory #(
    parameter int BATCH      = 64,
    parameter int WAIT_LIMIT = 1250
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [22:0] wr_addr,
    input  logic [31:0] wr_data,
    input  logic        wr_last,
    output logic        wr_done,
    output logic        wr_done_last,

    input  logic        rd_valid,
    output logic        rd_ready,
    input  logic [22:0] rd_addr,
    input  logic [15:0] rd_tag,
    output logic        rd_data_valid,
    output logic [31:0] rd_data,
    output logic [15:0] rd_data_tag,

    output logic        init_done
);

    // Knobs, set by the testbench
    int  ready_percent   = 100;
    int  turn_gap        = 10;
    int  refresh_period  = 1950;
    int  refresh_cycles  = 9;
    int  read_latency    = 6;
    int  write_latency   = 3;
    int  latency_spread  = 0;
    int  init_cycles     = 40;
    bit  hold_writes     = 0;
    bit  hold_reads      = 0;
    bit  hold_release    = 0;
    int  release_budget  = 0;
    int  read_budget     = 0;
    // Accepting the read at gate_after closes the gate, and rd_ready stays low until the
    // testbench clears gate_reads.
    bit  gate_reads      = 0;
    longint gate_after   = -1;
    int  errors          = 0;
    longint words_written = 0;
    longint words_read    = 0;

    typedef struct {
        logic [22:0] addr;
        logic [31:0] data;
        logic        last;
        longint      time_in;
    } write_t;

    typedef struct {
        logic [22:0] addr;
        logic [15:0] tag;
        longint      time_in;
    } read_t;

    typedef struct {
        longint      due;
        logic        last;
    } write_done_t;

    typedef struct {
        longint      due;
        logic [31:0] data;
        logic [15:0] tag;
    } read_done_t;

    logic [31:0]  mem [int];
    write_t       write_queue [$];
    read_t        read_queue [$];
    write_done_t  write_dones [$];
    read_done_t   read_dones [$];

    longint now;
    bit     reading;
    int     batch;
    int     gap;
    int     refresh_timer;
    int     init_timer;

    function automatic int spread();
        return latency_spread == 0 ? 0 : $urandom_range(latency_spread);
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_queue.delete();
            read_queue.delete();
            write_dones.delete();
            read_dones.delete();
            mem.delete();
            wr_ready      <= 1'b0;
            rd_ready      <= 1'b0;
            wr_done       <= 1'b0;
            wr_done_last  <= 1'b0;
            rd_data_valid <= 1'b0;
            rd_data       <= '0;
            rd_data_tag   <= '0;
            init_done     <= 1'b0;
            init_timer    = 0;
            reading       = 0;
            batch         = 0;
            gap           = 0;
            refresh_timer = 0;
        end else begin
            now++;

            // Acceptance
            if (wr_valid && wr_ready)
                write_queue.push_back('{wr_addr, wr_data, wr_last, now});
            if (rd_valid && rd_ready) begin
                read_queue.push_back('{rd_addr, rd_tag, now});
                if (longint'(rd_addr) == gate_after) begin
                    gate_reads = 1;
                    gate_after = -1;
                end
            end
            wr_ready <= init_done && write_queue.size() < 128 && $urandom_range(99) < ready_percent;
            rd_ready <= init_done && read_queue.size() < 128 && $urandom_range(99) < ready_percent
                        && !gate_reads;
            init_timer++;
            if (init_timer >= init_cycles)
                init_done <= 1'b1;

            // Service, one word per cycle in batches
            refresh_timer++;
            if (gap > 0) begin
                gap--;
            end else if (refresh_timer >= refresh_period) begin
                refresh_timer = 0;
                gap = refresh_cycles;
            end else begin
                bit current_empty;
                bit other_waiting;
                bit other_starved;
                current_empty = reading ? read_queue.size() == 0 : write_queue.size() == 0;
                other_waiting = reading ? write_queue.size() != 0 : read_queue.size() != 0;
                other_starved = reading ? (other_waiting && now - write_queue[0].time_in > WAIT_LIMIT)
                                        : (other_waiting && now - read_queue[0].time_in > WAIT_LIMIT);
                if (other_waiting && (current_empty || batch >= BATCH || other_starved)) begin
                    reading = !reading;
                    batch   = 0;
                    gap     = turn_gap;
                end else if (!current_empty) begin
                    if (batch >= BATCH)
                        batch = 0;
                    batch++;
                    if (reading) begin
                        read_t command;
                        logic [31:0] data;
                        command = read_queue.pop_front();
                        if (mem.exists(int'(command.addr))) begin
                            data = mem[int'(command.addr)];
                        end else begin
                            $fatal(1, "FAIL memory: read of unwritten word %h (tag %h)", command.addr, command.tag);
                        end
                        words_read++;
                        read_dones.push_back('{now + read_latency + spread(), data, command.tag});
                    end else begin
                        write_t command;
                        command = write_queue.pop_front();
                        mem[int'(command.addr)] = command.data;
                        words_written++;
                        write_dones.push_back('{now + write_latency + spread(), command.last});
                    end
                end
            end

            // Completions, in order per direction
            wr_done       <= 1'b0;
            wr_done_last  <= 1'b0;
            rd_data_valid <= 1'b0;
            if (!hold_writes && write_dones.size() != 0 && write_dones[0].due <= now) begin
                write_done_t done;
                done = write_dones.pop_front();
                wr_done      <= 1'b1;
                wr_done_last <= done.last;
            end
            // With reads held, read_budget lets that many completions through
            if ((!hold_reads || read_budget > 0) && read_dones.size() != 0 && read_dones[0].due <= now) begin
                bit is_release;
                is_release = !read_dones[0].tag[15] && read_dones[0].tag[14];
                if (!(hold_release && is_release && release_budget == 0)) begin
                    read_done_t done;
                    done = read_dones.pop_front();
                    if (hold_release && is_release)
                        release_budget--;
                    if (hold_reads)
                        read_budget--;
                    rd_data_valid <= 1'b1;
                    rd_data       <= done.data;
                    rd_data_tag   <= done.tag;
                end
            end
        end
    end

    // Reads waiting behind a held completion
    function automatic int reads_waiting();
        return read_dones.size() + read_queue.size();
    endfunction

    function automatic bit release_waiting();
        return read_dones.size() != 0 && !read_dones[0].tag[15] && read_dones[0].tag[14];
    endfunction

    function automatic bit idle();
        return write_queue.size() == 0 && read_queue.size() == 0
               && write_dones.size() == 0 && read_dones.size() == 0;
    endfunction

endmodule
