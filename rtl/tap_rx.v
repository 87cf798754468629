// Tap receiver

`include "hoga_defs.vh"

// The receive reset clears the frame's arming flop and the link status
// asynchronously and is also sampled through synchronizers by the FIFO and
// the core-side status.
/* verilator lint_off SYNCASYNCNET */
module tap_rx #(
  parameter integer TAP             = 0,
  parameter integer FIFO_DEPTH_LOG2 = 9,
  parameter [23:0]  AGE_LIMIT       = 24'd137
) (
  input                 rx_clk,
  input                 rx_rst,
  input  [1:0]          ctl_ddr,
  input  [7:0]          data_ddr,
  input  [23:0]         stamp_gray,

  input                 device_rst,

  input                 core_clk,
  input                 core_rst,
  input                 rx_enable,
  input                 clock_stopped,
  output                fifo_valid,
  output [`MSG_W-1:0]   fifo_data,
  input                 fifo_pop,
  output [2:0]          clock_gray,
  output                link_up,
  output                speed_ok,
  output                rx_in_reset,
  output [32*8-1:0]     counters
);
  localparam ORDER_TAP = TAP < 4;

  localparam [1:0] HUNT    = 2'd0;
  localparam [1:0] FRAME   = 2'd1;
  localparam [1:0] DISCARD = 2'd2;

  // The CRC register ends at 0xDEBB20E3 over a good frame and its FCS,
  // which is the residue 0xC704DD7B in reflected bit order.
  localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // counter positions
  localparam integer FRAMES     = 0;
  localparam integer FCS_ERRORS = 1;
  localparam integer RUNTS      = 2;
  localparam integer OVERSIZE   = 3;
  localparam integer FOREIGN    = 4;
  localparam integer BAD_TYPE   = 5;
  localparam integer FIFO_DROPS = 6;
  localparam integer STOP_DROPS = 7;

  function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  data;
    integer      i;
    begin
      crc_byte = crc;
      for (i = 0; i < 8; i = i + 1)
        crc_byte = (crc_byte >> 1) ^ ((crc_byte[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end
  endfunction

  // device reset in both domains
  wire device_rst_rx;
  wire device_rst_core;

  cdc_reset rx_device_reset   (.clk(rx_clk),   .rst_in(device_rst), .rst_out(device_rst_rx));
  cdc_reset core_device_reset (.clk(core_clk), .rst_in(device_rst), .rst_out(device_rst_core));

  // register the DDR pair and mark the delimiter bytes
  reg       rx_dv;
  reg       rx_er;
  reg [7:0] rx_byte;
  reg       rx_start;
  reg       rx_preamble;

  always @(posedge rx_clk) begin
    rx_dv       <= ctl_ddr[0];
    rx_er       <= ctl_ddr[0] ^ ctl_ddr[1];
    rx_byte     <= data_ddr;
    rx_start    <= ctl_ddr == 2'b11 && data_ddr == 8'hD5;
    rx_preamble <= ctl_ddr == 2'b11 && data_ddr == 8'h55;
  end

  // raw count in the receive domain
  wire [23:0] stamp_gray_sync;
  wire [23:0] stamp_binary;
  reg  [23:0] stamp_now;

  cdc_sync #(.WIDTH(24)) stamp_crossing (
    .clk(rx_clk), .rst(1'b0), .d(stamp_gray), .q(stamp_gray_sync)
  );
  gray2bin_pipe #(.WIDTH(24)) stamp_decode (.clk(rx_clk), .gray(stamp_gray_sync), .binary(stamp_binary));

  always @(posedge rx_clk)
    stamp_now <= stamp_binary;

  // receiver enable
  wire enabled;

  cdc_sync enable_crossing (
    .clk(rx_clk), .rst(rx_rst), .d(rx_enable), .q(enabled)
  );

  // in-band link status
  reg link_state;
  reg speed_state;

  always @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      link_state  <= 1'b0;
      speed_state <= 1'b0;
    end else if (!rx_dv && !rx_er) begin
      link_state  <= rx_byte[0];
      speed_state <= rx_byte[2:1] == 2'b10;
    end

  // frame state
  reg  [1:0] state;
  reg  [7:0] byte_count;
  wire       start     = state == HUNT && rx_start;
  wire       frame_end = state == FRAME && !rx_dv;
  reg        at_limit;
  wire       too_long  = state == FRAME && rx_dv && at_limit;

  // The receive reset reaches the frame only through armed, a single flop,
  // so that an assertion on a running clock cannot split the frame state or
  // the latched stamp. A frame that the reset cuts then ends unarmed.
  always @(posedge rx_clk or posedge device_rst_rx)
    if (device_rst_rx)
      state <= DISCARD;
    else
      case (state)
        HUNT:
          if (start)
            state <= FRAME;
          else if (rx_dv && !rx_preamble)
            state <= DISCARD;
        FRAME:
          if (!rx_dv)
            state <= HUNT;
          else if (too_long)
            state <= DISCARD;
        default:
          if (!rx_dv)
            state <= HUNT;
      endcase

  // frame contents
  reg         error_seen;
  reg         armed;
  reg [31:0]  crc;
  reg [23:0]  stamp;
  reg         in_header;
  reg [175:0] fields;

  always @(posedge rx_clk or posedge rx_rst)
    if (rx_rst)
      armed <= 1'b0;
    else if (start)
      armed <= enabled;

  always @(posedge rx_clk)
    if (start) begin
      byte_count <= 8'd0;
      at_limit   <= 1'b0;
      error_seen <= 1'b0;
      crc        <= 32'hFFFFFFFF;
      stamp      <= stamp_now;
    end else if (state == FRAME && rx_dv && !too_long) begin
      byte_count <= byte_count + 1'b1;
      at_limit   <= byte_count == `LINK_MAX_BYTES - 1;
      error_seen <= error_seen | rx_er;
      crc        <= crc_byte(crc, rx_byte);
    end

  // The header shifts on a flag of its own to keep its enable off the
  // frame logic. A frame that ends inside the header is a runt, so the
  // bytes shifted after its end are never used.
  always @(posedge rx_clk)
    if (start)
      in_header <= 1'b1;
    else if (state != FRAME || !rx_dv || byte_count == 8'd33)
      in_header <= 1'b0;

  always @(posedge rx_clk)
    if (in_header)
      fields <= {fields[167:0], rx_byte};

  // fields at bytes 12 to 33
  wire [15:0] ethertype       = fields[175:160];
  wire [7:0]  version         = fields[159:152];
  wire [7:0]  link_type       = fields[151:144];
  wire [15:0] session         = fields[143:128];
  wire [31:0] sequence_number = fields[127:96];
  wire [15:0] symbol          = fields[95:80];
  wire [7:0]  side            = fields[79:72];
  wire [31:0] price           = fields[63:32];
  wire [31:0] quantity        = fields[31:0];

  // checks, registered as the frame ends
  wire type_valid = ORDER_TAP ? (link_type == 8'h01 || link_type == 8'h02)
                              : (link_type >= 8'h11 && link_type <= 8'h15);
  wire fifo_full;
  reg  closing;
  reg  runt;
  reg  fcs_error;
  reg  foreign;
  reg  bad_type;
  reg  stale;
  reg  [23:0] message_stamp;
  reg  [23:0] frame_age;

  // A frame still arriving AGE_LIMIT ticks after its delimiter is dropped,
  // because a clock that paused inside it would make it late at the merge.
  // The age is registered a cycle before the compare to keep the subtraction
  // and the compare out of one cycle, so the compare takes the age one tick
  // early and a limit one lower.
  always @(posedge rx_clk) begin
    frame_age <= stamp_now - stamp;
    closing   <= frame_end && armed;
    stale     <= frame_age >= AGE_LIMIT;
    runt      <= byte_count < `LINK_MIN_BYTES;
    fcs_error <= error_seen || crc != CRC_RESIDUE;
    foreign   <= ethertype != `LINK_ETHERTYPE || version != `LINK_VERSION;
    bad_type  <= side > 8'd1 || !type_valid;
    if (frame_end)
      message_stamp <= stamp;
  end

  // map the link type to the internal code
  wire [2:0] type_code = ORDER_TAP ? (link_type == 8'h02 ? `T_NEW_IOC : `T_NEW_LIMIT)
                                   : link_type[2:0] + 3'd1;

  reg [`MSG_W-1:0] message;

  always @(*) begin
    message[`MSG_TYPE]     = type_code;
    message[`MSG_SIDE]     = side[0];
    message[`MSG_SESSION]  = session;
    message[`MSG_SEQUENCE] = sequence_number;
    message[`MSG_SYMBOL]   = symbol;
    message[`MSG_PRICE]    = price;
    message[`MSG_QUANTITY] = quantity;
    message[`MSG_STAMP]    = message_stamp;
  end

  // A message not yet written when the clock stopped is dropped and counted
  // as a stop drop, because the core has meanwhile taken the tap out of the
  // watermark. The core's stop flag freezes the FIFO's published pointer
  // asynchronously and nothing else, and the FIFO takes back a word written
  // after it (see async_fifo). The freeze ends on the second edge after the
  // flag falls.
  wire stop_freeze;

  cdc_reset stop_crossing (.clk(rx_clk), .rst_in(clock_stopped), .rst_out(stop_freeze));

  // The verdict is registered once more, so a flop sits between the frame
  // state and the FIFO write and counter enables. Each condition is judged
  // only when every condition above it in the discard table is false, so a
  // frame is counted under the first that it meets. An oversize frame with a
  // receive error in its first 128 bytes is therefore an FCS error.
  wire      fcs_failed    = closing && fcs_error;
  wire      runt_failed   = closing && !fcs_error && runt;
  wire      stale_failed  = closing && !fcs_error && !runt && stale;
  wire      framed        = closing && !fcs_error && !runt && !stale;
  wire      passed_checks = framed && !foreign && !bad_type;
  reg       write_request;
  reg [FIFO_DROPS:FCS_ERRORS] count_event;
  wire      fifo_published;
  wire      fifo_withdrawn;

  always @(posedge rx_clk) begin
    write_request <= passed_checks && !fifo_full;

    count_event[FCS_ERRORS] <= fcs_failed || (too_long && armed && error_seen);
    count_event[RUNTS]      <= runt_failed;
    count_event[OVERSIZE]   <= (too_long && armed && !error_seen) || stale_failed;
    count_event[FOREIGN]    <= framed && foreign;
    count_event[BAD_TYPE]   <= framed && !foreign && bad_type;
    count_event[FIFO_DROPS] <= passed_checks && fifo_full;
  end

  // message FIFO
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH(`MSG_W),
    .DEPTH_LOG2(FIFO_DEPTH_LOG2)
  ) message_fifo (
    .ptr_rst(device_rst),
    .wr_clk(rx_clk),
    .wr_rst(rx_rst),
    .wr_freeze(stop_freeze),
    .wr_en(write_request),
    .wr_data(message),
    .wr_full(fifo_full),
    .wr_count(),
    .wr_published(fifo_published),
    .wr_withdrawn(fifo_withdrawn),
    .rd_clk(core_clk),
    .rd_rst(core_rst),
    .rd_en(fifo_pop),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // frame counters, accepted frames counted as the reader sees them
  wire [32*8-1:0] count_bus;
  reg  [7:0]      count_now;

  always @(*) begin
    count_now[FRAMES]                = fifo_published;
    count_now[FIFO_DROPS:FCS_ERRORS] = count_event;
    count_now[STOP_DROPS]            = fifo_withdrawn;
  end

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : counter
      reg [31:0] value;

      always @(posedge rx_clk or posedge device_rst_rx)
        if (device_rst_rx)
          value <= 32'd0;
        else if (count_now[c])
          value <= value + 1'b1;

      assign count_bus[32*c +: 32] = value;
    end
  endgenerate

  // send a snapshot whenever the last one is taken
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH(32 * 8)) counter_crossing (
    .src_clk(rx_clk),
    .src_rst(device_rst_rx),
    .src_load(1'b1),
    .src_data(count_bus),
    .src_ready(),
    .dst_clk(core_clk),
    .dst_rst(device_rst_core),
    .dst_data(counters),
    .dst_valid()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // clock activity, rx_clk divided by 8 in Gray code
  reg  [5:0] clock_count;
  reg  [2:0] clock_gray_state;
  wire [2:0] clock_count_gray;

  bin2gray #(.WIDTH(3)) clock_encode (.binary(clock_count[5:3]), .gray(clock_count_gray));

  always @(posedge rx_clk or posedge device_rst_rx)
    if (device_rst_rx) begin
      clock_count      <= 6'd0;
      clock_gray_state <= 3'd0;
    end else begin
      clock_count      <= clock_count + 1'b1;
      clock_gray_state <= clock_count_gray;
    end

  assign clock_gray = clock_gray_state;

  // status into the core domain
  cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b100)) status_crossing (
    .clk(core_clk),
    .rst(device_rst_core),
    .d({rx_rst, speed_state, link_state}),
    .q({rx_in_reset, speed_ok, link_up})
  );

`ifndef SYNTHESIS
  // check the clock activity count
  cdc_gray_check #(.WIDTH(3)) clock_gray_check (.clk(rx_clk), .rst(device_rst_rx), .gray(clock_gray_state));
`endif
endmodule
/* verilator lint_on SYNCASYNCNET */
