# Merge and liveness unit settings

unit=merge
title="Merge and liveness unit tests"
modules=(merge liveness)
sources="rtl/merge.v rtl/liveness.v"
library="rtl/cdc_sync.v rtl/gray.v"
benches=(merge liveness)
run_out=build/merge/unit
four_state=1

# logic level check after synthesis, none for this unit
depth_module=

# out-of-context timing on the core clock: module and target in MHz
timing_title="Out-of-context timing of the core-clock units"
timing_out=build/merge/timing
timing_clock=core_clk
timing_constraints=tb/unit/merge/core_clock.py
timing_targets=(merge:100 time_convert:75 liveness:75)

# planted faults: name, file, bench, original text, replacement
mutants_title="Planted faults that the merge and liveness testbenches must catch"
mutants_out=build/merge/mutants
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
  'request_core_reset@rtl/liveness.v@liveness@      rx_reset_request <= stopped | reset_pulse;@      rx_reset_request <= stopped | reset_pulse; always @(posedge core_rst) begin rx_reset_request <= {TAPS{1'"'"'b0}}; reset_pulse <= {TAPS{1'"'"'b0}}; end'
)
