// Record FIFO

module record_fifo #(
  parameter integer HIGH_MARK = 384,
  parameter integer LOW_MARK  = 128
) (
  input          device_rst,

  // core side
  input          core_clk,
  input          core_rst,
  input          rec_write,
  input  [127:0] rec_data,
  output         rec_full,
  output reg     rec_level_high,
  output reg     rec_level_low,

  // stamp side, show-ahead
  input          stamp_clk,
  input          stamp_rst,
  output         rec_valid,
  output [127:0] rec_head,
  input          rec_pop
);
  // The block RAMs use their output register, which the tools only reach by
  // instantiation. The pointers therefore live here rather than in async_fifo.
  wire         write_accept;
  wire         fetch;
  wire [127:0] read_data;
  reg  [9:0]   write_pointer;
  reg  [9:0]   read_pointer;
  reg  [9:0]   write_gray;
  reg  [9:0]   read_gray;

  reg          available;

  registered_ram #(.WIDTH(128), .ADDRESS_BITS(9)) records (
    .write_clk(core_clk), .write_enable(write_accept), .write_address(write_pointer[8:0]),
    .write_data(rec_data),
    .read_clk(stamp_clk), .read_enable(available), .read_address(read_pointer[8:0]),
    .read_data(read_data)
  );

  // pointer resets in each domain
  wire write_pointer_rst;
  wire read_pointer_rst;

  cdc_reset write_pointer_reset (.clk(core_clk), .rst_in(device_rst), .rst_out(write_pointer_rst));
  cdc_reset read_pointer_reset (.clk(stamp_clk), .rst_in(device_rst), .rst_out(read_pointer_rst));

  // A core reset holds the write port two cycles after it asserts, so that
  // its asynchronous assertion cannot split a pointer update, and until its
  // synchronous release.
  wire core_rst_seen;

  cdc_sync #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk(core_clk), .rst(write_pointer_rst), .d(core_rst), .q(core_rst_seen)
  );

  wire write_hold = core_rst && core_rst_seen;

  // write side
  reg  [9:0] read_seen;
  reg        full;
  wire [9:0] write_next = write_pointer + 1'b1;
  wire [9:0] write_next_gray;
  wire [9:0] read_gray_sync;
  wire [9:0] read_sync;

  assign write_accept = rec_write && !full && !write_hold;
  assign rec_full     = full;

  // Full is registered against the read pointer as it was one cycle
  // earlier. A late read pointer can only make the FIFO look fuller.
  wire full_now  = write_pointer[9] != read_seen[9] && write_pointer[8:0] == read_seen[8:0];
  wire full_next = write_next[9] != read_seen[9] && write_next[8:0] == read_seen[8:0];

  bin2gray #(.WIDTH(10)) write_encode (.binary(write_next), .gray(write_next_gray));

  cdc_sync #(.WIDTH(10)) read_crossing (
    .clk(core_clk), .rst(write_pointer_rst), .d(read_gray), .q(read_gray_sync)
  );
  gray2bin #(.WIDTH(10)) read_decode (.gray(read_gray_sync), .binary(read_sync));

  always @(posedge core_clk or posedge write_pointer_rst)
    if (write_pointer_rst) begin
      write_pointer <= 10'd0;
      write_gray    <= 10'd0;
      read_seen     <= 10'd0;
      full          <= 1'b0;
    end else begin
      read_seen <= read_sync;
      full      <= write_accept ? full_next : full_now;
      if (write_accept) begin
        write_pointer <= write_next;
        write_gray    <= write_next_gray;
      end
    end

  // compare the level with the marks
  wire [9:0] write_level = write_pointer - read_seen;

  always @(posedge core_clk) begin
    rec_level_high <= write_level > HIGH_MARK[9:0];
    rec_level_low  <= write_level < LOW_MARK[9:0];
  end

  // The read pointer counts the words fetched from the block RAM. A word is
  // read out of the array as its address is taken, so the writer may reuse
  // the place from then on. Fetches stop while the stamp domain is in reset.
  // The block RAMs read whenever a word is available, which is registered
  // against the next read pointer, so no decision travels to them. A word read
  // but not fetched is read again.
  wire       halted;
  reg  [9:0] write_seen;
  wire [9:0] read_next = read_pointer + 1'b1;
  wire [9:0] read_next_gray;
  wire [9:0] write_gray_sync;
  wire [9:0] write_sync;

  cdc_sync #(.RESET_VALUE(1'b1)) stamp_reset_sync (
    .clk(stamp_clk), .rst(read_pointer_rst), .d(stamp_rst), .q(halted)
  );

  bin2gray #(.WIDTH(10)) read_encode (.binary(read_next), .gray(read_next_gray));

  cdc_sync #(.WIDTH(10)) write_crossing (
    .clk(stamp_clk), .rst(read_pointer_rst), .d(write_gray), .q(write_gray_sync)
  );
  gray2bin #(.WIDTH(10)) write_decode (.gray(write_gray_sync), .binary(write_sync));

  // Two entries hold the words on their way to the batcher. A fetch reserves
  // an entry, so a word leaving the output register always finds one free.
  reg  [1:0]   reserved;
  reg  [1:0]   held;
  reg  [1:0]   arriving;
  reg          entry_write;
  reg          entry_read;
  reg  [127:0] entry_0;
  reg  [127:0] entry_1;
  wire         leave = rec_pop && held != 2'd0;

  assign fetch = available && reserved != 2'd2 && !halted;

  // Compare both next pointers with the write pointer ahead of the fetch, so
  // that the fetch only selects between them. With the fetch in front of the
  // compare, the loop from available back to itself missed the stamp clock.
  wire more_after_fetch = write_seen != read_next;
  wire more_without     = write_seen != read_pointer;

  always @(posedge stamp_clk or posedge read_pointer_rst)
    if (read_pointer_rst) begin
      read_pointer <= 10'd0;
      read_gray    <= 10'd0;
      write_seen   <= 10'd0;
      available    <= 1'b0;
    end else begin
      write_seen <= write_sync;
      available  <= fetch ? more_after_fetch : more_without;
      if (fetch) begin
        read_pointer <= read_next;
        read_gray    <= read_next_gray;
      end
    end

  always @(posedge stamp_clk or posedge read_pointer_rst)
    if (read_pointer_rst) begin
      reserved    <= 2'd0;
      held        <= 2'd0;
      arriving    <= 2'd0;
      entry_write <= 1'b0;
      entry_read  <= 1'b0;
    end else begin
      arriving    <= {arriving[0], fetch};
      reserved    <= reserved + {1'b0, fetch} - {1'b0, leave};
      held        <= held + {1'b0, arriving[1]} - {1'b0, leave};
      entry_write <= entry_write ^ arriving[1];
      entry_read  <= entry_read ^ leave;
    end

  always @(posedge stamp_clk) begin
    if (arriving[1] && !entry_write)
      entry_0 <= read_data;
    if (arriving[1] && entry_write)
      entry_1 <= read_data;
  end

  assign rec_valid = held != 2'd0;
  assign rec_head  = entry_read ? entry_1 : entry_0;

`ifndef SYNTHESIS
  // check both pointers
  cdc_gray_check #(.WIDTH(10)) write_check (.clk(core_clk), .rst(write_pointer_rst), .gray(write_gray));
  cdc_gray_check #(.WIDTH(10)) read_check (.clk(stamp_clk), .rst(read_pointer_rst), .gray(read_gray));
`endif
endmodule
