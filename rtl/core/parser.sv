// Header parser of one port pair. The two header FIFOs take turns cycle by cycle, one word per
// turn, and a parse context per port keeps a stopped port from holding up the other. A finished
// key is queued for the shared classifier one cycle after the word that completes it, and a frame
// that ends short or in error before its lookup takes the runt action instead. Runt verdicts wait
// in a short per-port queue behind the lookups of earlier frames, so verdicts leave in frame order,
// and frame ends and lost-header counts leave through small queues at the statistics block's pace.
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
    logic [1:0][13:0]            ip_length;
    logic [1:0][3:0]             ip_header;
    time_t [1:0]                 stamp;

    // Issue and verdict path state, needed by the word selection
    logic                  s2_issue;
    logic                  s2_port;
    logic [QUEUE_W:0]      queue_count;
    logic [1:0]            runt_room;
    logic [1:0]            event_room_next;

    // Word selection
    logic                  s1_valid;
    logic                  s1_sof;
    logic                  s1_eof;
    logic                  s1_end_good;
    logic                  s1_end_bad;
    logic                  s1_taken;
    logic                  s1_port;
    hdr_kind_e             s1_kind;
    logic [31:0]           s1_data;
    logic [7:0]            s1_total;
    logic [3:0]            s1_reach_by_size;
    logic [1:0]            s1_last;
    logic                  s1_reach;
    logic [1:0][7:0]       head_total;
    logic [1:0][7:0]       head_at;
    logic [7:0]            s1_at;
    logic                  s1_type_tag;
    logic                  s1_type_ip;
    logic [1:0][3:0][7:0]  threshold_less;
    logic [3:0][7:0]       s1_less;
    logic [15:0]           s1_high;
    logic [4:0]            s1_ports_index;
    logic [4:0]            s1_ports_next;
    logic                  s1_ver_ok;
    logic                  turn;
    logic [1:0]            go_data;
    logic [1:0]            go_control;
    logic [1:0][7:0]       busy;
    logic [1:0]            stale;
    logic                  s1_stale;

    // The ports take turns, so a port's context is always up to date when its next word is
    // processed. Whether the port in turn may take a DATA word, or an SOF or EOF word, is settled a
    // cycle ahead into go_data and go_control, which leaves two LUT levels between the FIFO's
    // head word and hdr_read. The room terms ignore this cycle's pops, so they only ever hold back.
    always_comb begin
        for (int p = 0; p < 2; p++)
            hdr_read[p] = hdr_valid[p] && !rx_in_reset[p] && go_data[p]
                       && (hdr_word[p].kind == HDR_DATA || go_control[p]);
    end

    logic queue_room;
    logic s1_control;

    // Room for the words in s1 and s2 and the one being taken
    assign queue_room = queue_count + (QUEUE_W + 1)'(s2_issue) <= (QUEUE_W + 1)'(QUEUE_DEPTH - 3);
    assign s1_control = s1_valid && s1_kind != HDR_DATA;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            turn       <= 1'b0;
            go_data    <= '0;
            go_control <= '0;
        end else begin
            turn <= !turn;
            for (int p = 0; p < 2; p++) begin
                go_data[p]    <= turn != 1'(p) && queue_room;
                go_control[p] <= turn != 1'(p) && queue_room && event_room_next[p] && runt_room[p];
            end
        end
    end

    // Head word decode: bytes received up to it and which header fields it completes. The IP
    // header starts at byte 14 or 18, two bytes into a word, so IP word k is the top half of the
    // previous FIFO word followed by the bottom half of this one. Whether the word reaches the
    // threshold was worked out for each possible word size when the port's previous word went
    // through, and s1 picks the flag for its size.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            logic [4:0] index;
            logic [4:0] ip_start;

            index         = count[p][6:2];
            ip_start      = vlan_tag[p] ? 5'd5 : 5'd4;
            head_total[p] = count[p] + 8'(hdr_word[p].last) + 8'd1;
            head_at[p]    = {index == 5'd3, index == 5'd4 && vlan_tag[p], index == ip_start,
                             index == ip_start + 5'd1, index == ip_start + 5'd2,
                             index == ip_start + 5'd3, index == ip_start + 5'd4,
                             index == ports_index[p]};
        end
    end

    // The word's kind, and for an EOF whether the frame ended in error, is decoded into the s1
    // flags as it is taken, so the start, end and data decisions behind s1 leave from flops. The
    // routed design had missed core_clk by 0.1 ns on the decode after the flops.
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the error flags of the word being taken are read here
    hdr_eof_t head_eof;
    /* verilator lint_on UNUSEDSIGNAL */
    logic     head_bad;

    assign head_eof = hdr_word[turn].data;
    assign head_bad = head_eof.runt || head_eof.rx_er || head_eof.aborted;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            s1_valid    <= 1'b0;
            s1_sof      <= 1'b0;
            s1_eof      <= 1'b0;
            s1_end_good <= 1'b0;
            s1_end_bad  <= 1'b0;
            s1_taken    <= 1'b0;
            s1_port     <= 1'b0;
        end else begin
            s1_valid    <= |hdr_read;
            s1_sof      <= |hdr_read && hdr_word[turn].kind == HDR_SOF;
            s1_eof      <= |hdr_read && hdr_word[turn].kind == HDR_EOF;
            s1_end_good <= |hdr_read && hdr_word[turn].kind == HDR_EOF && !head_bad;
            s1_end_bad  <= |hdr_read && hdr_word[turn].kind == HDR_EOF && head_bad;
            s1_taken    <= |hdr_read && hdr_word[turn].kind == HDR_DATA && in_frame[turn] && !count[turn][7];
            s1_port     <= turn;
        end
    end

    // Stale headers. A port whose header FIFO has not run empty for STALE_CYCLES may hold an
    // SOF whose 8-bit stamp sample has wrapped. Every word in the FIFO was written after the
    // FIFO was last seen empty, less the crossing, so an SOF taken before the limit is at most
    // about STALE_CYCLES + 6 cycles old and its sample about 6 cycles older. The other 32 of
    // the 256 counts cover that. Legal traffic never gets near the limit, and a stale frame is
    // dropped like a header lost at receive (no lookup or verdict, counted in headers_lost).
    localparam logic [7:0] STALE_CYCLES = 8'd224;

    logic [1:0] busy_full;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            busy      <= '0;
            busy_full <= '0;
            stale     <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (!hdr_valid[p]) begin
                    busy[p]      <= '0;
                    busy_full[p] <= 1'b0;
                end else if (!busy_full[p]) begin
                    busy[p]      <= busy[p] + 8'd1;
                    busy_full[p] <= busy[p] == STALE_CYCLES - 8'd1;
                end
                stale[p] <= hdr_valid[p] && busy_full[p];
            end
        end
    end

    // Loaded on every cycle to keep enables off the selection path, and only read with s1_valid.
    // The IP header length fields come from the port's previous word, so they are worked out here
    // and the context update only stores them.
    always_ff @(posedge core_clk) begin
        s1_kind          <= hdr_word[turn].kind;
        s1_data          <= hdr_word[turn].data;
        s1_total         <= head_total[turn];
        s1_last          <= hdr_word[turn].last;
        s1_reach_by_size <= reach_ahead[turn];
        s1_at            <= head_at[turn];
        s1_type_tag      <= hdr_word[turn].data[15:0] == 16'h0081;
        s1_type_ip       <= hdr_word[turn].data[15:0] == 16'h0008;
        s1_less          <= threshold_less[turn];
        s1_high          <= prev_high[turn];
        s1_stale         <= stale[turn];
        s1_ports_index   <= 5'd4 + 5'(vlan_tag[turn]) + 5'(prev_high[turn][3:0]);
        s1_ports_next    <= 5'd5 + 5'(vlan_tag[turn]) + 5'(prev_high[turn][3:0]);
        s1_ver_ok        <= prev_high[turn][7:4] == 4'd4 && prev_high[turn][3:0] >= 4'd5;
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
    assign s1_reach   = s1_reach_by_size[s1_last];
    assign is_sof     = s1_sof;
    assign is_data    = s1_valid && s1_kind == HDR_DATA;
    assign is_eof     = s1_eof;
    assign data_taken = s1_taken;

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

    // An SOF inside a frame means its EOF never came, so the old frame ends as a runt. A port
    // in receive reset is never read, so a DATA word here was taken before the reset and may
    // still issue. If the reset then cuts its frame, the lookup brings its verdict all the same.
    always_comb begin
        issue = 1'b0;
        runt  = 1'b0;
        if (in_frame[port] && !issued[port]) begin
            if (data_taken && s1_reach)
                issue = 1'b1;
            if (s1_end_good)
                issue = 1'b1;
            if (s1_end_bad || is_sof)
                runt = 1'b1;
        end
    end

    // Issue stage. The request is built and queued one cycle after the decision, from the
    // context as the deciding word left it. The port's next word is still a cycle away, so
    // its key fields cannot change in between.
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
            ip_length    <= '0;
            ip_header    <= '0;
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
                ip_length[port]    <= '0;
                ip_header[port]    <= '0;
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
                    vlan_tag[port] <= s1_type_tag;
                    eth_ip[port]   <= s1_type_ip;
                    if (s1_type_tag)
                        vlan[port] <= {b2[3:0], b3};
                end
                if (at_inner_type)
                    eth_ip[port] <= s1_type_ip;

                // IPv4 header
                if (eth_ip[port]) begin
                    // Ports count only inside the datagram, so padding is never read as ports
                    if (at_ip[0]) begin
                        ports_index[port] <= s1_ports_index;
                        ports_next[port]  <= s1_ports_next;
                        ver_ok[port]      <= s1_ver_ok;
                        ip_length[port]   <= {b0, b1[7:2]};
                        ip_header[port]   <= sh0[3:0];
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

    // The datagram length is compared a cycle after its word, from the stored fields. It is read
    // at the protocol word, two words on.
    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            length_ok <= '0;
        else
            for (int p = 0; p < 2; p++)
                length_ok[p] <= ip_length[p] > 14'(ip_header[p]);
    end

    // Field values need no reset, their valid bits come from the flags above. The address and
    // port fields are written a cycle after their word, from flops, to keep the select off their
    // wide enables. They are first read with the port's next word, two cycles on at the earliest.
    logic [1:0][2:0] field_write;
    logic [31:0]     field_word;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            field_write <= '0;
        else
            for (int p = 0; p < 2; p++)
                field_write[p] <= {3{data_taken && port == 1'(p)}} & {at_ports, at_ip[4], at_ip[3]};
    end

    always_ff @(posedge core_clk) begin
        field_word <= {sh0, sh1, b0, b1};
        if (data_taken)
            prev_high[port] <= {b3, b2};
        for (int p = 0; p < 2; p++) begin
            if (field_write[p][0])
                sa[p] <= field_word;
            if (field_write[p][1])
                da[p] <= field_word;
            if (field_write[p][2]) begin
                sp[p] <= field_word[31:16];
                dp[p] <= field_word[15:0];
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

    // Request queue. The head is read straight from the LUT RAM at a registered pointer, and
    // req_valid is a flop, so the register slice behind sees neither the count nor req_ready
    // through logic. After each transfer req_valid drops for a cycle, which the slice asks for
    // anyway, and the count takes the pop a cycle late, which only ever holds back.
    logic [REQ_W-1:0]   queue_mem [QUEUE_DEPTH];
    logic [QUEUE_W-1:0] write_ptr;
    logic [QUEUE_W-1:0] read_ptr;
    logic               popped;
    logic [QUEUE_W:0]   queue_held;

    assign req        = queue_mem[read_ptr];
    assign queue_held = queue_count - (QUEUE_W + 1)'(popped);

    always_ff @(posedge core_clk) begin
        if (s2_issue)
            queue_mem[write_ptr] <= next_req;
    end

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            write_ptr   <= '0;
            read_ptr    <= '0;
            queue_count <= '0;
            popped      <= 1'b0;
            req_valid   <= 1'b0;
        end else begin
            write_ptr   <= write_ptr + QUEUE_W'(s2_issue);
            read_ptr    <= read_ptr + QUEUE_W'(req_valid && req_ready);
            queue_count <= queue_held + (QUEUE_W + 1)'(s2_issue);
            popped      <= req_valid && req_ready;
            req_valid   <= req_valid ? !req_ready : queue_held != '0 || s2_issue;
        end
    end

    // Lookups in flight. A result for this pair is registered as an event before anything but
    // the verdict flops sees it, and pending counts each port's lookups issued and not yet
    // answered. A result with none pending is not counted. Four bits cover the at most 11
    // lookups a port can have in flight (8 queued, one in the register slice, two in the
    // classifier).
    localparam int PENDING_W = 4;

    logic [1:0]                 result_mine;
    logic [1:0]                 event_q;
    logic [1:0][PENDING_W-1:0] pending;

    always_comb begin
        for (int p = 0; p < 2; p++)
            result_mine[p] = res_valid && res.port == 3'(FIRST_PORT + p);
    end

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            event_q <= '0;
            pending <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                event_q[p] <= result_mine[p] && pending[p] != '0;
                pending[p] <= pending[p] + PENDING_W'(s2_issue && s2_port == 1'(p))
                                         - PENDING_W'(event_q[p]);
            end
        end
    end

    // Runt decisions. A runt is held two cycles, so that the stamp of a frame whose SOF came just
    // before is in place, and then queued. It carries the number of results it still waits for,
    // which starts at its port's pending count and drops with each event, and the number of its
    // port's lookups issued since the runt before it.
    typedef struct packed {
        logic [PENDING_W-1:0] left;
        logic                 none;
        logic                 one;
    } wait_t;

    function automatic wait_t wait_of(logic [PENDING_W-1:0] results);
        return '{left: results, none: results == '0, one: results == 1};
    endfunction

    // Count and flags after a cycle with or without an event
    function automatic wait_t wait_after(wait_t now, logic hit);
        return '{left: now.left - PENDING_W'(hit && !now.none),
                 none: now.none || (hit && now.one),
                 one:  hit ? now.left == 2 : now.one};
    endfunction

    logic [1:0][PENDING_W-1:0] since_runt;
    logic                      hold1_valid;
    logic                      hold1_port;
    logic [FRAME_NO_W-1:0]     hold1_frame;
    logic [PENDING_W-1:0]      hold1_wait;
    logic [PENDING_W-1:0]      hold1_since;
    logic                      hold2_valid;
    logic                      hold2_port;
    logic [FRAME_NO_W-1:0]     hold2_frame;
    wait_t                     hold2_wait;
    wait_t                     hold2_since;

    // The port's previous word left s1 two cycles before a runt decision, so a lookup it issued
    // is already in pending and since_runt. since_runt wraps on a long run of lookups, but it is
    // only used while the runt before is still queued, and then every lookup it counts is pending.
    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            since_runt  <= '0;
            hold1_valid <= 1'b0;
            hold2_valid <= 1'b0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (runt && port == 1'(p))
                    since_runt[p] <= '0;
                else if (s2_issue && s2_port == 1'(p))
                    since_runt[p] <= since_runt[p] + 1'b1;
            end
            hold1_valid <= runt;
            hold2_valid <= hold1_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        hold1_port  <= port;
        hold1_frame <= frame_no[port];
        hold1_wait  <= pending[port] - PENDING_W'(event_q[port] && pending[port] != '0);
        hold1_since <= since_runt[port];
        hold2_port  <= hold1_port;
        hold2_frame <= hold1_frame;
        hold2_wait  <= wait_after(wait_of(hold1_wait), event_q[hold1_port]);
        hold2_since <= wait_of(hold1_since);
    end

    // Runt queues. The frame number, stamp and lookups since the runt before sit in LUT RAM, and
    // only the head's wait is kept in flops, with its flags, so the decision to send a runt is
    // one LUT from flops. An event only ever reaches the head, because a runt queued behind
    // another waits for the same results plus its own. A runt that finds its queue empty becomes
    // the head with its own wait, and the next one takes its lookups since as the head leaves.
    // That needs no event in a cycle where the head waits for nothing, which the spacing of the
    // results below ensures, and the testbench checks.
    // A port holds at most RUNT_LIMIT runts, counted from hold1, so that the runts freed by one
    // result leave within the 8 cycles before the classifier's next result. The room check for a
    // port's next SOF or EOF word counts its word in s1 as a runt, since the port's hold1 is
    // always empty at that point.
    localparam int RUNT_DEPTH = 8;
    localparam int RUNT_W     = $clog2(RUNT_DEPTH);
    localparam int RUNT_LIMIT = 7;

    typedef struct packed {
        logic [FRAME_NO_W-1:0] frame_no;
        time_t                 stamp;
        wait_t                 since;
    } runt_entry_t;

    logic [1:0][RUNT_W:0] runt_level;
    logic [1:0]           runt_send;
    runt_entry_t [1:0]    head;

    for (genvar p = 0; p < 2; p++) begin : g_runts
        runt_entry_t       runt_mem [RUNT_DEPTH];
        logic [RUNT_W-1:0] runt_write;
        logic [RUNT_W-1:0] runt_read;
        logic [RUNT_W-1:0] runt_after;
        logic [RUNT_W:0]   runt_count;
        logic              runt_push;
        logic              head_valid;
        wait_t             head_wait;
        wait_t             second_since;
        logic              last;

        assign runt_push    = hold2_valid && hold2_port == 1'(p);
        assign head[p]      = runt_mem[runt_read];
        assign second_since = runt_mem[runt_after].since;
        assign last         = runt_count == (RUNT_W + 1)'(1);
        assign runt_send[p] = head_valid && (head_wait.none || (event_q[p] && head_wait.one));
        assign runt_room[p] = runt_level[p] + (RUNT_W + 1)'(s1_control && s1_port == 1'(p))
                           <= (RUNT_W + 1)'(RUNT_LIMIT - 1);

        always_ff @(posedge core_clk) begin
            if (runt_push)
                runt_mem[runt_write] <= '{frame_no: hold2_frame, stamp: stamp[p], since: hold2_since};
        end

        always_ff @(posedge core_clk) begin
            if (runt_push && (!head_valid || (runt_send[p] && last)))
                head_wait <= wait_after(hold2_wait, event_q[p]);
            else if (runt_send[p])
                head_wait <= second_since;
            else
                head_wait <= wait_after(head_wait, event_q[p]);
        end

        always_ff @(posedge core_clk or posedge core_rst) begin
            if (core_rst) begin
                runt_write    <= '0;
                runt_read     <= '0;
                runt_after    <= RUNT_W'(1);
                runt_count    <= '0;
                runt_level[p] <= '0;
                head_valid    <= 1'b0;
            end else begin
                runt_write    <= runt_write + RUNT_W'(runt_push);
                runt_read     <= runt_read + RUNT_W'(runt_send[p]);
                runt_after    <= runt_after + RUNT_W'(runt_send[p]);
                runt_count    <= runt_count + (RUNT_W + 1)'(runt_push) - (RUNT_W + 1)'(runt_send[p]);
                runt_level[p] <= runt_level[p] + (RUNT_W + 1)'(hold1_valid && hold1_port == 1'(p))
                                               - (RUNT_W + 1)'(runt_send[p]);
                head_valid    <= runt_push || (head_valid && !(runt_send[p] && last));
            end
        end

