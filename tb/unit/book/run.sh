#!/usr/bin/env bash
# Book unit tests

set -u
cd "$(dirname "$0")/../../.."
ROOT=$(pwd)
BUILD=${BUILD:-$ROOT/build/book/test}
mkdir -p "$BUILD"

passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "ok      $1"
}

fail() {
    failed=$((failed + 1))
    echo "FAILED  $1"
}

# Judge a simulation by its last line: name, expected result (pass or fail), log
judge() {
    local name=$1 expected=$2 log=$3
    local summary bad
    summary=$(tail -n 1 "$log")
    if ! echo "$summary" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
        fail "$name: no summary line, see $log"
        return
    fi
    bad=$(echo "$summary" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed$/\1/')
    if [ "$expected" = pass ] && [ "$bad" -eq 0 ]; then
        pass "$name ($summary)"
    elif [ "$expected" = fail ] && [ "$bad" -gt 0 ]; then
        pass "$name caught ($summary)"
    elif [ "$expected" = pass ]; then
        fail "$name ($summary), see $log"
    else
        fail "$name not caught ($summary), see $log"
    fi
}

# Check that the tools are there
for tool in iverilog vvp verilator yosys python3; do
    if ! command -v $tool >/dev/null; then
        fail "$tool not found"
        echo "$passed passed, $failed failed"
        exit 1
    fi
done

RTL="$ROOT/rtl/book_engine.v $ROOT/rtl/band_table.v $ROOT/rtl/sram_io.v"
TB="$ROOT/tb/unit/book/book_tb.v $ROOT/tb/unit/book/sram_model.v $ROOT/tb/sim/ecp5_prims.v"
EVENT_TB="$ROOT/tb/unit/book/book_event_tb.v $ROOT/tb/unit/book/sram_model.v $ROOT/tb/sim/ecp5_prims.v"

# Lint each module
echo "lint"
lint() {
    local name=$1
    shift
    if verilator --lint-only -Wall -I"$ROOT/rtl" --timescale 1ps/1ps "$@" >"$BUILD/lint_$name.log" 2>&1; then
        pass "lint $name"
    else
        fail "lint $name, see $BUILD/lint_$name.log"
    fi
}
lint band_table "$ROOT/rtl/band_table.v" --top-module band_table
lint book_engine "$ROOT/rtl/book_engine.v" "$ROOT/rtl/band_table.v" --top-module book_engine
lint sram_io "$ROOT/rtl/sram_io.v" -v "$ROOT/tb/sim/ecp5_prims.v" --top-module sram_io

# Synthesize each module alone
echo "synthesis"
synth() {
    local name=$1
    shift
    if TMPDIR=/tmp yosys -q -l "$BUILD/synth_$name.log" \
        -p "read_verilog -I$ROOT/rtl $*; synth_ecp5 -top $name -nowidelut" >/dev/null 2>&1; then
        pass "synthesize $name"
    else
        fail "synthesize $name, see $BUILD/synth_$name.log"
    fi
}
synth band_table "$ROOT/rtl/band_table.v"
synth sram_io "$ROOT/rtl/sram_io.v"
synth book_engine "$ROOT/rtl/book_engine.v" "$ROOT/rtl/band_table.v"

# Simulate one design: name, expected result, sources
simulate() {
    local name=$1 expected=$2
    shift 2
    local log="$BUILD/$name.log"
    echo "running $name"
    if ! iverilog -g2012 -I"$ROOT/rtl" -o "$BUILD/$name.vvp" "$@" >"$BUILD/$name.build.log" 2>&1; then
        fail "$name does not build, see $BUILD/$name.build.log"
        return
    fi
    timeout 1200 vvp -n "$BUILD/$name.vvp" $SIM_ARGS >"$log" 2>&1
    judge "$name" "$expected" "$log"
}

SIM_ARGS=""

# The SRAM model's own checks
echo "SRAM model"
simulate sram_model_tb pass "$ROOT/tb/unit/book/sram_model_tb.v" "$ROOT/tb/unit/book/sram_model.v"

# Both engines with their SRAM I/O and SRAM models
echo "book engine"
simulate book_tb pass $TB $RTL

# Events waiting for their phase when a core or device reset comes
echo "book engine events through resets"
simulate book_event_tb pass $EVENT_TB $RTL

# Seeded faults that the testbench in FAULT_TB must catch: name, file, then pairs of original and faulty text
echo "seeded faults"
FAULT_TB=$TB
seeded() {
    local name=$1 file=$2
    shift 2
    local dir="$BUILD/fault_$name"
    mkdir -p "$dir"
    cp $RTL "$dir/"
    if ! python3 "$ROOT/tb/unit/book/apply_fault.py" "$dir/$file" "$@"; then
        fail "fault $name does not apply to $file"
        return
    fi
    simulate "fault_$name" fail $FAULT_TB "$dir/book_engine.v" "$dir/band_table.v" "$dir/sram_io.v"
}
# A seeded fault's failures inside one section of book_tb: name, section title
caught_in_section() {
    local name=$1 section=$2 log="$BUILD/fault_$1.log"
    local counts first last
    counts=$(grep -A1000000 -F "== $section (" "$log" | grep -F "== " | head -2 | sed -nE 's/.*, ([0-9]+) failed so far\)$/\1/p')
    first=$(echo "$counts" | sed -n 1p)
    last=$(echo "$counts" | sed -n 2p)
    if [ -z "$first" ] || [ -z "$last" ]; then
        fail "fault $name: section \"$section\" or the one after it not found in $log"
    elif [ "$last" -gt "$first" ]; then
        pass "fault $name caught in \"$section\" ($((last - first)) failed there)"
    else
        fail "fault $name not caught in \"$section\", see $log"
    fi
}

seeded no_forwarding book_engine.v \
    "forward_match <= older_live & (older_level == current_level);" \
    "forward_match <= 1'b0;"
caught_in_section no_forwarding "register access between messages"
seeded stale_low_word book_engine.v \
    "wire [17:0] low_source = forward_match ? older_value[17:0] : sram_rdata;" \
    "wire [17:0] low_source = sram_rdata;"
seeded no_clamp book_engine.v \
    "    if (final_over)
      new_quantity" \
    "    if (1'b0)
      new_quantity"
seeded write_before_read book_engine.v \
    "3'd3: if (older_live) begin" \
    "3'd5: if (older_live) begin"
seeded move_back_to_back book_engine.v \
    "MOVE_WRITE_FIRST = 11'd516;" "MOVE_WRITE_FIRST = 11'd512;" \
    "MOVE_WRITE_LAST = 11'd1027;" "MOVE_WRITE_LAST = 11'd1023;"
seeded move_without_drain book_engine.v \
    "wire move_to_run = slot_end & (move_state == MOVE_DRAIN) & (move_slots == 2'd2) & ~newer_live;" \
    "wire move_to_run = slot_end & (move_state == MOVE_DRAIN);" \
    "wire move_to_run_ahead = (slot_phase == 3'd4) & (move_state == MOVE_DRAIN) & (move_slots == 2'd2) & ~newer_live;" \
    "wire move_to_run_ahead = (slot_phase == 3'd4) & (move_state == MOVE_DRAIN);"
seeded word0_at_k3 book_engine.v \
    "      if (slot_phase == 3'd4) begin
        forward_hit <= forward_match;" \
    "      if (slot_phase == 3'd3) begin
        forward_hit <= forward_match;"
seeded early_release sram_io.v \
    ".T(~drive_fall)" \
    ".T(~drive_rise)"
seeded tap_state_ignored book_engine.v \
    "wire tap_loss = tap_down_pulse | tap_down_now;" \
    "wire tap_loss = tap_down_pulse;"
caught_in_section tap_state_ignored "confirm with a tap already down"
seeded move_distance_33_bits book_engine.v \
    "  reg [31:0] move_distance;

  always @(posedge core_clk)
    move_distance <= move_target - move_old_base;

  wire move_near = (move_distance[31:8] == 24'd0) ||
                   ((move_distance[31:8] == {24{1'b1}}) && (move_distance[7:0] != 8'd0));" \
    "  reg [32:0] move_distance;

  always @(posedge core_clk)
    move_distance <= {1'b0, move_target} - {1'b0, move_old_base};

  wire move_near = (move_distance[32:8] == 25'd0) ||
                   ((move_distance[32:8] == {25{1'b1}}) && (move_distance[7:0] != 8'd0));"
caught_in_section move_distance_33_bits "band moves across the wrap of the base"

# The event testbench stops at its first failure under a seeded fault
FAULT_TB=$EVENT_TB
SIM_ARGS=+first_failure
seeded events_lost_in_core_reset book_engine.v \
    "  always @(posedge core_clk or posedge device_rst) begin
    if (device_rst) begin
      clear_event <= 1'b0;" \
    "  always @(posedge core_clk or posedge device_rst or posedge core_rst) begin
    if (device_rst || core_rst) begin
      clear_event <= 1'b0;"
seeded events_kept_in_device_reset book_engine.v \
    "    if (device_rst) begin
      clear_event <= 1'b0;
      clear_event_confirm <= 1'b0;
      clear_event_incomplete <= 1'b0;
      move_event <= 1'b0;
      move_event_arg <= 64'd0;
      loaded_event <= 1'b0;" \
    "    if (device_rst) begin
      clear_event <= clear_event;
      clear_event_confirm <= clear_event_confirm;
      clear_event_incomplete <= clear_event_incomplete;
      move_event <= move_event;
      move_event_arg <= move_event_arg;
      loaded_event <= loaded_event;"
seeded send_wins_over_raise book_engine.v \
    "      // Events leave one at a time at this side's phase
      evt_valid <= 1'b0;" \
    "      if (loaded_raise)
        loaded_event <= 1'b1;
      evt_valid <= 1'b0;" \
    "      if (loaded_raise)
        loaded_event <= 1'b1;
      if (clear_raise) begin" \
    "      if (clear_raise) begin"
seeded tap_loss_at_end_missed book_engine.v \
    "clear_event_incomplete <= ~clear_confirm | clear_tap_down | tap_loss;" \
    "clear_event_incomplete <= ~clear_confirm | clear_tap_down;"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
