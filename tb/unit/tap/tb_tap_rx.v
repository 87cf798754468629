// Tap receiver testbench

`timescale 1ps/1ps
`include "hoga_defs.vh"

module tb_tap_rx;
  parameter integer TAP = 0;

  localparam ORDER_TAP = TAP < 4;

  localparam integer QUEUE_SIZE  = 1 << 17;
  localparam integer WORDS_SIZE  = 1 << 12;
  localparam integer FRAMES_SIZE = 1 << 14;
  localparam integer DEPTH       = 512;

  // frame outcomes, the first eight are also the counter positions
  localparam integer ACCEPTED  = 0;
  localparam integer FCS       = 1;
  localparam integer RUNT      = 2;
  localparam integer OVERSIZE  = 3;
  localparam integer FOREIGN   = 4;
  localparam integer BAD_TYPE  = 5;
  localparam integer DROP      = 6;
  localparam integer STOP_DROP = 7;
  localparam integer IGNORED   = 8;
  localparam integer AUTO      = 9;

  // The merge budget allows 8 receive cycles from the last byte to the
  // FIFO write and 5 core cycles to the FIFO output.
  localparam integer LATENCY_LIMIT = 8 * 8000 + 5 * 13334;

  integer passed = 0;
  integer failed = 0;
  reg     stop_only = 1'b0;
  integer fault  = 0;

  // clocks, 125 MHz receive, 124.98 MHz stamp, 75 MHz core
  reg  rx_clk       = 1'b0;
  reg  rx_clock_run = 1'b1;
  time rx_resume_at = 0;
  reg  stamp_clk    = 1'b0;
  reg  core_clk     = 1'b0;

  // A stopped receive clock rises again at rx_resume_at, or at once when
  // that has passed, so a test can place the first edge to the picosecond.
  always begin
    #4000;
    if (rx_clock_run)
      rx_clk = ~rx_clk;
    else begin
      rx_clk = 1'b0;
      wait (rx_clock_run);
      if (rx_resume_at > $time)
        #(rx_resume_at - $time);
      rx_clk = 1'b1;
    end
  end

  always begin
    #4000 stamp_clk = 1'b1;
    #4001 stamp_clk = 1'b0;
  end

  always #6667 core_clk = ~core_clk;

  // raw count, started close to the 24-bit wrap
  reg [47:0] raw = 48'h0000_00FF_6000;
  reg [23:0] stamp_gray = 24'd0;

  always @(posedge stamp_clk) begin
    raw        <= raw + 1'b1;
    stamp_gray <= raw[23:0] ^ (raw[23:0] >> 1);
  end

  // resets
  reg device_rst = 1'b1;
  reg rx_rst     = 1'b1;
  reg core_rst   = 1'b1;
  reg rx_enable  = 1'b1;
  reg clock_stopped = 1'b0;

  // device under test
  reg        rxctl = 1'b0;
  reg  [3:0] rxd   = 4'd0;
  wire [1:0] ctl_ddr;
  wire [7:0] data_ddr;
  wire       fifo_valid;
  wire [`MSG_W-1:0] fifo_data;
  reg        fifo_pop = 1'b0;
  wire [2:0] clock_gray;
  wire       link_up;
  wire       speed_ok;
  wire       rx_in_reset;
  wire [32*8-1:0] counters;

  rgmii_rx_io io (
    .rx_clk(rx_clk), .rxctl_pad(rxctl), .rxd_pad(rxd),
    .ctl_ddr(ctl_ddr), .data_ddr(data_ddr)
  );

  tap_rx #(.TAP(TAP)) dut (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .ctl_ddr(ctl_ddr), .data_ddr(data_ddr),
    .stamp_gray(stamp_gray), .device_rst(device_rst),
    .core_clk(core_clk), .core_rst(core_rst), .rx_enable(rx_enable), .clock_stopped(clock_stopped),
    .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fifo_pop(fifo_pop),
    .clock_gray(clock_gray), .link_up(link_up), .speed_ok(speed_ok),
    .rx_in_reset(rx_in_reset), .counters(counters)
  );

  // result helpers
  task automatic check(input condition, input [8*80-1:0] what);
    if (condition)
      passed = passed + 1;
    else begin
      failed = failed + 1;
      if (failed <= 20)
        $display("FAIL  %0s at %0t ns", what, $time / 1000);
      // stop a run that has gone wrong, such as a mutant's, rather than wait out every drain
      if (failed >= (stop_only ? 20 : 200)) begin
        $display("      stopped after %0d failures", failed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  endtask

  function [23:0] gray_to_binary(input [23:0] gray);
    integer i;
    begin
      gray_to_binary[23] = gray[23];
      for (i = 22; i >= 0; i = i - 1)
        gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
    end
  endfunction

  function [31:0] crc_update(input [31:0] crc, input [7:0] data);
    integer i;
    begin
      crc_update = crc;
      for (i = 0; i < 8; i = i + 1)
        crc_update = crc_update[0] ^ data[i] ? (crc_update >> 1) ^ 32'hEDB88320 : crc_update >> 1;
    end
  endfunction

  // byte queue of the RGMII driver
  reg [7:0] queue_data  [0:QUEUE_SIZE-1];
  reg       queue_dv    [0:QUEUE_SIZE-1];
  reg       queue_er    [0:QUEUE_SIZE-1];
  reg       queue_idle  [0:QUEUE_SIZE-1];
  integer   queue_start [0:QUEUE_SIZE-1];
  integer   queue_last  [0:QUEUE_SIZE-1];
  integer   queue_head = 0;
  integer   queue_tail = 0;

  task automatic push_byte(input dv, input er, input [7:0] data, input integer start, input integer last);
    integer slot;
    begin
      slot = queue_tail % QUEUE_SIZE;
      queue_dv[slot]    = dv;
      queue_er[slot]    = er;
      queue_data[slot]  = data;
      queue_idle[slot]  = 1'b0;
      queue_start[slot] = start;
      queue_last[slot]  = last;
      queue_tail = queue_tail + 1;
    end
  endtask

  task automatic push_idle(input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1) begin
        push_byte(1'b0, 1'b0, 8'h00, -1, -1);
        queue_idle[(queue_tail - 1) % QUEUE_SIZE] = 1'b1;
      end
    end
  endtask

  // drive each byte's low nibble before the rising edge, high nibble before the falling edge
  reg [3:0] link_status = 4'b1101;
  reg       drive_busy  = 1'b0;
  reg       drive_dv    = 1'b0;
  reg       drive_er    = 1'b0;
  reg [7:0] drive_data  = 8'd0;
  integer   drive_start = -1;
  integer   drive_last  = -1;
  reg [23:0] gray_at_edge;
  reg [23:0] gray_edge_before;

  integer   frame_stamp     [0:FRAMES_SIZE-1];
  time      frame_last_time [0:FRAMES_SIZE-1];

  // the receiver decodes R in two registered steps, so its stamp is the value
  // seen one edge before the delimiter's edge
  always @(posedge rx_clk) begin
    gray_at_edge <= stamp_gray;
    gray_edge_before <= gray_at_edge;
  end

  always @(negedge rx_clk) begin
    #2000;
    if (queue_head != queue_tail && !queue_idle[queue_head % QUEUE_SIZE]) begin
      drive_busy  = 1'b1;
      drive_dv    = queue_dv[queue_head % QUEUE_SIZE];
      drive_er    = queue_er[queue_head % QUEUE_SIZE];
      drive_data  = queue_data[queue_head % QUEUE_SIZE];
      drive_start = queue_start[queue_head % QUEUE_SIZE];
      drive_last  = queue_last[queue_head % QUEUE_SIZE];
    end else begin
      drive_busy  = queue_head != queue_tail;
      drive_dv    = 1'b0;
      drive_er    = 1'b0;
      drive_data  = {link_status, link_status};
      drive_start = -1;
      drive_last  = -1;
    end
    rxctl = drive_dv;
    rxd   = drive_data[3:0];
  end

  always @(posedge rx_clk) begin
    #2000;
    rxctl = drive_dv ^ drive_er;
    rxd   = drive_data[7:4];
    if (drive_start >= 0)
      frame_stamp[drive_start % FRAMES_SIZE] = gray_to_binary(gray_edge_before);
    if (drive_last >= 0)
      frame_last_time[drive_last % FRAMES_SIZE] = $time - 2000;
    if (drive_busy)
      queue_head = queue_head + 1;
    drive_busy  = 1'b0;
    drive_start = -1;
    drive_last  = -1;
  end

  // frame under construction
  integer     f_length;
  reg [15:0]  f_ethertype;
  reg [7:0]   f_version;
  reg [7:0]   f_type;
  reg [15:0]  f_session;
  reg [31:0]  f_sequence;
  reg [15:0]  f_symbol;
  reg [7:0]   f_side;
  reg [31:0]  f_price;
  reg [31:0]  f_quantity;
  reg [7:0]   frame_bytes [0:2047];
  integer     seed = 7;

  function [7:0] valid_type(input integer pick);
    valid_type = ORDER_TAP ? 8'h01 + pick % 2 : 8'h11 + pick % 5;
  endfunction

  function [2:0] internal_code(input [7:0] link_type);
    case (link_type)
      8'h01: internal_code = `T_NEW_LIMIT;
      8'h02: internal_code = `T_NEW_IOC;
      8'h11: internal_code = `T_ACCEPT;
      8'h12: internal_code = `T_REJECT;
      8'h13: internal_code = `T_FILL;
      8'h14: internal_code = `T_CANCEL;
      8'h15: internal_code = `T_DUP_REJECT;
      default: internal_code = 3'bxxx;
    endcase
  endfunction

  function type_allowed(input [7:0] link_type);
    type_allowed = ORDER_TAP ? (link_type == 8'h01 || link_type == 8'h02)
                             : (link_type >= 8'h11 && link_type <= 8'h15);
  endfunction

  task automatic new_frame(input integer length);
    begin
      f_length    = length;
      f_ethertype = `LINK_ETHERTYPE;
      f_version   = `LINK_VERSION;
      f_type      = valid_type($unsigned($random(seed)) % 5);
      f_session   = $random(seed);
      f_sequence  = $random(seed);
      f_symbol    = $random(seed);
      f_side      = $unsigned($random(seed)) % 2;
      f_price     = $random(seed);
      f_quantity  = $random(seed);
    end
  endtask

  // fill the bytes and the FCS from the fields
  task automatic build_frame;
    integer i;
    reg [31:0] crc;
    begin
      for (i = 0; i < 2048; i = i + 1)
        frame_bytes[i] = $random(seed);
      frame_bytes[12] = f_ethertype[15:8];
      frame_bytes[13] = f_ethertype[7:0];
      frame_bytes[14] = f_version;
      frame_bytes[15] = f_type;
      frame_bytes[16] = f_session[15:8];
      frame_bytes[17] = f_session[7:0];
      for (i = 0; i < 4; i = i + 1) begin
        frame_bytes[18 + i] = f_sequence >> (24 - 8 * i);
        frame_bytes[26 + i] = f_price >> (24 - 8 * i);
        frame_bytes[30 + i] = f_quantity >> (24 - 8 * i);
      end
      frame_bytes[22] = f_symbol[15:8];
      frame_bytes[23] = f_symbol[7:0];
      frame_bytes[24] = f_side;
      frame_bytes[25] = 8'h00;
      crc = 32'hFFFFFFFF;
      for (i = 0; i < f_length - 4; i = i + 1)
        crc = crc_update(crc, frame_bytes[i]);
      crc = ~crc;
      for (i = 0; i < 4; i = i + 1)
        if (f_length - 4 + i >= 0)
          frame_bytes[f_length - 4 + i] = crc >> (8 * i);
    end
  endtask

  // expected FIFO words and counters
  reg [`MSG_W-1:0] expected_word  [0:WORDS_SIZE-1];
  integer          expected_frame [0:WORDS_SIZE-1];
  integer          expected_head = 0;
  integer          expected_tail = 0;
  integer          expected_count [0:7];
  integer          frame_id = 0;
  reg              reader_stall = 1'b0;

  function integer classify(input integer error_at, input corrupt);
    begin
      if (f_length > `LINK_MAX_BYTES)
        classify = error_at >= 0 && error_at < `LINK_MAX_BYTES ? FCS : OVERSIZE;
      else if (error_at >= 0 || corrupt || f_length < 4)
        classify = FCS;
      else if (f_length < `LINK_MIN_BYTES)
        classify = RUNT;
      else if (f_ethertype != `LINK_ETHERTYPE || f_version != `LINK_VERSION)
        classify = FOREIGN;
      else if (f_side > 1 || !type_allowed(f_type))
        classify = BAD_TYPE;
      else if (reader_stall && expected_tail - expected_head >= DEPTH)
        classify = DROP;
      else
        classify = ACCEPTED;
    end
  endfunction

  // queue a frame with its preamble and gap, and record what it should give
  task automatic send_frame(input integer preamble, input integer gap, input integer error_at,
                            input corrupt, input integer outcome);
    integer i;
    integer result;
    reg [`MSG_W-1:0] word;
    integer corrupt_at;
    begin
      build_frame;
      // flip one bit of one byte, so that the frame always fails its FCS
      if (corrupt) begin
        corrupt_at = $unsigned($random(seed)) % f_length;
        frame_bytes[corrupt_at] = frame_bytes[corrupt_at] ^ 8'h10;
      end
      result = outcome == AUTO ? classify(error_at, corrupt) : outcome;
      for (i = 0; i < preamble; i = i + 1)
        push_byte(1'b1, 1'b0, 8'h55, -1, -1);
      push_byte(1'b1, 1'b0, 8'hD5, frame_id, -1);
      for (i = 0; i < f_length; i = i + 1)
        push_byte(1'b1, i == error_at, frame_bytes[i], -1, i == f_length - 1 ? frame_id : -1);
      push_idle(gap);
      if (result != IGNORED)
        expected_count[result] = expected_count[result] + 1;
      if (result == ACCEPTED) begin
        word = {`MSG_W{1'b0}};
        word[`MSG_TYPE]     = internal_code(f_type);
        word[`MSG_SIDE]     = f_side[0];
        word[`MSG_SESSION]  = f_session;
        word[`MSG_SEQUENCE] = f_sequence;
        word[`MSG_SYMBOL]   = f_symbol;
        word[`MSG_PRICE]    = f_price;
        word[`MSG_QUANTITY] = f_quantity;
        expected_word[expected_tail % WORDS_SIZE]  = word;
        expected_frame[expected_tail % WORDS_SIZE] = frame_id;
        expected_tail = expected_tail + 1;
      end
      frame_id = frame_id + 1;
    end
  endtask

  task automatic send_good(input integer length);
    begin
      new_frame(length);
      send_frame(7, 12, -1, 1'b0, AUTO);
    end
  endtask

  // core-side reader, one pop per slot of six cycles at most
  integer      slot = 0;
  integer      reader_period = 6;
  reg          pops_ignored = 1'b0;
  integer      words_taken = 0;
  reg          latency_watch = 1'b0;
  time         latency_worst = 0;

  task automatic take_word;
    reg [`MSG_W-1:0] expected;
    reg [`MSG_W-1:0] got;
    integer          index;
    reg              match;
    begin
      got = fifo_data;
      if (fault == 1 && words_taken == 10)
        got[0] = ~got[0];
      if (expected_head == expected_tail) begin
        check(1'b0, "word without a frame");
      end else begin
        index    = expected_head % WORDS_SIZE;
        expected = expected_word[index];
        expected[`MSG_STAMP] = frame_stamp[expected_frame[index] % FRAMES_SIZE];
        match = 1'b1;
        if (got[`MSG_TYPE] !== expected[`MSG_TYPE]) begin
          match = 1'b0;
          $display("      frame %0d type %0d, expected %0d", expected_frame[index], got[`MSG_TYPE], expected[`MSG_TYPE]);
        end
        if (got[`MSG_SIDE] !== expected[`MSG_SIDE]) begin
          match = 1'b0;
          $display("      frame %0d side %0d, expected %0d", expected_frame[index], got[`MSG_SIDE], expected[`MSG_SIDE]);
        end
        if (got[`MSG_SESSION] !== expected[`MSG_SESSION]) begin
          match = 1'b0;
          $display("      frame %0d session %h, expected %h", expected_frame[index], got[`MSG_SESSION], expected[`MSG_SESSION]);
        end
        if (got[`MSG_SEQUENCE] !== expected[`MSG_SEQUENCE]) begin
          match = 1'b0;
          $display("      frame %0d sequence %h, expected %h", expected_frame[index], got[`MSG_SEQUENCE], expected[`MSG_SEQUENCE]);
        end
        if (got[`MSG_SYMBOL] !== expected[`MSG_SYMBOL]) begin
          match = 1'b0;
          $display("      frame %0d symbol %h, expected %h", expected_frame[index], got[`MSG_SYMBOL], expected[`MSG_SYMBOL]);
        end
        if (got[`MSG_PRICE] !== expected[`MSG_PRICE]) begin
          match = 1'b0;
          $display("      frame %0d price %h, expected %h", expected_frame[index], got[`MSG_PRICE], expected[`MSG_PRICE]);
        end
        if (got[`MSG_QUANTITY] !== expected[`MSG_QUANTITY]) begin
          match = 1'b0;
          $display("      frame %0d quantity %h, expected %h", expected_frame[index], got[`MSG_QUANTITY], expected[`MSG_QUANTITY]);
        end
        if (got[`MSG_STAMP] !== expected[`MSG_STAMP]) begin
          match = 1'b0;
          $display("      frame %0d stamp %h, expected %h", expected_frame[index], got[`MSG_STAMP], expected[`MSG_STAMP]);
        end
        if (!match && failed < 20)
          $display("      in word %0d", words_taken);
        check(match, "FIFO word fields");
        expected_head = expected_head + 1;
      end
      words_taken = words_taken + 1;
    end
  endtask

  always @(posedge core_clk) begin
    if (fifo_pop && fifo_valid && !pops_ignored && !core_rst)
      take_word;
    slot <= slot >= reader_period - 1 ? 0 : slot + 1;
    if (pops_ignored)
      fifo_pop <= 1'b1;
    else
      fifo_pop <= !reader_stall && !core_rst && slot == 0 && fifo_valid;
  end

  // time from the last byte at the pins to the word at the FIFO output
  always @(posedge fifo_valid)
    if (latency_watch && expected_head != expected_tail)
      if ($time - frame_last_time[expected_frame[expected_head % WORDS_SIZE] % FRAMES_SIZE] > latency_worst)
        latency_worst = $time - frame_last_time[expected_frame[expected_head % WORDS_SIZE] % FRAMES_SIZE];

  // waiting
  task automatic wait_sent;
    begin
      while (queue_head != queue_tail)
        @(posedge rx_clk);
      repeat (40) @(posedge rx_clk);
    end
  endtask

  task automatic wait_drained;
    integer cycles;
    begin
      wait_sent;
      cycles = 0;
      while (expected_head != expected_tail && cycles < 100000) begin
        @(posedge core_clk);
        cycles = cycles + 1;
      end
      check(expected_head == expected_tail, "every expected word arrived");
      repeat (20) @(posedge core_clk);
      check(!fifo_valid, "no word left over");
    end
  endtask

  task automatic check_counters;
    reg [8*12-1:0] names [0:7];
    reg [31:0]     value;
    integer        i;
    begin
      names[0] = "frames";
      names[1] = "fcs_errors";
      names[2] = "runts";
      names[3] = "oversize";
      names[4] = "foreign";
      names[5] = "bad_type";
      names[6] = "fifo_drops";
      names[7] = "stop_drops";
      #2000000;
      $display("      counters %0d %0d %0d %0d %0d %0d %0d %0d (frames, fcs_errors, runts, oversize, foreign, bad_type, fifo_drops, stop_drops)",
               counters[31:0], counters[63:32], counters[95:64], counters[127:96],
               counters[159:128], counters[191:160], counters[223:192], counters[255:224]);
      for (i = 0; i < 8; i = i + 1) begin
        value = counters[32*i +: 32];
        if (fault == 2 && i == 3)
          value = value ^ 32'd1;
        if (value !== expected_count[i])
          $display("      counter %0s is %0d, expected %0d", names[i], value, expected_count[i]);
        check(value === expected_count[i], "counter value");
      end
    end
  endtask

  task automatic wait_core(input integer cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic begin_test(input [8*64-1:0] name);
    $display("test  %0s", name);
  endtask

  // clock activity and Gray steps, watched in the receive domain
  reg [2:0] clock_gray_last = 3'd0;
  integer   clock_gray_cycles = 0;
  integer   clock_gray_steps = 0;
  integer   clock_gray_bad = 0;

  always @(posedge rx_clk) begin
    clock_gray_cycles <= clock_gray_cycles + 1;
    clock_gray_last   <= clock_gray;
    if (!device_rst && clock_gray !== clock_gray_last) begin
      clock_gray_steps <= clock_gray_steps + 1;
      if (((clock_gray ^ clock_gray_last) & ((clock_gray ^ clock_gray_last) - 3'd1)) != 3'd0)
        clock_gray_bad <= clock_gray_bad + 1;
    end
  end

  // Undecided flops. When the stop flag or the receive reset rises within
  // RACE_WINDOW of a receive edge, each flop that samples it on that edge
  // settles to its old or its new value at random, bit by bit, as a flop
  // whose setup or hold time was missed may do. Until RESOLVE_TIME after
  // the edge, just inside the receive cycle, a bit that can go either way
  // shows the other value, so a reader in another domain may see it.
  localparam integer RACE_WINDOW  = 150;
  localparam integer RESOLVE_TIME = 7000;

  reg        race_model = 1'b0;
  time       freeze_rise = 0;
  time       reset_rise = 0;
  integer    race_seed = 11;
  integer    races_seen = 0;

  always @(posedge dut.stop_freeze)
    freeze_rise = $time;

  always @(posedge rx_rst)
    reset_rise = $time;

  always @(posedge rx_clk) begin : undecided
    reg [9:0] gray_old;
    reg [9:0] gray_new;
    reg [9:0] gray_final;
    reg       closing_new;
    reg       closing_final;
    reg       freeze_final;
    reg       reset_final;
    reg       freeze_race;
    reg       reset_race;
    time      edge_time;
    edge_time   = $time;
    gray_old    = dut.message_fifo.wr_ptr_gray;
    gray_new    = dut.message_fifo.wr_accept ? dut.message_fifo.wr_ptr_next_gray
                                             : dut.message_fifo.wr_ptr_now_gray;
    closing_new = dut.frame_end;
    #(RACE_WINDOW + 1);
    freeze_race = race_model && freeze_rise + RACE_WINDOW >= edge_time && freeze_rise <= edge_time + RACE_WINDOW;
    reset_race  = race_model && reset_rise + RACE_WINDOW >= edge_time && reset_rise <= edge_time + RACE_WINDOW;
    gray_final    = gray_old ^ ((gray_old ^ gray_new) & $random(race_seed));
    closing_final = closing_new & $random(race_seed);
    freeze_final  = $random(race_seed);
    reset_final   = $random(race_seed);
    if (freeze_race) begin
      races_seen = races_seen + 1;
      dut.message_fifo.wr_ptr_gray = gray_final ^ gray_old ^ gray_new;
      dut.message_fifo.freeze_sync.stage_1 = !freeze_final;
    end
    if (reset_race) begin
      races_seen = races_seen + 1;
      dut.closing = closing_new && !closing_final;
      dut.message_fifo.wr_rst_sync.stage_1 = !reset_final;
    end
    #(RESOLVE_TIME - RACE_WINDOW - 1);
    if (freeze_race) begin
      dut.message_fifo.wr_ptr_gray = gray_final;
      dut.message_fifo.freeze_sync.stage_1 = freeze_final;
    end
    if (reset_race) begin
      dut.closing = closing_final;
      dut.message_fifo.wr_rst_sync.stage_1 = reset_final;
    end
  end

  function [9:0] gray10_to_binary(input [9:0] gray);
    integer k;
    begin
      gray10_to_binary[9] = gray[9];
      for (k = 8; k >= 0; k = k - 1)
        gray10_to_binary[k] = gray10_to_binary[k + 1] ^ gray[k];
    end
  endfunction

  // One frame, its receive clock stopped `cycles` edges after its last
  // byte, the stop flag 1 us later and the receive reset one core cycle
  // after the flag, as the liveness logic gives them. The clock's first
  // edge back comes `offset` ps after the flag.
  integer race_trials = 0;
  integer race_written = 0;
  integer race_dropped = 0;
  integer race_cut = 0;
  integer race_pending [0:3];
  integer race_bad = 0;
  integer count_before [0:7];
  integer count_delta [0:7];

  task automatic race_trial(input integer cycles, input integer offset);
    integer    mark;
    integer    pending;
    reg [9:0]  published_before;
    reg [9:0]  published_after;
    integer    advanced;
    integer    k;
    integer    back;
    time       flag_at;
    reg        ok;
    begin
      for (k = 0; k < 8; k = k + 1)
        count_before[k] = counters[32*k +: 32];
      published_before = gray10_to_binary(dut.message_fifo.wr_ptr_gray);
      new_frame(64 + (race_trials % 8));
      mark = queue_tail;
      send_frame(7, 12, -1, 1'b0, AUTO);
      while (queue_head < mark + 8 + f_length)
        @(posedge rx_clk);
      repeat (cycles) @(posedge rx_clk);
      #1000 rx_clock_run = 1'b0;
      #10000;
      // what the frozen receiver holds
      pending = dut.write_request ? 3 : dut.closing ? 2 : dut.state == 2'd1 ? 1 : 0;
      race_pending[pending] = race_pending[pending] + 1;
      flag_at = $time + 1000000;
      // time is unsigned, so a negative offset is subtracted as a positive integer
      if (offset < 0) begin
        back = -offset;
        rx_resume_at = flag_at - back;
      end else
        rx_resume_at = flag_at + offset;
      race_model = 1'b1;
      rx_clock_run = 1'b1;
      #1000000 clock_stopped = 1'b1;
      #13334 rx_rst = 1'b1;
      if (rx_resume_at > $time)
        #(rx_resume_at - $time);
      #300000 clock_stopped = 1'b0;
      #700000;
      @(posedge rx_clk) #100 rx_rst = 1'b0;
      race_model = 1'b0;
      #3000000;

      published_after = gray10_to_binary(dut.message_fifo.wr_ptr_gray);
      advanced = published_after - published_before;
      for (k = 0; k < 8; k = k + 1)
        count_delta[k] = counters[32*k +: 32] - count_before[k];

      // pointers agree and moved by one message at most
      ok = dut.message_fifo.wr_ptr === published_after && (advanced == 0 || advanced == 1);
      // the counts follow the pointer
      ok = ok && count_delta[ACCEPTED] == advanced && count_delta[STOP_DROP] <= 1 && count_delta[ACCEPTED] + count_delta[STOP_DROP] <= 1;
      for (k = 1; k < 7; k = k + 1)
        ok = ok && count_delta[k] == 0;
      // an ended frame is written or counted as a stop drop, and only a frame
      // still open at the stop can be cut
      if (pending >= 2)
        ok = ok && count_delta[ACCEPTED] + count_delta[STOP_DROP] == 1;
      // away from the edges the outcome is fixed
      if (pending == 3 && offset < -RACE_WINDOW)
        ok = ok && advanced == 1;
      if (pending >= 2 && offset > RACE_WINDOW)
        ok = ok && advanced == 0;
      if (!ok) begin
        race_bad = race_bad + 1;
        if (race_bad <= 10)
          $display("      stop %0d cycles after the frame (pending %0d), edge %0d ps after the flag: pointer %0d to %0d, private %0d, counts %0d %0d %0d %0d %0d %0d %0d %0d",
                   cycles, pending, offset, published_before, published_after, dut.message_fifo.wr_ptr,
                   count_delta[0], count_delta[1], count_delta[2], count_delta[3], count_delta[4], count_delta[5], count_delta[6], count_delta[7]);
      end
      check(ok, "stop race leaves one consistent outcome");

      if (advanced == 1) begin
        race_written = race_written + 1;
      end else begin
        expected_tail = expected_tail - 1;
        expected_count[ACCEPTED] = expected_count[ACCEPTED] - 1;
        if (count_delta[STOP_DROP] == 1) begin
          race_dropped = race_dropped + 1;
          expected_count[STOP_DROP] = expected_count[STOP_DROP] + 1;
        end else
          race_cut = race_cut + 1;
      end
      race_trials = race_trials + 1;
      wait_drained;
    end
  endtask

  // tests
  integer i;
  integer j;
  integer length;
  integer queue_mark;
  reg [`MSG_W-1:0] held_word;
  reg [7:0] bad_types [0:11];
  integer bad_type_count;
  integer steps_before;
  integer cycles_before;
  integer cut_count;
  integer dropped_count;
  integer written_count;
  reg     frame_open;
  reg [9:0] pointer_before;
  reg [9:0] pointer_at_stop;

  initial begin
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;
    stop_only = $test$plusargs("stop_only");
    for (i = 0; i < 8; i = i + 1)
      expected_count[i] = 0;
    $display("tap %0d (%0s tap)", TAP, ORDER_TAP ? "order" : "acknowledgement");

    // power-up
    #200000 device_rst = 1'b0;
    #300000;
    @(posedge rx_clk) #100 rx_rst = 1'b0;
    @(posedge core_clk) #100 core_rst = 1'b0;
    #2000000;

    // +stop_only runs the clock stop tests alone, for the mutants
    begin : before_stop_tests
    if (stop_only)
      disable before_stop_tests;
    begin_test("reset values");
    check(!fifo_valid, "FIFO empty after power-up");
    check(!rx_in_reset, "receive domain out of reset");
    check_counters;

    begin_test("in-band link status");
    link_status = 4'b1101;
    #1000000;
    check(link_up && speed_ok, "link up at 1000 Mb/s");
    link_status = 4'b1100;
    #1000000;
    check(!link_up, "link down");
    link_status = 4'b1011;
    #1000000;
    check(link_up && !speed_ok, "link up at 100 Mb/s");
    link_status = 4'b1001;
    #1000000;
    check(link_up && !speed_ok, "link up at 10 Mb/s");
    link_status = 4'b0101;
    #1000000;
    check(link_up && speed_ok, "link up at 1000 Mb/s half duplex");
    link_status = 4'b1101;
    #1000000;
    check(link_up && speed_ok, "link back up");
    // carrier extension and false carrier carry no status
    for (i = 0; i < 200; i = i + 1)
      push_byte(1'b0, 1'b1, i % 2 ? 8'h0E : 8'h1F, -1, -1);
    while (queue_head != queue_tail) begin
      @(posedge core_clk);
      check(link_up && speed_ok, "status kept through carrier extension");
    end
    new_frame(128);
    send_frame(7, 12, -1, 1'b0, AUTO);
    while (queue_head != queue_tail) begin
      @(posedge core_clk);
      check(link_up && speed_ok, "status kept through a frame");
    end
    wait_drained;

    begin_test("clock activity");
    steps_before = clock_gray_steps;
    cycles_before = clock_gray_cycles;
    #8000000;
    check(clock_gray_bad == 0, "clock count changes one bit at a time");
    check((clock_gray_steps - steps_before) * 8 >= clock_gray_cycles - cycles_before - 8 &&
          (clock_gray_steps - steps_before) * 8 <= clock_gray_cycles - cycles_before + 8,
          "clock count advances every 8 receive cycles");

    begin_test("good frames of 64 to 128 bytes");
    for (length = `LINK_MIN_BYTES; length <= `LINK_MAX_BYTES; length = length + 1) begin
      new_frame(length);
      f_type = valid_type(length);
      send_frame(7, 12, -1, 1'b0, AUTO);
    end
    // extreme field values
    new_frame(64);
    f_session = 16'hFFFF; f_sequence = 32'hFFFFFFFF; f_symbol = 16'hFFFF;
    f_price = 32'hFFFFFFFF; f_quantity = 32'hFFFFFFFF; f_side = 8'd1;
    send_frame(7, 12, -1, 1'b0, AUTO);
    new_frame(64);
    f_session = 16'h0000; f_sequence = 32'h0; f_symbol = 16'h0;
    f_price = 32'h0; f_quantity = 32'h0; f_side = 8'd0;
    send_frame(7, 12, -1, 1'b0, AUTO);
    wait_drained;
    check_counters;

    begin_test("preamble variants");
    new_frame(64);
    send_frame(1, 12, -1, 1'b0, AUTO);
    new_frame(64);
    send_frame(0, 12, -1, 1'b0, AUTO);
    new_frame(64);
    send_frame(15, 12, -1, 1'b0, AUTO);
    // one idle byte between frames and no preamble
    new_frame(64);
    send_frame(7, 1, -1, 1'b0, AUTO);
    new_frame(64);
    send_frame(0, 1, -1, 1'b0, AUTO);
    new_frame(128);
    send_frame(0, 1, -1, 1'b0, AUTO);
    new_frame(64);
    send_frame(0, 12, -1, 1'b0, AUTO);
    // a wrong preamble byte or a receive error before the delimiter drops the frame uncounted
    push_byte(1'b1, 1'b0, 8'h55, -1, -1);
    push_byte(1'b1, 1'b0, 8'h54, -1, -1);
    new_frame(64);
    send_frame(6, 12, -1, 1'b0, IGNORED);
    push_byte(1'b1, 1'b1, 8'h55, -1, -1);
    new_frame(64);
    send_frame(6, 12, -1, 1'b0, IGNORED);
    new_frame(64);
    send_frame(7, 12, -1, 1'b0, AUTO);
    wait_drained;
    check_counters;

    begin_test("bad FCS");
    for (i = 0; i < 6; i = i + 1) begin
      new_frame(64 + 12 * i);
      send_frame(7, 12, -1, 1'b1, AUTO);
    end
    send_good(64);
    wait_drained;
    check_counters;

    // frames of 0 to 3 bytes carry no FCS, so they count as FCS errors
    begin_test("runts");
    for (i = 0; i < 6; i = i + 1) begin
      new_frame(i == 0 ? 63 : i == 1 ? 60 : i == 2 ? 34 : i == 3 ? 20 : i == 4 ? 1 : 0);
      send_frame(7, 12, -1, 1'b0, AUTO);
    end
    send_good(64);
    wait_drained;
    check_counters;

    // damage is counted ahead of the length
    begin_test("damaged runts and oversize");
    new_frame(40); send_frame(7, 12, -1, 1'b1, AUTO);
    new_frame(40); send_frame(7, 12, 10, 1'b0, AUTO);
    new_frame(63); send_frame(7, 12, 62, 1'b0, AUTO);
    new_frame(20); send_frame(7, 12, 0, 1'b0, AUTO);
    new_frame(200); send_frame(7, 12, 10, 1'b0, AUTO);
    new_frame(200); send_frame(7, 12, 127, 1'b0, AUTO);
    new_frame(200); send_frame(7, 12, 150, 1'b0, AUTO);
    send_good(64);
    wait_drained;
    check_counters;

    begin_test("oversize");
    new_frame(129);
    send_frame(7, 12, -1, 1'b0, AUTO);
    new_frame(200);
    send_frame(7, 12, -1, 1'b0, AUTO);
    new_frame(1518);
    send_frame(7, 12, -1, 1'b0, AUTO);
    send_good(128);
    new_frame(1518);
    send_frame(7, 12, 130, 1'b0, AUTO);
    send_good(64);
    wait_drained;
    check_counters;

    begin_test("foreign EtherType and version");
    new_frame(64); f_ethertype = 16'h0800; send_frame(7, 12, -1, 1'b0, AUTO);
    new_frame(64); f_ethertype = 16'h88B6; send_frame(7, 12, -1, 1'b0, AUTO);
    new_frame(64); f_ethertype = 16'h08B5; send_frame(7, 12, -1, 1'b0, AUTO);
    new_frame(64); f_version = 8'd0; send_frame(7, 12, -1, 1'b0, AUTO);
    new_frame(64); f_version = 8'd2; send_frame(7, 12, -1, 1'b0, AUTO);
    new_frame(100); f_version = 8'h81; f_type = 8'hFF; send_frame(7, 12, -1, 1'b0, AUTO);
    send_good(64);
    wait_drained;
    check_counters;

    begin_test("bad type and side");
    bad_type_count = 0;
    if (ORDER_TAP) begin
      bad_types[0] = 8'h11; bad_types[1] = 8'h12; bad_types[2] = 8'h13; bad_types[3] = 8'h14;
      bad_types[4] = 8'h15; bad_types[5] = 8'h00; bad_types[6] = 8'h03; bad_types[7] = 8'h81;
      bad_type_count = 8;
    end else begin
      bad_types[0] = 8'h01; bad_types[1] = 8'h02; bad_types[2] = 8'h10; bad_types[3] = 8'h16;
      bad_types[4] = 8'h00; bad_types[5] = 8'h31; bad_types[6] = 8'h91; bad_types[7] = 8'hFF;
      bad_type_count = 8;
    end
    for (i = 0; i < bad_type_count; i = i + 1) begin
      new_frame(64);
      f_type = bad_types[i];
      send_frame(7, 12, -1, 1'b0, AUTO);
    end
    new_frame(64); f_side = 8'd2; send_frame(7, 12, -1, 1'b0, AUTO);
    new_frame(64); f_side = 8'h80; send_frame(7, 12, -1, 1'b0, AUTO);
    new_frame(64); f_side = 8'hFF; send_frame(7, 12, -1, 1'b0, AUTO);
    for (i = 0; i < 5; i = i + 1) begin
      new_frame(64);
      f_type = valid_type(i);
      send_frame(7, 12, -1, 1'b0, AUTO);
    end
    wait_drained;
    check_counters;

    begin_test("receive error inside the frame");
    new_frame(64); send_frame(7, 12, 30, 1'b0, AUTO);
    new_frame(64); send_frame(7, 12, 0, 1'b0, AUTO);
    new_frame(64); send_frame(7, 12, 63, 1'b0, AUTO);
    new_frame(128); send_frame(7, 12, 127, 1'b0, AUTO);
    send_good(64);
    wait_drained;
    check_counters;

    begin_test("back-to-back minimum frames at line rate");
    latency_worst = 0;
    latency_watch = 1'b1;
    for (i = 0; i < 300; i = i + 1)
      send_good(64);
    wait_drained;
    latency_watch = 1'b0;
    $display("      worst latency from the last byte to the FIFO output %0d ps", latency_worst);
    check(latency_worst > 0 && latency_worst <= LATENCY_LIMIT, "latency within the merge budget");
    check_counters;

    begin_test("FIFO full");
    reader_stall = 1'b1;
    wait_core(20);
    for (i = 0; i < DEPTH + 3; i = i + 1)
      send_good(64);
    wait_sent;
    check_counters;
    check(fifo_valid, "full FIFO shows its head");
    reader_stall = 1'b0;
    wait_drained;
    send_good(64);
    send_good(128);
    wait_drained;
    check_counters;

    begin_test("receive reset in mid-frame");
    new_frame(128);
    queue_mark = queue_tail;
    send_frame(7, 12, -1, 1'b0, IGNORED);
    send_good(64);
    while (queue_head < queue_mark + 40)
      @(posedge rx_clk);
    #1234 rx_rst = 1'b1;
    wait_core(3);
    check(rx_in_reset, "receive reset seen in the core domain");
    repeat (30) @(posedge rx_clk);
    check(!link_up, "link status cleared by the receive reset");
    @(posedge rx_clk) #100 rx_rst = 1'b0;
    wait_drained;
    check(!rx_in_reset, "receive reset released");
    check(link_up && speed_ok, "link status back after the reset");
    check_counters;
    // reset held across whole frames, released in a gap
    new_frame(64);
    queue_mark = queue_tail;
    send_frame(7, 12, -1, 1'b0, IGNORED);
    new_frame(64);
    send_frame(7, 40, -1, 1'b0, IGNORED);
    send_good(64);
    while (queue_head < queue_mark + 2)
      @(posedge rx_clk);
    #3000 rx_rst = 1'b1;
    while (queue_head < queue_mark + 84 + 72 + 20)
      @(posedge rx_clk);
    #100 rx_rst = 1'b0;
    wait_drained;
    check_counters;

    begin_test("FIFO drains while the receiver is in reset");
    reader_stall = 1'b1;
    wait_core(20);
    for (i = 0; i < 3; i = i + 1)
      send_good(64 + i);
    wait_sent;
    #1000 rx_rst = 1'b1;
    reader_stall = 1'b0;
    wait_core(200);
    check(expected_head == expected_tail, "queued words read during the receive reset");
    @(posedge rx_clk) #100 rx_rst = 1'b0;
    wait_drained;
    check_counters;

    end
    begin_test("receive clock stops in mid-frame");
    new_frame(128);
    queue_mark = queue_tail;
    send_frame(7, 12, -1, 1'b0, IGNORED);
    while (queue_head < queue_mark + 50)
      @(posedge rx_clk);
    rx_clock_run = 1'b0;
    #500000 rx_rst = 1'b1;
    #500000 clock_stopped = 1'b1;
    steps_before = clock_gray_steps;
    #4000000;
    check(clock_gray_steps == steps_before, "clock count stops with the clock");
    check(rx_in_reset, "receive domain in reset while the clock is stopped");
    check(!fifo_valid, "no partial message");
    rx_clock_run = 1'b1;
    #300000 clock_stopped = 1'b0;
    #1700000;
    check(clock_gray_steps > steps_before, "clock count runs again");
    @(posedge rx_clk) #100 rx_rst = 1'b0;
    send_good(64);
    send_good(100);
    wait_drained;
    check_counters;

    // Stop the clock at each cycle from the last byte of a frame to well after
    // its write. The core declares the stop 1 us later, as the liveness logic
    // does, and resets the receive domain until the clock has returned.
    begin_test("receive clock stops as a frame ends");
    cut_count     = 0;
    dropped_count = 0;
    written_count = 0;
    for (i = 0; i < 10; i = i + 1) begin
      new_frame(64 + 6 * i);
      queue_mark = queue_tail;
      pointer_before = dut.message_fifo.wr_ptr;
      send_frame(7, 12, -1, 1'b0, AUTO);
      while (queue_head < queue_mark + 8 + f_length)
        @(posedge rx_clk);
      repeat (i) @(posedge rx_clk);
      #1000 rx_clock_run = 1'b0;
      #10000;
      frame_open     = dut.state == 2'd1;
      pointer_at_stop = dut.message_fifo.wr_ptr;
      #1000000 clock_stopped = 1'b1;
      rx_rst = 1'b1;
      #3000000 rx_clock_run = 1'b1;
      #300000 clock_stopped = 1'b0;
      #200000;
      @(posedge rx_clk) #100 rx_rst = 1'b0;
      #1000000;
      check(dut.message_fifo.wr_ptr === pointer_at_stop, "no FIFO write after the clock returns");
      if (frame_open) begin
        // cut inside the frame: neither written nor counted
        cut_count = cut_count + 1;
        expected_count[ACCEPTED] = expected_count[ACCEPTED] - 1;
        expected_tail = expected_tail - 1;
      end else if (pointer_at_stop === pointer_before) begin
        // ended but not written: dropped and counted as a stop drop
        dropped_count = dropped_count + 1;
        expected_count[ACCEPTED]  = expected_count[ACCEPTED] - 1;
        expected_count[STOP_DROP] = expected_count[STOP_DROP] + 1;
        expected_tail = expected_tail - 1;
      end else begin
        written_count = written_count + 1;
      end
      wait_drained;
      check_counters;
    end
    $display("      %0d frames cut, %0d dropped as stop drops, %0d written before the stop",
             cut_count, dropped_count, written_count);
    check(cut_count > 0 && dropped_count > 0 && written_count > 0, "each outcome of a stop occurred");
    send_good(64);
    wait_drained;
    check_counters;

    // The stop flag against a clock that comes back at that instant, with
    // the frame still open, ending, or its message waiting for its write.
    // The offsets step in 100 ps near the edges that can meet the flag or
    // the receive reset.
    begin_test("receive clock returns as the stop is declared");
    for (i = 0; i < 4; i = i + 1)
      race_pending[i] = 0;
    races_seen = 0;
    for (i = 2; i <= 4; i = i + 1) begin
      for (j = -9000; j <= 15000; j = j + 1000)
        race_trial(i, j);
      for (j = -400; j <= 400; j = j + 100) begin
        race_trial(i, j);
        race_trial(i, j - 8000);
        race_trial(i, j + 5334);
        race_trial(i, j + 13334);
      end
      // again on the edges, for more random outcomes
      for (j = 0; j < 8; j = j + 1) begin
        race_trial(i, 0);
        race_trial(i, -8000);
      end
    end
    $display("      %0d trials, %0d written, %0d dropped as stop drops, %0d cut; pending at the stop %0d none, %0d open, %0d ending, %0d writing; %0d races modelled",
             race_trials, race_written, race_dropped, race_cut,
             race_pending[0], race_pending[1], race_pending[2], race_pending[3], races_seen);
    check(race_pending[1] > 0 && race_pending[2] > 0 && race_pending[3] > 0, "each pending state was stopped");
    check(race_written > 0 && race_dropped > 0 && race_cut > 0, "each outcome of the race occurred");
    check(races_seen > 0, "flag or reset met an edge");
    check_counters;

    begin : after_stop_tests
    if (stop_only)
      disable after_stop_tests;
    begin_test("core reset with messages queued");
    reader_stall = 1'b1;
    wait_core(20);
    for (i = 0; i < 5; i = i + 1)
      send_good(64 + 16 * i);
    wait_sent;
    wait_core(10);
    held_word = fifo_data;
    @(posedge core_clk) #100 core_rst = 1'b1;
    wait_core(4);
    pops_ignored = 1'b1;
    wait_core(30);
    pops_ignored = 1'b0;
    wait_core(4);
    check(fifo_valid && fifo_data === held_word, "pops ignored during the core reset");
    @(posedge core_clk) #100 core_rst = 1'b0;
    reader_stall = 1'b0;
    wait_drained;
    check_counters;

    begin_test("receiver enable");
    // disable in mid-frame: that frame completes, the next one is not received
    new_frame(128);
    queue_mark = queue_tail;
    send_frame(7, 12, -1, 1'b0, AUTO);
    new_frame(64);
    send_frame(7, 12, -1, 1'b0, IGNORED);
    new_frame(64);
    send_frame(7, 12, -1, 1'b1, IGNORED);
    while (queue_head < queue_mark + 60)
      @(posedge rx_clk);
    @(posedge core_clk) #100 rx_enable = 1'b0;
    wait_sent;
    // enable in mid-frame: that frame is not received, the next one is
    new_frame(128);
    queue_mark = queue_tail;
    send_frame(7, 12, -1, 1'b0, IGNORED);
    send_good(64);
    send_good(65);
    while (queue_head < queue_mark + 60)
      @(posedge rx_clk);
    @(posedge core_clk) #100 rx_enable = 1'b1;
    wait_drained;
    check_counters;

    begin_test("mixed traffic with a slow reader");
    reader_period = 100;
    for (i = 0; i < 200; i = i + 1) begin
      j = $unsigned($random(seed)) % 10;
      new_frame(j == 0 ? 40 + i % 20 : j == 1 ? 129 + i : 64 + i % 65);
      if (j == 2) f_ethertype = 16'h86DD;
      if (j == 3) f_side = 8'd3;
      send_frame(1 + i % 7, 12 + i % 5, j == 4 ? i % 60 : -1, j == 5, AUTO);
    end
    wait_drained;
    reader_period = 6;
    check_counters;
    end

    if (failed == 0 && passed == 0)
      failed = 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // give up on a hang
  initial begin
    #60000000000;
    $display("FAIL  time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
