// Probe time base: seconds, nanoseconds and a 32-bit fraction advanced by TB_INC every core cycle.
// A 1PPS edge latches the time for the host's servo and, when armed, snaps the time to the
// nearest whole second. The core-cycle count and its gray code go out alongside, so that the
// receive domains can sample the count and the parsers can turn a sample back into time.
// A core reset restarts the time, the count and the registers at zero (TB_INC at 8 ns).
module time_base import probe_pkg::*; (
    input  logic              core_clk,
    input  logic              core_rst,
    input  logic              pps_in,
    input  reg_req_t          reg_req,
    output reg_rsp_t          reg_rsp,
    output time_t             time_now,
    output logic [GRAY_W-1:0] time_count,
    output logic [GRAY_W-1:0] gray_count,
    output logic              heartbeat
);

    localparam logic [23:0] ADDR_CTRL    = 24'h000110;
    localparam logic [23:0] ADDR_INC     = 24'h000114;
    localparam logic [23:0] ADDR_SEC     = 24'h000118;
    localparam logic [23:0] ADDR_NS      = 24'h00011C;
    localparam logic [23:0] ADDR_SET_SEC = 24'h000120;
    localparam logic [23:0] ADDR_SET_NS  = 24'h000124;
    localparam logic [23:0] ADDR_PPS_SEC = 24'h000128;
    localparam logic [23:0] ADDR_PPS_NS  = 24'h00012C;

    localparam logic [29:0] HALF_SECOND = 30'd500_000_000;

    // 1PPS edge
    // TB_PPS takes the time of the core edge after the first synchronizer flop saw the pin,
    // 8 ns plus the pin delay and the wait for that flop's edge late, and an armed edge starts
    // the second one cycle after that. Both are fixed offsets for the servo.
    logic pps_sync;
    logic pps_last;
    logic pps_edge;

    sync_bit pps_synchronizer (.clk(core_clk), .rst(core_rst), .d(pps_in), .q(pps_sync));

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            pps_last <= 1'b0;
        else
            pps_last <= pps_sync;
    end

    assign pps_edge = pps_sync && !pps_last;

    // Registers
    logic        armed;
    logic        pps_seen;
    logic        load;
    logic [31:0] increment;
    logic [31:0] set_sec;
    logic [31:0] set_ns;
    logic [31:0] pps_sec;
    logic [29:0] pps_ns;
    logic [29:0] latched_ns;
    logic        align;
    logic        access_ok;

    assign align = pps_edge && armed && !load;

    always_comb begin
        case (reg_req.addr)
            ADDR_CTRL, ADDR_INC, ADDR_SEC, ADDR_NS,
            ADDR_SET_SEC, ADDR_SET_NS, ADDR_PPS_SEC, ADDR_PPS_NS: access_ok = 1'b1;
            default:                                              access_ok = 1'b0;
        endcase
    end

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            armed      <= 1'b0;
            pps_seen   <= 1'b0;
            load       <= 1'b0;
            increment  <= 32'h8000_0000;
            set_sec    <= '0;
            set_ns     <= '0;
            pps_sec    <= '0;
            pps_ns     <= '0;
            latched_ns <= '0;
            reg_rsp    <= '0;
        end else begin
            load        <= 1'b0;
            reg_rsp.ack <= reg_req.req;

            if (align)
                armed <= 1'b0;

            if (pps_edge) begin
                pps_sec  <= time_now.sec;
                pps_ns   <= time_now.ns;
            end

            if (reg_req.req) begin
                reg_rsp.status <= access_ok ? RSP_OK : RSP_BAD_ADDR;
                reg_rsp.rdata  <= '0;

                // A host write to TB_CTRL wins over the edge that clears the arm bit in
                // the same cycle, because it is the newer request.
                if (reg_req.we) begin
                    case (reg_req.addr)
                        ADDR_CTRL: begin
                            armed <= reg_req.wdata[0];
                            load  <= reg_req.wdata[1];
                            if (reg_req.wdata[2])
                                pps_seen <= 1'b0;
                        end
                        ADDR_INC:     increment <= reg_req.wdata;
                        ADDR_SET_SEC: set_sec   <= reg_req.wdata;
                        ADDR_SET_NS:  set_ns    <= reg_req.wdata;
                        default: ;
                    endcase
                end else begin
                    case (reg_req.addr)
                        ADDR_CTRL:    reg_rsp.rdata <= {29'd0, pps_seen, 1'b0, armed};
                        ADDR_INC:     reg_rsp.rdata <= increment;
                        ADDR_SEC: begin
                            reg_rsp.rdata <= time_now.sec;
                            latched_ns    <= time_now.ns;
                        end
                        ADDR_NS:      reg_rsp.rdata <= {2'd0, latched_ns};
                        ADDR_SET_SEC: reg_rsp.rdata <= set_sec;
                        ADDR_SET_NS:  reg_rsp.rdata <= set_ns;
                        ADDR_PPS_SEC: reg_rsp.rdata <= pps_sec;
                        ADDR_PPS_NS:  reg_rsp.rdata <= {2'd0, pps_ns};
                        default: ;
                    endcase
                end
            end

            // The edge sets the seen bit after any clear in the same cycle
            if (pps_edge)
                pps_seen <= 1'b1;
        end
    end

    // Time
    // The fraction's carry reaches the nanoseconds one cycle late, through step, so that the
    // fraction adder and the wrap at one second never share a cycle. The time can read up to
    // 1 ns low for that cycle and loses nothing over a second.
    logic [31:0] fraction;
    logic [32:0] fraction_sum;
    logic [4:0]  step;
    logic [29:0] ns_sum;
    logic [30:0] ns_wrapped;
    logic        wrap;
    logic [31:0] sec_plus_one;
    logic        past_half;

    // 2^31 - 10^9 has its low eight bits clear, so adding a step of at most 16 to it is a
    // concatenation, and ns_wrapped is the nanoseconds plus step minus one second.
    localparam logic [30:0] MINUS_SECOND = 31'h4465_3600;

    assign fraction_sum = {1'b0, fraction} + {1'b0, increment[27:0], 4'd0};
    assign ns_sum       = time_now.ns + 30'(step);
    assign ns_wrapped   = {1'b0, time_now.ns} + {MINUS_SECOND[30:5], step};
    assign wrap         = !ns_wrapped[30];
    assign sec_plus_one = time_now.sec + 32'd1;
    assign past_half    = time_now.ns >= HALF_SECOND;

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            time_now   <= '0;
            fraction   <= '0;
            step       <= 5'd8;
            time_count <= '0;
            gray_count <= '0;
        end else begin
            time_count <= time_count + 1'b1;
            gray_count <= (time_count + 1'b1) ^ ((time_count + 1'b1) >> 1);

            if (load) begin
                time_now.sec <= set_sec;
                time_now.ns  <= set_ns[29:0];
                fraction     <= '0;
                step         <= 5'(increment[31:28]);
            end else if (align) begin
                time_now.sec <= past_half ? sec_plus_one : time_now.sec;
                time_now.ns  <= '0;
                fraction     <= '0;
                step         <= 5'(increment[31:28]);
            end else begin
                time_now.sec <= wrap ? sec_plus_one : time_now.sec;
                time_now.ns  <= wrap ? ns_wrapped[29:0] : ns_sum;
                fraction     <= fraction_sum[31:0];
                step         <= 5'(increment[31:28]) + 5'(fraction_sum[32]);
            end
        end
    end

    assign heartbeat = time_count[GRAY_W-1];

endmodule
