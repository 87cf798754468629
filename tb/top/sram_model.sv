// Pipelined no-turnaround SRAM, 512K x 18
`timescale 1ps/1ps

module sram_model #(
  parameter string NAME = "bid",
  parameter int SEED = 1
) (
  input clk,
  input [18:0] addr,
  input ce_n,
  input we_n,
  input [17:0] dq,
  output [17:0] bus_value,
  output reg [31:0] errors,
  output reg [31:0] reads,
  output reg [31:0] writes
);
  // Assumed part figures: clock to output, output hold, input setup and hold
  localparam time CLOCK_TO_OUT = 2500;
  localparam time OUTPUT_HOLD = 1500;
  localparam time SETUP = 1000;
  localparam time HOLD = 1000;
  localparam int REPORT_LIMIT = 20;

  reg [17:0] memory [0:524287];

  // array contents before the power-up clear
  initial begin
    for (int i = 0; i < 524288; i++) memory[i] = 18'((i * 2654435761 + SEED * 40503) >>> 7);
    errors = 0;
    reads = 0;
    writes = 0;
  end

  // The parent drives bus_value onto the data bus with weak strength, so that an FPGA driver shows
  // through. Verilator resolves the strengths only where the net is declared.
  reg out_enable = 1'b0;
  reg [17:0] out_data = '0;
  reg [17:0] pattern = 18'h2AAAA;
  wire [17:0] own_value = out_enable ? out_data : pattern;
  assign bus_value = own_value;
  wire fpga_drive = dq != own_value;

  // counts by kind for the summary at the end
  int kind_count[string];
  time kind_first[string];

  task automatic fail(input string kind, input string what);
    if (errors < REPORT_LIMIT) $display("%0t ps: sram %s: %s", $time, NAME, what);
    if (!kind_count.exists(kind)) begin
      kind_count[kind] = 0;
      kind_first[kind] = $time;
    end
    kind_count[kind] = kind_count[kind] + 1;
    errors = errors + 1;
  endtask

  final begin
    foreach (kind_count[kind])
      $display("  sram %s: %0d times %s, first at %0t ps", NAME, kind_count[kind], kind, kind_first[kind]);
  end

  // edge timing
  time last_edge = 0;
  time period = 13333;
  int edges = 0;
  time last_control_change = 0;
  time last_data_change = 0;
  time allow_until = 0;

  always @(addr or ce_n or we_n) begin
    last_control_change = $time;
    if (edges > 2 && $time - last_edge < HOLD) fail("address or control hold", $sformatf("address or control changed %0t ps after the clock edge", $time - last_edge));
  end

  // Edges of each bit, because Verilator does not schedule a block on any change of this resolved bus
  genvar dq_bit;
  for (dq_bit = 0; dq_bit < 18; dq_bit++) begin : dq_edges
    always @(posedge dq[dq_bit] or negedge dq[dq_bit]) last_data_change = $time;
  end

  // command pipeline, index 1 = sampled one edge ago
  reg read_1 = 1'b0, read_2 = 1'b0;
  reg write_1 = 1'b0, write_2 = 1'b0;
  reg [18:0] write_addr_1 = '0, write_addr_2 = '0;
  reg [17:0] read_data_1 = '0;

  task automatic check_drive();
    if (fpga_drive && out_enable) fail("bus contention", "bus contention: FPGA drives while the SRAM drives read data");
    else if (fpga_drive && $time > allow_until) fail("drive without a write", "FPGA drives the bus with no write pending");
  endtask

  always @(posedge fpga_drive) check_drive();
  always @(posedge out_enable) check_drive();
  always @(negedge clk) check_drive();

  always @(posedge clk) begin
    reg read_now, write_now;
    reg [17:0] array_value;

    if (edges > 0) period = $time - last_edge;
    edges = edges + 1;
    last_edge = $time;
    check_drive();

    if (edges > 2 && $time - last_control_change < SETUP)
      fail("address or control setup", $sformatf("address or control changed %0t ps before the clock edge", $time - last_control_change));

    read_now = !ce_n && we_n;
    write_now = !ce_n && !we_n;

    // read sampled now sees the array before this edge's write
    if (read_now) begin
      array_value = memory[addr];
      reads = reads + 1;
      if (write_1) fail("read after write", "read in the cycle right after a write");
    end

    // write data edge of the write sampled two edges ago
    if (write_2) begin
      if (!fpga_drive) fail("write data not driven", "write data edge with the bus not driven by the FPGA");
      else if ($time - last_data_change < SETUP) fail("write data setup", "write data changed less than the setup time before its edge");
      memory[write_addr_2] = dq;
      writes = writes + 1;
    end

    // drive window of the read sampled one edge ago ends after the next edge
    if (read_2) out_enable <= #(OUTPUT_HOLD) 1'b0;
    if (read_1) begin
      out_data <= #(CLOCK_TO_OUT) read_data_1;
      out_enable <= #(CLOCK_TO_OUT) 1'b1;
    end

    // the FPGA may drive from the edge after a write command until half a cycle after its data edge
    if (write_1) allow_until = $time + period + period / 2 + HOLD;
    if (!write_1 && !write_2 && $time > allow_until && !read_1 && !read_2) pattern = ~pattern;

    read_2 = read_1;
    read_1 = read_now;
    read_data_1 = array_value;
    write_2 = write_1;
    write_addr_2 = write_addr_1;
    write_1 = write_now;
    write_addr_1 = addr;
  end

  // backdoor for the checks
  export "DPI-C" function sram_peek;
  function int sram_peek(input int address);
    return int'(memory[address[18:0]]);
  endfunction

  // flip a stored bit, so that every read of the word fails its parity check until it is written
  export "DPI-C" function sram_flip;
  function void sram_flip(input int address, input int bit_index);
    memory[address[18:0]][bit_index] = ~memory[address[18:0]][bit_index];
    $display("%0t ps: sram %s: bit %0d of word 0x%05x flipped, now 0x%05x", $time, NAME, bit_index, address[18:0],
             memory[address[18:0]]);
  endfunction

  export "DPI-C" function sram_poke;
  function void sram_poke(input int address, input int value);
    memory[address[18:0]] = value[17:0];
  endfunction
endmodule
