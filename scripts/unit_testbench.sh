#!/bin/bash
# Unit testbench of a core unit
set -u
cd "$(dirname "$0")/.."
settings=tb/unit/${1:?usage: unit_testbench.sh UNIT}/settings.sh
if [ ! -f "$settings" ]; then
    echo "FAIL  no settings file $settings"
    echo "0 passed, 1 failed"
    exit 1
fi
source "$settings"
out=$run_out
mkdir -p "$out"
echo "$unit: $title"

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

# Add the counts of a log's result line, and fail a log without one
add_counts() {
    local name=$1 log=$2 status=$3
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$line" ]; then
        fail "$name ended without a result line (exit $status), see $log"
        return 1
    fi
    passed=$((passed + ${line%% passed*}))
    local count=${line#*, }
    failed=$((failed + ${count%% failed}))
    return 0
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
    add_counts "$name" "$log" $status || return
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

# lint each module alone
for module in "${modules[@]}"; do
    echo "$unit: lint $module"
    step "lint $module" "$out/lint_$module.log" \
        verilator --lint-only -Wall -Irtl --top-module $module rtl/$module.v $library
done

# synthesize each module alone
for module in "${modules[@]}"; do
    echo "$unit: synthesize $module"
    step "synthesize $module" "$out/synth_$module.log" \
        env TMPDIR=/tmp yosys -q -p "read_verilog -Irtl rtl/$module.v $library; synth_ecp5 -top $module -nowidelut -json $out/synth_$module.json"
done

# logic levels in front of the registers after a marker line
if [ -n "$depth_module" ]; then
    echo "$unit: logic levels after '$depth_marker' in $depth_module"
    python3 tb/unit/timebase/logic_depth.py "$out/synth_$depth_module.json" --top $depth_module \
        --file rtl/$depth_module.v --after "$depth_marker" --limit $depth_limit > "$out/logic_depth.log" 2>&1
    depth_status=$?
    grep -E '^(PASS|FAIL)' "$out/logic_depth.log"
    if add_counts "logic level check" "$out/logic_depth.log" $depth_status; then
        [ $depth_status -eq 0 ] || grep -qE ', [1-9][0-9]* failed$' "$out/logic_depth.log" ||
            fail "logic level check exit status $depth_status"
    fi
fi

# build and run the testbenches
for bench in "${benches[@]}"; do
    echo "$unit: build ${bench}_tb"
    step "build ${bench}_tb" "$out/build_$bench.log" \
        verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl \
        --top-module ${bench}_tb -Mdir "$out/${bench}_tb" \
        tb/unit/$unit/${bench}_tb.v $sources $library
    echo "$unit: run ${bench}_tb"
    testbench "${bench}_tb" "$out/${bench}_tb/V${bench}_tb"
done

# the same testbenches in four-state simulation
if [ "$four_state" = 1 ]; then
    if ! command -v iverilog > /dev/null; then
        fail "iverilog not found"
    else
        for bench in "${benches[@]}"; do
            echo "$unit: build ${bench}_tb for Icarus"
            step "build ${bench}_tb for Icarus" "$out/icarus_build_$bench.log" \
                iverilog -g2012 -Irtl -o "$out/${bench}_tb.vvp" \
                tb/unit/$unit/${bench}_tb.v $sources $library
            echo "$unit: run ${bench}_tb in Icarus"
            printf '#!/bin/sh\nexec vvp -n "%s"\n' "$out/${bench}_tb.vvp" > "$out/${bench}_tb_icarus"
            chmod +x "$out/${bench}_tb_icarus"
            testbench "${bench}_tb_icarus" "$out/${bench}_tb_icarus"
        done
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
