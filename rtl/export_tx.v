// Export transmitter

module export_tx (
  input             stamp_clk,
  // The reset also enters the batcher through two flops, as a level, so that
  // the batcher can count what the reset discards and its counters outlive it.
  /* verilator lint_off SYNCASYNCNET */
  input             stamp_rst,
  /* verilator lint_on SYNCASYNCNET */
  input             device_rst,

  // record FIFO, show-ahead
  input             rec_valid,
  input  [127:0]    rec_data,
  output            rec_pop,

  input             exp_link_up,

  // stop before a reset of the export PHY
  input             export_stop,
  output reg        export_stopped,

  // configuration
  input  [47:0]     my_mac,
  input  [31:0]     my_ip,
  input  [47:0]     host_mac,
  input  [31:0]     host_ip,
  input  [15:0]     rec_port,
  input  [15:0]     flush_ticks,

  input  [47:0]     time_now,
  input  [1:0]      time_status,

  // register responses and ARP replies
  input             rsp_valid,
  input  [7:0]      rsp_byte,
  input             rsp_last,
  output            rsp_pop,
  output reg        rsp_gone,

  // to rgmii_tx_io
  output reg [3:0]  txd_rise,
  output reg [3:0]  txd_fall,
  output reg        txctl_rise,
  output reg        txctl_fall,

  // record counters
  input             sreg_valid,
  input             sreg_write,
  input  [23:0]     sreg_addr,
  input  [31:0]     sreg_wdata,
  output            sreg_hit,
  output            sreg_done,
  output [31:0]     sreg_rdata,
  output [1:0]      sreg_error
);
  localparam integer RESPONSE_LOG2  = 11;

  // bring the link state, the stop and the stamp reset onto stamp_clk
  wire link_seen;
  wire stopping;
  wire halted;
  wire run = !halted;
  wire link_up = link_seen && !stopping;

  cdc_sync link_sync (.clk(stamp_clk), .rst(device_rst), .d(exp_link_up), .q(link_seen));
  cdc_sync stop_sync (.clk(stamp_clk), .rst(device_rst), .d(export_stop), .q(stopping));

  cdc_sync #(.RESET_VALUE(1'b1)) run_sync (
    .clk(stamp_clk), .rst(device_rst), .d(stamp_rst), .q(halted)
  );

  // fill and close batches
  wire        batch_ready;
  wire [6:0]  batch_count;
  wire [31:0] batch_sequence;
  wire [47:0] batch_time;
  wire [1:0]  batch_status;
  reg         batch_active;
  reg         batch_done;
  reg         word_read;
  reg  [8:0]  word_address;
  wire [31:0] word_data;

  batcher batch_unit (
    .stamp_clk(stamp_clk), .device_rst(device_rst), .run(run), .link_up(link_up),
    .rec_valid(rec_valid), .rec_head(rec_data), .rec_pop(rec_pop),
    .flush_ticks(flush_ticks), .time_now(time_now), .time_status(time_status),
    .batch_ready(batch_ready), .batch_count(batch_count), .batch_sequence(batch_sequence),
    .batch_time(batch_time), .batch_status(batch_status), .batch_active(batch_active),
    .batch_done(batch_done), .word_read(word_read), .word_address(word_address),
    .word_data(word_data),
    .sreg_valid(sreg_valid), .sreg_write(sreg_write), .sreg_addr(sreg_addr),
    .sreg_wdata(sreg_wdata), .sreg_hit(sreg_hit), .sreg_done(sreg_done),
    .sreg_rdata(sreg_rdata), .sreg_error(sreg_error)
  );

  // Responses are copied whole into a local buffer before they are sent,
  // because the response FIFO is filled at the management clock and would
  // run dry in the middle of a frame. A frame shorter than an Ethernet
  // header, or longer than the buffer, is dropped.
  reg                     copy_valid;
  reg                     copy_last;
  reg [7:0]               copy_data;
  reg [RESPONSE_LOG2-1:0] copy_address;
  reg                     copy_overflow;
  reg                     response_ready;
  reg [RESPONSE_LOG2-1:0] response_before_last;
  reg                     response_short;
  reg                     response_release;

  // The pop request comes from registers alone and the FIFO ignores it while
  // it has no byte, so the FIFO's read logic never waits for this side.
  assign rsp_pop = run && !response_ready && !(copy_valid && copy_last);

  // A stamp reset makes the FIFO drop the rest of a frame that is being
  // copied, so the part already copied is dropped too.
  wire copy_cut = halted && !copy_valid && copy_address != {RESPONSE_LOG2{1'b0}};
  wire copy_fits = !copy_overflow && copy_address >= 11'd13;

  // take each byte into a register first
  always @(posedge stamp_clk) begin
    copy_data <= rsp_byte;
    copy_last <= rsp_last;
  end

  always @(posedge stamp_clk or posedge device_rst)
    if (device_rst) begin
      copy_valid           <= 1'b0;
      copy_address         <= {RESPONSE_LOG2{1'b0}};
      copy_overflow        <= 1'b0;
      response_ready       <= 1'b0;
      response_before_last <= {RESPONSE_LOG2{1'b0}};
      response_short       <= 1'b0;
    end else begin
      copy_valid <= rsp_pop && rsp_valid;
      if (response_release)
        response_ready <= 1'b0;
      if (copy_cut) begin
        copy_address  <= {RESPONSE_LOG2{1'b0}};
        copy_overflow <= 1'b0;
      end
      if (copy_valid) begin
        if (copy_last) begin
          copy_address         <= {RESPONSE_LOG2{1'b0}};
          copy_overflow        <= 1'b0;
          response_ready       <= copy_fits;
          response_before_last <= copy_address - 1'b1;
          response_short       <= copy_address < 11'd59;
        end else if (&copy_address)
          copy_overflow <= 1'b1;
        else
          copy_address <= copy_address + 1'b1;
      end
    end

  // sequence the frames
  localparam [2:0] S_IDLE     = 3'd0;
  localparam [2:0] S_PREAMBLE = 3'd1;
  localparam [2:0] S_HEADER   = 3'd2;
  localparam [2:0] S_RECORDS  = 3'd3;
  localparam [2:0] S_RESPONSE = 3'd4;
  localparam [2:0] S_PAD      = 3'd5;
  localparam [2:0] S_FCS      = 3'd6;
  localparam [2:0] S_GAP      = 3'd7;

  reg [2:0]  state;
  reg [10:0] position;
  reg        sending_batch;
  reg        last_was_response;
  reg [6:0]  frame_count;
  reg [31:0] frame_sequence;
  reg [47:0] frame_time;
  reg [1:0]  frame_status;
  reg [10:0] before_last;
  reg        short_frame;

  // Each position of interest is flagged a cycle ahead. The position counts
  // up or restarts at zero, so a flag is only trusted in a part that cannot
  // begin right after the position it was set from (the gap uses 7 and 11,
  // because the check sequence before it ends at 3, and gap_first follows
  // the check sequence's last position).
  reg at_3;
  reg gap_first;
  reg at_4;
  reg at_7;
  reg at_11;
  reg at_54;
  reg at_57;
  reg at_59;
  reg at_last;

  always @(posedge stamp_clk) begin
    at_3    <= position == 11'd2;
    at_4    <= position == 11'd3;
    at_7    <= position == 11'd6;
    at_11   <= position == 11'd10;
    at_54   <= position == 11'd53;
    at_57   <= position == 11'd56;
    at_59   <= position == 11'd58;
    at_last <= position == before_last;
  end

  always @(posedge stamp_clk)
    gap_first <= state == S_FCS && at_3;

  wire ready_to_start = state == S_IDLE || (state == S_GAP && at_11);
  wire start_batch    = ready_to_start && link_up && batch_ready &&
                        (!response_ready || last_was_response);
  wire start_response = ready_to_start && link_up && response_ready && !start_batch;
  wire drop_response  = ready_to_start && !link_up && response_ready;

  wire [10:0] record_bytes = {frame_count, 4'd0};
  wire [15:0] ip_length    = 16'd44 + {5'd0, record_bytes};
  wire [15:0] udp_length   = 16'd24 + {5'd0, record_bytes};

  // sum the IPv4 header during the preamble
  reg [17:0] sum_fixed;
  reg [17:0] sum_addresses;
  reg [18:0] sum_total;
  reg [16:0] sum_folded;
  reg [15:0] ip_checksum;

  // The sum takes six cycles from the frame fields (position 1) to the
  // checksum (position 7), where the header loads it.
  reg [15:0] ip_length_sum;

  always @(posedge stamp_clk) begin
    ip_length_sum <= ip_length;
    sum_fixed     <= 18'h4500 + 18'h4000 + 18'h4011 + {2'b00, ip_length_sum} +
                     {2'b00, frame_sequence[15:0]};
    sum_addresses <= {2'b00, my_ip[31:16]} + {2'b00, my_ip[15:0]} +
                     {2'b00, host_ip[31:16]} + {2'b00, host_ip[15:0]};
    sum_total     <= {1'b0, sum_fixed} + {1'b0, sum_addresses};
    sum_folded    <= {1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]};
    ip_checksum   <= ~(sum_folded[15:0] + {15'd0, sum_folded[16]});
  end

  // shift the header out a byte a cycle
  reg [463:0] header;
  reg         header_load;

  wire [463:0] header_value = {
    host_mac, my_mac, 16'h0800,
    8'h45, 8'h00, ip_length, frame_sequence[15:0], 16'h4000, 8'h40, 8'h11, ip_checksum,
    my_ip, host_ip,
    rec_port, rec_port, udp_length, 16'h0000,
    16'h4F47, 8'h01, {1'b0, frame_count}, frame_sequence, {6'd0, frame_status}, 8'h00, frame_time
  };

  // Block RAM reads pass the output register of the block RAM and one more
  // register. Response bytes are therefore read three cycles ahead and
  // record words one word ahead.
  reg  [RESPONSE_LOG2-1:0] response_address;
  wire [7:0]               response_read;
  reg  [7:0]               response_byte;
  reg  [31:0]              record_word;

  registered_ram #(.WIDTH(8), .ADDRESS_BITS(RESPONSE_LOG2)) response (
    .write_clk(stamp_clk), .write_enable(copy_valid && !copy_overflow), .write_address(copy_address),
    .write_data(copy_data),
    .read_clk(stamp_clk), .read_enable(1'b1), .read_address(response_address),
    .read_data(response_read)
  );

  always @(posedge stamp_clk) begin
    response_byte <= response_read;
    record_word   <= word_data;
  end

  // pick the byte of this cycle
  reg       gen_enable;
  reg [7:0] gen_byte;
  reg       gen_crc;
  reg       gen_fcs;

  always @* begin
    gen_enable = 1'b1;
    gen_byte   = 8'h00;
    gen_crc    = 1'b1;
    gen_fcs    = 1'b0;
    case (state)
      S_PREAMBLE: begin
        gen_byte = position[2:0] == 3'd7 ? 8'hD5 : 8'h55;
        gen_crc  = 1'b0;
      end
      S_HEADER:   gen_byte = header[463:456];
      S_RECORDS:
        case (position[1:0])
          2'd0:    gen_byte = record_word[31:24];
          2'd1:    gen_byte = record_word[23:16];
          2'd2:    gen_byte = record_word[15:8];
          default: gen_byte = record_word[7:0];
        endcase
      S_RESPONSE: gen_byte = response_byte;
      S_PAD:      gen_byte = 8'h00;
      S_FCS: begin
        gen_crc = 1'b0;
        gen_fcs = 1'b1;
      end
      default: begin
        gen_enable = 1'b0;
        gen_crc    = 1'b0;
      end
    endcase
  end

  always @(posedge stamp_clk or posedge stamp_rst)
    if (stamp_rst) begin
      state             <= S_IDLE;
      position          <= 11'h7FF;
      sending_batch     <= 1'b0;
      last_was_response <= 1'b0;
      batch_active      <= 1'b0;
      batch_done        <= 1'b0;
      response_release  <= 1'b0;
      word_read         <= 1'b0;
      word_address      <= 9'd0;
      response_address  <= {RESPONSE_LOG2{1'b0}};
    end else begin
      batch_done       <= 1'b0;
      response_release <= drop_response;
      word_read        <= 1'b0;
      position         <= position + 11'd1;
      response_address <= response_address + 1'b1;

      case (state)
        S_IDLE:
          position <= 11'h7FF;

        S_PREAMBLE: begin
          if (at_4)
            response_address <= {RESPONSE_LOG2{1'b0}};
          if (at_7) begin
            position <= 11'd0;
            state    <= sending_batch ? S_HEADER : S_RESPONSE;
          end
        end

        S_HEADER: begin
          if (at_54) begin
            word_read    <= 1'b1;
            word_address <= 9'd0;
          end
          if (at_57) begin
            position <= 11'd0;
            state    <= S_RECORDS;
          end
        end

        S_RECORDS: begin
          if (position[1:0] == 2'd0) begin
            word_read    <= 1'b1;
            word_address <= position[10:2] + 9'd1;
          end
          if (at_last) begin
            position <= 11'd0;
            state    <= S_FCS;
          end
        end

        S_RESPONSE:
          if (at_last) begin
            if (short_frame)
              state <= S_PAD;
            else begin
              position <= 11'd0;
              state    <= S_FCS;
            end
          end

        S_PAD:
          if (at_59) begin
            position <= 11'd0;
            state    <= S_FCS;
          end

        S_FCS:
          if (at_3) begin
            position <= 11'd0;
            state    <= S_GAP;
          end

        // Release the batch or response to be taken on the edge that loads
        // its last byte into the output cells, which the stamp reset does not
        // clear. A reset from that edge on leaves the frame whole on the wire
        // and counts it sent, and an earlier one cuts the frame, counts the
        // batch as lost and sends the response again.
        S_GAP: begin
          if (gap_first) begin
            batch_done       <= sending_batch;
            response_release <= !sending_batch;
          end
          if (at_7)
            batch_active <= 1'b0;
          if (at_11) begin
            position <= 11'h7FF;
            state    <= S_IDLE;
          end
        end

        default: ;
      endcase

      if (start_batch || start_response) begin
        state             <= S_PREAMBLE;
        position          <= 11'd0;
        sending_batch     <= start_batch;
        batch_active      <= start_batch;
        last_was_response <= start_response;
      end
    end

  // Report each response once: sent, dropped without a link, too long or too
  // short for the buffer, or cut by a stamp reset. A drop holds the release
  // for two cycles, so the release counts only while the response is ready.
  always @(posedge stamp_clk or posedge device_rst)
    if (device_rst) begin
      rsp_gone       <= 1'b0;
      export_stopped <= 1'b0;
    end else begin
      rsp_gone       <= (response_release && response_ready) || copy_cut ||
                        (copy_valid && copy_last && !copy_fits);
      export_stopped <= stopping && state == S_IDLE;
    end

  // Latch the batch's frame fields in the cycle after its start, so that the
  // start decision drives a few registers rather than every field. The
  // batcher keeps them: batch_active protects the half from the start on, and
  // the sequence moves only with batch_done, which comes in the gap of the
  // frame before. The header needs them from position 7, its checksum from
  // position 1.
  reg latch_batch;

  always @(posedge stamp_clk or posedge device_rst)
    if (device_rst)
      latch_batch <= 1'b0;
    else
      latch_batch <= start_batch;

  always @(posedge stamp_clk) begin
    if (latch_batch) begin
      frame_count    <= batch_count;
      frame_sequence <= batch_sequence;
      frame_time     <= batch_time;
      frame_status   <= batch_status;
    end
    if (latch_batch)
      before_last <= {batch_count - 7'd1, 4'hE};
    if (start_response) begin
      before_last <= response_before_last;
      short_frame <= response_short;
    end
    header_load <= state == S_PREAMBLE && position == 11'd6;
    header      <= header_load ? header_value : {header[455:0], 8'h00};
  end

`ifndef SYNTHESIS
  // The fields latched a cycle after the start are those of the start cycle.
  reg [6:0]  start_count;
  reg [31:0] start_sequence;
  reg [47:0] start_time;
  reg [1:0]  start_status;

  always @(posedge stamp_clk) begin
    if (start_batch) begin
      start_count    <= batch_count;
      start_sequence <= batch_sequence;
      start_time     <= batch_time;
      start_status   <= batch_status;
    end
    if (latch_batch &&
        (batch_count != start_count || batch_sequence != start_sequence ||
         batch_time != start_time || batch_status != start_status))
      $fatal(1, "export_tx: the batch fields changed between the start and their latch");
  end
`endif

  // add the frame check sequence and drive the pins
  reg        line_enable;
  reg [7:0]  line_byte;
  reg        line_crc;
  reg        line_fcs;
  reg        line_start;
  reg [1:0]  line_fcs_index;
  reg [31:0] crc;
  wire [31:0] crc_next;

  crc32_d8 frame_crc (.crc(crc), .data(line_byte), .next(crc_next));

  always @(posedge stamp_clk or posedge stamp_rst)
    if (stamp_rst) begin
      line_enable    <= 1'b0;
      line_byte      <= 8'd0;
      line_crc       <= 1'b0;
      line_fcs       <= 1'b0;
      line_start     <= 1'b0;
      line_fcs_index <= 2'd0;
      crc            <= 32'hFFFFFFFF;
      txd_rise       <= 4'd0;
      txd_fall       <= 4'd0;
      txctl_rise     <= 1'b0;
      txctl_fall     <= 1'b0;
    end else begin
      line_enable    <= gen_enable;
      line_byte      <= gen_byte;
      line_crc       <= gen_crc;
      line_fcs       <= gen_fcs;
      line_start     <= state == S_PREAMBLE;
      line_fcs_index <= position[1:0];

      if (line_start)
        crc <= 32'hFFFFFFFF;
      else if (line_crc)
        crc <= crc_next;

      if (line_fcs)
        case (line_fcs_index)
          2'd0:    {txd_fall, txd_rise} <= ~crc[7:0];
          2'd1:    {txd_fall, txd_rise} <= ~crc[15:8];
          2'd2:    {txd_fall, txd_rise} <= ~crc[23:16];
          default: {txd_fall, txd_rise} <= ~crc[31:24];
        endcase
      else
        {txd_fall, txd_rise} <= line_byte;
      txctl_rise <= line_enable;
      txctl_fall <= line_enable;
    end
endmodule
