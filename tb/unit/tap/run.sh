#!/usr/bin/env bash
# Tap receiver unit tests

set -u
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/tap/sim}
TIMEOUT=${TIMEOUT:-1200}
mkdir -p "$BUILD"

passed=0
failed=0

# Record one verdict
verdict() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        echo "ok      $2"
    else
        failed=$((failed + 1))
        echo "FAILED  $2"
    fi
}

# Compile a testbench: name, then iverilog arguments
compile() {
    local name=$1
    shift
    if iverilog -g2012 -Wall -Wno-timescale -Irtl -o "$BUILD/$name.vvp" "$@" >"$BUILD/$name.compile.log" 2>&1; then
        verdict ok "compile $name"
        return 0
    fi
    verdict bad "compile $name, see $BUILD/$name.compile.log"
    return 1
}

# Run a testbench: name, expected result (pass or fail), compiled image, plusargs
run_sim() {
    local name=$1 expected=$2 image=$3
    shift 3
    local log="$BUILD/$name.log"
    timeout "$TIMEOUT" vvp -n "$BUILD/$image.vvp" "$@" >"$log" 2>&1
    local status=$?
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        verdict bad "$name: timed out after $TIMEOUT s, see $log"
    elif [ -z "$summary" ]; then
        verdict bad "$name: no summary line (exit $status), see $log"
    else
        local fails=${summary#* passed, }
        fails=${fails% failed}
        if [ "$expected" = pass ] && [ "$fails" -eq 0 ] && [ $status -eq 0 ]; then
            verdict ok "$name ($summary)"
        elif [ "$expected" = fail ] && [ "$fails" -gt 0 ]; then
            verdict ok "$name caught the injected fault ($summary)"
        elif [ "$expected" = fail ]; then
            verdict bad "$name: injected fault not caught ($summary), see $log"
        else
            verdict bad "$name ($summary), see $log"
        fi
    fi
}

# Check that the tools are there
tools_ok=1
for tool in iverilog vvp timeout; do
    if ! command -v $tool >/dev/null; then
        verdict bad "$tool not found"
        tools_ok=0
    fi
done
if [ $tools_ok -eq 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
fi

PRIMS=tb/sim/ecp5_prims.v
TAP_RTL="rtl/rgmii_rx_io.v rtl/tap_rx.v rtl/async_fifo.v rtl/cdc_sync.v rtl/cdc_reset.v rtl/cdc_handshake.v rtl/gray.v rtl/cdc_checks.v"
FIFO_RTL="rtl/async_fifo.v rtl/cdc_sync.v rtl/cdc_reset.v rtl/gray.v rtl/cdc_checks.v"
CDC_RTL="rtl/cdc_sync.v rtl/cdc_reset.v rtl/cdc_handshake.v rtl/cdc_checks.v"

# Run the synchronizer and handshake tests at several clock ratios
for ratio in "4000 6667" "6667 4000" "4000 4001" "20000 3000"; do
    set -- $ratio
    name=cdc_${1}_${2}
    echo "run     $name"
    compile $name -P tb_cdc.SRC_HALF=$1 -P tb_cdc.DST_HALF=$2 tb/unit/tap/tb_cdc.v $CDC_RTL &&
        run_sim $name pass $name
done
run_sim cdc_fault fail cdc_4000_6667 +fault=1

# Run the FIFO tests at several widths, depths and clock ratios
for shape in "20 4 4000 6667" "156 9 4000 6667" "36 9 6667 4000" "8 1 4000 4001" "33 3 10000 3000"; do
    set -- $shape
    name=fifo_${1}x$((1 << $2))_${3}_${4}
    echo "run     $name"
    compile $name -P tb_async_fifo.WIDTH=$1 -P tb_async_fifo.DEPTH_LOG2=$2 \
        -P tb_async_fifo.WR_HALF=$3 -P tb_async_fifo.RD_HALF=$4 tb/unit/tap/tb_async_fifo.v $FIFO_RTL &&
        run_sim $name pass $name
done
run_sim fifo_fault fail fifo_20x16_4000_6667 +fault=1

# Run the receiver tests on order and acknowledgement taps
for tap in 0 3 4 7; do
    name=tap_rx_$tap
    echo "run     $name"
    compile $name -P tb_tap_rx.TAP=$tap tb/unit/tap/tb_tap_rx.v $PRIMS $TAP_RTL &&
        run_sim $name pass $name
done
echo "run     tap_rx faults"
run_sim tap_rx_word_fault fail tap_rx_0 +fault=1
run_sim tap_rx_counter_fault fail tap_rx_4 +fault=2

# Faulty copies of the receiver and its FIFO must fail the clock stop tests
mutant() {
    local name=$1 file=$2 edit=$3
    local dir=$BUILD/mutants/$name
    mkdir -p "$dir"
    cp "rtl/$file" "$dir/$file"
    perl -0pi -e "$edit" "$dir/$file"
    if cmp -s "rtl/$file" "$dir/$file"; then
        verdict bad "mutant $name: the edit did not apply"
        return
    fi
    echo "run     mutant $name"
    compile "mutant_$name" -P tb_tap_rx.TAP=0 tb/unit/tap/tb_tap_rx.v $PRIMS ${TAP_RTL/rtl\/$file/$dir\/$file} &&
        run_sim "mutant_$name" fail "mutant_$name" +stop_only
}

mutant written_after_stop tap_rx.v 's/\.wr_freeze\(stop_freeze\)/.wr_freeze(1\x27b0)/'
mutant stop_drop_uncounted tap_rx.v 's/(count_now\[STOP_DROPS\] +=) fifo_withdrawn/$1 1\x27b0/'
mutant freeze_on_write async_fifo.v 's/wire wr_accept  = wr_open && !freeze_seen;/wire wr_accept  = wr_open && !freeze_seen && !wr_freeze;/'
mutant pointer_unfiltered async_fifo.v 's/if \(wr_ptr_steady\)/if (1\x27b1)/'
mutant no_withdrawal async_fifo.v 's/else if \(withdraw\)/else if (1\x27b0)/'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
