I/O timing
==========

The probe has three source-synchronous or system-synchronous interfaces: eight
RGMII ports at 125 MHz, the USB 3 FIFO bridge at 100 MHz and the SDRAM, whose
budget is in the SDRAM document. This page gives the RGMII and bridge budgets at
speed grades 8 and 7, the cells we chose for them, and the offsets that the
receive clock insertion puts on stamps and on the 1PPS latch.

Where the delays come from
--------------------------

Every budget is referred to the device pins. Three sources feed it:

* The routed design. ``flow/pnr.sh`` writes an SDF for every seed, and
  ``flow/io_timing.py`` reads it with the routed JSON.
* Cell figures from the Trellis timing database for the speed grade (DDR
  register setup and hold, pad delays).
* Figures we cannot take from the open tools. These are marked assumed in the
  tables below, with their source.

Note that nextpnr-ecp5 cannot place an RGMII sampling point on its own. It gives
the primary clock network zero delay from the global buffer to every sink, and a
fixed 0.25 ns from a PCLK pin to its buffer. It does not time the pad into the
input DDR register (the IOLOGIC data input is ignored), and its DDR cells carry
placeholder figures (0.5 ns clock to output, 0.1 ns setup, no hold). The SDF of
a probe design with the real pins reads, for port 7::

    (INTERCONNECT rgmii_rxc\[7\]\$tr_io/O \$gbuf\$rgmii_rxc\[7\]\$TRELLIS_IO_IN/CLKI (250:250:250) ...)
    (INTERCONNECT \$gbuf\$rgmii_rxc\[7\]\$TRELLIS_IO_IN/CLKO rgmii_rxd\[28\]\$tr_io\$IOL/CLK (0:0:0) ...)
    (INTERCONNECT rgmii_rxd\[28\]\$tr_io/O rgmii_rxd\[28\]\$tr_io\$IOL/PADDI (50:50:50) ...)

So the routed figures are 0.25 ns from clock pin to DDR register and 0.05 ns
from data pin to DDR register on every port, at both grades. The real insertion
of a primary clock is several nanoseconds, which is why the receive budget
rests on the device's own pin-referred figures for the exact cell setup we use,
and the routed design is checked to have that setup.

RGMII receive
-------------

The PHYs run RGMII with internal delay, so RXD and RX_CTL arrive centred on RXC
at our pins. Each RXC sits on a PCLKT pin of its PHY's bank and drives its own
primary clock, and every data and control pin goes from its pad through an input
delay (DELAYG) into an IDDRX1F of the same I/O cell. The delay is 39 taps, the
count nextpnr writes for the device's SCLK_CENTERED mode, which is the mode the
device data sheet characterizes as a centred DDR input clocked from a PCLK pin
(GDDRX1_RX.SCLK.Centered).

Without the delay the sampling point moves out of the eye. The PHY guarantees
1.0 ns of data on either side of the RXC edge, while the clock reaches the DDR
register through the clock tree, a few nanoseconds after the data. The rising
edge then samples the data near the end of the nibble or already in the falling
nibble, which is a hold failure at the pins. The data sheet's hold figure for a
plain input register on a primary clock (assumed 2.7 ns at grade 8 and 3.0 ns
at grade 7) is larger than the whole 2.0 ns window the PHY offers.

=========================================  ========  ========  =========================================
Term, ns                                   Grade 8   Grade 7   Source
=========================================  ========  ========  =========================================
Data valid before RXC at our pins          1.00      1.00      PHY, RGMII v2.0 TsetupR (assumed)
Data valid after RXC at our pins           1.00      1.00      PHY, RGMII v2.0 TholdR (assumed)
Trace mismatch within the group            0.05      0.05      board (assumed)
Setup needed at the pins                   0.52      0.52      device, GDDRX1_RX.SCLK.Centered (assumed)
Hold needed at the pins                    0.52      0.52      device, GDDRX1_RX.SCLK.Centered (assumed)
Setup margin                               0.43      0.43      1.00 - 0.05 - 0.52
Hold margin                                0.43      0.43      1.00 - 0.05 - 0.52
=========================================  ========  ========  =========================================

