`verilator_config
// The simulation models of the ECP5 cells are shared and not ours to change.
lint_off -rule UNUSEDSIGNAL -file "*tb/sim/ecp5_prims.v"
lint_off -rule DECLFILENAME -file "*tb/sim/ecp5_prims.v"

// These files keep a small helper module beside their main module.
lint_off -rule DECLFILENAME -file "*rtl/regs_cdc.v"
lint_off -rule DECLFILENAME -file "*rtl/export_rx.v"
lint_off -rule DECLFILENAME -file "*rtl/regbus.v"
lint_off -rule DECLFILENAME -file "*rtl/reg_bridge.v"

// The export receive reset starts on an edge of its own clock and is read as a level there.
lint_off -rule SYNCASYNCNET -file "*rtl/export_rx.v"
