// Behavioural model of an 8M x 32 SDR SDRAM with timing checks
`ifndef SYNTHESIS

// Every violation stops the simulation with $fatal and a message that starts
// with the name of the check. The figures are those of a 125 MHz part at CAS
// latency 3. Only sequential bursts of 1, 2, 4 or 8 words are modelled.
//
// T_BOARD lumps the controller's output delay, the flight both ways and its
// input buffer onto the read data, so the pins can be wired straight to the
// controller's registers. It also makes the bus-conflict check conservative,
// because the model seems to release the bus that much later.
module sdram_model #(
    parameter int  CAS_LATENCY    = 3,
    parameter real T_RCD          = 18.0,
    parameter real T_RP           = 18.0,
    parameter real T_RAS          = 42.0,
    parameter real T_RC           = 60.0,
    parameter real T_RRD          = 12.0,
    parameter real T_RFC          = 60.0,
    parameter int  T_WR_CLOCKS    = 2,
    parameter int  T_MRD_CLOCKS   = 2,
    parameter real T_REFRESH      = 15625.0,
    parameter real T_POWER_UP     = 100000.0,
    parameter int  INIT_REFRESHES = 8,
    parameter real T_AC           = 5.4,
    parameter real T_OH           = 2.5,
    parameter real T_LZ           = 1.0,
    parameter real T_HZ           = 5.4,
    parameter real T_BOARD        = 5.25
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [11:0] a,
    input  logic        dqm,
    inout  wire  [31:0] dq
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam real SLACK = 0.001;

    // Storage
    // The words sit in an associative array, except under Icarus, which has none
    // and gets a flat array of two-state words with a written flag each.
`ifdef __ICARUS__
    bit [31:0] memory [0:(1 << 23) - 1];
    bit        written [0:(1 << 23) - 1];

    function automatic logic [31:0] fetch(input int unsigned address);
        if (written[address])
            return memory[address];
        return 32'hBAD0_0000 | (address & 32'hFFFF);
    endfunction

    task automatic store(input int unsigned address, input logic [31:0] value);
        memory[address]  = value;
        written[address] = 1'b1;
    endtask

    task automatic forget_all();
        for (int i = 0; i < (1 << 23); i++)
            written[i] = 1'b0;
    endtask
