Specification
=============

The probe sits in four copper tap pairs. Pair k is ports 2k and 2k+1, and each
pair is forwarded port to port in cut-through. Every frame on every port is
parsed, stamped and classified, and its rule result decides whether it is
forwarded and whether it is offered for capture. Captured frames are policed
per virtual channel, spread over eight host queues by a symmetric flow hash,
buffered in SDRAM and streamed to the host over the USB 3 FIFO bridge, which
also carries the host's register bus. The device is an LFE5U-85F in CABGA554,
speed grade 8 first and grade 7 for the cost-down.

What the host and the network see (pins, framing, registers, table images and
the outcome wherever requests meet) is fixed in the Interface document and is
not repeated here. This document gives the design behind it and derives its
sizes and margins. Every figure below is arithmetic on the stated inputs. None
of them is a measurement, and the runs that check them are listed in
Verification.

Frame path
----------

=====  ===================  ===================================================================
Step   Clock                Work
=====  ===================  ===================================================================
1      rx_clk[n]            RGMII capture, preamble strip, FCS check, start-of-frame stamp and
                            frame number. The frame is written three times, each copy tagged
                            with its number: its first 128 bytes into the header FIFO, the
                            whole frame into the pair's forward buffer, and its record into
                            the capture buffer.
2      core_clk             One parser per pair reads the two header FIFOs, a word from each
                            port in turn, and extracts the key (Ethernet, one 802.1Q tag,
                            IPv4 with options skipped by IHL, TCP, UDP).
3      core_clk             The shared classifier returns rule, action, snap length and
                            channel. Runts and frames ended by RX_ER take the runt action of
                            the bank in force at frame end and never reach it.
4      tx_clk               The transmitter waits for the verdict that carries its frame's
                            number, then sends the frame from the forward buffer or skips it.
5      core_clk             The policer admits a capture only while the channel's count plus
                            the frame's length stays within its budget.
6      core_clk             Admitted records are merged, hashed to a queue and thinned by
                            random early drop.
7      sdram_clk            Records are appended to per-queue rings in SDRAM and read out as
                            the host grants credit.
8      bridge_clk           Records and register responses are framed onto the bridge.
=====  ===================  ===================================================================

Forwarding and classification never wait on capture. The parser alone frees
the header FIFO, so a capture backlog cannot starve classification. A full
capture buffer drops whole records, a full forward buffer drops the frame at its
start, and neither ever stalls the receive MAC. Both drops are counted.

Core clock and cycle budget
---------------------------

A minimum frame occupies 84 byte times on the wire (64 bytes of frame, 8 of
preamble and SFD, 12 of gap). At 8 ns per byte that is 672 ns, so one port
carries 1 / 672 ns = 1.488 Mpps and eight ports carry 11.905 Mpps.

Every shared core unit (classifier, policer, distributor) takes one frame per 8
core cycles. The core clock must therefore be at least 8 x 11.905 = 95.2 MHz.
We add 25 % for table-update cycles, arbitration and bursts, which gives
119 MHz, and run at 125 MHz from the same PLL as tx_clk and sdram_clk.

=========================================  ===========================  ==============
Load                                       Arithmetic                   Result
=========================================  ===========================  ==============
Core cycles per frame, eight ports         125 MHz / 11.905 Mpps        10.5
Shared-unit capacity                       125 MHz / 8                  15.625 Mpps
Frames per parser (two ports)              2 x 1.488 Mpps               2.976 Mpps
Core cycles per frame, per parser          125 MHz / 2.976 Mpps         42
Shortest frame spacing                     64 + 8 (gap) + 7 (preamble)  79 byte times
Shortest spacing, one port                 1 / (79 x 8 ns)              1.582 Mpps
Shortest spacing, eight ports at once      8 x 1.582 Mpps               12.66 Mpps
Core cycles per frame at that spacing      125 MHz / 12.66 Mpps         9.9
=========================================  ===========================  ==============

A peer may shrink the gap to 8 bytes and send a preamble one byte short on any
frame. Over any run of frames, though, a port receives no faster than a sender
with 12-byte gaps and full preambles (84 byte times for a minimum frame) whose
clock is within 200 ppm. The classifier and the other shared units are sized
for the shortest spacing, which keeps them 81 % busy (12.66 / 15.625) while it
lasts, and the 2 us latency holds for input that keeps this rule. The rule is
needed because a transmitter always sends the full preamble, so it would lose a
byte a frame to a port that kept 79 byte times. The parser moves one 36-bit
word per cycle. A minimum frame is 18 words (SOF, 16 data words, EOF), so a
parser needs 2 x 18 = 36 of every 79 cycles at the shortest spacing. A longer
frame carries at most 34 words (128 bytes of header) but arrives no more often
than every 143 byte times.

Runts are kept off the classifier because they would break this budget. A
stream of 1-byte runts takes 1 + 8 + 12 = 21 byte times per frame, or
5.95 Mpps, and together with seven ports of minimum frames it would ask for
5.95 + 7 x 1.488 = 16.4 M lookups per second against 15.6 M.

Classifier
----------

The classifier decomposes the key as in High-Speed Packet Processing Hardware
Acceleration, section 4.3. Each field is looked up alone into a 512-bit rule
vector, the vectors are ANDed, and the lowest set bit wins. A port range then
costs two boundaries in its own field instead of a product of prefixes across
fields. The 512 rules are processed as 8 slices of 64, one slice per cycle, so
the AND and the priority select are 64 bits wide and a lookup takes the 8 cycles
of the budget. The first slice with a match gives the result.

