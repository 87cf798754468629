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

# keep the register copies whose nets are marked keep, which opt_merge would otherwise fold into one
hierarchy -top heifer_oga_top
yosys proc
setattr -set keep 1 a:keep %ci1 t:\$dff t:\$adff t:\$dffe t:\$adffe %u %u %u %i

# map to the device
synth_ecp5 -top heifer_oga_top -nowidelut -json $out
tee -o [file rootname $out]_stat.txt stat

# the design uses no multipliers
select -assert-none t:MULT18X18D t:ALU54B

# the mapping has no wide-function multiplexers
select -assert-none t:PFUMX t:L6MUX21
