// Behavioral models of the ECP5 cells used by the design
`timescale 1ps/1ps

module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  reg fall_sample;

  // capture both edges, present them together after the rising edge
  always @(negedge SCLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else fall_sample <= D;

  reg rise_sample;
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_sample <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
endmodule

module ODDRX1F (input D0, input D1, input SCLK, input RST, output reg Q);
  reg d1_held;

  // D0 drives the high half of the cycle after the rising edge, D1 the low half.
  // Q is assigned after the edge, so a pad that holds its value across the edge
  // never shows the previous value for a moment.
  initial begin
    Q = 1'b0;
    d1_held = 1'b0;
  end

  always @(posedge SCLK or negedge SCLK)
    if (RST) begin
      Q <= 1'b0;
      d1_held <= 1'b0;
    end else if (SCLK) begin
      Q <= D0;
      d1_held <= D1;
    end else begin
      Q <= d1_held;
    end
endmodule

module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (input A, output Z);
  assign Z = A;
endmodule

module BB (input I, input T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module USRMCLK (input USRMCLKI, input USRMCLKTS);
endmodule

module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input CLKI, input CLKFB,
  input PHASESEL1, input PHASESEL0, input PHASEDIR, input PHASESTEP, input PHASELOADREG,
  input STDBY, input PLLWAKESYNC, input RST, input ENCLKOP, input ENCLKOS, input ENCLKOS2, input ENCLKOS3,
  output reg CLKOP, output reg CLKOS, output reg CLKOS2, output reg CLKOS3,
  output reg LOCK, output INTLOCK, output REFCLK, output CLKINTFB
);
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  // measure the input period, then run each output from the VCO period
  realtime last_edge = 0.0;
  realtime input_period = 0.0;
  realtime vco_period = 0.0;
  integer edges = 0;

  initial begin
    CLKOP = 0; CLKOS = 0; CLKOS2 = 0; CLKOS3 = 0; LOCK = 0;
  end

  always @(posedge CLKI) begin
    if (edges > 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    edges = edges + 1;
    if (edges == 4) begin
      vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    end
    if (edges == 8) LOCK = 1;
  end

  // Start every output with a rising edge on a rising edge of the input, as the
  // feedback from CLKOP aligns them in the device.
  initial begin
    wait (edges >= 4);
    @(posedge CLKI);
    forever begin
      CLKOP = 1'b1;
      #(vco_period * CLKOP_DIV / 2.0);
      CLKOP = 1'b0;
      #(vco_period * CLKOP_DIV / 2.0);
    end
  end

  initial begin
    wait (edges >= 4);
    @(posedge CLKI);
    forever begin
      CLKOS = 1'b1;
      #(vco_period * CLKOS_DIV / 2.0);
      CLKOS = 1'b0;
      #(vco_period * CLKOS_DIV / 2.0);
    end
  end

  initial begin
    wait (edges >= 4);
    @(posedge CLKI);
    forever begin
      CLKOS2 = 1'b1;
      #(vco_period * CLKOS2_DIV / 2.0);
      CLKOS2 = 1'b0;
      #(vco_period * CLKOS2_DIV / 2.0);
    end
  end

  // delay CLKOS3 by its phase past the in-phase setting, CPHASE = DIV - 1 and FPHASE = 0
  realtime clkos3_shift;

  initial begin
    wait (edges >= 4);
    @(posedge CLKI);
    clkos3_shift = vco_period * ((CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + CLKOS3_FPHASE / 8.0);
    if (clkos3_shift > 0.0) #(clkos3_shift);
    forever begin
      CLKOS3 = 1'b1;
      #(vco_period * CLKOS3_DIV / 2.0);
      CLKOS3 = 1'b0;
      #(vco_period * CLKOS3_DIV / 2.0);
    end
  end
endmodule
