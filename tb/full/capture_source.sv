// Capture records into the ring engine's capture FIFO at a set rate, as the capture core's merge sends them
module capture_source import probe_pkg::*; (
    input  logic          clk,
    input  logic          rst,
    input  logic          enable,
    output capture_word_t capture_data,
    output logic          capture_valid,
    input  logic          capture_ready,
    input  logic          capture_in_reset
);

    timeunit 1ns;
    timeprecision 1ps;

    // Settings, written by the bench before enable rises
    int          rate_mbps = 1200;
    bit          small_only = 1'b0;
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
    int          log_fd = 0;
    int          event_fd = 0;

    // Figures read by the bench
    longint      offered_words = 0;
    longint      offered_records = 0;
    longint      lag_max = 0;
    int unsigned next_sequence [8];
    int          errors = 0;

    initial foreach (next_sequence[q]) next_sequence[q] = 0;

    function automatic logic [31:0] fnv(input logic [31:0] hash, input logic [31:0] word);
        return (hash ^ word) * 32'h0100_0193;
    endfunction

    function automatic logic [63:0] random64();
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        return random_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Record in flight
    logic [31:0] words [$];
    int          index = 0;
    int          queue = 0;
    int unsigned record_number = 0;
    logic [31:0] signature;

    // Wire length and snap length of the mix: frames of 64, 594 and 1,518 bytes in the
    // ratio 7:4:1, a 128-byte snap for three records in four and the whole frame for the
    // rest, and one jumbo frame in 128 cut at the largest snap (2,047 bytes, 516 words).
    task automatic build_record();
        logic [63:0] draw;
        int          wire_bytes;
        int          snap_bytes;
        int          captured;
        int          data_words;
        logic [63:0] word;

        draw = random64();
        if (small_only) begin
            wire_bytes = 64;
            snap_bytes = 2047;
        end else begin
            if (draw[6:0] == 7'd0)
                wire_bytes = 9000;
            else if (draw[15:8] % 12 < 7)
                wire_bytes = 64;
            else if (draw[15:8] % 12 < 11)
                wire_bytes = 594;
            else
                wire_bytes = 1518;
            snap_bytes = (draw[17:16] == 2'd0) ? 2047 : 128;
        end
        captured   = wire_bytes < snap_bytes ? wire_bytes : snap_bytes;
        data_words = (captured + 3) / 4;

        queue    = int'(draw[26:24]);
        record_number = next_sequence[queue];
        next_sequence[queue]++;

        words.delete();
        words.push_back({16'(captured), 16'(wire_bytes)});
        words.push_back(record_number);
        words.push_back({draw[27], 1'b0, draw[57:28]});
        words.push_back({5'd0, draw[63:61], 3'(queue), draw[60:52], draw[51:40]});
        for (int i = 0; i < data_words; i++) begin
            word = random64();
            if (i == data_words - 1 && captured % 4 != 0)
                word &= 64'hFFFF_FFFF >> (8 * (4 - captured % 4));
            words.push_back(word[31:0]);
        end
        index     = 0;
        signature = 32'h811C_9DC5;
    endtask

    // Pacing
    // The budget counts in 1/4000 of a word, so rate_mbps is added each 125 MHz cycle and a
    // word costs 4000. It may go negative by one record, and a positive budget is words behind
    // schedule because the FIFO held us back.
    longint budget = 0;

    always @(posedge clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
            capture_data  <= '0;
            words.delete();
            index = 0;
        end else begin
            if (capture_in_reset && (enable || words.size() != 0)) begin
                errors++;
                $fdisplay(event_fd, "error capture FIFO in reset at %0d ns", longint'($realtime));
            end

            // Word taken at this edge
            if (capture_valid && capture_ready) begin
                signature = fnv(signature, words[index]);
                index++;
                if (index == words.size()) begin
                    offered_words += longint'(words.size());
                    offered_records++;
                    $fdisplay(log_fd, "o %0d %0d %0d %0d %08h", longint'($realtime), queue, record_number,
                              words.size(), signature);
                    words.delete();
                    index = 0;
                end
            end

            if (enable) begin
                budget += longint'(rate_mbps);
                if (budget / 4000 > lag_max)
                    lag_max = budget / 4000;
            end else if (budget > 0) begin
                budget = 0;
            end

            if (words.size() == 0 && enable && budget >= 0) begin
                build_record();
                budget -= 4000 * longint'(words.size());
            end

            capture_valid <= words.size() != 0;
            if (words.size() != 0)
                capture_data <= '{abort: 1'b0, last: index == words.size() - 1, first: index == 0,
                                  data: words[index]};
        end
    end

endmodule
