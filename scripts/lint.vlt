`verilator_config
// cell models are behavioural stand-ins
lint_off -file "*tb/sim/ecp5_prims.v"
lint_off -rule ZERODLY -file "*tb/sim/ecp5_prims.v"
// power-up values are intended on the device
lint_off -rule PROCASSINIT -file "*rtl/clock_reset.v"
lint_off -rule PROCASSINIT -file "*rtl/heifer_oga_top.v"
lint_off -rule PROCASSINIT -file "*rtl/phy_reset.v"
// the device reset is sampled as data by the PHY reset flop on the oscillator
lint_off -rule SYNCASYNCNET -file "*rtl/clock_reset.v"
// the export receive reset starts on an edge of its own clock and is read as a level there
lint_off -rule SYNCASYNCNET -file "*rtl/export_rx.v"
// the register bus carries whole words, some fields unused here
lint_off -rule UNUSEDSIGNAL -file "*rtl/heifer_oga_top.v" -match "*stamp_ports*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/heifer_oga_top.v" -match "*stamp_flush_ticks*"
// unused PLL outputs are left open
lint_off -rule PINMISSING -file "*rtl/clock_reset.v"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clock_reset.v"
// the session's slot-aligned book request is kept for its unit testbench; the engines take the early copy
lint_off -rule PINCONNECTEMPTY -file "*rtl/heifer_oga_top.v" -match "*ses_book_*"
