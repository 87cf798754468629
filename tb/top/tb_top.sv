// Top-level testbench wrapper
`timescale 1ps/1ps
`include "hoga_defs.vh"

module tb_top #(
  parameter int SESSIONS = 560,
  parameter int CLEAR_SYMBOLS = 16,
  parameter int PPS_CYCLES = 12500,
  parameter int REF_EDGES = 1000,
  parameter int PHY_RESET_CYCLES = 250,
  parameter int PHY_WAIT_CYCLES = 500,
  parameter logic [31:0] BUILD = 32'd0,
  parameter bit BUILD_DIRTY = 1'b0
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
  output [7:0] probe_rx_rst,
  output probe_core_request
);
  wire bid_sram_clk, ask_sram_clk;
  wire [18:0] bid_sram_addr, ask_sram_addr;
  wire bid_sram_ce_n, ask_sram_ce_n;
  wire bid_sram_we_n, ask_sram_we_n;
  wire [17:0] bid_sram_dq, ask_sram_dq;
  wire [17:0] bid_bus_value, ask_bus_value;
  wire [1:0] mdio;
  wire flash_miso;

  // SRAM data buses, driven weakly by the models
  assign (weak0, weak1) bid_sram_dq = bid_bus_value;
  assign (weak0, weak1) ask_sram_dq = ask_bus_value;

  // MDIO pull-ups on the board
  pullup (mdio[0]);
  pullup (mdio[1]);

  // PHY management on both buses: taps 0 to 3 and the export PHY on the left, taps 4 to 7 on the right.
  // PHY address a is reset by phy_reset_n[a].
  wire [1:0] phy_drive, phy_value;
  localparam time PHY_WAIT = time'(PHY_WAIT_CYCLES) * 40000;
  wire [31:0] left_reset_n = {23'h7FFFFF, phy_reset_n[8], 4'hF, phy_reset_n[3:0]};
  wire [31:0] right_reset_n = {24'hFFFFFF, phy_reset_n[7:4], 4'hF};

  mdio_phy #(.NAME("left"), .ADDRESSES(32'h0000010F), .WAIT(PHY_WAIT)) mdio_left (
    .mdc(mdc[0]), .mdio(mdio[0]), .master_drive(dut.mdio_oe[0]), .reset_n(left_reset_n), .drive(phy_drive[0]),
    .value(phy_value[0])
  );
  mdio_phy #(.NAME("right"), .ADDRESSES(32'h000000F0), .WAIT(PHY_WAIT)) mdio_right (
    .mdc(mdc[1]), .mdio(mdio[1]), .master_drive(dut.mdio_oe[1]), .reset_n(right_reset_n), .drive(phy_drive[1]),
    .value(phy_value[1])
  );

  // Measure every low pulse of each phy_reset_n bit, the power-up one from time 0, and every end of the
  // MDIO hold-off after a PHY reset.
  longint phy_low_start [9][$];
  longint phy_low_end [9][$];
  longint phy_fall [9] = '{default: 0};
  longint phy_wait_end [$];

  for (genvar phy = 0; phy < 9; phy++) begin : phy_pulses
    always @(negedge phy_reset_n[phy]) phy_fall[phy] = longint'($time);
    always @(posedge phy_reset_n[phy]) begin
      phy_low_start[phy].push_back(phy_fall[phy]);
      phy_low_end[phy].push_back(longint'($time));
    end
  end

`ifndef GATE
  always @(negedge dut.phy_waiting) phy_wait_end.push_back(longint'($time));
`endif

  export "DPI-C" function phy_reset_figure;
  function longint phy_reset_figure(input int phy, input int index, input int which);
    case (which)
      0: return longint'(phy_low_start[phy].size());
      1: return phy_low_start[phy][index];
      2: return phy_low_end[phy][index];
      3: return longint'(phy_wait_end.size());
      4: return phy_wait_end[index];
      5: return longint'(PHY_RESET_CYCLES);
      6: return longint'(PHY_WAIT_CYCLES);
      7: return longint'(phy_reset_n);
`ifdef GATE
      8: return 0;
`else
      8: return 1;
`endif
      default: return 0;
    endcase
  endfunction
  assign mdio[0] = phy_drive[0] ? phy_value[0] : 1'bz;
  assign mdio[1] = phy_drive[1] ? phy_value[1] : 1'bz;

  // configuration flash, clocked through USRMCLK inside the top level
  flash_model flash (.cs_n(flash_cs_n), .sck(dut.flash_sclk), .mosi(flash_mosi), .miso(flash_miso));

  // Measure every low pulse of reboot_n after power-up.
  longint reboot_start [$];
  longint reboot_end [$];
  time reboot_fall = 0;

  always @(negedge reboot_n) if ($time > 5000000) reboot_fall = $time;
  always @(posedge reboot_n)
    if (reboot_fall > 0) begin
      reboot_start.push_back(longint'(reboot_fall));
      reboot_end.push_back(longint'($time));
      reboot_fall = 0;
    end

  export "DPI-C" function reboot_pulses;
  function int reboot_pulses();
    return reboot_start.size();
  endfunction

  export "DPI-C" function reboot_pulse;
  function longint reboot_pulse(input int index, input int which);
    return which == 0 ? reboot_start[index] : reboot_end[index];
  endfunction

  // export PLL cell model, reached in the gate-level build under its flattened cell name
`ifdef GATE
`define EXPORT_PLL(member) dut.netlist.\clocks.lrc_pll .member
`else
`define EXPORT_PLL(member) dut.clocks.lrc_pll.member
`endif

  // The PLL cell model on the export receive path measures its input period once and then runs free, so a
  // drifting export clock would slide through the capture window. Once it has locked, its half period
  // (vco_period times its CLKOP divider of 5, halved) is set every half cycle so that its rising edges stay
  // on those of its input, as the device's PLL keeps them.
  realtime export_rise = 0.0;
  realtime export_period = 8000.0;
  realtime pll_rise = 0.0;
  realtime pll_half = 4000.0;
  bit half_set = 0;
  int steered = 0;
  int slips = 0;

  // A clock that returns after the export PHY's reset keeps its last period, and the PLL model, which ran free
  // meanwhile, is pulled back onto it over the next two edges before its edges count again.
  int settle = 0;

  always @(posedge exp_rxc) begin
    bit ready;
    if (export_rise > 0.0 && $realtime - export_rise > 1.5 * export_period) settle = 2;
    else if (export_rise > 0.0) export_period = $realtime - export_rise;
    export_rise = $realtime;
    ready = half_set;
    #2000;
    if (settle > 0) settle = settle - 1;
    else if (steered > 2 && (pll_rise - export_rise > 2.0 || export_rise - pll_rise > 2.0)) slips = slips + 1;
    if (ready) begin
      realtime low;
      low = export_rise + export_period - pll_rise - pll_half;
      `EXPORT_PLL(vco_period) = low / 2.5;
      steered = steered + 1;
    end
  end

  always @(negedge exp_rxc) begin
    #2000;
    if (`EXPORT_PLL(edges) > 16) begin
      pll_half = $floor(export_period / 2.0 + 0.5);
      `EXPORT_PLL(vco_period) = pll_half / 2.5;
      half_set = 1;
    end
  end

  always @(posedge `EXPORT_PLL(CLKOP)) pll_rise = $realtime;

  export "DPI-C" function export_clock_steering;
  function int export_clock_steering(input int which);
    return which == 0 ? steered : slips;
  endfunction

  heifer_oga_top #(
    .SESSIONS(SESSIONS),
    .CLEAR_SYMBOLS(CLEAR_SYMBOLS),
    .PPS_CYCLES(PPS_CYCLES),
    .REF_EDGES(REF_EDGES),
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
    .PHY_WAIT_CYCLES(PHY_WAIT_CYCLES),
    .BUILD(BUILD),
    .BUILD_DIRTY(BUILD_DIRTY)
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

  // report SESSIONS, which the harness compares with its model's
  import "DPI-C" function void tb_probe_sessions(input int sessions);
  initial tb_probe_sessions(SESSIONS);

  // Domain resets are observed inside the top level so that an access can be placed in the
  // first cycle after a reset ends. Define TB_NO_PROBES if the top level names them differently.