The same figures hold for every port, because every port has the same cell
setup. The device figure is taken as the same at both grades until the data sheet
is checked. The Trellis figures for the cells themselves change little between
the grades (IDDRX1F setup 0.305 and 0.353 ns, hold 0.197 and 0.215 ns, pad to
input 0.83 to 0.88 and 0.86 to 0.94 ns), but they cannot close the budget alone
because the clock tree is missing from them.

``flow/io_timing.py`` fails when any of these is not so in the routed design:
each receive clock pin drives exactly one global buffer, each receive data and
control pin feeds an IOLOGIC in IDDRX1 mode straight from its pad, the input
delay is 39 taps, and the IOLOGIC is clocked by its own port's buffer.

RGMII transmit
--------------

The PHYs add the transmit clock delay themselves, so we send TXC edge-aligned
with TXD and TX_CTL. All twelve transmit pins of a port leave through ODDRX1F
cells on tx_clk, TXC being an ODDRX1F that sends 1 then 0, with no output delay
and the fast slew rate. The clock and the data then share one clock tree, one
cell type and one output buffer type, so their skew at the pins is the device's
aligned-output figure.

=========================================  ========  ========  =========================================
Term, ns                                   Grade 8   Grade 7   Source
=========================================  ========  ========  =========================================
Skew the PHY accepts, either sign          0.50      0.50      PHY, RGMII v2.0 TskewT (assumed)
Data skew to clock at our pins             0.30      0.30      device, GDDRX1_TX.SCLK.Aligned (assumed)
Trace mismatch within the group            0.05      0.05      board (assumed)
Margin, either sign                        0.15      0.15      0.50 - 0.30 - 0.05
=========================================  ========  ========  =========================================

The Trellis figures agree that the cells add almost nothing: ODDRX1F clock to
pad output is 0.739 to 0.743 ns at grade 8 and 0.861 to 0.865 ns at grade 7,
and the LVCMOS25 output buffer varies by 0.03 ns. The check fails when a
transmit pin has no ODDRX1F, has an output delay, or when the pins of one port
are launched from more than one clock.

Bridge
------

The bridge chip drives bridge_clk, which reaches our registers through a PCLKT
pin and a primary clock. Every bridge input is taken in its I/O cell through a
59-tap input delay (the count nextpnr writes for SCLK_ZEROHOLD), and every
output, tristate control included, leaves from its I/O cell
(rtl/host/bridge_pins.sv). The routed part of each pin path disappears, and the
margins rest on the chip's figures and the device's I/O register figures.

================================================  ===========  ===========  ==========================================
Term, ns                                          Grade 8      Grade 7      Source
================================================  ===========  ===========  ==========================================
Period                                            10.0         10.0         interface
Bridge output valid after its clock               1.0-7.0      1.0-7.0      bridge chip (assumed)
Bridge input setup, hold                          1.0, 0.0     1.0, 0.0     bridge chip (assumed)
Clock and data trace difference                   0.3          0.3          board (assumed)
Input register with data delay, setup and hold    1.20, 0.0    1.33, 0.0    device data sheet (assumed)
Output register, clock to IOLDO                   1.018        1.109        Trellis
Tristate register, clock to IOLTO                 0.763        0.898        Trellis
LVCMOS33 tristate to pad                          2.11-2.54    2.16-2.78    Trellis
Input setup and hold margin                       1.50, 0.70   1.37, 0.70   routed real-pin design, seeds 1 and 2
Output setup and hold margin, worst               1.84, 3.99   1.17, 4.16   routed real-pin design, seeds 1 and 2
================================================  ===========  ===========  ==========================================

Note that the input hold depends on the data-sheet figure alone. With the clock
insertion range derived above and a 25 ps tap, hold would be -0.7 ns, so this
figure must be confirmed in the device data sheet.

Because txe_n can only be taken in its I/O cell, its answer to a word reaches
the fabric two edges after the word was offered. The bridge pins also sit on
the top (banks 0 and 1) and the bottom (banks 4 and 8) of the die, so a path
from a pin register on one edge to a pin register on the other needs about
8.6 ns of routing at grade 8 and 10.1 ns at grade 7. We keep every such path at
least one fabric register away from both pin registers. A word is offered in
every other cycle at most, and wr_n, placed next to txe_n, withholds the offer
that follows a refusal. The data pins show the next word speculatively, picked
from a three-word window by registers two stages away from txe_n, and a refused
word is offered again two offers later. The strobes are decoded from the
registered bus state, and the bus enable and the data pick are registered once
per pin. The probe sends at most one word every two cycles (1.6 Gb/s), which
carries the 1.2 Gb/s of records while the chip rarely refuses a word.

