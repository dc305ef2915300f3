// SDRAM controller for the queue rings on an 8M x 32 SDR part. Writes and reads wait in
// their own FIFOs and go out in batches of up to 64 words, one direction at a time and in
// order within each direction. Every bank keeps its row open until another row of it is
// needed or a refresh closes all rows, which suits the rings' sequential pages. A word
// whose column follows the previous one inside the same burst of eight rides on that
// burst, so the command bus stays free for row commands.
module sdram_ctrl #(
    parameter int CAS_LATENCY     = 3,
    parameter int T_RCD           = 3,
    parameter int T_RP            = 3,
    parameter int T_RAS           = 6,
    parameter int T_RC            = 8,
    parameter int T_RRD           = 2,
    parameter int T_WR            = 2,
    parameter int T_RFC           = 8,
    parameter int T_MRD           = 2,
    parameter int READ_TO_WRITE   = 7,
    parameter int POWER_UP_CYCLES = 12800,
    parameter int INIT_REFRESHES  = 8,
    parameter int REFRESH_CYCLES  = 1800,
    parameter int BATCH_WORDS     = 64,
    parameter int AGE_LIMIT       = 1250
) (
    input  logic        sdram_clk,
    input  logic        sdram_clk_shift,
    input  logic        sdram_rst,

    // Ring engine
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

    output logic        init_done,

    // Pins
    output logic        ram_clk,
    output logic        ram_cke,
    output logic        ram_cs_n,
    output logic        ram_ras_n,
    output logic        ram_cas_n,
    output logic        ram_we_n,
    output logic [1:0]  ram_ba,
    output logic [11:0] ram_a,
    output logic        ram_dqm,
    inout  wire  [31:0] ram_dq
);

    // Commands as {CS#, RAS#, CAS#, WE#}
    localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
    localparam logic [3:0] CMD_NOP       = 4'b0111;
    localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
    localparam logic [3:0] CMD_READ      = 4'b0101;
    localparam logic [3:0] CMD_WRITE     = 4'b0100;
    localparam logic [3:0] CMD_TERMINATE = 4'b0110;
    localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
    localparam logic [3:0] CMD_REFRESH   = 4'b0001;
    localparam logic [3:0] CMD_MODE      = 4'b0000;

    localparam int BURST = 8;

    // Burst length 8, sequential, CAS latency from the parameter, burst writes
    localparam logic [11:0] MODE_WORD = {5'b00000, 3'(CAS_LATENCY), 4'b0011};

    // A READ in the command register reaches the part one cycle later, its data
    // is sampled by the I/O cell four cycles after that and appears on Q0 the
    // cycle after, so the capture pipeline is CAS latency plus three long.
    localparam int READ_CAPTURE = CAS_LATENCY + 3;

    typedef enum logic [2:0] {
        POWER_UP,
        INIT_PRECHARGE,
        INIT_REFRESH,
        INIT_MODE,
        RUN
    } mode_t;

    // Request FIFOs
    // Each entry carries the cycle it arrived in, so the age of the oldest word is exact.
    localparam int WRITE_W = 1 + 23 + 32 + 11;
    localparam int READ_W  = 16 + 23 + 11;

    logic [10:0] now;
    logic        write_push, read_push;
    logic        write_pop, read_pop;
    logic        write_empty, write_full, read_empty, read_full;
    logic [WRITE_W-1:0] write_head;
    logic [READ_W-1:0]  read_head;
    logic [6:0]  write_count, read_count;

    assign wr_ready   = init_done && !write_full;
    assign rd_ready   = init_done && !read_full;
    assign write_push = wr_valid && wr_ready;
    assign read_push  = rd_valid && rd_ready;

    sdram_fifo #(.WIDTH(WRITE_W), .ADDR_W(6)) write_fifo (
        .clk(sdram_clk), .rst(sdram_rst),
        .push(write_push), .push_data({wr_last, wr_addr, wr_data, now}),
        .pop(write_pop), .head(write_head), .empty(write_empty), .full(write_full)
    );

    sdram_fifo #(.WIDTH(READ_W), .ADDR_W(6)) read_fifo (
        .clk(sdram_clk), .rst(sdram_rst),
        .push(read_push), .push_data({rd_tag, rd_addr, now}),
        .pop(read_pop), .head(read_head), .empty(read_empty), .full(read_full)
    );

    // Occupancy runs a cycle behind, which only delays a batch decision. Pushes
    // and pops are counted apart to keep the pop, a late signal, off the adders.
    logic [6:0] write_pushed, write_popped, read_pushed, read_popped;

    always_ff @(posedge sdram_clk or posedge sdram_rst) begin
        if (sdram_rst) begin
            now          <= '0;
            write_pushed <= '0;
            write_popped <= '0;
            read_pushed  <= '0;
            read_popped  <= '0;
            write_count  <= '0;
            read_count   <= '0;
        end else begin
            now <= now + 1'b1;
            if (write_push) write_pushed <= write_pushed + 1'b1;
            if (write_pop)  write_popped <= write_popped + 1'b1;
            if (read_push)  read_pushed  <= read_pushed + 1'b1;
            if (read_pop)   read_popped  <= read_popped + 1'b1;
            write_count <= write_pushed - write_popped;
            read_count  <= read_pushed - read_popped;
        end
    end

    // Head of each FIFO, decoded
    // Address bits: row 22:11, bank 10:9, column 8:0. A page's consecutive rows
    // fall in consecutive banks.
    logic        write_head_last;
    logic [22:0] write_head_addr;
    logic [31:0] write_head_data;
    logic [10:0] write_head_stamp;
    logic [15:0] read_head_tag;
    logic [22:0] read_head_addr;
    logic [10:0] read_head_stamp;

    assign {write_head_last, write_head_addr, write_head_data, write_head_stamp} = write_head;
    assign {read_head_tag, read_head_addr, read_head_stamp} = read_head;

    // Direction and batches
    logic       dir_write;
    logic [6:0] batch_count;
    logic       write_aged, read_aged;
    logic       other_ready;
    logic       current_empty;
    logic       load, switch_dir;

    always_ff @(posedge sdram_clk or posedge sdram_rst) begin
        if (sdram_rst) begin
            write_aged <= 1'b0;
            read_aged  <= 1'b0;
        end else begin
            write_aged <= !write_empty && 11'(now - write_head_stamp) >= 11'(AGE_LIMIT - 1);
            read_aged  <= !read_empty && 11'(now - read_head_stamp) >= 11'(AGE_LIMIT - 1);
        end
    end

    assign current_empty = dir_write ? write_empty : read_empty;

    always_comb begin
        if (dir_write)
            other_ready = !read_empty && (read_count >= 7'(BATCH_WORDS) || read_aged || write_empty);
        else
            other_ready = !write_empty && (write_count >= 7'(BATCH_WORDS) || write_aged || read_empty);
    end

    // Stage: the next word to go out
    logic        stage_valid;
    logic        stage_write;
    logic [1:0]  stage_bank;
    logic [11:0] stage_row;
    logic [8:0]  stage_col;
    logic [31:0] stage_data;
    logic        stage_last;
    logic [15:0] stage_tag;
    logic        stage_seq;
    logic        stage_hit;
    logic        stage_check;
    logic        stage_armed;
    logic        stage_row_open;
    logic [3:0]  stage_col_wait;
    logic        stage_col_ok;

    logic [22:0] head_addr;
    logic [1:0]  head_bank;
    logic [11:0] head_row;
    logic [8:0]  head_col;

    assign head_addr = dir_write ? write_head_addr : read_head_addr;
    assign head_row  = head_addr[22:11];
    assign head_bank = head_addr[10:9];
    assign head_col  = head_addr[8:0];

    logic same_row;

    assign same_row = head_bank == stage_bank && head_row == stage_row;

    // Bank state
    mode_t       mode;
    logic [3:0]  bank_open;
    logic [11:0] bank_row [4];
    logic [3:0]  act_wait [4];
    logic [3:0]  pre_wait [4];
    logic [3:0]  rrd_wait;
    logic [3:0]  write_wait;
    logic [2:0]  write_left;
    logic [2:0]  read_left;
    logic [1:0]  write_bank;
    logic        issued_last;
    logic        refresh_pending;

    // Command choice
    logic        issue;
    logic        issue_command;
    logic        do_activate, do_precharge, do_precharge_all, do_refresh, do_terminate;
    logic [3:0]  act_ok, pre_ok;
    logic        rrd_ok;
    logic        write_ok;

    always_comb begin
        issue            = 1'b0;
        issue_command    = 1'b0;
        do_activate      = 1'b0;
        do_precharge     = 1'b0;
        do_precharge_all = 1'b0;
        do_refresh       = 1'b0;
        do_terminate     = 1'b0;

        if (mode == RUN) begin
            if (refresh_pending) begin
                if (bank_open != 4'b0) begin
                    if (&pre_ok)
                        do_precharge_all = 1'b1;
                end else if (&act_ok) begin
                    do_refresh = 1'b1;
                end
            end else if (stage_armed) begin
                if (stage_seq && issued_last) begin
                    issue = 1'b1;
                end else if (stage_hit) begin
                    if (stage_col_ok && (!stage_write || write_ok)) begin
                        issue         = 1'b1;
                        issue_command = 1'b1;
                    end
                end else if (bank_open[stage_bank]) begin
                    do_precharge = pre_ok[stage_bank];
                end else begin
                    do_activate = act_ok[stage_bank] && rrd_ok;
                end
            end

            // A read burst that nobody continues is cut, to free the bus early
            if (read_left != 0 && !issue && !do_activate && !do_precharge && !do_precharge_all && !do_refresh)
                do_terminate = 1'b1;
        end
    end

    // load_gate is the batch rule a cycle ahead, so a stale other_ready can only
    // let a batch run on into the next one.
    logic load_gate;
    logic batch_room;

    assign load = load_gate && !current_empty && (!stage_valid || issue);
    assign switch_dir = mode == RUN && !stage_valid && other_ready
                     && (batch_count == 7'(BATCH_WORDS) || current_empty);
    assign write_pop = load && dir_write;
    assign read_pop  = load && !dir_write;

    // Pin registers
    logic        cke_q;
    logic [3:0]  cmd_q;
    logic [1:0]  ba_q;
    logic [11:0] a_q;
    logic        dqm_q;
    logic [31:0] dq_out_q;
    logic        dq_oe_q;
    logic [31:0] dq_in;

    // Initialization
    logic [13:0] init_count;
    logic [3:0]  init_refreshes;
    logic [10:0] refresh_timer;

    // Read return
    logic [READ_CAPTURE:0] read_pipe_valid;
    logic [15:0]           read_pipe_tag [READ_CAPTURE + 1];

    logic write_beat, read_beat;

    assign write_beat = issue && stage_write;
    assign read_beat  = issue && !stage_write;

    always_ff @(posedge sdram_clk or posedge sdram_rst) begin
        if (sdram_rst) begin
            mode            <= POWER_UP;
            init_count      <= '0;
            init_refreshes  <= '0;
            init_done       <= 1'b0;
            refresh_timer   <= '0;
            refresh_pending <= 1'b0;
            cke_q           <= 1'b0;
            cmd_q           <= CMD_INHIBIT;
            ba_q            <= '0;
            a_q             <= '0;
            dqm_q           <= 1'b1;
            dq_out_q        <= '0;
            dq_oe_q         <= 1'b0;
            dir_write       <= 1'b1;
            batch_count     <= '0;
            batch_room      <= 1'b1;
            load_gate       <= 1'b0;
            stage_valid     <= 1'b0;
            stage_write     <= 1'b0;
            stage_bank      <= '0;
            stage_row       <= '0;
            stage_col       <= '0;
            stage_data      <= '0;
            stage_last      <= 1'b0;
            stage_tag       <= '0;
            stage_seq       <= 1'b0;
            stage_hit       <= 1'b0;
            stage_check     <= 1'b0;
            stage_row_open  <= 1'b0;
            bank_open       <= '0;
            for (int b = 0; b < 4; b++) begin
                bank_row[b] <= '0;
                act_wait[b] <= '0;
                pre_wait[b] <= '0;
            end
            write_ok        <= 1'b1;
            stage_armed     <= 1'b0;
            stage_col_wait  <= '0;
            stage_col_ok    <= 1'b1;
            rrd_wait        <= '0;
            act_ok          <= '1;
            pre_ok          <= '1;
            rrd_ok          <= 1'b1;
            write_wait      <= '0;
            write_left      <= '0;
            read_left       <= '0;
            write_bank      <= '0;
            issued_last     <= 1'b0;
            wr_done         <= 1'b0;
            wr_done_last    <= 1'b0;
            read_pipe_valid <= '0;
            rd_data_valid   <= 1'b0;
        end else begin
            // Timers
            // The _ok flags are the next cycle's zero tests of their counters,
            // kept as flops because they gate every command. Setting a counter
            // to a non-zero value clears its flag.
            for (int b = 0; b < 4; b++) begin
                act_ok[b] <= act_wait[b] <= 4'd1;
                pre_ok[b] <= pre_wait[b] <= 4'd1;
            end
            rrd_ok <= rrd_wait <= 4'd1;
            if (stage_col_wait != 0) stage_col_wait <= stage_col_wait - 1'b1;
            stage_col_ok <= stage_col_wait <= 4'd1;
            write_ok     <= write_wait <= 4'd1;

            for (int b = 0; b < 4; b++) begin
                if (act_wait[b] != 0) act_wait[b] <= act_wait[b] - 1'b1;
                if (pre_wait[b] != 0) pre_wait[b] <= pre_wait[b] - 1'b1;
            end
            if (rrd_wait != 0)   rrd_wait   <= rrd_wait - 1'b1;
            if (write_wait != 0) write_wait <= write_wait - 1'b1;
            if (write_left != 0) write_left <= write_left - 1'b1;
            if (read_left != 0)  read_left  <= read_left - 1'b1;

            cmd_q <= CMD_NOP;
            a_q   <= '0;
            dqm_q <= 1'b0;

            // Power-up and mode register
            case (mode)
                POWER_UP: begin
                    cke_q <= 1'b1;
                    cmd_q <= CMD_INHIBIT;
                    dqm_q <= 1'b1;
                    init_count <= init_count + 1'b1;
                    if (init_count == 14'(POWER_UP_CYCLES - 1)) begin
                        mode       <= INIT_PRECHARGE;
                        init_count <= '0;
                    end
                end

                INIT_PRECHARGE: begin
                    dqm_q <= 1'b1;
                    if (init_count == 0) begin
                        cmd_q   <= CMD_PRECHARGE;
                        a_q[10] <= 1'b1;
                    end
                    init_count <= init_count + 1'b1;
                    if (init_count == 14'(T_RP - 1)) begin
                        mode       <= INIT_REFRESH;
                        init_count <= '0;
                    end
                end

                INIT_REFRESH: begin
                    dqm_q <= 1'b1;
                    if (init_count == 0)
                        cmd_q <= CMD_REFRESH;
                    init_count <= init_count + 1'b1;
                    if (init_count == 14'(T_RFC - 1)) begin
                        init_count     <= '0;
                        init_refreshes <= init_refreshes + 1'b1;
                        if (init_refreshes == 4'(INIT_REFRESHES - 1))
                            mode <= INIT_MODE;
                    end
                end

                INIT_MODE: begin
                    dqm_q <= 1'b1;
                    if (init_count == 0) begin
                        cmd_q <= CMD_MODE;
                        ba_q  <= '0;
                        a_q   <= MODE_WORD;
                    end
                    init_count <= init_count + 1'b1;
                    if (init_count == 14'(T_MRD - 1)) begin
                        mode      <= RUN;
                        init_done <= 1'b1;
                    end
                end

                default: ;
            endcase

            // Refresh request
            if (mode == RUN) begin
                refresh_timer <= refresh_timer + 1'b1;
                if (refresh_timer == 11'(REFRESH_CYCLES - 1)) begin
                    refresh_timer   <= '0;
                    refresh_pending <= 1'b1;
                end
            end

            // Row check of a staged word that left the previous word's row
            if (stage_check) begin
                stage_hit   <= bank_open[stage_bank] && bank_row[stage_bank] == stage_row;
                stage_check <= 1'b0;
                stage_armed <= 1'b1;
            end

            if (do_precharge_all) begin
                cmd_q     <= CMD_PRECHARGE;
                a_q[10]   <= 1'b1;
                bank_open <= '0;
                for (int b = 0; b < 4; b++)
                    if (act_wait[b] <= 4'(T_RP - 1)) act_wait[b] <= 4'(T_RP - 1);
                for (int b = 0; b < 4; b++)
                    if (T_RP > 1) act_ok[b] <= 1'b0;
                write_left <= '0;
                read_left  <= '0;
                if (write_wait > 4'(READ_TO_WRITE - 2)) write_wait <= 4'(READ_TO_WRITE - 2);
            end

            if (do_refresh) begin
                cmd_q           <= CMD_REFRESH;
                refresh_pending <= 1'b0;
                for (int b = 0; b < 4; b++)
                    act_wait[b] <= 4'(T_RFC - 1);
                for (int b = 0; b < 4; b++)
                    if (T_RFC > 1) act_ok[b] <= 1'b0;
            end

            // Row commands for the staged word
            if (do_activate) begin
                cmd_q                 <= CMD_ACTIVE;
                ba_q                  <= stage_bank;
                a_q                   <= stage_row;
                bank_open[stage_bank] <= 1'b1;
                bank_row[stage_bank]  <= stage_row;
                stage_col_wait        <= 4'(T_RCD - 1);
                stage_col_ok          <= T_RCD <= 1;
                act_wait[stage_bank]  <= 4'(T_RC - 1);
                if (pre_wait[stage_bank] <= 4'(T_RAS - 1)) pre_wait[stage_bank] <= 4'(T_RAS - 1);
                rrd_wait              <= 4'(T_RRD - 1);
                if (T_RC > 1)  act_ok[stage_bank] <= 1'b0;
                if (T_RAS > 1) pre_ok[stage_bank] <= 1'b0;
                if (T_RRD > 1) rrd_ok <= 1'b0;
                stage_hit             <= 1'b1;
            end

            if (do_precharge) begin
                cmd_q                 <= CMD_PRECHARGE;
                ba_q                  <= stage_bank;
                bank_open[stage_bank] <= 1'b0;
                if (act_wait[stage_bank] <= 4'(T_RP - 1)) act_wait[stage_bank] <= 4'(T_RP - 1);
                if (T_RP > 1) act_ok[stage_bank] <= 1'b0;
                if (write_bank == stage_bank) write_left <= '0;
            end

            if (do_terminate) begin
                cmd_q      <= CMD_TERMINATE;
                read_left  <= '0;
                write_left <= '0;
                if (write_wait > 4'(READ_TO_WRITE - 2)) write_wait <= 4'(READ_TO_WRITE - 2);
            end

            // Column commands and burst beats
            if (issue_command) begin
                cmd_q <= stage_write ? CMD_WRITE : CMD_READ;
                ba_q  <= stage_bank;
                a_q   <= {3'b000, stage_col};
            end

            if (write_beat) begin
                dq_out_q <= stage_data;
                if (pre_wait[stage_bank] <= 4'(T_WR - 1)) pre_wait[stage_bank] <= 4'(T_WR - 1);
                if (T_WR > 1) pre_ok[stage_bank] <= 1'b0;
                if (issue_command) begin
                    write_left <= 3'(BURST - 1);
                    write_bank <= stage_bank;
                    read_left  <= '0;
                end
            end

            if (read_beat && issue_command) begin
                read_left  <= 3'(BURST - 1);
                write_left <= '0;
                if (write_wait <= 4'(BURST - 2 + READ_TO_WRITE)) write_wait <= 4'(BURST - 2 + READ_TO_WRITE);
                write_ok <= 1'b0;
            end

            // Masked beats of a write burst that nobody continues
            if (mode == RUN)
                dqm_q <= write_left != 0 && !write_beat;

            issued_last <= issue;

            // Output enable
            // The enable reaches the pad through the fabric rather than the I/O
            // register, so it is held for one cycle after the last write beat.
            dq_oe_q <= write_beat || wr_done;

            // Stage load
            // A word in the row of the word before it needs no look at the bank
            // table, which keeps the table compare off the load path. Any other
            // word waits one cycle in stage_check.
            if (issue)
                stage_row_open <= 1'b1;

            if (load) begin
                stage_valid <= 1'b1;
                stage_armed <= same_row && (issue || stage_row_open);
                stage_col_wait <= '0;
                stage_col_ok   <= 1'b1;
                stage_write <= dir_write;
                stage_bank  <= head_bank;
                stage_row   <= head_row;
                stage_col   <= head_col;
                stage_data  <= write_head_data;
                stage_last  <= write_head_last;
                stage_tag   <= read_head_tag;
                stage_hit   <= same_row && (issue || stage_row_open);
                stage_check <= !(same_row && (issue || stage_row_open));
                stage_seq   <= issue && same_row && head_col == stage_col + 1'b1 && head_col[2:0] != 3'd0;
                stage_row_open <= 1'b0;
                batch_count <= batch_count == 7'(BATCH_WORDS) ? 7'd1 : batch_count + 1'b1;
            end else if (issue) begin
                stage_valid <= 1'b0;
                stage_armed <= 1'b0;
            end

            if (switch_dir) begin
                dir_write   <= !dir_write;
                batch_count <= '0;
            end

            // Batch rule for the next cycle
            if (switch_dir) begin
                batch_room <= 1'b1;
                load_gate  <= 1'b1;
            end else if (load) begin
                batch_room <= batch_count != 7'(BATCH_WORDS - 1);
                load_gate  <= batch_count != 7'(BATCH_WORDS - 1) || !other_ready;
            end else begin
                load_gate  <= init_done && (batch_room || !other_ready);
            end

            // A refresh closes every row, whatever was loaded beside it
            if (do_precharge_all) begin
                stage_hit      <= 1'b0;
                stage_row_open <= 1'b0;
            end

            // Completions
            wr_done      <= write_beat;
            wr_done_last <= write_beat && stage_last;

            read_pipe_valid <= {read_pipe_valid[READ_CAPTURE-1:0], read_beat};
            rd_data_valid   <= read_pipe_valid[READ_CAPTURE];
        end
    end

    // Read data and tags carry no reset, because their flops sit at the DQ
    // pins, far from the rest, and only the valid flags above say when they count.
    always_ff @(posedge sdram_clk) begin
        read_pipe_tag[0] <= stage_tag;
        for (int k = 1; k <= READ_CAPTURE; k++)
            read_pipe_tag[k] <= read_pipe_tag[k-1];
        rd_data     <= dq_in;
        rd_data_tag <= read_pipe_tag[READ_CAPTURE];
    end

    sdram_io io (
        .clk(sdram_clk), .clk_shift(sdram_clk_shift),
        .cke(cke_q), .cs_n(cmd_q[3]), .ras_n(cmd_q[2]), .cas_n(cmd_q[1]), .we_n(cmd_q[0]),
        .ba(ba_q), .a(a_q), .dqm(dqm_q), .dq_out(dq_out_q), .dq_oe(dq_oe_q), .dq_in(dq_in),
        .sdram_clk(ram_clk), .sdram_cke(ram_cke), .sdram_cs_n(ram_cs_n), .sdram_ras_n(ram_ras_n),
        .sdram_cas_n(ram_cas_n), .sdram_we_n(ram_we_n), .sdram_ba(ram_ba), .sdram_a(ram_a),
        .sdram_dqm(ram_dqm), .sdram_dq(ram_dq)
    );

endmodule