Tables
~~~~~~

Value/mask fields are cut into 4-bit strides, and each stride has its own table.
A table holds, per bank and slice, 16 rows for the nibble values and one row for
an absent field.

======================  ====  =======  ===========================================
Field                   Bits  Strides  Table size
======================  ====  =======  ===========================================
Source address          32    8        272 x 64 each (2 banks x 8 slices x 17 rows)
Destination address     32    8        as above
Protocol                8     2        as above
Source port             16    4        as above
Destination port        16    4        as above
Ingress port            3     1        as above (rows 0 to 7 used)
Total                         27
======================  ====  =======  ===========================================

An EBR is at most 36 bits wide in the 512 x 36 arrangement, so a 64-bit table
takes two EBRs side by side and uses 272 of their 512 rows.

=================  ===============================================  ====
Table              Arithmetic                                       EBRs
=================  ===============================================  ====
Stride tables      27 tables x 2                                    54
Interval vectors   2 fields x (2 banks x 128 intervals x 8 slices)  16
                   = 2 x 2,048 words of 64 bits, each 4 deep by 2
                   wide in 512 x 36
Action table       2 banks x 512 words of 32 bits, in four quarter  4
                   RAMs of 256 x 36 so the select follows the
                   block RAM output registers
Total                                                               74
=================  ===============================================  ====

The 127 boundaries of each port field and bank are 16-bit values held in flops
and distributed RAM beside the search, so they take no EBR.

Capacity
~~~~~~~~

Every rule owns one bit column in every table, so 512 rules always fit. A
value/mask test is bitwise, which makes it exact when split by stride: a value
passes when each of its nibbles passes under that nibble's mask, and the AND of
the stride rows says exactly that. For example, source 10.0.0.0/8 sets row 0x0
of stride 0, row 0xA of stride 1, and rows 0 to 15 of strides 2 to 7. Writing
one rule never touches another rule's bits, so no mix of value/mask rules can
overflow the stride tables.

A port range that is not a single value/mask goes to that field's interval table
instead (5060-5061 is the value/mask 5060/0xFFFE, but 135-139 is not). The
range [lo, hi] places boundaries at lo and hi + 1, and n ranges with distinct
ends need 2n boundaries. The table holds 128 elementary intervals, which is 127
boundaries, so 2n <= 127 and n <= 63. Ranges that share an end, start at 0 or
end at 65535 cost less, which is why the limit is about 63 ranges per port
field. The Rule compiler refuses a larger set and names the table.

An absent field (no IPv4 header, a fragment, neither TCP nor UDP) reads row 16
of each of its tables, whose bit is set only for rules that leave the field
open. A rule that names a field therefore never matches a frame that lacks it.

Banks
~~~~~

Both banks share the same EBRs and the host addresses them by number. Each bank
also holds its default and runt action words, in flops beside the tables. The
bank in force lives in the control block in bridge_clk, which only
configuration resets, and it crosses to core_clk through a synchronizer that no
core reset clears. The core samples it when a lookup starts and the bank number
travels with the lookup, so a frame always sees one complete rule set. A runt
never reaches the classifier. It takes the runt action of the bank that new
lookups start on in the cycle its parser decides the verdict. The classifier
loads that word on the same edge as the bank, and gives the capture core a copy
one cycle later, because a parser presents its verdict one cycle after it
decides the forward bit. RAM contents and the action words survive a core
reset, so the committed set is still complete when the core comes back and a
reset can never put a half-written bank in force.

A table write reaches its RAM or search three core cycles after the request,
through a register beside each group of four stride tables, each vector and
action RAM and each search. The response is given in the following cycle, so a
write is always in its table before the host sees it answered, and a commit,
which the host can only send after that, never overtakes it.

Buffers
-------

Header FIFO
~~~~~~~~~~~

Each port keeps the first 128 bytes of each frame for its parser. A record is at
most SOF, 32 data words and EOF, which is 34 words of 36 bits. The FIFO is one
EBR as 512 x 36, and it admits a frame at its SOF only with 34 words free, so a
header is never cut. It holds 15 worst-case records or 28 minimum-frame records.

The parser falls behind a port only while its lookups wait at the classifier.
Eight lookups ahead of it take at most 8 x 8 = 64 cycles, during which the port
writes at most 64 bytes, about 18 words. The depth is set by the EBR, not by
this need.

The parser gives its two ports alternate cycles. Whether the port whose turn
comes next may take a data word, or a start or end word, is decided a cycle
ahead from the request, runt and statistics queues, so hdr_read is two LUT
levels from the FIFO's head word. A port is read at most every other cycle, and
a minimum frame's 18 words in 79 cycles leave room for that. A data word taken
before rx_in_reset rises may still issue its lookup, and a frame the reset then
cuts gets that verdict.

Forward buffer
~~~~~~~~~~~~~~

Each direction has a buffer of 2,048 entries of 18 bits in two EBRs. An entry is
two frame bytes (or an SOF carrying the frame number, or an EOF) with a 2-bit
kind, so the buffer holds 4,096 bytes. The transmitter sends a frame while it is
still arriving, at the receive rate less the clock offset, so a frame never needs
room for itself. It needs room for the backlog that builds up while it waits for
its verdict and for what drift adds over its length. A frame is admitted at its
SOF when the buffer holds at most 2,048 - 160 = 1,888 entries (FWD_RESERVE).

