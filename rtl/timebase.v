// Time base and discipline

`include "hoga_defs.vh"

module timebase #(
  parameter integer STAMP_HZ   = 125000000,
  parameter integer PPS_CYCLES = 125000000,
  parameter integer REF_EDGES  = 10000000
) (
  input              stamp_clk,
  input              stamp_rst,
  input              device_rst,

  input              ref_10mhz,
  input              pps_in,

  output reg [47:0]  raw_gray,
  output reg [23:0]  stamp24_gray,
  output reg [47:0]  time_now,
  output     [1:0]   time_status,

  output reg         pub_toggle,
  output reg [334:0] pub_word,
  input              pub_ack,

  input              sreg_valid,
  input              sreg_write,
  input      [23:0]  sreg_addr,
  input      [31:0]  sreg_wdata,
  output             sreg_hit,
  output reg         sreg_done,
  output reg [31:0]  sreg_rdata,
  output reg [1:0]   sreg_error
);
  localparam integer REF_TIMEOUT_I = STAMP_HZ / 1000000;
  localparam integer PPS_TIMEOUT   = PPS_CYCLES + PPS_CYCLES / 10;
  localparam integer HALF_SECOND_I = PPS_CYCLES / 2;
  localparam integer RATE_MAX_I    = (PPS_CYCLES - 1) / 4096;
  localparam [63:0]  NOMINAL_64    = (64'd1 * STAMP_HZ * REF_EDGES) / 64'd10000000;

  localparam [15:0]        REF_TIMEOUT = REF_TIMEOUT_I[15:0];
  localparam [47:0]        HALF_SECOND = {16'd0, HALF_SECOND_I[31:0]};
  localparam signed [33:0] RATE_MAX    = {2'd0, RATE_MAX_I[31:0]};
  localparam [31:0]        NOMINAL     = NOMINAL_64[31:0];
  localparam [47:0]        SECOND      = {16'd0, PPS_CYCLES[31:0]};

  // The PPS edge is seen three cycles after the cycle in which the pad rose.
  localparam [47:0]  PPS_LAG     = 48'd3;

  // The first-lock step takes effect 256 ticks after the PPS edge, so that
  // the core knows it before any stamp needs it. The wait is counted from
  // the arming cycle, PPS_LAG + 2 cycles after the pad rose, and sets
  // lock_apply in the cycle before the step.
  localparam [47:0]  LOCK_DELAY  = 48'd256;
  localparam [8:0]   LOCK_WAIT   = LOCK_DELAY[8:0] - PPS_LAG[8:0] - 9'd4;

  // Time registers
  localparam [2:0] A_TIME_LOW        = 3'd0;
  localparam [2:0] A_TIME_HIGH       = 3'd1;
  localparam [2:0] A_RAW_LOW         = 3'd2;
  localparam [2:0] A_RAW_HIGH        = 3'd3;
  localparam [2:0] A_TIME_SECONDS    = 3'd4;
  localparam [2:0] A_FREQUENCY_ERROR = 3'd5;
  localparam [2:0] A_PHASE_ERROR     = 3'd6;
  localparam [2:0] A_TIME_CONTROL    = 3'd7;

  // The discipline loop restarts on either reset. R, T, the offset, the lock
  // and the rate belong to the device reset alone.
  wire loop_rst = stamp_rst | device_rst;

  wire loop_reset_seen;
  cdc_sync #(.RESET_VALUE(1'b1)) loop_reset_crossing (
    .clk(stamp_clk), .rst(device_rst), .d(stamp_rst), .q(loop_reset_seen)
  );

  // State kept across a stamp-domain reset
  reg  [47:0]        raw_count;
  reg  [47:0]        offset_ahead;
  reg  [47:0]        offset_up;
  reg  [47:0]        offset_down;
  reg  [35:0]        upcoming;
  reg  [101:0]       prefix;
  reg  [1:0]         pending;
  reg                lock_known;
  reg                locked;
  reg  [8:0]         lock_wait;
  reg  [47:0]        lock_raw;
  reg  [47:0]        lock_step;
  reg  signed [15:0] rate;
  reg  signed [31:0] accumulator;
  reg  [31:0]        seconds;
  reg  [47:0]        second_time;

  // Loop state
  reg                enable;
  reg                force_holdover;
  reg                hold;
  reg  [1:0]         hold_cause;
  reg                qualify;
  reg  signed [31:0] frequency_error;
  reg                frequency_valid;
  reg  signed [31:0] phase_error;

  // sample the references
  wire [1:0] pads_sync;
  reg        ref_last;
  reg        pps_last;

  cdc_sync #(.WIDTH(2)) pad_crossing (
    .clk(stamp_clk), .rst(loop_rst), .d({pps_in, ref_10mhz}), .q(pads_sync)
  );

  // Both edges are registered, so that the synchronizer beside the pads
  // feeds one flip-flop and the loop starts from a register. The frequency
  // window counts cycles between edges, so its cycle of delay cancels, and
  // PPS_LAG takes back the PPS edge's. Both keep their names, because
  // scripts/floorplan.py places them in the middle of the time base.
  (* keep *) reg ref_rise;
  (* keep *) reg pps_rise;

  always @(posedge stamp_clk or posedge loop_rst)
    if (loop_rst) begin
      ref_rise <= 1'b0;
      pps_rise <= 1'b0;
    end else begin
      ref_rise <= pads_sync[0] & ~ref_last;
      pps_rise <= pads_sync[1] & ~pps_last;
    end

  // watch for missing references
  reg  [15:0] ref_idle;
  reg  [31:0] pps_idle;
  reg         ref_missing;
  reg         pps_missing;

  always @(posedge stamp_clk or posedge loop_rst)
    if (loop_rst) begin
      ref_last    <= 1'b0;
      pps_last    <= 1'b0;
      ref_idle    <= 16'd0;
      pps_idle    <= 32'd0;
      ref_missing <= 1'b0;
      pps_missing <= 1'b0;
    end else begin
      ref_last <= pads_sync[0];
      pps_last <= pads_sync[1];

      if (ref_rise) begin
        ref_idle    <= 16'd0;
        ref_missing <= 1'b0;
      end else if (ref_idle == REF_TIMEOUT - 1'b1) begin
        ref_missing <= 1'b1;
      end else begin
        ref_idle <= ref_idle + 1'b1;
      end

      if (pps_rise) begin
        pps_idle    <= 32'd0;
        pps_missing <= 1'b0;
      end else if (pps_idle == PPS_TIMEOUT - 1) begin
        pps_missing <= 1'b1;
      end else begin
        pps_idle <= pps_idle + 1'b1;
      end
    end

  // measure the frequency over REF_EDGES periods of the 10 MHz
  reg        window_run;
  reg [31:0] window_edges;
  reg [31:0] window_cycles;
  reg        window_full;
  wire       window_end = window_run && window_full;

  always @(posedge stamp_clk or posedge loop_rst)
    if (loop_rst) begin
      window_run      <= 1'b0;
      window_edges    <= 32'd0;
      window_cycles   <= 32'd0;
      window_full     <= 1'b0;
      frequency_error <= 32'sd0;
      frequency_valid <= 1'b0;
    end else begin
      window_cycles <= window_cycles + 1'b1;

      // 10 MHz edges are at least twelve cycles apart
      window_full <= window_edges == REF_EDGES - 1;

      if (ref_missing) begin
        window_run <= 1'b0;
      end else if (ref_rise) begin
        if (window_end) begin
          frequency_error <= window_cycles - NOMINAL;
          frequency_valid <= 1'b1;
        end
        if (!window_run || window_end) begin
          window_run    <= 1'b1;
          window_edges  <= 32'd0;
          window_cycles <= 32'd1;
        end else begin
          window_edges <= window_edges + 1'b1;
        end
      end
    end

  // Rates are limited in two steps, the comparisons first.
  function signed [15:0] limited;
    input              above;
    input              below;
    input signed [15:0] value;
    begin
      if (above)
        limited = RATE_MAX[15:0];
      else if (below)
        limited = -RATE_MAX[15:0];
      else
        limited = value;
    end
  endfunction

  // multiply TIME_SECONDS into ticks, one bit a cycle
  reg  [5:0]  multiply_left;
  reg  [47:0] multiply_addend;
  reg  [31:0] multiply_bits;
  reg         multiply_running;
  wire        seconds_load;
  reg  [31:0] bus_data;
  reg         seconds_write;
  reg         second_step;
  wire        multiply_busy = multiply_running || seconds_write;

  // process each PPS edge in a short pipeline
  reg  [5:0]         pps_stage;
  reg                pps_measured;
  reg  [47:0]        pps_raw;
  reg  [47:0]        pps_time;
  reg  [47:0]        phase_diff;
  reg  [47:0]        lock_offset;
  reg  [47:0]        lock_time;
  reg  [47:0]        lock_raw_next;
  reg  signed [33:0] rate_sum;
  reg  signed [33:0] rate_negated;
  reg  signed [33:0] frequency_negated;
  reg                frequency_above;
  reg                frequency_below;
  reg  signed [15:0] frequency_part;
  reg  signed [15:0] frequency_rate;
  reg                rate_above;
  reg                rate_below;
  reg  signed [15:0] rate_part;
  reg  [47:0]        behind;
  reg                behind_far;
  reg                boundary_due;
  reg                at_boundary;
  reg                at_strobe;

  // A PPS edge arms first lock only while no TIME_SECONDS write is being
  // converted, and a write decided in the same cycle as the edge wins. From
  // an arming edge on, writes are refused.
  wire lock_allowed  = enable && !force_holdover && !ref_missing && !multiply_busy && !seconds_load;
  reg  lock_claimed;
  wire lock_arming   = pps_rise && !lock_claimed && !lock_known && lock_allowed;
  wire lock_arm      = pps_stage[1] && lock_claimed && !lock_known;
  reg  lock_apply;
  wire tracking      = locked && !hold;
  wire rate_update   = pps_stage[5] && pps_measured && tracking && enable;
  wire second_missed = at_strobe && locked && pps_stage == 6'd0 && behind_far;
  wire second_passed = lock_arm || (pps_stage[1] && locked) || second_missed;
  wire phase_fits    = phase_diff[47:31] == 17'h00000 || phase_diff[47:31] == 17'h1ffff;

  always @(posedge stamp_clk or posedge loop_rst)
    if (loop_rst) begin
      pps_stage         <= 6'd0;
      pps_measured      <= 1'b0;
      lock_claimed      <= 1'b0;
      pps_raw           <= 48'd0;
      pps_time          <= 48'd0;
      phase_diff        <= 48'd0;
      lock_offset       <= 48'd0;
      lock_time         <= 48'd0;
      lock_raw_next     <= 48'd0;
      rate_sum          <= 34'sd0;
      rate_negated      <= 34'sd0;
      frequency_negated <= 34'sd0;
      frequency_above   <= 1'b0;
      frequency_below   <= 1'b0;
      frequency_part    <= 16'sd0;
      frequency_rate    <= 16'sd0;
      rate_above        <= 1'b0;
      rate_below        <= 1'b0;
      rate_part         <= 16'sd0;
      phase_error       <= 32'sd0;
      behind            <= 48'd0;
      behind_far        <= 1'b0;
    end else begin
      pps_stage <= {pps_stage[4:0], pps_rise};

      // frequency part of the rate
      frequency_negated <= frequency_valid ? -{{2{frequency_error[31]}}, frequency_error} : 34'sd0;
      frequency_above   <= frequency_negated > RATE_MAX;
      frequency_below   <= frequency_negated < -RATE_MAX;
      frequency_part    <= frequency_negated[15:0];
      frequency_rate    <= limited(frequency_above, frequency_below, frequency_part);

      // notice a second that passed without a PPS edge
      behind     <= time_now - second_time;
      behind_far <= !behind[47] && behind > HALF_SECOND;

      // take R and T of the cycle in which the pad rose
      if (pps_rise) begin
        pps_raw  <= raw_count - PPS_LAG;
        pps_time <= time_now - PPS_LAG;
      end

      // compare with the whole second
      if (lock_arming)
        lock_claimed <= 1'b1;
      if (pps_stage[0]) begin
        phase_diff  <= pps_time - second_time;
        lock_offset   <= second_time - pps_raw;
        lock_time     <= second_time + LOCK_DELAY;
        lock_raw_next <= pps_raw + LOCK_DELAY;
      end

      if (pps_stage[1]) begin
        pps_measured <= locked;
        if (locked)
          phase_error <= phase_fits ? phase_diff[31:0] :
                         phase_diff[47] ? 32'sh80000000 : 32'sh7fffffff;
      end

      // rate for the next second
      if (pps_stage[2])
        rate_sum <= {{2{frequency_error[31]}}, frequency_error & {32{frequency_valid}}} +
                    {{2{phase_error[31]}}, phase_error};
      if (pps_stage[3])
        rate_negated <= -rate_sum;
      if (pps_stage[4]) begin
        rate_above <= rate_negated > RATE_MAX;
        rate_below <= rate_negated < -RATE_MAX;
        rate_part  <= rate_negated[15:0];
      end
    end

  // Holdover. The losses are registered, and the PPS edge is taken one
  // cycle late to line up with them. Disabling the discipline after lock
  // counts as a forced holdover, so the status never claims a discipline
  // that is off.
  reg  ref_lost;
  reg  pps_lost;
  reg  force_lost;
  reg  pps_edge;
  wire reference_lost = force_lost || ref_lost || pps_lost;
  wire hold_enter     = tracking && reference_lost;

  always @(posedge stamp_clk or posedge loop_rst)
    if (loop_rst) begin
      ref_lost   <= 1'b0;
      pps_lost   <= 1'b0;
      force_lost <= 1'b0;
      pps_edge   <= 1'b0;
      hold       <= 1'b1;
      hold_cause <= 2'd0;
      qualify    <= 1'b0;
    end else begin
      ref_lost   <= ref_missing && !ref_rise;
      pps_lost   <= pps_missing && !pps_rise;
      force_lost <= force_holdover || !enable;
      pps_edge   <= pps_rise;

      if (lock_arm) begin
        hold    <= 1'b0;
        qualify <= 1'b0;
      end else if (hold_enter) begin
        hold       <= 1'b1;
        hold_cause <= {pps_lost, ref_lost};
        qualify    <= 1'b0;
      end else if (locked && hold) begin
        if (reference_lost) begin
          qualify <= 1'b0;
        end else if (pps_edge) begin
          qualify <= 1'b1;
          if (qualify)
            hold <= 1'b0;
        end
      end
    end

  assign time_status = !locked ? `TS_UNLOCKED : hold ? `TS_HOLDOVER : `TS_LOCKED;

  // Latch R of the first cycle that shows a new holdover status, so that
  // the core can stamp the event with it. The status is published from the
  // latch's own register, a cycle late, so that the word never pairs a new
  // status with the old count. Only the device reset clears these, because
  // a stamp-domain reset enters holdover by its own assertion.
  wire       holdover_now = locked && hold;
  reg        holdover_seen;
  reg [47:0] holdover_raw;

  always @(posedge stamp_clk or posedge device_rst)
    if (device_rst) begin
      holdover_seen <= 1'b0;
      holdover_raw  <= 48'd0;
    end else begin
      holdover_seen <= holdover_now;
      if (holdover_now != holdover_seen)
        holdover_raw <= raw_count;
    end

  // decide the step of the next boundary ahead of it
  reg  signed [31:0] step_sum;
  reg  signed [31:0] step_keep;
  reg  signed [31:0] step_above;
  reg  signed [31:0] step_below;
  reg         [1:0]  next_step;
  reg                steered;
  wire               steering = locked && enable && !loop_reset_seen;
  wire               boundary = at_boundary;
  wire        [5:0]  next_step_wide = {{4{next_step[1]}}, next_step};
  wire        [47:0] raw_next = raw_count + 1'b1;
  reg         [1:0]  time_step;
  reg                hold_entered;

  integer k;

  always @(posedge stamp_clk or posedge device_rst)
    if (device_rst) begin
      raw_count    <= 48'd0;
      boundary_due <= 1'b0;
      at_boundary  <= 1'b0;
      at_strobe    <= 1'b0;
      raw_gray     <= 48'd0;
      stamp24_gray <= 24'd0;
      time_now     <= 48'd0;
      offset_ahead <= 48'd0;
      offset_up    <= 48'd1;
      offset_down  <= 48'hffffffffffff;
      upcoming     <= 36'd1;
      prefix       <= 102'd0;
      pending      <= 2'b00;
      lock_known   <= 1'b0;
      locked       <= 1'b0;
      lock_wait    <= 9'd0;
      lock_apply   <= 1'b0;
      time_step    <= 2'd1;
      hold_entered <= 1'b0;
      lock_raw     <= 48'd0;
      lock_step    <= 48'd0;
      rate         <= 16'sd0;
      accumulator  <= 32'sd0;
      step_sum     <= 32'sd0;
      step_keep    <= 32'sd0;
      step_above   <= 32'sd0;
      step_below   <= 32'sd0;
      next_step    <= 2'b00;
      steered      <= 1'b0;
    end else begin
      raw_count    <= raw_next;
      boundary_due <= raw_count[11:0] == 12'hffd;
      at_boundary  <= boundary_due;
      at_strobe    <= raw_count[11:0] == 12'h7ff;
      raw_gray     <= raw_next ^ (raw_next >> 1);
      stamp24_gray <= raw_next[23:0] ^ (raw_next[23:0] >> 1);

      // spread the rate over the boundaries of a second
      step_sum   <= accumulator + {{4{rate[15]}}, rate, 12'd0};
      step_keep  <= step_sum;
      step_above <= step_sum - PPS_CYCLES;
      step_below <= step_sum + PPS_CYCLES;
      steered    <= steering;
      next_step  <= !steering       ? 2'b00 :
                    !step_above[31] ? 2'b01 :
                    step_below[31]  ? 2'b11 : 2'b00;

      if (boundary) begin
        pending  <= next_step;
        upcoming <= upcoming + 1'b1;
        prefix[5:0] <= next_step_wide;
        for (k = 1; k < 17; k = k + 1)
          prefix[6 * k +: 6] <= prefix[6 * (k - 1) +: 6] + next_step_wide;
        if (steered)
          accumulator <= next_step == 2'b01 ? step_above :
                         next_step == 2'b11 ? step_below : step_keep;
      end

      // The offset one step either way is prepared a cycle ahead. A boundary
      // steps only while locked, when the offset last changed at the boundary
      // before, 4,096 cycles earlier.
      offset_up   <= offset_ahead + 1'b1;
      offset_down <= offset_ahead - 1'b1;

      // step the offset once at first lock
      if (lock_arm) begin
        lock_known   <= 1'b1;
        lock_raw     <= lock_raw_next;
        lock_step    <= lock_offset;
        offset_ahead <= lock_offset;
        lock_wait    <= LOCK_WAIT;
      end else begin
        if (lock_known && lock_wait != 9'd0)
          lock_wait <= lock_wait - 1'b1;
        lock_apply <= lock_known && !locked && lock_wait == 9'd1;
        if (boundary && next_step == 2'b01)
          offset_ahead <= offset_up;
        else if (boundary && next_step == 2'b11)
          offset_ahead <= offset_down;
      end

      if (lock_apply) begin
        locked   <= 1'b1;
        time_now <= lock_time;
      end else begin
        time_now <= time_now + {46'd0, time_step};
      end

      // T advances by 2, 1 or 0 at a boundary, as the pending step says
      time_step <= !boundary_due ? 2'd1 :
                   pending == 2'b01 ? 2'd2 :
                   pending == 2'b11 ? 2'd0 : 2'd1;

      hold_entered <= hold_enter;
      if (lock_arm || hold_entered)
        rate <= frequency_rate;
      else if (rate_update)
        rate <= limited(rate_above, rate_below, rate_part);
    end

  // whole seconds
  always @(posedge stamp_clk or posedge device_rst)
    if (device_rst) begin
      seconds          <= 32'd0;
      second_time      <= 48'd0;
      seconds_write    <= 1'b0;
      second_step      <= 1'b0;
      multiply_running <= 1'b0;
      multiply_left    <= 6'd0;
      multiply_addend  <= 48'd0;
      multiply_bits    <= 32'd0;
    end else begin
      seconds_write <= seconds_load;
      second_step   <= second_passed;

      if (seconds_write) begin
        seconds          <= bus_data;
        second_time      <= 48'd0;
        multiply_running <= 1'b1;
        multiply_left    <= 6'd32;
        multiply_addend  <= SECOND;
        multiply_bits    <= bus_data;
      end else if (multiply_running) begin
        if (multiply_bits[0])
          second_time <= second_time + multiply_addend;
        multiply_addend <= multiply_addend << 1;
        multiply_bits   <= multiply_bits >> 1;
        multiply_left   <= multiply_left - 1'b1;
        if (multiply_left == 6'd1)
          multiply_running <= 1'b0;
      end else if (second_step) begin
        seconds     <= seconds + 1'b1;
        second_time <= second_time + SECOND;
      end
    end

  // publish the conversion state to the core
  wire ack_sync;
  cdc_sync ack_crossing (.clk(stamp_clk), .rst(loop_rst), .d(pub_ack), .q(ack_sync));

  always @(posedge stamp_clk or posedge loop_rst)
    if (loop_rst) begin
      pub_toggle <= 1'b0;
      pub_word   <= 335'd0;
    end else if (ack_sync == pub_toggle) begin
      pub_toggle <= ~pub_toggle;
      pub_word   <= {1'b1, holdover_raw, hold_cause, holdover_seen, lock_step, lock_raw, lock_known,
                     prefix, offset_ahead, upcoming};
    end

  // Register slave. The access is registered with its address decoded in
  // two halves in its first cycle, decided in the second, where each group
  // of four registers is selected into a register, and answered in the
  // third. The access stays presented until the answer, so it is taken once.
  reg        bus_valid;
  reg        bus_hit_high;
  reg        bus_hit_low;
  reg        bus_write;
  reg        bus_seconds;
  reg [2:0]  bus_select;
  reg        access_active;
  reg        decided;
  reg        decided_high;
  reg [1:0]  decided_error;
  reg [31:0] group_low;
  reg [31:0] group_high;
  reg [15:0] time_high_latch;
  reg [47:0] raw_latch;

  assign sreg_hit = sreg_addr[23:3] == 21'h4;

  always @(posedge stamp_clk or posedge loop_rst)
    if (loop_rst) begin
      bus_valid    <= 1'b0;
      bus_hit_high <= 1'b0;
      bus_hit_low  <= 1'b0;
      bus_write    <= 1'b0;
      bus_seconds  <= 1'b0;
      bus_select   <= 3'd0;
      bus_data     <= 32'd0;
    end else begin
      bus_valid    <= sreg_valid;
      bus_hit_high <= sreg_addr[23:12] == 12'h000;
      bus_hit_low  <= sreg_addr[11:3] == 9'h004;
      bus_write    <= sreg_write;
      bus_seconds  <= sreg_write && sreg_addr[2:0] == A_TIME_SECONDS;
      bus_select   <= sreg_addr[2:0];
      bus_data     <= sreg_wdata;
    end

  wire bus_hit      = bus_hit_high && bus_hit_low;
  wire access_taken = bus_valid && bus_hit && !access_active;

  always @(posedge stamp_clk or posedge loop_rst)
    if (loop_rst)
      access_active <= 1'b0;
    else
      access_active <= bus_valid && (access_active || bus_hit);

  // TIME_SECONDS is taken only before first lock, because the offset is
  // stepped once.
  wire seconds_refused = lock_claimed || lock_known;

  assign seconds_load = access_taken && bus_seconds && !seconds_refused;

  // select within each group, latch T and R on a TIME_LOW read
  always @(posedge stamp_clk or posedge loop_rst)
    if (loop_rst) begin
      decided         <= 1'b0;
      decided_high    <= 1'b0;
      decided_error   <= 2'd0;
      group_low       <= 32'd0;
      group_high      <= 32'd0;
      time_high_latch <= 16'd0;
      raw_latch       <= 48'd0;
      enable          <= 1'b1;
      force_holdover  <= 1'b0;
    end else begin
      decided <= access_taken;
      if (access_taken) begin
        decided_high <= bus_select[2];
        if (bus_write) begin
          group_low  <= 32'd0;
          group_high <= 32'd0;
        end else begin
          case (bus_select[1:0])
            A_TIME_LOW[1:0]:  group_low <= time_now[31:0];
            A_TIME_HIGH[1:0]: group_low <= {16'd0, time_high_latch};
            A_RAW_LOW[1:0]:   group_low <= raw_latch[31:0];
            A_RAW_HIGH[1:0]:  group_low <= {16'd0, raw_latch[47:32]};
          endcase
          case (bus_select[1:0])
            A_TIME_SECONDS[1:0]:    group_high <= seconds;
            A_FREQUENCY_ERROR[1:0]: group_high <= frequency_error;
            A_PHASE_ERROR[1:0]:     group_high <= phase_error;
            A_TIME_CONTROL[1:0]:    group_high <= {30'd0, force_holdover, enable};
          endcase
        end

        if (!bus_write && bus_select == A_TIME_LOW) begin
          time_high_latch <= time_now[47:32];
          raw_latch       <= raw_count;
        end

        if (!bus_write || bus_select == A_TIME_CONTROL)
          decided_error <= 2'd0;
        else if (bus_seconds)
          decided_error <= seconds_refused ? 2'd2 : 2'd0;
        else
          decided_error <= 2'd1;

        if (bus_write && bus_select == A_TIME_CONTROL) begin
          enable         <= bus_data[0];
          force_holdover <= bus_data[1];
        end
      end
    end

  // answer
  always @(posedge stamp_clk or posedge loop_rst)
    if (loop_rst) begin
      sreg_done  <= 1'b0;
      sreg_rdata <= 32'd0;
      sreg_error <= 2'd0;
    end else begin
      sreg_done  <= decided;
      sreg_rdata <= !decided ? 32'd0 : decided_high ? group_high : group_low;
      sreg_error <= decided ? decided_error : 2'd0;
    end

`ifndef SYNTHESIS
  // check R into every domain
  cdc_gray_check #(.WIDTH(48)) raw_check (.clk(stamp_clk), .rst(device_rst), .gray(raw_gray));
  cdc_gray_check #(.WIDTH(24)) stamp24_check (.clk(stamp_clk), .rst(device_rst), .gray(stamp24_gray));

  // check the published word
  cdc_hold_check #(.WIDTH(335)) publish_check (
    .clk(stamp_clk), .rst(loop_rst), .pending(pub_toggle != ack_sync), .word(pub_word)
  );
`endif
endmodule
