// Ring registers behind the core-to-SDRAM four-phase handshake
module ring_registers import probe_pkg::*; #(
    parameter int PAGE_BITS   = 9,
    parameter int OFFSET_BITS = 14
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic                  cross_req,
    input  logic                  cross_we,
    input  logic [23:0]           cross_addr,
    input  logic [31:0]           cross_wdata,
    output logic                  cross_ack,
    output logic [2:0]            cross_status,
    output logic [31:0]           cross_rdata,

    output logic                  limit_write,
    output logic [2:0]            limit_queue,
    output logic [PAGE_BITS:0]    limit_value,

    input  logic                  ready,
    input  logic                  accept,
    input  logic [PAGE_BITS:0]    free_pages,
    output logic [2:0]            view_queue,
    input  logic [PAGE_BITS:0]    view_limit,
    input  logic [31:0]           view_drops,
    input  logic [PAGE_BITS+OFFSET_BITS:0]      view_occupancy,
    input  logic [7:0][PAGE_BITS:0]             queue_pages
);

    localparam int PAGES = 1 << PAGE_BITS;

    localparam logic [23:0] ADDR_STATUS = 24'h000B00;
    localparam logic [16:0] QUEUE_BLOCK = 17'(24'h000C00 >> 7);

    // Request crossing
    // The address, data and write flag are held by core_regs for as long as req is high,
    // and req reaches us through two flops, so they have settled before we sample them.
    logic request;
    logic armed;
    logic execute;

    sync_bit request_sync (.clk(clk), .rst(rst), .d(cross_req), .q(request));

    // After a reset we wait for req to fall first, so an access that core_regs has already
    // answered with IN_RESET is never carried out late.
    assign execute = request && armed && !cross_ack && accept;

    // Decode
    logic        queue_hit;
    logic [2:0]  queue;
    logic [1:0]  field;
    logic [2:0]  status;
    logic [31:0] rdata;
    logic        write_limit;

    assign queue_hit = cross_addr[23:7] == QUEUE_BLOCK && cross_addr[1:0] == 2'b00;
    assign queue     = cross_addr[6:4];
    assign field     = cross_addr[3:2];
    assign view_queue = queue;

    always_comb begin
        status      = RSP_OK;
        rdata       = '0;
        write_limit = 1'b0;
        if (cross_addr == ADDR_STATUS && !cross_we) begin
            rdata = (32'(free_pages) << 16) | 32'(ready);
        end else if (queue_hit) begin
            case (field)
                2'd0: begin
                    rdata = 32'(view_limit);
                    if (cross_we) begin
                        if (cross_wdata == '0 || cross_wdata > 32'(PAGES))
                            status = RSP_REFUSED;
                        else
                            write_limit = 1'b1;
                    end
                end
                2'd1: rdata = 32'(view_occupancy);
                2'd2: rdata = 32'(queue_pages[queue]);
                default: rdata = view_drops;
            endcase
            if (cross_we && field != 2'd0)
                status = RSP_BAD_ADDR;
        end else begin
            status = RSP_BAD_ADDR;
        end
        if (cross_we)
            rdata = '0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            armed        <= 1'b0;
            cross_ack    <= 1'b0;
            cross_status <= '0;
            cross_rdata  <= '0;
            limit_write  <= 1'b0;
            limit_queue  <= '0;
            limit_value  <= '0;
        end else begin
            limit_write <= 1'b0;
            if (!request) begin
                armed     <= 1'b1;
                cross_ack <= 1'b0;
            end else if (execute) begin
                armed        <= 1'b0;
                cross_ack    <= 1'b1;
                cross_status <= status;
                cross_rdata  <= rdata;
                limit_write  <= write_limit;
                limit_queue  <= queue;
                limit_value  <= cross_wdata[PAGE_BITS:0];
            end
        end
    end

endmodule
