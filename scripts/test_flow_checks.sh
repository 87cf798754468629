#!/bin/bash
# Flow checks against good and bad inputs
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/flow
work=build/flow_checks
mkdir -p "$work"
passed=0
failed=0

expect() {
    local want=$1 label=$2
    shift 2
    "$@" > "$work/$label.out" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok      $label ($want, exit $status)"
        passed=$((passed + 1))
    else
        echo "FAILED  $label (wanted $want, exit $status)"
        cat "$work/$label.out"
        failed=$((failed + 1))
    fi
}

expect_message() {
    local label=$1 message=$2
    if grep -q "$message" "$work/$label.out"; then
        echo "ok      $label says '$message'"
        passed=$((passed + 1))
    else
        echo "FAILED  $label does not say '$message'"
        failed=$((failed + 1))
    fi
}

# crossing check: the report's own cases on a two-crossing netlist
crossing() {
    python3 scripts/crossing_check.py "$1" --routed "$2" --sdf "$3" --clocks "${4:-doc/clocks.rst}" \
        --log $cases/crossings_nextpnr.log
}
expect pass crossings_good crossing $cases/crossings_good.json $cases/crossings_base_routed.json \
    $cases/crossings_base_delays.sdf
expect fail crossings_gray_skew crossing $cases/crossings_gray_skew.json $cases/crossings_base_routed.json \
    $cases/crossings_base_delays.sdf
expect_message crossings_gray_skew "Gray skew 7.50 ns"
expect fail crossings_gray_through_lut crossing $cases/crossings_gray_through_lut.json \
    $cases/crossings_base_lut_routed.json $cases/crossings_base_lut_delays.sdf
expect_message crossings_gray_through_lut "a LUT is in front of the synchronizer's first flop"
expect fail crossings_no_section crossing $cases/crossings_no_section.json $cases/crossings_base_routed.json \
    $cases/crossings_base_delays.sdf
expect fail crossings_empty crossing $cases/crossings_empty.json $cases/crossings_base_routed.json \
    $cases/crossings_base_delays.sdf
expect fail crossings_missing crossing $cases/does_not_exist.json $cases/crossings_base_routed.json \
    $cases/crossings_base_delays.sdf

# crossing check: every method on one netlist, then one fault each
named() {
    crossing $cases/crossings_$1_report.json $cases/crossings_$1_routed.json $cases/crossings_$1_delays.sdf
}
named_clocks() {
    crossing $cases/crossings_$1_report.json $cases/crossings_$1_routed.json $cases/crossings_$1_delays.sdf "$2"
}
expect pass crossings_methods named good
expect_message crossings_methods "9 crossing buses, 3 level, 1 Gray, 1 handshake, 4 reset, 0 pad input, 0 unclassified, 0 failing"
expect_message crossings_methods "worst slack: level 3.81 ns (status_crossing.stage_1, rx_clk\[0\] -> core_clk); Gray 3.08 ns .* reset 7.64 ns"
for name in lut_before_sync unclassified reset_unlisted gray_over_skew handshake_free_running no_delay; do
    expect fail crossings_$name named $name
done
expect_message crossings_lut_before_sync "status_crossing.stage_1 (D, 1 of 1 bits) .* a LUT is in front"
expect_message crossings_unclassified "led_state (D, 1 of 1 bits) from link_state | fits none"
expect_message crossings_reset_unlisted "clocks.stamp_sync.async_rst is formed in LUTs and is not listed"
expect_message crossings_gray_over_skew "fifo.wr_ptr_crossing.stage_1 (D, 2 of 2 bits) .* Gray skew 7.50 ns"
expect_message crossings_handshake_free_running "source counter.hold loads on every cycle"
expect_message crossings_no_delay "no routed delay in the crossing report for counter.data_TRELLIS_FF_Q_1"
expect fail crossings_other_design crossing $cases/crossings_good_report.json $cases/crossings_base_routed.json \
    $cases/crossings_base_delays.sdf
expect_message crossings_other_design "sinks that the routed design does not hold"
expect fail crossings_other_sdf crossing $cases/crossings_good_report.json $cases/crossings_good_routed.json \
    $cases/crossings_base_delays.sdf
expect_message crossings_other_sdf "so it is not of this routed design"

