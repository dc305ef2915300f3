// Management side of the PHYs on one MDC/MDIO bus (clause 22)
module mdio_phy #(
    parameter int SIDE          = 0,
    parameter int FIRST_ADDRESS = 0,
    parameter int PHYS          = 4
) (
    input logic mdc,
    inout wire  mdio
);

    timeunit 1ns;
    timeprecision 1ps;

    // The PHY launches read data this long after the rising MDC edge
    localparam realtime DRIVE_DELAY = 20.0;

    logic drive = 1'b0;
    logic value = 1'b1;

    // The testbench's net is tri1, which stands for the board pull-up
    assign mdio = drive ? value : 1'bz;

    logic [15:0] registers [PHYS][32];

    initial begin
        for (int phy = 0; phy < PHYS; phy++)
            for (int register = 0; register < 32; register++)
                registers[phy][register] = 16'h8000 | 16'(SIDE << 13) | 16'((FIRST_ADDRESS + phy) << 8)
                                           | 16'(register << 3) | 16'h0005;
    end

    int log_fd;

    initial log_fd = tb_pkg::open_log($sformatf("mdio%0d.log", SIDE));

    // Frame decode on rising MDC edges
    typedef enum {PREAMBLE, START, COMMAND} state_e;

    state_e      state = PREAMBLE;
    int          ones = 0;
    int          position;
    logic [11:0] command;
    logic [1:0]  turnaround;
    logic [15:0] data;
    bit          ours;
    int          address;

    always @(posedge mdc) begin
        logic sample;
        sample = mdio;
        if (sample !== 1'b0 && sample !== 1'b1 && !drive)
            $fdisplay(log_fd, "mdio_error %0d %0d line reads %b", tb_pkg::to_ps($realtime), SIDE, sample);
        case (state)
            PREAMBLE: begin
                if (sample === 1'b1) begin
                    ones = ones + 1;
                end else begin
                    if (ones >= 32)
                        state = START;
                    else
                        $fdisplay(log_fd, "mdio_error %0d %0d start after %0d preamble ones",
                                  tb_pkg::to_ps($realtime), SIDE, ones);
                    ones = 0;
                end
            end
            START: begin
                if (sample === 1'b1) begin
                    state = COMMAND;
                    position = 0;
                end else begin
                    $fdisplay(log_fd, "mdio_error %0d %0d bad start bits", tb_pkg::to_ps($realtime), SIDE);
                    state = PREAMBLE;
                end
            end
            COMMAND: begin
                // 0-1 opcode, 2-6 PHY, 7-11 register, 12-13 turnaround, 14-29 data
                if (position < 12) begin
                    command = {command[10:0], sample};
                end else if (position < 14) begin
                    turnaround = {turnaround[0], sample};
                end else if (command[11:10] == 2'b01) begin
                    data = {data[14:0], sample};
                end
                address = int'(command[9:5]) - FIRST_ADDRESS;
                ours = address >= 0 && address < PHYS;

                // Read data, launched one edge ahead of the master's sample
                if (command[11:10] == 2'b10 && ours) begin
                    if (position == 12) begin
                        value <= #(DRIVE_DELAY) 1'b0;
                        drive <= #(DRIVE_DELAY) 1'b1;
                    end else if (position >= 13 && position <= 28) begin
                        value <= #(DRIVE_DELAY) registers[address][command[4:0]][28 - position];
                    end else if (position == 29) begin
                        drive <= #(DRIVE_DELAY) 1'b0;
                    end
                end

                if (position == 11 && command[11:10] != 2'b10 && command[11:10] != 2'b01) begin
                    $fdisplay(log_fd, "mdio_error %0d %0d opcode %b", tb_pkg::to_ps($realtime), SIDE,
                              command[11:10]);
                    state = PREAMBLE;
                end else if (position == 29) begin
                    if (command[11:10] == 2'b01) begin
                        if (turnaround != 2'b10)
                            $fdisplay(log_fd, "mdio_error %0d %0d write turnaround %b",
                                      tb_pkg::to_ps($realtime), SIDE, turnaround);
                        if (ours)
                            registers[address][command[4:0]] = data;
                        $fdisplay(log_fd, "mdio %0d %0d w %0d %0d %h", tb_pkg::to_ps($realtime), SIDE,
                                  command[9:5], command[4:0], data);
                    end else begin
                        $fdisplay(log_fd, "mdio %0d %0d r %0d %0d %s", tb_pkg::to_ps($realtime), SIDE,
                                  command[9:5], command[4:0],
                                  ours ? $sformatf("%h", registers[address][command[4:0]]) : "none");
                    end
                    state = PREAMBLE;
                end
                position = position + 1;
            end
        endcase
    end

endmodule
