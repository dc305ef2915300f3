Design review
=============

The architecture was reviewed before design work started, against the
requirements alone. The rows below were found by working concrete cases through
it step by step (rates, buffer depths, clock crossings, resources and pins) and
recomputing its budgets. Each row is a fault shown by its failing case, and the
architecture was changed for every one. DR-15 to DR-18 came from a second pass
over resets and clock loss. DR-19 to DR-22 came from the review of the later
changes listed below. Later changes to the architecture, such as the
grade 7 re-pipelining and the double-tag change, get the same review, and their
rows are added here.

A critical row would cut a link, forward against the rules or take control
away from the host. A major row misses a stated requirement. A minor row is a
wrong figure that breaks no requirement yet. The last column names the test or
run that covers the row, and Verification gives its result.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - critical
     - All eight ports at line rate, every frame captured with a 1,518-byte
       snap and budgets above what the SDRAM can take. A receive buffer that
       also fed the parser filled in under 125 us, later frames were never
       parsed, and drop rules stopped working.
     - A 128-byte header FIFO per port that only the parser frees. A full
       capture buffer drops whole records and counts them.
     - Top-level case "DR-01 capture overload with a drop rule": every frame
       gets its own verdict and the overflow is counted.
   * - DR-02
     - critical
     - The core alone held in reset for 1 us at line rate. About 1.5 frames per
       port entered the forward buffer without a verdict, and every later frame
       took its predecessor's verdict, or the buffer filled and the link was
       cut.
     - Frame numbers on every copy and verdict, stale verdicts discarded, the
       no-verdict action 1.8 us after a frame's start, and a forward buffer
       that holds data without draining for 100 us raised as a fault.
     - Top-level cases "DR-02 core reset in mid-traffic" and "DR-02 tx reset in
       mid-traffic": no frame takes another frame's verdict.
   * - DR-03
     - critical
     - The watchdog expired and held the core in reset, and the host's
       pair-enable write then waited for ever on the core crossing. A core
       reset written through a core register ran again after its release.
     - A control block in bridge_clk, reset only at configuration, holding the
       domain resets, pair enables, watchdog and fault status. A reset is a
       counted pulse issued after the response. An access to a domain in
       reset answers IN_RESET at once.
     - Top-level cases "DR-03 reset of each domain with an access in the first
       cycle after release" and "DR-03 watchdog expiry and recovery without
       reconfiguration", and capture_domain_resets, which resets each domain
       alone while capture runs and checks that every lost capture is counted
       (passing since commit 075c7bd).
   * - DR-04
     - critical
     - Rule 0 drops source 0.0.0.0/8. An ARP frame presented its missing
       address fields as zero and was dropped, and so was every IPv6 frame.
     - An absent field reads a reserved row whose bit is set only for rules
       that leave the field open.
     - Compiler and model unit tests, and top-level case "DR-04 ARP, IPv6, ICMP
       and fragments against address and port rules".
   * - DR-05
     - major
     - One port sent back-to-back 1-byte runts (5.95 Mpps) while seven carried
       minimum frames at line rate. Lookups reached 16.4 M/s against 15.6 M/s,
       and latency and buffers failed on every port.
     - Runts and RX_ER frames take a host-set action at frame end without a
       lookup. The worst legal load is then 12.7 Mpps.
     - Top-level case "DR-05 runt flood on one port": latency stays within 2 us
       and no frame on the other ports is lost.
   * - DR-06
     - major
     - Port 0's receive clock stopped at byte 30. Its parser waited for ever, so
       port 1 was no longer classified, and a frame already on the wire never
       ended.
     - An activity detector per port. The partial frame is aborted on every
       read side and ended with TX_ER. The receive domain stays in reset until
       its clock has run 1,024 cycles. The parser interleaves its ports by
       word.
     - Top-level case "DR-06 receive clock stopped mid-frame" with the partner
       port busy, then restarted.
   * - DR-07
     - major
     - A lookup issued the cycle before a commit still read the old bank 10 to
       12 cycles later, when the host's next write could already reach it. On
       an idle link the swap never happened and the committed set was
       overwritten.
     - Banks addressed by number. Writes to the bank in force or to a bank
       still in use are refused. The commit swaps at once, and a status bit
       shows when the old bank is idle.
     - Top-level case "DR-07 commit under line rate followed by writes": every
       verdict matches one rule set and a write to the bank in force is
       refused.
   * - DR-08
     - major
     - A single captured frame (about 20 words) on an otherwise quiet queue. The
       64-word batch was never filled and the record never reached the host.
     - A partial batch is issued once a queue's oldest word has waited 10 us or
       the other direction is idle.
     - Top-level case "DR-08 single capture on a quiet queue" reaches the host
       within its bound.
   * - DR-09
     - major
     - A UDP datagram in three fragments. The first hashed with its ports and
       the others without, so the fragments landed in different queues 7
       times in 8.
     - Every IPv4 fragment, the first one too, hashes on the ordered address
       pair and protocol only.
     - Model unit test and top-level case "DR-09 fragments of one datagram
       share a queue".
   * - DR-10
     - major
     - 40 rules with distinct ranges that are not prefixes (135-139, 8000-8080
       and the like) need 81 intervals against 64, so a rule set of ordinary
       size was refused.
     - 128 intervals per port field, which costs 8 more EBRs (72 in the
       classifier).
     - Compiler tests: 60 such ranges per port field accepted, 64 refused. The
       RTL matches the model on the accepted set.
   * - DR-11
     - major
     - A gray count that stepped every half core period (4 ns), with 5 ns of
       skew between bits 0 and 3, decoded 0101 (6) instead of 8 or 9. One port was 12 to
       16 ns off, and two ports disagreed by 16 ns or more.
     - A gray count of whole core cycles, registered again near each side, with
       bit skew under 4 ns in the routed delays.
     - Top-level case "DR-11 eight ports stamp one instant" with random clock
       phases, stamps within 16 ns. The crossing report of the release run
       gives each copy's skew.
   * - DR-12
     - major
     - Reads capped at the host's 1.2 Gb/s left a 100 ms stall's 15 MB in SDRAM
       for ever, and a third stall overflowed.
     - Reads take whatever the writes leave (at least 1.6 Gb/s), so a backlog
       drains as fast as the host reads.
     - Full-length Verilator run of the capture back end (make full): a
       100 ms host stall under 1.2 Gb/s of capture, no record lost, drain
       time recorded. A 2 ms stall of the same bench and the top-level case
       dr12_host_stall run in CI.
   * - DR-13
     - minor
     - The latency estimate left out queueing. Eight headers that end together
       wait up to 448 ns for the classifier, so the margin is about 0.4 us, not
       0.9 us.
     - Latency derived with queueing (about 1.63 us). Grade 7 may add at most
       16 core cycles to the path.
     - Top-level case "DR-13 worst headers on all eight ports", first byte in
       to first byte out measured on every frame.
   * - DR-14
     - minor
     - The 3.3 V fit rested on DQM being tied low. With a DQM pin per byte lane
       the SDRAM and bridge need 99 pins against 96 usable. The pin list
       leaves 52 spare against the board's figure of about 37.
     - One DQM pin for all lanes, 96 of 96 usable 3.3 V pins. The board's 37 is
       kept as the external figure, and its extra pins go on the side banks.
     - Pin check at every place and route: every port has a pin, bank, VCCIO
       and I/O standard, and receive clocks sit on PCLKT pins.
   * - DR-15
     - critical
     - The watchdog counted in bridge_clk. The bridge chip stopped its clock
       (cable pulled, chip in suspend), the watchdog stopped with it and
       never expired, and the relays stayed inline with the host cut off.
     - The watchdog counts in osc_clk, and only the kick crosses from
       bridge_clk, as a toggle with kicks merged over 256 cycles. A stopped
       bridge clock looks like a missing kick, and it is also a fault of its
       own (FAULT_STATUS bit 3) that releases the relays.
     - Top-level case dr03_watchdog_bridge_stopped: with the bridge clock
       stopped the relays are released, FAULT_STATUS shows bits 2 and 3 when
       the clock returns, and re-enabling the pairs recovers. Host unit
       testbench: the watchdog expires with the bridge clock stopped, and two
       kicks 100 ns apart each reach osc_clk.
   * - DR-16
     - major
     - An SDRAM reset while the bridge sent a 100-word record. The host had
       the header word, got 40 words and then a register response, read the
       response as record data and lost its framing. A core reset in the middle
       of a ring write left a partial record that the reader then sent.
     - The ring publishes a record to its reader only when it is complete and
       rolls back a partial one. The bridge pads a record cut after its header
       to its stated length and then sends the abort word.
     - Host unit testbench: a record cut by an SDRAM reset after its header
       is padded to its length and followed by the abort word, and responses
       go on. Murphi message and pipeline models of the capture queues, with a
       reset of either side as a rule. Ring engine unit testbench with every
       model finding as a directed case. Top-level case dr16_reset_mid_record
       (a core and an SDRAM reset while long records stream, one record cut
       and aborted).
   * - DR-17
     - critical
     - Bank 1 in force while the host wrote bank 0. A core reset set the core's
       bank register back to 0 and put the half-written bank in force, so a
       frame that a missing drop rule should have stopped was forwarded. The
       same reset restarted the policer's interval number, and stored counts
       tagged with interval 0 read as current, refusing captures on full
       channels for a whole interval.
     - The bank in force is kept in the control block, which only
       configuration resets, and the core takes it up after its release. The
       policer clears all 4,096 counts before it admits a frame.
     - Host unit testbench: the bank in force is kept over a core reset.
       Classifier unit testbench: a core reset in mid-traffic, then a write in
       the first cycle after release. Top-level case dr07_commit for commits
       under traffic. Policer unit testbench: the clear after each reset, no
       admission during it. Top-level case dr17_core_reset_capture.
   * - DR-18
     - major
     - Alignment armed, local time 41.999999992 at the 1PPS edge. Zeroing the
       sub-second part gave 41.000000000, so every stamp after it was a second
       behind and records went back in time.
     - The edge sets nanoseconds and fraction to zero and adds one to the
       seconds when the nanoseconds it replaced were 500,000,000 or more.
     - Time base unit testbench: alignment from 41.999999200 and from
       42.000000800 both give 42.000000000. Top-level case pps_align from a
       clock that runs slow.
   * - DR-19
     - major
     - Port 0 sent 64-byte frames mixed with 6-byte runts at 8-byte gaps while
       the other ports ran at line rate, with RUNT_ACTION asking for capture.
       Runts queued behind a lookup left the parser on consecutive cycles, and
       the capture core's one-deep runt hold dropped every second one with the
       decision queue empty (3 records in the case, counted in
       CAPTURE_OVERRUNS).
     - Runt decisions wait in a FIFO of 8 per port, written in frame order
       with the lookup decisions.
     - Top-level case capture_runt_burst with CAPTURE_OVERRUNS 0. Capture
       unit testbench: seven runt verdicts of one port on consecutive cycles
       all reach the queue.
   * - DR-20
     - minor
     - Capture overload on all ports with 64-byte frames. Frames whose copy
       was abandoned also lost their decision to a full queue, so the drop
       counters summed to 1,808 for 1,488 lost captures.
     - CAPTURE_OVERRUNS counts capture decisions lost in the core, and a frame
       whose copy was abandoned can count in both CAPTURE_DROPS and
       CAPTURE_OVERRUNS. The interface states the overlap.
     - Top-level case dr01_capture_overload, with every drop counter checked
       against that rule.
   * - DR-21
     - minor
     - A one-byte gap and a one-byte preamble put the next frame's start in
       the cycle of the previous record's commit. The capture buffer took the
       start, the record was never published, and no counter saw it.
     - A start in the commit cycle commits the record first and opens the
       next head slot behind it.
     - Port pair unit testbench: a frame followed after one byte time by
       0x55, the SFD and a second frame. Both records are published.
   * - DR-22
     - minor
     - A new rule set with a different runt action was loaded. Its
       RUNT_ACTION write took effect before the commit, so runts followed the
       new set while the old bank was in force, and kept doing so if the load
       was abandoned.
     - The runt action is banked beside the default action and committed with
       the tables.
     - Classifier unit testbench: a commit switches rules, default and runt
       action together. Top-level case default_commit.

