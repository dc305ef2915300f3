// Rule classifier. An accepted lookup walks the eight 64-rule slices on eight
// consecutive cycles: the 27 stride tables are read at the key's rows, the two
// port fields' elementary intervals are searched first and their vectors read
// in step, and each slice's AND is priority-encoded and its action read. The
// first slice with a match gives the result, otherwise the default action of
// the lookup's bank applies. Every table is read through the block RAM's own output register,
// and the reads of the first slice and the interval search start in the
// transfer cycle, from a copy of the request registered a cycle early. The bank
// is sampled once when a lookup starts and travels with it, so a commit never
// splits a lookup across two rule sets. Runts get the runt action of the bank
// that new lookups start on, which switches on the same edge as that bank.
module classifier import probe_pkg::*; (
    input  logic              core_clk,
    input  logic              core_rst,
    input  lookup_req_t [3:0] req,
    input  logic [3:0]        req_valid,
    output logic [3:0]        req_ready,
    output lookup_req_t       taken,
    output logic              taken_valid,
    output lookup_res_t       res,
    output logic              res_valid,
    input  reg_req_t          reg_req,
    output reg_rsp_t          reg_rsp,
    input  logic              active_bank,
    output logic              core_bank,
    output logic [1:0]        bank_idle,
    output action_t           runt_action,
    output action_t           verdict_runt_action
);

    localparam int TABLES = 27;
    localparam int GROUPS = 7;

    // ------------------------------------------------------------------
    // Table writes

    logic        window;
    logic        write_bank;
    logic [17:2] offset;
    logic        high_half;
    logic        stride_hit;
    logic        bound_hit;
    logic        ivec_hit;
    logic        action_hit;
    logic        default_hit;
    logic        runt_hit;
    logic        entry_hit;

    assign window      = reg_req.addr[23:19] == 5'b00010 && reg_req.addr[1:0] == 2'b00;
    assign write_bank  = reg_req.addr[18];
    assign offset      = reg_req.addr[17:2];
    assign high_half   = offset[2];

    assign stride_hit  = offset[17:16] == 2'd0 && offset[15:11] < 5'(TABLES) && offset[7:3] <= 5'd16;
    assign bound_hit   = offset[17:16] == 2'd1 && offset[15:10] == '0 && offset[8:2] != 7'h7F;
    assign ivec_hit    = offset[17:16] == 2'd2 && offset[15:14] == '0;
    assign action_hit  = offset[17:16] == 2'd3 && offset[15:11] == '0;
    assign default_hit = offset[17:16] == 2'd3 && offset[15:2] == 14'h0200;
    assign runt_hit    = offset[17:16] == 2'd3 && offset[15:2] == 14'h0201;
    assign entry_hit   = window && (stride_hit || bound_hit || ivec_hit || action_hit
                                    || default_hit || runt_hit);

    // Decode registered first, so the write enables of the table RAMs
    // spread over the device start from flops one cycle after the request.
    logic        req_a;
    logic        we_a;
    logic        entry_a;
    logic        stride_a;
    logic        bound_a;
    logic        ivec_a;
    logic        action_a;
    logic        default_a;
    logic        runt_a;
    logic        high_a;
    logic        bank_a;
    logic        stride_write_a;
    logic [15:2] offset_a;
    logic [31:0] wdata_a;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            req_a <= 1'b0;
        else
            req_a <= reg_req.req;
    end

    always_ff @(posedge core_clk) begin
        we_a      <= reg_req.we;
        entry_a   <= entry_hit;
        stride_a  <= stride_hit;
        bound_a   <= bound_hit;
        ivec_a    <= ivec_hit;
        action_a  <= action_hit;
        default_a <= default_hit;
        runt_a    <= runt_hit;
        high_a    <= high_half;
        bank_a    <= write_bank;
        stride_write_a <= reg_req.we && entry_hit && stride_hit && high_half;
        offset_a  <= offset[15:2];
        wdata_a   <= reg_req.wdata;
    end

    // Default and runt action per bank. These flops take their value at
    // configuration and never reset, because the tables they belong to keep
    // their contents through a core reset. Both banks start with a forward
    // default and a drop runt action. A runt word drops the reserved bits, so
    // they cost no flops in the words or in the two output registers.
    logic [1:0][31:0] default_word = {32'h00000001, 32'h00000001};
    action_t [1:0]    runt_word    = '0;

    always_ff @(posedge core_clk) begin
        if (req_a && we_a && default_a)
            default_word[bank_a] <= wdata_a;
        if (req_a && we_a && runt_a)
            runt_word[bank_a] <= action_t'(wdata_a & 32'h07FF_FFF3);
    end

    logic [31:0]       low_word;
    logic [TABLES-1:0] stride_we;
    logic [1:0]        ivec_we;
    logic [1:0]        bound_we;
    logic              action_we;
    logic [8:0]        stride_waddr;
    logic [10:0]       ivec_waddr;
    logic [9:0]        action_waddr;
    logic [7:0]        bound_waddr;
    logic [63:0]       table_wdata;
    logic [1:0]        rsp_pending;
    rsp_status_e       rsp_status;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            stride_we   <= '0;
            ivec_we     <= '0;
            bound_we    <= '0;
            action_we   <= 1'b0;
            rsp_pending <= '0;
            rsp_status  <= RSP_OK;
        end else begin
            stride_we   <= '0;
            ivec_we     <= '0;
            bound_we    <= '0;
            action_we   <= 1'b0;
            rsp_pending <= {rsp_pending[0], req_a};
            if (req_a) begin
                rsp_status <= we_a && entry_a ? RSP_OK : RSP_BAD_ADDR;
                // The stride enables are one flag and the table number away
                // from flops, because the 27 enables sit beside their groups.
                if (stride_write_a)
                    stride_we[offset_a[15:11]] <= 1'b1;
                if (we_a && entry_a) begin
                    if (ivec_a && high_a)
                        ivec_we[offset_a[13]] <= 1'b1;
                    if (bound_a)
                        bound_we[offset_a[9]] <= 1'b1;
                    if (action_a)
                        action_we <= 1'b1;
                end
            end
        end
    end

    // A 64-bit entry is written with its high half and the last low half seen.
    always_ff @(posedge core_clk) begin
        if (req_a && we_a && entry_a && (stride_a || ivec_a) && !high_a)
            low_word <= wdata_a;
        stride_waddr <= {bank_a, offset_a[10:8], offset_a[7:3]};
        ivec_waddr   <= {bank_a, offset_a[12:6], offset_a[5:3]};
        action_waddr <= {bank_a, offset_a[10:2]};
        bound_waddr  <= {bank_a, offset_a[8:2]};
        table_wdata  <= {wdata_a, low_word};
    end

    // The write port is registered once more beside each group of stride
    // tables, each vector and action RAM and each search, so a write lands a
    // cycle after the enables above. The response waits one cycle as well, so
    // the write is in its table before ack rises.
    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            reg_rsp <= '0;
        else
            reg_rsp <= '{ack: rsp_pending[1], status: rsp_status, rdata: '0};
    end

    // ------------------------------------------------------------------
    // Bank and arbitration

    logic        free;
    logic        free_next;
    logic        start;
    logic        seq_valid;
    logic [2:0]  seq_slice;
    logic [2:0]  read_slice;
    lookup_req_t early;
    logic [1:0][15:0] early_ports;

    // The bank for new lookups and its runt action load on the same edge, and
    // neither is reset, so both follow active_bank through a core reset. A
    // parser decides a runt's forward bit from runt_action but presents the
    // verdict a cycle later, when the capture core reads the rest of the
    // action, so the capture core takes the copy delayed by one cycle.
    always_ff @(posedge core_clk) begin
        core_bank           <= active_bank;
        runt_action         <= runt_word[active_bank];
        verdict_runt_action <= runt_action;
    end

    // The early request feeds the first stride reads and the interval search
    // in the transfer cycle.
    classifier_arbiter u_arbiter (
        .clk         (core_clk),
        .rst         (core_rst),
        .req         (req),
        .req_valid   (req_valid),
        .req_ready   (req_ready),
        .free        (free),
        .free_next   (free_next),
        .start       (start),
        .early       (early),
        .early_ports (early_ports)
    );

    // The capture core's flow hash takes the request from here, so that it
    // needs no select of its own over the four streams.
    assign taken       = early;
    assign taken_valid = start;

    // A slot is free when no lookup runs or the running one is in its last
    // slice. The flag is a flop because it selects every stride address, and
    // keep holds it apart from the copies beside the stride tables.
    assign free_next = !start && (!seq_valid || seq_slice >= 3'd6);

    (* keep *) always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            free       <= 1'b0;
            seq_valid  <= 1'b0;
            seq_slice  <= '0;
            read_slice <= '0;
        end else begin
            free <= free_next;
            if (start) begin
                seq_valid  <= 1'b1;
                seq_slice  <= '0;
                read_slice <= 3'd1;
            end else if (seq_valid) begin
                seq_valid  <= seq_slice != 3'd7;
                seq_slice  <= seq_slice + 3'd1;
                read_slice <= read_slice + 3'd1;
            end
        end
    end

    // Stride rows of the early key, and the same rows held for the slices
    // after the first
    function automatic logic [4:0] row_of(input logic valid, input logic [3:0] nibble);
        return valid ? {1'b0, nibble} : 5'd16;
    endfunction

    logic [4:0] early_row [TABLES];
    logic [4:0] key_row   [TABLES];

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            early_row[s]     = row_of(early.sa_valid, early.sa[31 - 4*s -: 4]);
            early_row[8 + s] = row_of(early.da_valid, early.da[31 - 4*s -: 4]);
        end
        for (int s = 0; s < 2; s++)
            early_row[16 + s] = row_of(early.proto_valid, early.proto[7 - 4*s -: 4]);
        for (int s = 0; s < 4; s++) begin
            early_row[18 + s] = row_of(early.sp_valid, early.sp[15 - 4*s -: 4]);
            early_row[22 + s] = row_of(early.dp_valid, early.dp[15 - 4*s -: 4]);
        end
        early_row[26] = {2'b00, early.port};
    end

    // Key of the lookup in its slice cycles, loaded in every free slot and
    // used only by a lookup that started there
    logic                  key_bank;
    logic [2:0]            key_port;
    logic [FRAME_NO_W-1:0] key_frame_no;
    logic                  key_sp_absent;
    logic                  key_dp_absent;

    always_ff @(posedge core_clk) begin
        if (free) begin
            key_bank      <= core_bank;
            key_port      <= early.port;
            key_frame_no  <= early.frame_no;
            key_sp_absent <= !early.sp_valid;
            key_dp_absent <= !early.dp_valid;
            key_row       <= early_row;
        end
    end

    // Slice tags, one stage per cycle behind the slice sequencer
    typedef struct packed {
        logic       valid;
        logic [2:0] slice;
        logic       bank;
        logic       sp_absent;
        logic       dp_absent;
    } tag_t;

    tag_t tag [7];

    assign tag[0] = '{valid: seq_valid, slice: seq_slice, bank: key_bank,
                      sp_absent: key_sp_absent, dp_absent: key_dp_absent};

    for (genvar n = 1; n < 7; n++) begin : g_tag
        always_ff @(posedge core_clk or posedge core_rst) begin
            if (core_rst)
                tag[n] <= '0;
            else
                tag[n] <= tag[n-1];
        end
    end

    // ------------------------------------------------------------------
    // Stride tables

    // A free slot reads slice 0 at the early key's rows, which is wasted
    // unless a lookup starts there. The other slices read the held rows.
    logic [63:0] stride_data [TABLES];

    // Write port registered once per group of four tables, the same groups
    // as the AND below
    logic [TABLES-1:0] stride_we_near = '0;
    logic [8:0]        stride_waddr_near [GROUPS];
    logic [63:0]       stride_wdata_near [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_stride_write
        localparam int FIRST = 4*g;
        localparam int COUNT = TABLES - FIRST < 4 ? TABLES - FIRST : 4;

        always_ff @(posedge core_clk) begin
            stride_we_near[FIRST +: COUNT] <= stride_we[FIRST +: COUNT];
            if (|stride_we[FIRST +: COUNT]) begin
                stride_waddr_near[g] <= stride_waddr;
                stride_wdata_near[g] <= table_wdata;
            end
        end
    end

    // Read address flops copied for each group. The bank and slice bits are
    // the same for every table, and a single select for all 54 RAMs in three
    // rows was the longest routed path of the classifier. Keep stops synthesis
    // merging the copies back.
    logic [GROUPS-1:0] free_near;
    logic [GROUPS-1:0] core_bank_near;
    logic [GROUPS-1:0] key_bank_near;
    logic [2:0]        read_slice_near [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_stride_read
        (* keep *) always_ff @(posedge core_clk or posedge core_rst) begin
            if (core_rst) begin
                free_near[g]       <= 1'b0;
                read_slice_near[g] <= '0;
            end else begin
                free_near[g] <= !start && (!seq_valid || seq_slice >= 3'd6);
                if (start)
                    read_slice_near[g] <= 3'd1;
                else if (seq_valid)
                    read_slice_near[g] <= read_slice_near[g] + 3'd1;
            end
        end

        (* keep *) always_ff @(posedge core_clk) begin
            core_bank_near[g] <= active_bank;
            if (free_near[g])
                key_bank_near[g] <= core_bank_near[g];
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk)
        for (int g = 0; g < GROUPS; g++)
            if ({free_near[g], read_slice_near[g], core_bank_near[g], key_bank_near[g]}
                !== {free, read_slice, core_bank, key_bank})
                $error("classifier: read address copy %0d differs", g);
`endif

    for (genvar t = 0; t < TABLES; t++) begin : g_stride
        classifier_ram #(.WIDTH(64), .ADDR_W(9)) u_table (
            .clk     (core_clk),
            .wr_en   (stride_we_near[t]),
            .wr_addr (stride_waddr_near[t / 4]),
            .wr_data (stride_wdata_near[t / 4]),
            .rd_addr (free_near[t / 4] ? {core_bank_near[t / 4], 3'd0, early_row[t]}
                                       : {key_bank_near[t / 4], read_slice_near[t / 4], key_row[t]}),
            .rd_data (stride_data[t])
        );
    end

    // AND in two registered steps, tables in groups of four
    logic [63:0] and_group [GROUPS];
    logic [63:0] and_all;

    always_ff @(posedge core_clk) begin
        for (int g = 0; g < GROUPS; g++) begin
            logic [63:0] product;
            product = '1;
            for (int s = 4*g; s < 4*g + 4 && s < TABLES; s++)
                product = product & stride_data[s];
            and_group[g] <= product;
        end
        and_all <= and_group[0] & and_group[1] & and_group[2] & and_group[3]
                 & and_group[4] & and_group[5] & and_group[6];
    end

    // ------------------------------------------------------------------
    // Port intervals

    // The search loads in every free slot, and its result holds from the
    // lookup's first interval read until the cycle after the next start.
    logic [6:0]  interval  [2];
    logic [63:0] ivec_data [2];

    for (genvar f = 0; f < 2; f++) begin : g_port
        logic        write_enable = 1'b0;
        logic [10:0] write_address;
        logic [63:0] write_data;
        logic        search_load;
        logic        search_bank;

        // Copies of free and core_bank for the search, whose 80 or so load
        // enables would otherwise share the key registers' net
        (* keep *) always_ff @(posedge core_clk or posedge core_rst) begin
            if (core_rst)
                search_load <= 1'b0;
            else
                search_load <= free_next;
        end

        (* keep *) always_ff @(posedge core_clk)
            search_bank <= active_bank;

`ifndef SYNTHESIS
        always_ff @(posedge core_clk)
            if ({search_load, search_bank} !== {free, core_bank})
                $error("classifier: search copy %0d of free and bank differs", f);
`endif

        always_ff @(posedge core_clk) begin
            write_enable <= ivec_we[f];
            if (ivec_we[f]) begin
                write_address <= ivec_waddr;
                write_data    <= table_wdata;
            end
        end

        classifier_search u_search (
            .clk      (core_clk),
            .wr_en    (bound_we[f]),
            .wr_bank  (bound_waddr[7]),
            .wr_index (bound_waddr[6:0]),
            .wr_data  (table_wdata[47:32]),
            .next_bank(active_bank),
            .load     (search_load),
            .bank     (search_bank),
            .value    (early_ports[f]),
            .interval (interval[f])
        );

        classifier_ram #(.WIDTH(64), .ADDR_W(11)) u_vectors (
            .clk     (core_clk),
            .wr_en   (write_enable),
            .wr_addr (write_address),
            .wr_data (write_data),
            .rd_addr ({tag[1].bank, interval[f], tag[1].slice}),
            .rd_data (ivec_data[f])
        );
    end

    // ------------------------------------------------------------------
    // Priority select

    logic [15:0] quad_any;
    logic [15:0] quad_high;
    logic [15:0] quad_odd;
    logic        slice_any;
    logic [3:0]  quarter_any;
    logic [3:0]  quarter_first [4];
    logic [5:0]  slice_first;

    classifier_select u_select (
        .clk           (core_clk),
        .stride_pass   (and_all),
        .source_pass   (ivec_data[0]),
        .dest_pass     (ivec_data[1]),
        .source_absent (tag[3].sp_absent),
        .dest_absent   (tag[3].dp_absent),
        .quad_any      (quad_any),
        .quad_high     (quad_high),
        .quad_odd      (quad_odd)
    );

    classifier_encode u_encode (
        .quad_any      (quad_any),
        .quad_high     (quad_high),
        .quad_odd      (quad_odd),
        .any           (slice_any),
        .quarter_any   (quarter_any),
        .quarter_first (quarter_first),
        .first         (slice_first)
    );

    // Each quarter of a slice has its own action RAM, read at the first hit
    // of that quarter, and the quarter is chosen behind the output registers.
    // This keeps the address two LUT levels from the flops. The merge keeps
    // the first slice that matched.
    logic [31:0] action_quarter [4];
    logic [31:0] action_data;
    logic [1:0]  hit_any;
    logic [3:0]  hit_quarter [2];
    logic [8:0]  hit_rule    [2];

    for (genvar k = 0; k < 4; k++) begin : g_actions
        logic        write_enable = 1'b0;
        logic [7:0]  write_address;
        logic [31:0] write_data;

        always_ff @(posedge core_clk) begin
            write_enable <= action_we && action_waddr[5:4] == 2'(k);
            if (action_we && action_waddr[5:4] == 2'(k)) begin
                write_address <= {action_waddr[9:6], action_waddr[3:0]};
                write_data    <= table_wdata[63:32];
            end
        end

        classifier_ram #(.WIDTH(32), .ADDR_W(8)) u_actions (
            .clk     (core_clk),
            .wr_en   (write_enable),
            .wr_addr (write_address),
            .wr_data (write_data),
            .rd_addr ({tag[4].bank, tag[4].slice, quarter_first[k]}),
            .rd_data (action_quarter[k])
        );
    end

    always_ff @(posedge core_clk) begin
        hit_any[0]     <= slice_any;
        hit_quarter[0] <= quarter_any;
        hit_rule[0]    <= {tag[4].slice, slice_first};
        hit_any[1]     <= hit_any[0];
        hit_quarter[1] <= hit_quarter[0];
        hit_rule[1]    <= hit_rule[0];
    end

    always_comb begin
        if (hit_quarter[1][0])
            action_data = action_quarter[0];
        else if (hit_quarter[1][1])
            action_data = action_quarter[1];
        else if (hit_quarter[1][2])
            action_data = action_quarter[2];
        else
            action_data = action_quarter[3];
    end

    // ------------------------------------------------------------------
    // Merge and result

    logic        found;
    logic [8:0]  found_rule;
    logic [31:0] found_action;
    logic        earlier;
    logic [2:0]  done_port;
    logic [FRAME_NO_W-1:0] done_frame_no;

    logic        use_data;
    logic [31:0] fallback;

    assign earlier  = found && tag[6].slice != '0;
    assign use_data = !earlier && hit_any[1];
    assign fallback = earlier ? found_action : default_word[tag[6].bank];

    always_ff @(posedge core_clk) begin
        if (tag[6].valid && !earlier) begin
            found        <= hit_any[1];
            found_rule   <= hit_rule[1];
            found_action <= action_data;
        end
        if (tag[0].valid && tag[0].slice == 3'd7) begin
            done_port     <= key_port;
            done_frame_no <= key_frame_no;
        end
        if (tag[6].valid && tag[6].slice == 3'd7) begin
            res.port     <= done_port;
            res.frame_no <= done_frame_no;
            res.bank     <= tag[6].bank;
            res.matched  <= earlier || hit_any[1];
            res.rule     <= use_data ? hit_rule[1] : earlier ? found_rule : '0;
            res.action   <= use_data ? action_data : fallback;
        end
    end

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            res_valid <= 1'b0;
        else
            res_valid <= tag[6].valid && tag[6].slice == 3'd7;
    end

    // ------------------------------------------------------------------
    // Lookups in flight per bank

    // A lookup counts until its result has been presented, so a bank reads
    // idle one cycle after its last res_valid at the earliest. The result of
    // each bank is flagged in a flop of its own beside res_valid, so that
    // active_bank, whose net reaches both searches, meets only one LUT on its
    // way to bank_idle.
    logic [1:0] in_flight      [2];
    logic [1:0] in_flight_next [2];
    logic [1:0] bank_done;

    always_comb begin
        for (int b = 0; b < 2; b++)
            in_flight_next[b] = in_flight[b] + 2'(start && core_bank == 1'(b)) - 2'(bank_done[b]);
    end

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            in_flight[0] <= '0;
            in_flight[1] <= '0;
            bank_done    <= '0;
            bank_idle    <= '0;
        end else begin
            in_flight[0] <= in_flight_next[0];
            in_flight[1] <= in_flight_next[1];
            for (int b = 0; b < 2; b++)
                bank_done[b] <= tag[6].valid && tag[6].slice == 3'd7 && tag[6].bank == 1'(b);
            bank_idle[0] <= active_bank != 1'b0 && in_flight_next[0] == '0;
            bank_idle[1] <= active_bank != 1'b1 && in_flight_next[1] == '0;
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk)
        for (int b = 0; b < 2; b++)
            if (bank_done[b] != (res_valid && res.bank == 1'(b)))
                $error("classifier: result flag of bank %0d differs from res_valid", b);
`endif

endmodule
