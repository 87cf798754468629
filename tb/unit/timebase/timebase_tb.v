// Time base and conversion testbench

`timescale 1ps/1ps
`include "hoga_defs.vh"

module timebase_tb;
  localparam integer PPS_CYCLES = 125000;
  localparam integer REF_EDGES  = 10000;

  // The references run 80 ppm slow against the stamp clock, so the stamp
  // clock counts 10 cycles too many in a second.
  localparam integer REF_HALF     = 50004;
  localparam integer PPS_PERIOD   = 1000080000;
  localparam integer FREQ_EXPECT  = 10;
  localparam integer SECONDS_LOAD = 7;

  // clocks and resets
  reg stamp_clk  = 1'b0;
  reg core_clk   = 1'b0;
  reg stamp_rst  = 1'b1;
  reg device_rst = 1'b1;
  reg core_rst   = 1'b1;

  always #4000 stamp_clk = ~stamp_clk;
  always #6667 core_clk = ~core_clk;

  // references
  reg ref_10mhz = 1'b0;
  reg ref_on    = 1'b1;
  reg pps_in    = 1'b0;
  reg pps_on    = 1'b0;
  integer pps_shift = 0;

  always begin
    #(REF_HALF);
    if (ref_on)
      ref_10mhz = ~ref_10mhz;
  end

  // register bus
  reg         sreg_valid = 1'b0;
  reg         sreg_write = 1'b0;
  reg  [23:0] sreg_addr  = 24'd0;
  reg  [31:0] sreg_wdata = 32'd0;
  wire        sreg_hit;
  wire        sreg_done;
  wire [31:0] sreg_rdata;
  wire [1:0]  sreg_error;

  wire [47:0]  raw_gray;
  wire [23:0]  stamp24_gray;
  wire [47:0]  time_now;
  wire [1:0]   time_status;
  wire         pub_toggle;
  wire [334:0] pub_word;
  wire         pub_ack;

  timebase #(.PPS_CYCLES(PPS_CYCLES), .REF_EDGES(REF_EDGES)) dut (
    .stamp_clk(stamp_clk), .stamp_rst(stamp_rst), .device_rst(device_rst),
    .ref_10mhz(ref_10mhz), .pps_in(pps_in),
    .raw_gray(raw_gray), .stamp24_gray(stamp24_gray), .time_now(time_now), .time_status(time_status),
    .pub_toggle(pub_toggle), .pub_word(pub_word), .pub_ack(pub_ack),
    .sreg_valid(sreg_valid), .sreg_write(sreg_write), .sreg_addr(sreg_addr), .sreg_wdata(sreg_wdata),
    .sreg_hit(sreg_hit), .sreg_done(sreg_done), .sreg_rdata(sreg_rdata), .sreg_error(sreg_error)
  );

  wire [47:0] raw_now;
  wire [47:0] event_raw;
  wire        conv_ready;
  reg  [47:0] conv_raw = 48'd0;
  reg         conv_event = 1'b0;
  wire [47:0] conv_time;
  wire [1:0]  conv_status;
  wire        evt_valid;
  wire [7:0]  evt_code;
  wire [3:0]  evt_unit;
  wire [63:0] evt_arg;
  wire [47:0] evt_raw;

  time_convert convert (
    .core_clk(core_clk), .core_rst(core_rst), .device_rst(device_rst),
    .raw_gray(raw_gray), .pub_toggle(pub_toggle), .pub_word(pub_word), .pub_ack(pub_ack),
    .raw_now(raw_now), .event_raw(event_raw), .conv_ready(conv_ready),
    .conv_raw(conv_raw), .conv_event(conv_event), .conv_time(conv_time), .conv_status(conv_status),
    .evt_valid(evt_valid), .evt_code(evt_code), .evt_unit(evt_unit), .evt_arg(evt_arg), .evt_raw(evt_raw)
  );

  // results
  integer passed = 0;
  integer failed = 0;

  task check;
    input        condition;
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

  // PPS with a fixed period, placed away from the stamp clock edges
  reg  [47:0] pps_raw_seen;
  integer     pps_edges = 0;
  realtime    pps_next;

  initial begin
    pps_next = 0;
    forever begin
      #(1000);
      if ($realtime >= pps_next && pps_next > 0) begin
        if (pps_on) begin
          pps_in       = 1'b1;
          pps_raw_seen = dut.raw_count;
          pps_edges    = pps_edges + 1;
        end
        pps_next = pps_next + PPS_PERIOD + pps_shift;
        pps_shift = 0;
        #(10000000);
        pps_in = 1'b0;
      end
    end
  end

  // R advances by one every cycle
  integer     raw_errors = 0;
  integer     raw_cycles = 0;
  reg  [47:0] raw_last;
  reg         raw_started = 1'b0;

  always @(posedge stamp_clk) begin
    #1;
    if (!device_rst) begin
      if (raw_started && dut.raw_count != raw_last + 1'b1)
        raw_errors = raw_errors + 1;
      if (raw_gray != (dut.raw_count ^ (dut.raw_count >> 1)))
        raw_errors = raw_errors + 1;
      if (stamp24_gray != (dut.raw_count[23:0] ^ (dut.raw_count[23:0] >> 1)))
        raw_errors = raw_errors + 1;
      raw_last    = dut.raw_count;
      raw_started = 1'b1;
      raw_cycles  = raw_cycles + 1;
    end
  end

  // The offset one step either way is prepared a cycle ahead, so it must
  // match the offset in every cycle in which a step is taken.
  integer prepared_steps = 0;
  integer prepared_errors = 0;

  always @(posedge stamp_clk)
    if (!device_rst && dut.boundary && dut.next_step != 2'b00) begin
      prepared_steps = prepared_steps + 1;
      if (dut.offset_up != dut.offset_ahead + 48'd1 || dut.offset_down != dut.offset_ahead - 48'd1)
        prepared_errors = prepared_errors + 1;
    end

  // log every change of the offset T - R with the R it starts at
  localparam integer LOG = 256;
  reg  [47:0] log_raw    [0:LOG-1];
  reg  [47:0] log_offset [0:LOG-1];
  integer     log_count = 0;
  reg  [47:0] offset_now;
  integer     step_count = 0;
  integer     step_sum = 0;
  reg  [47:0] lock_raw_seen;
  reg  [47:0] lock_offset_seen;
  reg         lock_seen = 1'b0;

  always @(posedge stamp_clk) begin
    #1;
    if (!device_rst) begin
      offset_now = time_now - dut.raw_count;
      if (log_count == 0 || offset_now != log_offset[(log_count - 1) % LOG]) begin
        if (log_count > 0 && lock_seen) begin
          step_count = step_count + 1;
          step_sum   = step_sum + ((offset_now - log_offset[(log_count - 1) % LOG] == 48'd1) ? 1 : -1);
        end
        if (log_count > 0 && !lock_seen) begin
          lock_seen        = 1'b1;
          lock_raw_seen    = dut.raw_count;
          lock_offset_seen = offset_now;
        end
        log_raw[log_count % LOG]    = dut.raw_count;
        log_offset[log_count % LOG] = offset_now;
        log_count = log_count + 1;
      end
    end
  end

  // expected disciplined time of a raw stamp
  function [47:0] offset_of;
    input [47:0] raw;
    integer      entry;
    reg          found;
    reg   [47:0] distance;
    begin
      offset_of = 48'd0;
      found     = 1'b0;
      for (entry = log_count - 1; entry >= 0 && entry >= log_count - LOG && !found; entry = entry - 1) begin
        distance = raw - log_raw[entry % LOG];
        if (!distance[47]) begin
          offset_of = log_offset[entry % LOG];
          found     = 1'b1;
        end
      end
    end
  endfunction

  // track the status, to know when a conversion status can be checked
  reg  [1:0] status_last = `TS_UNLOCKED;
  realtime   status_changed = 0;

  always @(posedge stamp_clk)
    if (time_status != status_last || stamp_rst) begin
      status_last    = time_status;
      status_changed = $realtime;
    end

  // Convert a random recent stamp every core cycle and check it. Every
  // other request on average is an event's. An event stamp from before
  // first lock takes the offset at the lock once the core's event copy of R
  // has passed the lock.
  integer     conversions = 0;
  integer     conversion_errors = 0;
  integer     status_errors = 0;
  integer     unlocked_seen = 0;
  integer     holdover_seen = 0;
  integer     event_conversions = 0;
  integer     early_event_conversions = 0;
  reg  [47:0] request_1, request_2, request_3;
  reg         pending_1 = 1'b0, pending_2 = 1'b0, pending_3 = 1'b0;
  reg         event_1 = 1'b0, event_2 = 1'b0, event_3 = 1'b0;
  reg         effect_1 = 1'b0, effect_2 = 1'b0, effect_3 = 1'b0;
  reg  [47:0] expected_time;
  reg  [1:0]  expected_status;
  reg         converted;
  reg         checking = 1'b0;
  reg  [15:0] age;

  always @(posedge core_clk) begin
    #1;
    if (pending_3 && checking) begin
      conversions = conversions + 1;
      converted = event_3 ? lock_seen && effect_3 : lock_seen && $signed(request_3 - lock_raw_seen) >= 0;
      if (converted && $signed(request_3 - lock_raw_seen) < 0) begin
        expected_time   = request_3 + offset_of(lock_raw_seen);
        expected_status = status_last;
        early_event_conversions = early_event_conversions + 1;
      end else if (converted) begin
        expected_time   = request_3 + offset_of(request_3);
        expected_status = status_last;
      end else begin
        expected_time   = request_3;
        expected_status = `TS_UNLOCKED;
      end
      if (event_3)
        event_conversions = event_conversions + 1;
      if (conv_time !== expected_time) begin
        conversion_errors = conversion_errors + 1;
        if (conversion_errors <= 5)
          $display("      %0s conversion of %0d gave %0d, expected %0d", event_3 ? "event" : "stamp",
                   request_3, conv_time, expected_time);
      end
      if ($realtime - status_changed > 2000000.0 && conv_status !== expected_status) begin
        status_errors = status_errors + 1;
        if (status_errors <= 5)
          $display("      conversion of %0d has status %0d, expected %0d", request_3, conv_status, expected_status);
      end
      if (conv_status == `TS_UNLOCKED) unlocked_seen = unlocked_seen + 1;
      if (conv_status == `TS_HOLDOVER) holdover_seen = holdover_seen + 1;
    end
    request_3 = request_2;
    pending_3 = pending_2;
    event_3   = event_2;
    effect_3  = effect_2;
    request_2 = request_1;
    pending_2 = pending_1;
    event_2   = event_1;
    effect_2  = effect_1;

    // stamps up to 16 x 4096 ticks old
    age        = $random;
    request_1  = raw_now - age;
    pending_1  = !core_rst && raw_now > 48'd70000;
    event_1    = $random;
    effect_1   = convert.lock_effect;
    conv_raw   = request_1;
    conv_event = event_1;
  end

  // R copy in the core stays a few ticks behind R
  integer copy_errors = 0;
  reg [47:0] raw_now_last = 48'd0;

  always @(posedge core_clk) begin
    #1;
    if (!core_rst && !device_rst && raw_now > 48'd16) begin
      if (dut.raw_count - raw_now > 48'd10 || raw_now < raw_now_last)
        copy_errors = copy_errors + 1;
      raw_now_last = raw_now;
    end
  end

  // R of the first stamp cycle that shows each change of the holdover
  // status, and the time base's latch of it one cycle later. The status is
  // sampled mid-cycle, so that a reset asserted just after an edge shows in
  // the cycle that it starts.
  reg         holdover_last = 1'b0;
  reg         holdover_changed = 1'b0;
  reg  [47:0] enter_raw = 48'd0;
  reg  [47:0] exit_raw = 48'd0;
  reg  [47:0] change_raw = 48'd0;
  integer     holdover_changes = 0;
  integer     latch_errors = 0;

  always @(negedge stamp_clk) begin
    if (holdover_changed) begin
      if (dut.holdover_raw !== change_raw)
        latch_errors = latch_errors + 1;
    end
    holdover_changed = 1'b0;
    if (!device_rst && (time_status == `TS_HOLDOVER) != holdover_last) begin
      holdover_last    = time_status == `TS_HOLDOVER;
      holdover_changed = 1'b1;
      change_raw       = dut.raw_count;
      holdover_changes = holdover_changes + 1;
      if (holdover_last)
        enter_raw = dut.raw_count;
      else
        exit_raw = dut.raw_count;
    end
    if (device_rst)
      holdover_last = 1'b0;
  end

  // The event copy of R lags R by the synchronizer and keeps counting
  // through a core reset.
  integer     event_copy_errors = 0;
  integer     event_copy_in_reset = 0;
  integer     event_lag_least = 1000;
  integer     event_lag_most = -1000;
  integer     event_lag;
  reg  [47:0] event_raw_last = 48'd0;

  always @(posedge core_clk) begin
    #1;
    if (!device_rst && event_raw > 48'd16) begin
      event_lag = dut.raw_count - event_raw;
      if (event_lag < event_lag_least) event_lag_least = event_lag;
      if (event_lag > event_lag_most) event_lag_most = event_lag;
      if (event_raw < event_raw_last)
        event_copy_errors = event_copy_errors + 1;
      if (core_rst)
        event_copy_in_reset = event_copy_in_reset + 1;
      event_raw_last = event_raw;
    end
  end

  // record the events
  localparam integer EVENTS = 64;
  reg  [7:0]  event_code [0:EVENTS-1];
  reg  [63:0] event_arg  [0:EVENTS-1];
  reg  [47:0] event_raw_of [0:EVENTS-1];
  reg  [47:0] event_expected [0:EVENTS-1];
  realtime    event_time [0:EVENTS-1];
  integer     event_count = 0;
  integer     event_unit_errors = 0;

  always @(posedge core_clk) begin
    #1;
    if (evt_valid) begin
      if (event_count < EVENTS) begin
        event_code[event_count] = evt_code;
        event_arg[event_count]  = evt_arg;
        event_raw_of[event_count] = evt_raw;
        event_time[event_count] = $realtime;
        event_expected[event_count] = evt_code == `E_HOLDOVER_ENTER ? enter_raw :
                                      evt_code == `E_HOLDOVER_EXIT ? exit_raw : lock_raw_seen;
      end
      if (evt_unit != 4'd0)
        event_unit_errors = event_unit_errors + 1;
      $display("      event 0x%02h argument 0x%0h raw %0d at %0t ps", evt_code, evt_arg, evt_raw, $time);
      event_count = event_count + 1;
    end
  end

  // register access
  reg [31:0] read_data;
  reg [1:0]  read_error;

  task register_access;
    input        write;
    input [23:0] address;
    input [31:0] data;
    integer      wait_cycles;
    begin
      @(posedge stamp_clk);
      #1;
      sreg_valid = 1'b1;
      sreg_write = write;
      sreg_addr  = address;
      sreg_wdata = data;
      wait_cycles = 0;
      @(posedge stamp_clk);
      #1;
      while (!sreg_done && wait_cycles < 100) begin
        @(posedge stamp_clk);
        #1;
        wait_cycles = wait_cycles + 1;
      end
      read_data  = sreg_rdata;
      read_error = sreg_error;
      @(posedge stamp_clk);
      #1;
      sreg_valid = 1'b0;
      if (wait_cycles >= 100) begin
        read_error = 2'd3;
        $display("      register 0x%0h gave no answer", address);
      end
    end
  endtask

  // the same access, presented first in the cycle in which R equals first_raw
  task register_access_at;
    input        write;
    input [23:0] address;
    input [31:0] data;
    input [47:0] first_raw;
    integer      wait_cycles;
    begin
      @(posedge stamp_clk);
      #1;
      while (dut.raw_count != first_raw) begin
        @(posedge stamp_clk);
        #1;
      end
      sreg_valid = 1'b1;
      sreg_write = write;
      sreg_addr  = address;
      sreg_wdata = data;
      wait_cycles = 0;
      @(posedge stamp_clk);
      #1;
      while (!sreg_done && wait_cycles < 100) begin
        @(posedge stamp_clk);
        #1;
        wait_cycles = wait_cycles + 1;
      end
      read_data  = sreg_rdata;
      read_error = sreg_error;
      @(posedge stamp_clk);
      #1;
      sreg_valid = 1'b0;
      if (wait_cycles >= 100)
        read_error = 2'd3;
    end
  endtask

  // a PPS pulse whose pad rises in the cycle in which R equals pad_raw
  task pps_pulse_at;
    input [47:0] pad_raw;
    begin
      @(posedge stamp_clk);
      #1;
      while (dut.raw_count != pad_raw) begin
        @(posedge stamp_clk);
        #1;
      end
      #(1000);
      pps_in       = 1'b1;
      pps_raw_seen = dut.raw_count;
      #(10000000);
      pps_in = 1'b0;
    end
  endtask

  // First lock with a TIME_SECONDS write near the PPS edge. The time base
  // sees the edge three cycles after the cycle in which the pad rose, and
  // decides a write in the second cycle in which it is presented. The write
  // of new_value is decided distance cycles after the edge is seen, after an
  // earlier write of old_value.
  localparam [31:0] SECONDS_OLD = 32'd20;
  localparam [31:0] SECONDS_NEW = 32'd40;

  reg  [47:0] edge_raw;
  reg  [47:0] distance_wide;
  reg  [1:0]  near_error;
  reg         first_edge_armed;
  reg  [47:0] first_edge_step;

  task lock_near_write;
    input integer distance;
    begin
      device_rst = 1'b1;
      stamp_rst  = 1'b1;
      #(100000);
      device_rst = 1'b0;
      stamp_rst  = 1'b0;
      #(100000);
      register_access(1'b1, 24'h000024, SECONDS_OLD);
      check(read_error == 2'd0, "TIME_SECONDS written well before the edge");
      #(1000000);

      // the edge is seen with R = edge_raw, the pad rose at edge_raw - 3
      @(posedge stamp_clk);
      #1;
      edge_raw      = dut.raw_count + 48'd200;
      distance_wide = distance;
      fork
        pps_pulse_at(edge_raw - 48'd3);
        register_access_at(1'b1, 24'h000024, SECONDS_NEW, edge_raw + distance_wide - 48'd1);
      join
      near_error       = read_error;
      first_edge_armed = dut.lock_known;
      first_edge_step  = dut.lock_step;

      // a second edge one second after the first, past its lock delay on return
      pps_pulse_at(edge_raw - 48'd3 + PPS_CYCLES);
    end
  endtask

  task wait_seconds;
    input real count;
    begin
      #(count * PPS_PERIOD);
    end
  endtask

  // wait for the next PPS edge to be seen by the loop
  task wait_pps;
    integer edges;
    begin
      edges = pps_edges;
      wait (pps_edges != edges);
      #(4000000);
    end
  endtask

  function signed [31:0] signed_word;
    input [31:0] word;
    begin
      signed_word = word;
    end
  endfunction

  // find an event after a time
  integer found_event;

  task find_event;
    input [7:0] code;
    input realtime after;
    integer     entry;
    begin
      found_event = -1;
      for (entry = 0; entry < event_count && entry < EVENTS; entry = entry + 1)
        if (found_event < 0 && event_code[entry] == code && event_time[entry] >= after)
          found_event = entry;
    end
  endtask

  integer    entry;
  integer    holdover_raw_errors;
  integer    events_before;
  integer    steps_before;
  integer    step_sum_before;
  integer    phase_bad;
  realtime   mark;
  realtime   reset_mark;
  reg [47:0] raw_before;
  reg [47:0] offset_before;
  reg [31:0] time_low, time_high, raw_low, raw_high;

  initial begin
    $display("timebase: device reset");
    #100000;
    device_rst = 1'b0;
    stamp_rst  = 1'b0;
    #50000;
    core_rst = 1'b0;
    checking = 1'b1;

    // time registers before lock
    $display("timebase: registers before lock");
    register_access(1'b1, 24'h000024, SECONDS_LOAD);
    check(read_error == 2'd0, "TIME_SECONDS is written before lock");
    register_access(1'b0, 24'h000024, 0);
    check(read_data == SECONDS_LOAD, "TIME_SECONDS reads back");
    register_access(1'b0, 24'h000027, 0);
    check(read_data == 32'd1 && read_error == 2'd0, "TIME_CONTROL resets to discipline enabled");
    register_access(1'b1, 24'h000020, 0);
    check(read_error == 2'd1, "write to TIME_LOW is refused as no such register");
    register_access(1'b1, 24'h000025, 0);
    check(read_error == 2'd1, "write to FREQUENCY_ERROR is refused as no such register");
    sreg_addr = 24'h000028;
    #1;
    check(!sreg_hit, "address 0x28 is outside the time registers");
    sreg_addr = 24'h00001f;
    #1;
    check(!sreg_hit, "address 0x1f is outside the time registers");

    // read T and R together
    register_access(1'b0, 24'h000020, 0);
    time_low = read_data;
    register_access(1'b0, 24'h000021, 0);
    time_high = read_data;
    register_access(1'b0, 24'h000022, 0);
    raw_low = read_data;
    register_access(1'b0, 24'h000023, 0);
    raw_high = read_data;
    check({time_high[15:0], time_low} == {raw_high[15:0], raw_low} && raw_low != 0,
          "TIME_LOW latches T and R together, T equals R before lock");

    // frequency from the 10 MHz
    $display("timebase: frequency measurement");
    wait_seconds(2.3);
    register_access(1'b0, 24'h000025, 0);
    check(signed_word(read_data) >= FREQ_EXPECT - 1 && signed_word(read_data) <= FREQ_EXPECT + 1,
          "FREQUENCY_ERROR shows the stamp clock 80 ppm fast");
    $display("      FREQUENCY_ERROR %0d", signed_word(read_data));
    check(time_status == `TS_UNLOCKED && lock_seen == 1'b0, "time base stays unlocked without PPS");
    check(unlocked_seen > 1000 && holdover_seen == 0, "stamps before lock convert as UNLOCKED");

    // first lock at the next PPS edge
    $display("timebase: first lock");
    events_before = event_count;
    pps_next = $realtime + 333000;
    pps_on   = 1'b1;
    wait_pps;
    check(lock_seen && time_status == `TS_LOCKED, "first PPS edge locks the time base");
    check(pps_raw_seen + lock_offset_seen == SECONDS_LOAD * PPS_CYCLES,
          "first lock makes T at the PPS edge TIME_SECONDS whole seconds");
    $display("      PPS at R %0d, step %0d", pps_raw_seen, $signed(lock_offset_seen));
    check(lock_raw_seen - pps_raw_seen == 48'd256, "offset is stepped 256 ticks after the edge");
    #(1000000);
    find_event(`E_TIME_LOCKED, 0);
    check(found_event >= 0 && event_arg[found_event] == {{16{lock_offset_seen[47]}}, lock_offset_seen},
          "TIME_LOCKED event carries the step");
    check(event_count == events_before + 1, "lock gives exactly one event");
    check(found_event >= 0 && event_raw_of[found_event] == lock_raw_seen,
          "TIME_LOCKED event carries the raw count at which the step takes effect");
    register_access(1'b1, 24'h000024, 99);
    check(read_error == 2'd2, "TIME_SECONDS write after lock is refused as busy");
    register_access(1'b0, 24'h000024, 0);
    check(read_data == SECONDS_LOAD + 1, "TIME_SECONDS counts to the second the next PPS marks");

    // The loop settles to the PPS within a tick or two.
    $display("timebase: loop settling");
    phase_bad = 0;
    for (entry = 0; entry < 4; entry = entry + 1) begin
      wait_pps;
      register_access(1'b0, 24'h000026, 0);
      $display("      PHASE_ERROR %0d, %0d steps, sum %0d", signed_word(read_data), step_count, step_sum);
      if (signed_word(read_data) > 1 || signed_word(read_data) < -1)
        phase_bad = phase_bad + 1;
    end
    check(phase_bad == 0, "phase stays within one tick of the PPS");
    steps_before    = step_count;
    step_sum_before = step_sum;
    wait_seconds(2.0);
    check(step_sum - step_sum_before >= -2 * FREQ_EXPECT - 2 && step_sum - step_sum_before <= -2 * FREQ_EXPECT + 2,
          "offset steps back 10 ticks a second against the fast stamp clock");
    check(step_count - steps_before == step_sum_before - step_sum, "every step is -1 at a steady rate");

    // phase jump of the PPS, corrected within one second
    $display("timebase: PPS phase jump");
    pps_shift = 40 * 8000;
    wait_pps;
    wait_pps;
    register_access(1'b0, 24'h000026, 0);
    $display("      PHASE_ERROR %0d after the jump", signed_word(read_data));
    check(signed_word(read_data) >= 38 && signed_word(read_data) <= 42, "PHASE_ERROR shows a 40 tick jump");

    // The short test second allows 30 steps, 20 beyond the frequency.
    wait_pps;
    register_access(1'b0, 24'h000026, 0);
    $display("      PHASE_ERROR %0d one second later", signed_word(read_data));
    check(signed_word(read_data) >= 18 && signed_word(read_data) <= 23, "phase is slewed at the rate limit");
    wait_pps;
    register_access(1'b0, 24'h000026, 0);
    $display("      PHASE_ERROR %0d two seconds later", signed_word(read_data));
    check(signed_word(read_data) >= -2 && signed_word(read_data) <= 2, "phase jump corrected after two seconds");
    pps_shift = -12 * 8000;
    wait_pps;
    wait_pps;
    register_access(1'b0, 24'h000026, 0);
    $display("      PHASE_ERROR %0d after a jump of -12", signed_word(read_data));
    check(signed_word(read_data) >= -14 && signed_word(read_data) <= -10, "PHASE_ERROR shows a -12 tick jump");
    wait_pps;
    register_access(1'b0, 24'h000026, 0);
    $display("      PHASE_ERROR %0d one second later", signed_word(read_data));
    check(signed_word(read_data) >= -2 && signed_word(read_data) <= 2, "phase jump inside the rate limit corrected in one second");

    // stamp-domain reset leaves R and T running
    $display("timebase: stamp-domain reset");
    wait_seconds(0.3);
    @(posedge stamp_clk);
    #1;
    raw_before    = dut.raw_count;
    offset_before = time_now - dut.raw_count;
    events_before = event_count;
    reset_mark    = $realtime;
    stamp_rst = 1'b1;
    #(10240000);
    stamp_rst = 1'b0;
    check(dut.raw_count - raw_before == 48'd1280 || dut.raw_count - raw_before == 48'd1281,
          "stamp-domain reset leaves R counting");
    check((time_now - dut.raw_count) - offset_before <= 48'd1 || offset_before - (time_now - dut.raw_count) <= 48'd1,
          "stamp-domain reset keeps the offset");
    check(dut.locked, "stamp-domain reset keeps the lock");
    register_access(1'b0, 24'h000027, 0);
    check(read_data == 32'd1, "stamp-domain reset restores TIME_CONTROL");
    register_access(1'b0, 24'h000020, 0);
    check(read_error == 2'd0, "register access right after a stamp-domain reset");
    check(time_status == `TS_HOLDOVER, "loop restarts in holdover after a stamp-domain reset");
    mark = $realtime;
    wait_seconds(2.5);
    check(time_status == `TS_LOCKED, "holdover after a stamp-domain reset ends within two seconds");
    find_event(`E_HOLDOVER_EXIT, mark);
    check(found_event >= 0, "HOLDOVER_EXIT after a stamp-domain reset");
    find_event(`E_HOLDOVER_ENTER, reset_mark);
    check(found_event >= 0 && event_arg[found_event] == 64'd0 && event_time[found_event] < mark,
          "HOLDOVER_ENTER with argument 0 after a stamp-domain reset");
    check(found_event >= 0 && event_raw_of[found_event] == raw_before,
          "HOLDOVER_ENTER of a stamp-domain reset carries R of its first cycle");

    // missing 10 MHz
    $display("timebase: 10 MHz missing");
    wait_seconds(0.4);
    events_before   = event_count;
    steps_before    = step_count;
    step_sum_before = step_sum;
    mark = $realtime;
    ref_on = 1'b0;
    #(750000);
    ref_on = 1'b1;
    #(300000);
    check(time_status == `TS_LOCKED, "10 MHz gap of 0.75 us is tolerated");
    raw_before = dut.raw_count;
    ref_on = 1'b0;
    #(1250000);
    check(time_status == `TS_HOLDOVER, "10 MHz missing for 1.25 us enters holdover");
    #(50000000);
    ref_on = 1'b1;
    find_event(`E_HOLDOVER_ENTER, mark);
    check(found_event >= 0 && event_arg[found_event] == 64'd1, "HOLDOVER_ENTER shows the 10 MHz missing");
    check(found_event >= 0 && event_raw_of[found_event] == event_expected[found_event] &&
          event_raw_of[found_event] - raw_before >= 48'd110 && event_raw_of[found_event] - raw_before <= 48'd140,
          "HOLDOVER_ENTER on a 10 MHz loss carries R of the status change");
    wait_seconds(0.9);
    check(time_status == `TS_HOLDOVER, "holdover lasts while the references are not back for a second");
    check(holdover_seen > 100 && status_errors == 0, "stamps in holdover convert as HOLDOVER");
    wait_seconds(1.2);
    check(time_status == `TS_LOCKED, "holdover ends after a full PPS second with both references");
    find_event(`E_HOLDOVER_EXIT, mark);
    check(found_event >= 0, "HOLDOVER_EXIT after the 10 MHz returns");
    check(found_event >= 0 && event_raw_of[found_event] == event_expected[found_event],
          "HOLDOVER_EXIT carries R at the status change");
    check(step_sum - step_sum_before <= -FREQ_EXPECT && step_count > steps_before,
          "offset keeps stepping at the held rate in holdover");

    // missing PPS
    $display("timebase: PPS missing");
    wait_pps;
    mark   = $realtime;
    pps_on = 1'b0;
    wait_seconds(1.05);
    check(time_status == `TS_LOCKED, "PPS gap of 1.05 s is tolerated");
    wait_seconds(0.1);
    check(time_status == `TS_HOLDOVER, "PPS missing for 1.15 s enters holdover");
    find_event(`E_HOLDOVER_ENTER, mark);
    check(found_event >= 0 && event_arg[found_event] == 64'd2, "HOLDOVER_ENTER shows the PPS missing");
    wait_seconds(0.5);
    register_access(1'b0, 24'h000024, 0);
    check(read_data == time_now / PPS_CYCLES + 1, "whole seconds advance without PPS");
    $display("      TIME_SECONDS %0d, T %0d", read_data, time_now);
    pps_on = 1'b1;
    wait_pps;
    wait_seconds(0.5);
    check(time_status == `TS_HOLDOVER, "one PPS edge does not end holdover");
    wait_seconds(0.7);
    check(time_status == `TS_LOCKED, "holdover ends one PPS second after the PPS returns");
    wait_pps;
    register_access(1'b0, 24'h000026, 0);
    $display("      PHASE_ERROR %0d after holdover", signed_word(read_data));
    check(signed_word(read_data) >= -20 && signed_word(read_data) <= 20, "phase held within 20 ticks over holdover");

    // forced holdover
    $display("timebase: forced holdover");
    mark = $realtime;
    register_access(1'b1, 24'h000027, 3);
    check(read_error == 2'd0, "TIME_CONTROL written");
    #(100000);
    check(time_status == `TS_HOLDOVER, "TIME_CONTROL bit 1 forces holdover");
    #(100000);
    find_event(`E_HOLDOVER_ENTER, mark);
    check(found_event >= 0 && event_arg[found_event] == 64'd0, "forced holdover names no missing reference");
    check(found_event >= 0 && event_raw_of[found_event] == event_expected[found_event],
          "forced HOLDOVER_ENTER carries R at the status change");
    wait_seconds(1.5);
    check(time_status == `TS_HOLDOVER, "forced holdover lasts");
    register_access(1'b1, 24'h000027, 1);
    wait_seconds(2.2);
    check(time_status == `TS_LOCKED, "holdover ends after forcing stops");

    // disabling the discipline after lock
    $display("timebase: discipline disabled");
    mark = $realtime;
    register_access(1'b1, 24'h000027, 0);
    check(read_error == 2'd0, "TIME_CONTROL written with the discipline disabled");
    #(100000);
    check(time_status == `TS_HOLDOVER, "disabling the discipline after lock enters holdover");
    #(100000);
    find_event(`E_HOLDOVER_ENTER, mark);
    check(found_event >= 0 && event_arg[found_event] == 64'd0, "HOLDOVER_ENTER when the discipline is disabled");
    // a step decided before the write still lands at the next boundary
    #(50000000);
    steps_before = step_count;
    wait_seconds(1.5);
    check(time_status == `TS_HOLDOVER, "holdover lasts while the discipline is disabled");
    check(step_count == steps_before, "the offset is not stepped while the discipline is disabled");
    mark = $realtime;
    register_access(1'b1, 24'h000027, 1);
    wait_seconds(2.2);
    check(time_status == `TS_LOCKED, "holdover ends after the discipline is enabled again");
    find_event(`E_HOLDOVER_EXIT, mark);
    check(found_event >= 0, "HOLDOVER_EXIT after the discipline is enabled again");

    // core reset alone
    $display("timebase: core reset");
    events_before = event_count;
    checking = 1'b0;
    core_rst = 1'b1;
    #(10240000);
    core_rst = 1'b0;
    #(2000000);
    checking = 1'b1;
    wait_seconds(0.3);
    check(event_count == events_before, "core reset gives no time event");
    check(convert.have_word && convert.locked, "core copy of the conversion state returns after a core reset");

    // totals
    wait_seconds(0.2);
    $display("timebase: %0d stamp cycles, %0d conversions, %0d offset changes", raw_cycles, conversions, log_count);
    check(raw_errors == 0, "R counts by one every stamp cycle, Gray copies match");
    check(copy_errors == 0, "core copy of R is monotonic and within ten ticks");
    check(conversions > 100000 && conversion_errors == 0, "conversion exact across steps, lock and resets");
    $display("      %0d event conversions, %0d of stamps before first lock", event_conversions, early_event_conversions);
    check(event_conversions > 50000 && early_event_conversions > 1000,
          "event conversions exact, with the step before first lock");
    $display("      event copy of R %0d to %0d ticks behind R, %0d core cycles seen in a core reset",
             event_lag_least, event_lag_most, event_copy_in_reset);
    check(event_copy_errors == 0 && event_copy_in_reset > 700 && event_lag_least >= 3 && event_lag_most <= 4,
          "event copy of R counts through a core reset, 3 or 4 ticks behind R");
    check(status_errors == 0, "conversion status follows the time status");
    check(event_unit_errors == 0, "time events name unit 0");
    check(holdover_changes >= 8 && latch_errors == 0,
          "time base latches R of the first cycle of every holdover status change");
    holdover_raw_errors = 0;
    for (entry = 0; entry < event_count && entry < EVENTS; entry = entry + 1)
      if (event_raw_of[entry] !== event_expected[entry])
        holdover_raw_errors = holdover_raw_errors + 1;
    check(event_count > 6 && holdover_raw_errors == 0, "every time event carries the raw count of its status change");
    check(prepared_steps > 100 && prepared_errors == 0, "prepared offsets match the offset at every step");

    // a TIME_SECONDS write near the first-lock PPS, each case from a device reset
    checking = 1'b0;
    pps_on   = 1'b0;
    pps_next = 0;

    $display("timebase: TIME_SECONDS write 34 cycles before the first-lock edge");
    lock_near_write(-34);
    check(near_error == 2'd0, "write 34 cycles before the edge is accepted");
    check(first_edge_armed && first_edge_step == SECONDS_NEW * PPS_CYCLES - (edge_raw - 48'd3),
          "write 34 cycles before the edge is converted and that edge locks with it");

    $display("timebase: TIME_SECONDS write 33 cycles before the first-lock edge");
    lock_near_write(-33);
    check(near_error == 2'd0, "write 33 cycles before the edge is accepted");
    check(!first_edge_armed, "edge during the conversion of a write does not lock");
    check(dut.lock_known && dut.lock_step == SECONDS_NEW * PPS_CYCLES - (edge_raw - 48'd3 + PPS_CYCLES),
          "next edge locks with the value written 33 cycles before the first");

    $display("timebase: TIME_SECONDS write 3 cycles before the first-lock edge");
    lock_near_write(-3);
    check(near_error == 2'd0, "write 3 cycles before the edge is accepted");
    check(!first_edge_armed, "edge 3 cycles after a write does not lock");
    check(dut.lock_known && dut.lock_step == SECONDS_NEW * PPS_CYCLES - (edge_raw - 48'd3 + PPS_CYCLES),
          "next edge locks with the value written 3 cycles before the first");

    $display("timebase: TIME_SECONDS write in the cycle of the first-lock edge");
    lock_near_write(0);
    check(near_error == 2'd0, "write in the cycle the edge is seen is accepted");
    check(!first_edge_armed, "edge in the cycle of a write does not lock");
    check(dut.lock_known && dut.lock_step == SECONDS_NEW * PPS_CYCLES - (edge_raw - 48'd3 + PPS_CYCLES),
          "next edge locks with the value written in the cycle of the first");
    register_access(1'b0, 24'h000024, 0);
    check(read_data == SECONDS_NEW + 1, "TIME_SECONDS counts on from the accepted write");

    $display("timebase: TIME_SECONDS write 1 cycle after the first-lock edge");
    lock_near_write(1);
    check(near_error == 2'd2, "write 1 cycle after the arming edge answers BUSY");
    check(first_edge_armed && first_edge_step == SECONDS_OLD * PPS_CYCLES - (edge_raw - 48'd3),
          "arming edge locks with the earlier value, write 1 cycle later");

    $display("timebase: TIME_SECONDS write 3 cycles after the first-lock edge");
    lock_near_write(3);
    check(near_error == 2'd2, "write 3 cycles after the arming edge answers BUSY");
    check(first_edge_armed && first_edge_step == SECONDS_OLD * PPS_CYCLES - (edge_raw - 48'd3),
          "arming edge locks with the earlier value, write 3 cycles later");
    register_access(1'b0, 24'h000024, 0);
    check(read_data == SECONDS_OLD + 2, "refused write changes nothing");

    $display("timebase: TIME_SECONDS write inside the lock delay");
    lock_near_write(200);
    check(near_error == 2'd2, "write 200 cycles after the arming edge answers BUSY");
    check(first_edge_armed && first_edge_step == SECONDS_OLD * PPS_CYCLES - (edge_raw - 48'd3),
          "write inside the lock delay leaves the step alone");
    check(dut.locked && time_status == `TS_LOCKED, "time base locked after the lock delay");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // guard against a hang
  initial begin
    #(60.0 * PPS_PERIOD);
    $display("FAIL  testbench timed out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
