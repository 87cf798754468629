// Record stage
`include "hoga_defs.vh"

// The core reset is also sampled as data, to count the messages it cuts off.
/* verilator lint_off SYNCASYNCNET */
module record_stage #(
  parameter integer                   EVENT_SOURCES = 3,
  parameter integer                   TAPS          = 8,
  parameter [EVENT_SOURCES-1:0]       OWN_RAW       = {EVENT_SOURCES{1'b0}}
) (
  input                          core_clk,
  input                          core_rst,
  input                          device_rst,
  input  [2:0]                   slot_phase,
  input                          slot_start,

  // merge release and output, for the count of a core reset
  input  [TAPS-1:0]              mrg_pop,
  input                          mrg_valid,
  input  [2:0]                   mrg_tap,

  // session result, stable in slot n+2
  input                          ses_valid,
  input  [`MSG_W-1:0]            ses_msg,
  input  [47:0]                  ses_stamp,
  input  [2:0]                   ses_tap,
  input                          ses_late,
  input                          ses_is_order,
  input  [2:0]                   ses_class,
  input  [2:0]                   ses_outcome,
  input                          ses_book_side,
  input  [2:0]                   ses_pos_status,

  // book result, stable in slot n+3
  input  [31:0]                  bk_quantity,
  input  [2:0]                   bk_pos_status,

  // time conversion, three cycles
  output [47:0]                  conv_raw,
  output                         conv_event,
  input  [47:0]                  conv_time,
  input  [1:0]                   conv_status,
  input                          conv_ready,
  input  [47:0]                  raw_now,
  input  [47:0]                  event_raw,

  // events, with the raw count of each source that brings its own
  input  [EVENT_SOURCES-1:0]     evt_valid,
  input  [EVENT_SOURCES*8-1:0]   evt_code,
  input  [EVENT_SOURCES*4-1:0]   evt_unit,
  input  [EVENT_SOURCES*64-1:0]  evt_arg,
  input  [EVENT_SOURCES*48-1:0]  evt_raw,

  // record FIFO write side
  output                         rec_write,
  output [127:0]                 rec_data,
  input                          rec_full,
  input                          rec_level_high,
  input                          rec_level_low,
  input                          stamp_in_reset,
  input                          time_settled,

  // registers
  input                          creg_valid,
  input                          creg_write,
  input  [23:0]                  creg_addr,
  input  [31:0]                  creg_wdata,
  output                         creg_hit,
  output reg                     creg_done,
  output reg [31:0]              creg_rdata,
  output reg [1:0]               creg_error
);
  // An event keeps the low STAMP_W bits of its raw count, which are
  // extended against the event copy of R when it is converted (see the
  // event's age in doc/core.rst).
  localparam integer STAMP_W = 16;
  localparam integer EVENT_W = 76 + STAMP_W;

  wire [EVENT_SOURCES*48-1:0] raise_raw;

  wire slot_end = slot_phase == 3'd5;

  // bring in the stamp domain reset
  wire in_reset;

  cdc_sync #(.RESET_VALUE(1'b1)) stamp_reset_sync (
    .clk(core_clk), .rst(core_rst), .d(stamp_in_reset), .q(in_reset)
  );

  // delay the session result by one slot
  reg         msg_valid;
  reg         msg_is_order;
  reg         msg_exception;
  reg [2:0]   msg_class;
  reg [1:0]   msg_reason;
  reg [2:0]   msg_type;
  reg [15:0]  msg_session;
  reg [31:0]  msg_sequence;
  reg [9:0]   msg_symbol;
  reg         msg_side;
  reg [31:0]  msg_quantity;
  reg [1:0]   msg_gateway;
  reg         msg_late;
  reg [2:0]   msg_position;

  wire [15:0] symbol_field = ses_msg[`MSG_SYMBOL];

  wire ses_exception = !ses_is_order &&
                       (ses_outcome == `A_NEVER_SEEN || ses_outcome == `A_REPEAT ||
                        ses_outcome == `A_NO_SESSION);

  always @(posedge core_clk or posedge core_rst)
    if (core_rst)
      msg_valid <= 1'b0;
    else if (slot_end)
      msg_valid <= ses_valid && (ses_is_order || ses_exception);

  always @(posedge core_clk)
    if (slot_end) begin
      msg_is_order  <= ses_is_order;
      msg_exception <= ses_exception;
      msg_class     <= ses_class;
      msg_reason    <= ses_outcome == `A_REPEAT     ? `X_REPEAT :
                       ses_outcome == `A_NO_SESSION ? `X_NO_SESSION : `X_NEVER_SEEN;
      msg_type      <= ses_msg[`MSG_TYPE];
      msg_session   <= ses_msg[`MSG_SESSION];
      msg_sequence  <= ses_msg[`MSG_SEQUENCE];
      msg_symbol    <= symbol_field[9:0];
      msg_side      <= ses_msg[`MSG_SIDE];
      msg_quantity  <= ses_msg[`MSG_QUANTITY];
      msg_gateway   <= ses_tap[1:0];
      msg_late      <= ses_late;
      msg_position  <= ses_pos_status;
    end

  // The book result arrives already muxed by the side, the stamp arrives
  // extended, and no record carries the price or the upper symbol bits.
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_inputs = ^{ses_book_side, ses_tap[2], ses_msg[`MSG_STAMP], ses_msg[`MSG_PRICE],
                         symbol_field[15:10], creg_wdata, mrg_tap[1:0], evt_raw, raise_raw};
  /* verilator lint_on UNUSEDSIGNAL */

  // Ask for the message time in k = 0, the current time in k = 1 and the
  // time of the event at the head of the queue in k = 2. The head is read
  // in k = 0 and extended in k = 1, because the queue's read and the
  // extension do not fit one cycle. The conversion takes three cycles, so
  // the results arrive in k = 3, 4 and 5.
  reg  [47:0] conv_request;
  reg         conv_request_event;
  reg         event_ready;
  wire [47:0] head_raw;

  always @(posedge core_clk)
    if (slot_end)
      conv_request <= ses_stamp;
    else if (slot_phase == 3'd0)
      conv_request <= raw_now;
    else if (slot_phase == 3'd1)
      conv_request <= head_raw;

  always @(posedge core_clk)
    conv_request_event <= slot_phase == 3'd1;

  assign conv_raw   = conv_request;
  assign conv_event = conv_request_event;

  reg  [26:0] msg_time;
  reg  [1:0]  msg_status;
  reg  [47:0] now_time;
  reg  [1:0]  now_status;
  wire [47:0] event_time = conv_time;

  always @(posedge core_clk)
    if (slot_phase == 3'd3) begin
      msg_time   <= conv_time[26:0];
      msg_status <= conv_status;
    end

  always @(posedge core_clk)
    if (slot_phase == 3'd4) begin
      now_time   <= conv_time;
      now_status <= conv_status;
    end

  // raw count of each source's event in the cycle of its raise
  genvar source_raw;
  generate
    for (source_raw = 0; source_raw < EVENT_SOURCES; source_raw = source_raw + 1) begin : raises
      assign raise_raw[source_raw*48 +: 48] = OWN_RAW[source_raw] ? evt_raw[source_raw*48 +: 48] : event_raw;
    end
  endgenerate

  // queue the events
  reg [EVENT_SOURCES-1:0]       hold_valid;
  reg [EVENT_W-1:0]             hold_event [0:EVENT_SOURCES-1];
  reg [EVENT_W-1:0]             event_queue [0:63];
  reg [5:0]                     queue_write;
  reg [5:0]                     queue_read;
  reg [6:0]                     queue_count;
  wire                          event_pop;

  reg                           push;
  reg [EVENT_W-1:0]             push_event;
  reg [EVENT_SOURCES-1:0]       push_select;
  reg [1:0]                     overflow;
  reg [EVENT_SOURCES-1:0]       capture;
  reg                           blocked;
  integer                       source_pick;
  integer                       source_other;
  integer                       source_hold;
  integer                       source_store;
  integer                       source_row;
  integer                       source_column;

  // bit i x sources + j is set when the event held for source i leaves before the one of j
  reg [EVENT_SOURCES*EVENT_SOURCES-1:0] ahead;

  always @* begin
    push        = 1'b0;
    push_event  = hold_event[0];
    push_select = {EVENT_SOURCES{1'b0}};
    for (source_pick = 0; source_pick < EVENT_SOURCES; source_pick = source_pick + 1) begin
      blocked = 1'b0;
      for (source_other = 0; source_other < EVENT_SOURCES; source_other = source_other + 1)
        if (source_other != source_pick && hold_valid[source_other] &&
            ahead[source_other * EVENT_SOURCES + source_pick])
          blocked = 1'b1;
      if (hold_valid[source_pick] && !blocked && queue_count != 7'd64) begin
        push        = 1'b1;
        push_event  = hold_event[source_pick];
        push_select = {{(EVENT_SOURCES-1){1'b0}}, 1'b1} << source_pick;
      end
    end
    overflow = 2'd0;
    for (source_pick = 0; source_pick < EVENT_SOURCES; source_pick = source_pick + 1) begin
      capture[source_pick] = evt_valid[source_pick] && (!hold_valid[source_pick] || push_select[source_pick]);
      if (evt_valid[source_pick] && !capture[source_pick] && overflow != 2'd3)
        overflow = overflow + 2'd1;
    end
  end

  // Events leave in the order they arrived. Two that arrive together
  // leave in source order.
  always @(posedge core_clk or posedge device_rst)
    if (device_rst)
      ahead <= {(EVENT_SOURCES*EVENT_SOURCES){1'b0}};
    else
      for (source_row = 0; source_row < EVENT_SOURCES; source_row = source_row + 1)
        for (source_column = 0; source_column < EVENT_SOURCES; source_column = source_column + 1)
          if (capture[source_row] && capture[source_column])
            ahead[source_row * EVENT_SOURCES + source_column] <= source_row < source_column;
          else if (capture[source_row])
            ahead[source_row * EVENT_SOURCES + source_column] <= 1'b0;
          else if (capture[source_column])
            ahead[source_row * EVENT_SOURCES + source_column] <= 1'b1;

  always @(posedge core_clk or posedge device_rst)
    if (device_rst)
      hold_valid <= {EVENT_SOURCES{1'b0}};
    else
      for (source_hold = 0; source_hold < EVENT_SOURCES; source_hold = source_hold + 1)
        if (capture[source_hold])
          hold_valid[source_hold] <= 1'b1;
        else if (push_select[source_hold])
          hold_valid[source_hold] <= 1'b0;

  always @(posedge core_clk)
    for (source_store = 0; source_store < EVENT_SOURCES; source_store = source_store + 1)
      if (capture[source_store])
        hold_event[source_store] <= {evt_code[source_store*8 +: 8], evt_unit[source_store*4 +: 4],
                                     raise_raw[source_store*48 +: STAMP_W], evt_arg[source_store*64 +: 64]};

  always @(posedge core_clk)
    if (push)
      event_queue[queue_write] <= push_event;

  // The queue and the hold registers keep their events through a core reset,
  // and keep taking events during it, so that every event raised before or
  // during the reset is written after the reset's loss record.
  always @(posedge core_clk or posedge device_rst)
    if (device_rst) begin
      queue_write <= 6'd0;
      queue_read  <= 6'd0;
      queue_count <= 7'd0;
    end else begin
      if (push)
        queue_write <= queue_write + 6'd1;
      if (event_pop)
        queue_read <= queue_read + 6'd1;
      queue_count <= queue_count + {6'd0, push} - {6'd0, event_pop};
    end

  wire [EVENT_W-1:0] event_head = event_queue[queue_read];

  // Extend the head's stamp against the event copy of R, which is never
  // behind it. The head changes only at the end of a slot, so the stamp
  // read in k = 0 is the head's when the queue holds an event in k = 0.
  // After a core reset no event is taken before the first status word.
  reg  [STAMP_W-1:0] head_stamp;

  always @(posedge core_clk)
    if (slot_start)
      head_stamp <= event_head[63+STAMP_W:64];

  wire               head_wrap  = head_stamp > event_raw[STAMP_W-1:0];
  wire [47-STAMP_W:0] head_upper = event_raw[47:STAMP_W] - {{(47-STAMP_W){1'b0}}, head_wrap};

  assign head_raw = {head_upper, head_stamp};

  always @(posedge core_clk or posedge core_rst)
    if (core_rst)
      event_ready <= 1'b0;
    else if (slot_start)
      event_ready <= queue_count != 7'd0 && conv_ready;

  // count losses and folded exceptions
  reg [31:0] lost_orders;
  reg [15:0] lost_exceptions;
  reg [15:0] lost_events;
  reg [7:0]  lost_others;
  reg        lost_in_reset;
  reg        lost_in_core_reset;
  reg        loss_pending;
  reg [1:0]  overflow_seen;
  reg        fold_mode;
  reg [19:0] folded_count [0:3];
  reg [19:0] folded_next [0:3];
  reg        folded_any;

  // The choice is made in steps over the slot so that no step is deep.
  // k = 2: fold an exception while the FIFO is above its high mark
  reg  msg_fold;
  wire msg_record  = msg_valid && (msg_is_order || msg_exception);
  wire msg_written = msg_record && !msg_fold;

  always @(posedge core_clk)
    if (slot_phase == 3'd2)
      msg_fold <= msg_valid && !msg_is_order && msg_exception && (fold_mode || rec_level_high);

  // k = 3: fold counts including this slot's exception
  reg [19:0] folded_sum [0:3];
  integer    gateway_next;
  integer    gateway_step;
  integer    gateway_fold;
  integer    gateway_count;

  always @*
    for (gateway_next = 0; gateway_next < 4; gateway_next = gateway_next + 1)
      folded_sum[gateway_next] = folded_count[gateway_next] +
                                 {19'd0, msg_fold && msg_gateway == gateway_next[1:0] &&
                                         folded_count[gateway_next] != 20'hFFFFF};

  always @(posedge core_clk)
    if (slot_phase == 3'd3) begin
      for (gateway_step = 0; gateway_step < 4; gateway_step = gateway_step + 1)
        folded_next[gateway_step] <= folded_sum[gateway_step];
      folded_any   <= folded_sum[0] != 20'd0 || folded_sum[1] != 20'd0 ||
                      folded_sum[2] != 20'd0 || folded_sum[3] != 20'd0;
      loss_pending <= lost_orders != 32'd0 || lost_exceptions != 16'd0 ||
                      lost_events != 16'd0 || lost_others != 8'd0;
    end

  // k = 4: choose one record for the slot
  reg         held_valid;
  reg [127:0] held_record;
  reg         send_held;
  reg         send_loss;
  reg         send_message;
  reg         send_event;
  reg         send_summary;
  reg         chosen_lost;
  reg         chosen_in_reset;
  reg [3:0]   chosen_type;
  reg         fold_end;
  reg         fold_start;

  // A record that carries the current time waits until the core's copy of R has
  // settled after a reset, which the merge also waits for.
  wire loss_due    = loss_pending && !in_reset && time_settled;
  wire event_due   = event_ready && !in_reset && time_settled;
  wire summary_due = fold_mode && rec_level_low && folded_any && !in_reset && time_settled;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      send_held    <= 1'b0;
      send_loss    <= 1'b0;
      send_message <= 1'b0;
      send_event   <= 1'b0;
      send_summary <= 1'b0;
    end else if (slot_phase == 3'd4) begin
      send_held    <= held_valid;
      send_loss    <= !held_valid && loss_due;
      send_message <= !held_valid && !loss_due && msg_written;
      send_event   <= !held_valid && !loss_due && !msg_written && event_due;
      send_summary <= !held_valid && !loss_due && !msg_written && !event_due && summary_due;
    end

  always @(posedge core_clk)
    if (slot_phase == 3'd4) begin
      chosen_lost     <= in_reset || rec_full;
      chosen_in_reset <= in_reset;
      chosen_type     <= held_valid ? held_record[127:124] :
                         loss_due ? `R_LOSS :
                         msg_written ? (msg_is_order ? `R_ORDER : `R_EXCEPTION) :
                         event_due ? `R_EVENT : `R_SUMMARY;
      fold_end        <= fold_mode && rec_level_low && !folded_any && !in_reset;
      fold_start      <= rec_level_high;
    end

  // k = 5: build the record
  wire [2:0] order_position = msg_position != `P_EXACT ? msg_position : bk_pos_status;
  wire       order_no_level = order_position == `P_NOT_VALID || order_position == `P_NO_SYMBOL ||
                              order_position == `P_OUT_OF_BAND;

  wire [127:0] order_record = {
    `R_ORDER, msg_class, msg_gateway, msg_side, order_position, msg_status, msg_late,
    msg_session[9:0], msg_sequence, msg_symbol, msg_type == `T_NEW_IOC, msg_time,
    order_no_level ? 32'd0 : bk_quantity
  };

  wire [127:0] exception_record = {
    `R_EXCEPTION, msg_reason, msg_type - 3'd1, msg_gateway, msg_side, msg_status, msg_late,
    msg_session, msg_sequence, msg_time, msg_quantity, 6'd0
  };

  wire [127:0] event_record = {
    `R_EVENT, event_head[EVENT_W-1:EVENT_W-8], event_head[EVENT_W-9:EVENT_W-12], event_time, event_head[63:0]
  };

  wire [127:0] loss_record = {
    `R_LOSS, 1'b0, lost_in_core_reset, lost_in_reset, 1'b0, lost_orders, lost_exceptions, lost_events,
    lost_others, now_time
  };

  wire [127:0] summary_record = {
    `R_SUMMARY, now_status, now_time[26:0], 15'd0,
    folded_next[0], folded_next[1], folded_next[2], folded_next[3]
  };

  wire [127:0] message_record = msg_is_order ? order_record : exception_record;

  reg [127:0] chosen;

  always @*
    case (1'b1)
      send_held:    chosen = held_record;
      send_loss:    chosen = loss_record;
      send_message: chosen = message_record;
      send_event:   chosen = event_record;
      default:      chosen = summary_record;
    endcase

  wire chosen_valid = send_held || send_loss || send_message || send_event || send_summary;

  assign event_pop = slot_end && send_event;

  // A loss record goes ahead of the message of its slot. That message is
  // held and written one slot later, and each later message moves back by a
  // slot until a slot without a record absorbs the delay.
  always @(posedge core_clk or posedge core_rst)
    if (core_rst)
      held_valid <= 1'b0;
    else if (slot_end && (send_held || send_loss))
      held_valid <= msg_written;

  always @(posedge core_clk)
    if (slot_end && (send_held || send_loss))
      held_record <= message_record;

  // Write in k = 0 of the next slot. A record chosen in the cycle in which
  // a core reset asserts is still written, because the record FIFO holds its
  // write port only from the second cycle of the reset.
  reg         write_pulse;
  reg [127:0] write_record;

  always @(posedge core_clk or posedge device_rst)
    if (device_rst)
      write_pulse <= 1'b0;
    else
      write_pulse <= slot_end && chosen_valid && !chosen_lost;

  always @(posedge core_clk)
    if (slot_end)
      write_record <= chosen;

  assign rec_write = write_pulse;
  assign rec_data  = write_record;

  // Count what a core reset would cut off at the end of this cycle: the
  // message being released, the merge output, the session, book and record
  // stages and a held record. Orders come from taps 0 to 3. A record chosen
  // in this cycle is left out, because it is written or counted as lost, and
  // so is an exception folded in this cycle, because its fold count is kept.
  reg  session_valid;
  reg  session_order;
  wire release_order = |mrg_pop[TAPS/2-1:0];
  wire release_ack   = |mrg_pop[TAPS-1:TAPS/2];
  wire merge_order   = mrg_valid && !mrg_tap[2];
  wire merge_ack     = mrg_valid && mrg_tap[2];
  wire cut_message   = msg_valid && !(slot_end && (send_message || msg_fold));
  wire cut_held      = held_valid && !(slot_end && send_held);
  wire held_order    = held_record[127:124] == `R_ORDER;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst)
      session_valid <= 1'b0;
    else if (slot_end)
      session_valid <= mrg_valid;

  always @(posedge core_clk)
    if (slot_end)
      session_order <= !mrg_tap[2];

  wire [2:0] cut_orders_now = {2'd0, release_order} + {2'd0, merge_order} +
                              {2'd0, session_valid && session_order} + {2'd0, ses_valid && ses_is_order} +
                              {2'd0, cut_message && msg_is_order} + {2'd0, cut_held && held_order};
  wire [2:0] cut_acks_now   = {2'd0, release_ack} + {2'd0, merge_ack} +
                              {2'd0, session_valid && !session_order} + {2'd0, ses_valid && !ses_is_order} +
                              {2'd0, cut_message && !msg_is_order} + {2'd0, cut_held && !held_order};

  // Keep the count of the last cycle before the core reset, and add it to
  // the loss counts in the first cycle after it.
  reg  [2:0] cut_orders;
  reg  [2:0] cut_acks;
  reg        core_reset_seen;
  wire       core_reset_over = core_reset_seen && !core_rst;

  always @(posedge core_clk or posedge device_rst)
    if (device_rst) begin
      cut_orders      <= 3'd0;
      cut_acks        <= 3'd0;
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_rst;
      if (!core_rst) begin
        cut_orders <= cut_orders_now;
        cut_acks   <= cut_acks_now;
      end
    end

  // count lost records
  wire       lose_now       = slot_end && chosen_valid && chosen_lost;
  wire       lose_order     = lose_now && chosen_type == `R_ORDER;
  wire       lose_exception = lose_now && chosen_type == `R_EXCEPTION;
  wire       lose_event     = lose_now && chosen_type == `R_EVENT;
  wire       lose_other     = lose_now && chosen_type != `R_ORDER && chosen_type != `R_EXCEPTION &&
                              chosen_type != `R_EVENT;
  wire       loss_written   = slot_end && send_loss && !chosen_lost;
  wire [2:0] event_losses   = {1'b0, overflow_seen} + {2'd0, lose_event};

  wire [2:0]  cut_orders_add  = core_reset_over ? cut_orders : 3'd0;
  wire [2:0]  cut_acks_add    = core_reset_over ? cut_acks : 3'd0;

  wire [31:0] orders_base     = loss_written ? 32'd0 : lost_orders;
  wire [15:0] exceptions_base = loss_written ? 16'd0 : lost_exceptions;
  wire [15:0] events_base     = loss_written ? 16'd0 : lost_events;
  wire [7:0]  others_base     = loss_written ? 8'd0  : lost_others;
  wire [32:0] orders_sum      = {1'b0, orders_base} + {32'd0, lose_order} + {30'd0, cut_orders_add};
  wire [16:0] exceptions_sum  = {1'b0, exceptions_base} + {16'd0, lose_exception} + {14'd0, cut_acks_add};
  wire [16:0] events_sum      = {1'b0, events_base} + {14'd0, event_losses};

  // The loss counts survive a core reset, so that the losses of a stamp-domain
  // reset and the messages cut off by the core reset are still reported.
  always @(posedge core_clk or posedge device_rst)
    if (device_rst) begin
      overflow_seen      <= 2'd0;
      lost_orders        <= 32'd0;
      lost_exceptions    <= 16'd0;
      lost_events        <= 16'd0;
      lost_others        <= 8'd0;
      lost_in_reset      <= 1'b0;
      lost_in_core_reset <= 1'b0;
    end else begin
      overflow_seen   <= overflow;
      lost_orders     <= orders_sum[32] ? 32'hFFFFFFFF : orders_sum[31:0];
      lost_exceptions <= exceptions_sum[16] ? 16'hFFFF : exceptions_sum[15:0];
      lost_events     <= events_sum[16] ? 16'hFFFF : events_sum[15:0];
      lost_others     <= others_base + {7'd0, lose_other && others_base != 8'hFF};
      if (loss_written)
        lost_in_reset <= 1'b0;
      else if (lose_now && chosen_in_reset)
        lost_in_reset <= 1'b1;
      if (loss_written)
        lost_in_core_reset <= 1'b0;
      else if (core_reset_over && (cut_orders != 3'd0 || cut_acks != 3'd0))
        lost_in_core_reset <= 1'b1;
    end

  // Fold and summarize. The fold counts survive a core reset, so that the
  // exceptions folded before it are sent in the next summary record.
  always @(posedge core_clk or posedge device_rst)
    if (device_rst) begin
      fold_mode <= 1'b0;
      for (gateway_fold = 0; gateway_fold < 4; gateway_fold = gateway_fold + 1)
        folded_count[gateway_fold] <= 20'd0;
    end else if (slot_end) begin
      if (send_summary || fold_end)
        fold_mode <= 1'b0;
      else if (fold_start)
        fold_mode <= 1'b1;
      for (gateway_fold = 0; gateway_fold < 4; gateway_fold = gateway_fold + 1)
        folded_count[gateway_fold] <= send_summary ? 20'd0 : folded_next[gateway_fold];
    end

  // count exceptions per gateway
  reg [31:0] exception_total [0:3];
  reg [31:0] folded_total [0:3];

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (gateway_count = 0; gateway_count < 4; gateway_count = gateway_count + 1) begin
        exception_total[gateway_count] <= 32'd0;
        folded_total[gateway_count]    <= 32'd0;
      end
    end else if (slot_end && msg_valid && !msg_is_order) begin
      exception_total[msg_gateway] <= exception_total[msg_gateway] + 32'd1;
      if (msg_fold)
        folded_total[msg_gateway] <= folded_total[msg_gateway] + 32'd1;
    end

  // answer offsets 4 and 5 of each gateway block
  wire       address_hit = creg_addr[23:6] == 18'h00008 && creg_addr[3:1] == 3'b010;
  wire [1:0] address_gateway = creg_addr[5:4];
  reg        answered;

  assign creg_hit = address_hit;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      creg_done  <= 1'b0;
      creg_rdata <= 32'd0;
      creg_error <= 2'd0;
      answered   <= 1'b0;
    end else begin
      creg_done  <= 1'b0;
      creg_rdata <= 32'd0;
      creg_error <= 2'd0;
      answered   <= creg_done;
      if (creg_valid && address_hit && !creg_done && !answered) begin
        creg_done <= 1'b1;
        if (creg_write)
          creg_error <= 2'd1;
        else
          creg_rdata <= creg_addr[0] ? folded_total[address_gateway] : exception_total[address_gateway];
      end
    end
endmodule
/* verilator lint_on SYNCASYNCNET */
