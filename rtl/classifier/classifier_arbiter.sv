// Round robin over the four lookup request streams, from the stream after the
// last one served. Every pick is made from flops of the arbiter alone: each
// stream's valid flag and the round robin over them are registered, so a
// stream that raises valid is picked two cycles later and served from the
// cycle after. Several copies of those flops each pick for a part of the
// request, which is registered a cycle early as the lookup's key, and start
// is formed a cycle ahead as well.
module classifier_arbiter import probe_pkg::*; (
    input  logic              clk,
    input  logic              rst,
    input  lookup_req_t [3:0] req,
    input  logic [3:0]        req_valid,
    output logic [3:0]        req_ready,
    input  logic              free,
    input  logic              free_next,
    output logic              start,
    output lookup_req_t       early,
    output logic [1:0][15:0]  early_ports
);

    localparam int WIDTH = $bits(lookup_req_t);
    localparam int PART  = 32;
    localparam int PARTS = (WIDTH + PART - 1) / PART;

    // Copies of the valid flags and last grant, one per part of the early
    // request, one for the port fields and one for the pick itself
    localparam int SEARCH = PARTS;
    localparam int OWN    = PARTS + 1;
    localparam int COPIES = PARTS + 2;

    function automatic logic [3:0] round_robin(input logic [3:0] valid, input logic [1:0] last);
        logic [3:0] pick;
        for (int s = 0; s < 4; s++) begin
            logic [1:0] rank;
            rank    = 2'(s) - last - 2'd1;
            pick[s] = valid[s];
            for (int k = 0; k < 4; k++)
                if (2'(k) - last - 2'd1 < rank && valid[k])
                    pick[s] = 1'b0;
        end
        return pick;
    endfunction

    logic [3:0] pick;
    logic [3:0] next_pick [COPIES];

    assign req_ready = start ? pick : '0;

    // A flag is cleared in its stream's transfer, because the stream may drop
    // valid after it, so a copy never shows a stream valid that is not. The
    // round robin is registered as well, so the key select is one LUT level
    // from flops. Its choice lags the flags and the last grant by a cycle,
    // which is safe because starts are at least seven cycles apart, and a
    // stream holds valid until its transfer, so a stream picked from these
    // flags is still valid in its slot.
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
        logic [3:0] valid_seen;
        logic [1:0] last_grant;
        logic [3:0] chosen;

        (* keep *) always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                valid_seen <= '0;
                last_grant <= 2'd3;
                chosen     <= '0;
            end else begin
                valid_seen <= req_valid & ~req_ready;
                chosen     <= round_robin(valid_seen, last_grant);
                if (start)
                    for (int i = 0; i < 4; i++)
                        if (pick[i])
                            last_grant <= 2'(i);
            end
        end

        assign next_pick[c] = chosen;
    end

    // Pick and start
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pick  <= '0;
            start <= 1'b0;
        end else begin
            pick  <= next_pick[OWN];
            start <= free_next && next_pick[OWN] != '0;
        end
    end

    // A stream holds its request steady while it is valid, which makes the
    // early copy the transferred key whenever a lookup starts.
    for (genvar p = 0; p < PARTS; p++) begin : g_part
        localparam int LOW   = PART * p;
        localparam int COUNT = WIDTH - LOW < PART ? WIDTH - LOW : PART;

        always_ff @(posedge clk) begin
            logic [COUNT-1:0] picked;
            picked = '0;
            for (int i = 0; i < 4; i++)
                picked = picked | (req[i][LOW +: COUNT] & {COUNT{next_pick[p][i]}});
            early[LOW +: COUNT] <= picked;
        end
    end

    // The port fields are copied once more for the two interval searches,
    // which sit apart from the stride tables.
    always_ff @(posedge clk) begin
        for (int f = 0; f < 2; f++) begin
            logic [15:0] picked;
            picked = '0;
            for (int i = 0; i < 4; i++)
                picked = picked | ((f == 0 ? req[i].sp : req[i].dp) & {16{next_pick[SEARCH][i]}});
            early_ports[f] <= picked;
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (start != (free && pick != '0))
            $error("classifier: start formed ahead differs from the free slot and pick");
        for (int c = 0; c < COPIES; c++)
            if (next_pick[c] != next_pick[OWN])
                $error("classifier: pick copy %0d differs", c);
        for (int i = 0; i < 4; i++) begin
            if (start && pick[i] && early != req[i])
                $error("classifier: request %0d changed while valid before its transfer", i);
            if (start && pick[i] && !req_valid[i])
                $error("classifier: request %0d picked but not valid at its start", i);
        end
    end
`endif

endmodule
