// Raw stamp to disciplined time

`include "hoga_defs.vh"

module time_convert (
  input              core_clk,
  input              core_rst,
  input              device_rst,

  input      [47:0]  raw_gray,
  input              pub_toggle,
  input      [334:0] pub_word,
  output reg         pub_ack,

  output reg [47:0]  raw_now,
  output reg [47:0]  event_raw,
  output             conv_ready,

  input      [47:0]  conv_raw,
  input              conv_event,
  output reg [47:0]  conv_time,
  output reg [1:0]   conv_status,

  output reg         evt_valid,
  output reg [7:0]   evt_code,
  output     [3:0]   evt_unit,
  output reg [63:0]  evt_arg,
  output reg [47:0]  evt_raw
);
  // Copy R into the core. The synchronizer and the event copy run through a
  // core reset, so that an event raised during the reset takes a valid count.
  wire [47:0] raw_sync;
  wire [47:0] raw_binary;

  cdc_sync #(.WIDTH(48)) raw_crossing (.clk(core_clk), .rst(device_rst), .d(raw_gray), .q(raw_sync));
  gray2bin #(.WIDTH(48)) raw_decode (.gray(raw_sync), .binary(raw_binary));

  always @(posedge core_clk or posedge core_rst)
    if (core_rst)
      raw_now <= 48'd0;
    else
      raw_now <= raw_binary;

  always @(posedge core_clk or posedge device_rst)
    if (device_rst)
      event_raw <= 48'd0;
    else
      event_raw <= raw_binary;

  // take each published word, keep the last valid one
  wire toggle_sync;
  cdc_sync toggle_crossing (.clk(core_clk), .rst(core_rst), .d(pub_toggle), .q(toggle_sync));

  reg          have_word;
  reg [35:0]   upcoming;
  reg [47:0]   offset_ahead;
  reg [101:0]  prefix;
  reg          locked;
  reg [47:0]   lock_raw;
  reg [47:0]   lock_step;
  reg          holdover;
  reg [1:0]    hold_cause;
  reg [47:0]   hold_raw;

  // The word has been stable for at least one core cycle when the toggle
  // comes out of its synchronizer, and it stays until the acknowledge returns.
  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      pub_ack      <= 1'b0;
      have_word    <= 1'b0;
      upcoming     <= 36'd0;
      offset_ahead <= 48'd0;
      prefix       <= 102'd0;
      locked       <= 1'b0;
      lock_raw     <= 48'd0;
      lock_step    <= 48'd0;
      holdover     <= 1'b0;
      hold_cause   <= 2'd0;
      hold_raw     <= 48'd0;
    end else if (toggle_sync != pub_ack) begin
      pub_ack <= toggle_sync;
      if (pub_word[334]) begin
        have_word    <= 1'b1;
        upcoming     <= pub_word[35:0];
        offset_ahead <= pub_word[83:36];
        prefix       <= pub_word[185:84];
        locked       <= pub_word[186];
        lock_raw     <= pub_word[234:187];
        lock_step    <= pub_word[282:235];
        holdover     <= pub_word[283];
        hold_cause   <= pub_word[285:284];
        hold_raw     <= pub_word[333:286];
      end
    end

  assign conv_ready = have_word;

  // Tell stamps from before first lock while the lock is recent. Once it is
  // more than 2^25 ticks away every stamp in flight is later. An event is
  // converted with the step once the event copy of R has reached the lock.
  reg lock_far;
  reg lock_seen;
  reg lock_old;
  reg lock_effect;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      lock_far    <= 1'b0;
      lock_seen   <= 1'b0;
      lock_old    <= 1'b0;
      lock_effect <= 1'b0;
    end else begin
      lock_far    <= raw_now - lock_raw >= 48'h0000_0200_0000 &&
                     raw_now - lock_raw <= 48'hffff_fe00_0000;
      lock_seen   <= locked;
      lock_old    <= locked && lock_seen && (lock_old || lock_far);
      lock_effect <= locked && (lock_old || $signed(event_raw - lock_raw) >= 0);
    end

  // Find the boundaries after the stamp. The second step reads the word a
  // cycle late, so that a conversion never mixes two words. An event stamp
  // from before first lock takes the step as well once the step has taken
  // effect, because every step at a boundary before the lock is zero.
  reg  [47:0]  raw_0;
  reg  [35:0]  boundaries_after;
  reg          before_lock;
  reg  [47:0]  offset_late;
  reg  [101:0] prefix_late;
  reg          usable_late;
  reg          holdover_late;

  always @(posedge core_clk) begin
    raw_0            <= conv_raw;
    boundaries_after <= upcoming - conv_raw[47:12];
    before_lock      <= conv_event ? !lock_effect : $signed(conv_raw - lock_raw) < 0;
    offset_late      <= offset_ahead;
    prefix_late      <= prefix;
    usable_late      <= have_word && locked;
    holdover_late    <= holdover;
  end

  // sum their steps
  reg  [4:0]  depth;

  always @(*) begin
    if (boundaries_after[35])
      depth = 5'd0;
    else if (boundaries_after > 36'd17)
      depth = 5'd17;
    else
      depth = boundaries_after[4:0];
  end

  wire [5:0] step_sums [0:17];
  wire [5:0] steps_after = step_sums[depth];

  assign step_sums[0] = 6'd0;

  genvar sum_index;
  generate
    for (sum_index = 1; sum_index < 18; sum_index = sum_index + 1) begin : sums
      assign step_sums[sum_index] = prefix_late[6 * (sum_index - 1) +: 6];
    end
  endgenerate

  reg  [47:0] raw_1;
  reg  [47:0] sum_1;
  reg  [5:0]  steps_1;
  reg         unlocked_1;
  reg         holdover_1;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      raw_1       <= 48'd0;
      sum_1       <= 48'd0;
      steps_1     <= 6'd0;
      unlocked_1  <= 1'b1;
      holdover_1  <= 1'b0;
      conv_time   <= 48'd0;
      conv_status <= `TS_UNLOCKED;
    end else begin
      raw_1      <= raw_0;
      sum_1      <= raw_0 + offset_late;
      steps_1    <= steps_after;
      unlocked_1 <= !usable_late || (!lock_old && before_lock);
      holdover_1 <= holdover_late;

      conv_time   <= unlocked_1 ? raw_1 : sum_1 - {{42{steps_1[5]}}, steps_1};
      conv_status <= unlocked_1 ? `TS_UNLOCKED : holdover_1 ? `TS_HOLDOVER : `TS_LOCKED;
    end

  // Report changes of the published status, one a cycle. The reported status
  // survives a core reset, so that a change published before or during the
  // reset is reported against it once the first word after the reset arrives.
  reg reported;
  reg reported_locked;
  reg reported_holdover;

  assign evt_unit = 4'd0;

  always @(posedge core_clk or posedge device_rst)
    if (device_rst) begin
      reported          <= 1'b0;
      reported_locked   <= 1'b0;
      reported_holdover <= 1'b0;
      evt_valid         <= 1'b0;
      evt_code          <= 8'd0;
      evt_arg           <= 64'd0;
      evt_raw           <= 48'd0;
    end else begin
      evt_valid <= 1'b0;
      evt_code  <= 8'd0;
      evt_arg   <= 64'd0;
      // hold the reported status until a word arrives
      if (have_word) begin
        if (!reported) begin
          // take the state found after the device reset without an event
          reported          <= 1'b1;
          reported_locked   <= locked;
          reported_holdover <= holdover;
        end else if (!locked && reported_locked) begin
          reported_locked <= 1'b0;
        end else if (locked && !reported_locked) begin
          // The lock is published before it takes effect at lock_raw.
          if ($signed(raw_now - lock_raw) >= 0) begin
            reported_locked <= 1'b1;
            evt_valid       <= 1'b1;
            evt_code        <= `E_TIME_LOCKED;
            evt_arg         <= {{16{lock_step[47]}}, lock_step};
            evt_raw         <= lock_raw;
          end
        end else if (holdover != reported_holdover) begin
          reported_holdover <= holdover;
          evt_valid         <= 1'b1;
          evt_code          <= holdover ? `E_HOLDOVER_ENTER : `E_HOLDOVER_EXIT;
          evt_arg           <= holdover ? {62'd0, hold_cause} : 64'd0;
          evt_raw           <= hold_raw;
        end
      end
    end

`ifndef SYNTHESIS
  // A valid published word is taken only on the toggle that the time base
  // still drives and after a core cycle without change. A toggle left in the
  // synchronizer by a stamp reset finds the word cleared, and the time base
  // publishes again on the edge its reset ends, so a stale toggle would take
  // a word that has just been loaded.
  /* verilator coverage_off */
  reg [334:0] word_seen;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst)
      word_seen <= 335'd0;
    else begin
      if (toggle_sync != pub_ack && pub_word[334] && (pub_toggle != toggle_sync || pub_word != word_seen))
        $fatal(1, "cdc: %m: published word taken on a stale toggle or while it changed");
      word_seen <= pub_word;
    end
  /* verilator coverage_on */
`endif
endmodule
