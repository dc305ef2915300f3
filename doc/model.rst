Reference model
===============

The reference model is a Python description of everything the probe decides
about a frame: the parsed key, the rule lookup, the verdict, the policer's
admission, the flow hash and queue, random early drop, the capture record and
the host link framing. The RTL copies its arithmetic bit for bit, and the
top-level testbench compares the design against it frame by frame. The model
does not describe timing. Where an outcome depends on the order in which frames
from different ports reach a shared unit (policer counts, random early drop),
or on a figure the model cannot know (a queue's occupancy, the interval number
at a frame end), the testbench reads it from the design and hands it to the
model.

The model lives in ``sandakan.model`` and ``sandakan.link`` (Python 3.11,
standard library only). Frame bytes are always given from the destination
address through the FCS inclusive, and the wire length of a frame is its byte
count in that form.

Parser
------

``parse(frame, port)`` returns a ``Key``. The parser only looks at the data
bytes, which are the frame without its last four (FCS) bytes. Byte offsets
below count from the destination address.

=============  ======  ===============================================================
Field          Bits    Value
=============  ======  ===============================================================
port           3       ingress port, always present
vlan           12      VID of the 802.1Q tag, 0 when untagged (``vlan_valid``)
sa, da         32      IPv4 source and destination address (``sa_valid``, ``da_valid``)
proto          8       IPv4 protocol (``proto_valid``)
sp, dp         16      TCP or UDP source and destination port (``sp_valid``, ``dp_valid``)
fragment       1       IPv4 with MF set or a non-zero fragment offset
header_length          bytes the parser needed to decide the key
=============  ======  ===============================================================

A field that is not valid reads as zero. The key is built in these steps:

1. The Ethernet type is at bytes 12 and 13, and the layer 2 header is 14 bytes.
   When the type is 0x8100 and there are at least 18 data bytes, the VID is
   the low 12 bits of bytes 14 and 15, the type is read again at bytes 16 and
   17, and the layer 2 header is 18 bytes. A second tag is not parsed, so a
   frame tagged twice is not IPv4.
2. The frame is IPv4 when the type is 0x0800, the high nibble of the first
   byte after the layer 2 header (the version) is 4, its low nibble (IHL) is 5
   or more, and the layer 2 header plus IHL x 4 bytes fit in the data bytes.
   Options are skipped by IHL. The header checksum is not checked, and the
   total length only decides whether ports are present (step 4).
3. An IPv4 frame has valid sa, da and proto. It is a fragment when MF (bit 13
   of the flags and offset word at IP bytes 6 and 7) is set or the offset (bits
   12:0) is not zero.
4. An IPv4 frame that is not a fragment, with protocol 6 or 17, has valid sp
   and dp when the four bytes after the IP header lie inside the datagram
   (total length at IP bytes 2 and 3 at least IHL x 4 + 4) and fit in the data
   bytes. A total length under IHL x 4 is not an error. The addresses,
   protocol and fragment flag stay valid and the frame has no ports. For
   example, a 20-byte TCP datagram padded to the 64-byte minimum has sa, da and
   proto but no ports, so a rule on port 0 does not match it.
5. ``header_length`` is the layer 2 header, plus IHL x 4 for IPv4, plus 4
   when the ports are valid.

A frame that is not IPv4 (ARP, IPv6, a frame with IHL under 5 or a cut
header) therefore has no address, protocol or port fields, and only the
ingress port and VLAN are valid.

Classification
--------------

``classify(image, key)`` looks the key up in a compiled ``Image`` exactly as
the classifier does, from the tables alone. For each slice from 0 to 7 it
starts from 64 ones and ANDs in:

1. For each of the 27 stride tables, row n of the field's nibble for that
   stride, or row 16 when the field is absent. The ingress port table always
   uses the port number as its row.
2. For each port field, interval vector k of that slice, where k is the number
   of the field's 127 boundaries less than or equal to the port value, or all
   ones when the field is absent.

The first slice with a non-zero result gives the rule, slice x 64 plus the
lowest set bit, and the action word comes from the action table. When no slice
matches, the default action applies, which is the image's ``default_action``
or 0x00000001 (the value both banks hold after configuration) when the image
has none.