=========================================================  =======================  =======
Need                                                       Arithmetic               Entries
=========================================================  =======================  =======
Bytes in flight, SFD in to first byte out (latency limit)  2 us x 125 bytes/us / 2  125
SOF, EOF and a half-full last entry of four frames         4 x 3                    12
Drift over a 9,600-byte frame at 200 ppm                   1.92 bytes / 2           1
Lag left from earlier frames (a short gap wins 4 bytes)    4 / 2                    2
Backlog                                                                             140
Level sampled a cycle before the SOF                                                1
Cut margin (FWD_CUT_MARGIN)                                                         8
Reserve, rounded up                                                                 160
=========================================================  =======================  =======

Four frames is the most that touch 250 byte times at the shortest legal spacing
(79 byte times). A single EBR would hold the backlog. We keep two, which gives a
transmitter that has fallen behind about 1,900 entries before frames are refused.

A transmit clock 200 ppm fast gains at most 2 bytes over 9,600. The transmitter
starts a frame only after its verdict, which comes after the header has been
parsed, so it never catches up with the receive side.

The forward copy holds at most 9,600 bytes. The next byte closes it with an error
EOF, so a longer frame leaves with its first 9,600 bytes and TX_ER and counts in
TX_ABORTS. The copy is cut the same way when the buffer comes within 8 entries of
full. Only a transmitter that falls behind for longer than this derivation allows
can cause that (a peer that keeps 8-byte gaps against a slow transmit clock, or a
clock outside 200 ppm), and the cut keeps a full buffer from dropping bytes out of
a frame that is being sent.

Capture buffer
~~~~~~~~~~~~~~

Each port has a capture buffer of 1,024 x 36 (two EBRs) from rx_clk[n] to
core_clk. Every frame is copied up to its first 2,048 bytes, since snap lengths go
to 2,047, and the core trims each record to the snap length. The copy is written
behind a head slot. At frame end the head word (frame number, flags and wire
length) goes into that slot and the whole record is published at once, so the
core side sees only whole records and never waits in the middle of one. A record
is one head word and ceil(min(L, 2,048) / 4) data words.

=======================  =============  =====
Frame                    Arithmetic     Words
=======================  =============  =====
64 bytes                 1 + 16         17
1,518 bytes              1 + 380        381
2,048 bytes or longer    1 + 512        513
=======================  =============  =====

Nothing is reserved at SOF. A copy that reaches the unread words is abandoned,
the next frame reuses its space, and the frame counts in CAPTURE_DROPS. A copy cut
by a reset of either side or by a lost receive clock is never published. The
buffer holds one maximum record beside a second copy of up to 511 words, so a
maximum frame can arrive while the previous maximum record waits for the merge,
as long as the reader frees 2 words in the 16.4 us that the copy takes. It holds
60 minimum records. Capture is allowed to overload. Eight ports of captured
minimum frames would need about 1.7 words per core cycle into a merge that moves
one, and the records that do not fit are dropped whole and counted.

The published end moves by a whole record, so it cannot cross as a gray count. It
crosses as a binary value with a toggle that the read side returns. The read side
takes the value two cycles after the toggle has passed its synchronizer, and the
writer holds it until the toggle comes back. A record becomes visible about 8
cycles after its frame ends, and commits that come faster are merged into the
next publication. Both sides flush when either resets. The read side leaves its
hold only after the write side has flushed, and each side's in-reset flag is a
register of its own clock.

A receive reset flushes every record that the buffer has published and the core
has not read, so the port tells the core where that loss ends. Frame numbers run
on across the reset and stand still while the receive domain is held, which
lasts at least 1,024 receive cycles. The port's core side synchronizes the hold
and the next frame number with sync_bit, waits three cycles after it has seen
the hold, and takes the number once two samples in a row agree. It then holds
cap_flush_valid with the number on cap_flush_next until the hold ends. A core
reset clears both.

A start in the cycle that commits the record before it (a one-byte gap and a
one-byte preamble, or an RX_DV glitch that looks like one) commits that record
first. The new head slot opens right behind it with the usual room check, so
both records are published, or the second is dropped and counted in
CAPTURE_DROPS. The write side publishes only after it has seen the read side
leave its hold, which delays a record committed just after a reset by a few
receive cycles.

Capture core
------------

The capture core runs in core_clk. It pairs each port's records with the
decisions of their frames, offers them to the policer and the distributor, and
merges the survivors into the capture FIFO towards the ring engine.

Decisions
~~~~~~~~~

A decision is the action word of a frame with the frame's port, number, start
stamp, rule and flow hash. The core takes lookup decisions from the classifier
itself. The classifier hands over every request it accepts, from the copy that
its arbiter registers a cycle early, so the core needs no select of its own over
the four request streams. The core puts the request's start stamp into a small
FIFO and works out the flow hash there during the lookup. Results
come back in the order the requests were accepted, so each result meets its
request at the head of that FIFO. A runt or early RX_ER frame gets its decision
from its parser together with the runt verdict, with the runt action of the bank
in force, no rule and the hash of 13 zero bytes.

Each port keeps the number of the last frame decided and a queue of 16 decisions
that ask for capture. A full queue drops the decision and counts it in
CAPTURE_OVERRUNS. Frame numbers are compared as 12-bit serial numbers. The reader
of a port looks at the head record and at the head of its queue:

