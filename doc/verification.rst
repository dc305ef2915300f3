Verification
============

The top-level testbench runs the whole of ``probe_top`` in Verilator and checks
what appears at its pins against the reference model. Eight PHY models drive
RGMII into the probe, eight monitors capture every frame on the transmit pins,
and a bridge chip model carries a host script to the register bus. A runner
builds the stimulus from the model, runs the simulation and checks the logs.

Testbench
---------

=====================  ==================================================================
Part                   What it does
=====================  ==================================================================
``rgmii_phy``          Sends its port's frames with the data centered on ``rgmii_rxc``
                       (data changes a quarter period before each edge). Each PHY has
                       its own 125 MHz clock, offset by up to 100 ppm, drifting slowly
                       around that offset, with a random starting phase. It can assert
                       RX_ER on one byte, stop its clock in the middle of a frame, or
                       hold the clock on a host command.
``rgmii_monitor``      Samples the transmit pins 2 ns after each ``rgmii_txc`` edge, as a
                       PHY with its own clock delay does, and logs every frame: bytes
                       after the SFD, preamble, gap before it, TX_ER and the time of the
                       first byte after the SFD.
``bridge_host``        The bridge chip on its own 100 MHz clock (host-to-probe and
                       probe-to-host FIFOs, with random pauses on either flag), and the
                       host that runs the host script and logs every response.
``ecp5_clock``         Behavioural EHXPLLL and OSCG with the port names of the Yosys
                       cell library. The PLL locks 32 reference cycles after its input is
                       stable, and a testbench hook drops LOCK while its outputs run on.
``mdio_phy``           Clause 22 PHY management models at addresses 0 to 3 on each side,
                       on pulled-up MDIO lines. Register r of PHY a on side s reads
                       0x8000 + s x 0x2000 + a x 0x100 + r x 8 + 5 after reset, and an
                       absent address reads 0xFFFF.
``sdram_model``        The SDRAM on the probe's SDRAM pins, with its timing checks (see
                       the SDRAM document).
``tb_top``             The 25 MHz reference, the 1PPS input, relay logging, and loggers
                       of points inside the design: the lookup requests at
                       ``u_classifier``, the start-of-frame words at the parsers' header
                       FIFO ports (the frame numbers the design gave), and the policer
                       and early-drop decisions of ``u_capture`` in the order it made
                       them.
=====================  ==================================================================

The runner (``tb/run_case.py``) reads a case from ``tests/cases``, builds the
frames with ``sandakan.model.build_frame``, compiles rule sets with the
project's rule compiler (``python -m sandakan.rulec``) and turns the host script
into the host model's command file. The Verilator model is built once per
change of any source file, keyed by a hash of their contents, under
``build/tb``. After the run it takes each frame's verdict from
``frame_verdict``. For a frame with RX_ER it reports ``lookup_issued`` from the
lookup log. Frame numbers are taken from the start-of-frame words the design
wrote, so lookups stay checked after a receive reset.

Each check prints one line, ``PASS`` or ``FAIL``, and the run ends with
``N passed, M failed``. The runner exits non-zero on any failure, and also when
a file is missing, a log line cannot be parsed, the build fails, the simulation
stops on its time limit or the runner itself crashes.

Checks
------

=========================  =================================================================
Check                      Rule
=========================  =================================================================
Forwarding                 Every frame a port receives appears on its partner, byte for
                           byte (FCS included), in order, exactly when the model's verdict
                           forwards it. A frame that appears against its verdict, or is
                           missing although its verdict forwards it, fails. So does a frame
                           that matches no frame sent, which is how a frame taking another
                           frame's verdict shows up, since every frame carries its port and
                           number in the destination address.
Truncated frames           A frame may end early only with TX_ER on its last byte, and only
                           when its receive side stopped (RX_ER, clock stopped) or inside a
                           reset window. A frame with RX_ER on byte n and a forwarding
                           verdict must end with TX_ER after exactly n + 1 bytes.
Framing                    Seven 0x55 bytes and the SFD before every frame, a gap of at
                           least 8 byte times, no TX_ER between frames.
Latency                    First byte after the SFD in to first byte after the SFD out is at
                           most 2,000 ns on every forwarded frame outside reset windows.
