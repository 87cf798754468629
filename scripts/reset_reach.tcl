# Netlist for the reset reach check
yosys -import

set out $::env(REACH_JSON)
set files [lsort [glob rtl/*.v]]

# read the design as scripts/synth.tcl does
foreach file $files {
    read_verilog -Irtl -DSYNTHESIS $file
}
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
chparam -set SESSIONS 16 heifer_oga_top

# elaborate and flatten, before any mapping
hierarchy -top heifer_oga_top -purge_lib
yosys proc

# Mark the register that each flop drives, because after flatten the ports and
# assignments that carry the same bits name it as well.
setattr -set reset_reach_register 1 t:\$dff t:\$adff t:\$aldff t:\$dffsr %u %u %u %co:+\[Q\] w:* %i
flatten
opt_clean
write_json $out