==========================================  =====================================
Head decision against the head record       Step
==========================================  =====================================
Same frame                                  Offer the record
Older frame                                 Drop the decision (its copy was never
                                            published)
Newer frame, or none queued and the record  Skip the record (not for capture)
already decided
None queued and the record not yet decided  Wait
==========================================  =====================================

After a receive reset the reader also drops every decision numbered before the
port's next frame, because its record went with the flushed buffer or was cut,
and counts each in CAPTURE_OVERRUNS. A record that was offered and not yet
granted keeps its decision in the queue and is counted this way, and a granted
record is counted as a cut. The count runs until the reader matches or skips the
first record from after the reset. Decisions arrive in frame order, so none from
before the reset can follow that record, and the serial compare is exact for
2,047 frames. The reader waits in its head state while such a decision is at the
head and pops one every three cycles from a registered flag, so a full queue of
16 is counted within about 60 core cycles of the capture buffer leaving reset.

Admission and merge
~~~~~~~~~~~~~~~~~~~

The eight readers take turns, round robin, at one serial slot of 8 cycles. In its
slot a record goes through the policer with its wire length and channel, and if
admitted through random early drop on the queue that its hash selects. A record
that survives waits for the merge, which copies its four header words and
ceil(captured / 4) data words into the capture FIFO at one word per cycle and
then leaves the reader to skip the rest of the record. The merge serves the
waiting readers round robin as well.

Runts are captured under the runt action like any other frame, and the turns keep a
runt flood from taking capture away from other ports. Each port is sure of one
slot in eight, which is 15.625 M / 8 = 1.95 M slots/s, more than one port's
1.58 Mpps of minimum frames at the shortest spacing. A port that floods with
1-byte runts sends 5.95 Mpps over a run of frames, and up to 7.8 Mpps while its
gaps and preambles are short. It fills its own capture buffer and decision
queue and loses records only there.

A reader whose source is cut by a receive reset while its record is in the merge
ends the record with a word that has both last and abort set, and the ring engine
rolls it back. A cut that arrives in the cycle in which the record's last word
goes out leaves the record whole, with no abort word behind it, and the reader
still counts the cut. A record that is in the merge when the capture FIFO is
reset from the SDRAM side is dropped. Both count in CAPTURE_OVERRUNS.

Record data
~~~~~~~~~~~

While the merge writes a record's header words, the reader of its port sends
the data words from a register, one a cycle, into a 16-word feed FIFO in front
of the merge. The merge asks for words only while four more still fit, because
up to four are on the way. It stops asking in the cycle after it has taken the
last captured word. Words that arrive after that, or after the port is cut, are
dropped when the FIFO is emptied between records. Each word passes one more
register before the output queue, so a record reaches the capture FIFO one
cycle after it leaves the merge.

Channel policer
---------------

For each of 4,096 channels the policer keeps the budget W, written only by the
host, and the count B with the 8-bit number of the interval in which it was last
written, written only by the policer. W and B sit in separate RAMs, so a host
write can never be overwritten by a read-modify-write in flight. Frame ends from
all eight ports queue in front of one serial read-modify-write that completes
within 8 cycles, so back-to-back frames on one channel always see each other's
update. The interval length is host-set from 10 us to 1 s.

A count whose interval number is not the current one reads as zero. The number
has 8 bits, so a count left alone for 256 intervals would look current again.
A scrubber therefore visits every channel within 255 intervals, which is 2.55 ms
at the shortest interval. One visit every 64 core cycles sweeps the 4,096
channels in 4,096 x 64 x 8 ns = 2.10 ms.

After a core reset the current interval number restarts, and old counts could
look current. The policer therefore clears all 4,096 counts (4,096 cycles,
33 us) before it admits any frame, and a frame that asks for capture during the
clear is not admitted.

The budgets and the counts each sit in 4,096 x 4 block RAMs (7 and 9 EBRs), read
through their output registers. An offer reads both at acceptance, and its count
is written six cycles later. The next offer is taken only after that write, so
offers are at least 7 cycles apart. The scrubber uses the RAM cycles between
offers. It drops a visit whose channel an offer rewrites meanwhile, because that
offer's write already carries a current tag. A record that reaches the policer
slot while the counts are being cleared after a core reset is refused in front
of the policer and counted in POLICER_DROPS.

Capture queues and SDRAM
------------------------

The SDRAM is 8M x 32 at 125 MHz (4 banks of 4,096 rows of 512 columns,
32 MB), managed as 512 pages of 64 KB linked into one ring per queue. Capture
queues gives the ring protocol.

===========================================  ==============================  ============
Figure                                       Arithmetic                      Result
===========================================  ==============================  ============
Peak bandwidth                               32 bits x 125 MHz               4.0 Gb/s
Usable at 70 % efficiency                    0.7 x 4.0 Gb/s                  2.8 Gb/s
Sustained need                               1.2 written + 1.2 read          2.4 Gb/s
Left for reads while writes run at 1.2       2.8 - 1.2                       1.6 Gb/s
Capacity                                     2^25 bytes x 8                  268 Mbit
Time to fill at 1.2 Gb/s                     268 Mbit / 1.2 Gb/s             224 ms
Backlog after a 100 ms host stall            1.2 Gb/s x 100 ms               15 MB
Page slack (head and tail page per queue)    8 x 2 x 64 KB                   1 MB
Bridge peak                                  32 bits x 100 MHz               3.2 Gb/s
===========================================  ==============================  ============

