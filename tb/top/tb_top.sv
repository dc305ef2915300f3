// Top-level testbench of probe_top
module tb_top;

    timeunit 1ns;
    timeprecision 1ps;

    logic        ref_clk_25;
    logic        pps_in;
    logic [7:0]  rgmii_rxc;
    logic [7:0]  rgmii_rx_ctl;
    logic [31:0] rgmii_rxd;
    logic [7:0]  rgmii_txc;
    logic [7:0]  rgmii_tx_ctl;
    logic [31:0] rgmii_txd;
    logic [1:0]  mdc;
    tri1  [1:0]  mdio;
    logic [1:0]  phy_reset_n;
    logic [3:0]  relay_n;
    logic        sdram_clk;
    logic        sdram_cke;
    logic        sdram_cs_n;
    logic        sdram_ras_n;
    logic        sdram_cas_n;
    logic        sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [11:0] sdram_a;
    logic        sdram_dqm;
    wire  [31:0] sdram_dq;
    logic        bridge_clk;
    wire  [31:0] bridge_data;
    wire  [3:0]  bridge_be;
    logic        bridge_rxf_n;
    logic        bridge_txe_n;
    logic        bridge_oe_n;
    logic        bridge_rd_n;
    logic        bridge_wr_n;
    logic        bridge_reset_n;

    probe_top dut (.*);

    // Board oscillator
    initial begin
        real ppm;
        if (!$value$plusargs("ref_ppm=%f", ppm))
            ppm = 0;
        ref_clk_25 = 1'b0;
        #(7.0);
        forever begin
            #(20.0 * (1.0 + ppm * 1.0e-6));
            ref_clk_25 = ~ref_clk_25;
        end
    end

    // PHYs and monitors
    for (genvar n = 0; n < 8; n++) begin : g_port
        rgmii_phy #(.PORT(n)) phy (
            .rxc(rgmii_rxc[n]), .rx_ctl(rgmii_rx_ctl[n]), .rxd(rgmii_rxd[4*n +: 4])
        );
        rgmii_monitor #(.PORT(n)) monitor (
            .txc(rgmii_txc[n]), .tx_ctl(rgmii_tx_ctl[n]), .txd(rgmii_txd[4*n +: 4])
        );
    end

    // PHY management, one bus per side
    for (genvar side = 0; side < 2; side++) begin : g_management
        mdio_phy #(.SIDE(side)) phys (.mdc(mdc[side]), .mdio(mdio[side]));
    end

