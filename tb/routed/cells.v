// Cells of nextpnr's routed netlist of the image
`timescale 1ps/1ps

// The simulation is two-state, so scripts/routed_netlist.py ties every unrouted input to
// the level the device gives it, and no model here tests a pin for z.

module TRELLIS_COMB #(
  parameter MODE = "LOGIC",
  parameter [15:0] INITVAL = 16'h0000,
  parameter CCU2_INJECT1 = "NO",
  parameter WREMUX = "WRE",
  parameter WCKMUX = "WCK"
) (
  input A, B, C, D,
  input FCI,
  input WD, WAD0, WAD1, WAD2, WAD3, WRE, WCK,
  output F, FCO
);
  initial
    if (MODE != "LOGIC" && MODE != "CCU2" && MODE != "DPRAM" && MODE != "RAMW_BLOCK")
      $fatal(1, "TRELLIS_COMB %m: MODE %s is not modelled", MODE);

  generate
    if (MODE == "DPRAM") begin : distributed_ram
      // The RAM is held in LUT order, {D, C, B, A} being read address bits 0, 2, 1 and 3,
      // because nextpnr permutes INITVAL and the read pins that way. The write address
      // from TRELLIS_RAMW is in logical order, so it is permuted the same way here.
      reg [15:0] bits = INITVAL;
      wire write_clock = WCKMUX == "INV" ? !WCK : WCK;
      wire write_enable = WREMUX == "INV" ? !WRE : WRE;

      always @(posedge write_clock)
        if (write_enable) bits[{WAD0, WAD2, WAD1, WAD3}] <= WD;

      assign F = bits[{D, C, B, A}];
      assign FCO = 1'b0;
    end else if (MODE == "CCU2") begin : carry
      // Inject 1 cuts the carry into the sum and the generate term, so that a chain
      // starts at this half.
      wire lut4 = INITVAL[{D, C, B, A}];
      wire lut2 = INITVAL[{B, A}];
      wire inject = CCU2_INJECT1 == "YES";

      assign F = lut4 ^ (inject ? 1'b0 : FCI);
      assign FCO = lut4 ? FCI : (inject ? 1'b0 : lut2);
    end else if (MODE == "LOGIC") begin : logic_lut
      assign F = INITVAL[{D, C, B, A}];
      assign FCO = 1'b0;
    end else begin : placeholder
      assign F = 1'b0;
      assign FCO = 1'b0;
    end
  endgenerate
endmodule

// Write port of a distributed RAM slice. nextpnr moves WAD[0] to D0, WAD[1] to B0, WAD[2]
// to C0 and WAD[3] to A0, and DI[0] to DI[3] to C1, A1, D1 and B1; WADO and WDO hand them
// on to the RAM halves in logical order.
module TRELLIS_RAMW (
  input A0, B0, C0, D0, A1, B1, C1, D1,
  output WADO0, WADO1, WADO2, WADO3,
  output WDO0, WDO1, WDO2, WDO3
);
  assign {WADO3, WADO2, WADO1, WADO0} = {A0, C0, B0, D0};
  assign {WDO3, WDO2, WDO1, WDO0} = {B1, D1, A1, C1};
endmodule

// SD selects the data: 1 takes DI from the LUT, 0 takes M.
module TRELLIS_FF #(
  parameter GSR = "DISABLED",
  parameter CEMUX = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET",
  parameter LSRMODE = "LSR",
  parameter SD = "1"
) (
  input CLK, LSR, CE, DI, M,
  output reg Q
);
  wire clock = CLKMUX == "INV" ? !CLK : CLK;
  wire reset = LSRMUX == "INV" ? !LSR : LSR;
  wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? !CE : CE;
  wire data = SD == "0" ? M : DI;
  localparam VALUE = REGSET == "SET";

  initial begin
    if (GSR != "DISABLED" || LSRMODE != "LSR")
      $fatal(1, "TRELLIS_FF %m: GSR %s or LSRMODE %s is not modelled", GSR, LSRMODE);
    Q = VALUE;
  end

  // LSR wins over CE in both modes
  generate
    if (SRMODE == "ASYNC") begin : asynchronous
      always @(posedge clock or posedge reset)
        if (reset) Q <= VALUE;
        else if (enable) Q <= data;
    end else begin : synchronous
      always @(posedge clock)
        if (reset) Q <= VALUE;
        else if (enable) Q <= data;
    end
  endgenerate
endmodule

// DATAMUX_ODDR picks the pad's output from the fabric (PADDO) or the I/O logic (IOLDO).
// T high leaves the pad undriven.
module TRELLIS_IO #(
  parameter DIR = "INPUT",
  parameter DATAMUX_ODDR = "PADDO",
  parameter DATAMUX_MDDR = "PADDO"
) (
  inout B,
  input I, T, IOLDO,
  output O
);
  wire data = DATAMUX_ODDR == "IOLDO" ? IOLDO : I;

  generate
    if (DIR == "OUTPUT") begin : output_pad
      assign B = T ? 1'bz : data;
      assign O = 1'b0;
    end else if (DIR == "BIDIR") begin : bidirectional_pad
      assign B = T ? 1'bz : data;
      assign O = B;
    end else begin : unknown_pad
      initial $fatal(1, "TRELLIS_IO %m: DIR %s is not modelled", DIR);
    end
  endgenerate
endmodule

module TRELLIS_IO_INPUT #(
  parameter DIR = "INPUT",
  parameter DATAMUX_ODDR = "PADDO",
  parameter DATAMUX_MDDR = "PADDO"
) (
  input B, I, T, IOLDO,
  output O
);
  assign O = B;

  initial
    if (DIR != "INPUT")
      $fatal(1, "TRELLIS_IO_INPUT %m: DIR %s is not an input", DIR);
endmodule

// I/O logic in IDDRX1_ODDRX1 mode, with the input register and the input delay at zero.
// The DDR stages follow tb/sim/ecp5_prims.v, which the RTL runs with: the input presents
// its rising and falling samples together after the next rising edge, and the output
// drives TXDATA0 from the rising edge and TXDATA1 from the falling edge.
module ROUTED_IOLOGIC #(
  parameter LSRIMUX = "LSRMUX",
  parameter LSROMUX = "LSRMUX",
  parameter CEIMUX = "1",
  parameter FF_REGSET = "RESET"
) (
  input CLK, LSR, PADDI, TXDATA0, TXDATA1,
  output INDD,
  output reg INFF,
  output reg RXDATA0, RXDATA1,
  output reg IOLDO
);
  wire input_reset = LSRIMUX == "LSRMUX" && LSR;
  wire output_reset = LSROMUX == "LSRMUX" && LSR;
  localparam INPUT_VALUE = FF_REGSET == "SET";

  assign INDD = PADDI;

  // input register
  initial INFF = INPUT_VALUE;
  always @(posedge CLK or posedge input_reset)
    if (input_reset) INFF <= INPUT_VALUE;
    else INFF <= PADDI;

  // IDDRX1F
  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;
  initial begin
    RXDATA0 = 1'b0;
    RXDATA1 = 1'b0;
  end

  always @(negedge CLK or posedge input_reset)
    if (input_reset) fall_sample <= 1'b0;
    else fall_sample <= PADDI;

  always @(posedge CLK or posedge input_reset)
    if (input_reset) begin
      rise_sample <= 1'b0;
      RXDATA0 <= 1'b0;
      RXDATA1 <= 1'b0;
    end else begin
      rise_sample <= PADDI;
      RXDATA0 <= rise_sample;
      RXDATA1 <= fall_sample;
    end

  // ODDRX1F
  reg late_half = 1'b0;
  initial IOLDO = 1'b0;

  always @(posedge CLK or negedge CLK)
    if (output_reset) begin
      IOLDO <= 1'b0;
      late_half <= 1'b0;
    end else if (CLK) begin
      IOLDO <= TXDATA0;
      late_half <= TXDATA1;
    end else begin
      IOLDO <= late_half;
    end

  initial
    if (CEIMUX != "1")
      $fatal(1, "IOLOGIC %m: CEIMUX %s is not modelled", CEIMUX);
endmodule

module IOLOGIC #(
  parameter MODE = "IDDRX1_ODDRX1",
  parameter GSR = "DISABLED",
  parameter CLKIMUX = "CLK",
  parameter CLKOMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter LSRIMUX = "LSRMUX",
  parameter LSROMUX = "LSRMUX",
  parameter [31:0] DELAY_DEL_VALUE = 0,
  parameter DELAY_OUTDEL = "DISABLED",
  parameter DELAY_WAIT_FOR_EDGE = "DISABLED",
  parameter IDDRXN_MODE = "NONE",
  parameter ODDRXN_MODE = "NONE",
  parameter MIDDRX_MODE = "NONE",
  parameter MODDRX_MODE = "NONE",
  parameter MTDDRX_MODE = "NONE",
  parameter MTDDRX_REGSET = "RESET",
  parameter MTDDRX_DQSW_INVERT = "DISABLED",
  parameter MIDDRX_MODDRX_WRCLKMUX = "NONE",
  parameter IOLTOMUX = "NONE"
) (
  input CLK, LSR, PADDI, DI, TXDATA0, TXDATA1, LOADN, MOVE, DIRECTION,
  output INDD, RXDATA0, RXDATA1, IOLDO
);
  wire unused_inff;

  ROUTED_IOLOGIC #(.LSRIMUX(LSRIMUX), .LSROMUX(LSROMUX)) logic_cell (
    .CLK(CLK), .LSR(LSR), .PADDI(PADDI), .TXDATA0(TXDATA0), .TXDATA1(TXDATA1),
    .INDD(INDD), .INFF(unused_inff), .RXDATA0(RXDATA0), .RXDATA1(RXDATA1), .IOLDO(IOLDO)
  );

  initial
    if (MODE != "IDDRX1_ODDRX1" || GSR != "DISABLED" || CLKIMUX != "CLK" || CLKOMUX != "CLK" || LSRMUX != "LSR" ||
        DELAY_DEL_VALUE != 0 || DELAY_OUTDEL != "DISABLED")
      $fatal(1, "IOLOGIC %m: MODE %s with these clock, reset and delay settings is not modelled", MODE);
endmodule

module SIOLOGIC #(
  parameter MODE = "IDDRX1_ODDRX1",
  parameter GSR = "DISABLED",
  parameter CLKIMUX = "CLK",
  parameter CLKOMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter LSRIMUX = "LSRMUX",
  parameter LSROMUX = "LSRMUX",
  parameter CEIMUX = "1",
  parameter SRMODE = "ASYNC",
  parameter FF_INREGMODE = "FF",
  parameter FF_REGSET = "RESET",
  parameter [31:0] DELAY_DEL_VALUE = 0,
  parameter DELAY_OUTDEL = "DISABLED",
  parameter DELAY_WAIT_FOR_EDGE = "DISABLED"
) (
  input CLK, LSR, PADDI, TXDATA0, TXDATA1,
  output INFF, IOLDO
);
  wire unused_indd, unused_rise, unused_fall;

  ROUTED_IOLOGIC #(.LSRIMUX(LSRIMUX), .LSROMUX(LSROMUX), .CEIMUX(CEIMUX), .FF_REGSET(FF_REGSET)) logic_cell (
    .CLK(CLK), .LSR(LSR), .PADDI(PADDI), .TXDATA0(TXDATA0), .TXDATA1(TXDATA1),
    .INDD(unused_indd), .INFF(INFF), .RXDATA0(unused_rise), .RXDATA1(unused_fall), .IOLDO(IOLDO)
  );

  initial
    if (MODE != "IDDRX1_ODDRX1" || GSR != "DISABLED" || CLKIMUX != "CLK" || CLKOMUX != "CLK" || LSRMUX != "LSR" ||
        SRMODE != "ASYNC" || FF_INREGMODE != "FF" || DELAY_DEL_VALUE != 0 || DELAY_OUTDEL != "DISABLED")
      $fatal(1, "SIOLOGIC %m: MODE %s with these clock, reset, register and delay settings is not modelled", MODE);
endmodule

module DCCA (
  input CLKI, CE,
  output CLKO
);
  assign CLKO = CLKI & CE;
endmodule

// The flash clock pin is reached by the testbench through the flash_sclk probe.
module USRMCLK (
  input PADDO, PADDT
);
endmodule

// Behavioural PLL, as tb/sim/ecp5_prims.v models it for the RTL: the input period is
// measured over the first edges, every output runs from the VCO period, starts on a
// rising input edge and is then delayed by its phase, and LOCK rises at the eighth
// input edge. tb/top/tb_top.sv steers vco_period of the export receive PLL.
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter STDBY_ENABLE = "DISABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input CLKI, CLKFB,
  input PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP, CLKOS, CLKOS2, CLKOS3,
  output reg LOCK
);
  // Phase in VCO periods. A coarse phase of DIV - 1 is no shift, as the RTL sets it, and
  // the fine phase counts eighths of a VCO period.
  function real shift;
    input integer divider, coarse, fine;
    integer steps;
    begin
      steps = (coarse - (divider - 1) + divider) % divider;
      shift = steps + fine / 8.0;
    end
  endfunction

  realtime last_edge = 0.0;
  realtime input_period = 0.0;
  realtime vco_period = 0.0;
  integer edges = 0;

  initial begin
    CLKOP = 0; CLKOS = 0; CLKOS2 = 0; CLKOS3 = 0; LOCK = 0;
    if (FEEDBK_PATH != "CLKOP" || DPHASE_SOURCE != "DISABLED" || PLLRST_ENA != "DISABLED" || STDBY_ENABLE != "DISABLED")
      $fatal(1, "EHXPLLL %m: feedback %s, dynamic phase, reset or standby is not modelled", FEEDBK_PATH);
  end

  // measure the input period, then derive the VCO period from the feedback divider
  always @(posedge CLKI) begin
    if (edges > 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    edges = edges + 1;
    if (edges == 4) vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    if (edges == 8) LOCK = 1;
  end

  initial
    if (CLKOP_ENABLE == "ENABLED") begin
      wait (edges >= 4);
      @(posedge CLKI);
      #(vco_period * shift(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
      forever begin
        CLKOP = 1'b1;
        #(vco_period * CLKOP_DIV / 2.0);
        CLKOP = 1'b0;
        #(vco_period * CLKOP_DIV / 2.0);
      end
    end

  initial
    if (CLKOS_ENABLE == "ENABLED") begin
      wait (edges >= 4);
      @(posedge CLKI);
      #(vco_period * shift(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
      forever begin
        CLKOS = 1'b1;
        #(vco_period * CLKOS_DIV / 2.0);
        CLKOS = 1'b0;
        #(vco_period * CLKOS_DIV / 2.0);
      end
    end

  initial
    if (CLKOS2_ENABLE == "ENABLED") begin
      wait (edges >= 4);
      @(posedge CLKI);
      #(vco_period * shift(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
      forever begin
        CLKOS2 = 1'b1;
        #(vco_period * CLKOS2_DIV / 2.0);
        CLKOS2 = 1'b0;
        #(vco_period * CLKOS2_DIV / 2.0);
      end
    end

  initial
    if (CLKOS3_ENABLE == "ENABLED") begin
      wait (edges >= 4);
      @(posedge CLKI);
      #(vco_period * shift(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
      forever begin
        CLKOS3 = 1'b1;
        #(vco_period * CLKOS3_DIV / 2.0);
        CLKOS3 = 1'b0;
        #(vco_period * CLKOS3_DIV / 2.0);
      end
    end
endmodule