# crossing check: routed paths against their bounds, a word through a LUT and a level
expect pass crossings_word_within named word_within
expect_message crossings_word_within "handshake 0.90 ns (counter.data, rx_clk\[0\] -> core_clk)"
for name in word_late word_follows_request level_late reset_release_late no_path_delay no_arc; do
    expect fail crossings_$name named $name
done
expect_message crossings_word_late "FAILED rx_clk\[0\] -> core_clk | counter.data (D, 1 of 3 bits) from counter.hold | worst path 27.76 ns over its bound 26.66 ns (2 x 13.33, word loads only while its request is acknowledged)"
expect_message crossings_word_follows_request "counter.data (D, 1 of 3 bits) from counter.hold | worst path 25.76 ns over its bound 18.66 ns (2 x 13.33 - 8.00, word may follow its request)"
expect_message crossings_level_late "FAILED rx_clk\[0\] -> core_clk | status_crossing.stage_1 (D, 1 of 1 bits) from link_state | worst path 14.53 ns over its bound 13.33 ns (1 x 13.33)"
expect_message crossings_reset_release_late "FAILED clk25_in -> core_clk | clocks.device_core_sync.stage_2 (reset, 1 of 1 bits) from clocks.device_hold | release 14.16 ns after the flop it loads from over its bound 13.33 ns (release after clocks.device_core_sync.stage_1 within 1 x 13.33)"
expect_message crossings_no_path_delay "FAILED rx_clk\[0\] -> core_clk | counter.data (D, 1 of 3 bits) from counter.hold | no routed delay for 1 of 3 bits"
expect_message crossings_no_arc "counter.data (D, 1 of 3 bits) from counter.hold | no routed delay for 1 of 3 bits (first counter.data_TRELLIS_FF_Q_2 M from counter.hold)"

# crossing check: missing or unreadable inputs
expect fail crossings_routed_missing crossing $cases/crossings_good_report.json $cases/does_not_exist.json \
    $cases/crossings_good_delays.sdf
head -c 3000 $cases/crossings_good_routed.json > "$work/crossings_truncated.json"
expect fail crossings_routed_truncated crossing $cases/crossings_good_report.json "$work/crossings_truncated.json" \
    $cases/crossings_good_delays.sdf
expect_message crossings_routed_truncated "cannot read the routed design"
expect fail crossings_clocks_missing named_clocks good $cases/does_not_exist.rst
sed 's/^.. list-table:: Glitch-free reset nets$/.. list-table::/' doc/clocks.rst > "$work/clocks_no_table.rst"
expect fail crossings_clocks_no_table named_clocks good "$work/clocks_no_table.rst"
expect_message crossings_clocks_no_table "has no list-table 'Glitch-free reset nets'"
sed 's/``clocks.rx_domain\[i\].rx_sync.async_rst``/clocks.rx_domain[i].rx_sync.async_rst/' doc/clocks.rst > "$work/clocks_bad_row.rst"
expect fail crossings_clocks_bad_row named_clocks good "$work/clocks_bad_row.rst"
expect_message crossings_clocks_bad_row "cannot parse the row"
expect fail crossings_sdf_missing crossing $cases/crossings_good_report.json $cases/crossings_good_routed.json \
    $cases/does_not_exist.sdf
expect_message crossings_sdf_missing "FAILED: cannot read the delay file"
head -n 60 $cases/crossings_good_delays.sdf > "$work/crossings_sdf_truncated.sdf"
expect fail crossings_sdf_truncated crossing $cases/crossings_good_report.json $cases/crossings_good_routed.json \
    "$work/crossings_sdf_truncated.sdf"
expect_message crossings_sdf_truncated "FAILED: .* has no INTERCONNECT or IOPATH section"
sed '0,/(INTERCONNECT counter.hold_TRELLIS_FF_Q\/Q/s//(INTERCONNECT counter.hold_TRELLIS_FF_Q\/Q (/' \
    $cases/crossings_good_delays.sdf > "$work/crossings_sdf_bad_line.sdf"
expect fail crossings_sdf_bad_line crossing $cases/crossings_good_report.json $cases/crossings_good_routed.json \
    "$work/crossings_sdf_bad_line.sdf"
expect_message crossings_sdf_bad_line "FAILED: .* line [0-9]*: cannot parse"
grep -v TIMESCALE $cases/crossings_good_delays.sdf > "$work/crossings_sdf_no_timescale.sdf"
expect fail crossings_sdf_no_timescale crossing $cases/crossings_good_report.json $cases/crossings_good_routed.json \
    "$work/crossings_sdf_no_timescale.sdf"
