# Synthesis of the whole design
yosys -import

set sessions $::env(SESSIONS)
set txc_phase 0
if {[info exists ::env(EXPORT_TXC_PHASE)]} {
    set txc_phase $::env(EXPORT_TXC_PHASE)
}
if {$txc_phase ni {0 90}} {
    error "synth: EXPORT_TXC_PHASE must be 0 or 90, not '$txc_phase'"
}
set out $::env(OUT)
set files [lsort [glob rtl/*.v]]

# Read the design, with TXC a quarter period late when EXPORT_TXC_PHASE is 90. The option is a
# define and not a top-level parameter, because every identifier that the default build parses
# moves Yosys's mapping, and the default build must map to the same cells as without the option.
set defines {-DSYNTHESIS}
if {$txc_phase == 90} {
    lappend defines -DEXPORT_TXC_PHASE_90
}
foreach file $files {
    read_verilog -Irtl {*}$defines $file
}

# Stamp the image with its commit, and mark a tree that differs from it. make passes both
# in SOURCE_COMMIT and SOURCE_DIRTY, because they are part of the synthesis stage's key.
# Without them they are read from git here, and synthesis stops when there is no repository.
if {[info exists ::env(SOURCE_COMMIT)] && $::env(SOURCE_COMMIT) ne ""} {
    set commit $::env(SOURCE_COMMIT)
    if {![info exists ::env(SOURCE_DIRTY)] || $::env(SOURCE_DIRTY) ni {0 1}} {
        error "synth: SOURCE_COMMIT is set, so SOURCE_DIRTY must be 0 or 1"
    }
    set dirty $::env(SOURCE_DIRTY)
} else {
    if {[catch {exec git rev-parse --verify HEAD 2>@1} commit]} {
        error "synth: cannot read the commit of the checkout: $commit"
    }
    if {[catch {exec -ignorestderr git status --porcelain} changes]} {
        error "synth: cannot read the state of the checkout: $changes"
    }
    set dirty [expr {$changes ne ""}]
}
if {![regexp {^[0-9a-f]{40}$} $commit]} {
    error "synth: '$commit' is not a commit hash"
}
set build [string range $commit 0 7]

# the release number in VERSION must be the one the RTL's parameters give
set version_file [open VERSION]
set version [string trim [read $version_file]]
close $version_file
if {![regexp {^([0-9]+)\.([0-9]+)$} $version -> major minor]} {
    error "synth: VERSION reads '$version', not major.minor"
}
set top_file [open rtl/heifer_oga_top.v]
set top_text [read $top_file]
close $top_file
if {![regexp {VERSION_MAJOR = 15'd([0-9]+)} $top_text -> rtl_major] ||
    ![regexp {VERSION_MINOR = 16'd([0-9]+)} $top_text -> rtl_minor]} {
    error "synth: no VERSION_MAJOR and VERSION_MINOR defaults in rtl/heifer_oga_top.v"
}
if {$rtl_major != $major || $rtl_minor != $minor} {
    error "synth: VERSION reads $version, the top level's defaults give $rtl_major.$rtl_minor"
}
puts "synth: release $version"
puts "synth: commit $commit, BUILD 0x$build, BUILD_DIRTY $dirty, TXC phase $txc_phase degrees"
chparam -set SESSIONS $sessions -set BUILD 32'h$build -set BUILD_DIRTY $dirty heifer_oga_top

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
