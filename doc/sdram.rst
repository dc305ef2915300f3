SDRAM
=====

The SDRAM controller (``sdram_ctrl``) runs in sdram_clk at 125 MHz and serves
the ring engine, which writes records into the queue rings and reads them back
for the host. Writes and reads wait in their own 64-word FIFOs and the controller
serves one direction at a time in batches of up to 64 words, so the bus turns
round rarely. Each of the four banks keeps its row open until another row of
that bank is wanted or a refresh closes all of them. The rings write and read
their pages in order, so most words land in a row that is already open, and
consecutive words ride on one burst of eight. The pins are registered in the
I/O cells, the clock sent to the part is a second PLL output 3.2 ns behind
sdram_clk, and read data is taken on the rising edge of sdram_clk.

The part is 8M x 32 SDR SDRAM (4 banks of 4,096 rows of 512 columns). The
Specification (section Capture queues and SDRAM) sets the bandwidth and the
batching rule, and the Capture queues document gives the ring protocol above
this controller.

Address map
-----------

Word addresses are 23 bits wide, as the ring engine uses them (page 9 bits,
offset 14 bits). The controller splits them as follows.

=========  ======  =============================================================
Bits       Field   Note
=========  ======  =============================================================
22:11      row     the upper 12 bits of the page and offset
10:9       bank    consecutive 512-word rows of one page fall in consecutive banks
8:0        column  a row holds 512 words, so a 64 KB page spans 32 rows
=========  ======  =============================================================

Ports
-----

All ports are on sdram_clk except the two clock inputs. A transfer on a
valid/ready pair happens in a cycle where both are high.

===================  =====  =====  ===============================================================
Port                 Dir    Width  Meaning
===================  =====  =====  ===============================================================
sdram_clk            in     1      controller clock, PLL CLKOS2, 125 MHz
sdram_clk_shift      in     1      PLL CLKOS3, 125 MHz, 3.2 ns after sdram_clk, for the clock pin
sdram_rst            in     1      active high, asserted asynchronously, released on sdram_clk
wr_valid             in     1      write word offered
wr_ready             out    1      write word taken when both are high. Low while in reset and
                                   until init_done
wr_addr              in     23     word address
wr_data              in     32     data, all four bytes written
wr_last              in     1      tag, returned as wr_done_last
wr_done              out    1      one pulse per written word, in acceptance order
wr_done_last         out    1      wr_last of the word that wr_done reports
rd_valid             in     1      read offered
rd_ready             out    1      read taken when both are high. Low while in reset and until
                                   init_done
rd_addr              in     23     word address
rd_tag               in     16     tag, returned with the data
rd_data_valid        out    1      one pulse per read word, in acceptance order
rd_data              out    32     data
rd_data_tag          out    16     rd_tag of that read
init_done            out    1      high once the power-up sequence has ended
ram_clk              out    1      SDRAM CLK
ram_cke              out    1      SDRAM CKE
ram_cs_n             out    1      SDRAM CS#
ram_ras_n            out    1      SDRAM RAS#
ram_cas_n            out    1      SDRAM CAS#
ram_we_n             out    1      SDRAM WE#
ram_ba               out    2      SDRAM BA[1:0]
ram_a                out    12     SDRAM A[11:0]
ram_dqm              out    1      the one DQM pin shared by all four byte lanes
ram_dq               inout  32     SDRAM DQ[31:0]
===================  =====  =====  ===============================================================

wr_done is asserted in the cycle in which the word's data register is loaded.
Any read accepted from that cycle on reaches the pins later, so it returns the
new data, and the ring engine may publish a record on the wr_done of its last
word. Writes and reads are ordered within their own direction only. A read
accepted before a write to the same address may return either value, which the
rings never do because they read only published records.

Operation
---------

Batches
~~~~~~~

The controller serves the current direction until it has taken 64 words or its
FIFO is empty, and then looks at the other direction. The other direction gets
the bus once it holds a full batch (64 words), once its oldest word has waited
1,250 cycles (10 us), or at once when the current direction has nothing to do.
Otherwise the current direction simply starts another batch. With capture
running at 1.2 Gb/s and the host reading a backlog, the reads therefore run in
long stretches and the writes come in full batches of 64 words, and a lone
record beside a busy read stream waits its 10 us and no longer.

Each FIFO entry carries the cycle it arrived in, so the age of the oldest word
is exact. The occupancy compared with 64 runs one cycle behind, which can only
let a batch run on into the next one.

