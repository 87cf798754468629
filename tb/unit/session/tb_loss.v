// Core reset loss count testbench

`timescale 1ns/1ps
`include "hoga_defs.vh"

module tb_loss;

    parameter integer SESSIONS = 560;
    parameter integer TRIALS   = 300;

    localparam integer MESSAGES  = 65536;
    localparam integer NO_RELEASE = -1;

    // Clock and resets. The core reset changes on a clock edge, as the reset
    // controller drives it for a DOMAIN_RESET request.
    reg core_clk = 1'b0;
    always #6.667 core_clk = !core_clk;

    reg     core_rst   = 1'b1;
    reg     device_rst = 1'b1;
    reg     stamp_rst  = 1'b0;
    integer cycle      = 0;

    always @(posedge core_clk)
        cycle <= cycle + 1;

    // Merge: slot counter, release at the end of k = 5, output held for a slot
    reg  [2:0]        slot_phase = 3'd0;
    wire              slot_start = (slot_phase == 3'd0);
    reg               mrg_valid  = 1'b0;
    reg  [`MSG_W-1:0] mrg_msg    = {`MSG_W{1'b0}};
    reg  [47:0]       mrg_stamp  = 48'd0;
    reg  [2:0]        mrg_tap    = 3'd0;

    // Messages by id, released in id order, -1 in the queue is a spare slot
    reg [2:0]  m_type     [0:MESSAGES-1];
    reg [2:0]  m_tap      [0:MESSAGES-1];
    reg [15:0] m_session  [0:MESSAGES-1];
    reg [31:0] m_sequence [0:MESSAGES-1];
    reg        m_pairs    [0:MESSAGES-1];
    reg        m_recorded [0:MESSAGES-1];
    integer    m_release  [0:MESSAGES-1];
    integer    queue      [0:MESSAGES-1];
    integer    queue_head = 0;
    integer    queue_tail = 0;
    integer    next_id    = 0;

    wire       release_now = slot_phase == 3'd5 && !core_rst && queue_head != queue_tail;
    wire [7:0] mrg_pop     = (release_now && queue[queue_head] >= 0) ? 8'd1 << m_tap[queue[queue_head]] : 8'd0;
    integer    pick;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            slot_phase <= 3'd0;
            mrg_valid  <= 1'b0;
        end else begin
            slot_phase <= (slot_phase == 3'd5) ? 3'd0 : slot_phase + 3'd1;
            if (slot_phase == 3'd5) begin
                mrg_valid <= 1'b0;
                if (release_now) begin
                    pick = queue[queue_head];
                    queue_head = queue_head + 1;
                    if (pick >= 0) begin
                        m_release[pick] = cycle;
                        mrg_valid <= 1'b1;
                        mrg_tap   <= m_tap[pick];
                        mrg_stamp <= {16'd0, cycle};
                        mrg_msg   <= {m_type[pick], 1'b0, m_session[pick], m_sequence[pick], 16'd5,
                                      32'd100, 32'd1, cycle[23:0]};
                    end
                end
            end
        end
    end

    // Session unit and record stage
    wire              ses_valid, ses_late, ses_is_order, ses_book_side, ses_hist_valid;
    wire [`MSG_W-1:0] ses_msg;
    wire [47:0]       ses_stamp;
    wire [2:0]        ses_tap, ses_class, ses_outcome, ses_book_op, ses_pos_status;
    wire [9:0]        ses_book_symbol;
    wire [7:0]        ses_book_tick;
    wire [31:0]       ses_book_quantity, ses_latency;
    wire [1:0]        ses_hist_gateway;
    wire [1:0]        sweep_done;
    wire              clearing;
    wire              unused_hit, unused_done;
    wire [31:0]       unused_rdata;
    wire [1:0]        unused_error;

    session_unit #(.SESSIONS(SESSIONS)) session (
        .core_clk(core_clk), .core_rst(core_rst), .device_rst(device_rst),
        .slot_phase(slot_phase), .slot_start(slot_start),
        .mrg_valid(mrg_valid), .mrg_msg(mrg_msg), .mrg_stamp(mrg_stamp), .mrg_tap(mrg_tap), .mrg_late(1'b0),
        .band_symbol_ok(1'b1), .band_in_band(1'b1), .band_tick(8'd0),
        .book_valid(2'b11), .sweep_request(2'b00), .sweep_done(sweep_done), .clearing(clearing),
        .ses_valid(ses_valid), .ses_msg(ses_msg), .ses_stamp(ses_stamp), .ses_tap(ses_tap), .ses_late(ses_late),
        .ses_is_order(ses_is_order), .ses_class(ses_class), .ses_outcome(ses_outcome),
        .ses_book_op(ses_book_op), .ses_book_side(ses_book_side), .ses_book_symbol(ses_book_symbol),
        .ses_book_tick(ses_book_tick), .ses_book_quantity(ses_book_quantity), .ses_pos_status(ses_pos_status),
        .ses_hist_valid(ses_hist_valid), .ses_hist_gateway(ses_hist_gateway), .ses_latency(ses_latency),
        .creg_valid(1'b0), .creg_write(1'b0), .creg_addr(24'd0), .creg_wdata(32'd0),
        .creg_hit(unused_hit), .creg_done(unused_done), .creg_rdata(unused_rdata), .creg_error(unused_error)
    );

    // time conversion stand-in, three cycles as in the core
    wire [47:0] conv_raw;
    wire        conv_event;
    reg  [47:0] conv_delay = 48'd0;
    reg  [47:0] conv_delay_2 = 48'd0;
    reg  [47:0] conv_time  = 48'd0;

    always @(posedge core_clk) begin
        conv_delay   <= conv_raw;
        conv_delay_2 <= conv_delay;
        conv_time    <= conv_delay_2;
    end

    wire         rec_write;
    wire [127:0] rec_data;
    wire         record_hit, record_done;
    wire [31:0]  record_rdata;
    wire [1:0]   record_error;

    record_stage #(.EVENT_SOURCES(1), .TAPS(8)) records (
        .core_clk(core_clk), .core_rst(core_rst), .device_rst(device_rst),
        .slot_phase(slot_phase), .slot_start(slot_start),
        .mrg_pop(mrg_pop), .mrg_valid(mrg_valid), .mrg_tap(mrg_tap),
        .ses_valid(ses_valid), .ses_msg(ses_msg), .ses_stamp(ses_stamp), .ses_tap(ses_tap), .ses_late(ses_late),
        .ses_is_order(ses_is_order), .ses_class(ses_class), .ses_outcome(ses_outcome),
        .ses_book_side(ses_book_side), .ses_pos_status(ses_pos_status),
        .bk_quantity(32'd0), .bk_pos_status(`P_EXACT),
        .conv_raw(conv_raw), .conv_event(conv_event), .conv_time(conv_time), .conv_status(`TS_UNLOCKED),
        .conv_ready(1'b1), .raw_now({16'd0, cycle}), .event_raw({16'd0, cycle}),
        .evt_valid(1'b0), .evt_code(8'd0), .evt_unit(4'd0), .evt_arg(64'd0), .evt_raw(48'd0),
        .rec_write(rec_write), .rec_data(rec_data), .rec_full(1'b0), .rec_level_high(1'b0), .rec_level_low(1'b1),
        .stamp_in_reset(stamp_rst), .time_settled(1'b1),
        .creg_valid(1'b0), .creg_write(1'b0), .creg_addr(24'd0), .creg_wdata(32'd0),
        .creg_hit(record_hit), .creg_done(record_done), .creg_rdata(record_rdata), .creg_error(record_error)
    );

    // Test accounting
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;

    task fail(input [8*80-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("      error at cycle %0d: %0s", cycle, text);
        end
    endtask

    // Take the records as they are written
    integer loss_orders     = 0;
    integer loss_exceptions = 0;
    integer loss_records    = 0;
    reg [3:0] loss_cause    = 4'd0;
    integer records_seen    = 0;
    integer first_after     = -1;
    integer record_id;

    always @(posedge core_clk) begin
        if (rec_write) begin
            records_seen = records_seen + 1;
            if (first_after < 0)
                first_after = rec_data[127:124];
            case (rec_data[127:124])
                `R_ORDER:     record_id = rec_data[101:70];
                `R_EXCEPTION: record_id = rec_data[96:65];
                default:      record_id = -1;
            endcase
            if (rec_data[127:124] == `R_LOSS) begin
                loss_records    = loss_records + 1;
                loss_orders     = loss_orders + rec_data[119:88];
                loss_exceptions = loss_exceptions + rec_data[87:72];
                loss_cause      = loss_cause | rec_data[123:120];
            end else if (record_id < 0 || record_id >= next_id) begin
                fail("record of no message");
            end else if (m_recorded[record_id]) begin
                fail("second record of one message");
            end else begin
                m_recorded[record_id] = 1'b1;
            end
        end
    end

    // Queue messages: orders, acknowledgements that give an exception record,
    // and first acknowledgements of earlier orders that give none
    integer seed = 20250117;

    task push(input integer id);
        begin
            queue[queue_tail] = id;
            queue_tail = queue_tail + 1;
        end
    endtask

    task message(input [2:0] type_code, input [2:0] tap, input [15:0] session, input [31:0] sequence_number,
                 input pairs);
        begin
            m_type[next_id]     = type_code;
            m_tap[next_id]      = tap;
            m_session[next_id]  = session;
            m_sequence[next_id] = sequence_number;
            m_pairs[next_id]    = pairs;
            m_recorded[next_id] = 1'b0;
            m_release[next_id]  = NO_RELEASE;
            push(next_id);
            next_id = next_id + 1;
        end
    endtask

    // Orders for pairing in sessions 0 to 127, other orders in 128 up
    integer pair_order [0:7];
    integer pair_count;
    integer trial_first;
    integer reset_edge [0:1];
    integer resets;
    integer k, roll, hold, gap;

    task wait_idle;
        begin
            while (queue_head != queue_tail)
                @(negedge core_clk);
            repeat (12 * 6) @(negedge core_clk);
        end
    endtask

    // Assert the core reset at the next clock edge and release it later, also on an edge
    integer held_cuts = 0;

    task core_reset(input integer cycles, input integer index);
        begin
            @(posedge core_clk);
            reset_edge[index] = cycle;
            if (records.cut_held)
                held_cuts = held_cuts + 1;
            core_rst <= 1'b1;
            repeat (cycles) @(posedge core_clk);
            core_rst <= 1'b0;
            first_after = -1;
        end
    endtask

    // Expected counts of the trial
    integer want_orders, want_exceptions, want_pairs, total;
    integer released_before, trial_shift;
    integer tally [0:7];
    integer edge_index, first_edge;

    task check_trial(input stamp_trial);
        begin
            want_orders     = 0;
            want_exceptions = 0;
            want_pairs      = 0;
            for (k = trial_first; k < next_id; k = k + 1) begin
                if (m_release[k] == NO_RELEASE) begin
                    fail("message never released");
                end else if (m_pairs[k]) begin
                    // a first acknowledgement is cut off until it leaves the book stage
                    first_edge = -1;
                    for (edge_index = 0; edge_index < resets; edge_index = edge_index + 1)
                        if (reset_edge[edge_index] >= m_release[k] && first_edge < 0)
                            first_edge = reset_edge[edge_index];
                    if (first_edge >= 0 && first_edge <= m_release[k] + 18)
                        want_pairs = want_pairs + 1;
                end else if (!m_recorded[k]) begin
                    if (m_tap[k] < 4)
                        want_orders = want_orders + 1;
                    else
                        want_exceptions = want_exceptions + 1;
                end
            end
            total = want_orders + want_exceptions + want_pairs;
            if (resets == 1 && !stamp_trial)
                tally[total > 7 ? 7 : total] = tally[total > 7 ? 7 : total] + 1;
            if (loss_orders != want_orders || loss_exceptions != want_exceptions + want_pairs) begin
                $display("      trial from message %0d, resets at %0d and %0d: loss record %0d orders and %0d exceptions, expected %0d and %0d + %0d",
                         trial_first, reset_edge[0], resets > 1 ? reset_edge[1] : -1,
                         loss_orders, loss_exceptions, want_orders, want_exceptions, want_pairs);
                fail("loss counts");
            end
            if (!stamp_trial) begin
                if ((total != 0) !== (loss_cause == 4'b0100)) begin
                    $display("      cause %b with %0d cut off", loss_cause, total);
                    fail("loss cause");
                end
                if (resets == 1 && total != 0 && first_after != `R_LOSS)
                    fail("loss record not first after the reset");
            end
        end
    endtask

    reg stamp_trial;
    reg held_trial;
    integer trial;

    initial begin
        $display("core reset loss count testbench, %0d sessions", SESSIONS);
        for (k = 0; k < 8; k = k + 1)
            tally[k] = 0;
        repeat (20) @(negedge core_clk);
        device_rst = 1'b0;
        @(posedge core_clk);
        core_rst <= 1'b0;
        while (clearing)
            @(negedge core_clk);

        for (trial = 0; trial < TRIALS; trial = trial + 1) begin
            // orders that the trial's first acknowledgements will match
            pair_count = 1 + {$random(seed)} % 4;
            for (k = 0; k < pair_count; k = k + 1) begin
                pair_order[k] = next_id;
                message(`T_NEW_IOC, k, (trial * 4 + k) % 128, next_id, 1'b0);
            end
            wait_idle;
            loss_orders     = 0;
            loss_exceptions = 0;
            loss_records    = 0;
            loss_cause      = 4'd0;
            first_after     = -1;
            resets          = 0;

            // traffic, one message a slot with a few spare slots, none in a held trial
            held_trial  = (trial % 6) == 5;
            trial_first = next_id;
            for (k = 0; k < (held_trial ? 40 : 24); k = k + 1) begin
                roll = held_trial ? {$random(seed)} % 7 : {$random(seed)} % 10;
                if (roll < 4)
                    message(`T_NEW_LIMIT, {$random(seed)} % 4, 128 + {$random(seed)} % (SESSIONS - 128), next_id, 1'b0);
                else if (roll < 7)
                    message(`T_CANCEL, 4 + {$random(seed)} % 4, 16'hFFFF, next_id, 1'b0);
                else if (roll < 9 && pair_count > 0) begin
                    pair_count = pair_count - 1;
                    message(`T_ACCEPT, 4 + pair_count, m_session[pair_order[pair_count]],
                            m_sequence[pair_order[pair_count]], 1'b1);
                end else
                    push(-1);
            end

            // Reset at a random cycle, sometimes twice, sometimes during a
            // stamp-domain reset that loses records of its own
            // A held trial ends a stamp-domain reset in mid-traffic, so that
            // its loss record holds back a message record, and resets the core
            // while the record is held.
            stamp_trial = held_trial || ({$random(seed)} % 4) == 0;
            if (held_trial) begin
                repeat (40) @(negedge core_clk);
                stamp_rst = 1'b1;
                repeat (30 + {$random(seed)} % 30) @(negedge core_clk);
                stamp_rst = 1'b0;
                k = 0;
                while (!records.held_valid && k < 300) begin
                    @(negedge core_clk);
                    k = k + 1;
                end
                repeat ({$random(seed)} % 12) @(negedge core_clk);
            end else begin
                repeat (6 + {$random(seed)} % 90) @(negedge core_clk);
                if (stamp_trial)
                    stamp_rst = 1'b1;
            end
            hold = 8 + {$random(seed)} % 40;
            core_reset(hold, 0);
            resets = 1;
            if (({$random(seed)} % 3) == 0) begin
                gap = {$random(seed)} % 40;
                repeat (gap) @(posedge core_clk);
                core_reset(8 + {$random(seed)} % 20, 1);
                resets = 2;
            end
            repeat ({$random(seed)} % 30) @(posedge core_clk);
            stamp_rst = 1'b0;
            wait_idle;
            check_trial(stamp_trial);
        end

        $display("      single resets by messages cut off: 0: %0d, 1: %0d, 2: %0d, 3: %0d, 4: %0d, more: %0d",
                 tally[0], tally[1], tally[2], tally[3], tally[4], tally[5] + tally[6] + tally[7]);
        $display("      %0d resets cut off a record held behind a loss record", held_cuts);
        if (tally[4] == 0)
            fail("no reset cut off four messages");
        if (tally[5] + tally[6] + tally[7] != 0)
            fail("a reset without a held record cut off more than four messages");
        if (tally[0] == 0)
            fail("no trial without a loss");
        if (held_cuts == 0)
            fail("no reset met a held record");
        if (errors == 0) begin
            passed = passed + 1;
            $display("ok    loss record after a core reset, %0d trials", TRIALS);
        end else begin
            failed = failed + 1;
            $display("FAIL  loss record after a core reset (%0d errors)", errors);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a hung run
    initial begin
        #(100_000_000);
        $display("FAIL  time limit reached");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
