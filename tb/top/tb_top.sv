// Top-level testbench wrapper
`timescale 1ps/1ps

module tb_top #(
  parameter int SESSIONS = 512,
  parameter int CLEAR_SYMBOLS = 16,
  parameter int PPS_CYCLES = 12500,
  parameter int REF_EDGES = 1000
) (
  input clk25_in,
  input reset_n,
  input [7:0] tap_rxc,
  input [7:0] tap_rxctl,
  input [31:0] tap_rxd,
  input exp_rxc,
  input exp_rxctl,
  input [3:0] exp_rxd,
  input ref_10mhz,
  input pps_in,
  input flash_miso,
  output exp_txc,
  output exp_txctl,
  output [3:0] exp_txd,
  output [8:0] phy_reset_n,
  output [1:0] mdc,
  output flash_cs_n,
  output flash_mosi,
  output reboot_n,
  output [3:0] led_n,
  output [31:0] bid_errors,
  output [31:0] ask_errors,
  output [31:0] bid_reads,
  output [31:0] ask_reads,
  output [31:0] bid_writes,
  output [31:0] ask_writes,
  output probe_device_rst,
  output probe_core_rst,
  output probe_stamp_rst,
  output probe_mgmt_rst,
  output probe_exp_rx_rst,
  output [7:0] probe_rx_rst
);
  wire bid_sram_clk, ask_sram_clk;
  wire [18:0] bid_sram_addr, ask_sram_addr;
  wire bid_sram_ce_n, ask_sram_ce_n;
  wire bid_sram_we_n, ask_sram_we_n;
  wire [17:0] bid_sram_dq, ask_sram_dq;
  wire [17:0] bid_bus_value, ask_bus_value;
  wire [1:0] mdio;

  // SRAM data buses, driven weakly by the models
  assign (weak0, weak1) bid_sram_dq = bid_bus_value;
  assign (weak0, weak1) ask_sram_dq = ask_bus_value;

  // MDIO pull-ups on the board
  pullup (mdio[0]);
  pullup (mdio[1]);

  heifer_oga_top #(
    .SESSIONS(SESSIONS),
    .CLEAR_SYMBOLS(CLEAR_SYMBOLS),
    .PPS_CYCLES(PPS_CYCLES),
    .REF_EDGES(REF_EDGES)
  ) dut (
    .clk25_in(clk25_in),
    .reset_n(reset_n),
    .tap_rxc(tap_rxc),
    .tap_rxctl(tap_rxctl),
    .tap_rxd(tap_rxd),
    .exp_rxc(exp_rxc),
    .exp_rxctl(exp_rxctl),
    .exp_rxd(exp_rxd),
    .ref_10mhz(ref_10mhz),
    .pps_in(pps_in),
    .flash_miso(flash_miso),
    .phy_reset_n(phy_reset_n),
    .mdc(mdc),
    .mdio(mdio),
    .exp_txc(exp_txc),
    .exp_txctl(exp_txctl),
    .exp_txd(exp_txd),
    .bid_sram_clk(bid_sram_clk),
    .bid_sram_addr(bid_sram_addr),
    .bid_sram_ce_n(bid_sram_ce_n),
    .bid_sram_we_n(bid_sram_we_n),
    .bid_sram_dq(bid_sram_dq),
    .ask_sram_clk(ask_sram_clk),
    .ask_sram_addr(ask_sram_addr),
    .ask_sram_ce_n(ask_sram_ce_n),
    .ask_sram_we_n(ask_sram_we_n),
    .ask_sram_dq(ask_sram_dq),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .reboot_n(reboot_n),
    .led_n(led_n)
  );

  sram_model #(.NAME("bid"), .SEED(1)) bid_sram (
    .clk(bid_sram_clk),
    .addr(bid_sram_addr),
    .ce_n(bid_sram_ce_n),
    .we_n(bid_sram_we_n),
    .dq(bid_sram_dq),
    .bus_value(bid_bus_value),
    .errors(bid_errors),
    .reads(bid_reads),
    .writes(bid_writes)
  );

  sram_model #(.NAME("ask"), .SEED(2)) ask_sram (
    .clk(ask_sram_clk),
    .addr(ask_sram_addr),
    .ce_n(ask_sram_ce_n),
    .we_n(ask_sram_we_n),
    .dq(ask_sram_dq),
    .bus_value(ask_bus_value),
    .errors(ask_errors),
    .reads(ask_reads),
    .writes(ask_writes)
  );

  // Domain resets are observed inside the top level so that an access can be placed in the
  // first cycle after a reset ends. Define TB_NO_PROBES if the top level names them differently.
`ifdef TB_NO_PROBES
  assign probe_device_rst = 1'b0;
  assign probe_core_rst = 1'b0;
  assign probe_stamp_rst = 1'b0;
  assign probe_mgmt_rst = 1'b0;
  assign probe_exp_rx_rst = 1'b0;
  assign probe_rx_rst = 8'd0;
`else
  assign probe_device_rst = dut.device_rst;
  assign probe_core_rst = dut.core_rst;
  assign probe_stamp_rst = dut.stamp_rst;
  assign probe_mgmt_rst = dut.mgmt_rst;
  assign probe_exp_rx_rst = dut.exp_rx_rst;
  assign probe_rx_rst = dut.rx_rst;

  // merge, liveness, tap FIFO and time base probes
  tb_probes #(.PPS_CYCLES(PPS_CYCLES), .REF_EDGES(REF_EDGES)) probes (
    .core_clk(dut.core_clk),
    .stamp_clk(dut.stamp_clk),
    .rx_clk(tap_rxc),
    .slot_start(dut.slot_start),
    .release_valid(dut.mrg_valid),
    .release_tap(dut.mrg_tap),
    .release_stamp(dut.mrg_stamp),
    .watermark(dut.tap_in_watermark),
    .fifo_valid(dut.fifo_valid),
    .fifo_fill({dut.taps[7].receiver.message_fifo.wr_count, dut.taps[6].receiver.message_fifo.wr_count,
                dut.taps[5].receiver.message_fifo.wr_count, dut.taps[4].receiver.message_fifo.wr_count,
                dut.taps[3].receiver.message_fifo.wr_count, dut.taps[2].receiver.message_fifo.wr_count,
                dut.taps[1].receiver.message_fifo.wr_count, dut.taps[0].receiver.message_fifo.wr_count}),
    .time_valid(dut.time_sreg_valid),
    .time_write(dut.time_sreg_write),
    .time_address(dut.time_sreg_addr),
    .time_data(dut.time_sreg_wdata)
  );
`endif
endmodule
