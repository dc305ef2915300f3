// Parser between flops on every port, for out-of-context timing of its input and output paths
module parser_ooc import probe_pkg::*; (
    input  logic              core_clk,
    input  logic              core_rst,
    input  hdr_word_t [1:0]   hdr_word,
    input  logic [1:0]        hdr_valid,
    output logic [1:0]        hdr_read,
    input  logic [1:0]        rx_in_reset,
    input  logic [GRAY_W-1:0] time_count,
    input  time_t             time_now,
    output lookup_req_t       req,
    output logic              req_valid,
    input  logic              req_ready,
    input  lookup_res_t       res,
    input  logic              res_valid,
    input  action_t           runt_action,
    output verdict_t [1:0]    verdict,
    output logic [1:0]        verdict_valid,
    output logic [1:0]        verdict_runt,
    output time_t [1:0]       verdict_stamp,
    output hdr_eof_t [1:0]    frame_end,
    output logic [1:0]        frame_end_valid,
    output logic [1:0][3:0]   headers_lost,
    output logic [1:0]        headers_lost_valid
);

    hdr_word_t [1:0]   hdr_word_q;
    logic [1:0]        hdr_valid_q;
    logic [1:0]        hdr_read_d;
    logic [1:0]        rx_in_reset_q;
    logic [GRAY_W-1:0] time_count_q;
    time_t             time_now_q;
    lookup_req_t       req_d;
    logic              req_valid_d;
    logic              req_ready_q;
    lookup_res_t       res_q;
    logic              res_valid_q;
    action_t           runt_action_q;
    verdict_t [1:0]    verdict_d;
    logic [1:0]        verdict_valid_d;
    logic [1:0]        verdict_runt_d;
    time_t [1:0]       verdict_stamp_d;
    hdr_eof_t [1:0]    frame_end_d;
    logic [1:0]        frame_end_valid_d;
    logic [1:0][3:0]   headers_lost_d;
    logic [1:0]        headers_lost_valid_d;

    always_ff @(posedge core_clk) begin
        hdr_word_q         <= hdr_word;
        hdr_valid_q        <= hdr_valid;
        rx_in_reset_q      <= rx_in_reset;
        time_count_q       <= time_count;
        time_now_q         <= time_now;
        req_ready_q        <= req_ready;
        res_q              <= res;
        res_valid_q        <= res_valid;
        runt_action_q      <= runt_action;

        hdr_read           <= hdr_read_d;
        req                <= req_d;
        req_valid          <= req_valid_d;
        verdict            <= verdict_d;
        verdict_valid      <= verdict_valid_d;
        verdict_runt       <= verdict_runt_d;
        verdict_stamp      <= verdict_stamp_d;
        frame_end          <= frame_end_d;
        frame_end_valid    <= frame_end_valid_d;
        headers_lost       <= headers_lost_d;
        headers_lost_valid <= headers_lost_valid_d;
    end

    parser #(.FIRST_PORT(2)) unit (
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .hdr_word           (hdr_word_q),
        .hdr_valid          (hdr_valid_q),
        .hdr_read           (hdr_read_d),
        .rx_in_reset        (rx_in_reset_q),
        .time_count         (time_count_q),
        .time_now           (time_now_q),
        .req                (req_d),
        .req_valid          (req_valid_d),
        .req_ready          (req_ready_q),
        .res                (res_q),
        .res_valid          (res_valid_q),
        .runt_action        (runt_action_q),
        .verdict            (verdict_d),
        .verdict_valid      (verdict_valid_d),
        .verdict_runt       (verdict_runt_d),
        .verdict_stamp      (verdict_stamp_d),
        .frame_end          (frame_end_d),
        .frame_end_valid    (frame_end_valid_d),
        .headers_lost       (headers_lost_d),
        .headers_lost_valid (headers_lost_valid_d)
    );

endmodule
