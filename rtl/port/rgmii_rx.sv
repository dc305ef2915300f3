// RGMII receive pins to one byte per rx_clk cycle
module rgmii_rx (
    input  logic       rxc,
    input  logic       rx_ctl,
    input  logic [3:0] rxd,
    output logic       rx_dv,
    output logic       rx_er,
    output logic [7:0] rx_byte
);

    logic [3:0] data_delayed;
    logic       ctl_delayed;
    logic [3:0] data_rise;
    logic [3:0] data_fall;
    logic       ctl_rise;
    logic       ctl_fall;

    // Input delay
    // The PHY centres the data on RXC at the pins, but RXC reaches the DDR
    // registers only after the primary clock tree, which would put the sampling
    // point past the end of the nibble. We delay every input by the tap count
    // that nextpnr writes for the device's SCLK_CENTERED mode. The count is
    // given as a user value because nextpnr lets any integer DEL_VALUE, such as
    // the default that synthesis passes on, override a named mode.
    localparam int CENTERED_TAPS = 39;

    for (genvar i = 0; i < 4; i++) begin : g_data
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CENTERED_TAPS)) data_delay (
            .A(rxd[i]), .Z(data_delayed[i])
        );

        IDDRX1F data_ddr (
            .D(data_delayed[i]), .SCLK(rxc), .RST(1'b0), .Q0(data_rise[i]), .Q1(data_fall[i])
        );
    end

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CENTERED_TAPS)) ctl_delay (
        .A(rx_ctl), .Z(ctl_delayed)
    );

    IDDRX1F ctl_ddr (
        .D(ctl_delayed), .SCLK(rxc), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall)
    );

    always_ff @(posedge rxc) begin
        rx_dv   <= ctl_rise;
        rx_er   <= ctl_rise ^ ctl_fall;
        rx_byte <= {data_fall, data_rise};
    end

endmodule
