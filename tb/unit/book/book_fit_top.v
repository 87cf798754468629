// Book engine fit on the bid SRAM pins
`include "hoga_defs.vh"

module book_fit_top (
  input         core_clk,
  input         scan_in,
  input         scan_load,
  output        scan_out,
  output        bid_sram_clk,
  output [18:0] bid_sram_addr,
  output        bid_sram_ce_n,
  output        bid_sram_we_n,
  inout  [17:0] bid_sram_dq
);

  localparam integer IN_BITS = 169;
  localparam integer OUT_BITS = 164;

  // Feed every engine input from a register, as the neighbouring units do
  reg [IN_BITS-1:0] inputs;
  always @(posedge core_clk)
    inputs <= {inputs[IN_BITS-2:0], scan_in};

  wire        core_rst = inputs[0];
  wire [2:0]  slot_phase = inputs[3:1];
  wire        slot_start = inputs[4];
  wire [2:0]  req_op = inputs[7:5];
  wire [9:0]  req_symbol = inputs[17:8];
  wire [7:0]  req_tick = inputs[25:18];
  wire [31:0] req_quantity = inputs[57:26];
  wire [15:0] lookup_symbol = inputs[73:58];
  wire [31:0] lookup_price = inputs[105:74];
  wire        hold_granted = inputs[106];
  wire        sweep_done = inputs[107];
  wire        tap_down_pulse = inputs[108];
  wire        band_load_mode = inputs[109];
  wire        creg_valid = inputs[110];
  wire        creg_write = inputs[111];
  wire [23:0] creg_addr = inputs[135:112];
  wire [31:0] creg_wdata = inputs[167:136];
  wire        any_tap_down = inputs[168];

  wire [31:0] res_quantity;
  wire [2:0]  res_pos_status;
  wire        band_symbol_ok;
  wire        band_in_band;
  wire [7:0]  band_tick;
  wire        hold_request;
  wire        book_valid;
  wire        book_incomplete;
  wire        move_busy;
  wire        clear_busy;
  wire        sweep_request;
  wire        evt_valid;
  wire [7:0]  evt_code;
  wire [3:0]  evt_unit;
  wire [63:0] evt_arg;
  wire        creg_hit;
  wire        creg_done;
  wire [31:0] creg_rdata;
  wire [1:0]  creg_error;

  wire [18:0] sram_addr;
  wire        sram_ce_n;
  wire        sram_we_n;
  wire [17:0] sram_wdata;
  wire        sram_drive;
  wire [17:0] sram_rdata;

  book_engine #(.SIDE(0)) engine (
    .core_clk(core_clk), .core_rst(core_rst), .device_rst(core_rst), .slot_phase(slot_phase), .slot_start(slot_start),
    .req_quantity(req_quantity), .next_req_op(req_op), .next_req_symbol(req_symbol), .next_req_tick(req_tick),
    .res_quantity(res_quantity), .res_pos_status(res_pos_status),
    .lookup_symbol(lookup_symbol), .lookup_price(lookup_price),
    .band_symbol_ok(band_symbol_ok), .band_in_band(band_in_band), .band_tick(band_tick),
    .hold_request(hold_request), .hold_granted(hold_granted),
    .book_valid(book_valid), .book_incomplete(book_incomplete), .move_busy(move_busy), .clear_busy(clear_busy),
    .sweep_request(sweep_request), .sweep_done(sweep_done), .tap_down_pulse(tap_down_pulse),
    .any_tap_down(any_tap_down), .band_load_mode(band_load_mode),
    .sram_addr(sram_addr), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_wdata(sram_wdata),
    .sram_drive(sram_drive), .sram_rdata(sram_rdata),
    .evt_valid(evt_valid), .evt_code(evt_code), .evt_unit(evt_unit), .evt_arg(evt_arg),
    .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
    .creg_hit(creg_hit), .creg_done(creg_done), .creg_rdata(creg_rdata), .creg_error(creg_error)
  );

  sram_io io (
    .core_clk(core_clk), .addr(sram_addr), .ce_n(sram_ce_n), .we_n(sram_we_n), .wdata(sram_wdata),
    .drive(sram_drive), .rdata(sram_rdata),
    .sram_clk_pad(bid_sram_clk), .sram_addr_pad(bid_sram_addr), .sram_ce_n_pad(bid_sram_ce_n),
    .sram_we_n_pad(bid_sram_we_n), .sram_dq_pad(bid_sram_dq)
  );

  // Capture every engine output into registers and shift them out
  wire [OUT_BITS-1:0] results = {res_quantity, res_pos_status, band_symbol_ok, band_in_band, band_tick,
                                 hold_request, book_valid, book_incomplete, move_busy, clear_busy, sweep_request,
                                 evt_valid, evt_code, evt_unit, evt_arg, creg_hit, creg_done, creg_rdata, creg_error};
  reg [OUT_BITS-1:0] outputs;
  always @(posedge core_clk)
    outputs <= scan_load ? results : {outputs[OUT_BITS-2:0], 1'b0};

  assign scan_out = outputs[OUT_BITS-1];

endmodule