Rows and bursts
~~~~~~~~~~~~~~~

The mode register sets a sequential burst of eight and CAS latency 3. A word
whose column follows the previous word's column within the same aligned group
of eight, one cycle after it, needs no command: it is the next beat of the
running burst. Any other word issues its own READ or WRITE. A write burst that
nobody continues has its remaining beats masked with DQM, and a read burst that
nobody continues is cut with BURST TERMINATE in the next free command slot, so
the bus is free early.

A word in the row of the word before it goes straight to its column command. A
word in another row waits one cycle while the bank table is looked up, then
takes a PRECHARGE of its bank if another row is open there and an ACTIVE. Row
commands are issued for the staged word only, so a row change costs the full
tRP and tRCD. On the rings this happens at a record that goes to another queue
and every 512 words within a page.

Command spacing
~~~~~~~~~~~~~~~

The figures are those of a common 8M x 32 part at CAS latency 3 (the -6 speed
class). We have not chosen the part, so every figure below is assumed and must
be checked against its data sheet.

================================  ==========  =========  ========================================
Rule                              Part        Cycles     Controller
================================  ==========  =========  ========================================
tRCD, ACTIVE to READ or WRITE     18 ns       3          T_RCD
tRP, PRECHARGE to ACTIVE          18 ns       3          T_RP
tRAS, ACTIVE to PRECHARGE         42 ns       6          T_RAS
tRC, ACTIVE to ACTIVE, one bank   60 ns       8          T_RC (always met by tRAS plus tRP)
tRRD, ACTIVE to ACTIVE            12 ns       2          T_RRD
tWR, last write data to PRE       2 clocks    2          T_WR
tRFC, REFRESH to any command      60 ns       8          T_RFC
tMRD, mode register to command    2 clocks    2          T_MRD
CAS latency                       3           3          CAS_LATENCY
Refresh                           4,096 per   every      REFRESH_CYCLES = 1,800 (14.4 us)
                                  64 ms       15.625 us
Power-up wait                     100 us      12,800     POWER_UP_CYCLES (102.4 us)
Initial refreshes                 8           8          INIT_REFRESHES
Last read beat to first write     (bus)       7          READ_TO_WRITE, see Bus turnaround
================================  ==========  =========  ========================================

Refresh
~~~~~~~

A timer raises a refresh request every 1,800 cycles. The request takes priority
over every word: no new column command starts, every bank is precharged as soon
as tRAS and tWR allow, and REFRESH follows tRP later. The wait from request to
REFRESH is at most about ten cycles (tRAS of a row just opened, then tRC), so
refreshes are never more than 1,810 cycles (14.5 us) apart against the part's
15.625 us, whatever the traffic. The unit testbench saw 14,440 ns at most over
210 refreshes.

Power-up and reset
~~~~~~~~~~~~~~~~~~

After sdram_rst is released the controller raises CKE and sends COMMAND
INHIBIT for 12,800 cycles, then PRECHARGE ALL, eight REFRESH commands tRFC
apart and LOAD MODE REGISTER (burst of eight, sequential, CAS latency 3, burst
writes), and raises init_done two cycles later. While sdram_rst is held CKE is
low, CS# and DQM are high and DQ is released, as the Specification requires
(section Resets of one domain, SDRAM). The pin registers sit in the I/O cells
and have no reset of their own, so the pins take these levels at the first
sdram_clk edge after sdram_rst rises. Every FIFO, open row and burst in flight
is dropped, no wr_done or read data comes out for words accepted before the
reset, and the ready outputs stay low until init_done, 103 us after release.

Bandwidth
---------

The peak is 32 bits at 125 MHz, 4.0 Gb/s, and writes plus reads must sustain
2.4 Gb/s (75 % of peak) with refresh included. Take reads draining a backlog
and writes at 1.2 Gb/s (0.3 words per cycle). A full write batch of 64 words
then comes every 213 cycles. The turn from reads to writes costs about 8 cycles
(BURST TERMINATE and seven cycles to the first write) and the turn back about 3
(the CAS latency of the first read). Two or three row changes per period cost
about 7 cycles each, and refresh takes under 1 %. That is about 12 % overhead,
or 88 % of peak. The unit testbench measured the figures below over 200,000
cycles (1.6 ms, 111 refreshes) after a 100,000-word backlog had been written.