``evaluate_rules(rules, key)`` gives the same ``Result`` from a parsed rule set
(``parse_rules``), testing each rule in order. A field matches when the rule
leaves it open, or when it is present and the value matches the rule's value
and mask, range or port set. The two functions must agree on every key.

A ``Result`` holds ``matched``, ``rule`` (0 when unmatched), the action word
``action`` and its fields ``forward``, ``capture``, ``channel`` and ``snap``.

Frame verdict
-------------

``frame_verdict(image, frame, port, rx_er=False, lookup_issued=False)``
gives the verdict of one received frame. A runt (fewer than 64 bytes including
the FCS) takes the runt action without a lookup. So does a frame ended by
RX_ER when no lookup had been issued for it, and the testbench reports this
with ``lookup_issued``. The runt action is the image's ``runt_action``, or 0
(drop, the word a bank holds after configuration and the one the compiler
writes for a set without a ``runt`` line) when the image has none. Every other
frame, a bad FCS included, is parsed and classified.

The ``Verdict`` holds the fields of a ``Result`` and also ``lookup`` (whether a
lookup was made), ``runt`` and the ``key`` (``None`` without a lookup).

``fcs_ok(frame)`` checks the IEEE 802.3 CRC-32, which is sent least significant
byte first. ``build_frame(...)`` builds test frames with a correct FCS, or a
wrong one on request:

====================  =======================================================
Argument              Meaning
====================  =======================================================
``kind``              ``"tcp"``, ``"udp"`` (the default), ``"icmp"``, ``"ip"``
                      (with ``proto``, no layer 4 header), ``"arp"`` (``src``
                      and ``dst`` as sender and target) or ``"ipv6"``
``src``, ``dst``      IPv4 addresses as text (default 10.0.0.1, 10.0.0.2)
``sport``,            TCP or UDP ports (default 1024 and 80)
``dport``
``proto``             protocol number for ``kind="ip"``
``vlan``              VID, or ``None`` for no tag
``ip_options``        bytes of IPv4 options, padded to a multiple of 4
``more_fragments``    sets MF
``fragment_offset``   fragment offset in 8-byte units
``payload``           bytes after the layer 4 header
``length``            wire length, reached by padding with zeros or cutting
                      before the FCS is added
``bad_fcs``           inverts the FCS
====================  =======================================================

Frames are padded to 64 bytes unless ``length`` says otherwise, so a runt is
built with ``length`` under 64.

Channel policer
---------------

The policer decides whether a frame whose action asks for capture is admitted,
after the rule in High-Speed Packet Processing Hardware Acceleration, section
4.4. For each of the 4,096 channels it keeps the budget W (28 bits, bytes per
interval, written only by the host) and the count B (28 bits) with the number
of the interval in which B was last written. The interval counter advances
once per host-set interval length. A host write of a budget keeps bits 27:0,
so the largest budget is 268,435,455 bytes, which is more than the host link
carries in the longest interval (1 s at 1.2 Gb/s is 150 MB). With 28 bits the
budgets take 7 EBRs (4,096 x 4 each) and the counts with their 8-bit interval
numbers take 9, which is the policer's 16.

At a frame end on channel c in interval I, with the frame's wire length L:

1. The count b is B when B was written in interval I, and 0 otherwise.
2. The frame is admitted when b + L <= W, computed without overflow.
3. B becomes b + L when admitted and b otherwise, and its interval becomes I.
   This write happens for every frame end, admitted or not.

Frame ends are handled one at a time in the order the testbench gives, and
every frame end sees the write of the one before it, on any channel. A budget
of 0 admits nothing, and the budgets read as 0 after configuration. A core reset
makes every count read as zero before the first frame end after it is handled.
The budgets are kept across a core reset.

The RTL keeps only the low 8 bits of the interval number with each count. To
keep that equal to the model, a scrubber visits every channel at least once in
every 255 intervals and rewrites a count whose interval number is not the
current one as 0 with the current number. The model compares whole interval
numbers.

