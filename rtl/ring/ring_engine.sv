// Capture queue ring engine with its three clock-domain FIFOs, register far end and occupancy snapshot
module ring_engine import probe_pkg::*; #(
    parameter int PAGE_BITS   = 9,
    parameter int OFFSET_BITS = 14
) (
    // Capture FIFO, core side
    input  logic              core_clk,
    input  logic              core_rst,
    input  capture_word_t     capture_data,
    input  logic              capture_valid,
    output logic              capture_ready,
    output logic              capture_in_reset,

    // Ring registers, far end of the core handshake
    input  logic              ring_cross_req,
    input  logic              ring_cross_we,
    input  logic [23:0]       ring_cross_addr,
    input  logic [31:0]       ring_cross_wdata,
    output logic              ring_cross_ack,
    output logic [2:0]        ring_cross_status,
    output logic [31:0]       ring_cross_rdata,

    // SDRAM domain
    input  logic              sdram_clk,
    input  logic              sdram_rst,
    output logic [7:0][14:0]  occupancy,
    output logic              occupancy_toggle,

    output logic              wr_valid,
    input  logic              wr_ready,
    output logic [22:0]       wr_addr,
    output logic [31:0]       wr_data,
    output logic              wr_last,
    input  logic              wr_done,
    input  logic              wr_done_last,

    output logic              rd_valid,
    input  logic              rd_ready,
    output logic [22:0]       rd_addr,
    output logic [15:0]       rd_tag,
    input  logic              rd_data_valid,
    input  logic [31:0]       rd_data,
    input  logic [15:0]       rd_data_tag,

    input  logic              init_done,

    // Bridge side
    input  logic              bridge_clk,
    input  logic              bridge_rst,
    input  logic              request_valid,
    output logic              request_ready,
    input  logic [2:0]        request_queue,
    input  logic [23:0]       request_credit,
    input  logic              request_follows,
    output logic [7:0]        queue_ready,
    output logic [31:0]       record_data,
    output logic              record_valid,
    input  logic              record_ready,
    output logic              record_last,
    output logic              record_source_reset
);

    localparam int ANSWER_BITS = 10;
    localparam int COUNT_BITS  = PAGE_BITS + OFFSET_BITS + 1;

    // Capture FIFO, core_clk to sdram_clk
    capture_word_t capture_head;
    logic          capture_head_valid;
    logic          capture_pop;
    logic          capture_cut;
    /* verilator lint_off UNUSEDSIGNAL */
    // The ready needs only the top bit of the level, which is set at 512 words
    logic [9:0]    capture_level;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(.WIDTH($bits(capture_word_t)), .ADDR_W(9)) capture_fifo (
        .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(capture_valid && capture_ready), .wr_data(capture_data),
        .wr_full(), .wr_level(capture_level), .wr_in_reset(capture_in_reset),
        .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_en(capture_pop), .rd_data(capture_head),
        .rd_valid(capture_head_valid), .rd_in_reset(capture_cut)
    );

    // The capture core sees a ready made from two flops. The registered level
    // never understates the fill, so a level under the depth means the FIFO
    // has room, and the write is gated with the same ready.
    assign capture_ready = !capture_in_reset && !capture_level[9];

    // The FIFO's block RAM output is registered once before the skid, and the skid keeps the
    // engine's take decision off the RAM address. Both are flushed with the FIFO, so a core reset
    // also drops the words they hold and the record they belong to is rolled back.
    capture_word_t capture_stage;
    logic          capture_stage_valid;
    capture_word_t capture_word;
    logic          capture_word_valid;
    logic          capture_take;
    logic [1:0]    capture_bad;

    always_ff @(posedge sdram_clk or posedge sdram_rst) begin
        if (sdram_rst) begin
            capture_stage       <= '0;
            capture_stage_valid <= 1'b0;
        end else begin
            capture_stage       <= capture_head;
            capture_stage_valid <= capture_pop && capture_head_valid && !capture_cut;
        end
    end

    // Each word also carries whether it would break the record in progress, for a record with
    // one word left and for one with more, so the write side picks a flag instead of comparing.
    ring_skid #(.WIDTH($bits(capture_word_t) + 2), .LATE(1'b1)) capture_skid (
        .clk(sdram_clk), .rst(sdram_rst), .flush(capture_cut),
        .in_valid(capture_stage_valid), .in_ready(capture_pop),
        .in_data({capture_stage.abort || capture_stage.first || !capture_stage.last,
                  capture_stage.abort || capture_stage.first || capture_stage.last, capture_stage}),
        .out_valid(capture_word_valid), .out_ready(capture_take), .out_data({capture_bad, capture_word})
    );

    // Request FIFO, bridge_clk to sdram_clk
    logic [27:0] request_head;
    logic        request_head_valid;
    logic        request_take;
    logic        request_full;

    async_fifo #(.WIDTH(28), .ADDR_W(2)) request_fifo (
        .wr_clk(bridge_clk), .wr_rst(bridge_rst), .wr_en(request_valid),
        .wr_data({request_follows, request_queue, request_credit}),
        .wr_full(request_full), .wr_level(), .wr_in_reset(),
        .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_en(request_take), .rd_data(request_head),
        .rd_valid(request_head_valid), .rd_in_reset()
    );

    assign request_ready = !request_full;

    // Record FIFO, sdram_clk to bridge_clk. The bridge keeps up to two requests in flight, so
    // an answer starts only while the FIFO has room for the longest one (517 words) and the
    // last words of the answer before it, which are still on their way from the staging buffer
    // when the level is read.
    localparam int ANSWER_ROOM = (1 << ANSWER_BITS) - 517 - 16;

    logic        answer_push;
    logic [32:0] answer_word;
    logic        answer_full;
    logic [ANSWER_BITS:0] answer_level;
    logic        answer_room;
    logic [32:0] record_head;
    logic        record_head_valid;
    logic        record_pop;
    logic        record_flush;

    async_fifo #(.WIDTH(33), .ADDR_W(ANSWER_BITS)) record_fifo (
        .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_en(answer_push), .wr_data(answer_word),
        .wr_full(answer_full), .wr_level(answer_level), .wr_in_reset(),
        .rd_clk(bridge_clk), .rd_rst(bridge_rst), .rd_en(record_pop),
        .rd_data(record_head), .rd_valid(record_head_valid),
        .rd_in_reset(record_flush)
    );

    // The skid keeps the bridge's ready off the FIFO's RAM address and its logic off the unregistered
    // RAM output. It is emptied by the FIFO flush, and the bridge sees the flush a cycle later,
    // when the skid is already empty. A word taken in that cycle is one the FIFO held before its
    // reset, as if the reset had crossed a cycle later.
    ring_skid #(.WIDTH(33)) record_skid (
        .clk(bridge_clk), .rst(bridge_rst), .flush(record_flush),
        .in_valid(record_head_valid), .in_ready(record_pop), .in_data(record_head),
        .out_valid(record_valid), .out_ready(record_ready), .out_data({record_last, record_data})
    );

    always_ff @(posedge sdram_clk or posedge sdram_rst) begin
        if (sdram_rst)
            answer_room <= 1'b0;
        else
            answer_room <= answer_level <= (ANSWER_BITS + 1)'(ANSWER_ROOM);
    end

    always_ff @(posedge bridge_clk or posedge bridge_rst) begin
        if (bridge_rst)
            record_source_reset <= 1'b1;
        else
            record_source_reset <= record_flush;
    end

    // Controller command registers
    logic        write_valid;
    logic        write_ready;
    logic [22:0] write_addr;
    logic [31:0] write_data;
    logic        write_last;
    logic        read_valid;
    logic        read_ready;
    logic [22:0] read_addr;
    logic [15:0] read_tag;

    ring_skid #(.WIDTH(56)) write_skid (
        .clk(sdram_clk), .rst(sdram_rst), .flush(1'b0),
        .in_valid(write_valid), .in_ready(write_ready), .in_data({write_addr, write_data, write_last}),
        .out_valid(wr_valid), .out_ready(wr_ready), .out_data({wr_addr, wr_data, wr_last})
    );

    ring_skid #(.WIDTH(39)) read_skid (
        .clk(sdram_clk), .rst(sdram_rst), .flush(1'b0),
        .in_valid(read_valid), .in_ready(read_ready), .in_data({read_addr, read_tag}),
        .out_valid(rd_valid), .out_ready(rd_ready), .out_data({rd_addr, rd_tag})
    );

    // Engine
    logic                              limit_write;
    logic [2:0]                        limit_queue;
    logic [PAGE_BITS:0]                limit_value;
    logic [COUNT_BITS-1:0]             view_occupancy;
    logic [2:0]                        snapshot_queue;
    logic [COUNT_BITS-1:0]             snapshot_occupancy;
    logic [7:0][PAGE_BITS:0]           queue_pages;
    logic [7:0]                        queue_ready_sdram;
    logic [2:0]                        view_queue;
    logic [PAGE_BITS:0]                view_limit;
    logic [31:0]                       view_drops;
    logic [PAGE_BITS:0]                free_pages;
    logic                              rebuild_done;
    logic                              registers_ready;

    ring_control #(.PAGE_BITS(PAGE_BITS), .OFFSET_BITS(OFFSET_BITS)) control (
        .clk(sdram_clk), .rst(sdram_rst),
        .capture_word(capture_word), .capture_valid(capture_word_valid),
        .capture_take(capture_take), .capture_cut(capture_cut), .capture_bad(capture_bad),
        .request_valid(request_head_valid), .request_queue(request_head[26:24]),
        .request_credit(request_head[23:0]), .request_follows(request_head[27]),
        .request_take(request_take),
        .answer_push(answer_push), .answer_word(answer_word), .answer_full(answer_full),
        .answer_room(answer_room),
        .write_valid(write_valid), .write_ready(write_ready), .write_addr(write_addr),
        .write_data(write_data), .write_last(write_last),
        .write_done(wr_done), .write_done_last(wr_done_last),
        .read_valid(read_valid), .read_ready(read_ready), .read_addr(read_addr), .read_tag(read_tag),
        .read_data_valid(rd_data_valid), .read_data(rd_data), .read_data_tag(rd_data_tag),
        .limit_write(limit_write), .limit_queue(limit_queue), .limit_value(limit_value),
        .view_queue(view_queue), .view_limit(view_limit), .view_drops(view_drops),
        .view_occupancy(view_occupancy), .snapshot_queue(snapshot_queue),
        .snapshot_occupancy(snapshot_occupancy), .queue_pages(queue_pages),
        .queue_ready(queue_ready_sdram), .free_pages(free_pages), .rebuild_done(rebuild_done), .registers_ready(registers_ready)
    );

    ring_registers #(.PAGE_BITS(PAGE_BITS), .OFFSET_BITS(OFFSET_BITS)) registers (
        .clk(sdram_clk), .rst(sdram_rst),
        .cross_req(ring_cross_req), .cross_we(ring_cross_we), .cross_addr(ring_cross_addr),
        .cross_wdata(ring_cross_wdata), .cross_ack(ring_cross_ack), .cross_status(ring_cross_status),
        .cross_rdata(ring_cross_rdata),
        .limit_write(limit_write), .limit_queue(limit_queue), .limit_value(limit_value),
        .ready(init_done && rebuild_done), .accept(registers_ready), .free_pages(free_pages),
        .view_queue(view_queue), .view_limit(view_limit), .view_drops(view_drops),
        .view_occupancy(view_occupancy), .queue_pages(queue_pages)
    );

    // Queues holding records, as levels for the bridge. A stale bit costs
    // one request answered "none", or delays a request by a few cycles.
    sync_bit #(.WIDTH(8)) ready_sync (
        .clk(bridge_clk), .rst(bridge_rst), .d(queue_ready_sdram), .q(queue_ready)
    );

    // Occupancy snapshot
    // The counts are read one queue a cycle into a shadow in the first half of the 16-cycle period
    // and copied to the bus in the cycle the toggle flips. The bus then holds for 16 cycles, so
    // capture_core can take it whole once it has seen the flip through its two flops.
    logic [3:0]       snapshot_timer;
    logic [7:0][14:0] snapshot_shadow;

    assign snapshot_queue = snapshot_timer[2:0];

    always_ff @(posedge sdram_clk or posedge sdram_rst) begin
        if (sdram_rst) begin
            snapshot_timer   <= '0;
            snapshot_shadow  <= '0;
            occupancy        <= '0;
            occupancy_toggle <= 1'b0;
        end else begin
            snapshot_timer <= snapshot_timer + 1'b1;
            if (!snapshot_timer[3])
                snapshot_shadow[snapshot_queue] <= snapshot_occupancy[COUNT_BITS-1]
                                                   ? 15'h7FFF : 15'(snapshot_occupancy >> 8);
            if (snapshot_timer == 4'd15) begin
                occupancy_toggle <= !occupancy_toggle;
                occupancy        <= snapshot_shadow;
            end
        end
    end

endmodule
