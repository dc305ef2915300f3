Capture queues
==============

The ring engine runs in sdram_clk and keeps the eight host queues in the 32 MB
SDRAM. The memory is cut into 512 pages of 64 KB (16,384 words), and each queue
is a linked ring of pages taken from one shared free list. A queue grows up to
its host-set page limit, so any split of traffic across queues can use the whole
memory. Records arrive whole from the distributor through the capture FIFO, are
appended to their queue and become visible to the read side only once every
word has been written. The read side reads published words ahead into a staging
buffer per queue and answers the bridge from there, sending a record only when
the host's credit for that queue covers it. A page goes back to the free list
once the read-ahead has passed its end and its last read has returned.

The ordering rules below were written first and then checked with two Murphi
models. Where a model found a fault, the rule that fixes it is stated in the
text, and the fault itself is listed under Findings as a testbench case for the
ring RTL.

Memory and tables
-----------------

An SDRAM word address is the page number (9 bits) followed by the word offset
in the page (14 bits). A record is at most 516 words (4 header words and 512
payload words for the largest snap length of 2,047 bytes), so it spans at most
two pages.

===================  ===========  =================================================
Structure            Storage      Contents
===================  ===========  =================================================
Free list            EBR, 512x9   FIFO of free pages, with head, tail and count
Spare                register     next page to allocate, with a valid bit
Return               register     page given back by a rollback, with a valid bit
Next-page table      EBR, 512x9   next[p], the page that follows p in its ring
Staging buffers      EBR, 512x32  64 words read ahead for each queue, with head,
                                  tail, count and reads in flight per queue
Queue table          registers    per queue: the fields below
Publish FIFO         registers    queue and length of each record whose last
                                  write is still in the SDRAM controller
===================  ===========  =================================================

================  =====  ===========================================================
Field             Bits   Meaning
================  =====  ===========================================================
empty             1      the queue holds no page
head, rd          9+15   read pointer: next word to read (rd = 16,384 at a page end)
tail              9      last page of the ring
wr_page, wr_off   9+15   write pointer: where the next record starts
published         23     words written, published and not yet taken by a burst
occupancy         23     words appended and not yet taken by a committed answer
pages             10     pages in the ring
limit             10     host-set page limit
================  =====  ===========================================================

The queue table is about 120 flip-flops per queue. Keeping it in registers lets
the write side, the read side and the publish path each update a queue in the
same cycle without a read latency.

Appending records
-----------------

The capture FIFO (async_fifo, core_clk to sdram_clk) carries 32-bit words with a
first-word and a last-word flag. The write side takes one word per cycle. The
first word of a record gives its length (captured bytes in header word 0, so
4 + ceil(bytes / 4) words), and the queue comes from header word 3.

The space for a record is settled two cycles after its fourth word, because the
queue is only known from header word 3. One cycle compares the record with the
queue's table, and the next takes the page. A record that fits in the words
left in the tail page is appended there whatever the page limit. Only when the
queue is empty, or the tail page has fewer words left than the record, must the
write side take a page, and only then are the limit and the spare page checked.
If the queue's pages have reached its limit or there is no spare page, the
whole record is dropped and counted, and its remaining words are discarded.
Otherwise the write side takes the spare page, links it behind the tail
(next[tail] is written at the same clock edge as tail) and adds one to pages.
Occupancy grows by the length of every record that is not dropped. Allocating
before any word is written means a record never runs out of room part way
through, so the only partial records are those cut by a reset or ended by
abort.

A record that does not fit in the tail page straddles it. Its first words fill
the tail page and the rest go to the new page from offset 0. When the tail page
is exactly full, the record starts at offset 0 of the new page. The write side
holds the new page in its own register, so it never reads the next-page table.

At the last word, the write pointer of the queue moves to the end of the record,
and a publish entry (queue, length) is placed in the publish FIFO. The write
pointer may keep naming the end of a full page that the read side has already
released, while a record that started on the next page is still being appended.
It is used only with a full offset in that case, which always leads to a new
page.

Publishing
----------

