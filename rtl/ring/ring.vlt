`verilator_config
// FIFO outputs the ring has no use for
lint_off -rule PINCONNECTEMPTY -file "*rtl/ring/ring_engine.sv"
// The encoded write state is read by the testbench only
lint_off -rule UNUSEDSIGNAL -file "*rtl/ring/ring_control.sv" -match "*ws_state*"
// The page field of a read tag is wider than a page number
lint_off -rule UNUSEDSIGNAL -file "*rtl/ring/ring_control.sv" -match "*read_data_tag*"
// Where async_fifo resets through reset_sync, its in-reset level is also sampled by the ring as data
lint_off -rule SYNCASYNCNET -file "*rtl/lib/async_fifo.sv" -match "*capture_fifo.rd_rst_sync*"
// The protocol assertions of ring_control are disabled during reset
lint_off -rule SYNCASYNCNET -file "*rtl/ring/ring_engine.sv" -match "*sdram_rst*"
