// heifer-oga top level
`include "hoga_defs.vh"

module heifer_oga_top #(
    parameter integer SESSIONS = 560,
    parameter integer CLEAR_SYMBOLS = 1024,
    parameter integer PPS_CYCLES = 125000000,
    parameter integer REF_EDGES = 10000000,
    parameter integer PHY_RESET_CYCLES = 500000,
    parameter integer PHY_WAIT_CYCLES = 2500000,
    parameter [14:0]  VERSION_MAJOR = 15'd1,
    parameter [15:0]  VERSION_MINOR = 16'd1,
    parameter [31:0]  BUILD = 32'd0,
    parameter [0:0]   BUILD_DIRTY = 1'b0
) (
    input  wire        clk25_in,
    input  wire        reset_n,

    input  wire [7:0]  tap_rxc,
    input  wire [7:0]  tap_rxctl,
    input  wire [31:0] tap_rxd,
    output wire [8:0]  phy_reset_n,
    output wire [1:0]  mdc,
    inout  wire [1:0]  mdio,

    input  wire        exp_rxc,
    input  wire        exp_rxctl,
    input  wire [3:0]  exp_rxd,
    output wire        exp_txc,
    output wire        exp_txctl,
    output wire [3:0]  exp_txd,

    output wire        bid_sram_clk,
    output wire [18:0] bid_sram_addr,
    inout  wire [17:0] bid_sram_dq,
    output wire        bid_sram_ce_n,
    output wire        bid_sram_we_n,

    output wire        ask_sram_clk,
    output wire [18:0] ask_sram_addr,
    inout  wire [17:0] ask_sram_dq,
    output wire        ask_sram_ce_n,
    output wire        ask_sram_we_n,

    input  wire        ref_10mhz,
    input  wire        pps_in,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        reboot_n,
    output wire [3:0]  led_n
);
    localparam integer TAPS = 8;

    // clocks and resets
    wire            stamp_clk;
`ifdef EXPORT_TXC_PHASE_90
    wire            txc_clk;
`endif
    wire            core_clk;
    wire            mgmt_clk;
    wire            exp_rx_clk;
    wire            clk25;
    wire [TAPS-1:0] rx_clk = tap_rxc;
    wire [11:0]     domain_reset_request;
    wire [TAPS-1:0] rx_reset_request;
    wire            device_rst;
    wire            device_rst_stamp;
    wire            device_rst_core;
    wire            device_rst_mgmt;
    wire            device_rst_exp_rx;
    wire            device_rst_exp_only;
    wire            stamp_rst;
    wire            core_rst;
    wire            core_rst_records;
    wire            core_rst_record_fifo;
    wire            mgmt_rst;
    wire            exp_rx_rst;
    wire            exp_link_rst;
    wire [TAPS-1:0] rx_rst;

    // PHY resets, stretched on the oscillator
    wire [8:0] phy_reset_request;
    wire [8:0] phy_in_reset;
    wire       phy_waiting;

    clock_reset #(.TAPS(TAPS)) clocks (
        .clk25_in(clk25_in),
        .exp_rxc(exp_rxc),
        .reset_n(reset_n),
        .stamp_clk(stamp_clk),
`ifdef EXPORT_TXC_PHASE_90
        .txc_clk(txc_clk),