Lookups                    Every frame of 64 bytes or more gets exactly one lookup request,
                           and no frame under 64 bytes as received gets one, a frame cut by
                           RX_ER before its 64th byte included.
Stamps                     For frames started together on all ports, the difference of two
                           ports' stamps differs from the difference of their SFD times by at
                           most 16 ns.
Register responses         Every response comes in order, echoes its address and has the
                           expected status and data. ``read_across`` reads must answer
                           IN_RESET and then OK, with both seen.
Statistics                 RX_FRAMES, RX_BYTES, FCS_ERRORS, RUNTS and RX_ERRORS equal the
                           stimulus, with a frame cut by RX_ER counted at its cut length and
                           its FCS_ERRORS count free. TX_ABORTS equals the frames seen ending
                           with TX_ER, and FORWARDED lies between the whole frames seen and
                           all frames seen.
Relays                     Relay pins (and RELAY_STATE) as expected at script points, and a
                           release within the case's window after a fault.
Commit                     Every frame's verdict is that of the old or the new rule set, a
                           port never returns to the old set, frames that started 2.5 us
                           before the commit use the old set and frames after its response
                           the new one.
1PPS                       The time latched at the edge, and the time read after it, lie in
                           the window computed from the times of the load, the edge and the
                           reads.
MDIO                       Every management frame the PHY models see equals the host's
                           MDIO_CMD, read data comes back in MDIO_STATUS, and a command
                           written while busy answers REFUSED.
Host framing               Every word the probe sends decodes with ``sandakan.link``.
Capture decisions          The policer's and early drop's decisions, taken from the design
                           in its order, equal ``Policer`` and ``RandomEarlyDrop`` fed the
                           same sequence. Records that reach the policer slot while its
                           counts are cleared are logged and must fall inside the clear.
Capture records            Each record equals ``record_words`` of its frame as received (cut
                           at an RX_ER byte), with the queue from the flow hash and QUEUE_MAP
                           and the stamp of its lookup. Records of one queue arrive in the
                           order queued, none twice. A runt's capture bit, snap and channel
                           must come from one runt action that can have been in force at its
                           verdict (``runt_commits``).
Record rate                A case with ``drain_rate`` measures the link words of the records
                           after a mark, from the first record header to the last, and fails
                           under its least rate or span.
Drop points                Every frame that asks for capture and is not delivered is counted
                           in CAPTURE_DROPS, CAPTURE_OVERRUNS, POLICER_DROPS, RED_DROPS or
                           QUEUE_DROPS as the interface's Drop points says, or falls near a
                           core or SDRAM reset. POLICER_DROPS and RED_DROPS must be exact.
=========================  =================================================================

A record is matched to its frame through the destination address, which
carries the port and frame index. A record of fewer than 6 bytes is matched to
the oldest record still due on its port and queue with that length and those
bytes.
``records_idle_us`` waits for the traffic to end and then for a gap in the
records, counted from the end of the traffic at the earliest. A case that
resets the SDRAM must run at least 103 us past the release, because the
controller initializes the memory again before any record is written.

A reset window runs from shortly before the reset write (2 us unless the case
says otherwise) to a few microseconds after it. Inside a core window a frame
whose verdict drops it may still be sent by the no-verdict action, but every
frame whose verdict forwards it must appear. Inside a tx, rx or fault window a
frame may also be lost or cut with TX_ER.

Host scripts
------------

A case's host script accepts the lines written by the rule compiler, and more:

===================================  =========================================================
Line                                 Meaning
===================================  =========================================================
``write A D [expect=S|S]``           write, checked against the listed statuses (OK by default)
``read A [D] [mask=M] [expect=S]``   read, with data checked under the mask
``read_across N A [D] [bits=B]``     N reads back to back; IN_RESET then OK, or with ``bits``
                                     the bits set then clear in OK responses
