// Probe top level: pins, clocking, resets and the units of the frame and capture paths
module probe_top (
    // board clock and time reference
    input  logic        ref_clk_25,
    input  logic        pps_in,

    // RGMII, ports 0-3 left, 4-7 right
    input  logic [7:0]  rgmii_rxc,
    input  logic [7:0]  rgmii_rx_ctl,
    input  logic [31:0] rgmii_rxd,
    output logic [7:0]  rgmii_txc,
    output logic [7:0]  rgmii_tx_ctl,
    output logic [31:0] rgmii_txd,

    // PHY management, one bus per side
    output logic [1:0]  mdc,
    inout  wire  [1:0]  mdio,
    output logic [1:0]  phy_reset_n,

    // bypass relays, active low
    output logic [3:0]  relay_n,

    // SDRAM
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    output logic        sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    // USB 3 FIFO bridge
    input  logic        bridge_clk,
    inout  wire  [31:0] bridge_data,
    inout  wire  [3:0]  bridge_be,
    input  logic        bridge_rxf_n,
    input  logic        bridge_txe_n,
    output logic        bridge_oe_n,
    output logic        bridge_rd_n,
    output logic        bridge_wr_n,
    output logic        bridge_reset_n
);

    import probe_pkg::*;


    // Clocks
    logic tx_clk;
    logic core_clk;
    logic sdram_clk_int;
    // Drives the SDRAM clock pin alone, two VCO cycles (3.2 ns) after the
    // other outputs, as the SDRAM budget needs
    logic sdram_clk_shift;
    logic osc_clk;
    logic pll_locked;

    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(4),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(5),
        .CLKOS3_CPHASE(6),
        .CLKOS3_FPHASE(0)
    ) pll (
        .CLKI(ref_clk_25),
        .CLKFB(tx_clk),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(tx_clk),
        .CLKOS(core_clk),
        .CLKOS2(sdram_clk_int),
        .CLKOS3(sdram_clk_shift),
        .LOCK(pll_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // 310 MHz / 128, about 2.4 MHz
    OSCG #(.DIV(128)) oscillator (.OSC(osc_clk));

    // Configuration resets
    // The flops start at one after configuration and shift zeros in, so each
    // clock's first few cycles are held without an external reset pin.
    (* keep *) logic [3:0] bridge_por = 4'hF;
    (* keep *) logic [3:0] osc_por = 4'hF;
    logic config_rst;
    logic osc_config_rst;

    always_ff @(posedge bridge_clk) bridge_por <= {bridge_por[2:0], 1'b0};
    always_ff @(posedge osc_clk) osc_por <= {osc_por[2:0], 1'b0};

    assign config_rst     = bridge_por[3];
    assign osc_config_rst = osc_por[3];

    // Domain resets
    logic core_rst_req, tx_rst_req, sdram_rst_req;
    logic [7:0] rx_rst_req;
    logic core_rst, tx_rst, sdram_rst;

    reset_sync core_reset (.clk(core_clk), .rst_in(!pll_locked || core_rst_req), .rst_out(core_rst));
    reset_sync tx_reset (.clk(tx_clk), .rst_in(!pll_locked || tx_rst_req), .rst_out(tx_rst));
    reset_sync sdram_reset (.clk(sdram_clk_int), .rst_in(!pll_locked || sdram_rst_req), .rst_out(sdram_rst));

    // Reset copies
    // Each unit takes its domain reset from a flop of its own, which asserts
    // with the domain reset and releases one cycle after it, so no single reset
    // net has to reach every corner of the die in one cycle. Every copy of a
    // domain releases on the same edge. keep stops synthesis merging them.
    localparam int CORE_COPIES = 14;  // see the index names below
    localparam int TX_COPIES   = 4;   // pairs 0-3
    localparam int SDRAM_COPIES = 2;  // ring engine, controller

    localparam int RST_PORTS      = 0;   // port pairs 0-3, core side
    localparam int RST_PARSERS    = 4;   // parsers 0-3
    localparam int RST_CLASSIFIER = 8;
    localparam int RST_SLICES     = 9;
    localparam int RST_RING       = 10;
    localparam int RST_SAFETY     = 11;
    localparam int RST_HOST       = 12;
    localparam int RST_TIME       = 13;

    logic [CORE_COPIES-1:0]  core_rst_copy;
    logic [TX_COPIES-1:0]    tx_rst_copy;
    logic [SDRAM_COPIES-1:0] sdram_rst_copy;

    (* keep *) always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            core_rst_copy <= '1;
        else
            core_rst_copy <= '0;
    end

    (* keep *) always_ff @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst)
            tx_rst_copy <= '1;
        else
            tx_rst_copy <= '0;
    end

    (* keep *) always_ff @(posedge sdram_clk_int or posedge sdram_rst) begin
        if (sdram_rst)
            sdram_rst_copy <= '1;
        else
            sdram_rst_copy <= '0;
    end

    // Time base
    reg_req_t          time_req;
    reg_rsp_t          time_rsp;
    time_t             time_now;
    logic [GRAY_W-1:0] time_count;
    logic [GRAY_W-1:0] gray_count;
    logic              core_heartbeat;

    time_base u_time_base (
        .core_clk   (core_clk),
        .core_rst   (core_rst_copy[RST_TIME]),
        .pps_in     (pps_in),
        .reg_req    (time_req),
        .reg_rsp    (time_rsp),
        .time_now   (time_now),
        .time_count (time_count),
        .gray_count (gray_count),
        .heartbeat  (core_heartbeat)
    );

    // Gray count copies near each side
    // One register per side keeps the bit skew seen by the receive domains
    // small; keep stops synthesis merging the copies.
    logic [GRAY_W-1:0] gray_left;
    logic [GRAY_W-1:0] gray_right;

    (* keep *) always_ff @(posedge core_clk) begin
        gray_left  <= gray_count;
        gray_right <= gray_count;
    end

    // Classifier
    lookup_req_t [3:0] lookup_req;
    logic [3:0]        lookup_req_valid;
    logic [3:0]        lookup_req_ready;
    lookup_req_t       lookup_taken;
    logic              lookup_taken_valid;
    lookup_res_t       lookup_res;
    logic              lookup_res_valid;
    reg_req_t          classifier_req;
    reg_rsp_t          classifier_rsp;
    logic              active_bank;
    logic              active_bank_core;
    logic              core_bank;
    logic [1:0]        bank_idle;
    action_t           runt_action;
    action_t           verdict_runt_action;
    logic              noverdict_forward;

    // Not reset, so the bank in force stays in view through a core reset
    sync_bit active_bank_sync (.clk(core_clk), .rst(1'b0), .d(active_bank), .q(active_bank_core));

    // Register slices between the parsers and the shared classifier
    // The parsers sit beside their ports on both edges of the device and the
    // classifier in the middle, so each request crosses two slices, one that
    // the placer can keep near the parser and one near the classifier. The
    // parser's request leaves a LUT RAM, and one slice left 9.3 ns of routing
    // between the two.
    lookup_req_t [3:0] parser_req;
    logic [3:0]        parser_req_valid;
    logic [3:0]        parser_req_ready;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : lookup_slices
        lookup_req_t middle_req;
        logic        middle_valid;
        logic        middle_ready;

        register_slice #(.WIDTH($bits(lookup_req_t))) near (
            .clk       (core_clk),
            .rst       (core_rst_copy[RST_SLICES]),
            .in_data   (parser_req[pair]),
            .in_valid  (parser_req_valid[pair]),
            .in_ready  (parser_req_ready[pair]),
            .out_data  (middle_req),
            .out_valid (middle_valid),
            .out_ready (middle_ready)
        );

        register_slice #(.WIDTH($bits(lookup_req_t))) slice (
            .clk       (core_clk),
            .rst       (core_rst_copy[RST_SLICES]),
            .in_data   (middle_req),
            .in_valid  (middle_valid),
            .in_ready  (middle_ready),
            .out_data  (lookup_req[pair]),
            .out_valid (lookup_req_valid[pair]),
            .out_ready (lookup_req_ready[pair])
        );
    end

    classifier u_classifier (
        .core_clk       (core_clk),
        .core_rst       (core_rst_copy[RST_CLASSIFIER]),
        .req            (lookup_req),
        .req_valid      (lookup_req_valid),
        .req_ready      (lookup_req_ready),
        .taken          (lookup_taken),
        .taken_valid    (lookup_taken_valid),
        .res            (lookup_res),
        .res_valid      (lookup_res_valid),
        .reg_req        (classifier_req),
        .reg_rsp        (classifier_rsp),
        .active_bank    (active_bank_core),
        .core_bank      (core_bank),
        .bank_idle      (bank_idle),
        .runt_action    (runt_action),
        .verdict_runt_action (verdict_runt_action)
    );

    // Port pairs and their parsers
    hdr_eof_t [7:0]   frame_end;
    logic [7:0]       frame_end_valid;
    logic [7:0][3:0]  headers_lost;
    logic [7:0]       headers_lost_valid;
    logic [7:0]       ev_forwarded, ev_rule_drop, ev_no_verdict, ev_tx_abort;
    logic [7:0]       rx_in_reset;
    logic [7:0]       rx_clock_lost;
    logic [7:0]       fwd_stall;
    hdr_word_t [7:0]  cap_word;
    logic [7:0]       cap_valid;
    logic [7:0]       cap_read;
    logic [7:0]       cap_in_reset;
    logic [7:0]       cap_flush_valid;
    logic [7:0][FRAME_NO_W-1:0] cap_flush_next;
    verdict_t [7:0]   verdict;
    logic [7:0]       verdict_valid;
    logic [7:0]       verdict_runt;
    time_t [7:0]      verdict_stamp;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : pairs
        hdr_word_t [1:0] hdr_word;
        logic [1:0]      hdr_valid;
        logic [1:0]      hdr_read;

        port_pair #(.FIRST_PORT(2 * pair)) u_port (
            .rgmii_rxc         (rgmii_rxc[2 * pair +: 2]),
            .rgmii_rx_ctl      (rgmii_rx_ctl[2 * pair +: 2]),
            .rgmii_rxd         (rgmii_rxd[8 * pair +: 8]),
            .rgmii_txc         (rgmii_txc[2 * pair +: 2]),
            .rgmii_tx_ctl      (rgmii_tx_ctl[2 * pair +: 2]),
            .rgmii_txd         (rgmii_txd[8 * pair +: 8]),
            .tx_clk            (tx_clk),
            .tx_rst            (tx_rst_copy[pair]),
            .core_clk          (core_clk),
            .core_rst          (core_rst_copy[RST_PORTS + pair]),
            .rx_host_rst       (rx_rst_req[2 * pair +: 2]),
            .rx_in_reset       (rx_in_reset[2 * pair +: 2]),
            .rx_clock_lost     (rx_clock_lost[2 * pair +: 2]),
            .gray_count        (pair < 2 ? gray_left : gray_right),
            .hdr_word          (hdr_word),
            .hdr_valid         (hdr_valid),
            .hdr_read          (hdr_read),
            .cap_word          (cap_word[2 * pair +: 2]),
            .cap_valid         (cap_valid[2 * pair +: 2]),
            .cap_read          (cap_read[2 * pair +: 2]),
            .cap_in_reset      (cap_in_reset[2 * pair +: 2]),
            .cap_flush_valid   (cap_flush_valid[2 * pair +: 2]),
            .cap_flush_next    (cap_flush_next[2 * pair +: 2]),
            .verdict           (verdict[2 * pair +: 2]),
            .verdict_valid     (verdict_valid[2 * pair +: 2]),
            .noverdict_forward (noverdict_forward),
            .ev_forwarded      (ev_forwarded[2 * pair +: 2]),
            .ev_rule_drop      (ev_rule_drop[2 * pair +: 2]),
            .ev_no_verdict     (ev_no_verdict[2 * pair +: 2]),
            .ev_tx_abort       (ev_tx_abort[2 * pair +: 2]),
            .fwd_stall         (fwd_stall[2 * pair +: 2])
        );

        parser #(.FIRST_PORT(2 * pair)) u_parser (
            .core_clk           (core_clk),
            .core_rst           (core_rst_copy[RST_PARSERS + pair]),
            .hdr_word           (hdr_word),
            .hdr_valid          (hdr_valid),
            .hdr_read           (hdr_read),
            .rx_in_reset        (rx_in_reset[2 * pair +: 2]),
            .time_count         (time_count),
            .time_now           (time_now),
            .req                (parser_req[pair]),
            .req_valid          (parser_req_valid[pair]),
            .req_ready          (parser_req_ready[pair]),
            .res                (lookup_res),
            .res_valid          (lookup_res_valid),
            .runt_action        (runt_action),
            .verdict            (verdict[2 * pair +: 2]),
            .verdict_valid      (verdict_valid[2 * pair +: 2]),
            .verdict_runt       (verdict_runt[2 * pair +: 2]),
            .verdict_stamp      (verdict_stamp[2 * pair +: 2]),
            .frame_end          (frame_end[2 * pair +: 2]),
            .frame_end_valid    (frame_end_valid[2 * pair +: 2]),
            .headers_lost       (headers_lost[2 * pair +: 2]),
            .headers_lost_valid (headers_lost_valid[2 * pair +: 2])
        );
    end

    // Capture core
    reg_req_t         capture_req;
    reg_rsp_t         capture_rsp;
    capture_word_t    capture_data;
    logic             capture_valid;
    logic             capture_ready;
    logic             capture_in_reset;
    logic [7:0][14:0] occupancy;
    logic             occupancy_toggle;

    // The capture core makes its own reset copies from the domain reset, so
    // its parts release on the same edge as the other copies
    capture_core u_capture (
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .cap_word         (cap_word),
        .cap_valid        (cap_valid),
        .cap_read         (cap_read),
        .cap_in_reset     (cap_in_reset),
        .cap_flush_valid  (cap_flush_valid),
        .cap_flush_next   (cap_flush_next),
        .lookup_accepted       (lookup_taken),
        .lookup_accepted_valid (lookup_taken_valid),
        .lookup_res       (lookup_res),
        .lookup_res_valid (lookup_res_valid),
        .verdict          (verdict),
        .verdict_valid    (verdict_valid),
        .verdict_runt     (verdict_runt),
        .verdict_stamp    (verdict_stamp),
        .runt_action      (verdict_runt_action),
        .capture_data     (capture_data),
        .capture_valid    (capture_valid),
        .capture_ready    (capture_ready),
        .capture_in_reset (capture_in_reset),
        .occupancy        (occupancy),
        .occupancy_toggle (occupancy_toggle),
        .reg_req          (capture_req),
        .reg_rsp          (capture_rsp)
    );

    // Ring engine and SDRAM controller
    logic        ring_cross_req;
    logic        ring_cross_we;
    logic [23:0] ring_cross_addr;
    logic [31:0] ring_cross_wdata;
    logic        ring_cross_ack;
    logic [2:0]  ring_cross_status;
    logic [31:0] ring_cross_rdata;
    logic        request_valid;
    logic        request_ready;
    logic [2:0]  request_queue;
    logic [23:0] request_credit;
    logic        request_follows;
    logic [7:0]  queue_ready;
    logic [31:0] record_data;
    logic        record_valid;
    logic        record_ready;
    logic        record_last;
    logic        record_source_reset;
    logic        wr_valid, wr_ready, wr_last, wr_done, wr_done_last;
    logic [22:0] wr_addr;
    logic [31:0] wr_data;
    logic        rd_valid, rd_ready, rd_data_valid;
    logic [22:0] rd_addr;
    logic [15:0] rd_tag, rd_data_tag;
    logic [31:0] rd_data;
    logic        sdram_init_done;

    ring_engine u_ring (
        .core_clk            (core_clk),
        .core_rst            (core_rst_copy[RST_RING]),
        .capture_data        (capture_data),
        .capture_valid       (capture_valid),
        .capture_ready       (capture_ready),
        .capture_in_reset    (capture_in_reset),
        .ring_cross_req      (ring_cross_req),
        .ring_cross_we       (ring_cross_we),
        .ring_cross_addr     (ring_cross_addr),
        .ring_cross_wdata    (ring_cross_wdata),
        .ring_cross_ack      (ring_cross_ack),
        .ring_cross_status   (ring_cross_status),
        .ring_cross_rdata    (ring_cross_rdata),
        .sdram_clk           (sdram_clk_int),
        .sdram_rst           (sdram_rst_copy[0]),
        .occupancy           (occupancy),
        .occupancy_toggle    (occupancy_toggle),
        .wr_valid            (wr_valid),
        .wr_ready            (wr_ready),
        .wr_addr             (wr_addr),
        .wr_data             (wr_data),
        .wr_last             (wr_last),
        .wr_done             (wr_done),
        .wr_done_last        (wr_done_last),
        .rd_valid            (rd_valid),
        .rd_ready            (rd_ready),
        .rd_addr             (rd_addr),
        .rd_tag              (rd_tag),
        .rd_data_valid       (rd_data_valid),
        .rd_data             (rd_data),
        .rd_data_tag         (rd_data_tag),
        .init_done           (sdram_init_done),
        .bridge_clk          (bridge_clk),
        .bridge_rst          (config_rst),
        .request_valid       (request_valid),
        .request_ready       (request_ready),
        .request_queue       (request_queue),
        .request_credit      (request_credit),
        .request_follows     (request_follows),
        .queue_ready         (queue_ready),
        .record_data         (record_data),
        .record_valid        (record_valid),
        .record_ready        (record_ready),
        .record_last         (record_last),
        .record_source_reset (record_source_reset)
    );

    sdram_ctrl u_sdram (
        .sdram_clk       (sdram_clk_int),
        .sdram_clk_shift (sdram_clk_shift),
        .sdram_rst       (sdram_rst_copy[1]),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_addr         (wr_addr),
        .wr_data         (wr_data),
        .wr_last         (wr_last),
        .wr_done         (wr_done),
        .wr_done_last    (wr_done_last),
        .rd_valid        (rd_valid),
        .rd_ready        (rd_ready),
        .rd_addr         (rd_addr),
        .rd_tag          (rd_tag),
        .rd_data_valid   (rd_data_valid),
        .rd_data         (rd_data),
        .rd_data_tag     (rd_data_tag),
        .init_done       (sdram_init_done),
        .ram_clk         (sdram_clk),
        .ram_cke         (sdram_cke),
        .ram_cs_n        (sdram_cs_n),
        .ram_ras_n       (sdram_ras_n),
        .ram_cas_n       (sdram_cas_n),
        .ram_we_n        (sdram_we_n),
        .ram_ba          (sdram_ba),
        .ram_a           (sdram_a),
        .ram_dqm         (sdram_dqm),
        .ram_dq          (sdram_dq)
    );

    // Host side
    logic [31:0] bridge_data_in;
    logic [31:0] bridge_data_out;
    logic        bridge_data_oe;
    logic [3:0]  bridge_be_in;
    logic [3:0]  bridge_be_out;
    logic        bridge_rxf_q;
    logic        bridge_txe_q;
    logic        bridge_oe_d;
    logic        bridge_rd_d;
    logic        bridge_wr_d;
    logic [3:0]  pair_enable;
    logic        watchdog_kick;
    logic [15:0] watchdog_timeout;
    logic [7:0]  fault_status;
    logic [1:0]  mdio_out, mdio_oe;
    logic [3:0]  relay_state;

    host_block u_host (
        .bridge_clk          (bridge_clk),
        .config_rst          (config_rst),
        .bridge_data_in      (bridge_data_in),
        .bridge_data_out     (bridge_data_out),
        .bridge_data_oe      (bridge_data_oe),
        .bridge_be_in        (bridge_be_in),
        .bridge_be_out       (bridge_be_out),
        .bridge_rxf_n        (bridge_rxf_q),
        .bridge_txe_n        (bridge_txe_q),
        .bridge_oe_n         (bridge_oe_d),
        .bridge_rd_n         (bridge_rd_d),
        .bridge_wr_n         (bridge_wr_d),
        .bridge_reset_n      (bridge_reset_n),
        .core_rst_req        (core_rst_req),
        .tx_rst_req          (tx_rst_req),
        .sdram_rst_req       (sdram_rst_req),
        .rx_rst_req          (rx_rst_req),
        .core_in_reset       (core_rst_copy[RST_SAFETY]),
        .tx_in_reset         (tx_rst_copy[0]),
        .sdram_in_reset      (sdram_rst_copy[0]),
        .rx_in_reset         (rx_in_reset),
        .pll_locked          (pll_locked),
        .active_bank         (active_bank),
        .core_bank           (core_bank),
        .bank_idle           (bank_idle),
        .pair_enable         (pair_enable),
        .watchdog_kick       (watchdog_kick),
        .watchdog_timeout    (watchdog_timeout),
        .fault_status        (fault_status),
        .relay_state         (relay_state),
        .phy_reset_n         (phy_reset_n),
        .request_valid       (request_valid),
        .request_ready       (request_ready),
        .request_queue       (request_queue),
        .request_credit      (request_credit),
        .request_follows     (request_follows),
        .queue_ready         (queue_ready),
        .record_data         (record_data),
        .record_valid        (record_valid),
        .record_last         (record_last),
        .record_ready        (record_ready),
        .record_source_reset (record_source_reset),
        .queue_credit        (),
        .core_clk            (core_clk),
        .core_rst            (core_rst_copy[RST_HOST]),
        .classifier_req      (classifier_req),
        .classifier_rsp      (classifier_rsp),
        .time_req            (time_req),
        .time_rsp            (time_rsp),
        .capture_req         (capture_req),
        .capture_rsp         (capture_rsp),
        .ring_cross_req      (ring_cross_req),
        .ring_cross_we       (ring_cross_we),
        .ring_cross_addr     (ring_cross_addr),
        .ring_cross_wdata    (ring_cross_wdata),
        .ring_cross_ack      (ring_cross_ack),
        .ring_cross_status   (ring_cross_status),
        .ring_cross_rdata    (ring_cross_rdata),
        .noverdict_forward   (noverdict_forward),
        .frame_end           (frame_end),
        .frame_end_valid     (frame_end_valid),
        .headers_lost        (headers_lost),
        .headers_lost_valid  (headers_lost_valid),
        .ev_forwarded        (ev_forwarded),
        .ev_rule_drop        (ev_rule_drop),
        .ev_no_verdict       (ev_no_verdict),
        .ev_tx_abort         (ev_tx_abort),
        .lookup_result       (lookup_res),
        .lookup_result_valid (lookup_res_valid),
        .mdc                 (mdc),
        .mdio_out            (mdio_out),
        .mdio_oe             (mdio_oe),
        .mdio_in             (mdio)
    );

    bridge_pins u_bridge_pins (
        .bridge_clk    (bridge_clk),
        .bridge_data   (bridge_data),
        .bridge_be     (bridge_be),
        .bridge_rxf_n  (bridge_rxf_n),
        .bridge_txe_n  (bridge_txe_n),
        .bridge_oe_n   (bridge_oe_n),
        .bridge_rd_n   (bridge_rd_n),
        .bridge_wr_n   (bridge_wr_n),
        .link_data_in  (bridge_data_in),
        .link_be_in    (bridge_be_in),
        .link_rxf_n    (bridge_rxf_q),
        .link_txe_n    (bridge_txe_q),
        .link_data_out (bridge_data_out),
        .link_be_out   (bridge_be_out),
        .link_data_oe  (bridge_data_oe),
        .link_oe_n     (bridge_oe_d),
        .link_rd_n     (bridge_rd_d),
        .link_wr_n     (bridge_wr_d)
    );

    for (genvar side = 0; side < 2; side++) begin : management
        assign mdio[side] = mdio_oe[side] ? mdio_out[side] : 1'bz;
    end

    // Safety monitor and relays
    logic [7:0] bridge_beat = 8'd0;

    always_ff @(posedge bridge_clk) bridge_beat <= bridge_beat + 1'b1;

    safety_monitor u_safety (
        .osc_clk          (osc_clk),
        .config_rst       (osc_config_rst),
        .pll_locked       (pll_locked),
        .core_heartbeat   (core_heartbeat),
        .bridge_heartbeat (bridge_beat[7]),
        .watchdog_kick    (watchdog_kick),
        .watchdog_timeout (watchdog_timeout),
        .pair_enable      (pair_enable),
        .fwd_stall        (fwd_stall),
        .relay_n          (relay_n),
        .relay_state      (relay_state),
        .fault_status     (fault_status)
    );

endmodule
