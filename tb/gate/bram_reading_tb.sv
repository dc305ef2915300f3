// One RAM shape, behavioural against the Yosys-mapped netlist on the DP16KD model
module bram_reading_tb;

    localparam int WIDTH  = `BRAM_WIDTH;
    localparam int ADDR_W = `BRAM_ADDR_W;

    logic              wclk = 1'b0;
    logic              rclk = 1'b0;
    logic              we = 1'b0;
    logic              re = 1'b0;
    logic [ADDR_W-1:0] waddr = '0;
    logic [ADDR_W-1:0] raddr = '0;
    logic [WIDTH-1:0]  wdata = '0;
    logic [WIDTH-1:0]  rdata_model;
    logic [WIDTH-1:0]  rdata_gate;

    bram_shape #(.WIDTH(WIDTH), .ADDR_W(ADDR_W)) model (.*, .rdata(rdata_model));
    bram_shape_gate gate (.*, .rdata(rdata_gate));

    always #4000 wclk = !wclk;
    always #5150 rclk = !rclk;

    function automatic logic [WIDTH-1:0] random_word();
        logic [WIDTH-1:0] word;
        for (int i = 0; i < WIDTH; i++)
            word[i] = 1'($urandom_range(1));
        return word;
    endfunction

    // A read of an address written within the last 20 ns has no defined
    // result, so that read and the ones it leaves on the output are not compared.
    longint written_at [1 << ADDR_W];
    bit     filling = 1'b1;
    bit     clean   = 1'b0;
    int     compared = 0;
    int     errors   = 0;

    initial
        for (int a = 0; a < (1 << ADDR_W); a++)
            written_at[a] = -1_000_000;

    always @(posedge wclk) begin
        if (we)
            written_at[waddr] = $time;
        if (filling) begin
            we    <= 1'b1;
            waddr <= we ? waddr + 1'b1 : '0;
            if (we && waddr == '1)
                filling <= 1'b0;
        end else begin
            we    <= $urandom_range(1);
            waddr <= ADDR_W'($urandom());
        end
        wdata <= random_word();
    end

    longint            read_time = 0;
    logic [ADDR_W-1:0] read_addr = '0;
    bit                read_new  = 1'b0;

    always @(posedge rclk) begin
        if (re) begin
            read_time = $time;
            read_addr = raddr;
            read_new  = 1'b1;
        end
        re    <= $urandom_range(3) != 0;
        raddr <= ADDR_W'($urandom());
    end

    always @(negedge rclk) begin
        if (read_new)
            clean = written_at[read_addr] < read_time - 20_000;
        read_new = 1'b0;
        if (!filling && clean) begin
            compared++;
            if (rdata_model !== rdata_gate) begin
                errors++;
                if (errors <= 5)
                    $display("FAIL %0t ps: address %0d reads %h behavioural, %h on the mapped DP16KD",
                             $time, read_addr, rdata_model, rdata_gate);
            end
        end
    end

    initial begin
        #400_000_000;
        $display("bram_reading_tb: %0d reads compared, %0d differ", compared, errors);
        if (errors == 0 && compared > 10_000)
            $display("bram_reading_tb: PASS");
        $finish;
    end

endmodule
