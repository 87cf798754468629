// Two clocks with a flag, a device hold and a domain reset

module reach_sync (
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

module reach_level (
    input  wire clk,
    input  wire d,
    output wire q
);
    (* ASYNC_REG = "TRUE" *) reg stage_1 = 1'b0;
    (* ASYNC_REG = "TRUE" *) reg stage_2 = 1'b0;

    always @(posedge clk) begin
        stage_1 <= d;
        stage_2 <= stage_1;
    end

    assign q = stage_2;
endmodule

module reach_top (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       go,
    input  wire       pad_in,
    output wire [3:0] out_b,
    output wire       seen
);
    // source domain: a device hold, a stop flag and a level
    reg hold = 1'b1;
    reg stop = 1'b0;
    reg level = 1'b0;

    always @(posedge clk_a) begin
        hold <= !go;
        stop <= go && !level;
        level <= go;
    end

    // destination domain
    wire device_rst_b;
    reach_sync device_sync (.clk(clk_b), .async_rst(hold), .rst(device_rst_b));

    reg flag;
    always @(posedge clk_b or posedge stop)
        if (stop) flag <= 1'b1;
        else flag <= 1'b0;

    reg [3:0] count;
    always @(posedge clk_b or posedge device_rst_b)
        if (device_rst_b) count <= 4'd0;
        else if (flag) count <= count + 4'd1;

    reg [3:0] table_words [0:3];
    always @(posedge clk_b)
        if (flag) table_words[count[1:0]] <= count;

    // a domain reset asserted on an edge
    wire level_b;
    reach_level level_sync (.clk(clk_b), .d(level), .q(level_b));

    reg domain_hold;
    always @(posedge clk_b or posedge device_rst_b)
        if (device_rst_b) domain_hold <= 1'b1;
        else domain_hold <= level_b;

    reg [3:0] total;
    always @(posedge clk_b or posedge domain_hold)
        if (domain_hold) total <= 4'd0;
        else total <= total + count;

    reg [3:0] last_total
    always @(posedge clk_b)
        last_total <= total;

    wire pad_b;
    reach_level pad_sync (.clk(clk_b), .d(pad_in), .q(pad_b));

    assign out_b = last_total ^ table_words[0];
    assign seen = pad_b;
endmodule
