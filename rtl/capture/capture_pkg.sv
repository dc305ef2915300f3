// Capture path types and the flow hash
package capture_pkg;

    import probe_pkg::*;

    // Hash of a record made without a lookup: CRC-32C of 13 zero bytes is 0xBC5BA5E4
    localparam logic [7:0] EMPTY_HASH = 8'hE4;

    // Decision fields the reader needs at the head of its queue (LUT RAM)
    typedef struct packed {
        logic [FRAME_NO_W-1:0] frame_no;
        logic [10:0]           snap;
        logic [11:0]           channel;
        logic [7:0]            hash;
    } decision_t;

    // Decision fields needed only for the record header (block RAM)
    typedef struct packed {
        time_t      stamp;
        logic       matched;
        logic [8:0] rule;
    } detail_t;

    // CRC-32C, reflected, over bytes taken most significant first
    function automatic logic [31:0] crc32c_update(input logic [31:0] crc, input logic [7:0] data);
        crc = crc ^ {24'd0, data};
        for (int k = 0; k < 8; k++)
            crc = (crc >> 1) ^ (32'h82F63B78 & {32{crc[0]}});
        return crc;
    endfunction

    function automatic logic [31:0] flow_crc(input logic [103:0] message);
        logic [31:0] crc;
        crc = '1;
        for (int i = 12; i >= 0; i--)
            crc = crc32c_update(crc, message[8 * i +: 8]);
        return ~crc;
    endfunction

    // The CRC of a fixed-length message is linear apart from a constant, so
    // each output bit is the XOR of the message bits in its row of the map.
    // Building the rows at elaboration gives the mapper a plain XOR per bit,
    // where the unrolled byte loop cost about five times the LUTs.
    function automatic logic [103:0] flow_crc_row(input logic [4:0] index);
        logic [103:0] row;
        logic [31:0]  zero;
        zero = flow_crc('0);
        for (int j = 0; j < 104; j++) begin
            logic [31:0] column;
            column = flow_crc(104'(1) << j) ^ zero;
            row[j] = column[index];
        end
        return row;
    endfunction

endpackage
