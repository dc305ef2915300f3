// Receive MAC of one port and the write sides of its three buffers
//
// The MAC strips preamble and SFD, checks the FCS and numbers every frame.
// Each frame is then written three times: its first 128 bytes as a record
// (SOF, DATA, EOF words) into the header FIFO, its first 2,048 bytes as a
// capture record into the capture buffer, and the whole frame, two bytes to an
// entry, into the forward buffer. The header FIFO admits a frame at its SOF
// only with room for the whole record. The capture record is published at
// frame end with a head word in front, or dropped if it ran out of room. The
// forward buffer admits a frame with room for the backlog behind it, because
// the transmitter sends it while it arrives. Next to the forward buffer a
// stamp FIFO takes the tx_clk count seen at each admitted SOF, which the
// transmitter needs for the frame's no-verdict deadline.
module port_rx import probe_pkg::*; (
    input  logic              rxc,
    input  logic              rx_ctl,
    input  logic [3:0]        rxd,
    input  logic              rx_rst,
    input  logic [GRAY_W-1:0] gray_count,

    input  logic              core_clk,
    input  logic              core_rst,
    output hdr_word_t         hdr_word,
    output logic              hdr_valid,
    input  logic              hdr_read,
    output hdr_word_t         cap_word,
    output logic              cap_valid,
    input  logic              cap_read,
    output logic              cap_in_reset,
    output logic              cap_flush_valid,
    output logic [FRAME_NO_W-1:0] cap_flush_next,

    input  logic              tx_clk,
    input  logic              tx_rst,
    output logic [17:0]       fwd_data,
    output logic              fwd_valid,
    input  logic              fwd_read,
    output logic              fwd_in_reset,
    input  logic [port_pkg::TX_TIME_W-1:0] tx_time_gray,
    output logic [port_pkg::TX_TIME_W-1:0] fwd_stamp,
    output logic              fwd_stamp_valid,
    input  logic              fwd_stamp_read,
    output logic              fwd_stamp_in_reset
);

    import port_pkg::*;

    localparam int RECORD_WORDS = 34;
    localparam int HDR_ADDR_W   = 9;
    localparam int CAP_ADDR_W   = 10;

    // Pins to bytes
    logic       rx_dv;
    logic       rx_er;
    logic [7:0] rx_byte;

    rgmii_rx pins (.rxc, .rx_ctl, .rxd, .rx_dv, .rx_er, .rx_byte);

    // Time stamp count
    logic [GRAY_W-1:0] gray_rx;

    sync_bit #(.WIDTH(GRAY_W)) gray_sync (.clk(rxc), .rst(rx_rst), .d(gray_count), .q(gray_rx));

    // Transmit clock count, for the start stamps
    logic [TX_TIME_W-1:0] tx_time_rx_gray;
    logic [TX_TIME_W-1:0] tx_time_rx;

    sync_bit #(.WIDTH(TX_TIME_W)) tx_time_sync (
        .clk(rxc), .rst(rx_rst), .d(tx_time_gray), .q(tx_time_rx_gray)
    );

    always_ff @(posedge rxc or posedge rx_rst) begin
        if (rx_rst)
            tx_time_rx <= '0;
        else
            tx_time_rx <= gray_to_binary(tx_time_rx_gray);
    end

    // Framing
    typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} rx_state_e;

    rx_state_e state;

    always_ff @(posedge rxc or posedge rx_rst) begin
        if (rx_rst) begin
            state <= IDLE;
        end else begin
            unique case (state)
                IDLE:     if (rx_dv) state <= (rx_byte == PREAMBLE_BYTE && !rx_er) ? PREAMBLE : DISCARD;
                PREAMBLE: if (!rx_dv) state <= IDLE;
                          else if (rx_byte == SFD_BYTE) state <= FRAME;
                          else if (rx_byte != PREAMBLE_BYTE) state <= DISCARD;
                FRAME:    if (!rx_dv) state <= IDLE;
                          else if (rx_er) state <= DISCARD;
                DISCARD:  if (!rx_dv) state <= IDLE;
            endcase
        end
    end

    // Frame events, registered with their byte so the writers start from flops.
    // An errored byte ends the frame in its place (cut), and the rest of the
    // frame is discarded, so every copy, the length and the FCS stop there.
    logic       start;
    logic       take;
    logic       finish;
    logic       cut;
    logic [7:0] data_byte;

    always_ff @(posedge rxc or posedge rx_rst) begin
        if (rx_rst) begin
            start     <= 1'b0;
            take      <= 1'b0;
            finish    <= 1'b0;
            cut       <= 1'b0;
            data_byte <= '0;
        end else begin
            start     <= state == PREAMBLE && rx_dv && rx_byte == SFD_BYTE;
            take      <= state == FRAME && rx_dv && !rx_er;
            finish    <= state == FRAME && (!rx_dv || rx_er);
            cut       <= state == FRAME && rx_dv && rx_er;
            data_byte <= rx_byte;
        end
    end

    // Frame numbers run on across rx resets, so a verdict still in flight for
    // a frame lost in the reset can never match a frame received after it.
    /* verilator lint_off PROCASSINIT */
    logic [FRAME_NO_W-1:0] next_no = '0;
    /* verilator lint_on PROCASSINIT */
    logic [FRAME_NO_W-1:0] frame_no;

    always_ff @(posedge rxc) begin
        if (start)
            next_no <= next_no + 1'b1;
    end

    // Length and FCS. at_forward_limit is set while the length equals
    // FWD_MAX_BYTES, so the cut needs no comparator.
    logic [13:0] length;
    logic [31:0] crc;
    logic        at_forward_limit;

    always_ff @(posedge rxc or posedge rx_rst) begin
        if (rx_rst) begin
            frame_no         <= '0;
            length           <= '0;
            crc              <= '1;
            at_forward_limit <= 1'b0;
        end else if (start) begin
            frame_no         <= next_no;
            length           <= '0;
            crc              <= '1;
            at_forward_limit <= 1'b0;
        end else if (take) begin
            if (length != '1)
                length <= length + 14'd1;
            crc <= crc32_byte(crc, data_byte);
            at_forward_limit <= length == 14'(FWD_MAX_BYTES - 1);
        end
    end

    // Length ranges, as bit tests so that no comparator sits on the word path
    logic in_header;
    logic in_copy;
    logic is_runt;

    assign in_header = length[13:7] == '0;
    assign in_copy   = length[13:11] == '0;
    assign is_runt   = length[13:6] == '0;

    // Buffer state seen by the writer
    logic                  hdr_full_unused;
    logic [HDR_ADDR_W:0]   hdr_level;
    logic                  hdr_in_reset;
    logic                  hdr_read_reset;
    hdr_word_t             hdr_fifo_word;
    logic                  hdr_fifo_valid;
    logic                  hdr_fifo_read;
    logic                  cap_open;
    logic                  cap_write_reset_unused;
    hdr_word_t             cap_fifo_word;
    logic                  cap_fifo_valid;
    logic                  cap_fifo_read;
    logic                  fwd_full_unused;
    logic [FWD_ADDR_W:0]   fwd_level;
    logic                  fwd_wr_in_reset;
    logic                  stamp_full;
    logic [STAMP_ADDR_W:0] stamp_level_unused;
    logic                  stamp_wr_in_reset;

    logic hdr_admit;
    logic fwd_admit;
    logic fwd_room;

    assign hdr_admit = !hdr_in_reset && hdr_level <= (HDR_ADDR_W + 1)'((1 << HDR_ADDR_W) - RECORD_WORDS);
    // The two write sides can leave reset a cycle apart, so a frame needs both.
    // fwd_room is a cycle old and may miss one entry, which the reserve covers.
    assign fwd_admit = !fwd_wr_in_reset && !stamp_wr_in_reset && !stamp_full && fwd_room;

    // Forward copy state, declared here because the EOF word reports it
    logic        fwd_open;
    logic        fwd_kept;
    logic        fwd_half;
    logic [7:0]  fwd_held;
    logic        fwd_crowded;
    logic        fwd_eof_pending;
    logic        fwd_eof_error;
    logic        fwd_write;
    fwd_entry_t  fwd_entry;
    logic        fwd_stop;
    logic        stamp_write;
    logic [TX_TIME_W-1:0] stamp_word;

    // Record words. Data words go to the header FIFO for the first 128 bytes
    // and to the capture buffer for the first 2,048.
    logic        hdr_open;
    logic [3:0]  hdr_lost;
    logic [31:0] word_buffer;
    logic        copy_byte;
    logic        eof_pending;
    hdr_eof_t    eof_fields;

    logic        record_write;
    hdr_word_t   record_word;
    logic        record_to_header;
    logic        record_to_capture;
    logic [3:0]  record_hdr_lost;

    hdr_eof_t    eof_now;

    assign copy_byte = take && in_copy;

    always_comb begin
        eof_now             = '0;
        eof_now.frame_no    = frame_no;
        eof_now.fwd_dropped = !fwd_kept;
        eof_now.rx_er       = cut;
        eof_now.fcs_bad     = crc != CRC_RESIDUE;
        eof_now.runt        = is_runt;
        eof_now.length      = length;
    end

    always_ff @(posedge rxc or posedge rx_rst) begin
        if (rx_rst) begin
            hdr_open          <= 1'b0;
            hdr_lost          <= '0;
            word_buffer       <= '0;
            eof_pending       <= 1'b0;
            eof_fields        <= '0;
            record_write      <= 1'b0;
            record_word       <= '0;
            record_to_header  <= 1'b0;
            record_to_capture <= 1'b0;
            record_hdr_lost   <= '0;
        end else begin
            record_write    <= 1'b0;
            record_hdr_lost <= '0;

            // a FIFO reset part way through a frame ends that frame's header
            if (hdr_in_reset)
                hdr_open <= 1'b0;

            if (start) begin
                hdr_open          <= hdr_admit;
                hdr_lost          <= hdr_admit ? 4'd0 : saturate_inc(hdr_lost);
                record_hdr_lost   <= hdr_lost;
                record_write      <= 1'b1;
                record_to_header  <= 1'b1;
                record_to_capture <= 1'b0;
                record_word       <= '{kind: HDR_SOF, last: 2'd0,
                                       data: hdr_sof_t'{lost: 4'd0, reserved: 8'd0,
                                                        frame_no: next_no, stamp: gray_rx}};
            end

            if (copy_byte) begin
                word_buffer[8 * length[1:0] +: 8] <= data_byte;
                if (length[1:0] == 2'd3) begin
                    record_write      <= 1'b1;
                    record_to_header  <= in_header;
                    record_to_capture <= 1'b1;
                    record_word       <= '{kind: HDR_DATA, last: 2'd3,
                                           data: {data_byte, word_buffer[23:0]}};
                end
            end

            // A partial last word goes out first. The EOF word always takes a
            // cycle from eof_fields, which keeps the FCS compare off the word mux.
            if (finish) begin
                eof_fields  <= eof_now;
                eof_pending <= 1'b1;
                if (in_copy && length[1:0] != 2'd0) begin
                    record_write      <= 1'b1;
                    record_to_header  <= in_header;
                    record_to_capture <= 1'b1;
                    record_word       <= '{kind: HDR_DATA, last: length[1:0] - 2'd1,
                                           data: word_buffer};
                end
            end

            if (eof_pending) begin
                eof_pending       <= 1'b0;
                record_write      <= 1'b1;
                record_to_header  <= 1'b1;
                record_to_capture <= 1'b0;
                record_word       <= '{kind: HDR_EOF, last: 2'd0, data: eof_fields};
            end
        end
    end

    // Header copy. SOF carries the lost count, and EOF says whether the
    // capture record is published, which the capture buffer decides in the
    // same cycle as the EOF write.
    hdr_word_t hdr_write_word;
    hdr_sof_t  hdr_sof;
    hdr_eof_t  hdr_eof;

    always_comb begin
        hdr_sof             = record_word.data;
        hdr_eof             = record_word.data;
        hdr_sof.lost        = record_hdr_lost;
        hdr_eof.cap_dropped = !cap_open;

        hdr_write_word = record_word;
        if (record_word.kind == HDR_SOF)
            hdr_write_word.data = hdr_sof;
        if (record_word.kind == HDR_EOF)
            hdr_write_word.data = hdr_eof;
    end

    async_fifo #(.WIDTH($bits(hdr_word_t)), .ADDR_W(HDR_ADDR_W)) header_fifo (
        .wr_clk(rxc), .wr_rst(rx_rst), .wr_en(record_write && record_to_header && hdr_open),
        .wr_data(hdr_write_word), .wr_full(hdr_full_unused), .wr_level(hdr_level),
        .wr_in_reset(hdr_in_reset),
        .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(hdr_fifo_read), .rd_data(hdr_fifo_word),
        .rd_valid(hdr_fifo_valid), .rd_in_reset(hdr_read_reset)
    );

    // Register stages on the core side keep the reader's decision, which
    // depends on the word itself, off the block RAM's address.
    read_ahead #(.WIDTH($bits(hdr_word_t))) header_stage (
        .clk(core_clk), .rst(core_rst), .flush(hdr_read_reset),
        .in_data(hdr_fifo_word), .in_valid(hdr_fifo_valid), .in_read(hdr_fifo_read),
        .out_data(hdr_word), .out_valid(hdr_valid), .out_read(hdr_read)
    );

    // Capture record: a head slot at SOF, data words, and the head written at EOF
    logic      cap_commit;
    hdr_word_t cap_head;

    assign cap_commit = record_write && record_word.kind == HDR_EOF;
    assign cap_head   = '{kind: HDR_SOF, last: 2'd0,
                          data: cap_head_t'{frame_no: eof_fields.frame_no, reserved: 2'd0,
                                            rx_er: eof_fields.rx_er, fcs_bad: eof_fields.fcs_bad,
                                            runt: eof_fields.runt, reserved2: 1'b0,
                                            length: eof_fields.length}};

    record_fifo #(.WIDTH($bits(hdr_word_t)), .ADDR_W(CAP_ADDR_W)) capture_fifo (
        .wr_clk(rxc), .wr_rst(rx_rst), .wr_start(start),
        .wr_en(record_write && record_to_capture), .wr_data(record_word),
        .wr_commit(cap_commit), .wr_head(cap_head), .wr_open(cap_open),
        .wr_in_reset(cap_write_reset_unused),
        .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(cap_fifo_read), .rd_data(cap_fifo_word),
        .rd_valid(cap_fifo_valid), .rd_in_reset(cap_in_reset)
    );

    read_ahead #(.WIDTH($bits(hdr_word_t))) capture_stage (
        .clk(core_clk), .rst(core_rst), .flush(cap_in_reset),
        .in_data(cap_fifo_word), .in_valid(cap_fifo_valid), .in_read(cap_fifo_read),
        .out_data(cap_word), .out_valid(cap_valid), .out_read(cap_read)
    );

    // Next frame number after a receive reset
    // next_no stands still while the domain is held, which lasts at least
    // 1,024 receive cycles. The core takes it as a quasi-static bus, from two
    // equal samples taken after it has seen the reset.
    logic                  rx_held;
    logic [1:0]            held_cycles;
    logic [FRAME_NO_W-1:0] next_no_core;
    logic [FRAME_NO_W-1:0] next_no_last;

    sync_bit rx_held_sync (.clk(core_clk), .rst(core_rst), .d(rx_rst), .q(rx_held));

    sync_bit #(.WIDTH(FRAME_NO_W)) next_no_sync (
        .clk(core_clk), .rst(core_rst), .d(next_no), .q(next_no_core)
    );

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            next_no_last    <= '0;
            held_cycles     <= '0;
            cap_flush_valid <= 1'b0;
            cap_flush_next  <= '0;
        end else begin
            next_no_last <= next_no_core;
            if (!rx_held) begin
                held_cycles     <= '0;
                cap_flush_valid <= 1'b0;
            end else if (held_cycles != 2'd3) begin
                held_cycles <= held_cycles + 2'd1;
            end else if (!cap_flush_valid && next_no_core == next_no_last) begin
                cap_flush_valid <= 1'b1;
                cap_flush_next  <= next_no_core;
            end
        end
    end

    // Forward copy. RX_ER, an oversize frame or a crowded buffer cuts it
    // short, so the transmitter ends it with TX_ER instead of sending a frame
    // known to be bad.
    assign fwd_stop = take && fwd_open && (at_forward_limit || fwd_crowded);

    always_ff @(posedge rxc or posedge rx_rst) begin
        if (rx_rst) begin
            fwd_open        <= 1'b0;
            fwd_kept        <= 1'b0;
            fwd_half        <= 1'b0;
            fwd_held        <= '0;
            fwd_crowded     <= 1'b0;
            fwd_room        <= 1'b0;
            fwd_eof_pending <= 1'b0;
            fwd_eof_error   <= 1'b0;
            fwd_write       <= 1'b0;
            fwd_entry       <= '0;
            stamp_write     <= 1'b0;
            stamp_word      <= '0;
        end else begin
            fwd_write   <= 1'b0;
            stamp_write <= 1'b0;

            // The level trails the writes by a cycle and this flag by one
            // more, and after the cut at most the held byte and the EOF follow,
            // all inside the margin.
            fwd_crowded <= fwd_level > (FWD_ADDR_W + 1)'((1 << FWD_ADDR_W) - FWD_CUT_MARGIN);
            fwd_room    <= fwd_level <= (FWD_ADDR_W + 1)'((1 << FWD_ADDR_W) - FWD_RESERVE);

            if (fwd_wr_in_reset) begin
                fwd_open <= 1'b0;
                fwd_kept <= 1'b0;
            end

            if (start) begin
                fwd_open    <= fwd_admit;
                fwd_kept    <= fwd_admit;
                fwd_half    <= 1'b0;
                fwd_write   <= fwd_admit;
                fwd_entry   <= '{kind: FWD_SOF, payload: 16'(next_no)};
                stamp_write <= fwd_admit;
                stamp_word  <= tx_time_rx;
            end

            if (take && fwd_open && !fwd_stop) begin
                fwd_half <= !fwd_half;
                fwd_held <= data_byte;
                if (fwd_half) begin
                    fwd_write <= 1'b1;
                    fwd_entry <= '{kind: FWD_DATA2, payload: {data_byte, fwd_held}};
                end
            end

            if ((finish && fwd_open) || fwd_stop) begin
                fwd_open      <= 1'b0;
                fwd_write     <= 1'b1;
                fwd_eof_error <= fwd_stop || cut;
                if (fwd_half) begin
                    fwd_eof_pending <= 1'b1;
                    fwd_entry       <= '{kind: FWD_DATA1, payload: {8'd0, fwd_held}};
                end else begin
                    fwd_entry <= '{kind: FWD_EOF, payload: {15'd0, fwd_stop || cut}};
                end
            end

            if (fwd_eof_pending) begin
                fwd_eof_pending <= 1'b0;
                fwd_write       <= 1'b1;
                fwd_entry       <= '{kind: FWD_EOF, payload: {15'd0, fwd_eof_error}};
            end
        end
    end

    async_fifo #(.WIDTH($bits(fwd_entry_t)), .ADDR_W(FWD_ADDR_W)) forward_fifo (
        .wr_clk(rxc), .wr_rst(rx_rst), .wr_en(fwd_write), .wr_data(fwd_entry),
        .wr_full(fwd_full_unused), .wr_level(fwd_level), .wr_in_reset(fwd_wr_in_reset),
        .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_en(fwd_read), .rd_data(fwd_data),
        .rd_valid(fwd_valid), .rd_in_reset(fwd_in_reset)
    );

    // Written in the same cycle as the SOF entry and flushed by the same resets,
    // so the n-th stamp always belongs to the n-th SOF in the forward buffer
    async_fifo #(.WIDTH(TX_TIME_W), .ADDR_W(STAMP_ADDR_W)) stamp_fifo (
        .wr_clk(rxc), .wr_rst(rx_rst), .wr_en(stamp_write), .wr_data(stamp_word),
        .wr_full(stamp_full), .wr_level(stamp_level_unused), .wr_in_reset(stamp_wr_in_reset),
        .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_en(fwd_stamp_read), .rd_data(fwd_stamp),
        .rd_valid(fwd_stamp_valid), .rd_in_reset(fwd_stamp_in_reset)
    );

endmodule
