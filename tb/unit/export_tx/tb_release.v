// Release window testbench
`timescale 1ps/1ps
`include "hoga_defs.vh"

module tb_release;
  localparam [47:0] MY_MAC   = 48'h02_00_00_00_00_01;
  localparam [31:0] MY_IP    = {8'd192, 8'd168, 8'd1, 8'd10};
  localparam [47:0] HOST_MAC = 48'h02_11_22_33_44_55;
  localparam [31:0] HOST_IP  = {8'd192, 8'd168, 8'd1, 8'd1};
  localparam [15:0] REC_PORT = 16'd20295;

  localparam integer FIRST_ORDERS    = 3;
  localparam integer SECOND_ORDERS   = 2;
  localparam integer RESPONSE_LENGTH = 64;
  localparam integer RESET_CYCLES    = 60;
  localparam integer EARLIEST        = -6;
  localparam integer LATEST          = 9;

  // stamp clock, 125 MHz
  reg stamp_clk = 1'b0;

  initial begin
    #1700;
    forever #4000 stamp_clk = ~stamp_clk;
  end

  // Both resets come from flops on stamp_clk, as the reset block drives them,
  // so a stamp reset always rises just after the edge it is placed on.
  reg device_rst = 1'b1;
  reg stamp_rst  = 1'b1;

  // record FIFO model, show-ahead
  reg  [127:0] records [0:15];
  integer      records_given = 0;
  integer      records_taken = 0;
  wire         rec_valid = records_taken < records_given;
  wire [127:0] rec_data  = records[records_taken];
  wire         rec_pop;

  always @(posedge stamp_clk)
    if (rec_pop && rec_valid)
      records_taken <= records_taken + 1;

  // response FIFO model, one whole frame
  reg  [7:0] response [0:RESPONSE_LENGTH-1];
  integer    response_taken = RESPONSE_LENGTH;
  wire       rsp_valid = response_taken < RESPONSE_LENGTH;
  wire [7:0] rsp_byte  = response[response_taken < RESPONSE_LENGTH ? response_taken : 0];
  wire       rsp_last  = response_taken == RESPONSE_LENGTH - 1;
  wire       rsp_pop;
  wire       rsp_gone;
  integer    gone_count = 0;

  always @(posedge stamp_clk) begin
    if (rsp_pop && rsp_valid)
      response_taken <= response_taken + 1;
    if (rsp_gone)
      gone_count <= gone_count + 1;
  end

  // stamp register master
  reg         sreg_valid = 1'b0;
  reg  [23:0] sreg_addr = 24'd0;
  wire        sreg_hit;
  wire        sreg_done;
  wire [31:0] sreg_rdata;
  wire [1:0]  sreg_error;

  // units under test
  reg  [15:0] flush_ticks = 16'd16;
  wire        export_stopped;
  wire [3:0]  txd_rise;
  wire [3:0]  txd_fall;
  wire        txctl_rise;
  wire        txctl_fall;
  wire        exp_txc;
  wire [3:0]  exp_txd;
  wire        exp_txctl;
  reg  [47:0] time_now = 48'd1000;

  always @(posedge stamp_clk)
    time_now <= time_now + 48'd1;

  export_tx transmitter (
    .stamp_clk(stamp_clk), .stamp_rst(stamp_rst), .device_rst(device_rst),
    .rec_valid(rec_valid), .rec_data(rec_data), .rec_pop(rec_pop),
    .exp_link_up(1'b1), .export_stop(1'b0), .export_stopped(export_stopped),
    .my_mac(MY_MAC), .my_ip(MY_IP), .host_mac(HOST_MAC), .host_ip(HOST_IP), .rec_port(REC_PORT),
    .flush_ticks(flush_ticks), .time_now(time_now), .time_status(2'd0),
    .rsp_valid(rsp_valid), .rsp_byte(rsp_byte), .rsp_last(rsp_last), .rsp_pop(rsp_pop), .rsp_gone(rsp_gone),
    .txd_rise(txd_rise), .txd_fall(txd_fall), .txctl_rise(txctl_rise), .txctl_fall(txctl_fall),
    .sreg_valid(sreg_valid), .sreg_write(1'b0), .sreg_addr(sreg_addr), .sreg_wdata(32'd0),
    .sreg_hit(sreg_hit), .sreg_done(sreg_done), .sreg_rdata(sreg_rdata), .sreg_error(sreg_error)
  );

  rgmii_tx_io pins (
    .stamp_clk(stamp_clk), .txd_rise(txd_rise), .txd_fall(txd_fall),
    .ctl_rise(txctl_rise), .ctl_fall(txctl_fall),
    .exp_txc_pad(exp_txc), .exp_txd_pad(exp_txd), .exp_txctl_pad(exp_txctl)
  );

  // Number the stamp edges from the one on which the output cells take the
  // first byte of the trial's first frame. The stamp reset rises on the
  // edge numbered reset_edge.
  reg     frame_begun = 1'b0;
  reg     reset_armed = 1'b0;
  integer edge_number = 0;
  integer reset_edge = 0;
  integer first_frame_edges = 0;
  reg     first_frame_open = 1'b0;

  always @(posedge stamp_clk) begin
    if (!frame_begun && txctl_rise) begin
      frame_begun      <= 1'b1;
      first_frame_open <= 1'b1;
      edge_number      <= 0;
    end else if (frame_begun)
      edge_number <= edge_number + 1;

    if (first_frame_open && !txctl_rise)
      first_frame_open <= 1'b0;
    if ((!frame_begun && txctl_rise) || (first_frame_open && txctl_rise))
      first_frame_edges <= first_frame_edges + 1;

    if (reset_armed && frame_begun && edge_number + 1 == reset_edge) begin
      stamp_rst   <= 1'b1;
      reset_armed <= 1'b0;
    end
  end

  // Decode the pins a quarter period after each clock edge, as the PHY does
  // with its clock delay, and check every frame's FCS.
  localparam integer SAMPLE_DELAY = 2000;

  reg [3:0] rise_nibble;
  reg       rise_control;
  reg [7:0] frame [0:2047];
  integer   frame_length = 0;
  reg       in_frame = 1'b0;

  integer whole_batches = 0;
  integer whole_responses = 0;
  integer cut_frames = 0;
  integer orders_on_wire = 0;
  integer losses_on_wire = 0;
  integer orders_reported_lost = 0;
  integer bad_loss_records = 0;
  integer repeated_sequences = 0;
  integer unknown_frames = 0;
  reg [31:0] sequences [0:15];

  function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  data;
    integer bit_index;
    begin
      crc_byte = crc ^ {24'd0, data};
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        crc_byte = crc_byte[0] ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
    end
  endfunction

  task judge_frame;
    integer index;
    integer record;
    integer count;
    reg [31:0] crc;
    reg [31:0] sequence_number;
    reg [127:0] value;
    reg whole;
    reg is_batch;
    reg is_response;
    begin
      whole = frame_length >= 8 + 64;
      for (index = 0; index < 8 && whole; index = index + 1)
        if (frame[index] !== (index == 7 ? 8'hD5 : 8'h55))
          whole = 1'b0;
      crc = 32'hFFFFFFFF;
      for (index = 8; index < frame_length - 4 && whole; index = index + 1)
        crc = crc_byte(crc, frame[index]);
      if (whole && ~crc !== {frame[frame_length - 1], frame[frame_length - 2],
                             frame[frame_length - 3], frame[frame_length - 4]})
        whole = 1'b0;

      is_batch = whole && frame[8 + 12] == 8'h08 && frame[8 + 13] == 8'h00 &&
                 {frame[8 + 42], frame[8 + 43]} == 16'h4F47;
      is_response = whole && frame_length == 8 + RESPONSE_LENGTH + 4;
      for (index = 0; index < RESPONSE_LENGTH && is_response; index = index + 1)
        if (frame[8 + index] !== response[index])
          is_response = 1'b0;

      if (!whole) begin
        cut_frames = cut_frames + 1;
        $display("  frame of %0d bytes on the pins, cut", frame_length);
      end else if (is_response) begin
        whole_responses = whole_responses + 1;
        $display("  response frame of %0d bytes on the pins, whole", frame_length);
      end else if (is_batch) begin
        count = frame[8 + 45];
        sequence_number = {frame[8 + 46], frame[8 + 47], frame[8 + 48], frame[8 + 49]};
        for (index = 0; index < whole_batches && index < 16; index = index + 1)
          if (sequences[index] == sequence_number)
            repeated_sequences = repeated_sequences + 1;
        if (whole_batches < 16)
          sequences[whole_batches] = sequence_number;
        whole_batches = whole_batches + 1;
        for (record = 0; record < count; record = record + 1) begin
          for (index = 0; index < 16; index = index + 1)
            value = {value[119:0], frame[8 + 58 + 16 * record + index]};
          if (value[127:124] == `R_ORDER)
            orders_on_wire = orders_on_wire + 1;
          else if (value[127:124] == `R_LOSS) begin
            losses_on_wire = losses_on_wire + 1;
            orders_reported_lost = orders_reported_lost + value[119:88];
            if (!value[121] || value[87:48] != 40'd0)
              bad_loss_records = bad_loss_records + 1;
          end
        end
        $display("  batch frame of %0d bytes on the pins, whole, sequence %0d, %0d records",
                 frame_length, sequence_number, count);
      end else begin
        unknown_frames = unknown_frames + 1;
        $display("  frame of %0d bytes on the pins, whole but not expected", frame_length);
      end
    end
  endtask

  always @(posedge exp_txc) begin
    #SAMPLE_DELAY;
    rise_nibble  = exp_txd;
    rise_control = exp_txctl;
  end

  always @(negedge exp_txc) begin
    #SAMPLE_DELAY;
    if (rise_control === 1'b1) begin
      if (!in_frame) begin
        in_frame     = 1'b1;
        frame_length = 0;
      end
      if (frame_length < 2048)
        frame[frame_length] = {exp_txd, rise_nibble};
      frame_length = frame_length + 1;
    end else if (in_frame) begin
      in_frame = 1'b0;
      judge_frame;
    end
  end

  // read a record counter
  task read_counter;
    input  [3:0]  number;
    output [31:0] value;
    integer wait_cycles;
    begin
      @(negedge stamp_clk);
      sreg_valid = 1'b1;
      sreg_addr  = 24'h000400 + number;
      wait_cycles = 0;
      while (!sreg_done && wait_cycles < 200) begin
        @(negedge stamp_clk);
        wait_cycles = wait_cycles + 1;
      end
      value = sreg_done && sreg_error == 2'd0 ? sreg_rdata : 32'hFFFFFFFF;
      sreg_valid = 1'b0;
      @(negedge stamp_clk);
    end
  endtask

  // offer order records with distinct sequence fields
  task give_orders;
    input integer count;
    integer index;
    begin
      @(negedge stamp_clk);
      for (index = 0; index < count; index = index + 1)
        records[records_given + index] = {`R_ORDER, 4'd0, 24'd0, 32'hA000_0000 + records_given + index, 64'd0};
      records_given = records_given + count;
    end
  endtask

  integer failures = 0;

  task fail;
    input [8*96-1:0] text;
    begin
      failures = failures + 1;
      $display("FAIL  %0s", text);
    end
  endtask

  // wait until the pins have been idle for a while
  task wait_quiet;
    integer quiet;
    integer cycles;
    begin
      quiet = 0;
      cycles = 0;
      while (quiet < 400 && cycles < 12500) begin
        @(posedge stamp_clk);
        quiet = exp_txctl || in_frame || rec_valid ? 0 : quiet + 1;
        cycles = cycles + 1;
      end
      if (quiet < 400)
        fail("the pins did not go quiet within 100 us");
    end
  endtask

  // Start a trial from the device reset, so that every counter and the
  // batch sequence begin again.
  task begin_trial;
    begin
      @(posedge stamp_clk);
      device_rst <= 1'b1;
      stamp_rst  <= 1'b1;
      repeat (4) @(posedge stamp_clk);
      records_given    = 0;
      records_taken   <= 0;
      response_taken  <= RESPONSE_LENGTH;
      gone_count      <= 0;
      frame_begun     <= 1'b0;
      first_frame_edges <= 0;
      whole_batches = 0;
      whole_responses = 0;
      cut_frames = 0;
      orders_on_wire = 0;
      losses_on_wire = 0;
      orders_reported_lost = 0;
      bad_loss_records = 0;
      repeated_sequences = 0;
      unknown_frames = 0;
      @(posedge stamp_clk);
      device_rst <= 1'b0;
      repeat (6) @(posedge stamp_clk);
      stamp_rst <= 1'b0;
      repeat (20) @(posedge stamp_clk);
    end
  endtask

  // place the stamp reset and lift it again
  task place_reset;
    input integer edge_index;
    begin
      if (edge_index > 0) begin
        reset_edge  = edge_index;
        reset_armed <= 1'b1;
        wait (stamp_rst === 1'b1);
        repeat (RESET_CYCLES) @(posedge stamp_clk);
        stamp_rst <= 1'b0;
        repeat (20) @(posedge stamp_clk);
      end
    end
  endtask

  integer batch_frame_edges = 0;
  integer response_frame_edges = 0;
  integer offset;
  integer whole_seen;
  integer cut_seen;
  reg [31:0] orders_sent;
  reg [31:0] losses_sent;
  reg [31:0] orders_lost;
  reg [31:0] batches_sent;

  // one batch trial, the reset at the given edge after the last byte, or none
  task batch_trial;
    input integer placed;
    input integer reset_offset;
    integer orders_given;
    begin
      begin_trial;
      give_orders(FIRST_ORDERS);
      if (placed)
        place_reset(batch_frame_edges - 1 + reset_offset);
      wait_quiet;
      if (!placed)
        batch_frame_edges = first_frame_edges;
      give_orders(SECOND_ORDERS);
      wait_quiet;
      orders_given = FIRST_ORDERS + SECOND_ORDERS;

      read_counter(4'd0, orders_sent);
      read_counter(4'd3, losses_sent);
      read_counter(4'd5, orders_lost);
      read_counter(4'd10, batches_sent);
      $display("  counters: orders sent %0d, loss records sent %0d, orders lost %0d, batches sent %0d",
               orders_sent, losses_sent, orders_lost, batches_sent);

      if (unknown_frames != 0)
        fail("a frame on the pins is neither a batch nor the response");
      if (cut_frames > 1 || whole_batches == 0)
        fail("the pins did not show a whole batch and at most one cut frame");
      if (repeated_sequences != 0)
        fail("a batch sequence number was sent twice");
      if (batches_sent != whole_batches)
        fail("batches sent (counter 10) differs from the whole batch frames on the pins");
      if (orders_sent != orders_on_wire || losses_sent != losses_on_wire)
        fail("records sent (counters 0 and 3) differ from the records in whole frames");
      if (orders_lost != orders_given - orders_on_wire)
        fail("orders lost (counter 5) differs from the orders missing from the pins");
      if (orders_reported_lost != orders_given - orders_on_wire || bad_loss_records != 0)
        fail("the loss records on the pins do not report the cut batch with cause bit 1");
    end
  endtask

  // one response trial
  task response_trial;
    input integer placed;
    input integer reset_offset;
    integer index;
    begin
      begin_trial;
      for (index = 0; index < RESPONSE_LENGTH; index = index + 1)
        response[index] = index < 6 ? HOST_MAC >> (8 * (5 - index)) :
                          index < 12 ? MY_MAC >> (8 * (11 - index)) :
                          index == 12 ? 8'h08 : index == 13 ? 8'h06 : 8'h30 + index;
      @(negedge stamp_clk);
      response_taken = 0;
      if (placed)
        place_reset(response_frame_edges - 1 + reset_offset);
      wait_quiet;
      if (!placed)
        response_frame_edges = first_frame_edges;

      if (unknown_frames != 0 || whole_batches != 0)
        fail("a frame on the pins is not the response");
      if (whole_responses != 1)
        fail("the response was not on the pins whole exactly once");
      if (cut_frames > 1)
        fail("the response was cut more than once");
      if (gone_count != 1)
        fail("the response was not reported gone exactly once");
    end
  endtask

  task count_outcome;
    begin
      if (cut_frames != 0)
        cut_seen = cut_seen + 1;
      else
        whole_seen = whole_seen + 1;
    end
  endtask

  initial begin
    $display("reference trials without a stamp reset");
    batch_trial(0, 0);
    $display("  a batch of %0d records takes %0d edges in the output cells", FIRST_ORDERS, batch_frame_edges);
    response_trial(0, 0);
    $display("  a response of %0d bytes takes %0d edges in the output cells", RESPONSE_LENGTH, response_frame_edges);
    if (batch_frame_edges < 64 || response_frame_edges < 64)
      fail("a reference frame was not seen on the pins");

    whole_seen = 0;
    cut_seen = 0;
    for (offset = EARLIEST; offset <= LATEST; offset = offset + 1) begin
      $display("batch, stamp reset rising on last byte edge %0s%0d", offset < 0 ? "" : "+", offset);
      batch_trial(1, offset);
      count_outcome;
    end
    if (whole_seen == 0 || cut_seen == 0)
      fail("the batch sweep did not reach both a cut and a whole frame");

    whole_seen = 0;
    cut_seen = 0;
    for (offset = EARLIEST; offset <= LATEST; offset = offset + 1) begin
      $display("response, stamp reset rising on last byte edge %0s%0d", offset < 0 ? "" : "+", offset);
      response_trial(1, offset);
      count_outcome;
    end
    if (whole_seen == 0 || cut_seen == 0)
      fail("the response sweep did not reach both a cut and a whole frame");

    $display("release window: %0d trials, %0d failed checks", 2 * (LATEST - EARLIEST + 2), failures);
    if (failures == 0)
      $display("PASS  release window");
    else
      $display("FAIL  release window");
    $finish;
  end

  // give up after 2 ms of simulated time
  initial begin
    #2000000000;
    $display("FAIL  release window timed out");
    $finish;
  end
endmodule