expect_message crossings_sdf_no_timescale "FAILED: .* line 11: a delay comes before the TIMESCALE"
grep -v "core_clk" $cases/crossings_nextpnr.log > "$work/crossings_no_core.log"
expect fail crossings_log_no_clock python3 scripts/crossing_check.py $cases/crossings_good_report.json \
    --routed $cases/crossings_good_routed.json --sdf $cases/crossings_good_delays.sdf --clocks doc/clocks.rst \
    --log "$work/crossings_no_core.log"
expect_message crossings_log_no_clock "FAILED: no clock period for core_clk"
expect fail crossings_log_empty python3 scripts/crossing_check.py $cases/crossings_good_report.json \
    --routed $cases/crossings_good_routed.json --sdf $cases/crossings_good_delays.sdf --clocks doc/clocks.rst \
    --log $cases/does_not_exist.log
expect_message crossings_log_empty "FAILED: cannot read the nextpnr log"

# reset reach: a small design with a flag, a device hold and a domain reset
reach_cases=tests/cases/reset_reach
reach() {
    python3 scripts/reset_reach.py --yosys "${3:-$reach_cases/good.tcl}" --json "$work/reach_$1.json" --clocks "$2"
}
without_row() {
    python3 -c "
import re, sys
text = open(sys.argv[1]).read()
rows = re.split(r'(?m)^(?=   \* - |\S|$)', text)
open(sys.argv[3], 'w').write(''.join(row for row in rows if not (row.startswith('   * - ') and sys.argv[2] in row)))
" "$@"
}
expect pass reach_good reach good $reach_cases/good.rst
expect_message reach_good "1 reset traced, 2 registers loaded across a reset, all listed; 1 not traced, 1 asserted on a clock edge; 2 synchronizers not fed by a register of another clock, all listed"
without_row $reach_cases/good.rst '``count``' "$work/reach_unlisted.rst"
expect fail reach_unlisted reach unlisted "$work/reach_unlisted.rst"
expect_message reach_unlisted "count is loaded across the assertion by stop from flag and is not listed"
sed '/written again on the next flag\.$/a\   * - ``stop``\n     - ``last_total``\n     - No longer loaded.' $reach_cases/good.rst > "$work/reach_stale.rst"
expect fail reach_stale reach stale "$work/reach_stale.rst"
expect_message reach_stale "stale row of table 'Registers loaded across a reset': last_total is not loaded across the assertion by stop"
without_row $reach_cases/good.rst '``pad_sync.stage_1``' "$work/reach_synchronizer_unlisted.rst"
expect fail reach_synchronizer_unlisted reach synchronizer_unlisted "$work/reach_synchronizer_unlisted.rst"
expect_message reach_synchronizer_unlisted "synchronizer pad_sync.stage_1 is fed by pad_in and is not listed"
without_row $reach_cases/good.rst '``stop``
     - ``stop``' "$work/reach_unclassified.rst"
expect fail reach_unclassified reach unclassified "$work/reach_unclassified.rst"
expect_message reach_unclassified "cannot classify the assertion by stop (reset nets stop)"
sed 's/^     - ``pad_in``$/     - pad_in/' $reach_cases/good.rst > "$work/reach_bad_row.rst"
expect fail reach_bad_row reach bad_row "$work/reach_bad_row.rst"
expect_message reach_bad_row "cannot parse the row"
sed 's/^.. list-table:: Registers loaded across a reset$/.. list-table::/' $reach_cases/good.rst > "$work/reach_no_table.rst"
expect fail reach_no_table reach no_table "$work/reach_no_table.rst"
expect_message reach_no_table "has no list-table 'Registers loaded across a reset'"
expect fail reach_clocks_missing reach clocks_missing $cases/does_not_exist.rst
expect_message reach_clocks_missing "cannot read the clock document"
expect fail reach_yosys_error reach yosys_error $reach_cases/good.rst $reach_cases/broken.tcl
expect_message reach_yosys_error "yosys failed with exit code 1"
expect fail reach_json_missing python3 scripts/reset_reach.py --json $cases/does_not_exist.json --clocks $reach_cases/good.rst
expect_message reach_json_missing "cannot read the netlist"
head -c 2000 "$work/reach_good.json" > "$work/reach_truncated.json"
expect fail reach_json_truncated python3 scripts/reset_reach.py --json "$work/reach_truncated.json" --clocks $reach_cases/good.rst
expect_message reach_json_truncated "cannot read the netlist"

