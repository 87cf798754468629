#!/bin/bash
# Planted faults that the merge and liveness testbenches must catch
set -u
cd "$(dirname "$0")/../../.."
out=build/merge/mutants
mkdir -p "$out"

passed=0
failed=0

# name, file, bench, original text, replacement
mutants=(
  'tie_to_higher_tap@rtl/merge.v@merge@else if ($signed(high[23:0] - low[23:0]) < 0)@else if ($signed(high[23:0] - low[23:0]) <= 0)'
  'watermark_ignored@rtl/merge.v@merge@ready       <= final_next[29] && (!any_waiting_3 || final_next[28]);@ready       <= final_next[29];'
  'no_watermark_bound@rtl/merge.v@merge@limit                <= raw_snap[23:0] - L_NARROW;@limit                <= raw_snap[23:0];'
  'stamp_not_extended@rtl/merge.v@merge@final_next[24] ? raw_high_before_2 : raw_high_2@raw_high_2'
  'release_while_held@rtl/merge.v@merge@assign release_now = slot_end && ready && !hold_granted;@assign release_now = slot_end && ready;'
  'enable_with_admission@rtl/liveness.v@liveness@              came_up[g]              <= 1'"'"'b1;@              came_up[g]              <= 1'"'"'b1; rx_enable[g] <= 1'"'"'b1;'
  'stopped_clock_missed@rtl/liveness.v@liveness@            stopped[g] <= 1'"'"'b1;@            stopped[g] <= 1'"'"'b0;'
  'link_and_speed_swapped@rtl/liveness.v@liveness@rx_in_reset[g], ~speed_ok[g], ~link_up[g], stopped[g]}@rx_in_reset[g], ~link_up[g], ~speed_ok[g], stopped[g]}'
  'leave_at_once@rtl/liveness.v@liveness@LEAVE_LAST = LEAVE_LAST_I[LEAVE_W-1:0];@LEAVE_LAST = {LEAVE_W{1'"'"'b0}};'
)

for entry in "${mutants[@]}"; do
    IFS='@' read -r name file bench original replacement <<< "$entry"
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/*.v rtl/*.vh "$dir/rtl/"

    # plant the fault
    if ! python3 - "$dir/$file" "$original" "$replacement" <<'EOF'
import sys
path, original, replacement = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, replacement))
EOF
    then
        failed=$((failed + 1))
        echo "FAIL  $name: the original text was not found once in $file"
        continue
    fi

    echo "mutants: $name"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -I"$dir/rtl" \
        --top-module ${bench}_tb -Mdir "$dir/obj" tb/unit/merge/${bench}_tb.v \
        "$dir/rtl/merge.v" "$dir/rtl/liveness.v" "$dir/rtl/cdc_sync.v" "$dir/rtl/gray.v" \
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
