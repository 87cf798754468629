// Asynchronous FIFO

module async_fifo #(
  parameter integer WIDTH      = 32,
  parameter integer DEPTH_LOG2 = 9
) (
  input                   ptr_rst,

  input                   wr_clk,
  input                   wr_rst,
  input                   wr_freeze,
  input                   wr_en,
  input  [WIDTH-1:0]      wr_data,
  output                  wr_full,
  output [DEPTH_LOG2:0]   wr_count,
  output                  wr_published,
  output                  wr_withdrawn,

  input                   rd_clk,
  input                   rd_rst,
  input                   rd_en,
  output                  rd_valid,
  output [WIDTH-1:0]      rd_data,
  output [DEPTH_LOG2:0]   rd_count
);
  localparam integer DEPTH = 1 << DEPTH_LOG2;

  reg [WIDTH-1:0] memory [0:DEPTH-1];

  // read side registers
  reg  [DEPTH_LOG2:0] fetch_ptr;
  reg  [DEPTH_LOG2:0] pop_ptr;
  reg  [DEPTH_LOG2:0] pop_ptr_gray;
  reg  [DEPTH_LOG2:0] wr_ptr_seen;
  reg                 data_valid;
  reg  [WIDTH-1:0]    data;

  // pointer resets in each domain
  wire wr_ptr_rst;
  wire rd_ptr_rst;

  cdc_reset wr_ptr_reset (.clk(wr_clk), .rst_in(ptr_rst), .rst_out(wr_ptr_rst));
  cdc_reset rd_ptr_reset (.clk(rd_clk), .rst_in(ptr_rst), .rst_out(rd_ptr_rst));

  // A domain reset holds only its own port. The read hold starts two cycles
  // after the reset asserts, so that an asynchronous assertion cannot split
  // a pointer update, and ends with the reset's synchronous release. The
  // write hold is the reset through three flops alone, so the receive reset,
  // which a core register asserts on a running receive clock, reaches no
  // write enable. A write decided on the edge where the reset asserts still
  // lands, and the hold ends three cycles after the release.
  wire wr_rst_early;
  reg  wr_hold;
  wire rd_rst_seen;

  cdc_sync #(.RESET_VALUE(1'b1)) wr_rst_sync (
    .clk(wr_clk), .rst(wr_ptr_rst), .d(wr_rst), .q(wr_rst_early)
  );
  cdc_sync #(.RESET_VALUE(1'b1)) rd_rst_sync (
    .clk(rd_clk), .rst(rd_ptr_rst), .d(rd_rst), .q(rd_rst_seen)
  );

  always @(posedge wr_clk or posedge wr_ptr_rst)
    if (wr_ptr_rst)
      wr_hold <= 1'b1;
    else
      wr_hold <= wr_rst_early;

  wire rd_hold = rd_rst && rd_rst_seen;

  // write side
  reg  [DEPTH_LOG2:0] wr_ptr;
  reg  [DEPTH_LOG2:0] wr_ptr_gray;
  reg  [DEPTH_LOG2:0] rd_ptr_seen;
  wire [DEPTH_LOG2:0] wr_ptr_next = wr_ptr + 1'b1;
  wire [DEPTH_LOG2:0] wr_ptr_next_gray;
  wire [DEPTH_LOG2:0] wr_ptr_now_gray;
  wire [DEPTH_LOG2:0] wr_ptr_published;
  wire [DEPTH_LOG2:0] rd_ptr_gray_sync;
  wire [DEPTH_LOG2:0] rd_ptr_sync;

  reg  full;

  assign wr_full  = full;
  assign wr_count = wr_ptr - rd_ptr_seen;

  // The freeze is asserted asynchronously, so it reaches only the Gray
  // pointer that publishes the writes, whose next value differs from its
  // present one in at most one bit: a race leaves that bit old or new, and
  // the word it covers is already in the memory. The reader takes a pointer
  // only once it has seen it on two read cycles running, so a bit that
  // settles late never reaches it as a pulse. Everything else waits for the
  // freeze through two flops, then refuses writes and takes back a word that
  // was written but not published.
  wire freeze_seen;

  cdc_sync freeze_sync (.clk(wr_clk), .rst(wr_ptr_rst), .d(wr_freeze), .q(freeze_seen));

  wire wr_open    = wr_en && !full && !wr_hold;
  wire wr_accept  = wr_open && !freeze_seen;
  wire wr_refused = wr_open && freeze_seen;
  wire publish    = !wr_freeze && !freeze_seen;
  wire withdraw   = freeze_seen && wr_ptr_now_gray != wr_ptr_gray;

  // Full is registered against the read pointer as it was one cycle
  // earlier. A late read pointer can only make the FIFO look fuller.
  wire full_now  = (wr_ptr[DEPTH_LOG2] != rd_ptr_seen[DEPTH_LOG2]) &&
                   (wr_ptr[DEPTH_LOG2-1:0] == rd_ptr_seen[DEPTH_LOG2-1:0]);
  wire full_next = (wr_ptr_next[DEPTH_LOG2] != rd_ptr_seen[DEPTH_LOG2]) &&
                   (wr_ptr_next[DEPTH_LOG2-1:0] == rd_ptr_seen[DEPTH_LOG2-1:0]);

  bin2gray #(.WIDTH(DEPTH_LOG2 + 1)) wr_encode (.binary(wr_ptr_next), .gray(wr_ptr_next_gray));
  bin2gray #(.WIDTH(DEPTH_LOG2 + 1)) wr_now_encode (.binary(wr_ptr), .gray(wr_ptr_now_gray));
  gray2bin #(.WIDTH(DEPTH_LOG2 + 1)) wr_published_decode (.gray(wr_ptr_gray), .binary(wr_ptr_published));

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_ptr_crossing (
    .clk(wr_clk), .rst(wr_ptr_rst), .d(pop_ptr_gray), .q(rd_ptr_gray_sync)
  );
  gray2bin #(.WIDTH(DEPTH_LOG2 + 1)) rd_decode (.gray(rd_ptr_gray_sync), .binary(rd_ptr_sync));

  always @(posedge wr_clk or posedge wr_ptr_rst)
    if (wr_ptr_rst) begin
      wr_ptr      <= {(DEPTH_LOG2 + 1){1'b0}};
      rd_ptr_seen <= {(DEPTH_LOG2 + 1){1'b0}};
      full        <= 1'b0;
    end else begin
      rd_ptr_seen <= rd_ptr_sync;
      full        <= wr_accept ? full_next : full_now;
      if (wr_accept)
        wr_ptr <= wr_ptr_next;
      else if (withdraw)
        wr_ptr <= wr_ptr_published;
    end

  // publish on the edge of the write
  always @(posedge wr_clk or posedge wr_ptr_rst)
    if (wr_ptr_rst)
      wr_ptr_gray <= {(DEPTH_LOG2 + 1){1'b0}};
    else if (publish)
      wr_ptr_gray <= wr_accept ? wr_ptr_next_gray : wr_ptr_now_gray;

  always @(posedge wr_clk)
    if (wr_accept)
      memory[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  // Report each write's outcome a cycle later, once a raced pointer bit has
  // settled. A refusal and a withdrawal never share a cycle while the
  // writer sends at most one word in three cycles.
  reg [DEPTH_LOG2:0] wr_ptr_gray_last;
  reg                published_pulse;
  reg                withdrawn_pulse;

  always @(posedge wr_clk or posedge wr_ptr_rst)
    if (wr_ptr_rst) begin
      wr_ptr_gray_last <= {(DEPTH_LOG2 + 1){1'b0}};
      published_pulse  <= 1'b0;
      withdrawn_pulse  <= 1'b0;
    end else begin
      wr_ptr_gray_last <= wr_ptr_gray;
      published_pulse  <= wr_ptr_gray != wr_ptr_gray_last;
      withdrawn_pulse  <= withdraw || wr_refused;
    end

  assign wr_published = published_pulse;
  assign wr_withdrawn = withdrawn_pulse;

  // read side
  wire [DEPTH_LOG2:0] pop_ptr_next = pop_ptr + 1'b1;
  wire [DEPTH_LOG2:0] pop_ptr_next_gray;
  wire [DEPTH_LOG2:0] wr_ptr_gray_sync;
  reg  [DEPTH_LOG2:0] wr_ptr_gray_steady;
  wire [DEPTH_LOG2:0] wr_ptr_sync;

  wire pop   = rd_en && data_valid && !rd_hold;
  wire fetch = (wr_ptr_seen != fetch_ptr) && (!data_valid || pop) && !rd_hold;

  bin2gray #(.WIDTH(DEPTH_LOG2 + 1)) pop_encode (.binary(pop_ptr_next), .gray(pop_ptr_next_gray));

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) wr_ptr_crossing (
    .clk(rd_clk), .rst(rd_ptr_rst), .d(wr_ptr_gray), .q(wr_ptr_gray_sync)
  );
  gray2bin #(.WIDTH(DEPTH_LOG2 + 1)) wr_decode (.gray(wr_ptr_gray_steady), .binary(wr_ptr_sync));

  wire wr_ptr_steady = wr_ptr_gray_sync == wr_ptr_gray_steady;

  // The reader's pointer is the pop count, not the fetch address, so the
  // word held in the output register still counts as stored.
  always @(posedge rd_clk or posedge rd_ptr_rst)
    if (rd_ptr_rst) begin
      fetch_ptr    <= {(DEPTH_LOG2 + 1){1'b0}};
      pop_ptr      <= {(DEPTH_LOG2 + 1){1'b0}};
      pop_ptr_gray <= {(DEPTH_LOG2 + 1){1'b0}};
      wr_ptr_seen  <= {(DEPTH_LOG2 + 1){1'b0}};
      wr_ptr_gray_steady <= {(DEPTH_LOG2 + 1){1'b0}};
      data_valid   <= 1'b0;
    end else begin
      wr_ptr_gray_steady <= wr_ptr_gray_sync;
      if (wr_ptr_steady)
        wr_ptr_seen <= wr_ptr_sync;
      if (fetch)
        fetch_ptr <= fetch_ptr + 1'b1;
      if (pop) begin
        pop_ptr      <= pop_ptr_next;
        pop_ptr_gray <= pop_ptr_next_gray;
      end
      if (fetch)
        data_valid <= 1'b1;
      else if (pop)
        data_valid <= 1'b0;
    end

  always @(posedge rd_clk)
    if (fetch)
      data <= memory[fetch_ptr[DEPTH_LOG2-1:0]];

  assign rd_valid = data_valid;
  assign rd_data  = data;
  assign rd_count = wr_ptr_seen - pop_ptr;

`ifndef SYNTHESIS
  // check both pointers
  cdc_gray_check #(.WIDTH(DEPTH_LOG2 + 1)) wr_ptr_check (.clk(wr_clk), .rst(wr_ptr_rst), .gray(wr_ptr_gray));
  cdc_gray_check #(.WIDTH(DEPTH_LOG2 + 1)) pop_ptr_check (.clk(rd_clk), .rst(rd_ptr_rst), .gray(pop_ptr_gray));
`endif
endmodule
