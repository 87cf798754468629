// Record and export path testbench
`timescale 1ps/1ps
`include "hoga_defs.vh"

module tb_export_tx;
  localparam [47:0] OFFSET     = 48'h0000_0123_4567;
  localparam [47:0] RAW_START  = 48'hFFFF_FFFF_FFFF - 48'd60000;
  localparam [47:0] MY_MAC     = 48'h02_00_00_00_00_01;
  localparam [31:0] MY_IP      = {8'd192, 8'd168, 8'd1, 8'd10};
  localparam [47:0] HOST_MAC   = 48'h02_11_22_33_44_55;
  localparam [31:0] HOST_IP    = {8'd192, 8'd168, 8'd1, 8'd1};
  localparam [15:0] REC_PORT   = 16'd20295;

  // clocks, 75 MHz and 125 MHz
  reg core_clk  = 1'b0;
  reg stamp_clk = 1'b0;

  always #6667 core_clk = ~core_clk;

  initial begin
    #1700;
    forever #4000 stamp_clk = ~stamp_clk;
  end

`ifdef EXPORT_TXC_PHASE_90
  // TXC's clock a quarter period late, as CLKOS3 of the PLL is
  wire txc_clk;

  assign #2000 txc_clk = stamp_clk;
`endif

  // resets
  reg device_rst = 1'b1;
  reg core_rst   = 1'b1;
  reg stamp_rst  = 1'b1;

  // raw time and its disciplined form
  reg [47:0] raw = RAW_START;
  reg [47:0] raw_now = RAW_START;

  always @(posedge stamp_clk)
    raw <= raw + 48'd1;

  always @(posedge core_clk)
    raw_now <= raw;

  function [1:0] status_of;
    input [47:0] time_value;
    status_of = time_value[14:13] == 2'd3 ? 2'd0 : time_value[14:13];
  endfunction

  wire [47:0] time_now    = raw + OFFSET;
  wire [1:0]  time_status = status_of(raw + OFFSET);

  // time conversion model, three cycles as in the core
  wire [47:0] conv_raw;
  wire        conv_event;
  reg  [47:0] conv_held;
  reg  [47:0] conv_held_2;
  reg  [47:0] conv_time;
  reg  [1:0]  conv_status;

  always @(posedge core_clk) begin
    conv_held   <= conv_raw;
    conv_held_2 <= conv_held;
    conv_time   <= conv_held_2 + OFFSET;
    conv_status <= status_of(conv_held_2 + OFFSET);
  end

  // slot counter
  reg [2:0] slot_phase = 3'd0;
  wire      slot_start = slot_phase == 3'd0;

  always @(posedge core_clk)
    if (core_rst)
      slot_phase <= 3'd0;
    else
      slot_phase <= slot_phase == 3'd5 ? 3'd0 : slot_phase + 3'd1;

  // session and book results
  reg               next_valid = 1'b0;
  reg [`MSG_W-1:0]  next_msg;
  reg [47:0]        next_stamp;
  reg [2:0]         next_tap;
  reg               next_late;
  reg               next_is_order;
  reg [2:0]         next_class;
  reg [2:0]         next_outcome;
  reg [2:0]         next_position;
  reg [31:0]        next_book_quantity;
  reg [2:0]         next_book_position;

  reg               ses_valid = 1'b0;
  reg [`MSG_W-1:0]  ses_msg = {`MSG_W{1'b0}};
  reg [47:0]        ses_stamp = 48'd0;
  reg [2:0]         ses_tap = 3'd0;
  reg               ses_late = 1'b0;
  reg               ses_is_order = 1'b0;
  reg [2:0]         ses_class = 3'd0;
  reg [2:0]         ses_outcome = 3'd0;
  reg [2:0]         ses_pos_status = 3'd0;
  reg [31:0]        bk_quantity = 32'd0;
  reg [2:0]         bk_pos_status = 3'd0;
  reg [31:0]        held_book_quantity = 32'd0;
  reg [2:0]         held_book_position = 3'd0;

  integer log;

  // the book answers one slot after the session
  always @(posedge core_clk)
    if (slot_phase == 3'd5) begin
      bk_quantity    <= held_book_quantity;
      bk_pos_status  <= held_book_position;
      ses_valid      <= next_valid;
      ses_msg        <= next_msg;
      ses_stamp      <= next_stamp;
      ses_tap        <= next_tap;
      ses_late       <= next_late;
      ses_is_order   <= next_is_order;
      ses_class      <= next_class;
      ses_outcome    <= next_outcome;
      ses_pos_status <= next_position;
      held_book_quantity <= next_valid ? next_book_quantity : 32'hDEAD_BEEF;
      held_book_position <= next_valid ? next_book_position : 3'd7;
      if (next_valid) begin
        $fwrite(log, "S %0d kind=%0s tap=%0d type=%0d class=%0d outcome=%0d late=%0d ",
                $time, next_is_order ? "order" : "ack", next_tap, next_msg[`MSG_TYPE], next_class,
                next_outcome, next_late);
        $fwrite(log, "session=%0d sequence=%0d symbol=%0d side=%0d quantity=%0d stamp=%0d ",
                next_msg[`MSG_SESSION], next_msg[`MSG_SEQUENCE], next_msg[`MSG_SYMBOL],
                next_msg[`MSG_SIDE], next_msg[`MSG_QUANTITY], next_stamp);
        $fdisplay(log, "ses_pos=%0d bk_qty=%0d bk_pos=%0d", next_position, next_book_quantity,
                  next_book_position);
      end
      next_valid <= 1'b0;
    end

  // events
  reg [2:0]    evt_valid = 3'd0;
  reg [23:0]   evt_code = 24'd0;
  reg [11:0]   evt_unit = 12'd0;
  reg [191:0]  evt_arg = 192'd0;

  // record FIFO and configuration
  wire         rec_write;
  wire [127:0] rec_data;
  wire         rec_full;
  wire         rec_level_high;
  wire         rec_level_low;
  wire         rec_valid;
  wire [127:0] rec_head;
  wire         rec_pop;

  reg          exp_link_up = 1'b1;
  reg          export_stop = 1'b0;
  wire         export_stopped;
  reg  [15:0]  flush_ticks = 16'd2048;

  // register masters
  reg          creg_valid = 1'b0;
  reg          creg_write = 1'b0;
  reg  [23:0]  creg_addr = 24'd0;
  reg  [31:0]  creg_wdata = 32'd0;
  wire         creg_hit;
  wire         creg_done;
  wire [31:0]  creg_rdata;
  wire [1:0]   creg_error;

  reg          sreg_valid = 1'b0;
  reg          sreg_write = 1'b0;
  reg  [23:0]  sreg_addr = 24'd0;
  reg  [31:0]  sreg_wdata = 32'd0;
  wire         sreg_hit;
  wire         sreg_done;
  wire [31:0]  sreg_rdata;
  wire [1:0]   sreg_error;

  // Response FIFO model, filled at the management rate. A frame is shown
  // once it is whole, and a stamp reset, seen through two flops, drops the
  // rest of a frame that the transmitter has begun to take.
  reg  [7:0]   response_bytes [0:16383];
  reg          response_ends [0:16383];
  integer      response_written = 0;
  integer      response_whole = 0;
  integer      response_taken = 0;
  reg  [1:0]   response_hold = 2'b11;
  reg          response_mid = 1'b0;
  wire         rsp_valid = response_taken < response_whole && !response_hold[1];
  wire [7:0]   rsp_byte  = response_bytes[response_taken];
  wire         rsp_last  = response_ends[response_taken];
  wire         rsp_pop;
  wire         rsp_gone;
  wire         response_drain = response_hold[1] && response_mid && response_taken < response_whole;

  always @(posedge stamp_clk) begin
    response_hold <= {response_hold[0], stamp_rst};
    if ((rsp_pop && rsp_valid) || response_drain) begin
      response_taken <= response_taken + 1;
      response_mid   <= !rsp_last;
    end
  end

  // log each response that the transmitter reports as sent or dropped
  always @(posedge stamp_clk)
    if (rsp_gone)
      $fdisplay(log, "G %0d", $time);

  reg stopped_before = 1'b0;

  always @(posedge stamp_clk) begin
    if (export_stopped !== stopped_before)
      $fdisplay(log, "M %0d stopped %0d", $time, export_stopped);
    stopped_before <= export_stopped;
  end

  // units under test
  wire [3:0] txd_rise;
  wire [3:0] txd_fall;
  wire       txctl_rise;
  wire       txctl_fall;
  wire       exp_txc;
  wire [3:0] exp_txd;
  wire       exp_txctl;

  record_stage stage (
    .core_clk(core_clk), .core_rst(core_rst), .device_rst(device_rst),
    .slot_phase(slot_phase), .slot_start(slot_start),
    .mrg_pop(8'd0), .mrg_valid(1'b0), .mrg_tap(3'd0),
    .ses_valid(ses_valid), .ses_msg(ses_msg), .ses_stamp(ses_stamp), .ses_tap(ses_tap),
    .ses_late(ses_late), .ses_is_order(ses_is_order), .ses_class(ses_class),
    .ses_outcome(ses_outcome), .ses_book_side(ses_msg[`MSG_SIDE]), .ses_pos_status(ses_pos_status),
    .bk_quantity(bk_quantity), .bk_pos_status(bk_pos_status),
    .conv_raw(conv_raw), .conv_event(conv_event), .conv_time(conv_time), .conv_status(conv_status),
    .conv_ready(1'b1), .raw_now(raw_now), .event_raw(raw_now),
    .evt_valid(evt_valid), .evt_code(evt_code), .evt_unit(evt_unit), .evt_arg(evt_arg), .evt_raw(144'd0),
    .rec_write(rec_write), .rec_data(rec_data), .rec_full(rec_full),
    .rec_level_high(rec_level_high), .rec_level_low(rec_level_low), .stamp_in_reset(stamp_rst), .time_settled(1'b1),
    .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
    .creg_hit(creg_hit), .creg_done(creg_done), .creg_rdata(creg_rdata), .creg_error(creg_error)
  );

  record_fifo fifo (
    .device_rst(device_rst),
    .core_clk(core_clk), .core_rst(core_rst), .rec_write(rec_write), .rec_data(rec_data),
    .rec_full(rec_full), .rec_level_high(rec_level_high), .rec_level_low(rec_level_low),
    .stamp_clk(stamp_clk), .stamp_rst(stamp_rst), .rec_valid(rec_valid), .rec_head(rec_head),
    .rec_pop(rec_pop)
  );

  export_tx transmitter (
    .stamp_clk(stamp_clk), .stamp_rst(stamp_rst), .device_rst(device_rst),
    .rec_valid(rec_valid), .rec_data(rec_head), .rec_pop(rec_pop),
    .exp_link_up(exp_link_up), .export_stop(export_stop), .export_stopped(export_stopped),
    .my_mac(MY_MAC), .my_ip(MY_IP), .host_mac(HOST_MAC), .host_ip(HOST_IP), .rec_port(REC_PORT),
    .flush_ticks(flush_ticks), .time_now(time_now), .time_status(time_status),
    .rsp_valid(rsp_valid), .rsp_byte(rsp_byte), .rsp_last(rsp_last), .rsp_pop(rsp_pop), .rsp_gone(rsp_gone),
    .txd_rise(txd_rise), .txd_fall(txd_fall), .txctl_rise(txctl_rise), .txctl_fall(txctl_fall),
    .sreg_valid(sreg_valid), .sreg_write(sreg_write), .sreg_addr(sreg_addr), .sreg_wdata(sreg_wdata),
    .sreg_hit(sreg_hit), .sreg_done(sreg_done), .sreg_rdata(sreg_rdata), .sreg_error(sreg_error)
  );

  rgmii_tx_io pins (
`ifdef EXPORT_TXC_PHASE_90
    .txc_clk(txc_clk),
`endif
    .stamp_clk(stamp_clk), .txd_rise(txd_rise), .txd_fall(txd_fall),
    .ctl_rise(txctl_rise), .ctl_fall(txctl_fall),
    .exp_txc_pad(exp_txc), .exp_txd_pad(exp_txd), .exp_txctl_pad(exp_txctl)
  );

  // record FIFO writes
  always @(posedge core_clk)
    if (rec_write)
      $fdisplay(log, "W %0d %032h %0d", $time, rec_data, raw_now + OFFSET);

  // a record held back behind a loss record
  always @(posedge stage.held_valid)
    $fdisplay(log, "M %0d held 1", $time);

  // FIFO marks
  reg last_high = 1'b0;
  reg last_low  = 1'b1;

  always @(posedge core_clk) if (!core_rst) begin
    if (rec_level_high !== last_high)
      $fdisplay(log, "M %0d level_high %0d", $time, rec_level_high);
    if (rec_level_low !== last_low)
      $fdisplay(log, "M %0d level_low %0d", $time, rec_level_low);
    if (rec_full)
      $fdisplay(log, "X %0d record FIFO full", $time);
    last_high <= rec_level_high;
    last_low  <= rec_level_low;
  end

  // Sample the export pins a quarter period after each clock edge, as the
  // PHY does once it has added its clock delay. With EXPORT_TXC_PHASE_90 the
  // clock leaves that late already, and the PHY, its delay off, samples at its edges.
`ifdef EXPORT_TXC_PHASE_90
  localparam integer SAMPLE_DELAY = 0;
`else
  localparam integer SAMPLE_DELAY = 2000;
`endif

  reg [3:0] rise_nibble;
  reg       rise_control;
  reg [7:0] frame [0:4095];
  integer   frame_length = 0;
  integer   frame_start = 0;
  integer   line_start = 0;
  integer   byte_index;
  reg       in_frame = 1'b0;

  always @(posedge exp_txc) begin
    if (SAMPLE_DELAY > 0) #SAMPLE_DELAY;
    rise_nibble  = exp_txd;
    rise_control = exp_txctl;
    line_start   = $time - 2000;
  end

  always @(negedge exp_txc) begin : sample_fall
    reg [3:0] fall_nibble;
    reg       fall_control;
    if (SAMPLE_DELAY > 0) #SAMPLE_DELAY;
    fall_nibble  = exp_txd;
    fall_control = exp_txctl;
    if (rise_control !== 1'b0 && rise_control !== 1'b1)
      ;
    else begin
      if ((fall_control ^ rise_control) === 1'b1)
        $fdisplay(log, "X %0d transmit error signalled", $time);
      if (rise_control) begin
        if (!in_frame) begin
          in_frame     = 1'b1;
          frame_length = 0;
          frame_start  = line_start;
        end
        if (frame_length < 4096)
          frame[frame_length] = {fall_nibble, rise_nibble};
        frame_length = frame_length + 1;
      end else if (in_frame) begin
        in_frame = 1'b0;
        $fwrite(log, "F %0d %0d ", frame_start, line_start);
        for (byte_index = 0; byte_index < frame_length && byte_index < 4096; byte_index = byte_index + 1)
          $fwrite(log, "%02h", frame[byte_index]);
        $fwrite(log, "\n");
      end
    end
  end

  // stimulus helpers
  reg [31:0] seed = 32'd12345;

  function automatic [31:0] random_word;
    input [31:0] unused;
    begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      random_word = seed ^ {seed[15:0], seed[31:16]} ^ unused;
    end
  endfunction

  task automatic wait_phase;
    input [2:0] phase;
    begin
      @(negedge core_clk);
      while (slot_phase != phase)
        @(negedge core_clk);
    end
  endtask

  task automatic put_message;
    input         is_order;
    input [2:0]   tap;
    input [2:0]   kind;
    input [2:0]   class_or_outcome;
    input         late;
    input [15:0]  session;
    input [31:0]  sequence;
    input [15:0]  symbol;
    input         side;
    input [31:0]  quantity;
    input [2:0]   position;
    input [31:0]  book_quantity;
    input [2:0]   book_position;
    reg   [47:0]  age;
    begin
      wait_phase(3'd2);
      age = random_word(0) % 3000 + 50;
      next_msg = {`MSG_W{1'b0}};
      next_msg[`MSG_TYPE]     = kind;
      next_msg[`MSG_SIDE]     = side;
      next_msg[`MSG_SESSION]  = session;
      next_msg[`MSG_SEQUENCE] = sequence;
      next_msg[`MSG_SYMBOL]   = symbol;
      next_msg[`MSG_PRICE]    = random_word(1);
      next_msg[`MSG_QUANTITY] = quantity;
      next_stamp              = raw_now - age;
      next_msg[`MSG_STAMP]    = next_stamp[23:0];
      next_tap                = tap;
      next_late               = late;
      next_is_order           = is_order;
      next_class              = is_order ? class_or_outcome : random_word(2) % 7;
      next_outcome            = is_order ? random_word(3) % 7 : class_or_outcome;
      next_position           = position;
      next_book_quantity      = book_quantity;
      next_book_position      = book_position;
      next_valid              = 1'b1;
      wait_phase(3'd0);
    end
  endtask

  task automatic idle_slots;
    input integer count;
    integer slot;
    begin
      for (slot = 0; slot < count; slot = slot + 1) begin
        wait_phase(3'd2);
        wait_phase(3'd0);
      end
    end
  endtask

  // an order with random fields
  task automatic random_order;
    input [2:0] gateway;
    reg   [31:0] pick;
    reg   [2:0]  position;
    begin
      pick = random_word(4);
      case (pick[2:0])
        3'd0:    position = `P_NOT_VALID;
        3'd1:    position = `P_NO_SYMBOL;
        3'd2:    position = `P_OUT_OF_BAND;
        default: position = `P_EXACT;
      endcase
      put_message(1'b1, gateway, pick[3] ? `T_NEW_IOC : `T_NEW_LIMIT, random_word(5) % 7, pick[4],
                  random_word(6), random_word(7), random_word(8), pick[5], random_word(9),
                  position, random_word(10), random_word(11) % 8);
    end
  endtask

  // an acknowledgement, exception or not
  task automatic random_ack;
    input [2:0] tap;
    input [2:0] outcome;
    begin
      put_message(1'b0, tap, `T_ACCEPT + random_word(12) % 5, outcome, random_word(13) % 2,
                  random_word(14), random_word(15), random_word(16), random_word(17) % 2,
                  random_word(18), `P_EXACT, random_word(19), `P_EXACT);
    end
  endtask

  task automatic fire_event;
    input [2:0]  sources;
    input [7:0]  code;
    input [3:0]  unit;
    input [63:0] argument;
    integer source;
    begin
      @(negedge core_clk);
      for (source = 0; source < 3; source = source + 1)
        if (sources[source]) begin
          evt_code[source*8 +: 8]   = code + source[7:0];
          evt_unit[source*4 +: 4]   = unit + source[3:0];
          evt_arg[source*64 +: 64]  = argument ^ {source[7:0], 56'd0};
          $fdisplay(log, "V %0d source=%0d code=%0d unit=%0d arg=%0d now=%0d", $time, source,
                    code + source[7:0], unit + source[3:0], argument ^ {source[7:0], 56'd0},
                    raw_now + OFFSET);
        end
      evt_valid = sources;
      @(negedge core_clk);
      evt_valid = 3'd0;
    end
  endtask

  // A response frame, delivered a byte every five stamp cycles. Each byte
  // appears just after a clock edge, so that no flop samples it in the
  // edge's own time step.
  task automatic queue_response;
    input integer length;
    input [15:0]  ether_type;
    integer position;
    reg [7:0] value;
    begin
      for (position = 0; position < length; position = position + 1) begin
        repeat (5) @(posedge stamp_clk);
        #1;
        if (position < 6)
          value = HOST_MAC >> (8 * (5 - position));
        else if (position < 12)
          value = MY_MAC >> (8 * (11 - position));
        else if (position == 12)
          value = ether_type[15:8];
        else if (position == 13)
          value = ether_type[7:0];
        else
          value = random_word(20);
        response_bytes[response_written] = value;
        response_ends[response_written]  = position == length - 1;
        response_written = response_written + 1;
      end
      response_whole = response_written;
      $fwrite(log, "P %0d ", $time);
      for (position = response_written - length; position < response_written; position = position + 1)
        $fwrite(log, "%02h", response_bytes[position]);
      $fwrite(log, "\n");
    end
  endtask

  task automatic core_register;
    input        write;
    input [23:0] address;
    input [31:0] data;
    integer wait_cycles;
    begin
      @(negedge core_clk);
      creg_valid = 1'b1;
      creg_write = write;
      creg_addr  = address;
      creg_wdata = data;
      wait_cycles = 0;
      while (!creg_done && wait_cycles < 200) begin
        @(negedge core_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (creg_done)
        $fdisplay(log, "R core %0d %0d %0d %0d %0d", write, address, creg_rdata, creg_error, creg_hit);
      else
        $fdisplay(log, "X %0d core register %0d not answered", $time, address);
      creg_valid = 1'b0;
      @(negedge core_clk);
      if (creg_done)
        $fdisplay(log, "X %0d core register %0d answered twice", $time, address);
    end
  endtask

  task automatic stamp_register;
    input        write;
    input [23:0] address;
    input [31:0] data;
    integer wait_cycles;
    begin
      @(negedge stamp_clk);
      sreg_valid = 1'b1;
      sreg_write = write;
      sreg_addr  = address;
      sreg_wdata = data;
      wait_cycles = 0;
      while (!sreg_done && wait_cycles < 200) begin
        @(negedge stamp_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (sreg_done)
        $fdisplay(log, "R stamp %0d %0d %0d %0d %0d", write, address, sreg_rdata, sreg_error, sreg_hit);
      else
        $fdisplay(log, "X %0d stamp register %0d not answered", $time, address);
      sreg_valid = 1'b0;
      @(negedge stamp_clk);
      if (sreg_done)
        $fdisplay(log, "X %0d stamp register %0d answered twice", $time, address);
    end
  endtask

  task automatic read_counters;
    integer index;
    begin
      for (index = 0; index < 11; index = index + 1)
        stamp_register(1'b0, 24'h000400 + index, 32'd0);
      for (index = 0; index < 4; index = index + 1) begin
        core_register(1'b0, 24'h000204 + 16 * index, 32'd0);
        core_register(1'b0, 24'h000205 + 16 * index, 32'd0);
      end
    end
  endtask

  // orders at a rate given in orders per 21 slots
  task automatic order_stream;
    input integer orders;
    input integer per_21_slots;
    integer given;
    integer credit;
    begin
      given  = 0;
      credit = 0;
      while (given < orders) begin
        credit = credit + per_21_slots;
        if (credit >= 21) begin
          credit = credit - 21;
          random_order(given % 4);
          given = given + 1;
        end else
          idle_slots(1);
      end
    end
  endtask

  task automatic wait_until_sent;
    input integer quiet_ns;
    integer quiet;
    begin
      quiet = 0;
      while (quiet < quiet_ns / 8) begin
        @(posedge stamp_clk);
        if (exp_txctl || rec_valid)
          quiet = 0;
        else
          quiet = quiet + 1;
      end
    end
  endtask

  task automatic wait_on_wire;
    begin
      @(posedge exp_txctl);
    end
  endtask

  // scenarios
  reg [8*16-1:0] scenario;
  reg [8*256-1:0] log_name;
  integer index;
  integer index_event;
  integer stop_wait;
  integer outcome_index;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "layout";
    if (!$value$plusargs("log=%s", log_name))
      log_name = "export_tx.log";
    log = $fopen(log_name, "w");
    $fdisplay(log, "C offset %0d", OFFSET);
    $fdisplay(log, "C my_mac %0d", MY_MAC);
    $fdisplay(log, "C my_ip %0d", MY_IP);
    $fdisplay(log, "C host_mac %0d", HOST_MAC);
    $fdisplay(log, "C host_ip %0d", HOST_IP);
    $fdisplay(log, "C rec_port %0d", REC_PORT);
    $fdisplay(log, "C scenario %0s", scenario);

    for (index = 0; index < 16384; index = index + 1)
      response_ends[index] = 1'b0;

    #50000;
    device_rst = 1'b0;
    #20000;
    @(negedge core_clk);
    core_rst = 1'b0;
    @(negedge stamp_clk);
    stamp_rst = 1'b0;
    #2000000;

    if (scenario == "layout") begin
      flush_ticks = 16'd300;
      $fdisplay(log, "M %0d flush %0d", $time, flush_ticks);

      // every class with every position source, then edge values
      for (index = 0; index < 56; index = index + 1)
        put_message(1'b1, index % 4, index % 3 == 0 ? `T_NEW_IOC : `T_NEW_LIMIT, index % 7,
                    index % 5 == 1, random_word(21), random_word(22), random_word(23), index % 2,
                    random_word(24),
                    index % 8 < 4 ? `P_EXACT : (index % 8 == 4 ? `P_NOT_VALID :
                                               (index % 8 == 5 ? `P_NO_SYMBOL : `P_OUT_OF_BAND)),
                    random_word(25), index % 8);
      put_message(1'b1, 3'd3, `T_NEW_LIMIT, `C_GAP, 1'b1, 16'hFFFF, 32'hFFFFFFFF, 16'hFFFF, 1'b1,
                  32'hFFFFFFFF, `P_EXACT, 32'hFFFFFFFF, `P_INC_CLAMPED);
      put_message(1'b1, 3'd0, `T_NEW_IOC, `C_IN_ORDER, 1'b0, 16'd1024, 32'd0, 16'd1023, 1'b0,
                  32'd0, `P_EXACT, 32'd0, `P_EXACT);
      idle_slots(3);

      // every exception reason with every acknowledgement type
      for (outcome_index = 0; outcome_index < 3; outcome_index = outcome_index + 1)
        for (index = 0; index < 5; index = index + 1)
          put_message(1'b0, 3'd4 + index % 4, `T_ACCEPT + index,
                      outcome_index == 0 ? `A_NEVER_SEEN : (outcome_index == 1 ? `A_REPEAT : `A_NO_SESSION),
                      index % 2, random_word(26), random_word(27), random_word(28), index % 2,
                      random_word(29), `P_EXACT, random_word(30), `P_EXACT);

      // acknowledgements without a record
      random_ack(3'd4, `A_FIRST);
      random_ack(3'd5, `A_LATER);
      random_ack(3'd6, `A_EXPIRED);
      random_ack(3'd7, `A_DUP_ORDINARY);

      // events between busy slots, three at once and a burst from one source
      fork
        begin
          for (index = 0; index < 24; index = index + 1)
            random_order(index % 4);
        end
        begin
          idle_slots(2);
          fire_event(3'b111, `E_TAP_DOWN, 4'd2, 64'h0123_4567_89AB_CDEF);
          fire_event(3'b010, `E_TIME_LOCKED, 4'd0, 64'hFFFF_FFFF_FFFF_FFF0);
          fire_event(3'b100, `E_CLEAR_DONE, 4'd1, 64'd1);
          repeat (3) @(negedge core_clk);
          fire_event(3'b001, `E_TAP_UP, 4'd7, 64'd0);
          fire_event(3'b001, `E_BAND_MOVED, 4'd1, {16'd1023, 48'hABCDEF012345});
        end
      join
      wait_until_sent(20000);

      // stamp domain reset while a batch is on the wire, with a message in
      // every slot so that the loss record displaces one, and more events
      // than the queue holds
      fork
        begin
          for (index = 0; index < 240; index = index + 1)
            if (index % 3 == 2)
              random_ack(3'd4 + index % 4, `A_NEVER_SEEN);
            else
              random_order(index % 4);
        end
        begin
          wait_on_wire;
          #501234;
          stamp_rst = 1'b1;
          $fdisplay(log, "M %0d stamp_rst 1", $time);
          #3000000;
          fire_event(3'b100, `E_BAND_LOADED, 4'd1, 64'd0);
          for (index_event = 0; index_event < 68; index_event = index_event + 1)
            fire_event(3'b100, `E_BAND_MOVED, 4'd0, index_event);
          #6000000;
          @(negedge stamp_clk);
          stamp_rst = 1'b0;
          $fdisplay(log, "M %0d stamp_rst 0", $time);
        end
      join
      wait_until_sent(20000);
      read_counters;
      core_register(1'b1, 24'h000214, 32'd5);
      stamp_register(1'b1, 24'h000400, 32'd5);
    end

    else if (scenario == "fold") begin
      flush_ticks = 16'd2048;
      $fdisplay(log, "M %0d flush %0d", $time, flush_ticks);

      // records in every slot until well past the high mark
      index = 0;
      while (!rec_level_high || index % 64 != 0) begin
        if (index % 2 == 0)
          random_order(index % 4);
        else
          random_ack(3'd4 + (index / 2) % 4, index % 6 == 1 ? `A_REPEAT : `A_NEVER_SEEN);
        index = index + 1;
      end
      for (index = 0; index < 1600; index = index + 1)
        if (index % 4 == 0)
          random_order(index % 4);
        else if (index % 8 == 1)
          random_ack(3'd4 + (index / 8) % 4, `A_NO_SESSION);
        else
          idle_slots(1);

      // exceptions after the summary are written again
      wait_until_sent(20000);
      for (index = 0; index < 8; index = index + 1)
        random_ack(3'd4 + index % 4, `A_NEVER_SEEN);
      wait_until_sent(20000);
      read_counters;
    end

    else if (scenario == "rate") begin
      flush_ticks = 16'd2048;
      $fdisplay(log, "M %0d flush %0d", $time, flush_ticks);
      $fdisplay(log, "M %0d stream_start", $time);
      order_stream(3000, 10);
      $fdisplay(log, "M %0d stream_end", $time);
      wait_until_sent(30000);
      read_counters;
    end

    else if (scenario == "flush") begin
      flush_ticks = 16'd500;
      $fdisplay(log, "M %0d flush %0d", $time, flush_ticks);
      for (index = 0; index < 4; index = index + 1) begin
        random_order(index);
        #12000000;
      end
      for (index = 0; index < 5; index = index + 1)
        random_order(index % 4);
      #12000000;
      random_order(2);
      idle_slots(40);
      random_order(3);
      #12000000;
      flush_ticks = 16'd2048;
      $fdisplay(log, "M %0d flush %0d", $time, flush_ticks);
      #1000000;
      random_order(1);
      wait_until_sent(30000);
      read_counters;
    end

    else if (scenario == "response") begin
      flush_ticks = 16'd2048;
      $fdisplay(log, "M %0d flush %0d", $time, flush_ticks);
      fork
        order_stream(1200, 10);
        begin
          #20000000;
          queue_response(42, 16'h0806);
          #15000000;
          queue_response(306, 16'h0800);
          queue_response(100, 16'h0800);
          #40000000;
          queue_response(60, 16'h0800);
          queue_response(61, 16'h0800);
        end
      join
      wait_until_sent(30000);
      read_counters;
    end

    else if (scenario == "link") begin
      flush_ticks = 16'd2048;
      $fdisplay(log, "M %0d flush %0d", $time, flush_ticks);
      fork
        begin
          for (index = 0; index < 1800; index = index + 1) begin
            if (index % 50 == 7)
              random_ack(3'd4 + index % 4, `A_REPEAT);
            else if (index % 2 == 0)
              random_order(index % 4);
            else
              idle_slots(1);
            if (index % 300 == 150)
              fire_event(3'b001, `E_HOLDOVER_ENTER, 4'd0, 64'd2);
          end
        end
        begin
          #30000000;
          wait_on_wire;
          #3000000;
          exp_link_up = 1'b0;
          $fdisplay(log, "M %0d link 0", $time);
          #20000000;
          queue_response(42, 16'h0806);
          #20000000;
          exp_link_up = 1'b1;
          $fdisplay(log, "M %0d link 1", $time);
        end
      join
      wait_until_sent(30000);
      read_counters;
    end

    else if (scenario == "stop") begin
      flush_ticks = 16'd2048;
      $fdisplay(log, "M %0d flush %0d", $time, flush_ticks);
      fork
        begin
          for (index = 0; index < 1800; index = index + 1)
            if (index % 2 == 0)
              random_order(index % 4);
            else
              idle_slots(1);
        end
        begin
          // one response sent, a stop in mid-batch, one response dropped, the
          // link taken down and the stop lifted, as a reset of the export PHY does
          #30000000;
          queue_response(306, 16'h0800);
          #10000000;
          @(posedge transmitter.batch_active);
          #3000000;
          export_stop = 1'b1;
          $fdisplay(log, "M %0d stop 1", $time);
          queue_response(100, 16'h0800);
          stop_wait = 0;
          while (export_stopped !== 1'b1 && stop_wait < 2000) begin
            @(posedge stamp_clk);
            stop_wait = stop_wait + 1;
          end
          #5000000;
          exp_link_up = 1'b0;
          $fdisplay(log, "M %0d link 0", $time);
          #1000000;
          export_stop = 1'b0;
          $fdisplay(log, "M %0d stop 0", $time);
          #20000000;
          exp_link_up = 1'b1;
          $fdisplay(log, "M %0d link 1", $time);
          #10000000;
          queue_response(60, 16'h0800);
        end
      join
      wait_until_sent(30000);
      read_counters;
    end

    else if (scenario == "cut") begin
      flush_ticks = 16'd300;
      $fdisplay(log, "M %0d flush %0d", $time, flush_ticks);
      for (index = 0; index < 20; index = index + 1)
        random_order(index % 4);
      wait_until_sent(20000);

      // a stamp reset while the transmitter copies a response
      queue_response(306, 16'h0800);
      wait (transmitter.copy_address >= 11'd100);
      @(negedge stamp_clk);
      stamp_rst = 1'b1;
      $fdisplay(log, "M %0d stamp_rst 1", $time);
      #10000000;
      @(negedge stamp_clk);
      stamp_rst = 1'b0;
      $fdisplay(log, "M %0d stamp_rst 0", $time);
      #2000000;
      queue_response(60, 16'h0800);
      for (index = 0; index < 20; index = index + 1)
        random_order(index % 4);
      wait_until_sent(30000);
      read_counters;
    end

    else
      $fdisplay(log, "X 0 unknown scenario %0s", scenario);

    $fdisplay(log, "END %0d", $time);
    $fclose(log);
    $finish;
  end

  // give up after 5 ms of simulated time
  initial begin
    #5000000000;
    $fdisplay(log, "X %0d simulation timed out", $time);
    $fdisplay(log, "END %0d", $time);
    $fclose(log);
    $finish;
  end
endmodule
