// Capture core. Lookup results and runt verdicts that ask for capture become
// decisions in per-port queues (the stamp and rule in one block RAM), and each
// port's reader pairs them with the records of its capture buffer. Matched
// records get the policer slot round robin over the readers, one port at a time,
// then go through random early drop in policer order, and kept records are
// merged into the capture FIFO as four header words and the captured bytes.
module capture_core import probe_pkg::*; import capture_pkg::*; (
    input  logic              core_clk,
    input  logic              core_rst,

    input  hdr_word_t [7:0]   cap_word,
    input  logic [7:0]        cap_valid,
    output logic [7:0]        cap_read,
    input  logic [7:0]        cap_in_reset,
    input  logic [7:0]        cap_flush_valid,
    input  logic [7:0][FRAME_NO_W-1:0] cap_flush_next,

    input  lookup_req_t       lookup_accepted,
    input  logic              lookup_accepted_valid,
    input  lookup_res_t       lookup_res,
    input  logic              lookup_res_valid,

    input  verdict_t [7:0]    verdict,
    input  logic [7:0]        verdict_valid,
    input  logic [7:0]        verdict_runt,
    input  time_t [7:0]       verdict_stamp,
    /* verilator lint_off UNUSEDSIGNAL */
    // Forward bits and reserved fields are not needed here
    input  action_t           runt_action,
    /* verilator lint_on UNUSEDSIGNAL */

    output capture_word_t     capture_data,
    output logic              capture_valid,
    input  logic              capture_ready,
    input  logic              capture_in_reset,

    input  logic [7:0][14:0]  occupancy,
    input  logic              occupancy_toggle,

    input  reg_req_t          reg_req,
    output reg_rsp_t          reg_rsp
);

    localparam int TAP_DEPTH  = 16;
    localparam int PIPE_DEPTH = 4;

    // ------------------------------------------------------------------
    // Reset copies

    // Each part of the core takes its reset from a flop of its own, so no
    // reset net has to reach across the core in one cycle, and keep stops
    // synthesis merging them. The whole core therefore leaves reset one cycle
    // after core_rst. In that cycle every other core unit still shows its
    // reset values at its registered outputs and the FIFOs report in reset,
    // so there is nothing to miss.
    logic       rst_flags;
    logic       rst_hash;
    logic       rst_tap;
    logic       rst_arrival;
    logic [7:0] rst_reader;
    logic       rst_offer;
    logic       rst_pipe;
    logic       rst_merge;
    logic       rst_regs;

    (* keep *) always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            rst_flags   <= 1'b1;
            rst_hash    <= 1'b1;
            rst_tap     <= 1'b1;
            rst_arrival <= 1'b1;
            rst_reader  <= '1;
            rst_offer   <= 1'b1;
            rst_pipe    <= 1'b1;
            rst_merge   <= 1'b1;
            rst_regs    <= 1'b1;
        end else begin
            rst_flags   <= 1'b0;
            rst_hash    <= 1'b0;
            rst_tap     <= 1'b0;
            rst_arrival <= 1'b0;
            rst_reader  <= '0;
            rst_offer   <= 1'b0;
            rst_pipe    <= 1'b0;
            rst_merge   <= 1'b0;
            rst_regs    <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Reset flags from the FIFOs

    // Both flags are asserted asynchronously by the FIFOs' reset synchronizers,
    // so they pass two flops before any logic uses them. The FIFOs already
    // report empty and full while the flags are on their way.
    // The capture FIFO flag takes one more flop, with a copy for the merge
    // and one for the output queue, each placed by the logic it fans out to.
    logic [7:0] port_reset;
    logic       fifo_reset_early;
    logic       fifo_reset;

    sync_bit #(.WIDTH(8)) port_reset_sync (.clk(core_clk), .rst(rst_flags), .d(cap_in_reset), .q(port_reset));
    sync_bit fifo_reset_sync (.clk(core_clk), .rst(rst_flags), .d(capture_in_reset), .q(fifo_reset_early));

    logic       merge_reset;

    (* keep *) always_ff @(posedge core_clk or posedge rst_flags) begin
        if (rst_flags) begin
            fifo_reset  <= 1'b0;
            merge_reset <= 1'b0;
        end else begin
            fifo_reset  <= fifo_reset_early;
            merge_reset <= fifo_reset_early;
        end
    end

    // ------------------------------------------------------------------
    // Queue occupancy from sdram_clk

    // The ring holds the snapshot steady for at least 16 sdram_clk cycles
    // around each toggle flip, and the bus is sampled two to three core cycles
    // after the flip arrives, so every bit has settled. The first value after
    // a reset only primes the edge detector, to avoid latching on a flip that
    // was never sent.
    logic             toggle_seen;
    logic             toggle_last;
    logic             toggle_primed;
    logic [7:0][14:0] occupancy_core;

    sync_bit occupancy_sync (.clk(core_clk), .rst(rst_flags), .d(occupancy_toggle), .q(toggle_seen));

    always_ff @(posedge core_clk or posedge rst_pipe) begin
        if (rst_pipe) begin
            toggle_last    <= 1'b0;
            toggle_primed  <= 1'b0;
            occupancy_core <= '0;
        end else begin
            toggle_last   <= toggle_seen;
            toggle_primed <= 1'b1;
            if (fifo_reset)
                occupancy_core <= '0;
            else if (toggle_primed && toggle_seen != toggle_last)
                occupancy_core <= occupancy;
        end
    end

    // ------------------------------------------------------------------
    // Flow hash of every lookup, kept in acceptance order

    logic                  hash_valid;
    logic [7:0]            hash_value;
    time_t                 hash_stamp;
    logic [2:0]            hash_port;
    logic [FRAME_NO_W-1:0] hash_frame;

    capture_hash #(.HASH_W(8)) flow_hash (
        .clk              (core_clk),
        .rst              (rst_hash),
        .taken            (lookup_accepted),
        .taken_valid      (lookup_accepted_valid),
        .hash_valid       (hash_valid),
        .hash             (hash_value),
        .stamp            (hash_stamp),
        .port             (hash_port),
        .frame_no         (hash_frame)
    );

    // Each entry is written twice: the hash and stamp when the hash is ready,
    // the outcome of the lookup when its result comes back. An entry stays
    // until its decision has been written to the queues, so the FIFO also
    // holds the lookups that wait behind runts of their own port.
    typedef struct packed {
        logic [7:0] hash;
        time_t      stamp;
    } tap_t;

    typedef struct packed {
        logic [10:0] snap;
        logic [11:0] channel;
        logic        matched;
        logic [8:0]  rule;
    } outcome_t;

    localparam int TAP_W = $clog2(TAP_DEPTH);

    tap_t          tap_mem [TAP_DEPTH];
    outcome_t      outcome_mem [TAP_DEPTH];
    logic [TAP_W:0] tap_write;
    logic [TAP_W:0] tap_result;
    logic [TAP_W:0] tap_read;
    tap_t          tap_head;
    outcome_t      outcome_head;

    /* verilator lint_off UNUSEDSIGNAL */
    lookup_res_t result;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        result_valid;
    logic [7:0]  result_capture;

    assign tap_head     = tap_mem[tap_read[TAP_W-1:0]];
    assign outcome_head = outcome_mem[tap_read[TAP_W-1:0]];

    // Results are registered once, which lines them up with the parsers' verdicts
    always_ff @(posedge core_clk or posedge rst_tap) begin
        if (rst_tap) begin
            result_valid   <= 1'b0;
            result_capture <= '0;
        end else begin
            result_valid   <= lookup_res_valid;
            result_capture <= lookup_res_valid && lookup_res.action.capture ? 8'(1) << lookup_res.port : '0;
        end
    end

    always_ff @(posedge core_clk)
        result <= lookup_res;

    // ------------------------------------------------------------------
    // Decisions

    // Every verdict is a decision, and the lookup verdict of a frame arrives
    // in the same cycle as its result. Decisions that ask for capture enter a
    // FIFO per port in frame order, a runt with its frame number and stamp and
    // a lookup as a marker whose fields wait at the head of the tap FIFO. The
    // FIFOs share one write a cycle into the decision queues, and a marker
    // goes out only when its lookup is the oldest one still waiting, which
    // keeps the tap FIFO in order. A result frees up to seven runts of its
    // port on consecutive cycles, and the FIFO takes them all. The head of each
    // FIFO is read into a register at the next read address. A pick only
    // reaches an entry whose write is two cycles old, so the register always
    // holds it by then.
    localparam int FIFO_DEPTH = 16;
    localparam int FIFO_W     = $clog2(FIFO_DEPTH);

    typedef struct packed {
        logic                  lookup;
        logic [FRAME_NO_W-1:0] frame_no;
        time_t                 stamp;
    } arrival_t;

    // A runt keeps the snap and channel of the runt action its capture bit
    // came from, because a commit can switch the action before it is queued.
    // They sit in a RAM of their own beside each FIFO, read in the pick cycle
    // at the read pointer, which keeps them off the head's read path. A push
    // never writes the slot of an entry still in the FIFO, so the fields read
    // there are the ones the entry was queued with.
    typedef struct packed {
        logic [10:0] snap;
        logic [11:0] channel;
    } runt_fields_t;

    localparam int ARRIVAL_W     = $bits(arrival_t);
    localparam int PART_W        = 15;
    localparam int ARRIVAL_PARTS = (ARRIVAL_W + PART_W - 1) / PART_W;

    runt_fields_t [7:0]     head_fields;
    logic [7:0]             pick;
    logic [7:0]             head_waits;
    logic [7:0]             lookup_onehot_next;

    logic [7:0]                 decided;
    logic [7:0][FRAME_NO_W-1:0] decided_no;
    logic [7:0]                 arrive;
    logic [7:0]                 arrive_lookup;
    logic [7:0]                 fifo_full;
    logic [7:0][FIFO_W:0]       fifo_count;
    logic [7:0]                 fifo_some;
    logic [7:0]                 fifo_more;
    logic [7:0][FIFO_W-1:0]     fifo_read;
    arrival_t [7:0]             fifo_head;
    logic [7:0]                 fifo_pop;
    logic [7:0]                 drop_arrival;

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            decided[p]       = verdict_valid[p];
            decided_no[p]    = verdict[p].frame_no;
            arrive_lookup[p] = result_capture[p];
            arrive[p]        = arrive_lookup[p] || (verdict_valid[p] && verdict_runt[p] && runt_action.capture);
        end
    end

    for (genvar p = 0; p < PORTS; p++) begin : arrivals
        arrival_t             entry;
        arrival_t             head_next;
