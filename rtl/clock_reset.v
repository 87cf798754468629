// Clocks and reset controller
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire async_rst,
    output wire rst
);
    (* ASYNC_REG = "TRUE" *) reg [1:0] stages = 2'b11;

    always @(posedge clk or posedge async_rst)
        if (async_rst) stages <= 2'b11;
        else stages <= {stages[0], 1'b0};

    assign rst = stages[1];
endmodule

module domain_reset (
    input  wire clk,
    input  wire async_rst,
    input  wire request,
    output wire rst,
    output wire request_seen
);
    (* ASYNC_REG = "TRUE" *) reg [1:0] request_sync = 2'b11;
    (* keep *) reg hold = 1'b1;

    // assert on a request a clock edge after it is synchronized, release in order
    always @(posedge clk or posedge async_rst)
        if (async_rst) begin
            request_sync <= 2'b11;
            hold <= 1'b1;
        end else begin
            request_sync <= {request_sync[0], request};
            hold <= request_sync[1];
        end

    assign rst = hold;
    assign request_seen = request_sync[1];
endmodule

module clock_reset #(
    parameter integer TAPS = 8,
    parameter integer HOLD_CYCLES = 256,
    parameter integer POR_CYCLES = 16
) (
    input  wire            clk25_in,
    input  wire            exp_rxc,
    input  wire            reset_n,

    output wire            stamp_clk,
`ifdef EXPORT_TXC_PHASE_90
    output wire            txc_clk,
`endif
    output wire            core_clk,
    output wire            mgmt_clk,
    output wire            exp_rx_clk,
    output wire            clk25,

    input  wire [TAPS-1:0] rx_clk,
    input  wire [11:0]     domain_reset_request,
    input  wire [TAPS-1:0] rx_reset_request,
    input  wire            export_phy_reset,

    output wire            device_rst,
    output wire            device_rst_stamp,
    output wire            device_rst_core,
    output wire            device_rst_mgmt,
    output wire            device_rst_exp_rx,
    output wire            device_rst_exp_only,
    output wire            stamp_rst,
    output wire            core_rst,
    output wire            core_rst_records,
    output wire            core_rst_record_fifo,
    output wire            mgmt_rst,
    output wire            exp_rx_rst,
    output wire            exp_link_rst,
    output wire [TAPS-1:0] rx_rst
);
    wire ulc_lock;
    wire lrc_lock;

    assign clk25 = clk25_in;

    // settings and tied inputs of both PLLs, which differ only in their dividers and clocks
    `define PLL_FIXED_SETTINGS \
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"), \
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"), \
        .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED")
    `define PLL_FIXED_INPUTS \
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), \
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)

    // Upper left PLL: 750 MHz VCO, 125 / 75 / 25 MHz. With EXPORT_TXC_PHASE_90, CLKOS3 carries TXC
    // at 125 MHz one VCO cycle past the in-phase CPHASE of 5 and four eighths of a cycle, 2.0 ns late.
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "75" *)
    (* FREQUENCY_PIN_CLKOS2 = "25" *)
`ifdef EXPORT_TXC_PHASE_90
    (* FREQUENCY_PIN_CLKOS3 = "125" *)
`endif
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        `PLL_FIXED_SETTINGS,
        .CLKFB_DIV(5),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(5),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(10),
        .CLKOS_CPHASE(9),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(30),
        .CLKOS2_CPHASE(29),
`ifdef EXPORT_TXC_PHASE_90
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(6),
        .CLKOS3_CPHASE(6),
        .CLKOS3_FPHASE(4)
