// Four-state run of the top level
`timescale 1ps/1fs

module tb_fourstate;
  // run length, check start and traffic
  parameter real RUN_US = 45.0;
  parameter integer SETTLE_CYCLES = 4;
  parameter integer FRAMES = 4;
  parameter real FIRST_FRAME_US = 30.0;

  reg         clk25_in = 1'b0;
  reg         reset_n = 1'b0;
  reg  [7:0]  tap_rxc = 8'd0;
  reg  [7:0]  tap_rxctl = 8'd0;
  reg  [31:0] tap_rxd = {8{4'hD}};
  reg         exp_rxc = 1'b0;
  reg         exp_rxctl = 1'b0;
  reg  [3:0]  exp_rxd = 4'hD;
  reg         ref_10mhz = 1'b0;
  reg         pps_in = 1'b0;
  reg         flash_miso = 1'b1;

  wire [8:0]  phy_reset_n;
  wire [1:0]  mdc;
  wire [1:0]  mdio;
  wire        exp_txc;
  wire        exp_txctl;
  wire [3:0]  exp_txd;
  wire        bid_sram_clk, ask_sram_clk;
  wire [18:0] bid_sram_addr, ask_sram_addr;
  wire [17:0] bid_sram_dq, ask_sram_dq;
  wire        bid_sram_ce_n, ask_sram_ce_n;
  wire        bid_sram_we_n, ask_sram_we_n;
  wire        flash_cs_n;
  wire        flash_mosi;
  wire        reboot_n;
  wire [3:0]  led_n;

  // MDIO pull-ups as on the board
  pullup (mdio[0]);
  pullup (mdio[1]);

  // The SRAMs are not modelled. Their data buses are pulled weakly low, so that a read
  // returns an empty level and a value driven by the FPGA, X included, shows through.
  assign (weak0, weak1) bid_sram_dq = 18'd0;
  assign (weak0, weak1) ask_sram_dq = 18'd0;

  // Shorten the PHY reset to 10 us, because the export link is down while the export PHY is held in reset
  heifer_oga_top #(.PHY_RESET_CYCLES(250), .PHY_WAIT_CYCLES(500)) dut (
    .clk25_in(clk25_in), .reset_n(reset_n),
    .tap_rxc(tap_rxc), .tap_rxctl(tap_rxctl), .tap_rxd(tap_rxd),
    .phy_reset_n(phy_reset_n), .mdc(mdc), .mdio(mdio),
    .exp_rxc(exp_rxc), .exp_rxctl(exp_rxctl), .exp_rxd(exp_rxd),
    .exp_txc(exp_txc), .exp_txctl(exp_txctl), .exp_txd(exp_txd),
    .bid_sram_clk(bid_sram_clk), .bid_sram_addr(bid_sram_addr), .bid_sram_dq(bid_sram_dq),
    .bid_sram_ce_n(bid_sram_ce_n), .bid_sram_we_n(bid_sram_we_n),
    .ask_sram_clk(ask_sram_clk), .ask_sram_addr(ask_sram_addr), .ask_sram_dq(ask_sram_dq),
    .ask_sram_ce_n(ask_sram_ce_n), .ask_sram_we_n(ask_sram_we_n),
    .ref_10mhz(ref_10mhz), .pps_in(pps_in),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .reboot_n(reboot_n), .led_n(led_n)
  );

`ifdef PLANT_X
  // Take away the power-up value of the bid SRAM's clock gate counter, as if the register
  // had been written without an initial value.
  initial #1 dut.bid_sram.clock_wait = 2'bxx;
