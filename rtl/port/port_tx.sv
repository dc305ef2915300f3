// Forwarder of one direction: verdict matching and the transmit MAC
//
// The SOF entry at the head of the forward buffer names the frame, and we wait
// for the verdict with that number, discarding older ones. Each frame also has
// a start stamp in tx_clk counts, and once the frame is 1.8 us old without a
// verdict it takes the no-verdict action. A forwarded frame gets a fresh
// preamble and is read out byte by byte while it may still be arriving. If the
// buffer runs dry or is flushed part way through, or tx itself is reset, the
// frame ends with TX_ER.
module port_tx import probe_pkg::*; (
    input  logic        tx_clk,
    input  logic        tx_rst,
    input  logic        core_clk,
    input  logic        core_rst,

    input  logic [17:0] fwd_data,
    input  logic        fwd_valid,
    output logic        fwd_read,
    input  logic        fwd_in_reset,
    output logic [port_pkg::TX_TIME_W-1:0] tx_time_gray,
    input  logic [port_pkg::TX_TIME_W-1:0] fwd_stamp,
    input  logic        fwd_stamp_valid,
    output logic        fwd_stamp_read,
    input  logic        fwd_stamp_in_reset,

    input  verdict_t    verdict,
    input  logic        verdict_valid,
    input  logic        noverdict_forward,

    output logic        txc,
    output logic        tx_ctl,
    output logic [3:0]  txd,

    output logic        ev_forwarded,
    output logic        ev_rule_drop,
    output logic        ev_no_verdict,
    output logic        ev_tx_abort,
    output logic        fwd_stall
);

    import port_pkg::*;

    // 1.8 us is 225 cycles after the SFD on the receive pins. The stamp is the
    // count that the rx side samples one rxc edge after that SFD edge, so it
    // was set one to two tx cycles before the sample, and the action comes one
    // cycle after the age reaches DEADLINE_CYCLES. That puts the action 222 to
    // 224 cycles (1,776 to 1,792 ns) after the SFD edge, metastable sampling
    // included, and leaves 8 ns for clock offset.
    localparam int DEADLINE_CYCLES = 222;
    localparam int STALL_CYCLES    = 12_500;
    localparam int GAP_LONG        = 12;
    localparam int GAP_SHORT       = 8;

    // The state machine and the output stage see tx_rst only through a
    // synchronizer, so one flop decides when a reset arrives and the pins can
    // still send an error byte after it. Everything else resets at once.
    logic machine_rst;
    /* verilator lint_off PROCASSINIT */
    logic machine_rst_last = 1'b1;
    /* verilator lint_on PROCASSINIT */

    sync_bit tx_rst_sync (.clk(tx_clk), .rst(1'b0), .d(tx_rst), .q(machine_rst));

    // Verdicts and the no-verdict action
    verdict_t   head_verdict;
    logic       verdict_ready;
    logic       verdict_pop;
    verdict_t   fifo_verdict;
    logic       fifo_verdict_valid;
    logic       fifo_verdict_read;
    logic       verdict_full_unused;
    logic [3:0] verdict_level_unused;
    logic       verdict_write_reset_unused;
    logic       verdict_read_reset;
    logic       noverdict_tx;

    async_fifo #(.WIDTH($bits(verdict_t)), .ADDR_W(3)) verdict_fifo (
        .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(verdict_valid), .wr_data(verdict),
        .wr_full(verdict_full_unused), .wr_level(verdict_level_unused),
        .wr_in_reset(verdict_write_reset_unused),
        .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_en(fifo_verdict_read), .rd_data(fifo_verdict),
        .rd_valid(fifo_verdict_valid), .rd_in_reset(verdict_read_reset)
    );

    read_ahead #(.WIDTH($bits(verdict_t))) verdict_stage (
        .clk(tx_clk), .rst(tx_rst), .flush(verdict_read_reset),
        .in_data(fifo_verdict), .in_valid(fifo_verdict_valid), .in_read(fifo_verdict_read),
        .out_data(head_verdict), .out_valid(verdict_ready), .out_read(verdict_pop)
    );

    sync_bit #(.RESET_VALUE(1'b1)) noverdict_sync (
        .clk(tx_clk), .rst(tx_rst), .d(noverdict_forward), .q(noverdict_tx)
    );

    // Head of the forward buffer. It flushes with the stamp FIFO, whose read
    // side can leave reset a cycle apart from it.
    logic       buffer_reset;

    assign buffer_reset = fwd_in_reset || fwd_stamp_in_reset;

    fwd_entry_t head;
    logic       head_valid;
    logic       head_ready;
    logic       head_take;

    // The forward buffer has no output register, so its words pass two flops
    // first. The first has no other load and can sit beside the block RAM,
    // which is fixed beside the receiving port, while the transmit logic is
    // drawn towards the other port's pins.
    read_ahead #(.WIDTH($bits(fwd_entry_t)), .STAGES(2)) forward_stage (
        .clk(tx_clk), .rst(tx_rst), .flush(buffer_reset),
        .in_data(fwd_data), .in_valid(fwd_valid), .in_read(fwd_read),
        .out_data(head), .out_valid(head_valid), .out_read(head_take)
    );

    // Start stamps, read alongside the SOF entries
    logic [TX_TIME_W-1:0] stamp_head;
    logic                 stamp_valid;
    logic                 stamp_ready;
    logic                 stamp_take;

    read_ahead #(.WIDTH(TX_TIME_W)) stamp_stage (
        .clk(tx_clk), .rst(tx_rst), .flush(buffer_reset),
        .in_data(fwd_stamp), .in_valid(fwd_stamp_valid), .in_read(fwd_stamp_read),
        .out_data(stamp_head), .out_valid(stamp_valid), .out_read(stamp_take)
    );

    assign head_ready  = head_valid && !buffer_reset;
    assign stamp_ready = stamp_valid && !buffer_reset;

    // Transmit clock count, sent to both receive sides in gray code. We keep
    // the count of the coming cycle, so the frame age needs no increment.
    logic [TX_TIME_W-1:0] time_next;

    always_ff @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            time_next    <= TX_TIME_W'(1);
            tx_time_gray <= '0;
        end else begin
            time_next    <= time_next + 1'b1;
            tx_time_gray <= time_next ^ (time_next >> 1);
        end
    end

    // Frame state
    typedef enum logic [2:0] {IDLE, WAIT, READY, PREAMBLE, DATA, SKIP} tx_state_e;

    tx_state_e             state;
    logic [FRAME_NO_W-1:0] current_no;
    logic                  have_frame_no;
    logic [TX_TIME_W-1:0]  frame_stamp;
    logic [TX_TIME_W-1:0]  stamp_next;
    logic [TX_TIME_W-1:0]  age_next;
    logic                  deadline_passed;
    logic [2:0]            preamble_count;
    logic                  second_byte;
    logic [3:0]            gap_count;

    logic       send_en;
    logic       send_er;
    logic [7:0] send_byte;

    /* verilator lint_off PROCASSINIT */
    logic       out_en   = 1'b0;
    logic       out_er   = 1'b0;
    logic [7:0] out_byte = '0;
    /* verilator lint_on PROCASSINIT */

    // The head verdict is compared with the frame number one cycle ahead, and
    // the result counts only while neither of them has changed since.
    logic [FRAME_NO_W-1:0] verdict_age;
    logic                  verdict_checked;
    logic                  verdict_same;
    logic                  verdict_older;
    logic                  verdict_match;
    logic                  verdict_stale;
    logic                  frame_load;

    assign verdict_age   = head_verdict.frame_no - current_no;
    assign frame_load    = state == IDLE && head_ready && head.kind == FWD_SOF && stamp_ready;
    assign verdict_match = verdict_checked && have_frame_no && verdict_same;
    assign verdict_stale = verdict_checked && have_frame_no && verdict_older;

    always_ff @(posedge tx_clk or posedge machine_rst) begin
        if (machine_rst) begin
            verdict_checked <= 1'b0;
            verdict_same    <= 1'b0;
            verdict_older   <= 1'b0;
        end else begin
            verdict_checked <= verdict_ready && !verdict_pop && !frame_load;
            verdict_same    <= verdict_age == '0;
            verdict_older   <= verdict_age[FRAME_NO_W-1];
        end
    end

    // Age of the frame in the coming cycle. In IDLE it is taken from the stamp
    // at the head, so a frame loaded past its deadline leaves WAIT at once.
    assign stamp_next = state == IDLE ? stamp_head : frame_stamp;
    assign age_next   = time_next - stamp_next;

    always_ff @(posedge tx_clk or posedge machine_rst) begin
        if (machine_rst) begin
            frame_stamp     <= '0;
            deadline_passed <= 1'b0;
        end else begin
            frame_stamp     <= stamp_next;
            deadline_passed <= age_next >= TX_TIME_W'(DEADLINE_CYCLES);
        end
    end

    // Gap: the transmitter goes on after 8 idle bytes instead of 12 when the
    // next frame is already decided at that point, which means the frame is
    // queued behind us rather than waiting for its verdict. That is the
    // backlog threshold, one decided frame. At 12-byte gaps a transmit clock
    // 200 ppm slow falls behind by 84 x 200e-6 = 0.017 byte per minimum frame
    // (0.3 byte per 1,518-byte frame), and one short gap wins back 4 bytes, so
    // the backlog never grows past about 4 bytes and the buffer cannot fill
    // from drift. The same rule bounds the latency it adds by 4 byte times.
    // gap_count trails the pins by two cycles, one for the state change into
    // PREAMBLE and one for the output register, hence the offsets.
    logic start_frame;

    assign start_frame = state == READY &&
                         (gap_count >= 4'(GAP_LONG - 2) || gap_count == 4'(GAP_SHORT - 2));

    // A flush empties both read stages whatever they take, so their takes
    // leave buffer_reset out and it stays off the slot select. The stall
    // watch sees no difference, because it counts a flushed head as moving.
    assign stamp_take = state == IDLE && head_valid && head.kind == FWD_SOF && stamp_valid;

    always_comb begin
        head_take     = 1'b0;
        verdict_pop  = 1'b0;

        unique case (state)
            IDLE:  begin
                head_take    = head_valid && (head.kind != FWD_SOF || stamp_valid);
                verdict_pop = verdict_match || verdict_stale;
            end
            WAIT:  verdict_pop = verdict_match || verdict_stale;
            DATA:  head_take = head_valid && (head.kind == FWD_EOF || head.kind == FWD_DATA1 ||
                                             (head.kind == FWD_DATA2 && second_byte));
            SKIP:  head_take = head_valid && head.kind != FWD_SOF;
            default: ;
        endcase
    end

    // Byte for the pins in the next cycle
    always_comb begin
        send_en   = 1'b0;
        send_er   = 1'b0;
        send_byte = '0;

        unique case (state)
            PREAMBLE: begin
                send_en   = 1'b1;
                send_er   = buffer_reset;
                send_byte = (preamble_count == 3'd7) ? SFD_BYTE : PREAMBLE_BYTE;
            end

            DATA: begin
                if (!head_ready || head.kind == FWD_SOF) begin
                    // buffer dry or flushed: the receive side has stopped
                    send_en = 1'b1;
                    send_er = 1'b1;
                end else begin
                    unique case (head.kind)
                        FWD_DATA2: begin
                            send_en   = 1'b1;
                            send_byte = second_byte ? head.payload[15:8] : head.payload[7:0];
                        end
                        FWD_DATA1: begin
                            send_en   = 1'b1;
                            send_byte = head.payload[7:0];
                        end
                        FWD_EOF: begin
                            send_en = head.payload[0];
                            send_er = head.payload[0];
                        end
                        default: ;
                    endcase
                end
            end

            default: ;
        endcase
    end

    // Events, one-cycle pulses in tx_clk
    logic pulse_forwarded;
    logic pulse_rule_drop;
    logic pulse_no_verdict;
    logic pulse_tx_abort;

    always_ff @(posedge tx_clk or posedge machine_rst) begin
        if (machine_rst) begin
            state            <= IDLE;
            current_no       <= '0;
            have_frame_no    <= 1'b0;
            preamble_count   <= '0;
            second_byte      <= 1'b0;
            gap_count        <= 4'(GAP_LONG);
            pulse_forwarded  <= 1'b0;
            pulse_rule_drop  <= 1'b0;
            pulse_no_verdict <= 1'b0;
            pulse_tx_abort   <= 1'b0;
        end else begin
            pulse_forwarded  <= 1'b0;
            pulse_rule_drop  <= 1'b0;
            pulse_no_verdict <= 1'b0;
            pulse_tx_abort   <= 1'b0;

            if (out_en)
                gap_count <= '0;
            else if (gap_count != '1)
                gap_count <= gap_count + 4'd1;

            unique case (state)
                IDLE: begin
                    if (frame_load) begin
                        current_no    <= head.payload[FRAME_NO_W-1:0];
                        have_frame_no <= 1'b1;
                        state         <= WAIT;
                    end
                end

                WAIT: begin
                    if (buffer_reset) begin
                        state <= IDLE;
                    end else if (verdict_match) begin
                        state <= head_verdict.forward ? READY : SKIP;
                        pulse_rule_drop <= !head_verdict.forward;
                    end else if (deadline_passed) begin
                        state            <= noverdict_tx ? READY : SKIP;
                        pulse_no_verdict <= 1'b1;
                    end
                end

                READY: begin
                    preamble_count <= '0;
                    if (buffer_reset)
                        state <= IDLE;
                    else if (start_frame)
                        state <= PREAMBLE;
                end

                PREAMBLE: begin
                    preamble_count <= preamble_count + 3'd1;
                    second_byte    <= 1'b0;
                    if (buffer_reset) begin
                        pulse_tx_abort <= 1'b1;
                        state          <= IDLE;
                    end else if (preamble_count == 3'd7) begin
                        state <= DATA;
                    end
                end

                DATA: begin
                    if (!head_ready || head.kind == FWD_SOF) begin
                        pulse_tx_abort <= 1'b1;
                        state          <= SKIP;
                    end else begin
                        unique case (head.kind)
                            FWD_DATA2: second_byte <= !second_byte;
                            FWD_EOF: begin
                                pulse_tx_abort  <= head.payload[0];
                                pulse_forwarded <= !head.payload[0];
                                state           <= IDLE;
                            end
                            default: ;
                        endcase
                    end
                end

                SKIP: begin
                    if (buffer_reset || (head_ready && (head.kind == FWD_SOF || head.kind == FWD_EOF)))
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Output stage. It has no reset of its own: in the first cycle of
    // machine_rst it turns a byte on the wire into an error byte, so a tx reset
    // never leaves the partner a truncated frame without TX_ER.
    always_ff @(posedge tx_clk) begin
        machine_rst_last <= machine_rst;
        if (!machine_rst) begin
            out_en   <= send_en;
            out_er   <= send_er;
            out_byte <= send_byte;
        end else begin
            out_en   <= out_en && !machine_rst_last;
            out_er   <= out_en && !machine_rst_last;
            out_byte <= '0;
        end
    end

    // Pins
    rgmii_tx pins (
        .tx_clk, .tx_en(out_en), .tx_er(out_er), .tx_byte(out_byte), .txc, .tx_ctl, .txd
    );

    // Stall watch, one cycle behind the head
    logic [13:0] stall_count;
    logic        head_moving;

    // The flag crosses into osc_clk, so it leaves from a flop. A compare on
    // the count could pass through the limit for a moment as many bits change.
    always_ff @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            head_moving <= 1'b1;
            stall_count <= '0;
            fwd_stall   <= 1'b0;
        end else begin
            head_moving <= !head_ready || head_take;
            if (head_moving)
                stall_count <= '0;
            else if (stall_count != 14'(STALL_CYCLES))
                stall_count <= stall_count + 14'd1;
            fwd_stall   <= stall_count == 14'(STALL_CYCLES);
        end
    end

    // Events to the core. A toggle reset on one side only reads as an event on
    // the other, so both sides follow core_rst, and tx_rst only masks pulses.
    logic event_rst;

    reset_sync event_reset (.clk(tx_clk), .rst_in(core_rst), .rst_out(event_rst));

    logic paced_forwarded;
    logic paced_rule_drop;
    logic paced_no_verdict;
    logic paced_tx_abort;

    event_pacer forwarded_pacer (
        .clk(tx_clk), .rst(event_rst), .in_pulse(pulse_forwarded && !tx_rst), .out_pulse(paced_forwarded)
    );

    event_pacer rule_drop_pacer (
        .clk(tx_clk), .rst(event_rst), .in_pulse(pulse_rule_drop && !tx_rst), .out_pulse(paced_rule_drop)
    );

    event_pacer no_verdict_pacer (
        .clk(tx_clk), .rst(event_rst), .in_pulse(pulse_no_verdict && !tx_rst), .out_pulse(paced_no_verdict)
    );

    event_pacer tx_abort_pacer (
        .clk(tx_clk), .rst(event_rst), .in_pulse(pulse_tx_abort && !tx_rst), .out_pulse(paced_tx_abort)
    );

    toggle_sync forwarded_sync (
        .src_clk(tx_clk), .src_rst(event_rst), .src_pulse(paced_forwarded),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(ev_forwarded)
    );

    toggle_sync rule_drop_sync (
        .src_clk(tx_clk), .src_rst(event_rst), .src_pulse(paced_rule_drop),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(ev_rule_drop)
    );

    toggle_sync no_verdict_sync (
        .src_clk(tx_clk), .src_rst(event_rst), .src_pulse(paced_no_verdict),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(ev_no_verdict)
    );

    toggle_sync tx_abort_sync (
        .src_clk(tx_clk), .src_rst(event_rst), .src_pulse(paced_tx_abort),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(ev_tx_abort)
    );

endmodule
