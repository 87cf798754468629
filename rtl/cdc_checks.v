// Clock crossing protocol checks

// Simulation only. Synthesis defines SYNTHESIS (read_verilog and read_slang
// both do), so it reads neither these modules nor their instances.
`ifndef SYNTHESIS
/* verilator coverage_off */

// verilator lint_off DECLFILENAME
// The three checks share one file, which every simulation reads.
module cdc_gray_check #(
  parameter integer WIDTH = 8
) (
  input wire             clk,
  input wire             rst,
  input wire [WIDTH-1:0] gray
);
  reg  [WIDTH-1:0] last;
  reg              armed;
  wire [WIDTH-1:0] moved = gray ^ last;

  // compare with the code of the cycle before
  always @(posedge clk or posedge rst)
    if (rst)
      armed <= 1'b0;
    else begin
      if (armed && (moved & (moved - 1'b1)) != {WIDTH{1'b0}})
        $fatal(1, "cdc: %m: Gray code %h follows %h, more than one bit in one cycle", gray, last);
      last  <= gray;
      armed <= 1'b1;
    end
endmodule

module cdc_hold_check #(
  parameter integer WIDTH = 32
) (
  input wire             clk,
  input wire             rst,
  input wire             pending,
  input wire [WIDTH-1:0] word
);
  reg [WIDTH-1:0] last;
  reg             was_pending;

  // A word may change only on an edge that follows a cycle without a
  // pending request, so the edge that toggles the request may load it.
  always @(posedge clk or posedge rst)
    if (rst)
      was_pending <= 1'b0;
    else begin
      if (was_pending && word != last)
        $fatal(1, "cdc: %m: word changed from %h to %h while its request was pending", last, word);
      last        <= word;
      was_pending <= pending;
    end
endmodule

// The source's reset is sampled as a level in the destination's clock.
/* verilator lint_off SYNCASYNCNET */
module cdc_take_check (
  input wire src_rst,
  input wire request,
  input wire dst_clk,
  input wire dst_rst,
  input wire take
);
  // Tag each level of the request: zero for the level that the source's
  // reset leaves, a new number for every toggle made out of reset. The tags
  // change on the request's own edges, so a fast destination never sees a
  // tag older than the level.
  reg [31:0] toggles;
  reg [31:0] tag;

  initial toggles = 32'd0;

  always @(posedge request or negedge request or posedge src_rst)
    if (src_rst)
      tag <= 32'd0;
    else begin
      toggles <= toggles + 1'b1;
      tag     <= toggles + 1'b1;
    end

  // follow the request through a copy of its two synchronizer flops
  reg [31:0] tag_1;
  reg [31:0] tag_2;

  // A take while the source is in reset gets the reset word, which stays
  // put until the reset ends.
  always @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      tag_1 <= 32'd0;
      tag_2 <= 32'd0;
    end else begin
      if (take && !src_rst && tag_2 == 32'd0)
        $fatal(1, "cdc: %m: word taken on the request level left by the source's reset");
      if (take && !src_rst && tag_2 != 32'd0 && tag_2 != tag)
        $fatal(1, "cdc: %m: word taken on a request level that the source no longer drives");
      tag_1 <= tag;
      tag_2 <= tag_1;
    end
endmodule
/* verilator lint_on SYNCASYNCNET */
// verilator lint_on DECLFILENAME

/* verilator coverage_on */
`endif