=================================================  ================  ============
Measure                                            Target            Measured
=================================================  ================  ============
Writes, 8 queues, records of 20 to 384 words       1.2 Gb/s          1.200 Gb/s
Reads, from the backlog, as fast as accepted       whatever is left  2.318 Gb/s
Writes plus reads                                  2.4 Gb/s          3.518 Gb/s
Efficiency (share of the 4.0 Gb/s peak)            75 %              88.0 %
Lone record of 20 words beside busy reads          about 10 us       1,328 cycles
=================================================  ================  ============

Pins and I/O timing
-------------------

Every command, address, DQM and DQ output leaves through an ODDRX1F in its I/O
cell with both halves equal, which makes it a plain output register there. The
clock pin is an ODDRX1F on sdram_clk_shift with D0 high and D1 low, so the part
sees a rising edge 3.2 ns after the commands leave. Read data is captured by an
IDDRX1F on sdram_clk and only its rising-edge sample (Q0) is used. The DQ output
enable comes from a fabric flop, because the I/O cell's tristate register is not
among the cells the flow supports. It rises in the same register cycle as the
first write beat, so it reaches the pad about 4 ns ahead of that beat, and it is
held one cycle after the last beat.

We picked the 3.2 ns phase (CLKOS3_CPHASE 6, two VCO cycles of 1.6 ns) from the
arithmetic below. Command setup at the part grows with the phase and read setup
at our capture edge shrinks with it. With the clock pin simply inverted (4.0 ns)
the read setup at grade 7 is -0.11 ns, and capture on the falling edge breaks
command hold. At 3.2 ns both grades close with every term positive.

Sources of the figures
~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 times the fabric side only. It gives the global clock network zero
delay and does not time pads, so the pad side comes from the Trellis timing
database for the speed grade. ``tb/unit/sdram/io_timing.sh`` places the
controller alone on its real pins (``constraints/probe.lpf``), checks that all 53
pin registers are in their I/O cells and prints both sets of figures.

==========================================  ===============  ===============  ===============================
Figure, ns                                  Grade 8          Grade 7          Source
==========================================  ===============  ===============  ===============================
ODDRX1F clock to output                     0.739 to 0.743   0.861 to 0.865   Trellis database
LVCMOS33 output buffer                      1.819 to 2.193   1.903 to 2.433   Trellis database
Clock to pad, tCO                           2.558 to 2.936   2.764 to 3.298   sum of the two above
LVCMOS33 tristate enable to pad             2.113 to 2.542   2.158 to 2.783   Trellis database
LVCMOS33 input buffer                       0.921 to 0.970   0.956 to 1.055   Trellis database
IDDRX1F setup, hold                         0.305, 0.197     0.353, 0.215     Trellis database
Output enable flop to tristate control      4.27 (max)       4.10 (max)       nextpnr, placed on the real pins
Output enable, fastest                      0.58             0.58             assumed (flop and one LUT)
Board flight, every line, each way          0.5 to 0.8       0.5 to 0.8       assumed (7 to 12 cm)
Clock uncertainty                           0.4              0.4              assumed (CLKOS2 to CLKOS3 skew,
                                                                              jitter, I/O cell clock skew)
tIS, tDS / tIH, tDH                         1.5 / 0.8        1.5 / 0.8        assumed part figure
tAC / tOH (CAS latency 3)                   5.4 / 2.5        5.4 / 2.5        assumed part figure
tHZ / tLZ                                   5.4 / 1.0        5.4 / 1.0        assumed part figure
==========================================  ===============  ===============  ===============================

Both clocks reach their I/O cells through global nets, so the insertion delay
that nextpnr leaves out is common to the launch and to the clock pin, and only
its difference between the two nets enters the budget (in the clock
uncertainty).

Commands and write data at the part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command leaves at sdram_clk edge 0 and is sampled at the part's clock edge
that CLKOS3 launched at 3.2 ns. The next command leaves at 8 ns.

==========================================================  =======  =======
Term, ns                                                    Grade 8  Grade 7
==========================================================  =======  =======
Clock edge at the part, earliest: 3.2 + tCO min + 0.5       6.258    6.464
Command settled at the part, latest: tCO max + 0.8          3.736    4.098
Setup slack: difference less tIS and uncertainty            0.622    0.466
Next command at the part, earliest: 8 + tCO min + 0.5       11.058   11.264
Clock edge at the part, latest: 3.2 + tCO max + 0.8         6.936    7.298
Hold slack: difference less tIH and uncertainty             2.922    2.766
==========================================================  =======  =======

