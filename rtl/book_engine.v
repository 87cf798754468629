// Book engine
`include "hoga_defs.vh"

module book_engine #(
  parameter integer SIDE = 0,
  parameter integer CLEAR_SYMBOLS = 1024
) (
  input             core_clk,
  input             core_rst,
  input             device_rst,
  input      [2:0]  slot_phase,
  input             slot_start,

  input      [31:0] req_quantity,
  input      [2:0]  next_req_op,
  input      [9:0]  next_req_symbol,
  input      [7:0]  next_req_tick,
  output reg [31:0] res_quantity,
  output reg [2:0]  res_pos_status,

  input      [15:0] lookup_symbol,
  input      [31:0] lookup_price,
  output            band_symbol_ok,
  output            band_in_band,
  output     [7:0]  band_tick,

  output            hold_request,
  input             hold_granted,

  output            book_valid,
  output            book_incomplete,
  output            move_busy,
  output            clear_busy,
  output            sweep_request,
  input             sweep_done,
  input             tap_down_pulse,
  input             any_tap_down,
  input             band_load_mode,

  output reg [18:0] sram_addr,
  /* verilator lint_off PROCASSINIT */
  output reg        sram_ce_n = 1'b1,
  output reg        sram_we_n = 1'b1,
  output reg [17:0] sram_wdata,
  output reg        sram_drive = 1'b0,
  /* verilator lint_on PROCASSINIT */
  input      [17:0] sram_rdata,

  output reg        evt_valid,
  output reg [7:0]  evt_code,
  output reg [3:0]  evt_unit,
  output reg [63:0] evt_arg,

  input             creg_valid,
  input             creg_write,
  input      [23:0] creg_addr,
  input      [31:0] creg_wdata,
  output            creg_hit,
  output reg        creg_done,
  output reg [31:0] creg_rdata,
  output reg [1:0]  creg_error
);

  localparam [0:0]  SIDE_BIT = (SIDE != 0) ? 1'b1 : 1'b0;
  localparam integer CLEAR_WORDS = CLEAR_SYMBOLS * 512;
  localparam integer CLEAR_LAST_WORD = CLEAR_WORDS - 1;
  localparam [18:0] CLEAR_LAST = CLEAR_LAST_WORD[18:0];

  // Band move timeline, in cycles from the first read
  localparam [10:0] MOVE_READ_LAST = 11'd511;
  localparam [10:0] MOVE_WRITE_FIRST = 11'd516;
  localparam [10:0] MOVE_WRITE_LAST = 11'd1027;
  localparam [10:0] MOVE_END = 11'd1030;

  localparam [1:0] CLEAR_IDLE = 2'd0;
  localparam [1:0] CLEAR_START = 2'd1;
  localparam [1:0] CLEAR_WRITE = 2'd2;
  localparam [1:0] CLEAR_DRAIN = 2'd3;

  localparam [1:0] MOVE_IDLE = 2'd0;
  localparam [1:0] MOVE_HOLD = 2'd1;
  localparam [1:0] MOVE_DRAIN = 2'd2;
  localparam [1:0] MOVE_RUN = 2'd3;

  localparam [2:0] WRITE_NONE = 3'd0;
  localparam [2:0] WRITE_UPDATE0 = 3'd1;
  localparam [2:0] WRITE_UPDATE1 = 3'd2;
  localparam [2:0] WRITE_CLEAR = 3'd3;
  localparam [2:0] WRITE_MOVE0 = 3'd4;
  localparam [2:0] WRITE_MOVE1 = 3'd5;

  localparam [2:0] REG_IDLE = 3'd0;
  localparam [2:0] REG_BAND = 3'd1;
  localparam [2:0] REG_BAND_DATA = 3'd2;
  localparam [2:0] REG_LEVEL = 3'd3;
  localparam [2:0] REG_LEVEL_READ = 3'd4;
  localparam [2:0] REG_REST = 3'd5;

  // Word 1 of a level that enters the band: zero, incomplete, parity set
  localparam [17:0] ENTERING_WORD1 = 18'h28000;

  localparam [2:0] EVENT_PHASE = (SIDE != 0) ? 3'd3 : 3'd1;

  wire slot_end = slot_phase == 3'd5;

  reg        book_on;
  reg        incomplete_q;

  reg [1:0]  clear_state;
  reg        clear_pending;
  reg        clear_confirm;
  reg        clear_tap_down;
  reg [18:0] clear_addr;
  reg        sweep_q;
  reg        sweep_seen;
  reg        band_load_prev;

  reg [1:0]  move_state;
  reg [9:0]  move_symbol;
  reg [31:0] move_target;
  reg [31:0] move_old_base;
  reg [1:0]  move_slots;
  reg [10:0] move_count;
  reg [9:0]  move_shift;
  reg        move_far;
  reg [17:0] move_word0;
  reg [31:0] move_leaving_quantity;
  reg        move_leaving;
  reg [47:0] move_dropped;
  reg        move_source_next;

  // In-flight table: the entry of this slot and the entry of the slot before
  reg        newer_live;
  reg [17:0] newer_level;
  reg        older_live;
  reg [17:0] older_level;
  reg [33:0] older_value;

  reg [2:0]  current_op;
  reg [17:0] current_level;
  reg [31:0] current_quantity;
  reg        current_injected;
  reg        current_closed;

  reg        forward_match;
  reg        forward_hit;
  reg [15:0] forward_high;
  reg [17:0] low_before;
  reg [17:0] low_result;
  reg        low_carry;
  reg        word0_parity;

  reg [2:0]  final_op;
  reg [31:0] final_sum;
  reg        final_over;
  reg        final_clamped;
  reg        final_incomplete;

  /* verilator lint_off PROCASSINIT */
  reg [2:0]  write_kind1 = 3'd0;
  /* verilator lint_on PROCASSINIT */

  reg [31:0] count_updates;
  reg [31:0] count_clamps;
  reg [31:0] count_moves;
  reg [31:0] count_dropped;
  reg [31:0] count_parity;
  reg [31:0] count_clears;

  reg [31:0] move_base_stage;
  reg [31:0] level_value_stage;
  reg        last_read_side;
  reg [31:0] read_quantity;
  reg [2:0]  read_flags;
  reg        read_done;

  reg [2:0]  reg_state;
  reg        reg_write;
  reg [2:0]  level_op;
  reg [17:0] level_addr;
  reg [9:0]  band_symbol;
  reg [31:0] band_value;

  reg        clear_event;
  reg        clear_event_confirm;
  reg        clear_event_incomplete;
  reg        move_event;
  reg [63:0] move_event_arg;
  reg        loaded_event;

  // Register decode
  // The decode takes a cycle of its own, because the access comes from a
  // register stage across the die. The access is held until it is answered
  // and drops for at least a cycle between accesses, so the second cycle of
  // creg_valid sees the decode of its own address.
  wire decode_book_command = creg_addr == 24'h000010;
  wire decode_move_base = creg_addr == 24'h000011;
  wire decode_move_command = creg_addr == 24'h000012;
  wire decode_level_value = creg_addr == 24'h000013;
  wire decode_level_load = creg_addr == 24'h000014;
  wire decode_level_read = creg_addr == 24'h000015;
  wire decode_level_quantity = creg_addr == 24'h000016;
  wire decode_level_status = creg_addr == 24'h000017;
  wire decode_band = creg_addr[23:10] == 14'h0080 + {13'd0, SIDE_BIT};
  wire decode_counter = creg_addr[23:4] == 20'h00030 + {19'd0, SIDE_BIT};
  wire named_side = creg_wdata[24];

  wire decode_write_only = decode_book_command | decode_move_command | decode_level_load | decode_level_read;
  wire hit_write_only = decode_write_only & (creg_write ? named_side == SIDE_BIT : SIDE_BIT == 1'b0);
  wire hit_staging = (decode_move_base | decode_level_value) & (SIDE_BIT == 1'b0);
  wire hit_level = (decode_level_quantity | decode_level_status) & (last_read_side == SIDE_BIT);

  reg decoded;
  reg a_book_command, a_move_base, a_move_command, a_level_value;
  reg a_level_read, a_level_quantity, a_level_status, a_band, a_counter;
  reg hit;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst)
      decoded <= 1'b0;
    else
      decoded <= creg_valid;

  always @(posedge core_clk) begin
    a_book_command <= decode_book_command;
    a_move_base <= decode_move_base;
    a_move_command <= decode_move_command;
    a_level_value <= decode_level_value;
    a_level_read <= decode_level_read;
    a_level_quantity <= decode_level_quantity;
    a_level_status <= decode_level_status;
    a_band <= decode_band;
    a_counter <= decode_counter;
    hit <= hit_write_only | hit_staging | hit_level | decode_band | decode_counter;
  end

  wire access = creg_valid & decoded;

  assign creg_hit = access & hit;

  // Sample band load mode once at the input, because it comes from the
  // register file across the die and reaches the SRAM command. Every use
  // below sees the sample, so the engine acts as if the CONTROL write had
  // crossed one cycle later.
  /* verilator lint_off PROCASSINIT */
  reg band_load = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge core_clk)
    band_load <= band_load_mode;

  // Sample the tap state at the input as well, because it comes from the liveness unit
  /* verilator lint_off PROCASSINIT */
  reg tap_down_now = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge core_clk)
    tap_down_now <= any_tap_down;

  wire tap_loss = tap_down_pulse | tap_down_now;

  wire clear_active = clear_pending | (clear_state != CLEAR_IDLE);
  wire move_active = move_state != MOVE_IDLE;

  // Decide the next slot at k = 5, from the values that k = 0 will hold, so that its
  // word 0 read leaves from a register like every other SRAM command
  wire next_request_known = (next_req_op == `B_ADD) | (next_req_op == `B_SUB) | (next_req_op == `B_READ) |
                            (next_req_op == `B_LOAD);

  reg next_book_on;
  always @* begin
    next_book_on = book_on;
    if (clear_state == CLEAR_IDLE && clear_pending && move_state == MOVE_IDLE)
      next_book_on = 1'b0;
    else if ((clear_state == CLEAR_DRAIN && sweep_seen) || clear_state == CLEAR_IDLE)
      next_book_on = ~band_load & ~clear_pending;
  end

  wire move_to_run = slot_end & (move_state == MOVE_DRAIN) & (move_slots == 2'd2) & ~newer_live;

  // The move and clear decisions below hold, in each cycle, exactly what the
  // move and clear state of that cycle gives. Each is computed a cycle early
  // from the state and the slot phase, so that the SRAM command and the next
  // slot's read are selected from registers.
  reg        move_run_next;
  reg        move_ending;
  reg [10:0] move_issue;
  reg        issue_read;
  reg        issue_write;
  reg [8:0]  issue_write_index;
  reg        clear_write_next;

  wire move_run_now = move_state == MOVE_RUN;
  wire move_last_but_one = move_run_now & (move_count == MOVE_END - 11'd1);
  wire move_to_run_ahead = (slot_phase == 3'd4) & (move_state == MOVE_DRAIN) & (move_slots == 2'd2) & ~newer_live;
  wire clear_last_but_one = (clear_state == CLEAR_WRITE) & (clear_addr == CLEAR_LAST - 19'd1);

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      move_run_next <= 1'b0;
      move_ending <= 1'b0;
      move_issue <= 11'd0;
      issue_read <= 1'b1;
      issue_write <= 1'b0;
      issue_write_index <= 9'd0;
      clear_write_next <= 1'b0;
    end else begin
      move_run_next <= (move_run_next & ~move_last_but_one) | move_to_run_ahead;
      move_ending <= move_run_next & move_last_but_one;
      move_issue <= move_run_next ? move_issue + 11'd1 : 11'd0;
      issue_read <= ~move_run_next | (move_issue <= MOVE_READ_LAST - 11'd1);
      issue_write <= move_run_next & (move_issue >= MOVE_WRITE_FIRST - 11'd1) & (move_issue <= MOVE_WRITE_LAST - 11'd1);
      issue_write_index <= move_issue[8:0] - MOVE_WRITE_FIRST[8:0] + 9'd1;
      clear_write_next <= ((clear_state == CLEAR_START) & (slot_phase == 3'd2)) | (clear_write_next & ~clear_last_but_one);
    end

  wire move_leaves_run = move_ending;
  wire next_move_run = move_run_next;
  wire next_move_idle = (move_state == MOVE_IDLE) | move_leaves_run;
  wire next_slot_open = next_book_on & ~next_move_run;

  wire level_refused = ~book_on | clear_active | band_load;
  wire level_waiting = (reg_state == REG_LEVEL) & creg_valid & next_move_idle & ~level_refused;
  wire next_inject = slot_end & next_slot_open & ~next_request_known & level_waiting;

  reg [2:0]  next_slot_op;
  always @* begin
    next_slot_op = `B_NONE;
    if (next_slot_open) begin
      if (next_request_known)
        next_slot_op = next_req_op;
      else if (level_waiting)
        next_slot_op = level_op;
    end
  end

  wire [17:0] next_slot_level = next_request_known ? {next_req_symbol, next_req_tick} : level_addr;
  wire next_slot_read = next_slot_open & (next_request_known | level_waiting);

  reg [2:0]  slot_op;
  reg [17:0] slot_level;
  reg        slot_request;
  reg        slot_injected;
  reg        slot_closed;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      slot_op <= `B_NONE;
      slot_level <= 18'd0;
      slot_request <= 1'b0;
      slot_injected <= 1'b0;
      slot_closed <= 1'b1;
    end else if (slot_end) begin
      slot_op <= next_slot_op;
      slot_level <= next_slot_level;
      slot_request <= next_request_known;
      slot_injected <= next_inject;
      slot_closed <= ~next_book_on | (next_request_known & ~next_slot_open);
    end

  wire [31:0] slot_quantity = slot_request ? req_quantity : level_value_stage;
  wire slot_writes = (slot_op == `B_ADD) | (slot_op == `B_SUB) | (slot_op == `B_LOAD);

  // SRAM command of the next cycle, registered for the output cells
  wire clear_writing = clear_state == CLEAR_WRITE;
  wire [8:0] move_write_index = move_count[8:0] - MOVE_WRITE_FIRST[8:0];
  wire next_clear_writing = clear_write_next;
  wire [18:0] next_clear_addr = clear_writing ? clear_addr + 19'd1 : clear_addr;
  wire [2:0] next_slot_phase = slot_end ? 3'd0 : slot_phase + 3'd1;

  reg [18:0] cmd_addr;
  reg cmd_read;
  reg cmd_write;
  reg [2:0] cmd_kind;

  always @* begin
    cmd_addr = 19'd0;
    cmd_read = 1'b0;
    cmd_write = 1'b0;
    cmd_kind = WRITE_NONE;
    if (next_clear_writing) begin
      cmd_addr = next_clear_addr;
      cmd_write = 1'b1;
      cmd_kind = WRITE_CLEAR;
    end else if (next_move_run) begin
      if (issue_read) begin
        cmd_addr = {move_symbol, move_issue[8:0]};
        cmd_read = 1'b1;
      end else if (issue_write) begin
        cmd_addr = {move_symbol, issue_write_index};
        cmd_write = 1'b1;
        cmd_kind = issue_write_index[0] ? WRITE_MOVE1 : WRITE_MOVE0;
      end
    end else begin
      case (next_slot_phase)
        3'd0: if (next_slot_read) begin
          cmd_addr = {next_slot_level, 1'b0};
          cmd_read = 1'b1;
        end
        3'd1: if (slot_op != `B_NONE) begin
          cmd_addr = {slot_level, 1'b1};
          cmd_read = 1'b1;
        end
        3'd2: if (older_live) begin
          cmd_addr = {older_level, 1'b0};
          cmd_write = 1'b1;
          cmd_kind = WRITE_UPDATE0;
        end
        3'd3: if (older_live) begin
          cmd_addr = {older_level, 1'b1};
          cmd_write = 1'b1;
          cmd_kind = WRITE_UPDATE1;
        end
        default: ;
      endcase
    end
  end

  // The command and write-data registers come out of configuration idle and have no reset, so that a command
  // already registered still reaches the SRAM with its data when core_rst arrives. The state
  // behind them is idle in reset.
  /* verilator lint_off PROCASSINIT */
  reg [2:0] command_kind = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge core_clk) begin
    sram_addr <= cmd_addr;
    sram_ce_n <= ~(cmd_read | cmd_write);
    sram_we_n <= ~cmd_write;
    command_kind <= cmd_kind;
  end

  // Move buffer
  reg [35:0] move_buffer [0:255];
  reg [35:0] move_buffer_out;

  wire [8:0] move_return_index = move_count[8:0] - 9'd4;
  wire move_returning = (move_state == MOVE_RUN) && (move_count >= 11'd4) && (move_count <= MOVE_READ_LAST + 11'd4);
  wire move_word1_back = move_returning & move_return_index[0];
  wire [7:0] move_old_tick = move_return_index[8:1];
  wire [9:0] move_new_tick = {2'b00, move_old_tick} - move_shift;
  wire move_stays = ~move_far & (move_new_tick < 10'd256);

  wire move_fetching = (move_state == MOVE_RUN) && (move_count >= MOVE_WRITE_FIRST) && (move_count < MOVE_WRITE_LAST)
                       && !move_write_index[0];
  wire [9:0] move_source_tick = {2'b00, move_write_index[8:1]} + move_shift;

  // Fetch the source of new tick i at W + 2i and hold it for its two writes
  always @(posedge core_clk) begin
    if (move_word1_back)
      move_buffer[move_old_tick] <= {sram_rdata, move_word0};
    if (move_fetching)
      move_buffer_out <= move_buffer[move_source_tick[7:0]];
  end

  // Write data follows its command by two cycles and is registered one cycle ahead from
  // the sources that the data cycle would see. This pipeline has no reset, so that a write
  // the SRAM has already sampled still gets its data when core_rst arrives.
  always @(posedge core_clk)
    write_kind1 <= command_kind;

  always @(posedge core_clk) begin
    case (write_kind1)
      WRITE_UPDATE0: sram_wdata <= older_value[17:0];
      WRITE_UPDATE1: sram_wdata <= {^older_value, 1'b0, older_value[33:18]};
      WRITE_MOVE0: sram_wdata <= move_source_next ? move_buffer_out[17:0] : 18'd0;
      WRITE_MOVE1: sram_wdata <= move_source_next ? move_buffer_out[35:18] : ENTERING_WORD1;
      default: sram_wdata <= 18'd0;
    endcase
    sram_drive <= write_kind1 != WRITE_NONE;
  end

  // Word 0 returns at k = 4 and is replaced by the older entry on a match.
  // The table does not change from k = 1 to k = 5, so the compare registered at k = 3
  // gives what a compare at the data return gives, one cycle off the adder path.
  wire [17:0] low_source = forward_match ? older_value[17:0] : sram_rdata;
  wire [18:0] low_add = {1'b0, low_source} + {1'b0, current_quantity[17:0]};
  wire [18:0] low_sub = {1'b0, low_source} - {1'b0, current_quantity[17:0]};

  // Word 1 returns at k = 5
  wire [15:0] high_word = forward_hit ? forward_high : sram_rdata[15:0];
  wire [14:0] high_add = {1'b0, high_word[13:0]} + {1'b0, current_quantity[31:18]} + {14'd0, low_carry};
  wire [14:0] high_sub = {1'b0, high_word[13:0]} - {1'b0, current_quantity[31:18]} - {14'd0, low_carry};
  wire [31:0] before_quantity = {high_word[13:0], low_before};
  wire before_clamped = high_word[14];
  wire before_incomplete = high_word[15];
  wire parity_bad = ~forward_hit & (word0_parity ^ (^sram_rdata));
  wire counts_parity = (current_op == `B_ADD) | (current_op == `B_SUB) | (current_op == `B_READ);

  // New level value, finished in the cycle after the adder
  reg [31:0] new_quantity;
  reg new_clamped;
  reg new_incomplete;

  always @* begin
    new_quantity = final_sum;
    if (final_over)
      new_quantity = (final_op == `B_SUB) ? 32'd0 : 32'hFFFF_FFFF;
    new_incomplete = final_incomplete & (final_op != `B_LOAD);
    if (final_op == `B_LOAD)
      new_clamped = 1'b0;
    else if (final_op == `B_SUB && final_over)
      new_clamped = 1'b1;
    else
      new_clamped = final_clamped & (new_quantity != 32'd0);
  end

  wire final_writes = (final_op == `B_ADD) | (final_op == `B_SUB) | (final_op == `B_LOAD);

  // Band table. The clear after a device reset also writes zero to every band base in its
  // first 1,024 cycles, while moves and band register accesses wait for the clear.
  reg  bases_clear;
  wire bases_port = clear_writing & bases_clear & (clear_addr[18:10] == 9'd0);

  always @(posedge core_clk or posedge device_rst)
    if (device_rst)
      bases_clear <= 1'b1;
    else if (bases_port && clear_addr[9:0] == 10'd1023)
      bases_clear <= 1'b0;

  wire move_port_read = move_state == MOVE_DRAIN;
  wire move_port_write = (move_state == MOVE_RUN) && (move_count == MOVE_END);
  wire reg_port = (reg_state == REG_BAND) & ~move_port_read & ~move_port_write & ~bases_port;
  wire [31:0] band_port_rdata;

  band_table bands (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .slot_phase(slot_phase),
    .lookup_symbol(lookup_symbol),
    .lookup_price(lookup_price),
    .band_symbol_ok(band_symbol_ok),
    .band_in_band(band_in_band),
    .band_tick(band_tick),
    .port_enable(move_port_read | move_port_write | reg_port | bases_port),
    .port_write(move_port_write | (reg_port & reg_write) | bases_port),
    .port_symbol(bases_port ? clear_addr[9:0] : (move_port_read | move_port_write) ? move_symbol : band_symbol),
    .port_wdata(bases_port ? 32'd0 : move_port_write ? move_target : band_value),
    .port_rdata(band_port_rdata)
  );

  // Distance of the move, and whether any level stays in the band
  // The distance takes a cycle of its own. The drain lasts at least two
  // slots, so move_shift and move_far have long settled when the run starts.
  // Take it modulo 2^32, as the band lookup takes P - base, so that a move
  // from 0xFFFFFFFE to 3 is 5 ticks up and not far.
  reg [31:0] move_distance;

  always @(posedge core_clk)
    move_distance <= move_target - move_old_base;

  wire move_near = (move_distance[31:8] == 24'd0) ||
                   ((move_distance[31:8] == {24{1'b1}}) && (move_distance[7:0] != 8'd0));

  // Register answers that need no wait
  reg [31:0] counter_value;
  reg counter_exists;
  always @* begin
    counter_exists = 1'b1;
    case (creg_addr[3:0])
      4'd0: counter_value = count_updates;
      4'd1: counter_value = count_clamps;
      4'd2: counter_value = count_moves;
      4'd3: counter_value = count_dropped;
      4'd4: counter_value = count_parity;
      4'd5: counter_value = count_clears;
      default: begin
        counter_value = 32'd0;
        counter_exists = 1'b0;
      end
    endcase
  end

  wire book_refused = clear_active | move_active;
  wire move_refused = clear_active | move_active | band_load;
  wire book_command_known = (creg_wdata[3:0] == 4'd1) | (creg_wdata[3:0] == 4'd2);

  always @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      book_on <= 1'b0;
      incomplete_q <= 1'b1;

      clear_state <= CLEAR_IDLE;
      clear_pending <= 1'b1;
      clear_confirm <= 1'b0;
      clear_tap_down <= 1'b0;
      clear_addr <= 19'd0;
      sweep_q <= 1'b0;
      sweep_seen <= 1'b0;
      band_load_prev <= 1'b0;

      move_state <= MOVE_IDLE;
      move_symbol <= 10'd0;
      move_target <= 32'd0;
      move_old_base <= 32'd0;
      move_slots <= 2'd0;
      move_count <= 11'd0;
      move_shift <= 10'd0;
      move_far <= 1'b0;
      move_word0 <= 18'd0;
      move_leaving_quantity <= 32'd0;
      move_leaving <= 1'b0;
      move_dropped <= 48'd0;
      move_source_next <= 1'b0;

      newer_live <= 1'b0;
      newer_level <= 18'd0;
      older_live <= 1'b0;
      older_level <= 18'd0;
      older_value <= 34'd0;

      current_op <= `B_NONE;
      current_level <= 18'd0;
      current_quantity <= 32'd0;
      current_injected <= 1'b0;
      current_closed <= 1'b1;

      forward_match <= 1'b0;
      forward_hit <= 1'b0;
      forward_high <= 16'd0;
      low_before <= 18'd0;
      low_result <= 18'd0;
      low_carry <= 1'b0;
      word0_parity <= 1'b0;

      final_op <= `B_NONE;
      final_sum <= 32'd0;
      final_over <= 1'b0;
      final_clamped <= 1'b0;
      final_incomplete <= 1'b0;

      res_quantity <= 32'd0;
      res_pos_status <= `P_NOT_VALID;

      count_updates <= 32'd0;
      count_clamps <= 32'd0;
      count_moves <= 32'd0;
      count_dropped <= 32'd0;
      count_parity <= 32'd0;
      count_clears <= 32'd0;

      move_base_stage <= 32'd0;
      level_value_stage <= 32'd0;
      last_read_side <= 1'b0;
      read_quantity <= 32'd0;
      read_flags <= 3'd0;
      read_done <= 1'b0;

      reg_state <= REG_IDLE;
      reg_write <= 1'b0;
      level_op <= `B_NONE;
      level_addr <= 18'd0;
      band_symbol <= 10'd0;
      band_value <= 32'd0;
      creg_done <= 1'b0;
      creg_rdata <= 32'd0;
      creg_error <= 2'd0;

    end else begin

      // k = 0: take the slot's operation and make its entry
      if (slot_start) begin
        current_op <= slot_op;
        current_level <= slot_level;
        current_quantity <= slot_quantity;
        current_injected <= slot_injected;
        current_closed <= slot_closed;
        newer_live <= slot_writes;
        newer_level <= slot_level;
      end

      // k = 0: finish the previous slot's value in its entry
      if (slot_start && final_writes)
        older_value <= {new_incomplete, new_clamped, new_quantity};

      if (slot_start) begin
        final_op <= `B_NONE;
        if (final_op == `B_ADD || final_op == `B_SUB)
          count_updates <= count_updates + 32'd1;
        if (final_op == `B_SUB && final_over)
          count_clamps <= count_clamps + 32'd1;
      end

      // k = 3: compare with the older entry
      if (slot_phase == 3'd3)
        forward_match <= older_live & (older_level == current_level);

      // k = 4: word 0 is back
      if (slot_phase == 3'd4) begin
        forward_hit <= forward_match;
        forward_high <= older_value[33:18];
        low_before <= low_source;
        low_result <= (current_op == `B_SUB) ? low_sub[17:0] : low_add[17:0];
        low_carry <= (current_op == `B_SUB) ? low_sub[18] : low_add[18];
        word0_parity <= ^sram_rdata;
      end

      // k = 5: word 1 is back, present the result
      if (slot_end) begin
        if (current_closed) begin
          res_quantity <= 32'd0;
          res_pos_status <= `P_NOT_VALID;
        end else if (current_op == `B_NONE) begin
          res_quantity <= 32'd0;
          res_pos_status <= `P_EXACT;
        end else begin
          res_quantity <= before_quantity;
          if (parity_bad)
            res_pos_status <= `P_PARITY;
          else
            res_pos_status <= {1'b0, before_clamped, before_incomplete | incomplete_q};
        end

        final_op <= current_op;
        final_sum <= (current_op == `B_LOAD) ? current_quantity :
                     {(current_op == `B_SUB) ? high_sub[13:0] : high_add[13:0], low_result};
        final_over <= (current_op == `B_SUB) ? high_sub[14] : (current_op == `B_ADD) & high_add[14];
        final_clamped <= before_clamped;
        final_incomplete <= before_incomplete;

        if (parity_bad && counts_parity)
          count_parity <= count_parity + 32'd1;

        if (current_injected && current_op == `B_READ) begin
          read_quantity <= before_quantity;
          read_flags <= {parity_bad, before_incomplete, before_clamped};
          read_done <= 1'b1;
        end
      end

      // End of slot: retire the older entry, whose writes are done
      if (slot_end) begin
        older_live <= newer_live;
        older_level <= newer_level;
        newer_live <= 1'b0;
      end

      // Clear
      band_load_prev <= band_load;
      if (band_load_prev && !band_load) begin
        clear_pending <= 1'b1;
        clear_confirm <= 1'b0;
      end

      if (clear_state == CLEAR_START && slot_phase == 3'd3)
        clear_state <= CLEAR_WRITE;

      // The clear writes from k = 4 and an even number of words, so its last write falls on k = 1, 3 or 5
      // and the first read after it comes at least three cycles later, as a read of new data needs.
      if (clear_writing) begin
        clear_addr <= clear_addr + 19'd1;
        if (clear_addr == CLEAR_LAST)
          clear_state <= CLEAR_DRAIN;
      end

      if (sweep_q && sweep_done && clear_state != CLEAR_START)
        sweep_seen <= 1'b1;

      if (slot_end) begin
        if (clear_state == CLEAR_IDLE && clear_pending && move_state == MOVE_IDLE) begin
          clear_state <= CLEAR_START;
          clear_pending <= 1'b0;
          clear_addr <= 19'd0;
          sweep_q <= 1'b1;
          sweep_seen <= 1'b0;
          book_on <= 1'b0;
        end else if (clear_state == CLEAR_DRAIN && sweep_seen) begin
          clear_state <= CLEAR_IDLE;
          sweep_q <= 1'b0;
          sweep_seen <= 1'b0;
          incomplete_q <= ~clear_confirm | clear_tap_down | tap_loss;
          count_clears <= count_clears + 32'd1;
          book_on <= ~band_load & ~clear_pending;
        end else if (clear_state == CLEAR_IDLE) begin
          book_on <= ~band_load & ~clear_pending;
        end
      end

      // Band move
      case (move_state)
        MOVE_HOLD: if (hold_granted) begin
          move_state <= MOVE_DRAIN;
          move_slots <= 2'd0;
        end
        MOVE_DRAIN: begin
          move_old_base <= band_port_rdata;
          move_shift <= move_distance[9:0];
          move_far <= ~move_near;
          // The last message released before the hold reaches this stage within three slot ends
          if (move_to_run) begin
            move_state <= MOVE_RUN;
            move_count <= 11'd0;
            move_dropped <= 48'd0;
          end else if (slot_end && move_slots != 2'd2) begin
            move_slots <= move_slots + 2'd1;
          end
        end
        MOVE_RUN: begin
          move_count <= move_count + 11'd1;
          if (move_count == MOVE_END) begin
            move_state <= MOVE_IDLE;
            count_moves <= count_moves + 32'd1;
            count_dropped <= count_dropped + move_dropped[31:0];
          end
        end
        default: ;
      endcase

      if (move_returning && !move_return_index[0])
        move_word0 <= sram_rdata;
      move_leaving <= move_word1_back & ~move_stays;
      move_leaving_quantity <= {sram_rdata[13:0], move_word0};
      if (move_leaving)
        move_dropped <= move_dropped + {16'd0, move_leaving_quantity};
      if (move_fetching)
        move_source_next <= ~move_far & (move_source_tick < 10'd256);

      // Incomplete book. A tap that goes down, or is down, at any time from the acceptance of a
      // confirm to the end of its clear keeps the confirm from marking the side complete, and its
      // CLEAR_DONE reports the side incomplete. Outside a clear the flag follows the tap state, so
      // a tap already down when the command is accepted counts.
      if (tap_down_pulse)
        incomplete_q <= 1'b1;
      if (tap_loss)
        clear_tap_down <= 1'b1;
      else if (!clear_active)
        clear_tap_down <= 1'b0;

      // Staging registers shared by both sides
      if (access && creg_write && a_move_base)
        move_base_stage <= creg_wdata;
      if (access && creg_write && a_level_value)
        level_value_stage <= creg_wdata;
      if (access && creg_write && a_level_read)
        last_read_side <= named_side;

      // Register slave
      creg_done <= 1'b0;
      creg_rdata <= 32'd0;
      creg_error <= 2'd0;

      case (reg_state)
        REG_IDLE: if (access && hit) begin
          reg_state <= REG_REST;
          creg_done <= 1'b1;
          if (a_band) begin
            band_symbol <= creg_addr[9:0];
            band_value <= creg_wdata;
            reg_write <= creg_write;
            if (creg_write && !band_load) begin
              creg_error <= 2'd1;
            end else if (creg_write && move_active) begin
              creg_error <= 2'd2;
            end else begin
              creg_done <= 1'b0;
              reg_state <= REG_BAND;
            end
          end else if (a_counter) begin
            if (creg_write || !counter_exists)
              creg_error <= 2'd1;
            else
              creg_rdata <= counter_value;
          end else if (a_move_base) begin
            creg_rdata <= creg_write ? 32'd0 : move_base_stage;
          end else if (a_level_value) begin
            creg_rdata <= creg_write ? 32'd0 : level_value_stage;
          end else if (a_level_quantity || a_level_status) begin
            if (creg_write)
              creg_error <= 2'd1;
            else if (a_level_quantity)
              creg_rdata <= read_quantity;
            else
              creg_rdata <= {read_done, 28'd0, read_flags};
          end else if (!creg_write) begin
            creg_error <= 2'd1;
          end else if (a_book_command) begin
            if (book_refused)
              creg_error <= 2'd2;
            else if (!book_command_known)
              creg_error <= 2'd1;
            else begin
              clear_pending <= 1'b1;
              clear_confirm <= creg_wdata[3:0] == 4'd2;
            end
          end else if (a_move_command) begin
            if (move_refused)
              creg_error <= 2'd2;
            else begin
              move_state <= MOVE_HOLD;
              move_symbol <= creg_wdata[9:0];
              move_target <= move_base_stage;
            end
          end else begin
            if (a_level_read)
              read_done <= 1'b0;
            if (level_refused)
              creg_error <= 2'd2;
            else begin
              creg_done <= 1'b0;
              reg_state <= REG_LEVEL;
              level_op <= a_level_read ? `B_READ : `B_LOAD;
              level_addr <= creg_wdata[17:0];
            end
          end
        end

        REG_BAND: if (reg_port)
          reg_state <= REG_BAND_DATA;

        REG_BAND_DATA: begin
          reg_state <= REG_REST;
          creg_done <= creg_valid;
          creg_rdata <= (creg_valid && !reg_write) ? band_port_rdata : 32'd0;
        end

        REG_LEVEL: begin
          if (!creg_valid) begin
            reg_state <= REG_IDLE;
          end else if (level_refused) begin
            reg_state <= REG_REST;
            creg_done <= 1'b1;
            creg_error <= 2'd2;
          end else if (next_inject) begin
            if (level_op == `B_LOAD) begin
              reg_state <= REG_REST;
              creg_done <= 1'b1;
            end else begin
              reg_state <= REG_LEVEL_READ;
            end
          end
        end

        REG_LEVEL_READ: if (slot_end) begin
          reg_state <= REG_REST;
          creg_done <= creg_valid;
        end

        default: reg_state <= REG_IDLE;
      endcase

    end
  end

  // Events wait here for this side's phase and leave one at a time. They are
  // cleared only by the device reset, so a core reset loses none: an event
  // raised before a core reset leaves at its phase during or after the reset,
  // into the record stage's queue, which keeps it as well. An event is raised
  // by the registers of the clear and the move above, in the cycle in which
  // they end, and a raise wins over the send of the event before it.
  wire loaded_raise = band_load_prev && !band_load;
  wire clear_raise  = slot_end && clear_state == CLEAR_DRAIN && sweep_seen;
  wire move_raise   = move_state == MOVE_RUN && move_count == MOVE_END;

  always @(posedge core_clk or posedge device_rst) begin
    if (device_rst) begin
      clear_event <= 1'b0;
      clear_event_confirm <= 1'b0;
      clear_event_incomplete <= 1'b0;
      move_event <= 1'b0;
      move_event_arg <= 64'd0;
      loaded_event <= 1'b0;
      evt_valid <= 1'b0;
      evt_code <= 8'd0;
      evt_unit <= 4'd0;
      evt_arg <= 64'd0;
    end else begin
      // Events leave one at a time at this side's phase
      evt_valid <= 1'b0;
      evt_code <= 8'd0;
      evt_unit <= 4'd0;
      evt_arg <= 64'd0;
      if (slot_phase == EVENT_PHASE) begin
        if (clear_event) begin
          clear_event <= 1'b0;
          evt_valid <= 1'b1;
          evt_code <= `E_CLEAR_DONE;
          evt_unit <= {3'd0, SIDE_BIT};
          evt_arg <= {62'd0, clear_event_incomplete, clear_event_confirm};
        end else if (move_event) begin
          move_event <= 1'b0;
          evt_valid <= 1'b1;
          evt_code <= `E_BAND_MOVED;
          evt_unit <= {3'd0, SIDE_BIT};
          evt_arg <= move_event_arg;
        end else if (loaded_event) begin
          loaded_event <= 1'b0;
          evt_valid <= 1'b1;
          evt_code <= `E_BAND_LOADED;
          evt_unit <= {3'd0, SIDE_BIT};
        end
      end

      if (loaded_raise)
        loaded_event <= 1'b1;
      if (clear_raise) begin
        clear_event <= 1'b1;
        clear_event_confirm <= clear_confirm;
        clear_event_incomplete <= ~clear_confirm | clear_tap_down | tap_loss;
      end
      if (move_raise) begin
        move_event <= 1'b1;
        move_event_arg <= {6'd0, move_symbol, move_dropped};
      end
    end
  end

  assign hold_request = (move_state == MOVE_HOLD) | (move_state == MOVE_DRAIN) | (move_state == MOVE_RUN);
  assign book_valid = book_on;
  assign book_incomplete = incomplete_q;
  assign move_busy = move_active;
  assign clear_busy = clear_active;
  assign sweep_request = sweep_q;

endmodule
