// Wide multiplexer

module wide_mux (
  input  wire        clk,
  input  wire [63:0] data,
  input  wire [5:0]  select,
  output reg         out
);

  always @(posedge clk)
    out <= data[select];

endmodule