========================================  =========  =========
Worst path, ns (seeds 1 and 2)            Grade 8    Grade 7
========================================  =========  =========
txe_n register to wr_n                    5.2-5.5    5.8-5.9
any register to data and byte enables     5.7-5.9    6.9
any register to the tristate registers    4.3-4.5    4.9
any register to oe_n and rd_n             4.2-4.9    4.8-5.2
input registers to the fabric             3.8-5.1    4.1-5.6
========================================  =========  =========

Stamp and 1PPS offsets
----------------------

A frame's stamp is the time of the core cycle count that the port's time-count
synchronizer holds when the receive logic sees the SFD. We take the reference
instant as the start of the first byte after the SFD at the receive pins, 6 ns
after the RXC edge at the centre of the SFD's first nibble (call that edge t0).

The SFD's nibbles reach the IDDRX1F at t0 + I and t0 + I + 4, where I is the
receive clock insertion from pin to register. They come out of the cell on the
next rising edge, rx_byte takes them one edge later, at t0 + I + 16, and on that
same edge the first synchronizer flop samples the time count that the count
copy near the ports launched. The sampled count k was launched on core edge
k + 1 and seen after d, the routed count path, so the core edge of count k lies
8 to 16 ns before the sample, less d. The stamp therefore falls at

    t0 + I - d + u, with u between 0 and 8 ns

which is I - d - 6 + u from the reference instant. With the assumed insertion
(1.2 to 3.3 ns at grade 8) and the routed count path (0.99 to 2.19 ns on seed 1
of the last grade 8 run), I - d lies between -1.0 and 2.3 ns. The constant part
of the offset (u at its mean of 4 ns) is -3.0 to +0.3 ns, and the quantization
adds 0 to 8 ns on top. The "about 24 ns early" that the time history mentions is
measured from the cycle in which the SFD is seen, not from the pins. Relative to
the pins no correction is needed, because the constant part is well under one
count, and we only ask that the reference instant be stated.

The 1PPS input passes a two-flop synchronizer and an edge detector in core_clk.
Here the time of a core edge is the value that the time base takes on at that
edge. For a pin edge at T, let r be the pad and routed delay from the pin to
the first flop, less the core clock insertion, and u the wait from T + r to the
next core edge (0 to 8 ns). The first flop takes the level at E = T + r + u and
the second flop at E + 8. The edge detector is then high for one cycle, and at
E + 16 TB_PPS_SEC and TB_PPS_NS take the time of the edge at E + 8. TB_PPS
therefore reads the time of an instant 8 + r + u after the pin edge. On seed 1
of grade 8 run 6 the path had 0.9 ns of pad and 3.9 ns of routing. The PLL
feedback through tx_clk removes part of the core clock insertion, and taking r
as the whole 4.8 ns puts the latch 12.8 to 20.8 ns late.

An armed alignment zeroes the nanoseconds at E + 16, so the local second starts
16 + r + u after the pin edge, which is 20.8 to 28.8 ns late on that seed and
about 24.8 ns on average. The time base should load 24 ns instead of zero on an
armed edge, which leaves the average error at r - 4 ns (about 0.8 ns on that
seed) and the spread at plus or minus 4 ns. The TB_PPS latch can stay as it is,
since the host's servo takes its fixed part.

What is not checked
-------------------

* Every device, PHY, bridge and board figure above is assumed. The device
  figures in particular should be read from the ECP5 family data sheet,
  External Switching Characteristics, before the pinout is frozen.
* The 25 ps tap of the input delay is not used in any margin, because the
  device figure for SCLK_CENTERED already includes the delay.
* No simulation exercises the delay. The model in ``tb/models/ecp5_delay.sv``
  gives 39 taps of 25 ps in Icarus and none in Verilator.