`ifndef SYNTHESIS
        arrival_t             head_now;
`endif
        logic [FIFO_W-1:0]    fifo_write;
        logic                 fifo_push;
        logic [FIFO_W:0]      count_next;
        logic [FIFO_W-1:0]    read_next;
        logic [FIFO_W-1:0]    read_plus;

        assign fifo_push    = arrive[p] && !fifo_full[p];
        assign fifo_full[p] = fifo_count[p][FIFO_W];
        assign read_next    = fifo_pop[p] ? read_plus : fifo_read[p];
        assign count_next   = fifo_push && !fifo_pop[p] ? fifo_count[p] + 1'b1
                            : !fifo_push && fifo_pop[p] ? fifo_count[p] - 1'b1 : fifo_count[p];
        assign entry        = '{lookup: arrive_lookup[p], frame_no: verdict[p].frame_no, stamp: verdict_stamp[p]};

        // The FIFO is kept as parts of four LUT RAM cells, each read at a
        // pointer copy of its own, so no read address fans out to the whole
        // entry. The copies are kept apart in synthesis and always equal fifo_read.
        for (genvar s = 0; s < ARRIVAL_PARTS; s++) begin : parts
            localparam int LOW   = s * PART_W;
            localparam int WIDTH = ARRIVAL_W - LOW < PART_W ? ARRIVAL_W - LOW : PART_W;

            logic [WIDTH-1:0]  part_mem [FIFO_DEPTH];
            logic [FIFO_W-1:0] part_read;
            logic [FIFO_W-1:0] part_next;

            assign part_next               = fifo_pop[p] ? read_plus : part_read;
            assign head_next[LOW +: WIDTH] = part_mem[part_next];
`ifndef SYNTHESIS
            assign head_now[LOW +: WIDTH]  = part_mem[fifo_read[p]];
`endif

            always_ff @(posedge core_clk)
                if (fifo_push)
                    part_mem[fifo_write] <= entry[LOW +: WIDTH];

            (* keep *) always_ff @(posedge core_clk or posedge rst_arrival)
                if (rst_arrival)
                    part_read <= '0;
                else
                    part_read <= part_next;
        end

        // A head marker whose lookup is not the waiting one holds the FIFO.
        // The flag is formed from the next head and the next waiting lookup,
        // so the pop is one gate from flops.
        always_ff @(posedge core_clk) begin
            fifo_head[p] <= head_next;
            head_waits[p] <= head_next.lookup && !lookup_onehot_next[p];
        end

        runt_fields_t runt_mem [FIFO_DEPTH];

        always_ff @(posedge core_clk) begin
            if (fifo_push)
                runt_mem[fifo_write] <= '{snap: runt_action.snap, channel: runt_action.channel};
        end

        assign head_fields[p] = runt_mem[fifo_read[p]];

        always_ff @(posedge core_clk or posedge rst_arrival) begin
            if (rst_arrival) begin
                fifo_write      <= '0;
                fifo_read[p]    <= '0;
                read_plus       <= FIFO_W'(1);
                fifo_count[p]   <= '0;
                fifo_some[p]    <= 1'b0;
                fifo_more[p]    <= 1'b0;
                drop_arrival[p] <= 1'b0;
            end else begin
                fifo_write      <= fifo_write + FIFO_W'(fifo_push);
                fifo_read[p]    <= read_next;
                read_plus       <= fifo_pop[p] ? read_plus + 1'b1 : read_plus;
                fifo_count[p]   <= count_next;
                fifo_some[p]    <= fifo_push || fifo_more[p] || (fifo_some[p] && !fifo_pop[p]);
                fifo_more[p]    <= fifo_push && !fifo_pop[p] ? fifo_some[p]
                                 : !fifo_push && fifo_pop[p] ? fifo_count[p] > (FIFO_W + 1)'(2) : fifo_more[p];
                drop_arrival[p] <= arrive[p] && fifo_full[p];
            end
        end

