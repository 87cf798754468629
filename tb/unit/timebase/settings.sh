# Time base unit settings

unit=timebase
title="Time base and conversion unit tests"
modules=(timebase time_convert)
sources="rtl/timebase.v rtl/time_convert.v"
library="rtl/cdc_sync.v rtl/gray.v rtl/cdc_checks.v"
benches=(timebase)
run_out=build/merge/timebase
four_state=0

# at most three logic levels in front of every register of the register slave
depth_module=timebase
depth_marker="// Register slave"
depth_limit=3

# out-of-context timing on the stamp clock: module and target in MHz
timing_title="Out-of-context timing of the time base"
timing_out=build/merge/timing_stamp
timing_clock=stamp_clk
timing_constraints=tb/unit/timebase/stamp_clock.py
timing_targets=(timebase:167)

# planted faults: name, file, bench, original text, replacement
mutants_title="Planted faults that the time base testbench must catch"
mutants_out=build/merge/timebase_mutants
mutants=(
  'step_sign_published@rtl/timebase.v@timebase@offset_down <= offset_ahead - 1'"'"'b1;@offset_down <= offset_ahead + 1'"'"'b1;'
  'pps_lag_dropped@rtl/timebase.v@timebase@pps_raw  <= raw_count - PPS_LAG;@pps_raw  <= raw_count;'
  'exit_on_first_edge@rtl/timebase.v@timebase@          if (qualify)@          if (1'"'"'b1)'
  'holdover_cause_swapped@rtl/timebase.v@timebase@hold_cause <= {pps_lost, ref_lost};@hold_cause <= {ref_lost, pps_lost};'
  'history_off_by_one@rtl/time_convert.v@timebase@wire [5:0] steps_after = step_sums[depth];@wire [5:0] steps_after = step_sums[depth == 5'"'"'d0 ? 5'"'"'d0 : depth - 5'"'"'d1];'
  'lock_boundary_ignored@rtl/time_convert.v@timebase@unlocked_1 <= !usable_late || (!lock_old && before_lock);@unlocked_1 <= !usable_late;'
  'edge_beats_write@rtl/timebase.v@timebase@&& !multiply_busy && !seconds_load;@&& !multiply_busy;'
  'seconds_busy_only_locked@rtl/timebase.v@timebase@wire seconds_refused = lock_claimed || lock_known;@wire seconds_refused = lock_known;'
  'disabled_stays_locked@rtl/timebase.v@timebase@force_lost <= force_holdover || !enable;@force_lost <= force_holdover;'
  'holdover_raw_late@rtl/timebase.v@timebase@        holdover_raw <= raw_count;@        holdover_raw <= raw_count + 1'"'"'b1;'
  'holdover_status_early@rtl/timebase.v@timebase@hold_cause, holdover_seen, lock_step@hold_cause, holdover_now, lock_step'
  'event_copy_core_reset@rtl/time_convert.v@timebase@.rst(device_rst), .d(raw_gray)@.rst(core_rst), .d(raw_gray)'
  'event_step_ignored@rtl/time_convert.v@timebase@conv_event ? !lock_effect : $signed@conv_event ? $signed(conv_raw - lock_raw) < 0 : $signed'
  'event_step_early@rtl/time_convert.v@timebase@conv_event ? !lock_effect : $signed@conv_event ? 1'"'"'b0 : $signed'
)
