// SPI configuration flash, 128 Mbit
`timescale 1ps/1ps

module flash_model #(
  parameter int unsigned GOLDEN = 32'h800000,
  parameter int unsigned ID = 32'hEF4018,
  parameter time PROGRAM_TIME = 30000000,
  parameter time ERASE_TIME = 60000000
) (
  input cs_n,
  input sck,
  input mosi,
  output reg miso
);
  // Assumed part figures: clock period, data setup and hold, chip select setup and deselect time
  localparam time MIN_PERIOD = 20000;
  localparam time SETUP = 2000;
  localparam time HOLD = 2000;
  localparam time SELECT_SETUP = 5000;
  localparam time DESELECT = 20000;
  localparam int REPORT_LIMIT = 20;

  int errors = 0;
  int forbidden = 0;
  int commands = 0;
  int programs = 0;
  int erases = 0;

  // The array keeps only what the case changed, on top of a fixed pattern: an old image below the golden
  // boundary and the golden image above it.
  byte unsigned changed [int unsigned];

  function automatic byte unsigned initial_byte(input int unsigned address);
    if (address >= GOLDEN) return byte'((address * 13 + (address >> 8) + 32'h5A) & 32'hFF);
    return byte'((address * 7 + 32'h33) & 32'hFF);
  endfunction

  function automatic byte unsigned content(input int unsigned address);
    int unsigned at = address & 32'hFFFFFF;
    return changed.exists(at) ? changed[at] : initial_byte(at);
  endfunction

  task automatic fail(input string what);
    if (errors < REPORT_LIMIT) $display("%0t ps: flash: %s", $time, what);
    errors = errors + 1;
  endtask

  // status
  reg write_enable = 1'b0;
  time busy_until = 0;

  function automatic bit busy();
    return $time < busy_until;
  endfunction

  // one chip-select period
  reg [7:0] shift_in = 8'd0;
  int bit_count = 0;
  int byte_count = 0;
  reg [7:0] command = 8'd0;
  int unsigned address = 0;
  int address_bytes = 3;
  byte unsigned page [$];
  reg [7:0] out_byte = 8'hFF;
  int out_bit = 8;
  int id_index = 0;
  bit ignored = 0;

  // timing
  time last_rise = 0;
  time last_mosi_change = 0;
  time select_time = 0;
  time deselect_time = 0;

  initial miso = 1'b1;

  // Edges rather than a plain change of value, which Verilator does not schedule on this port
  always @(posedge mosi or negedge mosi) begin
    if (!cs_n && $time - last_rise < HOLD && last_rise > select_time) fail("data changed within the hold time");
    last_mosi_change = $time;
  end

  function automatic int address_width(input reg [7:0] code);
    case (code)
      8'h12, 8'h13, 8'h21, 8'h3E, 8'hDC: return 4;
      8'h02, 8'h03, 8'h20, 8'h52, 8'hD8: return 3;
      default: return 0;
    endcase
  endfunction

  task automatic take_byte(input reg [7:0] value);
    int width;
    if (byte_count == 0) begin
      command = value;
      address = 0;
      page.delete();
      id_index = 0;
      commands = commands + 1;
      ignored = busy() && value != 8'h05;
      if (ignored) fail($sformatf("command 0x%02x while a program or erase is in progress", value));
      if (!ignored && address_width(value) == 0 && !(value inside {8'h01, 8'h04, 8'h05, 8'h06, 8'h31, 8'h60, 8'h9F, 8'hC7}))
        fail($sformatf("unknown command 0x%02x", value));
    end else begin
      width = address_width(command);
      if (byte_count <= width) begin
        address = (address << 8) | int'(value);
      end else if (command inside {8'h02, 8'h12, 8'h3E}) begin
        page.push_back(value);
      end
    end
    byte_count = byte_count + 1;

    // next byte to shift out
    out_bit = 0;
    out_byte = 8'hFF;
    if (!ignored)
      case (command)
        8'h9F: begin
          out_byte = id_index < 3 ? 8'((ID >> (16 - 8 * id_index)) & 32'hFF) : 8'h00;
          id_index = id_index + 1;
        end
        8'h05: out_byte = {6'd0, write_enable, busy()};
        8'h03, 8'h13:
          if (byte_count > address_width(command)) begin
            out_byte = content(address);
            address = address + 1;
          end
        default: ;
      endcase
  endtask

  // run the command of the period that just ended
  task automatic finish();
    int unsigned base, size;
    bit golden;
    if (byte_count == 0 || ignored) return;
    if (bit_count != 0) fail($sformatf("chip select rose after %0d bits of a byte", bit_count));
    golden = address >= GOLDEN || address_width(command) == 4;
    case (command)
      8'h06: write_enable = 1'b1;
      8'h04: write_enable = 1'b0;
      8'h01, 8'h31: begin
        forbidden = forbidden + 1;
        $display("%0t ps: flash: status register write 0x%02x reached the flash", $time, command);
        write_enable = 1'b0;
      end
      8'h02, 8'h12, 8'h3E: begin
        if (byte_count < 1 + address_width(command)) begin
          fail("page program without a complete address");
        end else if (!write_enable) begin
          $display("%0t ps: flash: page program at 0x%06x ignored without write enable", $time, address);
        end else begin
          if (golden) begin
            forbidden = forbidden + 1;
            $display("%0t ps: flash: page program 0x%02x at 0x%06x reached the flash", $time, command, address);
          end
          for (int i = 0; i < page.size(); i++) begin
            int unsigned at = ((address & ~32'hFF) | ((address + i) & 32'hFF)) & 32'hFFFFFF;
            changed[at] = content(at) & page[i];
          end
          $display("%0t ps: flash: page program at 0x%06x, %0d bytes", $time, address, page.size());
          programs = programs + 1;
          write_enable = 1'b0;
          busy_until = $time + PROGRAM_TIME;
        end
      end
      8'h20, 8'h21, 8'h52, 8'hD8, 8'hDC, 8'h60, 8'hC7: begin
        size = command inside {8'h20, 8'h21} ? 32'h1000 : command == 8'h52 ? 32'h8000 :
               command inside {8'hD8, 8'hDC} ? 32'h10000 : 32'h1000000;
        base = command inside {8'h60, 8'hC7} ? 0 : address & ~(size - 1) & 32'hFFFFFF;
        if (command inside {8'h60, 8'hC7}) golden = 1;
        if (address_width(command) != 0 && byte_count < 1 + address_width(command)) begin
          fail("erase without a complete address");
        end else if (!write_enable) begin
          $display("%0t ps: flash: erase 0x%02x at 0x%06x ignored without write enable", $time, command, address);
        end else begin
          if (golden) begin
            forbidden = forbidden + 1;
            $display("%0t ps: flash: erase 0x%02x at 0x%06x reached the flash", $time, command, address);
          end
          for (int unsigned at = base; at < base + size; at++) changed[at] = 8'hFF;
          $display("%0t ps: flash: erase of %0d bytes at 0x%06x", $time, size, base);
          erases = erases + 1;
          write_enable = 1'b0;
          busy_until = $time + ERASE_TIME;
        end
      end
      default: ;
    endcase
  endtask

  always @(negedge cs_n) begin
    if ($time - deselect_time < DESELECT && deselect_time > 0)
      fail($sformatf("chip select high for %0t ps, below the deselect time", $time - deselect_time));
    select_time = $time;
    bit_count = 0;
    byte_count = 0;
    ignored = 0;
    out_bit = 8;
  end

  always @(posedge cs_n) begin
    deselect_time = $time;
    finish();
    miso = 1'b1;
  end

  // mode 0: sample on the rising edge, shift out on the falling edge
  always @(posedge sck) begin
    if (!cs_n) begin
      if ($time - select_time < SELECT_SETUP) fail("clock rose too soon after chip select");
      if (last_rise > select_time && $time - last_rise < MIN_PERIOD) fail("clock period below the minimum");
      if ($time - last_mosi_change < SETUP) fail("data changed within the setup time");
      shift_in = {shift_in[6:0], mosi};
      bit_count = bit_count + 1;
      if (bit_count == 8) begin
        bit_count = 0;
        take_byte(shift_in);
      end
    end
    last_rise = $time;
  end

  always @(negedge sck) begin
    if (!cs_n && out_bit < 8) begin
      miso = out_byte[7 - out_bit];
      out_bit = out_bit + 1;
    end
  end

  final $display("  flash: %0d commands, %0d programs, %0d erases, %0d reached the golden image or were forbidden, %0d errors",
                 commands, programs, erases, forbidden, errors);

  export "DPI-C" function flash_errors;
  function int flash_errors();
    return errors;
  endfunction

  export "DPI-C" function flash_forbidden;
  function int flash_forbidden();
    return forbidden;
  endfunction

  export "DPI-C" function flash_counts;
  function int flash_counts(input int which);
    return which == 0 ? commands : which == 1 ? programs : erases;
  endfunction

  export "DPI-C" function flash_peek;
  function int flash_peek(input int address);
    return int'(content(address));
  endfunction
endmodule