`ifndef SYNTHESIS
        always_ff @(posedge core_clk or posedge rst_arrival)
            if (!rst_arrival) begin
                if (pick[p] && fifo_head[p] != head_now)
                    $error("capture_core: port %0d picked a head register that lags its FIFO", p);
                if (head_waits[p] != (fifo_head[p].lookup && !lookup_onehot[p]))
                    $error("capture_core: port %0d hold flag disagrees with its head", p);
            end
`endif
    end

    // Tap FIFO. A lookup whose marker found its port's FIFO full is recorded
    // without capture, so the head never waits for a marker that is not there.
    logic       lookup_ready;
    logic [7:0] lookup_onehot;
    logic       lookup_pop;
    logic       lookup_taken;
    logic       result_keep;

    assign result_keep = result.action.capture && !fifo_full[result.port];

    always_ff @(posedge core_clk) begin
        if (hash_valid)
            tap_mem[tap_write[TAP_W-1:0]] <= '{hash: hash_value, stamp: hash_stamp};
        if (result_valid)
            outcome_mem[tap_result[TAP_W-1:0]] <= '{
                snap:    result.action.snap,
                channel: result.action.channel,
                matched: result.matched,
                rule:    result.matched ? result.rule : 9'd0
            };
    end

    // The capture flag and port of the head are read ahead into flops from a
    // copy of their own. An entry shows there a cycle after its result is
    // written, so the entries with a result are counted a cycle late, and the
    // count keeps flags for one and two entries beside it.
    logic [3:0]     flag_mem [TAP_DEPTH];
    logic           head_capture;
    logic [2:0]     head_port;
    logic           tap_filled;
    logic [TAP_W:0] tap_count;
    logic           tap_some;
    logic           tap_more;
    logic           tap_advance;
    logic [TAP_W:0] tap_read_plus;
    logic [TAP_W:0] tap_read_next;
    logic           lookup_ready_next;

    assign tap_advance   = !lookup_ready && (lookup_taken || (tap_some && !head_capture));
    assign tap_read_next = tap_advance ? tap_read_plus : tap_read;

    always_ff @(posedge core_clk) begin
        if (result_valid)
            flag_mem[tap_result[TAP_W-1:0]] <= {result_keep, result.port};
        {head_capture, head_port} <= flag_mem[tap_read_next[TAP_W-1:0]];
    end

    // Head: skip lookups without capture, hold the others for their marker.
    // The head moves on a cycle after its marker is read, because the queue
    // write takes its fields then.
    always_comb begin
        lookup_ready_next  = lookup_ready;
        lookup_onehot_next = lookup_onehot;
        if (lookup_ready) begin
            if (lookup_pop) begin
                lookup_ready_next  = 1'b0;
                lookup_onehot_next = '0;
            end
        end else if (!lookup_taken && tap_some && head_capture) begin
            lookup_ready_next  = 1'b1;
            lookup_onehot_next = 8'(1) << head_port;
        end
    end

    always_ff @(posedge core_clk or posedge rst_tap) begin
        if (rst_tap) begin
            tap_write     <= '0;
            tap_result    <= '0;
            tap_filled    <= 1'b0;
            tap_count     <= '0;
            tap_some      <= 1'b0;
            tap_more      <= 1'b0;
            tap_read      <= '0;
            tap_read_plus <= (TAP_W + 1)'(1);
            lookup_ready  <= 1'b0;
            lookup_onehot <= '0;
            lookup_taken  <= 1'b0;
        end else begin
            tap_write     <= tap_write + (TAP_W + 1)'(hash_valid);
            tap_result    <= tap_result + (TAP_W + 1)'(result_valid);
            tap_filled    <= result_valid;
            tap_count     <= tap_count + (TAP_W + 1)'(tap_filled) - (TAP_W + 1)'(tap_advance);
            tap_some      <= tap_filled || (tap_advance ? tap_more : tap_some);
            tap_more      <= tap_filled && !tap_advance ? tap_some
                           : !tap_filled && tap_advance ? tap_count > (TAP_W + 1)'(2) : tap_more;
            tap_read      <= tap_read_next;
            tap_read_plus <= tap_advance ? tap_read_plus + 1'b1 : tap_read_plus;
            lookup_taken  <= lookup_pop;
            lookup_ready  <= lookup_ready_next;
            lookup_onehot <= lookup_onehot_next;
        end
    end

    // Round robin: the lowest request above the mask, else the lowest request
    function automatic logic [7:0] lowest(input logic [7:0] request);
        logic [7:0] lowest_one;
        logic       seen;
        lowest_one = '0;
        seen       = 1'b0;
        for (int i = 0; i < 8; i++) begin
            lowest_one[i] = request[i] && !seen;
            seen          = seen || request[i];
        end
        return lowest_one;
    endfunction

    function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] mask);
        return (request & mask) != '0 ? lowest(request & mask) : lowest(request);
    endfunction

    function automatic logic [7:0] above(input logic [7:0] onehot);
        logic [7:0] bits;
        bits[0] = 1'b0;
        for (int i = 1; i < 8; i++)
            bits[i] = bits[i - 1] || onehot[i - 1];
        return bits;
    endfunction

    function automatic logic [2:0] port_of(input logic [7:0] onehot);
        logic [2:0] index;
        index = '0;
        for (int p = 0; p < 8; p++)
            if (onehot[p])
                index = index | 3'(p);
        return index;
    endfunction

    // Pick. The port to read next is chosen a cycle ahead from flops, counting
    // the entry that the current pick takes, so one port can be read on every
    // cycle. The port of the waiting lookup goes first. A pick whose head is a
    // marker of a younger lookup reads nothing.
    logic [7:0] pick_mask;
    logic [7:0] available;
    logic [7:0] head_marker;
    /* verilator lint_off UNUSEDSIGNAL */
    logic       lookup_behind;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb
        for (int p = 0; p < PORTS; p++) begin
            available[p]   = fifo_more[p] || (fifo_some[p] && !pick[p]);
            head_marker[p] = fifo_head[p].lookup;
        end

    assign fifo_pop      = pick & ~head_waits;
    assign lookup_pop    = (pick & head_marker & lookup_onehot) != '0;
    assign lookup_behind = (fifo_pop & ~head_marker & lookup_onehot) != '0;

    always_ff @(posedge core_clk or posedge rst_arrival) begin
        if (rst_arrival) begin
            pick      <= '0;
            pick_mask <= '0;
        end else begin
            if ((available & lookup_onehot) != '0)
                pick <= lookup_onehot;
            else
                pick <= round_robin(available, pick_mask);
            if (pick != '0)
                pick_mask <= above(pick);
        end
    end

    // Queue write, one stage to read the picked FIFO and one to assemble the
    // decision
    logic                       read_valid;
    logic [7:0]                 read_onehot;
    logic [2:0]                 read_port;
    logic                       read_marker;
    logic [FRAME_NO_W-1:0]      read_frame;
    time_t                      read_stamp;
    runt_fields_t               read_fields;
    logic                       write_valid;
    logic [2:0]                 write_port;
    logic [7:0]                 write_onehot;
    decision_t                  write_decision;
    detail_t                    write_detail;
    logic [7:0]                 drop_full;
    logic [7:0]                 reader_full;
    logic [7:0]                 reader_push;
    logic [7:0]                 reader_write;
    logic [7:0][3:0]            queue_slot;
    logic [7:0][3:0]            queue_slot_plus;
    logic [7:0]                 pending;

    always_comb
        for (int p = 0; p < PORTS; p++)
            pending[p] = fifo_some[p] || (read_valid && read_port == 3'(p))
                      || (write_valid && write_port == 3'(p));

    // Each reader's queue write slot is counted here as well, so the detail
    // RAM's write address needs nothing from the readers. The readers take
    // the write from a flop per port and test their own full flag, so the
    // write reaches them and the full flag reaches this side without a LUT
    // in between.
    assign reader_push = write_valid ? write_onehot & ~reader_full : '0;

    always_ff @(posedge core_clk or posedge rst_arrival) begin
        if (rst_arrival) begin
            read_valid   <= 1'b0;
            write_valid  <= 1'b0;
            drop_full    <= '0;
            for (int p = 0; p < PORTS; p++) begin
                queue_slot[p]      <= '0;
                queue_slot_plus[p] <= 4'd1;
            end
            reader_write <= '0;
        end else begin
            read_valid   <= fifo_pop != '0;
            write_valid  <= read_valid;
            reader_write <= read_valid ? read_onehot : '0;
            drop_full    <= write_valid ? write_onehot & reader_full : '0;
            for (int p = 0; p < PORTS; p++) begin
                if (reader_push[p]) begin
                    queue_slot[p]      <= queue_slot_plus[p];
                    queue_slot_plus[p] <= queue_slot_plus[p] + 4'd1;
                end
            end
        end
    end

    // The head is picked by AND-OR over the one-hot pick, and a marker takes
    // its fields from the head of the tap FIFO
    always_ff @(posedge core_clk) begin
        arrival_t          picked;
        runt_fields_t      fields;
        picked    = '0;
        fields    = '0;
        for (int p = 0; p < PORTS; p++) begin
            if (pick[p]) begin
                picked = picked | fifo_head[p];
                fields = fields | head_fields[p];
            end
        end

        read_frame     <= picked.frame_no;
        read_stamp     <= picked.stamp;
        read_fields    <= fields;
        read_marker    <= (pick & head_marker) != '0;
        read_onehot    <= fifo_pop;
        read_port      <= port_of(pick);

        write_onehot <= read_onehot;
        write_port   <= read_port;
        if (read_marker) begin
            write_decision <= '{frame_no: read_frame, snap: outcome_head.snap,
                                channel: outcome_head.channel, hash: tap_head.hash};
            write_detail   <= '{stamp: tap_head.stamp, matched: outcome_head.matched, rule: outcome_head.rule};
        end else begin
            write_decision <= '{frame_no: read_frame, snap: read_fields.snap,
                                channel: read_fields.channel, hash: EMPTY_HASH};
            write_detail   <= '{stamp: read_stamp, matched: 1'b0, rule: 9'd0};
        end
    end

    // Stamp, match flag and rule of every queued decision, at port x 16 + slot,
    // in two DP16KD blocks in the 36-bit mode with the output register on.
    // The RAM is read at the offer's port and slot in its first cycle only,
    // because the reader frees the slot a cycle later and a new decision can
    // be written there while the offer still waits. The output register
    // follows the held read, so the detail is good from the offer's third
    // cycle until the next read.
    //
    // The RAM is written a cycle after the queue push, from flops, which keeps
    // the readers' full flags off its address and write enable. The decision
    // can reach an offer only several cycles after it shows at its reader's
    // head, and its slot is written again only after its reader has popped it.
    detail_t                   offer_detail;
    logic                      write_ok;
    logic [2:0]                detail_port;
    logic [3:0]                detail_slot;
    detail_t                   detail_data;
    logic                      load_offer;
    logic                      offer_valid;
    logic [2:0]                grant_port;
    logic [7:0][3:0]           reader_head_index;
    logic [2:0]                offer_port;
    logic [3:0]                offer_slot;
    logic                      offer_settled;

    always_ff @(posedge core_clk or posedge rst_arrival)
        if (rst_arrival)
            write_ok <= 1'b0;
        else
            write_ok <= reader_push != '0;

    always_ff @(posedge core_clk) begin
        logic [3:0] slot;
        slot = '0;
        for (int p = 0; p < PORTS; p++)
            if (write_onehot[p])
                slot = slot | queue_slot[p];
        detail_slot <= slot;
        detail_port <= write_port;
        detail_data <= write_detail;
    end

    logic [71:0] detail_write;
    logic [71:0] detail_read;
    logic [13:0] detail_write_address;
    logic [13:0] detail_read_address;
    logic        detail_read_enable;

    assign detail_write         = detail_data;
    assign offer_detail         = detail_read;
    assign detail_write_address = {2'b00, detail_port, detail_slot, 5'b01111};
    assign detail_read_address  = {2'b00, offer_port, offer_slot, 5'b00000};
    assign detail_read_enable   = offer_valid && !offer_settled;

    // The four low address bits of the write port are its lane enables
    for (genvar b = 0; b < 2; b++) begin : detail_blocks
        logic [35:0] data;
        logic [35:0] word;

        assign data                     = detail_write[36*b +: 36];
        assign detail_read[36*b +: 36]  = word;

        DP16KD #(
            .DATA_WIDTH_A (36),
            .DATA_WIDTH_B (36),
            .REGMODE_A    ("OUTREG"),
            .REGMODE_B    ("OUTREG"),
            .RESETMODE    ("SYNC"),
            .CSDECODE_A   ("0b000"),
            .CSDECODE_B   ("0b000"),
            .WRITEMODE_A  ("NORMAL"),
            .WRITEMODE_B  ("NORMAL")
        ) detail_ram (
            .CLKA(core_clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .WEA(write_ok),
            .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
            .CLKB(core_clk), .CEB(detail_read_enable), .OCEB(1'b1), .RSTB(1'b0), .WEB(1'b0),
            .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
            .DIA0(data[0]), .DIA1(data[1]), .DIA2(data[2]), .DIA3(data[3]), .DIA4(data[4]), .DIA5(data[5]),
            .DIA6(data[6]), .DIA7(data[7]), .DIA8(data[8]), .DIA9(data[9]), .DIA10(data[10]), .DIA11(data[11]),
            .DIA12(data[12]), .DIA13(data[13]), .DIA14(data[14]), .DIA15(data[15]), .DIA16(data[16]), .DIA17(data[17]),
            .DIB0(data[18]), .DIB1(data[19]), .DIB2(data[20]), .DIB3(data[21]), .DIB4(data[22]), .DIB5(data[23]),
            .DIB6(data[24]), .DIB7(data[25]), .DIB8(data[26]), .DIB9(data[27]), .DIB10(data[28]), .DIB11(data[29]),
            .DIB12(data[30]), .DIB13(data[31]), .DIB14(data[32]), .DIB15(data[33]), .DIB16(data[34]), .DIB17(data[35]),
            .ADA0(detail_write_address[0]), .ADA1(detail_write_address[1]), .ADA2(detail_write_address[2]),
            .ADA3(detail_write_address[3]), .ADA4(detail_write_address[4]), .ADA5(detail_write_address[5]),
            .ADA6(detail_write_address[6]), .ADA7(detail_write_address[7]), .ADA8(detail_write_address[8]),
            .ADA9(detail_write_address[9]), .ADA10(detail_write_address[10]), .ADA11(detail_write_address[11]),
            .ADA12(detail_write_address[12]), .ADA13(detail_write_address[13]),
            .ADB0(detail_read_address[0]), .ADB1(detail_read_address[1]), .ADB2(detail_read_address[2]),
            .ADB3(detail_read_address[3]), .ADB4(detail_read_address[4]), .ADB5(detail_read_address[5]),
            .ADB6(detail_read_address[6]), .ADB7(detail_read_address[7]), .ADB8(detail_read_address[8]),
            .ADB9(detail_read_address[9]), .ADB10(detail_read_address[10]), .ADB11(detail_read_address[11]),
            .ADB12(detail_read_address[12]), .ADB13(detail_read_address[13]),
            .DOA0(word[0]), .DOA1(word[1]), .DOA2(word[2]), .DOA3(word[3]), .DOA4(word[4]), .DOA5(word[5]),
            .DOA6(word[6]), .DOA7(word[7]), .DOA8(word[8]), .DOA9(word[9]), .DOA10(word[10]), .DOA11(word[11]),
            .DOA12(word[12]), .DOA13(word[13]), .DOA14(word[14]), .DOA15(word[15]), .DOA16(word[16]), .DOA17(word[17]),
            .DOB0(word[18]), .DOB1(word[19]), .DOB2(word[20]), .DOB3(word[21]), .DOB4(word[22]), .DOB5(word[23]),
            .DOB6(word[24]), .DOB7(word[25]), .DOB8(word[26]), .DOB9(word[27]), .DOB10(word[28]), .DOB11(word[29]),
            .DOB12(word[30]), .DOB13(word[31]), .DOB14(word[32]), .DOB15(word[33]), .DOB16(word[34]), .DOB17(word[35])
        );
    end

    // ------------------------------------------------------------------
    // Port readers

    logic [7:0]             reader_request;
    logic [7:0]             reader_grant;
    decision_t [7:0]        reader_head;
    logic [7:0][13:0]       reader_length;
    logic [7:0]             reader_fcs_bad;
    logic [7:0]             reader_release;
    logic [7:0][31:0]       reader_data;
    logic [7:0]             reader_data_valid;
    logic [7:0]             stream;
    logic [7:0]             reader_cut;
    logic [7:0]             reader_cut_seen;
    logic [7:0]             reader_lost;

    for (genvar p = 0; p < PORTS; p++) begin : readers
        capture_reader reader (
            .clk            (core_clk),
            .rst            (rst_reader[p]),
            .cap_word       (cap_word[p]),
            .cap_valid      (cap_valid[p]),
            .cap_read       (cap_read[p]),
            .in_reset       (port_reset[p]),
            .flush_valid    (cap_flush_valid[p]),
            .flush_next     (cap_flush_next[p]),
            .write          (reader_write[p]),
            .push_decision  (write_decision),
            .full           (reader_full[p]),
            .decided        (decided[p]),
            .decided_no     (decided_no[p]),
            .pending        (pending[p]),
            .request        (reader_request[p]),
            .grant          (reader_grant[p]),
            .head           (reader_head[p]),
            .head_index     (reader_head_index[p]),
            .length         (reader_length[p]),
            .fcs_bad        (reader_fcs_bad[p]),
            .release_record (reader_release[p]),
            .stream         (stream[p]),
            .data           (reader_data[p]),
            .data_valid     (reader_data_valid[p]),
            .cut            (reader_cut[p]),
            .lost           (reader_lost[p])
        );
    end

    // ------------------------------------------------------------------
    // Policer slot

    // The slot is granted round robin over the readers that hold a matched
    // record, and a reader holds one record at a time, so every port gets at
    // least one of each eight policer decisions while it has a record waiting.
    // While the policer is still clearing its counts a granted record is
    // refused here and never offered.
    logic        grant_valid;
    logic [7:0]  grant_onehot;
    logic [7:0]  grant_mask;
    logic        grant_fire;
    logic        refuse_clear;
    logic        policer_cleared;

    logic                  offer_cut;
    decision_t             offer_decision;
    logic [13:0]           offer_length;
    logic                  offer_fcs_bad;
    logic                  offer_accept;
    logic                  policer_ready;
    logic                  pipe_room;

    // Requests are registered here first. A request drops only at its grant
    // or at a port reset, and both clear the registered copy as well, so the
    // copy is high in a cycle only if the request is. A grant waits a cycle
    // after its pick, and meanwhile its request is registered beside it, so
    // the grant fires from flops. A port reset in the cycle it fires is seen
    // by the reader, which reports the record cut when the grant arrives.
    logic       refuse_late;
    logic [7:0] refuse_onehot;
    logic [7:0] request_held;
    logic [7:0] request_open;
    logic       grant_settled;
    logic [7:0] grant_held;

    assign grant_port   = port_of(grant_onehot);
    assign grant_fire   = grant_settled && !offer_valid && grant_held != '0;
    assign load_offer   = grant_fire && policer_cleared;
    assign request_open = request_held & ~reader_grant;

    always_ff @(posedge core_clk or posedge rst_offer) begin
        if (rst_offer) begin
            grant_valid   <= 1'b0;
            grant_settled <= 1'b0;
            grant_held    <= '0;
            grant_onehot  <= '0;
            grant_mask    <= '0;
            refuse_clear  <= 1'b0;
            refuse_late   <= 1'b0;
            refuse_onehot <= '0;
            reader_grant  <= '0;
            request_held  <= '0;
            offer_valid   <= 1'b0;
            offer_cut     <= 1'b0;
        end else begin
            request_held  <= reader_request & ~port_reset & ~reader_grant;
            grant_held    <= grant_onehot & reader_request & ~port_reset & ~reader_grant;
            grant_settled <= grant_valid && !(grant_settled && !offer_valid);
            refuse_clear  <= grant_fire && !policer_cleared && (grant_onehot & port_reset) == '0;
            refuse_late   <= refuse_clear;
            refuse_onehot <= refuse_clear ? reader_grant : '0;
            reader_grant  <= grant_fire ? grant_onehot : '0;

            if (!grant_valid) begin
                grant_onehot <= round_robin(request_open, grant_mask);
                grant_valid  <= request_open != '0;
            end else begin
                grant_mask <= above(grant_onehot);
                if (grant_settled && !offer_valid)
                    grant_valid <= 1'b0;
            end

            if (offer_accept)
                offer_valid <= 1'b0;
            if (load_offer) begin
                offer_valid <= 1'b1;
                offer_cut   <= 1'b0;
            end else if (offer_valid && reader_cut_seen[offer_port]) begin
                offer_cut <= 1'b1;
            end
        end
    end

    // The offer is loaded from the granted reader on every cycle that it is
    // empty, to keep the grant decision off the enables of its fields
    always_ff @(posedge core_clk) begin
        if (!offer_valid) begin
            decision_t   picked;
            logic [13:0] picked_length;
            logic        picked_fcs;
            logic [3:0]  picked_index;
            picked        = '0;
            picked_length = '0;
            picked_fcs    = 1'b0;
            picked_index  = '0;
            for (int p = 0; p < PORTS; p++) begin
                if (grant_onehot[p]) begin
                    picked        = picked | reader_head[p];
                    picked_length = picked_length | reader_length[p];
                    picked_fcs    = picked_fcs | reader_fcs_bad[p];
                    picked_index  = picked_index | reader_head_index[p];
                end
            end
            offer_port     <= grant_port;
            offer_slot     <= picked_index;
            offer_decision <= picked;
            offer_length   <= picked_length;
            offer_fcs_bad  <= picked_fcs;
        end
    end

    logic       policer_result_valid;
    logic       policer_result_admit;
    logic [7:0] policer_result_interval;
    reg_req_t   policer_req;
    reg_rsp_t   policer_rsp;

    // The detail RAM is read in the offer's first cycle and shows the detail
    // from its output register in the third, so the offer goes to the policer
    // from its third cycle. The policer is busy for seven cycles after each
    // offer, so the wait costs no throughput. Whether the offer may go, with
    // room in the pipe, is a flop of its own, so the acceptance is one LUT.
    logic        offer_go;
    logic        pipe_room_next;
    logic [10:0] offer_captured;

    assign offer_accept = offer_go && policer_ready;

    always_ff @(posedge core_clk or posedge rst_offer) begin
        if (rst_offer) begin
            offer_settled <= 1'b0;
            offer_go      <= 1'b0;
        end else begin
            offer_settled <= offer_valid && !offer_accept;
            offer_go      <= offer_settled && !offer_accept && pipe_room_next;
        end
    end

    always_ff @(posedge core_clk)
        offer_captured <= offer_length < 14'(offer_decision.snap) ? 11'(offer_length) : offer_decision.snap;

    capture_policer policer (
        .clk             (core_clk),
        .rst             (rst_offer),
        .offer_valid     (offer_go),
        .offer_ready     (policer_ready),
        .offer_channel   (offer_decision.channel),
        .offer_length    (offer_length),
        .result_valid    (policer_result_valid),
        .result_admit    (policer_result_admit),
        .result_interval (policer_result_interval),
        .cleared         (policer_cleared),
        .reg_req         (policer_req),
        .reg_rsp         (policer_rsp)
    );

    // ------------------------------------------------------------------
    // Record pipe: policer, random early drop and merge in one order

    typedef struct packed {
        logic [2:0]  port;
        logic [13:0] length;
        logic [10:0] captured;
        logic        fcs_bad;
        logic [11:0] channel;
        detail_t     detail;
    } record_t;

    localparam int PIPE_W = $clog2(PIPE_DEPTH);

    // An entry's stage follows from the pointers it lies between. Its fate
    // is kept in two flags, dead (refused or dropped early) and kept (to be
    // merged), which the merge clears when it frees the entry.
    record_t                     record_mem [PIPE_DEPTH];
    logic [PIPE_DEPTH-1:0]       entry_dead;
    logic [PIPE_DEPTH-1:0]       entry_kept;
    logic [PIPE_DEPTH-1:0]       entry_cut;
    logic [PIPE_DEPTH-1:0][2:0]  entry_port;
    logic [PIPE_DEPTH-1:0][FRAME_NO_W-1:0] entry_frame;
    logic [PIPE_DEPTH-1:0][11:0] entry_channel;
    logic [PIPE_DEPTH-1:0][13:0] entry_length;
    logic [PIPE_DEPTH-1:0][7:0]  entry_hash;
    logic [PIPE_DEPTH-1:0][2:0]  entry_queue;
    logic [PIPE_DEPTH-1:0]       entry_used;

    logic [PIPE_W:0] pipe_write;
    logic [PIPE_W:0] pipe_read;
    logic [PIPE_W:0] pipe_police;
    logic [PIPE_W:0] pipe_offer;

    logic [PIPE_W-1:0] write_index;
    logic [PIPE_W-1:0] read_index;
    logic [PIPE_W-1:0] police_index;
    logic [PIPE_W-1:0] offer_index;

    assign write_index  = pipe_write[PIPE_W-1:0];
    assign read_index   = pipe_read[PIPE_W-1:0];
    assign police_index = pipe_police[PIPE_W-1:0];
    assign offer_index  = pipe_offer[PIPE_W-1:0];

    // Distributor offers, and the entries they belong to in offer order
    logic                         red_offer_valid;
    logic                         red_ready;
    logic                         red_accept;
    logic                         red_result_valid;
    logic [2:0]                   red_result_queue;
    logic                         red_result_drop;
    logic [23:0]                  red_result_occupancy;
    logic [15:0]                  red_result_random;
    logic [PIPE_W-1:0]            red_order [PIPE_DEPTH];
    logic [PIPE_W:0]              red_order_write;
    logic [PIPE_W:0]              red_order_read;
    logic [PIPE_W-1:0]            red_index;
    logic [7:0]                   red_release;
    logic                         offer_skip;
    logic                         offer_stage;
    logic                         staged_offer;
    logic [PIPE_W-1:0]            staged_index;
    logic [7:0]                   staged_hash;
    reg_req_t                     distributor_req;
    reg_rsp_t                     distributor_rsp;

    // An admitted entry is staged in a register before it is offered, so the
    // distributor's ready never reaches the pipe state in the same cycle
    assign offer_stage     = pipe_offer != pipe_police && !entry_dead[offer_index] && !staged_offer;
    assign offer_skip      = pipe_offer != pipe_police && entry_dead[offer_index];
    assign red_offer_valid = staged_offer;
    assign red_accept      = staged_offer && red_ready;

    // The entry of the oldest offer is read into a register. Results are at
    // least six cycles apart and come long after their offers, so the
    // register has always caught up when a result arrives. The port of the
    // entry is decoded beside it for the release.
    always_ff @(posedge core_clk) begin
        red_index   <= red_order[red_order_read[PIPE_W-1:0]];
        red_release <= 8'(1) << entry_port[red_order[red_order_read[PIPE_W-1:0]]];
    end

    capture_distributor distributor (
        .clk              (core_clk),
        .rst              (rst_pipe),
        .offer_valid      (red_offer_valid),
        .offer_ready      (red_ready),
        .offer_hash       (staged_hash),
        .occupancy        (occupancy_core),
        .result_valid     (red_result_valid),
        .result_queue     (red_result_queue),
        .result_drop      (red_result_drop),
        .result_occupancy (red_result_occupancy),
        .result_random    (red_result_random),
        .reg_req          (distributor_req),
        .reg_rsp          (distributor_rsp)
    );

    // Merge state, needed by the pipe
    logic merge_done;
    logic merge_release;
    logic merge_start;
    logic merge_free;

    assign pipe_room_next = pipe_write + (PIPE_W + 1)'(offer_accept) - pipe_read != (PIPE_W + 1)'(PIPE_DEPTH);

    // Cut marks. A reader cut while its record is in the pipe marks the entry
    // a cycle later. Any outcome sent to the reader in between arrives while it
    // is held in R_HEAD by its reset, which ignores it. Marking every entry of
    // the port is safe, because its other entries are already dead.
    logic [PIPE_DEPTH-1:0] cut_mark;

    always_ff @(posedge core_clk or posedge rst_pipe) begin
        if (rst_pipe)
            reader_cut_seen <= '0;
        else
            reader_cut_seen <= reader_cut;
    end

    always_comb
        for (int i = 0; i < PIPE_DEPTH; i++)
            cut_mark[i] = entry_used[i] && reader_cut_seen[entry_port[i]];

    logic [7:0] release_police;
    logic [7:0] release_red;
    logic [7:0] release_merge;
    logic       police_refused;

    assign police_refused = policer_result_valid && !policer_result_admit;

    // The free slot at the write index takes the offer's fields on every
    // cycle, so only the state and flags of an entry wait for the acceptance
    always_ff @(posedge core_clk) begin
        if (pipe_room) begin
            entry_port[write_index]    <= offer_port;
            entry_frame[write_index]   <= offer_decision.frame_no;
            entry_channel[write_index] <= offer_decision.channel;
            entry_length[write_index]  <= offer_length;
            entry_hash[write_index]    <= offer_decision.hash;
            record_mem[write_index]    <= '{
                port:     offer_port,
                length:   offer_length,
                captured: offer_captured,
                fcs_bad:  offer_fcs_bad,
                channel:  offer_decision.channel,
                detail:   offer_detail
            };
        end
    end

    always_ff @(posedge core_clk or posedge rst_pipe) begin
        if (rst_pipe) begin
            pipe_write      <= '0;
            pipe_read       <= '0;
            pipe_room       <= 1'b1;
            pipe_police     <= '0;
            pipe_offer      <= '0;
            red_order_write <= '0;
            red_order_read  <= '0;
            staged_offer    <= 1'b0;
            staged_index    <= '0;
            staged_hash     <= '0;
            entry_dead      <= '0;
            entry_kept      <= '0;
            entry_cut       <= '0;
            entry_queue     <= '0;
            entry_used      <= '0;
            release_police  <= '0;
            release_red     <= '0;
        end else begin
            release_police <= '0;
            release_red    <= '0;
            entry_cut      <= entry_cut | cut_mark;

            // Push at the policer's acceptance
            if (offer_accept) begin
                entry_cut[write_index]     <= offer_cut || reader_cut_seen[offer_port];
                entry_used[write_index]    <= 1'b1;
                pipe_write                 <= pipe_write + 1'b1;
            end

            // Policer result, oldest first
            if (policer_result_valid) begin
                if (!policer_result_admit)
                    entry_dead[police_index] <= 1'b1;
                pipe_police <= pipe_police + 1'b1;
                if (police_refused && !entry_cut[police_index])
                    release_police[entry_port[police_index]] <= 1'b1;
            end

            // Distributor offer
            if (offer_stage || offer_skip)
                pipe_offer <= pipe_offer + 1'b1;
            if (offer_stage) begin
                staged_offer <= 1'b1;
                staged_index <= offer_index;
                staged_hash  <= entry_hash[offer_index];
            end else if (red_accept) begin
                staged_offer <= 1'b0;
            end
            if (red_accept) begin
                red_order[red_order_write[PIPE_W-1:0]] <= staged_index;
                red_order_write                        <= red_order_write + 1'b1;
            end

            // Distributor result
            if (red_result_valid) begin
                red_order_read <= red_order_read + 1'b1;
                entry_queue[red_index] <= red_result_queue;
                entry_dead[red_index]  <= red_result_drop;
                entry_kept[red_index]  <= !red_result_drop;
                if (red_result_drop && !entry_cut[red_index])
                    release_red <= red_release;
            end

            // Merge frees the oldest entry
            if (merge_free) begin
                pipe_read              <= pipe_read + 1'b1;
                entry_used[read_index] <= 1'b0;
                entry_dead[read_index] <= 1'b0;
                entry_kept[read_index] <= 1'b0;
            end
            // Room leaves out this cycle's free, which costs at most a cycle
            // of an offer and keeps the merge off this flop
            pipe_room <= pipe_room_next;
        end
    end

    // ------------------------------------------------------------------
    // Merge into the capture FIFO

    typedef enum logic [1:0] {
        M_IDLE,
        M_HEADER,
        M_DATA,
        M_ABORT
    } merge_e;

    merge_e      merge_state;
    record_t     merge_record;
    logic [7:0]  merge_select;
    logic [2:0]  merge_queue;
    logic [1:0]  merge_word;
    logic [9:0]  merge_left;
    logic        merge_empty;
    logic        merge_one;
    logic        merge_go;
    logic        merge_emitted;
    logic        merge_cut;
    logic [7:0]  merge_drop;
    logic        merge_port_reset;

    // Output queue, eight words, with the port of each first word
    localparam int OUT_DEPTH = 8;

    capture_word_t                out_mem [OUT_DEPTH];
    logic [OUT_DEPTH-1:0]         out_first;
    logic [OUT_DEPTH-1:0][2:0]    out_port;
    logic [3:0]                   out_write;
    logic [3:0]                   out_read;
    logic [3:0]                   out_count;
    logic [3:0]                   out_count_next;
    logic                         out_room;
    logic                         out_push;
    capture_word_t                out_word;

    record_t head_record;
    logic    head_keep;
    logic    head_dead;

    assign head_record = record_mem[read_index];
    assign head_keep   = entry_used[read_index] && entry_kept[read_index];
    assign head_dead   = entry_used[read_index] && entry_dead[read_index];

    assign merge_start      = merge_state == M_IDLE && head_keep && !entry_cut[read_index] && !merge_reset
                           && !merge_release;
    assign merge_port_reset = merge_cut;

    // Header words
    capture_word_t header_word;
    capture_word_t data_word;
    logic [31:0]   data_mask;

    always_comb begin
        header_word = '0;
        case (merge_word)
            2'd0: header_word.data = {5'd0, merge_record.captured, 2'd0, merge_record.length};
            2'd1: header_word.data = merge_record.detail.stamp.sec;
            2'd2: header_word.data = {merge_record.detail.matched, merge_record.fcs_bad,
                                      merge_record.detail.stamp.ns};
            2'd3: header_word.data = {5'd0, merge_record.port, merge_queue, merge_record.detail.rule,
                                      merge_record.channel};
        endcase
        header_word.first = merge_word == 2'd0;
        header_word.last  = merge_word == 2'd3 && merge_empty;
    end

    // Data words are taken from the feed FIFO in one cycle and written to
    // the output queue in the next, so the end-of-record bookkeeping runs
    // from flops. Room is kept for the staged word.
    logic [31:0]   merge_data;
    logic          merge_has_data;
    logic          data_ready;
    logic          staged;
    capture_word_t staged_word;

    // Feed FIFO. The selected reader streams its data words into it, one a
    // cycle from a flop, while the stream flag of its port is set, and every
    // flag and word crosses between the readers and the merge through one
    // register. A word is written here three cycles after the flag that let
    // it go, so up to four words are on the way when the count is read, and
    // a flag is set only while four more still fit. The FIFO takes words
    // only while a record is being merged and is emptied otherwise, which
    // drops the words that a reader sent past the merge's need or just
    // before its port was cut.
    localparam int FEED_DEPTH = 16;

    logic [31:0] feed_mem [FEED_DEPTH];
    logic        feed_valid;
    logic [31:0] feed_word;
    logic        feed_open;
    logic        feed_push;
    logic        feed_pop;
    logic [3:0]  feed_write;
    logic [3:0]  feed_read;
    logic [4:0]  feed_count;
    logic        feed_some;
    logic        feed_more;
    logic        stream_on;

    assign feed_open  = merge_state == M_HEADER || merge_state == M_DATA;
    assign feed_push  = feed_valid && feed_open;
    assign feed_pop   = data_ready;
    assign merge_data = feed_mem[feed_read];

    always_ff @(posedge core_clk) begin
        logic [31:0] picked;
        picked = '0;
        for (int p = 0; p < PORTS; p++)
            picked = picked | (reader_data[p] & {32{merge_select[p]}});
        feed_word <= picked;
        if (feed_push)
            feed_mem[feed_write] <= feed_word;
    end

    // The stream ends in the cycle after the last word is taken, on a cut and
    // on a capture FIFO reset
    assign stream_on = !merge_reset && !merge_port_reset && feed_count <= 5'(FEED_DEPTH - 4)
                    && ((merge_state == M_HEADER && merge_has_data)
                        || (merge_state == M_DATA && merge_go && !(data_ready && merge_one)));

    always_ff @(posedge core_clk or posedge rst_merge) begin
        if (rst_merge) begin
            feed_valid <= 1'b0;
            feed_write <= '0;
            feed_read  <= '0;
            feed_count <= '0;
            feed_some  <= 1'b0;
            feed_more  <= 1'b0;
            stream     <= '0;
        end else begin
            feed_valid <= reader_data_valid != '0;
            stream     <= stream_on ? merge_select : '0;
            if (!feed_open) begin
                feed_write <= '0;
                feed_read  <= '0;
                feed_count <= '0;
                feed_some  <= 1'b0;
                feed_more  <= 1'b0;
            end else begin
                feed_write <= feed_write + 4'(feed_push);
                feed_read  <= feed_read + 4'(feed_pop);
                feed_count <= feed_count + 5'(feed_push) - 5'(feed_pop);
                feed_some  <= feed_push || (feed_pop ? feed_more : feed_some);
                feed_more  <= feed_push && !feed_pop ? feed_some
                            : !feed_push && feed_pop ? feed_count > 5'd2 : feed_more;
            end
        end
    end

    always_comb begin
        case (merge_record.captured[1:0])
            2'd1:    data_mask = 32'h000000FF;
            2'd2:    data_mask = 32'h0000FFFF;
            2'd3:    data_mask = 32'h00FFFFFF;
            default: data_mask = 32'hFFFFFFFF;
        endcase
        data_word      = '0;
        data_word.last = merge_one;
        data_word.data = merge_data & (merge_one ? data_mask : 32'hFFFFFFFF);
    end

    assign data_ready = merge_go && out_room && feed_some;

    always_ff @(posedge core_clk or posedge rst_merge) begin
        if (rst_merge)
            staged <= 1'b0;
        else
            staged <= data_ready && !merge_reset;
    end

    always_ff @(posedge core_clk)
        if (data_ready)
            staged_word <= data_word;

    always_comb begin
        out_push = 1'b0;
        out_word = header_word;
        if (!merge_reset) begin
            if (staged) begin
                out_push = 1'b1;
                out_word = staged_word;
            end else if (out_room) begin
                case (merge_state)
                    M_HEADER: out_push = !merge_port_reset;
                    M_ABORT: begin
                        out_push = 1'b1;
                        out_word = '{abort: 1'b1, last: 1'b1, first: 1'b0, data: 32'd0};
                    end
                    default: out_push = 1'b0;
                endcase
            end
        end
    end

    logic header_push;

    assign header_push = merge_state == M_HEADER && out_push && !staged;
    assign merge_done  = (header_push && header_word.last) || (staged && staged_word.last && !merge_reset);

    // A record ends early when its port is reset (abort word if anything went
    // out, nothing otherwise) or when the capture FIFO is reset (dropped, since
    // the FIFO is flushed anyway)
    logic merge_abort_now;
    logic merge_quiet_end;
    logic merge_fifo_end;

    assign merge_fifo_end  = merge_reset && (merge_state == M_HEADER || merge_state == M_DATA);
    assign merge_abort_now = !merge_reset && merge_port_reset && (merge_state == M_HEADER || merge_state == M_DATA);
    assign merge_quiet_end = merge_abort_now && !merge_emitted;
    assign merge_free      = merge_release;

    // Every end of a record frees its pipe entry from a flop in the next
    // cycle, and the idle state leaves the entry alone meanwhile. A record
    // whose last word goes out in the cycle its port is cut counts as merged.
    logic release_now;

    assign release_now = merge_done || merge_quiet_end || merge_fifo_end
                      || (merge_state == M_ABORT && ((out_push && !staged) || merge_reset))
                      || (merge_state == M_IDLE && !merge_release
                          && (head_dead || (head_keep && (entry_cut[read_index] || merge_reset))));

    always_ff @(posedge core_clk or posedge rst_merge) begin
        if (rst_merge) begin
            merge_state    <= M_IDLE;
            merge_word     <= '0;
            merge_left     <= '0;
            merge_empty    <= 1'b1;
            merge_one      <= 1'b0;
            merge_go       <= 1'b0;
            merge_emitted  <= 1'b0;
            merge_cut      <= 1'b0;
            merge_queue    <= '0;
            release_merge  <= '0;
            merge_drop     <= '0;
            merge_release  <= 1'b0;
        end else begin
            release_merge  <= '0;
            merge_drop     <= '0;
            merge_release  <= release_now;

            case (merge_state)
                // The record fields are loaded on every idle cycle, so the
                // start decision drives only the state. The word counts follow
                // from the captured length in the first header cycle.
                M_IDLE: begin
                    merge_word    <= '0;
                    merge_emitted <= 1'b0;
                    merge_cut     <= 1'b0;
                    merge_queue   <= entry_queue[read_index];
                    if (merge_start) begin
                        merge_state <= M_HEADER;
                    end else if (head_keep && !entry_cut[read_index] && merge_reset && !merge_release) begin
                        release_merge[head_record.port] <= 1'b1;
                        merge_drop[head_record.port]    <= 1'b1;
                    end
                end

                M_HEADER, M_DATA: begin
                    if (merge_state == M_HEADER && merge_word == 2'd0) begin
                        merge_left  <= 10'(({1'b0, merge_record.captured} + 12'd3) >> 2);
                        merge_empty <= merge_record.captured == '0;
                        merge_one   <= merge_record.captured != '0 && merge_record.captured <= 11'd4;
                    end
                    if ((port_reset & merge_select) != '0)
                        merge_cut <= 1'b1;
                    if (data_ready) begin
                        merge_left <= merge_left - 10'd1;
                        merge_one  <= merge_left == 10'd2;
                    end

                    // A done record has no capture FIFO reset, and a header
                    // push has no cut, so the ends need no priority among
                    // themselves and the outcomes use the one-hot port.
                    if (header_push) begin
                        merge_emitted <= 1'b1;
                        merge_word    <= merge_word + 2'd1;
                    end
                    if (merge_fifo_end || merge_done || merge_quiet_end)
                        merge_state <= M_IDLE;
                    else if (merge_abort_now)
                        merge_state <= M_ABORT;
                    else if (header_push && merge_word == 2'd3)
                        merge_state <= M_DATA;
                    release_merge <= merge_select & {PORTS{merge_done || (merge_fifo_end && !merge_port_reset)}};
                    merge_drop    <= merge_select & {PORTS{merge_fifo_end && !merge_port_reset && !merge_emitted}};
                end

                M_ABORT: begin
                    if ((out_push && !staged) || merge_reset)
                        merge_state <= M_IDLE;
                end

                default: merge_state <= M_IDLE;
            endcase

            // Data words may be taken next cycle
            merge_go <= !merge_reset && (port_reset & merge_select) == '0 && !merge_port_reset
                     && ((merge_state == M_DATA && merge_go && !(data_ready && merge_one))
                         || (header_push && merge_word == 2'd3 && !merge_empty));
        end
    end

    // The record is copied out of the pipe RAM on every idle cycle, which
    // keeps the RAM read off the header words and the output queue.
    always_ff @(posedge core_clk) begin
        if (merge_state == M_IDLE) begin
            merge_record   <= head_record;
            merge_select   <= 8'(1) << head_record.port;
            merge_has_data <= head_record.captured != '0;
        end
    end

    // Output queue. A word from the merge passes one register before it is
    // written, so the queue runs from flops. Room is registered from the
    // words held here, the passing one included, and leaves space for a
    // staged word and the word taken in the cycle the flag is read.
    logic          out_pass;
    capture_word_t out_pass_word;
    logic [2:0]    out_pass_port;
    logic [3:0]    out_held;
    logic          out_pop;

    assign out_pop        = capture_valid && capture_ready;
    assign out_count_next = out_count + 4'(out_pass) - 4'(out_pop);
    assign capture_valid  = out_count != '0;
    assign capture_data   = out_mem[out_read[2:0]];

    always_ff @(posedge core_clk) begin
        out_pass_word <= out_word;
        out_pass_port <= merge_record.port;
        if (out_pass) begin
            out_mem[out_write[2:0]]  <= out_pass_word;
            out_port[out_write[2:0]] <= out_pass_port;
        end
    end

    // A record counts as dropped in the core when a capture FIFO reset finds
    // its first word still here or not yet merged. Once the first word has
    // been handed over, the ring engine rolls the record back instead.
    logic       fifo_reset_seen;
    logic [7:0] out_cut;

    always_comb begin
        out_cut = '0;
        for (int i = 0; i < OUT_DEPTH; i++)
            if (out_first[i])
                out_cut[out_port[i]] = 1'b1;
        if (out_pass && out_pass_word.first)
            out_cut[out_pass_port] = 1'b1;
    end

    always_ff @(posedge core_clk or posedge rst_merge) begin
        if (rst_merge) begin
            out_first       <= '0;
            fifo_reset_seen <= 1'b0;
        end else begin
            fifo_reset_seen <= fifo_reset;
            if (fifo_reset) begin
                out_first <= '0;
            end else begin
                if (out_pop)
                    out_first[out_read[2:0]] <= 1'b0;
                if (out_pass)
                    out_first[out_write[2:0]] <= out_pass_word.first;
            end
        end
    end

    always_ff @(posedge core_clk or posedge rst_merge) begin
        if (rst_merge) begin
            out_pass  <= 1'b0;
            out_write <= '0;
            out_read  <= '0;
            out_count <= '0;
            out_held  <= '0;
            out_room  <= 1'b1;
        end else if (fifo_reset) begin
            out_pass  <= 1'b0;
            out_write <= '0;
            out_read  <= '0;
            out_count <= '0;
            out_held  <= '0;
            out_room  <= 1'b1;
        end else begin
            out_pass  <= out_push;
            out_write <= out_write + 4'(out_pass);
            out_read  <= out_read + 4'(out_pop);
            out_count <= out_count_next;
            out_held  <= out_held + 4'(out_push) - 4'(out_pop);
            // Room compares the present count, so the push only picks a result
            if (out_push == out_pop)
                out_room <= out_held <= 4'(OUT_DEPTH - 3);
            else if (out_push)
                out_room <= out_held <= 4'(OUT_DEPTH - 4);
            else
                out_room <= out_held <= 4'(OUT_DEPTH - 2);
        end
    end

    // ------------------------------------------------------------------
    // Reader outcomes

    always_comb begin
        for (int p = 0; p < PORTS; p++)
            reader_release[p] = release_police[p] || release_red[p] || release_merge[p] || refuse_onehot[p];
    end

    // ------------------------------------------------------------------
    // White-box events for the top-level testbench

    /* verilator lint_off UNUSEDSIGNAL */
    logic                  policer_event;
    logic [2:0]            policer_port;
    logic [FRAME_NO_W-1:0] policer_frame_no;
    logic [11:0]           policer_channel;
    logic [13:0]           policer_length;
    logic [7:0]            policer_interval;
    logic                  policer_admit;

    logic                  red_event;
    logic [2:0]            red_port;
    logic [FRAME_NO_W-1:0] red_frame_no;
    logic [2:0]            red_queue;
    logic [23:0]           red_occupancy;
    logic [15:0]           red_random;
    logic                  red_drop;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge core_clk or posedge rst_regs) begin
        if (rst_regs) begin
            policer_event <= 1'b0;
            red_event     <= 1'b0;
        end else begin
            policer_event <= policer_result_valid;
            red_event     <= red_result_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        if (policer_result_valid) begin
            policer_port     <= entry_port[police_index];
            policer_frame_no <= entry_frame[police_index];
            policer_channel  <= entry_channel[police_index];
            policer_length   <= entry_length[police_index];
            policer_interval <= policer_result_interval;
            policer_admit    <= policer_result_admit;
        end
        if (red_result_valid) begin
            red_port      <= entry_port[red_index];
            red_frame_no  <= entry_frame[red_index];
            red_queue     <= red_result_queue;
            red_occupancy <= red_result_occupancy;
            red_random    <= red_result_random;
            red_drop      <= red_result_drop;
        end
    end

    // ------------------------------------------------------------------
    // Registers

    // The policer takes POLICER_INTERVAL and the CHANNEL_BUDGET window, the
    // distributor QUEUE_MAP and the RED window, and the core answers the rest.
    logic        own_req;
    logic        own_we;
    logic        own_drops;
    logic        own_status;
    logic        own_overrun;
    logic        own_reading;
    logic [2:0]  own_port;
    logic        policer_hit;
    logic        distributor_hit;

    assign policer_hit     = reg_req.addr == 24'h000200 || reg_req.addr[23:14] == 10'b0000_0001_00;
    assign distributor_hit = reg_req.addr[23:10] == 14'h0001 || reg_req.addr[23:7] == 17'h00010;

    logic [31:0]       policer_drops;
    logic              refused_any;
    logic [1:0]        refused_count;
    logic [7:0][2:0]   overrun_step;
    logic [31:0]       overrun_value;
    logic [31:0]       overrun_read;
    logic              overrun_answer;

    always_ff @(posedge core_clk or posedge rst_regs) begin
        if (rst_regs) begin
            policer_req     <= '0;
            distributor_req <= '0;
            own_req         <= 1'b0;
            own_we          <= 1'b0;
            own_drops       <= 1'b0;
            own_status      <= 1'b0;
            own_overrun     <= 1'b0;
            own_reading     <= 1'b0;
            own_port        <= '0;
            reg_rsp         <= '0;
        end else begin
            policer_req         <= reg_req;
            policer_req.req     <= reg_req.req && policer_hit;
            distributor_req     <= reg_req;
            distributor_req.req <= reg_req.req && distributor_hit;

            own_req     <= reg_req.req && !policer_hit && !distributor_hit;
            own_we      <= reg_req.we;
            own_drops   <= reg_req.addr == 24'h000204;
            own_status  <= reg_req.addr == 24'h000208;
            own_overrun <= reg_req.addr[23:5] == 19'h00018 && reg_req.addr[1:0] == 2'd0;
            own_reading <= reg_req.req && !policer_hit && !distributor_hit && !reg_req.we
                        && reg_req.addr[23:5] == 19'h00018 && reg_req.addr[1:0] == 2'd0;
            own_port    <= reg_req.addr[4:2];

            reg_rsp <= '0;
            if (own_req) begin
                reg_rsp.ack <= 1'b1;
                if (own_we || !(own_drops || own_status || own_overrun))
                    reg_rsp.status <= RSP_BAD_ADDR;
                else if (own_drops)
                    reg_rsp.rdata <= policer_drops;
                else if (own_status)
                    reg_rsp.rdata <= {31'd0, policer_cleared};
                else
                    reg_rsp.ack <= 1'b0;
            end else if (overrun_answer) begin
                reg_rsp.ack   <= 1'b1;
                reg_rsp.rdata <= overrun_read;
            end else if (policer_rsp.ack) begin
                reg_rsp <= policer_rsp;
            end else if (distributor_rsp.ack) begin
                reg_rsp <= distributor_rsp;
            end
        end
    end

    // Counters
    assign refused_any   = police_refused || refuse_late;
    assign refused_count = 2'(police_refused) + 2'(refuse_late);

    logic [7:0] lost_reg;
    logic [7:0] flushed;

    always_ff @(posedge core_clk or posedge rst_regs) begin
        if (rst_regs) begin
            policer_drops <= '0;
            overrun_step  <= '0;
            lost_reg      <= '0;
            flushed       <= '0;
        end else begin
            lost_reg <= reader_lost;
            flushed  <= fifo_reset && !fifo_reset_seen ? out_cut : '0;
            for (int p = 0; p < PORTS; p++)
                overrun_step[p] <= 3'(drop_arrival[p]) + 3'(drop_full[p])
                                 + 3'(lost_reg[p]) + 3'(merge_drop[p]) + 3'(flushed[p]);
            if (refused_any)
                policer_drops <= policer_drops + 32'(refused_count);
        end
    end

    // Overrun counts live in LUT RAM. Events collect in a small count per port,
    // and one port a cycle is read in one stage and written back with its count
    // added in the next. A register read pauses the sweep for a cycle and may
    // miss an addition still in the second stage. An entry not written since
    // the reset reads as zero, so a read in the first cycle after a reset is
    // exact without a clearing sweep.
    logic [31:0]     overrun_mem [8];
    logic [7:0]      overrun_written;
    logic [7:0][5:0] overrun_pending;
    logic [2:0]      overrun_visit;
    logic            overrun_reading;
    logic [2:0]      overrun_address;
    logic [31:0]     overrun_base;
    logic [5:0]      overrun_add;
    logic [2:0]      overrun_target;
    logic            overrun_write;

    assign overrun_reading = own_reading;
    assign overrun_address = overrun_reading ? own_port : overrun_visit;
    assign overrun_value   = overrun_written[overrun_address] ? overrun_mem[overrun_address] : 32'd0;

    always_ff @(posedge core_clk) begin
        if (overrun_write)
            overrun_mem[overrun_target] <= overrun_base + 32'(overrun_add);
        overrun_read   <= overrun_value;
        overrun_base   <= overrun_value;
        overrun_add    <= overrun_pending[overrun_visit];
        overrun_target <= overrun_visit;
    end

    always_ff @(posedge core_clk or posedge rst_regs) begin
        if (rst_regs) begin
            overrun_written <= '0;
            overrun_pending <= '0;
            overrun_visit   <= '0;
            overrun_write   <= 1'b0;
            overrun_answer  <= 1'b0;
        end else begin
            overrun_answer <= overrun_reading;
            overrun_write  <= !overrun_reading;
            for (int p = 0; p < PORTS; p++) begin
                if (!overrun_reading && overrun_visit == 3'(p))
                    overrun_pending[p] <= 6'(overrun_step[p]);
                else
                    overrun_pending[p] <= overrun_pending[p] + 6'(overrun_step[p]);
            end
            if (!overrun_reading)
                overrun_visit <= overrun_visit + 3'd1;
            if (overrun_write)
                overrun_written[overrun_target] <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------
    // Checks

    logic [2:0]            check_port  [TAP_DEPTH];
    logic [FRAME_NO_W-1:0] check_frame [TAP_DEPTH];

    always_ff @(posedge core_clk) begin
        if (hash_valid) begin
            check_port[tap_write[TAP_W-1:0]]  <= hash_port;
            check_frame[tap_write[TAP_W-1:0]] <= hash_frame;
        end
    end

    always_ff @(posedge core_clk or posedge rst_regs) begin
        if (!rst_regs) begin
            if (result_valid && tap_write == tap_result)
                $error("capture_core: lookup result before its flow hash");
            if (result_valid && tap_write != tap_result
                    && (check_port[tap_result[TAP_W-1:0]] != result.port
                        || check_frame[tap_result[TAP_W-1:0]] != result.frame_no))
                $error("capture_core: lookup result out of order (port %0d frame %0d)", result.port, result.frame_no);
            if (result_valid && !(verdict_valid[result.port] && !verdict_runt[result.port]
                                  && verdict[result.port].frame_no == result.frame_no))
                $error("capture_core: lookup result for port %0d frame %0d without its verdict",
                       result.port, result.frame_no);
            if (hash_valid && tap_write - tap_read == (TAP_W + 1)'(TAP_DEPTH))
                $error("capture_core: more than %0d lookups in flight or waiting", TAP_DEPTH);
            if (lookup_pop && check_frame[tap_read[TAP_W-1:0]] != fifo_head[port_of(pick)].frame_no)
                $error("capture_core: lookup marker out of order");
            if (policer_result_valid && pipe_police == pipe_write)
                $error("capture_core: policer result without an offer");
            if (red_result_valid && red_order_read == red_order_write)
                $error("capture_core: distributor result without an offer");
            if (red_result_valid && red_index != red_order[red_order_read[PIPE_W-1:0]])
                $error("capture_core: distributor result before its entry was read");
            if (policer_result_valid && policer_result_admit && !policer_cleared)
                $error("capture_core: policer admitted before its counts were cleared");
        end
    end
`endif

endmodule
