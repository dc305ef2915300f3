// Stand-in for sync_bit whose first flop resolves at random when its input moved just previous the edge
//
// A bit that changed less than +skew_ps previous the clock edge is taken at its
// old or new value with equal odds, and each bit decides alone. That stands for
// metastable resolution and for routing skew between the bits of one bus, which
// the zero-delay RTL cannot show.
module sync_bit #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] meta  = RESET_VALUE;
    logic [WIDTH-1:0] stage = RESET_VALUE;
    logic [WIDTH-1:0] previous = RESET_VALUE;
    logic [WIDTH-1:0] latest = RESET_VALUE;
    longint           moved_at [WIDTH];
    int unsigned      skew_ps = 1500;

    initial begin
        void'($value$plusargs("skew_ps=%d", skew_ps));
        for (int i = 0; i < WIDTH; i++)
            moved_at[i] = -1_000_000;
    end

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        always @(d[i]) begin
            previous[i]   = latest[i];
            latest[i]   = d[i];
            moved_at[i] = $time;
        end
    end

    assign q = stage;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            meta  <= RESET_VALUE;
            stage <= RESET_VALUE;
        end else begin
            for (int i = 0; i < WIDTH; i++)
                meta[i] <= ($time - moved_at[i] < skew_ps && $urandom_range(1)) ? previous[i] : d[i];
            stage <= meta;
        end
    end

endmodule
