// Book engine unit testbench
`timescale 1ns/1ps
`include "hoga_defs.vh"

module book_tb;

  localparam integer CLEAR_SYMBOLS = 4;
  localparam integer LEVELS = CLEAR_SYMBOLS * 256;
  localparam real HALF_PERIOD = 6.6667;

  reg core_clk = 1'b0;
  reg core_rst = 1'b1;
  reg device_rst = 1'b1;
  always #(HALF_PERIOD) core_clk = ~core_clk;

  // Slot counter, as the merge keeps it
  reg [2:0] slot_phase = 3'd0;
  always @(posedge core_clk)
    slot_phase <= (slot_phase == 3'd5) ? 3'd0 : slot_phase + 3'd1;
  wire slot_start = slot_phase == 3'd0;

  integer passed = 0;
  integer failed = 0;
  integer slot_number = 0;

  // Every task is automatic. Icarus runs the calls of a static task made by two processes in
  // one time step with the arguments of the last call, and the two branches of a fork that call
  // one static task share its variables.
  task automatic check(input condition, input [8*80-1:0] what);
    begin
      if (condition)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("%t FAIL %0s", $realtime, what);
      end
    end
  endtask

  // ---------------------------------------------------------------- DUT

  reg  [2:0]  req_op [0:1];
  reg  [9:0]  req_symbol [0:1];
  reg  [7:0]  req_tick [0:1];
  reg  [31:0] req_quantity [0:1];
  wire [2:0]  next_req_op [0:1];
  wire [9:0]  next_req_symbol;
  wire [7:0]  next_req_tick;
  reg  [15:0] lookup_symbol = 16'd0;
  reg  [31:0] lookup_price = 32'd0;
  reg         hold_granted = 1'b0;
  reg  [1:0]  sweep_done = 2'b00;
  reg         tap_down_pulse = 1'b0;
  reg         any_tap_down = 1'b0;
  reg  [1:0]  band_load_mode = 2'b00;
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
        .req_quantity(req_quantity[side_index]),
        .next_req_op(next_req_op[side_index]), .next_req_symbol(next_req_symbol), .next_req_tick(next_req_tick),
        .res_quantity(res_quantity[side_index]), .res_pos_status(res_pos_status[side_index]),
        .lookup_symbol(lookup_symbol), .lookup_price(lookup_price),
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
  wire [31:0] creg_rdata_any = creg_rdata[0] | creg_rdata[1];
  wire [1:0] creg_error_any = creg_error[0] | creg_error[1];

  // ---------------------------------------------------------------- reference book

  reg [31:0] ref_quantity [0:2*LEVELS-1];
  reg        ref_clamped [0:2*LEVELS-1];
  reg        ref_incomplete [0:2*LEVELS-1];
  reg        ref_parity_bad [0:2*LEVELS-1];
  reg [31:0] ref_base [0:2047];
  reg        ref_book_incomplete [0:1];
  reg        ref_confirm [0:1];
  reg        ref_confirm_command [0:1];
  integer    ref_updates [0:1];
  integer    ref_clamps [0:1];
  integer    ref_moves [0:1];
  reg [31:0] ref_dropped [0:1];
  integer    ref_parity_errors [0:1];
  integer    ref_clears [0:1];
  integer    last_write_slot [0:1];
  integer    last_write_level [0:1];

  integer clear_events [0:1];
  integer move_events [0:1];
  integer loaded_events [0:1];
  reg [63:0] last_move_arg [0:1];
  reg [63:0] last_clear_arg [0:1];
  integer level_op_open [0:1];
  integer status_seen [0:7];
  integer forwarded_updates = 0;
  reg [31:0] expected_move_base [0:1];

  function integer level_index(input integer side, input integer symbol, input integer tick);
    level_index = side * LEVELS + symbol * 256 + tick;
  endfunction

  function [31:0] price_of(input integer side, input integer symbol, input integer tick);
    price_of = ref_base[side * 1024 + symbol] + tick;
  endfunction

  task automatic reference_reset;
    integer i;
    begin
      for (i = 0; i < 2 * LEVELS; i = i + 1) begin
        ref_quantity[i] = 32'd0;
        ref_clamped[i] = 1'b0;
        ref_incomplete[i] = 1'b0;
        ref_parity_bad[i] = 1'b0;
      end
    end
  endtask

  task automatic reference_clear(input integer side);
    integer i;
    begin
      for (i = side * LEVELS; i < (side + 1) * LEVELS; i = i + 1) begin
        ref_quantity[i] = 32'd0;
        ref_clamped[i] = 1'b0;
        ref_incomplete[i] = 1'b0;
        ref_parity_bad[i] = 1'b0;
      end
    end
  endtask

  // Expected result of one update, applied in slot order
  task automatic reference_update(input integer side, input [2:0] op, input integer level, input [31:0] quantity,
                        input integer slot, output [31:0] prior, output [2:0] status);
    reg forwarded;
    reg [32:0] sum;
    reg [31:0] after;
    begin
      forwarded = last_write_slot[side] == slot - 1 && last_write_level[side] == level;
      if (forwarded)
        forwarded_updates = forwarded_updates + 1;
      prior = ref_quantity[level];
      if (ref_parity_bad[level] && !forwarded)
        status = `P_PARITY;
      else
        status = {1'b0, ref_clamped[level], ref_incomplete[level] | ref_book_incomplete[side]};
      if (status == `P_PARITY && op != `B_LOAD)
        ref_parity_errors[side] = ref_parity_errors[side] + 1;
      case (op)
        `B_ADD: begin
          sum = {1'b0, prior} + {1'b0, quantity};
          after = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
          ref_quantity[level] = after;
          ref_clamped[level] = ref_clamped[level] && after != 0;
          ref_updates[side] = ref_updates[side] + 1;
        end
        `B_SUB: begin
          if (quantity > prior) begin
            ref_quantity[level] = 32'd0;
            ref_clamped[level] = 1'b1;
            ref_clamps[side] = ref_clamps[side] + 1;
          end else begin
            ref_quantity[level] = prior - quantity;
            ref_clamped[level] = ref_clamped[level] && (prior - quantity) != 0;
          end
          ref_updates[side] = ref_updates[side] + 1;
        end
        `B_LOAD: begin
          ref_quantity[level] = quantity;
          ref_clamped[level] = 1'b0;
          ref_incomplete[level] = 1'b0;
        end
        default: ;
      endcase
      if (op == `B_ADD || op == `B_SUB || op == `B_LOAD) begin
        ref_parity_bad[level] = 1'b0;
        last_write_slot[side] = slot;
        last_write_level[side] = level;
      end
    end
  endtask

  // Band move in the reference, returns the dropped quantity
  task automatic reference_move(input integer side, input integer symbol, input [31:0] new_base, output [47:0] dropped);
    reg [31:0] old_quantity [0:255];
    reg        old_clamped [0:255];
    reg        old_incomplete [0:255];
    reg        old_parity [0:255];
    reg [31:0] distance;
    integer tick;
    integer source;
    integer shift;
    integer base_index;
    reg far;
    begin
      base_index = level_index(side, symbol, 0);
      for (tick = 0; tick < 256; tick = tick + 1) begin
        old_quantity[tick] = ref_quantity[base_index + tick];
        old_clamped[tick] = ref_clamped[base_index + tick];
        old_incomplete[tick] = ref_incomplete[base_index + tick];
        old_parity[tick] = ref_parity_bad[base_index + tick];
      end
      distance = new_base - ref_base[side * 1024 + symbol];
      far = !($signed(distance) > -256 && $signed(distance) < 256);
      shift = $signed(distance);
      dropped = 48'd0;
      for (tick = 0; tick < 256; tick = tick + 1) begin
        source = tick + shift;
        if (!far && source >= 0 && source <= 255) begin
          ref_quantity[base_index + tick] = old_quantity[source];
          ref_clamped[base_index + tick] = old_clamped[source];
          ref_incomplete[base_index + tick] = old_incomplete[source];
          ref_parity_bad[base_index + tick] = old_parity[source];
        end else begin
          ref_quantity[base_index + tick] = 32'd0;
          ref_clamped[base_index + tick] = 1'b0;
          ref_incomplete[base_index + tick] = 1'b1;
          ref_parity_bad[base_index + tick] = 1'b0;
        end
        if (far || tick - shift < 0 || tick - shift > 255)
          dropped = dropped + old_quantity[tick];
      end
      ref_base[side * 1024 + symbol] = new_base;
      ref_moves[side] = ref_moves[side] + 1;
      ref_dropped[side] = ref_dropped[side] + dropped[31:0];
    end
  endtask

  // ---------------------------------------------------------------- merge, session and book stages

  localparam integer QUEUE = 4096;
  reg        queue_message [0:QUEUE-1];
  reg        queue_side [0:QUEUE-1];
  reg [2:0]  queue_op [0:QUEUE-1];
  reg [15:0] queue_symbol [0:QUEUE-1];
  reg [31:0] queue_price [0:QUEUE-1];
  reg [31:0] queue_quantity [0:QUEUE-1];
  integer queue_head = 0;
  integer queue_tail = 0;

  reg        merge_valid = 1'b0;
  reg        merge_side = 1'b0;
  reg [2:0]  merge_op = 3'd0;
  reg [15:0] merge_symbol = 16'd0;
  reg [31:0] merge_price = 32'd0;
  reg [31:0] merge_quantity = 32'd0;

  reg        session_valid = 1'b0;
  reg        session_side = 1'b0;
  reg [2:0]  session_op = 3'd0;
  reg [15:0] session_symbol = 16'd0;
  reg [31:0] session_price = 32'd0;
  reg [31:0] session_quantity = 32'd0;
  reg [2:0]  session_book_op = 3'd0;
  reg [7:0]  session_tick = 8'd0;

  reg        book_stage_valid = 1'b0;
  reg        book_stage_side = 1'b0;
  reg [2:0]  book_stage_op = 3'd0;
  reg [15:0] book_stage_symbol = 16'd0;
  reg [7:0]  book_stage_tick = 8'd0;
  reg [31:0] book_stage_quantity = 32'd0;

  reg        expect_valid [0:1];
  reg [31:0] expect_quantity [0:1];
  reg [2:0]  expect_status [0:1];
  reg        expect_skip [0:1];
  reg        slot_book_valid [0:1];
  integer    reset_slot = -10;
  integer    results_checked = 0;

  task automatic send(input side, input [2:0] op, input integer symbol, input [31:0] price, input [31:0] quantity);
    begin
      queue_message[queue_tail % QUEUE] = 1'b1;
      queue_side[queue_tail % QUEUE] = side;
      queue_op[queue_tail % QUEUE] = op;
      queue_symbol[queue_tail % QUEUE] = symbol;
      queue_price[queue_tail % QUEUE] = price;
      queue_quantity[queue_tail % QUEUE] = quantity;
      queue_tail = queue_tail + 1;
    end
  endtask

  task automatic send_tick(input side, input [2:0] op, input integer symbol, input integer tick, input [31:0] quantity);
    begin
      send(side, op, symbol, price_of(side, symbol, tick), quantity);
    end
  endtask

  task automatic spare(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        queue_message[queue_tail % QUEUE] = 1'b0;
        queue_tail = queue_tail + 1;
      end
    end
  endtask

  wire any_hold = hold_request[0] | hold_request[1];

  // The session's request of the next slot, as the engines see it at k = 5
  assign next_req_op[0] = (session_valid && session_side == 1'b0) ? session_book_op : `B_NONE;
  assign next_req_op[1] = (session_valid && session_side == 1'b1) ? session_book_op : `B_NONE;
  assign next_req_symbol = session_symbol[9:0];
  assign next_req_tick = session_tick;

  // Stage moves at the edge that starts k = 0
  always @(posedge core_clk) begin
    if (slot_phase == 3'd5) begin
      slot_number <= slot_number + 1;

      // Book stage
      book_stage_valid <= session_valid && session_book_op != `B_NONE;
      book_stage_side <= session_side;
      book_stage_op <= session_book_op;
      book_stage_symbol <= session_symbol;
      book_stage_tick <= session_tick;
      book_stage_quantity <= session_quantity;
      req_op[0] <= (session_valid && session_side == 1'b0) ? session_book_op : `B_NONE;
      req_op[1] <= (session_valid && session_side == 1'b1) ? session_book_op : `B_NONE;
      req_symbol[0] <= session_symbol[9:0];
      req_symbol[1] <= session_symbol[9:0];
      req_tick[0] <= session_tick;
      req_tick[1] <= session_tick;
      req_quantity[0] <= session_quantity;
      req_quantity[1] <= session_quantity;

      // Session stage
      session_valid <= merge_valid;
      session_side <= merge_side;
      session_op <= merge_op;
      session_symbol <= merge_symbol;
      session_price <= merge_price;
      session_quantity <= merge_quantity;

      // Merge stage, held for a band move
      merge_valid <= 1'b0;
      if (hold_granted) begin
        if (!any_hold)
          hold_granted <= 1'b0;
      end else if (any_hold && (queue_head == queue_tail || !queue_message[queue_head % QUEUE])) begin
        hold_granted <= 1'b1;
        if (queue_head != queue_tail)
          queue_head <= queue_head + 1;
      end else if (queue_head != queue_tail) begin
        queue_head <= queue_head + 1;
        merge_valid <= queue_message[queue_head % QUEUE];
        merge_side <= queue_side[queue_head % QUEUE];
        merge_op <= queue_op[queue_head % QUEUE];
        merge_symbol <= queue_symbol[queue_head % QUEUE];
        merge_price <= queue_price[queue_head % QUEUE];
        merge_quantity <= queue_quantity[queue_head % QUEUE];
        lookup_symbol <= queue_symbol[queue_head % QUEUE];
        lookup_price <= queue_price[queue_head % QUEUE];
      end
    end
  end

  // Session decision, reference step and result check, on the falling edge
  always @(negedge core_clk) begin : slot_work
    reg [31:0] prior;
    reg [2:0] status;
    reg [31:0] offset;
    reg expect_ok;
    reg expect_in_band;
    integer side;
    if (slot_phase == 3'd1) begin
      slot_book_valid[0] = book_valid[0];
      slot_book_valid[1] = book_valid[1];
      session_book_op = `B_NONE;
      session_tick = 8'd0;
      if (session_valid) begin
        offset = session_price - ref_base[session_side * 1024 + session_symbol[9:0]];
        expect_ok = session_symbol < 16'd1024;
        expect_in_band = offset < 32'd256;
        if (slot_number - reset_slot >= 3) begin
          check(band_symbol_ok[session_side] == expect_ok, "band lookup symbol");
          if (expect_ok) begin
            check(band_in_band[session_side] == expect_in_band, "band lookup in band");
            if (expect_in_band)
              check(band_tick[session_side] == offset[7:0], "band lookup tick");
          end
        end
        if (band_symbol_ok[session_side] && band_in_band[session_side] && session_symbol < CLEAR_SYMBOLS) begin
          session_book_op = session_op;
          session_tick = band_tick[session_side];
        end
      end
    end

    if (slot_phase == 3'd2) begin
      for (side = 0; side < 2; side = side + 1) begin
        if (expect_valid[side] && !expect_skip[side] && slot_number - reset_slot >= 3) begin
          results_checked = results_checked + 1;
          if (res_quantity[side] !== expect_quantity[side] || res_pos_status[side] !== expect_status[side])
            $display("%t side %0d slot %0d: result %0d/%0d, expected %0d/%0d", $realtime, side,
                     slot_number - 1, res_quantity[side], res_pos_status[side],
                     expect_quantity[side], expect_status[side]);
          check(res_quantity[side] === expect_quantity[side], "result quantity");
          check(res_pos_status[side] === expect_status[side], "result position status");
        end
      end
    end

    if (slot_phase == 3'd5) begin
      for (side = 0; side < 2; side = side + 1) begin
        expect_valid[side] = 1'b1;
        expect_skip[side] = slot_number - reset_slot < 3 ||
                            (level_op_open[side] != 0 && !(book_stage_valid && book_stage_side == side));
        if (!slot_book_valid[side]) begin
          expect_quantity[side] = 32'd0;
          expect_status[side] = `P_NOT_VALID;
          if (book_stage_valid && book_stage_side == side)
            status_seen[`P_NOT_VALID] = status_seen[`P_NOT_VALID] + 1;
        end else if (!(book_stage_valid && book_stage_side == side)) begin
          expect_quantity[side] = 32'd0;
          expect_status[side] = `P_EXACT;
        end else begin
          reference_update(side, book_stage_op,
                           level_index(side, book_stage_symbol, book_stage_tick),
                           book_stage_quantity, slot_number, prior, status);
          expect_quantity[side] = prior;
          expect_status[side] = status;
          status_seen[status] = status_seen[status] + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- events

  always @(negedge core_clk) begin : event_watch
    reg [47:0] dropped;
    integer side;
    integer address;
    integer bad;
    check(!(evt_valid[0] && evt_valid[1]), "events of both sides apart");
    for (side = 0; side < 2; side = side + 1) begin
      if (evt_valid[side]) begin
        check(evt_unit[side] == side, "event unit");
        case (evt_code[side])
          `E_CLEAR_DONE: begin
            $display("%t side %0d CLEAR_DONE confirm %0d", $realtime, side, evt_arg[side][0]);
            check(evt_arg[side] == {62'd0, !ref_confirm[side], ref_confirm_command[side]}, "clear confirm and incomplete flags");
            last_clear_arg[side] = evt_arg[side];
            bad = 0;
            for (address = 0; address < CLEAR_SYMBOLS * 512; address = address + 1) begin
              if (side == 0 && bid_sram.memory[address] !== 18'd0) bad = bad + 1;
              if (side == 1 && ask_sram.memory[address] !== 18'd0) bad = bad + 1;
            end
            check(bad == 0, "clear leaves every word zero");
            reference_clear(side);
            ref_book_incomplete[side] = !ref_confirm[side];
            ref_confirm[side] = 1'b0;
            ref_confirm_command[side] = 1'b0;
            ref_clears[side] = ref_clears[side] + 1;
            clear_events[side] = clear_events[side] + 1;
          end
          `E_BAND_MOVED: begin
            $display("%t side %0d BAND_MOVED symbol %0d dropped %0d", $realtime, side,
                     evt_arg[side][63:48], evt_arg[side][47:0]);
            reference_move(side, evt_arg[side][57:48], expected_move_base[side], dropped);
            check(evt_arg[side][47:0] == dropped, "dropped quantity in the event");
            last_move_arg[side] = evt_arg[side];
            move_events[side] = move_events[side] + 1;
          end
          `E_BAND_LOADED: begin
            $display("%t side %0d BAND_LOADED", $realtime, side);
            check(evt_arg[side] == 64'd0, "band loaded argument");
            loaded_events[side] = loaded_events[side] + 1;
          end
          default: check(1'b0, "known event code");
        endcase
      end
    end
  end

  // Sweep of the in-book flags, answered some time after the request
  integer sweep_timer [0:1];
  always @(posedge core_clk) begin : sweep_stub
    integer side;
    for (side = 0; side < 2; side = side + 1) begin
      if (!sweep_request[side]) begin
        sweep_done[side] <= 1'b0;
        sweep_timer[side] = 0;
      end else begin
        sweep_timer[side] = sweep_timer[side] + 1;
        if (sweep_timer[side] > (side == 0 ? 300 : 3000))
          sweep_done[side] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- register access

  reg [31:0] read_data;
  reg [1:0]  read_error;

  task automatic register_access(input write, input [23:0] address, input [31:0] data);
    integer cycles;
    begin
      @(posedge core_clk);
      creg_valid <= 1'b1;
      creg_write <= write;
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
      read_data = creg_rdata_any;
      read_error = creg_error_any;
      @(posedge core_clk);
      creg_valid <= 1'b0;
      @(negedge core_clk);
      check(!creg_done_any, "one-cycle register answer");
    end
  endtask

  task automatic register_write(input [23:0] address, input [31:0] data, input [1:0] expected_error);
    begin
      register_access(1'b1, address, data);
      if (read_error !== expected_error)
        $display("%t write %h: error %0d, expected %0d", $realtime, address, read_error, expected_error);
      check(read_error === expected_error, "register write status");
    end
  endtask

  task automatic register_read(input [23:0] address, input [1:0] expected_error);
    begin
      register_access(1'b0, address, 32'd0);
      if (read_error !== expected_error)
        $display("%t read %h: error %0d, expected %0d", $realtime, address, read_error, expected_error);
      check(read_error === expected_error, "register read status");
    end
  endtask

  task automatic register_expect(input [23:0] address, input [31:0] expected, input [8*80-1:0] what);
    begin
      register_read(address, 2'd0);
      if (read_data !== expected)
        $display("%t read %h: %h, expected %h", $realtime, address, read_data, expected);
      check(read_data === expected, what);
    end
  endtask

  task automatic book_command(input integer side, input integer command, input [1:0] expected_error);
    begin
      register_write(24'h000010, {7'd0, side[0], 20'd0, command[3:0]}, expected_error);
      if (expected_error == 2'd0) begin
        ref_confirm[side] = command == 2 && !any_tap_down;
        ref_confirm_command[side] = command == 2;
      end
    end
  endtask

  task automatic band_base_write(input integer side, input integer symbol, input [31:0] base, input [1:0] expected_error);
    begin
      register_write(24'h020000 + 24'h400 * side + symbol, base, expected_error);
      if (expected_error == 2'd0)
        ref_base[side * 1024 + symbol] = base;
    end
  endtask

  task automatic level_load(input integer side, input integer symbol, input integer tick, input [31:0] value);
    begin
      register_write(24'h000013, value, 2'd0);
      level_op_open[side] = level_op_open[side] + 1;
      register_write(24'h000014, {7'd0, side[0], 6'd0, symbol[9:0], tick[7:0]}, 2'd0);
      // The load took the slot that is running now
      ref_quantity[level_index(side, symbol, tick)] = value;
      ref_clamped[level_index(side, symbol, tick)] = 1'b0;
      ref_incomplete[level_index(side, symbol, tick)] = 1'b0;
      ref_parity_bad[level_index(side, symbol, tick)] = 1'b0;
      last_write_slot[side] = slot_number;
      last_write_level[side] = level_index(side, symbol, tick);
      wait_slots(2);
      level_op_open[side] = level_op_open[side] - 1;
    end
  endtask

  task automatic level_read(input integer side, input integer symbol, input integer tick);
    integer level;
    reg forwarded;
    begin
      level = level_index(side, symbol, tick);
      level_op_open[side] = level_op_open[side] + 1;
      register_write(24'h000015, {7'd0, side[0], 6'd0, symbol[9:0], tick[7:0]}, 2'd0);
      // The read took the slot before this one
      forwarded = last_write_slot[side] == slot_number - 2 && last_write_level[side] == level;
      register_expect(24'h000016, ref_quantity[level], "LEVEL_QUANTITY");
      register_expect(24'h000017, {1'b1, 28'd0, ref_parity_bad[level] && !forwarded, ref_incomplete[level],
                                   ref_clamped[level]}, "LEVEL_STATUS");
      if (ref_parity_bad[level] && !forwarded)
        ref_parity_errors[side] = ref_parity_errors[side] + 1;
      wait_slots(1);
      level_op_open[side] = level_op_open[side] - 1;
    end
  endtask

  task automatic move_band(input integer side, input integer symbol, input [31:0] new_base);
    integer events;
    begin
      events = move_events[side];
      register_write(24'h000011, new_base, 2'd0);
      expected_move_base[side] = new_base;
      register_write(24'h000012, {7'd0, side[0], 14'd0, symbol[9:0]}, 2'd0);
    end
  endtask

  task automatic wait_move(input integer side, input integer events);
    integer cycles;
    begin
      cycles = 0;
      while (move_events[side] == events && cycles < 20000) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      check(cycles < 20000, "band move finishes");
    end
  endtask

  task automatic wait_clear(input integer side, input integer events);
    integer cycles;
    begin
      cycles = 0;
      while (clear_events[side] == events && cycles < 20000) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      check(cycles < 20000, "clear finishes");
      while (!book_valid[side] && !band_load_mode[side] && cycles < 20000) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
    end
  endtask

  task automatic wait_slots(input integer count);
    integer target;
    begin
      target = slot_number + count;
      while (slot_number < target)
        @(negedge core_clk);
    end
  endtask

  // Wait until every queued message has been checked
  task automatic drain;
    begin
      while (queue_head != queue_tail)
        @(negedge core_clk);
      wait_slots(5);
    end
  endtask

  task automatic corrupt(input integer side, input integer symbol, input integer tick, input integer word, input integer position);
    integer level;
    begin
      level = level_index(side, symbol, tick);
      if (side == 0)
        bid_sram.flip({symbol[9:0], tick[7:0], word[0]}, position);
      else
        ask_sram.flip({symbol[9:0], tick[7:0], word[0]}, position);
      if (word == 0)
        ref_quantity[level] = ref_quantity[level] ^ (32'd1 << position);
      else if (position < 14)
        ref_quantity[level] = ref_quantity[level] ^ (32'd1 << (position + 18));
      else if (position == 14)
        ref_clamped[level] = !ref_clamped[level];
      else if (position == 15)
        ref_incomplete[level] = !ref_incomplete[level];
      ref_parity_bad[level] = !ref_parity_bad[level];
    end
  endtask

  task automatic tap_down;
    begin
      while (slot_phase != 3'd1) @(negedge core_clk);
      tap_down_pulse = 1'b1;
      ref_book_incomplete[0] = 1'b1;
      ref_book_incomplete[1] = 1'b1;
      ref_confirm[0] = 1'b0;
      ref_confirm[1] = 1'b0;
      @(negedge core_clk);
      tap_down_pulse = 1'b0;
    end
  endtask

  // A tap lost as the liveness unit reports it: the pulse, then the tap state down 12 cycles later
  task automatic tap_lost;
    begin
      tap_down;
      repeat (12) @(negedge core_clk);
      any_tap_down = 1'b1;
    end
  endtask

  // Compare both SRAMs with the reference once the pipeline is empty
  task automatic compare_sram;
    integer side;
    integer level;
    integer bad;
    reg [17:0] word0;
    reg [17:0] word1;
    reg [35:0] expected;
    begin
      bad = 0;
      for (side = 0; side < 2; side = side + 1) begin
        for (level = 0; level < LEVELS; level = level + 1) begin
          word0 = side == 0 ? bid_sram.memory[2 * level] : ask_sram.memory[2 * level];
          word1 = side == 0 ? bid_sram.memory[2 * level + 1] : ask_sram.memory[2 * level + 1];
          expected[31:0] = ref_quantity[side * LEVELS + level];
          expected[32] = ref_clamped[side * LEVELS + level];
          expected[33] = ref_incomplete[side * LEVELS + level];
          expected[34] = 1'b0;
          expected[35] = ^expected[34:0];
          if (ref_parity_bad[side * LEVELS + level])
            expected[35] = ~expected[35];
          if ({word1, word0} !== expected) begin
            if (bad < 5)
              $display("side %0d level %0d: sram %h, expected %h", side, level, {word1, word0}, expected);
            bad = bad + 1;
          end
        end
      end
      check(bad == 0, "SRAM contents match the reference");
    end
  endtask

  task automatic compare_counters;
    integer side;
    begin
      for (side = 0; side < 2; side = side + 1) begin
        register_expect(24'h000300 + 16 * side, ref_updates[side], "updates counter");
        register_expect(24'h000301 + 16 * side, ref_clamps[side], "clamps counter");
        register_expect(24'h000302 + 16 * side, ref_moves[side], "moves counter");
        register_expect(24'h000303 + 16 * side, ref_dropped[side], "dropped_quantity counter");
        register_expect(24'h000304 + 16 * side, ref_parity_errors[side], "parity_errors counter");
        register_expect(24'h000305 + 16 * side, ref_clears[side], "clears counter");
      end
    end
  endtask

  // ---------------------------------------------------------------- tests

  integer side;
  integer spacing;
  integer pair;
  integer i;
  integer events;
  integer start_checks;
  integer reads_before;
  reg [2:0] first_op;
  reg [2:0] second_op;
  reg [31:0] base;
  reg [31:0] random_state;

  function [31:0] next_random(input [31:0] state);
    next_random = state * 32'd1664525 + 32'd1013904223;
  endfunction

  task automatic section(input [8*60-1:0] name);
    begin
      $display("%t == %0s (%0d passed, %0d failed so far)", $realtime, name, passed, failed);
    end
  endtask

  initial begin
    for (side = 0; side < 2; side = side + 1) begin
      req_op[side] = `B_NONE;
      req_symbol[side] = 10'd0;
      req_tick[side] = 8'd0;
      req_quantity[side] = 32'd0;
      expect_valid[side] = 1'b0;
      expect_skip[side] = 1'b1;
      slot_book_valid[side] = 1'b0;
      ref_book_incomplete[side] = 1'b1;
      ref_confirm[side] = 1'b0;
      ref_confirm_command[side] = 1'b0;
      ref_updates[side] = 0;
      ref_clamps[side] = 0;
      ref_moves[side] = 0;
      ref_dropped[side] = 32'd0;
      ref_parity_errors[side] = 0;
      ref_clears[side] = 0;
      last_write_slot[side] = -10;
      last_write_level[side] = -1;
      clear_events[side] = 0;
      move_events[side] = 0;
      loaded_events[side] = 0;
      level_op_open[side] = 0;
      sweep_timer[side] = 0;
      expected_move_base[side] = 32'd0;
      last_clear_arg[side] = 64'd0;
    end
    for (i = 0; i < 2048; i = i + 1)
      ref_base[i] = 32'd0;
    for (i = 0; i < 8; i = i + 1)
      status_seen[i] = 0;
    reference_reset;
    random_state = 32'd12345;

    // Power-up
    section("power-up clear");
    repeat (10) @(posedge core_clk);
    model_checking = 1'b1;
    @(posedge core_clk);
    core_rst <= 1'b0;
    device_rst <= 1'b0;
    reset_slot = slot_number;
    @(negedge core_clk);
    check(!book_valid[0] && !book_valid[1], "book not valid during the power-up clear");
    check(clear_busy[0] && clear_busy[1], "clear busy at power-up");
    wait_clear(0, 0);
    wait_clear(1, 0);
    check(book_valid[0] && book_valid[1], "book valid after the power-up clear");
    check(book_incomplete[0] && book_incomplete[1], "book incomplete after the power-up clear");

    // Registers
    section("register decode");
    register_write(24'h000011, 32'h1234_5678, 2'd0);
    register_expect(24'h000011, 32'h1234_5678, "MOVE_BASE reads back");
    check(sides[1].engine.move_base_stage == 32'h1234_5678, "MOVE_BASE staged in both engines");
    register_write(24'h000013, 32'h0000_0777, 2'd0);
    register_expect(24'h000013, 32'h0000_0777, "LEVEL_VALUE reads back");
    check(sides[1].engine.level_value_stage == 32'h0000_0777, "LEVEL_VALUE staged in both engines");
    register_read(24'h000010, 2'd1);
    register_read(24'h000012, 2'd1);
    register_read(24'h000014, 2'd1);
    register_read(24'h000015, 2'd1);
    register_write(24'h000016, 32'd0, 2'd1);
    register_write(24'h000300, 32'd0, 2'd1);
    register_read(24'h000306, 2'd1);
    register_read(24'h00031F, 2'd1);
    book_command(0, 5, 2'd1);
    book_command(1, 0, 2'd1);
    band_base_write(0, 2, 32'd500, 2'd1);
    band_base_write(1, 2, 32'd500, 2'd1);

    // Band bases through band load mode
    section("band load mode");
    band_load_mode = 2'b11;
    wait_slots(2);
    check(!book_valid[0] && !book_valid[1], "book not valid in band load mode");
    for (i = 0; i < CLEAR_SYMBOLS; i = i + 1) begin
      band_base_write(0, i, 32'd10000 * (i + 1), 2'd0);
      band_base_write(1, i, 32'd20000 * (i + 1) + 7, 2'd0);
    end
    band_base_write(0, 1023, 32'hFFFF_FF80, 2'd0);
    register_expect(24'h020001, 32'd20000, "BAND_BASE bid symbol 1");
    register_expect(24'h020402, 32'd60007, "BAND_BASE ask symbol 2");
    register_expect(24'h0203FF, 32'hFFFF_FF80, "BAND_BASE bid symbol 1023");
    level_op_open[0] = 1;
    register_write(24'h000015, 32'h0000_0000, 2'd2);
    level_op_open[0] = 0;
    events = loaded_events[0];
    band_load_mode = 2'b00;
    wait_slots(2);
    check(loaded_events[0] == events + 1 && loaded_events[1] == 1, "BAND_LOADED on leaving band load mode");
    wait_clear(0, 1);
    wait_clear(1, 1);
    check(book_incomplete[0] && book_incomplete[1], "incomplete after the clear that follows band loading");

    // Confirm both books
    section("confirm");
    book_command(0, 2, 2'd0);
    book_command(1, 2, 2'd0);
    wait_clear(0, 2);
    wait_clear(1, 2);
    check(!book_incomplete[0] && !book_incomplete[1], "complete after a confirm");

    // Lookups of every kind
    section("band lookups");
    send(0, `B_READ, 1, 32'd20000 + 32'd255, 0);
    send(0, `B_READ, 1, 32'd20000 + 32'd256, 0);
    send(0, `B_READ, 1, 32'd19999, 0);
    send(1, `B_READ, 2, 32'd60007, 0);
    send(0, `B_READ, 1024 + 1, 32'd20000, 0);
    send(0, `B_READ, 16'hFFFF, 32'd20000, 0);
    send(0, `B_READ, 1023, 32'h0000_0010, 0);
    send(0, `B_READ, 1023, 32'hFFFF_FF7F, 0);
    drain;

    // Two updates to one level at every spacing
    section("two updates at every spacing");
    for (spacing = 1; spacing <= 6; spacing = spacing + 1) begin
      for (pair = 0; pair < 4; pair = pair + 1) begin
        first_op = pair[1] ? `B_SUB : `B_ADD;
        second_op = pair[0] ? `B_SUB : `B_ADD;
        side = (spacing + pair) % 2;
        send_tick(side, `B_ADD, 0, 10 * spacing + pair, 1000);
        spare(3);
        send_tick(side, first_op, 0, 10 * spacing + pair, 100 + pair);
        for (i = 1; i < spacing; i = i + 1) begin
          if (i % 2)
            send_tick(!side, `B_ADD, 0, 10 * spacing + pair, 7);
          else
            spare(1);
        end
        send_tick(side, second_op, 0, 10 * spacing + pair, 30 + pair);
        send_tick(side, `B_READ, 0, 10 * spacing + pair, 0);
        spare(1);
      end
    end
    drain;

    // Back-to-back runs on one level and its neighbours
    section("back-to-back runs");
    for (i = 0; i < 24; i = i + 1)
      send_tick(i % 2, (i % 3 == 2) ? `B_SUB : `B_ADD, 1, 5 + (i % 3 == 1), 40 + i);
    send_tick(0, `B_READ, 1, 5, 0);
    send_tick(0, `B_READ, 1, 6, 0);
    drain;

    // Clamp and clear of the clamp at zero
    section("clamp");
    send_tick(0, `B_ADD, 2, 100, 100);
    spare(2);
    send_tick(0, `B_SUB, 2, 100, 150);
    spare(2);
    send_tick(0, `B_READ, 2, 100, 0);
    send_tick(0, `B_ADD, 2, 100, 30);
    send_tick(0, `B_READ, 2, 100, 0);
    spare(1);
    send_tick(0, `B_SUB, 2, 100, 30);
    send_tick(0, `B_READ, 2, 100, 0);
    send_tick(0, `B_ADD, 2, 101, 10);
    send_tick(0, `B_SUB, 2, 101, 11);
    send_tick(0, `B_ADD, 2, 101, 11);
    send_tick(0, `B_SUB, 2, 101, 11);
    send_tick(0, `B_READ, 2, 101, 0);
    send_tick(1, `B_SUB, 2, 7, 1);
    send_tick(1, `B_ADD, 2, 7, 0);
    send_tick(1, `B_READ, 2, 7, 0);
    send_tick(1, `B_ADD, 2, 8, 32'hFFFF_FFF0);
    send_tick(1, `B_ADD, 2, 8, 32'h20);
    send_tick(1, `B_SUB, 2, 8, 32'h0001_0000);
    send_tick(1, `B_READ, 2, 8, 0);
    send_tick(1, `B_ADD, 2, 9, 32'h0003_FFFF);
    send_tick(1, `B_ADD, 2, 9, 32'h0000_0001);
    send_tick(1, `B_SUB, 2, 9, 32'h0004_0000);
    send_tick(1, `B_READ, 2, 9, 0);
    drain;

    // Level load and level read
    section("level load and read");
    level_load(0, 2, 100, 32'h0012_3456);
    level_read(0, 2, 100);
    send_tick(0, `B_SUB, 2, 100, 6);
    send_tick(0, `B_READ, 2, 100, 0);
    drain;
    level_read(0, 2, 100);
    level_load(1, 2, 7, 32'hABCD_0000);
    level_read(1, 2, 7);
    register_expect(24'h000016, 32'hABCD_0000, "LEVEL_QUANTITY follows the last side read");
    level_read(0, 2, 101);
    register_expect(24'h000016, ref_quantity[level_index(0, 2, 101)], "LEVEL_QUANTITY back on the bid side");
    send_tick(1, `B_ADD, 3, 50, 77);
    send_tick(1, `B_ADD, 3, 50, 1);
    drain;
    level_read(1, 3, 50);

    // Register access against traffic on the same levels
    section("register access between messages");
    // Each branch checks that its own waits last as long as written
    fork
      begin : messages
        integer first_slot;
        for (i = 0; i < 300; i = i + 1) begin
          random_state = next_random(random_state);
          if (random_state[31:29] == 3'd0)
            spare(1 + random_state[2:0]);
          send_tick(random_state[20], random_state[19] ? `B_SUB : (random_state[18] ? `B_READ : `B_ADD),
                    3, 60 + random_state[17:16], {22'd0, random_state[9:0]});
          if (i % 8 == 0) begin
            first_slot = slot_number;
            wait_slots(4);
            check(slot_number == first_slot + 4, "messages wait 4 slots after every eighth");
          end
        end
      end
      begin : accesses
        integer first_slot;
        for (pair = 0; pair < 12; pair = pair + 1) begin
          first_slot = slot_number;
          wait_slots(5 + pair);
          check(slot_number == first_slot + 5 + pair, "register accesses wait 5 + pair slots");
          if (pair % 3 == 0)
            level_load(pair % 2, 3, 60 + pair % 4, 32'd5000 + pair);
          else
            level_read(pair % 2, 3, 60 + pair % 4);
        end
      end
    join
    drain;

    // Parity
    section("parity");
    send_tick(0, `B_ADD, 2, 200, 1000);
    send_tick(1, `B_ADD, 2, 200, 2000);
    drain;
    corrupt(0, 2, 200, 0, 3);
    send_tick(0, `B_READ, 2, 200, 0);
    spare(2);
    send_tick(0, `B_ADD, 2, 200, 5);
    send_tick(0, `B_READ, 2, 200, 0);
    spare(2);
    send_tick(0, `B_READ, 2, 200, 0);
    drain;
    corrupt(1, 2, 200, 1, 17);
    send_tick(1, `B_READ, 2, 200, 0);
    drain;
    level_read(1, 2, 200);
    corrupt(1, 2, 201, 1, 15);
    level_read(1, 2, 201);
    send_tick(1, `B_SUB, 2, 201, 1);
    spare(2);
    send_tick(1, `B_READ, 2, 201, 0);
    drain;

    // Band move up by 50 in mid-traffic
    section("band move up");
    send_tick(0, `B_ADD, 1, 100, 500);
    send_tick(0, `B_ADD, 1, 10, 5);
    send_tick(0, `B_ADD, 1, 40, 3);
    send_tick(0, `B_ADD, 1, 49, 1);
    send_tick(0, `B_ADD, 1, 50, 11);
    send_tick(0, `B_ADD, 1, 200, 7);
    send_tick(0, `B_ADD, 1, 255, 9);
    drain;
    base = ref_base[1];
    for (i = 0; i < 12; i = i + 1)
      send(1, `B_ADD, 1, 32'd40007 + i, 3);
    for (i = 0; i < 4; i = i + 1)
      send(0, `B_ADD, 1, base + 60 + i % 2, 100 + i);
    events = move_events[0];
    move_band(0, 1, base + 50);
    register_write(24'h000012, {7'd0, 1'b0, 14'd0, 10'd1}, 2'd2);
    book_command(0, 1, 2'd2);
    register_write(24'h020001, 32'd0, 2'd1);
    check(move_busy[0], "move busy after the command");
    wait_move(0, events);
    check(!move_busy[0], "move busy clears");
    drain;
    compare_sram;
    check(last_move_arg[0][63:48] == 16'd1, "BAND_MOVED symbol");
    register_expect(24'h020001, base + 50, "base after the move");
    send(0, `B_SUB, 1, base + 100, 500);
    send(0, `B_READ, 1, base + 50, 0);
    send(0, `B_READ, 1, base + 255, 0);
    send(0, `B_ADD, 1, base + 50 + 230, 40);
    send(0, `B_READ, 1, base + 50 + 150, 0);
    send(0, `B_READ, 1, base + 50 + 205, 0);
    send(0, `B_READ, 1, base + 50 + 206, 0);
    drain;

    // Moves down, far, and at the largest distances
    section("band moves down, far and at the edges");
    for (i = 0; i < 256; i = i + 8)
      send_tick(0, `B_ADD, 0, i, i + 1);
    send_tick(0, `B_ADD, 0, 255, 1234);
    send_tick(0, `B_ADD, 0, 254, 4321);
    drain;
    base = ref_base[0];
    events = move_events[0];
    move_band(0, 0, base - 30);
    wait_move(0, events);
    drain;
    compare_sram;
    base = ref_base[0];
    send_tick(0, `B_ADD, 0, 253, 1);
    send_tick(0, `B_ADD, 0, 254, 2);
    send_tick(0, `B_ADD, 0, 255, 3);
    drain;
    events = move_events[0];
    move_band(0, 0, base + 255);
    wait_move(0, events);
    check(last_move_arg[0][47:0] != 48'd0, "dropped quantity reported");
    base = ref_base[0];
    send_tick(0, `B_LOAD, 0, 1, 99);
    send_tick(0, `B_ADD, 0, 0, 98);
    drain;
    send_tick(0, `B_ADD, 0, 254, 77);
    send_tick(0, `B_ADD, 0, 255, 88);
    drain;
    compare_sram;
    events = move_events[0];
    move_band(0, 0, base + 254);
    wait_move(0, events);
    drain;
    compare_sram;
    base = ref_base[0];
    events = move_events[0];
    move_band(0, 0, base - 255);
    wait_move(0, events);
    drain;
    compare_sram;
    base = ref_base[0];
    events = move_events[0];
    move_band(0, 0, base + 1000);
    wait_move(0, events);
    drain;
    compare_sram;
    base = ref_base[0];
    events = move_events[0];
    move_band(0, 0, base);
    wait_move(0, events);
    for (i = 0; i < 256; i = i + 51)
      send_tick(0, `B_READ, 0, i, 0);
    events = move_events[1];
    send_tick(0, `B_ADD, 3, 3, 3);
    move_band(1, 2, ref_base[1024 + 2] - 100);
    send_tick(0, `B_ADD, 3, 3, 3);
    send_tick(1, `B_ADD, 2, 120, 3);
    wait_move(1, events);
    send_tick(1, `B_ADD, 2, 100, 3);
    drain;

    // Clear in the middle of traffic
    section("clear during traffic");
    for (i = 0; i < 400; i = i + 1) begin
      random_state = next_random(random_state);
      send_tick(random_state[20], random_state[19] ? `B_SUB : `B_ADD, random_state[13:12],
                random_state[7:0], {24'd0, random_state[31:24]});
    end
    wait_slots(40);
    events = clear_events[0];
    book_command(0, 1, 2'd0);
    @(negedge core_clk);
    check(clear_busy[0], "clear busy after the command");
    wait_slots(1);
    check(!book_valid[0], "book not valid within a slot of the command");
    start_checks = slot_number;
    register_write(24'h000012, {7'd0, 1'b0, 14'd0, 10'd1}, 2'd2);
    book_command(0, 2, 2'd2);
    level_op_open[0] = 1;
    register_write(24'h000015, 32'h0000_0000, 2'd2);
    level_op_open[0] = 0;
    wait_clear(0, events);
    check((slot_number - start_checks) * 6 >= CLEAR_SYMBOLS * 512, "book not valid for the length of the clear");
    check(book_incomplete[0], "incomplete after a clear");
    drain;
    send_tick(0, `B_READ, 3, 200, 0);
    send_tick(0, `B_ADD, 3, 200, 1);
    drain;

    // Confirm, and a tap going down during one
    section("confirm and tap down");
    events = clear_events[0];
    book_command(0, 2, 2'd0);
    wait_clear(0, events);
    check(!book_incomplete[0], "confirm leaves the side complete");
    send_tick(0, `B_ADD, 3, 200, 1);
    drain;
    tap_down;
    @(negedge core_clk);
    check(book_incomplete[0] && book_incomplete[1], "tap down marks both sides incomplete");
    send_tick(0, `B_ADD, 3, 200, 1);
    send_tick(1, `B_ADD, 3, 200, 1);
    send_tick(0, `B_SUB, 3, 201, 5);
    send_tick(0, `B_READ, 3, 201, 0);
    drain;
    events = clear_events[1];
    book_command(1, 2, 2'd0);
    wait_slots(3);
    tap_down;
    wait_clear(1, events);
    check(book_incomplete[1], "a tap down during a confirm leaves the side incomplete");
    events = clear_events[0];
    pair = clear_events[1];
    book_command(0, 2, 2'd0);
    book_command(1, 2, 2'd0);
    wait_clear(0, events);
    wait_clear(1, pair);

    // Confirms accepted while a tap is down, and once it is up again
    section("confirm with a tap already down");
    check(!book_incomplete[0] && !book_incomplete[1], "both sides complete before the tap is lost");
    tap_lost;
    check(book_incomplete[0] && book_incomplete[1], "a lost tap marks both sides incomplete");
    wait_slots(37);
    events = clear_events[1];
    book_command(1, 2, 2'd0);
    wait_clear(1, events);
    check(last_clear_arg[1] == 64'd3, "a confirm accepted while a tap is down reports 3");
    check(book_incomplete[1], "a confirm accepted while a tap is down leaves the side incomplete");
    send_tick(1, `B_READ, 3, 10, 0);
    drain;
    events = clear_events[0];
    book_command(0, 2, 2'd0);
    wait_slots(20);
    check(clear_busy[0], "the confirm still clears when the tap comes back");
    any_tap_down = 1'b0;
    wait_clear(0, events);
    check(last_clear_arg[0] == 64'd3, "a confirm whose tap comes back during the clear reports 3");
    check(book_incomplete[0], "a confirm whose tap comes back during the clear leaves the side incomplete");
    events = clear_events[0];
    pair = clear_events[1];
    book_command(0, 2, 2'd0);
    book_command(1, 2, 2'd0);
    wait_clear(0, events);
    wait_clear(1, pair);
    check(last_clear_arg[0] == 64'd1 && last_clear_arg[1] == 64'd1, "confirms with every tap up report 1");
    check(!book_incomplete[0] && !book_incomplete[1], "confirms with every tap up leave both sides complete");
    send_tick(1, `B_READ, 3, 10, 0);
    send_tick(0, `B_READ, 3, 10, 0);
    drain;

    // Core reset in the middle of traffic
    section("core reset in mid-traffic");
    for (i = 0; i < 60; i = i + 1) begin
      random_state = next_random(random_state);
      send_tick(random_state[20], random_state[19] ? `B_SUB : `B_ADD, random_state[13:12],
                random_state[7:0], {24'd0, random_state[31:24]});
    end
    wait_slots(30);
    while (slot_phase != 3'd3) @(negedge core_clk);
    #2.0 core_rst = 1'b1;
    reset_slot = slot_number;
    @(negedge core_clk);
    @(posedge core_clk);
    core_rst <= 1'b0;
    reads_before = bid_sram.reads + ask_sram.reads;
    while (slot_phase != 3'd0) @(negedge core_clk);
    ref_book_incomplete[0] = 1'b1;
    ref_book_incomplete[1] = 1'b1;
    ref_confirm[0] = 1'b0;
    ref_confirm[1] = 1'b0;
    ref_confirm_command[0] = 1'b0;
    ref_confirm_command[1] = 1'b0;
    ref_updates[0] = 0; ref_updates[1] = 0;
    ref_clamps[0] = 0; ref_clamps[1] = 0;
    ref_moves[0] = 0; ref_moves[1] = 0;
    ref_dropped[0] = 0; ref_dropped[1] = 0;
    ref_parity_errors[0] = 0; ref_parity_errors[1] = 0;
    ref_clears[0] = 0; ref_clears[1] = 0;
    last_write_slot[0] = -10; last_write_slot[1] = -10;
    check(!book_valid[0] && !book_valid[1], "book not valid in the first slot after reset");
    check(req_op[0] != `B_NONE || req_op[1] != `B_NONE, "a request in the first slot after reset");
    wait_slots(1);
    check(res_pos_status[0] == `P_NOT_VALID && res_pos_status[1] == `P_NOT_VALID,
          "first slot after reset reports NOT_VALID");
    check(res_quantity[0] == 32'd0 && res_quantity[1] == 32'd0, "first slot after reset reports zero");
    check(bid_sram.reads + ask_sram.reads == reads_before, "no SRAM read while the book clears");
    wait_clear(0, clear_events[0]);
    wait_clear(1, clear_events[1]);
    drain;
    check(book_incomplete[0] && book_incomplete[1], "incomplete after the clear that follows a reset");
    for (i = 0; i < 4; i = i + 1) begin
      send_tick(0, `B_ADD, i, 17, 10);
      send_tick(1, `B_READ, i, 17, 0);
    end
    drain;
    register_expect(24'h020000 + 1, ref_base[1], "band base of bid symbol 1 survives a core reset");
    register_expect(24'h020400 + 2, ref_base[1024 + 2], "band base of ask symbol 2 survives a core reset");

    // Device reset: the clear after it also zeroes every band base
    section("device reset");
    while (slot_phase != 3'd3) @(negedge core_clk);
    #2.0 core_rst = 1'b1;
    device_rst = 1'b1;
    reset_slot = slot_number;
    @(negedge core_clk);
    @(posedge core_clk);
    core_rst <= 1'b0;
    device_rst <= 1'b0;
    for (i = 0; i < 2048; i = i + 1)
      ref_base[i] = 32'd0;
    ref_book_incomplete[0] = 1'b1;
    ref_book_incomplete[1] = 1'b1;
    ref_confirm[0] = 1'b0;
    ref_confirm[1] = 1'b0;
    ref_confirm_command[0] = 1'b0;
    ref_confirm_command[1] = 1'b0;
    ref_updates[0] = 0; ref_updates[1] = 0;
    ref_clamps[0] = 0; ref_clamps[1] = 0;
    ref_moves[0] = 0; ref_moves[1] = 0;
    ref_dropped[0] = 0; ref_dropped[1] = 0;
    ref_parity_errors[0] = 0; ref_parity_errors[1] = 0;
    ref_clears[0] = 0; ref_clears[1] = 0;
    last_write_slot[0] = -10; last_write_slot[1] = -10;
    wait_clear(0, clear_events[0]);
    wait_clear(1, clear_events[1]);
    drain;
    register_expect(24'h020000 + 1, 32'd0, "band base of bid symbol 1 is zero after a device reset");
    register_expect(24'h020400 + 2, 32'd0, "band base of ask symbol 2 is zero after a device reset");
    register_expect(24'h0203FF, 32'd0, "band base of bid symbol 1023 is zero after a device reset");
    for (i = 0; i < 4; i = i + 1) begin
      send_tick(0, `B_ADD, i, 17, 10);
      send_tick(1, `B_READ, i, 17, 0);
    end
    drain;

    // Moves whose change of base wraps at 2^32: prices 0 to 11 at base 0, then down by 2 to
    // 0xFFFFFFFE, up by 5 to 3, down and up by 255 and down by 256
    section("band moves across the wrap of the base");
    for (i = 0; i < 12; i = i + 1)
      send(0, `B_ADD, 1, i, 100 + i);
    drain;
    events = move_events[0];
    move_band(0, 1, 32'hFFFF_FFFE);
    wait_move(0, events);
    check(last_move_arg[0] == {16'd1, 48'd0}, "down by 2 to 0xFFFFFFFE drops nothing");
    drain;
    compare_sram;
    send(0, `B_READ, 1, 0, 0);
    send(0, `B_READ, 1, 5, 0);
    send(0, `B_READ, 1, 11, 0);
    drain;
    level_read(0, 1, 2);
    register_expect(24'h000016, 32'd100, "price 0 keeps its quantity at tick 2");
    level_read(0, 1, 13);
    register_expect(24'h000016, 32'd111, "price 11 keeps its quantity at tick 13");
    events = move_events[0];
    move_band(0, 1, 32'd3);
    wait_move(0, events);
    check(last_move_arg[0] == {16'd1, 48'd303}, "up by 5 to 3 drops prices 0 to 2");
    drain;
    compare_sram;
    level_read(0, 1, 0);
    register_expect(24'h000016, 32'd103, "price 3 at tick 0");
    events = move_events[0];
    move_band(0, 1, 32'd3 - 32'd255);
    wait_move(0, events);
    // Prices 4 to 11 leave, and the 10 lots that the device reset section put at price 17
    check(last_move_arg[0] == {16'd1, 48'd870}, "down by 255 across zero keeps only price 3");
    drain;
    compare_sram;
    events = move_events[0];
    move_band(0, 1, 32'd3);
    wait_move(0, events);
    check(last_move_arg[0] == {16'd1, 48'd0}, "up by 255 across zero keeps price 3");
    drain;
    compare_sram;
    send(0, `B_READ, 1, 3, 0);
    drain;
    events = move_events[0];
    move_band(0, 1, 32'd3 - 32'd256);
    wait_move(0, events);
    check(last_move_arg[0] == {16'd1, 48'd103}, "down by 256 across zero drops every level");
    drain;
    compare_sram;

    // Final state
    section("final state");
    wait_slots(3);
    compare_sram;
    compare_counters;
    check(bid_sram.errors == 0, "bid SRAM saw no timing error or contention");
    check(ask_sram.errors == 0, "ask SRAM saw no timing error or contention");
    check(bid_sram.reads > 1000 && bid_sram.writes > 10000, "bid SRAM was exercised");
    check(ask_sram.reads > 1000 && ask_sram.writes > 10000, "ask SRAM was exercised");
    check(results_checked > 2000, "enough slot results were compared");
    for (i = 0; i < 8; i = i + 1) begin
      $display("position status %0d expected for %0d requests", i, status_seen[i]);
      if (i != `P_OUT_OF_BAND && i != `P_NO_SYMBOL)
        check(status_seen[i] > 0, "every position status of the engine exercised");
    end
    $display("%0d updates took a forwarded value", forwarded_updates);
    check(forwarded_updates > 50, "forwarding exercised");
    $display("%0d slot results compared, bid SRAM %0d reads %0d writes, ask SRAM %0d reads %0d writes",
             results_checked, bid_sram.reads, bid_sram.writes, ask_sram.reads, ask_sram.writes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // Stop a run that hangs
  initial begin
    #(20_000_000);
    $display("time-out");
    failed = failed + 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
