Clock and reset plan
====================

The probe has thirteen clock domains: eight receive clocks from the PHYs, three
125 MHz outputs of one PLL, the bridge's 100 MHz clock and the internal
oscillator. A fourth PLL output, 3.2 ns later, drives only the SDRAM clock pin. No logic runs on a clock divided in the fabric, so slower rates
(MDC, the millisecond tick, the heartbeat windows) are made with clock enables.
Every transfer between two domains is built from the four modules in
``rtl/lib`` (async_fifo, toggle_sync, sync_bit, reset_sync), and each domain has its own reset, asserted asynchronously and
released on its own clock. What a reset of each domain does is given in the
Specification (section Resets of one domain).

Clocks
------

=============  ===========================================  ==============  ================  ==============================================
Clock          Source                                       Frequency       Buffer            Logic
=============  ===========================================  ==============  ================  ==============================================
rx_clk[0..7]   PHY RXC on a PCLKT pin of the PHY's bank     125 MHz         primary clock     receive MAC, stamp sampler, write side of the
               (banks 6 and 7 left, 3 and 2 right)                          net               header FIFO, capture and forward buffers
tx_clk         PLL CLKOP, also the PLL feedback             125 MHz         primary clock     transmit MACs, forward-buffer read sides
                                                                            net
core_clk       PLL CLKOS                                    125 MHz         primary clock     parsers, classifier, policer, distributor,
                                                                            net               time base, core registers
sdram_clk      PLL CLKOS2                                   125 MHz         primary clock     SDRAM controller, ring engine
                                                                            net
sdram_clk\_    PLL CLKOS3, two VCO cycles (3.2 ns) after    125 MHz         primary clock     SDRAM clock pin only (an ODDRX1F with
shift          sdram_clk                                                    net               constant data), no other logic
bridge_clk     bridge CLK on PCLKT1_0                       100 MHz         primary clock     control block, bridge protocol, register-bus
                                                                            net               master
osc_clk        OSCG, DIV = 128                              310 / 128 =     primary clock     safety monitor, watchdog, relay drives
                                                            2.42 MHz        net
ref_clk_25     board oscillator on ULC_GPLL0T_IN            25 MHz          dedicated PLL     PLL reference only
                                                                            input
=============  ===========================================  ==============  ================  ==============================================

The OSCG tolerance is taken as plus or minus 15 % (2.06 to 2.79 MHz). That is
our assumption until it is confirmed in the device data sheet, and every
osc_clk figure in the Specification is worked at both ends of it.

PLL
~~~

The EHXPLLL runs from the 25 MHz reference with its feedback on CLKOP.

=====================  ======  ======================================
Setting                Value   Result
=====================  ======  ======================================
CLKI_DIV               1       PFD at 25 MHz
CLKFB_DIV              5       CLKOP = 25 x 5 = 125 MHz
CLKOP_DIV              5       VCO = 125 x 5 = 625 MHz (400 to 800)
CLKOS_DIV, CLKOS2_DIV  5       125 MHz each
CLKOS3_DIV             5       125 MHz, the SDRAM clock pin
CPHASE, FPHASE         4, 0    CLKOP, CLKOS and CLKOS2 edge-aligned
CLKOS3_CPHASE          6       3.2 ns after the other outputs
=====================  ======  ======================================

``ecppll -i 25 -o 125 --clkout1 125 --clkout2 125`` proposes the same
dividers and reports a VCO of 625 MHz. The first three outputs are
edge-aligned, but every transfer between tx, core and sdram is still made
through a crossing, so their phase never matters. The SDRAM budget needs the
clock at the SDRAM pin 3.2 ns late, so that phase goes on CLKOS3, which drives
only the ODDRX1F of that pin. Read data is captured on sdram_clk itself, so no
internal path runs between two PLL outputs.

Global clocks
~~~~~~~~~~~~~

==============================  =====
Clock nets                      Count
==============================  =====
rx_clk[0..7]                    8
tx_clk, core_clk, sdram_clk     3
bridge_clk                      1
osc_clk                         1
sdram_clk_shift                 1
Total, of the device's 16       14
==============================  =====