The SDRAM controller reports its writes complete in order. When the last word of
a record is reported, the oldest publish entry is removed. It is taken in the
next cycle and added to published through the change register of the engine
cycle, so the count shows the record three cycles after the report. A record is
therefore visible to the read side only after all its words are in the SDRAM.
Publishing when the last word is appended would let a read batch run ahead of
the write batch that holds it, because the controller issues the two directions
in separate batches.

Publication is a word count, not a pointer. A pointer to the end of the published
data names the same place in two ways when a record ends exactly at a page end:
(page, 16,384) and (next page, 0). Once the read side has stepped to the next
page, comparing the two pointers shows data that has not been published.

Reading records
---------------

Published words are read ahead of any request into a staging buffer of 64
words per queue, and requests are answered from there. The read-ahead reads
one queue at a time, in bursts. A burst is chosen three cycles before it starts:
first the queue (a queue whose request is waiting goes first, otherwise round
robin), then its length, which is the smaller of the queue's published count
and its staging room. The room counts reads still in flight as well as staged
words. The length is taken off published as the burst starts, and the reads are
issued from the read pointer, one per cycle. The queue being read is never
chosen for the next burst, because its published count drops only two cycles
after the burst starts.

When a read takes the last word of a page, it is tagged to release that page.
If the page is not the tail, the read-ahead moves head to next[head] in the next
cycle (one cycle of unlink, no read issued). If the page is the tail, the queue
has been read completely and the tail page is full, so the queue becomes empty.
In both cases pages drops by one as the read is issued. The page itself is held
in the release register for one cycle after the tagged read returns and is
written to the free list in the next cycle. Because reads return in order, no
read of that page is left outstanding then. next[head] is read
through two registers and the tail compare is a register too, so the last read
of a page waits at least one cycle after a burst start, an unlink, or a link or
rollback on its queue.

Pages are therefore released as the read-ahead passes their ends, before any
request. A queue holds up to its page limit in the SDRAM plus up to 64 staged
words.

The bridge sends read requests (queue, credit and a follows bit) to the ring engine through
a small async_fifo, with up to two in flight. The engine answers them in order
through the record FIFO (async_fifo, sdram_clk to bridge_clk, 1,024 words), and
each answer is either "none" or a record header followed by the record's words.
An answer starts only while the FIFO's level is at most 491 words, which leaves
room for the longest answer (517 words) and the last 16 words of the answer
before it, still on their way from the staging buffer when the level is read.

==========================================  ==================================================
Staging buffer of the requested queue       Answer
==========================================  ==================================================
Holds words, and the credit covers header   Record header, then the record's words from the
word 0 and the record                       staging buffer as they arrive
Holds words, and the credit is short        "none", and the record stays staged
Empty, and nothing published, no burst on   "none"
the queue and no read in flight
Empty, and words on their way               The request waits for the first word
==========================================  ==================================================

The first staged word of a queue is always header word 0 of its next record,
because bursts read in order and answers take whole records. At a commit the
record's length is subtracted from occupancy. A record can be longer than the
staging buffer (up to 516 words against 64), so the rest of it is read ahead
while it streams. For example, a queue holds a 20-word record and a 300-word
record, both published. The read-ahead stages the first record and 44 words of
the second. A request with a credit of 30 gets the first record. A request with
a credit of 100 gets "none", because the second record needs 301. With a credit
of 400 the second record is committed and streams while the read-ahead refills
the buffer.

Credit and the bridge
---------------------

The bridge keeps one 24-bit credit count per queue (Host link in the interface
specification). It requests only for a queue with credit that holds a record,
round robin. The ring engine gives one level per queue for that, set while a
record of the queue is published, staged or on its way to staging, and the
bridge sees it through a sync_bit. A level that is a few cycles stale costs one
request answered "none", or delays a request, and never loses a record. When the
record header reaches the bridge, the credit is charged for the header word and
all the record's words. The request carried a credit that already covered them
(less the answer before it, for a following request), and only the bridge
lowers credit, so the count never goes below zero. Credit
that arrives while a record is being sent counts for the next record.

