Rule compiler
=============

The rule compiler turns a text rule set into the contents of one classifier
bank, or refuses it with a message that names the table that cannot hold it.
Its output is exactly the table image described in the interface document
(section Rule tables), so the host only has to write it word by word and then
commit the bank. The classifier follows the decomposition scheme of High-Speed
Packet Processing Hardware Acceleration, section 4.3: each field is looked up
alone into a rule bit vector and the vectors are ANDed, so a port range costs
two interval boundaries in its own field instead of a product of prefixes.

The compiler lives in the Python package ``sandakan`` (Python 3.11, standard
library only) and is imported with ``PYTHONPATH=python``.

Rule files
----------

A rule set is plain text with one rule per line, in priority order. The first
rule line is rule 0, and the lowest matching rule wins. A ``#`` starts a
comment that runs to the end of the line, and blank lines are ignored. Line
numbers in messages count every physical line from 1, comments and blank lines
included.

A rule is a list of ``key=value`` tokens separated by white space, in any
order. A key that is not given leaves that field open (the same as ``any``).
Keys and keywords are lower case.

=========  ====================================================  ==================
Key        Values                                                Default
=========  ====================================================  ==================
src, dst   ``any``, ``a.b.c.d`` (exact), ``a.b.c.d/len``          any
           (prefix, len 0 to 32), ``a.b.c.d/m.m.m.m`` (value
           and any mask)
proto      ``any``, a number 0 to 255, ``tcp`` (6), ``udp``       any
           (17), ``icmp`` (1), ``V/M`` (value and mask)
sport,     ``any``, ``N``, ``N-M`` (range, N <= M), ``V/M``       any
dport      (value and mask), all within 0 to 65535
in         ``any``, or a comma list of ingress ports 0 to 7       any
           and ranges ``a-b``
action     a comma list of ``forward`` and ``capture``, or        forward
           ``drop``
snap       snap length in bytes, 0 to 2047                        0
channel    virtual channel, 0 to 4095                             0
=========  ====================================================  ==================

A number is decimal, or hexadecimal with a ``0x`` prefix. The octets of a
dotted address are decimal. Address bits outside the mask are ignored, so
``10.1.2.3/8`` is the same as ``10.0.0.0/8``, and the same holds for ``V/M``
values. A prefix of length 0 or a mask of 0 leaves the field open, exactly as
``any`` does.

``drop`` alone clears both action bits. ``drop,capture`` means capture only.
``drop`` together with ``forward`` is refused as a bad value.

Two keywords may start a line instead of a rule. ``default action=... snap=...
channel=...`` sets the bank's default action word for frames that match no
rule, and ``runt action=...`` sets the bank's runt action word for runts and
frames ended early by RX_ER. These lines take only ``action``, ``snap`` and
``channel``, with the same defaults as a rule, and each may appear once. Both
words are always written into the bank like any table entry. A missing
``default`` line gives 0x00000001 (forward) and a missing ``runt`` line gives
0x00000000 (drop).

Example::

    # tap policy for pair 0
    default action=forward
    runt action=drop,capture snap=64 channel=4095
    src=10.0.0.0/8 dst=192.168.1.10 proto=tcp dport=22 action=capture snap=128 channel=1
    proto=udp dport=5060-5061 action=forward,capture snap=256 channel=2
    proto=tcp dport=135-139 in=0,2,4-7 action=drop
    src=0.0.0.0/8 action=drop

Absent fields
~~~~~~~~~~~~~

A frame that is not IPv4 has no address and protocol fields, and an IPv4
fragment or a frame that is neither TCP nor UDP has no port fields. A rule
that names a field, even with a value that would accept zero, never matches a
frame in which that field is absent. The last rule above therefore drops IPv4
frames from 0.0.0.0/8 but not ARP or IPv6. A rule that leaves the field open
matches whether or not it is present. Note that ``dport=0-65535`` is the
prefix ``0/0``, which is open, so it also matches frames without ports.

Mapping to the tables
---------------------

Rule r is placed in slice r / 64 at bit r mod 64 of every table. Rules beyond
the last one in the file have zero bits in every table, including the ingress
port table, which is the valid mask, and a zero action word.

Value and mask fields
~~~~~~~~~~~~~~~~~~~~~