`ifdef TB_NO_PROBES
  assign probe_device_rst = 1'b0;
  assign probe_core_rst = 1'b0;
  assign probe_stamp_rst = 1'b0;
  assign probe_mgmt_rst = 1'b0;
  assign probe_exp_rx_rst = 1'b0;
  assign probe_rx_rst = 8'd0;
  assign probe_core_request = 1'b0;
`else
  assign probe_device_rst = dut.device_rst;
  assign probe_core_rst = dut.core_rst;
  assign probe_stamp_rst = dut.stamp_rst;
  assign probe_mgmt_rst = dut.mgmt_rst;
  assign probe_exp_rx_rst = dut.exp_rx_rst;
  assign probe_rx_rst = dut.rx_rst;

  // the core's DOMAIN_RESET request in the oscillator domain, one oscillator edge before its hold starts
`ifdef GATE
  assign probe_core_request = 1'b0;
`else
  assign probe_core_request = dut.clocks.request_sync1[0];
`endif

  // The raises of events, the time base's status, the status words and the event records written are not
  // probed on the netlist.
`ifdef GATE
  localparam bit RAISES = 1'b0;
  wire [2:0] raise_valid = 3'd0;
  wire [23:0] raise_code = 24'd0;
  wire [11:0] raise_unit = 12'd0;
  wire [191:0] raise_argument = 192'd0;
  wire [1:0] raise_time_status = 2'd0;
  wire raise_status_taken = 1'b0;
  wire raise_record_write = 1'b0;
  wire [127:0] raise_record_data = 128'd0;
  wire [47:0] raise_raw_gray = 48'd0;
