# Gate-level netlist for the testbench
yosys -import

set sessions $::env(SESSIONS)
set out $::env(OUT)
set files [lsort [glob rtl/*.v]]

# read the design as scripts/synth.tcl does
foreach file $files {
    read_verilog -Irtl -DSYNTHESIS $file
}

# Shorten the power-up clear to the testbench's 16 symbols, its only shortcut, so that the
# smoke case runs unchanged. Every other setting is that of scripts/synth.tcl.
chparam -set SESSIONS $sessions -set CLEAR_SYMBOLS 16 heifer_oga_top

# map to the device
synth_ecp5 -top heifer_oga_top -nowidelut
tee -o [file rootname $out]_stat.txt stat

# write the netlist under its own module name
yosys rename heifer_oga_top heifer_oga_top_gate
write_verilog -noattr $out
