// Flow hash of each accepted lookup request, three register stages behind the transfer
module capture_hash import probe_pkg::*; import capture_pkg::*; #(parameter int HASH_W = 8) (
    input  logic                  clk,
    input  logic                  rst,
    input  lookup_req_t           taken,
    input  logic                  taken_valid,
    output logic                  hash_valid,
    output logic [HASH_W-1:0]     hash,
    output time_t                 stamp,
    output logic [2:0]            port,
    output logic [FRAME_NO_W-1:0] frame_no
);

    // Endpoints, absent fields as zero
    logic                  tap_valid;
    logic [47:0]           tap_first;
    logic [47:0]           tap_second;
    logic [7:0]            tap_proto;
    time_t                 tap_stamp;
    logic [2:0]            tap_port;
    logic [FRAME_NO_W-1:0] tap_frame;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            tap_valid <= 1'b0;
        else
            tap_valid <= taken_valid;
    end

    always_ff @(posedge clk) begin
        tap_first  <= taken.sa_valid ? {taken.sa, taken.sp_valid ? taken.sp : 16'd0} : 48'd0;
        tap_second <= taken.sa_valid && taken.da_valid ? {taken.da, taken.dp_valid ? taken.dp : 16'd0} : 48'd0;
        tap_proto  <= taken.sa_valid && taken.proto_valid ? taken.proto : 8'd0;
        tap_stamp  <= taken.stamp;
        tap_port   <= taken.port;
        tap_frame  <= taken.frame_no;
    end

    // Order the endpoints
    logic                  order_valid;
    logic [103:0]          message;
    time_t                 order_stamp;
    logic [2:0]            order_port;
    logic [FRAME_NO_W-1:0] order_frame;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            order_valid <= 1'b0;
        else
            order_valid <= tap_valid;
    end

    always_ff @(posedge clk) begin
        if (tap_first < tap_second)
            message <= {tap_first, tap_second, tap_proto};
        else
            message <= {tap_second, tap_first, tap_proto};
        order_stamp <= tap_stamp;
        order_port  <= tap_port;
        order_frame <= tap_frame;
    end

    // CRC
    localparam logic [31:0] CRC_ZERO = flow_crc('0);

    logic [HASH_W-1:0] crc;

    for (genvar b = 0; b < HASH_W; b++) begin : rows
        localparam logic [103:0] ROW = flow_crc_row(5'(b));

        assign crc[b] = ^(message & ROW) ^ CRC_ZERO[b];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            hash_valid <= 1'b0;
        else
            hash_valid <= order_valid;
    end

    always_ff @(posedge clk) begin
        hash     <= crc;
        stamp    <= order_stamp;
        port     <= order_port;
        frame_no <= order_frame;
    end

    // Fields outside the hash
    logic unused;
    assign unused = ^{taken.fragment, taken.vlan, taken.vlan_valid};

endmodule
