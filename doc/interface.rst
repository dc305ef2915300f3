Interface
=========

This is what the probe shows at its pins and registers. A testbench or a host
driver can be written from it without reading the RTL. Sizes and the reasons
behind them are derived in the specification.

Network ports
-------------

Eight RGMII ports form four tap pairs. Pair k is ports 2k and 2k+1, and a frame
received on one port of a pair is sent, unchanged, on the other.

==================  ====  =========================================================
Signal              Dir   Meaning
==================  ====  =========================================================
rgmii_rxc[n]        in    PHY receive clock, 125 MHz, on a PCLKT pin
rgmii_rx_ctl[n]     in    RX_DV on the rising edge, RX_DV xor RX_ER on the falling
rgmii_rxd[4n+3:4n]  in    data, bits 3:0 on the rising edge, bits 7:4 on the falling
rgmii_txc[n]        out   transmit clock, 125 MHz, from tx_clk
rgmii_tx_ctl[n]     out   TX_EN on the rising edge, TX_EN xor TX_ER on the falling
rgmii_txd[4n+3:4n]  out   data, as for receive
mdc[s], mdio[s]     out   management bus per side (s = 0 left, 1 right)
phy_reset_n[s]      out   PHY reset per side, active low
relay_n[k]          out   relay drive of pair k, active low (low = inline)
==================  ====  =========================================================

The PHYs add the RGMII clock delay in both directions, so receive data is
center-aligned to rgmii_rxc and transmit data leaves edge-aligned to rgmii_txc.

A received frame is forwarded bit for bit from the destination address to the
FCS, with a preamble of seven 0x55 bytes and the SFD. The probe never rewrites
the FCS, so a frame with a bad FCS leaves with the same bad FCS. Between frames
the transmitter leaves 12 byte times of gap, or 8 while its backlog is above the
drift threshold. A frame whose receive side stops (receive clock lost, or
RX_ER) after transmission has started is ended with TX_ER asserted on its last
byte.

A frame is dropped, never sent in part, when its verdict says so or when it
finds the forward buffer full at its start. A received frame that carries RX_ER
is cut at the errored byte, and the rest of it is discarded. From then on the
frame is the bytes before the errored byte. Its forwarded copy carries them and
ends with one TX_ER byte in place of the errored one. RX_BYTES, RUNTS, the
header that the parser reads and the capture record (wire length and data) all
count the cut length, so a frame cut before its 64th byte is a runt and never
gets a lookup. Its FCS_ERRORS count and the FCS flag of its record are free.
Frames of up to 9,600 bytes are forwarded whole. A longer frame is cut after 9,600
bytes and ended with TX_ER, and it counts in TX_ABORTS of the port that received
it. A reset of the tx domain ends a frame on the wire with one or two TX_ER
bytes, and the pins are then idle until the domain is released.

The no-verdict action is taken 1,776 to 1,792 ns after the frame's SFD on the
receive pins, measured from a start stamp that each frame carries through the
forward buffer, so frames queued behind one another never add their waits.

Frame classes
-------------

==========================  ==============================================================
Class                       Handling
==========================  ==============================================================
64 bytes or more, no error  Parsed, classified, forwarded on its verdict
Runt (under 64 bytes)       Takes the runt action of the bank in force at frame end, no lookup
Ended by RX_ER              Cut at the errored byte. Takes the runt action at frame end if no
                            lookup was issued yet
Bad FCS                     Classified and forwarded as usual, flagged and counted
Over 9,600 bytes            Classified as usual. If forwarded, cut after 9,600 bytes with
                            TX_ER
No verdict by 1.8 us        Takes the no-verdict action (NOVERDICT_ACTION), counted
Header read too late        No lookup or verdict, takes the no-verdict action, counted in
                            HEADER_DROPS
==========================  ==============================================================

Host link
---------

The bridge is a 32-bit synchronous FIFO interface clocked by the bridge chip at
100 MHz. The probe is the bus master on the FIFO side.

==============  ====  ==========================================================
Signal          Dir   Meaning
==============  ====  ==========================================================
bridge_clk      in    100 MHz from the bridge chip, on a PCLKT pin
bridge_data     io    data, byte 0 in bits 7:0
bridge_be       io    byte enables, all ones for every word the probe sends
bridge_rxf_n    in    low while the chip holds host-to-probe words
bridge_txe_n    in    low while the chip can take probe-to-host words
bridge_oe_n     out   low to turn the data bus towards the probe
bridge_rd_n     out   low to take a word
bridge_wr_n     out   low to give a word
bridge_reset_n  out   chip reset, held high after configuration
==============  ====  ==========================================================