Write data leaves through the same cells and meets the same figures (tDS and tDH
equal tIS and tIH).

Read data at the FPGA
~~~~~~~~~~~~~~~~~~~~~

A READ leaves at edge 0 and the part returns the beat three of its clock edges
later. The beat is driven tAC after the part's second edge and held tOH after
its third, and we capture it at sdram_clk edge 32 ns. The latest arrival is
3.2 + tCO max + 0.8 + 16 + tAC + 0.8 + input buffer max, and the earliest change
is 3.2 + tCO min + 0.5 + 24 + tOH + 0.5 + input buffer min.

=============================================================  =======  =======
Term, ns                                                       Grade 8  Grade 7
=============================================================  =======  =======
Data valid at the IDDRX1F, latest                              30.106   30.553
Setup slack: 32 less that, IDDRX1F setup and uncertainty       1.189    0.694
Data changes at the IDDRX1F, earliest                          34.179   34.420
Hold slack: that less 32, IDDRX1F hold and uncertainty         1.582    1.805
=============================================================  =======  =======

The sample appears on Q0 at the next edge and is registered once more in the
fabric, so read data leaves the controller seven cycles after its READ command
is registered (CAS latency plus four).

Bus turnaround
~~~~~~~~~~~~~~

Times are from the sdram_clk edge that opens the register cycle of the last read
beat (s), the last write beat (w) or the first write beat (m).

==========================================================  =======  =======
Term, ns                                                    Grade 8  Grade 7
==========================================================  =======  =======
Part releases DQ after the last read beat, at our pad       45.14    45.50
Our output enable at the pad (7 cycles later), earliest     58.69    58.74
Margin, read to write                                       13.56    13.24
Last write beat needed at the part until (tDH)              15.74    16.10
Our output enable falls at the part, earliest               19.19    19.24
Margin, end of write                                        3.46     3.14
First write beat sampled less tDS, earliest                 12.76    12.96
Our output enable on at the pad, latest                     6.81     6.88
Margin, start of write                                      5.95     6.08
Our output released at the part, latest (READ right after)  23.61    23.68
Part starts driving (tLZ after its second edge), earliest   39.26    39.46
Margin, write to read                                       15.65    15.78
==========================================================  =======  =======

The seven cycles from the last read beat to the first write (READ_TO_WRITE)
leave a wide margin. Six would still leave 5.5 ns, and the extra cycle costs
less than 0.5 % of the bandwidth.

Simulation model
----------------

``sdram_model`` stands for the part in simulation. It keeps the data (an
associative array under Verilator, a flat array under Icarus), drives each read
beat tAC after the clock edge before the one it is sampled on and holds it tOH
after, and drives the inverse of a beat rather than X between beats, so that X
on DQ can only come from a second driver. Its parameters are the part figures
of the table above in nanoseconds (cycles for tWR and tMRD), plus T_BOARD (5.25
ns), which adds our output delay, the flight both ways and our input buffer to
the read data so that the pins can be wired straight to the controller. CKE
low is taken as the controller giving the part up: the contents and the mode
are lost and the whole power-up sequence is needed again.

Every check stops the simulation with ``$fatal`` and a message that names it.

===============================  ====================================================================
Check                            Fires on
===============================  ====================================================================
power-up                         any command within T_POWER_UP of CKE rising, a first command other
                                 than PRECHARGE ALL, LOAD MODE before INIT_REFRESHES refreshes,
                                 ACTIVE, READ or WRITE before the mode register is loaded
tRCD tRP tRAS tRC tRRD tRFC      the spacing in the command spacing table, in nanoseconds at the
                                 model's clock edges
tWR, tMRD                        the spacing in clocks, tWR from the last unmasked write beat
refresh interval                 more than T_REFRESH (15.625 us) between two refreshes once
                                 initialized
CAS latency                      a mode register whose CAS latency is not the part's
mode                             a burst that is not sequential 1, 2, 4 or 8
row not open                     READ or WRITE to a bank with no open row, ACTIVE to an open bank,
                                 REFRESH or LOAD MODE with a bank open
bus turnaround                   X on DQ while the model drives it (DQ driven by both sides), WRITE
                                 while read beats are still due, a write beat with unknown data
command                          an unknown level on a command or address pin while CS# is low
===============================  ====================================================================

Verification
------------

