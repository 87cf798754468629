// Register bus and management registers
`default_nettype none

module regbus #(
    parameter integer SESSIONS = 560,
    parameter [14:0] VERSION_MAJOR = 15'd1,
    parameter [15:0] VERSION_MINOR = 16'd1,
    parameter [31:0] BUILD = 32'd0,
    parameter [0:0]  BUILD_DIRTY = 1'b0,
    parameter [23:0] GOLDEN_BOUNDARY = 24'h800000
) (
    input  wire        mgmt_clk,
    input  wire        mgmt_rst,
    input  wire        device_rst_mgmt,

    // requests from the export receiver
    input  wire        req_available,
    input  wire        req_arp,
    input  wire [5:0]  req_count,
    output reg  [5:0]  req_addr,
    input  wire [63:0] req_word,
    output reg         req_take,
    output reg         req_done,
    input  wire [31:0] frames_dropped,
    input  wire [31:0] requests_dropped,

    // STATUS bits 23:16 and 10:0 from their own domains
    input  wire [18:0] status_async,

    // export receive domain
    input  wire        exp_rx_clk,
    input  wire        device_rst_exp_only,
    output wire [47:0] exp_my_mac,
    output wire [31:0] exp_my_ip,
    output wire [15:0] exp_reg_port,

    // stamp domain
    input  wire        stamp_clk,
    input  wire        stamp_rst,
    input  wire        device_rst_stamp,
    output wire [47:0] stamp_my_mac,
    output wire [31:0] stamp_my_ip,
    output wire [47:0] stamp_host_mac,
    output wire [31:0] stamp_host_ip,
    output wire [31:0] stamp_ports,
    output wire [31:0] stamp_flush_ticks,
    output wire        rsp_valid,
    output wire [7:0]  rsp_byte,
    output wire        rsp_last,
    input  wire        rsp_pop,
    input  wire        rsp_gone,
    output reg         export_stop,
    input  wire        export_stopped,
    output wire        sreg_valid,
    output wire        sreg_write,
    output wire [23:0] sreg_addr,
    output wire [31:0] sreg_wdata,
    input  wire        sreg_hit,
    input  wire        sreg_done,
    input  wire [31:0] sreg_rdata,
    input  wire [1:0]  sreg_error,

    // core domain
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        device_rst_core,
    output wire [9:0]  core_control,
    output wire        creg_valid,
    output wire        creg_write,
    output wire [23:0] creg_addr,
    output wire [31:0] creg_wdata,
    input  wire        creg_hit,
    input  wire        creg_done,
    input  wire [31:0] creg_rdata,
    input  wire [1:0]  creg_error,

    // flash, reboot, MDIO and domain resets
    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_sclk,
    output reg         reboot_n,
    output wire [1:0]  mdc,
    output wire [1:0]  mdio_out,
    output wire [1:0]  mdio_oe,
    input  wire [1:0]  mdio_in,
    input  wire [9:0]  phy_state_async,
    output reg  [8:0]  phy_reset_request,
    output reg  [11:0] domain_reset_request
);
    localparam [7:0] ST_READ = 8'h81, ST_WRITE = 8'h82, ST_NO_REGISTER = 8'hC1,
                     ST_BUSY = 8'hC2, ST_TIMEOUT = 8'hC3;
    localparam [47:0] MY_MAC_RESET = 48'h0200_0000_0001;
    localparam [31:0] MY_IP_RESET = 32'hC0A8_010A;
    localparam [47:0] HOST_MAC_RESET = 48'hFFFF_FFFF_FFFF;
    localparam [31:0] HOST_IP_RESET = 32'hC0A8_0101;
    localparam [31:0] PORTS_RESET = {16'd20295, 16'd20296};
    localparam [31:0] FLUSH_TICKS_RESET = 32'd2048;
    localparam [9:0]  CONTROL_RESET = 10'h0FF;
    localparam [31:0] REBOOT_KEY = 32'h5EB00700;
    localparam [9:0] RESET_DELAY = 10'd500;
    localparam [4:0] RESET_HOLD = 5'd16;
    localparam [4:0] REBOOT_CYCLES = 5'd25;
    localparam [14:0] BRIDGE_WAIT_LIMIT = 15'd31250;

    // management registers
    reg [9:0]  control;
    reg [31:0] scratch;
    reg [31:0] mac_low;
    reg [15:0] mac_high;
    reg [31:0] my_ip;
    reg [31:0] host_mac_low;
    reg [15:0] host_mac_high;
    reg [31:0] host_ip;
    reg [31:0] ports;
    reg [31:0] flush_ticks;
    reg [31:0] answered;
    wire [18:0] status_sync;

    regs_sync #(.WIDTH(19)) status_inputs (.clk(mgmt_clk), .rst(mgmt_rst), .d(status_async), .q(status_sync));

    wire [31:0] status_word = {8'd0, status_sync[18:11], 5'd0, status_sync[10:0]};

    // publish the configuration to the other domains
    regs_handshake #(
        .WIDTH(96),
        .RESET_VALUE({MY_MAC_RESET, MY_IP_RESET, PORTS_RESET[15:0]})
    ) exp_config (
        .src_clk(mgmt_clk), .src_rst(mgmt_rst),
        .src_data({mac_high, mac_low, my_ip, ports[15:0]}),
        .dst_clk(exp_rx_clk), .dst_rst(device_rst_exp_only),
        .dst_data({exp_my_mac, exp_my_ip, exp_reg_port})
    );

    regs_handshake #(
        .WIDTH(224),
        .RESET_VALUE({MY_MAC_RESET, MY_IP_RESET, HOST_MAC_RESET, HOST_IP_RESET, PORTS_RESET,
                      FLUSH_TICKS_RESET})
    ) stamp_config (
        .src_clk(mgmt_clk), .src_rst(mgmt_rst),
        .src_data({mac_high, mac_low, my_ip, host_mac_high, host_mac_low, host_ip, ports, flush_ticks}),
        .dst_clk(stamp_clk), .dst_rst(device_rst_stamp),
        .dst_data({stamp_my_mac, stamp_my_ip, stamp_host_mac, stamp_host_ip, stamp_ports, stamp_flush_ticks})
    );

    regs_handshake #(.WIDTH(10), .RESET_VALUE(CONTROL_RESET)) core_config (
        .src_clk(mgmt_clk), .src_rst(mgmt_rst), .src_data(control),
        .dst_clk(core_clk), .dst_rst(device_rst_core), .dst_data(core_control)
    );

    // response bytes to the export transmitter
    reg        rsp_write;
    reg [7:0]  rsp_data;
    reg        rsp_publish;
    wire [10:0] rsp_free;
    wire [5:0] rsp_published;
    wire [5:0] rsp_frames_gone;

    regs_response_fifo response_fifo (
        .wr_clk(mgmt_clk),
        .wr_rst(device_rst_mgmt),
        .wr_abandon(mgmt_rst),
        .wr_enable(rsp_write),
        .wr_data(rsp_data),
        .publish(rsp_publish),
        .free(rsp_free),
        .frames_published(rsp_published),
        .frames_gone(rsp_frames_gone),
        .rd_clk(stamp_clk),
        .rd_rst(device_rst_stamp),
        .rd_hold(stamp_rst),
        .rd_valid(rsp_valid),
        .rd_data({rsp_last, rsp_byte}),
        .rd_pop(rsp_pop),
        .rd_gone(rsp_gone)
    );

    // register access in the core and stamp domains
    reg         bridge_start;
    reg         op_write;
    reg  [23:0] op_addr;
    reg  [31:0] op_data;
    reg  [7:0]  op_code;
    wire        core_idle;
    wire        core_done;
    wire [31:0] core_rdata;
    wire [1:0]  core_error;
    wire        stamp_idle;
    wire        stamp_done;
    wire [31:0] stamp_rdata;
    wire [1:0]  stamp_error;

    wire in_stamp = (op_addr >= 24'h000020 && op_addr <= 24'h00002F) ||
                    (op_addr >= 24'h000400 && op_addr <= 24'h00040A);
    wire in_local = op_addr <= 24'h00000F || op_addr == 24'h000040 || op_addr == 24'h000041 ||
                    op_addr == 24'h000050 || op_addr == 24'h000060 || op_addr == 24'h000061 ||
                    op_addr == 24'h000062 ||
                    (op_addr >= 24'h00040B && op_addr <= 24'h00040D);
    wire in_core = !in_local && !in_stamp &&
                   ((op_addr >= 24'h000010 && op_addr <= 24'h00001F) ||
                    (op_addr >= 24'h000100 && op_addr <= 24'h0004FF) ||
                    (op_addr >= 24'h010000 && op_addr <= 24'h02FFFF));

    reg_bridge #(.TIMEOUT_CYCLES(75000), .BACKSTOP_CYCLES(31250)) core_bridge (
        .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst), .device_rst_mgmt(device_rst_mgmt),
        .start(bridge_start && in_core), .write(op_write), .addr(op_addr), .wdata(op_data),
        .idle(core_idle), .done(core_done), .rdata(core_rdata), .error(core_error),
        .target_clk(core_clk), .target_rst(core_rst), .target_device_rst(device_rst_core),
        .reg_valid(creg_valid), .reg_write(creg_write), .reg_addr(creg_addr), .reg_wdata(creg_wdata),
        .reg_hit(creg_hit), .reg_done(creg_done), .reg_rdata(creg_rdata), .reg_error(creg_error)
    );

    reg_bridge #(.TIMEOUT_CYCLES(125000), .BACKSTOP_CYCLES(31250)) stamp_bridge (
        .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst), .device_rst_mgmt(device_rst_mgmt),
        .start(bridge_start && in_stamp), .write(op_write), .addr(op_addr), .wdata(op_data),
        .idle(stamp_idle), .done(stamp_done), .rdata(stamp_rdata), .error(stamp_error),
        .target_clk(stamp_clk), .target_rst(stamp_rst), .target_device_rst(device_rst_stamp),
        .reg_valid(sreg_valid), .reg_write(sreg_write), .reg_addr(sreg_addr), .reg_wdata(sreg_wdata),
        .reg_hit(sreg_hit), .reg_done(sreg_done), .reg_rdata(sreg_rdata), .reg_error(sreg_error)
    );

    // flash programmer and MDIO
    reg        flash_valid;
    reg [8:0]  flash_byte;
    wire       flash_busy;
    wire [7:0] flash_rx_byte;
    wire       flash_refused;
    reg        mdio_start;
    wire       mdio_busy;
    wire [15:0] mdio_read_data;
    wire       mdio_hold;
    wire [9:0] phy_state;

    // PHY resets and their wait, from the oscillator domain
    regs_sync #(.WIDTH(10), .RESET_VALUE(10'h3FF)) phy_state_sync (
        .clk(mgmt_clk), .rst(mgmt_rst), .d(phy_state_async), .q(phy_state)
    );

    flash_spi #(.GOLDEN_BOUNDARY(GOLDEN_BOUNDARY)) flash (
        .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst),
        .byte_valid(flash_valid), .byte_in(flash_byte),
        .busy(flash_busy), .rx_byte(flash_rx_byte), .refused(flash_refused),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso), .flash_sclk(flash_sclk)
    );

    mdio_master mdio (
        .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst),
        .start(mdio_start), .hold(mdio_hold), .command({op_data[31:30], op_data[25:0]}),
        .busy(mdio_busy), .read_data(mdio_read_data),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
    );

    // local register reads
    reg        local_readable;
    reg        local_writable;
    reg [31:0] local_value;

    always @(*) begin
        local_readable = 1'b1;
        local_writable = 1'b0;
        local_value = 32'd0;
        case (op_addr)
            24'h000000: local_value = {16'h4F47, SESSIONS[15:0]};
            24'h000001: local_value = BUILD;
            24'h000002: local_value = status_word;
            24'h000003: begin local_value = {22'd0, control}; local_writable = 1'b1; end
            24'h000004: begin local_value = scratch; local_writable = 1'b1; end
            24'h000005: begin local_readable = 1'b0; local_writable = 1'b1; end
            24'h000006: local_value = {BUILD_DIRTY, VERSION_MAJOR, VERSION_MINOR};
            24'h000008: begin local_value = mac_low; local_writable = 1'b1; end
            24'h000009: begin local_value = {16'd0, mac_high}; local_writable = 1'b1; end
            24'h00000A: begin local_value = my_ip; local_writable = 1'b1; end
            24'h00000B: begin local_value = host_mac_low; local_writable = 1'b1; end
            24'h00000C: begin local_value = {16'd0, host_mac_high}; local_writable = 1'b1; end
            24'h00000D: begin local_value = host_ip; local_writable = 1'b1; end
            24'h00000E: begin local_value = ports; local_writable = 1'b1; end
            24'h00000F: begin local_value = flush_ticks; local_writable = 1'b1; end
            24'h000040: begin local_value = {flash_busy, 23'd0, flash_rx_byte}; local_writable = 1'b1; end
            24'h000041: local_value = {31'd0, flash_refused};
            24'h000050: begin local_readable = 1'b0; local_writable = 1'b1; end
            24'h000060: begin local_readable = 1'b0; local_writable = 1'b1; end
            24'h000061: local_value = {mdio_busy, mdio_hold, 14'd0, mdio_read_data};
            24'h000062: begin local_value = {mdio_hold, 22'd0, phy_state[8:0]}; local_writable = 1'b1; end
            24'h00040B: local_value = answered;
            24'h00040C: local_value = requests_dropped;
            24'h00040D: local_value = frames_dropped;
            default: local_readable = 1'b0;
        endcase
    end

    // response header fields
    reg        current_arp;
    reg [5:0]  op_total;
    reg [5:0]  op_index;
    reg [47:0] peer_mac;
    reg [15:0] peer_port;
    reg [31:0] peer_ip;
    reg [31:0] tag;
    reg [47:0] own_mac;
    reg [31:0] own_ip;
    reg [15:0] own_port;
    reg [15:0] ip_checksum;
    reg [8:0]  byte_index;
    reg [7:0]  op_status;
    reg [31:0] op_result;

    wire [15:0] udp_length = 16'd16 + {7'd0, op_total, 3'd0};
    wire [15:0] ip_length = udp_length + 16'd20;
    wire [8:0]  response_size = current_arp ? 9'd42 : 9'd50 + {op_total, 3'd0};

    // IPv4 header checksum with identification 0, don't fragment, TTL 64, UDP
    wire [19:0] header_sum = 20'h04500 + {4'd0, ip_length} + 20'h04000 + 20'h04011 +
                             {4'd0, own_ip[31:16]} + {4'd0, own_ip[15:0]} +
                             {4'd0, peer_ip[31:16]} + {4'd0, peer_ip[15:0]};
    wire [16:0] header_fold = {1'b0, header_sum[15:0]} + {13'd0, header_sum[19:16]};
    wire [15:0] header_folded = header_fold[15:0] + {15'd0, header_fold[16]};

    reg [7:0] header_byte;

    always @(*) begin
        header_byte = 8'd0;
        if (current_arp)
            case (byte_index[5:0])
                6'd0: header_byte = peer_mac[47:40];
                6'd1: header_byte = peer_mac[39:32];
                6'd2: header_byte = peer_mac[31:24];
                6'd3: header_byte = peer_mac[23:16];
                6'd4: header_byte = peer_mac[15:8];
                6'd5: header_byte = peer_mac[7:0];
                6'd6: header_byte = own_mac[47:40];
                6'd7: header_byte = own_mac[39:32];
                6'd8: header_byte = own_mac[31:24];
                6'd9: header_byte = own_mac[23:16];
                6'd10: header_byte = own_mac[15:8];
                6'd11: header_byte = own_mac[7:0];
                6'd12: header_byte = 8'h08;
                6'd13: header_byte = 8'h06;
                6'd15: header_byte = 8'h01;
                6'd16: header_byte = 8'h08;
                6'd18: header_byte = 8'h06;
                6'd19: header_byte = 8'h04;
                6'd21: header_byte = 8'h02;
                6'd22: header_byte = own_mac[47:40];
                6'd23: header_byte = own_mac[39:32];
                6'd24: header_byte = own_mac[31:24];
                6'd25: header_byte = own_mac[23:16];
                6'd26: header_byte = own_mac[15:8];
                6'd27: header_byte = own_mac[7:0];
                6'd28: header_byte = own_ip[31:24];
                6'd29: header_byte = own_ip[23:16];
                6'd30: header_byte = own_ip[15:8];
                6'd31: header_byte = own_ip[7:0];
                6'd32: header_byte = peer_mac[47:40];
                6'd33: header_byte = peer_mac[39:32];
                6'd34: header_byte = peer_mac[31:24];
                6'd35: header_byte = peer_mac[23:16];
                6'd36: header_byte = peer_mac[15:8];
                6'd37: header_byte = peer_mac[7:0];
                6'd38: header_byte = peer_ip[31:24];
                6'd39: header_byte = peer_ip[23:16];
                6'd40: header_byte = peer_ip[15:8];
                6'd41: header_byte = peer_ip[7:0];
                default: ;
            endcase
        else
            case (byte_index[5:0])
                6'd0: header_byte = peer_mac[47:40];
                6'd1: header_byte = peer_mac[39:32];
                6'd2: header_byte = peer_mac[31:24];
                6'd3: header_byte = peer_mac[23:16];
                6'd4: header_byte = peer_mac[15:8];
                6'd5: header_byte = peer_mac[7:0];
                6'd6: header_byte = own_mac[47:40];
                6'd7: header_byte = own_mac[39:32];
                6'd8: header_byte = own_mac[31:24];
                6'd9: header_byte = own_mac[23:16];
                6'd10: header_byte = own_mac[15:8];
                6'd11: header_byte = own_mac[7:0];
                6'd12: header_byte = 8'h08;
                6'd14: header_byte = 8'h45;
                6'd16: header_byte = ip_length[15:8];
                6'd17: header_byte = ip_length[7:0];
                6'd20: header_byte = 8'h40;
                6'd22: header_byte = 8'h40;
                6'd23: header_byte = 8'h11;
                6'd24: header_byte = ip_checksum[15:8];
                6'd25: header_byte = ip_checksum[7:0];
                6'd26: header_byte = own_ip[31:24];
                6'd27: header_byte = own_ip[23:16];
                6'd28: header_byte = own_ip[15:8];
                6'd29: header_byte = own_ip[7:0];
                6'd30: header_byte = peer_ip[31:24];
                6'd31: header_byte = peer_ip[23:16];
                6'd32: header_byte = peer_ip[15:8];
                6'd33: header_byte = peer_ip[7:0];
                6'd34: header_byte = own_port[15:8];
                6'd35: header_byte = own_port[7:0];
                6'd36: header_byte = peer_port[15:8];
                6'd37: header_byte = peer_port[7:0];
                6'd38: header_byte = udp_length[15:8];
                6'd39: header_byte = udp_length[7:0];
                6'd42: header_byte = 8'h4F;
                6'd43: header_byte = 8'h53;
                6'd44: header_byte = 8'h01;
                6'd45: header_byte = {2'd0, op_total};
                6'd46: header_byte = tag[31:24];
                6'd47: header_byte = tag[23:16];
                6'd48: header_byte = tag[15:8];
                6'd49: header_byte = tag[7:0];
                default: ;
            endcase
    end

    reg [7:0] op_byte;

    always @(*)
        case (byte_index[2:0])
            3'd0: op_byte = op_status;
            3'd1: op_byte = op_addr[23:16];
            3'd2: op_byte = op_addr[15:8];
            3'd3: op_byte = op_addr[7:0];
            3'd4: op_byte = op_result[31:24];
            3'd5: op_byte = op_result[23:16];
            3'd6: op_byte = op_result[15:8];
            default: op_byte = op_result[7:0];
        endcase

    // request sequencing
    localparam [3:0] S_IDLE = 4'd0, S_META = 4'd1, S_SPACE = 4'd2, S_WORD1_WAIT = 4'd3,
                     S_WORD1 = 4'd4, S_SUM = 4'd5, S_HEADER = 4'd6, S_FETCH = 4'd7,
                     S_WORD_WAIT = 4'd8, S_LATCH = 4'd9, S_EXEC = 4'd10, S_BRIDGE = 4'd11,
                     S_FLASH = 4'd12, S_EMIT = 4'd13, S_PUBLISH = 4'd14, S_DONE = 4'd15;

    reg [3:0]  state;
    reg        reset_pending;
    reg        reset_published;
    reg [5:0]  reset_frame;
    reg [11:0] reset_domains;
    reg [8:0]  reset_phys;
    reg [9:0]  reset_delay;
    reg [4:0]  reset_hold;
    reg [4:0]  reboot_count;
    reg [14:0] bridge_wait;

    wire [11:0] requested_domains = {op_data[15:8], op_data[3:0]};
    wire        bridge_done = in_core ? core_done : stamp_done;
    wire [31:0] bridge_rdata = in_core ? core_rdata : stamp_rdata;
    wire [1:0]  bridge_error = in_core ? core_error : stamp_error;
    wire        bridge_idle = in_core ? core_idle : stamp_idle;

    // MDIO waits from a PHY_CONTROL write until every PHY has passed its reset and wait
    assign mdio_hold = phy_state[9] || (reset_pending && reset_phys != 9'd0);

    // The answer of a reset write has gone once the transmitter has sent or
    // dropped every frame up to it. At most 25 frames fit in the response FIFO
    // and the transmitter, so the count's difference is read as signed.
    wire [5:0] frames_to_go = reset_frame - rsp_frames_gone;
    wire       answer_gone = reset_published && (frames_to_go == 6'd0 || frames_to_go[5]);
    wire       transmit_stopped;

    regs_sync transmit_stop_sync (.clk(mgmt_clk), .rst(mgmt_rst), .d(export_stopped), .q(transmit_stopped));

    always @(posedge mgmt_clk or posedge mgmt_rst)
        if (mgmt_rst) begin
            state <= S_IDLE;
            req_addr <= 6'd0;
            req_take <= 1'b0;
            req_done <= 1'b0;
            control <= CONTROL_RESET;
            scratch <= 32'd0;
            mac_low <= MY_MAC_RESET[31:0];
            mac_high <= MY_MAC_RESET[47:32];
            my_ip <= MY_IP_RESET;
            host_mac_low <= HOST_MAC_RESET[31:0];
            host_mac_high <= HOST_MAC_RESET[47:32];
            host_ip <= HOST_IP_RESET;
            ports <= PORTS_RESET;
            flush_ticks <= FLUSH_TICKS_RESET;
            answered <= 32'd0;
            current_arp <= 1'b0;
            op_total <= 6'd0;
            op_index <= 6'd0;
            peer_mac <= 48'd0;
            peer_port <= 16'd0;
            peer_ip <= 32'd0;
            tag <= 32'd0;
            own_mac <= 48'd0;
            own_ip <= 32'd0;
            own_port <= 16'd0;
            ip_checksum <= 16'd0;
            byte_index <= 9'd0;
            op_code <= 8'd0;
            op_write <= 1'b0;
            op_addr <= 24'd0;
            op_data <= 32'd0;
            op_status <= 8'd0;
            op_result <= 32'd0;
            bridge_start <= 1'b0;
            rsp_write <= 1'b0;
            rsp_data <= 8'd0;
            rsp_publish <= 1'b0;
            flash_valid <= 1'b0;
            flash_byte <= 9'd0;
            mdio_start <= 1'b0;
            reset_pending <= 1'b0;
            reset_published <= 1'b0;
            reset_frame <= 6'd0;
            export_stop <= 1'b0;
            reset_domains <= 12'd0;
            reset_phys <= 9'd0;
            reset_delay <= 10'd0;
            reset_hold <= 5'd0;
            domain_reset_request <= 12'd0;
            phy_reset_request <= 9'd0;
            reboot_count <= 5'd0;
            bridge_wait <= 15'd0;
            reboot_n <= 1'b1;
        end else begin
            req_take <= 1'b0;
            req_done <= 1'b0;
            bridge_start <= 1'b0;
            rsp_write <= 1'b0;
            rsp_publish <= 1'b0;
            flash_valid <= 1'b0;
            mdio_start <= 1'b0;

            // pulse reboot_n low
            reboot_n <= reboot_count == 5'd0;
            if (reboot_count != 5'd0) reboot_count <= reboot_count - 5'd1;

            // raise the domain reset request once the delay has passed and the answer has gone
            if (reset_pending) begin
                if (reset_delay != RESET_DELAY) reset_delay <= reset_delay + 10'd1;
                if (reset_hold != 5'd0) begin
                    reset_hold <= reset_hold - 5'd1;
                    if (reset_hold == 5'd1) begin
                        domain_reset_request <= 12'd0;
                        phy_reset_request <= 9'd0;
                        reset_pending <= 1'b0;
                        export_stop <= 1'b0;
                    end
                end else if (answer_gone && reset_delay >= RESET_DELAY - 10'd1 &&
                             !(reset_phys != 9'd0 && mdio_busy)) begin
                    // A PHY reset also waits for the MDIO frame in progress to end. A
                    // reset of the export PHY first stops the transmitter and waits
                    // for the frame on the wire to end, so that the PHY gets nothing
                    // while it is in reset. The stop is lifted with the request, when
                    // the PHY's reset has long taken the link down.
                    if (reset_phys[8] && !(export_stop && transmit_stopped)) begin
                        export_stop <= 1'b1;
                    end else begin
                        domain_reset_request <= reset_domains;
                        phy_reset_request <= reset_phys;
                        reset_hold <= RESET_HOLD;
                    end
                end
            end

            case (state)
                S_IDLE:
                    if (req_available) begin
                        req_take <= 1'b1;
                        req_addr <= 6'd0;
                        state <= S_META;
                    end
                S_META: begin
                    current_arp <= req_arp;
                    op_total <= req_count;
                    state <= S_SPACE;
                end
                S_SPACE:
                    if (rsp_free >= {2'd0, response_size}) begin
                        peer_mac <= req_word[63:16];
                        peer_port <= req_word[15:0];
                        req_addr <= 6'd1;
                        state <= S_WORD1_WAIT;
                    end
                S_WORD1_WAIT:
                    state <= S_WORD1;
                S_WORD1: begin
                    peer_ip <= req_word[63:32];
                    tag <= req_word[31:0];
                    own_mac <= {mac_high, mac_low};
                    own_ip <= my_ip;
                    own_port <= ports[15:0];
                    state <= S_SUM;
                end
                S_SUM: begin
                    ip_checksum <= ~header_folded;
                    byte_index <= 9'd0;
                    state <= S_HEADER;
                end
                S_HEADER: begin
                    rsp_write <= 1'b1;
                    rsp_data <= header_byte;
                    byte_index <= byte_index + 9'd1;
                    if (current_arp && byte_index == 9'd41) begin
                        state <= S_PUBLISH;
                    end else if (byte_index == 9'd49) begin
                        op_index <= 6'd0;
                        state <= S_FETCH;
                    end
                end
                S_FETCH: begin
                    req_addr <= op_index + 6'd2;
                    byte_index <= 9'd0;
                    state <= S_WORD_WAIT;
                end
                S_WORD_WAIT:
                    state <= S_LATCH;
                S_LATCH: begin
                    bridge_wait <= 15'd0;
                    op_code <= req_word[63:56];
                    op_write <= req_word[63:56] == 8'd2;
                    op_addr <= req_word[55:32];
                    op_data <= req_word[31:0];
                    state <= S_EXEC;
                end
                S_EXEC: begin
                    op_status <= ST_NO_REGISTER;
                    op_result <= op_data;
                    state <= S_EMIT;
                    if (op_code != 8'd1 && op_code != 8'd2) begin
                        state <= S_EMIT;
                    end else if (op_addr == 24'h000040) begin
                        state <= S_FLASH;
                    end else if (in_local && !op_write) begin
                        if (local_readable) begin
                            op_status <= ST_READ;
                            op_result <= local_value;
                        end
                    end else if (in_local) begin
                        if (local_writable) op_status <= ST_WRITE;
                        case (op_addr)
                            24'h000003: control <= op_data[9:0];
                            24'h000004: scratch <= op_data;
                            24'h000005:
                                if (reset_pending) begin
                                    op_status <= ST_BUSY;
                                end else if (requested_domains != 12'd0) begin
                                    reset_pending <= 1'b1;
                                    reset_published <= 1'b0;
                                    reset_domains <= requested_domains;
                                    reset_phys <= 9'd0;
                                    reset_delay <= 10'd0;
                                end
                            24'h000008: mac_low <= op_data;
                            24'h000009: mac_high <= op_data[15:0];
                            24'h00000A: my_ip <= op_data;
                            24'h00000B: host_mac_low <= op_data;
                            24'h00000C: host_mac_high <= op_data[15:0];
                            24'h00000D: host_ip <= op_data;
                            24'h00000E: ports <= op_data;
                            24'h00000F: flush_ticks <= op_data;
                            24'h000050: if (op_data == REBOOT_KEY) reboot_count <= REBOOT_CYCLES;
                            24'h000060:
                                if (mdio_busy || mdio_hold) op_status <= ST_BUSY;
                                else mdio_start <= 1'b1;
                            24'h000062:
                                if (reset_pending) begin
                                    op_status <= ST_BUSY;
                                end else if (op_data[8:0] != 9'd0) begin
                                    reset_pending <= 1'b1;
                                    reset_published <= 1'b0;
                                    reset_domains <= 12'd0;
                                    reset_phys <= op_data[8:0];
                                    reset_delay <= 10'd0;
                                end
                            default: ;
                        endcase
                    end else if (in_core || in_stamp) begin
                        state <= S_EXEC;
                        bridge_wait <= bridge_wait + 15'd1;
                        if (bridge_idle && !bridge_start) begin
                            bridge_start <= 1'b1;
                            state <= S_BRIDGE;
                        end else if (bridge_wait == BRIDGE_WAIT_LIMIT) begin
                            op_status <= ST_TIMEOUT;
                            state <= S_EMIT;
                        end
                    end
                end
                S_BRIDGE:
                    if (bridge_done) begin
                        case (bridge_error)
                            2'd0: begin
                                op_status <= op_write ? ST_WRITE : ST_READ;
                                if (!op_write) op_result <= bridge_rdata;
                            end
                            2'd1: op_status <= ST_NO_REGISTER;
                            2'd2: op_status <= ST_BUSY;
                            default: op_status <= ST_TIMEOUT;
                        endcase
                        state <= S_EMIT;
                    end
                S_FLASH:
                    if (!flash_busy) begin
                        if (op_write) begin
                            flash_valid <= 1'b1;
                            flash_byte <= op_data[8:0];
                            op_status <= ST_WRITE;
                        end else begin
                            op_status <= ST_READ;
                            op_result <= {flash_busy, 23'd0, flash_rx_byte};
                        end
                        state <= S_EMIT;
                    end
                S_EMIT: begin
                    rsp_write <= 1'b1;
                    rsp_data <= op_byte;
                    byte_index <= byte_index + 9'd1;
                    if (byte_index[2:0] == 3'd7) begin
                        op_index <= op_index + 6'd1;
                        state <= op_index == op_total - 6'd1 ? S_PUBLISH : S_FETCH;
                    end
                end
                S_PUBLISH: begin
                    rsp_publish <= 1'b1;
                    req_done <= 1'b1;
                    if (!current_arp) answered <= answered + 32'd1;
                    if (reset_pending && !reset_published) begin
                        reset_published <= 1'b1;
                        reset_frame <= rsp_published + 6'd1;
                    end
                    state <= S_DONE;
                end
                default:
                    state <= S_IDLE;
            endcase
        end
endmodule

// Response bytes from the management clock to the stamp clock. A frame becomes
// visible to the reader only when its last byte is written: the writer then
// records its length and steps a Gray-coded frame count, so the transmitter
// never starts a frame that is not complete and the count changes by one at a
// time. The reader fetches ahead through the block RAM's output register into
// a queue of four bytes. The transmitter reports every frame that has left its
// pins or was dropped, and a Gray-coded count of them returns to the writer.
module regs_response_fifo #(
    parameter integer ADDR_W = 10
) (
    input  wire            wr_clk,
    input  wire            wr_rst,
    input  wire            wr_abandon,
    input  wire            wr_enable,
    input  wire [7:0]      wr_data,
    input  wire            publish,
    output wire [ADDR_W:0] free,
    output wire [5:0]      frames_published,
    output reg  [5:0]      frames_gone,

    input  wire            rd_clk,
    input  wire            rd_rst,
    input  wire            rd_hold,
    output wire            rd_valid,
    output wire [8:0]      rd_data,
    input  wire            rd_pop,
    input  wire            rd_gone
);
    localparam [ADDR_W:0] DEPTH = {1'b1, {ADDR_W{1'b0}}};

    function [ADDR_W:0] to_gray(input [ADDR_W:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [ADDR_W:0] from_gray(input [ADDR_W:0] value);
        integer bit_index;
        for (bit_index = 0; bit_index <= ADDR_W; bit_index = bit_index + 1)
            from_gray[bit_index] = ^(value >> bit_index);
    endfunction

    function [5:0] frame_gray(input [5:0] value);
        frame_gray = value ^ (value >> 1);
    endfunction

    function [5:0] frame_binary(input [5:0] value);
        integer bit_index;
        for (bit_index = 0; bit_index <= 5; bit_index = bit_index + 1)
            frame_binary[bit_index] = ^(value >> bit_index);
    endfunction

    reg [8:0] lengths [0:31];

    reg  [ADDR_W:0] fetch;
    reg  [ADDR_W:0] fetched_gray;
    wire            fetch_now;
    wire [7:0]      ram_byte;

    // write side
    reg  [ADDR_W:0] work;
    reg  [ADDR_W:0] frame_start;
    reg  [5:0]      frames;
    reg  [5:0]      frames_gray;
    reg  [ADDR_W:0] fetched_w;
    wire [ADDR_W:0] fetched_gray_w;
    wire            abandon;

    regs_sync #(.WIDTH(ADDR_W + 1)) read_pointer_sync (.clk(wr_clk), .rst(wr_rst), .d(fetched_gray), .q(fetched_gray_w));
    regs_sync abandon_sync (.clk(wr_clk), .rst(wr_rst), .d(wr_abandon), .q(abandon));

    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) fetched_w <= {(ADDR_W + 1){1'b0}};
        else fetched_w <= from_gray(fetched_gray_w);

    assign free = DEPTH - (work - fetched_w);
    assign frames_published = frames;

    registered_ram #(.WIDTH(8), .ADDRESS_BITS(ADDR_W)) bytes (
        .write_clk(wr_clk), .write_enable(wr_enable), .write_address(work[ADDR_W-1:0]), .write_data(wr_data),
        .read_clk(rd_clk), .read_enable(fetch_now), .read_address(fetch[ADDR_W-1:0]), .read_data(ram_byte)
    );

    wire [8:0] frame_length = work[8:0] - frame_start[8:0];

    always @(posedge wr_clk)
        if (publish && !abandon) lengths[frames[4:0]] <= frame_length;

    // drop the bytes of a frame abandoned by a reset before its end
    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            work <= {(ADDR_W + 1){1'b0}};
            frame_start <= {(ADDR_W + 1){1'b0}};
            frames <= 6'd0;
            frames_gray <= 6'd0;
        end else if (abandon) begin
            work <= frame_start;
        end else begin
            if (wr_enable) work <= work + 1'b1;
            if (publish) begin
                frame_start <= work;
                frames <= frames + 6'd1;
                frames_gray <= frame_gray(frames + 6'd1);
            end
        end

    // count the frames that the transmitter has sent or dropped
    reg  [5:0] gone;
    reg  [5:0] gone_gray;
    wire [5:0] gone_gray_w;

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            gone <= 6'd0;
            gone_gray <= 6'd0;
        end else if (rd_gone) begin
            gone <= gone + 6'd1;
            gone_gray <= frame_gray(gone + 6'd1);
        end

    regs_sync #(.WIDTH(6)) gone_sync (.clk(wr_clk), .rst(wr_rst), .d(gone_gray), .q(gone_gray_w));

    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) frames_gone <= 6'd0;
        else frames_gone <= frame_binary(gone_gray_w);

    // read side
    reg  [5:0]  frames_fetched;
    reg  [5:0]  frames_r;
    reg         frame_ready;
    reg  [8:0]  next_length;
    reg  [8:0]  remaining;
    reg         at_frame_start;
    reg         fresh;
    reg  [1:0]  arriving;
    reg  [1:0]  arriving_last;
    reg  [2:0]  reserved;
    reg  [2:0]  held;
    reg  [1:0]  write_index;
    reg  [1:0]  read_index;
    reg  [8:0]  queue [0:3];
    reg         mid_frame;
    wire [5:0]  frames_gray_r;
    wire        hold;

    regs_sync #(.WIDTH(6)) frame_count_sync (.clk(rd_clk), .rst(rd_rst), .d(frames_gray), .q(frames_gray_r));
    regs_sync #(.RESET_VALUE(1'b1)) hold_sync (.clk(rd_clk), .rst(rd_rst), .d(rd_hold), .q(hold));

    // The frame count, the length of the next frame and whether it is
    // visible are registered, so they lag a new frame by a cycle. The cycle
    // after a frame begins therefore never begins another.
    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            frames_r <= 6'd0;
            frame_ready <= 1'b0;
            next_length <= 9'd0;
        end else begin
            frames_r <= frame_binary(frames_gray_r);
            frame_ready <= frames_fetched != frames_r;
            next_length <= lengths[frames_fetched[4:0]];
        end

    assign rd_valid = held != 3'd0 && !hold;
    assign rd_data = queue[read_index];

    wire drain = hold && mid_frame && held != 3'd0;
    wire advance = (rd_pop && rd_valid) || drain;
    wire fetch_last = at_frame_start ? next_length == 9'd1 : remaining == 9'd1;

    // A fetch reserves a place in the queue, so it never waits for a pop.
    assign fetch_now = !reserved[2] && (!at_frame_start || (frame_ready && !fresh));

    // fetch within visible frames
    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            fetch <= {(ADDR_W + 1){1'b0}};
            fetched_gray <= {(ADDR_W + 1){1'b0}};
            frames_fetched <= 6'd0;
            remaining <= 9'd0;
            at_frame_start <= 1'b1;
            fresh <= 1'b0;
            arriving <= 2'd0;
            arriving_last <= 2'd0;
        end else begin
            fresh <= fetch_now && at_frame_start;
            arriving <= {arriving[0], fetch_now};
            arriving_last <= {arriving_last[0], fetch_last};
            if (fetch_now) begin
                fetch <= fetch + 1'b1;
                fetched_gray <= to_gray(fetch + 1'b1);
                at_frame_start <= fetch_last;
                if (at_frame_start) begin
                    frames_fetched <= frames_fetched + 6'd1;
                    remaining <= next_length - 9'd1;
                end else begin
                    remaining <= remaining - 9'd1;
                end
            end
        end

    // queue the bytes, then discard the rest of a frame cut by a stamp-domain reset
    always @(posedge rd_clk)
        if (arriving[1]) queue[write_index] <= {arriving_last[1], ram_byte};

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            reserved <= 3'd0;
            held <= 3'd0;
            write_index <= 2'd0;
            read_index <= 2'd0;
            mid_frame <= 1'b0;
        end else begin
            reserved <= reserved + {2'd0, fetch_now} - {2'd0, advance};
            held <= held + {2'd0, arriving[1]} - {2'd0, advance};
            if (arriving[1]) write_index <= write_index + 2'd1;
            if (advance) begin
                read_index <= read_index + 2'd1;
                mid_frame <= !rd_data[8];
            end
        end

`ifndef SYNTHESIS
    // check the frame counts and the read pointer
    cdc_gray_check #(.WIDTH(6)) frames_check (.clk(wr_clk), .rst(wr_rst), .gray(frames_gray));
    cdc_gray_check #(.WIDTH(ADDR_W + 1)) fetched_check (.clk(rd_clk), .rst(rd_rst), .gray(fetched_gray));
    cdc_gray_check #(.WIDTH(6)) gone_check (.clk(rd_clk), .rst(rd_rst), .gray(gone_gray));
`endif
endmodule

`default_nettype wire
