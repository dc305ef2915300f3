// Core register fabric (core_clk), the far end of the bridge handshake
//
// A request seen on the synchronized req level is decoded once, served by the
// local registers, the MDIO master, the statistics or one of the forwarded
// buses, and answered by raising ack with status and data held until req
// falls. The ring registers sit one crossing further, in sdram_clk, behind a
// second four-phase handshake of the same kind. A forwarded bus that never
// acknowledges is answered BAD_ADDR after WAIT_LIMIT cycles, so the bridge
// never waits on a missing unit.
module core_regs import probe_pkg::*; (
    input  logic        clk,
    input  logic        rst,

    input  logic        cross_req,          // bridge_clk level
    input  logic        cross_we,           // bridge_clk, held while req is high
    input  logic [23:0] cross_addr,
    input  logic [31:0] cross_wdata,
    output logic        cross_ack,
    output logic [2:0]  cross_status,
    output logic [31:0] cross_rdata,

    output reg_req_t    classifier_req,
    input  reg_rsp_t    classifier_rsp,
    output reg_req_t    time_req,
    input  reg_rsp_t    time_rsp,
    output reg_req_t    capture_req,
    input  reg_rsp_t    capture_rsp,

    input  logic        sdram_in_reset,     // asynchronous level
    output logic        ring_cross_req,
    output logic        ring_cross_we,
    output logic [23:0] ring_cross_addr,
    output logic [31:0] ring_cross_wdata,
    input  logic        ring_cross_ack,     // sdram_clk level
    input  logic [2:0]  ring_cross_status,
    input  logic [31:0] ring_cross_rdata,

    output logic        noverdict_forward,

    output logic        mdio_start,
    output logic [31:0] mdio_command,
    input  logic        mdio_busy,
    input  logic [15:0] mdio_read_data,

    output logic        stats_req,
    output logic [23:0] stats_addr,
    input  logic        stats_ack,
    input  logic        stats_ok,
    input  logic [31:0] stats_data
);

    localparam int WAIT_LIMIT = 511;

    typedef enum logic [2:0] {
        C_IDLE,
        C_CLASSIFY,
        C_DECODE,
        C_WAIT_TIME,
        C_WAIT_FORWARD,
        C_WAIT_RING,
        C_WAIT_STATS,
        C_ACK
    } state_e;

    state_e      state;
    logic        req_seen;
    logic        we;
    logic [23:0] addr;
    logic [31:0] wdata;
    logic [8:0]  wait_timer;

    sync_bit req_sync (.clk(clk), .rst(rst), .d(cross_req), .q(req_seen));

    // SDRAM domain state and the ring acknowledge. A reset shorter than a
    // core cycle is caught by the asynchronous set of the first stage.
    logic sdram_caught;
    logic sdram_down;
    logic ring_ack_seen;

    reset_sync sdram_catch (.clk(clk), .rst_in(sdram_in_reset | rst), .rst_out(sdram_caught));
    sync_bit #(.RESET_VALUE(1'b1)) sdram_sync (.clk(clk), .rst(rst), .d(sdram_caught), .q(sdram_down));
    sync_bit ring_ack_sync (.clk(clk), .rst(rst), .d(ring_cross_ack), .q(ring_ack_seen));

    // Address classes, registered a cycle after the address so that the decode
    // and the register update sit on separate edges
    logic is_noverdict;
    logic is_time;
    logic is_mdio_cmd;
    logic is_mdio_status;
    logic is_stats;
    logic is_classifier;
    logic is_capture;
    logic is_ring;
    logic is_none;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            is_none        <= 1'b0;
            is_noverdict   <= 1'b0;
            is_time        <= 1'b0;
            is_mdio_cmd    <= 1'b0;
            is_mdio_status <= 1'b0;
            is_stats       <= 1'b0;
            is_classifier  <= 1'b0;
            is_capture     <= 1'b0;
            is_ring        <= 1'b0;
        end else begin
            is_noverdict   <= addr == 24'h000108;
            is_time        <= addr >= 24'h000110 && addr < 24'h000130;
            is_mdio_cmd    <= addr == 24'h000140;
            is_mdio_status <= addr == 24'h000144;
            is_stats       <= addr >= 24'h001000 && addr < 24'h003000;
            is_classifier  <= addr[23:19] == 5'b00010;
            is_capture     <= (addr[23:12] == 12'h000 && addr[11:8] >= 4'h2 && addr[11:8] <= 4'hA)
                              || addr[23:14] == 10'b0000_0001_00;
            is_ring        <= addr[23:12] == 12'h000 && (addr[11:8] == 4'hB || addr[11:8] == 4'hC);
            is_none        <= !(addr == 24'h000108
                                || (addr >= 24'h000110 && addr < 24'h000130)
                                || (addr == 24'h000140 && we)
                                || (addr == 24'h000144 && !we)
                                || (addr >= 24'h001000 && addr < 24'h003000 && !we)
                                || addr[23:19] == 5'b00010
                                || (addr[23:12] == 12'h000 && addr[11:8] >= 4'h2 && addr[11:8] <= 4'hC)
                                || addr[23:14] == 10'b0000_0001_00);
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state             <= C_IDLE;
            we                <= 1'b0;
            addr              <= '0;
            wdata             <= '0;
            wait_timer        <= '0;
            cross_ack         <= 1'b0;
            cross_status      <= RSP_OK;
            cross_rdata       <= '0;
            classifier_req    <= '0;
            time_req          <= '0;
            capture_req       <= '0;
            ring_cross_req    <= 1'b0;
            ring_cross_we     <= 1'b0;
            ring_cross_addr   <= '0;
            ring_cross_wdata  <= '0;
            noverdict_forward <= 1'b1;
            mdio_start        <= 1'b0;
            mdio_command      <= '0;
            stats_req         <= 1'b0;
            stats_addr        <= '0;
        end else begin
            classifier_req.req <= 1'b0;
            time_req.req       <= 1'b0;
            capture_req.req    <= 1'b0;
            mdio_start         <= 1'b0;
            stats_req          <= 1'b0;
            wait_timer         <= wait_timer + 1'b1;

            case (state)
                // Address and data are sampled two edges after req was first
                // seen, so they have been steady for at least that long.
                C_IDLE: begin
                    if (req_seen) begin
                        we    <= cross_we;
                        addr  <= cross_addr;
                        wdata <= cross_wdata;
                        state <= C_CLASSIFY;
                    end
                end

                C_CLASSIFY: state <= C_DECODE;

                // The classes are exclusive, so each target is decided by
                // its own flag and no priority chain sits in front of the
                // many registers below.
                C_DECODE: begin
                    cross_status <= RSP_OK;
                    cross_rdata  <= '0;
                    wait_timer   <= '0;
                    state        <= C_ACK;
                    if (is_noverdict && we)
                        noverdict_forward <= wdata[0];
                    if (is_noverdict && !we)
                        cross_rdata <= {31'h0, noverdict_forward};
                    if (is_time) begin
                        time_req <= '{req: 1'b1, we: we, addr: addr, wdata: wdata};
                        state    <= C_WAIT_TIME;
                    end
                    if (is_mdio_cmd && we && mdio_busy)
                        cross_status <= RSP_REFUSED;
                    if (is_mdio_cmd && we && !mdio_busy) begin
                        mdio_start   <= 1'b1;
                        mdio_command <= wdata;
                    end
                    if (is_mdio_status && !we)
                        cross_rdata <= {mdio_busy, 15'h0, mdio_read_data};
                    if (is_stats && !we) begin
                        stats_req  <= 1'b1;
                        stats_addr <= addr;
                        state      <= C_WAIT_STATS;
                    end
                    if (is_classifier) begin
                        classifier_req <= '{req: 1'b1, we: we, addr: addr, wdata: wdata};
                        state          <= C_WAIT_FORWARD;
                    end
                    if (is_capture) begin
                        capture_req <= '{req: 1'b1, we: we, addr: addr, wdata: wdata};
                        state       <= C_WAIT_FORWARD;
                    end
                    if (is_ring && sdram_down)
                        cross_status <= RSP_IN_RESET;
                    if (is_ring && !sdram_down) begin
                        ring_cross_we    <= we;
                        ring_cross_addr  <= addr;
                        ring_cross_wdata <= wdata;
                        state            <= C_WAIT_RING;
                    end
                    if (is_none)
                        cross_status <= RSP_BAD_ADDR;
                end

                C_WAIT_TIME: begin
                    if (time_rsp.ack) begin
                        cross_status <= time_rsp.status;
                        cross_rdata  <= time_rsp.rdata;
                        state        <= C_ACK;
                    end else if (wait_timer == 9'(WAIT_LIMIT)) begin
                        cross_status <= RSP_BAD_ADDR;
                        state        <= C_ACK;
                    end
                end

                C_WAIT_FORWARD: begin
                    if (classifier_rsp.ack) begin
                        cross_status <= classifier_rsp.status;
                        cross_rdata  <= classifier_rsp.rdata;
                        state        <= C_ACK;
                    end else if (capture_rsp.ack) begin
                        cross_status <= capture_rsp.status;
                        cross_rdata  <= capture_rsp.rdata;
                        state        <= C_ACK;
                    end else if (wait_timer == 9'(WAIT_LIMIT)) begin
                        cross_status <= RSP_BAD_ADDR;
                        state        <= C_ACK;
                    end
                end

                // The request rises only once the last acknowledge has
                // fallen, so one cut by a reset or a time-out leaves nothing
                // behind for the next access. Status and data are held by the
                // far end while its acknowledge is high.
                C_WAIT_RING: begin
                    if (sdram_down) begin
                        ring_cross_req <= 1'b0;
                        cross_status   <= RSP_IN_RESET;
                        state          <= C_ACK;
                    end else if (wait_timer == 9'(WAIT_LIMIT)) begin
                        ring_cross_req <= 1'b0;
                        cross_status   <= RSP_BAD_ADDR;
                        state          <= C_ACK;
                    end else if (!ring_cross_req && !ring_ack_seen) begin
                        ring_cross_req <= 1'b1;
                    end else if (ring_cross_req && ring_ack_seen) begin
                        ring_cross_req <= 1'b0;
                        cross_status   <= ring_cross_status;
                        cross_rdata    <= ring_cross_rdata;
                        state          <= C_ACK;
                    end
                end

                C_WAIT_STATS: begin
                    if (stats_ack) begin
                        cross_status <= stats_ok ? RSP_OK : RSP_BAD_ADDR;
                        cross_rdata  <= stats_data;
                        state        <= C_ACK;
                    end
                end

                default: begin
                    cross_ack <= 1'b1;
                    if (cross_ack && !req_seen) begin
                        cross_ack <= 1'b0;
                        state     <= C_IDLE;
                    end
                end
            endcase
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (state == C_DECODE && $countones({is_noverdict, is_time, is_mdio_cmd, is_mdio_status, is_stats,
                                             is_classifier, is_capture, is_ring}) > 1)
            $error("core_regs: address %06h falls in two classes", addr);
`endif

endmodule