``tb/unit/sdram/run.sh`` builds the controller, the I/O cell models and the SDRAM
model in Verilator and runs, in one simulation of about 370,000 cycles:

* Power-up, with both ready outputs checked low until init_done.
* 30,000 cycles of reads and writes at random addresses in runs of 1 to 37
  words, which exercises row changes in every bank.
* A 100,000-word backlog on eight ring-like queues, then 200,000 cycles of
  writes at 1.2 Gb/s (records of 20 words, or 20 to 384 words one time in four)
  with reads of the backlog as fast as they are accepted, measured as above.
* A lone record beside the busy read stream (the 10 us partial batch) and a
  lone read on an idle controller (data 18 cycles after the request).
* sdram_rst asserted in mid-traffic for 50 cycles, with the pins and ready
  outputs checked while it is held, a write offered from the first cycle after
  release, and random traffic after the new power-up.

Every read is checked against the data written and its tag against acceptance
order, and every wr_done against the accepted writes in order. The same script
then builds a short write-and-read-back run under Icarus. It takes about 10 s in
all. ``run.sh +corrupt`` plants a wrong expectation on the thousandth read and
the run fails with one error.

``tb/unit/sdram/faults.sh`` (outside CI, about a minute) rebuilds the testbench
once per planted fault and requires each run to stop on the model check named
beside it. All eleven were caught.

===========  ============================================  =======================================
Fault        Change                                        Check that fired
===========  ============================================  =======================================
trcd         T_RCD 2                                       tRCD (16.0 ns after ACTIVE)
trp          T_RP 2                                        tRP (REFRESH 16.0 ns after PRECHARGE)
tras         T_RAS 4                                       tRAS (PRECHARGE 40.0 ns after ACTIVE)
trc          part with tRC 75 ns                           tRC (ACTIVE 72.0 ns after ACTIVE)
twr          T_WR 1                                        tWR (PRECHARGE 1 clock after the write)
trfc         T_RFC 6                                       tRFC (REFRESH 48.0 ns after REFRESH)
refresh      REFRESH_CYCLES 2,000                          refresh interval (15,632 ns)
cas          CAS_LATENCY 2                                 CAS latency (mode register sets 2)
turnaround   READ_TO_WRITE 3                               bus turnaround (DQ driven by both sides)
power-up     POWER_UP_CYCLES 1,000                         power-up (PRECHARGE at 8.2 us)
row          READ to a closed bank sent on the pins        row not open
===========  ============================================  =======================================

Timing and size
~~~~~~~~~~~~~~~

Out of context (``flow/ooc.sh`` at 167 MHz, grade 8), the I/O cells are replaced
by fabric flops on the same edges (``sdram_ooc_standin.sv``, read only with
SDRAM_OOC_STANDIN), because nextpnr refuses DDR cells without pads.

================================  =======================================================
Run                               Result
================================  =======================================================
Grade 8, seeds 1 to 4             181.9, 172.5, 180.2, 180.6 MHz against 167
Grade 7, seeds 1 and 2            153.8, 148.0 MHz against 167 (the clock runs at 125)
On the real pins, grade 8 and 7   166.7 and 148.0 MHz against 125, 53 of 53 pin registers
                                  in I/O cells
Synthesis                         833 LUT4, 95 CCU2C, 120 TRELLIS_DPR16X4, 656 flip-flops,
                                  53 ODDRX1F, 32 IDDRX1F, no block RAM
Packed (stand-in)                 1,841 TRELLIS_COMB, 773 TRELLIS_FF, 120 TRELLIS_RAMW
================================  =======================================================

The two request FIFOs are in distributed RAM, which leaves the block RAM of the
shared budget (4,000 LUTs and 8 EBRs for the controller and the rings) to the
ring engine.

Open points
-----------

* The part is not chosen. Every part figure above is assumed, and so are the
  board flight and the clock uncertainty.
* nextpnr reports no hold and no pad timing, so the turnaround margins and the
  IDDRX1F hold rest on the Trellis figures and the assumed fastest enable path.
* There is no look-ahead across words. A row change waits for tRP and tRCD in
  full, which the measured efficiency absorbs on ring traffic but random single
  words do not (about 0.2 words per cycle in the random phase).
* If the PLL loses lock and sdram_clk stops, the pin registers keep their last
  levels until the clock returns. The part has no clock either in that case.
* The model does not check setup and hold at its pins, and it models only
  sequential bursts of up to eight words.