``poll A M V [T]``                   read until data AND M equals V, at most T us
``fill A N D``                       N writes of D from A upward, one word apart
``rules NAME bank B [commit]``       the case's rule set NAME through the rule compiler
``counters``                         wait for the traffic to end, then read the statistics
``traffic``                          start the PHYs; frame times count from here
``wait_us N``, ``until_us N``        wait N us, or until N us after ``traffic``
``sync``                             wait for every outstanding response
``stall_us N``                       hold both bridge flags inactive for N us
``bridge_clock on|off``              run or stop the bridge clock
``rx_clock P on|off``                run or hold port P's receive clock
``pll_lock on|off``                  release or hold the PLL's LOCK low
``pps``                              a 1PPS rising edge
``relay M``, ``relay_state``         relay pins inline equal M, and RELAY_STATE equals the pins
``raw W [be=B] [response=S]``        a raw host word, with or without a response
``mark NAME``                        a named point for windows and checks
``mdio W|R SIDE PHY REG [DATA]``     an MDIO_CMD, then a poll of MDIO_STATUS and its check
``credit_window N``                  keep every queue's credit topped up to N words
``records_idle_us N``                wait for the traffic to end and then N us without records
``capture_counters``                 read every capture and ring counter for the drop check
===================================  =========================================================

Every line may carry ``mark=NAME``. Before the case's script the runner waits
for the tx, core and sdram domains to leave reset, waits 100 us, clears
FAULT_STATUS, enables all four pairs and checks that the relays go inline.
The wait is needed because the lock fault from configuration reaches
FAULT_STATUS only after the domains are out of reset, and it clears an enable
written before it.

When a bank has not been written since configuration, the runner skips the
compiler's writes of zero to it, which shortens a load from 12,208 writes to
about 1,600. This relies on the table RAMs holding zeros after configuration,
as ECP5 block RAMs without initial values do.

Cases
-----

Times are simulated time including the 100 us start-up, and the wall-clock
time of one run, from ``python3 tb/run_case.py --all --coverage 90 --jobs 4``
at commit 55087ae beside a place-and-route run (the two full-length cases from
their own runs, the two header-only cases from the same command with
``--jobs 2`` at commit ae9b9c3, and the window cases and
commit_idle_port_ranges on the RTL of commit 589a82e, the 50-word window and
the idle commit each alone). CI runs the cases marked CI through
``tests/python/test_top.py``.

=====================================  ======  ========  ======  =====  ================================================
Case                                   Covers  Sim (us)  Wall s  CI     Checks
=====================================  ======  ========  ======  =====  ================================================
line_rate_short                                159       12      yes    64-byte TCP and UDP at line rate on all ports
mixed_traffic                                  575       46      yes    sizes 64 to 1,518, tags, IPv4 options, TCP, UDP,
                                                                        ICMP, GRE, ARP, IPv6, four rules with a range
errors                                         180       16      yes    bad FCS forwarded unchanged, runts dropped, RX_ER
                                                                        frames cut, statistics
runts_forward                                  216       15      no     runts forwarded unchanged under the bank's runt action
bridge_stall                                   139       10      yes    random flag pauses, a 5 us stall, BAD_CMD,
                                                                        BAD_ADDR, a word with bad byte enables
dr02_core_reset                        DR-02   459       37      yes    core reset under line rate with a drop rule
dr02_tx_reset                          DR-02   459       35      yes    tx reset under line rate with a drop rule
dr03_core_reset_access                 DR-03   144       18      yes    48 reads of NOVERDICT_ACTION across a core reset
dr03_domain_resets                     DR-03   184       25      no     tx, sdram, rx 0, 3 and 7 resets, RESET_STATE
                                                                        read back to back across each release
dr03_watchdog                          DR-03   2,284     200     no     1 ms watchdog expiry, release window, recovery
dr03_watchdog_bridge_stopped           DR-03   2,374     189     no     bridge clock stopped: bridge-lost fault, then
                                                                        watchdog expiry, recovery
pll_lock_loss                                  374       23      no     LOCK dropped for 50 us, release within 1 ms,
                                                                        recovery after relock
relay_startup                                  134       10      yes    pairs enabled straight after configuration,
                                                                        RELAY_STATE against the pins
dr04_absent_fields                     DR-04   495       57      yes    ARP, IPv6, ICMP, fragments against address,
                                                                        protocol and port rules
dr05_runt_flood                        DR-05   168       27      yes    1-byte runts back to back on port 0, line rate
                                                                        on the others, latency, no lookups for runts
