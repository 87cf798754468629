// Register path testbench
`timescale 1ps/1ps
`default_nettype none

module tb_regs;
    parameter integer SESSIONS = 560;
    localparam [31:0] ID_VALUE = {16'h4F47, SESSIONS[15:0]};

    // clocks, the stamp clock a little fast against the export receive clock
    reg exp_rx_clk = 1'b0;
    reg stamp_clk = 1'b0;
    reg core_clk = 1'b0;
    reg mgmt_clk = 1'b0;

    // The export PHY's receive clock stops while rxc_stopped is set.
    reg rxc_stopped = 1'b0;

    always #4000 if (!rxc_stopped || exp_rx_clk) exp_rx_clk = ~exp_rx_clk;
    always #3997 stamp_clk = ~stamp_clk;
    always #6667 core_clk = ~core_clk;
    always #20000 mgmt_clk = ~mgmt_clk;

    // resets
    reg device_rst_exp_rx = 1'b1;
    reg device_rst_exp_only = 1'b1;
    reg device_rst_mgmt = 1'b1;
    reg device_rst_stamp = 1'b1;
    reg device_rst_core = 1'b1;
    reg exp_rx_rst = 1'b1;
    reg mgmt_rst = 1'b1;
    reg stamp_rst = 1'b1;
    reg core_rst = 1'b1;

    // export receive pins after the IDDR cells
    reg [1:0] ctl_ddr = 2'b00;
    reg [7:0] data_ddr = 8'hDD;

    // in-band status between frames, link up at 1000 Mb/s (0xCC is link down)
    reg [7:0] idle_byte = 8'hDD;

    // status inputs
    reg [18:0] status_bits = 19'd0;
    wire       exp_link_up;

    // transmitter side of the register path, modelled below
    reg       rsp_gone = 1'b0;
    wire      export_stop;
    reg       export_stopped = 1'b0;

    // the export PHY's reset, brought to the link state as the reset controller does
    reg       export_phy_reset = 1'b0;
    reg [1:0] link_reset_stages = 2'b11;
    wire      exp_link_rst = link_reset_stages[1];

    always @(posedge exp_rx_clk or posedge export_phy_reset or posedge device_rst_exp_rx)
        if (export_phy_reset || device_rst_exp_rx) link_reset_stages <= 2'b11;
        else link_reset_stages <= {link_reset_stages[0], 1'b0};

    // tap register inputs
    reg [8*16-1:0]   tap_status;
    reg [8*8*32-1:0] tap_counters;
    reg [8*32-1:0]   late_count;
    reg [8*32-1:0]   down_events;

    // design under test
    wire        req_available;
    wire        req_arp;
    wire [5:0]  req_count;
    wire [5:0]  req_addr;
    wire [63:0] req_word;
    wire        req_take;
    wire        req_done;
    wire [31:0] frames_dropped;
    wire [31:0] requests_dropped;
    wire [47:0] exp_my_mac;
    wire [31:0] exp_my_ip;
    wire [15:0] exp_reg_port;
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
    wire        sreg_valid;
    wire        sreg_write;
    wire [23:0] sreg_addr;
    wire [31:0] sreg_wdata;
    wire        sreg_hit;
    reg         sreg_done;
    reg  [31:0] sreg_rdata;
    reg  [1:0]  sreg_error;
    wire [9:0]  core_control;
    wire        creg_valid;
    wire        creg_write;
    wire [23:0] creg_addr;
    wire [31:0] creg_wdata;
    wire        creg_hit;
    wire        creg_done;
    wire [31:0] creg_rdata;
    wire [1:0]  creg_error;
    wire        flash_cs_n;
    wire        flash_mosi;
    reg         flash_miso = 1'b1;
    wire        flash_sclk;
    wire        reboot_n;
    wire [1:0]  mdc;
    wire [1:0]  mdio_out;
    wire [1:0]  mdio_oe;
    wire [1:0]  mdio_in;
    wire [11:0] domain_reset_request;
    wire [8:0]  phy_reset_request;
    reg  [9:0]  phy_state = 10'h000;

    export_rx receiver (
        .exp_rx_clk(exp_rx_clk), .exp_rx_rst(exp_rx_rst), .device_rst_exp_rx(device_rst_exp_rx),
        .device_rst_exp_only(device_rst_exp_only), .exp_link_rst(exp_link_rst),
        .ctl_ddr(ctl_ddr), .data_ddr(data_ddr),
        .my_mac(exp_my_mac), .my_ip(exp_my_ip), .reg_port(exp_reg_port),
        .exp_link_up(exp_link_up),
        .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst), .device_rst_mgmt(device_rst_mgmt),
        .req_available(req_available), .req_arp(req_arp), .req_count(req_count),
        .req_addr(req_addr), .req_word(req_word), .req_take(req_take), .req_done(req_done),
        .frames_dropped(frames_dropped), .requests_dropped(requests_dropped)
    );

    regbus #(.SESSIONS(SESSIONS), .BUILD(32'h0000_1234)) bus (
        .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst), .device_rst_mgmt(device_rst_mgmt),
        .req_available(req_available), .req_arp(req_arp), .req_count(req_count),
        .req_addr(req_addr), .req_word(req_word), .req_take(req_take), .req_done(req_done),
        .frames_dropped(frames_dropped), .requests_dropped(requests_dropped),
        .status_async({status_bits[18:11], exp_link_up, status_bits[9:0]}),
        .exp_rx_clk(exp_rx_clk), .device_rst_exp_only(device_rst_exp_only),
        .exp_my_mac(exp_my_mac), .exp_my_ip(exp_my_ip), .exp_reg_port(exp_reg_port),
        .stamp_clk(stamp_clk), .stamp_rst(stamp_rst), .device_rst_stamp(device_rst_stamp),
        .stamp_my_mac(stamp_my_mac), .stamp_my_ip(stamp_my_ip), .stamp_host_mac(stamp_host_mac),
        .stamp_host_ip(stamp_host_ip), .stamp_ports(stamp_ports), .stamp_flush_ticks(stamp_flush_ticks),
        .rsp_valid(rsp_valid), .rsp_byte(rsp_byte), .rsp_last(rsp_last), .rsp_pop(rsp_pop),
        .rsp_gone(rsp_gone), .export_stop(export_stop), .export_stopped(export_stopped),
        .sreg_valid(sreg_valid), .sreg_write(sreg_write), .sreg_addr(sreg_addr), .sreg_wdata(sreg_wdata),
        .sreg_hit(sreg_hit), .sreg_done(sreg_done), .sreg_rdata(sreg_rdata), .sreg_error(sreg_error),
        .core_clk(core_clk), .core_rst(core_rst), .device_rst_core(device_rst_core),
        .core_control(core_control),
        .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
        .creg_hit(creg_hit), .creg_done(creg_done), .creg_rdata(creg_rdata), .creg_error(creg_error),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso), .flash_sclk(flash_sclk),
        .reboot_n(reboot_n),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in),
        .phy_state_async(phy_state), .phy_reset_request(phy_reset_request),
        .domain_reset_request(domain_reset_request)
    );

    wire        taps_hit;
    wire        taps_done;
    wire [31:0] taps_rdata;
    wire [1:0]  taps_error;

    wire [7:0]     tap_select;
    wire [10:0]    word_select;
    wire [8*32-1:0] tap_words;

    tap_regs taps (
        .core_clk(core_clk), .core_rst(core_rst),
        .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
        .creg_hit(taps_hit), .creg_done(taps_done), .creg_rdata(taps_rdata), .creg_error(taps_error),
        .tap_select(tap_select), .word_select(word_select), .tap_words(tap_words)
    );

    genvar tap;
    generate
        for (tap = 0; tap < 8; tap = tap + 1) begin : tap_word
            tap_word_select select (
                .core_clk(core_clk), .selected(tap_select[tap]), .word_select(word_select),
                .status(tap_status[16 * tap +: 16]), .counters(tap_counters[256 * tap +: 256]),
                .late_count(late_count[32 * tap +: 32]), .down_events(down_events[32 * tap +: 32]),
                .word(tap_words[32 * tap +: 32])
            );
        end
    endgenerate

    // count the core edges from a tap access to its answer
    reg [7:0] tap_wait = 8'd0;
    integer   tap_answers = 0;
    integer   tap_answers_off = 0;

    always @(posedge core_clk) begin
        if (taps_done) begin
            tap_answers = tap_answers + 1;
            if (tap_wait != 8'd4) tap_answers_off = tap_answers_off + 1;
        end
        if (!creg_valid) tap_wait <= 8'd0;
        else if (taps_hit && !taps_done) tap_wait <= tap_wait + 8'd1;
    end

    // stub core unit: book registers 0x10 to 0x18, MOVE_COMMAND answers busy
    reg  [31:0] book_regs [0:8];
    reg         book_answered;
    reg         book_done;
    reg  [31:0] book_rdata;
    reg  [1:0]  book_error;
    reg  [1:0]  book_wait;
    wire        book_hit = creg_valid && creg_addr >= 24'h10 && creg_addr <= 24'h18;

    always @(posedge core_clk) begin
        book_done <= 1'b0;
        book_rdata <= 32'd0;
        book_error <= 2'd0;
        if (core_rst || !creg_valid) begin
            book_answered <= 1'b0;
            book_wait <= 2'd0;
        end else if (book_hit && !book_answered) begin
            book_wait <= book_wait + 2'd1;
            if (book_wait == 2'd2) begin
                book_answered <= 1'b1;
                book_done <= 1'b1;
                if (creg_addr == 24'h12) book_error <= 2'd2;
                else if (creg_write) book_regs[creg_addr - 24'h10] <= creg_wdata;
                else book_rdata <= book_regs[creg_addr - 24'h10];
            end
        end
    end

    // stub core unit that claims the histograms and never answers
    wire hang_hit = creg_valid && creg_addr >= 24'h010000 && creg_addr <= 24'h0107FF;

    assign creg_hit = taps_hit | book_hit | hang_hit;
    assign creg_done = taps_done | book_done;
    assign creg_rdata = taps_rdata | book_rdata;
    assign creg_error = taps_error | book_error;

    // stub stamp unit: time registers, TIME_SECONDS and TIME_CONTROL writable
    reg sreg_answered;
    assign sreg_hit = sreg_valid && sreg_addr >= 24'h20 && sreg_addr <= 24'h27;

    always @(posedge stamp_clk) begin
        sreg_done <= 1'b0;
        sreg_rdata <= 32'd0;
        sreg_error <= 2'd0;
        if (stamp_rst || !sreg_valid) begin
            sreg_answered <= 1'b0;
        end else if (sreg_hit && !sreg_answered) begin
            sreg_answered <= 1'b1;
            sreg_done <= 1'b1;
            if (sreg_write && sreg_addr != 24'h24 && sreg_addr != 24'h27) sreg_error <= 2'd1;
            else if (!sreg_write) sreg_rdata <= 32'h5A00_0000 | {8'd0, sreg_addr};
        end
    end

    // results
    integer passed = 0;
    integer failed = 0;

    task check(input [8*80-1:0] name, input ok);
        begin
            if (ok) begin
                passed = passed + 1;
                $display("PASS  %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL  %0s (at %0t ns)", name, $time / 1000);
            end
        end
    endtask

    // CRC-32, bit-serial
    function [31:0] crc_bits(input [31:0] crc_in, input [7:0] data);
        integer bit_index;
        reg feedback;
        begin
            crc_bits = crc_in;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                feedback = crc_bits[0] ^ data[bit_index];
                crc_bits = {1'b0, crc_bits[31:1]};
                if (feedback) crc_bits = crc_bits ^ 32'hEDB88320;
            end
        end
    endfunction

    // frames to the design
    reg [7:0] tx_buf [0:2047];
    integer   tx_len;

    task rgmii_cycle(input [7:0] value, input dv, input err);
        begin
            @(negedge exp_rx_clk);
            data_ddr = value;
            ctl_ddr = {dv ^ err, dv};
        end
    endtask

    task send_frame(input bad_fcs, input integer error_at);
        integer i;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < tx_len; i = i + 1) crc = crc_bits(crc, tx_buf[i]);
            crc = ~crc;
            if (bad_fcs) crc = crc ^ 32'h0000_0100;
            for (i = 0; i < 7; i = i + 1) rgmii_cycle(8'h55, 1'b1, 1'b0);
            rgmii_cycle(8'hD5, 1'b1, 1'b0);
            for (i = 0; i < tx_len; i = i + 1) rgmii_cycle(tx_buf[i], 1'b1, i == error_at);
            for (i = 0; i < 4; i = i + 1) rgmii_cycle(crc[8*i +: 8], 1'b1, 1'b0);
            for (i = 0; i < 12; i = i + 1) rgmii_cycle(idle_byte, 1'b0, 1'b0);
        end
    endtask

    // addresses
    reg [47:0] host_mac = 48'h001B_21AA_BBCC;
    reg [31:0] host_ip = 32'hC0A8_0164;
    reg [15:0] host_port = 16'd50000;
    reg [47:0] dut_mac = 48'h0200_0000_0001;
    reg [31:0] dut_ip = 32'hC0A8_010A;
    reg [15:0] dut_port = 16'd20296;

    // register operations of the next request and their expected answers
    reg [7:0]  op_code [0:63];
    reg [23:0] op_addr [0:63];
    reg [31:0] op_data [0:63];
    reg [7:0]  want_status [0:63];
    reg [31:0] want_data [0:63];
    reg        check_data [0:63];
    integer    op_n;

    task clear_ops;
        begin
            op_n = 0;
        end
    endtask

    task add_op(input [7:0] code, input [23:0] addr, input [31:0] data, input [7:0] status,
                input [31:0] answer, input check_answer);
        begin
            op_code[op_n] = code;
            op_addr[op_n] = addr;
            op_data[op_n] = data;
            want_status[op_n] = status;
            want_data[op_n] = answer;
            check_data[op_n] = check_answer;
            op_n = op_n + 1;
        end
    endtask

    task read_op(input [23:0] addr, input [31:0] value);
        add_op(8'd1, addr, 32'd0, 8'h81, value, 1'b1);
    endtask

    task read_any(input [23:0] addr);
        add_op(8'd1, addr, 32'd0, 8'h81, 32'd0, 1'b0);
    endtask

    task write_op(input [23:0] addr, input [31:0] value);
        add_op(8'd2, addr, value, 8'h82, value, 1'b1);
    endtask

    task put16(input integer at, input [15:0] value);
        begin
            tx_buf[at] = value[15:8];
            tx_buf[at + 1] = value[7:0];
        end
    endtask

    task put32(input integer at, input [31:0] value);
        begin
            put16(at, value[31:16]);
            put16(at + 2, value[15:0]);
        end
    endtask

    task put48(input integer at, input [47:0] value);
        begin
            put16(at, value[47:32]);
            put32(at + 2, value[31:0]);
        end
    endtask

    function [15:0] ones_sum(input [31:0] sum);
        reg [31:0] folded;
        begin
            folded = (sum & 32'hFFFF) + (sum >> 16);
            folded = (folded & 32'hFFFF) + (folded >> 16);
            ones_sum = folded[15:0];
        end
    endfunction

    // build a register request from the operation list
    task build_request(input [47:0] to_mac, input [31:0] to_ip, input [15:0] to_port, input [31:0] tag,
                       input [15:0] magic, input [7:0] version, input [7:0] count_field);
        integer i;
        reg [31:0] sum;
        begin
            put48(0, to_mac);
            put48(6, host_mac);
            put16(12, 16'h0800);
            put16(14, 16'h4500);
            put16(16, 16'd36 + 16'd8 * op_n[15:0]);
            put16(18, 16'h1234);
            put16(20, 16'h4000);
            put16(22, 16'h4011);
            put16(24, 16'h0000);
            put32(26, host_ip);
            put32(30, to_ip);
            sum = 0;
            for (i = 14; i < 34; i = i + 2) sum = sum + {tx_buf[i], tx_buf[i + 1]};
            put16(24, ~ones_sum(sum));
            put16(34, host_port);
            put16(36, to_port);
            put16(38, 16'd16 + 16'd8 * op_n[15:0]);
            put16(40, 16'h0000);
            put16(42, magic);
            tx_buf[44] = version;
            tx_buf[45] = count_field;
            put32(46, tag);
            for (i = 0; i < op_n; i = i + 1) begin
                tx_buf[50 + 8 * i] = op_code[i];
                tx_buf[51 + 8 * i] = op_addr[i][23:16];
                put16(52 + 8 * i, op_addr[i][15:0]);
                put32(54 + 8 * i, op_data[i]);
            end
            tx_len = 50 + 8 * op_n;
            while (tx_len < 60) begin
                tx_buf[tx_len] = 8'h00;
                tx_len = tx_len + 1;
            end
        end
    endtask

    task build_arp(input [31:0] target_ip);
        integer i;
        begin
            put48(0, 48'hFFFF_FFFF_FFFF);
            put48(6, host_mac);
            put16(12, 16'h0806);
            put32(14, 32'h0001_0800);
            put32(18, 32'h0604_0001);
            put48(22, host_mac);
            put32(28, host_ip);
            put48(32, 48'd0);
            put32(38, target_ip);
            for (i = 42; i < 60; i = i + 1) tx_buf[i] = 8'h00;
            tx_len = 60;
        end
    endtask

    // collect response frames from the byte FIFO, popping with gaps
    reg [7:0] resp_buf [0:15][0:511];
    integer   resp_len [0:15];
    integer   resp_count = 0;
    integer   resp_seen = 0;
    integer   resp_fill = 0;
    reg       pop_enable = 1'b0;
    reg       pop_stop = 1'b0;

    assign rsp_pop = rsp_valid && pop_enable && !pop_stop;

    integer   underruns = 0;

    always @(posedge stamp_clk) begin
        pop_enable <= ($random & 3) != 0;
        if (!stamp_rst && !pop_stop && resp_fill > 0 && !rsp_valid) underruns = underruns + 1;
        if (stamp_rst) begin
            resp_fill = 0;
        end else if (rsp_pop) begin
            resp_buf[resp_count % 16][resp_fill] = rsp_byte;
            resp_fill = resp_fill + 1;
            if (rsp_last) begin
                resp_len[resp_count % 16] = resp_fill;
                resp_fill = 0;
                resp_count = resp_count + 1;
            end
        end
    end

    // Transmitter model. The last byte of a frame leaves the pins its length
    // plus 20 stamp cycles after it is taken, and the frame is then reported
    // gone, as is a frame cut by a stamp reset. No frame leaves while
    // wire_hold is set.
    reg      wire_hold = 1'b0;
    integer  gone_due [0:63];
    integer  gone_queued = 0;
    integer  gone_reported = 0;
    integer  wire_bytes = 0;
    integer  stamp_cycle = 0;
    realtime gone_time = 0.0;

    always @(posedge stamp_clk) begin
        stamp_cycle = stamp_cycle + 1;
        rsp_gone <= 1'b0;
        if (stamp_rst) begin
            if (wire_bytes > 0) begin
                gone_due[gone_queued % 64] = stamp_cycle;
                gone_queued = gone_queued + 1;
            end
            wire_bytes = 0;
        end else if (rsp_pop) begin
            wire_bytes = wire_bytes + 1;
            if (rsp_last) begin
                gone_due[gone_queued % 64] = stamp_cycle + wire_bytes + 20;
                gone_queued = gone_queued + 1;
                wire_bytes = 0;
            end
        end
        if (gone_reported < gone_queued && !wire_hold && stamp_cycle >= gone_due[gone_reported % 64]) begin
            rsp_gone <= 1'b1;
            gone_reported = gone_reported + 1;
            gone_time = $realtime;
        end
    end

    // The transmitter reports a stop two flops after it, once the frame that
    // it may be sending has ended, which takes stop_busy more stamp cycles.
    reg [1:0] stop_stages = 2'b00;
    integer  stop_busy = 0;
    integer  stop_wait = 0;
    realtime stopped_time = 0.0;

    always @(posedge stamp_clk) begin
        stop_stages <= {stop_stages[0], export_stop === 1'b1};
        if (!stop_stages[1]) begin
            export_stopped <= 1'b0;
            stop_wait = 0;
        end else if (stop_wait < stop_busy) begin
            stop_wait = stop_wait + 1;
        end else begin
            if (!export_stopped) stopped_time = $realtime;
            export_stopped <= 1'b1;
        end
    end

    task wait_response(input integer timeout_us, output reg ok);
        integer cycles;
        begin
            cycles = 0;
            while (resp_count <= resp_seen && cycles < timeout_us * 25) begin
                @(posedge mgmt_clk);
                cycles = cycles + 1;
            end
            ok = resp_count > resp_seen;
        end
    endtask

    // expected frame
    reg [7:0] want_buf [0:511];
    integer   want_len;

    task want16(input integer at, input [15:0] value);
        begin
            want_buf[at] = value[15:8];
            want_buf[at + 1] = value[7:0];
        end
    endtask

    task want32(input integer at, input [31:0] value);
        begin
            want16(at, value[31:16]);
            want16(at + 2, value[15:0]);
        end
    endtask

    task want48(input integer at, input [47:0] value);
        begin
            want16(at, value[47:32]);
            want32(at + 2, value[31:0]);
        end
    endtask

    // compare the next response with the expected bytes, skipping unchecked data
    task compare_response(input [8*80-1:0] name);
        integer i;
        integer slot;
        integer bad;
        reg     skip;
        begin
            slot = resp_seen % 16;
            bad = -1;
            for (i = 0; i < want_len && bad < 0; i = i + 1) begin
                skip = i >= 50 && (i - 50) % 8 >= 4 && want_len > 42 && !check_data[(i - 50) / 8];
                if (!skip && resp_buf[slot][i] !== want_buf[i]) bad = i;
            end
            if (bad >= 0)
                $display("      byte %0d is %02x, expected %02x", bad, resp_buf[slot][bad], want_buf[bad]);
            if (resp_len[slot] != want_len)
                $display("      length %0d, expected %0d", resp_len[slot], want_len);
            check(name, bad < 0 && resp_len[slot] == want_len);
            resp_seen = resp_seen + 1;
        end
    endtask

    function [31:0] response_data(input integer index);
        integer slot;
        begin
            slot = (resp_seen - 1) % 16;
            response_data = {resp_buf[slot][54 + 8 * index], resp_buf[slot][55 + 8 * index],
                             resp_buf[slot][56 + 8 * index], resp_buf[slot][57 + 8 * index]};
        end
    endfunction

    task expect_response(input [8*80-1:0] name, input [47:0] from_mac, input [31:0] from_ip,
                         input [15:0] from_port, input [31:0] tag, input integer timeout_us);
        integer i;
        reg [31:0] sum;
        reg ok;
        begin
            want48(0, host_mac);
            want48(6, from_mac);
            want16(12, 16'h0800);
            want16(14, 16'h4500);
            want16(16, 16'd36 + 16'd8 * op_n[15:0]);
            want16(18, 16'h0000);
            want16(20, 16'h4000);
            want16(22, 16'h4011);
            want16(24, 16'h0000);
            want32(26, from_ip);
            want32(30, host_ip);
            sum = 0;
            for (i = 14; i < 34; i = i + 2) sum = sum + {want_buf[i], want_buf[i + 1]};
            want16(24, ~ones_sum(sum));
            want16(34, from_port);
            want16(36, host_port);
            want16(38, 16'd16 + 16'd8 * op_n[15:0]);
            want16(40, 16'h0000);
            want16(42, 16'h4F53);
            want_buf[44] = 8'h01;
            want_buf[45] = op_n[7:0];
            want32(46, tag);
            for (i = 0; i < op_n; i = i + 1) begin
                want_buf[50 + 8 * i] = want_status[i];
                want_buf[51 + 8 * i] = op_addr[i][23:16];
                want16(52 + 8 * i, op_addr[i][15:0]);
                want32(54 + 8 * i, want_data[i]);
            end
            want_len = 50 + 8 * op_n;
            wait_response(timeout_us, ok);
            if (!ok) check(name, 1'b0);
            else compare_response(name);
        end
    endtask

    // send the operation list and check the answer
    task transact(input [8*80-1:0] name, input [31:0] tag);
        begin
            build_request(dut_mac, dut_ip, dut_port, tag, 16'h4F52, 8'h01, op_n[7:0]);
            send_frame(1'b0, -1);
            expect_response(name, dut_mac, dut_ip, dut_port, tag, 200);
        end
    endtask

    task expect_silence(input [8*80-1:0] name, input integer wait_us);
        reg ok;
        begin
            wait_response(wait_us, ok);
            check(name, !ok);
            if (ok) resp_seen = resp_count;
        end
    endtask

    // flash model: counts chip-select periods and logs MOSI bytes, answers 0xA0 + byte number
    reg [7:0] spi_log [0:255];
    integer   spi_count = 0;
    integer   spi_periods = 0;
    integer   spi_bits = 0;
    integer   spi_byte_number = 0;
    reg [7:0] spi_shift = 8'd0;
    reg [7:0] spi_answer = 8'd0;
    integer   spi_answer_bit = 7;

    always @(negedge flash_cs_n) begin
        spi_bits = 0;
        spi_byte_number = 0;
        spi_answer = 8'hA0;
        spi_answer_bit = 7;
        #8000 flash_miso = spi_answer[7];
    end

    always @(posedge flash_cs_n) spi_periods = spi_periods + 1;

    always @(posedge flash_sclk)
        if (!flash_cs_n) begin
            spi_shift = {spi_shift[6:0], flash_mosi};
            spi_bits = spi_bits + 1;
            if (spi_bits % 8 == 0) begin
                spi_log[spi_count % 256] = spi_shift;
                spi_count = spi_count + 1;
            end
        end

    always @(negedge flash_sclk)
        if (!flash_cs_n) begin
            if (spi_answer_bit == 0) begin
                spi_byte_number = spi_byte_number + 1;
                spi_answer = 8'hA0 + spi_byte_number[7:0];
                spi_answer_bit = 7;
            end else begin
                spi_answer_bit = spi_answer_bit - 1;
            end
            #8000 flash_miso = spi_answer[spi_answer_bit];
        end

    // MDIO bus lines with the pull-up and a PHY that answers reads with 0x1234
    reg  [1:0]  phy_drive = 2'b00;
    reg  [1:0]  phy_value = 2'b11;
    reg  [1:0]  phy_reading = 2'b00;
    wire [1:0]  mdio_line;
    reg  [63:0] mdio_frame [0:1];
    integer     mdio_bits [0:1];
    integer     mdc_edges [0:1];
    integer     mdio_oe_errors = 0;
    integer     mdc_mark = 0;
    wire [15:0] phy_register = 16'h1234;

    initial begin
        mdio_frame[0] = 64'd0;
        mdio_frame[1] = 64'd0;
        mdio_bits[0] = 0;
        mdio_bits[1] = 0;
        mdc_edges[0] = 0;
        mdc_edges[1] = 0;
    end

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : mdio_bus
            assign mdio_line[b] = mdio_oe[b] ? mdio_out[b] : phy_drive[b] ? phy_value[b] : 1'b1;

            // sample on MDC rising, then drive the next bit of a read 290 ns later
            always @(posedge mdc[b]) begin
                if (phy_reading[b] && mdio_bits[b] >= 46 && mdio_oe[b]) mdio_oe_errors = mdio_oe_errors + 1;
                mdio_frame[b] = {mdio_frame[b][62:0], mdio_line[b]};
                mdio_bits[b] = mdio_bits[b] + 1;
                mdc_edges[b] = mdc_edges[b] + 1;
                if (mdio_bits[b] == 36) phy_reading[b] = mdio_frame[b][1:0] == 2'b10;
                if (phy_reading[b] && mdio_bits[b] >= 47 && mdio_bits[b] <= 63) begin
                    #290000;
                    phy_drive[b] = 1'b1;
                    phy_value[b] = mdio_bits[b] == 47 ? 1'b0 : phy_register[63 - mdio_bits[b]];
                end else if (mdio_bits[b] == 64) begin
                    #290000;
                    phy_drive[b] = 1'b0;
                    phy_reading[b] = 1'b0;
                end
            end
        end
    endgenerate

    assign mdio_in = mdio_line;

    // cycle counter and probes of the management domain
    integer mgmt_cycle = 0;
    integer reset_write_cycle = -1;
    integer reset_rise_cycle = -1;
    integer reset_fall_cycle = -1;
    integer reset_publish_cycle = -1;
    reg [11:0] reset_seen = 12'd0;
    integer phy_rise_cycle = -1;
    integer phy_fall_cycle = -1;
    reg [8:0] phy_seen = 9'd0;
    reg [8:0] phy_before = 9'd0;
    integer reboot_fall_cycle = -1;
    integer reboot_rise_cycle = -1;
    integer reboot_pulses = 0;
    reg reboot_before = 1'b1;
    reg pending_before = 1'b0;
    reg [11:0] request_before = 12'd0;
    realtime reset_rise_time = 0.0;
    realtime phy_rise_time = 0.0;
    realtime stop_rise_time = 0.0;
    integer stop_rise_cycle = -1;
    integer stop_fall_cycle = -1;
    reg stop_before = 1'b0;
    integer link_up_in_phy_reset = 0;

    always @(posedge export_stop) stop_rise_time = $realtime;

    always @(posedge mgmt_clk) begin
        mgmt_cycle = mgmt_cycle + 1;
        if (export_stop === 1'b1 && !stop_before) stop_rise_cycle = mgmt_cycle;
        if (export_stop !== 1'b1 && stop_before) stop_fall_cycle = mgmt_cycle;
        stop_before = export_stop === 1'b1;
        if (export_phy_reset && exp_link_up !== 1'b0) link_up_in_phy_reset = link_up_in_phy_reset + 1;
        if (bus.reset_pending && !pending_before) reset_write_cycle = mgmt_cycle;
        if (bus.reset_pending && bus.rsp_publish && reset_publish_cycle < 0) reset_publish_cycle = mgmt_cycle;
        if (domain_reset_request != 12'd0 && request_before == 12'd0) begin
            reset_rise_cycle = mgmt_cycle;
            reset_rise_time = $realtime - 40000.0;
            reset_seen = domain_reset_request;
        end
        if (domain_reset_request == 12'd0 && request_before != 12'd0) reset_fall_cycle = mgmt_cycle;
        if (!reboot_n && reboot_before) begin
            reboot_fall_cycle = mgmt_cycle;
            reboot_pulses = reboot_pulses + 1;
        end
        if (reboot_n && !reboot_before) reboot_rise_cycle = mgmt_cycle;
        if (phy_reset_request != 9'd0 && phy_before == 9'd0) begin
            phy_rise_cycle = mgmt_cycle;
            phy_rise_time = $realtime - 40000.0;
            phy_seen = phy_reset_request;
        end
        if (phy_reset_request == 9'd0 && phy_before != 9'd0) phy_fall_cycle = mgmt_cycle;
        phy_before = phy_reset_request;
        pending_before = bus.reset_pending;
        request_before = domain_reset_request;
        reboot_before = reboot_n;
    end

    // reset sequencing
    task release_resets;
        begin
            #500000;
            @(posedge exp_rx_clk) begin device_rst_exp_rx <= 1'b0; device_rst_exp_only <= 1'b0; exp_rx_rst <= 1'b0; end
            @(posedge stamp_clk) begin device_rst_stamp <= 1'b0; stamp_rst <= 1'b0; end
            @(posedge core_clk) begin device_rst_core <= 1'b0; core_rst <= 1'b0; end
            @(posedge mgmt_clk) begin device_rst_mgmt <= 1'b0; mgmt_rst <= 1'b0; end
        end
    endtask

    // a loss of the LRC lock: both export receive resets asserted at once, at
    // any instant, and released on a clock edge; the device reset stays low
    task lock_loss(input integer hold_ns);
        begin
            device_rst_exp_rx = 1'b1;
            exp_rx_rst = 1'b1;
            #(hold_ns * 1000);
            @(posedge exp_rx_clk) begin device_rst_exp_rx <= 1'b0; exp_rx_rst <= 1'b0; end
        end
    endtask

    task idle_cycles(input integer count);
        integer i;
        for (i = 0; i < count; i = i + 1) rgmii_cycle(idle_byte, 1'b0, 1'b0);
    endtask

    // frames of the reset sweeps: 0 ARP request, 1 register request, 2 request to another MAC address
    task build_sweep_frame(input integer kind, input [31:0] tag);
        begin
            clear_ops;
            read_any(24'h000004);
            case (kind)
                0: build_arp(dut_ip);
                1: build_request(dut_mac, dut_ip, dut_port, tag, 16'h4F52, 8'h01, 8'd1);
                default: build_request(48'h0200_0000_0002, dut_ip, dut_port, tag, 16'h4F52, 8'h01, 8'd1);
            endcase
        end
    endtask

    // One frame with an export receive reset whose start (moving_end 0) or end
    // (moving_end 1) falls offset cycles after the edge that samples the
    // frame's last byte. The reset flop is clocked by exp_rx_clk in the image,
    // so it changes only just after an edge.
    integer sweep_answers;
    integer sweep_frames;
    integer sweep_requests;

    task reset_sweep_frame(input integer kind, input integer moving_end, input integer offset, input [31:0] tag,
                           output integer outcomes);
        integer last_byte;
        integer frames_before;
        integer requests_before;
        integer answers_before;
        reg     answered;
        begin
            build_sweep_frame(kind, tag);
            last_byte = 8 + tx_len + 4;
            frames_before = frames_dropped;
            requests_before = requests_dropped;
            answers_before = resp_count;
            if (moving_end) begin
                @(posedge exp_rx_clk) exp_rx_rst <= 1'b1;
                idle_cycles(8);
            end
            fork
                send_frame(1'b0, -1);
                begin
                    @(negedge exp_rx_clk);
                    repeat (last_byte + offset) @(posedge exp_rx_clk);
                    exp_rx_rst <= !moving_end;
                    if (!moving_end) begin
                        repeat (64) @(posedge exp_rx_clk);
                        exp_rx_rst <= 1'b0;
                    end
                end
            join
            idle_cycles(80);

            // wait for an answer, then long enough to see a second one and the counters cross
            wait_response(20, answered);
            resp_seen = resp_count;
            wait_response(5, answered);
            resp_seen = resp_count;
            sweep_answers = resp_count - answers_before;
            sweep_frames = frames_dropped - frames_before;
            sweep_requests = requests_dropped - requests_before;
            outcomes = sweep_answers + sweep_frames + sweep_requests;
        end
    endtask

    // sweep one end of the reset from -6 to +6 cycles around the last byte
    task reset_sweep(input integer kind, input integer moving_end, input [8*80-1:0] name);
        integer offset;
        integer outcomes;
        integer wrong;
        reg [8*80-1:0] line;
        begin
            wrong = 0;
            for (offset = -6; offset <= 6; offset = offset + 1) begin
                reset_sweep_frame(kind, moving_end, offset, 32'h0000_0300 + 32 * kind + 16 * moving_end + offset + 6,
                                  outcomes);
                $display("      %0s, reset %0s at %0d: %0d answered, %0d frames and %0d requests counted",
                         name, moving_end ? "end" : "start", offset, sweep_answers, sweep_frames, sweep_requests);
                if (outcomes != 1) wrong = wrong + 1;
            end
            $sformat(line, "%0s answered or counted once, reset %0s swept", name,
                     moving_end ? "end" : "start");
            check(line, wrong == 0);
        end
    endtask

    integer i;
    integer t;
    integer expected_frames_dropped = 0;
    integer expected_requests_dropped = 0;
    integer expected_answered = 0;
    integer lock_published;
    integer lock_dropped;
    reg [31:0] scratch;
    integer spi_mark;
    integer periods_mark;
    reg ok;
    reg [31:0] crc;
    reg [31:0] expected_bits;
    realtime hang_start = 0.0;
    realtime hold_time = 0.0;
    reg hang_before = 1'b0;

    always @(posedge core_clk) begin
        if (hang_hit && !hang_before) hang_start = $realtime;
        hang_before = hang_hit;
    end

    initial begin
        for (t = 0; t < 8; t = t + 1) begin
            tap_status[16 * t +: 16] = {8'd0, 8'h0F} + t;
            for (i = 0; i < 8; i = i + 1) tap_counters[32 * (8 * t + i) +: 32] = 32'h1000_0000 + 256 * t + i + 1;
            late_count[32 * t +: 32] = 32'h2000_0000 + t;
            down_events[32 * t +: 32] = 32'h3000_0000 + t;
        end
        for (i = 0; i < 9; i = i + 1) book_regs[i] = 32'd0;
        status_bits = 19'b1010_0101_0_11_01_10_01_1_0;

        // check the testbench CRC against the standard check value
        crc = 32'hFFFFFFFF;
        for (i = 0; i < 9; i = i + 1) crc = crc_bits(crc, "1" + i);
        check("testbench CRC-32 of 123456789 is CBF43926", ~crc == 32'hCBF43926);

        release_resets;
        idle_cycles(200);
        check("in-band status gives export link up", exp_link_up === 1'b1);

        // ARP
        build_arp(dut_ip);
        send_frame(1'b0, -1);
        want48(0, host_mac);
        want48(6, dut_mac);
        want16(12, 16'h0806);
        want32(14, 32'h0001_0800);
        want32(18, 32'h0604_0002);
        want48(22, dut_mac);
        want32(28, dut_ip);
        want48(32, host_mac);
        want32(38, host_ip);
        want_len = 42;
        wait_response(50, ok);
        if (ok) compare_response("ARP request gives the ARP reply bytes");
        else check("ARP request gives the ARP reply bytes", 1'b0);

        build_arp(32'hC0A8_0199);
        send_frame(1'b0, -1);
        expected_frames_dropped = expected_frames_dropped + 1;
        expect_silence("ARP request for another address is not answered", 20);

        // management registers with their reset values
        clear_ops;
        read_op(24'h000000, ID_VALUE);
        read_op(24'h000001, 32'h0000_1234);
        read_op(24'h000006, 32'h0001_0001);
        read_op(24'h000003, 32'h0000_00FF);
        read_op(24'h000008, 32'h0000_0001);
        read_op(24'h000009, 32'h0000_0200);
        read_op(24'h00000A, 32'hC0A8_010A);
        read_op(24'h00000B, 32'hFFFF_FFFF);
        read_op(24'h00000C, 32'h0000_FFFF);
        read_op(24'h00000D, 32'hC0A8_0101);
        read_op(24'h00000E, 32'h4F47_4F48);
        read_op(24'h00000F, 32'h0000_0800);
        read_op(24'h000004, 32'h0000_0000);
        write_op(24'h000004, 32'hCAFE_F00D);
        read_op(24'h000004, 32'hCAFE_F00D);
        transact("reset values, SCRATCH write and read back", 32'h0000_0001);
        expected_answered = expected_answered + 1;

        // STATUS, then CONTROL to the core domain
        clear_ops;
        read_op(24'h000002, {8'd0, status_bits[18:11], 5'd0, 1'b1, status_bits[9:0]});
        write_op(24'h000003, 32'h0000_0255);
        read_op(24'h000003, 32'h0000_0255);
        transact("STATUS and CONTROL", 32'h0000_0002);
        expected_answered = expected_answered + 1;
        idle_cycles(20);
        check("CONTROL reaches the core domain", core_control == 10'h255);

        // refusals
        clear_ops;
        add_op(8'd1, 24'h000007, 32'h1111_1111, 8'hC1, 32'h1111_1111, 1'b1);
        add_op(8'd1, 24'h123456, 32'h0, 8'hC1, 32'h0, 1'b1);
        add_op(8'd2, 24'h000000, 32'h2222_2222, 8'hC1, 32'h2222_2222, 1'b1);
        add_op(8'd1, 24'h000050, 32'h0, 8'hC1, 32'h0, 1'b1);
        add_op(8'd3, 24'h000004, 32'h3333_3333, 8'hC1, 32'h3333_3333, 1'b1);
        read_op(24'h000004, 32'hCAFE_F00D);
        transact("unknown, read-only, write-only and bad code give C1", 32'h0000_0003);
        expected_answered = expected_answered + 1;

        // dropped requests
        clear_ops;
        read_op(24'h000000, ID_VALUE);
        build_request(dut_mac, dut_ip, dut_port, 32'hBAD0_0001, 16'h4F53, 8'h01, 8'd1);
        send_frame(1'b0, -1);
        build_request(dut_mac, dut_ip, dut_port, 32'hBAD0_0002, 16'h4F52, 8'h02, 8'd1);
        send_frame(1'b0, -1);
        build_request(dut_mac, dut_ip, dut_port, 32'hBAD0_0003, 16'h4F52, 8'h01, 8'd0);
        send_frame(1'b0, -1);
        build_request(dut_mac, dut_ip, dut_port, 32'hBAD0_0004, 16'h4F52, 8'h01, 8'd33);
        send_frame(1'b0, -1);
        expected_requests_dropped = expected_requests_dropped + 4;
        expect_silence("bad magic, version and counts are dropped", 20);

        build_request(dut_mac, dut_ip, dut_port, 32'hBAD0_0005, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b1, -1);
        build_request(48'h0200_0000_0002, dut_ip, dut_port, 32'hBAD0_0006, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b0, -1);
        build_request(dut_mac, dut_ip, 16'd20297, 32'hBAD0_0007, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b0, -1);
        build_request(dut_mac, dut_ip, dut_port, 32'hBAD0_0008, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b0, 30);
        tx_buf[24] = tx_buf[24] ^ 8'h01;
        send_frame(1'b0, -1);
        expected_frames_dropped = expected_frames_dropped + 5;
        expect_silence("bad FCS, address, port, RX_ER, IP checksum dropped", 20);

        // two requests back to back
        clear_ops;
        read_op(24'h000004, 32'hCAFE_F00D);
        build_request(dut_mac, dut_ip, dut_port, 32'h0000_0010, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b0, -1);
        build_request(dut_mac, dut_ip, dut_port, 32'h0000_0011, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b0, -1);
        expect_response("first of two back-to-back requests", dut_mac, dut_ip, dut_port, 32'h0000_0010, 100);
        expect_response("second of two back-to-back requests", dut_mac, dut_ip, dut_port, 32'h0000_0011, 100);
        expected_answered = expected_answered + 2;

        // core and stamp registers through the bridges
        clear_ops;
        write_op(24'h000011, 32'h0001_2345);
        read_op(24'h000011, 32'h0001_2345);
        add_op(8'd2, 24'h000012, 32'h0100_0005, 8'hC2, 32'h0100_0005, 1'b1);
        add_op(8'd1, 24'h000019, 32'h0, 8'hC1, 32'h0, 1'b1);
        read_op(24'h000100, 32'h0000_000F);
        read_op(24'h000111, 32'h1000_0101);
        read_op(24'h000177, 32'h1000_0707);
        read_op(24'h000178, 32'h2000_0007);
        read_op(24'h000139, 32'h3000_0003);
        read_op(24'h00014A, 32'h1000_0408);
        add_op(8'd1, 24'h00010B, 32'h0, 8'hC1, 32'h0, 1'b1);
        add_op(8'd2, 24'h000101, 32'h5, 8'hC1, 32'h5, 1'b1);
        read_op(24'h000020, 32'h5A00_0020);
        read_op(24'h000026, 32'h5A00_0026);
        write_op(24'h000024, 32'h6543_2100);
        add_op(8'd2, 24'h000025, 32'h7, 8'hC1, 32'h7, 1'b1);
        add_op(8'd1, 24'h000028, 32'h0, 8'hC1, 32'h0, 1'b1);
        add_op(8'd1, 24'h000400, 32'h0, 8'hC1, 32'h0, 1'b1);
        transact("core and stamp accesses through the bridges", 32'h0000_0020);
        expected_answered = expected_answered + 1;

        // every offset of every tap, and an unused offset of each
        for (t = 0; t < 8; t = t + 1) begin
            clear_ops;
            read_op(24'h000100 + 16 * t, 32'h0000_000F + t);
            for (i = 1; i < 8; i = i + 1) read_op(24'h000100 + 16 * t + i, 32'h1000_0000 + 256 * t + i);
            read_op(24'h000108 + 16 * t, 32'h2000_0000 + t);
            read_op(24'h000109 + 16 * t, 32'h3000_0000 + t);
            read_op(24'h00010A + 16 * t, 32'h1000_0008 + 256 * t);
            add_op(8'd1, 24'h00010C + 16 * t + (t % 4), 32'h0, 8'hC1, 32'h0, 1'b1);
            transact("every tap register of one tap", 32'h0000_0100 + t);
            expected_answered = expected_answered + 1;
        end
        check("every tap register access answered on the fourth core edge",
              tap_answers == 8 + 8 * 12 && tap_answers_off == 0);
        $display("      tap accesses: %0d answered, %0d not on the fourth edge", tap_answers, tap_answers_off);

        // flash: a read passes
        spi_mark = spi_count;
        periods_mark = spi_periods;
        clear_ops;
        write_op(24'h000040, 32'h0000_0103);
        write_op(24'h000040, 32'h0000_0100);
        write_op(24'h000040, 32'h0000_0110);
        write_op(24'h000040, 32'h0000_0100);
        write_op(24'h000040, 32'h0000_0100);
        read_op(24'h000040, 32'h0000_00A4);
        write_op(24'h000040, 32'h0000_0000);
        read_op(24'h000040, 32'h0000_00A5);
        read_op(24'h000041, 32'h0000_0000);
        transact("flash read command answers", 32'h0000_0030);
        expected_answered = expected_answered + 1;
        check("flash read command is on MOSI in one chip select",
              spi_count - spi_mark == 6 && spi_periods - periods_mark == 1 &&
              spi_log[spi_mark % 256] == 8'h03 && spi_log[(spi_mark + 1) % 256] == 8'h00 &&
              spi_log[(spi_mark + 2) % 256] == 8'h10 && spi_log[(spi_mark + 3) % 256] == 8'h00 &&
              spi_log[(spi_mark + 4) % 256] == 8'h00 && spi_log[(spi_mark + 5) % 256] == 8'h00);

        // flash: write enable, then a page program inside the golden image is refused
        clear_ops;
        write_op(24'h000040, 32'h0000_0006);
        write_op(24'h000040, 32'h0000_0102);
        write_op(24'h000040, 32'h0000_0180);
        write_op(24'h000040, 32'h0000_0101);
        write_op(24'h000040, 32'h0000_0100);
        write_op(24'h000040, 32'h0000_01AA);
        write_op(24'h000040, 32'h0000_00BB);
        read_op(24'h000041, 32'h0000_0001);
        spi_mark = spi_count;
        periods_mark = spi_periods;
        transact("page program inside the golden image answers", 32'h0000_0031);
        expected_answered = expected_answered + 1;
        check("page program inside the golden image sends nothing",
              spi_count - spi_mark == 1 && spi_periods - periods_mark == 1 &&
              spi_log[spi_mark % 256] == 8'h06 && flash_cs_n === 1'b1);

        // flash: a page program just below the golden boundary passes
        clear_ops;
        write_op(24'h000040, 32'h0000_0006);
        write_op(24'h000040, 32'h0000_0102);
        write_op(24'h000040, 32'h0000_017F);
        write_op(24'h000040, 32'h0000_01FF);
        write_op(24'h000040, 32'h0000_0100);
        write_op(24'h000040, 32'h0000_0111);
        write_op(24'h000040, 32'h0000_0022);
        read_op(24'h000041, 32'h0000_0000);
        spi_mark = spi_count;
        periods_mark = spi_periods;
        transact("page program below the boundary answers", 32'h0000_0032);
        expected_answered = expected_answered + 1;
        check("page program below the boundary is on MOSI",
              spi_count - spi_mark == 7 && spi_periods - periods_mark == 2 &&
              spi_log[spi_mark % 256] == 8'h06 && spi_log[(spi_mark + 1) % 256] == 8'h02 &&
              spi_log[(spi_mark + 2) % 256] == 8'h7F && spi_log[(spi_mark + 3) % 256] == 8'hFF &&
              spi_log[(spi_mark + 4) % 256] == 8'h00 && spi_log[(spi_mark + 5) % 256] == 8'h11 &&
              spi_log[(spi_mark + 6) % 256] == 8'h22);

        // flash: chip erase and a sector erase at the golden boundary are refused
        clear_ops;
        write_op(24'h000040, 32'h0000_0060);
        read_op(24'h000041, 32'h0000_0001);
        write_op(24'h000040, 32'h0000_00C7);
        read_op(24'h000041, 32'h0000_0001);
        write_op(24'h000040, 32'h0000_0120);
        write_op(24'h000040, 32'h0000_0180);
        write_op(24'h000040, 32'h0000_0100);
        write_op(24'h000040, 32'h0000_0000);
        read_op(24'h000041, 32'h0000_0001);
        write_op(24'h000040, 32'h0000_0120);
        write_op(24'h000040, 32'h0000_017F);
        write_op(24'h000040, 32'h0000_01F0);
        write_op(24'h000040, 32'h0000_0000);
        read_op(24'h000041, 32'h0000_0000);
        spi_mark = spi_count;
        periods_mark = spi_periods;
        transact("chip erase and sector erases answer", 32'h0000_0033);
        expected_answered = expected_answered + 1;
        idle_cycles(500);
        check("chip erase refused, only the erase at 0x7FF000 sent",
              spi_count - spi_mark == 4 && spi_periods - periods_mark == 1 &&
              spi_log[spi_mark % 256] == 8'h20 && spi_log[(spi_mark + 1) % 256] == 8'h7F);

        // MDIO write on the right bus
        clear_ops;
        write_op(24'h000060, 32'h8000_0000 | (32'd3 << 21) | (32'd4 << 16) | 32'h0000_BEEF);
        add_op(8'd2, 24'h000060, 32'h0000_0000, 8'hC2, 32'h0000_0000, 1'b1);
        read_op(24'h000061, 32'h8000_0000);
        transact("MDIO write starts, a second command is refused", 32'h0000_0040);
        expected_answered = expected_answered + 1;
        #40000000;
        expected_bits = {2'b01, 2'b01, 5'd3, 5'd4, 2'b10, 16'hBEEF};
        check("MDIO write frame bit by bit on the right bus",
              mdio_bits[1] == 64 && mdio_frame[1] == {32'hFFFF_FFFF, expected_bits[31:0]} && mdc_edges[0] == 0);

        // MDIO read on the left bus
        clear_ops;
        write_op(24'h000060, 32'h4000_0000 | (32'd5 << 21) | (32'd2 << 16));
        transact("MDIO read starts", 32'h0000_0041);
        expected_answered = expected_answered + 1;
        #40000000;
        clear_ops;
        read_op(24'h000061, 32'h0000_1234);
        transact("MDIO read data in MDIO_STATUS", 32'h0000_0042);
        expected_answered = expected_answered + 1;
        check("MDIO read frame bit by bit, bus released after TA",
              mdio_bits[0] == 64 && mdio_frame[0][63:18] == {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd5, 5'd2} &&
              mdio_frame[0][17:0] == {2'b10, 16'h1234} && mdio_oe_errors == 0);

        // REBOOT
        clear_ops;
        write_op(24'h000050, 32'h1234_5678);
        transact("REBOOT with another value", 32'h0000_0050);
        expected_answered = expected_answered + 1;
        idle_cycles(100);
        check("REBOOT with another value gives no pulse", reboot_pulses == 0);
        clear_ops;
        write_op(24'h000050, 32'h5EB0_0700);
        transact("REBOOT with its key", 32'h0000_0051);
        expected_answered = expected_answered + 1;
        idle_cycles(200);
        check("REBOOT pulses reboot_n low for 25 cycles",
              reboot_pulses == 1 && reboot_rise_cycle - reboot_fall_cycle == 25);

        // DOMAIN_RESET
        clear_ops;
        write_op(24'h000005, 32'h0000_0308);
        add_op(8'd2, 24'h000005, 32'h0000_0001, 8'hC2, 32'h0000_0001, 1'b1);
        transact("DOMAIN_RESET write, a second one is refused", 32'h0000_0060);
        expected_answered = expected_answered + 1;
        #25000000;
        check("DOMAIN_RESET request 500 cycles after the write",
              reset_rise_cycle - reset_write_cycle == 500 && reset_publish_cycle > 0 &&
              reset_publish_cycle < reset_rise_cycle);
        check("DOMAIN_RESET request held 16 cycles", reset_fall_cycle - reset_rise_cycle == 16);
        check("DOMAIN_RESET request bits", reset_seen == 12'b0000_0011_1000);
        check("DOMAIN_RESET raises no PHY reset", phy_rise_cycle < 0);

        // MDIO refused while a PHY is in reset or its wait
        phy_state = 10'h301;
        idle_cycles(20);
        mdc_mark = mdc_edges[0] + mdc_edges[1];
        clear_ops;
        add_op(8'd2, 24'h000060, 32'h4000_0000, 8'hC2, 32'h4000_0000, 1'b1);
        read_op(24'h000061, 32'h4000_1234);
        read_op(24'h000062, 32'h8000_0101);
        transact("MDIO_COMMAND refused during the PHY wait, PHY_CONTROL shows it", 32'h0000_0062);
        expected_answered = expected_answered + 1;
        idle_cycles(200);
        check("no MDIO frame during the PHY wait", mdc_edges[0] + mdc_edges[1] == mdc_mark);
        phy_state = 10'h000;
        idle_cycles(20);

        // PHY_CONTROL reset of taps 0 and 2 and the export PHY
        clear_ops;
        write_op(24'h000062, 32'h0000_0105);
        add_op(8'd2, 24'h000060, 32'h4000_0000, 8'hC2, 32'h4000_0000, 1'b1);
        add_op(8'd2, 24'h000062, 32'h0000_0001, 8'hC2, 32'h0000_0001, 1'b1);
        add_op(8'd2, 24'h000005, 32'h0000_0001, 8'hC2, 32'h0000_0001, 1'b1);
        read_op(24'h000061, 32'h4000_1234);
        transact("PHY_CONTROL write, MDIO and further resets refused while it is pending", 32'h0000_0063);
        expected_answered = expected_answered + 1;
        #25000000;
        check("PHY_CONTROL of the export PHY stops the transmitter 500 cycles after the write",
              stop_rise_cycle - reset_write_cycle == 500);
        check("PHY_CONTROL request once the transmitter has stopped",
              stopped_time > stop_rise_time && phy_rise_time > stopped_time && phy_seen == 9'h105);
        check("PHY_CONTROL request held 16 cycles", phy_fall_cycle - phy_rise_cycle == 16);
        check("transmitter stop lifted with the request", stop_fall_cycle == phy_fall_cycle);
        check("PHY_CONTROL raises no domain reset", reset_rise_cycle < reset_write_cycle);

        // A DOMAIN_RESET waits for its answer to leave the pins, not only to be
        // taken from the FIFO: the 306-byte answer is held on the wire until 30 us.
        wire_hold = 1'b1;
        clear_ops;
        write_op(24'h000005, 32'h0000_0002);
        for (i = 0; i < 31; i = i + 1) read_op(24'h000000, ID_VALUE);
        transact("DOMAIN_RESET write with 31 reads answered", 32'h0000_0064);
        expected_answered = expected_answered + 1;
        wait (mgmt_cycle >= reset_write_cycle + 750);
        hold_time = $realtime;
        wire_hold = 1'b0;
        #5000000;
        check("DOMAIN_RESET request only after its answer has left the pins",
              gone_time >= hold_time && reset_rise_time > gone_time && reset_seen == 12'h002);
        check("DOMAIN_RESET request within 0.4 us of its answer leaving", reset_rise_time - gone_time < 400000);

        // the same for a PHY_CONTROL write of a tap PHY
        wire_hold = 1'b1;
        clear_ops;
        write_op(24'h000062, 32'h0000_0004);
        for (i = 0; i < 31; i = i + 1) read_op(24'h000000, ID_VALUE);
        transact("PHY_CONTROL write with 31 reads answered", 32'h0000_0065);
        expected_answered = expected_answered + 1;
        wait (mgmt_cycle >= reset_write_cycle + 750);
        hold_time = $realtime;
        wire_hold = 1'b0;
        #5000000;
        check("PHY_CONTROL request only after its answer has left the pins",
              gone_time >= hold_time && phy_rise_time > gone_time && phy_seen == 9'h004);
        check("PHY_CONTROL request within 0.4 us of its answer leaving", phy_rise_time - gone_time < 400000);

        // A PHY_CONTROL write of the export PHY, with a frame on the wire for
        // 6 us after the stop: the PHY's reset starts after that frame, and the
        // link is down from the PHY's reset until its in-band status is up.
        stop_busy = 800;
        clear_ops;
        write_op(24'h000062, 32'h0000_0100);
        transact("PHY_CONTROL write of the export PHY", 32'h0000_0066);
        expected_answered = expected_answered + 1;
        wait (phy_reset_request[8] === 1'b1);
        #50000;
        check("transmitter stopped only after the answer had left", stop_rise_time > gone_time);
        check("export PHY reset only after the frame on the wire has ended",
              stopped_time - stop_rise_time >= 6.0e6 && phy_rise_time > stopped_time && phy_seen == 9'h100);
        #150000;
        @(negedge mgmt_clk) export_phy_reset = 1'b1;
        rxc_stopped = 1'b1;
        #100000;
        check("export link down at once in the export PHY's reset", exp_link_up === 1'b0);
        #10000000;
        data_ddr = 8'hCC;
        idle_byte = 8'hCC;
        @(negedge mgmt_clk) export_phy_reset = 1'b0;
        rxc_stopped = 1'b0;
        check("export link down for the whole export PHY reset", link_up_in_phy_reset == 0);
        idle_cycles(20);
        check("export link stays down while the in-band status is down", exp_link_up === 1'b0);
        clear_ops;
        read_op(24'h000002, {8'd0, status_bits[18:11], 5'd0, 1'b0, status_bits[9:0]});
        transact("STATUS bit 10 off after the export PHY's reset", 32'h0000_0067);
        expected_answered = expected_answered + 1;
        idle_byte = 8'hDD;
        idle_cycles(20);
        check("export link up again once the in-band status is up", exp_link_up === 1'b1);
        stop_busy = 0;

        // new addresses take effect, the answer still comes from the old ones
        clear_ops;
        write_op(24'h000008, 32'h0000_0042);
        write_op(24'h00000A, 32'hC0A8_0114);
        write_op(24'h00000E, 32'h4F47_4F4C);
        transact("address change answered from the old address", 32'h0000_0070);
        expected_answered = expected_answered + 1;
        idle_cycles(50);
        clear_ops;
        read_op(24'h00000A, 32'hC0A8_0114);
        build_request(dut_mac, dut_ip, dut_port, 32'h0000_0071, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b0, -1);
        expected_frames_dropped = expected_frames_dropped + 1;
        expect_silence("request to the old address is dropped", 20);
        dut_mac = 48'h0200_0000_0042;
        dut_ip = 32'hC0A8_0114;
        dut_port = 16'h4F4C;
        transact("request to the new address answered from it", 32'h0000_0072);
        expected_answered = expected_answered + 1;
        check("configuration reaches the stamp domain",
              stamp_my_mac == dut_mac && stamp_my_ip == dut_ip && stamp_ports == 32'h4F47_4F4C &&
              stamp_host_mac == 48'hFFFF_FFFF_FFFF && stamp_host_ip == 32'hC0A8_0101 &&
              stamp_flush_ticks == 32'd2048);

        // a unit that never answers times out, and a fourth request finds the FIFO full
        clear_ops;
        add_op(8'd1, 24'h010005, 32'h0, 8'hC3, 32'h0, 1'b1);
        build_request(dut_mac, dut_ip, dut_port, 32'h0000_0080, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b0, -1);
        clear_ops;
        read_op(24'h000004, 32'hCAFE_F00D);
        build_request(dut_mac, dut_ip, dut_port, 32'h0000_0081, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b0, -1);
        build_request(dut_mac, dut_ip, dut_port, 32'h0000_0082, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b0, -1);
        build_request(dut_mac, dut_ip, dut_port, 32'h0000_0083, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b0, -1);
        expected_requests_dropped = expected_requests_dropped + 1;
        clear_ops;
        add_op(8'd1, 24'h010005, 32'h0, 8'hC3, 32'h0, 1'b1);
        expect_response("unit that never answers gives C3", dut_mac, dut_ip, dut_port, 32'h0000_0080, 1500);
        check("C3 comes 1 ms after the access is presented",
              $realtime - hang_start >= 1.0e9 && $realtime - hang_start < 1.02e9);
        clear_ops;
        read_op(24'h000004, 32'hCAFE_F00D);
        expect_response("first request queued behind it is answered", dut_mac, dut_ip, dut_port, 32'h0000_0081, 100);
        expect_response("second request queued behind it is answered", dut_mac, dut_ip, dut_port, 32'h0000_0082, 100);
        expect_silence("fourth request found the FIFO full", 20);
        expected_answered = expected_answered + 3;

        // a domain reset of the export receiver in mid-frame
        clear_ops;
        read_op(24'h000004, 32'hCAFE_F00D);
        build_request(dut_mac, dut_ip, dut_port, 32'h0000_0090, 16'h4F52, 8'h01, 8'd1);
        fork
            send_frame(1'b0, -1);
            begin
                #200000;
                @(posedge exp_rx_clk) exp_rx_rst <= 1'b1;
                #100000;
                @(posedge exp_rx_clk) exp_rx_rst <= 1'b0;
            end
        join
        expected_frames_dropped = expected_frames_dropped + 1;
        expect_silence("frame cut by an export receive reset is dropped", 20);
        check("export link state held through its reset", exp_link_up === 1'b1);
        transact("request right after the export receive reset", 32'h0000_0091);
        expected_answered = expected_answered + 1;

        // a stamp-domain reset while a response is half read
        clear_ops;
        for (i = 0; i < 8; i = i + 1) read_op(24'h000004, 32'hCAFE_F00D);
        build_request(dut_mac, dut_ip, dut_port, 32'h0000_00A0, 16'h4F52, 8'h01, 8'd8);
        t = resp_count;
        send_frame(1'b0, -1);
        wait (resp_fill >= 40);
        pop_stop = 1'b1;
        @(posedge stamp_clk) stamp_rst <= 1'b1;
        #2000000;
        @(posedge stamp_clk) stamp_rst <= 1'b0;
        pop_stop = 1'b0;
        expected_answered = expected_answered + 1;
        expect_silence("rest of a frame cut by a stamp reset is discarded", 20);
        clear_ops;
        read_op(24'h000026, 32'h5A00_0026);
        transact("request right after the stamp reset", 32'h0000_00A1);
        expected_answered = expected_answered + 1;

        // a management reset abandons a request in progress
        clear_ops;
        add_op(8'd1, 24'h010005, 32'h0, 8'hC3, 32'h0, 1'b1);
        build_request(dut_mac, dut_ip, dut_port, 32'h0000_00B0, 16'h4F52, 8'h01, 8'd1);
        send_frame(1'b0, -1);
        #20000000;
        @(posedge mgmt_clk) mgmt_rst <= 1'b1;
        #10240000;
        @(posedge mgmt_clk) mgmt_rst <= 1'b0;
        dut_mac = 48'h0200_0000_0001;
        dut_ip = 32'hC0A8_010A;
        dut_port = 16'd20296;
        expect_silence("request in progress at a management reset is abandoned", 20);
        clear_ops;
        read_op(24'h000004, 32'h0000_0000);
        read_op(24'h00000A, 32'hC0A8_010A);
        read_op(24'h000003, 32'h0000_00FF);
        transact("request after a management reset sees reset values", 32'h0000_00B1);
        expected_answered = 1;
        check("reset values published again to the core domain", core_control == 10'h0FF);

        // a core reset, then an access right after it
        @(posedge core_clk) core_rst <= 1'b1;
        #1000000;
        @(posedge core_clk) core_rst <= 1'b0;
        clear_ops;
        write_op(24'h000013, 32'h0000_4321);
        read_op(24'h000013, 32'h0000_4321);
        transact("core access right after a core reset", 32'h0000_00C0);
        expected_answered = expected_answered + 1;

        // counters
        clear_ops;
        read_op(24'h00040B, expected_answered);
        read_op(24'h00040C, expected_requests_dropped);
        read_op(24'h00040D, expected_frames_dropped);
        transact("answered, requests and frames dropped counters", 32'h0000_00D0);
        expected_answered = expected_answered + 1;

        // a loss of the LRC lock with the read pointer away from zero and the
        // register port moved
        clear_ops;
        write_op(24'h00000E, 32'h4F47_4F4D);
        transact("register port moved before a loss of the LRC lock", 32'h0000_00DF);
        expected_answered = expected_answered + 1;
        idle_cycles(50);
        dut_port = 16'h4F4D;
        scratch = 32'h0000_0000;
        while (receiver.request_fifo.read_slot != 3'd5) begin
            clear_ops;
            read_op(24'h000004, scratch);
            transact("request before a loss of the LRC lock", 32'h0000_00E0);
            expected_answered = expected_answered + 1;
        end
        fork
            lock_loss(2000);
            begin
                #1000000;
                check("published addresses kept through a loss of the LRC lock",
                      exp_reg_port == 16'h4F4D && exp_my_mac == dut_mac && exp_my_ip == dut_ip);
            end
        join
        idle_cycles(200);
        expect_silence("no request slot answered again after a loss of the LRC lock", 100);
        clear_ops;
        write_op(24'h000004, 32'h0BAD_CAFE);
        read_op(24'h000004, 32'h0BAD_CAFE);
        read_op(24'h00040C, 32'h0000_0000);
        read_op(24'h00040D, 32'h0000_0000);
        transact("request after a loss of the LRC lock, drop counts cleared", 32'h0000_00E1);
        expected_answered = expected_answered + 1;
        scratch = 32'h0BAD_CAFE;
        expect_silence("that request is answered once", 50);

        // a loss of the LRC lock at every nanosecond over four cycles from the
        // frame's judgement: the slot is written on the second edge after it
        // and published on the third
        lock_published = 0;
        lock_dropped = 0;
        for (t = 0; t < 33; t = t + 1) begin
            clear_ops;
            write_op(24'h000004, 32'h5100_0000 + t);
            read_op(24'h000004, 32'h5100_0000 + t);
            build_request(dut_mac, dut_ip, dut_port, 32'h0000_0100 + t, 16'h4F52, 8'h01, op_n[7:0]);
            fork
                send_frame(1'b0, -1);
                begin
                    @(posedge receiver.judge);
                    #(t * 1000);
                    lock_loss(1000);
                end
            join
            idle_cycles(200);
            wait_response(100, ok);
            if (ok) begin
                check("request cut by a lock loss is answered whole or not at all",
                      {resp_buf[resp_seen % 16][46], resp_buf[resp_seen % 16][47],
                       resp_buf[resp_seen % 16][48], resp_buf[resp_seen % 16][49]} == 32'h0000_0100 + t &&
                      resp_len[resp_seen % 16] == 50 + 8 * 2);
                resp_seen = resp_seen + 1;
                expected_answered = expected_answered + 1;
                scratch = 32'h5100_0000 + t;
                lock_published = lock_published + 1;
            end else begin
                lock_dropped = lock_dropped + 1;
            end
            expect_silence("no second answer after a lock loss at a commit", 20);
            clear_ops;
            read_op(24'h000004, scratch);
            transact("next request sees the write only if it was answered", 32'h0000_0200 + t);
            expected_answered = expected_answered + 1;
        end
        $display("      lock loss at 33 instants around a commit: %0d answered, %0d dropped",
                 lock_published, lock_dropped);
        check("lock losses around a commit both answer and drop requests", lock_published > 0 && lock_dropped > 0);
        clear_ops;
        read_op(24'h00040B, expected_answered);
        transact("answered count after the lock losses", 32'h0000_00E2);

        // export receive resets starting and ending at every cycle around a frame's last byte
        reset_sweep(0, 0, "ARP request");
        reset_sweep(0, 1, "ARP request");
        reset_sweep(1, 0, "register request");
        reset_sweep(1, 1, "register request");
        reset_sweep(2, 0, "request to another MAC address");
        reset_sweep(2, 1, "request to another MAC address");

        check("no gap inside a response frame", underruns == 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // give up if the run hangs
    initial begin
        #30000000000;
        $display("FAIL  testbench timed out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule

`default_nettype wire
