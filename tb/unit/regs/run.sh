#!/bin/bash
# Register path unit tests
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

OUT=build/regs
HERE=tb/unit/regs
CASES=tests/cases/regs
PRIMS=tb/sim/ecp5_prims.v
RTL="rtl/regs_cdc.v rtl/export_rx.v rtl/reg_bridge.v rtl/flash_spi.v rtl/mdio_master.v rtl/regbus.v rtl/registered_ram.v rtl/cdc_checks.v"
mkdir -p $OUT/lint $OUT/synth $OUT/sim $OUT/mutants $OUT/flash $OUT/pnr

passed=0
failed=0

# Record one result: name, exit status, detail on failure
result() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $1"
    else
        failed=$((failed + 1))
        echo "FAIL  $1 ($3)"
    fi
}

# Add the counts of a log's closing line
add_counts() {
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
    if [ -z "$line" ]; then
        failed=$((failed + 1))
        echo "FAIL  $2 printed no result line, see $1"
        return
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

# Check that the tools are there
for tool in verilator iverilog vvp yosys nextpnr-ecp5 python3; do
    command -v $tool > /dev/null
    result "$tool is installed" $? "not found"
done

# Lint every module alone
echo "regs: lint"
for top in export_rx regs_request_fifo regbus regs_response_fifo reg_bridge tap_regs tap_word_select flash_spi \
           mdio_master regs_sync regs_handshake; do
    verilator --lint-only -Wall -Irtl $HERE/lint.vlt $PRIMS $RTL --top-module $top > $OUT/lint/$top.log 2>&1
    result "lint $top" $? "see $OUT/lint/$top.log"
done
verilator --lint-only -Wall $CASES/lint_bad.v --top-module lint_bad > $OUT/lint/lint_bad.log 2>&1
[ $? -ne 0 ]
result "lint rejects a module with an unused input" $? "lint passed it"

# Synthesize every module alone and count its block RAMs
echo "regs: synthesis"
synth_cells() {
    local top=$1 cell=$2 want=$3
    local count
    count=$(awk -v cell="$cell" '$2 == cell {print $1}' $OUT/synth/$top.stat | tail -1)
    [ "${count:-0}" -eq "$want" ]
    result "$top has $want $cell" $? "found ${count:-0}"
}
for top in export_rx regbus regs_response_fifo regs_handshake reg_bridge tap_regs tap_word_select flash_spi mdio_master; do
    yosys -p "read_verilog -Irtl $RTL; synth_ecp5 -top $top -nowidelut -json $OUT/synth/$top.json; tee -o $OUT/synth/$top.stat stat" \
        > $OUT/synth/$top.log 2>&1
    result "synthesize $top alone" $? "see $OUT/synth/$top.log"
done
yosys -p "read_verilog -Irtl $RTL $HERE/tap_registers_ooc.v; synth_ecp5 -top tap_registers_ooc -nowidelut -json $OUT/synth/tap_registers_ooc.json; tee -o $OUT/synth/tap_registers_ooc.stat stat" \
    > $OUT/synth/tap_registers_ooc.log 2>&1
result "synthesize tap_regs with its eight word selects" $? "see $OUT/synth/tap_registers_ooc.log"
synth_cells export_rx DP16KD 2
synth_cells regbus DP16KD 1
synth_cells regs_response_fifo DP16KD 1

# Run the testbench
SESSIONS=${SESSIONS:-560}
echo "regs: testbench, $SESSIONS sessions"
iverilog -g2012 -Ptb_regs.SESSIONS=$SESSIONS -o $OUT/sim/tb_regs.vvp -Irtl $PRIMS $RTL $HERE/tb_regs.v > $OUT/sim/compile.log 2>&1
result "compile the testbench" $? "see $OUT/sim/compile.log"
timeout 600 vvp -n $OUT/sim/tb_regs.vvp > $OUT/sim/tb_regs.log 2>&1
grep -E '^(PASS|FAIL)  ' $OUT/sim/tb_regs.log
add_counts $OUT/sim/tb_regs.log "testbench"

# Plant faults and see the testbench catch each
echo "regs: planted faults"
plant() {
    local name=$1 file=$2 from=$3 to=$4
    local dir=$OUT/mutants/$name
    rm -rf "$dir" && mkdir -p "$dir/rtl"
    cp $RTL "$dir/rtl/"
    python3 - "$dir/rtl/$(basename "$file")" "$from" "$to" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: '{old}' found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
EOF
    if [ $? -ne 0 ]; then
        echo "cannot plant" > "$dir/result"
        return
    fi
    local files=""
    for file_name in $RTL; do files="$files $dir/rtl/$(basename "$file_name")"; done
    iverilog -g2012 -Ptb_regs.SESSIONS=$SESSIONS -o "$dir/tb.vvp" -Irtl $PRIMS $files $HERE/tb_regs.v > "$dir/compile.log" 2>&1 &&
        timeout 600 vvp -n "$dir/tb.vvp" > "$dir/tb.log" 2>&1
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/tb.log" | tail -1 > "$dir/result"
}
plant boundary rtl/flash_spi.v "bytes[23:0] >= GOLDEN_BOUNDARY" "bytes[23:0] > GOLDEN_BOUNDARY" &
plant checksum rtl/regbus.v "ip_checksum <= ~header_folded;" "ip_checksum <= header_folded;" &
plant arp_target rtl/export_rx.v "header_at[43]) arp_for_me" "header_at[42]) arp_for_me" &
plant reset_delay rtl/regbus.v "RESET_DELAY = 10'd500" "RESET_DELAY = 10'd499" &
plant mdio_sample rtl/mdio_master.v "4'd5: if (reading" "4'd3: if (reading" &
plant mdio_hold rtl/regbus.v "if (mdio_busy || mdio_hold) op_status" "if (mdio_busy) op_status" &
plant phy_request rtl/regbus.v "phy_reset_request <= reset_phys;" "phy_reset_request <= reset_phys & 9'h0FF;" &
plant lock_loss_pointer rtl/export_rx.v ".wr_rst(device_rst_exp_only)," ".wr_rst(device_rst_exp_rx)," &
plant tap_answer_early rtl/reg_bridge.v "if (stage != 2'd3) begin" "if (stage != 2'd2) begin" &
plant tap_select_ignored rtl/reg_bridge.v "word <= selected ? picked : 32'd0;" "word <= picked;" &
wait
for name in boundary checksum arp_target reset_delay mdio_sample mdio_hold phy_request lock_loss_pointer \
            tap_answer_early tap_select_ignored; do
    line=$(cat $OUT/mutants/$name/result 2>/dev/null)
    echo "$line" | grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$'
    result "testbench catches the planted fault $name" $? "${line:-no result}"
done

# Build flash images from small stand-in bitstreams
echo "regs: flash image"
for name in primary golden wrong_part no_preamble; do
    python3 -c "import sys; open(sys.argv[2], 'wb').write(bytes.fromhex(open(sys.argv[1]).read()))" \
        $CASES/bit_$name.hex $OUT/flash/$name.bit
done
python3 -c "import sys; open(sys.argv[2], 'wb').write(bytes.fromhex(open(sys.argv[1]).read()))" \
    $CASES/jump_800000.hex $OUT/flash/jump_800000.bin
python3 scripts/make_flash_image.py --primary $OUT/flash/primary.bit --golden $OUT/flash/golden.bit \
    --output $OUT/flash/image.bin > $OUT/flash/good.log 2>&1
result "flash image from two bitstreams" $? "see $OUT/flash/good.log"
python3 - $OUT/flash > $OUT/flash/layout.log 2>&1 <<'EOF'
import sys
folder = sys.argv[1]
image = open(f"{folder}/image.bin", "rb").read()
primary = open(f"{folder}/primary.bit", "rb").read()
golden = open(f"{folder}/golden.bit", "rb").read()
jump = open(f"{folder}/jump_800000.bin", "rb").read()
problems = []
if len(image) != 1 << 24:
    problems.append(f"size {len(image)}")
if image[:256] != b"\xff" * 256 or image[256:256 + len(primary)] != primary:
    problems.append("primary not at 0x000100")
if image[0x800100:0x800100 + len(golden)] != golden:
    problems.append("golden not at 0x800100")
if image[0xFFFF00:] != jump:
    problems.append("jump record at 0xFFFF00 differs")
if image[256 + len(primary):0x800100] != b"\xff" * (0x800100 - 256 - len(primary)):
    problems.append("gap not erased")
print("; ".join(problems) or "layout as expected")
sys.exit(1 if problems else 0)
EOF
result "flash image layout and jump record" $? "$(cat $OUT/flash/layout.log)"
reject_image() {
    python3 scripts/make_flash_image.py "$@" --output $OUT/flash/rejected.bin > $OUT/flash/rejected.log 2>&1
    [ $? -ne 0 ] && [ ! -f $OUT/flash/rejected.bin ]
}
rm -f $OUT/flash/rejected.bin
reject_image --primary $OUT/flash/wrong_part.bit --golden $OUT/flash/golden.bit
result "flash image refuses another part" $? "accepted"
reject_image --primary $OUT/flash/primary.bit --golden $OUT/flash/no_preamble.bit
result "flash image refuses a file without preamble" $? "accepted"
reject_image --primary $OUT/flash/primary.bit --golden $OUT/flash/golden.bit --golden-address 0
result "flash image refuses overlapping images" $? "accepted"
reject_image --primary $OUT/flash/primary.bit --golden $OUT/flash/golden.bit --golden-address 0x808000
result "flash image refuses a golden address off a sector" $? "accepted"

# Check the Fmax checker on good and bad logs
echo "regs: Fmax check"
python3 $HERE/check_fmax.py $CASES/nextpnr_fast.txt --require exp_rx_clk=167 > $OUT/pnr/check_fast.log 2>&1
result "Fmax check passes a fast log" $? "see $OUT/pnr/check_fast.log"
python3 $HERE/check_fmax.py $CASES/nextpnr_slow.txt --require exp_rx_clk=167 > $OUT/pnr/check_slow.log 2>&1
[ $? -ne 0 ]
result "Fmax check fails a slow log" $? "passed it"
python3 $HERE/check_fmax.py $CASES/nextpnr_no_clock.txt --require exp_rx_clk=167 > $OUT/pnr/check_missing.log 2>&1
[ $? -ne 0 ]
result "Fmax check fails a log without the clock" $? "passed it"

# Place and route each block out of context
echo "regs: place and route"
route() {
    local top=$1
    shift
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 --seed 1 \
        --json $OUT/synth/$top.json --pre-pack $HERE/ooc_clocks.py --log $OUT/pnr/$top.log > /dev/null 2>&1
    python3 $HERE/check_fmax.py $OUT/pnr/$top.log --name $top "$@" > $OUT/pnr/$top.fmax 2>&1
    grep -E '^(PASS|FAIL)  |^      ' $OUT/pnr/$top.fmax
    add_counts $OUT/pnr/$top.fmax "Fmax of $top"
}
route export_rx --require exp_rx_clk=167 --require mgmt_clk=34
route regbus --require mgmt_clk=34 --require stamp_clk=167 --require core_clk=100 --require exp_rx_clk=167
route regs_response_fifo --require rd_clk=167 --require wr_clk=34
route regs_handshake --require dst_clk=167 --require src_clk=34
route tap_registers_ooc --require core_clk=100

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
