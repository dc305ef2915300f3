// Classifier unit testbench: table loads, full-rate lookups, runt actions, commits busy and idle

module tb_classifier;
    import probe_pkg::*;

    localparam int SETS    = 3;
    localparam int LATENCY = 15;

    // The idle phase needs this many commits, and this many first lookups
    // after them whose result a search of the old bank would change
    localparam int IDLE_COMMITS_MIN = 64;
    localparam int STALE_MIN        = 64;

    logic              core_clk = 1'b0;
    logic              core_rst = 1'b1;
    lookup_req_t [3:0] req;
    logic [3:0]        req_valid;
    logic [3:0]        req_ready;
    lookup_req_t       taken;
    logic              taken_valid;
    lookup_res_t       res;
    logic              res_valid;
    reg_req_t          reg_req;
    reg_rsp_t          reg_rsp;
    logic              active_bank;
    logic              core_bank;
    logic [1:0]        bank_idle;
    action_t           runt_action;
    action_t           verdict_runt_action;

    classifier dut (.*);

    always #4 core_clk = ~core_clk;

    // Request handed to the capture tap, against the transfer it reports
    int taken_errors = 0;

    always @(posedge core_clk) begin
        logic [3:0] transfer;
        transfer = req_valid & req_ready;
        if (!core_rst && taken_valid != (transfer != '0)) begin
            $display("ERROR: taken_valid %0b with transfers %b", taken_valid, transfer);
            taken_errors++;
        end
        for (int s = 0; s < 4; s++)
            if (!core_rst && transfer[s] && taken !== req[s]) begin
                $display("ERROR: taken request differs from stream %0d", s);
                taken_errors++;
            end
    end

    // ------------------------------------------------------------------
    // Vectors

    typedef struct {
        logic [2:0]  port;
        logic [4:0]  valid;
        logic [31:0] sa;
        logic [31:0] da;
        logic [7:0]  proto;
        logic [15:0] sp;
        logic [15:0] dp;
        logic        matched [SETS];
        logic [8:0]  rule    [SETS];
        logic [31:0] action  [SETS];
        logic [3:0]  flags   [SETS];
        logic        commit_bank;
        logic [3:0]  stale;
    } vector_t;

    vector_t     vectors [];
    int          key_count;
    int          idle_run;
    int          idle_bank_set [2];
    logic [31:0] runt_expect [SETS + 1];
    string       directory;
    int          errors = 0;

    // keys.hex first, then idle_keys.hex, whose lines add the bank that the
    // key's commit puts in force and the stale flags of each bank
    task automatic read_keys(input string name, input bit idle);
        int handle, count, got, first, words;
        logic [31:0] extra;
        handle = $fopen({directory, "/", name}, "r");
        if (handle == 0) $fatal(1, "cannot open %s", name);
        got = $fscanf(handle, "%h", count);
        if (got != 1) $fatal(1, "%s: no count", name);
        if (idle) begin
            got = $fscanf(handle, "%h %h %h", idle_run, idle_bank_set[0], idle_bank_set[1]);
            if (got != 3 || idle_run < 1 || count % idle_run != 0) $fatal(1, "%s: bad header", name);
        end
        words = 7 + 4 * SETS + (idle ? 2 : 0);
        first = vectors.size();
        vectors = new[first + count](vectors);
        for (int i = first; i < first + count; i++) begin
            logic [31:0] word [9 + 4 * SETS];
            for (int w = 0; w < words; w++) begin
                got = $fscanf(handle, "%h", word[w]);
                if (got != 1) $fatal(1, "%s: short line %0d", name, i - first);
            end
            vectors[i].port  = word[0][2:0];
            vectors[i].valid = word[1][4:0];
            vectors[i].sa    = word[2];
            vectors[i].da    = word[3];
            vectors[i].proto = word[4][7:0];
            vectors[i].sp    = word[5][15:0];
            vectors[i].dp    = word[6][15:0];
            for (int s = 0; s < SETS; s++) begin
                vectors[i].matched[s] = word[7 + 4*s][0];
                vectors[i].rule[s]    = word[8 + 4*s][8:0];
                vectors[i].action[s]  = word[9 + 4*s];
                vectors[i].flags[s]   = word[10 + 4*s][3:0];
            end
            vectors[i].commit_bank = idle ? word[7 + 4*SETS][0] : 1'b0;
            vectors[i].stale       = idle ? word[8 + 4*SETS][3:0] : '0;
        end
        if ($fscanf(handle, "%h", extra) == 1) $fatal(1, "%s: more than %0d keys", name, count);
        $fclose(handle);
    endtask

    // Runt action of each set, and last that of the configured bank
    task automatic read_runts();
        int handle, count, got;
        handle = $fopen({directory, "/runt.hex"}, "r");
        if (handle == 0) $fatal(1, "cannot open runt.hex");
        got = $fscanf(handle, "%h", count);
        if (got != 1 || count != SETS + 1) $fatal(1, "runt.hex: bad count");
        for (int s = 0; s <= SETS; s++) begin
            got = $fscanf(handle, "%h", runt_expect[s]);
            if (got != 1) $fatal(1, "runt.hex: short at set %0d", s);
        end
        $fclose(handle);
    endtask

    // ------------------------------------------------------------------
    // Register bus

    task automatic bus_access(input logic we, input logic [23:0] address, input logic [31:0] data,
                              input rsp_status_e expect_status, input bit at_once = 0);
        int wait_cycles;
        if (!at_once)
            @(posedge core_clk);
        reg_req <= '{req: 1'b1, we: we, addr: address, wdata: data};
        @(posedge core_clk);
        reg_req.req <= 1'b0;
        wait_cycles = 0;
        while (!reg_rsp.ack) begin
            @(posedge core_clk);
            wait_cycles++;
            if (wait_cycles > 8) $fatal(1, "no response to %06h", address);
        end
        if (reg_rsp.status != expect_status) begin
            $display("ERROR: access %06h answered %s, expected %s", address,
                     reg_rsp.status.name(), expect_status.name());
            errors++;
        end
    endtask

    // Bank 0 starts with the contents of configuration, numbered SETS here:
    // no rule and a default of forward.
    int bank_set [2] = '{SETS, -1};

    task automatic load_set(input int number, input int bank);
        int handle, count, got;
        logic [23:0] address;
        logic [31:0] data;
        bank_set[bank] = -1;
        handle = $fopen($sformatf("%s/set%0d.hex", directory, number), "r");
        if (handle == 0) $fatal(1, "cannot open set%0d.hex", number);
        got = $fscanf(handle, "%h", count);
        if (got != 1) $fatal(1, "set%0d.hex: no count", number);
        for (int i = 0; i < count; i++) begin
            got = $fscanf(handle, "%h %h", address, data);
            if (got != 2) $fatal(1, "set%0d.hex: short line %0d", number, i);
            if (address >= 24'h100000) begin
                if (address[18] != 1'(bank)) $fatal(1, "set%0d.hex writes bank %0d", number, address[18]);
                if (!bank_idle[bank]) begin
                    $display("ERROR: table write to bank %0d while it is not idle", bank);
                    errors++;
                end
                bus_access(1'b1, address, data, RSP_OK);
            end else begin
                $fatal(1, "set%0d.hex writes %06h, outside the bank window", number, address);
            end
        end
        $fclose(handle);
        bank_set[bank] = number;
        $display("%0t: set %0d loaded into bank %0d", $time, number, bank);
    endtask

    int runt_changes = 0;

    task automatic commit(input int bank);
        if (bank_set[0] < 0 || bank_set[1] < 0) $fatal(1, "commit while a bank is loaded");
        if (core_bank != 1'(bank) && runt_expect[bank_set[bank]] !== runt_expect[bank_set[1 - bank]])
            runt_changes++;
        active_bank <= 1'(bank);
        while (!(core_bank == 1'(bank) && bank_idle[1 - bank]))
            @(posedge core_clk);
        $display("%0t: bank %0d in force, bank %0d idle", $time, bank, 1 - bank);
    endtask

    // ------------------------------------------------------------------
    // Streams

    typedef struct {
        int      index;
        int      set;
        int      bank;
        longint  cycle;
        bit      after_idle_commit;
    } flight_t;

    flight_t flights [$];
    longint  cycle = 0;
    int      next_key = 0;
    int      stream_key [4] = '{-1, -1, -1, -1};
    bit      traffic = 0;
    bit      sparse = 0;
    int      accepted [4] = '{0, 0, 0, 0};
    int      offer [4] = '{-1, -1, -1, -1};
    bit      watch_commit = 0;

    function automatic lookup_req_t request_of(int index);
        lookup_req_t r;
        r = '0;
        r.port        = vectors[index].port;
        r.frame_no    = FRAME_NO_W'(index);
        r.sa_valid    = vectors[index].valid[0];
        r.sa          = vectors[index].sa;
        r.da_valid    = vectors[index].valid[1];
        r.da          = vectors[index].da;
        r.proto_valid = vectors[index].valid[2];
        r.proto       = vectors[index].proto;
        r.sp_valid    = vectors[index].valid[3];
        r.sp          = vectors[index].sp;
        r.dp_valid    = vectors[index].valid[4];
        r.dp          = vectors[index].dp;
        return r;
    endfunction

    // Accept on the edge, then offer each stream its next key
    task automatic drive_streams();
        for (int i = 0; i < 4; i++) begin
            if (req_valid[i] && req_ready[i]) begin
                if (bank_set[core_bank] < 0) begin
                    $display("ERROR: lookup started on bank %0d while it was being loaded", core_bank);
                    errors++;
                end
                flights.push_back('{index: stream_key[i], set: bank_set[core_bank],
                                    bank: int'(core_bank), cycle: cycle,
                                    after_idle_commit: watch_commit});
                watch_commit = 0;
                accepted[i]++;
                stream_key[i] = -1;
            end
        end
        for (int i = 0; i < 4; i++) begin
            if (stream_key[i] < 0 && offer[i] >= 0) begin
                stream_key[i] = offer[i];
                offer[i] = -1;
            end
            if (stream_key[i] < 0 && traffic && next_key < key_count
                    && !(sparse && $urandom_range(3) == 0)) begin
                stream_key[i] = next_key;
                next_key++;
            end
            req[i]       <= stream_key[i] < 0 ? '0 : request_of(stream_key[i]);
            req_valid[i] <= stream_key[i] >= 0;
        end
    endtask

    function automatic bit streams_empty();
        foreach (stream_key[i])
            if (stream_key[i] >= 0 || offer[i] >= 0)
                return 0;
        return 1;
    endfunction

    // ------------------------------------------------------------------
    // Results

    int checked [SETS] = '{0, 0, 0};
    int defaulted [SETS] = '{0, 0, 0};
    int empty_checked = 0;
    int coverage [SETS][4];
    int discriminating = 0;
    int latency_seen = -1;
    int dropped = 0;
    int idle_commits = 0;
    int idle_checked = 0;
    int idle_first = 0;
    int stale_columns = 0;
    int stale_whole = 0;

    task automatic check_result();
        if (res_valid) begin
            flight_t f;
            vector_t v;
            int s;
            string note;
            if (flights.size() == 0) begin
                $display("ERROR: result with no lookup in flight");
                errors++;
            end else begin
                f = flights.pop_front();
                v = vectors[f.index];
                s = f.set;
                if (latency_seen < 0) latency_seen = int'(cycle - f.cycle);
                if (int'(cycle - f.cycle) != LATENCY) begin
                    $display("ERROR: key %0d latency %0d cycles", f.index, cycle - f.cycle);
                    errors++;
                end
                if (s == SETS) begin
                    if (res.port != v.port || res.frame_no != FRAME_NO_W'(f.index) || res.bank != 1'(f.bank)
                            || res.matched || res.rule != '0 || res.action != 32'h00000001) begin
                        $display("ERROR: key %0d on the configured bank %0d: got matched %0d rule %0d action %08h",
                                 f.index, f.bank, res.matched, res.rule, res.action);
                        errors++;
                    end
                    empty_checked++;
                    return;
                end
                if (f.after_idle_commit)
                    note = ", first lookup after an idle commit";
                if (res.port != v.port || res.frame_no != FRAME_NO_W'(f.index)
                        || res.bank != 1'(f.bank) || res.matched != v.matched[s]
                        || res.rule != v.rule[s] || res.action != v.action[s]) begin
                    $display("ERROR: key %0d set %0d bank %0d: got port %0d frame %0d bank %0d matched %0d rule %0d action %08h, expected port %0d frame %0d matched %0d rule %0d action %08h%s",
                             f.index, s, f.bank, res.port, res.frame_no, res.bank, res.matched,
                             res.rule, res.action, v.port, FRAME_NO_W'(unsigned'(f.index)), v.matched[s],
                             v.rule[s], v.action[s], note);
                    errors++;
                end
                if (f.index >= key_count)
                    idle_checked++;
                if (f.after_idle_commit) begin
                    idle_first++;
                    if (f.bank != int'(v.commit_bank)) begin
                        $display("ERROR: key %0d was the first lookup after the commit of bank %0d but ran on bank %0d",
                                 f.index, v.commit_bank, f.bank);
                        errors++;
                    end
                    stale_columns += int'(v.stale[2*f.bank]);
                    stale_whole   += int'(v.stale[2*f.bank + 1]);
                end
                checked[s]++;
                defaulted[s] += int'(!v.matched[s]);
                for (int b = 0; b < 4; b++)
                    coverage[s][b] += int'(v.flags[s][b]);
                for (int o = 0; o < SETS; o++)
                    if (o != s && (v.matched[o] != v.matched[s] || v.rule[o] != v.rule[s])) begin
                        discriminating++;
                        break;
                    end
            end
        end
    endtask

    // The runt action shown in a cycle must be that of the set whose lookups
    // start in the same cycle, and the copy for the capture side lags it by one.
    bit          runt_checking = 0;
    logic [31:0] runt_last;
    logic        bank_last;
    int          runt_cycles = 0;
    int          runt_switches = 0;

    task automatic check_runt();
        int s;
        if (!runt_checking)
            return;
        s = bank_set[core_bank];
        if (s < 0) begin
            $display("ERROR: cycle %0d: runt action taken from bank %0d while it is loaded", cycle, core_bank);
            errors++;
        end else if (32'(runt_action) !== runt_expect[s]) begin
            $display("ERROR: cycle %0d: runt action %08h, bank %0d holds set %0d with runt action %08h",
                     cycle, runt_action, core_bank, s, runt_expect[s]);
            errors++;
        end
        if (runt_cycles > 0) begin
            if (32'(verdict_runt_action) !== runt_last) begin
                $display("ERROR: cycle %0d: verdict runt action %08h, a cycle earlier the runt action was %08h",
                         cycle, verdict_runt_action, runt_last);
                errors++;
            end
            if (32'(runt_action) !== runt_last) begin
                runt_switches++;
                if (core_bank == bank_last) begin
                    $display("ERROR: cycle %0d: runt action changed without the bank", cycle);
                    errors++;
                end
            end
        end
        runt_last = 32'(runt_action);
        bank_last = core_bank;
        runt_cycles++;
    endtask

    always @(posedge core_clk) begin
        cycle++;
        check_idle();
        check_result();
        check_runt();
        drive_streams();
    end

    // A bank with a lookup in flight, or the bank new lookups start on, is never idle
    task automatic check_idle();
        if (!core_rst) begin
            foreach (flights[i])
                assert (!bank_idle[flights[i].bank])
                else begin
                    $display("ERROR: bank %0d idle with key %0d in flight", flights[i].bank,
                             flights[i].index);
                    errors++;
                end
            assert (!bank_idle[core_bank])
            else begin
                $display("ERROR: bank %0d idle while in force", core_bank);
                errors++;
            end
        end
    endtask

    function automatic int spread(input int values [4]);
        int low, high;
        low = values[0];
        high = values[0];
        foreach (values[i]) begin
            low  = values[i] < low ? values[i] : low;
            high = values[i] > high ? values[i] : high;
        end
        return high - low;
    endfunction

    // ------------------------------------------------------------------
    // Writes landed by ack

    // This testbench commits on the cycle after a write's ack, so every table
    // write must be in its RAM or search by then. Any write enable still on
    // its way when ack rises is an error.
    logic [1:0]  vector_landing;
    logic [1:0]  search_landing;
    logic [3:0]  action_landing;

    for (genvar f = 0; f < 2; f++) begin : g_port_landing
        assign vector_landing[f] = dut.g_port[f].write_enable;
        assign search_landing[f] = |dut.g_port[f].u_search.column_we || |dut.g_port[f].u_search.top_we;
    end

    for (genvar k = 0; k < 4; k++) begin : g_action_landing
        assign action_landing[k] = dut.g_actions[k].write_enable;
    end

    int acks_checked = 0;

    always @(posedge core_clk) begin
        if (reg_rsp.ack) begin
            acks_checked++;
            if (|{dut.stride_we, dut.ivec_we, dut.bound_we, dut.action_we, dut.stride_we_near,
                  vector_landing, search_landing, action_landing}) begin
                $display("ERROR: table write still pending at ack, %0t", $time);
                errors++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Sequence

    initial begin
        int timeout;
        if (!$value$plusargs("vectors=%s", directory)) $fatal(1, "no +vectors=DIR");
        read_keys("keys.hex", 0);
        key_count = vectors.size();
        read_keys("idle_keys.hex", 1);
        read_runts();
        req_valid      = '0;
        req            = '0;
        reg_req        = '0;
        active_bank    = 1'b0;

        repeat (4) @(posedge core_clk);
        runt_checking = 1;
        core_rst <= 1'b0;
        repeat (2) @(posedge core_clk);

        // window reads and holes
        bus_access(1'b0, 24'h140000, 32'h0, RSP_BAD_ADDR);
        bus_access(1'b1, 24'h100088, 32'h0, RSP_BAD_ADDR);   // stride row 17
        bus_access(1'b1, 24'h10D800, 32'h0, RSP_BAD_ADDR);   // table 27
        bus_access(1'b1, 24'h1101FC, 32'h0, RSP_BAD_ADDR);   // boundary 127
        bus_access(1'b1, 24'h124000, 32'h0, RSP_BAD_ADDR);   // past the interval vectors
        bus_access(1'b1, 24'h130808, 32'h0, RSP_BAD_ADDR);   // past the runt action
        bus_access(1'b1, 24'h130C00, 32'h0, RSP_BAD_ADDR);
        bus_access(1'b0, 24'h170800, 32'h0, RSP_BAD_ADDR);   // default action read
        bus_access(1'b0, 24'h170804, 32'h0, RSP_BAD_ADDR);   // runt action read

        // traffic on the configured bank 0 while set 0 goes into bank 1, then
        // the commit switches rules, default and runt action together
        traffic = 1;
        load_set(0, 1);
        commit(1);
        repeat (3000) @(posedge core_clk);

        // set 1 into bank 0 under traffic, commit, and set 2 into bank 1
        load_set(1, 0);
        repeat (500) @(posedge core_clk);
        commit(0);
        load_set(2, 1);
        repeat (500) @(posedge core_clk);
        commit(1);

        // round robin at full rate
        if (spread(accepted) > 1) begin
            $display("ERROR: streams served unevenly: %p", accepted);
            errors++;
        end

        // core reset in mid-traffic drops the lookups in flight, then a
        // register access in the first cycle after release
        repeat (1000) @(posedge core_clk);
        core_rst <= 1'b1;
        @(posedge core_clk);
        dropped += flights.size();
        flights.delete();
        repeat (5) begin
            @(posedge core_clk);
            if (req_ready != '0 || res_valid) begin
                $display("ERROR: classifier active in reset");
                errors++;
            end
        end
        core_rst <= 1'b0;
        bus_access(1'b1, 24'h100000, 32'h0, RSP_OK, 1);   // low half only, nothing written
        repeat (500) @(posedge core_clk);

        // gaps on the streams, then drain
        sparse = 1;
        timeout = 0;
        while ((next_key < key_count || flights.size() != 0 || !streams_empty())
               && timeout < 2000000) begin
            @(posedge core_clk);
            timeout++;
        end
        if (timeout >= 2000000) $fatal(1, "traffic did not drain");
        repeat (20) @(posedge core_clk);

        // Commits on an idle classifier, each followed by a short run of keys
        // from a random stream. The key may be offered in the commit's own
        // cycle, and its lookup still starts on the new bank.
        if (bank_set[0] != idle_bank_set[0] || bank_set[1] != idle_bank_set[1])
            $fatal(1, "idle_keys.hex expects sets %0d and %0d in banks 0 and 1, they hold %0d and %0d",
                   idle_bank_set[0], idle_bank_set[1], bank_set[0], bank_set[1]);
        for (int first = key_count; first < vectors.size(); first += idle_run) begin
            int bank;
            bank = int'(vectors[first].commit_bank);
            if (1'(bank) == core_bank) $fatal(1, "idle key %0d commits the bank in force", first - key_count);
            repeat (1 + $urandom_range(24)) @(posedge core_clk);
            watch_commit = 1;
            fork
                commit(bank);
                begin
                    int stream;
                    repeat ($urandom_range(3)) @(posedge core_clk);
                    stream = $urandom_range(3);
                    for (int k = 0; k < idle_run; k++)
                        offer[(stream + k) % 4] = first + k;
                end
            join
            idle_commits++;
            timeout = 0;
            while ((flights.size() != 0 || !streams_empty()) && timeout < 1000) begin
                @(posedge core_clk);
                timeout++;
            end
            if (timeout >= 1000) $fatal(1, "keys after the idle commit of bank %0d did not drain", bank);
        end
        repeat (20) @(posedge core_clk);

        $display("latency %0d cycles, request transfer to res_valid", latency_seen);
        $display("configured bank: %0d results, all unmatched with the forward default", empty_checked);
        for (int s = 0; s < SETS; s++)
            $display("set %0d: %0d results, %0d took the set's default, later slice also matching %0d, interval decided %0d, field absent %0d, winner past slice 0 %0d",
                     s, checked[s], defaulted[s], coverage[s][0], coverage[s][1], coverage[s][2], coverage[s][3]);
        $display("results that differ between sets: %0d", discriminating);
        $display("runt action: %0d cycles checked, %0d changes, each with the bank for new lookups",
                 runt_cycles, runt_switches);
        if (runt_switches != runt_changes) begin
            $display("ERROR: runt action changed %0d times, the commits call for %0d", runt_switches, runt_changes);
            errors++;
        end
        $display("idle commits: %0d, %0d keys checked after them", idle_commits, idle_checked);
        $display("first lookups after an idle commit: %0d, changed by a search of the old bank's boundary columns %0d, by a search wholly on the old bank %0d",
                 idle_first, stale_columns, stale_whole);
        if (idle_commits < IDLE_COMMITS_MIN || idle_first != idle_commits
                || idle_checked != vectors.size() - key_count) begin
            $display("ERROR: %0d idle commits, %0d first lookups and %0d results for %0d keys, at least %0d commits wanted",
                     idle_commits, idle_first, idle_checked, vectors.size() - key_count, IDLE_COMMITS_MIN);
            errors++;
        end
        if (stale_columns < STALE_MIN || stale_whole < STALE_MIN) begin
            $display("ERROR: too few first lookups after an idle commit would show a search of the old bank, at least %0d of each wanted",
                     STALE_MIN);
            errors++;
        end
        for (int s = 0; s < SETS; s++)
            for (int b = 0; b < 4; b++)
                if (coverage[s][b] == 0 && !(s == 2 && b == 0)) begin
                    $display("ERROR: set %0d never covered case %0d", s, b);
                    errors++;
                end
        for (int s = 0; s < SETS; s++)
            if (defaulted[s] == 0) begin
                $display("ERROR: set %0d never gave its default action", s);
                errors++;
            end
        if (empty_checked == 0) begin
            $display("ERROR: no lookup ran on the configured bank");
            errors++;
        end
        $display("register responses checked for landed writes: %0d", acks_checked);
        if (acks_checked == 0) begin
            $display("ERROR: no register response seen");
            errors++;
        end
        $display("lookups dropped by the core reset: %0d", dropped);
        if (checked.sum() + empty_checked + dropped != vectors.size() || dropped == 0) begin
            $display("ERROR: %0d results and %0d dropped for %0d keys", checked.sum() + empty_checked,
                     dropped, vectors.size());
            errors++;
        end
        errors += taken_errors;
        if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
