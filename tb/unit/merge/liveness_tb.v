// Liveness and merge testbench

`timescale 1ps/1ps
`include "hoga_defs.vh"

module liveness_tb;
  localparam integer TAPS    = 8;
  localparam integer L_TICKS = 168;
  localparam integer HOLD    = 1536;
  localparam integer DEPTH   = 8192;

  reg core_clk   = 1'b0;
  reg core_rst   = 1'b1;
  reg device_rst = 1'b1;
  always #6667 core_clk = ~core_clk;

  reg [47:0] raw = 48'd5000;
  always #8000 raw = raw + 1'b1;

  reg [47:0] raw_copy_1, raw_copy_2, raw_now;
  always @(posedge core_clk) begin
    raw_copy_1 <= raw;
    raw_copy_2 <= raw_copy_1;
    raw_now    <= raw_copy_2;
  end

  // receive side of each tap
  reg  [TAPS-1:0]   rx_clock_on    = {TAPS{1'b1}};
  reg  [TAPS-1:0]   link_up        = {TAPS{1'b1}};
  reg  [TAPS-1:0]   speed_ok       = {TAPS{1'b1}};
  reg  [TAPS-1:0]   tap_enable_cfg = {TAPS{1'b1}};
  reg  [TAPS-1:0]   reset_forced   = {TAPS{1'b0}};
  reg  [TAPS-1:0]   frames_on      = {TAPS{1'b1}};
  reg  [TAPS-1:0]   rx_clk         = {TAPS{1'b0}};
  wire [TAPS*3-1:0] clock_gray;
  wire [TAPS-1:0]   rx_in_reset;

  // merge and liveness
  wire [2:0]             slot_phase;
  wire                   slot_start;
  reg  [TAPS-1:0]        fifo_valid = {TAPS{1'b0}};
  reg  [TAPS*`MSG_W-1:0] fifo_data  = {TAPS*`MSG_W{1'b0}};
  wire [TAPS-1:0]        fifo_pop;
  wire [TAPS-1:0]        tap_in_watermark;
  wire                   hold_granted;
  wire                   mrg_valid;
  wire [`MSG_W-1:0]      mrg_msg;
  wire [47:0]            mrg_stamp;
  wire [2:0]             mrg_tap;
  wire                   mrg_late;
  wire [TAPS*32-1:0]     late_count;
  wire [TAPS-1:0]        rx_enable;
  wire [TAPS-1:0]        rx_reset_request;
  wire [TAPS-1:0]        tap_up;
  wire [TAPS-1:0]        clock_running;
  wire [TAPS*8-1:0]      down_reason;
  wire [TAPS*32-1:0]     down_events;
  wire                   tap_down_pulse;
  wire                   evt_valid;
  wire [7:0]             evt_code;
  wire [3:0]             evt_unit;
  wire [63:0]            evt_arg;

  merge #(.TAPS(TAPS), .L_TICKS(L_TICKS)) merge (
    .core_clk(core_clk), .core_rst(core_rst),
    .slot_phase(slot_phase), .slot_start(slot_start),
    .raw_now(raw_now),
    .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fifo_pop(fifo_pop),
    .tap_in_watermark(tap_in_watermark),
    .hold_request(1'b0), .hold_granted(hold_granted),
    .mrg_valid(mrg_valid), .mrg_msg(mrg_msg), .mrg_stamp(mrg_stamp), .mrg_tap(mrg_tap), .mrg_late(mrg_late),
    .late_count(late_count)
  );

  liveness #(.TAPS(TAPS), .HOLD_CYCLES(HOLD)) dut (
    .core_clk(core_clk), .core_rst(core_rst), .device_rst(device_rst), .slot_phase(slot_phase),
    .clock_gray(clock_gray), .link_up(link_up), .speed_ok(speed_ok), .rx_in_reset(rx_in_reset),
    .tap_enable_cfg(tap_enable_cfg),
    .tap_in_watermark(tap_in_watermark), .rx_enable(rx_enable), .rx_reset_request(rx_reset_request),
    .tap_up(tap_up), .clock_running(clock_running), .down_reason(down_reason), .down_events(down_events),
    .tap_down_pulse(tap_down_pulse),
    .evt_valid(evt_valid), .evt_code(evt_code), .evt_unit(evt_unit), .evt_arg(evt_arg)
  );

  // results
  integer passed = 0;
  integer failed = 0;

  task check;
    input            condition;
    input [8*72-1:0] name;
    begin
      if (condition) begin
        passed = passed + 1;
        $display("PASS  %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL  %0s (at %0t ps)", name, $time);
      end
    end
  endtask

  // tap FIFOs, visible to the core a few cycles after the write
  reg  [`MSG_W-1:0] queue_msg     [0:TAPS*DEPTH-1];
  reg  [47:0]       queue_stamp   [0:TAPS*DEPTH-1];
  reg  [47:0]       queue_visible [0:TAPS*DEPTH-1];
  reg               queue_clean   [0:TAPS*DEPTH-1];
  integer           queue_tail    [0:TAPS-1];
  integer           queue_head    [0:TAPS-1];
  integer           queue_released[0:TAPS-1];
  integer           serial = 0;
  integer           t;

  initial
    for (t = 0; t < TAPS; t = t + 1) begin
      queue_tail[t]     = 0;
      queue_head[t]     = 0;
      queue_released[t] = 0;
    end

  task push;
    input integer tap;
    input [47:0]  stamp;
    input         clean;
    integer       slot;
    begin
      slot = tap * DEPTH + queue_tail[tap] % DEPTH;
      queue_msg[slot]     = {$random, $random, $random, $random, $random};
      queue_msg[slot][`MSG_SESSION]  = tap;
      queue_msg[slot][`MSG_SEQUENCE] = serial;
      queue_msg[slot][`MSG_STAMP]    = stamp[23:0];
      queue_stamp[slot]   = stamp;
      queue_visible[slot] = raw + 7;
      queue_clean[slot]   = clean;
      queue_tail[tap]     = queue_tail[tap] + 1;
      serial              = serial + 1;
    end
  endtask

  always @(posedge core_clk) begin
    for (t = 0; t < TAPS; t = t + 1)
      if (fifo_pop[t])
        queue_head[t] = queue_head[t] + 1;
    #1;
    for (t = 0; t < TAPS; t = t + 1) begin
      fifo_valid[t] = queue_head[t] < queue_tail[t] &&
                      $signed(raw - queue_visible[t * DEPTH + queue_head[t] % DEPTH]) >= 0;
      fifo_data[t * `MSG_W +: `MSG_W] = queue_msg[t * DEPTH + queue_head[t] % DEPTH];
    end
  end

  // receivers: clock activity, reset, enable and frames
  integer frames_dropped = 0;
  integer frames_unclean = 0;

  genvar g;
  generate
    for (g = 0; g < TAPS; g = g + 1) begin : receivers
      integer    period = 8000 + 3 * g - 10;
      reg  [2:0] count = 3'd0;
      reg  [2:0] gray = 3'd0;
      reg  [1:0] reset_sync = 2'b11;
      reg  [1:0] enable_sync = 2'b00;
      reg  [47:0] raw_1, raw_2, raw_3;
      reg        busy = 1'b0;
      integer    bytes_left = 0;
      integer    idle_left = 20;
      integer    write_wait = 0;
      reg  [47:0] frame_stamp, write_stamp;
      reg         frame_clean, write_clean;

      always begin
        #(period / 2);
        if (rx_clock_on[g])
          rx_clk[g] = ~rx_clk[g];
      end

      // the receive domain reset follows the request and the forced reset
      wire reset_in = rx_reset_request[g] | reset_forced[g];

      always @(posedge rx_clk[g] or posedge reset_in)
        if (reset_in)
          reset_sync <= 2'b11;
        else
          reset_sync <= {reset_sync[0], 1'b0};

      assign rx_in_reset[g] = reset_sync[1];

      always @(posedge rx_clk[g]) begin
        count <= count + 1'b1;
        gray  <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
      end

      assign clock_gray[3 * g +: 3] = gray;

      always @(posedge rx_clk[g] or posedge rx_in_reset[g])
        if (rx_in_reset[g])
          enable_sync <= 2'b00;
        else
          enable_sync <= {enable_sync[0], rx_enable[g]};

      // frames of 64 to 128 bytes with a preamble, written eight cycles
      // after the last byte
      always @(posedge rx_clk[g]) begin
        raw_1 <= raw;
        raw_2 <= raw_1;
        raw_3 <= raw_2;
        if (rx_in_reset[g]) begin
          if (busy || write_wait > 0)
            frames_dropped = frames_dropped + 1;
          busy       = 1'b0;
          write_wait = 0;
        end else begin
          if (write_wait > 0) begin
            write_wait = write_wait - 1;
            if (write_wait == 0)
              push(g, write_stamp, write_clean);
          end
          if (busy && (!enable_sync[1] || !link_up[g])) begin
            busy = 1'b0;
            frames_dropped = frames_dropped + 1;
          end else if (busy) begin
            bytes_left = bytes_left - 1;
            if (bytes_left == 0) begin
              busy        = 1'b0;
              write_wait  = 8;
              write_stamp = frame_stamp;
              write_clean = frame_clean;
              idle_left   = 12 + $unsigned($random) % 64;
            end
          end else if (idle_left > 0) begin
            idle_left = idle_left - 1;
          end else if (enable_sync[1] && link_up[g] && frames_on[g]) begin
            busy        = 1'b1;
            frame_stamp = raw_3;

            // A frame that starts while its tap is out of the watermark may be late.
            frame_clean = tap_in_watermark[g];
            if (!frame_clean)
              frames_unclean = frames_unclean + 1;
            bytes_left  = 72 + $unsigned($random) % 65;
          end
        end
      end
    end
  endgenerate

  // check every release
  integer     releases = 0;
  integer     release_errors = 0;
  integer     late_seen = 0;
  integer     late_clean = 0;
  reg         have_point = 1'b0;
  reg  [47:0] point_stamp;
  integer     expected;

  always @(posedge core_clk) begin
    #2;
    if (!core_rst && slot_phase == 3'd0 && mrg_valid) begin
      releases = releases + 1;
      expected = mrg_tap * DEPTH + queue_released[mrg_tap] % DEPTH;
      if (mrg_msg !== queue_msg[expected] || mrg_stamp !== queue_stamp[expected])
        release_errors = release_errors + 1;
      queue_released[mrg_tap] = queue_released[mrg_tap] + 1;
      if (mrg_late || (have_point && $signed(mrg_stamp - point_stamp) < 0)) begin
        late_seen = late_seen + 1;
        if (queue_clean[expected])
          late_clean = late_clean + 1;
        $display("      late release from tap %0d", mrg_tap);
      end else begin
        have_point  = 1'b1;
        point_stamp = mrg_stamp;
      end
    end
  end

  // record the events and the down pulses
  localparam integer EVENTS = 128;
  reg  [7:0]  event_code [0:EVENTS-1];
  reg  [3:0]  event_unit [0:EVENTS-1];
  reg  [63:0] event_arg  [0:EVENTS-1];
  integer     event_count = 0;
  integer     down_pulses = 0;

  always @(posedge core_clk) begin
    #2;
    if (evt_valid) begin
      if (event_count < EVENTS) begin
        event_code[event_count] = evt_code;
        event_unit[event_count] = evt_unit;
        event_arg[event_count]  = evt_arg;
      end
      $display("      event 0x%02h tap %0d argument 0x%0h at %0t ps", evt_code, evt_unit, evt_arg, $time);
      event_count = event_count + 1;
    end
    if (tap_down_pulse)
      down_pulses = down_pulses + 1;
  end

  integer found_event;

  task find_event;
    input [7:0]   code;
    input [3:0]   unit;
    input integer from;
    integer       entry;
    begin
      found_event = -1;
      for (entry = from; entry < event_count && entry < EVENTS; entry = entry + 1)
        if (found_event < 0 && event_code[entry] == code && event_unit[entry] == unit)
          found_event = entry;
    end
  endtask

  function integer pending;
    input integer unused;
    integer tap;
    begin
      pending = 0;
      for (tap = 0; tap < TAPS; tap = tap + 1)
        pending = pending + queue_tail[tap] - queue_released[tap];
    end
  endfunction

  // Number the core edges, so that a core reset can be placed on one of
  // them. The reset flop of the core rises just after the edge it is
  // placed on, as here.
  localparam integer STOP_TAP     = 3;
  localparam integer STOP_CYCLES  = 75;
  localparam integer REQUEST_LAST = STOP_CYCLES + 4;

  integer    core_edge = 0;
  integer    reset_edge = -1;
  integer    reset_cycles = 40;
  integer    gray_edge = 0;
  integer    stop_edge = -1;
  reg  [2:0] gray_seen = 3'd0;
  reg        stopped_seen = 1'b0;

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    gray_seen <= clock_gray[3 * STOP_TAP +: 3];
    if (clock_gray[3 * STOP_TAP +: 3] != gray_seen)
      gray_edge <= core_edge + 1;
    stopped_seen <= !clock_running[STOP_TAP];
    if (!clock_running[STOP_TAP] && !stopped_seen)
      stop_edge <= core_edge;
    if (reset_edge >= 0 && core_edge + 1 == reset_edge)
      core_rst <= 1'b1;
    else if (reset_edge >= 0 && core_edge + 1 == reset_edge + reset_cycles)
      core_rst <= 1'b0;
  end

  // Watch the stop tap between the clock edges. Every down declaration
  // must see the receive reset requested by the end of the next cycle,
  // because the reset pulse is set on the declaration's own edge.
  integer down_seen = 0;
  integer request_cycles = 0;
  integer requests_missed = 0;
  integer request_due = -1;
  integer first_request_edge = -1;
  reg [31:0] down_before = 32'd0;

  always @(negedge core_clk) begin
    if (down_events[32 * STOP_TAP +: 32] != down_before) begin
      down_seen   = down_seen + 1;
      request_due = core_edge + 1;
    end
    down_before = down_events[32 * STOP_TAP +: 32];
    if (rx_reset_request[STOP_TAP]) begin
      request_cycles = request_cycles + 1;
      request_due    = -1;
      if (first_request_edge < 0)
        first_request_edge = core_edge;
    end else if (request_due >= 0 && core_edge >= request_due) begin
      requests_missed = requests_missed + 1;
      request_due     = -1;
    end
  end

  // One stop of the stop tap's clock. A core reset is placed on the edge
  // reset_offset cycles from the stop detection (place 1), or begins
  // before the stop and outlasts it (place 2), or is left out (place 0).
  integer stop_delay = 0;
  integer last_gray_edge;
  integer reset_end_edge = -1;
  integer watch_from;
  integer sweep_failed = 0;

  task stop_trial;
    input integer place;
    input integer reset_offset;
    input integer stop_length;
    integer stopped_cycles;
    begin
      down_seen          = 0;
      request_cycles     = 0;
      requests_missed    = 0;
      request_due        = -1;
      first_request_edge = -1;
      stop_edge          = -1;
      @(negedge core_clk);
      if (place == 2) begin
        reset_edge = core_edge + 2;
        #(10 * 13334);
      end
      rx_clock_on[STOP_TAP] = 1'b0;
      #(48000);
      last_gray_edge = gray_edge;
      if (place == 1)
        reset_edge = last_gray_edge + stop_delay + reset_offset;
      for (stopped_cycles = 0; stopped_cycles < stop_length; stopped_cycles = stopped_cycles + 1)
        @(negedge core_clk);
      rx_clock_on[STOP_TAP] = 1'b1;
      while (core_rst || !tap_in_watermark[STOP_TAP] || !rx_enable[STOP_TAP])
        @(negedge core_clk);
      #(1000000);
      reset_end_edge = reset_edge >= 0 ? reset_edge + reset_cycles : -1;
      reset_edge     = -1;
    end
  endtask

  // The core reset clears the stop watch, so the request is due within
  // REQUEST_LAST cycles of the later of the last clock change and the
  // reset's end. A stop that begins and ends inside a core reset is not
  // seen at all (expect_down 0).
  task judge_trial;
    input [8*40-1:0] label;
    input integer    expect_down;
    begin
      watch_from = reset_end_edge > last_gray_edge ? reset_end_edge : last_gray_edge;
      if (expect_down == 0 ? (down_seen != 0 || first_request_edge >= 0) :
          (down_seen != 1 || requests_missed != 0 || first_request_edge < 0 ||
           first_request_edge > watch_from + REQUEST_LAST)) begin
        sweep_failed = sweep_failed + 1;
        $display("FAIL  %0s: %0d down declarations, %0d without a receive reset, first request %0d cycles after the last clock change or reset end",
                 label, down_seen, requests_missed,
                 first_request_edge < 0 ? -1 : first_request_edge - watch_from);
      end else
        $display("      %0s: %0d down declarations, first request %0d cycles after the last clock change or reset end, %0d request cycles",
                 label, down_seen, first_request_edge < 0 ? -1 : first_request_edge - watch_from, request_cycles);
    end
  endtask

  realtime mark;
  realtime went;
  realtime last_edge;
  integer  events_before;
  integer  pulses_before;
  integer  late_before;
  reg [47:0] base;
  integer  count;
  integer  tap;
  reg      admitted_early;

  // time the last edge of tap 3's clock
  always @(posedge rx_clk[3])
    last_edge = $realtime;

  initial begin
    $display("liveness: reset, every tap starts down");
    #200000;
    core_rst   = 1'b0;
    device_rst = 1'b0;
    #1000000;
    check(tap_in_watermark == 8'h00 && rx_enable == 8'h00, "every tap starts out of the watermark");
    mark = $realtime;
    wait (tap_in_watermark == 8'hff);
    went = $realtime;
    check(went - mark >= 19.0e6 && went - mark <= 21.5e6, "taps are admitted after the hold time");
    #100;
    check(rx_enable == 8'h00, "receivers stay disabled in the slot of admission");
    #(6 * 13334);
    check(rx_enable == 8'hff, "receivers are enabled one slot after admission");
    #100000;
    check(event_count == 8 && event_code[0] == `E_TAP_UP && event_unit[0] == 4'd0 && event_unit[7] == 4'd7,
          "TAP_UP events for every tap, lowest first");

    // traffic on every tap, then stop the clock of tap 3 with frames queued
    $display("liveness: clock stop on tap 3");
    #(30000000);
    events_before = event_count;
    pulses_before = down_pulses;
    rx_clock_on[3] = 1'b0;
    wait (!tap_in_watermark[3]);
    went = $realtime;
    $display("      tap 3 left the watermark %0d ns after its last clock edge", (went - last_edge) / 1000);
    check(went - last_edge <= 2.0e6, "tap 3 leaves the watermark within 2 us of its clock stopping");
    check(rx_enable[3] == 1'b0, "receiver enable drops with the tap");
    #(200000);
    check(rx_reset_request[3] && !clock_running[3], "receive reset requested while the clock is stopped");
    find_event(`E_TAP_DOWN, 4'd3, events_before);
    check(found_event >= 0 && event_arg[found_event] == 64'h1, "TAP_DOWN event on tap 3 names the stopped clock");
    check(down_events[32 * 3 +: 32] == 1 && down_pulses == pulses_before + 1, "down counted once, one down pulse");
    check(down_reason[8 * 3 +: 8] == 8'h01, "down reason is the one TAP_DOWN reported, the stopped clock");
    check(tap_in_watermark == 8'hf7, "the other taps stay up");
    #(20000000);
    check(rx_reset_request[3], "receive reset held while the clock stays stopped");

    // the clock returns, the tap rejoins
    $display("liveness: tap 3 rejoins");
    rx_clock_on[3] = 1'b1;
    #(500000);
    check(!rx_reset_request[3] && clock_running[3], "receive reset released once the clock runs");
    check(!tap_in_watermark[3], "tap 3 waits for the hold time");
    mark = $realtime;
    wait (tap_in_watermark[3]);
    went = $realtime;
    check(went - mark >= 19.0e6 && went - mark <= 21.5e6, "tap 3 rejoins after the hold time");
    check(down_reason[8 * 3 +: 8] == 8'h00, "down reason clears when the tap is up");
    #(30000000);
    find_event(`E_TAP_UP, 4'd3, events_before);
    check(found_event >= 0, "TAP_UP event on tap 3");

    // link down on tap 5
    $display("liveness: link down on tap 5");
    events_before = event_count;
    link_up[5] = 1'b0;
    #(30000);
    check(tap_in_watermark[5] && !rx_enable[5], "link down drops tap 5's enable within two cycles");
    #(12 * 13334);
    check(!tap_in_watermark[5], "tap 5 leaves the watermark 12 cycles later");
    #(100000);
    find_event(`E_TAP_DOWN, 4'd5, events_before);
    check(found_event >= 0 && event_arg[found_event] == 64'h2, "TAP_DOWN event names the link");
    #(5000000);
    link_up[5] = 1'b1;
    #(10000000);
    link_up[5] = 1'b0;
    #(1000000);
    link_up[5] = 1'b1;
    mark = $realtime;
    wait (tap_in_watermark[5]);
    went = $realtime;
    check(went - mark >= 19.0e6 && went - mark <= 21.5e6, "a link flap restarts the hold time");

    // the other reasons
    $display("liveness: speed, receive reset and CONTROL");
    events_before = event_count;
    speed_ok[1] = 1'b0;
    reset_forced[2] = 1'b1;
    tap_enable_cfg[6] = 1'b0;
    #(200000);
    check(tap_in_watermark == 8'hb9, "speed, receive reset and CONTROL take their taps out");
    find_event(`E_TAP_DOWN, 4'd1, events_before);
    check(found_event >= 0 && event_arg[found_event] == 64'h4, "TAP_DOWN names the speed");
    find_event(`E_TAP_DOWN, 4'd2, events_before);
    check(found_event >= 0 && event_arg[found_event] == 64'h8, "TAP_DOWN names the receive reset");
    find_event(`E_TAP_DOWN, 4'd6, events_before);
    check(found_event >= 0 && event_arg[found_event] == 64'h10, "TAP_DOWN names CONTROL");
    speed_ok[1] = 1'b1;
    reset_forced[2] = 1'b0;
    tap_enable_cfg[6] = 1'b1;
    wait (tap_in_watermark == 8'hff);
    #(30000000);

    // Tap 5 goes down while its receiver is still writing a frame, and four
    // down taps hold heads of later stamps. The frame reaches the merge
    // 7 cycles after the declaration and must be released first.
    $display("liveness: a write in flight when tap 5 goes down");
    frames_on = {TAPS{1'b0}};
    #(5000000);
    while (pending(0) != 0)
      @(posedge core_clk);
    tap_enable_cfg = 8'b0010_0000;
    #(1000000);
    late_before = late_seen;
    base = raw;
    for (tap = 0; tap < 4; tap = tap + 1)
      push(tap, base - 60, 1'b1);
    #(200000);
    check(pending(0) == 4, "heads of the down taps wait for tap 5's watermark");
    link_up[5] = 1'b0;
    wait (!rx_enable[5]);
    #(3 * 13334);
    push(5, base - 70, 1'b1);
    #(2000000);
    check(pending(0) == 0, "every head released");
    check(late_seen == late_before, "the frame in flight is released before the later heads");
    link_up[5] = 1'b1;
    tap_enable_cfg = {TAPS{1'b1}};
    frames_on = {TAPS{1'b1}};
    wait (tap_in_watermark == 8'hff);
    #(10000000);

    // totals
    $display("liveness: %0d releases, %0d frames dropped at the receivers", releases, frames_dropped);
    $display("      %0d frames started while their tap was leaving the watermark", frames_unclean);
    check(late_clean == 0, "no frame started inside the watermark is late");
    check(late_seen == 0 && late_count == {TAPS * 32{1'b0}}, "no late release across stops and rejoins");
    check(release_errors == 0, "every release is its tap's next FIFO entry");
    check(pending(0) < 40, "the queued frames are drained");
    check(releases > 1000 && queue_released[3] > 50, "traffic ran on every tap");

    // Core resets placed around the stop detection of tap 3's clock. The
    // stop lasts 200 cycles and each core reset 40.
    $display("liveness: core resets around a clock stop");
    stop_trial(0, 0, 200);
    stop_delay = stop_edge - last_gray_edge;
    $display("      the stop is detected %0d cycles after the last clock change", stop_delay);
    judge_trial("no core reset", 1);
    check(sweep_failed == 0 && stop_delay > STOP_CYCLES && stop_delay < REQUEST_LAST,
          "a stop without a core reset gives a receive reset and one declaration");
    reset_cycles = 40;
    for (count = -8; count <= 8; count = count + 1) begin
      $display("      core reset rising on stop detection edge %0s%0d", count < 0 ? "" : "+", count);
      stop_trial(1, count, 200);
      judge_trial("core reset near the stop", 1);
    end
    check(sweep_failed == 0, "every down declaration near a core reset gets its receive reset");

    // core resets that begin before the stop, one ending while the clock
    // is still stopped and one after it has returned
    sweep_failed = 0;
    reset_cycles = 150;
    stop_trial(2, 0, 260);
    judge_trial("stop through a core reset", 1);
    check(sweep_failed == 0, "a clock still stopped when a core reset ends is reset and declared down");
    sweep_failed = 0;
    reset_cycles = 300;
    stop_trial(2, 0, 150);
    judge_trial("stop within a core reset", 0);
    check(sweep_failed == 0, "a clock stopped and restarted within a core reset is not declared down");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(1200000000.0);
    $display("FAIL  testbench timed out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
