// Elementary interval of one port field, found in two registered steps. The
// seven boundaries 15, 31, ..., 111 live in flops and pick one of eight groups,
// then that group's other fifteen boundaries are read from distributed RAM and
// compared. The host writes boundaries in ascending order, so each row of
// comparisons is a thermometer code, and its count is a few gates. The first
// step loads in a free lookup slot and holds, and the interval follows it two
// cycles later.
module classifier_search (
    input  logic        clk,

    input  logic        wr_en,
    input  logic        wr_bank,
    input  logic [6:0]  wr_index,
    input  logic [15:0] wr_data,

    input  logic        next_bank,
    input  logic        load,
    input  logic        bank,
    input  logic [15:0] value,
    output logic [6:0]  interval
);

    // Write port registered beside the columns
    // The enables are decoded into flops here, one per column and one per
    // group boundary and bank, so a RAM write enable or a boundary clock
    // enable is driven straight from a flop and shares no decode with the
    // other field's search.
    logic [14:0]     column_we = '0;
    logic [1:0][6:0] top_we    = '0;
    logic            write_bank;
    logic [2:0]      write_group;
    logic [15:0]     write_data;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 15; j++)
            column_we[j] <= wr_en && wr_index[3:0] == 4'(j);
        for (int b = 0; b < 2; b++)
            for (int j = 0; j < 7; j++)
                top_we[b][j] <= wr_en && wr_bank == 1'(b) && wr_index == {3'(j), 4'hF};
        if (wr_en) begin
            write_bank  <= wr_bank;
            write_group <= wr_index[6:4] ^ (wr_index[6:4] >> 1);
            write_data  <= wr_data;
        end
    end

    // Group boundaries
    logic [15:0] top [2][7];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++)
            for (int j = 0; j < 7; j++)
                if (top_we[b][j])
                    top[b][j] <= write_data;
    end

    // The group boundaries of the bank that a lookup starting in the next cycle
    // will use are copied a cycle ahead, which keeps the bank select off the
    // compare.
    logic [15:0] top_next [7];

    always_ff @(posedge clk) begin
        for (int j = 0; j < 7; j++)
            top_next[j] <= top[next_bank][j];
    end

    // Step 1: group
    logic [6:0]  above_top;
    logic [15:0] group_value;

    always_comb begin
        for (int j = 0; j < 7; j++)
            above_top[j] = value >= top_next[j];
    end

    // Count of ones in the thermometer code, Gray coded so that each bit is a
    // single LUT behind the compare. The columns are written at the Gray code
    // of the group as well.
    logic [2:0] group_next;

    assign group_next = {above_top[3], above_top[1] && !above_top[5],
                         (above_top[0] && !above_top[2]) || (above_top[4] && !above_top[6])};

    always_ff @(posedge clk) begin
        if (load)
            group_value <= value;
    end

    // The group is held once per four columns, which keeps both the count's
    // fanout and each copy's fanout to the RAM cells small. Keep stops the
    // copies being merged, and the initial value stops synthesis folding them
    // into the RAM read ports, from where they would come back as one flop.
    logic [3:0][2:0] group = '0;

    for (genvar k = 0; k < 4; k++) begin : g_group
        (* keep *) always_ff @(posedge clk) begin
            if (load)
                group[k] <= group_next;
        end
    end

    // Step 2: inside the group
    logic [15:0] entry [15];
    logic [14:0] above_entry;

    // Each column reads at its own copy of the bank bit. A single bank flop
    // fanned out to all 120 RAM cells of both fields, because synthesis merged
    // the two fields' copies, and that net was the classifier's worst path.
    // Keep and the initial value hold the copies apart, as for the group.
    for (genvar j = 0; j < 15; j++) begin : g_column
        logic [15:0] column [16];
        logic        read_bank = 1'b0;

        always_ff @(posedge clk) begin
            if (column_we[j])
                column[{write_bank, write_group}] <= write_data;
        end

        (* keep *) always_ff @(posedge clk) begin
            if (load)
                read_bank <= bank;
        end

        assign entry[j]       = column[{read_bank, group[j / 4]}];
        assign above_entry[j] = group_value >= entry[j];
    end

    // The second count is registered as partial parities, so that the RAM
    // address behind it sees a single LUT.
    logic [2:0] found_group;
    logic       found_bit3;
    logic       found_bit2;
    logic [1:0] found_bit1;
    logic [3:0] found_bit0;

    always_ff @(posedge clk) begin
        found_group   <= {group[0][2], ^group[0][2:1], ^group[0]};
        found_bit3    <= above_entry[7];
        found_bit2    <= above_entry[3] ^ above_entry[7] ^ above_entry[11];
        found_bit1[0] <= above_entry[1] ^ above_entry[3] ^ above_entry[5] ^ above_entry[7];
        found_bit1[1] <= above_entry[9] ^ above_entry[11] ^ above_entry[13];
        found_bit0[0] <= ^above_entry[3:0];
        found_bit0[1] <= ^above_entry[7:4];
        found_bit0[2] <= ^above_entry[11:8];
        found_bit0[3] <= ^above_entry[14:12];
    end

    assign interval = {found_group, found_bit3, found_bit2, ^found_bit1, ^found_bit0};

endmodule
