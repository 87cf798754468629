// Block RAM with its output register

module registered_ram #(
  parameter integer WIDTH        = 16,
  parameter integer ADDRESS_BITS = 10
) (
  input                     write_clk,
  input                     write_enable,
  input  [ADDRESS_BITS-1:0] write_address,
  input  [WIDTH-1:0]        write_data,

  // read data follows two cycles after the address
  input                     read_clk,
  input                     read_enable,
  input  [ADDRESS_BITS-1:0] read_address,
  output [WIDTH-1:0]        read_data
);
`ifdef SYNTHESIS
  // Yosys maps an inferred block RAM without its output register, so the
  // cells are placed here by hand. Each DP16KD runs as 1,024 x 18, or as
  // 2,048 x 9 for an 11-bit address. Port A writes and port B reads.
  localparam integer BLOCK_WIDTH = ADDRESS_BITS > 10 ? 9 : 18;
  localparam integer BLOCKS      = (WIDTH + BLOCK_WIDTH - 1) / BLOCK_WIDTH;
  localparam integer SHIFT       = ADDRESS_BITS > 10 ? 3 : 4;

  wire [BLOCKS*BLOCK_WIDTH-1:0] write_wide = write_data;
  wire [BLOCKS*BLOCK_WIDTH-1:0] read_wide;
  wire [10:0]                   write_word = write_address;
  wire [10:0]                   read_word  = read_address;
  wire [13:0]                   address_a;
  wire [13:0]                   address_b;

  // In the 18-bit mode bits 1:0 of the write address are the byte enables.
  generate
    if (ADDRESS_BITS > 11) begin : unsupported
      initial $error("registered_ram: at most 11 address bits");
    end else if (ADDRESS_BITS > 10) begin : narrow
      assign address_a = {write_word, 3'b000};
      assign address_b = {read_word, 3'b000};
    end else begin : wide
      assign address_a = {write_word[9:0], 4'b0011};
      assign address_b = {read_word[9:0], 4'b0000};
    end
  endgenerate

  genvar block;
  generate
    for (block = 0; block < BLOCKS; block = block + 1) begin : blocks
      wire [17:0] dia = write_wide[block * BLOCK_WIDTH +: BLOCK_WIDTH];
      wire [17:0] dob;

      assign read_wide[block * BLOCK_WIDTH +: BLOCK_WIDTH] = dob[BLOCK_WIDTH-1:0];

      /* verilator lint_off PINCONNECTEMPTY */
      DP16KD #(
        .DATA_WIDTH_A(BLOCK_WIDTH), .DATA_WIDTH_B(BLOCK_WIDTH),
        .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("AUTO")
      ) ram (
        .CLKA(write_clk), .CEA(write_enable), .WEA(write_enable), .OCEA(1'b0), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]),
        .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]),
        .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]),
        .ADA12(address_a[12]), .ADA13(address_a[13]),
        .DIA0(dia[0]), .DIA1(dia[1]), .DIA2(dia[2]), .DIA3(dia[3]), .DIA4(dia[4]), .DIA5(dia[5]),
        .DIA6(dia[6]), .DIA7(dia[7]), .DIA8(dia[8]), .DIA9(dia[9]), .DIA10(dia[10]), .DIA11(dia[11]),
        .DIA12(dia[12]), .DIA13(dia[13]), .DIA14(dia[14]), .DIA15(dia[15]), .DIA16(dia[16]),
        .DIA17(dia[17]),
        .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(), .DOA9(),
        .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
        .CLKB(read_clk), .CEB(read_enable), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]),
        .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]),
        .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]),
        .ADB12(address_b[12]), .ADB13(address_b[13]),
        .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
        .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
        .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
        .DOB0(dob[0]), .DOB1(dob[1]), .DOB2(dob[2]), .DOB3(dob[3]), .DOB4(dob[4]), .DOB5(dob[5]),
        .DOB6(dob[6]), .DOB7(dob[7]), .DOB8(dob[8]), .DOB9(dob[9]), .DOB10(dob[10]),
        .DOB11(dob[11]), .DOB12(dob[12]), .DOB13(dob[13]), .DOB14(dob[14]), .DOB15(dob[15]),
        .DOB16(dob[16]), .DOB17(dob[17])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  endgenerate

  assign read_data = read_wide[WIDTH-1:0];
`else
  // behaviour of the cells above, for simulation and lint
  reg [WIDTH-1:0] memory [0:(1 << ADDRESS_BITS) - 1];
  reg [WIDTH-1:0] latch;
  reg [WIDTH-1:0] output_register;

  always @(posedge write_clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always @(posedge read_clk) begin
    if (read_enable)
      latch <= memory[read_address];
    output_register <= latch;
  end

  assign read_data = output_register;
`endif
endmodule
