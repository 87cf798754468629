#!/bin/bash
# Planted faults that the time base testbench must catch
set -u
cd "$(dirname "$0")/../../.."
out=build/merge/timebase_mutants
mkdir -p "$out"

passed=0
failed=0

# name, file, bench, original text, replacement
mutants=(
  'step_sign_published@rtl/timebase.v@timebase@offset_down <= offset_ahead - 1'"'"'b1;@offset_down <= offset_ahead + 1'"'"'b1;'
  'pps_lag_dropped@rtl/timebase.v@timebase@pps_raw  <= raw_count - PPS_LAG;@pps_raw  <= raw_count;'
  'exit_on_first_edge@rtl/timebase.v@timebase@          if (qualify)@          if (1'"'"'b1)'
  'holdover_cause_swapped@rtl/timebase.v@timebase@hold_cause <= {pps_lost, ref_lost};@hold_cause <= {ref_lost, pps_lost};'
  'history_off_by_one@rtl/time_convert.v@timebase@wire [5:0] steps_after = step_sums[depth];@wire [5:0] steps_after = step_sums[depth == 5'"'"'d0 ? 5'"'"'d0 : depth - 5'"'"'d1];'
  'lock_boundary_ignored@rtl/time_convert.v@timebase@unlocked_1 <= !usable_late || (!lock_old && before_lock);@unlocked_1 <= !usable_late;'
  'edge_beats_write@rtl/timebase.v@timebase@&& !multiply_busy && !seconds_load;@&& !multiply_busy;'
  'seconds_busy_only_locked@rtl/timebase.v@timebase@wire seconds_refused = lock_claimed || lock_known;@wire seconds_refused = lock_known;'
  'holdover_raw_late@rtl/timebase.v@timebase@        holdover_raw <= raw_count;@        holdover_raw <= raw_count + 1'"'"'b1;'
  'holdover_status_early@rtl/timebase.v@timebase@hold_cause, holdover_seen, lock_step@hold_cause, holdover_now, lock_step'
  'event_copy_core_reset@rtl/time_convert.v@timebase@.rst(device_rst), .d(raw_gray)@.rst(core_rst), .d(raw_gray)'
  'event_step_ignored@rtl/time_convert.v@timebase@conv_event ? !lock_effect : $signed@conv_event ? $signed(conv_raw - lock_raw) < 0 : $signed'
  'event_step_early@rtl/time_convert.v@timebase@conv_event ? !lock_effect : $signed@conv_event ? 1'"'"'b0 : $signed'
  'disabled_stays_locked@rtl/timebase.v@timebase@force_lost <= force_holdover || !enable;@force_lost <= force_holdover;'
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
        --top-module ${bench}_tb -Mdir "$dir/obj" tb/unit/timebase/${bench}_tb.v \
        "$dir/rtl/timebase.v" "$dir/rtl/time_convert.v" "$dir/rtl/cdc_sync.v" "$dir/rtl/gray.v" "$dir/rtl/cdc_checks.v" \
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
