// Register access bridge and tap registers
`default_nettype none

module reg_bridge #(
    parameter integer TIMEOUT_CYCLES = 75000,
    parameter integer BACKSTOP_CYCLES = 31250
) (
    input  wire        mgmt_clk,
    input  wire        mgmt_rst,
    input  wire        device_rst_mgmt,
    input  wire        start,
    input  wire        write,
    input  wire [23:0] addr,
    input  wire [31:0] wdata,
    output wire        idle,
    output reg         done,
    output reg  [31:0] rdata,
    output reg  [1:0]  error,

    input  wire        target_clk,
    input  wire        target_rst,
    input  wire        target_device_rst,
    output reg         reg_valid,
    output reg         reg_write,
    output reg  [23:0] reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire        reg_hit,
    input  wire        reg_done,
    input  wire [31:0] reg_rdata,
    input  wire [1:0]  reg_error
);
    localparam [1:0] ERROR_NONE = 2'd0, ERROR_NO_REGISTER = 2'd1, ERROR_TIMEOUT = 2'd3;

    // The request toggle and its word survive a management reset, so that a
    // request still in flight in the target domain is recognized when it answers.
    reg        request;
    reg        launch;
    reg        held_write;
    reg [23:0] held_addr;
    reg [31:0] held_wdata;
    reg        acknowledge;
    reg [31:0] answer_rdata;
    reg [1:0]  answer_error;
    wire       acknowledge_mgmt;
    wire       request_target;

    regs_sync ack_sync (.clk(mgmt_clk), .rst(device_rst_mgmt), .d(acknowledge), .q(acknowledge_mgmt));
    regs_sync req_sync (.clk(target_clk), .rst(target_device_rst), .d(request), .q(request_target));

    // load the word, flip the request one cycle later
    always @(posedge mgmt_clk or posedge device_rst_mgmt)
        if (device_rst_mgmt) begin
            request <= 1'b0;
            launch <= 1'b0;
            held_write <= 1'b0;
            held_addr <= 24'd0;
            held_wdata <= 32'd0;
        end else if (launch) begin
            launch <= 1'b0;
            request <= ~request;
        end else if (start && idle) begin
            launch <= 1'b1;
            held_write <= write;
            held_addr <= addr;
            held_wdata <= wdata;
        end

    // wait for the answer, or give up after the backstop time
    reg        waiting;
    reg [16:0] backstop;

    assign idle = !waiting && !launch && acknowledge_mgmt == request;

    always @(posedge mgmt_clk or posedge mgmt_rst)
        if (mgmt_rst) begin
            waiting <= 1'b0;
            backstop <= 17'd0;
            done <= 1'b0;
            rdata <= 32'd0;
            error <= ERROR_NONE;
        end else begin
            done <= 1'b0;
            if (start && idle) begin
                waiting <= 1'b1;
                backstop <= 17'd0;
            end else if (waiting && !launch) begin
                backstop <= backstop + 17'd1;
                if (acknowledge_mgmt == request) begin
                    waiting <= 1'b0;
                    done <= 1'b1;
                    rdata <= answer_rdata;
                    error <= answer_error;
                end else if (backstop == BACKSTOP_CYCLES[16:0]) begin
                    waiting <= 1'b0;
                    done <= 1'b1;
                    rdata <= 32'd0;
                    error <= ERROR_TIMEOUT;
                end
            end
        end

    // present the access in the target domain until a unit answers
    localparam [1:0] T_IDLE = 2'd0, T_ACTIVE = 2'd1, T_ANSWER = 2'd2;

    reg [1:0]  phase;
    reg        pending;
    reg        hit_seen;
    reg [16:0] timer;
    wire       target_in_reset;

    // A reset of the target domain answers the access in flight as timed out,
    // so that it is never presented twice, and holds new ones until it ends.
    regs_sync #(.RESET_VALUE(1'b1)) reset_seen (
        .clk(target_clk), .rst(target_device_rst), .d(target_rst), .q(target_in_reset)
    );

    // Register the answer and the waits before they are decided on. The
    // stages' answer is a cycle late, so a unit that decodes in two cycles
    // shows its hit when the timer reads 4, and no hit is declared at 5.
    reg        answer_done;
    reg        answer_hit;
    reg [31:0] answer_word;
    reg [1:0]  answer_code;
    reg        no_hit_due;
    reg        timeout_due;

    always @(posedge target_clk) begin
        answer_done <= reg_done;
        answer_hit <= reg_hit;
        answer_word <= reg_rdata;
        answer_code <= reg_error;
        no_hit_due <= phase == T_ACTIVE && timer == 17'd4;
        timeout_due <= phase == T_ACTIVE && timer == TIMEOUT_CYCLES[16:0] - 17'd2;
    end

    always @(posedge target_clk or posedge target_device_rst)
        if (target_device_rst) begin
            phase <= T_IDLE;
            pending <= 1'b0;
            acknowledge <= 1'b0;
            hit_seen <= 1'b0;
            timer <= 17'd0;
            reg_valid <= 1'b0;
            reg_write <= 1'b0;
            reg_addr <= 24'd0;
            reg_wdata <= 32'd0;
            answer_rdata <= 32'd0;
            answer_error <= ERROR_NONE;
        end else begin
            case (phase)
                T_IDLE:
                    if (request_target != acknowledge && !target_in_reset) begin
                        pending <= request_target;
                        reg_valid <= 1'b1;
                        reg_write <= held_write;
                        reg_addr <= held_addr;
                        reg_wdata <= held_wdata;
                        hit_seen <= 1'b0;
                        timer <= 17'd0;
                        phase <= T_ACTIVE;
                    end
                T_ACTIVE: begin
                    timer <= timer + 17'd1;
                    if (answer_hit) hit_seen <= 1'b1;
                    if (target_in_reset) begin
                        answer_rdata <= 32'd0;
                        answer_error <= ERROR_TIMEOUT;
                        reg_valid <= 1'b0;
                        phase <= T_ANSWER;
                    end else if (answer_done) begin
                        answer_rdata <= answer_word;
                        answer_error <= answer_code;
                        reg_valid <= 1'b0;
                        phase <= T_ANSWER;
                    end else if (!hit_seen && !answer_hit && no_hit_due) begin
                        answer_rdata <= 32'd0;
                        answer_error <= ERROR_NO_REGISTER;
                        reg_valid <= 1'b0;
                        phase <= T_ANSWER;
                    end else if (timeout_due) begin
                        answer_rdata <= 32'd0;
                        answer_error <= ERROR_TIMEOUT;
                        reg_valid <= 1'b0;
                        phase <= T_ANSWER;
                    end
                end
                default: begin
                    acknowledge <= pending;
                    phase <= T_IDLE;
                end
            endcase
        end

`ifndef SYNTHESIS
    // check the access word and its take
    cdc_hold_check #(.WIDTH(57)) access_hold_check (
        .clk(mgmt_clk), .rst(device_rst_mgmt), .pending(request != acknowledge_mgmt),
        .word({held_write, held_addr, held_wdata})
    );
    cdc_take_check access_take_check (
        .src_rst(device_rst_mgmt), .request(request),
        .dst_clk(target_clk), .dst_rst(target_device_rst),
        .take(phase == T_IDLE && request_target != acknowledge && !target_in_reset)
    );

    // check the answer word and its take
    cdc_hold_check #(.WIDTH(34)) answer_hold_check (
        .clk(target_clk), .rst(target_device_rst), .pending(request_target == acknowledge),
        .word({answer_rdata, answer_error})
    );
    cdc_take_check answer_take_check (
        .src_rst(target_device_rst), .request(acknowledge),
        .dst_clk(mgmt_clk), .dst_rst(device_rst_mgmt),
        .take(waiting && !launch && acknowledge_mgmt == request)
    );