The top-level cases in the table are these files of ``tests/cases``:
dr01_capture_overload (DR-01), dr02_core_reset and dr02_tx_reset (DR-02),
dr03_core_reset_access, dr03_domain_resets, dr03_watchdog and
dr03_watchdog_bridge_stopped (DR-03 and DR-15), dr04_absent_fields (DR-04),
dr05_runt_flood (DR-05), dr06_rx_clock_stop (DR-06), dr07_commit (DR-07 and
DR-17), dr08_single_capture (DR-08), dr09_fragments (DR-09), dr12_host_stall
(DR-12), dr11_stamps (DR-11), dr13_worst_header (DR-13), dr16_reset_mid_record
(DR-16), dr17_core_reset_capture (DR-17), pps_align (DR-18),
dr01_capture_overload (DR-20) and default_commit (DR-22). DR-10 is covered by
the compiler tests, and DR-14 by the pin check that every place and route runs.

Review of the later changes
---------------------------

Six changes to the architecture were reviewed the same way by an engineer who
had no part in them: jumbo forwarding with a reserve sized for the backlog
instead of the frame, the capture buffer published whole at frame end, the
capture core with its decision queues and turns in front of the policer, the
39-tap input delay on the RGMII receive pins, the parser's stamp-age rule, and
the banked default action with record requests from the bridge. DR-19 to DR-22
are its faults. The cases worked through that did not fail were these:

============================  ==============================================================
Change                        Cases that held
============================  ==============================================================
Forward buffer reserve        reserve recomputed (149 entries, 160 kept), 1-byte runts at
                              16 byte times, the cut margin cycle by cycle, a frame behind
                              a 9,600-byte frame on a transmit clock 200 ppm slow (1,200 ns
                              worst over 164 frames), a transmit clock 200 ppm fast
Capture buffer                room for a second maximum copy, a record that fills the buffer
                              exactly, a reset of either side alone, a write clock stopped
                              in reset
Capture core                  frame-number wrap, the first records after a core reset, tap
                              FIFO order, one policer slot per port in 64 cycles against a
                              runt flood, 21-word records delivered at 1.39 Gb/s
RGMII input delay             the routed delay bits equal those of the device's centred mode,
                              margins recomputed from the assumed figures
Stamp age                     224 + 12 counts under the 256 of the history, the runt queue
                              of seven, frame-end pacing, 8-byte gaps on every port with
                              runt mixes (1,336 ns worst latency, no header drops)
Default action and requests   the default write is refused like a table entry and kept
                              through a core reset, the credit checks of ring and bridge
                              agree, a queue whose head record exceeds its credit does not
                              stall the others
============================  ==============================================================

The review also found that the ring engine reads published words ahead into a
staging buffer per queue, while the Capture queues document and its models
describe one probe read per request. Capture queues now describes the read-ahead
and says what the models cover.