Example, with W = 1,000 on channel 3: in interval 5 frames of 600, 400 and 64
bytes give admitted (B = 600), admitted (B = 1,000) and refused (B = 1,000).
A 64-byte frame in interval 6 reads b = 0 and is admitted with B = 64.

Flow hash and queue
-------------------

The flow hash is CRC-32C (the Castagnoli polynomial 0x1EDC6F41, processed
least significant bit first as the reflected 0x82F63B78, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF, so the check value of ASCII "123456789" is
0xE3069283) over a 13-byte message. Each endpoint is the 48-bit value
address x 65536 + port. With A = (sa, sp) and B = (da, dp), the message is:

=======  =====  ===================================================
Bytes    Size   Content
=======  =====  ===================================================
0-5      6      the smaller of A and B, most significant byte first
6-11     6      the larger of A and B, most significant byte first
12       1      protocol
=======  =====  ===================================================

Absent fields are zero. An IPv4 fragment (the first one included) has no
ports, so it hashes on the ordered address pair and protocol only, and all
fragments of a datagram share a queue. A frame without IPv4 fields, and a
record made without a lookup (runts and early RX_ER frames), hashes as 13 zero
bytes, which gives 0xBC5BA5E4.

The low 8 bits of the hash index a 256-entry indirection table, written by the
host, whose 3-bit entries give the queue. After configuration entry i holds
i mod 8.

Examples:

=======================================  ==================================  ==========  =====
Frame                                    Message                             Hash        Queue
=======================================  ==================================  ==========  =====
TCP 10.0.0.1:40000 to 10.0.0.2:80        0a0000019c40 0a0000020050 06        0xFD3421DF  7
TCP 10.0.0.2:80 to 10.0.0.1:40000        the same                            0xFD3421DF  7
UDP fragment 192.168.1.7 to 192.168.1.3  c0a801030000 c0a801070000 11        0xA7A0B320  0
ARP                                      13 zero bytes                       0xBC5BA5E4  4
=======================================  ==================================  ==========  =====

The queues assume the indirection table's contents after configuration.

Random early drop
-----------------

Every record admitted by the policer is offered to random early drop on the
queue that the hash chose. Each queue q has a minimum threshold MIN_q and a
maximum threshold MAX_q (24 bits, in 32-bit words) and a maximum probability
P_q (8 bits, in 1/256). The occupancy Q is 256 times the snapshot that the
ring engine last published for the queue (Capture queues, section Occupancy),
which is the queue's occupancy in 32-bit words rounded down to a multiple of
256. The testbench gives Q for each record.

The random number comes from a 32-bit Galois LFSR that shifts right. One step
is ``lsb = s & 1; s = s >> 1; if lsb: s = s ^ 0x80200003``. Its output
sequence has the connection polynomial 1 + x + x^2 + x^22 + x^32 (taps 32,
22, 2 and 1), and the period is 2^32 - 1. The state is
0xACE1ACE1 after configuration and after a core reset. Each offered record
steps it 16 times, whatever the outcome, and R is the low 16 bits of the new
state. From the seed the first three values of R are 0x1223, 0x6183 and
0x7D4E.

The record is dropped when:

1. Q >= MAX_q, or else
2. Q >= MIN_q and R x (MAX_q - MIN_q) < ((Q - MIN_q) x P_q) x 256.

Both products fit in 40 bits unsigned. A record is kept when Q < MIN_q. The
drop probability in the ramp is ceil((Q - MIN_q) x P_q x 256 / (MAX_q -
MIN_q)) / 65536, close to P_q / 256 x (Q - MIN_q) / (MAX_q - MIN_q). After
configuration MIN_q and MAX_q are 0xFFFFFF and P_q is 0, so nothing is
dropped until the host sets them. When MAX_q <= MIN_q the ramp is empty and
the queue drops exactly when Q >= MAX_q.

Example, with MIN = 1,000, MAX = 3,000 and P = 128 at Q = 2,000: the right side
is 1,000 x 128 x 256 = 32,768,000, so a record is dropped when R < 16,384,
which is a probability of one quarter. The first record after reset has R =
0x1223 (4,643), and 4,643 x 2,000 = 9,286,000 is below the limit, so it is
dropped.