A host-to-probe word moves on a rising edge of bridge_clk at which rxf_n and
rd_n are both low. The probe drives oe_n low at least one cycle before it first
drives rd_n low. A probe-to-host word moves on a rising edge at which txe_n and
wr_n are both low. Either side may pause at any word. A host word whose byte
enables are not all ones is discarded and counted (LINK_ERRORS).

Commands
~~~~~~~~

The host sends commands, each one or two words. Bits 31:28 of the first word
are the opcode.

======  =====================================  ========================================
Opcode  First word                             Then
======  =====================================  ========================================
0x0     nop                                    nothing
0x1     write, address in bits 23:0            one data word
0x2     read, address in bits 23:0             nothing
0x3     credit, queue in bits 26:24,           nothing
        words in bits 23:0
other   answered with BAD_CMD, one word        nothing
======  =====================================  ========================================

Addresses are byte addresses of 32-bit registers, so bits 1:0 are zero. A credit
adds its word count to the queue's credit, which saturates at 2^24 - 1.

Probe-to-host frames
~~~~~~~~~~~~~~~~~~~~

===========  ===============================================  =============================
Type         First word                                       Then
===========  ===============================================  =============================
response     0xA in 31:28, status in 26:24, address 23:0      one word: read data, or zero
record       0x5 in 31:28, queue in 26:24, length in 15:0     length words of record
abort        0x7 in 31:28, queue in 26:24                     nothing
===========  ===============================================  =============================

Every write and every read gets exactly one response, in the order the commands
were sent. Response status codes:

=====  ==========  ==========================================================================
Code   Name        Meaning
=====  ==========  ==========================================================================
0      OK          done
1      BAD_ADDR    no register at that address, or a read of a write-only register or window
2      REFUSED     the write breaks a bank or commit rule, nothing was changed
3      IN_RESET    the domain behind the address is in reset, nothing was changed
4      BAD_CMD     unknown opcode
=====  ==========  ==========================================================================

Records are fetched on request, with up to two requests in flight. The probe
asks the ring engine for the next record of one queue, and the answers come
back in the order of the requests. Queues that hold a record and whose credit
covers the smallest record (5 words, the link header and four header words) are
asked in turn, round robin. A queue is asked a second time while its first
request is unanswered once its credit covers two of the smallest records (10
words). That request carries the whole credit and is marked as following the
first, and the ring engine checks its record against the credit less the words
of its answer to the first, so the two records together never exceed the
credit. A record is sent only when
its queue's credit covers the header word and all its length words, and the
credit is charged for both when the header word goes out. At every frame
boundary a waiting response goes before a record. Commands are carried out one
at a time, each after the response to the one before has been queued for
sending, so with n commands waiting the last response can follow n records. If a reset cuts a
record after its header word has gone out, the probe still sends the stated
number of words, padded with zeros, and then an abort word naming the queue.
The host discards a record that is followed by an abort word.

The probe registers every bridge pin in its I/O cell. A host word is taken with
the rd_n and rxf_n of the same edge. During a read turn rd_n is held low
whenever the probe has room, whether or not rxf_n is low, and one more word can
move on the edge after the turn ends. A probe-to-host word is offered for one
cycle (wr_n low), and offers are at least two cycles apart. If txe_n was high at
the edge that offered a word, wr_n stays high at the next offer and the word is
offered again two cycles after that, so a refusal costs four cycles. The probe
sends at most one word every two cycles (1.6 Gb/s). After a write turn that sent
a frame, waiting host words are read before the next frame. The bus is released
one cycle before oe_n falls, and oe_n rises one cycle before the probe drives
the bus.

Capture record
--------------

A record is four header words and the captured bytes, packed four to a word with
the first byte in bits 7:0 and the last word padded with zeros.

=====  ======  ===================================================================
Word   Bits    Field
=====  ======  ===================================================================
0      15:0    wire length in bytes, destination address to FCS inclusive
0      31:16   captured bytes, the smaller of the wire length and the snap length
1      31:0    seconds of the start-of-frame stamp
2      29:0    nanoseconds of the stamp
2      30      FCS bad
2      31      matched a rule (0: default action)
3      11:0    channel
3      20:12   rule index (0 when unmatched)
3      23:21   queue
3      26:24   ingress port
=====  ======  ===================================================================

Register map
------------