A second request to a queue whose first request is still unanswered is made
once the queue's credit covers two of the smallest records (10 words). It
carries the queue's whole credit with the follows bit set. The engine keeps the
words of its last answer (a record's words with its link header, 0 for "none")
and checks a following request's record against the credit less those words,
so the two records fit the credit together. For example, with 100 words of
credit and a queue of 5-word records, the first request gets a record and the
second is checked against 95 words. After an SDRAM reset the engine's last
answer is unknown, so it takes the longest, 517 words. A request that finds
another queue's request in flight carries its own queue's whole credit with
the follows bit clear.

The bridge picks the queue and the follows bit a cycle before it reads the
credit. It picks none in a record start or the two cycles after it, so the
credit it reads holds the charge of every request already retired, and the
eligible and rich flags have caught up with it. A record start in the cycle of
the read is charged after it, and the follows bit picked a cycle earlier
stands for that record. Had the charge come first, the engine would take the
record off twice, which can only turn a record into "none".

Batching
--------

The SDRAM controller collects up to 64 words per direction before switching. It
issues a partial batch when the oldest word of either direction has waited 10 us
(1,250 cycles) or the other direction has nothing to do. A record's publish
therefore waits at most about 10 us after its last word is appended, and a lone
record reaches the host (design review, DR-08). The models leave batch timing free. Any write or
read may complete at any later step, which covers every batch order.

Occupancy
---------

Occupancy counts words appended and not yet taken by a committed answer,
including the record being appended and the words already staged. The ring
engine copies occupancy / 256 (in 1 KB units, 15 bits per queue, saturating at
0x7FFF) into a snapshot register every 16 cycles and sends it to core_clk with
a toggle_sync handshake. The distributor's random early drop compares it with
its thresholds. Occupancy is advisory and never decides whether a record fits.

The engine cycle
----------------

In each sdram_clk cycle the engine runs six units, all reading the table
registers as they were at the start of the cycle and writing at the clock edge:

1. Write completion: takes the publish entry of a record whose last word is
   reported written. The entry is counted in the next cycle.
2. Read completion: writes the word into its queue's staging buffer, and frees
   a tagged page.
3. Write side: takes one capture word, decides or starts a record, or rolls
   back.
4. Read-ahead: chooses the next burst, starts one, issues one read, or unlinks.
5. Answers: takes a request, decides from the staged header, or sends one
   staged word.
6. Free list: one write (a freed page) and one read (to refill the spare).

pages is written through one adder that takes every unit's change in the cycle.
published and occupancy sum the cycle's changes into a change register and add
it in the next cycle, which keeps the wide adders off the decisions. A publish
and a burst start on the same queue in one cycle therefore both count, one
cycle late. A late published count only delays reads, and occupancy is
advisory. The free list has one write port. The release register has it first,
and a page from a rollback waits in the return register. The release register
is counted in the free pages of RING_STATUS.

The spare is refilled from the head of the free list in any cycle in which it
is empty or taken, and the page arrives two cycles later. When the free list is
empty and no refill is under way, a page freed in that cycle goes straight into
the spare register.

.. list-table::
   :header-rows: 1
   :widths: 34 52 14

   * - Meeting in one cycle
     - Rule
     - Found
   * - Freed page and rolled-back page
     - The freed page takes the write port, and the rolled-back page waits in
       the return register.
     - P1
   * - A record start links a page to a queue, or a rollback may unlink one,
       while the read-ahead reads that queue
     - Reads of the queue are held in any cycle in which the write side is at
       the start decision for it, or holds a record of it and sees a cut or a
       capture word (which may end the record with abort).
     - P2, P3
   * - Rollback during the unlink onto the rolled-back page
     - The rollback compares its page with the page the unlink is writing and
       with a flag set by any earlier unlink onto it. On a match the queue is
       emptied and the unlink cancelled.
     - P4
   * - Rollback while the return register is full
     - The return register drains in any cycle in which no release takes the
       port.
     - P5
   * - Last read of a page in the cycle after a burst start, an unlink, or a
       link or rollback on its queue
     - The read waits, so that the next-page read and the tail compare see
       the change.
     - S1
   * - Rollback in the unlink cycle that follows a link on the same queue
     - The last read waits a second cycle after the link, so that the unlink
       compare takes a next-page output read after the link. The rollback
       then finds its page and cancels the unlink.
     - S5
   * - A burst starts and the next burst is chosen
     - The queue being read is never chosen, so its published count has
       dropped before its next burst is sized.
     - S2
   * - A burst ends and its queue is chosen again
     - The queue stays locked for two idle cycles after its burst, until the
       burst's subtractions from published and room have reached the flags
       that choose the next burst.
     - S6
   * - A request is taken while a burst of its queue starts or its reads are
       in flight
     - The "none" decision samples the published flag, the room and staged
       count and the reader of the requested queue in one cycle, and a new
       request clears the samples. "none" therefore waits until all of them
       belong to the new request.
     - N1
   * - Staging room and reads in flight
     - The room counts reads in flight as well as staged words.
     - S3
   * - An answer pops a staged word in two cycles running
     - The pop is decided from the staged count of the cycle before, so that
       count must also cover the previous cycle's pop.
     - S4
   * - Release into an empty free list while the spare is empty or taken and
       no refill is under way
     - The page goes to the spare register.
     - \-
   * - Publish and burst start on one queue
     - The change register takes both.
     - \-

Resets
------

Only the core and SDRAM domains touch the capture path (RESET_PULSE bits 0
and 2). The bridge's credit counts live in the control block, which is reset
only by configuration.

A core reset alone cuts the distributor. The capture FIFO is flushed on both
sides, and the write side sees it in reset for at least two cycles. In the first
of them the write side rolls back the record it was appending: occupancy loses
the record's length, a page allocated for the record goes to the return register
and the tail goes back to the page before it. If the allocated page has become
the head (the read side has already released the page before it), the queue
becomes empty. The write pointer and published are untouched, because both
change only when a record is complete. Writes of the cut record still in the
SDRAM controller land in space that is not published and will be written again.
Records already appended are published as usual, and the read side and the
bridge carry on.

An SDRAM reset alone empties every queue. The free list is rebuilt with all 512
pages, one per cycle, and the write side takes no capture word until it is
complete. The capture FIFO is flushed, so the distributor drops the record it was
sending. The request FIFO and the record FIFO are flushed too. The record FIFO is read
through a two-entry register stage, which is emptied with it, and the bridge
sees the record FIFO in reset one bridge_clk cycle after the flush, when the
stage is already empty. The bridge sees
the record FIFO in reset and cancels its requests in flight. If it has already
sent a record header, it sends the rest of the stated length as zero words and
then the abort word (Host link in the interface specification). Credit charged
for that record stays charged. The request crosses in an async_fifo rather than
by toggle_sync because a toggle_sync whose destination side alone is reset can
produce a spurious pulse after the reset ends. That pulse would be an answer to
a request the bridge has already cancelled.

=========================================  =======================================================
Requests that meet                         Outcome
=========================================  =======================================================
Core reset and the last word of a record   A record whose last word the write side took is kept;
                                           otherwise it is rolled back
Core reset and a record that allocated     The page returns to the free list, and the queue is left
a page                                     empty if the read side had already left the page before
Core reset and a publish                   The published record stays published
SDRAM reset and a record burst             The bridge pads the record and sends the abort word
SDRAM reset and a read request             The request is lost and the bridge cancels it
Record start and the last read of the      The read-ahead waits, then steps onto the new page
queue's only page
Two read completions, or a completion and  The freed page is written first
a rollback, freeing pages in one cycle
Credit and a record burst on one queue     Credit added during a burst counts for the next record
=========================================  =======================================================

Model checking
--------------

The message model (formal/murphi/ring_messages.m) has the distributor, the
capture FIFO, the write side, the SDRAM controller with one in-order queue per
direction, the read-ahead, the staging buffers, the answers, the request and
record FIFOs, the bridge with credit, the host, and resets of the core and SDRAM
sides. Each step is one message. The read-ahead reads one published unit of any
queue with staging room per step and unlinks a page in the same step. A message
that its receiver does not expect in its current state is an error (for example
a record word when the write side is idle, or record data when the bridge is
waiting for a header). Its bridge keeps up to two requests in flight, retires
the oldest when its header or "none" is taken, and asks a queue again while
that queue's first request is unanswered only with the rich credit, marking
the request as following. Its engine keeps the words of its last answer, takes
them off a following request's credit, and starts an answer only while the
record FIFO has room for the longest one.

The pipeline model (formal/murphi/ring_pipeline.m) follows the ring engine as
built, register by register wherever the ordering depends on it. Each rule is
one sdram_clk cycle with a choice of inputs (a capture word or a cut, a write
completion, a read completion, a read request, the queue whose burst is chosen).
Its first record unit stands for the four header words, so the start decision
comes two cycles after it, and a cut reaches the rollback state a cycle later.
The model has these parts of the RTL:

- the write pointer and publish entry a cycle after the last word, with a write
  completion no sooner than two cycles after its write, as the write skid allows
- the holds in the start and rollback states
- the change registers of pages, published and occupancy, and a commit that
  waits behind a write-side change of occupancy
- the burst chosen three cycles ahead from flags a cycle old and sized from
  published and room counts a cycle old, the lock of its queue while it is read
  and for two idle cycles, and the room taken three cycles after the start and
  given back a cycle after each pop
- the next-page read through two registers, the registered tail and unlink
  compares, and the two-cycle wait before the last read of a page
- the release register in front of the free-list write, the return register and
  the spare refill through the free-list read
- the answer unit with its request flags at the ages they have in the RTL, and
  its pops decided from a staged count a cycle old

The burst's queue is a free input among the queues whose flag is set, which
covers the round robin and the priority of a waiting request. A request's credit
is chosen in the cycle its staged header is read, which gives the same outcomes
as choosing it with the request.

Both models use 2 queues, 3 pages of 2 units, records of 1 or 2 units, a page
limit of 2, two records in flight between the distributor and the host, and
two-deep SDRAM queues. These are the smallest sizes at which two queues compete
for the last free page, a queue reaches its limit, a record straddles a page end
and requests meet on one page. The staging buffer holds 2 units in the pipeline
model, so that two records can be staged at once. The message model and a
second run of the pipeline model use 1 unit, so that a record is longer than
the buffer, as in the RTL. In the message model an answer is the header word
and one or two units, so the longest is 3 words (517 in the RTL) and the
smallest 2 (5), the record FIFO holds 4 words, credit runs from 0 to 5 and the
rich level is 4 (10 in the RTL), two of the smallest. A credit of 5 holds the
longest and the smallest answer together, so a request that follows a long
answer can still be answered by a record. A request that does not follow
carries at most the longest answer's credit, which is all that its answer
compares. Pages and queues are scalarsets, idle fields are undefined, and each
queue's sequence numbers are kept relative to the next one the host takes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Checked as
   * - Ownership
     - Every page is in exactly one place: free list, spare refill, spare,
       return register, release register, one ring, or a read tagged to
       release it. Each ring's length equals its page count and stays within
       the limit.
   * - Data
     - A read sees only written, published units. The host receives each
       record's units whole, in order, with the right label.
   * - Order
     - Per queue, records reach the staging buffer and the host in the order
       appended. A record's publish entry is in place before its last write
       completes (pipeline model).
   * - Staging
     - Every unit entering a staging buffer is complete and next in order for
       its queue, and a burst is never empty and never longer than the
       published count or the room. The first staged unit is a record header
       when an answer reads it. Staged units plus reads in flight never exceed
       the buffer.
   * - Answers
     - "none" is answered only when nothing of the queue is staged, read or
       in flight (pipeline model).
   * - Credit
     - Credit never goes below zero, in the bridge's counts or in a request,
       and the bridge checks that it covers the record at the header. At most
       two requests are in flight, the record FIFO never overflows, and the
       answers and requests in the FIFOs match the bridge's pending requests
       in order (message model). A request with follows set waits right behind
       the answer or request it follows, which is to its own queue, and the
       engine's last answer has that answer's words (message model).
   * - Release
     - No page in the free list, spare refill, spare, return or release
       register has a read outstanding, so a page is released only after every
       read of it has returned.
   * - Occupancy
     - Occupancy plus its pending changes equals the units appended and not yet
       taken by a committed answer, staged units included (pipeline model).
   * - Deadlock freedom
     - From every reachable state a drained state can be reached without a
       reset: no record anywhere, every staging buffer empty and every page
       free (rumur liveness).

A reset cannot serve as the way to a drained state. The message model has a
ghost rule that turns both resets off for good, and the drained state must be
reachable from every state after it. The pipeline model has no SDRAM reset
rule, because that reset leads back to its start state. Cuts stay enabled in
the pipeline model, but the write side can always finish or drop its record
without one.

``make model`` runs ``formal/murphi/run.sh build/model``. The run script
installs rumur from Debian when it is missing, generates each verifier, compiles
it with ``cc -O2 -mcx16`` and runs it with a 900 s limit. It then replays every
finding below by turning off its rule and expects the recorded error, or no
error for P5 and B3. The B3 replay leaves out the core reset, which changes no
published count. A time-out, a missing verdict or a replay that does not
give its expected result makes the target fail. Figures for the latest run are
in the model-check run record.

The drain check is the slow part, because rumur proves it on one thread after
the search. With two units of staging it took 423 s by hand, so ``make model``
checks that configuration for safety only and proves the drain with one unit
of staging, where a record is longer than the buffer. The message model with
two requests in flight holds about 28 million states, and its drain check did
not end in 16 minutes by hand, so it is checked for safety only. The rule that
stops resets matters only to the drain check and sits below it, so the safety
run leaves it out and holds half the states. The first four rows below are
``make model`` on the model files of commit bd1be8f, and the last is a run
by hand before the record FIFO's room input was added.

==========================================  ===========  ==========  ================================
Run                                         States       Time        Result
==========================================  ===========  ==========  ================================
ring_messages                               13,807,746   499 s       no error, drain not checked
ring_pipeline                               1,549,132    240 s       no error, drain not checked
ring_pipeline, staging of 1 unit            707,415      374 s       no error, drain proved
ring_pipeline without NONE_ALIGNED          40,192       12 s        error N1, as expected
ring_pipeline with drain check              1,448,584    423 s       no error, drain proved (run
                                                                     by hand, not part of
                                                                     make model)
==========================================  ===========  ==========  ================================

Keeping sequence numbers relative to the host's next one cut the pipeline
model tenfold at no loss. The message model with a two-word record FIFO passed
with 9.6 million states in 236 s, too close to the limit on a loaded machine,
and its record FIFO was cut to one word.

Findings
--------

M1 and M2 were found by the message model, and P1 to P5 by the pipeline model,
each against the version of this specification that came before the fix. S1 to
S6 are rules of the read-ahead as built, and the pipeline model fails without
each of them. N1 was found by the pipeline model in the ring RTL itself, whose
answer unit took its "none" flags from different cycles. The RTL now samples
them as the model does. The last four rows are rules the specification had
from the start. The run script replays every row by turning its rule off,
except P5.
P5 needs a release to take the free-list port in every cycle between two
rollbacks that allocated pages. The start decision now puts at least four
cycles between them in the pipeline model, and three pages cannot give that
many releases in a row, so P5's replay must find no error and fails the target
if the fault becomes reachable again. In the RTL the rollbacks are at least six
cycles apart, and six release returns in a row would need six queues with a
read at a page end in one read batch. The models do not reach that size, and
the ring RTL's return-overrun assertion watches for it. Each row is a testbench
case for the ring RTL, and the rows from B1 on are rules of the bridge's
requests, each covered by the host or ring unit testbench.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Case
     - What happens
     - Expected outcome
   * - M1 ring_publish_at_page_end
     - A record ends exactly at a page end and is read. A new record starts
       on the next page, not yet written.
     - The read-ahead reads nothing more and the request gets "none" until
       the new record is published.
   * - M2 ring_rollback_after_tail_release
     - The tail page is full. A record starts on a new page, the read-ahead
       reads and releases the old tail, then a core reset cuts the record.
     - The queue is empty, both pages are free, and the next record starts on
       a fresh page.
   * - P1 ring_release_with_rollback
     - A tagged read returns in the same cycle as a core reset rolls back a
       record that allocated a page.
     - Both pages reach the free list, one a cycle later.
   * - P2 ring_link_while_emptying
     - In one cycle a record start links a page to a queue whose only page is
       full, while the read-ahead would issue its last read.
     - The read waits. The queue keeps the new page, and the old page is
       freed.
   * - P3 ring_rollback_at_step
     - A core reset rolls back a record on a new page in the cycle the
       read-ahead would issue the old tail's last read.
     - The read waits a cycle, then empties the queue. The new page is freed,
       never made head.
   * - P4 ring_rollback_during_unlink
     - A core reset rolls back a record on a new page during the read-ahead's
       unlink cycle onto that page.
     - The unlink is cancelled and the queue is empty.
   * - P5 ring_rollbacks_back_to_back
     - Two rollbacks with allocated pages, the free-list port busy with a
       release between.
     - No page is lost, and the return register never holds two pages.
   * - S1 ring_last_read_after_link
     - A burst is held at the last word of a queue's only page by a record
       start that links a new page to the queue. The hold ends in the next
       cycle.
     - The last read waits one more cycle and sees the new tail. The queue
       keeps the new page, and the old page is freed.
   * - S2 ring_burst_after_burst
     - A one-word burst takes the last published word of a queue, and the
       same queue is chosen again in the next cycle.
     - No second burst starts before the published count has dropped, and
       nothing unpublished is read.
   * - S3 ring_staging_room
     - A queue's staging buffer is nearly full and reads are in flight when
       its next burst is sized.
     - The burst is no longer than the room left, and the buffer never
       overflows.
   * - S4 ring_stream_from_one_word
     - A record streams while its staging buffer holds one word. The word is
       popped, and the next one arrives a cycle later.
     - The answer waits for the next word and never pops an empty buffer.
   * - S5 ring_rollback_after_link
     - The read-ahead is held at the last word of a queue's only page until a
       record start links a new page behind it. The last read goes as soon as
       the next-page wait allows, three cycles after the link, and a core
       reset rolls the record back in the unlink cycle that follows.
     - The unlink is cancelled, the queue is left empty and both pages are
       free.
   * - S6 ring_lock_after_burst
     - A one-word burst takes the last published word of a queue, and the
       queue could be chosen again in the two idle cycles after it. The S2
       case covers it.
     - No second burst starts before the published count has dropped. With
       the lock cut to the cycles of the burst itself, the S2 case stops at
       the burst_within_published assertion.
   * - N1 ring_none_in_flight
     - A record is published on queue 1 while the read-ahead is idle, and its
       reads return no sooner than 10 cycles after they are issued. (a) The
       request for queue 1 is taken three cycles after its burst starts,
       right after a request for the idle queue 0 was answered "none". (b)
       The request is taken while the record is published but not staged.
     - No "none" is answered while a read of queue 1 is outstanding, and the
       answer is the record header.
   * - ring_publish_after_write
     - A read request arrives while a record's last word is still in the
       write batch.
     - The record is not staged or sent until the write completes.
   * - ring_release_after_read
     - The last read of a page is outstanding when another queue needs a
       page.
     - The page is not allocated before the read returns.
   * - ring_rollback_returns_page
     - A core reset cuts a record that allocated a page.
     - Free pages and page counts return to their earlier values.
   * - ring_sdram_reset_with_request
     - An SDRAM reset while a read request is in flight, and again after a
       record header has gone out.
     - The bridge cancels the request, or pads the record and sends the abort
       word, and then serves new requests.
   * - B1 two requests in flight (REQUEST_LIMIT)
     - The bridge could ask a third time before the first answer is taken.
     - At most two requests are in flight.
   * - B2 second request to one queue (ENGINE_SUBTRACTS)
     - A queue is asked again while its first request is unanswered, and the
       first answer takes most of the credit.
     - The engine checks the following request's record against the credit
       less its last answer, so the credit never goes below zero.
   * - B3 charge before the next request (ISSUE_SEES_CHARGE)
     - A record header is taken in the cycle the next request to its queue is
       chosen, or in the two cycles before.
     - No request is chosen until the charge shows in the flags it reads.
       When a second request carried the credit less the longest record, the
       model found this case and the host unit testbench its second form in
       the RTL (a choice from flags a cycle old). With the whole credit sent,
       such a choice can only be answered "none", so the replay expects no
       error and the rule stays to avoid those requests.
   * - B4 record FIFO room (ROOM_GATE)
     - Two long answers follow each other while the bridge reads slowly.
     - An answer starts only with room for the longest one, and the record
       FIFO never overflows (ring unit testbench, case two).
   * - B5 answers in order (ANSWER_IN_ORDER)
     - Two requests wait in the request FIFO.
     - The answers reach the bridge in the order of the requests.

What the models leave out
-------------------------

- Sizes: 3 pages of 2 units, records of 1 or 2 units, staging of 1 or 2 units,
  and at most two records in flight. Faults that need a third record, longer
  records or more than two staged records are not covered. The pipeline model
  with three records in flight was run only on the engine cycle before the
  last re-pipelining.
- Time: batch sizes, the 10 us partial-batch timer, the 64-cycle reset pulse and
  the 512-cycle free-list rebuild are not modeled. Resets are instant, and
  completions come at any later step. A read may return in the cycle after it
  is issued, sooner than the read skid and the controller allow, which covers
  every later return.
- The message model reads ahead one unit per step instead of in bursts, treats
  publish as the same step as the write completion, and has a four-word record
  FIFO whose answer words are pushed in single steps, so the RTL's 16-word
  margin for the answer before is not modeled. Its drain is not checked with
  two requests in flight, and the replay without ISSUE_SEES_CHARGE leaves out
  the core reset to fit the time limit. The engine's 517-word last answer
  after a reset is never read by a correct bridge, and two record headers are
  never in its record FIFO together.
- The pipeline model takes its record stream, read requests and credit as free
  inputs. It has no bridge or record FIFO back-pressure, and the host is
  checked as the answer pops each unit. The SDRAM controller takes a read or a
  write whenever its queue has room, so the controller's own stalls appear only
  as a full queue. The four header words are one unit, and a record ended by
  abort is modeled as a cut.
- The write side takes its view of the queue in the decide cycle, a cycle
  later than the RTL takes it with header word 3. Only the write side changes
  the tail, write pointer and limit check, and a queue that the read side
  empties in between has a full tail page, so both views give the same start.
- The read side's head and read pointer are modeled as the queue's. The RTL
  keeps them in the read side's own registers during a burst and writes them
  back to the queue table after it, and a start on an empty queue sets the head
  a cycle or two late. The fetch lock keeps a burst from reading the table
  before the write-back, and a new queue cannot be fetched before its first
  publish, so neither delay is modeled.
- The burst choice is free, so the round robin and its fairness are not
  checked. The answer's output pipe is taken as empty whenever a request is
  decided, which holds because a request is taken only after the last pop of
  the previous answer has left it. The publish FIFO never fills at these sizes.
- The drain check runs with one unit of staging in ``make model``. With two
  units it was run by hand.
- The page limit is fixed. A host write that lowers a limit below a queue's page
  count, and the occupancy snapshot crossing to core_clk, are not modeled.
- Random early drop, the capture FIFO's width and depth, and the SDRAM
  controller's command sequencing (refresh, bank timing) are outside both models.
