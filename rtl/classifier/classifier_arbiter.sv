// Round robin over the four lookup request streams, from the stream after the
// last one served. The pick is registered to keep req_valid off the wide key
// load, so a stream that raises valid is served from the next cycle on, and a
// stream holds valid until its transfer, so the pick is still valid when its
// slot comes. The request of the stream picked for the next slot is registered
// a cycle early as well. The unit stays a module of its own, so that the LUT
// mapper keeps that copy a few levels from req_valid.
(* keep_hierarchy *)
module classifier_arbiter import probe_pkg::*; (
    input  logic              clk,
    input  logic              rst,
    input  lookup_req_t [3:0] req,
    input  logic [3:0]        req_valid,
    output logic [3:0]        req_ready,
    input  logic              free,
    output logic              start,
    output lookup_req_t       early,
    output logic [1:0][15:0]  early_ports
);

    logic [1:0] last_grant;
    logic [3:0] pick;

    // Each stream's pick bit is a function of the valid flags and the last
    // grant alone, two LUT levels, with two more for the request select
    // behind it.
    logic [3:0] next_pick;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            logic [1:0] rank;
            rank = 2'(s) - last_grant - 2'd1;
            next_pick[s] = req_valid[s];
            for (int k = 0; k < 4; k++)
                if (2'(k) - last_grant - 2'd1 < rank && req_valid[k])
                    next_pick[s] = 1'b0;
        end
    end

    // A picked stream is still valid when its slot comes, because a stream
    // holds valid until its transfer and the slot after a start is never
    // free. Start therefore needs no valid flag from the far-off slices.
    assign req_ready = free ? pick : '0;
    assign start     = free && pick != '0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pick       <= '0;
            last_grant <= 2'd3;
        end else begin
            pick <= next_pick;
            if (start)
                for (int i = 0; i < 4; i++)
                    if (pick[i])
                        last_grant <= 2'(i);
        end
    end

    // A stream holds its request steady while it is valid, which makes the
    // early copy the transferred key whenever a lookup starts.
    always_ff @(posedge clk) begin
        lookup_req_t picked;
        picked = '0;
        for (int i = 0; i < 4; i++)
            picked = picked | (req[i] & {$bits(lookup_req_t){next_pick[i]}});
        early <= picked;
    end

    // A second copy of the port fields for the two interval searches, which
    // sit apart from the stride tables. Keep stops synthesis merging it with
    // the first.
    (* keep *) always_ff @(posedge clk) begin
        early_ports[0] <= (req[0].sp & {16{next_pick[0]}}) | (req[1].sp & {16{next_pick[1]}})
                        | (req[2].sp & {16{next_pick[2]}}) | (req[3].sp & {16{next_pick[3]}});
        early_ports[1] <= (req[0].dp & {16{next_pick[0]}}) | (req[1].dp & {16{next_pick[1]}})
                        | (req[2].dp & {16{next_pick[2]}}) | (req[3].dp & {16{next_pick[3]}});
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (start && pick[i] && early != req[i])
                $error("classifier: request %0d changed while valid before its transfer", i);
            if (free && pick[i] && !req_valid[i])
                $error("classifier: request %0d picked but not valid in a free slot", i);
        end
    end
`endif

endmodule
