#!/usr/bin/env bash
# Tap receiver lint, synthesis and placement

set -u
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/tap/impl}
mkdir -p "$BUILD"
export TMPDIR=/tmp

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
tools_ok=1
for tool in verilator yosys nextpnr-ecp5 python3; do
    if ! command -v $tool >/dev/null; then
        verdict bad "$tool not found"
        tools_ok=0
    fi
done
if [ $tools_ok -eq 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
fi

FIFO_RTL="rtl/async_fifo.v rtl/cdc_sync.v rtl/cdc_reset.v rtl/gray.v"
TAP_RTL="rtl/tap_rx.v $FIFO_RTL rtl/cdc_handshake.v"

# Lint and synthesize each module alone: top, then its files
for unit in \
    "tap_rx $TAP_RTL" \
    "rgmii_rx_io rtl/rgmii_rx_io.v" \
    "async_fifo $FIFO_RTL" \
    "cdc_handshake rtl/cdc_handshake.v rtl/cdc_sync.v" \
    "cdc_sync rtl/cdc_sync.v" \
    "cdc_reset rtl/cdc_reset.v" \
    "bin2gray rtl/gray.v" \
    "gray2bin rtl/gray.v"; do
    set -- $unit
    top=$1
    shift
    # the crossing protocol checks are simulation modules that the crossing cells instantiate
    extra="rtl/cdc_checks.v"
    if [ $top = rgmii_rx_io ]; then
        extra="$extra --timescale 1ps/1ps tb/unit/tap/lint.vlt tb/sim/ecp5_prims.v"
    fi
    if verilator --lint-only -Wall -Irtl --top-module $top $extra "$@" >"$BUILD/lint_$top.log" 2>&1; then
        verdict ok "lint $top"
    else
        verdict bad "lint $top, see $BUILD/lint_$top.log"
    fi
    if yosys -q -l "$BUILD/synth_$top.log" \
        -p "read_verilog -Irtl $*; synth_ecp5 -top $top -nowidelut -json $BUILD/$top.json" \
        >/dev/null 2>&1; then
        verdict ok "synthesize $top"
    else
        verdict bad "synthesize $top, see $BUILD/synth_$top.log"
    fi
done

# Place and route the receiver out of context
echo "run     nextpnr-ecp5 on tap_rx"
if nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 \
    --json "$BUILD/tap_rx.json" --pre-pack tb/unit/tap/clocks.py \
    --report "$BUILD/tap_rx_report.json" --log "$BUILD/pnr_tap_rx.log" >/dev/null 2>&1; then
    verdict ok "place and route tap_rx"
else
    verdict bad "place and route tap_rx, see $BUILD/pnr_tap_rx.log"
fi

# Require a third above the clock rates
if python3 tb/unit/tap/check_fmax.py "$BUILD/tap_rx_report.json" rx_clk=167 core_clk=100 \
    >"$BUILD/fmax.log" 2>&1; then
    verdict ok "tap_rx frequency ($(grep '^ok' "$BUILD/fmax.log" | sed 's/^ok *//' | tr '\n' ';'))"
else
    verdict bad "tap_rx frequency: $(grep -E '^FAIL' "$BUILD/fmax.log" | tr '\n' ' ')"
fi

# Show the resources
python3 - "$BUILD/tap_rx_report.json" <<'PY' || verdict bad "resource figures missing from the report"
import json, sys
used = json.load(open(sys.argv[1]))["utilization"]
print("        tap_rx uses %d LUT4, %d flip-flops, %d DP16KD" % (
    used["TRELLIS_COMB"]["used"], used["TRELLIS_FF"]["used"], used["DP16KD"]["used"]))
PY

# The frequency check must refuse bad reports
for case in fmax_slow fmax_missing_clock fmax_truncated no_such_report; do
    if python3 tb/unit/tap/check_fmax.py "tests/cases/tap/$case.json" rx_clk=167 core_clk=100 \
        >"$BUILD/fmax_$case.log" 2>&1; then
        verdict bad "frequency check accepted $case"
    elif tail -n 1 "$BUILD/fmax_$case.log" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$'; then
        verdict ok "frequency check refused $case"
    else
        verdict bad "frequency check gave no summary on $case"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