`else
  localparam bit RAISES = 1'b1;
  wire [2:0] raise_valid = {dut.book_evt_valid, dut.live_evt_valid};
  wire [23:0] raise_code = {dut.book_evt_code, dut.live_evt_code};
  wire [11:0] raise_unit = {dut.book_evt_unit, dut.live_evt_unit};
  wire [191:0] raise_argument = {dut.book_evt_arg, dut.live_evt_arg};
  wire [1:0] raise_time_status = dut.stamp_time_status;
  wire raise_status_taken = dut.pub_ack;
  wire raise_record_write = dut.rec_write;
  wire [127:0] raise_record_data = dut.rec_data;
  wire [47:0] raise_raw_gray = dut.raw_gray;
`endif

  // merge, liveness, tap FIFO, time base and event probes
  tb_probes #(.PPS_CYCLES(PPS_CYCLES), .REF_EDGES(REF_EDGES), .RAISES(RAISES)) probes (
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
    .time_data(dut.time_sreg_wdata),
    .core_rst(dut.core_rst),
    .raise_valid(raise_valid),
    .raise_code(raise_code),
    .raise_unit(raise_unit),
    .raise_argument(raise_argument),
    .time_status(raise_time_status),
    .status_taken(raise_status_taken),
    .record_write(raise_record_write),
    .record_data(raise_record_data),
    .raw_gray(raise_raw_gray)
  );