The reference enters the PLL on its dedicated input and takes no global net.

Crossings
---------

Every crossing uses one of these mechanisms, and each has a bound on its routed
delays. Every synchronizer's first flop takes its input straight from a flop of
the source domain, or from the pin or PLL LOCK that the list below names, so
no glitch of logic can be sampled. ``flow/sync_sources.py`` checks that on the
synthesized netlist in CI.

The routed crossing check (``flow/crossing_report.py``, run by ``make pnr`` on
the committed seed) finds every path between two clocks in the routed design
and bounds it by the mechanism it ends on. Delays run from the launching clock
edge, so clock to Q is included, and clock insertion is not. Synchronizer
inputs are bounded as the table says. The bus bits of the five four-phase
handshakes (register bus and ring registers in both directions, and the
occupancy snapshot) must arrive before the request's least delay into its
first synchronizer flop plus two destination periods, less setup, because each
bus register loads on the second destination edge after the one that first
samples the request, and each source sets its bus no later than its request.
The RAM of a LUT-RAM FIFO (stamp FIFOs, verdict FIFOs and the ring engine's
request FIFO) must reach its read register within one read period, with the
write clock to output delay of the Project Trellis database, which nextpnr's
SDF lacks. reset_sync inputs are listed without a bound. Any other path
between two clocks fails the check. The figures of each run are in the grade 8
place-and-route run record.

