// Shared sizes, stream formats and register bus types
package probe_pkg;

    localparam int PORTS      = 8;
    localparam int PAIRS      = 4;
    localparam int RULES      = 512;
    localparam int SLICES     = 8;
    localparam int SLICE_W    = 64;
    localparam int CHANNELS   = 4096;
    localparam int QUEUES     = 8;
    localparam int FRAME_NO_W = 12;
    localparam int GRAY_W     = 8;

    // Header FIFO word (rx_clk to core_clk), 36 bits
    typedef enum logic [1:0] {
        HDR_DATA = 2'd0,
        HDR_SOF  = 2'd1,
        HDR_EOF  = 2'd2
    } hdr_kind_e;

    typedef struct packed {
        hdr_kind_e   kind;
        logic [1:0]  last;      // DATA: valid bytes minus one, byte 0 in data[7:0]
        logic [31:0] data;
    } hdr_word_t;

    // SOF word data
    typedef struct packed {
        logic [3:0]            lost;       // headers dropped since the last SOF, saturating
        logic [7:0]            reserved;
        logic [FRAME_NO_W-1:0] frame_no;
        logic [GRAY_W-1:0]     stamp;      // gray count sampled at the SFD
    } hdr_sof_t;

    // EOF word data
    typedef struct packed {
        logic [FRAME_NO_W-1:0] frame_no;
        logic                  cap_dropped;  // not written to the capture buffer
        logic                  fwd_dropped;  // not written to the forward buffer
        logic                  aborted;      // receive clock lost mid-frame
        logic                  rx_er;
        logic                  fcs_bad;
        logic                  runt;         // under 64 bytes
        logic [13:0]           length;       // destination address to FCS inclusive
    } hdr_eof_t;

    // Capture buffer head word, in the SOF slot of a record. The receive side
    // publishes a record only after the frame has ended, so the head can carry
    // the length. Data words follow, ceil(min(length, CAPTURE_COPY) / 4) of them.
    localparam int CAPTURE_COPY = 2048;

    typedef struct packed {
        logic [FRAME_NO_W-1:0] frame_no;
        logic [1:0]            reserved;
        logic                  rx_er;
        logic                  fcs_bad;
        logic                  runt;
        logic                  reserved2;
        logic [13:0]           length;     // destination address to FCS inclusive
    } cap_head_t;

    // Capture FIFO word (core_clk to sdram_clk). A word with last and abort set
    // ends a record that the ring engine must roll back.
    typedef struct packed {
        logic        abort;
        logic        last;
        logic        first;
        logic [31:0] data;
    } capture_word_t;

    // Time as carried in the core
    typedef struct packed {
        logic [31:0] sec;
        logic [29:0] ns;
    } time_t;

    // Action word, as stored in the action table and the default registers
    typedef struct packed {
        logic [4:0]  reserved;
        logic [10:0] snap;
        logic [11:0] channel;
        logic [1:0]  reserved2;
        logic        capture;
        logic        forward;
    } action_t;

    // Parser to classifier
    typedef struct packed {
        logic [2:0]            port;
        logic [FRAME_NO_W-1:0] frame_no;
        logic                  sa_valid;
        logic [31:0]           sa;
        logic                  da_valid;
        logic [31:0]           da;
        logic                  proto_valid;
        logic [7:0]            proto;
        logic                  sp_valid;
        logic [15:0]           sp;
        logic                  dp_valid;
        logic [15:0]           dp;
        logic                  fragment;
        logic [11:0]           vlan;        // 0 when untagged
        logic                  vlan_valid;
        time_t                 stamp;
    } lookup_req_t;

    // Classifier result, one per lookup
    typedef struct packed {
        logic [2:0]            port;
        logic [FRAME_NO_W-1:0] frame_no;
        logic                  bank;
        logic                  matched;
        logic [8:0]            rule;
        action_t               action;
    } lookup_res_t;

    // Core to forwarder, per direction
    typedef struct packed {
        logic [FRAME_NO_W-1:0] frame_no;
        logic                  forward;
    } verdict_t;

    // Register bus: one access at a time, req is a one-cycle pulse and the
    // addressed unit answers with a one-cycle ack some cycles later.
    typedef enum logic [2:0] {
        RSP_OK       = 3'd0,
        RSP_BAD_ADDR = 3'd1,
        RSP_REFUSED  = 3'd2,
        RSP_IN_RESET = 3'd3,
        RSP_BAD_CMD  = 3'd4
    } rsp_status_e;

    typedef struct packed {
        logic        req;
        logic        we;
        logic [23:0] addr;
        logic [31:0] wdata;
    } reg_req_t;

    typedef struct packed {
        logic        ack;
        rsp_status_e status;
        logic [31:0] rdata;
    } reg_rsp_t;

endpackage
