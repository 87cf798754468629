#!/bin/bash
# Record stage and export path unit tests
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
txc_phase=${EXPORT_TXC_PHASE:-0}
define=""
case $txc_phase in
  0) out=build/export_tx ;;
  90) out=build/export_tx_txc90; define=-DEXPORT_TXC_PHASE_90 ;;
  *) echo "FAIL: EXPORT_TXC_PHASE must be 0 or 90, not $txc_phase"; exit 1 ;;
esac
here=tb/unit/export_tx
mkdir -p "$out/lint" "$out/synth" "$out/sim" "$out/bad" "$out/ram"
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "pass: $1"; }
fail() { failed=$((failed + 1)); echo "FAIL: $1"; }

# tools
for tool in verilator yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# files of each unit
declare -A files=(
  [crc32_d8]="rtl/crc32_d8.v"
  [record_stage]="rtl/record_stage.v rtl/cdc_sync.v"
  [registered_ram]="rtl/registered_ram.v"
  [record_fifo]="rtl/record_fifo.v rtl/registered_ram.v rtl/cdc_sync.v rtl/cdc_reset.v rtl/gray.v rtl/cdc_checks.v"
  [batcher]="rtl/batcher.v rtl/registered_ram.v"
  [export_tx]="rtl/export_tx.v rtl/batcher.v rtl/registered_ram.v rtl/crc32_d8.v rtl/cdc_sync.v"
  [rgmii_tx_io]="rtl/rgmii_tx_io.v"
)
units="crc32_d8 record_stage registered_ram record_fifo batcher export_tx rgmii_tx_io"

# lint
for unit in $units; do
  extra=""
  [ "$unit" = rgmii_tx_io ] && extra="tb/sim/ecp5_prims.v -Wno-DECLFILENAME"
  if verilator --lint-only -Wall -Irtl $extra ${files[$unit]} --top-module "$unit" > "$out/lint/$unit.log" 2>&1; then
    pass "lint $unit"
  else
    fail "lint $unit, see $out/lint/$unit.log"
  fi
done

# synthesis of each unit alone
for unit in $units; do
  log="$out/synth/$unit.log"
  if yosys -q -l "$log" -p "read_verilog -Irtl ${files[$unit]}; synth_ecp5 -top $unit -nowidelut; stat" > /dev/null 2>&1; then
    if grep -qE "conflicting drivers|^Latch inferred|used but has no driver" "$log"; then
      fail "synthesis $unit has driver or latch warnings, see $log"
    else
      cells=$(grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|ODDRX1F)$" "$log" |
              awk '{count[$2] = $1} END {for (name in count) printf "%s %s, ", name, count[name]}')
      pass "synthesis $unit: $cells"
    fi
  else
    fail "synthesis $unit, see $log"
  fi
done

# Every block RAM of the record path is read through its output register.
# Yosys defines SYNTHESIS itself, so the same check must fail on the inferred
# memory that -nosynthesis leaves.
declare -A registered=([record_fifo]=8 [batcher]=2 [export_tx]=3)
outreg_check() {
  local unit=$1 defines=$2 log=$3
  yosys -q -l "$log" -p "read_verilog $defines -Irtl ${files[$unit]}; synth_ecp5 -top $unit -nowidelut;
    select -assert-count ${registered[$unit]} t:DP16KD;
    select -assert-count ${registered[$unit]} t:DP16KD r:REGMODE_B=OUTREG %i" > /dev/null 2>&1
}
for unit in record_fifo batcher export_tx; do
  if outreg_check $unit "" "$out/synth/$unit.outreg.log"; then
    pass "$unit reads its ${registered[$unit]} block RAMs through the output register"
  else
    fail "$unit block RAMs without the output register, see $out/synth/$unit.outreg.log"
  fi
done
if outreg_check batcher -nosynthesis "$out/synth/batcher.inferred.log"; then
  fail "output register check passed the inferred batch buffer"
else
  pass "output register check rejects the inferred batch buffer"
fi

# at most three logic levels in front of every register of the batcher's register slave
if yosys -q -l "$out/synth/batcher.depth.log" -p "read_verilog -Irtl ${files[batcher]};
     synth_ecp5 -top batcher -nowidelut -json $out/synth/batcher.json" > /dev/null 2>&1 &&
   python3 tb/unit/timebase/logic_depth.py "$out/synth/batcher.json" --top batcher \
     --file rtl/batcher.v --after "// Register slave" --limit 3 > "$out/synth/batcher.depth" 2>&1; then
  pass "batcher register slave within three logic levels"
