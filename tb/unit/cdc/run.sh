#!/usr/bin/env bash
# Clock crossing check faults

set -u
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/cdc}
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

# Check that the tools are there
for tool in iverilog vvp perl timeout; do
    if ! command -v $tool >/dev/null; then
        verdict bad "$tool not found"
        echo "$passed passed, $failed failed"
        exit 1
    fi
done

# CDC_CHECKS=off compiles the checks out, and every fault below must then go uncaught.
defines=()
if [ "${CDC_CHECKS:-on}" = off ]; then
    defines=(-DSYNTHESIS)
    echo "cdc: checks compiled out (CDC_CHECKS=off)"
fi

declare -A sources=(
    [tb_cdc]="rtl/cdc_sync.v rtl/cdc_reset.v rtl/cdc_handshake.v rtl/cdc_checks.v"
    [tb_async_fifo]="rtl/async_fifo.v rtl/cdc_sync.v rtl/cdc_reset.v rtl/gray.v rtl/cdc_checks.v"
)
declare -A parameters=(
    [tb_cdc]="-P tb_cdc.SRC_HALF=4000 -P tb_cdc.DST_HALF=6667"
    [tb_async_fifo]="-P tb_async_fifo.WIDTH=20 -P tb_async_fifo.DEPTH_LOG2=4 -P tb_async_fifo.WR_HALF=4000 -P tb_async_fifo.RD_HALF=6667"
)

# Build and run a tap unit testbench: name, testbench, sources
simulate() {
    local name=$1 bench=$2
    shift 2
    local dir=$BUILD/$name
    # shellcheck disable=SC2086
    if ! iverilog -g2012 -Wall -Wno-timescale "${defines[@]}" -Irtl ${parameters[$bench]} -o "$dir/sim.vvp" \
            "tb/unit/tap/$bench.v" "$@" > "$dir/compile.log" 2>&1; then
        return 2
    fi
    timeout 600 vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
}

# Run each testbench on the RTL as it is, which no check may stop
for bench in tb_cdc tb_async_fifo; do
    name=clean_$bench
    echo "run     $name"
    rm -rf "${BUILD:?}/$name" && mkdir -p "$BUILD/$name"
    # shellcheck disable=SC2086
    simulate "$name" $bench ${sources[$bench]}
    status=$?
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/$name/sim.log" | tail -1)
    if [ $status -eq 0 ] && [ "${summary#* passed, }" = "0 failed" ] && ! grep -q "cdc: " "$BUILD/$name/sim.log"; then
        verdict ok "$name ($summary)"
    else
        verdict bad "$name (exit $status, ${summary:-no summary line}), see $BUILD/$name/sim.log"
    fi
done

# Plant a fault in a copy of one file and pass only when the named check stops the
# simulation: name, file, perl edit, testbench, text of the check's message
plant() {
    local name=$1 file=$2 edit=$3 bench=$4 message=$5
    local dir=$BUILD/$name
    rm -rf "$dir" && mkdir -p "$dir"
    cp "rtl/$file" "$dir/$file"
    perl -0pi -e "$edit" "$dir/$file"
    if cmp -s "rtl/$file" "$dir/$file"; then
        verdict bad "fault $name: the edit did not apply to rtl/$file"
        return
    fi
    echo "run     fault $name"
    local list=${sources[$bench]}
    # shellcheck disable=SC2086
    simulate "$name" "$bench" ${list/rtl\/$file/$dir/$file}
    local status=$?
    if [ $status -eq 2 ]; then
        verdict bad "fault $name does not compile, see $dir/compile.log"
    elif [ $status -ne 0 ] && grep -q "cdc: .*$message" "$dir/sim.log"; then
        verdict ok "fault $name caught: $(grep -m1 -o "cdc: .*" "$dir/sim.log")"
    else
        verdict bad "fault $name not caught by its check (exit $status), see $dir/sim.log"
    fi
}

# The source loads a new word while its request is pending.
plant handshake_word_moves cdc_handshake.v \
    's/    end else if \(src_load && src_ready\) begin\n      hold    <= src_data;\n      request <= ~request;\n    end/    end else begin\n      if (src_load)\n        hold <= src_data;\n      if (src_load && src_ready)\n        request <= ~request;\n    end/' \
    tb_cdc "handshake.hold_check: word changed"

# The published write pointer skips a code on every write.
plant gray_skips_code async_fifo.v \
    's/wr_encode \(\.binary\(wr_ptr_next\)/wr_encode (.binary(wr_ptr_next + 1\x27b1)/' \
    tb_async_fifo "dut.wr_ptr_check: Gray code .* more than one bit"

# The source's reset leaves the request set, so the destination takes a word without a request.
plant request_left_by_reset cdc_handshake.v \
    's/(      hold    <= \{WIDTH\{1.b0\}\};\n      request <= )1.b0;/${1}1\x27b1;/' \
    tb_cdc "handshake.take_check: word taken on the request level left by the source's reset"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
