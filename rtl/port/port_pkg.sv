// Constants and helpers shared by the receive and transmit sides of a port pair
package port_pkg;

    localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
    localparam logic [7:0]  SFD_BYTE      = 8'hD5;

    // Register of the reflected CRC-32, preset to all ones and never inverted,
    // after it has taken in a frame together with a correct FCS
    localparam logic [31:0] CRC_RESIDUE   = 32'hDEBB20E3;

    // Forward buffer: 2,048 entries of two bytes (two EBRs). Transmit keeps
    // pace with receive, so a frame is admitted with room for the backlog that
    // can build up behind it, not for the frame itself. A copy is cut at
    // FWD_MAX_BYTES, or when the buffer comes within FWD_CUT_MARGIN entries of
    // full, which only a transmitter that has fallen behind can cause.
    localparam int FWD_ADDR_W     = 11;
    localparam int FWD_MAX_BYTES  = 9600;
    localparam int FWD_RESERVE    = 160;
    localparam int FWD_CUT_MARGIN = 8;

    // Start stamps. The tx_clk count has 13 bits (65 us), well above the
    // longest wait in the forward buffer (4,096 bytes plus 32 preambles and
    // gaps, about 40 us), so an age never wraps. There is one stamp per
    // buffered frame. The shortest legal frame (a 1-byte runt, 7 bytes of
    // preamble, an 8-byte gap) takes 16 byte times, so at most 15 frames wait
    // out a deadline together, against 16 stamps plus 2 in the read stage.
    localparam int TX_TIME_W    = 13;
    localparam int STAMP_ADDR_W = 4;

    typedef enum logic [1:0] {
        FWD_DATA2 = 2'd0,   // payload[7:0] first, then payload[15:8]
        FWD_DATA1 = 2'd1,   // payload[7:0] only
        FWD_SOF   = 2'd2,   // payload[11:0] frame number
        FWD_EOF   = 2'd3    // payload[0] set when the copy was cut short
    } fwd_kind_e;

    typedef struct packed {
        fwd_kind_e   kind;
        logic [15:0] payload;
    } fwd_entry_t;

    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] next;
        next = crc;
        for (int i = 0; i < 8; i++)
            next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'd0);
        return next;
    endfunction

    function automatic logic [TX_TIME_W-1:0] gray_to_binary(input logic [TX_TIME_W-1:0] gray);
        logic [TX_TIME_W-1:0] binary;
        binary[TX_TIME_W-1] = gray[TX_TIME_W-1];
        for (int i = TX_TIME_W - 2; i >= 0; i--)
            binary[i] = binary[i + 1] ^ gray[i];
        return binary;
    endfunction

    function automatic logic [3:0] saturate_inc(input logic [3:0] value);
        return (value == 4'hF) ? value : value + 4'd1;
    endfunction

endpackage
