// Short run of the controller and the SDRAM model under Icarus: a few bursts written and read back
module icarus_smoke;

    timeunit 1ns;
    timeprecision 1ps;

    logic sdram_clk = 1'b0;
    logic sdram_clk_shift = 1'b0;
    logic sdram_rst = 1'b1;

    always #4.0 sdram_clk = ~sdram_clk;

    initial begin
        #3.2;
        forever #4.0 sdram_clk_shift = ~sdram_clk_shift;
    end

    logic        wr_valid = 1'b0;
    logic        wr_ready;
    logic [22:0] wr_addr = '0;
    logic [31:0] wr_data = '0;
    logic        wr_done, wr_done_last;
    logic        rd_valid = 1'b0;
    logic        rd_ready;
    logic [22:0] rd_addr = '0;
    logic [15:0] rd_tag = '0;
    logic        rd_data_valid;
    logic [31:0] rd_data;
    logic [15:0] rd_data_tag;
    logic        init_done;

    logic        ram_clk, ram_cke, ram_cs_n, ram_ras_n, ram_cas_n, ram_we_n, ram_dqm;
    logic [1:0]  ram_ba;
    logic [11:0] ram_a;
    wire  [31:0] ram_dq;

    sdram_ctrl dut (
        .sdram_clk, .sdram_clk_shift, .sdram_rst,
        .wr_valid, .wr_ready, .wr_addr, .wr_data, .wr_last(1'b0), .wr_done, .wr_done_last,
        .rd_valid, .rd_ready, .rd_addr, .rd_tag, .rd_data_valid, .rd_data, .rd_data_tag,
        .init_done,
        .ram_clk, .ram_cke, .ram_cs_n, .ram_ras_n, .ram_cas_n, .ram_we_n, .ram_ba, .ram_a, .ram_dqm, .ram_dq
    );

    sdram_model memory (
        .clk(ram_clk), .cke(ram_cke), .cs_n(ram_cs_n), .ras_n(ram_ras_n), .cas_n(ram_cas_n),
        .we_n(ram_we_n), .ba(ram_ba), .a(ram_a), .dqm(ram_dqm), .dq(ram_dq)
    );

    // Word n goes to address base + n with data pattern(n)
    localparam int WORDS = 200;
    localparam logic [22:0] BASE = 23'h12_3F0;

    function automatic logic [31:0] pattern(input int n);
        return 32'hA5C3_0000 ^ (n * 32'h0001_0101);
    endfunction

    int written = 0;
    int checked = 0;
    int errors = 0;

    always @(posedge sdram_clk) begin
        if (wr_done)
            written <= written + 1;
        if (rd_data_valid) begin
            if (rd_data !== pattern(int'(rd_data_tag)) || rd_data_tag !== 16'(checked)) begin
                errors <= errors + 1;
                $display("ERROR read %h with tag %0d, expected %h with tag %0d", rd_data, rd_data_tag,
                         pattern(int'(rd_data_tag)), checked);
            end
            checked <= checked + 1;
        end
    end

    initial begin
        repeat (20) @(posedge sdram_clk);
        sdram_rst <= 1'b0;
        wait (init_done === 1'b1);
        @(posedge sdram_clk);

        for (int n = 0; n < WORDS; n++) begin
            wr_valid <= 1'b1;
            wr_addr  <= BASE + 23'(n);
            wr_data  <= pattern(n);
            @(posedge sdram_clk);
            while (!wr_ready) @(posedge sdram_clk);
        end
        wr_valid <= 1'b0;
        wait (written == WORDS);

        for (int n = 0; n < WORDS; n++) begin
            rd_valid <= 1'b1;
            rd_addr  <= BASE + 23'(n);
            rd_tag   <= 16'(n);
            @(posedge sdram_clk);
            while (!rd_ready) @(posedge sdram_clk);
        end
        rd_valid <= 1'b0;
        repeat (100) @(posedge sdram_clk);

        if (errors != 0 || checked != WORDS || $isunknown(ram_cke) || $isunknown(ram_cs_n) || $isunknown(ram_dqm)) begin
            $display("FAIL sdram icarus: %0d errors, %0d of %0d words read", errors, checked, WORDS);
            $fatal(1);
        end
        $display("PASS sdram icarus: %0d words written and read back", WORDS);
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL sdram icarus: time-out");
        $fatal(1);
    end

endmodule