Every field given as ``any``, an exact value, a prefix or a value and mask is
stored as a value V and a mask M (``any`` is V = 0, M = 0). The field is cut
into 4-bit strides, most significant first, with one stride table each
(tables 0 to 7 source address, 8 to 15 destination address, 16 and 17
protocol, 18 to 21 source port, 22 to 25 destination port). For stride s with
value nibble v_s and mask nibble m_s, rule r sets bit r of row n (0 to 15)
when ``(n & m_s) == (v_s & m_s)``, and bit r of row 16 (the absent row) when the
whole mask M is zero.

For example ``dport=80`` is V = 0x0050, M = 0xFFFF. It sets row 0 of tables
22, 23 and 25 and row 5 of table 24, and nothing in row 16. ``dst=192.168.0.0/16``
sets rows 0xC, 0x0, 0xA, 0x8 of tables 8 to 11, all sixteen value rows of
tables 12 to 15, and nothing in row 16.

Ingress port
~~~~~~~~~~~~

Table 26 holds the ingress port set. Rule r sets bit r of row p for each port
p (0 to 7) in its set. Rows 8 to 15 are always zero, and row 16 is set when the
set holds all eight ports. The ingress port is always present, so row 16 is
never read by a lookup.

Port ranges
~~~~~~~~~~~

A port range N-M that is a single prefix (M - N + 1 is a power of two 2^k and N
is a multiple of 2^k) is stored as the value N with the mask of that prefix.
So ``1024-2047`` becomes 0x0400/0xFC00, ``80-80`` becomes 80/0xFFFF and
``0-65535`` becomes open. Every other range is kept in range mode. It is open
(all sixteen value rows set) in that field's four stride tables, clear in their
row 16, and is decided by the field's interval table.

The compiler collects the boundaries of a port field from its range-mode rules
only. Each range N-M contributes N and M + 1. The values 0 and 65536 split
nothing and are dropped, duplicates are merged, and the rest are sorted. With
b distinct boundaries the field has b + 1 elementary intervals, and the
table holds at most 128, so at most 127 boundaries. A set of non-overlapping
ranges with no shared ends, none starting at 0 or ending at 65535, therefore
fits 63 ranges per port field and is refused at 64.

The boundaries are written to entries 0 to b - 1 in ascending order, and the
unused entries b to 126 hold 0xFFFF. A port value falls in interval k, where k
is the number of boundaries less than or equal to it, so interval 0 runs from
0 to the first boundary minus one and interval b from the last boundary to
65535. Bit r of interval vector k is set when rule r is in range mode and its
range contains every port of interval k, or when rule r gives the field as a
value and mask or leaves it open. Intervals b + 1 to 127 copy the vector of
interval b. This matters at port 65535, which counts every unused 0xFFFF entry
and so always lands in interval 127.

For example, with ``dport=1000-2000`` as rule 0 and ``dport=1500-3000`` as
rule 1, the boundaries are 1000, 1500, 2001 and 3001:

========  ============  =========================
Interval  Ports         Rules set (bits 1:0)
========  ============  =========================
0         0-999         00
1         1000-1499     01
2         1500-2000     11
3         2001-3000     10
4 to 127  3001-65535    00
========  ============  =========================

A rule with ``dport=443`` added as rule 2 would set bit 2 in every one of the
128 vectors.

Action words
~~~~~~~~~~~~

The action word of rule r is written at offset 0x30000 + 4 r, with bit 0
forward, bit 1 capture, bits 15:4 channel and bits 26:16 snap length. The
``default`` and ``runt`` lines give words in the same format for the bank's
default action at offset 0x30800 and its runt action at offset 0x30804.

Refusals
--------

The compiler checks the whole rule set before it produces any output. A
refusal raises ``CompileError`` with one of these messages (N is the 1-based
line number, and the words in capitals are filled in):

=============================================================================  ================================
Message                                                                        Cause
=============================================================================  ================================
``line N: bad token 'TOKEN'``                                                  a token without ``=``
``line N: unknown key 'KEY'``                                                  a key not in the table above
``line N: KEY given twice``                                                    one key twice on a line
``line N: bad value for KEY: 'VALUE'``                                         a value outside its syntax or
                                                                               range
``line N: default takes only action, snap and channel``                        another key on a ``default``
                                                                               line
``line N: runt takes only action, snap and channel``                           the same for ``runt``
``line N: second default line``                                                ``default`` given again
``line N: second runt line``                                                   ``runt`` given again
``rule table: R rules, capacity 512``                                          more than 512 rules
``source port interval table: I elementary intervals, capacity 128``           more than 128 intervals
``destination port interval table: I elementary intervals, capacity 128``      more than 128 intervals
``bank must be 0 or 1``                                                        a bank other than 0 or 1
=============================================================================  ================================