`else
    logic [31:0] memory [int unsigned];

    function automatic logic [31:0] fetch(input int unsigned address);
        if (memory.exists(address))
            return memory[address];
        return 32'hBAD0_0000 | (address & 32'hFFFF);
    endfunction

    task automatic store(input int unsigned address, input logic [31:0] value);
        memory[address] = value;
    endtask

    task automatic forget_all();
        memory.delete();
    endtask
`endif

    // Initialization
    typedef enum int {
        POWERED,
        NEED_PRECHARGE,
        NEED_REFRESH,
        READY
    } init_t;

    init_t   init_state = POWERED;
    realtime cke_since;
    bit      cke_seen = 1'b0;
    int      init_refreshes;
    int      burst_length;

    // Banks
    bit          bank_open [4];
    logic [11:0] bank_row  [4];
    realtime     last_activate [4];
    realtime     last_precharge [4];
    longint      last_write_beat [4];
    realtime     last_activate_any;
    realtime     last_refresh;
    realtime     refresh_clock;
    longint      mode_cycle;
    longint      cycle = 0;

    // Read beats by the edge at which they are sampled
    localparam int SLOTS = 32;
    bit          beat_valid [SLOTS];
    int unsigned beat_address [SLOTS];
    logic [1:0]  beat_bank [SLOTS];
    bit          dqm_before;

    // Write burst in progress
    bit          write_active = 1'b0;
    logic [1:0]  write_bank;
    int unsigned write_base;
    int          write_start;
    int          write_index;

    // Pin drive
    bit          drive_enable = 1'b0;
    logic [31:0] drive_value = '0;

    assign dq = drive_enable ? drive_value : 'z;

    initial begin
        for (int b = 0; b < 4; b++) begin
            bank_open[b]       = 1'b0;
            last_activate[b]   = -1.0e9;
            last_precharge[b]  = -1.0e9;
            last_write_beat[b] = -1000;
        end
        last_activate_any = -1.0e9;
        last_refresh      = -1.0e9;
        mode_cycle        = -1000;
        burst_length      = 1;
        for (int s = 0; s < SLOTS; s++)
            beat_valid[s] = 1'b0;
        dqm_before = 1'b1;
    end

    function automatic string bank_name(input logic [1:0] bank);
        return $sformatf("bank %0d", bank);
    endfunction

    task automatic violation(input string check, input string detail);
        $fatal(1, "sdram_model: %s violated at %0.1f ns: %s", check, $realtime, detail);
    endtask

    task automatic need(input bit condition, input string check, input string detail);
        if (!condition)
            violation(check, detail);
    endtask

    function automatic int unsigned word_address(input logic [1:0] bank, input logic [11:0] row,
                                                 input int column);
        return {row, bank, 9'(column)};
    endfunction

    task automatic cancel_reads(input longint from_cycle, input bit one_bank, input logic [1:0] bank);
        for (longint e = from_cycle; e < from_cycle + 8; e++)
            if (!one_bank || beat_bank[e % SLOTS] == bank)
                beat_valid[e % SLOTS] = 1'b0;
    endtask

    task automatic end_write_burst();
        write_active = 1'b0;
    endtask

    function automatic bit reads_pending(input longint from_cycle);
        for (longint e = from_cycle; e < from_cycle + CAS_LATENCY + 8; e++)
            if (beat_valid[e % SLOTS])
                return 1'b1;
        return 1'b0;
    endfunction

    // Power loss
    // CKE low is taken as the controller giving the part up: refresh stops, so the
    // contents and the mode are lost and the whole power-up sequence is needed again.
    task automatic lose_power();
        init_state     = POWERED;
        cke_seen       = 1'b0;
        init_refreshes = 0;
        write_active   = 1'b0;
        forget_all();
        for (int b = 0; b < 4; b++)
            bank_open[b] = 1'b0;
        for (int s = 0; s < SLOTS; s++)
            beat_valid[s] = 1'b0;
    endtask

    // Commands
    always @(posedge clk) begin
        realtime now;
        logic [3:0] command;
        int column;
        now = $realtime;
        command = {cs_n, ras_n, cas_n, we_n};

        if (cke !== 1'b1) begin
            if (init_state != POWERED || cke_seen)
                lose_power();
        end else begin
            if (!cke_seen) begin
                cke_seen  = 1'b1;
                cke_since = now;
            end

            // Write beats of the running burst
            if (write_active) begin
                if (command == 4'b0101 || command == 4'b0100 || command == 4'b0110 || command == 4'b0001
                    || (command == 4'b0010 && (a[10] || ba == write_bank))) begin
                    end_write_burst();
                end else begin
                    column = write_start + write_index;
                    if (dqm === 1'b0) begin
                        need(!$isunknown(dq), "bus turnaround", "write data not driven during a write burst");
                        store(write_base | int'((write_start / burst_length) * burst_length + column % burst_length), dq);
                        last_write_beat[write_bank] = cycle;
                    end
                    write_index++;
                    if (write_index == burst_length)
                        end_write_burst();
                end
            end

            if (init_state == READY)
                need(now - refresh_clock <= T_REFRESH + SLACK, "refresh interval",
                     $sformatf("%0.1f ns since the last refresh", now - refresh_clock));

            if (cs_n === 1'b0 && command != 4'b0111) begin
                need(!($isunknown(command) || $isunknown(ba) || $isunknown(a)), "command", $sformatf("unknown level on a command or address pin (%b %b %b)", command, ba, a));
                need(init_state != POWERED, "power-up",
                     $sformatf("command %b before the power-up wait of %0.0f ns ended", command, T_POWER_UP));
                need(cycle - mode_cycle >= T_MRD_CLOCKS, "tMRD", "command too soon after the mode register");
                case (command)
                    // ACTIVE
                    4'b0011: begin
                        need(init_state == READY, "power-up", "ACTIVE before the initialization ended");
                        need(!bank_open[ba], "row not open", {"ACTIVE to ", bank_name(ba), " whose row is open"});
                        need(now - last_precharge[ba] >= T_RP - SLACK, "tRP",
                             $sformatf("ACTIVE %0.1f ns after PRECHARGE of %s", now - last_precharge[ba], bank_name(ba)));
                        need(now - last_activate[ba] >= T_RC - SLACK, "tRC",
                             $sformatf("ACTIVE %0.1f ns after the last ACTIVE of %s", now - last_activate[ba], bank_name(ba)));
                        need(now - last_activate_any >= T_RRD - SLACK, "tRRD",
                             $sformatf("ACTIVE %0.1f ns after an ACTIVE of another bank", now - last_activate_any));
                        need(now - last_refresh >= T_RFC - SLACK, "tRFC",
                             $sformatf("ACTIVE %0.1f ns after REFRESH", now - last_refresh));
                        bank_open[ba]     = 1'b1;
                        bank_row[ba]      = a;
                        last_activate[ba] = now;
                        last_activate_any = now;
                    end

                    // READ and WRITE
                    4'b0101, 4'b0100: begin
                        need(init_state == READY, "power-up", "READ or WRITE before the initialization ended");
                        need(bank_open[ba], "row not open", {"READ or WRITE to ", bank_name(ba), " with no open row"});
                        need(now - last_activate[ba] >= T_RCD - SLACK, "tRCD",
                             $sformatf("READ or WRITE %0.1f ns after ACTIVE of %s", now - last_activate[ba], bank_name(ba)));
                        if (command == 4'b0101) begin
                            cancel_reads(cycle + CAS_LATENCY, 1'b0, 2'd0);
                            for (int k = 0; k < burst_length; k++) begin
                                column = (int'(a[8:0]) / burst_length) * burst_length + (int'(a[8:0]) + k) % burst_length;
                                beat_valid[(cycle + CAS_LATENCY + k) % SLOTS]   = 1'b1;
                                beat_address[(cycle + CAS_LATENCY + k) % SLOTS] = word_address(ba, bank_row[ba], column);
                                beat_bank[(cycle + CAS_LATENCY + k) % SLOTS]    = ba;
                            end
                        end else begin
                            need(!reads_pending(cycle), "bus turnaround", "WRITE while read data is still due on DQ");
                            write_active = 1'b1;
                            write_bank   = ba;
                            write_base   = word_address(ba, bank_row[ba], 0);
                            write_start  = int'(a[8:0]);
                            write_index  = 0;
                            if (dqm === 1'b0) begin
                                need(!$isunknown(dq), "bus turnaround", "write data not driven at WRITE");
                                store(write_base | a[8:0], dq);
                                last_write_beat[ba] = cycle;
                            end
                            write_index = 1;
                            if (burst_length == 1)
                                end_write_burst();
                        end
                    end

                    // BURST TERMINATE
                    4'b0110: cancel_reads(cycle + CAS_LATENCY, 1'b0, 2'd0);

                    // PRECHARGE
                    4'b0010: begin
                        for (int b = 0; b < 4; b++) begin
                            if ((a[10] || ba == 2'(b)) && bank_open[b]) begin
                                need(now - last_activate[b] >= T_RAS - SLACK, "tRAS",
                                     $sformatf("PRECHARGE %0.1f ns after ACTIVE of bank %0d", now - last_activate[b], b));
                                need(cycle - last_write_beat[b] >= T_WR_CLOCKS, "tWR",
                                     $sformatf("PRECHARGE %0d clocks after the last write to bank %0d", cycle - last_write_beat[b], b));
                                bank_open[b]      = 1'b0;
                                last_precharge[b] = now;
                                cancel_reads(cycle + CAS_LATENCY, 1'b1, 2'(b));
                            end else if (a[10] || ba == 2'(b)) begin
                                if (last_precharge[b] < last_activate[b])
                                    last_precharge[b] = now;
                            end
                        end
                        if (init_state == NEED_PRECHARGE) begin
                            need(a[10] == 1'b1, "power-up", "the first command after power-up must be PRECHARGE ALL");
                            init_state = NEED_REFRESH;
                            for (int b = 0; b < 4; b++)
                                last_precharge[b] = now;
                        end
                    end

                    // AUTO REFRESH
                    4'b0001: begin
                        need(init_state != NEED_PRECHARGE, "power-up", "REFRESH before PRECHARGE ALL");
                        for (int b = 0; b < 4; b++) begin
                            need(!bank_open[b], "row not open", $sformatf("REFRESH with bank %0d open", b));
                            need(now - last_precharge[b] >= T_RP - SLACK, "tRP",
                                 $sformatf("REFRESH %0.1f ns after PRECHARGE of bank %0d", now - last_precharge[b], b));
                        end
                        need(now - last_refresh >= T_RFC - SLACK, "tRFC",
                             $sformatf("REFRESH %0.1f ns after the last REFRESH", now - last_refresh));
                        last_refresh  = now;
                        refresh_clock = now;
                        if (init_state == NEED_REFRESH)
                            init_refreshes++;
                    end

                    // LOAD MODE REGISTER
                    4'b0000: begin
                        need(init_state != NEED_PRECHARGE, "power-up", "LOAD MODE before PRECHARGE ALL");
                        need(init_state == READY || init_refreshes >= INIT_REFRESHES, "power-up",
                             $sformatf("LOAD MODE after %0d of %0d initial refreshes", init_refreshes, INIT_REFRESHES));
                        for (int b = 0; b < 4; b++)
                            need(!bank_open[b], "row not open", "LOAD MODE with a bank open");
                        need(now - last_refresh >= T_RFC - SLACK, "tRFC", "LOAD MODE too soon after REFRESH");
                        need(int'(a[6:4]) == CAS_LATENCY, "CAS latency",
                             $sformatf("mode register sets CAS latency %0d, the part runs at %0d", a[6:4], CAS_LATENCY));
                        need(a[3] == 1'b0 && a[2] == 1'b0 && a[9] == 1'b0, "mode",
                             $sformatf("mode word %h is not a sequential burst of 1 to 8", a));
                        burst_length = 1 << a[2:0];
                        mode_cycle   = cycle;
                        if (init_state == NEED_REFRESH) begin
                            init_state    = READY;
                            refresh_clock = now;
                        end
                    end

                    default: violation("command", $sformatf("unknown command %b", command));
                endcase
            end

            if (init_state == POWERED && now - cke_since >= T_POWER_UP - SLACK)
                init_state = NEED_PRECHARGE;
        end

        // Read data for the next edge, masked by DQM two edges earlier
        begin
            int          this_slot;
            int          next_slot;
            bit          this_beat;
            bit          next_beat;
            logic [31:0] next_value;
            this_slot  = int'(cycle % SLOTS);
            next_slot  = int'((cycle + 1) % SLOTS);
            this_beat  = beat_valid[this_slot];
            next_beat  = beat_valid[next_slot] && !dqm_before;
            next_value = next_beat ? fetch(beat_address[next_slot]) : '0;
            beat_valid[this_slot] = 1'b0;
            schedule_drive(this_beat, next_beat, next_value);
        end

        dqm_before = dqm !== 1'b0;
        cycle++;
    end

    // Drive timing after this edge: the old beat holds for tOH, the new one is
    // valid from tAC, and the bus floats tHZ after the last beat. Between beats
    // the pins carry the inverse of a beat rather than X, so that X on DQ can
    // only mean a second driver. The changes go through one time-ordered queue
    // because Icarus runs forked processes with the arguments of a later call
    // and Verilator mixes up delayed nonblocking assignments.
    logic [31:0] beat_now_value = '0;
    realtime     event_time [$];
    bit          event_enable [$];
    logic [31:0] event_value [$];
    event        event_added;

    task automatic post(input realtime delay, input bit enable, input logic [31:0] value);
        event_time.push_back($realtime + delay);
        event_enable.push_back(enable);
        event_value.push_back(value);
        -> event_added;
    endtask

    task automatic schedule_drive(input bit this_beat, input bit next_beat, input logic [31:0] next_value);
        logic [31:0] this_value;
        this_value     = beat_now_value;
        beat_now_value = next_value;
        if (this_beat && next_beat)
            post(T_OH + T_BOARD, 1'b1, ~next_value);
        if (!this_beat && next_beat)
            post(T_LZ + T_BOARD, 1'b1, ~next_value);
        if (!next_beat && this_beat)
            post(T_OH + T_BOARD, 1'b1, ~this_value);
        if (next_beat)
            post(T_AC + T_BOARD, 1'b1, next_value);
        else if (this_beat || drive_enable)
            post(T_HZ + T_BOARD, 1'b0, '0);
    endtask

    initial begin
        realtime at;
        forever begin
            if (event_time.size() == 0)
                @(event_added);
            at = event_time.pop_front();
            if (at > $realtime)
                #(at - $realtime);
            drive_value  = event_value.pop_front();
            drive_enable = event_enable.pop_front();
        end
    end

    // Bus conflict
    always @(dq) begin
        if (drive_enable && dq !== drive_value)
            violation("bus turnaround", "DQ driven by both sides");
    end

endmodule

`endif