A 100 ms stall fills 15 MB of the 31 MB left after page slack, so the memory
rides out the stall twice over when it starts empty. Reads are not capped at the
host's sustained rate. They take whatever the writes leave (at least 1.6 Gb/s),
so after a stall the backlog drains at up to 1.6 - 1.2 = 0.4 Gb/s net, which
empties 15 MB in 300 ms while capture goes on at 1.2 Gb/s.

The 70 % efficiency is our assumption for the SDRAM's timing, to be confirmed
against the chosen part. The SDRAM document derives the controller's overhead
from assumed figures of a common 8M x 32 part at CAS latency 3, and its unit
testbench measured 1.200 Gb/s written and 2.318 Gb/s read with reads draining a
backlog, 88 % of peak with refresh included. The controller batches up to 64 words per direction.
With assumed figures of 3 cycles each for precharge, activate and CAS latency
and one turnaround cycle, a batch costs about 10 cycles of overhead, so
64 / 74 = 86 % before refresh, and refresh (one per 15.6 us, about 9 cycles)
takes another 0.5 %. A partial batch is issued once a queue's oldest word has
waited 10 us or the other direction is idle, so a single record on a quiet
queue still reaches the host.

Queue distributor
~~~~~~~~~~~~~~~~~

The distributor keeps QUEUE_MAP in distributed RAM, in four banks of 64 read
into a register, and forms both products of random early drop by shift-add. Two
bits of R and one bit of P are taken per cycle over 8 cycles, with
3 x (MAX - MIN) computed beforehand, and the comparison needs only bits 39:8 of
R x (MAX - MIN). A record's result leaves 15 cycles after it is accepted, and
the next record's table read and subtractions overlap the products of the one
before, so one record per 8 cycles goes through.

Bridge record rate
~~~~~~~~~~~~~~~~~~

The bridge asks the ring engine for one record at a time per request, with up
to two requests in flight, and only of a queue that holds a record and whose
credit covers the smallest one (Capture queues, section Credit and the bridge).
The ring engine reads every queue ahead into a staging buffer, so an answer does
not wait for the SDRAM. A record then costs its words on the bus at one word
every two bridge cycles, since every bridge pin is registered in its I/O cell.
A request takes 3 cycles to issue, and it and its answer take about 13 bridge
cycles through the two FIFOs, so with the credit check a request is answered
about 18 cycles after the one before it left. Two requests in flight bring a
record every 9 cycles or so, which is under the 10 cycles that the shortest
record (5 link words) takes on the pins, so the round trip is hidden behind
records of every length, from one queue or from several. Both requests can go
to one queue whenever its credit covers the two records, because the ring
engine takes its answer to the first off the second request's credit (Capture
queues, section Credit and the bridge). A host that keeps a window of credit of
a few records on each queue therefore gets the same rate, less the bus turns
for its credit commands. A window of w words granted half at a time costs one
turn of about 18 bridge cycles per w bridge cycles of header-only records, so
they arrive at about 1.6 Gb/s x w / (w + 18), which is 1.2 Gb/s at a window of
54 words. A queue that holds no
record is never asked, and a queue that has just been emptied may be asked once
more and answer "none", which costs one round trip of one request.

=========================================  =======================  ==========
Figure                                     Arithmetic               Result
=========================================  =======================  ==========
Record words at 1.2 Gb/s                   1.2 Gb/s / 32 bits       37.5 M/s
Bridge peak towards the host               100 MHz / 2 x 32 bits    1.6 Gb/s
Link words of a 64-byte frame's record     1 + 4 + 16               21
Records of 64-byte frames at 1.2 Gb/s      37.5 M / 21 words        1.79 M/s
Bridge cycles per such record              2 x 21                   42
Header-only records at 1.2 Gb/s            37.5 M / 5 words         7.5 M/s
Bridge cycles per record at that rate      100 MHz / 7.5 M          13.3
Bridge cycles per such record on the pins  2 x 5                    10
=========================================  =======================  ==========

In the coverage run on the RTL of commit 589a82e the top-level cases
capture_rate_one_queue and capture_rate_eight_queues drain 512 records of
64-byte frames from queue 3 alone and spread over all eight queues at 1.600
Gb/s (2.39 M records/s), and capture_rate_header_only and
capture_rate_header_only_eight_queues drain 512 header-only records the same
two ways at 1.600 Gb/s (10.02 M records/s). capture_rate_window_1000 and
capture_rate_window_200 drain 720 header-only records from queue 3 while the
host keeps a window of 1,000 or 200 words of credit, at 1.572 and 1.471 Gb/s,
and capture_rate_window_50, outside CI, drains at 1.178 Gb/s. The full-length
back-end run on the same RTL drained a 100 ms backlog at 48.8 M record words/s
while capture went on at 1.2 Gb/s.

Records across resets
~~~~~~~~~~~~~~~~~~~~~

A reset can cut a record at two places, and both keep the host's framing.

* Into the ring. The ring engine publishes a record to its reader only when the
  record is complete in SDRAM. A core or SDRAM reset in the middle of a record
  rolls the queue's write position back to the record's start, so the host
  never sees part of it.
* Onto the bridge. The bridge domain itself is never reset by the host. If an
  SDRAM reset cuts a record after its header word has gone out, the bridge
  still sends the stated number of words, padded with zeros, and then the abort
  word for that queue. Responses from the control block are queued behind the
  padding and are never lost.

