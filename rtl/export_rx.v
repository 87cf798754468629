// Export port receiver
`default_nettype none

module export_rx (
    input  wire        exp_rx_clk,
    input  wire        exp_rx_rst,
    input  wire        device_rst_exp_rx,
    input  wire        device_rst_exp_only,
    input  wire        exp_link_rst,
    input  wire [1:0]  ctl_ddr,
    input  wire [7:0]  data_ddr,
    input  wire [47:0] my_mac,
    input  wire [31:0] my_ip,
    input  wire [15:0] reg_port,
    output reg         exp_link_up,

    input  wire        mgmt_clk,
    input  wire        mgmt_rst,
    input  wire        device_rst_mgmt,
    output wire        req_available,
    output wire        req_arp,
    output wire [5:0]  req_count,
    input  wire [5:0]  req_addr,
    output wire [63:0] req_word,
    input  wire        req_take,
    input  wire        req_done,
    output wire [31:0] frames_dropped,
    output wire [31:0] requests_dropped
);
    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [63:0] CHECKSUM_WORDS = 64'h0000_0002_AAAA_8000;

    function [31:0] crc_step(input [31:0] crc_in, input [7:0] data);
        integer bit_index;
        reg [31:0] value;
        begin
            value = crc_in ^ {24'd0, data};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                value = (value >> 1) ^ (value[0] ? 32'hEDB88320 : 32'd0);
            crc_step = value;
        end
    endfunction

    // register the DDR capture
    reg       rx_dv;
    reg       rx_err;
    reg [7:0] rx_byte;

    always @(posedge exp_rx_clk or posedge device_rst_exp_rx)
        if (device_rst_exp_rx) begin
            rx_dv <= 1'b0;
            rx_err <= 1'b0;
            rx_byte <= 8'd0;
        end else begin
            rx_dv <= ctl_ddr[0];
            rx_err <= ctl_ddr[0] ^ ctl_ddr[1];
            rx_byte <= data_ddr;
        end

    // Decode the in-band status between frames. The link is also held down
    // while the export PHY is in reset, whose receive clock may stop then.
    always @(posedge exp_rx_clk or posedge exp_link_rst)
        if (exp_link_rst)
            exp_link_up <= 1'b0;
        else if (!exp_rx_rst && !rx_dv && !rx_err && rx_byte[3:0] == rx_byte[7:4])
            exp_link_up <= rx_byte[0] && rx_byte[2:1] == 2'b10;

    // frame state
    localparam [1:0] S_IDLE = 2'd0, S_PREAMBLE = 2'd1, S_DATA = 2'd2, S_DISCARD = 2'd3;

    reg [1:0]  state;
    reg [10:0] index;
    reg [63:0] header_at;
    reg [31:0] crc;
    reg [63:0] shift;
    reg        error_seen;
    reg        frame_end;
    reg        discard_end;

    wire data_byte = state == S_DATA && rx_dv;

    always @(posedge exp_rx_clk or posedge exp_rx_rst)
        if (exp_rx_rst) begin
            state <= S_IDLE;
            index <= 11'd0;
            header_at <= 64'd1;
            crc <= 32'hFFFFFFFF;
            shift <= 64'd0;
            error_seen <= 1'b0;
            frame_end <= 1'b0;
            discard_end <= 1'b0;
        end else begin
            frame_end <= 1'b0;
            discard_end <= 1'b0;
            case (state)
                S_IDLE:
                    if (rx_dv) begin
                        index <= 11'd0;
                        header_at <= 64'd1;
                        crc <= 32'hFFFFFFFF;
                        error_seen <= rx_err;
                        if (rx_byte == 8'hD5) state <= S_DATA;
                        else if (rx_byte == 8'h55) state <= S_PREAMBLE;
                        else state <= S_DISCARD;
                    end
                S_PREAMBLE:
                    if (!rx_dv) begin
                        discard_end <= 1'b1;
                        state <= S_IDLE;
                    end else begin
                        error_seen <= error_seen | rx_err;
                        if (rx_byte == 8'hD5) state <= S_DATA;
                        else if (rx_byte != 8'h55) state <= S_DISCARD;
                    end
                S_DATA:
                    if (!rx_dv) begin
                        frame_end <= 1'b1;
                        state <= S_IDLE;
                    end else begin
                        crc <= crc_step(crc, rx_byte);
                        shift <= {shift[55:0], rx_byte};
                        error_seen <= error_seen | rx_err;
                        if (index != 11'h7FF) index <= index + 11'd1;
                        header_at <= header_at << 1;
                    end
                default:
                    if (!rx_dv) begin
                        discard_end <= 1'b1;
                        state <= S_IDLE;
                    end
            endcase
        end

    // compare the last bytes against the addresses, one cycle behind
    reg mac_match;
    reg broadcast_match;
    reg ip_match;
    reg port_match;
    reg arp_fields_match;

    always @(posedge exp_rx_clk) begin
        mac_match <= shift[47:0] == my_mac;
        broadcast_match <= shift[47:0] == 48'hFFFF_FFFF_FFFF;
        ip_match <= shift[31:0] == my_ip;
        port_match <= shift[15:0] == reg_port;
        arp_fields_match <= shift == 64'h0001_0800_0604_0001;
    end

    // check the headers at fixed byte positions
    reg        to_me;
    reg        to_broadcast;
    reg        type_arp;
    reg        type_ip;
    reg        arp_fields;
    reg        arp_for_me;
    reg        ip_version;
    reg        ip_whole;
    reg        ip_udp;
    reg        ip_for_me;
    reg        port_for_me;
    reg        request_header;
    reg        request_shape;
    reg [15:0] ip_length;
    reg [15:0] ip_end;
    reg        lengths_agree;
    reg [15:0] udp_length;
    reg [7:0]  op_count;
    reg [19:0] checksum_sum;
    reg [16:0] checksum_fold;
    reg        checksum_ok;
    reg [47:0] source_mac;
    reg [31:0] source_ip;
    reg [15:0] source_port;
    reg [31:0] tag;
    reg        slot_free;
    wire       fifo_full;

    always @(posedge exp_rx_clk or posedge exp_rx_rst)
        if (exp_rx_rst) begin
            to_me <= 1'b0;
            to_broadcast <= 1'b0;
            type_arp <= 1'b0;
            type_ip <= 1'b0;
            arp_fields <= 1'b0;
            arp_for_me <= 1'b0;
            ip_version <= 1'b0;
            ip_whole <= 1'b0;
            ip_udp <= 1'b0;
            ip_for_me <= 1'b0;
            port_for_me <= 1'b0;
            request_header <= 1'b0;
            request_shape <= 1'b0;
            ip_length <= 16'd0;
            ip_end <= 16'd0;
            lengths_agree <= 1'b0;
            udp_length <= 16'd0;
            op_count <= 8'd0;
            checksum_sum <= 20'd0;
            checksum_fold <= 17'd0;
            checksum_ok <= 1'b0;
            source_mac <= 48'd0;
            source_ip <= 32'd0;
            source_port <= 16'd0;
            tag <= 32'd0;
            slot_free <= 1'b0;
        end else if (data_byte) begin
            if (header_at[0]) begin
                to_me <= 1'b0;
                to_broadcast <= 1'b0;
                type_arp <= 1'b0;
                type_ip <= 1'b0;
                arp_fields <= 1'b0;
                arp_for_me <= 1'b0;
                ip_version <= 1'b0;
                ip_whole <= 1'b0;
                ip_udp <= 1'b0;
                ip_for_me <= 1'b0;
                port_for_me <= 1'b0;
                request_header <= 1'b0;
                request_shape <= 1'b0;
                checksum_sum <= 20'd0;
                checksum_ok <= 1'b0;
                slot_free <= !fifo_full;
            end
            if (header_at[7]) begin
                to_me <= mac_match;
                to_broadcast <= broadcast_match;
            end
            if (header_at[12]) source_mac <= shift[47:0];
            if (header_at[14]) begin
                type_arp <= shift[15:0] == 16'h0806;
                type_ip <= shift[15:0] == 16'h0800;
            end
            if (header_at[16]) ip_version <= shift[15:8] == 8'h45;
            if (header_at[18]) ip_length <= shift[15:0];
            if (header_at[19]) ip_end <= ip_length + 16'd18;
            if (header_at[22]) ip_whole <= (shift[15:0] & 16'hBFFF) == 16'd0;
            if (header_at[23]) arp_fields <= arp_fields_match;
            if (header_at[24]) ip_udp <= shift[7:0] == 8'h11;
            if (header_at[28] && type_arp) source_mac <= shift[47:0];
            if (header_at[30]) source_ip <= shift[31:0];
            if (header_at[32] && type_arp) source_ip <= shift[31:0];
            if (header_at[35]) begin
                ip_for_me <= ip_match;
                checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
            end
            if (header_at[36]) begin
                source_port <= shift[15:0];
                checksum_ok <= checksum_fold[15:0] + {15'd0, checksum_fold[16]} == 16'hFFFF;
            end
            if (header_at[39]) port_for_me <= port_match;
            if (header_at[40]) udp_length <= shift[15:0];
            if (header_at[41]) lengths_agree <= ip_length == udp_length + 16'd20;
            if (header_at[43]) arp_for_me <= ip_match;
            if (header_at[46]) begin
                request_header <= shift[31:8] == 24'h4F5201;
                op_count <= shift[7:0];
            end
            if (header_at[47]) request_shape <= op_count != 8'd0 && op_count <= 8'd32 && lengths_agree &&
                                  udp_length == {5'd0, op_count, 3'd0} + 16'd16;
            if (header_at[50]) tag <= shift[31:0];

            // sum the IPv4 header words
            if (|(header_at & CHECKSUM_WORDS))
                checksum_sum <= checksum_sum + {4'd0, shift[7:0], rx_byte};
        end

    // choose each FIFO write one byte ahead, then write from registers
    localparam [2:0] W_NONE = 3'd0, W_ARP_MAC = 3'd1, W_ARP_IP = 3'd2, W_PEER = 3'd3,
                     W_TAG = 3'd4, W_OP = 3'd5;

    reg [2:0]  write_select;
    reg        more_ops;
    reg        in_ops;
    reg        write_enable;
    reg [5:0]  write_addr;
    reg [63:0] write_data;
    reg [5:0]  ops_written;

    always @(posedge exp_rx_clk or posedge exp_rx_rst)
        if (exp_rx_rst) begin
            write_select <= W_NONE;
            more_ops <= 1'b0;
            in_ops <= 1'b0;
        end else begin
            more_ops <= {2'd0, ops_written} < op_count && ops_written != 6'd32;
            if (data_byte) begin
                if (header_at[0]) in_ops <= 1'b0;
                if (header_at[56]) in_ops <= 1'b1;
                write_select <= W_NONE;
                if (type_arp && header_at[28]) write_select <= W_ARP_MAC;
                if (type_arp && header_at[32]) write_select <= W_ARP_IP;
                if (type_ip && header_at[36]) write_select <= W_PEER;
                if (type_ip && header_at[50]) write_select <= W_TAG;
                if (type_ip && more_ops && in_ops && index[2:0] == 3'd1) write_select <= W_OP;
            end
        end

    always @(posedge exp_rx_clk or posedge exp_rx_rst)
        if (exp_rx_rst) begin
            write_enable <= 1'b0;
            write_addr <= 6'd0;
            write_data <= 64'd0;
            ops_written <= 6'd0;
        end else begin
            write_enable <= data_byte && slot_free && write_select != W_NONE;
            case (write_select)
                W_ARP_MAC: begin write_addr <= 6'd0; write_data <= {source_mac, 16'd0}; end
                W_ARP_IP: begin write_addr <= 6'd1; write_data <= {source_ip, 32'd0}; end
                W_PEER: begin write_addr <= 6'd0; write_data <= {source_mac, source_port}; end
                W_TAG: begin write_addr <= 6'd1; write_data <= {source_ip, tag}; end
                default: begin write_addr <= ops_written + 6'd2; write_data <= shift; end
            endcase
            if (data_byte && header_at[0]) ops_written <= 6'd0;
            else if (data_byte && write_select == W_OP) ops_written <= ops_written + 6'd1;
        end

    // judge the frame after its last byte
    reg        judge;
    reg        discard_judge;
    reg        frame_good;
    reg        arp_good;
    reg        ip_good;

    always @(posedge exp_rx_clk or posedge exp_rx_rst)
        if (exp_rx_rst) begin
            judge <= 1'b0;
            discard_judge <= 1'b0;
            frame_good <= 1'b0;
            arp_good <= 1'b0;
            ip_good <= 1'b0;
        end else begin
            judge <= frame_end;
            discard_judge <= discard_end;
            frame_good <= crc == CRC_RESIDUE && !error_seen && index >= 11'd64;
            arp_good <= type_arp && (to_me || to_broadcast) && arp_fields && arp_for_me;
            ip_good <= type_ip && to_me && ip_version && ip_whole && ip_udp && checksum_ok &&
                       ip_for_me && port_for_me && {5'd0, index} >= ip_end;
        end

    reg       commit;
    reg       commit_arp;
    reg       frame_drop;
    reg       request_drop;

    always @(posedge exp_rx_clk or posedge exp_rx_rst)
        if (exp_rx_rst) begin
            commit <= 1'b0;
            commit_arp <= 1'b0;
            frame_drop <= 1'b0;
            request_drop <= 1'b0;
        end else begin
            commit <= 1'b0;
            frame_drop <= discard_judge;
            request_drop <= 1'b0;
            if (judge) begin
                commit_arp <= arp_good;
                if (!frame_good) begin
                    frame_drop <= 1'b1;
                end else if (arp_good) begin
                    commit <= slot_free;
                    frame_drop <= !slot_free;
                end else if (ip_good) begin
                    commit <= request_header && request_shape && slot_free;
                    request_drop <= !(request_header && request_shape && slot_free);
                end else begin
                    frame_drop <= 1'b1;
                end
            end
        end

    // Count every frame end exactly once. A frame's outcome (commit, request
    // drop or frame drop) comes three cycles after the cycle in which rx_dv
    // falls, and only if exp_rx_rst was low from the cycle before that fall to
    // the outcome's own cycle. Otherwise the reset has cleared the frame on its
    // way, and the end itself is counted as a dropped frame. exp_rx_rst starts
    // and ends on an exp_rx_clk edge, or asserts together with
    // device_rst_exp_rx, so it is read here as a level of this domain.
    reg        dv_before;
    reg        reset_before;
    reg [2:0]  end_seen;
    reg [2:0]  end_cut;
    wire       outcome_kept = !exp_rx_rst;
    wire       end_lost = end_seen[2] && (end_cut[2] || exp_rx_rst);
    reg [31:0] frame_drop_count;
    reg [31:0] request_drop_count;

    always @(posedge exp_rx_clk or posedge device_rst_exp_rx)
        if (device_rst_exp_rx) begin
            dv_before <= 1'b0;
            reset_before <= 1'b1;
            end_seen <= 3'd0;
            end_cut <= 3'd0;
            frame_drop_count <= 32'd0;
            request_drop_count <= 32'd0;
        end else begin
            dv_before <= rx_dv;
            reset_before <= exp_rx_rst;
            end_seen <= {end_seen[1:0], dv_before && !rx_dv};
            end_cut <= {end_cut[1:0] | {2{exp_rx_rst}}, reset_before || exp_rx_rst};
            if (frame_drop && outcome_kept || end_lost)
                frame_drop_count <= frame_drop_count + 32'd1;
            if (request_drop && outcome_kept)
                request_drop_count <= request_drop_count + 32'd1;
        end

    regs_handshake #(.WIDTH(64)) drop_counts (
        .src_clk(exp_rx_clk), .src_rst(device_rst_exp_rx),
        .src_data({frame_drop_count, request_drop_count}),
        .dst_clk(mgmt_clk), .dst_rst(device_rst_mgmt),
        .dst_data({frames_dropped, requests_dropped})
    );

    // request FIFO
    regs_request_fifo request_fifo (
        .wr_clk(exp_rx_clk),
        .wr_rst(device_rst_exp_only),
        .wr_hold(device_rst_exp_rx),
        .wr_enable(write_enable),
        .wr_addr(write_addr),
        .wr_data(write_data),
        .commit(commit && outcome_kept),
        .commit_arp(commit_arp),
        .commit_count(commit_arp ? 6'd0 : op_count[5:0]),
        .full(fifo_full),
        .rd_clk(mgmt_clk),
        .rd_rst(device_rst_mgmt),
        .rd_abandon(mgmt_rst),
        .available(req_available),
        .arp(req_arp),
        .count(req_count),
        .rd_addr(req_addr),
        .rd_data(req_word),
        .take(req_take),
        .done(req_done)
    );
endmodule

// Four request slots with Gray-coded slot pointers, published per frame. The
// request being answered keeps its slot, and two more may wait behind it.
//
// Only the device reset clears the write pointer (wr_rst), as it clears the
// read pointer. A loss of the LRC lock asserts wr_hold at any instant and keeps
// the pointer, so the management side never sees it move back and answer old
// slots again. A commit first writes the slot's flags on one edge and the slot
// is published from a flop cleared by wr_hold on the next edge: wr_hold that
// meets the first edge clears that flop before the second, and one that meets
// the second edge can only leave the Gray pointer's one changing bit old or
// new, with the slot already whole.
module regs_request_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst,
    input  wire        wr_hold,
    input  wire        wr_enable,
    input  wire [5:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire        commit,
    input  wire        commit_arp,
    input  wire [5:0]  commit_count,
    output wire        full,

    input  wire        rd_clk,
    input  wire        rd_rst,
    input  wire        rd_abandon,
    output wire        available,
    output wire        arp,
    output wire [5:0]  count,
    input  wire [5:0]  rd_addr,
    output reg  [63:0] rd_data,
    input  wire        take,
    input  wire        done
);
    function [2:0] to_gray(input [2:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [2:0] from_gray(input [2:0] value);
        from_gray = {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
    endfunction

    reg [63:0] slots [0:255];
    reg        slot_arp [0:3];
    reg [5:0]  slot_count [0:3];

    // write side: the pointer is kept in Gray code only
    reg  [2:0] write_gray;
    reg        publish;
    wire [2:0] write_slot = from_gray(write_gray);
    wire [2:0] read_gray_w;
    wire [2:0] occupied = write_slot - from_gray(read_gray_w);

    assign full = occupied >= 3'd3;

    always @(posedge wr_clk)
        if (wr_enable) slots[{write_slot[1:0], wr_addr}] <= wr_data;

    always @(posedge wr_clk)
        if (commit && !full) begin
            slot_arp[write_slot[1:0]] <= commit_arp;
            slot_count[write_slot[1:0]] <= commit_count;
        end

    always @(posedge wr_clk or posedge wr_hold)
        if (wr_hold) publish <= 1'b0;
        else publish <= commit && !full;

    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) write_gray <= 3'd0;
        else if (publish) write_gray <= to_gray(write_slot + 3'd1);

    // read side
    reg  [2:0] read_slot;
    reg  [2:0] read_gray;
    reg        taken;
    wire [2:0] write_gray_r;
    wire       abandon;

    regs_sync #(.WIDTH(3)) write_pointer_sync (.clk(rd_clk), .rst(rd_rst), .d(write_gray), .q(write_gray_r));
    regs_sync #(.WIDTH(3)) read_pointer_sync (.clk(wr_clk), .rst(wr_rst), .d(read_gray), .q(read_gray_w));
    regs_sync abandon_sync (.clk(rd_clk), .rst(rd_rst), .d(rd_abandon), .q(abandon));

    assign available = from_gray(write_gray_r) != read_slot;
    assign arp = slot_arp[read_slot[1:0]];
    assign count = slot_count[read_slot[1:0]];

    always @(posedge rd_clk)
        rd_data <= slots[{read_slot[1:0], rd_addr}];

    // release a request that the register path abandoned in a reset
    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            read_slot <= 3'd0;
            read_gray <= 3'd0;
            taken <= 1'b0;
        end else if (available && (done || (abandon && taken))) begin
            read_slot <= read_slot + 3'd1;
            read_gray <= to_gray(read_slot + 3'd1);
            taken <= 1'b0;
        end else if (take) begin
            taken <= 1'b1;
        end

`ifndef SYNTHESIS
    // check both slot pointers
    cdc_gray_check #(.WIDTH(3)) write_check (.clk(wr_clk), .rst(wr_rst), .gray(write_gray));
    cdc_gray_check #(.WIDTH(3)) read_check (.clk(rd_clk), .rst(rd_rst), .gray(read_gray));
`endif
endmodule

`default_nettype wire