else
  fail "batcher register slave logic levels, see $out/synth/batcher.depth"
fi
grep -E '^(PASS|FAIL)  ' "$out/synth/batcher.depth"

# the registered RAM against an array, as behaviour and as DP16KD cells
echo "simulation: registered_ram"
ram_test() {
  local name=$1 log=$out/ram/$1.log
  shift
  if ! iverilog -g2005 -Irtl -o "$out/ram/$name.vvp" "$@" > "$out/ram/$name.compile.log" 2>&1; then
    echo "registered_ram $name does not compile" > "$log"
    return 1
  fi
  timeout 300 vvp -n "$out/ram/$name.vvp" > "$log" 2>&1
  grep -qE '^[0-9]+ passed, 0 failed$' "$log"
}
ram_files="$here/tb_registered_ram.v rtl/registered_ram.v"
ram_test behaviour $ram_files
status=$?
grep -E '^(PASS|FAIL)  ' "$out/ram/behaviour.log"
if [ $status -eq 0 ]; then
  pass "registered_ram behaviour reads as specified"
else
  fail "registered_ram behaviour, see $out/ram/behaviour.log"
fi
ram_test cells -DSYNTHESIS $ram_files "$here/dp16kd_model.v"
status=$?
grep -E '^(PASS|FAIL)  ' "$out/ram/cells.log"
if [ $status -eq 0 ]; then
  pass "registered_ram DP16KD cells read as specified"
else
  fail "registered_ram DP16KD cells, see $out/ram/cells.log"
fi

# the same test must reject cells without the output register and a shifted address
for fault in "no_output_register|.REGMODE_B(\"OUTREG\")|.REGMODE_B(\"NOREG\")" \
             "address_shifted|assign address_b = {read_word[9:0], 4'b0000};|assign address_b = {1'b0, read_word[9:0], 3'b000};"; do
  IFS='|' read -r name original replacement <<< "$fault"
  mkdir -p "$out/ram/$name"
  if ! python3 - rtl/registered_ram.v "$out/ram/$name/registered_ram.v" "$original" "$replacement" <<'PY'
import sys
source, target, original, replacement = sys.argv[1:5]
text = open(source).read()
if text.count(original) != 1:
    sys.exit(1)
open(target, "w").write(text.replace(original, replacement))
PY
  then
    fail "registered_ram fault $name could not be planted"
  elif ram_test "$name" -DSYNTHESIS "$here/tb_registered_ram.v" "$out/ram/$name/registered_ram.v" "$here/dp16kd_model.v"; then
    fail "registered_ram test passed the planted fault $name"
  else
    pass "registered_ram test rejects the planted fault $name"
  fi
done

# testbench
rtl="rtl/record_stage.v rtl/record_fifo.v rtl/registered_ram.v rtl/cdc_sync.v rtl/cdc_reset.v rtl/gray.v rtl/cdc_checks.v
     rtl/export_tx.v rtl/batcher.v rtl/crc32_d8.v rtl/rgmii_tx_io.v tb/sim/ecp5_prims.v"
echo "testbench: TXC phase $txc_phase degrees"
if iverilog -g2005 -Irtl $define -o "$out/sim/tb.vvp" "$here/tb_export_tx.v" $rtl > "$out/sim/compile.log" 2>&1; then
  pass "testbench compiled"
else
  fail "testbench compile, see $out/sim/compile.log"
fi

# scenarios, side by side
scenarios="layout fold rate flush response link stop cut"
for scenario in $scenarios; do
  echo "simulation: $scenario"
  rm -f "$out/sim/$scenario.log"
  timeout 600 vvp -n "$out/sim/tb.vvp" "+scenario=$scenario" "+log=$out/sim/$scenario.log" \
    > "$out/sim/$scenario.out" 2>&1 &
done
wait

