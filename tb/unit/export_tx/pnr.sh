#!/bin/bash
# Out-of-context place and route of the export path units
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/export_tx/pnr
mkdir -p "$out"
passed=0
failed=0

# files and clock targets of each unit
declare -A files=(
  [record_stage]="rtl/record_stage.v rtl/cdc_sync.v"
  [record_fifo]="rtl/record_fifo.v rtl/registered_ram.v rtl/cdc_sync.v rtl/cdc_reset.v rtl/gray.v"
  [batcher]="rtl/batcher.v rtl/registered_ram.v"
  [export_tx]="rtl/export_tx.v rtl/batcher.v rtl/registered_ram.v rtl/crc32_d8.v rtl/cdc_sync.v"
)
declare -A clocks=(
  [record_stage]="core_clk:100"
  [record_fifo]="core_clk:100 stamp_clk:167"
  [batcher]="stamp_clk:167"
  [export_tx]="stamp_clk:167"
)

units=${*:-record_stage record_fifo batcher export_tx}
for unit in $units; do
  echo "pnr: $unit"
  if [ -z "${files[$unit]+set}" ]; then
    echo "FAIL: $unit is not a unit of this script"
    failed=$((failed + 1))
    continue
  fi
  yosys -q -l "$out/$unit.yosys.log" -p "read_verilog -Irtl ${files[$unit]}; synth_ecp5 -top $unit -nowidelut -json $out/$unit.json" > /dev/null 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL: $unit synthesis, see $out/$unit.yosys.log"
    failed=$((failed + 1))
    continue
  fi

  # clock targets for nextpnr
  : > "$out/$unit.clocks.py"
  for clock in ${clocks[$unit]}; do
    echo "ctx.addClock(\"${clock%%:*}\", ${clock##*:})" >> "$out/$unit.clocks.py"
  done

  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 --seed 1 \
    --json "$out/$unit.json" --pre-pack "$out/$unit.clocks.py" --timing-allow-fail \
    --report "$out/$unit.report.json" --log "$out/$unit.nextpnr.log" > /dev/null 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL: $unit place and route, see $out/$unit.nextpnr.log"
    failed=$((failed + 1))
    continue
  fi

  # compare each clock with its target
  for clock in ${clocks[$unit]}; do
    name=${clock%%:*}
    target=${clock##*:}
    fmax=$(grep -E "Max frequency for clock +'$name'" "$out/$unit.nextpnr.log" | tail -1 | grep -oE "[0-9]+\.[0-9]+ MHz" | head -1 | cut -d' ' -f1)
    if [ -z "$fmax" ]; then
      echo "FAIL: $unit $name, no frequency in the report"
      failed=$((failed + 1))
    elif python3 -c "import sys; sys.exit(0 if float('$fmax') >= $target else 1)"; then
      echo "pass: $unit $name $fmax MHz (target $target MHz)"
      passed=$((passed + 1))
    else
      echo "FAIL: $unit $name $fmax MHz (target $target MHz)"
      failed=$((failed + 1))
    fi
  done

  # resources
  python3 - "$out/$unit.report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
use = report['utilization']
print('resources: ' + ', '.join('%s %d' % (name, use[name]['used'])
      for name in ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW', 'DP16KD') if name in use))
PY
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