A core or SDRAM reset never loses or adds host credit.

Forwarding latency
------------------

Latency runs from the first byte after the SFD on the receive pins to the first
byte after the SFD on the partner's transmit pins. The worst header has one tag,
a 60-byte IPv4 header and ports, so it ends at byte 14 + 4 + 60 + 4 = 82.

=========================================================  =================  ========
Step                                                       Arithmetic         ns
=========================================================  =================  ========
Worst header received                                      82 x 8 ns          656
Header FIFO crossing, parsing, 8 slices, verdict return    52 core cycles     416
to tx_clk, without queueing
Classifier queueing, seven lookups ahead                   7 x 8 x 8 ns       448
Transmit backlog threshold                                 8 bytes            64
Preamble and SFD                                           8 bytes            64
Total                                                                         1,648
=========================================================  =================  ========

The margin to the 2 us limit is 352 ns. Two details move the header end
later: the parser counts a field as present only when the four FCS bytes
after it have also arrived, so the worst key completes at byte 86, and the
two register slices in front of the classifier add two cycles. The 52 cycles
include the two that the classifier's arbiter takes to register each
stream's valid flag and then its round robin. The top-level
case dr13_worst_header measures the whole path on every frame, with worst
headers on all eight ports at once, and gave 1,549 ns at worst (coverage run
of ``tb/run_case.py --all`` at commit ae9b9c3). The queueing term cannot grow beyond
seven lookups. Each port produces at most one header per 79 cycles, while the
classifier clears eight in 64, so no port ever has two headers waiting. A frame
that waits behind a longer one on transmit has already waited the same decision
time, so the delay does not accumulate.

Grade 7 may add at most 16 core cycles (128 ns) to this path, which gives
1,776 ns. The verdict then arrives 656 + 416 + 448 + 128 = 1,648 ns after the
first byte, still inside the 1.8 us deadline. The later double-tag change moves
the header end to byte 86 (32 ns later), which gives 1,808 ns on grade 7 and a
verdict at 1,680 ns.

A frame whose verdict misses the deadline takes NOVERDICT_ACTION 222 tx_clk
cycles after its start stamp. The receive side writes the stamp, a gray-coded
tx_clk count sampled at the SFD, into a small stamp FIFO beside the forward
buffer, so every frame's deadline runs from its own SFD even when it waits
behind others. The stamp is one or two tx cycles old when taken, so the action
falls 1,776 to 1,792 ns after the SFD. If the frame is forwarded, its first
byte leaves about 1,884 ns after it arrived (measured in the port pair's unit
testbench), still inside 2 us. A frame is also refused at receive when 16
stamps are already queued, which is counted in FORWARD_DROPS like a full
forward buffer.

Time base and timestamps
------------------------

The time base runs in core_clk and follows the frequency-word scheme of High-Speed
Packet Processing Hardware Acceleration, section 4.2. It holds seconds,
nanoseconds and a 32-bit fraction and adds TB_INC every cycle (0x80000000 in
4.28 format is 8.0 ns). A core reset restarts the time at zero with TB_INC at
8 ns, and the host sets the time again.

Receive domains do not see the time itself. The core keeps an 8-bit count of
its cycles and sends its gray code, registered once more near each side of the
die, to every receive domain, where a two-flop synchronizer samples it and the
value at the SFD is the stamp. The parser turns the sample back into full time
from a 256-entry history of the time at each count. The history covers
256 x 8 ns = 2.048 us. The parser keeps every SOF it uses inside that window. Frame ends leave it for
the statistics at one per 8 cycles per port. A port receives at most one frame
per 15 byte times even at the shortest spacing (no data, one preamble byte
dropped, an 8-byte gap), and one per 20 over a run of frames, so a backlog
always drains. Runt verdicts wait for earlier lookups in a queue of
seven per port and never hold up the header FIFO. Under legal load an SOF is
read within a few cycles (5 at most in the parser unit testbench). A header
FIFO that has shown a word for 224 cycles without a break is overloaded, and an
SOF read then is dropped as stale. The frame gets no lookup and no verdict and
counts in HEADER_DROPS. The remaining 32 counts cover the crossing, the
sample's own lag and the lookup.

A runt or early RX_ER frame's verdict is queued with its start stamp. It waits
for the results of the lookups that its port had in flight when the runt was
decided, and the parser counts each result one cycle after it arrives. Only the
runt at the head of a port's queue counts results. A runt behind it waits for
the same results plus those of the lookups issued between the two, and takes
that number over when the head leaves. A lookup verdict always leaves the cycle
after its result. One result frees at most seven runts, which leave one a cycle
from the cycle after the result and before the classifier's next one, so
verdicts stay in frame order. The parser unit testbench stops on a runt verdict
due in the cycle of a result for its port, and on a result that arrives while
the head runt waits for none.

The parser registers the cycle count and time near its own side before writing
them into its history, and reads the history through the block RAM's output
register. The seconds of a stamp are the current seconds with the entry's six
low bits, less 64 when those bits have wrapped since.

A gray count changes one bit per core cycle. While the bits of a copy reach a
port with a skew under one period, a sample taken during a change reads either
the old or the new code, so each port's stamp is late by less than one count.

=====================================================  =======
Term between two ports stamping one instant            Bound
=====================================================  =======
Quantization, one count                                8 ns
Bit skew within one copy, routed                       < 4 ns
Difference of fixed paths (routing from the copies     < 4 ns
and receive clock insertion), routed
Total against the 16 ns requirement                    < 16 ns
=====================================================  =======

