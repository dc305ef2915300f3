Pin and bank plan
=================

The board fixes the sides. The eight PHYs sit on the left and right edges at
2.5 V, two per bank, and the SDRAM and the USB bridge share the top and bottom
banks at 3.3 V. Every pin below was taken from the Trellis package database for
the LFE5U-85F in CABGA554 by ``flow/pinplan.py``, which writes both the LPF
(``constraints/probe.lpf``) and the table at the end of this page. The pin
check (``flow/check_pins.py``, run by ``make pins`` and before every place and
route) reads the LPF back against the synthesized top level.

Banks
-----

=====  ======  =====  ====  ====  =================================================
Bank   Side    VCCIO  Pins  Used  Use
=====  ======  =====  ====  ====  =================================================
6      left    2.5 V  48    24    PHY 0 and 1
7      left    2.5 V  32    31    PHY 2 and 3, MDC/MDIO/reset of the left side,
                                  relays 0 and 1, 25 MHz reference, 1PPS
3      right   2.5 V  48    24    PHY 4 and 5
2      right   2.5 V  32    29    PHY 6 and 7, MDC/MDIO/reset of the right side,
                                  relays 2 and 3
0      top     3.3 V  32    32    SDRAM
1      top     3.3 V  40    40    SDRAM (21), bridge clock, control, byte enables,
                                  data 7:0 and data 31 (19)
4      bottom  3.3 V  14    14    bridge data 21:8
8      bottom  3.3 V  13    10    bridge data 30:22 and the bridge reset, SPI boot
                                  pins left free
=====  ======  =====  ====  ====  =================================================

Each RGMII port takes 12 pins (RXC, RX_CTL, RXD[3:0], TXC, TX_CTL, TXD[3:0]).
RXC of port n sits on a PCLKT pin of its PHY's bank, so every receive clock
enters a primary clock net without fabric routing. The bridge clock sits on
PCLKT1_0 and the 25 MHz reference on the dedicated input of the upper-left PLL
(ULC_GPLL0T_IN).

Pin AD3 in bank 8 sits in the device's only SPICB0 tile, for which the Trellis
database has no I/O logic bits, so ecppack cannot pack an input or output
register or a delay there. The plan gives it the bridge reset, which is a
constant driven from the fabric, and the pin check fails any other port on
it. Bridge data bit 31 takes the reset's place in bank 1.

3.3 V pin count
---------------

The SDRAM needs 53 pins: CLK, CKE, CS#, RAS#, CAS#, WE#, BA[1:0], A[11:0],
DQ[31:0] and one DQM for all four byte lanes. The bridge needs 43: CLK,
DATA[31:0], BE[3:0], TXE#, RXF#, WR#, RD#, OE# and RESET#. The four 3.3 V banks
hold 32 + 40 + 14 + 13 = 99 pins, and bank 8 gives three of them (MOSI, MISO and
CSSPIN) to the configuration flash, which leaves 96. So 53 + 43 = 96 uses every
usable 3.3 V pin. A DQM per byte lane would need three more, which is why the
lanes share one. SIWU#, WAKEUP# and the bridge GPIOs are strapped on the board.

Spare pins
----------

The package has 259 user pins. The plan uses 204 and reserves 3, so our list
leaves 52 spare, all in the side banks. The board's own figure is about 37
spare, and that external figure is the one we keep: the difference (PHY
interrupts, relay position sense, LEDs) must be placed in the side banks, and
nothing new fits at 3.3 V.

Board facts to confirm
----------------------

These are assumptions of the pinout, to be confirmed against the board before
the pinout is frozen:

- The SDRAM's four DQM inputs are tied to one FPGA pin.
- SIWU#, WAKEUP# and GPIO of the bridge are strapped.
- Bank 8's dual-purpose pins (D2 to D7, CS1N, SN, DOUT and WRITEN) are free for
  user I/O once the device is configured from SPI flash.

I/O standards
-------------

Side banks use LVCMOS25 and top and bottom banks LVCMOS33. RGMII transmit and
SDRAM outputs use the fast slew rate. The relay drives are active low with a
board pull-up, so an unconfigured device leaves every relay released (bypass).

Pin check
---------

The check fails when a top-level port has no pin, a pin is outside the package
or used twice, an I/O standard disagrees with its bank's VCCIO, a bank mixes
voltages, a receive or bridge clock is off a PCLKT pin, the reference is off a
PLL input, a clock has no FREQUENCY, a port sits on a reserved SPI pin, or an
LPF line cannot be parsed. Its tests (``tests/python/test_pins.py``) run it on
the committed LPF and on four broken copies, each of which must fail.

Pin table
---------

.. include:: pin_table.rst