`ifndef SYNTHESIS
        always_ff @(posedge core_clk) begin
            if (event_q[p] && head_valid && head_wait.none)
                $error("parser: a result for port %0d came while its head runt waited for none",
                       FIRST_PORT + p);
        end
`endif
    end

    // Verdict merge. A lookup verdict leaves the cycle after its result, which the capture core
    // relies on, and is the only path from the result to a flop that is not the event register.
    // One result frees at most RUNT_LIMIT runts, which leave one a cycle from the cycle after it,
    // and the classifier's next result comes at least 8 cycles later, so the two never meet.
    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            verdict       <= '0;
            verdict_valid <= '0;
            verdict_runt  <= '0;
            verdict_stamp <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                verdict_valid[p] <= result_mine[p] || runt_send[p];
                verdict_runt[p]  <= !result_mine[p] && runt_send[p];
                if (result_mine[p])
                    verdict[p] <= '{frame_no: res.frame_no, forward: res.action.forward};
                else if (runt_send[p])
                    verdict[p] <= '{frame_no: head[p].frame_no, forward: runt_action.forward};
                if (runt_send[p])
                    verdict_stamp[p] <= head[p].stamp;
            end
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk) begin
        for (int p = 0; p < 2; p++) begin
            if (result_mine[p] && runt_send[p])
                $error("parser: a lookup result for port %0d met a runt verdict due before it",
                       FIRST_PORT + p);
            if (s2_issue && s2_port == 1'(p) && pending[p] == '1)
                $error("parser: port %0d has more lookups in flight than pending counts", FIRST_PORT + p);
        end
    end
`endif

endmodule
