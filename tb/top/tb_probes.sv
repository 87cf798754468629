// Testbench probes inside the top level
`timescale 1ps/1ps

module tb_probes #(
  parameter int PPS_CYCLES = 12500,
  parameter int REF_EDGES = 1000,
  parameter bit RAISES = 1
) (
  input core_clk,
  input stamp_clk,
  input [7:0] rx_clk,
  input slot_start,
  input release_valid,
  input [2:0] release_tap,
  input [47:0] release_stamp,
  input [7:0] watermark,
  input [7:0] fifo_valid,
  input [79:0] fifo_fill,
  input time_valid,
  input time_write,
  input [23:0] time_address,
  input [31:0] time_data,
  input core_rst,
  input [2:0] raise_valid,
  input [23:0] raise_code,
  input [11:0] raise_unit,
  input [191:0] raise_argument,
  input [1:0] time_status,
  input status_taken,
  input record_write,
  input [127:0] record_data,
  input [47:0] raw_gray
);
  import "DPI-C" function void tb_probe_second(input int cycles, input int edges);
  import "DPI-C" function void tb_probe_release(input longint when, input int tap, input longint stamp);
  import "DPI-C" function void tb_probe_watermark(input longint when, input int mask, input int valid);
  import "DPI-C" function void tb_probe_fill(input longint when, input int tap, input int fill);
  import "DPI-C" function void tb_probe_time_access(input longint when, input int write, input int address,
                                                    input int data);
  import "DPI-C" function void tb_probe_raises_present(input int present);
  import "DPI-C" function void tb_probe_raise(input longint when, input int source, input int code, input int unit,
                                              input longint argument, input longint raw);
  import "DPI-C" function void tb_probe_time_status(input longint when, input int status, input longint raw);
  import "DPI-C" function void tb_probe_status_word(input longint when);
  import "DPI-C" function void tb_probe_event_write(input longint when, input longint high, input longint low);

  initial tb_probe_second(PPS_CYCLES, REF_EDGES);
  initial tb_probe_raises_present(int'(RAISES));

  // one call per merge release, in k = 0 of the slot after it
  always @(posedge core_clk)
    if (slot_start && release_valid) tb_probe_release($time, int'(release_tap), longint'(release_stamp));

  // tap admission into the watermark
  always @(watermark) tb_probe_watermark($time, int'(watermark), int'(fifo_valid));

  // peak fill of each tap FIFO on its write side
  genvar tap;
  generate
    for (tap = 0; tap < 8; tap = tap + 1) begin : fill
      logic [9:0] peak = 10'd0;

      always @(posedge rx_clk[tap])
        if (fifo_fill[10 * tap +: 10] > peak) begin
          peak <= fifo_fill[10 * tap +: 10];
          tb_probe_fill($time, tap, int'(fifo_fill[10 * tap +: 10]));
        end
    end
  endgenerate

  // time register accesses as they reach the time base
  logic time_seen = 1'b0;
  wire time_hit = time_valid && time_address[23:3] == 21'h4;

  always @(posedge stamp_clk) begin
    time_seen <= time_hit;
    if (time_hit && !time_seen) tb_probe_time_access($time, int'(time_write), int'(time_address), int'(time_data));
  end

  // R of the stamp domain as a flop on the given clock samples it
  function automatic longint raw_of(input logic [47:0] gray);
    logic [47:0] binary;
    binary[47] = gray[47];
    for (int bit_index = 46; bit_index >= 0; bit_index--) binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return longint'(binary);
  endfunction

  // events passed to the record stage by the liveness unit and the two book engines, with R as the core
  // clock edge that ends the cycle of the raise samples it
  always @(posedge core_clk)
    for (int source = 0; source < 3; source++)
      if (raise_valid[source])
        tb_probe_raise($time, source, int'(raise_code[8 * source +: 8]), int'(raise_unit[4 * source +: 4]),
                       longint'(raise_argument[64 * source +: 64]), raw_of(raw_gray));

  // Report each change of the time base's status at the end of the first stamp cycle that has it, with R
  // in that cycle.
  logic [1:0] status_before = 2'd1;

  always @(posedge stamp_clk) begin
    if (RAISES && time_status != status_before) tb_probe_time_status($time, int'(time_status), raw_of(raw_gray));
    status_before <= time_status;
  end

  // the first status word that the core takes after each core reset
  logic word_awaited = 1'b1;

  always @(posedge core_rst) word_awaited = 1'b1;

  always @(status_taken)
    if (!core_rst && word_awaited && RAISES) begin
      word_awaited = 1'b0;
      tb_probe_status_word($time);
    end

  // event records as the record stage writes them
  always @(posedge core_clk)
    if (record_write && record_data[127:124] == 4'd3)
      tb_probe_event_write($time, longint'(record_data[127:64]), longint'(record_data[63:0]));
endmodule
