// Block RAM cell model for the registered RAM test

`timescale 1ps/1ps

// Only the modes registered_ram uses are modelled: both ports 9 or 18 bits
// wide, NORMAL write mode, chip selects decoded as 0b000, no reset. Address
// bits below the word address must be zero in the 9-bit mode, and bits 3:2
// in the 18-bit mode, where bits 1:0 are the byte enables of a write. Every
// other use is counted in misuse.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  integer misuse = 0;

  // the array as 2,048 bytes of 9 bits, two of them to an 18-bit word
  reg [8:0] array [0:2047];

  reg [17:0] latch_a, latch_b;
  reg [17:0] out_a, out_b;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || (DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18) ||
        WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL" ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      misuse = misuse + 1;
  end

  // one port, on its own clock
  task automatic port_cycle;
    input        write;
    input [13:0] address;
    input [17:0] data;
    inout [17:0] latch;
    begin
      if (DATA_WIDTH_A == 18) begin
        if (address[3:2] != 2'b00 || (write && address[1:0] != 2'b11))
          misuse = misuse + 1;
        if (write) begin
          if (address[0]) array[{address[13:4], 1'b0}] = data[8:0];
          if (address[1]) array[{address[13:4], 1'b1}] = data[17:9];
        end else begin
          latch = {array[{address[13:4], 1'b1}], array[{address[13:4], 1'b0}]};
        end
      end else begin
        if (address[2:0] != 3'b000)
          misuse = misuse + 1;
        if (write)
          array[address[13:3]] = data[8:0];
        else
          latch = {9'd0, array[address[13:3]]};
      end
    end
  endtask

  always @(posedge CLKA) begin
    if (RSTA || {CSA2, CSA1, CSA0} != 3'b000)
      misuse = misuse + 1;
    if (OCEA)
      out_a <= latch_a;
    if (CEA)
      port_cycle(WEA, ada, dia, latch_a);
  end

  always @(posedge CLKB) begin
    if (RSTB || {CSB2, CSB1, CSB0} != 3'b000)
      misuse = misuse + 1;
    if (OCEB)
      out_b <= latch_b;
    if (CEB)
      port_cycle(WEB, adb, dib, latch_b);
  end

  wire [17:0] doa = REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [17:0] dob = REGMODE_B == "OUTREG" ? out_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
endmodule
