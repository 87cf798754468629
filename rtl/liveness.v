// Tap liveness

`include "hoga_defs.vh"

module liveness #(
  parameter integer TAPS        = 8,
  parameter integer STOP_CYCLES  = 75,
  parameter integer HOLD_CYCLES  = 1536,
  parameter integer LEAVE_CYCLES = 12
) (
  input                     core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input                     core_rst,
  /* verilator lint_on SYNCASYNCNET */
  input                     device_rst,
  input      [2:0]          slot_phase,

  input      [TAPS*3-1:0]   clock_gray,
  input      [TAPS-1:0]     link_up,
  input      [TAPS-1:0]     speed_ok,
  input      [TAPS-1:0]     rx_in_reset,
  input      [TAPS-1:0]     tap_enable_cfg,

  output reg [TAPS-1:0]     tap_in_watermark,
  output reg [TAPS-1:0]     rx_enable,
  output reg [TAPS-1:0]     rx_reset_request,
  output     [TAPS-1:0]     tap_up,
  output     [TAPS-1:0]     clock_running,
  output reg [TAPS*8-1:0]   down_reason,
  output reg [TAPS*32-1:0]  down_events,
  output reg                tap_down_pulse,

  output reg                evt_valid,
  output reg [7:0]          evt_code,
  output reg [3:0]          evt_unit,
  output reg [63:0]         evt_arg
);
  localparam integer STOP_W = $clog2(STOP_CYCLES + 1);
  localparam integer HOLD_W = $clog2(HOLD_CYCLES + 1);
  localparam integer LEAVE_W = $clog2(LEAVE_CYCLES + 1);
  localparam integer STOP_LAST_I = STOP_CYCLES - 1;
  localparam integer LEAVE_LAST_I = LEAVE_CYCLES - 1;

  localparam [STOP_W-1:0]  STOP_LAST  = STOP_LAST_I[STOP_W-1:0];
  localparam [HOLD_W-1:0]  HOLD_LAST  = HOLD_CYCLES[HOLD_W-1:0];
  localparam [LEAVE_W-1:0] LEAVE_LAST = LEAVE_LAST_I[LEAVE_W-1:0];

  // watch each tap's clock activity count
  wire [TAPS*3-1:0] clock_sync;
  reg  [TAPS*3-1:0] clock_last;
  reg  [TAPS-1:0]   stopped;

  cdc_sync #(.WIDTH(TAPS * 3)) clock_crossing (
    .clk(core_clk), .rst(core_rst), .d(clock_gray), .q(clock_sync)
  );

  assign clock_running = ~stopped;

  // Admit a tap into the watermark after HOLD_CYCLES of health, and enable
  // its receiver one slot later, so that every frame it writes is stamped
  // after the merge has counted the tap as empty.
  reg [TAPS-1:0] went_down;
  reg [TAPS-1:0] came_up;

  // core reset seen as a level by the admission state
  wire core_held;

  cdc_sync #(.RESET_VALUE(1'b1)) core_reset_level (
    .clk(core_clk), .rst(device_rst), .d(core_rst), .q(core_held)
  );

  // Reset the receiver for one slot at every down declaration, so that an
  // enable still in its synchronizer cannot reach a tap that has left the
  // watermark. The admission state sees a core reset two cycles late and may
  // still declare a tap down on its first edges, so the pulse starts on the
  // same view of the reset and only the device reset clears it.
  reg [TAPS-1:0] reset_pulse;
  reg [2:0]      pulse_count [0:TAPS-1];

  always @(posedge core_clk or posedge device_rst)
    if (device_rst)
      rx_reset_request <= {TAPS{1'b0}};
    else
      rx_reset_request <= stopped | reset_pulse;

  genvar g;
  generate
    for (g = 0; g < TAPS; g = g + 1) begin : taps
      reg  [STOP_W-1:0]  idle;
      reg  [HOLD_W-1:0]  health;
      reg                leaving;
      reg  [LEAVE_W-1:0] leave_count;
      wire              moved   = clock_sync[3 * g +: 3] != clock_last[3 * g +: 3];
      wire [4:0]        reasons = {~tap_enable_cfg[g], rx_in_reset[g], ~speed_ok[g], ~link_up[g], stopped[g]};

      always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
          clock_last[3 * g +: 3] <= 3'd0;
          stopped[g]             <= 1'b0;
          idle                   <= {STOP_W{1'b0}};
        end else begin
          clock_last[3 * g +: 3] <= clock_sync[3 * g +: 3];
          if (moved) begin
            idle       <= {STOP_W{1'b0}};
            stopped[g] <= 1'b0;
          end else if (idle == STOP_LAST) begin
            stopped[g] <= 1'b1;
          end else begin
            idle <= idle + 1'b1;
          end
        end

      always @(posedge core_clk or posedge device_rst)
        if (device_rst) begin
          reset_pulse[g] <= 1'b0;
          pulse_count[g] <= 3'd0;
        end else if (reasons != 5'd0 && (tap_in_watermark[g] || rx_enable[g]) && !core_held) begin
          reset_pulse[g] <= 1'b1;
          pulse_count[g] <= 3'd5;
        end else if (pulse_count[g] != 3'd0) begin
          pulse_count[g] <= pulse_count[g] - 3'd1;
        end else begin
          reset_pulse[g] <= 1'b0;
        end

      // The down reason is the one that TAP_DOWN reports, taken when the tap is declared
      // down. Reasons seen afterwards are left out, because the receive reset that
      // every down declaration gives also clears the in-band link and speed status.
      //
      // The admission state survives a core reset, because the receivers
      // keep writing into their FIFOs while the core is held.
      //
      // A down tap stays in the watermark for LEAVE_CYCLES after it is
      // declared down. A message its receiver was still writing when the
      // reset pulse arrived reaches the merge within 7 cycles, so it is seen
      // before the tap stops holding back later stamps.
      always @(posedge core_clk or posedge device_rst)
        if (device_rst) begin
          tap_in_watermark[g]      <= 1'b0;
          rx_enable[g]             <= 1'b0;
          down_reason[8 * g +: 8]  <= 8'd0;
          down_events[32 * g +: 32] <= 32'd0;
          went_down[g]             <= 1'b0;
          came_up[g]               <= 1'b0;
          health                   <= {HOLD_W{1'b0}};
          leaving                  <= 1'b0;
          leave_count              <= {LEAVE_W{1'b0}};
        end else if (core_held) begin
          went_down[g]             <= 1'b0;
          came_up[g]               <= 1'b0;
        end else begin
          went_down[g] <= 1'b0;
          came_up[g]   <= 1'b0;
          if (leaving) begin
            health                  <= {HOLD_W{1'b0}};
            rx_enable[g]            <= 1'b0;
            leave_count             <= leave_count + 1'b1;
            if (leave_count == LEAVE_LAST) begin
              tap_in_watermark[g] <= 1'b0;
              leaving             <= 1'b0;
            end
          end else if (reasons != 5'd0) begin
            health       <= {HOLD_W{1'b0}};
            rx_enable[g] <= 1'b0;
            if (tap_in_watermark[g]) begin
              leaving                   <= 1'b1;
              leave_count               <= {LEAVE_W{1'b0}};
              went_down[g]              <= 1'b1;
              down_reason[8 * g +: 8]   <= {3'd0, reasons};
              down_events[32 * g +: 32] <= down_events[32 * g +: 32] + 1'b1;
            end
          end else if (!tap_in_watermark[g]) begin
            if (health != HOLD_LAST) begin
              health <= health + 1'b1;
            end else if (slot_phase == 3'd0) begin
              tap_in_watermark[g]     <= 1'b1;
              down_reason[8 * g +: 8] <= 8'd0;
              came_up[g]              <= 1'b1;
            end
          end else if (!rx_enable[g] && slot_phase == 3'd0) begin
            rx_enable[g] <= 1'b1;
          end
        end
    end
  endgenerate

  assign tap_up = tap_in_watermark;

  // queue the tap events, lowest tap first
  reg  [TAPS-1:0] down_pending;
  reg  [TAPS-1:0] up_pending;
  reg  [5*TAPS-1:0] down_arg;
  wire [TAPS-1:0] down_pick = down_pending & -down_pending;
  wire [TAPS-1:0] up_pick   = down_pending != {TAPS{1'b0}} ? {TAPS{1'b0}} : up_pending & -up_pending;
  wire [TAPS-1:0] pick      = down_pick | up_pick;
  reg  [3:0]      pick_tap;
  reg  [4:0]      pick_arg;
  integer         bit_index;
  integer         arg_index;

  always @(*) begin
    pick_tap = 4'd0;
    pick_arg = 5'd0;
    for (bit_index = 0; bit_index < TAPS; bit_index = bit_index + 1)
      if (pick[bit_index]) begin
        pick_tap = bit_index[3:0];
        pick_arg = down_arg[5 * bit_index +: 5];
      end
  end

  // The tap events survive a core reset and keep flowing to the record stage,
  // which queues them during the reset. The pick is registered before the
  // event is formed, because the pending flags gather from all eight taps.
  reg       picked;
  reg       picked_down;
  reg [3:0] picked_tap;
  reg [4:0] picked_arg;

  always @(posedge core_clk or posedge device_rst)
    if (device_rst) begin
      down_pending   <= {TAPS{1'b0}};
      up_pending     <= {TAPS{1'b0}};
      down_arg       <= {5 * TAPS{1'b0}};
      tap_down_pulse <= 1'b0;
      picked         <= 1'b0;
      picked_down    <= 1'b0;
      picked_tap     <= 4'd0;
      picked_arg     <= 5'd0;
      evt_valid      <= 1'b0;
      evt_code       <= 8'd0;
      evt_unit       <= 4'd0;
      evt_arg        <= 64'd0;
    end else begin
      tap_down_pulse <= |went_down;
      down_pending   <= (down_pending & ~down_pick) | went_down;
      up_pending     <= (up_pending & ~up_pick) | came_up;
      for (arg_index = 0; arg_index < TAPS; arg_index = arg_index + 1)
        if (went_down[arg_index])
          down_arg[5 * arg_index +: 5] <= down_reason[8 * arg_index +: 5];

      picked      <= |pick;
      picked_down <= |down_pick;
      picked_tap  <= pick_tap;
      picked_arg  <= pick_arg;

      evt_valid <= picked;
      evt_code  <= !picked ? 8'd0 : picked_down ? `E_TAP_DOWN : `E_TAP_UP;
      evt_unit  <= picked_tap;
      evt_arg   <= picked && picked_down ? {59'd0, picked_arg} : 64'd0;
    end
endmodule
