# Bridge pins in context, grades 8 and 7

Once the bridge pins moved into their I/O cells, a design with the real bridge
pins (host_block and the pin cells, stand-ins on the record and core sides)
missed 100 MHz. txe_n at the top right reached the data pins at the bottom left
through two LUTs, 8.6 ns of routing at grade 8, and rxf_n took a similar round
trip through the direction logic to oe_n and rd_n.

The data pins now show a speculative word picked by registers two stages from
txe_n, wr_n withholds the offer after a refusal, the strobes are decoded from
registered state, rxf_n is registered once more for the direction logic, and the
bus enable and the pick are kept per pin (rtl/host/host_link.sv,
rtl/host/bridge_pins.sv).

| bridge_clk, MHz | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 | g7 s2 | g7 s3 | g7 s4 |
|---|---|---|---|---|---|---|---|---|
| before | 97.52 | 95.57 | | | 84.14 | 85.14 | | |
| after | 148.15 | 139.72 | 148.88 | 143.86 | 129.94 | 135.15 | 131.84 | 130.02 |

No hold violations, and the bridge rows of flow/io_timing.py pass at both grades
with the margins of the I/O timing document. The whole device was not placed
with this change in this run, because the top level did not elaborate at that
point; the full-device figures are in grade8.md.

A refused word now costs four bridge cycles. With 20 % of offers refused at
random the record stream fell to 0.98 Gb/s in a private copy of the host unit
testbench, so the 1.2 Gb/s holds only while the chip rarely refuses a word.