`else
        .CLKOS2_FPHASE(0)
`endif
    ) ulc_pll (
        .CLKI(clk25_in),
        .CLKOP(stamp_clk),
        .CLKOS(core_clk),
        .CLKOS2(mgmt_clk),
`ifdef EXPORT_TXC_PHASE_90
        .CLKOS3(txc_clk),
`endif
        .CLKFB(stamp_clk),
        `PLL_FIXED_INPUTS,
        .LOCK(ulc_lock),
        .REFCLK()
    );

    // lower right PLL: export receive clock, 625 MHz VCO, phase trim in CLKOP_FPHASE
    (* FREQUENCY_PIN_CLKI = "125" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        `PLL_FIXED_SETTINGS,
        .CLKFB_DIV(1),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0)
    ) lrc_pll (
        .CLKI(exp_rxc),
        .CLKOP(exp_rx_clk),
        .CLKFB(exp_rx_clk),
        `PLL_FIXED_INPUTS,
        .LOCK(lrc_lock),
        .REFCLK()
    );

    `undef PLL_FIXED_SETTINGS
    `undef PLL_FIXED_INPUTS

    // synchronize the board reset and the lock flags
    (* ASYNC_REG = "TRUE" *) reg [2:0] reset_n_sync = 3'b000;
    (* ASYNC_REG = "TRUE" *) reg [1:0] ulc_lock_sync = 2'b00;
    (* ASYNC_REG = "TRUE" *) reg [1:0] lrc_lock_sync = 2'b00;

    always @(posedge clk25) begin
        reset_n_sync <= {reset_n_sync[1:0], reset_n};
        ulc_lock_sync <= {ulc_lock_sync[0], ulc_lock};
        lrc_lock_sync <= {lrc_lock_sync[0], lrc_lock};
    end

    // hold the device reset until the core PLL has locked
    reg [7:0] por_count = 8'd0;
    reg       device_hold = 1'b1;

    always @(posedge clk25)
        if (!reset_n_sync[2] || !ulc_lock_sync[1]) begin
            por_count <= 8'd0;
            device_hold <= 1'b1;
        end else if (por_count != POR_CYCLES[7:0]) begin
            por_count <= por_count + 8'd1;
        end else begin
            device_hold <= 1'b0;
        end

    assign device_rst = device_hold;

    // stretch each domain reset request from the register bus
    (* ASYNC_REG = "TRUE" *) reg [11:0] request_sync0 = 12'd0;
    (* ASYNC_REG = "TRUE" *) reg [11:0] request_sync1 = 12'd0;
    reg [11:0] request_seen = 12'd0;
    reg [11:0] domain_hold = 12'd0;
    reg [8:0]  hold_count [0:11];

    integer d;
    initial for (d = 0; d < 12; d = d + 1) hold_count[d] = 9'd0;

    always @(posedge clk25) begin
        request_sync0 <= domain_reset_request;
        request_sync1 <= request_sync0;
        request_seen <= request_sync1;
        for (d = 0; d < 12; d = d + 1) begin
            if (request_sync1[d] && !request_seen[d]) begin
                domain_hold[d] <= 1'b1;
                hold_count[d] <= HOLD_CYCLES[8:0];
            end else if (hold_count[d] != 9'd0) begin
                hold_count[d] <= hold_count[d] - 9'd1;
            end else begin
                domain_hold[d] <= 1'b0;
            end
        end
    end

    // release each domain reset in its own clock
    reset_sync device_stamp_sync (.clk(stamp_clk), .async_rst(device_hold), .rst(device_rst_stamp));
    reset_sync device_core_sync (.clk(core_clk), .async_rst(device_hold), .rst(device_rst_core));
    reset_sync device_mgmt_sync (.clk(mgmt_clk), .async_rst(device_hold), .rst(device_rst_mgmt));
    reset_sync device_exp_sync (.clk(exp_rx_clk), .async_rst(device_hold || !lrc_lock_sync[1]), .rst(device_rst_exp_rx));
    // the device reset alone in the export receive domain: the request FIFO's
    // write pointer and the published addresses keep their values through a
    // loss of the LRC lock, and only the device reset clears them, together
    // with the request FIFO's read pointer and the addresses' source
    reset_sync device_exp_only_sync (.clk(exp_rx_clk), .async_rst(device_hold), .rst(device_rst_exp_only));
    // the export link state, also held down while the export PHY is in reset
    reset_sync link_reset_sync (.clk(exp_rx_clk), .async_rst(device_hold || !lrc_lock_sync[1] || export_phy_reset),
                                .rst(exp_link_rst));

    // The device reset, and the LRC lock for export receive, assert each
    // domain reset at once. A DOMAIN_RESET request passes two flops of the
    // domain first, so that the reset starts on one of its clock edges and
    // cannot split a register that the reset keeps. The record stage also
    // counts the messages that a core reset cuts off from that edge.
    wire core_request_seen;

    domain_reset core_reset (.clk(core_clk), .async_rst(device_hold), .request(domain_hold[0]), .rst(core_rst),
                             .request_seen(core_request_seen));
    domain_reset stamp_reset (.clk(stamp_clk), .async_rst(device_hold), .request(domain_hold[1]), .rst(stamp_rst),
                              .request_seen());
    domain_reset mgmt_reset (.clk(mgmt_clk), .async_rst(device_hold), .request(domain_hold[2]), .rst(mgmt_rst),
                             .request_seen());
    domain_reset exp_reset (.clk(exp_rx_clk), .async_rst(device_hold || !lrc_lock_sync[1]), .request(domain_hold[3]),
                            .rst(exp_rx_rst), .request_seen());

    // Copy the core hold for the record stage and the record FIFO, which read
    // the reset as data and sit far from this unit. Each copy loads from the
    // same synchronizer flop on the same edge as the hold, and keep on all
    // three stops synthesis from merging them into one flop.
    (* keep *) reg core_hold_records = 1'b1;
    (* keep *) reg core_hold_record_fifo = 1'b1;

    always @(posedge core_clk or posedge device_hold)
        if (device_hold) begin
            core_hold_records <= 1'b1;
            core_hold_record_fifo <= 1'b1;
        end else begin
            core_hold_records <= core_request_seen;
            core_hold_record_fifo <= core_request_seen;
        end

    assign core_rst_records = core_hold_records;
    assign core_rst_record_fifo = core_hold_record_fifo;

    genvar t;
    generate
        for (t = 0; t < TAPS; t = t + 1) begin : rx_domain
            reset_sync rx_sync (
                .clk(rx_clk[t]),
                .async_rst(device_hold || domain_hold[4 + t] || rx_reset_request[t]),
                .rst(rx_rst[t])
            );
        end
    endgenerate
endmodule

`default_nettype wire
