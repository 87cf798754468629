// Book engine events through resets
`timescale 1ns/1ps
`include "hoga_defs.vh"

module book_event_tb;

  localparam integer CLEAR_SYMBOLS = 2;
  localparam real HALF_PERIOD = 6.6667;
  localparam integer RESET_CYCLES = 20;
  localparam integer MOVE_SYMBOL = 1;
  localparam integer MOVE_DISTANCE = 100;

  localparam integer KIND_CLEAR = 0;
  localparam integer KIND_MOVE = 1;
  localparam integer KIND_LOADED = 2;
  localparam integer KIND_CLEAR_TAP = 3;
  localparam integer KIND_MOVE_LOADED = 4;
  localparam integer KIND_LOADED_TWICE = 5;

  localparam integer RESET_CORE = 0;
  localparam integer RESET_DEVICE = 1;
  localparam integer RESET_DEVICE_ALONE = 2;
  localparam integer RESET_CORE_TWICE = 3;
  localparam integer RESET_CORE_THEN_DEVICE = 4;

  reg core_clk = 1'b0;
  reg core_rst = 1'b1;
  reg device_rst = 1'b1;
  always #(HALF_PERIOD) core_clk = ~core_clk;

  // Slot counter. With hold_phase set it is held at k = 0 in a core reset, as the
  // top level's copies are, otherwise it runs through the reset.
  reg hold_phase = 1'b0;
  wire phase_reset = core_rst & hold_phase;
  reg [2:0] slot_phase = 3'd0;
  always @(posedge core_clk or posedge phase_reset)
    if (phase_reset)
      slot_phase <= 3'd0;
    else
      slot_phase <= (slot_phase == 3'd5) ? 3'd0 : slot_phase + 3'd1;
  wire slot_start = slot_phase == 3'd0;

  integer passed = 0;
  integer failed = 0;

  // A seeded fault's run stops at its first failure (+first_failure)
  reg stop_at_failure = 1'b0;
  initial stop_at_failure = $test$plusargs("first_failure");

  // The task is automatic, because Icarus runs the calls of a static task made by two
  // processes in one time step with the arguments of the last call
  task automatic check(input condition, input [8*80-1:0] what);
    begin
      if (condition)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("%t FAIL %0s", $realtime, what);
        if (stop_at_failure) begin
          $display("%0d passed, %0d failed", passed, failed);
          $finish(0);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- DUT

  reg         hold_granted = 1'b0;
  reg  [1:0]  sweep_done = 2'b00;
  reg  [1:0]  band_load_mode = 2'b00;
  reg         tap_down_pulse = 1'b0;
  reg         any_tap_down = 1'b0;
  reg         creg_valid = 1'b0;
  reg         creg_write = 1'b0;
  reg  [23:0] creg_addr = 24'd0;
  reg  [31:0] creg_wdata = 32'd0;

  wire [31:0] res_quantity [0:1];
  wire [2:0]  res_pos_status [0:1];
  wire        band_symbol_ok [0:1];
  wire        band_in_band [0:1];
  wire [7:0]  band_tick [0:1];
  wire        hold_request [0:1];
  wire        book_valid [0:1];
  wire        book_incomplete [0:1];
  wire        move_busy [0:1];
  wire        clear_busy [0:1];
  wire        sweep_request [0:1];
  wire        evt_valid [0:1];
  wire [7:0]  evt_code [0:1];
  wire [3:0]  evt_unit [0:1];
  wire [63:0] evt_arg [0:1];
  wire        creg_hit [0:1];
  wire        creg_done [0:1];
  wire [31:0] creg_rdata [0:1];
  wire [1:0]  creg_error [0:1];

  wire [18:0] sram_addr [0:1];
  wire        sram_ce_n [0:1];
  wire        sram_we_n [0:1];
  wire [17:0] sram_wdata [0:1];
  wire        sram_drive [0:1];
  wire [17:0] sram_rdata [0:1];

  wire        pad_clk [0:1];
  wire [18:0] pad_addr [0:1];
  wire        pad_ce_n [0:1];
  wire        pad_we_n [0:1];
  wire [35:0] pad_dq;
  reg         model_checking = 1'b0;

  genvar side_index;
  generate
    for (side_index = 0; side_index < 2; side_index = side_index + 1) begin : sides
      book_engine #(.SIDE(side_index), .CLEAR_SYMBOLS(CLEAR_SYMBOLS)) engine (
        .core_clk(core_clk), .core_rst(core_rst), .device_rst(device_rst), .slot_phase(slot_phase), .slot_start(slot_start),
        .req_quantity(32'd0),
        .next_req_op(`B_NONE), .next_req_symbol(10'd0), .next_req_tick(8'd0),
        .res_quantity(res_quantity[side_index]), .res_pos_status(res_pos_status[side_index]),
        .lookup_symbol(16'd0), .lookup_price(32'd0),
        .band_symbol_ok(band_symbol_ok[side_index]), .band_in_band(band_in_band[side_index]),
        .band_tick(band_tick[side_index]),
        .hold_request(hold_request[side_index]), .hold_granted(hold_granted),
        .book_valid(book_valid[side_index]), .book_incomplete(book_incomplete[side_index]),
        .move_busy(move_busy[side_index]), .clear_busy(clear_busy[side_index]),
        .sweep_request(sweep_request[side_index]), .sweep_done(sweep_done[side_index]),
        .tap_down_pulse(tap_down_pulse), .any_tap_down(any_tap_down),
        .band_load_mode(band_load_mode[side_index]),
        .sram_addr(sram_addr[side_index]), .sram_ce_n(sram_ce_n[side_index]), .sram_we_n(sram_we_n[side_index]),
        .sram_wdata(sram_wdata[side_index]), .sram_drive(sram_drive[side_index]),
        .sram_rdata(sram_rdata[side_index]),
        .evt_valid(evt_valid[side_index]), .evt_code(evt_code[side_index]), .evt_unit(evt_unit[side_index]),
        .evt_arg(evt_arg[side_index]),
        .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
        .creg_hit(creg_hit[side_index]), .creg_done(creg_done[side_index]), .creg_rdata(creg_rdata[side_index]),
        .creg_error(creg_error[side_index])
      );

      sram_io io (
        .core_clk(core_clk), .addr(sram_addr[side_index]), .ce_n(sram_ce_n[side_index]),
        .we_n(sram_we_n[side_index]), .wdata(sram_wdata[side_index]), .drive(sram_drive[side_index]),
        .rdata(sram_rdata[side_index]),
        .sram_clk_pad(pad_clk[side_index]), .sram_addr_pad(pad_addr[side_index]),
        .sram_ce_n_pad(pad_ce_n[side_index]), .sram_we_n_pad(pad_we_n[side_index]),
        .sram_dq_pad(pad_dq[18 * side_index +: 18])
      );
    end
  endgenerate

  // Board: the SRAM sees its clock 1 ns after the FPGA pad
  wire board_clk0;
  wire board_clk1;
  assign #1.0 board_clk0 = pad_clk[0];
  assign #1.0 board_clk1 = pad_clk[1];

  sram_model #(.NAME("bid sram")) bid_sram (
    .clk(board_clk0), .addr(pad_addr[0]), .ce_n(pad_ce_n[0]), .we_n(pad_we_n[0]), .dq(pad_dq[17:0]),
    .fpga_drive(sides[0].io.drive_fall), .checking(model_checking)
  );

  sram_model #(.NAME("ask sram")) ask_sram (
    .clk(board_clk1), .addr(pad_addr[1]), .ce_n(pad_ce_n[1]), .we_n(pad_we_n[1]), .dq(pad_dq[35:18]),
    .fpga_drive(sides[1].io.drive_fall), .checking(model_checking)
  );

  wire creg_done_any = creg_done[0] | creg_done[1];
  wire [1:0] creg_error_any = creg_error[0] | creg_error[1];

  // Grant a hold at once, there is no traffic to drain
  always @(posedge core_clk)
    hold_granted <= hold_request[0] | hold_request[1];

  // Answer a sweep some time after its request
  integer sweep_timer [0:1];
  always @(posedge core_clk) begin : sweep_stub
    integer side;
    for (side = 0; side < 2; side = side + 1) begin
      if (!sweep_request[side]) begin
        sweep_done[side] <= 1'b0;
        sweep_timer[side] = 0;
      end else begin
        sweep_timer[side] = sweep_timer[side] + 1;
        if (sweep_timer[side] > (side == 0 ? 40 : 150))
          sweep_done[side] <= 1'b1;
      end
    end
  end

  // Rising edges are numbered from the start, and the first read of a move is taken from the
  // SRAM pads. The pads show a command in the low half of the cycle after it, so the edge that
  // samples the first read there ends the move's cycle 1.
  integer edge_count = 0;
  reg     watch_move [0:1];
  integer move_read_edge [0:1];

  always @(posedge core_clk) begin : pad_monitor
    integer side;
    edge_count = edge_count + 1;
    for (side = 0; side < 2; side = side + 1)
      if (watch_move[side] && !pad_ce_n[side] && pad_we_n[side] && pad_addr[side] == {MOVE_SYMBOL[9:0], 9'd0}) begin
        move_read_edge[side] = edge_count;
        watch_move[side] = 1'b0;
      end
  end

  // ---------------------------------------------------------------- event log

  localparam integer LOG = 256;
  integer    event_count [0:1];
  reg [7:0]  event_code [0:2*LOG-1];
  reg [63:0] event_arg [0:2*LOG-1];

  always @(negedge core_clk) begin : event_log
    integer side;
    for (side = 0; side < 2; side = side + 1) begin
      if (evt_valid[side]) begin
        check(evt_unit[side] == side, "event unit");
        check(slot_phase == (side == 0 ? 3'd2 : 3'd4), "event leaves at its side's phase");
        event_code[side * LOG + event_count[side] % LOG] = evt_code[side];
        event_arg[side * LOG + event_count[side] % LOG] = evt_arg[side];
        event_count[side] = event_count[side] + 1;
      end
    end
  end

  function [7:0] logged_code(input integer side, input integer index);
    logged_code = event_code[side * LOG + index % LOG];
  endfunction

  function [63:0] logged_arg(input integer side, input integer index);
    logged_arg = event_arg[side * LOG + index % LOG];
  endfunction

  // ---------------------------------------------------------------- register access

  reg [1:0] read_error;
  integer accept_edge = 0;

  // The accept edge is the edge that registers the answer, on which a command takes effect
  task automatic register_write(input [23:0] address, input [31:0] data, input [1:0] expected_error);
    integer cycles;
    begin
      @(posedge core_clk);
      creg_valid <= 1'b1;
      creg_write <= 1'b1;
      creg_addr <= address;
      creg_wdata <= data;
      cycles = 0;
      @(negedge core_clk);

      // Check the hit in the second cycle, which sees the decode of this address
      @(negedge core_clk);
      check(creg_hit[0] ^ creg_hit[1], "exactly one side answers");
      while (!creg_done_any && cycles < 100000) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      check(cycles < 100000, "register answer in time");
      accept_edge = edge_count;
      read_error = creg_error_any;
      @(posedge core_clk);
      creg_valid <= 1'b0;
      @(negedge core_clk);
      if (read_error !== expected_error)
        $display("%t write %h: error %0d, expected %0d", $realtime, address, read_error, expected_error);
      check(read_error === expected_error, "register write status");
    end
  endtask

  task automatic wait_cycles(input integer count);
    begin
      repeat (count) @(negedge core_clk);
    end
  endtask

  // Return at the falling edge after a numbered rising edge
  task automatic wait_edge(input integer number);
    begin
      while (edge_count < number) @(negedge core_clk);
    end
  endtask

  // Start the next write on the edge that ends a slot phase
  task automatic align(input [2:0] phase);
    begin
      while (slot_phase != phase) @(negedge core_clk);
    end
  endtask

  // Raise tap_down_pulse for the cycle that a numbered edge ends
  task automatic tap_down_at(input integer number);
    begin
      wait_edge(number - 1);
      tap_down_pulse = 1'b1;
      @(negedge core_clk);
      tap_down_pulse = 1'b0;
    end
  endtask

  // Wait for a count of events on one side, or fail after the limit
  task automatic wait_events(input integer side, input integer count, input integer limit, input [8*80-1:0] what);
    integer cycles;
    begin
      cycles = 0;
      while (event_count[side] < count && cycles < limit) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      check(event_count[side] >= count, what);
    end
  endtask

  task automatic wait_book(input integer side);
    integer cycles;
    begin
      cycles = 0;
      while (!book_valid[side] && cycles < 20000) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      check(book_valid[side], "book valid again");
    end
  endtask

  // ---------------------------------------------------------------- confirm length

  // A confirm written on the edge that ends k = 4 is accepted on the edge that ends k = 0. The
  // edges from the acceptance to the end are counted once a side, from clear_busy, and every
  // later confirm is expected to end that many edges after its acceptance.
  localparam [2:0] CONFIRM_ALIGN = 3'd4;
  integer confirm_accept_offset = -1;
  integer confirm_length [0:1];

  task automatic measure_confirm(input integer side);
    integer start_edge;
    integer start;
    integer cycles;
    begin
      wait_book(0);
      wait_book(1);
      start = event_count[side];
      align(CONFIRM_ALIGN);
      start_edge = edge_count + 1;
      register_write(24'h000010, {7'd0, side[0], 20'd0, 4'd2}, 2'd0);
      if (confirm_accept_offset < 0)
        confirm_accept_offset = accept_edge - start_edge;
      check(accept_edge - start_edge == confirm_accept_offset, "confirm accepted on the same edge on both sides");
      cycles = 0;
      while (clear_busy[side] && cycles < 20000) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      confirm_length[side] = edge_count - accept_edge;
      wait_events(side, start + 1, 100, "CLEAR_DONE of the confirm");
      check(logged_code(side, start) === `E_CLEAR_DONE && logged_arg(side, start) === 64'd1, "confirm reports 1");
      $display("%t side %0d: confirm accepted %0d edges after its write and ended %0d edges after that", $realtime,
               side, confirm_accept_offset, confirm_length[side]);
    end
  endtask

  // Confirm, with a tap loss on one edge counted from the acceptance (or none), and return the
  // edge on which the confirm is expected to end
  task automatic confirm(input integer side, input integer tap_edge, input tap_from_end, output integer end_edge);
    integer start_edge;
    begin
      align(CONFIRM_ALIGN);
      start_edge = edge_count + 1;
      end_edge = start_edge + confirm_accept_offset + confirm_length[side];
      fork
        begin
          register_write(24'h000010, {7'd0, side[0], 20'd0, 4'd2}, 2'd0);
          check(accept_edge == start_edge + confirm_accept_offset, "confirm accepted on its edge");
          check(clear_busy[side], "clear busy after the confirm");
        end
        if (tap_edge != 0)
          tap_down_at((tap_from_end ? end_edge : start_edge + confirm_accept_offset) + tap_edge - 1000);
      join
    end
  endtask

  // A tap loss on an edge near the acceptance or the end of a confirm: tap_edge is 1000 plus the
  // offset from that edge
  task automatic tap_bound(input integer side, input integer offset, input at_end, input [63:0] expected);
    integer end_edge;
    integer start;
    begin
      wait_book(0);
      wait_book(1);
      start = event_count[side];
      confirm(side, 1000 + offset, at_end, end_edge);
      wait_events(side, start + 1, 20000, "CLEAR_DONE of the confirm");
      if (logged_arg(side, start) !== expected)
        $display("%t side %0d: CLEAR_DONE %h, expected %h", $realtime, side, logged_arg(side, start), expected);
      check(logged_code(side, start) === `E_CLEAR_DONE && logged_arg(side, start) === expected,
            "CLEAR_DONE of a confirm with a tap loss at its bounds");
      $display("%t side %0d: tap loss %0d edge%0s %0s the confirm's %0s, CLEAR_DONE %0d", $realtime, side,
               offset < 0 ? -offset : offset, (offset == 1 || offset == -1) ? "" : "s",
               offset < 0 ? "before" : offset == 0 ? "on" : "after", at_end ? "end" : "acceptance",
               logged_arg(side, start));
    end
  endtask

  // A tap down near the acceptance or the end of a confirm, seen on any_tap_down alone. With
  // at_end clear, the tap is down before the confirm and comes up after the edge acceptance +
  // offset, otherwise it goes down on the edge end + offset and stays down past the CLEAR_DONE.
  // The engine registers the tap state at its input, so the state sampled on an edge counts
  // as a tap loss on the edge after it.
  task automatic tap_state_bound(input integer side, input integer offset, input at_end, input [63:0] expected);
    integer start_edge;
    integer end_edge;
    integer start;
    begin
      wait_book(0);
      wait_book(1);
      start = event_count[side];
      if (!at_end)
        any_tap_down = 1'b1;
      align(CONFIRM_ALIGN);
      start_edge = edge_count + 1;
      end_edge = start_edge + confirm_accept_offset + confirm_length[side];
      fork
        begin
          register_write(24'h000010, {7'd0, side[0], 20'd0, 4'd2}, 2'd0);
          check(accept_edge == start_edge + confirm_accept_offset, "confirm accepted on its edge");
        end
        if (at_end) begin
          wait_edge(end_edge + offset - 1);
          any_tap_down = 1'b1;
        end else begin
          wait_edge(start_edge + confirm_accept_offset + offset);
          any_tap_down = 1'b0;
        end
      join
      wait_events(side, start + 1, 20000, "CLEAR_DONE of the confirm");
      any_tap_down = 1'b0;
      if (logged_arg(side, start) !== expected)
        $display("%t side %0d: CLEAR_DONE %h, expected %h", $realtime, side, logged_arg(side, start), expected);
      check(logged_code(side, start) === `E_CLEAR_DONE && logged_arg(side, start) === expected,
            "CLEAR_DONE of a confirm with a tap down at its bounds");
      $display("%t side %0d: tap down %0s the edge at %0s %0s %0d, CLEAR_DONE %0d", $realtime, side,
               at_end ? "from" : "up to", at_end ? "end" : "acceptance", offset < 0 ? "-" : "+",
               offset < 0 ? -offset : offset, logged_arg(side, start));
    end
  endtask

  // ---------------------------------------------------------------- raising events

  reg [31:0] band_base [0:1];
  integer trial_number = 0;

  // What a raise leaves: the events in the order they must leave, how many of them have left
  // already, and the edge of the last raise
  reg [7:0]  raised_code [0:1];
  reg [63:0] raised_arg [0:1];
  integer    raised_count;
  integer    raised_sent;
  integer    raise_edge;

  // Start what raises the events and return at the falling edge after the edge of the last raise,
  // or before it with early set. The raise edge comes from the stimulus itself: the confirm's length
  // counted from its acceptance, the move's first read on the SRAM pads and its 1,031 cycles, and
  // the edge after the one that first samples band_load_mode low, because the engine registers the
  // mode at its input. The busy outputs are checked against it.
  task automatic raise(input integer kind, input integer side, input early);
    reg [31:0] small_quantity;
    reg [31:0] wide_quantity;
    integer cycles;
    reg [2:0] event_phase;
    begin
      cycles = 0;
      raised_sent = 0;
      event_phase = side == 0 ? 3'd1 : 3'd3;
      case (kind)
        // Confirm, so that the argument differs from the clear after a reset. The tap loss comes
        // in the middle of the confirm.
        KIND_CLEAR, KIND_CLEAR_TAP: begin
          confirm(side, kind == KIND_CLEAR_TAP ? 1000 + 200 : 0, 1'b0, raise_edge);
          wait_edge(raise_edge - 1);
          check(clear_busy[side], "clear busy up to the edge on which it ends");
          if (!early) begin
            @(negedge core_clk);
            check(!clear_busy[side], "clear_busy drops on the edge on which the confirm ends");
          end
          raised_count = 1;
          raised_code[0] = `E_CLEAR_DONE;
          raised_arg[0] = kind == KIND_CLEAR_TAP ? 64'd3 : 64'd1;
        end

        // Load two levels that the move drops, one wider than word 0. With KIND_MOVE_LOADED the
        // side is in band load mode from the command on and leaves it on the edge that ends the move.
        KIND_MOVE, KIND_MOVE_LOADED: begin
          small_quantity = 32'd1000 + trial_number;
          wide_quantity = 32'h0001_2345 + 32'd1000 * trial_number;
          register_write(24'h000013, small_quantity, 2'd0);
          register_write(24'h000014, {7'd0, side[0], 6'd0, MOVE_SYMBOL[9:0], 8'd5}, 2'd0);
          wait_cycles(12);
          register_write(24'h000013, wide_quantity, 2'd0);
          register_write(24'h000014, {7'd0, side[0], 6'd0, MOVE_SYMBOL[9:0], 8'd50}, 2'd0);
          wait_cycles(12);
          register_write(24'h000011, band_base[side] + MOVE_DISTANCE, 2'd0);
          watch_move[side] = 1'b1;
          register_write(24'h000012, {7'd0, side[0], 14'd0, MOVE_SYMBOL[9:0]}, 2'd0);
          band_base[side] = band_base[side] + MOVE_DISTANCE;
          check(move_busy[side], "move busy after the command");
          if (kind == KIND_MOVE_LOADED)
            band_load_mode[side] = 1'b1;
          while (watch_move[side] && cycles < 20000) begin
            @(negedge core_clk);
            cycles = cycles + 1;
          end
          check(!watch_move[side], "first read of the move on the SRAM pads");
          raise_edge = move_read_edge[side] + 1029;
          wait_edge(raise_edge - 2);
          if (kind == KIND_MOVE_LOADED)
            band_load_mode[side] = 1'b0;
          wait_edge(raise_edge - 1);
          check(move_busy[side], "move busy up to its last cycle");
          @(negedge core_clk);
          check(!move_busy[side], "move_busy drops on the edge that ends cycle 1,030 of the move");
          raised_count = 1;
          raised_code[0] = `E_BAND_MOVED;
          raised_arg[0] = {6'd0, MOVE_SYMBOL[9:0], 16'd0, small_quantity + wide_quantity};
          if (kind == KIND_MOVE_LOADED) begin
            raised_count = 2;
            raised_code[1] = `E_BAND_LOADED;
            raised_arg[1] = 64'd0;
          end
        end

        // Leave band load mode so that the raise falls on the edge that ends k = 4. With
        // KIND_LOADED_TWICE, enter it for one cycle and leave it again, so that the second raise
        // falls on the edge that sends the first.
        default: begin
          band_load_mode[side] = 1'b1;
          wait_cycles(12);
          align(3'd3);
          band_load_mode[side] = 1'b0;
          @(negedge core_clk);
          @(negedge core_clk);
          raised_count = 1;
          raised_code[0] = `E_BAND_LOADED;
          raised_arg[0] = 64'd0;
          if (kind == KIND_LOADED_TWICE) begin
            align(event_phase < 3'd2 ? event_phase + 3'd4 : event_phase - 3'd2);
            band_load_mode[side] = 1'b1;
            @(negedge core_clk);
            band_load_mode[side] = 1'b0;
            @(negedge core_clk);
            @(negedge core_clk);
            raised_count = 2;
            raised_sent = 1;
            raised_code[1] = `E_BAND_LOADED;
            raised_arg[1] = 64'd0;
          end
          raise_edge = edge_count;
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------- resets

  // A device reset asserts the core reset with it and releases it one edge later, as in the top level
  task automatic apply_reset(input integer kind);
    begin
      if (kind != RESET_DEVICE_ALONE)
        core_rst = 1'b1;
      if (kind != RESET_CORE)
        device_rst = 1'b1;
      repeat (RESET_CYCLES) @(posedge core_clk);
      device_rst <= 1'b0;
      if (kind == RESET_DEVICE)
        @(posedge core_clk);
      core_rst <= 1'b0;
      @(negedge core_clk);
      if (kind == RESET_DEVICE) begin
        band_base[0] = 32'd0;
        band_base[1] = 32'd0;
      end
    end
  endtask

  // Step to a reset position: count the cycles of the event phase from this one on, and return
  // 1 ns after the falling edge delay cycles later, so that an event logged on that edge is counted
  task automatic step(input integer delay, input [2:0] event_phase, output integer phases);
    integer position;
    begin
      phases = 0;
      position = 0;
      forever begin
        if (slot_phase == event_phase)
          phases = phases + 1;
        if (position >= delay) begin
          #1;
          disable step;
        end
        @(negedge core_clk);
        position = position + 1;
      end
    end
  endtask

  function [8*11-1:0] kind_name(input integer kind);
    case (kind)
      KIND_CLEAR: kind_name = "CLEAR_DONE";
      KIND_MOVE: kind_name = "BAND_MOVED";
      KIND_LOADED: kind_name = "BAND_LOADED";
      KIND_CLEAR_TAP: kind_name = "CLEAR_DONE3";
      KIND_MOVE_LOADED: kind_name = "MOVED+LOAD";
      default: kind_name = "LOADED x2";
    endcase
  endfunction

  function [8*18-1:0] reset_name(input integer kind);
    case (kind)
      RESET_CORE: reset_name = "core";
      RESET_DEVICE: reset_name = "device";
      RESET_DEVICE_ALONE: reset_name = "device alone";
      RESET_CORE_TWICE: reset_name = "core, core";
      default: reset_name = "core, device";
    endcase
  endfunction

  // ---------------------------------------------------------------- one trial

  // Raise the events, reset after delay more falling edges (delay -1 puts the core reset in the
  // cycle before the raise), and check what leaves. With RESET_CORE_TWICE and RESET_CORE_THEN_DEVICE
  // a second reset follows second_delay falling edges after the first ends. Returns last set when
  // the swept reset went in at the phase of the last waiting event, the last cycle before it leaves.
  task automatic trial(input integer kind, input integer side, input integer delay, input integer reset_kind,
                       input integer second_delay, output last);
    integer start;
    integer other_start;
    integer window;
    integer expected;
    integer other;
    integer phases;
    integer sent_before;
    integer index;
    integer later;
    reg [2:0] event_phase;
    reg [2:0] reset_phase;
    reg [2:0] second_phase;
    reg second;
    reg device_last;
    begin
      trial_number = trial_number + 1;
      other = 1 - side;
      event_phase = side == 0 ? 3'd1 : 3'd3;
      second = reset_kind == RESET_CORE_TWICE || reset_kind == RESET_CORE_THEN_DEVICE;
      device_last = reset_kind == RESET_DEVICE || reset_kind == RESET_DEVICE_ALONE || reset_kind == RESET_CORE_THEN_DEVICE;
      wait_book(0);
      wait_book(1);
      start = event_count[side];
      other_start = event_count[other];

      raise(kind, side, delay < 0);
      #1;
      check(event_count[side] == start + raised_sent, "no event before the raise");
      step(delay < 0 ? 0 : delay, event_phase, phases);
      sent_before = delay < 0 ? 0 : raised_sent + phases - (slot_phase == event_phase);
      if (sent_before > raised_count)
        sent_before = raised_count;
      last = slot_phase == event_phase && phases == raised_count - raised_sent;
      if (event_count[side] != start + sent_before)
        $display("%t %0d events left before the reset, expected %0d", $realtime, event_count[side] - start, sent_before);
      check(event_count[side] == start + sent_before, "events wait when the reset asserts");
      reset_phase = slot_phase;
      second_phase = 3'd0;

      apply_reset(second ? RESET_CORE : reset_kind);
      if (second) begin
        step(second_delay, event_phase, phases);
        last = slot_phase == event_phase && phases == 1;
        check(event_count[side] == start + sent_before, "events still wait when the second reset asserts");
        second_phase = slot_phase;
        apply_reset(reset_kind == RESET_CORE_TWICE ? RESET_CORE : RESET_DEVICE);
      end

      // The kept events leave within three slots of the reset's end
      wait_cycles(18);
      window = event_count[side] - start;
      expected = delay < 0 ? 0 : device_last ? sent_before : raised_count;
      if (window != expected)
        $display("%t side %0d: %0d events in the window, expected %0d", $realtime, side, window, expected);
      if (delay < 0)
        check(window == 0, "a confirm cut off on the edge before its end sends no CLEAR_DONE");
      else if (device_last)
        check(window == expected, "a device reset clears the waiting events");
      else
        check(window == expected, "every waiting event kept through a core reset");
      for (index = 0; index < window && index < expected; index = index + 1) begin
        if (logged_code(side, start + index) !== raised_code[index] || logged_arg(side, start + index) !== raised_arg[index])
          $display("%t side %0d: event %h arg %h, expected %h arg %h", $realtime, side, logged_code(side, start + index),
                   logged_arg(side, start + index), raised_code[index], raised_arg[index]);
        check(logged_code(side, start + index) === raised_code[index], "event code kept, in the order raised");
        check(logged_arg(side, start + index) === raised_arg[index], "event argument kept");
      end
      check(event_count[other] == other_start, "no event from the other side");
      start = start + window;

      if (reset_kind == RESET_DEVICE_ALONE) begin
        // No core reset, so no clear starts but the one that leaving band load mode started
        later = kind == KIND_LOADED ? 1 : 0;
        wait_cycles(3000);
        check(event_count[side] == start + later && event_count[other] == other_start,
              "a device reset alone starts no clear");
        if (later == 1)
          check(logged_code(side, start) === `E_CLEAR_DONE && logged_arg(side, start) === 64'd2,
                "the clear after band load mode ends through a device reset alone");
        check(book_valid[0] && book_valid[1], "book valid after a device reset alone");

        // Bring the engines back to a device reset's state, because the band bases of a device
        // reset alone are cleared by the next clear
        start = event_count[side];
        apply_reset(RESET_DEVICE);
      end

      // The clear after the reset gives the only later events
      wait_events(side, start + 1, 20000, "CLEAR_DONE after the reset");
      wait_events(other, other_start + 1, 20000, "CLEAR_DONE after the reset");
      wait_book(0);
      wait_book(1);
      wait_cycles(24);
      check(event_count[side] == start + 1 && event_count[other] == other_start + 1,
            "one CLEAR_DONE a side after the reset and nothing else");
      check(logged_code(side, start) === `E_CLEAR_DONE && logged_arg(side, start) === 64'd2,
            "CLEAR_DONE after the reset reports incomplete");
      check(logged_code(other, other_start) === `E_CLEAR_DONE && logged_arg(other, other_start) === 64'd2,
            "CLEAR_DONE after the reset reports incomplete");

      if (second)
        $display("%t %0s side %0d, core reset at k = %0d, then %0s reset at k = %0d: %0d event%0s in the window (%0d passed, %0d failed so far)",
                 $realtime, kind_name(kind), side, reset_phase, reset_kind == RESET_CORE_TWICE ? "core" : "device",
                 second_phase, window, window == 1 ? "" : "s", passed, failed);
      else
        $display("%t %0s side %0d, %0s reset at k = %0d%0s: %0d event%0s in the window (%0d passed, %0d failed so far)",
                 $realtime, kind_name(kind), side, reset_name(reset_kind), reset_phase,
                 delay < 0 ? ", the cycle before the raise" : "", window, window == 1 ? "" : "s", passed, failed);
    end
  endtask

  // Every reset position from the raise to the phase of the last waiting event
  task automatic every_position(input integer kind, input integer side, input integer reset_kind);
    integer delay;
    reg last;
    begin
      delay = 0;
      last = 1'b0;
      while (!last && delay < 16) begin
        if (reset_kind == RESET_CORE_TWICE || reset_kind == RESET_CORE_THEN_DEVICE)
          trial(kind, side, 0, reset_kind, delay, last);
        else
          trial(kind, side, delay, reset_kind, 0, last);
        delay = delay + 1;
      end
      check(last, "reset reached the event phase");
    end
  endtask

  // ---------------------------------------------------------------- tests

  integer side;
  integer kind;
  integer held;
  integer reset_kind;
  reg cut_last;

  initial begin
    for (side = 0; side < 2; side = side + 1) begin
      event_count[side] = 0;
      sweep_timer[side] = 0;
      band_base[side] = 32'd0;
      watch_move[side] = 1'b0;
      move_read_edge[side] = 0;
    end

    // Power-up
    $display("power-up clear");
    repeat (10) @(posedge core_clk);
    model_checking = 1'b1;
    @(posedge core_clk);
    core_rst <= 1'b0;
    device_rst <= 1'b0;
    wait_events(0, 1, 20000, "power-up CLEAR_DONE");
    wait_events(1, 1, 20000, "power-up CLEAR_DONE");
    check(logged_code(0, 0) === `E_CLEAR_DONE && logged_arg(0, 0) === 64'd2, "power-up CLEAR_DONE reports incomplete");
    check(logged_code(1, 0) === `E_CLEAR_DONE && logged_arg(1, 0) === 64'd2, "power-up CLEAR_DONE reports incomplete");

    $display("confirm length");
    measure_confirm(0);
    measure_confirm(1);

    // A tap loss from the confirm's acceptance to its end makes it report 3
    $display("tap losses at the bounds of a confirm");
    for (side = 0; side < 2; side = side + 1) begin
      tap_bound(side, -1, 1'b0, 64'd1);
      tap_bound(side, 0, 1'b0, 64'd3);
      tap_bound(side, 0, 1'b1, 64'd3);
      tap_bound(side, 1, 1'b1, 64'd1);
    end

    // A tap already down at the acceptance, or down at the end, makes it report 3
    $display("tap down at the bounds of a confirm");
    for (side = 0; side < 2; side = side + 1) begin
      tap_state_bound(side, -2, 1'b0, 64'd1);
      tap_state_bound(side, -1, 1'b0, 64'd3);
      tap_state_bound(side, 200, 1'b0, 64'd3);
      tap_state_bound(side, -1, 1'b1, 64'd3);
      tap_state_bound(side, 0, 1'b1, 64'd1);
    end

    for (held = 0; held < 2; held = held + 1) begin
      hold_phase = held;
      $display("slot counter %0s in a core reset", held ? "held at k = 0" : "running");
      for (kind = KIND_CLEAR; kind <= KIND_LOADED_TWICE; kind = kind + 1) begin
        for (side = 0; side < 2; side = side + 1) begin
          every_position(kind, side, RESET_CORE);
          every_position(kind, side, RESET_DEVICE);
        end
      end
    end

    // The rest with the slot counter held, as in the top level
    $display("a core reset on the edge before a confirm ends");
    for (kind = KIND_CLEAR; kind <= KIND_CLEAR_TAP; kind = kind + 3)
      for (side = 0; side < 2; side = side + 1)
        trial(kind, side, -1, RESET_CORE, 0, cut_last);

    $display("a device reset without a core reset");
    for (kind = KIND_CLEAR; kind <= KIND_LOADED; kind = kind + 1)
      for (side = 0; side < 2; side = side + 1)
        every_position(kind, side, RESET_DEVICE_ALONE);

    $display("a second reset while a kept event waits");
    for (reset_kind = RESET_CORE_TWICE; reset_kind <= RESET_CORE_THEN_DEVICE; reset_kind = reset_kind + 1)
      for (kind = KIND_CLEAR; kind <= KIND_MOVE_LOADED; kind = kind + 1)
        for (side = 0; side < 2; side = side + 1)
          every_position(kind, side, reset_kind);

    check(bid_sram.errors == 0, "bid SRAM saw no timing error or contention");
    check(ask_sram.errors == 0, "ask SRAM saw no timing error or contention");
    $display("%0d trials", trial_number);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // Stop a run that hangs
  initial begin
    #(200_000_000);
    $display("time-out");
    failed = failed + 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