The bit skew enters the sum because each bit's own delay decides when its change
is seen. The PHYs' receive delays are taken as equal between ports, which is an
assumption about the board. The synchronizer delay and the receive pipeline are
the same for every port and cancel.

1PPS alignment
~~~~~~~~~~~~~~

The 1PPS input passes a two-flop synchronizer and an edge detector, so the time
latched at an edge is late by one core cycle plus the delay to the first flop
and the wait for the next core edge. I/O timing (section Stamp and 1PPS
offsets) derives the offset, and the host's servo absorbs its fixed part. When
alignment is armed, the edge sets the nanoseconds and the fraction to zero and
adds one to the seconds when the nanoseconds it replaced were 500,000,000 or
more. A local time of 41.999999992 at the edge becomes 42.000000000, and
42.000000016 also becomes 42.000000000. Zeroing the sub-second part alone would
have set the first case back to 41.

Bypass and safety
-----------------

The safety monitor runs on osc_clk, the OSCG output at 310 MHz / 128 =
2.42 MHz. We assume a tolerance of plus or minus 15 % (2.06 to 2.79 MHz) until
it is confirmed in the device data sheet. The monitor watches PLL lock, a
heartbeat from core_clk, a heartbeat from bridge_clk, the host watchdog and,
per direction, a forward buffer that holds data without draining.

================================  ===========================================  ===================
Fault                             Detection                                    FAULT_STATUS bit
================================  ===========================================  ===================
PLL lock lost                     lock through a two-flop synchronizer,        0
                                  under 2 us
Core heartbeat lost               no change for 128 osc_clk cycles (46 to 62   1
                                  us) of a core count bit with a 2 us period
Watchdog expired                  WATCHDOG_TIMEOUT ms after the last kick      2
                                  seen in osc_clk
Bridge clock lost                 no change for 128 osc_clk cycles of a        3
                                  bridge count bit with a 2.56 us period
Forwarding stall of a pair        data held without draining for 12,500        4 + pair
                                  tx_clk cycles (100 us)
================================  ===========================================  ===================

A stall releases that pair's relay, and every other fault releases all four.
PAIR_ENABLE and the faults act on the relay drives alone and never reach the
port logic. The relay drive follows its fault within a few osc_clk cycles, far
inside the 1 ms we allow from fault to release. That leaves 9 ms of the 10 ms
limit for the relay itself, against an assumed release time of 5 ms. The drive
is active low with a board pull-up, so a relay is also released while the
device is unconfigured, in configuration or unpowered.

The heartbeat window (at least 46 us) is far longer than a host reset pulse of
the core (64 bridge_clk cycles, 0.64 us), so resetting the core alone never
raises a heartbeat fault.

Watchdog and a stopped bridge clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The watchdog is counted in osc_clk (2,420 cycles per ms at the nominal
frequency, so the timeout is as accurate as the oscillator). Only the host's
kick crosses from bridge_clk, as a toggle. The control block flips the toggle
for a kick and merges any further kicks that arrive within the next 256
bridge_clk cycles (2.56 us) into one more flip at the end of that window, which
keeps the flips more than three osc_clk cycles apart at the slowest oscillator
(3 x 485 ns = 1.46 us). A stopped bridge clock therefore looks exactly like a
missing kick, and the relays are released when the timeout runs out. A stopped
bridge clock is also a fault of its own (bit 3), which releases the relays even
when the watchdog is disabled.

A fault releases its relays in osc_clk at once, and a released pair goes
inline again only on a rising edge of its PAIR_ENABLE bit after the fault has
gone. The osc_clk side holds each fault bit up until its cause has gone and the
affected enable bits have been seen low. The control block keeps a sticky copy
for FAULT_STATUS and clears the matching PAIR_ENABLE bits as soon as it sees the
fault, so the host must re-enable each pair. When the bridge clock returns
after stopping, FAULT_STATUS bit 3 is waiting for the host.

After a PLL fault the tx, core and SDRAM domains stay in reset until the PLL is
locked again, and the host re-enables each pair, so the image recovers without
a power cycle.

Resets of one domain
--------------------

Each domain has its own reset, asserted asynchronously and released on its own
clock. The sources and synchronizers are listed in Clock and reset plan. The
following rules hold for every domain.

* No port accepts a transfer while the logic behind it is in reset.
* A FIFO between two domains is flushed on both sides when either side resets.
  Each side sees the reset on its own clock within three of its cycles. Until
  the flush is over it reports full to its writer and empty to its reader and
  raises its in-reset flag, and the unit on that side drops any frame or record
  it was part way through. Every flag, full and valid output is a register of
  the domain that reads it. A word the writer handed over before its side saw
  the reset is flushed with the rest.
* A FIFO whose write clock has stopped in reset stays empty and in reset on the
  read side until that clock runs again.
* An event toggle has no reset of its own. A source event is dropped while the
  source side is held, and the destination gives no event while it is held, so
  a reset of either side alone never shows an event.
* A register access to a domain in reset answers IN_RESET at once and changes
  nothing. The target acts only on a request it sees arrive after its release,
  never on one left pending across its reset, so an access in the first cycle
  after release behaves normally and a reset write cannot repeat itself.
* The control block is reset only at configuration. It holds the domain resets,
  pair enables, watchdog, fault status and the bank in force.
