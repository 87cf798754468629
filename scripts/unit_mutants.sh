#!/bin/bash
# Planted faults that a core unit's testbenches must catch
set -u
cd "$(dirname "$0")/.."
settings=tb/unit/${1:?usage: unit_mutants.sh UNIT}/settings.sh
if [ ! -f "$settings" ]; then
    echo "FAIL  no settings file $settings"
    echo "0 passed, 1 failed"
    exit 1
fi
source "$settings"
out=$mutants_out
mkdir -p "$out"
echo "mutants: $mutants_title"

passed=0
failed=0

if [ ${#mutants[@]} -eq 0 ]; then
    echo "FAIL  $settings lists no planted fault"
    echo "0 passed, 1 failed"
    exit 1
fi

for entry in "${mutants[@]}"; do
    IFS='@' read -r name file bench original replacement <<< "$entry"
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/*.v rtl/*.vh "$dir/rtl/"

    # plant the fault
    if ! python3 - "$dir/$file" "$original" "$replacement" <<'PLANT'
import sys
path, original, replacement = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, replacement))
PLANT
    then
        failed=$((failed + 1))
        echo "FAIL  $name: the original text was not found once in $file"
        continue
    fi

    echo "mutants: $name"
    planted_sources=""
    for source in $sources $library; do
        planted_sources="$planted_sources $dir/$source"
    done
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -I"$dir/rtl" \
        --top-module ${bench}_tb -Mdir "$dir/obj" tb/unit/$unit/${bench}_tb.v $planted_sources \
        > "$dir/build.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL  $name does not build, see $dir/build.log"
        continue
    fi
    timeout 600 "$dir/obj/V${bench}_tb" > "$dir/sim.log" 2>&1
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" | tail -n 1)
    if [ -n "$line" ] && [ "${line#*, }" != "0 failed" ]; then
        passed=$((passed + 1))
        echo "PASS  $name caught: $(grep -m 1 '^FAIL' "$dir/sim.log")"
    else
        failed=$((failed + 1))
        echo "FAIL  $name not caught (${line:-no result line})"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