dr06_rx_clock_stop                     DR-06   174       18      yes    port 0's clock stopped at byte 1,000 for 6 us,
                                                                        TX_ER on port 1, recovery, RX_ABORTS, TX_ABORTS
dr07_commit                            DR-07   764       55      yes    commit under line rate, writes to both banks
dr11_stamps (3 seeds)                  DR-11   144 each  10      yes    eight ports start together, stamps within 16 ns
dr13_worst_header                      DR-13   144       9       yes    tag and 60-byte IPv4 header on all ports at once
pps_align                                      131       10      yes    41.999999248 becomes 42.000000000, and a time
                                                                        105 us past the second keeps its second
mdio                                           306       21      yes    writes and reads on both sides beside line rate,
                                                                        an absent PHY, a command refused while busy
jumbo_forward                                  530       44      yes    9,600-byte frames whole, a jumbo and minimum mix
                                                                        with the transmit clock 200 ppm slow, latency
tcp20_port_rule                                472       30      yes    a 20-byte TCP datagram padded to 64 bytes does
                                                                        not match a rule on port 0
default_commit                         DR-22   716       55      yes    each lookup takes the rules and default of one
                                                                        bank across a commit
commit_idle_port_ranges                DR-07   655       14      yes    a commit on an idle classifier, then frames
                                                                        whose ports lie in the new set's first-slice
                                                                        ranges and outside the old set's
dr01_capture_overload                  DR-01   850       84      yes    every frame captured with snap 1,518, UDP
                                                                        dropped by rule, every verdict its own
dr08_single_capture                    DR-08   432       34      yes    one capture on a quiet link reaches the host
                                                                        within 12 us of its SFD
dr09_fragments                         DR-09   523       34      yes    every fragment of a datagram in one queue
dr12_host_stall                        DR-12   747       50      yes    the host stops reading for 60 us, no record lost
dr16_reset_mid_record                  DR-16   526       35      yes    core and SDRAM resets while long records stream,
                                                                        one record cut, padded and aborted
dr17_core_reset_capture                DR-17   318       22      yes    after a core reset the counts are cleared before
                                                                        any admission
capture_policer_shared                         242       17      yes    one channel from all eight ports, the interval
                                                                        rolling over three times mid-burst
capture_red_fill                               444       30      yes    early drop as the queues fill, then drained
capture_flow_both_ways                         234       16      yes    both directions of a flow in one queue
capture_snap_2047                              343       25      yes    every byte of 1,518-byte frames delivered
capture_runt_burst                     DR-19   323       23      yes    runt trains captured whole, CAPTURE_OVERRUNS 0
capture_domain_resets                          671       51      no     each domain reset alone while capture runs, a
                                                                        register read across each release
rx_er_cut                                      293       18      yes    RX_ER on byte 1 to 300 of 700-byte UDP frames on
                                                                        two ports: no lookup when cut before byte 64, the
                                                                        runt action, cut-length records and counters
rx_er_cut_forward                              293       22      yes    RX_ER on byte 0 to 63 under a forwarding runt
                                                                        action: n bytes and one TX_ER byte sent
runt_commit_banks                              428       33      yes    runts on all ports while two banks are committed
                                                                        in turn every 1.5 us, each record's capture bit,
                                                                        snap and channel from one runt action
capture_rate_one_queue                         632       47      yes    512 records of 64-byte frames drained from queue
                                                                        3 alone at 1.2 Gb/s or more
capture_rate_eight_queues                      601       35      yes    the same backlog spread over the eight queues
capture_rate_header_only                       468       31      yes    512 header-only records from queue 3 at 1.2 Gb/s
                                                                        or more
capture_rate_header_only_eight_queues          437       35      yes    the same header-only backlog spread over the
                                                                        eight queues
capture_rate_window_1000                       391       94      yes    720 header-only records from queue 3 at 1.2 Gb/s
                                                                        or more, the host keeping a 1,000-word window on
                                                                        each queue and granting 500 words at a time
capture_rate_window_200                        395       92      yes    the same backlog under a 200-word window,
                                                                        granted 100 words at a time
capture_rate_window_50                         415       35      no     the same under a 50-word window, a credit
                                                                        command every 5 records; fails at 1.178 Gb/s