# place-and-route report
for name in pass fail no_timing hold unrouted clock_unrouted stopped; do
    rm -rf "$work/run_$name"
    mkdir -p "$work/run_$name"
    cp "$cases/nextpnr_$name.log" "$work/run_$name/nextpnr.log"
done
expect fail report_without_json python3 scripts/pnr_report.py "$work/run_pass"
cp "$cases/report_pass.json" "$work/run_pass/report.json"
expect pass report_all_met python3 scripts/pnr_report.py "$work/run_pass"
expect fail report_clock_failed python3 scripts/pnr_report.py "$work/run_fail"
expect fail report_no_timing python3 scripts/pnr_report.py "$work/run_no_timing"
for name in hold unrouted clock_unrouted stopped; do
    cp "$cases/report_pass.json" "$work/run_$name/report.json"
    expect fail report_$name python3 scripts/pnr_report.py "$work/run_$name"
done
expect fail report_missing_log python3 scripts/pnr_report.py "$work/no_such_run"

# utilisation by unit
expect fail utilisation_unattributed python3 scripts/unit_utilisation.py --stat $cases/utilisation_unattributed.log --json $cases/utilisation_unattributed.json

# floorplan figures, each bad case failing with its own message
expect pass floorplan_good python3 scripts/floorplan_figures.py $cases/floorplan_good.json \
    --log $cases/floorplan_good.log --markdown "$work/floorplan_good.md" --json "$work/floorplan_good.json"
expect_message floorplan_good "18 groups"
expect fail floorplan_unplaced python3 scripts/floorplan_figures.py $cases/floorplan_unplaced.json
expect_message floorplan_unplaced "the design is not placed"
expect fail floorplan_no_merge python3 scripts/floorplan_figures.py $cases/floorplan_no_merge.json
expect_message floorplan_no_merge "group 'merge' matches no logic cell"
expect fail floorplan_bad_bel python3 scripts/floorplan_figures.py $cases/floorplan_bad_bel.json
expect_message floorplan_bad_bel "cannot parse its placement"
expect fail floorplan_bad_line python3 scripts/floorplan_figures.py $cases/floorplan_good.json \
    --log $cases/floorplan_bad_line.log
expect_message floorplan_bad_line "line 7: cannot parse"
expect fail floorplan_no_core python3 scripts/floorplan_figures.py $cases/floorplan_good.json \
    --log $cases/floorplan_no_core.log
expect_message floorplan_no_core "no critical path report for core_clk"
expect fail floorplan_missing python3 scripts/floorplan_figures.py $cases/does_not_exist.json
expect_message floorplan_missing "cannot read"

# I/O cell check
expect pass io_cells_good python3 scripts/io_cells_check.py $cases/io_cells_good.json --config $cases/io_cells_good.config
expect fail io_cells_fabric_ff python3 scripts/io_cells_check.py $cases/io_cells_fabric_ff.json
expect fail io_cells_missing python3 scripts/io_cells_check.py $cases/does_not_exist.json
python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
for cell in design['modules']['top']['cells'].values():
    cell['attributes'].pop('NEXTPNR_BEL', None)
