// Toggle handshake for one word

module cdc_handshake #(
  parameter integer WIDTH = 32
) (
  input              src_clk,
  input              src_rst,
  input              src_load,
  input  [WIDTH-1:0] src_data,
  output             src_ready,

  input              dst_clk,
  input              dst_rst,
  output [WIDTH-1:0] dst_data,
  output             dst_valid
);
  reg [WIDTH-1:0] hold;
  reg             request;
  wire            acknowledge_sync;

  // load a word while the last one is acknowledged
  assign src_ready = request == acknowledge_sync;

  always @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      hold    <= {WIDTH{1'b0}};
      request <= 1'b0;
    end else if (src_load && src_ready) begin
      hold    <= src_data;
      request <= ~request;
    end

  // take the word on a request toggle
  wire            request_sync;
  reg             acknowledge;
  reg [WIDTH-1:0] data;
  reg             valid;

  cdc_sync request_crossing (
    .clk(dst_clk), .rst(dst_rst), .d(request), .q(request_sync)
  );

  // The hold register is stable for at least two destination cycles before
  // it is sampled, so its paths need no timing beyond a bounded skew.
  always @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      acknowledge <= 1'b0;
      data        <= {WIDTH{1'b0}};
      valid       <= 1'b0;
    end else begin
      valid <= request_sync != acknowledge;
      if (request_sync != acknowledge) begin
        data        <= hold;
        acknowledge <= request_sync;
      end
    end

  assign dst_data  = data;
  assign dst_valid = valid;

  // return the acknowledge toggle
  cdc_sync acknowledge_crossing (
    .clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_sync)
  );

`ifndef SYNTHESIS
  // check the word and the take
  cdc_hold_check #(.WIDTH(WIDTH)) hold_check (
    .clk(src_clk), .rst(src_rst), .pending(request != acknowledge_sync), .word(hold)
  );
  cdc_take_check take_check (
    .src_rst(src_rst), .request(request),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .take(request_sync != acknowledge)
  );
`endif
endmodule