capture_rate_full                              10,259    411     no     1.2 Gb/s of records for 10 ms (make full)
dr12_host_stall_full                   DR-12   700,000   \-      no     the whole-probe 100 ms stall, run only by name
=====================================  ======  ========  ======  =====  ================================================

The two DR-03 cases that stop on their time limit are listed with the sum of
their limit and start-up.

Results
-------

The first run on the whole design (``python3 tb/run_case.py --all``) printed
694 passed and 44 failed, in five cases. Each miss led to a change in the
design or, for one, in the case:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Case
     - Miss
     - Resolution
   * - dr03_core_reset_access
     - Back-to-back reads were taken from the bridge but only the first was
       answered, and the link stopped answering.
     - The host link now sends at least one frame in each write turn before it
       turns back to read.
   * - dr03_domain_resets
     - The same with reads of RESET_STATE. Once that was fixed, the rx releases
       fell outside the read window, because a receive domain is held until
       its clock has run 1,024 cycles.
     - As above, and the case now reads across the release after the hold.
   * - dr02_tx_reset
     - A tx reset cut the frames being sent without TX_ER.
     - The transmit pins send one or two TX_ER bytes when the domain enters
       reset.
   * - dr02_core_reset, dr03_core_reset_access
     - Frames that took the no-verdict action held back the frames behind
       them, so latency reached 3.9 and 4.6 us after a core reset.
     - Each frame's deadline now runs from its own start stamp.
   * - dr06_rx_clock_stop
     - RX_ABORTS read 0 after a receive clock stopped mid-frame.
     - The parser reports a frame cut by a receive-domain reset as aborted.

At commit ee5c771 ``python3 tb/run_case.py --all --coverage 90`` printed 729
passed and 0 failed: the 728 checks of the 22 runs, and line coverage of
``rtl/`` at 92.7 % (1,663 of 1,793 lines) against 90 %. The least covered files
were mdio_master (47 %), host_link (73 %), classifier_encode (83 %) and
core_regs (87 %).

A run against a deliberately wrong case (an ID of 0x53504342, and verdicts
taken from a rule set loaded into the bank not in force) failed as it should,
with 91 failed checks and exit status 1.

With the capture path built, ``python3 tb/run_case.py --all --coverage 90 --jobs
8`` at commit 2be427b printed 1,337 passed and 2 failed over 37 runs, with line
coverage of ``rtl/`` at 96.4 % (4,004 of 4,153 lines). The least covered files
were ring_registers (82 %), classifier_encode (83 %) and capture_policer (86 %).
The two failures were capture_domain_resets: a receive reset flushed records
its capture buffer had published and the core had not read, and no counter saw
them. With those records counted (commit 783d4c9 with the changes of
075c7bd), ``python3 tb/run_case.py --all --jobs 8`` printed 1,373 passed and 0
failed, and capture_domain_resets read CAPTURE_OVERRUNS of port 1 as 4. The first integrated run had failed
in three capture cases, each traced to the case or the runner and not the
design (a budget that admitted too few records, a run ending before the backlog
left, and records lost at a core reset judged by a fixed margin instead of by
reader order).

On commit 0d9a351, one seed of which met every clock at grade 8, the same coverage
run printed 1,374 passed and 0 failed over 35 cases in 3 min 7 s on 6 jobs,
with line coverage of ``rtl/`` at 96.7 % (4,312 of 4,461 lines). The least
covered files are ring_registers (82 %), classifier_encode (83 %) and
capture_policer (86 %). The worst first byte in to first byte out was 1,839 ns,
in dr16_reset_mid_record and capture_domain_resets, where frames wait out a
reset, and 1,533 ns without a reset (dr13_worst_header).

With frames cut at an RX_ER byte, runt actions carried from the verdict and
the bridge asking only queues that hold records (commit 55087ae), the same run
with 4 jobs printed 1,942 passed and 0 failed over 43 runs, with line coverage
of ``rtl/`` at 96.9 % (4,342 of 4,482 lines). The least covered files are
ring_registers (82 %), classifier_encode (83 %) and capture_policer (86 %). The
worst first byte in to first byte out is still 1,839 ns with a reset and 1,533
ns without. On the RTL before those changes, rx_er_cut, rx_er_cut_forward,
runt_commit_banks, errors and capture_rate_one_queue failed (0.520 Gb/s from
one queue), and the port unit testbench failed on the cut-frame rule.

