Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Each row gives the failing case, its severity, the fix that the specification now contains, and the test or run that covers it. Findings 14 to 19 come from a second review of the plan. Findings 20 to 24 were found later, by the protocol models, the unit testbenches and the layout of the configuration flash. Findings 25 to 28 are cases in which the RTL broke the reset and tap-loss rules of the specification. Findings 45 to 48, and 51, 54, 55 and 57 to 59, are faults of the flow and the testbenches rather than of the design. Findings 65 to 77 were found in the design after release 1.1. Rows R1 to R5 come from the review of the plan for event time, crossing protocol checks, the host tools and the routed simulation, which was made before that work began. The status of each test is in the README.

These budgets were recomputed and held: 11.905 M messages a second against 12.5 M core slots, 806 Mb/s on the export port with 88 records a batch and a 16-byte batch header, 47.6 M of 75 M SRAM cycles a second for one book side, 64 + 2 block RAMs for the window at 512 sessions, the 134 ms range of a 24-bit stamp, the ULC PLL at 750 MHz with dividers 6, 10 and 30, 13 of 16 primary clocks, 82 of 86 pins at 3.3 V, and a tap leaving the watermark about 1 µs after the loss against 2 µs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Tap 3 leaves reset at t = 0 and writes orders at 1.49 per µs, but is readmitted only after the hold time H. Its first heads are stamped near 0 while the release point is near H − 1.3 µs, so all of them are late.
     - serious
     - The core readmits the tap into the watermark as an empty tap first and enables its receiver one slot later. The receiver starts at the next start delimiter.
     - testbench case ``tap_rejoin``, merge model
   * - 2
     - At R = 5 × 10⁹ (40 s) a stamp-domain reset clears R. Every Gray copy jumps, new stamps fall 40 s behind the release point, and latencies across the reset come out near 2⁴⁸.
     - serious
     - R and the offset are cleared only by the device reset. Records refused during a stamp-domain reset are counted as lost by type and reported in a loss record.
     - testbench case ``reset_stamp``
   * - 3
     - Order tap 0 is down for 5 ms. A cancel of 500 against a level of 300 leaves 4,294,967,096, and every later order at that price reports it. A second acknowledgement, a clear under traffic, a power-up during trading and a core reset do the same.
     - serious
     - A subtraction applies only where the window does not show the order as never added, clamps at zero, counts the clamp and flags the level ``CLAMPED`` until it next reaches zero. Every clear also clears the in-book flags, and the SRAM is cleared after a core reset.
     - testbench cases ``clamp_cancel_without_order``, ``reset_core``
   * - 4
     - Tap 6's FIFO holds three messages (read pointer 34, write pointer 37) when its clock stops and its reset asserts. Clearing the write pointer alone replays about 478 stale entries, clearing both loses three messages uncounted, and a core reset alone replays the same way.
     - serious
     - FIFO pointers are cleared only by the device reset. A side in reset refuses only its own port. The write pointer moves only at a message boundary, and the core keeps draining a down tap's FIFO.
     - testbench cases ``clock_stop_queued``, ``reset_core``, tap unit test
   * - 5
     - Symbol 17's bid base moves from 10,000 to 10,050 while order A rests at tick 100. A's cancel then lands on tick 50 and wraps it, and tick 100 keeps a phantom 500.
     - serious
     - A base changes only through a band move, which holds the merge, moves the levels that stay in the band, zeroes the rest and counts what they held, then releases the merge.
     - testbench case ``band_move_edge``, book unit test, book model
   * - 6
     - Session 7's order 100 is accepted at 20 µs and partly filled at 3 ms, and the fill is reported as a second acknowledgement. With one acknowledgement in five a fill at line rate, 1.19 M false exceptions a second take 80% of the port's headroom.
     - serious
     - The first acknowledgement gives the latency and later ones are counted. Only a never-seen sequence or a repeated ``ACCEPT``, ``REJECT`` or ``CANCEL`` is an exception. Acknowledgements carry the order's own limit price and side.
     - testbench case ``partial_fills``, session unit test
   * - 7
     - Session 40 sends 40 back-to-back orders and the engine acknowledges each 25 µs later. Order n + 32 arrives 21.5 µs after order n and overwrites its entry, so the first eight acknowledgements find no match and become exceptions.
     - serious
     - An order that finds its entry unacknowledged is classed ``OVERFLOW``. The acknowledgement of an evicted order falls behind the window and is counted as expired.
     - testbench case ``burst_40``, session unit test
   * - 8
     - Update N reads at cycles 0 and 1 and writes at 10 and 11, while update N + 1 to the same level reads at 6 and 7 and gets its data back at 10 and 11. If N leaves the in-flight table at its write command, N + 1 misses it and N's quantity is lost.
     - serious
     - An entry stays from its read until a read issued after its write lands would return the new value, and reads are compared when their data returns.
     - testbench case ``same_level_spacing``, book unit test, book model
   * - 9
     - The upper middle of the die holds about 14,100 LUTs and 38 block RAM sites, against the core's 18,500 LUTs and 102 block RAMs (110 at 560 sessions), because block RAMs sit in four fixed rows.
     - serious
     - Only the taps are constrained, to strips along the left and right edges. The core gets the full height between them.
     - full-size place and route under ``runs/``
   * - 10
     - Forwarded in phase with address from plain output registers, the address reaches the SRAM 0.24 ns after the clock edge against an assumed 0.5 ns hold, a slack of −0.26 ns. Forwarded inverted, read data reaches the input register at 15.4 ns against a 13.33 ns cycle.
     - serious
     - The clock is forwarded in phase, address, control and write data leave through ODDRX1F cells that change on the falling edge, and read data is captured on core_clk in the I/O cell.
     - SRAM I/O budget in :doc:`timing`
   * - 11
     - A routed skew of 7.9 ns on R lets two bits that flip on consecutive edges reach the destination 0.1 ns apart, inside one flop window.
     - minor
     - The routed skew of every Gray bus is bounded at 7 ns for an 8 ns source.
     - crossing report of the full-size run
   * - 12
     - A read-data bit in bank 4 is about 5 ns of routing from the core each way.
     - minor
     - Only ask SRAM address outputs go to bank 4.
     - pin check (``ask SRAM in bank 4``)
   * - 13
     - Records stamped before the first-lock step are converted with the new offset.
     - minor
     - Records stamped before first lock keep the ``UNLOCKED`` status and offset zero.
     - time base unit test (stamps converted across first lock), top-level case ``time_first_lock`` with the testbench's shortened second, and the true-second case in ``runs/tb-time-base``
   * - 14
     - A bid band covers ticks 1000 to 1255. Order A, 300 lots at 1260, is outside it and not added. The band moves to 1100 to 1355, level 1260 enters with zero, and order B at 1260 is reported with 0 ahead and no flag, where the truth is 300.
     - serious
     - A level that enters the band through a move is written with its ``incomplete`` bit set, and orders there report ``INCOMPLETE`` until a level load or a clear.
     - testbench case ``band_move_incomplete``, book unit test
   * - 15
     - A level holds order A, 100 lots, and the SRAM is cleared. Order B, 500 lots, is reported with 0 ahead. A's window entry still says in book, so A's cancel takes the level to 400 with no clamp, and order C reports 400 where the truth is 500. A missed cancel during a tap outage leaves its quantity in the level for good.
     - serious
     - Every clear also clears the in-book flags of its side. After any clear that is not a confirm, and after any tap loss, the side's records report ``INCOMPLETE`` until the host confirms an empty book, which clears the SRAM and the flags together.
     - testbench case ``clear_incomplete``, book and session unit tests
   * - 16
     - With every tap at line rate, each band move stalls the stream for about 1,045 cycles and queues 20 messages per tap, which drain at only 0.595 M messages a second. Moves a few µs apart fill the tap FIFOs by the 38th and orders are lost.
     - serious
     - A move starts only in a slot in which the merge has no message ready, so the backlog of the previous move has drained, and only one move per side can be pending.
     - testbench case ``band_moves_line_rate``
   * - 17
     - A faulty gateway sends session 4, sequence 7, 100 lots at an empty level twice. The copy is added too, so the level holds 200 for good after the order's cancel. If the engine rejects the copy, the reject subtracts the original's quantity.
     - serious
     - An order classed ``DUPLICATE`` or ``BEHIND`` is not added. The engine's answer to a copy is its own type, ``DUPLICATE_REJECT``, which subtracts nothing.
     - testbench case ``duplicate_not_added``, session unit test
   * - 18
     - An order for 100 lots is filled for 40 and then for 60. The plan made later acknowledgements ordinary and repeats of one type exceptions, and the second fill is both, so every order with two partial fills gave a false exception.
     - serious
     - Only repeated ``ACCEPT``, ``REJECT`` and ``CANCEL`` are exceptions, with one seen flag each in the window entry. Every fill is ordinary.
     - testbench case ``partial_fills``, session unit test
   * - 19
     - A write is issued at SRAM edge 0 and a read at edge 1. The SRAM samples the write data at edge 2 and starts driving read data about 1.5 ns later, while the FPGA drives until 6.7 ns after edge 2. Both drive the bus for about 5 ns.
     - serious
     - A read never follows a write in the next cycle. An update uses cycles 0 to 3 of its slot and leaves 4 and 5 idle, and a band move leaves one idle cycle between its writes and the next read.
     - bus checks of the SRAM model in every testbench case, book model
   * - 20
     - The core readmits tap 1 and raises its enable. The link bounces while the enable is still in the receive domain's synchronizer, so the core takes the tap out of the watermark, but the enable arrives afterwards and the receiver writes frames that no watermark covers.
     - serious
     - Every down declaration resets the receive domain for one slot, which clears the enable synchronizer.
     - merge model (``BUG_ENABLE_BEFORE_ADMIT`` and the reset rule), liveness unit test
   * - 21
     - A receive clock pauses for 0.8 µs inside a frame, less than the 1 µs stop detection. The frame completes 1.9 µs after its stamp, later than L, and its message is released late although the tap never went down.
     - serious
     - A receiver drops a frame that ends more than 137 ticks after its start delimiter and counts it as oversize. A 128-byte frame ends 129 ticks after it.
     - merge model, tap unit test
   * - 22
     - The plan forwards the SRAM clock in phase and sends the address through ODDRX1F cells, which register their inputs, and still counts a read latency of three cycles. A read presented in cycle t is sampled by the SRAM at the end of t + 1, so its data reaches the engine in t + 4, and word 0 taken at 6n + 3 is stale.
     - serious
     - The schedule counts four cycles from a read to its data. Data returns at 6n + 4 and 6n + 5 and the new value is computed at 6n + 5.
     - book unit test (``word0_at_k3`` fault), book model
   * - 23
     - A band move writes the new band straight after its last read. For a move of 255 ticks the write of new tick 0 needs the last word read, which is not yet in the move buffer, so new tick 0 took a stale value.
     - serious
     - The writes start four cycles after the last read, and a move takes 1,031 cycles after the hold and the drain.
     - book unit test (moves of +254 and +255 ticks)
   * - 24
     - The device loads the primary image from address 0 and the golden image through the jump record at the top of the flash. A guard that refuses program and erase below a boundary protects the primary image and leaves the golden image writable, so a failed update could destroy both.
     - serious
     - The guard refuses program and erase at or above the golden boundary, chip erase, status register writes and 4-byte-address commands.
     - register unit test (flash cases and the ``boundary`` fault)
   * - 25
     - ``reset_n`` is pulsed without reconfiguration while session 3's order 500 is in the window. The block RAMs keep their contents, so the ``ACCEPT`` of 500 after the reset matches the old entry, is counted as a first acknowledgement and puts a latency measured across the reset into the histogram.
     - serious
     - After the device reset the session unit and the histograms write zero to every window entry, session state and bin, one address a cycle (513 core cycles at 512 sessions, 561 at 560), and the merge releases nothing until they finish. A core reset alone keeps them.
     - session unit test (power-up clear, device reset in mid-traffic, four faulty copies)
   * - 26
     - A core reset asserts while an order is in the session stage and another order's record is about to be chosen. Both are lost, and the host receives neither an order record nor a loss record, so it cannot tell them from orders the auditor never saw.
     - serious
     - The core reset asserts on a core clock edge. The record stage counts the messages it cuts off, at most four (five with a record held behind a loss record), keeps the count through the reset and sends it in a loss record with cause bit 2.
     - loss count test (300 trials against the records written, six faulty copies)
   * - 27
     - Tap 2's receive clock stops four cycles after a frame ends, before its message is written. The core declares the tap down 1 µs later and takes it out of the watermark. When the clock returns 30 µs later the message is written with its old stamp, and the merge releases it behind messages of later stamps.
     - serious
     - The core's stop flag holds the FIFO write in the receive domain, set asynchronously while the clock is stopped. A message still waiting for its write is dropped and counted as ``oversize``.
     - tap unit test (clock stopped at ten points around a frame end, two faulty copies)
   * - 28
     - All eight taps run at line rate, so every tap holds a head. Tap 5's link goes down in the gap after a frame. The core sees the status within 40 ns and takes the tap out of the watermark, but the frame's message reaches the merge about 30 ns later, after a head of another tap with a later stamp has been released.
     - serious
     - A down tap leaves the watermark 12 core cycles after it is declared down. Every message its receiver writes after the declaration reaches the merge within 7 cycles.
     - liveness unit test (write in flight at a link loss, ``leave_at_once`` fault)
   * - 29
     - Tap 2 is disabled through ``CONTROL`` in mid-traffic. Its ``TAP_DOWN`` event reports 0x10, but ``TAP_STATUS`` reads 0x1E0E, because the down reason also gathered the link down, wrong speed and receive reset that the design's own receive reset after the declaration causes.
     - minor
     - The down reason is taken when the tap is declared down and kept until it is up again, so the register and the event agree.
     - top-level case ``tap_control``, liveness unit test
   * - 30
     - A core reset cuts off two orders under line-rate traffic. The record stage sends its loss record in the first slot after the reset, when the core's copy of R still reads 0 from the reset of its synchronizer, so the loss record reports that the loss ended at time 0.
     - minor
     - The record stage sends a loss, event or summary record, which carries the current time, only once the core's copy of R has settled, as the merge already waits for it.
     - top-level case ``reset_core_loss``
   * - 31
     - Band bases are set in band load mode, then ``reset_n`` is pulsed. The specification gives every band base 0 after the device reset, but the bases live in block RAM and keep their values, so orders after the reset are placed against the old bases.
     - serious
     - The clear that follows a device reset also writes zero to the 1,024 bases of each side in its first cycles. A core reset keeps them, as specified.
     - book unit test (bases kept over a core reset, zero after a device reset), top-level case ``device_reset_bases``
   * - 32
     - A session register is read (0x000200), then an address in the core's range that no unit owns (0x00001F). The session unit, the histograms and the record stage form their hit from the address alone, and the register stage keeps the last address, so the stale hit of the first access reaches the bridge in the first cycles of the second. The bridge takes it as a hit and the access waits for the 1 ms timeout instead of answering 0xC1.
     - moderate
     - The register stage passes a unit's hit only while it presents the access to that unit.
     - top-level case ``smoke`` (unowned core addresses after a session register)
   * - 33
     - A full-size run places and routes with every clock reported met, and its configuration is read back. Thirteen clocks each feed a block RAM or a PLL, which nextpnr's global router does not count as clock pins, so it offers all thirteen only the eight globals that can reach general routing and leaves ``core_clk``, ``stamp_clk``, ``mgmt_clk``, ``rx_clk[0]`` and ``rx_clk[1]`` without any route and without a message. The timing report does not see it, because it times each clock without its network. Every bitstream up to the tenth full-size run would have left the core, the stamp domain, the management domain and taps 0 and 1 unclocked.
     - critical
     - ``scripts/global_clocks.py`` runs after routing, routes each clock left over on a free global (8 to 12) through the spine and tap buffers as the global router does, since the block RAM clock multiplexers take all sixteen globals, and fails the run unless every load of every global is bound. The I/O cell check also fails when a clock does not reach its I/O cells.
     - every full-size run from the thirteenth (``global_clocks`` lines in its output), I/O cell check, flow check on ``tests/cases/flow/global_clocks_top.v``
   * - 34
     - A host writes ``DOMAIN_RESET`` for the export receive domain and, 10 µs later, for tap 2. The specification did not say what the second write answers or does, so the host could not tell whether tap 2 would be reset as well or the first reset moved.
     - minor
     - A write while a reset is pending, until 0.64 µs after the accepted write's reset is requested (20.64 µs after that write when its answer has left by then), answers 0xC2 with its data echoed and changes nothing. A later write starts a reset of its own.
     - top-level case ``reset_pending_write``, with the testbench's check that each accepted write resets every domain it names once and that no other write resets anything
   * - 35
     - ``HISTOGRAM_CLEAR`` swept one bin in each spare slot and was answered when the sweep ended, 45.4 µs after the request on an idle core and 85.3 µs under the line-rate traffic of ``histogram_clear_sweep`` (that case on the RTL of commit 7046cc2). With every tap at line rate only 4.8% of the slots are spare, which by the slot budget takes the answer to about 860 µs, near the 1 ms register timeout. The specification gave no figure, so a host could not tell a slow answer from a lost one.
     - minor
     - The clear writes two bins of each named gateway at k = 0 and 1 of every slot, so it ends 256 slots (20.48 µs) after the write reaches the core whatever the traffic, and the write is answered then. An acknowledgement is counted either before its bin is cleared or after it.
     - top-level cases ``histogram_clear_sweep`` (answer idle and at line rate, bin reads sent during the sweep) and ``histogram_clear``
   * - 36
     - The host confirms the bid book before the open, and tap 2's clock stops 60 µs into the clear. The side stays incomplete, as it must, but its ``CLEAR_DONE`` reported 0, the same as a plain clear, so the host could not tell that its confirm had not taken.
     - minor
     - ``CLEAR_DONE`` reports a confirm in bit 0 and a side still incomplete in bit 1, so this confirm reports 3. A tap that is down at any time while the clear is pending or running sets bit 1, whether it went down then or was down when the command was accepted.
     - top-level case ``confirm_tap_down``, book unit test (tap down during a confirm)
   * - 37
     - A core reset asserts 11 core edges after the pop of the first fill of an order of session 37, and 5 edges after the pop of an order of session 63. Both are counted as lost. The fill has written its window entry, so the order's next fill is a later acknowledgement, while the order left no trace, so the next order of session 63 is a ``GAP``. The specification said neither, so the testbench had to keep such messages out of every cut.
     - minor
     - A cut-off message has written its window entry and session state when the reset asserts on or after the edge that ends k = 4 of its session slot, 11 edges after its pop, and has left them untouched otherwise. A cut-off first acknowledgement is counted in its histogram only when the reset asserts on the last edge of its cut.
     - top-level case ``reset_core_cut_windows``, with messages cut off 10 and 11 edges after their pop
   * - 38
     - The host confirms the bid book and a core reset asserts 20 µs into the clear. The reset starts a plain clear, whose ``CLEAR_DONE`` reported 0, and the confirm never reported, so a host that waited for its confirm's ``CLEAR_DONE`` waited for ever. A device reset during a confirm did the same.
     - minor
     - A clear cut off by a core or device reset reports nothing, and every clear after the reset reports ``CLEAR_DONE`` with bit 1 set, so the next ``CLEAR_DONE`` of a side after a ``CONFIRM`` tells the host whether to confirm again.
     - top-level case ``confirm_cut_by_reset``
   * - 39
     - All eight taps run at line rate and taps 6 and 7 are disabled through ``CONTROL``. Their two ``TAP_DOWN`` events wait in the event queue, because every slot carries a record, when a core reset asserts. The reset clears the queue, so the host never learns that the taps went down, and the loss record after the reset counts only the messages cut off. Exceptions folded and not yet summarized, and tap events still waiting in the liveness logic, are lost the same way.
     - serious
     - The event queue, the hold registers in front of it, the fold counts and the liveness logic's waiting tap events are cleared only by the device reset, and the hold registers take events during the core reset, so they are written after the reset's loss record and the next summary record. The core keeps the time status it last reported through a core reset and reports a change it finds in the first status after it. An exception folded on the edge at which the reset asserts is no longer also counted as cut off. A book event waiting for its engine's slot phase is still lost.
     - top-level cases ``reset_core_held``, ``reset_core_folding``
   * - 40
     - A stamp-domain reset ends while the tap FIFOs still hold the backlog of an earlier core reset. Its loss record holds the next message record back a slot, and every later record waits a slot until one goes spare. A core reset then cuts off five messages, the held record among them. The top-level testbench had no case that reached this, nor a core reset on k = 5, 0, 2 or 3, because in the device the oscillator and the core clock come from one PLL, so the edges 18, 19 and 24 of the cut-off rule were checked only by its self-test.
     - minor
     - The design counted these correctly. The testbench aims a core reset at any slot phase by moving the oscillator edge that starts its hold against the free-running PLL model, and takes a held record from a probe of the record stage.
     - top-level cases ``reset_core_phases``, ``reset_core_held``
   * - 41
     - The backlog after a band move fills every slot with a record for up to about 1,090 slots (87 µs) before exceptions are folded, when every acknowledgement raises an exception. Within it every tap can go down and come back, and five of them twice, while the time base locks and the book engines report a move, two clears and two band loads, 33 events. The 16-entry event queue and its hold registers take 17, so the rest are lost.
     - serious
     - The event queue holds 64 entries (see Event queue depth in :doc:`core`).
     - top-level case ``event_queue_run`` (peak fill), the derivation
   * - 42
     - A PHY sends its receive data with its own receive clock delay on, so the data is centred on RXC at the pins. The receive clock reaches the IDDRX1F cells through its pad, DCC and the primary clock network, an assumed 2.0 ns later than the data, so each capture samples 1.60 to 1.70 ns after the data's hold ends (export receive, through its PLL, 1.32 ns).
     - serious
     - The PHYs run with their receive clock delay off, so the data is edge-aligned at the pins and the clock network delay places the sampling edge inside the data window (hold 0.80 to 1.18 ns, setup 0.40 to 1.06 ns). The export PHY keeps its transmit clock delay on. Both settings are in the pin and bank plan and the bring-up guide. The captures close while the network delay lies between 1.60 and 2.80 ns.
     - I/O budgets of every full-size run (``io_budget.md``), ``doc/timing.rst``
   * - 43
     - A host confirms the ask book and a core reset asserts two core cycles after the clear ends, before k = 3, the ask engine's event phase. The engine's ``CLEAR_DONE`` waited in a flag that the core reset cleared, so the confirm never reported and the loss record did not count it. A ``BAND_MOVED`` or ``BAND_LOADED`` in the same window was lost the same way.
     - minor
     - The event flags and the engine's event outputs are cleared only by the device reset, so a waiting event leaves at its phase during or after the core reset, into the record stage's queue, with the argument it was raised with.
     - unit testbench ``book_event_tb`` (88 resets at every edge from the raise to the phase, both sides), seeded faults in ``tb/unit/book/run.sh``
   * - 44
     - The stamp clock met by 0.5% on seed 2 of the closure run and missed on seed 1 of the fourteenth (121.12 MHz). Its worst paths ran from the 10 MHz synchronizer into the frequency window, from the batch start decision into the enable of every frame field, from the frame count through two adders into the header sum, and from the record FIFO's head select into the record kind, each with over 6 ns of routing.
     - serious
     - Each of the four paths starts from a register: the 10 MHz edge, a latch of the frame fields a cycle after the start (with a simulation check that they are those of the start cycle), the IP length, and the kind decoded from the kept record.
     - ``runs/pnr-16-stamp-paths`` (145.75 to 155.71 MHz on seeds 1 to 3), unit tests of the time base and the export transmitter
   * - 45
     - A seed of ``make seeds`` misses a clock. The target waited for its seeds without their exit status, so it passed, and so did ``make results``.
     - serious
     - ``make seeds`` waits on each seed and fails when one fails. ``scripts/results.sh`` records every step's exit status and fails on any.
     - the failed seed 4 of ``runs/pnr-16-stamp-paths`` failed ``make seeds``
   * - 46
     - CI checks out the project under another path. The coverage report's bad-input check cut a coverage file at a byte offset, which there fell inside a count's digits, so the shorter line still read as a point, the refusal came from the point comparison with another message, and CI failed.
     - minor
     - The check cuts inside a point's quoted name, and the report refuses a file without its final newline, a new bad input that cuts inside the last count.
     - ``scripts/test_coverage.sh`` (12 bad inputs) in CI
   * - 47
     - The true-second testbench kept its own list of harness sources and no longer built, because the MDIO PHY and flash models and four C++ files had been added to ``tb/top/run.sh`` only.
     - minor
     - Both scripts take the list from ``tb/top/harness.sh``.
     - the release run's true-second case
   * - 48
     - The book unit testbench's ``check`` task was static. Icarus gives two calls made by different processes in one time step the arguments of the last, so a failing check at a falling edge could count as a pass. Made automatic, it showed that "exactly one side answers" was sampled a cycle before the address decode.
     - serious
     - ``check`` is automatic and the hit is sampled in the access's second cycle.
     - ``tb/unit/book/run.sh``
   * - 49
     - A tap's receive clock returns at the instant the core declares it stopped, with a FIFO write pending. The stop hold that the core flag set asynchronously reached the block RAM write enables and every write pointer flop, so the pointer could pass an unwritten word or its binary and Gray copies could disagree, and the receive reset could clear half of a frame's state on a running clock.
     - serious
     - The stop flag freezes only the FIFO's published Gray pointer and one synchronizer, the FIFO then refuses writes and withdraws the unpublished word, and the core takes a pointer only after two equal samples. The receive reset clears only the arming flop. Frames dropped this way are counted as ``stop_drops`` (tap offset 10), no longer as oversize.
     - tap unit race test (231 trials with undecided flops, five mutants fail it), cases ``clock_stop_return``, ``clock_stop_unwritten``, ``dead_tap_bound`` (1.186 µs) and ``dead_tap_flap``
   * - 50
     - A ``DOMAIN_RESET`` of the stamp, management or export receive domain asserted its reset asynchronously on a running clock. Each of those domains keeps registers through its reset that are loaded from flops the reset clears (the time base's rate and offset, the register FIFOs' pointers), so a request that met an edge could split them. The record FIFO's stamp-side flags were reset by the oscillator's device hold without a synchronizer.
     - serious
     - Every ``DOMAIN_RESET`` request passes two flops of its domain and asserts the reset on a clock edge, as the core reset did already. The record FIFO takes its synchronized pointer reset. A loss of the LRC lock still asserts the export receive resets at once and is listed.
     - crossing check on every routed run, reset cases ``reset_stamp``, ``reset_mgmt``, ``reset_export_rx``
   * - 51
     - The crossing check grouped sinks by Yosys's generated cell names and did not classify the 429 sinks that a crossing reaches through a LUT, so the same crossings came out as 177 buses in one run and 178 in the next, and a LUT in front of a synchronizer, a single-flop capture in the LED driver or a LUT-formed reset passed.
     - serious
     - The check traces the routed netlist from every flop's data, enable and reset, classifies each crossing as level, Gray, handshake or reset, keys it by the RTL name of its capturing register, and fails on a crossing that fits no method, on a LUT before a synchronizer's first flop and on a LUT-formed reset missing from the glitch-free table in :doc:`clocks`. The ``STATUS`` and LED sources are registered in their own domains and the LEDs pass two flops.
     - ``make test-flow`` (14 bad inputs of the check), the release netlist fails on 15 buses, the closure and release runs give the same 207 keys
   * - 52
     - A 200 ns pulse on ``reset_n`` gave the PHYs the pulse and 0.7 µs of reset, against the milliseconds that common gigabit PHYs ask for, the host could send an MDIO frame to a PHY still settling, and a PHY could only be reset with the whole device.
     - serious
     - ``phy_reset_n`` is held for ``PHY_RESET_CYCLES`` (20 ms) after every device reset, MDIO answers 0xC2 for ``PHY_WAIT_CYCLES`` (100 ms) more, and ``PHY_CONTROL`` resets the PHYs of a mask in the same way.
     - case ``phy_reset`` with shortened figures, the harness's ``phy_reset_n`` and MDIO wait checks in every case, ``tb/unit/regs`` with two seeded faults
   * - 53
     - The event queue's derivation was taken to leave out ``TIME_CONTROL`` writes that force holdover, as one event a write without bound, and its top-level peak (7 of 64) was kept over the whole case. Holdover is left only at the second PPS edge of a clean interval, so such writes give at most one exit and one entry a second and the derivation's bound held, and the peak of 7 came from the eight ``TAP_UP`` events of power-up.
     - minor
     - No RTL change. The specification states the rule, the testbench models the forced holdover and measures the peak inside the longest run of record slots.
     - cases ``holdover_toggles_run`` (64 writes over 921 slots, peak 1 of 64 inside the run) and ``event_queue_run`` (4 of 64 inside its run)
   * - 54
     - Yosys maps a 36-bit block RAM read with bits 17:0 on ``DOA``, nextpnr's ``PDPW16KD`` conversion with them on ``DOB``, and the tap FIFOs' 40 blocks had been simulated only against a model written from Yosys's mapping, so a swap in the placed design would have passed every test.
     - serious
     - One tap FIFO is placed and routed as the flow builds it, and nextpnr's routed netlist is simulated with models of its cells. Its block RAMs stay ``DP16KD`` cells with Yosys's pins, configured as ``PDPW16KD`` at width 36 without the conversion. The 36-bit read map of the model still rests on Yosys's library and is listed.
     - ``make bram-halves`` in ``make test`` (1,324 of 1,324 words, both planted swaps caught)
   * - 55
     - The RGMII pad budgets counted margins that rest on an unsourced 2.0 ns clock network delay and 0.5 ns output skew, and a device figure that is missing could not show as unmet.
     - moderate
     - The tap captures and the export transmit are checked against the data sheet's pin-referenced GDDRX1 figures, cited by document and section. None was found, so each such check is undecided and counted as unmet with the figure that would close it, and the estimates stay beside them.
     - ``scripts/test_flow_checks.sh`` (the budget's bad inputs), :doc:`timing`
   * - 56
     - The book event testbench raised one event at a time, released the core and device resets together and found each raise from the busy outputs it checks, and no top-level case put a core reset in the cycles after a clear's end, where the comparator took the confirm's ``CLEAR_DONE`` as optional.
     - minor
     - The unit testbench finds each raise from its stimulus and adds two waiting events, a raise on the send of the one before, a device reset alone, a second reset and a tap loss in a confirm. The top-level harness aims a core reset at 1 to 6 edges after a clear's end, fails unless it lands there, and requires the ``CLEAR_DONE``.
     - ``book_event_tb`` (326 trials, two new seeded faults), case ``reset_core_clear_end``
   * - 57
     - The book testbench's tasks other than ``check`` were static, and both branches of a fork called ``wait_slots``, so 15 of the 50 waits of "register access between messages" waited on the other branch's target.
     - minor
     - Every task is automatic and each branch checks its own waits.
     - ``book_tb``, seeded fault ``no_forwarding`` caught inside that section
   * - 58
     - A coverage reason whose line the cases now cover, or whose text has gone, was only printed, so the table of uncovered lines could keep a stale reason.
     - minor
     - The report fails on any stale reason.
     - ``scripts/test_coverage.sh`` (14 bad inputs)
   * - 59
     - A seed whose router does not converge held ``make seeds`` and ``make results`` until it was stopped by hand, with no account of where the router was stuck.
     - minor
     - Each seed's place and route stops at ``PNR_LIMIT`` (6,000 s), and the seed fails with its router's state: arcs left and, under router2, the overused wires by tile with the units placed there.
     - ``make test-pnr-limit``, ``runs/pnr-17-seed4-retry``
   * - 60
     - The 560-session image is the product, but every top-level case ran at 512 and no case sent sessions 512 to 559, so a fault in the window banks above 511 would have passed.
     - serious
     - Every target builds 560 sessions. The harness takes its count from the build and fails when the design's differs, and two cases audit sessions 512 to 559 and send 560 and above as ``NO_SESSION``.
     - cases ``upper_sessions`` and ``upper_sessions_line_rate``
   * - 61
     - Two bits of a port swap balls. Every pin rule allows it, so ``make pins`` passed and a board laid out for release 1.0 would get the wrong bits.
     - serious
     - ``make pins`` compares every port bit's site and I/O standard with ``constraints/release-1.0.pins``, written from the release commit's LPF.
     - ``scripts/test_check_pins.sh`` (a moved pin and five bad lists)
   * - 62
     - At 560 sessions a testbench clear lasts as long as the in-book flag sweep, 239 µs, so the core resets of ``reset_core_phases`` assert about 0.5 µs after a clear ends. The comparator gave the side back its validity over the clear that the reset had just started and expected 40 records ``INCOMPLETE``.
     - minor
     - The comparator restores a side's validity only when that step started no clear of the side.
     - ``reset_core_phases`` at 560 and 512, ``reset_core_clear_end``
   * - 63
     - A loss of the LRC lock cleared the register request FIFO's write pointer, which the management side's read pointer does not follow, so after the lock returned the register path answered up to seven old request slots again, register writes among them. The addresses published to the export receiver went back to their reset values for the length of the lock loss.
     - serious
     - Only the device reset clears the write pointer, together with the read pointer, and the published addresses; the pointer is kept in Gray code only, and a slot is published one cycle after its flags are written, from a flop that the lock loss clears.
     - register path unit testbench (lock loss with the read pointer at 5, at 33 instants around a commit, the addresses through it; planted fault ``lock_loss_pointer``)
   * - 64
     - ``make pnr`` passed when ``ecppack`` failed, so a seed could count as closed without a bitstream, and nothing tied the ``VERSION`` register to the release number.
     - minor
     - ``make pnr`` fails when the bitstream does not pack and names the packing's exit in its summary line. Synthesis stops when the ``VERSION`` file and the top level's defaults disagree.
     - ``scripts/pnr.sh``, ``scripts/synth.tcl``, case ``version``
   * - 65
     - A tap loses link 10 µs into the run of record slots that follows a band move. Its ``TAP_DOWN`` waits about 77 µs behind order and exception records and is written with the time at which it leaves the queue, so a user who asks which frames the loss touched is 77 µs off. ``HOLDOVER_ENTER`` and ``CLEAR_DONE`` are late in the same way.
     - serious
     - Each event takes a raw count in the cycle of its raise, from a copy of R that only the device reset clears, and the record stage converts it as it converts message stamps. ``TIME_LOCKED`` carries the count at which the step takes effect, and a holdover change the R that the time base latches and publishes with its status. The queue keeps 16 bits of the count, and an event is at most 156 µs old when converted (see Event time in :doc:`core`).
     - cases ``event_time_run``, ``event_time_core_reset``, ``event_time_first_lock``; every event record's time compared with its raise in every case; time base and export path unit testbenches
   * - 66
     - The derivation of the longest run of record slots took the record FIFO to fill from the first slot of the run, 940 slots (75 µs). The batcher first takes up to two batch halves of 88 records, so the FIFO passes its high mark only after 1,089 slots, and ``event_time_first_lock`` measured a run of 1,073.
     - minor
     - The run is derived again as about 1,090 slots (87 µs). The 33 events that can be raised within it are unchanged, so the 64-entry queue still covers them, and the age of an event at conversion is derived from the longer run.
     - case ``event_time_first_lock`` (longest run reported), derivation in :doc:`core`
   * - 67
     - After a core reset the tap counter ``down_events`` keeps its count, as the admission state of the taps does, while the documents said once that every tap counter survives only to the device reset and once that a core reset clears it, and the testbench's model cleared it.
     - minor
     - The register map says that a core reset clears ``late`` with the merge's state and keeps ``down_events``. The model follows it.
     - case ``event_time_core_reset``
   * - 68
     - Band load mode is entered while the backlog of a band move is released. The orders stamped before the ``CONTROL`` write reach the book after it and report ``NOT_VALID``. The testbench's model decided the book's validity at the time the request was sent and expected ``INCOMPLETE``.
     - minor
     - The interface specification states that band load mode and a clear's end take effect in merge order, whatever the order's stamp. The model takes the slot in which an order reaches the book.
     - cases ``event_time_run``, ``band_load_leave_phase``, spoiler ``TB_FAULT=book-slot``
   * - 69
     - A handshake word that changes while the destination captures it, or a Gray pointer that skips a code, passes the crossing check, which proves only the structure of each crossing.
     - serious
     - Simulation checks in the crossing modules (``rtl/cdc_checks.v``): a handshake source holds its word from its request to its acknowledgement or a reset of either side, a Gray source changes by at most one bit a cycle outside its reset, and after a source reset the destination takes a word only through a fresh request. They are compiled into every RTL simulation and left out of synthesis. Crossings without a module have a check of their own or a written reason (see :doc:`clocks`).
     - unit testbench ``tb/unit/cdc`` (three planted faults, each stopped by its check), every top-level case and the four-state run with the checks compiled in
   * - 70
     - On seed 6 of run 19 the core reset's hold flop routes 5.01 ns to the record FIFO's write hold, in a 13.60 ns path of 11 LUT levels, and the core clock reaches 73.51 MHz against 75.
     - serious
     - The record stage and the record FIFO take copies of the hold flop (``core_rst_records``, ``core_rst_record_fifo``), kept apart from it in synthesis.
     - run 20
   * - 71
     - On most seeds the worst core path runs from a book engine's hold arbitration or band load decision into its SRAM address register, 11.1 to 12.4 ns with up to 9.65 ns of routing.
     - minor
     - Each book engine decides its move and clear commands a cycle ahead into registers, so every SRAM command is selected from registers. The SRAM schedule is unchanged, and band load mode takes effect a core cycle later.
     - book unit testbenches, run 20
   * - 72
     - The registered 10 MHz and PPS edges are placed beside their pad synchronizers. On seed 6 of run 19 the 10 MHz edge routes 3.48 ns to the frequency window, and the run record named it the PPS edge.
     - minor
     - The floorplan places both edge flops, with the logic cell in front of each, in the middle of the time base.
     - run 20
   * - 73
     - nextpnr's routed netlist of the image could not be simulated, so a fault of packing or configuration, such as the two outputs of a tap's IDDRX1F exchanged, would be seen only on a board.
     - serious
     - Cell models for every primitive of the routed netlist, and ``make routed-sim``, which runs ``smoke`` and ``line_rate`` on it after place and route.
     - ``runs/routed-sim-1`` (both cases pass on seed 1, both fail with an IDDRX1F's outputs exchanged)
   * - 74
     - The export transmit estimate misses by 0.10 ns on an assumed output skew, and the board has no fallback if the PHY's transmit clock delay cannot be used.
     - minor
     - A build option, ``EXPORT_TXC_PHASE=90``, takes TXC from CLKOS3 of the upper left PLL 2.0 ns after the data. The default stays as it is, because no sourced figure favours the change.
     - ``runs/export-txc`` (seed 1 closes, 0.30 ns setup and hold at the PHY on the estimate)
   * - 75
     - The tap counters reach ``tap_regs`` as one flat bus, which it selects as an 88-to-1, 32-bit mux of about 2,200 LUT4s.
     - minor
     - Each tap selects its own word beside its counters, and ``tap_regs`` merges the eight words with an OR. The register map and the answer cycle are unchanged.
     - register unit testbench (every offset of every tap, the answer on the fourth edge, two planted faults)
   * - 76
     - The two book engines and both PLLs are written out twice, and the merge and time base unit scripts repeat each other, so a fix to one copy can miss the other.
     - minor
     - The book engines are one generate loop, the PLLs share their fixed settings through macros (Yosys takes only literal attribute values, so they are not a loop), and the unit scripts share ``scripts/unit_*.sh``.
     - unit scripts with identical results before and after, synthesis
   * - 77
     - The time base unit's planted fault ``lock_boundary_ignored`` looked for a line of the conversion that an earlier change had rewritten, so it planted nothing, and no make target runs the unit's planted faults, so nothing showed it.
     - minor
     - The fault follows its rewritten line again, and five faults were added for the event stamps. Running the planted faults of the merge and time base units from a make target is left open.
     - ``tb/unit/timebase/mutants.sh``
   * - R1
     - At full load the export port carries about 67,600 batches (5.95 M records) a second. A client that decodes as it receives takes microseconds a record, so a socket with its default buffer drops datagrams within milliseconds, and the drops read as batch-sequence gaps of the appliance.
     - serious
     - ``hoga capture`` stores raw datagrams with a large receive buffer and reports the kernel's drop count apart from the sequence gaps. Decoding runs on the capture file.
     - ``make host-capture-test`` (full rate on loopback, one batch left out, host drops and gaps reported apart), low-rate capture in ``make host-test``
   * - R2
     - ``TIME_LOCKED`` stamped at the status change is written before the step takes effect at R(E) + 256 and converts as raw time, off by the whole step, and a tap or book event raised before the step and written after it has the same fault. The decoder extending an unlocked record's short time against a locked batch header is wrong by the step as well.
     - serious
     - ``TIME_LOCKED`` takes the count at which the step takes effect, an event raised before first lock and written after it is converted with the step, and the decoder extends an unlocked record against the header's time less the step.
     - case ``event_time_first_lock``; ``make host-tb`` (``time_first_lock`` and ``event_time_first_lock`` decoded across the step)
   * - R3
     - A tap whose link drops 4 µs into a core reset raises ``TAP_DOWN`` while the core's copy of R is cleared, so the event carries R = 0, and events written in the first slots after the reset convert as unlocked because the conversion's word was cleared too.
     - serious
     - Event stamps come from a copy of R that only the device reset clears, each stamp stays with its event, and no event record is written until the conversion has its first status word after the reset.
     - case ``event_time_core_reset``
   * - R4
     - ``REBOOT`` pulls the reboot line at once, so its answer is lost and a good update would be reported as a lost write, and nothing shows which image came up. A lost answer inside a page program leaves chip select asserted, so the next attempt's write enable goes out as page data and verify fails.
     - serious
     - The client sends the reboot without waiting and polls ``ID``, ``VERSION`` and ``BUILD`` until the appliance answers, and every flash sequence starts by closing an open chip-select period.
     - ``make host-tb`` (``hoga`` against the RTL: an update with an answer dropped in a page program, started again and verified, a refused write to the golden area, a reboot), flash tests of ``make host-test``
   * - R5
     - The register path's handshake refreshes its word continuously, so a management reset in mid-traffic clears the word and the request toggle before the acknowledgement, and a ``reset_n`` pulse takes the Gray-coded R to zero in one cycle. Both are specified, and a plain protocol check would fire on them.
     - serious
     - The handshake rule holds from a request to its acknowledgement or a reset of either side, the Gray rule holds outside reset, and a separate check makes sure that after a source reset the destination takes a word only through a fresh request.
     - every domain reset case of the top-level testbench with the checks compiled in; ``tb/unit/cdc`` (a word changed mid-handshake fails)
   * - 78
     - A 40-byte frame with a bad FCS, or with a receive error on byte 10, is counted under ``runts``, because the receiver judged the length ahead of the damage, against the order of the discard table. A receive error in the first 128 bytes of an oversize frame was counted as oversize.
     - minor
     - The receiver judges each row of the discard table only when every row above it is false, and an oversize frame with a receive error in its first 128 bytes is an FCS error.
     - case ``damaged_runts``; tap unit testbench (damaged runts and oversize)
   * - 79
     - A confirm accepted while a tap is already down, and still down at the end of the clear, marks its side complete, because only a tap's change to down spoiled a confirm. Orders resting at the exchange behind the dead tap are then missing from an ``EXACT`` quantity ahead.
     - serious
     - Each book engine samples whether any tap is down, and a confirm is spoiled when a tap is down at any time from its acceptance to the end of its clear, so its ``CLEAR_DONE`` reports 3.
     - case ``confirm_tap_already_down``; book unit testbench (a tap down through the acceptance, from one edge before it, and to one edge before the end)
   * - 80
     - A ``DOMAIN_RESET`` or ``PHY_CONTROL`` reset written first in a long request starts once the answer is queued and 20 µs have passed, before the answer has left the port, so a stamp reset loses it and a core or PHY reset starts while it is still on the wire. A stamp reset in the middle of a response's copy also joined the part copied to the next response.
     - serious
     - The transmitter reports every response that has left its pins or was dropped, a Gray count of them returns to the management domain, and a reset waits until its answer's frame is counted as well as for the 20 µs. A response cut by a stamp reset is dropped and counted.
     - case ``reset_answer_first``; register path unit testbench; export path unit testbench (``cut`` scenario)
   * - 81
     - A band move whose change of base wraps modulo 2^32 (from 0 to 0xFFFFFFFE, or on to 3) is judged far, so every level of the symbol is dropped and marked incomplete, where the band lookup takes P − base modulo 2^32.
     - serious
     - The move distance is the 32-bit difference of the bases, from which the shift and the reach are both derived.
     - case ``band_move_wrap``; book unit testbench (band moves across the wrap of the base)
   * - 82
     - A ``PHY_CONTROL`` reset of the export PHY leaves the export link up, so batches are sent into the PHY in reset and its records are lost without a count or a loss record.
     - serious
     - The export link state is held down by a reset formed from the export PHY's reset, and before that reset starts the transmitter is stopped after the frame on the wire, so records are lost and counted from the stop and the first record after the link returns is a loss record.
     - case ``export_phy_reset``; register path unit testbench (the link down at once and through the PHY's reset)
   * - 83
     - The crossing check bounded the routed delay of Gray buses only. A handshake word routed past its request's synchronizer, or captured through logic, would pass every check, because nextpnr times no path between clocks.
     - serious
     - Every crossing path is timed from nextpnr's SDF of the routed design, through any logic, and held to its bound: a handshake word to its request's synchronizer stages in destination periods, less a source period unless its load follows the request, a level to a destination period, a reset release to a destination period after the flop it loads from, and a Gray bus to 7 ns.
     - ``make test-flow`` (a word, a level and a reset release past their bounds, a missing route and a missing arc fail); every ``make pnr``
   * - 84
     - An ARP request whose last byte arrives within two export receive cycles before an export receive reset starts gets no reply and no count in counter 13, and one whose judgement overlaps the reset's end can be counted twice, because the dropped-frame count chose its branch on the reset seen through two flops while the reset clears the frame state and its judgement at once.
     - minor
     - The export receive reset starts on an edge of its own clock, so the count reads it directly. Each frame end is followed for the four cycles to its outcome and counted as dropped when the reset meets any of them, and an outcome counts only while the reset is low.
     - case ``reset_export_rx_arp``; register path unit testbench (reset start and end swept over 13 cycles around the last byte of three kinds of frame)
   * - 85
     - A stamp reset on any of the five edges after a batch's last byte has entered the output cells counts the whole batch as lost, although the host receives it, and the next batch takes its sequence number again. A response in that window is sent twice.
     - minor
     - The transmitter releases a batch or response to the batcher and the response FIFO on the edge that loads the last byte into the output cells, so a reset before it cuts the frame on the wire and a reset from it on leaves the frame whole and counted sent.
     - case ``reset_stamp_release``; export path unit testbench (stamp reset swept around the last byte of a batch and of a response)
   * - 86
     - A tap whose stop is seen on the edge before a core reset starts is declared down, but the core reset clears its receive reset request at once, so the frame that the stop cut is judged when the clock returns and counted as an error.
     - minor
     - The one-slot reset pulse starts on the admission state's view of the core reset, through the same two flops, and only the device reset clears the pulse and the receive reset request.
     - liveness unit testbench (core reset swept around a stop's detection, planted fault ``request_core_reset``); case ``event_time_core_reset`` for the pulse's gate
