// Header parser of one port pair. It takes one header FIFO word per cycle, alternating between the
// two ports, and keeps a parse context per port so that a stopped port never holds up the other.
// A finished key goes into a small request queue for the shared classifier one cycle after the
// word that completes it, and a frame that ends short or in error before its lookup takes the
// runt action instead. Runt verdicts wait in a short per-port queue behind the lookups of earlier
// frames, so verdicts leave in frame order without stalling the header FIFO, and frame ends and
// lost-header counts leave through small per-port queues at the pace the statistics block takes.
module parser import probe_pkg::*; #(parameter int FIRST_PORT = 0) (
    input  logic              core_clk,
    input  logic              core_rst,
    input  hdr_word_t [1:0]   hdr_word,
    input  logic [1:0]        hdr_valid,
    output logic [1:0]        hdr_read,
    input  logic [1:0]        rx_in_reset,
    input  logic [GRAY_W-1:0] time_count,
    input  time_t             time_now,
    output lookup_req_t       req,
    output logic              req_valid,
    input  logic              req_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the port, frame number and forward bit decide a verdict
    input  lookup_res_t       res,
    input  logic              res_valid,
    input  action_t           runt_action,
    /* verilator lint_on UNUSEDSIGNAL */
    output verdict_t [1:0]    verdict,
    output logic [1:0]        verdict_valid,
    output logic [1:0]        verdict_runt,
    output time_t [1:0]       verdict_stamp,
    output hdr_eof_t [1:0]    frame_end,
    output logic [1:0]        frame_end_valid,
    output logic [1:0][3:0]   headers_lost,
    output logic [1:0]        headers_lost_valid
);

    // A pair issues at most two lookups per 79 cycles and the classifier serves each parser
    // at least once per 32, so the queue rarely holds more than two. Eight cost the same LUT
    // RAM as four, and a full queue only holds back the header FIFOs.
    localparam int QUEUE_DEPTH = 8;
    localparam int QUEUE_W     = $clog2(QUEUE_DEPTH);
    localparam int REQ_W       = $bits(lookup_req_t);

    // The statistics block takes one event per input and port every 8 cycles, twice the worst
    // legal runt rate (16 byte times a frame), so a backlog always drains. Frame ends of a
    // backlog can leave the parser every 4 cycles, so they queue here (one LUT RAM of 16 per
    // port and stream) and an EOF or SOF word waits while its port's queue could overflow.
    localparam int EVENT_GAP   = 8;
    localparam int EVENT_DEPTH = 16;
    localparam int EVENT_W     = $clog2(EVENT_DEPTH);

    // Per-port parse context
    logic [1:0]                  in_frame;
    logic [1:0]                  issued;
    logic [1:0][7:0]             count;
    logic [1:0][15:0]            prev_high;
    logic [1:0]                  vlan_tag;
    logic [1:0]                  eth_ip;
    logic [1:0]                  ver_ok;
    logic [1:0][4:0]             ports_index;
    logic [1:0][4:0]             ports_next;
    logic [1:0][3:0]             reach_ahead;
    logic [1:0]                  ports_wanted;
    logic [1:0]                  frag;
    logic [1:0][7:0]             proto;
    logic [1:0][31:0]            sa;
    logic [1:0][31:0]            da;
    logic [1:0][15:0]            sp;
    logic [1:0][15:0]            dp;
    logic [1:0][11:0]            vlan;
    logic [1:0][FRAME_NO_W-1:0]  frame_no;
    logic [1:0]                  length_ok;
    time_t [1:0]                 stamp;

    // Verdict path state, needed by the word selection
    logic [QUEUE_W:0]      queue_count;
    logic                  queue_room;
    logic [1:0]            control_room;
    logic [1:0]            event_room_next;

    // Word selection
    logic                  s1_valid;
    logic                  s1_port;
    hdr_kind_e             s1_kind;
    logic [31:0]           s1_data;
    logic [7:0]            s1_total;
    logic                  s1_reach;
    logic [1:0][7:0]       head_total;
    logic [1:0]            head_reach;
    logic [1:0][7:0]       head_at;
    logic [7:0]            s1_at;
    logic [1:0]            head_bad;
    logic                  s1_bad;
    logic [1:0][3:0][7:0]  threshold_less;
    logic [3:0][7:0]       s1_less;
    logic [15:0]           s1_high;
    logic                  s1_open;
    logic [1:0]            read_last;
    logic [1:0]            eligible;
    logic                  take;
    logic                  pick;
    logic [1:0][7:0]       busy;
    logic [1:0]            stale;
    logic                  s1_stale;

    // A port is never taken on two cycles running, so its context is always up to date
    // when its next word is processed. SOF and EOF words wait for room in the port's runt
    // and statistics queues (control_room).
    always_comb begin
        for (int p = 0; p < 2; p++)
            eligible[p] = hdr_valid[p] && !rx_in_reset[p] && queue_room && !read_last[p]
                       && (hdr_word[p].kind == HDR_DATA || control_room[p]);
    end

    // Head word decode: bytes received up to it, whether that is enough to issue the lookup,
    // which header fields it completes, and for an EOF word whether the frame ended badly. The
    // IP header starts at byte 14 or 18, two bytes into a word, so IP word k is the top half of
    // the previous FIFO word followed by the bottom half of this one. Whether the word reaches
    // the threshold was worked out for each possible word size when the port's previous word
    // went through, which keeps the compare off this path.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            logic [4:0] index;
            logic [4:0] ip_start;
            /* verilator lint_off UNUSEDSIGNAL */
            // Only the end flags and the length matter here
            hdr_eof_t   ending;
            /* verilator lint_on UNUSEDSIGNAL */

            index         = count[p][6:2];
            ip_start      = vlan_tag[p] ? 5'd5 : 5'd4;
            head_total[p] = count[p] + 8'(hdr_word[p].last) + 8'd1;
            head_reach[p] = reach_ahead[p][hdr_word[p].last];
            head_at[p]    = {index == 5'd3, index == 5'd4 && vlan_tag[p], index == ip_start,
                             index == ip_start + 5'd1, index == ip_start + 5'd2,
                             index == ip_start + 5'd3, index == ip_start + 5'd4,
                             index == ports_index[p]};
            ending        = hdr_word[p].data;
            head_bad[p]   = ending.runt || ending.rx_er || ending.aborted || ending.length < 14'd64;
        end
    end

    assign take = |eligible;
    assign pick = eligible[1] && (!eligible[0] || !s1_port);

    always_comb begin
        hdr_read       = '0;
        hdr_read[pick] = take;
    end

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            s1_valid  <= 1'b0;
            s1_port   <= 1'b0;
            read_last <= '0;
        end else begin
            s1_valid  <= take;
            read_last <= hdr_read;
            if (take)
                s1_port <= pick;
        end
    end

    // Stale headers. A port whose header FIFO has not run empty for STALE_CYCLES may hold an
    // SOF whose 8-bit stamp sample has wrapped. Every word in the FIFO was written after the
    // FIFO was last seen empty, less the crossing, so an SOF taken before the limit is at most
    // about STALE_CYCLES + 6 cycles old and its sample about 6 cycles older. The other 32 of
    // the 256 counts cover that. Legal traffic never gets near the limit, and a stale frame is
    // dropped like a header lost at receive (no lookup or verdict, counted in headers_lost).
    localparam logic [7:0] STALE_CYCLES = 8'd224;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            busy  <= '0;
            stale <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (!hdr_valid[p])
                    busy[p] <= '0;
                else if (busy[p] != STALE_CYCLES)
                    busy[p] <= busy[p] + 8'd1;
                stale[p] <= hdr_valid[p] && busy[p] == STALE_CYCLES;
            end
        end
    end

    // Loaded on every cycle to keep enables off the selection path, and only read with s1_valid
    always_ff @(posedge core_clk) begin
        s1_kind  <= hdr_word[pick].kind;
        s1_data  <= hdr_word[pick].data;
        s1_total <= head_total[pick];
        s1_reach <= head_reach[pick];
        s1_at    <= head_at[pick];
        s1_bad   <= head_bad[pick];
        s1_less  <= threshold_less[pick];
        s1_high  <= prev_high[pick];
        s1_open  <= in_frame[pick] && !count[pick][7];
        s1_stale <= stale[pick];
    end

    // Word decode
    logic                  port;
    logic [7:0]            b0, b1, b2, b3;
    logic [7:0]            sh0, sh1;
    logic                  is_sof, is_data, is_eof;
    logic                  data_taken;
    /* verilator lint_off UNUSEDSIGNAL */
    // The reserved bits of the SOF word carry nothing
    hdr_sof_t              sof;
    /* verilator lint_on UNUSEDSIGNAL */
    hdr_eof_t              eof;

    logic                  at_type;
    logic                  at_inner_type;
    logic [4:0]            at_ip;
    logic                  at_ports;

    assign {at_type, at_inner_type, at_ip[0], at_ip[1], at_ip[2], at_ip[3], at_ip[4], at_ports} = s1_at;
    assign port       = s1_port;
    assign {b3, b2, b1, b0} = s1_data;
    assign {sh1, sh0} = s1_high;
    assign sof        = s1_data;
    assign eof        = s1_data;
    assign is_sof     = s1_valid && s1_kind == HDR_SOF;
    assign is_data    = s1_valid && s1_kind == HDR_DATA;
    assign is_eof     = s1_valid && s1_kind == HDR_EOF;
    assign data_taken = is_data && s1_open;

    // Key decisions, registered one cycle after the context they follow. The fit flags are
    // current because a port's next word comes two cycles after its last at the earliest. The
    // threshold trails the context by two cycles and is compared, less each possible word
    // size, as the port's previous word goes through. That is safe because the flags behind it
    // settle by byte 30 and a threshold is never under 64 bytes. The bytes counted are those
    // known not to be FCS, four behind the bytes received.
    logic [1:0][7:0]       threshold_next;
    logic [1:0][7:0]       threshold;
    logic [1:0][4:0]       key_end;
    logic [1:0]            ip_ok;
    logic [1:0]            ip_fit;
    logic [1:0]            l4_ok;
    logic [1:0]            l4_fit;

    // Sizes are kept as FIFO word indices. The IP header of an IPv4 frame ends two bytes into
    // word ports_index, and the ports end two bytes into the word after it.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            key_end[p]        = ports_wanted[p] ? ports_next[p] : ports_index[p];
            threshold_next[p] = eth_ip[p] && ver_ok[p] && key_end[p][4]
                              ? {1'b0, key_end[p], 2'b10} : 8'd64;
        end
    end

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            threshold      <= '0;
            threshold_less <= '0;
            ip_ok          <= '0;
            ip_fit         <= '0;
            l4_ok          <= '0;
            l4_fit         <= '0;
        end else begin
            threshold <= threshold_next;
            for (int p = 0; p < 2; p++) begin
                for (int l = 0; l < 4; l++)
                    threshold_less[p][l] <= threshold[p] - 8'(l + 1);
                ip_ok[p]  <= eth_ip[p] && ver_ok[p];
                ip_fit[p] <= eth_ip[p] && ver_ok[p] && count[p] >= {1'b0, ports_index[p], 2'b10};
                l4_ok[p]  <= eth_ip[p] && ver_ok[p] && ports_wanted[p];
                l4_fit[p] <= eth_ip[p] && ver_ok[p] && ports_wanted[p]
                          && count[p] >= {1'b0, ports_next[p], 2'b10};
            end
        end
    end

    logic                  ipv4;
    logic                  layer4;
    logic                  issue;
    logic                  runt;

    // A lookup issued on a DATA word has passed its threshold, so its fields fit
    assign ipv4      = is_data ? ip_ok[port] : ip_fit[port];
    assign layer4    = is_data ? l4_ok[port] : l4_fit[port];

    // An SOF inside a frame means its EOF never came, so the old frame ends as a runt. A DATA
    // word seen while its port goes into reset issues nothing, since its frame is being cut.
    always_comb begin
        issue = 1'b0;
        runt  = 1'b0;
        if (in_frame[port] && !issued[port]) begin
            if (data_taken && s1_reach && !rx_in_reset[port])
                issue = 1'b1;
            if (is_eof && !s1_bad)
                issue = 1'b1;
            if ((is_eof && s1_bad) || is_sof)
                runt = 1'b1;
        end
    end

    // Issue stage. The request is built and queued one cycle after the decision, from the
    // context as the deciding word left it. The port's next word is still a cycle away, so
    // its key fields cannot change in between.
    logic        s2_issue;
    logic        s2_port;
    logic        s2_ipv4;
    logic        s2_layer4;
    lookup_req_t next_req;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            s2_issue  <= 1'b0;
            s2_port   <= 1'b0;
            s2_ipv4   <= 1'b0;
            s2_layer4 <= 1'b0;
        end else begin
            s2_issue  <= issue;
            s2_port   <= port;
            s2_ipv4   <= ipv4;
            s2_layer4 <= layer4;
        end
    end

    always_comb begin
        next_req             = '0;
        next_req.port        = 3'(FIRST_PORT) + 3'(s2_port);
        next_req.frame_no    = frame_no[s2_port];
        next_req.sa_valid    = s2_ipv4;
        next_req.sa          = s2_ipv4 ? sa[s2_port] : '0;
        next_req.da_valid    = s2_ipv4;
        next_req.da          = s2_ipv4 ? da[s2_port] : '0;
        next_req.proto_valid = s2_ipv4;
        next_req.proto       = s2_ipv4 ? proto[s2_port] : '0;
        next_req.sp_valid    = s2_layer4;
        next_req.sp          = s2_layer4 ? sp[s2_port] : '0;
        next_req.dp_valid    = s2_layer4;
        next_req.dp          = s2_layer4 ? dp[s2_port] : '0;
        next_req.fragment    = s2_ipv4 && frag[s2_port];
        next_req.vlan_valid  = vlan_tag[s2_port];
        next_req.vlan        = vlan[s2_port];
        next_req.stamp       = stamp[s2_port];
    end

    // Receive reset. The cycle after rx_in_reset rises no word of that port is in flight, so
    // in_frame then tells whether a frame was cut between its SOF and EOF words.
    logic [1:0] reset_last;
    logic [1:0] cut;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            reset_last <= '0;
            cut        <= '0;
        end else begin
            reset_last <= rx_in_reset;
            cut        <= rx_in_reset & ~reset_last;
        end
    end

    // Context update
    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            in_frame     <= '0;
            issued       <= '0;
            count        <= '0;
            vlan_tag     <= '0;
            eth_ip       <= '0;
            ver_ok       <= '0;
            ports_index  <= '0;
            ports_next   <= '0;
            reach_ahead  <= '0;
            ports_wanted <= '0;
            frag         <= '0;
            length_ok    <= '0;
            proto        <= '0;
            vlan         <= '0;
            frame_no     <= '0;
        end else begin
            if (is_sof) begin
                in_frame[port]     <= !s1_stale;
                issued[port]       <= 1'b0;
                count[port]        <= '0;
                vlan_tag[port]     <= 1'b0;
                eth_ip[port]       <= 1'b0;
                ver_ok[port]       <= 1'b0;
                ports_index[port]  <= '0;
                ports_next[port]   <= '0;
                reach_ahead[port]  <= '0;
                ports_wanted[port] <= 1'b0;
                frag[port]         <= 1'b0;
                length_ok[port]    <= 1'b0;
                proto[port]        <= '0;
                vlan[port]         <= '0;
                frame_no[port]     <= sof.frame_no;
            end

            if (is_eof)
                in_frame[port] <= 1'b0;

            if (issue)
                issued[port] <= 1'b1;

            if (data_taken) begin
                count[port] <= s1_total;
                for (int l = 0; l < 4; l++)
                    reach_ahead[port][l] <= s1_total >= s1_less[l];

                // Ethernet type and tag
                if (at_type) begin
                    vlan_tag[port] <= {b0, b1} == 16'h8100;
                    eth_ip[port]   <= {b0, b1} == 16'h0800;
                    if ({b0, b1} == 16'h8100)
                        vlan[port] <= {b2[3:0], b3};
                end
                if (at_inner_type)
                    eth_ip[port] <= {b0, b1} == 16'h0800;

                // IPv4 header
                if (eth_ip[port]) begin
                    // Ports count only inside the datagram, so padding is never read as ports
                    if (at_ip[0]) begin
                        ports_index[port] <= 5'd4 + 5'(vlan_tag[port]) + 5'(sh0[3:0]);
                        ports_next[port]  <= 5'd5 + 5'(vlan_tag[port]) + 5'(sh0[3:0]);
                        ver_ok[port]      <= sh0[7:4] == 4'd4 && sh0[3:0] >= 4'd5;
                        length_ok[port]   <= b0 != 8'd0 || b1 >= {1'b0, 7'({sh0[3:0], 2'b00}) + 7'd4};
                    end
                    if (at_ip[1])
                        frag[port] <= b0[5] || {b0[4:0], b1} != 13'd0;
                    if (at_ip[2]) begin
                        proto[port]        <= sh1;
                        ports_wanted[port] <= !frag[port] && length_ok[port]
                                           && (sh1 == 8'd6 || sh1 == 8'd17);
                    end
                end
            end

            for (int p = 0; p < 2; p++)
                if (cut[p])
                    in_frame[p] <= 1'b0;
        end
    end

    // Field values need no reset, their valid bits come from the flags above
    always_ff @(posedge core_clk) begin
        if (data_taken) begin
            prev_high[port] <= {b3, b2};
            if (at_ip[3])
                sa[port] <= {sh0, sh1, b0, b1};
            if (at_ip[4])
                da[port] <= {sh0, sh1, b0, b1};
            if (at_ports) begin
                sp[port] <= {sh0, sh1};
                dp[port] <= {b0, b1};
            end
        end
    end

    // Start-of-frame stamp
    logic       stamp_found;
    time_t      stamp_time;
    logic [2:0] stamp_port;

    time_history stamp_history (
        .core_clk   (core_clk),
        .core_rst   (core_rst),
        .time_count (time_count),
        .time_now   (time_now),
        .lookup     (is_sof),
        .sample     (sof.stamp),
        .found      (stamp_found),
        .stamp      (stamp_time)
    );

    always_ff @(posedge core_clk) begin
        stamp_port <= {stamp_port[1:0], port};
        if (stamp_found)
            stamp[stamp_port[2]] <= stamp_time;
    end

    // Statistics events. A cut frame ends with the bytes parsed so far and only its aborted
    // flag set, and a lookup already issued for it still brings its verdict.
    logic [1:0]           end_push;
    hdr_eof_t [1:0]       end_data;
    logic [1:0]           lost_push;
    logic [1:0][3:0]      lost_data;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            end_push  <= '0;
            end_data  <= '0;
            lost_push <= '0;
            lost_data <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                end_push[p]  <= (is_eof && port == 1'(p)) || (cut[p] && in_frame[p]);
                lost_push[p] <= is_sof && port == 1'(p) && (sof.lost != 4'd0 || s1_stale);
                lost_data[p] <= s1_stale && sof.lost != 4'hF ? sof.lost + 4'd1 : sof.lost;
                if (cut[p]) begin
                    end_data[p]          <= '0;
                    end_data[p].frame_no <= frame_no[p];
                    end_data[p].aborted  <= 1'b1;
                    end_data[p].length   <= 14'(count[p]);
                end else begin
                    end_data[p] <= eof;
                end
            end
        end
    end

    // Statistics queues. An EOF or SOF word is taken only while its queue has room for it,
    // for one more word of the port already in the pipeline and for a frame cut by a reset.
    // The room flag is registered from the level before this cycle's push, so one more entry
    // is kept back.
    localparam logic [EVENT_W:0] EVENT_ROOM = (EVENT_W + 1)'(EVENT_DEPTH - 4);

    for (genvar p = 0; p < 2; p++) begin : g_events
        hdr_eof_t           end_mem [EVENT_DEPTH];
        logic [EVENT_W-1:0] end_write;
        logic [EVENT_W-1:0] end_read;
        logic [EVENT_W:0]   end_level;
        logic [EVENT_W:0]   end_level_next;
        logic [3:0]         end_wait;
        logic               end_pop;
        hdr_eof_t           end_out;
        logic               end_out_valid;

        logic [3:0]         lost_mem [EVENT_DEPTH];
        logic [EVENT_W-1:0] lost_write;
        logic [EVENT_W-1:0] lost_read;
        logic [EVENT_W:0]   lost_level;
        logic [EVENT_W:0]   lost_level_next;
        logic [3:0]         lost_wait;
        logic               lost_pop;
        logic [3:0]         lost_out;
        logic               lost_out_valid;

        assign end_pop         = end_level != '0 && end_wait == '0;
        assign end_level_next  = end_level + (EVENT_W + 1)'(end_push[p]) - (EVENT_W + 1)'(end_pop);
        assign lost_pop        = lost_level != '0 && lost_wait == '0;
        assign lost_level_next = lost_level + (EVENT_W + 1)'(lost_push[p]) - (EVENT_W + 1)'(lost_pop);

        always_ff @(posedge core_clk) begin
            if (end_push[p])
                end_mem[end_write] <= end_data[p];
            if (lost_push[p])
                lost_mem[lost_write] <= lost_data[p];
        end

        always_ff @(posedge core_clk or posedge core_rst) begin
            if (core_rst) begin
                end_write      <= '0;
                end_read       <= '0;
                end_level      <= '0;
                end_wait       <= '0;
                end_out        <= '0;
                end_out_valid  <= 1'b0;
                lost_write     <= '0;
                lost_read      <= '0;
                lost_level     <= '0;
                lost_wait      <= '0;
                lost_out       <= '0;
                lost_out_valid <= 1'b0;
            end else begin
                end_write     <= end_write + EVENT_W'(end_push[p]);
                end_read      <= end_read + EVENT_W'(end_pop);
                end_level     <= end_level_next;
                end_out_valid <= end_pop;
                if (end_pop) begin
                    end_out  <= end_mem[end_read];
                    end_wait <= 4'(EVENT_GAP - 1);
                end else if (end_wait != '0) begin
                    end_wait <= end_wait - 4'd1;
                end

                lost_write     <= lost_write + EVENT_W'(lost_push[p]);
                lost_read      <= lost_read + EVENT_W'(lost_pop);
                lost_level     <= lost_level_next;
                lost_out_valid <= lost_pop;
                if (lost_pop) begin
                    lost_out  <= lost_mem[lost_read];
                    lost_wait <= 4'(EVENT_GAP - 1);
                end else if (lost_wait != '0) begin
                    lost_wait <= lost_wait - 4'd1;
                end
            end
        end

        assign event_room_next[p]    = end_level <= EVENT_ROOM && lost_level <= EVENT_ROOM;
        assign frame_end[p]          = end_out;
        assign frame_end_valid[p]    = end_out_valid;
        assign headers_lost[p]       = lost_out;
        assign headers_lost_valid[p] = lost_out_valid;
    end

    // Request queue
    logic [REQ_W-1:0]   queue_mem [QUEUE_DEPTH];
    logic [QUEUE_W-1:0] write_ptr;
    logic [QUEUE_W-1:0] read_ptr;
    logic               queue_pop;

    assign req       = queue_mem[read_ptr];
    assign req_valid = queue_count != '0;
    assign queue_pop = req_valid && req_ready;

    logic [QUEUE_W:0]   queue_count_next;

    assign queue_count_next = queue_count + (QUEUE_W + 1)'(s2_issue) - (QUEUE_W + 1)'(queue_pop);

    always_ff @(posedge core_clk) begin
        if (s2_issue)
            queue_mem[write_ptr] <= next_req;
    end

    // Room is kept for the words at s1 and s2 and the one being taken
    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            write_ptr   <= '0;
            read_ptr    <= '0;
            queue_count <= '0;
            queue_room  <= 1'b1;
        end else begin
            write_ptr   <= write_ptr + QUEUE_W'(s2_issue);
            read_ptr    <= read_ptr + QUEUE_W'(queue_pop);
            queue_count <= queue_count_next;
            queue_room  <= queue_count_next <= (QUEUE_W + 1)'(QUEUE_DEPTH - 3);
        end
    end

    // Runt queues. A runt decision is held two cycles, so that the stamp of a frame whose SOF
    // came just before is in place, and then queued with the number of its port's lookups
    // issued before it. The head leaves once that many results have come back, which keeps
    // frame order because the classifier answers each port in request order.
    localparam int RUNT_DEPTH = 8;
    localparam int RUNT_W     = $clog2(RUNT_DEPTH);
    localparam int TALLY_W    = 5;

    typedef struct packed {
        logic [FRAME_NO_W-1:0] frame_no;
        logic [TALLY_W-1:0]    ahead;
        time_t                 stamp;
    } runt_entry_t;

    logic [1:0][TALLY_W-1:0] issued_count;
    logic [1:0][TALLY_W-1:0] answered;
    logic [1:0]              result_mine;
    logic [1:0]              result_counts;

    logic                    hold1_valid;
    logic                    hold1_port;
    logic [FRAME_NO_W-1:0]   hold1_frame;
    logic [TALLY_W-1:0]      hold1_ahead;
    logic                    hold2_valid;
    logic                    hold2_port;
    logic [FRAME_NO_W-1:0]   hold2_frame;
    logic [TALLY_W-1:0]      hold2_ahead;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            result_mine[p]   = res_valid && res.port == 3'(FIRST_PORT + p);
            result_counts[p] = result_mine[p] && answered[p] != issued_count[p];
        end
    end

    // The port's previous word left s1 two cycles before a runt decision, so a lookup it
    // issued is already counted in issued_count.
    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            issued_count <= '0;
            answered     <= '0;
            hold1_valid  <= 1'b0;
            hold2_valid  <= 1'b0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                issued_count[p] <= issued_count[p] + TALLY_W'(s2_issue && s2_port == 1'(p));
                answered[p]     <= answered[p] + TALLY_W'(result_counts[p]);
            end
            hold1_valid <= runt;
            hold2_valid <= hold1_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        hold1_port   <= port;
        hold1_frame  <= frame_no[port];
        hold1_ahead  <= issued_count[port];
        hold2_port   <= hold1_port;
        hold2_frame  <= hold1_frame;
        hold2_ahead  <= hold1_ahead;
    end

    // A port holds at most RUNT_LIMIT runts, counted from the decision, so that the runts
    // freed by one result leave within the 8 cycles before the classifier's next result. The
    // room flag trails by a cycle, and the port's next word decides two cycles after it. It
    // ignores this cycle's pop, which keeps the RAM read off its path.
    localparam int RUNT_LIMIT = 7;

    logic [1:0][RUNT_W:0] runt_level;
    logic [1:0][RUNT_W:0] runt_level_next;
    logic [1:0]           runt_room_next;
    logic [1:0]           runt_pop;
    logic [1:0]           head_ready;
    runt_entry_t [1:0]    head;

    for (genvar p = 0; p < 2; p++) begin : g_runts
        runt_entry_t       runt_mem [RUNT_DEPTH];
        logic [RUNT_W-1:0] runt_write;
        logic [RUNT_W-1:0] runt_read;
        logic [RUNT_W:0]   runt_count;
        logic              runt_push;

        assign runt_push     = hold2_valid && hold2_port == 1'(p);
        assign head[p]       = runt_mem[runt_read];
        assign head_ready[p] = runt_count != '0 && head[p].ahead == answered[p];
        assign runt_pop[p]   = head_ready[p] && !result_mine[p];

        assign runt_level_next[p] = runt_level[p] + (RUNT_W + 1)'(runt && port == 1'(p))
                                  - (RUNT_W + 1)'(runt_pop[p]);
        assign runt_room_next[p]  = runt_level[p] + (RUNT_W + 1)'(runt && port == 1'(p))
                                  <= (RUNT_W + 1)'(RUNT_LIMIT - 1);

        always_ff @(posedge core_clk) begin
            if (runt_push)
                runt_mem[runt_write] <= '{frame_no: hold2_frame, ahead: hold2_ahead, stamp: stamp[p]};
        end

        always_ff @(posedge core_clk or posedge core_rst) begin
            if (core_rst) begin
                runt_write    <= '0;
                runt_read     <= '0;
                runt_count    <= '0;
                runt_level[p] <= '0;
            end else begin
                runt_write    <= runt_write + RUNT_W'(runt_push);
                runt_read     <= runt_read + RUNT_W'(runt_pop[p]);
                runt_count    <= runt_count + (RUNT_W + 1)'(runt_push) - (RUNT_W + 1)'(runt_pop[p]);
                runt_level[p] <= runt_level_next[p];
            end
        end
    end

    // Verdict merge. A lookup verdict leaves the cycle after its result, which the capture
    // core relies on. One result frees at most RUNT_LIMIT runts, which leave one a cycle, and
    // the classifier's next result comes at least 8 cycles later, so the two never meet.
    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            control_room  <= '1;
            verdict       <= '0;
            verdict_valid <= '0;
            verdict_runt  <= '0;
            verdict_stamp <= '0;
        end else begin
            control_room  <= runt_room_next & event_room_next;
            verdict_valid <= '0;
            verdict_runt  <= '0;
            for (int p = 0; p < 2; p++) begin
                if (result_mine[p]) begin
                    verdict[p]       <= '{frame_no: res.frame_no, forward: res.action.forward};
                    verdict_valid[p] <= 1'b1;
                end else if (head_ready[p]) begin
                    verdict[p]       <= '{frame_no: head[p].frame_no, forward: runt_action.forward};
                    verdict_valid[p] <= 1'b1;
                    verdict_runt[p]  <= 1'b1;
                    verdict_stamp[p] <= head[p].stamp;
                end
            end
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk) begin
        for (int p = 0; p < 2; p++)
            if (result_mine[p] && head_ready[p])
                $error("parser: a lookup result for port %0d met a runt verdict due before it",
                       FIRST_PORT + p);
    end
`endif

endmodule