for scenario in $scenarios; do
  echo "== $scenario"
  python3 "$here/check_export_tx.py" --spec doc/interface.rst --defines rtl/hoga_defs.vh \
    "$out/sim/$scenario.log" | tee "$out/sim/$scenario.check"
  line=$(grep -E "^checks: [0-9]+ passed, [0-9]+ failed$" "$out/sim/$scenario.check")
  if [ -z "$line" ]; then
    fail "$scenario checker gave no result"
    continue
  fi
  passed=$((passed + $(echo "$line" | awk '{print $2}')))
  failed=$((failed + $(echo "$line" | awk '{print $4}')))
done

# every check must reject a damaged input
echo "== damaged inputs"
number=0
while IFS='|' read -r scenario check damage; do
  scenario=$(echo "$scenario" | xargs)
  check=$(echo "$check" | xargs)
  damage=$(echo "$damage" | xargs)
  case "$scenario" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  spec=doc/interface.rst
  log="$out/sim/$scenario.log"
  if [ "${damage%% *}" = spec_width ]; then
    python3 "$here/mutate_log.py" "$spec" "$out/bad/$number.rst" $damage && spec="$out/bad/$number.rst"
  else
    python3 "$here/mutate_log.py" "$log" "$out/bad/$number.log" $damage && log="$out/bad/$number.log"
  fi
  if [ $? -ne 0 ]; then
    fail "damage $number ($scenario: $damage) could not be made"
    continue
  fi
  python3 "$here/check_export_tx.py" --spec "$spec" --defines rtl/hoga_defs.vh "$log" > "$out/bad/$number.check" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^check $check: FAIL" "$out/bad/$number.check"; then
    pass "damage $number ($scenario: $damage) rejected by '$check'"
  else
    fail "damage $number ($scenario: $damage) not rejected by '$check', see $out/bad/$number.check"
  fi
done < tests/cases/export_tx/mutations.txt
[ $number -gt 0 ] || fail "no damaged inputs listed"

# release window: stamp resets swept over the last byte of a batch and a response
echo "simulation: release window"
mkdir -p "$out/release"
release_files="rtl/export_tx.v rtl/batcher.v rtl/registered_ram.v rtl/crc32_d8.v rtl/cdc_sync.v rtl/rgmii_tx_io.v
               tb/sim/ecp5_prims.v"
release_test() {
  local name=$1 transmitter=$2 log=$out/release/$1.log
  if ! iverilog -g2005 -Irtl -o "$out/release/$name.vvp" "$here/tb_release.v" $transmitter \
       ${release_files#rtl/export_tx.v} > "$out/release/$name.compile.log" 2>&1; then
    echo "release window bench $name does not compile" > "$log"
    return 1
  fi
  timeout 300 vvp -n "$out/release/$name.vvp" > "$log" 2>&1
  grep -q '^PASS  release window$' "$log" && ! grep -q '^FAIL  ' "$log"
}
release_test tip rtl/export_tx.v
status=$?
grep -E '^(PASS|FAIL)  ' "$out/release/tip.log" | sort | uniq -c
if [ $status -eq 0 ]; then
  pass "release window: a batch whole on the pins is counted sent, a response sent once"
else
  fail "release window, see $out/release/tip.log"
fi

# the release window test must reject a late release, an early release and an unreported response
for name in release_late release_early response_unreported; do
  mkdir -p "$out/release/$name"
  if ! python3 - "$name" rtl/export_tx.v "$out/release/$name/export_tx.v" <<'PY'
import sys
faults = {
    'release_late': [('if (gap_first) begin', 'if (at_7) begin')],
    'release_early': [('if (gap_first) begin', "if (1'b0) begin"),
                      ('        S_FCS:\n          if (at_3) begin\n',
                       '        S_FCS:\n          if (at_3) begin\n'
                       '            batch_done       <= sending_batch;\n'
                       '            response_release <= !sending_batch;\n')],
    'response_unreported': [('rsp_gone       <= (response_release && response_ready) ||',
                             'rsp_gone       <= (response_release && response_ready && sending_batch) ||')],
}
name, source, target = sys.argv[1:4]
text = open(source).read()
for original, replacement in faults[name]:
    if text.count(original) != 1:
        sys.exit(1)
    text = text.replace(original, replacement)
open(target, 'w').write(text)
PY
  then
    fail "release window fault $name could not be planted"
  elif release_test "$name" "$out/release/$name/export_tx.v"; then
    fail "release window test passed the planted fault $name"
  else
    pass "release window test rejects the planted fault $name ($(grep -c '^FAIL  ' "$out/release/$name.log") failed checks)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
