// I/O cell test top
`default_nettype none

module io_cells_top (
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
    // clocks from the design's own PLLs
    wire       stamp_clk;
`ifdef EXPORT_TXC_PHASE_90
    wire       txc_clk;
`endif
    wire       core_clk;
    wire       mgmt_clk;
    wire       exp_rx_clk;
    wire       clk25;
    wire       device_rst;
    wire       mgmt_rst;
    wire [7:0] rx_rst;

    clock_reset #(.TAPS(8)) clocks (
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
        .rx_clk(tap_rxc),
        .domain_reset_request(12'd0),
        .rx_reset_request(8'd0),
        .device_rst(device_rst),
        .device_rst_stamp(),
        .device_rst_core(),
        .device_rst_mgmt(),
        .device_rst_exp_rx(),
        .stamp_rst(),
        .core_rst(),
        .mgmt_rst(mgmt_rst),
        .exp_rx_rst(),
        .rx_rst(rx_rst)
    );

    // fold every tap capture into one bit per tap
    wire [7:0] tap_fold;

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : taps
            wire [1:0] ctl_ddr;
            wire [7:0] data_ddr;
            reg  [9:0] captured = 10'd0;

            rgmii_rx_io pads (
                .rx_clk(tap_rxc[t]),
                .rxctl_pad(tap_rxctl[t]),
                .rxd_pad(tap_rxd[4*t +: 4]),
                .ctl_ddr(ctl_ddr),
                .data_ddr(data_ddr)
            );

            always @(posedge tap_rxc[t])
                captured <= rx_rst[t] ? 10'd0 : captured ^ {ctl_ddr, data_ddr};

            assign tap_fold[t] = ^captured;
        end
    endgenerate

    // export receive capture
    wire [1:0] exp_ctl_ddr;
    wire [7:0] exp_data_ddr;
    reg  [9:0] exp_captured = 10'd0;

    rgmii_rx_io export_pads (
        .rx_clk(exp_rx_clk),
        .rxctl_pad(exp_rxctl),
        .rxd_pad(exp_rxd),
        .ctl_ddr(exp_ctl_ddr),
        .data_ddr(exp_data_ddr)
    );

    always @(posedge exp_rx_clk)
        exp_captured <= exp_captured ^ {exp_ctl_ddr, exp_data_ddr};

    // export transmit from a counter
    reg [9:0] tx_count = 10'd0;

    always @(posedge stamp_clk)
        tx_count <= tx_count + 10'd1;

    rgmii_tx_io tx_io (
        .stamp_clk(stamp_clk),
`ifdef EXPORT_TXC_PHASE_90
        .txc_clk(txc_clk),
`endif
        .txd_rise(tx_count[3:0]),
        .txd_fall(tx_count[7:4]),
        .ctl_rise(tx_count[8]),
        .ctl_fall(tx_count[9]),
        .exp_txc_pad(exp_txc),
        .exp_txd_pad(exp_txd),
        .exp_txctl_pad(exp_txctl)
    );

    // both SRAM ports from one command counter
    reg  [19:0] command = 20'd0;
    wire [17:0] bid_rdata;
    wire [17:0] ask_rdata;
    reg  [17:0] read_fold = 18'd0;

    always @(posedge core_clk) begin
        command <= command + 20'd1;
        read_fold <= read_fold ^ bid_rdata ^ ask_rdata;
    end

    sram_io bid_sram (
        .core_clk(core_clk),
        .addr(command[18:0]),
        .ce_n(command[0]),
        .we_n(command[1]),
        .wdata(command[17:0]),
        .drive(command[19]),
        .rdata(bid_rdata),
        .sram_clk_pad(bid_sram_clk),
        .sram_addr_pad(bid_sram_addr),
        .sram_ce_n_pad(bid_sram_ce_n),
        .sram_we_n_pad(bid_sram_we_n),
        .sram_dq_pad(bid_sram_dq)
    );

    sram_io ask_sram (
        .core_clk(core_clk),
        .addr(~command[18:0]),
        .ce_n(command[2]),
        .we_n(command[3]),
        .wdata(~command[17:0]),
        .drive(~command[19]),
        .rdata(ask_rdata),
        .sram_clk_pad(ask_sram_clk),
        .sram_addr_pad(ask_sram_addr),
        .sram_ce_n_pad(ask_sram_ce_n),
        .sram_we_n_pad(ask_sram_we_n),
        .sram_dq_pad(ask_sram_dq)
    );

    // management outputs from a divider
    reg [7:0] slow = 8'd0;
    reg [1:0] mdio_seen = 2'd0;
    reg       miso_seen = 1'b0;
    wire      flash_sclk = slow[1];
    wire [1:0] mdio_in;

    always @(posedge mgmt_clk) begin
        slow <= mgmt_rst ? 8'd0 : slow + 8'd1;
        mdio_seen <= mdio_in;
        miso_seen <= flash_miso;
    end

    USRMCLK flash_clock (.USRMCLKI(flash_sclk), .USRMCLKTS(1'b0));

    generate
        for (t = 0; t < 2; t = t + 1) begin : mdio_pads
            BB pad (.I(slow[2 + t]), .T(slow[7]), .O(mdio_in[t]), .B(mdio[t]));
        end
    endgenerate

    assign mdc = slow[5:4];
    assign flash_cs_n = slow[6];
    assign flash_mosi = slow[3];
    assign reboot_n = 1'b1;
    assign phy_reset_n = {9{~device_rst}};

    // status from every fold, in the 25 MHz domain
    reg [3:0] leds = 4'd0;

    always @(posedge clk25)
        leds <= {^tap_fold ^ ^exp_captured, ^read_fold, ^mdio_seen ^ miso_seen, ref_10mhz ^ pps_in};

    assign led_n = ~leds;
endmodule

`default_nettype wire