`ifdef TB_SDRAM_MODEL
    sdram_model memory (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
        .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
    );
`endif

    bridge_host host (
        .bridge_clk, .bridge_data, .bridge_be, .bridge_rxf_n, .bridge_txe_n, .bridge_oe_n,
        .bridge_rd_n, .bridge_wr_n, .bridge_reset_n, .relay_n, .pps(pps_in)
    );

    // Lookup requests seen at the classifier, one line per new request
    int lookup_fd;

    initial lookup_fd = tb_pkg::open_log("lookup.log");

    for (genvar i = 0; i < 4; i++) begin : g_lookup
        logic [14:0] last_id = '1;

        always @(dut.u_classifier.req_valid[i] or dut.u_classifier.req[i]) begin
            probe_pkg::lookup_req_t request;
            request = dut.u_classifier.req[i];
            if (dut.u_classifier.req_valid[i] === 1'b1 && {request.port, request.frame_no} != last_id) begin
                last_id = {request.port, request.frame_no};
                $fdisplay(lookup_fd, "lookup %0d %0d %0d %0d %0d %0d", i, request.port, request.frame_no,
                          request.stamp.sec, request.stamp.ns, tb_pkg::to_ps($realtime));
            end
        end
    end

    // Frame starts and ends where the parsers take them from the header FIFOs
    int frame_fd;

    initial frame_fd = tb_pkg::open_log("frames.log");

    for (genvar p = 0; p < 8; p++) begin : g_header
        int data_words = 2;

        always @(negedge dut.core_clk) begin
            probe_pkg::hdr_word_t word;
            probe_pkg::hdr_sof_t  start;
            probe_pkg::hdr_eof_t  finish;
            word = dut.pairs[p / 2].hdr_word[p % 2];
            if (dut.pairs[p / 2].hdr_valid[p % 2] === 1'b1 && dut.pairs[p / 2].hdr_read[p % 2] === 1'b1) begin
                case (word.kind)
                    probe_pkg::HDR_SOF: begin
                        start = word.data;
                        $fdisplay(frame_fd, "sof %0d %0d %0d %0d", p, start.frame_no, start.lost,
                                  tb_pkg::to_ps($realtime));
                        data_words = 0;
                    end
                    probe_pkg::HDR_DATA: begin
                        if (data_words < 2)
                            $fdisplay(frame_fd, "data %0d %h %0d", p, word.data, word.last);
                        data_words = data_words + 1;
                    end
                    probe_pkg::HDR_EOF: begin
                        finish = word.data;
                        $fdisplay(frame_fd, "eof %0d %0d %b%b%b%b%b%b %0d %0d", p, finish.frame_no,
                                  finish.cap_dropped, finish.fwd_dropped, finish.aborted, finish.rx_er,
                                  finish.fcs_bad, finish.runt, finish.length, tb_pkg::to_ps($realtime));
                    end
                    default: $fdisplay(frame_fd, "bad %0d %h", p, word);
                endcase
            end
        end
    end

    // Domain resets as the design sees them
    always @(dut.core_rst) $fdisplay(frame_fd, "reset core %0d %0d", dut.core_rst, tb_pkg::to_ps($realtime));
    always @(dut.sdram_rst) $fdisplay(frame_fd, "reset sdram %0d %0d", dut.sdram_rst, tb_pkg::to_ps($realtime));
    always @(dut.tx_rst) $fdisplay(frame_fd, "reset tx %0d %0d", dut.tx_rst, tb_pkg::to_ps($realtime));
    always @(dut.rx_in_reset) $fdisplay(frame_fd, "reset rx %b %0d", dut.rx_in_reset, tb_pkg::to_ps($realtime));

`ifdef TB_CAPTURE
    // Policer and random early drop decisions, in the order the design made them
    int capture_fd;

    initial capture_fd = tb_pkg::open_log("capture.log");

    always @(negedge dut.core_clk) begin
        if (dut.u_capture.policer_event === 1'b1)
            $fdisplay(capture_fd, "policer %0d %0d %0d %0d %0d %0d %0d", tb_pkg::to_ps($realtime),
                      dut.u_capture.policer_port, dut.u_capture.policer_frame_no, dut.u_capture.policer_channel,
                      dut.u_capture.policer_length, dut.u_capture.policer_interval, dut.u_capture.policer_admit);
        if (dut.u_capture.red_event === 1'b1)
            $fdisplay(capture_fd, "red %0d %0d %0d %0d %0d %0d %0d", tb_pkg::to_ps($realtime),
                      dut.u_capture.red_port, dut.u_capture.red_frame_no, dut.u_capture.red_queue,
                      dut.u_capture.red_occupancy, dut.u_capture.red_random, dut.u_capture.red_drop);
    end

    // Records refused while the policer clears its counts after a core reset
    // The core refuses these at the grant, in front of the policer, and raises no
    // policer_event, so the grant and the reader's matched decision are read inside it.
    always @(negedge dut.core_clk) begin
        if (dut.u_capture.grant_fire === 1'b1 && dut.u_capture.policer_cleared === 1'b0)
            $fdisplay(capture_fd, "clear %0d %0d %0d", tb_pkg::to_ps($realtime), dut.u_capture.grant_port,
                      dut.u_capture.reader_head[dut.u_capture.grant_port].frame_no);
    end
`endif

endmodule
