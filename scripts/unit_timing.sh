#!/bin/bash
# Out-of-context timing of a core unit's modules
set -u
cd "$(dirname "$0")/.."
settings=tb/unit/${1:?usage: unit_timing.sh UNIT [SEED]}/settings.sh
seed=${2:-1}
if [ ! -f "$settings" ]; then
    echo "FAIL  no settings file $settings"
    echo "0 passed, 1 failed"
    exit 1
fi
source "$settings"
out=$timing_out
mkdir -p "$out"
echo "timing: $timing_title"

passed=0
failed=0

for tool in yosys nextpnr-ecp5; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL  $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Place one module alone and compare its Fmax with the target
place() {
    local module=$1 target=$2 log=$out/$1_pnr.log
    echo "timing: synthesize $module"
    if ! env TMPDIR=/tmp yosys -q -l "$out/${module}_synth.log" \
        -p "read_verilog -Irtl rtl/$module.v $library; synth_ecp5 -top $module -nowidelut -json $out/$module.json; tee -o $out/${module}_stat.txt stat" \
        > /dev/null 2>&1; then
        failed=$((failed + 1))
        echo "FAIL  $module synthesis, see $out/${module}_synth.log"
        return
    fi
    echo "timing: place and route $module on $timing_clock, seed $seed"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$out/$module.json" --pre-pack "$timing_constraints" \
        --threads 1 --seed "$seed" --log "$log" > /dev/null 2>&1
    local status=$?
    local fmax
    fmax=$(grep -E "Max frequency for clock '$timing_clock'" "$log" | tail -n 1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
    local luts ffs brams
    luts=$(awk '/LUT4/ {print $1; exit}' "$out/${module}_stat.txt")
    ffs=$(awk '/TRELLIS_FF/ {print $1; exit}' "$out/${module}_stat.txt")
    brams=$(awk '/DP16KD/ {print $1; exit}' "$out/${module}_stat.txt")
    echo "      $module: Fmax ${fmax:-none} MHz, ${luts:-0} LUT4, ${ffs:-0} FF, ${brams:-0} DP16KD"
    if [ $status -ne 0 ] || [ -z "$fmax" ]; then
        failed=$((failed + 1))
        echo "FAIL  $module place and route (exit $status), see $log"
    elif awk -v f="$fmax" -v t="$target" 'BEGIN { exit !(f >= t) }'; then
        passed=$((passed + 1))
        echo "PASS  $module reaches $target MHz"
    else
        failed=$((failed + 1))
        echo "FAIL  $module reaches $fmax MHz, below $target MHz"
    fi
}

for entry in "${timing_targets[@]}"; do
    place "${entry%%:*}" "${entry##*:}"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