`endif
endmodule

// Tap counters and status on the core register bus (0x000100 to 0x00017F).
module tap_regs (
    input  wire            core_clk,
    input  wire            core_rst,
    input  wire            creg_valid,
    input  wire            creg_write,
    input  wire [23:0]     creg_addr,
    input  wire [31:0]     creg_wdata,
    output wire            creg_hit,
    output reg             creg_done,
    output reg  [31:0]     creg_rdata,
    output reg  [1:0]      creg_error,
    output reg  [7:0]      tap_select,
    output reg  [10:0]     word_select,
    input  wire [8*32-1:0] tap_words
);
    wire [2:0] tap = creg_addr[6:4];
    wire [3:0] offset = creg_addr[3:0];

    assign creg_hit = creg_valid && creg_addr[23:7] == 17'd2;

    // The counters sit beside their taps on both edges of the die, so each
    // tap registers its own word in a tap_word_select there, and only the
    // selected tap's word is not zero. The words are registered on the second
    // edge of the access, and the answer follows on the fourth.
    reg [1:0] stage;
    reg       answered;

    integer index;

    // decode the tap and the offset one-hot
    always @(posedge core_clk) begin
        for (index = 0; index < 8; index = index + 1)
            tap_select[index] <= tap == index[2:0];
        for (index = 0; index < 11; index = index + 1)
            word_select[index] <= offset == index[3:0];
    end

    // merge the words
    reg [31:0] tap_word;

    always @(*) begin
        tap_word = 32'd0;
        for (index = 0; index < 8; index = index + 1)
            tap_word = tap_word | tap_words[32*index +: 32];
    end

    // answer once per access
    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            stage <= 2'd0;
            answered <= 1'b0;
            creg_done <= 1'b0;
            creg_rdata <= 32'd0;
            creg_error <= 2'd0;
        end else begin
            creg_done <= 1'b0;
            creg_rdata <= 32'd0;
            creg_error <= 2'd0;
            if (!creg_valid) begin
                stage <= 2'd0;
                answered <= 1'b0;
            end else if (creg_hit && !answered) begin
                if (stage != 2'd3) begin
                    stage <= stage + 2'd1;
                end else begin
                    answered <= 1'b1;
                    creg_done <= 1'b1;
                    if (creg_write || offset > 4'd10) begin
                        creg_error <= 2'd1;
                        creg_rdata <= creg_wdata;
                    end else begin
                        creg_rdata <= tap_word;
                    end
                end
            end
        end
endmodule

// One tap's register word by the offset of the tap register map, or zero
// while another tap is selected.
module tap_word_select (
    input  wire            core_clk,
    input  wire            selected,
    input  wire [10:0]     word_select,
    input  wire [15:0]     status,
    input  wire [8*32-1:0] counters,
    input  wire [31:0]     late_count,
    input  wire [31:0]     down_events,
    output reg  [31:0]     word
);
    localparam integer WORDS = 11;

    // words in offset order, the eighth counter (stop drops) last at offset 10
    wire [WORDS*32-1:0] words = {counters[7*32 +: 32], down_events, late_count, counters[0 +: 7*32],
                                 16'd0, status};

    // select with an AND-OR of the words
    reg [31:0] picked;

    integer index;

    always @(*) begin
        picked = 32'd0;
        for (index = 0; index < WORDS; index = index + 1)
            picked = picked | ({32{word_select[index]}} & words[32*index +: 32]);
    end

    always @(posedge core_clk)
        word <= selected ? picked : 32'd0;
endmodule

`default_nettype wire