With two record requests in flight and the timing changes of the core and
transmit paths (commit ae9b9c3), the same run with 2 jobs printed 2,277
passed and 0 failed over 45 runs in 15 min, with line coverage of ``rtl/`` at
97.2 % (4,474 of 4,605 lines) and the same least covered files. The worst
first byte in to first byte out is 1,839 ns with a reset and 1,549 ns without
(dr13_worst_header, two cycles more in the classifier's arbiter). On the RTL
before the change, capture_rate_header_only and
capture_rate_header_only_eight_queues drained at 0.800 Gb/s and failed.

With the request follows bit (commit 589a82e), the same run with 3 jobs
printed 2,861 passed and 0 failed over 47 runs, with line coverage of ``rtl/``
at 97.2 % (4,479 of 4,610 lines) and the same least covered files and worst
latencies. On the RTL before the change, capture_rate_window_1000 and
capture_rate_window_200 drained at 0.797 and 0.785 Gb/s and failed.
capture_rate_window_50 was added after that run and fails on its rate alone
(1.178 Gb/s), so ``make coverage`` now reports one failed check.

With commit_idle_port_ranges and the idle commits of the classifier testbench
added (commit d641fd8, RTL unchanged since 589a82e), the same run with 3 jobs
printed 3,186 passed and 1 failed over 49 runs, the failure being
capture_rate_window_50's rate, with line coverage of ``rtl/`` at 97.2 % (4,479
of 4,610 lines) and the same worst latencies. With the search's bank copy
loaded only while a lookup runs (row M11 of the planted faults),
commit_idle_port_ranges failed 6 of its checks. The first lookup after each
of its two commits, both made on an idle classifier, read the previous bank's
boundary columns in its first slice. After the first commit that bank held
only its configuration contents, and the frame took the second set's verdict
before that set was committed. After the second commit the frame took the
old set's verdict.

Capture path at full length
---------------------------

A 100 ms stall of the whole probe would take about eight hours of simulation,
so ``tb/full`` runs the capture back end alone at full length: records offered
to the real ring engine at 1.2 Gb/s, the SDRAM controller with the SDRAM model,
and the host block with the bridge pin cells and a bridge chip model that grants
credit, stalls and checks every record. ``make full`` runs it with a 100 ms stall
and a 20 ms rate window per record mix, and ``--short`` (a 2 ms stall) runs in
CI. The checker fails on a lost, duplicated, reordered or corrupted record, on
any SDRAM timing violation, on a delivered rate under 99 % of 1.2 Gb/s, and on a
drain that does not finish. Its figures are in the run record
(``runs/capture/full_length.md``). ``make full`` also runs capture_rate_full,
10 ms of 1.2 Gb/s of records through the whole probe (``runs/capture/rate_full.md``).

Unit testbenches
----------------