json.dump(design, open(sys.argv[2], 'w'))
" $cases/io_cells_good.json "$work/io_cells_unplaced.json"
expect fail io_cells_unplaced python3 scripts/io_cells_check.py "$work/io_cells_unplaced.json"
python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
design['modules']['top']['netnames']['\$glbnet\$core_clk']['attributes']['ROUTING'] = ' '
json.dump(design, open(sys.argv[2], 'w'))
" $cases/io_cells_good.json "$work/io_cells_clock_unrouted.json"
expect fail io_cells_clock_unrouted python3 scripts/io_cells_check.py "$work/io_cells_clock_unrouted.json"
sed '0,/enum: PIOA.DRIVE 8/s//enum: PIOA.DRIVE 4/' $cases/io_cells_good.config > "$work/io_cells_drive_33.config"
expect fail io_cells_drive_33 python3 scripts/io_cells_check.py $cases/io_cells_good.json --config "$work/io_cells_drive_33.config"
sed '0,/enum: PIOC.BASE_TYPE OUTPUT_LVCMOS25/s//&\nenum: PIOC.DRIVE 12/' $cases/io_cells_good.config > "$work/io_cells_drive_25.config"
expect fail io_cells_drive_25 python3 scripts/io_cells_check.py $cases/io_cells_good.json --config "$work/io_cells_drive_25.config"
expect fail io_cells_config_missing python3 scripts/io_cells_check.py $cases/io_cells_good.json --config $cases/does_not_exist.config
expect pass io_cells_txc90 python3 scripts/io_cells_check.py $cases/io_cells_txc90.json --txc-phase 90
expect_message io_cells_txc90 "12 eighths of a VCO cycle after CLKOP, 90 degrees"
expect fail io_cells_txc90_as_0 python3 scripts/io_cells_check.py $cases/io_cells_txc90.json
expect fail io_cells_good_as_90 python3 scripts/io_cells_check.py $cases/io_cells_good.json --txc-phase 90
python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
design['modules']['top']['cells']['clocks.ulc_pll']['parameters']['CLKOS3_FPHASE'] = '0' * 32
json.dump(design, open(sys.argv[2], 'w'))
" $cases/io_cells_txc90.json "$work/io_cells_txc_fphase.json"
expect fail io_cells_txc_fphase python3 scripts/io_cells_check.py "$work/io_cells_txc_fphase.json" --txc-phase 90

# I/O budget
expect pass io_budget_good python3 scripts/io_budget.py good=$cases/io_figures_good.json
expect_message io_budget_good "hold at the IDDRX1F, PHY receive clock delay on (not counted)"
expect_message io_budget_good "clock network delay that keeps both capture margins: 0.94 to 2.80 ns"
expect_message io_budget_good "setup at the pins: margin undecided (unmet, no device figure; closes with tDVA_GDDRX1 ≥ −1.50 ns + ½ UI)"
expect_message io_budget_good "data invalid after TXC at the pins: margin undecided (unmet, no device figure; closes with tDIA_GDDRX1 ≤ 0.50 ns)"
expect_message io_budget_good "58 checks per run, 18 unmet over 1 runs (18 undecided"
device="--device rx_aligned_dva=-1.2 --device rx_aligned_dve=1.2 --device rx_centered_su=0.6 --device rx_centered_ho=0.6"
expect pass io_budget_device python3 scripts/io_budget.py good=$cases/io_figures_good.json $device \
    --device tx_aligned_dib=0.4 --device tx_aligned_dia=0.6
expect_message io_budget_device "setup at the pins: margin 0.30 ns"
expect_message io_budget_device "data invalid after TXC at the pins: margin −0.10 ns (unmet)"
expect pass io_budget_txc90 python3 scripts/io_budget.py txc90=$cases/io_figures_txc90.json --txc-phase 90
expect_message io_budget_txc90 "TXC phase: 2.000 ns, CLKOS3 12 eighths of a 750 MHz VCO cycle after CLKOP"
expect_message io_budget_txc90 "setup at the PHY, estimate on the assumed output skew and the skews of the two clocks (not counted): margin 0.30 ns"
expect_message io_budget_txc90 "data valid before TXC at the pins: margin undecided (unmet, no device figure; closes with tDVB_GDDRX1 ≥ 1.00 ns)"
expect fail io_budget_txc90_as_0 python3 scripts/io_budget.py txc90=$cases/io_figures_txc90.json
expect fail io_budget_good_as_90 python3 scripts/io_budget.py good=$cases/io_figures_good.json --txc-phase 90
expect_message io_budget_device "58 checks per run, 1 unmet over 1 runs (0 undecided"
expect fail io_budget_device_key python3 scripts/io_budget.py good=$cases/io_figures_good.json --device tx_aligned=0.4
expect fail io_budget_device_value python3 scripts/io_budget.py good=$cases/io_figures_good.json --device tx_aligned_dia=0.4ns
expect fail io_budget_missing python3 scripts/io_budget.py good=$cases/does_not_exist.json
python3 -c "
import json, sys
figures = json.load(open(sys.argv[1]))
del figures['pins']['bid_sram_dq[3]']['iologic']
json.dump(figures, open(sys.argv[2], 'w'))
" $cases/io_figures_good.json "$work/io_figures_no_cell.json"
expect fail io_budget_no_cell python3 scripts/io_budget.py good="$work/io_figures_no_cell.json"

