// Bridge FIFO bus master, framing of responses and records, record requests
//
// The pin registers sit in the I/O cells (bridge_pins), so the bridge inputs
// here are the pins as sampled at the last edge and the outputs are what the
// pins take at the next one. The bus is turned one way at a time: we read host
// words while the chip holds some and there is room, and turn round to write
// when a frame is waiting, at most every READ_BURST words. Records come from
// the ring engine on request, with up to two requests in flight, round robin
// over the queues that hold records and whose credit covers them, and
// responses go before records at every frame boundary.
module host_link import probe_pkg::*; (
    input  logic              clk,
    input  logic              rst,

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

    output logic [31:0]       host_word,
    output logic              host_word_valid,
    input  logic              host_word_ready,
    output logic              link_error,

    input  logic [2:0]        response_status,
    input  logic [23:0]       response_addr,
    input  logic [31:0]       response_data,
    input  logic              response_valid,
    output logic              response_ready,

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

    input  logic              credit_add,
    input  logic [2:0]        credit_queue,
    input  logic [23:0]       credit_words,
    output logic [7:0][23:0]  queue_credit
);

    localparam int RX_DEPTH        = 16;
    localparam int READ_BURST      = 32;
    localparam int SMALLEST_RECORD = 5;

    // Pin samples. A word moved at the last edge when the sampled rxf_n and
    // rd_n as the chip saw it at that edge (rd_sampled) were both low. The
    // direction logic sees rxf_n one register later (host_waiting), because
    // its pin register sits at the die edge and the logic near the middle.
    logic rd_sampled;
    logic moved;
    logic host_waiting;

    assign moved = !rd_sampled && !bridge_rxf_n;

    // Byte-enable check
    logic [31:0] checked_word;
    logic        rx_push;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            host_waiting <= 1'b0;
            checked_word <= '0;
            rx_push      <= 1'b0;
            link_error   <= 1'b0;
        end else begin
            host_waiting <= !bridge_rxf_n;
            checked_word <= bridge_data_in;
            rx_push      <= moved && bridge_be_in == 4'hF;
            link_error   <= moved && bridge_be_in != 4'hF;
        end
    end

    // Host word FIFO. Room is registered from the next count as if no word
    // were taken in this cycle, which keeps the command decode off the room
    // flag. Four more words can land after it falls (on the pins, in the
    // capture register, in the check stage, and one more before rd_n rises),
    // and two are kept spare.
    logic [31:0] rx_mem [RX_DEPTH];
    logic [3:0]  rx_wr_ptr;
    logic [3:0]  rx_rd_ptr;
    logic [4:0]  rx_count;
    logic [4:0]  rx_count_next;
    logic        rx_pop;
    logic        rx_room;

    assign host_word       = rx_mem[rx_rd_ptr];
    assign host_word_valid = rx_count != 0;
    assign rx_pop          = host_word_valid && host_word_ready;
    assign rx_count_next   = rx_count + 5'(rx_push) - 5'(rx_pop);

    always_ff @(posedge clk) begin
        if (rx_push)
            rx_mem[rx_wr_ptr] <= checked_word;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rx_wr_ptr <= '0;
            rx_rd_ptr <= '0;
            rx_count  <= '0;
            rx_room   <= 1'b1;
        end else begin
            rx_wr_ptr <= rx_wr_ptr + 4'(rx_push);
            rx_rd_ptr <= rx_rd_ptr + 4'(rx_pop);
            rx_count  <= rx_count_next;
            rx_room   <= rx_count + 5'(rx_push) <= 5'(RX_DEPTH - 6);
        end
    end

    // Bus direction
    typedef enum logic [2:0] {
        BUS_IDLE,
        BUS_READ_SETUP,
        BUS_READ,
        BUS_TURN,
        BUS_WRITE,
        BUS_LEAVE
    } bus_e;

    bus_e bus_state;
    logic writing;

    assign writing = bus_state == BUS_WRITE;

    // Staging FIFO. Frames are built into it at up to a word a cycle, so a
    // record leaves the builder, and the next one is asked for, well before
    // its last word is on the pins. Pushes are registered on their way into
    // the LUT RAM, and the room flag is registered from the next fill.
    localparam int STAGE_DEPTH = 16;

    logic [31:0] stage_mem [STAGE_DEPTH];
    logic        stage_push;
    logic [31:0] stage_word;
    logic        stage_room;
    logic        fill;
    logic [31:0] fill_word;
    logic [3:0]  fill_ptr;
    logic [3:0]  drain_ptr;
    logic [4:0]  stage_count;
    logic [4:0]  stage_fill_next;
    logic        stage_empty;
    logic        move;

    always_ff @(posedge clk) begin
        if (fill)
            stage_mem[fill_ptr] <= fill_word;
    end

    // Offers
    // The chip answers an offer through two I/O registers, so we learn in
    // cycle t + 2 whether the word offered in cycle t went. Offers are made in
    // every other cycle (slot), and wr_n, which sits next to txe_n, withholds
    // the offer that follows a refusal. The data pins are spread over the top
    // and bottom of the die, so they are kept two registers away from txe_n:
    // they show the word after the one still in flight, picked from a
    // three-word window (head, second, third) by registers built from the
    // delayed acceptance. A refused word is offered again two slots later.
    logic [31:0] head;
    logic [31:0] second;
    logic [31:0] third;
    logic [1:0]  window_count;
    logic [1:0]  window_kept;
    logic [31:0] drain_word;
    logic        slot;
    logic        planned;
    logic        offer;
    logic        offered;
    logic        offered_sampled;
    logic        accepted;
    logic        refused;
    logic        accepted_early;
    logic        accepted_late;
    logic [1:0]  pick_next;
    logic        soon_second;
    logic        soon_third;
    logic [31:0] pick_second;
    logic [31:0] pick_third;
    logic        planned_pin;
    logic        offered_pin;

    assign accepted = offered_sampled && !bridge_txe_n;
    assign refused  = offered_sampled && bridge_txe_n;
    assign offer    = planned && !refused;

    // Window. A word leaves the head only once its acceptance has passed both
    // delay registers, and new words are added behind the kept ones.
    assign window_kept     = window_count - 2'(accepted_late);
    assign move            = stage_count != 5'd0 && window_kept != 2'd3;
    assign drain_word      = stage_mem[drain_ptr];
    assign stage_fill_next = stage_count + 5'(fill) + 5'(stage_push) - 5'(move);
    assign stage_empty     = stage_count == 5'd0 && !fill && window_count == 2'd0;

    always_ff @(posedge clk) begin
        if (accepted_late) begin
            head   <= second;
            second <= third;
        end
        if (move) begin
            case (window_kept)
                2'd0:    head   <= drain_word;
                2'd1:    second <= drain_word;
                default: third  <= drain_word;
            endcase
        end
    end

    // Word for the next slot. In slot cycle s the window still holds the
    // words offered in slots s - 4 and s - 2, so the word to show is found by
    // skipping the first if it was accepted and the second if it was offered
    // at all. Both are known in slot s - 2, and the pick passes two registers
    // on its way to the data pins. No window shift falls between the last
    // register and slot s, because acceptances arrive in slot cycles.
    logic plan;

    assign pick_next = 2'(accepted) + 2'(offer);
    assign plan      = !slot && writing && window_kept + 2'(move) > {soon_third, soon_second};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fill            <= 1'b0;
            fill_word       <= '0;
            fill_ptr        <= '0;
            drain_ptr       <= '0;
            stage_count     <= '0;
            stage_room      <= 1'b1;
            window_count    <= '0;
            slot            <= 1'b0;
            offered         <= 1'b0;
            accepted_early  <= 1'b0;
            accepted_late   <= 1'b0;
            soon_second     <= 1'b0;
            soon_third      <= 1'b0;
        end else begin
            fill            <= stage_push;
            fill_word       <= stage_word;
            fill_ptr        <= fill_ptr + 4'(fill);
            drain_ptr       <= drain_ptr + 4'(move);
            stage_count     <= stage_count + 5'(fill) - 5'(move);
            stage_room      <= stage_fill_next < 5'(STAGE_DEPTH);
            window_count    <= window_kept + 2'(move);
            slot            <= !slot;
            offered         <= offer;
            accepted_early  <= accepted;
            accepted_late   <= accepted_early;
            soon_second     <= pick_next == 2'd1;
            soon_third      <= pick_next == 2'd2;
        end
    end

    // Copies for the pins. Every data bit has its own pick registers, so
    // that no single register has to reach both edges of the die, and wr_n
    // has its own planned and offered_sampled, so that its gate is not pulled
    // towards the window logic. The keep stops synthesis from merging them.
    for (genvar i = 0; i < 32; i++) begin : g_pick
        (* keep *)
        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                pick_second[i] <= 1'b0;
                pick_third[i]  <= 1'b0;
            end else begin
                pick_second[i] <= soon_second;
                pick_third[i]  <= soon_third;
            end
        end

        assign bridge_data_out[i] = pick_third[i] ? third[i] : pick_second[i] ? second[i] : head[i];
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            planned         <= 1'b0;
            planned_pin     <= 1'b0;
            offered_sampled <= 1'b0;
            offered_pin     <= 1'b0;
        end else begin
            planned         <= plan;
            planned_pin     <= plan;
            offered_sampled <= offered;
            offered_pin     <= offered;
        end
    end

    assign bridge_wr_n   = !planned_pin || (offered_pin && bridge_txe_n);
    assign bridge_be_out = 4'hF;

    // Frame builder and record request states
    typedef enum logic [2:0] {
        BUILD_IDLE,
        BUILD_RESPONSE,
        BUILD_RECORD,
        BUILD_PAD,
        BUILD_ABORT
    } build_e;

    build_e      build_state;
    logic [31:0] response_word;
    logic [15:0] remaining;
    logic        leave_write;
    logic        frame_start;
    logic        record_start;
    logic        want_read;
    logic        want_write;
    logic        sent_frame;

    // Record requests
    typedef enum logic [1:0] {
        REQ_IDLE,
        REQ_CREDIT,
        REQ_ISSUE
    } request_e;

    request_e    request_state;
    logic [7:0]  eligible;
    logic [7:0]  rich;
    logic [2:0]  next_queue;
    logic        any_eligible;
    logic [2:0]  candidate;
    logic        candidate_valid;
    logic [1:0]  pending;
    logic [2:0]  oldest_queue;
    logic [2:0]  newest_queue;
    logic        may_issue;
    logic        streaming;
    logic [2:0]  stream_queue;
    logic        answered;
    logic        retired;
    logic        retired_last;
    logic [23:0] active_credit;
    logic [16:0] record_words;
    logic        covered;
    logic        head_none;
    logic        head_record;
    logic        record_due;
    logic        record_done;

    assign head_none   = record_valid && record_data[31:28] == 4'hE;
    assign head_record = record_valid && record_data[31:28] == 4'h5;

    // A queue is asked only when it holds a record and its credit covers the
    // smallest one (the link header and four header words), since any other
    // request can only be answered "none". A queue whose credit covers two
    // of them can be asked again while its first request is unanswered.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            eligible <= '0;
            rich     <= '0;
        end else begin
            for (int q = 0; q < 8; q++) begin
                eligible[q] <= queue_ready[q]
                               && (queue_credit[q][23:3] != '0 || queue_credit[q][2:0] >= 3'(SMALLEST_RECORD));
                rich[q]     <= queue_credit[q][23:4] != '0
                               || queue_credit[q][3:0] >= 4'(2 * SMALLEST_RECORD);
            end
        end
    end

    // Round robin from the queue after the last one asked. The choice is
    // registered before it selects the credit, and it stays valid while we
    // wait, because the last queue asked does not change until the next issue.
    always_comb begin
        next_queue   = request_queue;
        any_eligible = 1'b0;
        for (int step = 8; step >= 1; step--) begin
            if (eligible[3'(request_queue + 3'(step))]) begin
                next_queue   = 3'(request_queue + 3'(step));
                any_eligible = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            candidate       <= '0;
            candidate_valid <= 1'b0;
        end else begin
            candidate       <= next_queue;
            candidate_valid <= any_eligible;
        end
    end

    // Answers come back in request order, so the head of the record FIFO
    // answers the oldest pending request, and while no record streams it is
    // a record header or "none". The check against credit is registered to
    // keep the compare off the frame start. The head stays put until it is
    // taken and the credit of the queue asked can only grow until then, so
    // last cycle's answer is safe to use. The credit register follows the
    // oldest queue a cycle late, so no check is made in the cycle after a
    // request is retired.
    assign answered = pending != 2'd0 && !streaming && !record_source_reset;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            active_credit <= '0;
            record_words  <= '0;
            covered       <= 1'b0;
            retired_last  <= 1'b0;
        end else begin
            active_credit <= queue_credit[oldest_queue];
            record_words  <= 17'(record_data[15:0]) + 17'd1;
            covered       <= answered && head_record && !record_ready && !retired_last
                             && active_credit > 24'(record_data[15:0]);
            retired_last  <= retired;
        end
    end

    // covered already saw the record at the head with a request answered, and
    // only a taken head or a reset of the source changes either, so only the
    // head's valid and the reset are looked at again here.
    assign record_due = covered && record_valid && !record_source_reset;

    // Requests in flight. A second request to a queue whose first is still
    // unanswered is marked as following it, and the ring engine takes the
    // words of its answer to the first off the credit, so the two answers
    // together never exceed the credit. The issue takes two cycles, the
    // queue first and its credit a cycle later. A record start in the later
    // cycle is charged after the read, and the follows bit stands for it.
    // The eligible and rich flags and the candidate show a charge three
    // cycles after its record start, so no request goes out in those cycles,
    // to avoid one that can only be answered "none".
    logic [1:0] charged;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            charged <= '0;
        else
            charged <= {charged[0], record_start};
    end

    assign may_issue = candidate_valid && !record_source_reset && pending != 2'd2
                       && !record_start && charged == 2'b00
                       && !(pending == 2'd1 && oldest_queue == candidate && !rich[candidate]);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            request_state   <= REQ_IDLE;
            request_valid   <= 1'b0;
            request_queue   <= 3'd7;
            request_credit  <= '0;
            request_follows <= 1'b0;
        end else begin
            case (request_state)
                REQ_IDLE: begin
                    if (may_issue) begin
                        request_queue   <= candidate;
                        request_follows <= pending == 2'd1 && oldest_queue == candidate;
                        request_state   <= REQ_CREDIT;
                    end
                end
                REQ_CREDIT: begin
                    if (record_source_reset) begin
                        request_state <= REQ_IDLE;
                    end else begin
                        request_valid  <= 1'b1;
                        request_credit <= queue_credit[request_queue];
                        request_state  <= REQ_ISSUE;
                    end
                end
                default: begin
                    if (record_source_reset || request_ready) begin
                        request_valid <= 1'b0;
                        request_state <= REQ_IDLE;
                    end
                end
            endcase
        end
    end

    // Pending requests and the queues of the two that can be in flight. A
    // reset of the record FIFO loses every request with it, and no answer
    // will come. A record cut by it still streams out as padding.
    logic issued;

    assign issued  = request_state == REQ_IDLE && may_issue;
    assign retired = (answered && head_none) || record_start;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending      <= '0;
            oldest_queue <= '0;
            newest_queue <= '0;
            stream_queue <= '0;
            streaming    <= 1'b0;
        end else begin
            pending <= record_source_reset ? 2'd0 : pending + 2'(issued) - 2'(retired);
            if (issued)
                newest_queue <= candidate;
            if (issued && (pending == 2'd0 || (pending == 2'd1 && retired)))
                oldest_queue <= candidate;
            else if (retired)
                oldest_queue <= newest_queue;
            if (record_start)
                stream_queue <= oldest_queue;
            if (record_start && !record_done)
                streaming <= 1'b1;
            else if (record_done)
                streaming <= 1'b0;
        end
    end

    // Frame builder

    // Turn back for host words at a frame boundary once at least one frame
    // has gone out in this turn, or when nothing is left. Leaving before the
    // first frame would bounce between the two directions for ever while the
    // host keeps its FIFO non-empty. No frame starts once a turn is due, so
    // that the staging FIFO drains.
    logic turn_due;

    assign turn_due    = want_read && sent_frame;
    assign leave_write = writing && build_state == BUILD_IDLE && stage_empty
                         && (turn_due || !(response_valid || record_due));

    assign frame_start = writing && build_state == BUILD_IDLE && stage_room && !turn_due && !leave_write;

    // A record start waits out a credit command in flight, so the charge
    // below can start from the registered credit of the queue asked.
    logic credit_busy;

    // record_start is frame_start with a record due, written out so that the
    // leave decision is not in its path to the credit registers.
    assign response_ready = frame_start;
    assign record_start   = writing && build_state == BUILD_IDLE && stage_room && !turn_due
                            && !response_valid && record_due && !credit_busy;

    always_comb begin
        record_ready = 1'b0;
        if (answered && head_none)
            record_ready = 1'b1;
        else if (record_start)
            record_ready = 1'b1;
        else if (build_state == BUILD_RECORD && stage_room && !record_source_reset)
            record_ready = record_valid;
    end

    always_comb begin
        stage_push = 1'b0;
        stage_word = '0;
        case (build_state)
            BUILD_IDLE: begin
                if (frame_start && response_valid) begin
                    stage_push = 1'b1;
                    stage_word = {4'hA, 1'b0, response_status, response_addr};
                end else if (record_start) begin
                    stage_push = 1'b1;
                    stage_word = record_data;
                end
            end
            BUILD_RESPONSE: begin
                stage_push = stage_room;
                stage_word = response_word;
            end
            BUILD_RECORD: begin
                stage_push = stage_room && (record_valid || record_source_reset);
                stage_word = record_source_reset ? '0 : record_data;
            end
            BUILD_PAD: begin
                stage_push = stage_room;
            end
            default: begin
                stage_push = stage_room;
                stage_word = {4'h7, 1'b0, stream_queue, 24'h0};
            end
        endcase
    end

    assign record_done = (record_start && record_data[15:0] == 16'd0)
                         || (stage_push && build_state == BUILD_RECORD && remaining == 16'd1
                             && !record_source_reset)
                         || (stage_push && build_state == BUILD_ABORT);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            build_state   <= BUILD_IDLE;
            response_word <= '0;
            remaining     <= '0;
        end else if (stage_push) begin
            case (build_state)
                BUILD_IDLE: begin
                    if (response_valid) begin
                        response_word <= response_data;
                        build_state   <= BUILD_RESPONSE;
                    end else begin
                        remaining <= record_data[15:0];
                        if (record_data[15:0] != 16'd0)
                            build_state <= BUILD_RECORD;
                    end
                end
                BUILD_RESPONSE: build_state <= BUILD_IDLE;
                // A reset of the source, or a record that ends early, is
                // padded to its stated length and followed by an abort.
                BUILD_RECORD: begin
                    remaining <= remaining - 1'b1;
                    if (record_source_reset)
                        build_state <= (remaining == 16'd1) ? BUILD_ABORT : BUILD_PAD;
                    else if (remaining == 16'd1)
                        build_state <= BUILD_IDLE;
                    else if (record_last)
                        build_state <= BUILD_PAD;
                end
                BUILD_PAD: begin
                    remaining <= remaining - 1'b1;
                    if (remaining == 16'd1)
                        build_state <= BUILD_ABORT;
                end
                default: build_state <= BUILD_IDLE;
            endcase
        end
    end

    // Queue credits. A credit command is added in two steps, the queue's
    // credit selected first and the sum written a cycle later. Credit
    // commands arrive at least two cycles apart, so the second step always
    // lands before the next selection.
    logic        add_pending;
    logic        add_written;
    logic [2:0]  add_queue;
    logic [23:0] add_base;
    logic [23:0] add_words;
    logic [24:0] credit_sum;
    logic [23:0] credit_charged;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            add_pending <= 1'b0;
            add_written <= 1'b0;
            add_queue   <= '0;
            add_base    <= '0;
            add_words   <= '0;
        end else begin
            add_pending <= credit_add;
            add_written <= add_pending;
            if (credit_add) begin
                add_queue <= credit_queue;
                add_base  <= queue_credit[credit_queue];
                add_words <= credit_words;
            end
        end
    end

    assign credit_busy    = credit_add || add_pending || add_written;
    assign credit_sum     = {1'b0, add_base} + {1'b0, add_words};
    assign credit_charged = active_credit - 24'(record_words);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_credit <= '0;
        end else if (add_pending) begin
            queue_credit[add_queue] <= credit_sum[24] ? 24'hFFFFFF : credit_sum[23:0];
        end else if (record_start) begin
            queue_credit[oldest_queue] <= credit_charged;
        end
    end

    // Direction changes
    // The strobes are decoded from the registered state alone, so no path runs
    // from a pin register through the direction logic back to the pins, and
    // they follow the state a cycle late. rd_n is held low through a read turn
    // whenever there is room, since no word moves while rxf_n is high. A read
    // turn can therefore take one more word after its last READ cycle, which
    // the capture above still counts. The bus enable passes one more register
    // per pin in bridge_pins, so TURN and WRITE drive the bus through the
    // WRITE and LEAVE cycles, and the leave decision stays off the routes to
    // both edges of the die.
    bus_e       bus_next;
    logic       rd_n_q;
    logic [5:0] burst;

    assign want_read  = host_waiting && rx_room;
    assign want_write = response_valid || record_due || build_state != BUILD_IDLE || !stage_empty;

    always_comb begin
        bus_next = bus_state;
        case (bus_state)
            // After a turn that sent a frame, host words go first, or a record
            // that fell due while the staging FIFO drained would turn us
            // straight back.
            BUS_IDLE: begin
                if (want_read && (sent_frame || !want_write))
                    bus_next = BUS_READ_SETUP;
                else if (want_write)
                    bus_next = BUS_TURN;
            end
            BUS_READ_SETUP: bus_next = BUS_READ;
            BUS_READ: begin
                if (want_write && (!want_read || burst == 6'(READ_BURST)))
                    bus_next = BUS_TURN;
            end
            BUS_TURN:  bus_next = BUS_WRITE;
            BUS_WRITE: bus_next = leave_write ? BUS_LEAVE : BUS_WRITE;
            default:   bus_next = BUS_IDLE;
        endcase
    end

    assign bridge_oe_n    = !(bus_state == BUS_READ_SETUP || bus_state == BUS_READ);
    assign bridge_rd_n    = !(bus_state == BUS_READ && rx_room);

    // The release reaches pins on both the top and bottom edges, so it leaves
    // from a flop of its own, decoded from the next state.
    logic data_oe_q;

    assign bridge_data_oe = data_oe_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            data_oe_q  <= 1'b0;
            bus_state  <= BUS_IDLE;
            rd_n_q     <= 1'b1;
            rd_sampled <= 1'b1;
            sent_frame <= 1'b0;
            burst      <= '0;
        end else begin
            data_oe_q  <= bus_next == BUS_TURN || bus_next == BUS_WRITE;
            bus_state  <= bus_next;
            rd_n_q     <= bridge_rd_n;
            rd_sampled <= rd_n_q;
            if (bus_state == BUS_READ_SETUP)
                burst <= '0;
            else if (bus_state == BUS_READ && moved && burst != 6'(READ_BURST))
                burst <= burst + 1'b1;
            if (bus_state == BUS_TURN)
                sent_frame <= 1'b0;
            else if (writing && stage_push && build_state == BUILD_IDLE)
                sent_frame <= 1'b1;
        end
    end

endmodule
