// SRAM I/O cells

module sram_io (
  input         core_clk,
  input  [18:0] addr,
  input         ce_n,
  input         we_n,
  input  [17:0] wdata,
  input         drive,
  output [17:0] rdata,

  output        sram_clk_pad,
  output [18:0] sram_addr_pad,
  output        sram_ce_n_pad,
  output        sram_we_n_pad,
  inout  [17:0] sram_dq_pad
);

  // Keep the previous command for the first half of the cycle
  reg [18:0] addr_held;
  /* verilator lint_off PROCASSINIT */
  reg        ce_n_held = 1'b1;
  reg        we_n_held = 1'b1;
  /* verilator lint_on PROCASSINIT */
  reg [17:0] wdata_held;

  always @(posedge core_clk) begin
    addr_held <= addr;
    ce_n_held <= ce_n;
    we_n_held <= we_n;
    wdata_held <= wdata;
  end

  // Forward the clock in phase. The output cells come out of configuration
  // low, which the SRAM would take as a write, so the clock is held low until
  // the control cells have been loaded with an idle command.
  /* verilator lint_off PROCASSINIT */
  reg [1:0] clock_wait = 2'd0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge core_clk)
    if (clock_wait != 2'd3)
      clock_wait <= clock_wait + 2'd1;

  wire clock_run = clock_wait == 2'd3;

  ODDRX1F clock_cell (.SCLK(core_clk), .RST(1'b0), .D0(clock_run), .D1(1'b0), .Q(sram_clk_pad));

  // Change address and control on the falling edge
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin : address_cells
      ODDRX1F address_cell (.SCLK(core_clk), .RST(1'b0), .D0(addr_held[bit_index]), .D1(addr[bit_index]),
                    .Q(sram_addr_pad[bit_index]));
    end
  endgenerate

  ODDRX1F ce_n_cell (.SCLK(core_clk), .RST(1'b0), .D0(ce_n_held), .D1(ce_n), .Q(sram_ce_n_pad));
  ODDRX1F we_n_cell (.SCLK(core_clk), .RST(1'b0), .D0(we_n_held), .D1(we_n), .Q(sram_we_n_pad));

  // Enable the data drivers from the falling edge that starts the data on the pad
  /* verilator lint_off PROCASSINIT */
  reg drive_rise = 1'b0;
  reg drive_fall = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge core_clk)
    drive_rise <= drive;

  always @(negedge core_clk)
    drive_fall <= drive_rise;

  wire [17:0] dq_out;
  wire [17:0] dq_in;

  generate
    for (bit_index = 0; bit_index < 18; bit_index = bit_index + 1) begin : data_cells
      ODDRX1F out_cell (.SCLK(core_clk), .RST(1'b0), .D0(wdata_held[bit_index]), .D1(wdata[bit_index]),
                        .Q(dq_out[bit_index]));
      BB pad_cell (.I(dq_out[bit_index]), .T(~drive_fall), .O(dq_in[bit_index]), .B(sram_dq_pad[bit_index]));
    end
  endgenerate

  // Capture read data in the I/O cell input register.
  // IDDRX1F presents its rising-edge sample one cycle after capture, which
  // would put word 1 of an update past the end of its slot.
  (* syn_useioff *) reg [17:0] rdata_q;

  always @(posedge core_clk)
    rdata_q <= dq_in;

  assign rdata = rdata_q;

endmodule