# global clock routing on twelve block RAM clocks, four more than the global router takes
echo "global clocks: synthesis and two place-and-route runs of $cases/global_clocks_top.v"
start=$(date +%s)
pnr_small() {
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --threads 2 --json "$work/global_clocks_synth.json" "$@"
}
rm -f "$work"/global_clocks_*.json
expect pass global_clocks_synth yosys -q -p "read_verilog $cases/global_clocks_top.v;
    synth_ecp5 -top global_clocks_top -nowidelut -json $work/global_clocks_synth.json"
expect pass global_clocks_hook pnr_small --post-route scripts/global_clocks.py --write "$work/global_clocks_routed.json"
expect_message global_clocks_hook "4 left unrouted by the global router"
expect_message global_clocks_hook "routed .* on global 8 to 13 loads"
expect_message global_clocks_hook "routed .* on global 11 to 13 loads"
expect_message global_clocks_hook "every load of the 12 globals is routed"
expect pass global_clocks_routed python3 scripts/io_cells_check.py --globals-only "$work/global_clocks_routed.json"
expect_message global_clocks_routed "io_cells_check: 0 faults"
expect pass global_clocks_without_hook pnr_small --write "$work/global_clocks_unrouted.json"
expect fail global_clocks_unrouted python3 scripts/io_cells_check.py --globals-only "$work/global_clocks_unrouted.json"
expect_message global_clocks_unrouted "io_cells_check: 4 faults"
export GLOBAL_CLOCKS_CHECK_ONLY=1
expect fail global_clocks_check_only nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$work/global_clocks_unrouted.json" --run scripts/global_clocks.py
unset GLOBAL_CLOCKS_CHECK_ONLY
expect_message global_clocks_check_only "52 clock loads unrouted"
echo "global clocks: $(( $(date +%s) - start )) s"

# crossing bounds on nextpnr's own SDF of a small routed design, and its refusal of an unrouted one
echo "crossing paths: synthesis, place and route and SDF of $cases/crossing_paths_top.v"
start=$(date +%s)
paths=$work/crossing_paths
rm -rf "$paths"
mkdir -p "$paths"
printf 'FREQUENCY PORT "source_clk" 125 MHZ;\nFREQUENCY PORT "capture_clk" 75 MHZ;\n' > "$paths/clocks.lpf"
pnr_paths() {
    nextpnr-ecp5 --25k --package CABGA381 --seed 1 --threads 1 --json "$paths/synth.json" --lpf "$paths/clocks.lpf" \
        --lpf-allow-unconstrained "$@"
}
expect pass crossing_paths_synth yosys -q -p "read_verilog $cases/crossing_paths_top.v;
    synth_ecp5 -top crossing_paths_top -json $paths/synth.json"
CROSSING_REPORT=$paths/crossings.json expect pass crossing_paths_pnr pnr_paths --post-route scripts/crossing_report.py \
    --write "$paths/routed.json" --log "$paths/nextpnr.log"
expect pass crossing_paths_sdf nextpnr-ecp5 --25k --package CABGA381 --json "$paths/routed.json" \
    --run scripts/crossing_sdf_nextpnr.py --sdf "$paths/delays.sdf"
expect pass crossing_paths_check python3 scripts/crossing_check.py "$paths/crossings.json" --routed "$paths/routed.json" \
    --sdf "$paths/delays.sdf" --log "$paths/nextpnr.log" --clocks doc/clocks.rst
expect_message crossing_paths_check "11 crossing buses, 3 level, 1 Gray, 1 handshake, 0 reset, 6 pad input, 0 unclassified, 0 failing"
expect_message crossing_paths_check "handshake [0-9.]* ns (word_out, source_clk -> capture_clk)"
expect pass crossing_paths_placed pnr_paths --no-route --write "$paths/placed.json"
expect fail crossing_paths_unrouted nextpnr-ecp5 --25k --package CABGA381 --json "$paths/placed.json" \
    --run scripts/crossing_sdf_nextpnr.py --sdf "$paths/unrouted.sdf"
expect_message crossing_paths_unrouted "nets are not routed, so their delays would be estimates"
echo "crossing paths: $(( $(date +%s) - start )) s"

echo "flow checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
