// Channel policer. Each offer is one serial read-modify-write of its channel's
// budget W and count B, which are read when the offer is accepted and written
// back six cycles later, before the next offer is taken. A count under a stale
// interval tag reads as zero, and a scrubber rewrites such counts in the gaps
// so that the 8-bit tag never aliases. After a reset every count is cleared
// first, and offers in the meantime are refused.
module capture_policer import probe_pkg::*; (
    input  logic        clk,
    input  logic        rst,
    input  logic        offer_valid,
    output logic        offer_ready,
    input  logic [11:0] offer_channel,
    input  logic [13:0] offer_length,
    output logic        result_valid,
    output logic        result_admit,
    output logic [7:0]  result_interval,
    output logic        cleared,
    input  reg_req_t    reg_req,
    output reg_rsp_t    reg_rsp
);

    localparam int          US_CYCLES     = 125;
    localparam int          SCRUB_PERIOD  = 64;
    localparam logic [19:0] INTERVAL_MIN  = 20'd10;
    localparam logic [19:0] INTERVAL_MAX  = 20'd1_000_000;
    localparam logic [19:0] INTERVAL_INIT = 20'd1000;

    // ------------------------------------------------------------------
    // Interval timer

    logic [6:0]  prescale;
    logic        us_tick;
    logic [19:0] interval_us;
    logic [19:0] interval_last;
    logic [19:0] elapsed;
    logic        boundary;
    logic [7:0]  tag;

    // A new length also applies to the running interval, which ends at the next
    // microsecond if it has already run that long. Boundaries therefore stay at
    // least 10 us apart, which the scrubber relies on.
    assign us_tick  = prescale == 7'(US_CYCLES - 1);
    assign boundary = us_tick && elapsed >= interval_last;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            prescale <= '0;
            elapsed  <= '0;
            tag      <= '0;
        end else begin
            prescale <= us_tick ? '0 : prescale + 7'd1;
            if (us_tick)
                elapsed <= boundary ? '0 : elapsed + 20'd1;
            if (boundary)
                tag <= tag + 8'd1;
        end
    end

    // ------------------------------------------------------------------
    // Tables

    logic        budget_we;
    logic [11:0] budget_waddr;
    logic [27:0] budget_wdata;
    logic [27:0] budget_host;
    logic [27:0] budget_word;

    logic        count_we;
    logic [11:0] count_waddr;
    logic [35:0] count_wdata;
    logic [11:0] count_raddr;
    logic [35:0] count_word;
    logic [35:0] count_unused;

    policer_ram #(.WIDTH(28)) u_budget (
        .clk     (clk),
        .a_we    (budget_we),
        .a_addr  (budget_waddr),
        .a_wdata (budget_wdata),
        .a_rdata (budget_host),
        .b_addr  (offer_channel),
        .b_rdata (budget_word)
    );

    policer_ram #(.WIDTH(36)) u_count (
        .clk     (clk),
        .a_we    (count_we),
        .a_addr  (count_waddr),
        .a_wdata (count_wdata),
        .a_rdata (count_unused),
        .b_addr  (count_raddr),
        .b_rdata (count_word)
    );

    // ------------------------------------------------------------------
    // Read-modify-write

    logic        accept;
    logic [5:1]  stage;
    logic [11:0] op_channel;
    logic [13:0] op_length;
    logic [7:0]  op_tag;
    logic        op_refused;
    logic [27:0] budget_q;
    logic [27:0] count_q;
    logic        current_q;
    logic [27:0] base_q;
    logic [27:0] sum_q;
    logic [28:0] room_q;
    logic        admit;
    logic        admit_q;
    logic [27:0] new_count;
    logic        rmw_write;

    assign accept    = offer_valid && offer_ready;

    // The budget left is formed beside the sum, so the admission compares
    // the frame length alone
    assign admit     = !op_refused && !room_q[28]
                       && (room_q[27:14] != '0 || op_length <= room_q[13:0]);

    // The new count is chosen as it is written, so the compare ends in one flop
    assign new_count = admit_q ? sum_q[27:0] : base_q;

    // The write-back flag is a flop of its own, since it selects the count
    // RAM's write address
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stage        <= '0;
            offer_ready  <= 1'b0;
            result_valid <= 1'b0;
            rmw_write    <= 1'b0;
        end else begin
            stage        <= {stage[4:1], accept};
            offer_ready  <= !accept && stage[5:1] == '0;
            result_valid <= stage[5];
            rmw_write    <= stage[5] && !op_refused;
        end
    end

    // The operands follow the offer while the policer is free, which keeps
    // the acceptance off their enables
    always_ff @(posedge clk) begin
        if (offer_ready) begin
            op_channel <= offer_channel;
            op_length  <= offer_length;
            op_tag     <= tag;
            op_refused <= !cleared;
        end
        if (stage[2]) begin
            budget_q  <= budget_word;
            count_q   <= count_word[27:0];
            current_q <= count_word[35:28] == op_tag;
        end
        if (stage[3])
            base_q <= current_q ? count_q : '0;
        // New count and budget left
        if (stage[4]) begin
            sum_q  <= base_q + 28'(op_length);
            room_q <= {1'b0, budget_q} - {1'b0, base_q};
        end
        if (stage[5]) begin
            admit_q         <= admit;
            result_admit    <= admit;
            result_interval <= op_tag;
        end
    end

    // ------------------------------------------------------------------
    // Scrubber

    typedef enum logic [1:0] {
        SCRUB_IDLE,
        SCRUB_READ,
        SCRUB_CHECK,
        SCRUB_WRITE
    } scrub_state_e;

    scrub_state_e scrub_state;
    logic [5:0]   scrub_timer;
    logic         scrub_due;
    logic         scrub_stale;
    logic         scrub_cancel;
    logic [7:0]   scrub_tag;
    logic         scrub_issue;
    logic         scrub_hit;
    logic         scrub_write;
    logic         scrub_done;

    // Shared with the clear after reset
    logic [11:0]  sweep_index;

    // An RMW write to the channel between the scrubber's read and its write
    // makes the scrubber's copy stale, so that visit is dropped. A write in the
    // read cycle itself counts as well, because that read returns undefined data.
    // A hit in the write state ends the visit a cycle later through the cancel
    // flag, which keeps the channel compare off the index enable.
    assign scrub_issue = scrub_state == SCRUB_IDLE && scrub_due && cleared && !accept;
    assign scrub_hit   = rmw_write && op_channel == sweep_index;
    assign scrub_write = scrub_state == SCRUB_WRITE && scrub_stale && !scrub_cancel && !rmw_write && !accept;
    assign scrub_done  = scrub_state == SCRUB_WRITE
                         && (scrub_write || !scrub_stale || scrub_cancel);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            scrub_state  <= SCRUB_IDLE;
            scrub_timer  <= '0;
            scrub_due    <= 1'b0;
            scrub_cancel <= 1'b0;
        end else begin
            scrub_timer <= scrub_timer + 6'd1;
            if (scrub_timer == 6'(SCRUB_PERIOD - 1))
                scrub_due <= 1'b1;
            else if (scrub_issue)
                scrub_due <= 1'b0;

            scrub_cancel <= scrub_issue ? scrub_hit : scrub_cancel || scrub_hit;

            case (scrub_state)
                SCRUB_IDLE:  if (scrub_issue) scrub_state <= SCRUB_READ;
                SCRUB_READ:  scrub_state <= SCRUB_CHECK;
                SCRUB_CHECK: scrub_state <= SCRUB_WRITE;
                SCRUB_WRITE: if (scrub_done) scrub_state <= SCRUB_IDLE;
            endcase
        end
    end

    // Clear after reset. The clear and the scrubber share one index, and the
    // clear ends on its wrap to zero, where the scrubber starts, so the count
    // RAM's write address is a two-way select.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cleared     <= 1'b0;
            sweep_index <= '0;
        end else begin
            if (!cleared || scrub_done)
                sweep_index <= sweep_index + 12'd1;
            if (!cleared && sweep_index == 12'hFFF)
                cleared <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (scrub_state == SCRUB_CHECK) begin
            scrub_stale <= count_word[35:28] != tag;
            scrub_tag   <= tag;
        end
    end

    // ------------------------------------------------------------------
    // Count RAM ports

    assign count_raddr = accept ? offer_channel : sweep_index;
    assign count_waddr = rmw_write ? op_channel : sweep_index;

    always_comb begin
        count_we    = 1'b0;
        count_wdata = {scrub_tag, 28'd0};
        if (!cleared) begin
            count_we    = 1'b1;
            count_wdata = {tag, 28'd0};
        end else if (rmw_write) begin
            count_we    = 1'b1;
            count_wdata = {op_tag, new_count};
        end else if (scrub_write) begin
            count_we    = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Registers

    typedef enum logic [2:0] {
        REG_IDLE,
        REG_DECODE,
        REG_INTERVAL,
        REG_BUDGET_WRITE,
        REG_BUDGET_READ,
        REG_BUDGET_DATA
    } reg_state_e;

    reg_state_e  reg_state;
    logic        reg_we;
    logic        reg_interval;
    logic        reg_budget;
    logic [11:0] reg_channel;
    logic [31:0] reg_wdata;
    logic        reg_in_range;

    // A budget write waits out an accept cycle, in which port B reads the
    // accepted channel's budget, and is answered in the next cycle. An offer
    // accepted before the answer therefore uses the old budget, and one
    // accepted from the answer on uses the new one.
    assign budget_we    = (reg_state == REG_DECODE && reg_budget && reg_we || reg_state == REG_BUDGET_WRITE)
                          && !accept;
    assign budget_waddr = reg_channel;
    assign budget_wdata = reg_wdata[27:0];

    always_ff @(posedge clk) begin
        if (reg_req.req && reg_state == REG_IDLE) begin
            reg_we       <= reg_req.we;
            reg_interval <= reg_req.addr == 24'h000200;
            reg_budget   <= reg_req.addr[23:14] == 10'h004 && reg_req.addr[1:0] == 2'b00;
            reg_channel  <= reg_req.addr[13:2];
            reg_wdata    <= reg_req.wdata;
        end
        reg_in_range <= reg_wdata >= 32'(INTERVAL_MIN) && reg_wdata <= 32'(INTERVAL_MAX);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_state   <= REG_IDLE;
            interval_us   <= INTERVAL_INIT;
            interval_last <= INTERVAL_INIT - 20'd1;
            reg_rsp       <= '0;
        end else begin
            reg_rsp <= '0;

            case (reg_state)
                REG_IDLE:
                    if (reg_req.req)
                        reg_state <= REG_DECODE;

                REG_DECODE:
                    if (reg_interval) begin
                        reg_state <= REG_INTERVAL;
                    end else if (reg_budget && reg_we) begin
                        reg_rsp.ack <= budget_we;
                        reg_state   <= budget_we ? REG_IDLE : REG_BUDGET_WRITE;
                    end else if (reg_budget) begin
                        reg_state <= REG_BUDGET_READ;
                    end else begin
                        reg_rsp <= '{ack: 1'b1, status: RSP_BAD_ADDR, rdata: '0};
                        reg_state <= REG_IDLE;
                    end

                REG_INTERVAL: begin
                    reg_rsp.ack <= 1'b1;
                    reg_state   <= REG_IDLE;
                    if (!reg_we) begin
                        reg_rsp.rdata <= 32'(interval_us);
                    end else if (reg_in_range) begin
                        interval_us   <= reg_wdata[19:0];
                        interval_last <= reg_wdata[19:0] - 20'd1;
                    end else begin
                        reg_rsp.status <= RSP_REFUSED;
                    end
                end

                REG_BUDGET_WRITE:
                    if (budget_we) begin
                        reg_rsp.ack <= 1'b1;
                        reg_state   <= REG_IDLE;
                    end

                REG_BUDGET_READ:
                    reg_state <= REG_BUDGET_DATA;

                REG_BUDGET_DATA: begin
                    reg_rsp   <= '{ack: 1'b1, status: RSP_OK, rdata: {4'd0, budget_host}};
                    reg_state <= REG_IDLE;
                end

                default:
                    reg_state <= REG_IDLE;
            endcase
        end
    end

    logic unused;
    assign unused = ^{count_unused, reg_wdata[31:28]};

endmodule