Syntax errors are reported for the first bad line. The capacity checks follow,
in the order rule table, source port, destination port.

Python interface
----------------

========================================  ===================================================
Name                                      Meaning
========================================  ===================================================
``compile_rules(text, bank) -> Image``    compiles a rule set for bank 0 or 1
``parse_rules(text) -> RuleSet``          parses without compiling (``.rules``, ``.default``,
                                          ``.runt``), raising ``CompileError`` on syntax errors
``CompileError``                          subclass of ``ValueError``, message as above
``Image.bank``                            bank number
``Image.rule_count``                      number of rules
``Image.interval_counts``                 elementary intervals of the source and
                                          destination port fields
``Image.stride[t][slice][row]``           64-bit int, 27 x 8 x 17
``Image.bounds[f][i]``                    16-bit int, 2 x 127
``Image.ivec[f][k][slice]``               64-bit int, 2 x 128 x 8
``Image.action[r]``                       32-bit int, 512
``Image.default_action``                  32-bit int, or ``None`` when not given
``Image.runt_action``                     32-bit int, or ``None`` when not given
``Image.register_writes()``               list of (address, data) pairs, see below
``Image.commit_write()``                  ``(0x000040, bank)``
``Image.to_json()``                       JSON text
``Image.from_json(text)``                 class method, inverse of ``to_json``
========================================  ===================================================

``register_writes`` lists every entry of the bank, each 64-bit entry as its low
half and then its high half, in this order:

1. Stride entries, t from 0 to 26, then slice from 0 to 7, then row from 0 to
   16, at 0x100000 + 0x40000 b + ((t * 8 + slice) * 32 + row) * 8.
2. Interval boundaries, f from 0 to 1, then i from 0 to 126, at
   0x100000 + 0x40000 b + 0x10000 + (f * 128 + i) * 4.
3. Interval vectors, f, then k from 0 to 127, then slice, at
   0x100000 + 0x40000 b + 0x20000 + ((f * 128 + k) * 8 + slice) * 8.
4. Action words, r from 0 to 511, at 0x100000 + 0x40000 b + 0x30000 + 4 r.
5. The default action word at 0x100000 + 0x40000 b + 0x30800, always, with
   0x00000001 when the rule set has no ``default`` line.
6. The runt action word at 0x100000 + 0x40000 b + 0x30804, always, with
   0x00000000 when the rule set has no ``runt`` line.

That is 12,208 table writes per bank. The commit is not in
the list, and the host issues it after CLS_STATUS shows the bank idle and every
write has been answered OK.

The JSON image is an object with the keys ``generator``, ``format``
(``"sandakan-image-1"``), ``bank``, ``rule_count``, ``interval_counts``,
``stride``, ``bounds``,
``ivec``, ``action``, ``default_action`` and ``runt_action``, the tables as
nested lists of integers in the index order above.

Command line
------------

::

    python -m sandakan.rulec RULES --bank B [--writes OUT.txt] [--image OUT.json] [--commit]

The compiler reads RULES, compiles it for bank B and writes the requested
outputs. On success it prints one summary line to standard output and exits
with 0. On a refusal, or when RULES cannot be read, it prints
``rulec: <message>`` to standard error, writes no output file and exits
with 2. Usage errors also exit with 2.

``--writes`` produces a host script with the writes of ``register_writes`` in
order, and with ``--commit`` the commit write after them. ``--image`` writes
the JSON image.

Host scripts
~~~~~~~~~~~~

A host script is plain text with one command per line, which the testbench's
host model also reads. Blank lines and lines whose first non-blank character
is ``#`` are ignored. Numbers are hexadecimal with a ``0x`` prefix, except the
time of ``wait_us``.

==============================  ================================================================
Line                            Meaning
==============================  ================================================================
``write 0xADDR 0xDATA``         register write, the response must be OK
``read 0xADDR``                 register read, the response must be OK
``read 0xADDR 0xEXPECT``        register read, the response must be OK with data 0xEXPECT
``wait_us N``                   wait N microseconds (decimal) before the next command
==============================  ================================================================

The compiler writes addresses as six hexadecimal digits and data as eight, and
starts the file with a comment line naming itself and the rule file. For
example, a rule file ``tap.rules`` holding the single rule ``action=drop``
gives these first lines for bank 1::

    # generated by sandakan.rulec from tap.rules, bank 1
    write 0x140000 0x00000001
    write 0x140004 0x00000000

and the last line with ``--commit`` is ``write 0x000040 0x00000001``.