* RAM contents (rule tables, budgets, indirection table, history) survive a
  domain reset. Registers return to their reset values.

Core
~~~~

The parsers, classifier pipeline, time base, policer, distributor, core
registers, statistics and MDIO master are reset. Statistics return to zero,
rule-hit counts included.

===============================  ==============================================================
Port                             While the core is held
===============================  ==============================================================
Header FIFOs (from rx)           Full to the receive side, which drops whole headers and counts
                                 them in the next SOF's lost field
Capture buffers (from rx)        Flushed. A copy in progress is never published, and published
                                 records that were not read are lost
Verdict FIFOs (to tx)            Empty to the transmitters. Buffered frames take the no-verdict
                                 action at their deadline, and verdicts after release for frames
                                 no longer held are discarded by number
Transmit event toggles           Not counted
Record FIFO (to sdram)           Empty to the ring engine, which rolls back a partial record
Queue occupancy (from sdram)     Ignored
Register bus                     Core and SDRAM-domain addresses answer IN_RESET
1PPS pin                         Ignored
MDC and MDIO pins                MDC low, MDIO released
===============================  ==============================================================

After release the classifier still holds the bank in force,
the policer clears its counts before it admits a frame, and the time restarts at
zero.

Transmit
~~~~~~~~

The eight transmit MACs, the read sides of the forward buffers and verdict FIFOs,
and the stall watch are reset.

===============================  ==============================================================
Port                             While tx is held
===============================  ==============================================================
Forward buffers (from rx)        Full to the receive sides. A frame that starts is not buffered
                                 (FORWARD_DROPS), and one being written is cut
Verdict FIFOs (from core)        Full to the classifier side, which drops its verdicts
RGMII transmit pins              A frame on the wire ends with one or two TX_ER bytes, then
                                 TX_CTL and TXD are low while held, and TXC keeps running
Stall flags (to osc)             Low
Event toggles (to core)          No events
===============================  ==============================================================

SDRAM
~~~~~

The controller, ring engine, free-page list and queue state are reset. Every
ring is empty after release, and the SDRAM is initialized again before the
first record is written.

===============================  ==============================================================
Port                             While sdram is held
===============================  ==============================================================
Record FIFO (from core)          Full to the distributor, which drops whole records
Record FIFO (to bridge)          Empty to the bridge, which pads a record whose header went out
                                 and sends the abort word
Host credit                      Kept, neither lost nor added
Queue occupancy (to core)        Empty
Ring registers                   IN_RESET
SDRAM pins                       CKE low, CS# high, DQM high, DQ released
===============================  ==============================================================

Receive port n
~~~~~~~~~~~~~~

The receive MAC, stamp sampler and the write sides of its three buffers are
reset. The domain stays in reset until its own clock has run 1,024 cycles after
the last source has gone. The frame number is not reset, so a verdict still in
flight for a frame lost in the reset can never match a later frame.

===============================  ==============================================================
Port                             While rx n is held
===============================  ==============================================================
Header FIFO (to core)            Empty to the parser, which drops the partial header and goes on
                                 with the partner port
Capture buffer (to core)         Flushed with cap_in_reset high. The core drops a record it was
                                 part way through and every capture decision of a frame that
                                 started before the reset, and counts each in CAPTURE_OVERRUNS
Forward buffer (to tx)           Empty to the transmitter, which ends a frame being sent with
                                 TX_ER (TX_ABORTS)
RGMII receive pins               Ignored
===============================  ==============================================================

A stopped receive clock is seen by the activity detector in core_clk within 32
cycles, and it holds the domain in reset in the same way.

Bridge
~~~~~~

The bridge domain holds the control block and the bridge protocol engine, and
configuration alone resets it. The host has no pulse for it, since the pulse
would cut the link that carries it. A stopped bridge clock freezes the domain
without resetting it, and the osc_clk side reports the stop (FAULT_STATUS bit 3)
and releases the relays. During configuration the bridge pins are released and
the probe neither reads nor writes the bridge.

Oscillator
~~~~~~~~~~

The safety monitor, watchdog and relay drives are reset only at configuration.
Every relay is released while the domain is held and after it leaves reset,
until the host sets PAIR_ENABLE.

Resources and pins
------------------

=================================  ===========================================  ===========
Resource                           Arithmetic                                   Figure
=================================  ===========================================  ===========
LUT4                               49,500 / 83,640                              59 %
EBR                                134 estimated, + 8 header FIFOs, + 8 for     152 of 208
                                   128 intervals per port field, + 2 for the
                                   quartered action table
Global clocks                      8 rx, tx, core, sdram, bridge, osc           13 of 16
=================================  ===========================================  ===========

The package has 259 user pins (banks 0 to 8 hold 32, 40, 32, 48, 14, 48, 32 and
13, counted from the Trellis package database). Our list uses 204: 55 on the
left (48 RGMII, MDC, MDIO, PHY reset, two relays, the 25 MHz reference and 1PPS),
53 on the right, and all 96 usable 3.3 V pins (53 for the SDRAM with one shared
DQM, 43 for the bridge). Three more are left to the configuration flash. That
leaves 259 - 204 - 3 = 52 spare, all in the side banks.

The board's own figure is about 37 spare. The two disagree, and the board's is
the external figure, so we keep it. The difference of about 15 pins (PHY
interrupts, relay position sense, LEDs) fits only in the side banks, because
nothing more fits at 3.3 V. The Pin and bank plan places every pin.
