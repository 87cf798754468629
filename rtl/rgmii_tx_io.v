// Export RGMII transmit cells

module rgmii_tx_io (
  input        stamp_clk,
  input        txc_clk,
  input  [3:0] txd_rise,
  input  [3:0] txd_fall,
  input        ctl_rise,
  input        ctl_fall,
  output       exp_txc_pad,
  output [3:0] exp_txd_pad,
  output       exp_txctl_pad
);
  // Forward the clock from txc_clk. It is stamp_clk itself unless the build takes TXC
  // a quarter period late, so the PHY must add its transmit delay in the default build.
  ODDRX1F clock_cell (.D0(1'b1), .D1(1'b0), .SCLK(txc_clk), .RST(1'b0), .Q(exp_txc_pad));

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