`endif

  // board clocks and reset
  always #20000 clk25_in = !clk25_in;
  always #50000 ref_10mhz = !ref_10mhz;
  always #4000 exp_rxc = !exp_rxc;
  initial #1000000 reset_n = 1'b1;

  // Each tap's receive clock has its own offset (-70 to +70 ppm) and phase.
  function real half_period;
    input integer tap_index;
    half_period = 4000.0 * (1.0 + (tap_index * 20 - 70) * 1.0e-6);
  endfunction

  genvar tap;
  generate
    for (tap = 0; tap < 8; tap = tap + 1) begin : taps
      initial begin
        #(500.0 * tap + 123.0);
        forever #(half_period(tap)) tap_rxc[tap] = !tap_rxc[tap];
      end
    end
  endgenerate

  // link frames on tap 0
  reg [7:0] frame_bytes [0:71];
  integer   frame_length = 0;
  integer   byte_index = 0;
  reg       sending = 1'b0;
  integer   frames_sent = 0;
  real      half_0;
  initial half_0 = half_period(0);

  function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  data;
    integer bit_index;
    begin
      crc_byte = crc ^ {24'd0, data};
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        crc_byte = crc_byte[0] ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
    end
  endfunction

  // build a NEW_LIMIT order of the minimum length with its preamble and FCS
  task build_order;
    input [31:0] sequence_number;
    reg [31:0] crc;
    integer index;
    begin
      for (index = 0; index < 7; index = index + 1) frame_bytes[index] = 8'h55;
      frame_bytes[7] = 8'hD5;
      for (index = 8; index < 68; index = index + 1) frame_bytes[index] = 8'h00;
      for (index = 0; index < 6; index = index + 1) begin
        frame_bytes[8 + index] = 8'h02;
        frame_bytes[14 + index] = 8'h04 + index;
      end
      {frame_bytes[20], frame_bytes[21]} = 16'h88B5;
      frame_bytes[22] = 8'h01;
      frame_bytes[23] = 8'h01;
      {frame_bytes[24], frame_bytes[25]} = 16'd1;
      {frame_bytes[26], frame_bytes[27], frame_bytes[28], frame_bytes[29]} = sequence_number;
      {frame_bytes[30], frame_bytes[31]} = 16'd3;
      frame_bytes[32] = 8'd0;
      {frame_bytes[34], frame_bytes[35], frame_bytes[36], frame_bytes[37]} = 32'd100;
      {frame_bytes[38], frame_bytes[39], frame_bytes[40], frame_bytes[41]} = 32'd10;
      crc = 32'hFFFFFFFF;
      for (index = 8; index < 68; index = index + 1) crc = crc_byte(crc, frame_bytes[index]);
      crc = ~crc;
      {frame_bytes[71], frame_bytes[70], frame_bytes[69], frame_bytes[68]} = crc;
      frame_length = 72;
    end
  endtask

  // Change RXD and RX_CTL a quarter period before each edge: the low nibble and RX_DV for
  // the rising edge, the high nibble and RX_DV xor RX_ER for the falling one.
  always @(negedge tap_rxc[0]) begin
    #(half_0 / 2.0);
    if (sending && byte_index < frame_length) begin
      tap_rxd[3:0] = frame_bytes[byte_index][3:0];
      tap_rxctl[0] = 1'b1;
    end else begin
      sending = 1'b0;
      tap_rxd[3:0] = 4'hD;
      tap_rxctl[0] = 1'b0;
    end
  end

  always @(posedge tap_rxc[0]) begin
    #(half_0 / 2.0);
    if (sending && byte_index < frame_length) begin
      tap_rxd[3:0] = frame_bytes[byte_index][7:4];
      byte_index = byte_index + 1;
    end
  end

  initial begin
    #(FIRST_FRAME_US * 1.0e6);
    repeat (FRAMES) begin
      @(posedge tap_rxc[0]);
      build_order(frames_sent + 1);
      byte_index = 0;
      sending = 1'b1;
      wait (!sending);
      frames_sent = frames_sent + 1;
      $display("fourstate: %0.3f us: order %0d sent on tap 0", $realtime / 1.0e6, frames_sent);
      #1000000;
    end
  end

  // start of each domain's check, a few cycles after its reset ends
  reg check_device = 1'b0;
  reg check_core = 1'b0;
  reg check_stamp = 1'b0;
  reg check_mgmt = 1'b0;

  initial begin
    wait (dut.device_rst === 1'b1);
    wait (dut.device_rst === 1'b0);
    repeat (SETTLE_CYCLES) @(posedge clk25_in);
    check_device = 1'b1;
    $display("fourstate: %0.3f us: device outputs checked from here", $realtime / 1.0e6);
  end

  initial begin
    wait (dut.core_rst === 1'b1);
    wait (dut.core_rst === 1'b0);
    repeat (SETTLE_CYCLES) @(posedge dut.core_clk);
    check_core = 1'b1;
    $display("fourstate: %0.3f us: core outputs checked from here", $realtime / 1.0e6);
  end

  initial begin
    wait (dut.stamp_rst === 1'b1);
    wait (dut.stamp_rst === 1'b0);
    repeat (SETTLE_CYCLES) @(posedge dut.stamp_clk);
    check_stamp = 1'b1;
    $display("fourstate: %0.3f us: stamp outputs checked from here", $realtime / 1.0e6);
  end

  initial begin
    wait (dut.mgmt_rst === 1'b1);
    wait (dut.mgmt_rst === 1'b0);
    repeat (SETTLE_CYCLES) @(posedge dut.mgmt_clk);
    check_mgmt = 1'b1;
    $display("fourstate: %0.3f us: management outputs checked from here", $realtime / 1.0e6);
  end

  // report every output that is X or Z while its domain is checked
  integer unknowns = 0;

  task unknown;
    input [8*24-1:0] name;
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20)
        $display("fourstate: ERROR %0.3f us: %0s is unknown", $realtime / 1.0e6, name);
    end
  endtask

  // The SRAM buses and their controls must be known from power-up, before any reset ends,
  // because the SRAMs see them while the core is still in reset.
  reg check_power = 1'b0;
  initial #1000 check_power = 1'b1;

  always @(check_power or bid_sram_dq or ask_sram_dq or bid_sram_ce_n or bid_sram_we_n or ask_sram_ce_n or ask_sram_we_n) begin
    if (check_power && ^bid_sram_dq === 1'bx) unknown("bid_sram_dq power");
    if (check_power && ^ask_sram_dq === 1'bx) unknown("ask_sram_dq power");
    if (check_power && ^{bid_sram_ce_n, bid_sram_we_n, ask_sram_ce_n, ask_sram_we_n} === 1'bx)
      unknown("sram_ce_we power");
  end

  always @(check_device or phy_reset_n)
    if (check_device && ^phy_reset_n === 1'bx) unknown("phy_reset_n");

  always @(check_core or bid_sram_clk or bid_sram_addr or bid_sram_ce_n or bid_sram_we_n or bid_sram_dq) begin
    if (check_core && ^bid_sram_clk === 1'bx) unknown("bid_sram_clk");
    if (check_core && ^bid_sram_addr === 1'bx) unknown("bid_sram_addr");
    if (check_core && ^{bid_sram_ce_n, bid_sram_we_n} === 1'bx) unknown("bid_sram_ce/we_n");
    if (check_core && ^bid_sram_dq === 1'bx) unknown("bid_sram_dq");
  end

  always @(check_core or ask_sram_clk or ask_sram_addr or ask_sram_ce_n or ask_sram_we_n or ask_sram_dq) begin
    if (check_core && ^ask_sram_clk === 1'bx) unknown("ask_sram_clk");
    if (check_core && ^ask_sram_addr === 1'bx) unknown("ask_sram_addr");
    if (check_core && ^{ask_sram_ce_n, ask_sram_we_n} === 1'bx) unknown("ask_sram_ce/we_n");
    if (check_core && ^ask_sram_dq === 1'bx) unknown("ask_sram_dq");
  end

  always @(check_stamp or exp_txc or exp_txctl or exp_txd)
    if (check_stamp && ^{exp_txc, exp_txctl, exp_txd} === 1'bx) unknown("exp_tx");

  always @(check_mgmt or mdc or mdio or flash_cs_n or flash_mosi or reboot_n or led_n) begin
    if (check_mgmt && ^{mdc, mdio} === 1'bx) unknown("mdc/mdio");
    if (check_mgmt && ^{flash_cs_n, flash_mosi} === 1'bx) unknown("flash");
    if (check_mgmt && ^{reboot_n, led_n} === 1'bx) unknown("reboot_n/led_n");
  end

  // count the export frames
  integer export_frames = 0;
  always @(posedge exp_txctl)
    if (check_stamp) begin
      export_frames = export_frames + 1;
      $display("fourstate: %0.3f us: export frame %0d starts", $realtime / 1.0e6, export_frames);
    end

  // progress and verdict
  initial begin : verdict
    integer step;
    for (step = 1; step <= RUN_US / 5.0; step = step + 1) begin
      #5000000;
      $display("fourstate: %0d us simulated", step * 5);
    end
    #((RUN_US - 5.0 * (step - 1)) * 1.0e6);
    if (!(check_device && check_core && check_stamp && check_mgmt)) begin
      $display("fourstate: FAIL, not every domain left reset (device %0d, core %0d, stamp %0d, management %0d)",
               check_device, check_core, check_stamp, check_mgmt);
      $finish;
    end
    if (frames_sent != FRAMES) begin
      $display("fourstate: FAIL, %0d of %0d frames sent", frames_sent, FRAMES);
      $finish;
    end
    if (export_frames == 0) begin
      $display("fourstate: FAIL, no export frame was sent");
      $finish;
    end
    if (unknowns != 0)
      $display("fourstate: FAIL, %0d unknown output values", unknowns);
    else
      $display("fourstate: PASS, no unknown output value in %0.1f us, %0d frames sent, %0d export frames",
               RUN_US, frames_sent, export_frames);
    $finish;
  end
endmodule
