// Crossing path case

module crossing_paths_top (
  input            source_clk,
  input            capture_clk,
  input            load,
  input      [3:0] count_in,
  input            select,
  output reg [3:0] word_out,
  output reg [2:0] count_out,
  output reg       level_out
);
  reg  [3:0] hold;
  reg        request;
  reg  [2:0] count_gray;
  reg        level;
  reg        acknowledge;
  reg        select_seen;
  (* ASYNC_REG = "TRUE" *) reg [1:0] request_sync;
  (* ASYNC_REG = "TRUE" *) reg [1:0] acknowledge_sync;
  (* ASYNC_REG = "TRUE" *) reg [2:0] count_sync_1;
  (* ASYNC_REG = "TRUE" *) reg [2:0] count_sync_2;
  (* ASYNC_REG = "TRUE" *) reg [1:0] level_sync;

  // load the word while the last one is acknowledged
  always @(posedge source_clk) begin
    acknowledge_sync <= {acknowledge_sync[0], acknowledge};
    if (load && request == acknowledge_sync[1]) begin
      hold    <= count_in;
      request <= ~request;
    end
    count_gray <= count_in[2:0] ^ (count_in[2:0] >> 1);
    level      <= count_in[3];
  end

  // take the word through a select on the request toggle
  always @(posedge capture_clk) begin
    request_sync <= {request_sync[0], request};
    select_seen  <= select;
    if (request_sync[1] != acknowledge) begin
      acknowledge <= request_sync[1];
      word_out    <= select_seen ? ~hold : hold;
    end
    count_sync_1 <= count_gray;
    count_sync_2 <= count_sync_1;
    count_out    <= count_sync_2;
    level_sync   <= {level_sync[0], level};
    level_out    <= level_sync[1];
  end
endmodule