=================  ==========================================================  ===============================================
Mechanism          Use                                                         Routed-delay bound
=================  ==========================================================  ===============================================
async_fifo         streams (gray pointers through two-flop synchronizers,      every pointer bit, from its flop to the first
                   flushed on both sides by either side's reset)               synchronizer flop, under the smaller clock
                                                                               period (8 ns). RAM write to read register of a
                                                                               LUT-RAM FIFO under one read period
toggle_sync        single events, at least three destination cycles apart      toggle flop to first synchronizer flop under
                                                                               one destination period
four-phase         register accesses and multi-bit snapshots (bus held         bus bits under the request's least delay plus
handshake          stable while the request is high)                           two destination periods. Request and
                                                                               acknowledge as for sync_bit
sync_bit           quasi-static bits and levels watched for a change           under one destination period. A quasi-static
                                                                               bus is used only after two equal samples
gray time count    8-bit gray count of core cycles, through sync_bit           bit skew within each copy under 4 ns. Per-bit
                                                                               delay difference between any two ports,
                                                                               receive clock insertion included, under 4 ns
reset_sync         reset asserted asynchronously, released on the second edge  release path timed as a path of the domain
=================  ==========================================================  ===============================================

A toggle carries only events spaced at least three destination cycles apart.
Transmit events are at most one per counter per frame, and frames are at least
16 byte times apart (1-byte runts with 8-byte gaps), so they meet the rule. The
watchdog kick meets it by merging kicks, as the Specification describes.

The list below names the RTL instance of every crossing.

===  ======================  ====================================  ==================  ============================================
No.  From, to                Signal                                Mechanism           RTL
===  ======================  ====================================  ==================  ============================================
1    rx_clk[n], core_clk     header FIFO, 512 x 36                 async_fifo          port_rx header_fifo
2    rx_clk[n], core_clk     capture buffer, 1,024 x 36, whole     record_fifo         port_rx capture_fifo (publish toggle and
                             records                               (pointer with       pointer_sync, taken_sync, read_pointer_sync,
                                                                   returned toggle)    read_reset_sync, write_hold_sync,
                                                                                       read_hold_sync)
3    rx_clk[n], tx_clk       forward buffer, 2,048 x 18            async_fifo          port_rx forward_fifo
4    core_clk, tx_clk        verdicts per direction, 8 x 13        async_fifo          port_tx verdict_fifo
5    core_clk, tx_clk        NOVERDICT_ACTION bit 0                sync_bit            port_tx noverdict_sync
6    tx_clk, core_clk        forwarded, rule drop, no verdict,     toggle_sync         port_tx forwarded_sync, rule_drop_sync,
                             transmit abort events                                     no_verdict_sync, tx_abort_sync
7    core_clk, rx_clk[n]     time count, one copy per side         gray time count     probe_top gray_left and gray_right, port_rx
                                                                                       gray_sync
8    rx_clk[n], core_clk     receive clock activity                sync_bit (level)    rx_clock_guard activity_sync
9    core_clk, rx_clk[n]     clock-loss and host reset hold        reset_sync          rx_clock_guard hold_sync
10   rx_clk[n], core_clk     receive domain in reset               sync_bit            rx_clock_guard state_sync
11   pin, core_clk           1PPS                                  sync_bit            time_base pps_synchronizer
12   bridge_clk, core_clk    bank in force                         sync_bit            probe_top active_bank_sync
13   core_clk, bridge_clk    bank in use, bank idle                sync_bit, two       host_block bank_sync
                                                                   equal samples
14   bridge_clk, core_clk    register bus                          four-phase          core_regs req_sync, host_block ack_sync
                                                                   handshake
15   core_clk, sdram_clk     ring registers                        four-phase          core_regs ring_cross_*, ring_registers
                                                                   handshake           request_sync; core_regs ring_ack_sync
16   core_clk, sdram_clk     records to the rings                  async_fifo          ring_engine capture_fifo
17   sdram_clk, core_clk     queue occupancy for random early      toggle with a bus   ring_engine occupancy snapshot,
                             drop                                  held 16 cycles      capture_core occupancy_sync
18   sdram_clk, bridge_clk   records to the host                   async_fifo          ring_engine record_fifo
19   bridge_clk, sdram_clk   read requests (queue and credit)      async_fifo          ring_engine request_fifo
20   bridge_clk, each        domain reset requests                 reset_sync          probe_top core_reset, tx_reset, sdram_reset,
     domain                                                                            rx_clock_guard hold_sync
21   each domain,            domain in reset (RESET_STATE)         sync_bit            host_block reset_state_sync
     bridge_clk
22   PLL LOCK, tx, core      lock lost                             reset_sync          probe_top core_reset, tx_reset, sdram_reset
     and sdram
23   PLL LOCK, osc_clk       lock lost                             sync_bit            safety_monitor level_sync
24   PLL LOCK, bridge_clk    lock state                            sync_bit            host_block lock_sync
25   bridge_clk, core_clk    configuration reset of the            reset_sync          host_block core_keep_reset
                             statistics epoch
26   core_clk, osc_clk       core heartbeat (time count bit 7)     sync_bit (level)    safety_monitor level_sync
27   bridge_clk, osc_clk     bridge heartbeat (counter bit 7)      sync_bit (level)    safety_monitor level_sync
28   bridge_clk, osc_clk     watchdog kick                         toggle, kicks       host_command kick merge, safety_monitor
                                                                   merged over 256     level_sync
                                                                   cycles
29   bridge_clk, osc_clk     WATCHDOG_TIMEOUT                      sync_bit, two       safety_monitor timeout_sync
                                                                   equal samples
30   bridge_clk, osc_clk     PAIR_ENABLE                           sync_bit per bit    safety_monitor enable_sync
31   osc_clk, bridge_clk     fault levels (the sticky              sync_bit            host_block fault_sync
                             FAULT_STATUS copy is kept in the
                             control block)
32   tx_clk, osc_clk         forwarding stall per direction        sync_bit            safety_monitor stall_sync
33   pin, core_clk           MDIO input                            sync_bit            mdio_master in_sync
34   tx_clk, rx_clk[n]       13-bit tx cycle count for start       gray count through  port_tx tx_time_gray, port_rx tx_time_sync
                             stamps                                sync_bit
35   rx_clk[n], tx_clk       start stamps, 16 x 13                 async_fifo          port_rx stamp_fifo
36   core_clk, tx_clk        event toggles' reset                  reset_sync          port_tx event_reset
37   tx_clk reset, tx_clk    tx reset seen by the transmit state   sync_bit            port_tx tx_rst_sync
                             machine
38   osc_clk, bridge_clk     relay drive state (RELAY_STATE)       sync_bit            host_block relay_sync
39   rx_clk[n] and sdram     capture buffer and capture FIFO       sync_bit            capture_core port_reset_sync,
     side, core_clk          in reset                                                  fifo_reset_sync
40   sdram reset, core_clk   SDRAM domain in reset for the ring    reset_sync and      core_regs sdram_catch, sdram_sync
                             registers                             sync_bit
41   rx_clk[n], core_clk     next frame number while the receive   sync_bit, two       port_rx rx_held_sync, next_no_sync
                             domain is held (capture flush)        equal samples
42   sdram_clk, bridge_clk   queues holding records, one level     sync_bit (level)    ring_engine ready_sync
                             per queue
===  ======================  ====================================  ==================  ============================================

The start-stamp count (row 34) must keep its bit skew under 8 ns, and 4 ns is
advised, so a stamp is never more than one count off. Row 6's toggles now take
their source-side reset from core_rst as well as their destination's, because
a toggle whose two sides reset apart gives a false event.

Pins that belong to a synchronous interface are not crossings. RGMII receive
data is sampled on its own rx_clk, transmit data leaves on tx_clk, and the
SDRAM and bridge pins are timed on sdram_clk and bridge_clk. Their budgets are
in the Pin and bank plan. PHY_RESET and the relay drives are flops of the
bridge and osc domains driving pins directly.

Resets
------

Each domain's reset comes out of one reset_sync in the top level and goes to
its units through copy flops that assert with it and release one cycle after
it. In the core domain every parser, every port pair's core side, the
classifier, the lookup slices, the ring engine's core side, the control block,
the safety monitor and the time base has a copy of its own, and the capture
core makes its own copies from the domain reset, one for each port reader and
one for each of its other parts. Every copy of a domain releases on the same
edge, and no reset net has to reach every corner of the die in one cycle. The
RESET_STATE bits and the register fabric's IN_RESET answers follow the copies.

==========================  ===============================  ===============================================  ============================================
Source                      Domains                          Assertion                                        Release
==========================  ===============================  ===============================================  ============================================
Configuration               every domain, the control        end of configuration (flops start at their       bridge and osc after four cycles of their own
                            block included                   initial values, and a 4-bit shift register       clock, tx, core and sdram when the PLL locks,
                                                             per clock holds bridge and osc, and each rx      each rx after its clock has run 1,024 cycles
                                                             hold synchronizer starts set)
PLL lock lost               tx, core, sdram                  asynchronously, as LOCK falls                    two cycles of each clock after LOCK rises,
                                                                                                              with no host action
Host pulse (RESET_PULSE)    one of core, tx, sdram,          after the write's response is queued, for 64     two cycles of the domain's clock after the
                            rx 0 to 7                        bridge_clk cycles                                pulse, for rx after 1,024 rx_clk cycles
Receive clock loss          rx n                             activity detector in core_clk, within 32 core    after the clock has run 1,024 rx_clk cycles
                                                             cycles (16 quiet cycles after the synchronizer)
FIFO side reset             both sides of one FIFO           either side's reset, through a reset_sync on     each side on its own clock
                                                             each side inside async_fifo
==========================  ===============================  ===============================================  ============================================

No host pulse reaches the bridge or osc domain, because the control block and
the safety monitor must outlive every other reset. RESET_STATE shows a domain in
reset from the pulse until the domain's own release has been seen in
bridge_clk, so an access issued once the bit reads zero finds the domain
running.

The PHY reset pins (PHY_RESET) are plain register outputs and reset no domain of
ours.

Open points
-----------

* Release after relock follows LOCK two cycles later. Whether LOCK can chatter
  while the loop settles, and whether a filter in osc_clk is needed before the
  release, is not yet settled.
* Whether nextpnr-ecp5 times the release of asynchronous resets (recovery and
  removal) has not been confirmed, so the reset_sync bound may be unchecked.
