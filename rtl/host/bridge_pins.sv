// Bridge pins, with every input, output and tristate register in its own I/O cell
module bridge_pins (
    input  logic        bridge_clk,

    inout  wire  [31:0] bridge_data,
    inout  wire  [3:0]  bridge_be,
    input  logic        bridge_rxf_n,
    input  logic        bridge_txe_n,
    output logic        bridge_oe_n,
    output logic        bridge_rd_n,
    output logic        bridge_wr_n,

    output logic [31:0] link_data_in,
    output logic [3:0]  link_be_in,
    output logic        link_rxf_n,
    output logic        link_txe_n,
    input  logic [31:0] link_data_out,
    input  logic [3:0]  link_be_out,
    input  logic        link_data_oe,
    input  logic        link_oe_n,
    input  logic        link_rd_n,
    input  logic        link_wr_n
);

    // The bridge chip's outputs can settle as late as 7 ns after its clock, so
    // an input has no time for fabric routing and is taken in its I/O cell.
    // The clock reaches that register well after the pin, which would fail
    // hold, so every input passes the fixed delay that nextpnr writes for the
    // device's SCLK_ZEROHOLD mode. The count is given as a user value, since
    // any integer DEL_VALUE overrides a named mode in nextpnr.
    localparam int ZEROHOLD_TAPS = 59;

    // The registers have no reset, because the input, output and tristate
    // registers of one I/O cell share a single set/reset line. Each powers up
    // inactive (released, or high for the strobes), as do the fabric release
    // copies, and host_link holds every value it hands us inactive while it
    // is in reset.

    // Bus release. link_data_oe comes a cycle ahead of the data and is
    // registered once more in the fabric, in a copy for every pin, because
    // the pins sit on the top and bottom edges and one register cannot be
    // near both. The keep stops synthesis from merging the copies.
    logic [35:0] release_pin;

    for (genvar i = 0; i < 36; i++) begin : g_release
        logic released;

        initial released = 1'b1;

        (* keep *)
        always_ff @(posedge bridge_clk) released <= !link_data_oe;

        assign release_pin[i] = released;
    end

    // Data and byte enables
    logic [35:0] bus_in;
    logic [35:0] bus_out;

    assign bus_out = {link_be_out, link_data_out};

    for (genvar i = 0; i < 36; i++) begin : g_bus
        logic pad_in;
        logic delayed;
        logic pad_out;
        logic tristate;

        if (i < 32) begin : g_data
            BB pad (.I(pad_out), .T(tristate), .O(pad_in), .B(bridge_data[i]));
        end else begin : g_be
            BB pad (.I(pad_out), .T(tristate), .O(pad_in), .B(bridge_be[i - 32]));
        end

        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(ZEROHOLD_TAPS)) input_delay (.A(pad_in), .Z(delayed));

        IFS1P3DX capture (.D(delayed), .SP(1'b1), .SCLK(bridge_clk), .CD(1'b0), .Q(bus_in[i]));
        OFS1P3DX launch (.D(bus_out[i]), .SP(1'b1), .SCLK(bridge_clk), .CD(1'b0), .Q(pad_out));
        OFS1P3BX turn (.D(release_pin[i]), .SP(1'b1), .SCLK(bridge_clk), .PD(1'b0), .Q(tristate));
    end

    assign {link_be_in, link_data_in} = bus_in;

    // Flags from the chip
    logic rxf_delayed;
    logic txe_delayed;

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(ZEROHOLD_TAPS)) rxf_delay (.A(bridge_rxf_n), .Z(rxf_delayed));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(ZEROHOLD_TAPS)) txe_delay (.A(bridge_txe_n), .Z(txe_delayed));

    IFS1P3BX rxf_capture (.D(rxf_delayed), .SP(1'b1), .SCLK(bridge_clk), .PD(1'b0), .Q(link_rxf_n));
    IFS1P3BX txe_capture (.D(txe_delayed), .SP(1'b1), .SCLK(bridge_clk), .PD(1'b0), .Q(link_txe_n));

    // Strobes to the chip
    OFS1P3BX oe_launch (.D(link_oe_n), .SP(1'b1), .SCLK(bridge_clk), .PD(1'b0), .Q(bridge_oe_n));
    OFS1P3BX rd_launch (.D(link_rd_n), .SP(1'b1), .SCLK(bridge_clk), .PD(1'b0), .Q(bridge_rd_n));
    OFS1P3BX wr_launch (.D(link_wr_n), .SP(1'b1), .SCLK(bridge_clk), .PD(1'b0), .Q(bridge_wr_n));

endmodule
