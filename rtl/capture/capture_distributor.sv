// Queue distributor and random early drop. An accepted offer steps the LFSR 16
// times, looks its hash up in QUEUE_MAP and takes that queue's occupancy and
// thresholds, and the two products of the drop rule are then formed by
// shift-add over eight cycles, two bits of R and one bit of P per cycle. The
// front stages of the next offer overlap the products of the one before, so one
// offer per 8 cycles goes through and results leave in offer order.
module capture_distributor import probe_pkg::*; (
    input  logic             clk,
    input  logic             rst,
    input  logic             offer_valid,
    output logic             offer_ready,
    input  logic [7:0]       offer_hash,
    input  logic [7:0][14:0] occupancy,
    output logic             result_valid,
    output logic [2:0]       result_queue,
    output logic             result_drop,
    output logic [23:0]      result_occupancy,
    output logic [15:0]      result_random,
    input  reg_req_t         reg_req,
    output reg_rsp_t         reg_rsp
);

    localparam logic [31:0] LFSR_SEED = 32'hACE1ACE1;
    localparam logic [31:0] LFSR_TAPS = 32'h80200003;

    function automatic logic [31:0] lfsr_jump(input logic [31:0] state);
        for (int i = 0; i < 16; i++)
            state = (state >> 1) ^ (state[0] ? LFSR_TAPS : 32'd0);
        return state;
    endfunction

    // ------------------------------------------------------------------
    // Host tables

    logic [23:0] red_min  [QUEUES];
    logic [23:0] red_max  [QUEUES];
    logic [7:0]  red_prob [QUEUES];
    logic [31:0] red_drops [QUEUES];

    // The indirection table is distributed RAM in four banks of 64, read into
    // a register before the bank select to keep the read mux out of the next
    // stage. It is loaded only by configuration, so like the other tables it
    // keeps its contents through a core reset.
    logic       map_we;
    logic [5:0] map_raddr;
    logic [2:0] bank_word [4];
    logic [2:0] bank_q [4];

    logic [7:0]  reg_index;
    logic [2:0]  reg_queue;
    logic [31:0] reg_wdata;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [2:0] queue_map [64];

        initial begin
            for (int i = 0; i < 64; i++)
                queue_map[i] = 3'(i % QUEUES);
        end

        always_ff @(posedge clk)
            if (map_we && reg_index[7:6] == 2'(b))
                queue_map[reg_index[5:0]] <= reg_wdata[2:0];

        assign bank_word[b] = queue_map[map_raddr];
    end

    always_ff @(posedge clk)
        bank_q <= bank_word;

    // ------------------------------------------------------------------
    // Front stages

    logic        accept;
    logic [5:1]  front;
    logic [1:0]  hash_high;
    logic        held;
    logic        load;
    logic        multiplier_busy;
    logic [31:0] lfsr;
    logic [31:0] lfsr_next;
    logic [15:0] random_q;
    logic [2:0]  queue_q;
    logic [23:0] level_q;
    logic [23:0] min_q;
    logic [23:0] max_q;
    logic [7:0]  prob_q;
    logic        at_max_q;
    logic        at_min_q;
    logic [23:0] span_q;
    logic [23:0] excess_q;
    logic [25:0] span3_q;

    logic [2:0]  select_queue;
    logic [23:0] select_min;
    logic [23:0] select_max;
    logic [7:0]  select_prob;

    assign accept = offer_valid && offer_ready;
    assign load   = held && !multiplier_busy;

    // The 16-step jump is registered. It lags the state by a cycle, which is
    // harmless because accepts are at least six cycles apart.
    always_ff @(posedge clk)
        lfsr_next <= lfsr_jump(lfsr);

    // The threshold selects also serve host reads, in cycles without a lookup.
    // The select is registered a cycle early, which gives queue_q in the
    // cycle of front[3] and the host's queue in every other cycle.
    always_ff @(posedge clk)
        select_queue <= front[2] ? bank_q[hash_high] : reg_queue;

    assign select_min   = red_min[select_queue];
    assign select_max   = red_max[select_queue];
    assign select_prob  = red_prob[select_queue];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            front       <= '0;
            held        <= 1'b0;
            offer_ready <= 1'b0;
            lfsr        <= LFSR_SEED;
        end else begin
            front       <= {front[4:1], accept};
            held        <= front[5] || held && !load;
            offer_ready <= !accept && front[4:1] == '0 && !front[5] && !(held && !load);
            if (accept)
                lfsr <= lfsr_next;
        end
    end

    // The table is read from a registered address, the hash in the cycle
    // after an accept and the host's index otherwise
    always_ff @(posedge clk)
        map_raddr <= accept ? offer_hash[5:0] : reg_index[5:0];

    always_ff @(posedge clk) begin
        if (accept) begin
            random_q  <= lfsr_next[15:0];
            hash_high <= offer_hash[7:6];
        end
        if (front[2])
            queue_q <= bank_q[hash_high];
        if (front[3]) begin
            level_q <= {1'b0, occupancy[queue_q], 8'd0};
            min_q   <= select_min;
            max_q   <= select_max;
            prob_q  <= select_prob;
        end
        if (front[4]) begin
            at_max_q <= level_q >= max_q;
            at_min_q <= level_q >= min_q;
            span_q   <= max_q - min_q;
            excess_q <= level_q - min_q;
        end
        if (front[5])
            span3_q <= {2'b00, span_q} + {1'b0, span_q, 1'b0};
    end

    // ------------------------------------------------------------------
    // Products by shift-add

    // R x (MAX - MIN) takes two bits of R per cycle, most significant first,
    // and (Q - MIN) x P one bit of P. The products only matter when
    // MIN <= Q < MAX, where neither difference has wrapped.
    logic [2:0]  step;
    logic        finished;
    logic [13:0] random_shift;
    logic [6:0]  prob_shift;
    logic [39:0] product_random;
    logic [31:0] product_excess;
    logic [23:0] span_m;
    logic [25:0] span3_m;
    logic [23:0] excess_m;
    logic [2:0]  queue_m;
    logic [23:0] level_m;
    logic [15:0] random_m;
    logic        at_max_m;
    logic        at_min_m;

    function automatic logic [39:0] multiple(input logic [1:0] digit, input logic [23:0] span,
                                             input logic [25:0] span3);
        case (digit)
            2'd0:    return '0;
            2'd1:    return 40'(span);
            2'd2:    return 40'({span, 1'b0});
            default: return 40'(span3);
        endcase
    endfunction

    assign multiplier_busy = step != 3'd0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            step     <= '0;
            finished <= 1'b0;
        end else begin
            finished <= step == 3'd7;
            if (load)
                step <= 3'd1;
            else if (multiplier_busy)
                step <= step + 3'd1;
        end
    end

    // The addends of the next step are registered a cycle ahead, so each
    // step is one carry chain.
    logic [39:0] addend_random;
    logic [31:0] addend_excess;

    always_ff @(posedge clk) begin
        if (load) begin
            product_random <= multiple(random_q[15:14], span_q, span3_q);
            product_excess <= prob_q[7] ? 32'(excess_q) : '0;
            addend_random  <= multiple(random_q[13:12], span_q, span3_q);
            addend_excess  <= prob_q[6] ? 32'(excess_q) : '0;
            random_shift   <= {random_q[11:0], 2'b00};
            prob_shift     <= {prob_q[5:0], 1'b0};
            span_m         <= span_q;
            span3_m        <= span3_q;
            excess_m       <= excess_q;
            queue_m        <= queue_q;
            level_m        <= level_q;
            random_m       <= random_q;
            at_max_m       <= at_max_q;
            at_min_m       <= at_min_q;
        end else if (multiplier_busy) begin
            product_random <= {product_random[37:0], 2'b00} + addend_random;
            product_excess <= {product_excess[30:0], 1'b0} + addend_excess;
            addend_random  <= multiple(random_shift[13:12], span_m, span3_m);
            addend_excess  <= prob_shift[6] ? 32'(excess_m) : '0;
            random_shift   <= {random_shift[11:0], 2'b00};
            prob_shift     <= {prob_shift[5:0], 1'b0};
        end
    end

    // ------------------------------------------------------------------
    // Decision

    // (Q - MIN) x P x 256 has eight zero bits at the bottom, so the comparison
    // needs only the upper 32 bits of R x (MAX - MIN).
    logic drop;

    assign drop = at_max_m || at_min_m && product_random[39:8] < product_excess;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            result_valid <= 1'b0;
        else
            result_valid <= finished;
    end

    always_ff @(posedge clk) begin
        if (finished) begin
            result_queue     <= queue_m;
            result_drop      <= drop;
            result_occupancy <= level_m;
            result_random    <= random_m;
        end
    end

    // ------------------------------------------------------------------
    // Registers

    typedef enum logic [2:0] {
        REG_IDLE,
        REG_DECODE,
        REG_MAP_WAIT,
        REG_MAP_READ,
        REG_RED_WAIT,
        REG_RED_READ,
        REG_ANSWER
    } reg_state_e;

    reg_state_e  reg_state;
    logic        reg_we;
    logic        reg_map;
    logic        reg_red;
    logic [1:0]  reg_field;
    logic [31:0] reg_value;
    logic [31:0] reg_rdata;
    logic [2:0]  drops_queue;

    always_ff @(posedge clk) begin
        if (reg_req.req && reg_state == REG_IDLE) begin
            reg_we    <= reg_req.we;
            reg_map   <= reg_req.addr[23:10] == 14'h0001 && reg_req.addr[1:0] == 2'b00;
            reg_red   <= reg_req.addr[23:7] == 17'h00010 && reg_req.addr[1:0] == 2'b00;
            reg_index <= reg_req.addr[9:2];
            reg_queue <= reg_req.addr[6:4];
            reg_field <= reg_req.addr[3:2];
            reg_wdata <= reg_req.wdata;
        end
    end

    // The drop counters are read through a queue register of their own, which
    // keeps the 32-bit select off the fanout of reg_queue
    (* keep *) always_ff @(posedge clk)
        if (reg_req.req && reg_state == REG_IDLE)
            drops_queue <= reg_req.addr[6:4];

    // A map write lands at the end of its decode cycle. A lookup in that cycle
    // reads the old entry, and reads of the host wait until the bank register
    // holds the host's index.
    assign map_we = reg_state == REG_DECODE && reg_map && reg_we;

    // The selected fields are registered and the answer picks one, so the
    // value is good from the second cycle after the decode in which the select
    // held the host's queue (front[4] clear)
    logic [23:0] field_min;
    logic [23:0] field_max;
    logic [7:0]  field_prob;
    logic [31:0] field_drops;

    always_ff @(posedge clk) begin
        field_min   <= select_min;
        field_max   <= select_max;
        field_prob  <= select_prob;
        field_drops <= red_drops[drops_queue];
    end

    always_comb begin
        case (reg_field)
            2'd0:    reg_value = 32'(field_min);
            2'd1:    reg_value = 32'(field_max);
            2'd2:    reg_value = 32'(field_prob);
            default: reg_value = field_drops;
        endcase
    end

    // Drop counters
    logic [QUEUES-1:0] bump;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bump <= '0;
            for (int q = 0; q < QUEUES; q++)
                red_drops[q] <= '0;
        end else begin
            for (int q = 0; q < QUEUES; q++) begin
                bump[q] <= result_valid && result_drop && result_queue == 3'(q);
                if (bump[q])
                    red_drops[q] <= red_drops[q] + 32'd1;
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_state <= REG_IDLE;
            reg_rsp   <= '0;
            reg_rdata <= '0;
            for (int q = 0; q < QUEUES; q++) begin
                red_min[q]   <= 24'hFFFFFF;
                red_max[q]   <= 24'hFFFFFF;
                red_prob[q]  <= '0;
            end
        end else begin
            reg_rsp <= '0;

            case (reg_state)
                REG_IDLE:
                    if (reg_req.req)
                        reg_state <= REG_DECODE;

                REG_DECODE: begin
                    reg_rsp.ack <= 1'b1;
                    reg_state   <= REG_IDLE;
                    if (reg_map && !reg_we) begin
                        reg_rsp.ack <= 1'b0;
                        reg_state   <= REG_MAP_WAIT;
                    end else if (reg_red && reg_we) begin
                        case (reg_field)
                            2'd0:    red_min[reg_queue]  <= reg_wdata[23:0];
                            2'd1:    red_max[reg_queue]  <= reg_wdata[23:0];
                            2'd2:    red_prob[reg_queue] <= reg_wdata[7:0];
                            default: reg_rsp.status      <= RSP_BAD_ADDR;
                        endcase
                    end else if (reg_red) begin
                        reg_rsp.ack <= 1'b0;
                        reg_state   <= REG_RED_WAIT;
                    end else if (!reg_map)
                        reg_rsp.status <= RSP_BAD_ADDR;
                end

                REG_MAP_WAIT:
                    reg_state <= REG_MAP_READ;

                REG_MAP_READ:
                    if (!front[2]) begin
                        reg_rdata <= 32'(bank_q[reg_index[7:6]]);
                        reg_state <= REG_ANSWER;
                    end

                REG_RED_WAIT:
                    reg_state <= REG_RED_READ;

                REG_RED_READ:
                    if (!front[4]) begin
                        reg_rdata <= reg_value;
                        reg_state <= REG_ANSWER;
                    end

                REG_ANSWER: begin
                    reg_rsp   <= '{ack: 1'b1, status: RSP_OK, rdata: reg_rdata};
                    reg_state <= REG_IDLE;
                end

                default:
                    reg_state <= REG_IDLE;
            endcase
        end
    end

    logic unused;
    assign unused = ^reg_wdata[31:24];

`ifndef SYNTHESIS
    always_ff @(posedge clk or posedge rst)
        if (!rst && accept && lfsr_next != lfsr_jump(lfsr))
            $error("capture_distributor: offer accepted before the LFSR jump was formed");
`endif

endmodule
