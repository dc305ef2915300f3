// Two ports of a tap pair: receive MACs, their buffers and the two forwarders.
// A frame received on index i is sent on index 1 - i.
module port_pair import probe_pkg::*; #(parameter int FIRST_PORT = 0) (
    input  logic [1:0]       rgmii_rxc,
    input  logic [1:0]       rgmii_rx_ctl,
    input  logic [7:0]       rgmii_rxd,
    output logic [1:0]       rgmii_txc,
    output logic [1:0]       rgmii_tx_ctl,
    output logic [7:0]       rgmii_txd,
    input  logic             tx_clk,
    input  logic             tx_rst,
    input  logic             core_clk,
    input  logic             core_rst,
    input  logic [1:0]       rx_host_rst,
    output logic [1:0]       rx_in_reset,
    output logic [1:0]       rx_clock_lost,
    input  logic [GRAY_W-1:0] gray_count,
    output hdr_word_t [1:0]  hdr_word,
    output logic [1:0]       hdr_valid,
    input  logic [1:0]       hdr_read,
    output hdr_word_t [1:0]  cap_word,
    output logic [1:0]       cap_valid,
    input  logic [1:0]       cap_read,
    output logic [1:0]       cap_in_reset,
    output logic [1:0]       cap_flush_valid,
    output logic [1:0][FRAME_NO_W-1:0] cap_flush_next,
    input  verdict_t [1:0]   verdict,
    input  logic [1:0]       verdict_valid,
    input  logic             noverdict_forward,
    output logic [1:0]       ev_forwarded,
    output logic [1:0]       ev_rule_drop,
    output logic [1:0]       ev_no_verdict,
    output logic [1:0]       ev_tx_abort,
    output logic [1:0]       fwd_stall
);

    // FIRST_PORT only names the pair in the hierarchy and in messages
    if (FIRST_PORT % 2 != 0) begin : g_check
        $error("port_pair: FIRST_PORT must be even");
    end

    logic [1:0]  rx_rst;
    logic [17:0] fwd_data [2];
    logic [1:0]  fwd_valid;
    logic [1:0]  fwd_read;
    logic [1:0]  fwd_in_reset;

    logic [port_pkg::TX_TIME_W-1:0] tx_time_gray [2];
    logic [port_pkg::TX_TIME_W-1:0] fwd_stamp [2];
    logic [1:0]  fwd_stamp_valid;
    logic [1:0]  fwd_stamp_read;
    logic [1:0]  fwd_stamp_in_reset;

    for (genvar i = 0; i < 2; i++) begin : g_port
        rx_clock_guard guard (
            .rx_clk(rgmii_rxc[i]), .core_clk, .core_rst, .host_rst(rx_host_rst[i]),
            .rx_rst(rx_rst[i]), .in_reset_core(rx_in_reset[i]),
            .clock_lost_pulse(rx_clock_lost[i])
        );

        port_rx receive (
            .rxc(rgmii_rxc[i]), .rx_ctl(rgmii_rx_ctl[i]), .rxd(rgmii_rxd[4 * i +: 4]),
            .rx_rst(rx_rst[i]), .gray_count,
            .core_clk, .core_rst,
            .hdr_word(hdr_word[i]), .hdr_valid(hdr_valid[i]), .hdr_read(hdr_read[i]),
            .cap_word(cap_word[i]), .cap_valid(cap_valid[i]), .cap_read(cap_read[i]),
            .cap_in_reset(cap_in_reset[i]), .cap_flush_valid(cap_flush_valid[i]),
            .cap_flush_next(cap_flush_next[i]),
            .tx_clk, .tx_rst,
            .fwd_data(fwd_data[i]), .fwd_valid(fwd_valid[i]), .fwd_read(fwd_read[i]),
            .fwd_in_reset(fwd_in_reset[i]),
            .tx_time_gray(tx_time_gray[i]), .fwd_stamp(fwd_stamp[i]),
            .fwd_stamp_valid(fwd_stamp_valid[i]), .fwd_stamp_read(fwd_stamp_read[i]),
            .fwd_stamp_in_reset(fwd_stamp_in_reset[i])
        );

        // Direction i sends on the partner port
        port_tx transmit (
            .tx_clk, .tx_rst, .core_clk, .core_rst,
            .fwd_data(fwd_data[i]), .fwd_valid(fwd_valid[i]), .fwd_read(fwd_read[i]),
            .fwd_in_reset(fwd_in_reset[i]),
            .tx_time_gray(tx_time_gray[i]), .fwd_stamp(fwd_stamp[i]),
            .fwd_stamp_valid(fwd_stamp_valid[i]), .fwd_stamp_read(fwd_stamp_read[i]),
            .fwd_stamp_in_reset(fwd_stamp_in_reset[i]),
            .verdict(verdict[i]), .verdict_valid(verdict_valid[i]), .noverdict_forward,
            .txc(rgmii_txc[1 - i]), .tx_ctl(rgmii_tx_ctl[1 - i]), .txd(rgmii_txd[4 * (1 - i) +: 4]),
            .ev_forwarded(ev_forwarded[i]), .ev_rule_drop(ev_rule_drop[i]),
            .ev_no_verdict(ev_no_verdict[i]), .ev_tx_abort(ev_tx_abort[i]),
            .fwd_stall(fwd_stall[i])
        );
    end

endmodule