`endif
        .core_clk(core_clk),
        .mgmt_clk(mgmt_clk),
        .exp_rx_clk(exp_rx_clk),
        .clk25(clk25),
        .rx_clk(rx_clk),
        .domain_reset_request(domain_reset_request),
        .rx_reset_request(rx_reset_request),
        .export_phy_reset(phy_in_reset[8]),
        .device_rst(device_rst),
        .device_rst_stamp(device_rst_stamp),
        .device_rst_core(device_rst_core),
        .device_rst_mgmt(device_rst_mgmt),
        .device_rst_exp_rx(device_rst_exp_rx),
        .device_rst_exp_only(device_rst_exp_only),
        .stamp_rst(stamp_rst),
        .core_rst(core_rst),
        .core_rst_records(core_rst_records),
        .core_rst_record_fifo(core_rst_record_fifo),
        .mgmt_rst(mgmt_rst),
        .exp_rx_rst(exp_rx_rst),
        .exp_link_rst(exp_link_rst),
        .rx_rst(rx_rst)
    );

    phy_reset #(.PHYS(9), .RESET_CYCLES(PHY_RESET_CYCLES), .WAIT_CYCLES(PHY_WAIT_CYCLES)) phy_resets (
        .clk25(clk25),
        .device_rst(device_rst),
        .request(phy_reset_request),
        .phy_reset_n(phy_reset_n),
        .in_reset(phy_in_reset),
        .waiting(phy_waiting)
    );

    // time base
    wire [47:0]  raw_gray;
    wire [23:0]  stamp24_gray;
    wire [47:0]  stamp_time_now;
    wire [1:0]   stamp_time_status;
    wire         pub_toggle;
    wire [334:0] pub_word;
    wire         pub_ack;
    wire         time_sreg_hit;
    wire         time_sreg_done;
    wire [31:0]  time_sreg_rdata;
    wire [1:0]   time_sreg_error;
    wire         time_sreg_valid, time_sreg_write;
    wire [23:0]  time_sreg_addr;
    wire [31:0]  time_sreg_wdata;
    wire         export_sreg_valid, export_sreg_write;
    wire [23:0]  export_sreg_addr;
    wire [31:0]  export_sreg_wdata;

    timebase #(.PPS_CYCLES(PPS_CYCLES), .REF_EDGES(REF_EDGES)) time_base (
        .stamp_clk(stamp_clk),
        .stamp_rst(stamp_rst),
        .device_rst(device_rst_stamp),
        .ref_10mhz(ref_10mhz),
        .pps_in(pps_in),
        .raw_gray(raw_gray),
        .stamp24_gray(stamp24_gray),
        .time_now(stamp_time_now),
        .time_status(stamp_time_status),
        .pub_toggle(pub_toggle),
        .pub_word(pub_word),
        .pub_ack(pub_ack),
        .sreg_valid(time_sreg_valid),
        .sreg_write(time_sreg_write),
        .sreg_addr(time_sreg_addr),
        .sreg_wdata(time_sreg_wdata),
        .sreg_hit(time_sreg_hit),
        .sreg_done(time_sreg_done),
        .sreg_rdata(time_sreg_rdata),
        .sreg_error(time_sreg_error)
    );

    wire [47:0] raw_now;
    wire [47:0] event_raw;
    wire        conv_ready;
    wire [47:0] conv_raw;
    wire        conv_event;
    wire [47:0] conv_time;
    wire [1:0]  conv_status;
    wire        time_evt_valid;
    wire [7:0]  time_evt_code;
    wire [3:0]  time_evt_unit;
    wire [63:0] time_evt_arg;
    wire [47:0] time_evt_raw;

    time_convert time_conv (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .device_rst(device_rst_core),
        .raw_gray(raw_gray),
        .pub_toggle(pub_toggle),
        .pub_word(pub_word),
        .pub_ack(pub_ack),
        .raw_now(raw_now),
        .event_raw(event_raw),
        .conv_ready(conv_ready),
        .conv_raw(conv_raw),
        .conv_event(conv_event),
        .conv_time(conv_time),
        .conv_status(conv_status),
        .evt_valid(time_evt_valid),
        .evt_code(time_evt_code),
        .evt_unit(time_evt_unit),
        .evt_arg(time_evt_arg),
        .evt_raw(time_evt_raw)
    );

    // tap receivers
    wire [TAPS-1:0]          fifo_valid;
    wire [TAPS*`MSG_W-1:0]   fifo_data;
    wire [TAPS-1:0]          fifo_pop;
    wire [TAPS*3-1:0]        clock_gray;
    wire [TAPS-1:0]          link_up;
    wire [TAPS-1:0]          speed_ok;
    wire [TAPS-1:0]          rx_in_reset;
    wire [TAPS*8*32-1:0]     tap_counters;
    wire [TAPS-1:0]          rx_enable;
    wire [TAPS-1:0]          clock_running;

    genvar t;
    generate
        for (t = 0; t < TAPS; t = t + 1) begin : taps
            wire [1:0] ctl_ddr;
            wire [7:0] data_ddr;

            rgmii_rx_io pads (
                .rx_clk(rx_clk[t]),
                .rxctl_pad(tap_rxctl[t]),
                .rxd_pad(tap_rxd[4*t +: 4]),
                .ctl_ddr(ctl_ddr),
                .data_ddr(data_ddr)
            );

            tap_rx #(.TAP(t)) receiver (
                .rx_clk(rx_clk[t]),
                .rx_rst(rx_rst[t]),
                .ctl_ddr(ctl_ddr),
                .data_ddr(data_ddr),
                .stamp_gray(stamp24_gray),
                .device_rst(device_rst),
                .core_clk(core_clk),
                .core_rst(core_rst),
                .rx_enable(rx_enable[t]),
                .clock_stopped(!clock_running[t]),
                .fifo_valid(fifo_valid[t]),
                .fifo_data(fifo_data[t*`MSG_W +: `MSG_W]),
                .fifo_pop(fifo_pop[t]),
                .clock_gray(clock_gray[3*t +: 3]),
                .link_up(link_up[t]),
                .speed_ok(speed_ok[t]),
                .rx_in_reset(rx_in_reset[t]),
                .counters(tap_counters[t*8*32 +: 8*32])
            );
        end
    endgenerate

    // liveness and merge
    wire [2:0]          slot_phase;
    wire                slot_start;
    wire                hold_request;
    wire                hold_granted;
    wire                mrg_valid;
    wire [`MSG_W-1:0]   mrg_msg;
    wire [47:0]         mrg_stamp;
    wire [2:0]          mrg_tap;
    wire                mrg_late;
    wire [TAPS*32-1:0]  late_count;

    wire [9:0]        core_control;
    wire [TAPS-1:0]   tap_in_watermark;
    wire [TAPS-1:0]   tap_up;
    wire [TAPS*8-1:0] down_reason;
    wire [TAPS*32-1:0] down_events;
    wire              tap_down_pulse;
    wire              live_evt_valid;
    wire [7:0]        live_evt_code;
    wire [3:0]        live_evt_unit;
    wire [63:0]       live_evt_arg;

    liveness liveness_unit (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .device_rst(device_rst_core),
        .slot_phase(slot_phase),
        .clock_gray(clock_gray),
        .link_up(link_up),
        .speed_ok(speed_ok),
        .rx_in_reset(rx_in_reset),
        .tap_enable_cfg(core_control[7:0]),
        .tap_in_watermark(tap_in_watermark),
        .rx_enable(rx_enable),
        .rx_reset_request(rx_reset_request),
        .tap_up(tap_up),
        .clock_running(clock_running),
        .down_reason(down_reason),
        .down_events(down_events),
        .tap_down_pulse(tap_down_pulse),
        .evt_valid(live_evt_valid),
        .evt_code(live_evt_code),
        .evt_unit(live_evt_unit),
        .evt_arg(live_evt_arg)
    );

    // Release nothing until the core's copy of R has settled after a reset,
    // because the merge extends every head stamp against it.
    reg [4:0] raw_settle = 5'd0;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            raw_settle <= 5'd0;
        else if (raw_settle != 5'd31)
            raw_settle <= raw_settle + 5'd1;

    // Release nothing either while the session unit and the histograms clear
    // their block RAMs after the device reset.
    wire session_clearing;
    wire histogram_clearing;
    wire raw_ready = raw_settle == 5'd31 && !session_clearing && !histogram_clearing;

    merge #(.TAPS(TAPS)) merge_unit (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .slot_phase(slot_phase),
        .slot_start(slot_start),
        .raw_now(raw_now),
        .fifo_valid(fifo_valid & {TAPS{raw_ready}}),
        .fifo_data(fifo_data),
        .fifo_pop(fifo_pop),
        .tap_in_watermark(tap_in_watermark),
        .hold_request(hold_request),
        .hold_granted(hold_granted),
        .mrg_valid(mrg_valid),
        .mrg_msg(mrg_msg),
        .mrg_stamp(mrg_stamp),
        .mrg_tap(mrg_tap),
        .mrg_late(mrg_late),
        .late_count(late_count)
    );

    // Each core unit that decodes the slot phase widely gets its own copy of
    // the counter, so that one decode does not have to reach across the die.
    // A copy follows the merge's counter one cycle behind its next value,
    // which is the counter itself, and is kept apart from the others.
    (* keep *) reg [2:0] bid_slot_phase = 3'd0;
    (* keep *) reg [2:0] ask_slot_phase = 3'd0;
    (* keep *) reg [2:0] session_slot_phase = 3'd0;
    (* keep *) reg [2:0] histogram_slot_phase = 3'd0;

    wire [2:0] next_slot_phase = slot_phase == 3'd5 ? 3'd0 : slot_phase + 3'd1;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            bid_slot_phase <= 3'd0;
            ask_slot_phase <= 3'd0;
            session_slot_phase <= 3'd0;
            histogram_slot_phase <= 3'd0;
        end else begin
            bid_slot_phase <= next_slot_phase;
            ask_slot_phase <= next_slot_phase;
            session_slot_phase <= next_slot_phase;
            histogram_slot_phase <= next_slot_phase;
        end

    // band lookup of the released message, answered by its side's engine
    wire [1:0]  book_symbol_ok;
    wire [1:0]  book_in_band;
    wire [15:0] book_tick;
    reg         lookup_side = 1'b0;

    always @(posedge core_clk)
        if (slot_phase == 3'd5)
            lookup_side <= mrg_msg[`MSG_SIDE];

    wire       band_symbol_ok = lookup_side ? book_symbol_ok[1] : book_symbol_ok[0];
    wire       band_in_band = lookup_side ? book_in_band[1] : book_in_band[0];
    wire [7:0] band_tick = lookup_side ? book_tick[15:8] : book_tick[7:0];

    // session unit
    wire [1:0]        book_valid;
    wire [1:0]        book_incomplete;
    wire [1:0]        move_busy;
    wire [1:0]        clear_busy;
    wire [1:0]        sweep_request;
    wire [1:0]        sweep_done;
    wire              ses_valid;
    wire [`MSG_W-1:0] ses_msg;
    wire [47:0]       ses_stamp;
    wire [2:0]        ses_tap;
    wire              ses_late;
    wire              ses_is_order;
    wire [2:0]        ses_class;
    wire [2:0]        ses_outcome;
    wire [2:0]        ses_next_book_op;
    wire              ses_next_book_side;
    wire [9:0]        ses_next_book_symbol;
    wire [7:0]        ses_next_book_tick;
    wire              ses_book_side;
    wire [31:0]       ses_book_quantity;
    wire [2:0]        ses_pos_status;
    wire              ses_hist_valid;
    wire [1:0]        ses_hist_gateway;
    wire [31:0]       ses_latency;

    wire              session_creg_valid, session_creg_write;
    wire [23:0]       session_creg_addr;
    wire [31:0]       session_creg_wdata;
    wire              histogram_creg_valid, histogram_creg_write;
    wire [23:0]       histogram_creg_addr;
    wire [31:0]       histogram_creg_wdata;
    wire [1:0]        book_creg_valid, book_creg_write;
    wire [47:0]       book_creg_addr;
    wire [63:0]       book_creg_wdata;
    wire              record_creg_valid, record_creg_write;
    wire [23:0]       record_creg_addr;
    wire [31:0]       record_creg_wdata;
    wire              tap_creg_valid, tap_creg_write;
    wire [23:0]       tap_creg_addr;
    wire [31:0]       tap_creg_wdata;

    wire              session_creg_hit, session_creg_done;
    wire [31:0]       session_creg_rdata;
    wire [1:0]        session_creg_error;

    session_unit #(.SESSIONS(SESSIONS)) session (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .device_rst(device_rst_core),
        .slot_phase(session_slot_phase),
        .slot_start(session_slot_phase == 3'd0),
        .mrg_valid(mrg_valid),
        .mrg_msg(mrg_msg),
        .mrg_stamp(mrg_stamp),
        .mrg_tap(mrg_tap),
        .mrg_late(mrg_late),
        .band_symbol_ok(band_symbol_ok),
        .band_in_band(band_in_band),
        .band_tick(band_tick),
        .book_valid(book_valid),
        .sweep_request(sweep_request),
        .sweep_done(sweep_done),
        .clearing(session_clearing),
        .ses_valid(ses_valid),
        .ses_msg(ses_msg),
        .ses_stamp(ses_stamp),
        .ses_tap(ses_tap),
        .ses_late(ses_late),
        .ses_is_order(ses_is_order),
        .ses_class(ses_class),
        .ses_outcome(ses_outcome),
        .ses_book_op(),
        .ses_book_side(ses_book_side),
        .ses_book_symbol(),
        .ses_book_tick(),
        .ses_next_book_op(ses_next_book_op),
        .ses_next_book_side(ses_next_book_side),
        .ses_next_book_symbol(ses_next_book_symbol),
        .ses_next_book_tick(ses_next_book_tick),
        .ses_book_quantity(ses_book_quantity),
        .ses_pos_status(ses_pos_status),
        .ses_hist_valid(ses_hist_valid),
        .ses_hist_gateway(ses_hist_gateway),
        .ses_latency(ses_latency),
        .creg_valid(session_creg_valid),
        .creg_write(session_creg_write),
        .creg_addr(session_creg_addr),
        .creg_wdata(session_creg_wdata),
        .creg_hit(session_creg_hit),
        .creg_done(session_creg_done),
        .creg_rdata(session_creg_rdata),
        .creg_error(session_creg_error)
    );

    wire        histogram_creg_hit, histogram_creg_done;
    wire [31:0] histogram_creg_rdata;
    wire [1:0]  histogram_creg_error;

    histogram histogram_unit (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .device_rst(device_rst_core),
        .slot_phase(histogram_slot_phase),
        .clearing(histogram_clearing),
        .ses_hist_valid(ses_hist_valid),
        .ses_hist_gateway(ses_hist_gateway),
        .ses_latency(ses_latency),
        .creg_valid(histogram_creg_valid),
        .creg_write(histogram_creg_write),
        .creg_addr(histogram_creg_addr),
        .creg_wdata(histogram_creg_wdata),
        .creg_hit(histogram_creg_hit),
        .creg_done(histogram_creg_done),
        .creg_rdata(histogram_creg_rdata),
        .creg_error(histogram_creg_error)
    );

    // book engines, bid at index 0 and ask at 1
    wire [63:0]  book_quantity;
    wire [5:0]   book_pos_status;
    wire [1:0]   book_hold_request;
    wire [37:0]  book_sram_addr;
    wire [1:0]   book_sram_ce_n, book_sram_we_n, book_sram_drive;
    wire [35:0]  book_sram_wdata, book_sram_rdata;
    wire [1:0]   book_evt_valid;
    wire [15:0]  book_evt_code;
    wire [7:0]   book_evt_unit;
    wire [127:0] book_evt_arg;
    wire [1:0]   book_creg_hit, book_creg_done;
    wire [63:0]  book_creg_rdata;
    wire [3:0]   book_creg_error;

    // Present one engine's move at a time. Between two moves the request drops,
    // so the merge grants the next one only at a slot with nothing ready, after
    // the backlog of the first has drained.
    reg hold_owner_ask = 1'b0;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            hold_owner_ask <= 1'b0;
        else if (!hold_request && !hold_granted)
            hold_owner_ask <= hold_owner_ask ? !book_hold_request[0] && book_hold_request[1]
                                             : book_hold_request[1] && !book_hold_request[0];

    assign hold_request = hold_owner_ask ? book_hold_request[1] : book_hold_request[0];
    wire [1:0] book_hold_granted = {hold_granted && hold_owner_ask, hold_granted && !hold_owner_ask};

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : books
            wire [2:0] engine_slot_phase = side == 0 ? bid_slot_phase : ask_slot_phase;

            book_engine #(.SIDE(side), .CLEAR_SYMBOLS(CLEAR_SYMBOLS)) engine (
                .core_clk(core_clk),
                .core_rst(core_rst),
                .device_rst(device_rst_core),
                .slot_phase(engine_slot_phase),
                .slot_start(engine_slot_phase == 3'd0),
                .req_quantity(ses_book_quantity),
                .next_req_op(ses_next_book_side != side ? `B_NONE : ses_next_book_op),
                .next_req_symbol(ses_next_book_symbol),
                .next_req_tick(ses_next_book_tick),
                .res_quantity(book_quantity[32*side +: 32]),
                .res_pos_status(book_pos_status[3*side +: 3]),
                .lookup_symbol(mrg_msg[`MSG_SYMBOL]),
                .lookup_price(mrg_msg[`MSG_PRICE]),
                .band_symbol_ok(book_symbol_ok[side]),
                .band_in_band(book_in_band[side]),
                .band_tick(book_tick[8*side +: 8]),
                .hold_request(book_hold_request[side]),
                .hold_granted(book_hold_granted[side]),
                .book_valid(book_valid[side]),
                .book_incomplete(book_incomplete[side]),
                .move_busy(move_busy[side]),
                .clear_busy(clear_busy[side]),
                .sweep_request(sweep_request[side]),
                .sweep_done(sweep_done[side]),
                .tap_down_pulse(tap_down_pulse),
                .any_tap_down(~&tap_up),
                .band_load_mode(core_control[8 + side]),
                .sram_addr(book_sram_addr[19*side +: 19]),
                .sram_ce_n(book_sram_ce_n[side]),
                .sram_we_n(book_sram_we_n[side]),
                .sram_wdata(book_sram_wdata[18*side +: 18]),
                .sram_drive(book_sram_drive[side]),
                .sram_rdata(book_sram_rdata[18*side +: 18]),
                .evt_valid(book_evt_valid[side]),
                .evt_code(book_evt_code[8*side +: 8]),
                .evt_unit(book_evt_unit[4*side +: 4]),
                .evt_arg(book_evt_arg[64*side +: 64]),
                .creg_valid(book_creg_valid[side]),
                .creg_write(book_creg_write[side]),
                .creg_addr(book_creg_addr[24*side +: 24]),
                .creg_wdata(book_creg_wdata[32*side +: 32]),
                .creg_hit(book_creg_hit[side]),
                .creg_done(book_creg_done[side]),
                .creg_rdata(book_creg_rdata[32*side +: 32]),
                .creg_error(book_creg_error[2*side +: 2])
            );
        end
    endgenerate

    // The SRAM ports stay two instances, because each drives its own
    // bidirectional pins, which a generate loop cannot select by index.
    sram_io bid_sram (
        .core_clk(core_clk),
        .addr(book_sram_addr[18:0]),
        .ce_n(book_sram_ce_n[0]),
        .we_n(book_sram_we_n[0]),
        .wdata(book_sram_wdata[17:0]),
        .drive(book_sram_drive[0]),
        .rdata(book_sram_rdata[17:0]),
        .sram_clk_pad(bid_sram_clk),
        .sram_addr_pad(bid_sram_addr),
        .sram_ce_n_pad(bid_sram_ce_n),
        .sram_we_n_pad(bid_sram_we_n),
        .sram_dq_pad(bid_sram_dq)
    );

    sram_io ask_sram (
        .core_clk(core_clk),
        .addr(book_sram_addr[37:19]),
        .ce_n(book_sram_ce_n[1]),
        .we_n(book_sram_we_n[1]),
        .wdata(book_sram_wdata[35:18]),
        .drive(book_sram_drive[1]),
        .rdata(book_sram_rdata[35:18]),
        .sram_clk_pad(ask_sram_clk),
        .sram_addr_pad(ask_sram_addr),
        .sram_ce_n_pad(ask_sram_ce_n),
        .sram_we_n_pad(ask_sram_we_n),
        .sram_dq_pad(ask_sram_dq)
    );

    // book result of the message now at the record stage
    reg record_side = 1'b0;

    always @(posedge core_clk)
        if (slot_phase == 3'd5)
            record_side <= ses_book_side;

    wire [31:0] bk_quantity = record_side ? book_quantity[63:32] : book_quantity[31:0];
    wire [2:0]  bk_pos_status = record_side ? book_pos_status[5:3] : book_pos_status[2:0];

    // records
    wire         rec_write;
    wire [127:0] rec_data;
    wire         rec_full;
    wire         rec_level_high;
    wire         rec_level_low;
    wire         stamp_in_reset;
    wire         record_creg_hit, record_creg_done;
    wire [31:0]  record_creg_rdata;
    wire [1:0]   record_creg_error;

    cdc_sync #(.RESET_VALUE(1'b1)) stamp_reset_crossing (
        .clk(core_clk),
        .rst(device_rst_core),
        .d(stamp_rst),
        .q(stamp_in_reset)
    );

    // The time conversion brings the raw count of its own events.
    record_stage #(.EVENT_SOURCES(4), .TAPS(TAPS), .OWN_RAW(4'b0010)) records (
        .core_clk(core_clk),
        .core_rst(core_rst_records),
        .device_rst(device_rst_core),
        .slot_phase(slot_phase),
        .slot_start(slot_start),
        .time_settled(raw_ready),
        .mrg_pop(fifo_pop),
        .mrg_valid(mrg_valid),
        .mrg_tap(mrg_tap),
        .ses_valid(ses_valid),
        .ses_msg(ses_msg),
        .ses_stamp(ses_stamp),
        .ses_tap(ses_tap),
        .ses_late(ses_late),
        .ses_is_order(ses_is_order),
        .ses_class(ses_class),
        .ses_outcome(ses_outcome),
        .ses_book_side(ses_book_side),
        .ses_pos_status(ses_pos_status),
        .bk_quantity(bk_quantity),
        .bk_pos_status(bk_pos_status),
        .conv_raw(conv_raw),
        .conv_event(conv_event),
        .conv_time(conv_time),
        .conv_status(conv_status),
        .conv_ready(conv_ready),
        .raw_now(raw_now),
        .event_raw(event_raw),
        .evt_valid({book_evt_valid, time_evt_valid, live_evt_valid}),
        .evt_code({book_evt_code, time_evt_code, live_evt_code}),
        .evt_unit({book_evt_unit, time_evt_unit, live_evt_unit}),
        .evt_arg({book_evt_arg, time_evt_arg, live_evt_arg}),
        .evt_raw({96'd0, time_evt_raw, 48'd0}),
        .rec_write(rec_write),
        .rec_data(rec_data),
        .rec_full(rec_full),
        .rec_level_high(rec_level_high),
        .rec_level_low(rec_level_low),
        .stamp_in_reset(stamp_in_reset),
        .creg_valid(record_creg_valid),
        .creg_write(record_creg_write),
        .creg_addr(record_creg_addr),
        .creg_wdata(record_creg_wdata),
        .creg_hit(record_creg_hit),
        .creg_done(record_creg_done),
        .creg_rdata(record_creg_rdata),
        .creg_error(record_creg_error)
    );

    wire         rec_valid;
    wire [127:0] rec_head;
    wire         rec_pop;

    record_fifo record_fifo_unit (
        .device_rst(device_rst),
        .core_clk(core_clk),
        .core_rst(core_rst_record_fifo),
        .rec_write(rec_write),
        .rec_data(rec_data),
        .rec_full(rec_full),
        .rec_level_high(rec_level_high),
        .rec_level_low(rec_level_low),
        .stamp_clk(stamp_clk),
        .stamp_rst(stamp_rst),
        .rec_valid(rec_valid),
        .rec_head(rec_head),
        .rec_pop(rec_pop)
    );

    // export transmit
    wire        exp_link_up;
    wire [47:0] stamp_my_mac;
    wire [31:0] stamp_my_ip;
    wire [47:0] stamp_host_mac;
    wire [31:0] stamp_host_ip;
    wire [31:0] stamp_ports;
    wire [31:0] stamp_flush_ticks;
    wire        rsp_valid;
    wire [7:0]  rsp_byte;
    wire        rsp_last;
    wire        rsp_pop;
    wire        rsp_gone;
    wire        export_stop;
    wire        export_stopped;
    wire [3:0]  txd_rise, txd_fall;
    wire        txctl_rise, txctl_fall;
    wire        export_sreg_hit, export_sreg_done;
    wire [31:0] export_sreg_rdata;
    wire [1:0]  export_sreg_error;

    export_tx export_transmit (
        .stamp_clk(stamp_clk),
        .stamp_rst(stamp_rst),
        .device_rst(device_rst_stamp),
        .rec_valid(rec_valid),
        .rec_data(rec_head),
        .rec_pop(rec_pop),
        .exp_link_up(exp_link_up),
        .export_stop(export_stop),
        .export_stopped(export_stopped),
        .my_mac(stamp_my_mac),
        .my_ip(stamp_my_ip),
        .host_mac(stamp_host_mac),
        .host_ip(stamp_host_ip),
        .rec_port(stamp_ports[31:16]),
        .flush_ticks(stamp_flush_ticks[15:0]),
        .time_now(stamp_time_now),
        .time_status(stamp_time_status),
        .rsp_valid(rsp_valid),
        .rsp_byte(rsp_byte),
        .rsp_last(rsp_last),
        .rsp_pop(rsp_pop),
        .rsp_gone(rsp_gone),
        .txd_rise(txd_rise),
        .txd_fall(txd_fall),
        .txctl_rise(txctl_rise),
        .txctl_fall(txctl_fall),
        .sreg_valid(export_sreg_valid),
        .sreg_write(export_sreg_write),
        .sreg_addr(export_sreg_addr),
        .sreg_wdata(export_sreg_wdata),
        .sreg_hit(export_sreg_hit),
        .sreg_done(export_sreg_done),
        .sreg_rdata(export_sreg_rdata),
        .sreg_error(export_sreg_error)
    );

    rgmii_tx_io tx_io (
        .stamp_clk(stamp_clk),
`ifdef EXPORT_TXC_PHASE_90
        .txc_clk(txc_clk),
`endif
        .txd_rise(txd_rise),
        .txd_fall(txd_fall),
        .ctl_rise(txctl_rise),
        .ctl_fall(txctl_fall),
        .exp_txc_pad(exp_txc),
        .exp_txd_pad(exp_txd),
        .exp_txctl_pad(exp_txctl)
    );

    // export receive
    wire [1:0]  exp_ctl_ddr;
    wire [7:0]  exp_data_ddr;
    wire [47:0] exp_my_mac;
    wire [31:0] exp_my_ip;
    wire [15:0] exp_reg_port;
    wire        req_available;
    wire        req_arp;
    wire [5:0]  req_count;
    wire [5:0]  req_addr;
    wire [63:0] req_word;
    wire        req_take;
    wire        req_done;
    wire [31:0] frames_dropped;
    wire [31:0] requests_dropped;

    rgmii_rx_io export_pads (
        .rx_clk(exp_rx_clk),
        .rxctl_pad(exp_rxctl),
        .rxd_pad(exp_rxd),
        .ctl_ddr(exp_ctl_ddr),
        .data_ddr(exp_data_ddr)
    );

    export_rx export_receive (
        .exp_rx_clk(exp_rx_clk),
        .exp_rx_rst(exp_rx_rst),
        .device_rst_exp_rx(device_rst_exp_rx),
        .device_rst_exp_only(device_rst_exp_only),
        .exp_link_rst(exp_link_rst),
        .ctl_ddr(exp_ctl_ddr),
        .data_ddr(exp_data_ddr),
        .my_mac(exp_my_mac),
        .my_ip(exp_my_ip),
        .reg_port(exp_reg_port),
        .exp_link_up(exp_link_up),
        .mgmt_clk(mgmt_clk),
        .mgmt_rst(mgmt_rst),
        .device_rst_mgmt(device_rst_mgmt),
        .req_available(req_available),
        .req_arp(req_arp),
        .req_count(req_count),
        .req_addr(req_addr),
        .req_word(req_word),
        .req_take(req_take),
        .req_done(req_done),
        .frames_dropped(frames_dropped),
        .requests_dropped(requests_dropped)
    );

    // core register units
    wire        tap_creg_hit, tap_creg_done;
    wire [31:0] tap_creg_rdata;
    wire [1:0]  tap_creg_error;
    wire [TAPS-1:0]    tap_select;
    wire [10:0]        word_select;
    wire [TAPS*32-1:0] tap_words;

    tap_regs tap_registers (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .creg_valid(tap_creg_valid),
        .creg_write(tap_creg_write),
        .creg_addr(tap_creg_addr),
        .creg_wdata(tap_creg_wdata),
        .creg_hit(tap_creg_hit),
        .creg_done(tap_creg_done),
        .creg_rdata(tap_creg_rdata),
        .creg_error(tap_creg_error),
        .tap_select(tap_select),
        .word_select(word_select),
        .tap_words(tap_words)
    );

    // each tap's register word, selected beside its counters
    generate
        for (t = 0; t < TAPS; t = t + 1) begin : tap_word
            tap_word_select select (
                .core_clk(core_clk),
                .selected(tap_select[t]),
                .word_select(word_select),
                .status({down_reason[8*t +: 8], 3'b000, rx_in_reset[t], clock_running[t], speed_ok[t], link_up[t], tap_up[t]}),
                .counters(tap_counters[t*8*32 +: 8*32]),
                .late_count(late_count[32*t +: 32]),
                .down_events(down_events[32*t +: 32]),
                .word(tap_words[32*t +: 32])
            );
        end
    endgenerate

    // one register stage per unit on each side of its register port, so that
    // no path runs from the bridge through a unit's decode and back
    wire        bridge_creg_valid, bridge_creg_write;
    wire [23:0] bridge_creg_addr;
    wire [31:0] bridge_creg_wdata;
    wire        bridge_sreg_valid, bridge_sreg_write;
    wire [23:0] bridge_sreg_addr;
    wire [31:0] bridge_sreg_wdata;

    wire        session_creg_bridge_hit, session_creg_bridge_done;
    wire [31:0] session_creg_bridge_rdata;
    wire [1:0]  session_creg_bridge_error;
    wire        histogram_creg_bridge_hit, histogram_creg_bridge_done;
    wire [31:0] histogram_creg_bridge_rdata;
    wire [1:0]  histogram_creg_bridge_error;
    wire        bid_creg_bridge_hit, bid_creg_bridge_done;
    wire [31:0] bid_creg_bridge_rdata;
    wire [1:0]  bid_creg_bridge_error;
    wire        ask_creg_bridge_hit, ask_creg_bridge_done;
    wire [31:0] ask_creg_bridge_rdata;
    wire [1:0]  ask_creg_bridge_error;
    wire        record_creg_bridge_hit, record_creg_bridge_done;
    wire [31:0] record_creg_bridge_rdata;
    wire [1:0]  record_creg_bridge_error;
    wire        tap_creg_bridge_hit, tap_creg_bridge_done;
    wire [31:0] tap_creg_bridge_rdata;
    wire [1:0]  tap_creg_bridge_error;
    wire        time_sreg_bridge_hit, time_sreg_bridge_done;
    wire [31:0] time_sreg_bridge_rdata;
    wire [1:0]  time_sreg_bridge_error;
    wire        export_sreg_bridge_hit, export_sreg_bridge_done;
    wire [31:0] export_sreg_bridge_rdata;
    wire [1:0]  export_sreg_bridge_error;

    reg_pipe session_creg_stage (
        .clk(core_clk),
        .rst(core_rst),
        .bridge_valid(bridge_creg_valid),
        .bridge_write(bridge_creg_write),
        .bridge_addr(bridge_creg_addr),
        .bridge_wdata(bridge_creg_wdata),
        .bridge_hit(session_creg_bridge_hit),
        .bridge_done(session_creg_bridge_done),
        .bridge_rdata(session_creg_bridge_rdata),
        .bridge_error(session_creg_bridge_error),
        .unit_valid(session_creg_valid),
        .unit_write(session_creg_write),
        .unit_addr(session_creg_addr),
        .unit_wdata(session_creg_wdata),
        .unit_hit(session_creg_hit),
        .unit_done(session_creg_done),
        .unit_rdata(session_creg_rdata),
        .unit_error(session_creg_error)
    );

    reg_pipe histogram_creg_stage (
        .clk(core_clk),
        .rst(core_rst),
        .bridge_valid(bridge_creg_valid),
        .bridge_write(bridge_creg_write),
        .bridge_addr(bridge_creg_addr),
        .bridge_wdata(bridge_creg_wdata),
        .bridge_hit(histogram_creg_bridge_hit),
        .bridge_done(histogram_creg_bridge_done),
        .bridge_rdata(histogram_creg_bridge_rdata),
        .bridge_error(histogram_creg_bridge_error),
        .unit_valid(histogram_creg_valid),
        .unit_write(histogram_creg_write),
        .unit_addr(histogram_creg_addr),
        .unit_wdata(histogram_creg_wdata),
        .unit_hit(histogram_creg_hit),
        .unit_done(histogram_creg_done),
        .unit_rdata(histogram_creg_rdata),
        .unit_error(histogram_creg_error)
    );

    reg_pipe bid_creg_stage (
        .clk(core_clk),
        .rst(core_rst),
        .bridge_valid(bridge_creg_valid),
        .bridge_write(bridge_creg_write),
        .bridge_addr(bridge_creg_addr),
        .bridge_wdata(bridge_creg_wdata),
        .bridge_hit(bid_creg_bridge_hit),
        .bridge_done(bid_creg_bridge_done),
        .bridge_rdata(bid_creg_bridge_rdata),
        .bridge_error(bid_creg_bridge_error),
        .unit_valid(book_creg_valid[0]),
        .unit_write(book_creg_write[0]),
        .unit_addr(book_creg_addr[23:0]),
        .unit_wdata(book_creg_wdata[31:0]),
        .unit_hit(book_creg_hit[0]),
        .unit_done(book_creg_done[0]),
        .unit_rdata(book_creg_rdata[31:0]),
        .unit_error(book_creg_error[1:0])
    );

    reg_pipe ask_creg_stage (
        .clk(core_clk),
        .rst(core_rst),
        .bridge_valid(bridge_creg_valid),
        .bridge_write(bridge_creg_write),
        .bridge_addr(bridge_creg_addr),
        .bridge_wdata(bridge_creg_wdata),
        .bridge_hit(ask_creg_bridge_hit),
        .bridge_done(ask_creg_bridge_done),
        .bridge_rdata(ask_creg_bridge_rdata),
        .bridge_error(ask_creg_bridge_error),
        .unit_valid(book_creg_valid[1]),
        .unit_write(book_creg_write[1]),
        .unit_addr(book_creg_addr[47:24]),
        .unit_wdata(book_creg_wdata[63:32]),
        .unit_hit(book_creg_hit[1]),
        .unit_done(book_creg_done[1]),
        .unit_rdata(book_creg_rdata[63:32]),
        .unit_error(book_creg_error[3:2])
    );

    reg_pipe record_creg_stage (
        .clk(core_clk),
        .rst(core_rst),
        .bridge_valid(bridge_creg_valid),
        .bridge_write(bridge_creg_write),
        .bridge_addr(bridge_creg_addr),
        .bridge_wdata(bridge_creg_wdata),
        .bridge_hit(record_creg_bridge_hit),
        .bridge_done(record_creg_bridge_done),
        .bridge_rdata(record_creg_bridge_rdata),
        .bridge_error(record_creg_bridge_error),
        .unit_valid(record_creg_valid),
        .unit_write(record_creg_write),
        .unit_addr(record_creg_addr),
        .unit_wdata(record_creg_wdata),
        .unit_hit(record_creg_hit),
        .unit_done(record_creg_done),
        .unit_rdata(record_creg_rdata),
        .unit_error(record_creg_error)
    );

    reg_pipe tap_creg_stage (
        .clk(core_clk),
        .rst(core_rst),
        .bridge_valid(bridge_creg_valid),
        .bridge_write(bridge_creg_write),
        .bridge_addr(bridge_creg_addr),
        .bridge_wdata(bridge_creg_wdata),
        .bridge_hit(tap_creg_bridge_hit),
        .bridge_done(tap_creg_bridge_done),
        .bridge_rdata(tap_creg_bridge_rdata),
        .bridge_error(tap_creg_bridge_error),
        .unit_valid(tap_creg_valid),
        .unit_write(tap_creg_write),
        .unit_addr(tap_creg_addr),
        .unit_wdata(tap_creg_wdata),
        .unit_hit(tap_creg_hit),
        .unit_done(tap_creg_done),
        .unit_rdata(tap_creg_rdata),
        .unit_error(tap_creg_error)
    );

    reg_pipe time_sreg_stage (
        .clk(stamp_clk),
        .rst(stamp_rst),
        .bridge_valid(bridge_sreg_valid),
        .bridge_write(bridge_sreg_write),
        .bridge_addr(bridge_sreg_addr),
        .bridge_wdata(bridge_sreg_wdata),
        .bridge_hit(time_sreg_bridge_hit),
        .bridge_done(time_sreg_bridge_done),
        .bridge_rdata(time_sreg_bridge_rdata),
        .bridge_error(time_sreg_bridge_error),
        .unit_valid(time_sreg_valid),
        .unit_write(time_sreg_write),
        .unit_addr(time_sreg_addr),
        .unit_wdata(time_sreg_wdata),
        .unit_hit(time_sreg_hit),
        .unit_done(time_sreg_done),
        .unit_rdata(time_sreg_rdata),
        .unit_error(time_sreg_error)
    );

    reg_pipe export_sreg_stage (
        .clk(stamp_clk),
        .rst(stamp_rst),
        .bridge_valid(bridge_sreg_valid),
        .bridge_write(bridge_sreg_write),
        .bridge_addr(bridge_sreg_addr),
        .bridge_wdata(bridge_sreg_wdata),
        .bridge_hit(export_sreg_bridge_hit),
        .bridge_done(export_sreg_bridge_done),
        .bridge_rdata(export_sreg_bridge_rdata),
        .bridge_error(export_sreg_bridge_error),
        .unit_valid(export_sreg_valid),
        .unit_write(export_sreg_write),
        .unit_addr(export_sreg_addr),
        .unit_wdata(export_sreg_wdata),
        .unit_hit(export_sreg_hit),
        .unit_done(export_sreg_done),
        .unit_rdata(export_sreg_rdata),
        .unit_error(export_sreg_error)
    );

    wire        bridge_creg_hit = session_creg_bridge_hit | histogram_creg_bridge_hit | bid_creg_bridge_hit | ask_creg_bridge_hit | record_creg_bridge_hit | tap_creg_bridge_hit;
    wire        bridge_creg_done = session_creg_bridge_done | histogram_creg_bridge_done | bid_creg_bridge_done | ask_creg_bridge_done | record_creg_bridge_done | tap_creg_bridge_done;
    wire [31:0] bridge_creg_rdata = session_creg_bridge_rdata | histogram_creg_bridge_rdata | bid_creg_bridge_rdata | ask_creg_bridge_rdata | record_creg_bridge_rdata | tap_creg_bridge_rdata;
    wire [1:0]  bridge_creg_error = session_creg_bridge_error | histogram_creg_bridge_error | bid_creg_bridge_error | ask_creg_bridge_error | record_creg_bridge_error | tap_creg_bridge_error;
    wire        bridge_sreg_hit = time_sreg_bridge_hit | export_sreg_bridge_hit;
    wire        bridge_sreg_done = time_sreg_bridge_done | export_sreg_bridge_done;
    wire [31:0] bridge_sreg_rdata = time_sreg_bridge_rdata | export_sreg_bridge_rdata;
    wire [1:0]  bridge_sreg_error = time_sreg_bridge_error | export_sreg_bridge_error;

    // Register each decoded status bit in its own domain, so that the
    // synchronizers in the management domain sample flops and never a glitch
    // of the decode.
    reg [1:0] book_clear_busy = 2'b00;
    reg [1:0] book_move_busy = 2'b00;
    reg       taps_all_up = 1'b0;
    reg       time_holdover = 1'b0;
    reg       time_locked = 1'b0;
    reg       time_valid = 1'b0;

    always @(posedge core_clk) begin
        book_clear_busy <= clear_busy;
        book_move_busy <= move_busy;
        taps_all_up <= &tap_up;
    end

    always @(posedge stamp_clk) begin
        time_holdover <= stamp_time_status == `TS_HOLDOVER;
        time_locked <= stamp_time_status == `TS_LOCKED;
        time_valid <= stamp_time_status != `TS_UNLOCKED;
    end

    // status word for the management domain
    wire [18:0] status_async = {tap_up, exp_link_up, book_clear_busy, book_move_busy, book_incomplete, book_valid,
                                time_holdover, time_valid};

    // register bus
    wire       flash_sclk;
    wire [1:0] mdio_out;
    wire [1:0] mdio_oe;
    wire [1:0] mdio_in;

    regbus #(
        .SESSIONS(SESSIONS),
        .VERSION_MAJOR(VERSION_MAJOR),
        .VERSION_MINOR(VERSION_MINOR),
        .BUILD(BUILD),
        .BUILD_DIRTY(BUILD_DIRTY)
    ) regs (
        .mgmt_clk(mgmt_clk),
        .mgmt_rst(mgmt_rst),
        .device_rst_mgmt(device_rst_mgmt),
        .req_available(req_available),
        .req_arp(req_arp),
        .req_count(req_count),
        .req_addr(req_addr),
        .req_word(req_word),
        .req_take(req_take),
        .req_done(req_done),
        .frames_dropped(frames_dropped),
        .requests_dropped(requests_dropped),
        .status_async(status_async),
        .exp_rx_clk(exp_rx_clk),
        .device_rst_exp_only(device_rst_exp_only),
        .exp_my_mac(exp_my_mac),
        .exp_my_ip(exp_my_ip),
        .exp_reg_port(exp_reg_port),
        .stamp_clk(stamp_clk),
        .stamp_rst(stamp_rst),
        .device_rst_stamp(device_rst_stamp),
        .stamp_my_mac(stamp_my_mac),
        .stamp_my_ip(stamp_my_ip),
        .stamp_host_mac(stamp_host_mac),
        .stamp_host_ip(stamp_host_ip),
        .stamp_ports(stamp_ports),
        .stamp_flush_ticks(stamp_flush_ticks),
        .rsp_valid(rsp_valid),
        .rsp_byte(rsp_byte),
        .rsp_last(rsp_last),
        .rsp_pop(rsp_pop),
        .rsp_gone(rsp_gone),
        .export_stop(export_stop),
        .export_stopped(export_stopped),
        .sreg_valid(bridge_sreg_valid),
        .sreg_write(bridge_sreg_write),
        .sreg_addr(bridge_sreg_addr),
        .sreg_wdata(bridge_sreg_wdata),
        .sreg_hit(bridge_sreg_hit),
        .sreg_done(bridge_sreg_done),
        .sreg_rdata(bridge_sreg_rdata),
        .sreg_error(bridge_sreg_error),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .device_rst_core(device_rst_core),
        .core_control(core_control),
        .creg_valid(bridge_creg_valid),
        .creg_write(bridge_creg_write),
        .creg_addr(bridge_creg_addr),
        .creg_wdata(bridge_creg_wdata),
        .creg_hit(bridge_creg_hit),
        .creg_done(bridge_creg_done),
        .creg_rdata(bridge_creg_rdata),
        .creg_error(bridge_creg_error),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso),
        .flash_sclk(flash_sclk),
        .reboot_n(reboot_n),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_oe(mdio_oe),
        .mdio_in(mdio_in),
        .phy_state_async({phy_waiting, phy_in_reset}),
        .phy_reset_request(phy_reset_request),
        .domain_reset_request(domain_reset_request)
    );

    // flash clock through the configuration clock pin
    USRMCLK flash_clock (
        .USRMCLKI(flash_sclk),
        .USRMCLKTS(1'b0)
    );

    // MDIO pads
    generate
        for (t = 0; t < 2; t = t + 1) begin : mdio_pads
            BB pad (
                .I(mdio_out[t]),
                .T(!mdio_oe[t]),
                .O(mdio_in[t]),
                .B(mdio[t])
            );
        end
    endgenerate

    // status LEDs, active low
    wire [3:0] led_state;

    cdc_sync #(.WIDTH(4)) led_crossing (
        .clk(mgmt_clk), .rst(mgmt_rst), .d({exp_link_up, taps_all_up, time_holdover, time_locked}), .q(led_state)
    );

    assign led_n = ~led_state;
endmodule