`endif

  // Every release of the merge is noted with the core clock edge that pops it, so that a core reset can
  // be placed against the slots of the messages it cuts off. The popped message is on mrg_msg from the
  // next edge, and the tap is taken from the pop itself because a core reset clears mrg_tap.
  longint release_time [$];
  longint release_key [$];
  longint core_first_edge = 0;
  longint core_last_edge = 0;
  longint core_edges = 0;
  bit release_pending = 0;
  int release_tap = 0;

`ifndef TB_NO_PROBES
  always @(posedge dut.core_clk) begin
    if (release_pending)
      release_key.push_back({10'd0, release_tap[2:0], dut.mrg_msg[`MSG_TYPE], dut.mrg_msg[`MSG_SESSION],
                             dut.mrg_msg[`MSG_SEQUENCE]});
    release_pending = 0;
    if (|dut.fifo_pop) begin
      release_time.push_back(longint'($time));
      for (int tap = 0; tap < 8; tap++)
        if (dut.fifo_pop[tap]) release_tap = tap;
      release_pending = 1;
    end
    if (core_edges == 0) core_first_edge = longint'($time);
    core_last_edge = longint'($time);
    core_edges = core_edges + 1;
  end

  // The state of the record stage in the last cycle before each core clock edge, kept from the edge at which
  // a core reset asserts: the slot phase that the edge ends, a record held behind a loss record, the events
  // queued and held, and the fold counts. The peak fill of the event queue is kept too.
  int edge_phase = 0;
  logic [2:0] slot_phase_now;
  int edge_held = 0;
  int edge_queue = 0;
  int edge_holds = 0;
  int edge_folded = 0;
  int queue_peak = 0;
  longint queue_peak_time = 0;

  // The peak fill between two marks that the case sets, and inside the longest run of slots that all carry a
  // message, held or loss record, which the derivation of the queue's depth is about.
  longint window_from = -1;
  longint window_to = -1;
  int window_peak = -1;
  longint window_peak_time = 0;
  int run_slots = 0;
  longint run_start = 0;
  int run_peak = 0;
  longint run_peak_time = 0;
  int longest_slots = 0;
  longint longest_start = 0;
  longint longest_end = 0;
  int longest_peak = 0;
  longint longest_peak_time = 0;

  export "DPI-C" function set_queue_window;
  function void set_queue_window(input longint from, input longint to);
    window_from = from;
    window_to = to;
  endfunction

`ifndef GATE
  assign slot_phase_now = dut.slot_phase;

  always @(posedge dut.core_clk) begin
    if (!dut.core_rst) begin
      edge_phase = int'(dut.slot_phase);
      edge_held = int'(dut.records.held_valid);
      edge_queue = int'(dut.records.queue_count);
      edge_holds = $countones(dut.records.hold_valid);
      edge_folded = int'(dut.records.folded_count[0]) + int'(dut.records.folded_count[1]) +
                    int'(dut.records.folded_count[2]) + int'(dut.records.folded_count[3]);
    end
    if (int'(dut.records.queue_count) > queue_peak) begin
      queue_peak = int'(dut.records.queue_count);
      queue_peak_time = longint'($time);
    end
    if (window_from >= 0 && longint'($time) >= window_from && longint'($time) <= window_to &&
        int'(dut.records.queue_count) > window_peak) begin
      window_peak = int'(dut.records.queue_count);
      window_peak_time = longint'($time);
    end
    if (run_slots > 0 && int'(dut.records.queue_count) > run_peak) begin
      run_peak = int'(dut.records.queue_count);
      run_peak_time = longint'($time);
    end
    if (!dut.core_rst && dut.records.slot_end) begin
      if (dut.records.send_held || dut.records.send_loss || dut.records.send_message) begin
        if (run_slots == 0) begin
          run_start = longint'($time);
          run_peak = int'(dut.records.queue_count);
          run_peak_time = longint'($time);
        end
        run_slots = run_slots + 1;
      end else begin
        if (run_slots > longest_slots) begin
          longest_slots = run_slots;
          longest_start = run_start;
          longest_end = longint'($time);
          longest_peak = run_peak;
          longest_peak_time = run_peak_time;
        end
        run_slots = 0;
      end
    end
  end
`endif
`endif

  // Each change of the band load mode bits of CONTROL, on the first core clock edge that samples it, with the
  // slot phase that the edge ends. The book engines take the mode into a slot's validity on the slot end before it.
  longint load_mode_time [$];
  int load_mode_value [$];
  bit [1:0] load_mode_last = 2'b00;

`ifndef TB_NO_PROBES
`ifndef GATE
  always @(posedge dut.core_clk) begin
    if (dut.core_control[9:8] != load_mode_last) begin
      load_mode_time.push_back(longint'($time));
      load_mode_value.push_back(int'(dut.core_control[9:8]) | int'(dut.slot_phase) << 4);
    end
    load_mode_last = dut.core_control[9:8];
  end
`endif
`endif

  export "DPI-C" function load_mode_count;
  function int load_mode_count();
    return load_mode_time.size();
  endfunction

  export "DPI-C" function load_mode_at;
  function longint load_mode_at(input int index, input int which);
    return which == 0 ? load_mode_time[index] : longint'(load_mode_value[index]);
  endfunction

  // Each side's clear, by core edge number: the first slot end after clear_busy rises (or after the
  // core reset that restarts it), the edge on which clear_busy falls, and the edge on which the clear
  // is expected to end, that many edges after its first slot end as the side's last clear. Every value
  // is sampled before the edge, so a change is seen one edge after the edge that made it.
  longint clear_edge = 0;
  longint clear_start[2] = '{-1, -1};
  longint clear_end[2] = '{-1, -1};
  longint clear_length[2] = '{-1, -1};
  bit clear_starting[2] = '{0, 0};
  bit clear_busy_before[2] = '{0, 0};
  bit clear_event_now[2] = '{0, 0};
  bit core_rst_before = 0;

`ifndef TB_NO_PROBES
`ifndef GATE
  always @(posedge dut.core_clk) begin
    clear_edge = clear_edge + 1;
    for (int side = 0; side < 2; side++) begin
      if ((dut.clear_busy[side] && !clear_busy_before[side]) || (dut.core_rst && !core_rst_before && dut.clear_busy[side]))
        clear_starting[side] = 1;
      if (!dut.clear_busy[side] && clear_busy_before[side]) begin
        clear_end[side] = clear_edge - 1;
        if (clear_start[side] >= 0 && !clear_starting[side]) clear_length[side] = clear_end[side] - clear_start[side];
      end
      if (clear_starting[side] && !dut.core_rst && (side == 0 ? dut.bid_slot_phase : dut.ask_slot_phase) == 3'd5) begin
        clear_start[side] = clear_edge;
        clear_starting[side] = 0;
      end
      clear_busy_before[side] = dut.clear_busy[side];
    end
    core_rst_before = dut.core_rst;
  end

  assign clear_event_now[0] = dut.books[0].engine.clear_event;
  assign clear_event_now[1] = dut.books[1].engine.clear_event;
`endif
`endif

  export "DPI-C" function clear_probe;
  function longint clear_probe(input int side, input int which);
    case (which)
      0: return clear_edge;
      1: return clear_end[side];
      2: return clear_start[side] >= 0 && clear_length[side] >= 0 && !clear_starting[side] ? clear_start[side] + clear_length[side] : -1;
      3: return longint'(clear_event_now[side]);
      default: return -1;
    endcase
  endfunction

  // Count the units' answers to each access of both register bridges. An access
  // runs from one rise of the bridge's valid to the next, and gets at most one.
  int register_accesses[2] = '{0, 0};
  int register_answers[2] = '{0, 0};
  int register_repeats[2] = '{0, 0};
  int answers_now[2] = '{0, 0};
  bit bridge_valid_last[2] = '{0, 0};

`ifndef TB_NO_PROBES
`ifndef GATE
  always @(posedge dut.core_clk) begin
    if (dut.bridge_creg_valid && !bridge_valid_last[0]) begin
      register_accesses[0] = register_accesses[0] + 1;
      answers_now[0] = 0;
    end
    if (dut.bridge_creg_done) begin
      register_answers[0] = register_answers[0] + 1;
      answers_now[0] = answers_now[0] + 1;
      if (answers_now[0] == 2) register_repeats[0] = register_repeats[0] + 1;
    end
    bridge_valid_last[0] = dut.bridge_creg_valid;
  end

  always @(posedge dut.stamp_clk) begin
    if (dut.bridge_sreg_valid && !bridge_valid_last[1]) begin
      register_accesses[1] = register_accesses[1] + 1;
      answers_now[1] = 0;
    end
    if (dut.bridge_sreg_done) begin
      register_answers[1] = register_answers[1] + 1;
      answers_now[1] = answers_now[1] + 1;
      if (answers_now[1] == 2) register_repeats[1] = register_repeats[1] + 1;
    end
    bridge_valid_last[1] = dut.bridge_sreg_valid;
  end
`endif
`endif

  export "DPI-C" function register_answer_count;
  function int register_answer_count(input int bridge, input int which);
    return which == 0 ? register_accesses[bridge] : which == 1 ? register_answers[bridge] : register_repeats[bridge];
  endfunction

  export "DPI-C" function core_reset_state;
  function int core_reset_state(input int which);
    case (which)
      0: return edge_phase;
      1: return edge_held;
      2: return edge_queue;
      3: return edge_holds;
      4: return edge_folded;
      5: return queue_peak;
      6: return window_peak;
      7: return longest_slots;
      8: return longest_peak;
      default: return 0;
    endcase
  endfunction

  export "DPI-C" function core_clock_now;
  function longint core_clock_now(input int which);
    case (which)
      0: return core_last_edge;
      1: return longint'(slot_phase_now);
      2: return queue_peak_time;
      3: return window_peak_time;
      4: return longest_start;
      5: return longest_end;
      6: return longest_peak_time;
      default: return 0;
    endcase
  endfunction

  export "DPI-C" function release_count;
  function int release_count();
    return release_key.size();
  endfunction

  export "DPI-C" function release_at;
  function longint release_at(input int index, input int which);
    return which == 0 ? release_time[index] : release_key[index];
  endfunction

  export "DPI-C" function core_period_fs;
  function longint core_period_fs();
    return core_edges > 1 ? (core_last_edge - core_first_edge) * 1000 / (core_edges - 1) : 0;
  endfunction
endmodule
