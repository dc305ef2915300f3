// Host side of the probe: bridge link, control block, register bus and statistics
//
// The link, the command sequencer and the control block run on bridge_clk and
// are reset only by configuration. Core-register accesses cross to core_clk
// over a four-phase handshake to the core register fabric, which holds the
// no-verdict action, the MDIO master and the statistics, forwards the time
// base, rule-table and capture windows, and passes the ring registers on to
// sdram_clk over a second handshake.
module host_block import probe_pkg::*; (
    input  logic              bridge_clk,
    input  logic              config_rst,
    input  logic [31:0]       bridge_data_in,
    output logic [31:0]       bridge_data_out,
    output logic              bridge_data_oe,
    input  logic [3:0]        bridge_be_in,
    output logic [3:0]        bridge_be_out,
    input  logic              bridge_rxf_n,
    input  logic              bridge_txe_n,
    output logic              bridge_oe_n,
    output logic              bridge_rd_n,
    output logic              bridge_wr_n,
    output logic              bridge_reset_n,
    output logic              core_rst_req,
    output logic              tx_rst_req,
    output logic              sdram_rst_req,
    output logic [7:0]        rx_rst_req,
    input  logic              core_in_reset,
    input  logic              tx_in_reset,
    input  logic              sdram_in_reset,
    input  logic [7:0]        rx_in_reset,
    input  logic              pll_locked,
    output logic              active_bank,
    input  logic              core_bank,
    input  logic [1:0]        bank_idle,
    output logic [3:0]        pair_enable,
    output logic              watchdog_kick,
    output logic [15:0]       watchdog_timeout,
    input  logic [7:0]        fault_status,
    input  logic [3:0]        relay_state,
    output logic [1:0]        phy_reset_n,
    output logic              request_valid,
    input  logic              request_ready,
    output logic [2:0]        request_queue,
    output logic [23:0]       request_credit,
    output logic              request_follows,
    input  logic [7:0]        queue_ready,
    input  logic [31:0]       record_data,
    input  logic              record_valid,
    input  logic              record_last,
    output logic              record_ready,
    input  logic              record_source_reset,
    output logic [7:0][23:0]  queue_credit,
    input  logic              core_clk,
    input  logic              core_rst,
    output reg_req_t          classifier_req,
    input  reg_rsp_t          classifier_rsp,
    output reg_req_t          time_req,
    input  reg_rsp_t          time_rsp,
    output reg_req_t          capture_req,
    input  reg_rsp_t          capture_rsp,
    output logic              ring_cross_req,
    output logic              ring_cross_we,
    output logic [23:0]       ring_cross_addr,
    output logic [31:0]       ring_cross_wdata,
    input  logic              ring_cross_ack,
    input  logic [2:0]        ring_cross_status,
    input  logic [31:0]       ring_cross_rdata,
    output logic              noverdict_forward,
    input  hdr_eof_t [7:0]    frame_end,
    input  logic [7:0]        frame_end_valid,
    input  logic [7:0][3:0]   headers_lost,
    input  logic [7:0]        headers_lost_valid,
    input  logic [7:0]        ev_forwarded,
    input  logic [7:0]        ev_rule_drop,
    input  logic [7:0]        ev_no_verdict,
    input  logic [7:0]        ev_tx_abort,
    input  lookup_res_t       lookup_result,
    input  logic              lookup_result_valid,
    output logic [1:0]        mdc,
    output logic [1:0]        mdio_out,
    output logic [1:0]        mdio_oe,
    input  logic [1:0]        mdio_in
);

    // Bridge-side resets and synchronizers
    logic bridge_rst;

    reset_sync bridge_reset (.clk(bridge_clk), .rst_in(config_rst), .rst_out(bridge_rst));

    assign bridge_reset_n = 1'b1;

    logic [10:0] domain_level;
    logic [10:0] domain_caught;
    logic [10:0] domain_in_reset;
    logic        locked;
    logic [7:0]  faults;
    logic [3:0]  relays;

    assign domain_level = {rx_in_reset, sdram_in_reset, tx_in_reset, core_in_reset};

    // A domain reset can be shorter than a bridge cycle when the PLL lock
    // chatters. Each one is caught by an asynchronous set that is released two
    // bridge edges after the reset ends, so the synchronizer always sees it.
    for (genvar i = 0; i < 11; i++) begin : g_reset_catch
        reset_sync catch_reset (.clk(bridge_clk), .rst_in(domain_level[i] | bridge_rst), .rst_out(domain_caught[i]));
    end

    sync_bit #(.WIDTH(11), .RESET_VALUE(11'h7FF)) reset_state_sync (
        .clk(bridge_clk), .rst(bridge_rst), .d(domain_caught), .q(domain_in_reset)
    );
    sync_bit lock_sync (.clk(bridge_clk), .rst(bridge_rst), .d(pll_locked), .q(locked));
    sync_bit #(.WIDTH(8)) fault_sync (.clk(bridge_clk), .rst(bridge_rst), .d(fault_status), .q(faults));
    sync_bit #(.WIDTH(4)) relay_sync (.clk(bridge_clk), .rst(bridge_rst), .d(relay_state), .q(relays));

    // The classifier's bank and idle bits are separate synchronizers, so a
    // change is trusted only once two samples agree.
    logic [2:0] bank_sample;
    logic [2:0] bank_last;
    logic       bank_settled;

    sync_bit #(.WIDTH(3)) bank_sync (
        .clk(bridge_clk), .rst(bridge_rst), .d({bank_idle, core_bank}), .q(bank_sample)
    );

    always_ff @(posedge bridge_clk or posedge bridge_rst) begin
        if (bridge_rst)
            bank_last <= '0;
        else
            bank_last <= bank_sample;
    end

    assign bank_settled = bank_sample[0] == bank_last[0];

    // Link
    logic [31:0] host_word;
    logic        host_word_valid;
    logic        host_word_ready;
    logic        link_error;
    logic [2:0]  response_status;
    logic [23:0] response_addr;
    logic [31:0] response_data;
    logic        response_valid;
    logic        response_ready;
    logic        credit_add;
    logic [2:0]  credit_queue;
    logic [23:0] credit_words;

    host_link link (
        .clk                 (bridge_clk),
        .rst                 (bridge_rst),
        .bridge_data_in      (bridge_data_in),
        .bridge_data_out     (bridge_data_out),
        .bridge_data_oe      (bridge_data_oe),
        .bridge_be_in        (bridge_be_in),
        .bridge_be_out       (bridge_be_out),
        .bridge_rxf_n        (bridge_rxf_n),
        .bridge_txe_n        (bridge_txe_n),
        .bridge_oe_n         (bridge_oe_n),
        .bridge_rd_n         (bridge_rd_n),
        .bridge_wr_n         (bridge_wr_n),
        .host_word           (host_word),
        .host_word_valid     (host_word_valid),
        .host_word_ready     (host_word_ready),
        .link_error          (link_error),
        .response_status     (response_status),
        .response_addr       (response_addr),
        .response_data       (response_data),
        .response_valid      (response_valid),
        .response_ready      (response_ready),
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
        .credit_add          (credit_add),
        .credit_queue        (credit_queue),
        .credit_words        (credit_words),
        .queue_credit        (queue_credit)
    );

    // Commands and control block
    logic [10:0] domain_rst_req;
    logic        cross_req;
    logic        cross_we;
    logic [23:0] cross_addr;
    logic [31:0] cross_wdata;
    logic        cross_ack;
    logic        cross_ack_seen;
    logic [2:0]  cross_status;
    logic [31:0] cross_rdata;

    host_command command (
        .clk               (bridge_clk),
        .rst               (bridge_rst),
        .host_word         (host_word),
        .host_word_valid   (host_word_valid),
        .host_word_ready   (host_word_ready),
        .link_error        (link_error),
        .response_status   (response_status),
        .response_addr     (response_addr),
        .response_data     (response_data),
        .response_valid    (response_valid),
        .response_ready    (response_ready),
        .credit_add        (credit_add),
        .credit_queue      (credit_queue),
        .credit_words      (credit_words),
        .domain_rst_req    (domain_rst_req),
        .domain_in_reset   (domain_in_reset),
        .pll_locked        (locked),
        .active_bank       (active_bank),
        .core_bank         (bank_sample[0]),
        .core_bank_settled (bank_settled),
        .bank_idle         (bank_sample[2:1] & bank_last[2:1]),
        .pair_enable       (pair_enable),
        .watchdog_kick     (watchdog_kick),
        .watchdog_timeout  (watchdog_timeout),
        .fault_status      (faults),
        .relay_state       (relays),
        .phy_reset_n       (phy_reset_n),
        .cross_req         (cross_req),
        .cross_we          (cross_we),
        .cross_addr        (cross_addr),
        .cross_wdata       (cross_wdata),
        .cross_ack         (cross_ack_seen),
        .cross_status      (cross_status),
        .cross_rdata       (cross_rdata)
    );

    assign core_rst_req  = domain_rst_req[0];
    assign tx_rst_req    = domain_rst_req[1];
    assign sdram_rst_req = domain_rst_req[2];
    assign rx_rst_req    = domain_rst_req[10:3];

    sync_bit ack_sync (.clk(bridge_clk), .rst(bridge_rst), .d(cross_ack), .q(cross_ack_seen));

    // Core side
    logic        keep_rst;
    logic        mdio_start;
    logic [31:0] mdio_command;
    logic        mdio_busy;
    logic [15:0] mdio_read_data;
    logic        stats_req;
    logic [23:0] stats_addr;
    logic        stats_ack;
    logic        stats_ok;
    logic [31:0] stats_data;

    reset_sync core_keep_reset (.clk(core_clk), .rst_in(config_rst), .rst_out(keep_rst));

    core_regs registers (
        .clk               (core_clk),
        .rst               (core_rst),
        .cross_req         (cross_req),
        .cross_we          (cross_we),
        .cross_addr        (cross_addr),
        .cross_wdata       (cross_wdata),
        .cross_ack         (cross_ack),
        .cross_status      (cross_status),
        .cross_rdata       (cross_rdata),
        .classifier_req    (classifier_req),
        .classifier_rsp    (classifier_rsp),
        .time_req          (time_req),
        .time_rsp          (time_rsp),
        .capture_req       (capture_req),
        .capture_rsp       (capture_rsp),
        .sdram_in_reset    (sdram_in_reset),
        .ring_cross_req    (ring_cross_req),
        .ring_cross_we     (ring_cross_we),
        .ring_cross_addr   (ring_cross_addr),
        .ring_cross_wdata  (ring_cross_wdata),
        .ring_cross_ack    (ring_cross_ack),
        .ring_cross_status (ring_cross_status),
        .ring_cross_rdata  (ring_cross_rdata),
        .noverdict_forward (noverdict_forward),
        .mdio_start        (mdio_start),
        .mdio_command      (mdio_command),
        .mdio_busy         (mdio_busy),
        .mdio_read_data    (mdio_read_data),
        .stats_req         (stats_req),
        .stats_addr        (stats_addr),
        .stats_ack         (stats_ack),
        .stats_ok          (stats_ok),
        .stats_data        (stats_data)
    );

    mdio_master mdio (
        .clk       (core_clk),
        .rst       (core_rst),
        .start     (mdio_start),
        .command   (mdio_command),
        .busy      (mdio_busy),
        .read_data (mdio_read_data),
        .mdc       (mdc),
        .mdio_out  (mdio_out),
        .mdio_oe   (mdio_oe),
        .mdio_in   (mdio_in)
    );

    host_stats stats (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .keep_rst            (keep_rst),
        .frame_end           (frame_end),
        .frame_end_valid     (frame_end_valid),
        .headers_lost        (headers_lost),
        .headers_lost_valid  (headers_lost_valid),
        .ev_forwarded        (ev_forwarded),
        .ev_rule_drop        (ev_rule_drop),
        .ev_no_verdict       (ev_no_verdict),
        .ev_tx_abort         (ev_tx_abort),
        .lookup_result       (lookup_result),
        .lookup_result_valid (lookup_result_valid),
        .read_req            (stats_req),
        .read_addr           (stats_addr),
        .read_ack            (stats_ack),
        .read_ok             (stats_ok),
        .read_data           (stats_data)
    );

endmodule
