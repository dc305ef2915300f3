// USB 3 FIFO bridge chip with a host that keeps every queue's credit topped up and checks the stream
module bridge_chip (
    output logic        bridge_clk,
    inout  wire  [31:0] bridge_data,
    inout  wire  [3:0]  bridge_be,
    output logic        bridge_rxf_n,
    output logic        bridge_txe_n,
    input  logic        bridge_oe_n,
    input  logic        bridge_rd_n,
    input  logic        bridge_wr_n
);

    timeunit 1ns;
    timeprecision 1ps;

    // Settings and controls, written by the bench
    int  log_fd = 0;
    int  event_fd = 0;
    int  credit_window = 8192;
    bit  credit_on = 1'b0;
    bit  stalled = 1'b0;
    bit  withhold = 1'b0;
    int  refuse_percent = 0;

    // Figures read by the bench
    longint      delivered_words = 0;
    longint      delivered_records = 0;
    longint      link_words = 0;
    longint      delivered_count [8];
    longint      credit_held [8];
    int          errors = 0;
    int          responses = 0;
    logic [2:0]  response_status;
    logic [31:0] response_data;

    initial begin
        foreach (delivered_count[q]) delivered_count[q] = 0;
        foreach (credit_held[q]) credit_held[q] = 0;
    end

    initial begin
        bridge_clk = 1'b0;
        #3.0;
        forever #5.0 bridge_clk = ~bridge_clk;
    end

    function automatic logic [31:0] fnv(input logic [31:0] hash, input logic [31:0] word);
        return (hash ^ word) * 32'h0100_0193;
    endfunction

    task automatic error(input string message);
        errors++;
        if (errors <= 20)
            $fdisplay(event_fd, "error %s at %0d ns", message, longint'($realtime));
    endtask

    // Chip side of the bus
    logic [31:0] to_probe [$];
    logic [23:0] pending [$];
    logic [31:0] data_out = '0;

    assign bridge_data = bridge_oe_n ? 'z : data_out;
    assign bridge_be   = bridge_oe_n ? 'z : 4'hF;

    initial begin
        bridge_rxf_n = 1'b1;
        bridge_txe_n = 1'b1;
    end

    task automatic grant(input int queue, input longint words);
        to_probe.push_back({4'h3, 1'b0, 3'(queue), 24'(words)});
        credit_held[queue] += words;
    endtask

    task automatic read_reg(input logic [23:0] address, output logic [31:0] data, output logic [2:0] status);
        int answered;
        answered = responses;
        pending.push_back(address);
        to_probe.push_back({4'h2, 4'h0, address});
        while (responses == answered)
            @(posedge bridge_clk);
        data   = response_data;
        status = response_status;
    endtask

    // Probe-to-host stream
    typedef enum {EXPECT_HEADER, EXPECT_RECORD, EXPECT_RESPONSE} decode_e;

    decode_e     decode = EXPECT_HEADER;
    int          record_queue;
    int          record_length;
    int          record_index;
    int unsigned record_sequence;
    logic [31:0] record_signature;
    logic [31:0] response_header;

    task automatic accept(input logic [31:0] word, input logic [3:0] be);
        int captured;
        link_words++;
        if (be != 4'hF)
            error($sformatf("byte enables %h on word %h", be, word));
        case (decode)
            EXPECT_HEADER: begin
                case (word[31:28])
                    4'h5: begin
                        record_queue     = int'(word[26:24]);
                        record_length    = int'(word[15:0]);
                        record_index     = 0;
                        record_signature = 32'h811C_9DC5;
                        credit_held[record_queue] -= longint'(record_length) + 1;
                        if (credit_held[record_queue] < 0)
                            error($sformatf("queue %0d sent a record beyond its credit", record_queue));
                        if (record_length < 5)
                            error($sformatf("record header %h with fewer than five words", word));
                        else
                            decode = EXPECT_RECORD;
                    end
                    4'hA: begin
                        response_header = word;
                        decode = EXPECT_RESPONSE;
                    end
                    4'h7: error($sformatf("abort word %h", word));
                    default: error($sformatf("unknown frame word %h", word));
                endcase
            end
            EXPECT_RECORD: begin
                record_signature = fnv(record_signature, word);
                if (record_index == 0) begin
                    captured = int'(word[31:16]);
                    if (record_length != 4 + (captured + 3) / 4)
                        error($sformatf("queue %0d record of %0d words holds %0d captured bytes",
                                        record_queue, record_length, captured));
                end
                if (record_index == 1)
                    record_sequence = word;
                if (record_index == 3 && int'(word[23:21]) != record_queue)
                    error($sformatf("record for queue %0d arrived on queue %0d", word[23:21], record_queue));
                record_index++;
                if (record_index == record_length) begin
                    delivered_words += longint'(record_length);
                    delivered_records++;
                    delivered_count[record_queue]++;
                    $fdisplay(log_fd, "d %0d %0d %0d %0d %08h", longint'($realtime), record_queue,
                              record_sequence, record_length, record_signature);
                    decode = EXPECT_HEADER;
                end
            end
            default: begin
                if (pending.size() == 0)
                    error($sformatf("response %h with no read outstanding", response_header));
                else if (response_header[23:0] != pending.pop_front())
                    error($sformatf("response %h out of order", response_header));
                response_status = response_header[26:24];
                response_data   = word;
                responses++;
                decode = EXPECT_HEADER;
            end
        endcase
    endtask

    // Bus edge
    // Flags and data change with the nonblocking update of the edge, so the probe's I/O
    // registers see them at the next one, as with a real chip's clock-to-out delay.
    always @(posedge bridge_clk) begin
        if (!bridge_rxf_n && !bridge_rd_n) begin
            if (to_probe.size() == 0)
                error("word read from an empty chip FIFO");
            else
                void'(to_probe.pop_front());
        end
        if (!bridge_txe_n && !bridge_wr_n)
            accept(bridge_data, bridge_be);

        // A host driver refills each queue's credit once half of it is spent
        if (credit_on && !stalled && !withhold)
            for (int q = 0; q < 8; q++)
                if (credit_held[q] <= longint'(credit_window / 2))
                    grant(q, longint'(credit_window) - credit_held[q]);

        bridge_rxf_n <= to_probe.size() == 0;
        bridge_txe_n <= stalled || (refuse_percent > 0 && $urandom_range(99) < refuse_percent);
        if (to_probe.size() != 0)
            data_out <= to_probe[0];
    end

endmodule
