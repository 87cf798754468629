// Registered RAM testbench

`timescale 1ps/1ps

// One RAM against a plain array, with random writes and random reads. The
// expected read data follows the read address by two read cycles.
module ram_check #(
  parameter integer WIDTH        = 16,
  parameter integer ADDRESS_BITS = 10,
  parameter integer SEED         = 1
) (
  input write_clk,
  input read_clk
);
  localparam integer DEPTH = 1 << ADDRESS_BITS;

  reg                     write_enable = 1'b0;
  reg  [ADDRESS_BITS-1:0] write_address = 0;
  reg  [WIDTH-1:0]        write_data = 0;
  reg                     read_enable = 1'b0;
  reg  [ADDRESS_BITS-1:0] read_address = 0;
  wire [WIDTH-1:0]        read_data;

  registered_ram #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) ram (
    .write_clk(write_clk), .write_enable(write_enable), .write_address(write_address),
    .write_data(write_data),
    .read_clk(read_clk), .read_enable(read_enable), .read_address(read_address),
    .read_data(read_data)
  );

  reg [WIDTH-1:0] shadow [0:DEPTH-1];
  reg [WIDTH-1:0] expect_latch;
  reg [WIDTH-1:0] expect_out;
  reg [1:0]       primed = 2'b00;
  integer         compared = 0;
  integer         mismatches = 0;
  integer         seed = SEED;
  reg             reading = 1'b0;
  reg             writing = 1'b0;
  reg             split = 1'b0;
  reg             read_upper = 1'b0;

  // a random address, in one half while the halves are split
  function [ADDRESS_BITS-1:0] random_address;
    input upper;
    begin
      random_address = $random(seed);
      if (split)
        random_address[ADDRESS_BITS-1] = upper;
    end
  endfunction

  function [WIDTH-1:0] random_word;
    input integer dummy;
    integer part;
    begin
      for (part = 0; part < WIDTH; part = part + 32)
        random_word = {random_word, $random(seed)};
    end
  endfunction

  // writes: the whole array in turn, or random places in one half
  integer fill = -1;

  always @(posedge write_clk) begin
    if (write_enable)
      shadow[write_address] = write_data;
    write_enable <= 1'b0;
    if (fill >= 0 && fill < DEPTH) begin
      write_enable  <= 1'b1;
      write_address <= fill;
      write_data    <= random_word(0);
      fill = fill + 1;
    end else if (writing && ($random(seed) & 1)) begin
      write_enable  <= 1'b1;
      write_address <= random_address(!read_upper);
      write_data    <= random_word(0);
    end
  end

  // reads, compared two read cycles later
  always @(posedge read_clk) begin
    if (read_enable)
      expect_latch <= shadow[read_address];
    expect_out   <= expect_latch;
    primed       <= {primed[0], primed[0] | read_enable};
    read_enable  <= reading && ($random(seed) & 3) != 0;
    read_address <= random_address(read_upper);
  end

  always @(posedge read_clk) begin
    #1;
    if (reading && primed[1]) begin
      compared = compared + 1;
      if (read_data !== expect_out) begin
        mismatches = mismatches + 1;
        if (mismatches <= 5)
          $display("      %0d x %0d: read %h, expected %h at %0t ps", DEPTH, WIDTH, read_data, expect_out, $time);
      end
    end
  end

  task run;
    begin
      fill = 0;
      wait (fill == DEPTH);
      repeat (4) @(posedge write_clk);

      // read while nothing is written
      reading = 1'b1;
      repeat (2000) @(posedge read_clk);

      // write one half while the other is read, then swap
      split      = 1'b1;
      read_upper = 1'b1;
      writing    = 1'b1;
      repeat (2000) @(posedge read_clk);
      writing = 1'b0;
      repeat (8) @(posedge read_clk);
      read_upper = 1'b0;
      writing    = 1'b1;
      repeat (2000) @(posedge read_clk);
      writing = 1'b0;
      reading = 1'b0;
      repeat (4) @(posedge read_clk);
    end
  endtask
endmodule

module tb_registered_ram;
  reg core_clk  = 1'b0;
  reg stamp_clk = 1'b0;

  always #6667 core_clk = ~core_clk;
  always #4000 stamp_clk = ~stamp_clk;

  ram_check #(.WIDTH(128), .ADDRESS_BITS(9), .SEED(11)) records (.write_clk(core_clk), .read_clk(stamp_clk));
  ram_check #(.WIDTH(32), .ADDRESS_BITS(10), .SEED(12)) batch (.write_clk(stamp_clk), .read_clk(stamp_clk));
  ram_check #(.WIDTH(8), .ADDRESS_BITS(11), .SEED(13)) response (.write_clk(stamp_clk), .read_clk(stamp_clk));
  ram_check #(.WIDTH(8), .ADDRESS_BITS(10), .SEED(14)) response_fifo (.write_clk(core_clk), .read_clk(stamp_clk));

  integer passed = 0;
  integer failed = 0;

  task check;
    input            condition;
    input [8*72-1:0] name;
    begin
      if (condition) begin
        passed = passed + 1;
        $display("PASS  %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL  %0s", name);
      end
    end
  endtask

`ifdef SYNTHESIS
  // cells driven outside the modelled modes
  wire [31:0] misuse =
    records.ram.blocks[0].ram.misuse + records.ram.blocks[1].ram.misuse +
    records.ram.blocks[2].ram.misuse + records.ram.blocks[3].ram.misuse +
    records.ram.blocks[4].ram.misuse + records.ram.blocks[5].ram.misuse +
    records.ram.blocks[6].ram.misuse + records.ram.blocks[7].ram.misuse +
    batch.ram.blocks[0].ram.misuse + batch.ram.blocks[1].ram.misuse +
    response.ram.blocks[0].ram.misuse + response_fifo.ram.blocks[0].ram.misuse;
`endif

  initial begin
`ifdef SYNTHESIS
    $display("registered_ram: DP16KD cells");
`else
    $display("registered_ram: behavioural model");
`endif
    fork
      records.run;
      batch.run;
      response.run;
      response_fifo.run;
    join
    check(records.compared > 4000 && records.mismatches == 0, "512 x 128 on two clocks reads what was written");
    check(batch.compared > 4000 && batch.mismatches == 0, "1,024 x 32 reads what was written");
    check(response.compared > 4000 && response.mismatches == 0, "2,048 x 8 reads what was written");
    check(response_fifo.compared > 4000 && response_fifo.mismatches == 0, "1,024 x 8 on two clocks reads what was written");
`ifdef SYNTHESIS
    check(misuse == 0, "every cell is used in a modelled mode");
`endif
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(200000000);
    $display("FAIL  testbench timed out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
