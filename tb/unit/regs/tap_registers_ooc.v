// Tap registers for the out-of-context run
`default_nettype none

module tap_registers_ooc (
    input  wire              core_clk,
    input  wire              core_rst,
    input  wire              creg_valid,
    input  wire              creg_write,
    input  wire [23:0]       creg_addr,
    input  wire [31:0]       creg_wdata,
    output wire              creg_hit,
    output wire              creg_done,
    output wire [31:0]       creg_rdata,
    output wire [1:0]        creg_error,
    input  wire [8*16-1:0]   tap_status,
    input  wire [8*8*32-1:0] tap_counters,
    input  wire [8*32-1:0]   late_count,
    input  wire [8*32-1:0]   down_events
);
    wire [7:0]      tap_select;
    wire [10:0]     word_select;
    wire [8*32-1:0] tap_words;

    tap_regs registers (
        .core_clk(core_clk), .core_rst(core_rst),
        .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
        .creg_hit(creg_hit), .creg_done(creg_done), .creg_rdata(creg_rdata), .creg_error(creg_error),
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
endmodule

`default_nettype wire