Registers are 32 bits wide. Unlisted addresses answer BAD_ADDR. The control
block lives in bridge_clk and is reset only by configuration, so the host can
always reach it. Everything else is behind a domain, and an access while that
domain is in reset answers IN_RESET at once.

Control block (bridge_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ================  ======  ===========  ====================================================
Address    Name              Access  Reset        Meaning
=========  ================  ======  ===========  ====================================================
0x000000   ID                R       0x53504341   constant
0x000004   VERSION           R       0x00010000   image version
0x000008   SCRATCH           RW      0            free for the host
0x000010   RESET_PULSE       W       0            one bit per domain (below), 1 issues a reset pulse
0x000014   RESET_STATE       R       \-           one bit per domain, 1 while it is held in reset
0x000018   RESET_COUNT       R       0            pulses issued, wraps at 2^32
0x00001C   LINK_ERRORS       R       0            host words discarded for byte enables, wraps
0x000020   PAIR_ENABLE       RW      0            bits 3:0, 1 puts pair k inline
0x000024   WATCHDOG_TIMEOUT  RW      0            timeout in ms, 1 to 65535, 0 disables
0x000028   WATCHDOG_KICK     W       \-           any write restarts the watchdog
0x00002C   FAULT_STATUS      R/W1C   0            sticky fault bits (below)
0x000030   RELAY_STATE       R       0            bits 3:0, 1 while relay k is driven inline
0x000034   PHY_RESET         RW      0            bits 1:0, 1 holds that side's PHYs in reset
0x000040   CLS_COMMIT        W       \-           bit 0: bank to put in force
0x000044   CLS_STATUS        R       0x00000008   bank and commit status (below)
=========  ================  ======  ===========  ====================================================

RESET_PULSE and RESET_STATE bits: 0 core, 1 tx, 2 sdram, 3 to 10 rx port 0 to 7.
The pulse is issued once the write's response has gone out, holds the domain
for 64 bridge_clk cycles, and the domain then leaves reset on its own clock. A
receive domain, like one whose clock has stopped, stays in reset until its
clock has run 1,024 cycles after the pulse, so it is held about 9 us. Frames
arriving meanwhile are not received.

Rule tables and every other block RAM keep their contents through any domain
reset. Only configuration clears them.

FAULT_STATUS bits: 0 PLL lock lost, 1 core heartbeat lost, 2 watchdog expired,
3 bridge clock lost, 7:4 forwarding stall of pair 3:0. A fault releases the relay
drives (all four, or that pair's for a stall) and clears the matching
PAIR_ENABLE bits, so the host must re-enable each pair after the cause is gone.
The ports of a released pair go on forwarding, and only the relay takes the
pair out of line.

A fault bit whose cause is still present sets again as soon as it is cleared,
and a PAIR_ENABLE bit that the fault covers, written meanwhile, is not acted on
and reads back as zero.
A stopped bridge clock counts as present until osc_clk has seen it run again,
and a lost core heartbeat until osc_clk has seen the core count move. Either
takes up to 3.3 us after the clock runs again, because the watched count bit
changes within 1.3 us and osc_clk needs up to four of its cycles to see it. If
the core is held after configuration for longer than the heartbeat window
(Specification, section Bypass and safety), for example behind a late PLL
reference, the core heartbeat bit is set at boot as well.

CLS_STATUS bits: 0 bank in force, 1 bank the core is using for new lookups,
2 bank 0 idle, 3 bank 1 idle, 15:8 commits accepted (wraps, and a commit of the
bank already in force counts). A bank is idle when it is not in force and no
lookup that reads it is in flight. Both idle bits read zero while the core is
held in reset and for a few bridge_clk cycles after its release.

A write to a read-only register of the control block or the statistics answers
BAD_ADDR. Writes to the read-only time-base registers are ignored and answer
OK. An MDIO_CMD written while MDIO_STATUS shows busy answers REFUSED. An access
that crosses to the core and is not answered there within 512 core cycles
answers BAD_ADDR, and one whose crossing stalls for 2,047 bridge cycles
answers IN_RESET.

After configuration the host waits for RESET_STATE to read zero, clears
FAULT_STATUS, reads it back until it reads zero, and only then sets
PAIR_ENABLE.

Core registers (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ================  ======  ===========  ====================================================
Address    Name              Access  Reset        Meaning
=========  ================  ======  ===========  ====================================================
0x000100   (none)            \-      \-           answers BAD_ADDR, each bank holds its own default action
0x000104   (none)            \-      \-           answers BAD_ADDR, each bank holds its own runt action
0x000108   NOVERDICT_ACTION  RW      0x00000001   bit 0: forward a frame whose verdict is late
0x000110   TB_CTRL           RW      0            bit 0 arm 1PPS alignment (clears when done),
                                                  bit 1 load TB_SET_* (self-clearing),
                                                  bit 2 1PPS seen (W1C)
0x000114   TB_INC            RW      0x80000000   ns added per core cycle, unsigned 4.28
0x000118   TB_SEC            R       \-           seconds, and latches TB_NS
0x00011C   TB_NS             R       \-           nanoseconds latched by the last TB_SEC read
0x000120   TB_SET_SEC        RW      0            seconds loaded by TB_CTRL bit 1
0x000124   TB_SET_NS         RW      0            nanoseconds loaded by TB_CTRL bit 1
0x000128   TB_PPS_SEC        R       0            seconds at the last 1PPS edge
0x00012C   TB_PPS_NS         R       0            nanoseconds at the last 1PPS edge
0x000140   MDIO_CMD          W       \-           bit 31 read, 30 side, 25:21 PHY, 20:16 reg, 15:0 data
0x000144   MDIO_STATUS       R       0            bit 31 busy, 15:0 last read data
=========  ================  ======  ===========  ====================================================

Action word: bit 0 forward, bit 1 capture, bits 15:4 channel, bits 26:16 snap
length in bytes. The action table and each bank's default and runt actions use
this format.

When 1PPS alignment is armed, the next 1PPS edge sets nanoseconds and fraction to
zero, and adds one to the seconds when the nanoseconds it replaced were
500,000,000 or more. The edge always latches the time it replaced into
TB_PPS_SEC and TB_PPS_NS.

Statistics (core_clk)
~~~~~~~~~~~~~~~~~~~~~

All counters are 32 bits, read only, and wrap. Port n's block starts at
0x001000 + 0x40 n.

======  ==============  ===========================================================
Offset  Name            Counts frames received on port n that
======  ==============  ===========================================================
0x00    RX_FRAMES       ended, of any kind
0x04    RX_BYTES        (bytes of those frames, destination address to FCS)
0x08    FCS_ERRORS      had a bad FCS
0x0C    RUNTS           were under 64 bytes
0x10    RX_ERRORS       carried RX_ER
0x14    RX_ABORTS       were cut by loss of the receive clock
0x18    HEADER_DROPS    found the header FIFO full, or were read too late to stamp
0x1C    FORWARD_DROPS   found the forward buffer full
0x20    CAPTURE_DROPS   did not fit in the capture buffer (their capture copy was dropped whole)
0x24    FORWARDED       were sent on the partner port
0x28    RULE_DROPS      were not sent because of their verdict
0x2C    NO_VERDICT      took the no-verdict action
0x30    TX_ABORTS       were ended with TX_ER on the partner port
======  ==============  ===========================================================

RX_ABORTS counts frames cut by a reset of their receive domain, whether the
clock stopped or the host pulsed it. Such a frame also counts in RX_FRAMES, and
in RX_BYTES with the header bytes parsed before the cut. Counters are updated
within about 200 core cycles of the event.

RULE_DROPS and NO_VERDICT count when the transmitter takes the verdict or the
deadline passes. FORWARDED and TX_ABORTS count when the frame ends on the wire,
and a frame that ends with TX_ER counts in TX_ABORTS and not in FORWARDED. A
reset of the tx domain gives no transmit events, so a frame that it cuts on the
wire ends with TX_ER but counts in neither FORWARDED nor TX_ABORTS.

Rule hits are at 0x002000 + 4 r for rule r, and lookups that matched no rule at
0x002800.

Capture path registers (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ================  ======  ===========  ==============================================
Address               Name              Access  Reset        Meaning
====================  ================  ======  ===========  ==============================================
0x000200              POLICER_INTERVAL  RW      1000         interval length in us, 10 to 1,000,000; other
                                                             values answer REFUSED
0x000204              POLICER_DROPS     R       0            records refused by the policer, wraps
0x000208              CAPTURE_STATUS    R       0            bit 0: the policer has cleared its counts since
                                                             the last core reset and admits records
0x000300 + 4 p        CAPTURE_OVERRUNS  R       0            port p: capture decisions and records lost in
                                                             the core (decision queue full, record cut by a
                                                             reset, record flushed by a receive reset),
                                                             wraps
0x000400 + 4 i        QUEUE_MAP         RW      i mod 8      bits 2:0, queue of hash value i (i < 256)
0x000800 + 0x10 q     RED_MIN           RW      0xFFFFFF     minimum threshold of queue q, words
0x000804 + 0x10 q     RED_MAX           RW      0xFFFFFF     maximum threshold of queue q, words
0x000808 + 0x10 q     RED_PROB          RW      0            maximum drop probability of queue q, 1/256
0x00080C + 0x10 q     RED_DROPS         R       0            records of queue q dropped early, wraps
0x010000 + 4 c        CHANNEL_BUDGET    RW      0            budget of channel c in bytes per interval,
                                                             bits 27:0
====================  ================  ======  ===========  ==============================================

These registers are in the capture core. A capture register answers IN_RESET
while the core is in reset, and either kind answers BAD_ADDR when its unit does
not answer within 512 core cycles. CHANNEL_BUDGET and QUEUE_MAP are block RAM
and keep their contents through a core reset. The other registers return to
their reset values.

Ring registers (sdram_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

These cross from the core register fabric to sdram_clk and answer IN_RESET while
either the core or the SDRAM domain is held.

====================  ================  ======  ===========  ==============================================
Address               Name              Access  Reset        Meaning
====================  ================  ======  ===========  ==============================================
0x000B00              RING_STATUS       R       0            bit 0 SDRAM initialized, bits 25:16 free pages
0x000C00 + 0x10 q     QUEUE_LIMIT       RW      512          page limit of queue q, 1 to 512; other values
                                                             answer REFUSED
0x000C04 + 0x10 q     QUEUE_OCCUPANCY   R       0            words of queue q appended and not yet read
0x000C08 + 0x10 q     QUEUE_PAGES       R       0            pages in queue q's ring
0x000C0C + 0x10 q     QUEUE_DROPS       R       0            records of queue q dropped at its page limit or
                                                             for want of a free page, wraps
====================  ================  ======  ===========  ==============================================

Drop points
~~~~~~~~~~~

A frame whose action asks for capture can be lost at six places, each counted.

=========================================================  ============================
Place                                                      Counter
=========================================================  ============================
Capture buffer full                                        CAPTURE_DROPS of its port
Decision queue full, or record cut by a reset in the core  CAPTURE_OVERRUNS of its port
Record flushed, or frame cut, by a receive reset           CAPTURE_OVERRUNS of its port
Channel budget exhausted                                   POLICER_DROPS
Random early drop                                          RED_DROPS of its queue
Queue at its page limit, or no free page                   QUEUE_DROPS of its queue
=========================================================  ============================

A receive reset flushes the records that the port's capture buffer has published
and the core has not yet read, and it cuts the frame being received. The core
drops every capture decision of that port numbered before the port's next frame
and counts each in CAPTURE_OVERRUNS, until it has read the first record from
after the reset. The count lands once the port has left reset. A frame cut
before its lookup was issued has no decision and counts only in RX_ABORTS.

For example, port 1 has published frames 41 to 44, none read yet, and is
receiving frame 45 when the host pulses its receive reset. The next frame is 46,
so the capture decisions of 41 to 45 are counted, 45 only if its lookup had
already been issued from its header.

A frame whose copy was abandoned counts in CAPTURE_DROPS. It counts in
CAPTURE_OVERRUNS as well when its decision finds the queue full, or when a
receive reset of its port comes before the reader has passed its decision.
Every other lost capture counts once.

After a core reset the policer clears its 4,096 counts before it admits a
record. A record that reaches the policer slot during the clear is refused and
counted in POLICER_DROPS.

Rule tables
-----------

The classifier holds two banks of tables, and the host addresses each bank by
number. Bank b's window starts at 0x100000 + 0x40000 b. The windows are write
only. A write is refused (REFUSED, nothing written) when its bank is in force,
when its bank is not yet idle, or while the core has not yet taken up the last
commit.

Stride tables
~~~~~~~~~~~~~

Each field is cut into 4-bit strides, most significant first, and each stride
has its own table t:

=====  ==========================================
t      Stride
=====  ==========================================
0-7    source address, bits 31:28 first
8-15   destination address
16-17  protocol
18-21  source port
22-25  destination port
26     ingress port (rows 0 to 7)
=====  ==========================================

Each table has 17 rows per slice: rows 0 to 15 for the nibble value and row 16
for an absent field. Rule r sits in slice r / 64 at bit r mod 64. Bit r of
row v is set when rule r accepts nibble value v in that stride. Bit r of row 16
is set when rule r leaves the whole field open. The ingress-port table doubles
as the valid mask, since a rule that is not loaded has no bit set in it. Its rows 8
to 15 are always zero, and its row 16 (never read, because the ingress port is
always present) has a rule's bit set when the rule accepts all eight ports.

Addresses in a window that name no entry (stride rows 17 to 31, tables 27 and
above, boundary 127) answer BAD_ADDR and write nothing.

Entry (t, slice, row) is 64 bits, written as two words at offset
((t * 8 + slice) * 32 + row) * 8, low half first, then high half at +4. The
entry is written when the high half arrives, together with the last low half
written.

Interval tables
~~~~~~~~~~~~~~~

The source and destination ports (f = 0 and 1) each have an interval table of
128 elementary intervals. Boundary i (0 to 126) at offset 0x10000 + (f * 128 +
i) * 4 holds, in bits 15:0, the first port value of interval i + 1. Boundaries
are non-decreasing, and unused ones are 0xFFFF. A port value falls in interval
k, where k is the number of boundaries less than or equal to it.

Interval vector (f, k, slice) is 64 bits at offset 0x20000 + ((f * 128 + k) * 8
+ slice) * 8, low half first. Bit r is set when rule r accepts every port value
in interval k. A rule whose port field is a value/mask or open is set in every
interval vector, and a rule that gives that field as a range is open in the
field's stride tables but not in their row 16. When a port field is absent its
interval vector is taken as all ones.

Action table
~~~~~~~~~~~~

Rule r's action word is at offset 0x30000 + 4 r.

Default action
~~~~~~~~~~~~~~

The bank's default action word is at offset 0x30800, in the action word format.
It is written like a table entry and refused under the same rules. After
configuration both banks hold 0x00000001 (forward), and like the tables the word
keeps its value through every domain reset.

Runt action
~~~~~~~~~~~

The bank's runt action word is at offset 0x30804, in the action word format,
and is written and refused like the default action. After configuration both
banks hold 0x00000000 (drop), and the word keeps its value through every domain
reset. Offsets 0x30808 to 0x3FFFC name no entry and answer BAD_ADDR.

A runt, and a frame ended by RX_ER before its lookup was issued, takes the runt
action of the bank in force for new lookups in the core cycle its verdict is
made. That is the bank a lookup starting in the same cycle would use, so a
commit switches rules, default and runt action together. For example, with
bank 0 in force holding ``runt action=forward`` and a set with ``runt
action=drop`` loaded into bank 1, runts are forwarded until the core takes up
the commit of bank 1 and dropped from then on. If the host abandons the load,
runts keep the action of bank 0.

Lookup and priority
~~~~~~~~~~~~~~~~~~~

A frame matches rule r when bit r is set in every stride table's row for its
key, and in both interval vectors. The lowest matching rule wins and gives the
action. A frame that matches no rule takes the default action of the bank its
lookup started on, so a commit puts rules and default in force together.

Commit
~~~~~~

A write of bank b to CLS_COMMIT puts bank b in force for every lookup that
starts after the write is answered. Lookups already started finish on the bank
they started with. A commit of the bank already in force is accepted and changes
nothing. A commit is refused while the core has not yet taken up the previous
one. The core takes up a commit through a synchronizer that no core reset
clears, so a commit written while the core is held is taken up as usual.

Requests that meet
------------------

===============================================  =========================================================
Meeting                                          Outcome
===============================================  =========================================================
Table write and commit of the same bank          In host order. A write after the commit is refused.
Table write to the bank just left                Refused until CLS_STATUS shows that bank idle
Two commits back to back                         The second is refused until the core has taken the first
Lookup and commit                                The lookup uses the bank in force when it started
Register access and a reset of its domain        IN_RESET while the domain is held, normal from the first
                                                 cycle after its release
Reset pulse and the response to its own write    The response is queued first, then the pulse is issued
Watchdog kick and expiry                         The kick wins only if it reaches osc_clk before the
                                                 expiry. Kicks are merged and cross at most once per
                                                 256 bridge cycles, so a kick can take up to 3.8 us
                                                 after its response to arrive
SDRAM reset during a record burst                The record is padded to its length and followed by
                                                 the abort word, and its credit stays charged
Credit and a record burst on one queue           Credit added during a burst counts for the next record
Runt verdict and commit                          The runt takes the runt action of the bank that new
                                                 lookups start on in the cycle of its verdict
===============================================  =========================================================
