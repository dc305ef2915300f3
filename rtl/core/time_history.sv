// Time of each of the last 256 core-cycle counts, for turning a gray count sample back into time.
// One EBR is written every cycle at time_count with the nanoseconds and the low six bits of the
// seconds. A lookup returns three cycles later, with the seconds rebuilt from time_now, which is
// right while the sample is under 256 cycles old and the host has not moved the time by 32 s or
// more. The stamp is the time of the sampled count itself. The count reaches the SFD sampling
// flop through one core_clk register near the ports and a two-flop rx_clk synchronizer, so every
// port stamps about 24 ns (one core cycle plus two rx cycles) early, and we leave that alone.
module time_history import probe_pkg::*; (
    input  logic              core_clk,
    input  logic              core_rst,
    input  logic [GRAY_W-1:0] time_count,
    input  time_t             time_now,
    input  logic              lookup,
    input  logic [GRAY_W-1:0] sample,
    output logic              found,
    output time_t             stamp
);

    localparam int SEC_LOW = 6;

    // The count and time are registered here first, because the time base sits in the middle of
    // the die and the parsers at its edges. Both move together, so each entry still holds the time
    // of its own count.
    logic [GRAY_W-1:0]   count_q;
    time_t               now_q;
    logic [SEC_LOW+29:0] entry_q;
    logic [GRAY_W-1:0]   address;
    logic [1:0]          pending;

    always_ff @(posedge core_clk) begin
        count_q <= time_count;
        now_q   <= time_now;
    end

    // Gray to binary, each bit reduced on its own so the decode is two LUTs deep, not a chain
    always_comb begin
        for (int i = 0; i < GRAY_W; i++)
            address[i] = ^(sample >> i);
    end

    // A sample is always some cycles older than the count being written, so a read never meets
    // the write. The block's own output register keeps its clock-to-output delay off the
    // seconds rebuild.
    classifier_ram #(.WIDTH(SEC_LOW + 30), .ADDR_W(GRAY_W)) history (
        .clk     (core_clk),
        .wr_en   (1'b1),
        .wr_addr (count_q),
        .wr_data ({now_q.sec[SEC_LOW-1:0], now_q.ns}),
        .rd_addr (address),
        .rd_data (entry_q)
    );

    // Seconds rebuild. The entry keeps the low seconds bits, and the high part is the current one,
    // or one less when the low bits have wrapped since. Both high parts are registered from now_q
    // on the same edge, so they always belong to the same second. The compare and the choice
    // between them sit in separate cycles, and the choice is left to a LUT after the stamp flops,
    // which keeps the wide fan-out of the compare off the block RAM's output.
    logic [31-SEC_LOW:0] high_now;
    logic [31-SEC_LOW:0] high_before;
    logic [SEC_LOW-1:0]  low_now;
    logic [31-SEC_LOW:0] stamp_high;
    logic [31-SEC_LOW:0] stamp_high_before;
    logic [SEC_LOW-1:0]  stamp_low;
    logic [29:0]         stamp_ns;
    logic                stamp_wrapped;

    always_ff @(posedge core_clk) begin
        high_now    <= now_q.sec[31:SEC_LOW];
        high_before <= now_q.sec[31:SEC_LOW] - 1'b1;
        low_now     <= now_q.sec[SEC_LOW-1:0];
        if (pending[1]) begin
            stamp_high        <= high_now;
            stamp_high_before <= high_before;
            stamp_low         <= entry_q[SEC_LOW+29:30];
            stamp_ns          <= entry_q[29:0];
            stamp_wrapped     <= entry_q[SEC_LOW+29:30] > low_now;
        end
    end

    always_ff @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            pending <= '0;
            found   <= 1'b0;
        end else begin
            pending <= {pending[0], lookup};
            found   <= pending[1];
        end
    end

    assign stamp = '{sec: {stamp_wrapped ? stamp_high_before : stamp_high, stamp_low}, ns: stamp_ns};

endmodule
