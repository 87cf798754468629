#!/bin/bash
# Time base and conversion unit tests
set -u
cd "$(dirname "$0")/../../.."
out=build/merge/timebase
mkdir -p "$out"

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS  $1"; }
fail() { failed=$((failed + 1)); echo "FAIL  $1"; }

# Run one step and judge it by its exit status
step() {
    local name=$1 log=$2
    shift 2
    if "$@" > "$log" 2>&1; then
        pass "$name"
    else
        fail "$name, see $log"
        tail -n 5 "$log"
    fi
}

# Run a testbench and take its own counts
testbench() {
    local name=$1 binary=$2 log=$out/$1.log
    if [ ! -x "$binary" ]; then
        fail "$name was not built"
        return
    fi
    timeout 600 "$binary" > "$log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL)' "$log"
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$line" ]; then
        fail "$name ended without a result line (exit $status), see $log"
        return
    fi
    passed=$((passed + ${line%% passed*}))
    local count=${line#*, }
    failed=$((failed + ${count%% failed}))
    if [ $status -ne 0 ]; then
        fail "$name exit status $status"
    fi
}

for tool in verilator yosys; do
    if ! command -v $tool > /dev/null; then
        fail "$tool not found"
        echo "$passed passed, $failed failed"
        exit 1
    fi
done

library="rtl/cdc_sync.v rtl/gray.v rtl/cdc_checks.v"

# lint each module alone
for module in timebase time_convert; do
    echo "timebase: lint $module"
    step "lint $module" "$out/lint_$module.log" \
        verilator --lint-only -Wall -Irtl --top-module $module rtl/$module.v $library
done

# synthesize each module alone
for module in timebase time_convert; do
    echo "timebase: synthesize $module"
    step "synthesize $module" "$out/synth_$module.log" \
        env TMPDIR=/tmp yosys -q -p "read_verilog -Irtl rtl/$module.v $library; synth_ecp5 -top $module -nowidelut -json $out/synth_$module.json"
done

# at most three logic levels in front of every register of the register slave
echo "timebase: logic levels of the register slave"
python3 tb/unit/timebase/logic_depth.py "$out/synth_timebase.json" --top timebase \
    --file rtl/timebase.v --after "// Register slave" --limit 3 > "$out/logic_depth.log" 2>&1
depth_status=$?
grep -E '^(PASS|FAIL)' "$out/logic_depth.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/logic_depth.log" | tail -n 1)
if [ -z "$line" ]; then
    fail "logic level check ended without a result line (exit $depth_status)"
else
    passed=$((passed + ${line%% passed*}))
    count=${line#*, }
    failed=$((failed + ${count%% failed}))
    [ $depth_status -eq 0 ] || [ "${count%% failed}" != "0" ] || fail "logic level check exit status $depth_status"
fi

# build and run the testbenches
for bench in timebase; do
    echo "timebase: build ${bench}_tb"
    step "build ${bench}_tb" "$out/build_$bench.log" \
        verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl \
        --top-module ${bench}_tb -Mdir "$out/${bench}_tb" \
        tb/unit/timebase/${bench}_tb.v rtl/timebase.v rtl/time_convert.v $library
    echo "timebase: run ${bench}_tb"
    testbench "${bench}_tb" "$out/${bench}_tb/V${bench}_tb"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