Capture record
--------------

``record_words(frame, port, verdict, queue, sec, ns)`` builds the record of a
frame in the form given in the interface document (section Capture record),
and ``record_bytes`` gives the same as bytes, each word least significant byte
first. The captured length is the smaller of the wire length and the snap
length, counted from the destination address, so a large snap length also
captures the FCS. Word 2 bit 30 is set when ``fcs_ok`` fails, and bit 31 when a
rule matched. The record is 4 + ceil(captured / 4) words long.

For a 64-byte frame on port 5 with snap 16, channel 2, rule 3 and queue 6,
stamped at 7 s and 250 ns with a good FCS, the header words are 0x00100040,
0x00000007, 0x800000FA and 0x05C03002, followed by the first 16 bytes in four
words.

Host link
---------

``sandakan.link`` encodes and decodes the words of the host link (interface
document, section Host link). Host to probe:

================================  ===========================================
Function                          Words
================================  ===========================================
``encode_nop()``                  0x00000000
``encode_write(address, data)``   0x1 << 28 | address, data
``encode_read(address)``          0x2 << 28 | address
``encode_credit(queue, words)``   0x3 << 28 | queue << 24 | words
``decode_commands(words)``        list of ``Command`` (``op``, ``address``,
                                  ``data``, ``queue``, ``words``)
================================  ===========================================

Probe to host:

===========================================  =========================================
Function                                     Words
===========================================  =========================================
``encode_response(status, address, data)``   0xA << 28 | status << 24 | address, data
``encode_record(queue, words)``              0x5 << 28 | queue << 24 | len(words),
                                             then the words
``encode_abort(queue)``                      0x7 << 28 | queue << 24
``decode_probe_stream(words)``               list of ``Response``, ``Record`` and
                                             ``Abort``
===========================================  =========================================

The decoder marks a record as ``aborted`` when the next word is an abort word
naming the same queue, and raises ``LinkError`` on an unknown type, a
non-zero reserved bit or a stream that ends inside a frame. Unused bits of
every first word are zero. ``read_host_script(text)`` and
``format_host_script(commands)`` read and write the host script format given in
the rule compiler document (section Host scripts).

Python interface
----------------

=================================================================  ==========================================
Name                                                               Meaning
=================================================================  ==========================================
``parse(frame, port) -> Key``                                      parser
``classify(image, key) -> Result``                                 lookup in a compiled image
``evaluate_rules(rules, key) -> Result``                           lookup in a ``RuleSet`` or a list of rules
``frame_verdict(image, frame, port, rx_er, lookup_issued)``        verdict of one frame, a ``Verdict``
``fcs_ok(frame)``, ``fcs(data)``                                   CRC-32 check, and the four FCS bytes of
                                                                   data
``build_frame(**fields) -> bytes``                                 test frame builder
``Policer()``                                                      ``budget[c]``, ``offer(channel, length,
                                                                   interval) -> bool``, ``count(channel,
                                                                   interval)``, ``reset()``
``crc32c(data)``, ``hash_message(key)``, ``flow_hash(key)``        hash
``QueueMap()``                                                     ``table[i]``, ``queue(key) -> int``
``Lfsr()``                                                         ``state``, ``step()``, ``next16()``,
                                                                   ``reset()``
``RandomEarlyDrop()``                                              ``min_threshold[q]``,
                                                                   ``max_threshold[q]``,
                                                                   ``max_probability[q]``, ``offer(queue,
                                                                   occupancy) -> bool`` (True when kept),
                                                                   ``drops(queue, occupancy, random)``,
                                                                   ``reset()``
``record_words(...)``, ``record_bytes(...)``                       capture record
=================================================================  ==========================================

``flow_hash`` takes ``None`` for a record made without a lookup.

What the model leaves out
-------------------------

The model has no clocks. It does not decide when a lookup is issued before
RX_ER, which frame the merge takes first, or what a queue's occupancy is, and
the testbench supplies all three. It does not model the forward buffer, the
no-verdict timeout, the capture buffer overflow, the queue page limits or
credit, and it does not check a commit against the bank rules of the register
map. The time stamps in a record are taken from the testbench as well.
