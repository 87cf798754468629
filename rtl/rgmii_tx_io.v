// Export RGMII transmit cells

module rgmii_tx_io (
  input        stamp_clk,
`ifdef EXPORT_TXC_PHASE_90
  input        txc_clk,
`endif
  input  [3:0] txd_rise,
  input  [3:0] txd_fall,
  input        ctl_rise,
  input        ctl_fall,
  output       exp_txc_pad,
  output [3:0] exp_txd_pad,
  output       exp_txctl_pad
);
`ifdef EXPORT_TXC_PHASE_90
  // forward the clock a quarter period late, the PHY adds no delay
  ODDRX1F clock_cell (.D0(1'b1), .D1(1'b0), .SCLK(txc_clk), .RST(1'b0), .Q(exp_txc_pad));
`else
  // forward the clock in phase, the PHY adds the delay
  ODDRX1F clock_cell (.D0(1'b1), .D1(1'b0), .SCLK(stamp_clk), .RST(1'b0), .Q(exp_txc_pad));
`endif

  // send data and control, rising half first
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : data
      ODDRX1F data_cell (
        .D0(txd_rise[lane]), .D1(txd_fall[lane]), .SCLK(stamp_clk), .RST(1'b0), .Q(exp_txd_pad[lane])
      );
    end
  endgenerate

  ODDRX1F control_cell (.D0(ctl_rise), .D1(ctl_fall), .SCLK(stamp_clk), .RST(1'b0), .Q(exp_txctl_pad));
endmodule
