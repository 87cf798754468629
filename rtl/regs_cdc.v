// Register path synchronizers
`default_nettype none

module regs_sync #(
    parameter integer WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);
    (* ASYNC_REG = "TRUE" *) reg [WIDTH-1:0] stage0;
    (* ASYNC_REG = "TRUE" *) reg [WIDTH-1:0] stage1;

    // The input may be another domain's reset, taken here as a level.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk or posedge rst)
        if (rst) begin
            stage0 <= RESET_VALUE;
            stage1 <= RESET_VALUE;
        end else begin
            stage0 <= d;
            stage1 <= stage0;
        end
    /* verilator lint_on SYNCASYNCNET */

    assign q = stage1;
endmodule

// Quasi-static word carried by a toggle handshake and refreshed continuously.
module regs_handshake #(
    parameter integer WIDTH = 32,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_data
);
    reg  [WIDTH-1:0] held;
    reg              loaded;
    reg              request;
    reg              acknowledge;
    wire             acknowledge_src;
    wire             request_dst;

    regs_sync ack_sync (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_src));
    regs_sync req_sync (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_dst));

    // load the word, then flip the request one cycle later
    always @(posedge src_clk or posedge src_rst)
        if (src_rst) begin
            held <= RESET_VALUE;
            loaded <= 1'b0;
            request <= 1'b0;
        end else if (loaded) begin
            loaded <= 1'b0;
            request <= ~request;
        end else if (acknowledge_src == request) begin
            held <= src_data;
            loaded <= 1'b1;
        end

    // capture a word once its request has been seen
    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            dst_data <= RESET_VALUE;
            acknowledge <= 1'b0;
        end else if (request_dst != acknowledge) begin
            dst_data <= held;
            acknowledge <= request_dst;
        end

`ifndef SYNTHESIS
    // check the word and the take
    cdc_hold_check #(.WIDTH(WIDTH)) hold_check (
        .clk(src_clk), .rst(src_rst), .pending(request != acknowledge_src), .word(held)
    );
    cdc_take_check take_check (
        .src_rst(src_rst), .request(request),
        .dst_clk(dst_clk), .dst_rst(dst_rst), .take(request_dst != acknowledge)
    );
`endif
endmodule

`default_nettype wire
