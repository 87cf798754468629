# Netlist of the small reset reach case
yosys -import

set out $::env(REACH_JSON)

# read, elaborate and flatten as scripts/reset_reach.tcl does
read_verilog tests/cases/reset_reach/broken.v
hierarchy -top reach_top
yosys proc
setattr -set reset_reach_register 1 t:\$dff t:\$adff t:\$aldff t:\$dffsr %u %u %u %co:+\[Q\] w:* %i
flatten
opt_clean
write_json $out