Every ``tb/unit/*/run.sh`` runs in CI, and each has a switch that makes it fail
on purpose.

==============  ==============================================================  ======================
Testbench       What it checks                                                  Seen failing with
==============  ==============================================================  ======================
port            capture records byte for byte (2,047-byte snap of a 1,518-byte  ``+wrong_capture``,
                frame, 9,600-byte frame), jumbo frames whole and cut, full      ``+no_flush``,
                capture buffer, frames cut at an RX_ER byte, a start in the     ``+wrong_expectation``
                commit cycle, reset edges, the
                jumbo and minimum mix at 200 ppm, the next frame number after
                a receive reset. A second bench puts one port and its capture
                reader through two receive resets and a stopped receive clock
                with records waiting, and each must add exactly the records
                and cut frame it lost to the count, and a core reset none
parser          keys against ``parse`` with the total length, runt verdicts     ``--break-expectation``
                with stamps in frame order, the worst legal runt flood with
                every stamp right, the seconds rebuild across a 64 s
                boundary, no runt verdict in the cycle of a result
classifier      lookups against the model over commits, banked default and      ``--corrupt``,
                runt actions, every table write landed when its ack rises,      ``--corrupt-runt``,
                the DP16KD pin use against Yosys's own mapping. Then 128        ``--corrupt-ram``,
                commits on an idle classifier, each followed by two keys        ``--early-ack``
                aimed at the new set's first-slice port ranges. The generator
                picks keys whose result changes when the first slice's
                intervals are searched in the old bank's boundaries, and at
                least 64 first lookups must be such keys
host            control block, register crossing, bridge pins, safety monitor,  ``+wrong=150``,
                statistics at the worst rate, and record requests against a     ``+wrong_model=1`` to
                ring model that takes its last answer off the credit of a       ``8``, ``+corrupt=rich``,
                following request: every request carries its queue's credit     ``+corrupt=follows``
                unreduced, request_follows is set exactly when the one request
                unanswered is to the same queue, a second request needs 10
                words of credit, and no answer exceeds the link's credit.
                Credit windows of 200 and 1,000 words on one queue of 5-word
                records must show same-queue pairs and keep the record spacing
                under 60 % of what one request at a time allows
time_base       1PPS alignment from both sides, frequency word, gray count      wrong expectation
lib             dual-clock FIFO and toggle, either side reset alone, at four    ``--old``
                clock pairs, with random metastability resolution
policer         44,450 offers against ``Policer``, intervals rolling over,      ``--corrupt``,
                the clear, a budget write meeting a count write, the scrubber   ``--mutant``
distributor     queues, R and drops against the model, the worked example       ``--corrupt``,
                                                                                ``--mutant``
capture         hashes, policer, early drop and every record against the        ``--corrupt``,
                model, runt trains (DR-19), fairness under a runt flood,        ``--core``,
                resets part way through a record, a port reset with four        ``--no-flush``
                records waiting behind the one in the merge, counted from the
                port's next frame number, with the models around the core
                holding back for one cycle after core_rst falls, as its
                neighbours do in the device
sdram           random and ring-like traffic, every read checked, 2.4 Gb/s      ``+corrupt``,
                sustained, the 10 us partial batch, a reset in mid-traffic      ``faults.sh`` (eleven
                                                                                model checks)
ring            every protocol finding as a directed case (S1 to S5 and N1 in   ``--corrupt=stall``,
                their exact cycles), "none" never answered with words of the    ``return``, ``publish``,
                queue on their way, random traffic with aborts and resets,      ``lock``, ``late_lock``,
                page accounting, the record rate. In case two the bridge        ``next``, ``room``, ``pop``,
                sends each queue's whole credit with request_follows set on a   ``flush``, ``release``,
                second request to a queue, and the answers to a following       ``settle``, ``idle``,
                request and to the one before it must fit its credit together   ``answer_room``,
                                                                                ``follows``
full --short    the back end with a 2 ms stall, above                           ``--corrupt=...``
==============  ==============================================================  ======================

Unit sizes
----------

``python3 flow/unit_sizes.py`` synthesizes every unit alone with the settings of
the whole-design synthesis and compares it with the plan's estimates. It fails
when a unit does not synthesize, a cell count cannot be read, or nextpnr's LUT
count of the whole design differs from LUT4 + 2 x CCU2C + 6 x DPR16X4. It runs
outside CI in about three minutes (``runs/synth/units.md``).

Planted faults
--------------

``tests/mutants.tsv`` lists the planted faults and ``make mutants`` runs each
against its check in a copy of the tree. M01 and M03 left the table because the
lines they changed are gone (the FIFO and the host link were rewritten), and M06
to M10 were drawn in the crossing cells, the host link, the policer, the SDRAM
controller and the record FIFO. M11 was named with ``flow/mutants.py add``
because it passed every CI check before the idle commits were added to the
classifier testbench: it loads the interval search's bank copy only while a
lookup runs, so the first lookup after a commit on an idle classifier reads the
old bank's boundary columns in its first slice. All nine rows are caught.

Running
-------

::

    python3 tb/run_case.py line_rate_short      # one case
    python3 tb/run_case.py --ci                 # the CI cases
    python3 tb/run_case.py --all                # every case, up to 15 at a time
    python3 -m pytest tests/python/test_top.py  # the CI cases, one test each

Runs write their stimulus and logs to ``build/tb/runs/CASE``. Setting
``TB_PLUSARGS="+bridge_trace_from_us=A +bridge_trace_to_us=B"`` adds a cycle
trace of the bridge pins to the host log.
