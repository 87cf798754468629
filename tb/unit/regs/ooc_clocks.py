# Clock targets for the out-of-context runs
ctx.addClock("exp_rx_clk", 167)
ctx.addClock("mgmt_clk", 34)
ctx.addClock("stamp_clk", 167)
ctx.addClock("core_clk", 75)
ctx.addClock("rd_clk", 167)
ctx.addClock("wr_clk", 34)
ctx.addClock("dst_clk", 167)
ctx.addClock("src_clk", 34)
