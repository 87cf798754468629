# Synthesis of the whole design
yosys -import

set sessions $::env(SESSIONS)
set out $::env(OUT)
set files [lsort [glob rtl/*.v]]

# read the design
foreach file $files {
    read_verilog -Irtl -DSYNTHESIS $file
}
chparam -set SESSIONS $sessions heifer_oga_top

# map to the device
synth_ecp5 -top heifer_oga_top -nowidelut -json $out
tee -o [file rootname $out]_stat.txt stat

# the design uses no multipliers
select -assert-none t:MULT18X18D t:ALU54B

# the mapping has no wide-function multiplexers
select -assert-none t:PFUMX t:L6MUX21
