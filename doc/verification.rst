Top-level verification
======================

The top-level testbench runs the whole design in Verilator and checks everything it sends out against a C++ reference model. It drives the eight taps from independent drifting clocks, models both book SRAMs cycle by cycle, receives the record batches and register answers on the export port, and sends register requests over the export receive port. The reference model is written from :doc:`interface` and :doc:`core` alone and knows nothing of the RTL.

Each case is a text file in ``tests/cases/top/``. The case runner turns it into frames, clock stops, link changes, resets and register requests, runs the simulation, and then replays the model in step with the records that came out. A case passes only when every record, event, register answer, counter, histogram bin and SRAM level agrees with the model and both SRAM models report no bus error.

Running the testbench
---------------------

You build and run every case with::

    bash tb/top/run.sh

The script builds the harness with Verilator into ``build/tb/obj`` (``--timing``, ``g++ -O2``, eight build jobs) and the SRAM model's self-test into ``build/tb/obj_sram``. It then runs the two self-tests and every case in ``tests/cases/top/``, eight at a time, and prints one line per case as it finishes. It ends with a line of the form ``N passed, N failed`` and exits non-zero when a case fails, when nothing ran or when the build fails. Each case writes its progress, every register transaction, every event record and every difference it found to ``build/tb/logs/NAME.log``.

.. list-table:: Options of run.sh
   :header-rows: 1

   * - Option
     - Effect
   * - ``--long``
     - runs the long cases (``long_*.case``) instead of the others
   * - ``--case NAME``
     - runs one case or self-test
   * - ``--sessions N``
     - builds and checks the image with ``SESSIONS`` = N (512 or 560)
   * - ``--jobs N``
     - runs N cases at a time (8)

The testbench builds around ``rtl/heifer_oga_top.v``, with ``SESSIONS``, ``CLEAR_SYMBOLS`` = 16, ``PPS_CYCLES`` = 12,500 and ``REF_EDGES`` = 1,000. These are the testbench's two shortcuts:

* ``CLEAR_SYMBOLS`` shortens the power-up clear to 16 symbols, so every book case uses symbols 0 to 15, and symbols of 1,024 and above for ``NO_SYMBOL``.
* The second shortcut shortens the second of the time base to 100 µs. ``PPS_CYCLES`` is the nominal second in stamp cycles and ``REF_EDGES`` the number of 10 MHz periods over which the frequency is measured, so both references keep their ratio of 12.5 stamp cycles to one 10 MHz period. Every time in the time base that the specification gives in seconds (the PPS interval, the 1.1 s PPS timeout, ``FREQUENCY_ERROR`` and the rate limit) scales with it, and every time given in ticks or µs (the 256-tick lock delay, the 1 µs 10 MHz timeout, the step boundaries) does not.

Two Verilator warnings are waived: ``PINMISSING`` for the unused PLL outputs and ``ZERODLY`` for the delays of the PLL cell model. While the top level does not exist, the script builds around ``tb/top/dut_stub.v``, which has its ports and does nothing, and every case fails.

``tb_top`` takes both parameters and passes them to the top level, which passes them to the time base. A case that drives the PPS states the second it is written for, and the runner stops at once when the harness was built for another. ``tb/top/run_second.sh`` builds the harness with the true second (``PPS_CYCLES`` = 125,000,000, ``REF_EDGES`` = 10,000,000) into ``build/tb_second`` and runs the cases in ``tests/cases/top/second/``, which ``run.sh`` does not see. It is not part of CI, because one simulated second takes hours.

With ``--jobs 3`` the default run of 29 cases took 154 s on this machine, build included, and 242 s while the machine was busy. ``--long`` takes about 5 minutes, and ``long_tap_rates`` alone 28 s.

Testbench parts
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/oga_model.cpp``
     - reference model: frame checks, session windows, classes and outcomes, book, band moves, histograms, counters, record layouts
   * - ``tb/top/tb_top.sv``
     - wrapper: the DUT, both SRAM models, MDIO pull-ups and the reset observation
   * - ``tb/top/tb_probes.sv``
     - probes inside the top level: merge releases, the liveness watermark mask, tap FIFO fill peaks, time register accesses
   * - ``tb/top/timing_ref.cpp``
     - PPS and 10 MHz stimulus, timed register writes, time base reference and its checks
   * - ``tb/top/probe_checks.cpp``
     - watermark release after a loss, merge delay and order, rates of every tap, FIFO peaks
   * - ``tb/top/sram_model.sv``
     - pipelined no-turnaround SRAM with its bus checks and a backdoor read
   * - ``tb/top/scenario.cpp``
     - case file parser, traffic generators and frame placement
   * - ``tb/top/rgmii.cpp``
     - RGMII receive drivers of the taps and the export port, export transmit monitor
   * - ``tb/top/export_port.cpp``
     - batch decoder and register client
   * - ``tb/top/comparator.cpp``
     - replays the model against the records and checks registers, counters, histograms and the book
   * - ``tb/top/main.cpp``
     - simulation loop, register actions, reset observation
   * - ``tb/top/selftest.cpp``, ``tb/top/sram_selftest.sv``
     - self-tests of the checkers on known good and bad inputs

Stimulus
--------

Clocks
~~~~~~

The board oscillator runs at exactly 25 MHz and ``reset_n`` is released after 1 µs. The 10 MHz reference is driven all the time, except in the gaps a case asks for, in which it is held low. A case that drives no PPS never locks the time base, and every one of its records carries time status ``UNLOCKED`` with T equal to R.

A case that drives the PPS gives the first rising edge, or has it placed a fixed time after the first ``TIME_SECONDS`` write reaches the time base. The edges then follow one second apart, each a tenth of a second wide, except in the PPS gaps the case asks for. The PPS and the 10 MHz are exact against the oscillator, so the frequency error is zero and the discipline loop has nothing to steer.

Each tap's receive clock runs at 125 MHz with its own offset between −90 and +90 ppm and its own phase, drawn from the case's seed unless the case sets them. RXD and RX_CTL change a quarter period before each clock edge: the rising edge carries the low nibble and RX_DV, the falling edge the high nibble and RX_DV xor RX_ER. Between frames the taps send the in-band status for link up, 1000 Mb/s and full duplex, with RX_DV and RX_ER low. A clock stop holds RXC low and drops the frame in progress.

The export receive clock runs at exactly 125 MHz, because the PLL cell model on that path measures its input period once and then runs free. The export monitor samples TXD and TX_CTL a quarter period after each TXC edge, as the PHY does with its own delay, and measures the TXC period, which is the stamp clock period.

Frame placement
~~~~~~~~~~~~~~~

Frames are placed on their tap's clock cycle by cycle with at least the 12-byte gap. Two rules keep the expected merge order and the histograms exact despite the synchronizer phase:

* Start delimiters on different taps are at least 5 ticks (40 ns) apart, so that their stamps differ by at least 4. The one exception is the ``equal_stamps`` case.
* The first acknowledgement of an order is moved by whole receive cycles until its latency is at least 3 ticks from a histogram bin edge.

A frame that would have to move is started one receive cycle later, which delays the following frames of that tap. In ``long_line_rate`` this kept each tap at most 0.02% below the line rate of its clock.

A case with free placement keeps neither rule, so its frames go out back to back at the full line rate of each tap's clock. The records of two messages whose start delimiters are within 6 ticks may then come in either order, and such a case gives every gateway its own symbols so that their order cannot change a record. The merge order itself is checked from the probe (see `Probes`_).

Register client
~~~~~~~~~~~~~~~

The client sends one request at a time, from 192.168.1.1 port 40,000 to the appliance's reset addresses, and waits for its answer for up to 3 ms. A request that must be dropped waits 20 µs. A timed write is sent so that it reaches the time base a given time after a PPS edge. The path from the export port to the time base has a fixed latency for a fixed phase of the request against the management clock, so the runner measures it on an earlier single access to a time register and starts the frame so that its start delimiter falls at the wanted arrival minus that latency. Every timed write must then arrive within 400 ns of its place, as the probe sees it. A command refused with ``BUSY`` (a clear, a confirm or a band move) is sent again 5 µs later unless the case says ``once``. A level read is repeated until ``LEVEL_STATUS`` reports the read done.

Resets and the first cycle after them
-------------------------------------

``tb_top`` observes the domain resets inside the top level (``device_rst``, ``core_rst``, ``stamp_rst``, ``mgmt_rst``, ``exp_rx_rst`` and ``rx_rst``) and passes their edges to the runner. An ``after reset`` line in a case places its access in the first cycle after the reset ends: a frame whose first preamble byte goes out in the first receive cycle, or a register request that starts in the first export receive cycle. A ``during reset`` line sends its access 2 µs after the reset asserts.

The DOMAIN_RESET register starts a reset 20 µs after the write. For a core reset, the ``quiet`` option keeps every start delimiter out of the window from 3 µs before the earliest possible assertion to just after the latest, which is known once the write's answer has arrived, so that no message is in the core's pipeline when the reset hits.

Checking
--------

Time base
~~~~~~~~~

The DUT stamps each frame with R at its start delimiter, and R starts at the device reset, so its absolute value cannot be known from outside. The comparator takes the time field of the first order record with time status ``UNLOCKED`` and the start delimiter time of its frame, and sets R = floor(t / P) + offset, where P is the measured TXC period. Every other stamp is then predicted from its frame's start delimiter time. The time field of every record must match its prediction within ±2 ticks (the synchronizer phase), and every other bit must match exactly. Event record times must fall into the window their cause allows. A ``TIME_LOW`` read must lie between T at the end of the request and T at its answer, and a ``RAW_LOW`` read must equal the R latched by the last ``TIME_LOW`` read.

When a case drives the PPS, the comparator predicts the time base from the edges and 10 MHz gaps that the runner drove and from the ``TIME_SECONDS`` writes that the time base accepted, as the probe saw them arrive.

* First lock is at the first PPS edge at which the 10 MHz is present and no accepted ``TIME_SECONDS`` write is being converted. A write that reached the time base at most 64 ns before the edge is being converted, and one that reached it more than 1 µs before is not. An edge between the two, within 100 ns of a 10 MHz timeout or of the 10 MHz's return, or in the first 20 µs fails the case, because its outcome cannot be predicted.
* The step is S × ``TIME_SECONDS`` − R(E) modulo 2^48, where S is the second in ticks and R(E) the raw count at the lock edge, and it takes effect at R(E) + 256. A record stamped before that is ``UNLOCKED`` with T = R, and one stamped after it is ``LOCKED`` or ``HOLDOVER`` with T = R + step. A stamp within 3 ticks of the change point may fall on either side.
* Holdover starts 1 µs after the last 10 MHz edge before a gap, or 1.1 s after a PPS edge that no other edge follows within that time. It ends at the second PPS edge with both references present: the edge after the first one to return after a PPS gap, or the second edge after the 10 MHz returns.
* The holdover status of a record follows the ``HOLDOVER_ENTER`` and ``HOLDOVER_EXIT`` records before it in the stream. Up to 40 message records before such an event record may already carry the new status, because an event waits for a spare slot.
* A batch header carries a time status that the time base had in the 25 µs before the batch went on the wire, and a time in that span.
* The age of a record against its batch header is taken on R, because a record stamped before first lock carries R and may leave in a batch closed after it.

A time check reads ``STATUS``, ``TIME_LOW``, ``TIME_HIGH``, ``RAW_LOW``, ``RAW_HIGH``, ``TIME_SECONDS``, ``FREQUENCY_ERROR`` and ``PHASE_ERROR`` in one request. The 48-bit T read must be exactly the conversion of the R read with it. ``STATUS`` bits 1:0 must read 0 before first lock, 1 when locked and 3 in holdover, unless the state changed while the request was under way. ``TIME_SECONDS`` must read the last value written before first lock, and after it that value plus the PPS edges from the lock edge on. It is not checked within 2 µs of an edge or after a holdover has started. ``FREQUENCY_ERROR`` must read 0 and ``PHASE_ERROR`` at most one tick from 0.

Records in step with the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model holds every message the taps accepted, in merge order (stamp, then tap). The comparator walks the received records in order. For each order or exception record it processes the model's messages in merge order until one yields a record of the same identity, and compares the two. Messages that yield no record (most acknowledgements) are applied on the way. A record the DUT skips is held and reported missing once 600 later records have passed, unless it was lost in a stamp-domain reset. A record that comes after records of later messages is an error, except for the two records of an equal-stamp pair and late-flagged records after a core reset.

Event records change the model where they appear in the stream: ``TAP_DOWN`` makes both books incomplete, ``CLEAR_DONE`` ends a clear, and ``BAND_MOVED`` applies the move with the base of the accepted ``MOVE_COMMAND`` and checks the symbol and dropped quantity it reports. The start of a clear and a level load are applied at the time of their request, and the cases keep traffic for that side away from them. Near a ``TAP_DOWN`` or ``CLEAR_DONE`` record, six order records either side may show the incomplete bit before or after the change, and an order next to a clear's start or end may fall on either side of it, which the DUT's position status decides.

Expected events are built from the stimulus, each with a time window.

.. list-table:: Event windows
   :header-rows: 1

   * - Cause
     - Event and window
   * - power-up
     - ``TAP_UP`` for every tap between 5 and 100 µs, ``CLEAR_DONE`` (not a confirm) for both sides between 20 and 300 µs
   * - clock stop at t, back at t'
     - ``TAP_DOWN`` with bit 0 (bit 3 allowed) from t + 0.5 µs to t + 2 µs, ``TAP_UP`` from t' + 19 µs to t' + 35 µs
   * - link down, first shown on the pins at t, up at t'
     - ``TAP_DOWN`` with bit 1 (bit 2 allowed) from t to t + 2 µs, ``TAP_UP`` from t' + 19 µs to t' + 35 µs
   * - clock stops and link outages of one tap less than the hold time apart
     - one outage: ``TAP_DOWN`` for the loss first shown on the pins, with the bits of every loss allowed, and ``TAP_UP`` after the last return
   * - receive domain reset from t to t', outside a clock stop or link outage
     - ``TAP_DOWN`` with bit 3 (bits 1 and 2 allowed) from t to t + 2 µs, ``TAP_UP`` from t' + 19 µs to t' + 35 µs
   * - core reset from t to t'
     - ``CLEAR_DONE`` for both sides from t' + 50 µs to t' + 300 µs, any ``TAP_DOWN`` or ``TAP_UP`` up to t' + 40 µs
   * - clear or confirm accepted
     - ``CLEAR_DONE`` with bit 0 set for a confirm, up to 300 µs after the answer
   * - move accepted
     - ``BAND_MOVED`` up to 3 ms after the answer
   * - tap disabled or enabled in ``CONTROL``
     - ``TAP_DOWN`` with bit 4 by 2 µs after the answer, or ``TAP_UP`` after the hold time
   * - first lock at the PPS edge E
     - ``TIME_LOCKED`` with the step within 2 ticks as its argument, from 256 ticks after E to 4 µs later
   * - holdover starting at t
     - ``HOLDOVER_ENTER`` with bit 0 for the 10 MHz or bit 1 for the PPS, from t to t + 4 µs
   * - holdover ending at the PPS edge E
     - ``HOLDOVER_EXIT`` from E to E + 4 µs
   * - band load mode left
     - ``BAND_LOADED`` and ``CLEAR_DONE``

A frame whose start delimiter falls inside a tap's outage, from the loss to the matched ``TAP_UP``, is not delivered. A frame that ends within 200 ns before the loss, or starts within 300 ns after the ``TAP_UP``, may be delivered or not. Only orders may fall in such a window, and the comparator decides from the record stream whether each was received.

Losses
~~~~~~

Records may be missing only for messages stamped from 400 µs before a stamp-domain reset to 10 µs after it. The first record after the reset must then be a loss record with cause bit 1, and its order and exception counts must equal the records missing. Any other loss record, any summary record and any damaged export frame outside a stamp-domain reset is an error.

Export frames
~~~~~~~~~~~~~

Every frame on the export port must have a correct preamble and start delimiter, no TX_ER, a good FCS, at least 64 bytes and a gap of at least 12 bytes. A batch must have the appliance's source addresses, the host's destination, IPv4 with no options, don't-fragment, TTL 64 and a good header checksum, UDP with checksum 0 and the record port at both ends, magic 0x4F47, version 1, a record count of 1 to 88 that matches its length, the time status and time of the time base (see `Time base`_), and a sequence one more than the previous batch's (or 0 after a stamp-domain reset). No record may be older than 2 ms at its batch's header time. Register answers must echo the tag, the count and every address.

Probes
~~~~~~

``tb_probes`` reports from inside the top level every merge release (tap and 48-bit stamp, in k = 0 of the slot after the release), every change of the liveness unit's watermark mask, each new peak of a tap FIFO's fill on its write side, and every access that reaches the time base's register port.

For every outage of a tap the comparator takes the time at which the loss shows at the pins: the clock stop itself, or for a link loss the first cycle after the frame in progress in which the in-band status reports the link down. It then finds the cycle in which the tap leaves the watermark. The specification's bound is 2 µs, and the case fails above it. Losses of one tap less than the hold time apart are one outage, measured from the first, because the tap is not readmitted in between. A tap that is not in the watermark when its outage begins, or a probe that reported nothing, fails the case.

A case with a merge bound matches every release to its frame by tap and stamp. The time from the start delimiter to the release must stay within the bound M, releases must come in stamp order with the lower tap first at equal stamps, and every tap that sent frames while another tap was out must have had releases in that time. M follows from :doc:`core`. A message is ready once R − L has passed its stamp at every empty tap, which is L after its start delimiter, and the core's copy of R lags by up to 4 core cycles. The wait for the next sample of R in k = 0, the release at the end of that slot and the probe's report take at most two slots. At line rate a tap sends one message every 672 ns and the merge releases eight in 640 ns, so no tap has two messages waiting and at most one message of each of the other seven taps is released first:

M = 1,344 + 53 + 2 × 80 + 7 × 80 = 2,117 ns.

A case with tap rates reports for every tap the messages offered (accepted frames sent) and their rate between the first and last start delimiter, the messages the merge released and their rate, and the FIFO's peak fill. Every offered message must be released, each tap must offer at least 99.9% of the line rate of its clock, one message every 84 byte times, and all taps together at least 11.905 M a second.

Registers, histograms and the book
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``check`` line reads registers at a quiet time, and the comparator takes the model's state at the start of that request.

* ``counters`` reads every tap, gateway, book side and record counter. ``TAP_STATUS`` of an up tap must read 0x0F in bits 4:0.
* ``histograms`` reads every bin that a first acknowledgement of the case can reach, and bins 0, 463 and 511. Every bin the model filled must have been read.
* ``levels`` reads levels through ``LEVEL_READ``, ``LEVEL_STATUS`` and ``LEVEL_QUANTITY``.
* ``bases`` reads ``BAND_BASE`` of symbols 0 to 15 on both sides.

At the end of a case the comparator reads both SRAMs through the backdoor and compares every level of symbols 0 to 15 with the model, quantity, ``clamped``, ``incomplete``, the zero bit and the parity bit.

SRAM model
----------

Each book SRAM is modelled as 512K × 18 pipelined no-turnaround SRAM, as seen at the FPGA's pins. It samples address, chip enable and write enable on the rising edge of its forwarded clock, takes a value that changes at that same instant as the value before the edge, and flags the change.

* A read sampled at edge n drives its data for edge n + 2. It returns the array as it was before edge n, so a read whose command edge is not after a write's data edge returns the old word.
* A write sampled at edge n takes its data at edge n + 2, and the array holds it from that edge.
* The array starts with a pattern, not zeros, so a missing clear shows.

The model drives the bus with weak strength, its read data in a read window and an alternating pattern otherwise, so that any FPGA driver shows through. It counts an error and prints the first 20:

* a read sampled in the cycle after a write,
* the FPGA driving while the SRAM drives read data,
* the FPGA driving outside a write window, which runs from the edge after a write command to half a cycle plus 1 ns after its data edge,
* a write data edge with the bus not driven by the FPGA, or with data that changed within the setup time,
* address or control changing within the setup or hold time of a clock edge.

At the end of a case each model prints how often each kind of error occurred and when it first did.

.. list-table:: SRAM figures (assumed)
   :header-rows: 1

   * - Figure
     - Value
   * - clock to read data valid
     - 2.5 ns (assumed)
   * - read data hold after the next edge
     - 1.5 ns (assumed)
   * - input setup, address, control and write data
     - 1 ns (assumed)
   * - input hold, address and control
     - 1 ns (assumed)

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading a user of the appliance would expect.

.. list-table::
   :header-rows: 1

   * - Subject
     - Reading
   * - band bases after the device reset
     - 0, so prices 0 to 255 are in band
   * - book state after the power-up clear
     - valid and incomplete, as after any clear that is not a confirm
   * - ``updates`` counter
     - counts every add and every subtraction, clamped or not, and no level load
   * - ``clears`` counter
     - counts every clear that ends, the power-up clear and confirms included
   * - gateway of an acknowledgement
     - ``first_acks`` and ``later_acks`` count on the gateway of the order's window entry, like the histogram; ``expired`` and ``exceptions`` on the acknowledgement's own tap
   * - window entry written by an order
     - both in-book flags start clear
   * - core reset
     - clears the gateway and book counters and the tap ``late`` and ``down_events`` counters; keeps windows, session state, histograms and band bases; every frame that arrives meanwhile is queued and delivered
   * - management reset
     - restarts the register requests answered and dropped counters; keeps the export frames dropped counter
   * - receive domain reset or clock stop
     - the tap's frame counters are not checked afterwards, because the specification does not say whether they are kept
   * - frame received while the tap is down or its receiver not yet enabled
     - neither delivered nor counted
   * - batch sequence after a stamp-domain reset
     - continues, or restarts at 0
   * - STATUS with the 10 MHz present and no PPS
     - neither locked nor in holdover, for the first 1.1 s
   * - order in the same slot as a ``TAP_DOWN``
     - may report the book incomplete or not
   * - ``STATUS`` bit 0 in holdover
     - set, so bits 1:0 read 3: the time base has locked, and bit 1 tells that it holds its rate
   * - ``TIME_SECONDS`` while the PPS is missing
     - not checked, because the specification says only that it advances at every PPS
   * - first lock while a ``TIME_SECONDS`` write is being converted
     - a PPS edge that arrives while the write is being converted does not lock, and first lock waits for the next edge. A write that arrives from the edge that arms first lock until the step is applied answers ``BUSY`` and changes nothing

Cases
-----

Every case also runs the bus checks of both SRAM models, the export frame checks and the comparison of every record, so the table lists only what each case adds. Findings are numbered as in :doc:`design_review`.

.. list-table::
   :header-rows: 1
   :widths: 18 34 34 14

   * - Case
     - Drives
     - Checks
     - Covers
   * - ``selftest``
     - the model, the decoder, the RGMII driver and monitor and the comparator on known inputs, then on inputs spoiled one way at a time
     - CRC, frame checks, classes, clamp, move, batch fields, and that the comparator fails a wrong field, a missing, extra or reordered record, a stamp 3 ticks off, a missing event, a wrong SRAM level and an SRAM bus error, and the merging of tap outages, the loss of a link seen after the frame in progress and the time base commands
     - the checkers themselves
   * - ``sram_selftest``
     - the SRAM model alone, from a driver with the ODDRX1F timing
     - write and read back, old word at the data edge, backdoor, and that a read after a write, a drive without a write and an address change at the edge are flagged
     - finding 19, the bus checks
   * - ``smoke``
     - a few orders and acknowledgements on every tap, every message type, bad requests and frames on the export port, an ARP request
     - every order class, every exception reason, ``EXACT``, ``CLAMPED``, ``OUT_OF_BAND``, ``NO_SYMBOL``, ``NO_SESSION``, IOC flag, reset values of the general registers, unused and read-only addresses, ``STATUS``, ARP reply, every counter
     - record layouts, register map
   * - ``line_rate``
     - minimum frames back to back on all eight taps for 200 µs (about 2,380 messages), each order accepted 10 µs later
     - no record dropped or late, merge order, counters, histograms
     - rates
   * - ``bad_frames``
     - on every tap a bad FCS, an RX_ER, a 63-byte runt, 129- and 200-byte frames, a 128-byte frame, a foreign EtherType, version 2, side 2 and a type not valid for the tap, between good frames
     - only the good frames give records, every tap counter
     - frame checks
   * - ``stalls``
     - random traffic with pauses of 5 to 60 µs on six taps, tap 3 idle for 260 µs with its clock running, tap 5's link down for 20 µs, ``FLUSH_TICKS`` = 64
     - every record within 5 µs of its start delimiter, so the idle tap never holds the merge beyond L, ``TAP_DOWN`` with bit 1 and ``TAP_UP``
     - watermark, liveness
   * - ``reset_core``
     - a core reset in mid-traffic, orders queued during it, a core register read in the first cycle after it
     - queued orders delivered in order, ``NOT_VALID`` during the clear, ``INCOMPLETE`` after it, ``CLEAR_DONE`` for both sides, counters restarted
     - findings 3 and 4, reset table
   * - ``reset_stamp``
     - a stamp-domain reset in mid-traffic, acknowledgements 20 to 40 µs after their orders, a ``TIME_LOW`` read in the first cycle after it
     - loss record with cause bit 1 and exact counts, R still running, latencies across the reset in the histograms
     - finding 2, reset table
   * - ``reset_mgmt``
     - a management reset in mid-traffic, a request during it, a request in the first cycle after it
     - the request during the reset is answered after it, registers back at their reset values, no record lost
     - reset table
   * - ``reset_export_rx``
     - an export receive reset in mid-traffic, a request during it, a request in the first cycle after it
     - the request during the reset is dropped and counted, the next one answered, no record lost
     - reset table
   * - ``reset_tap``
     - a receive domain reset of tap 2 in mid-traffic, a frame in its first cycle after the reset
     - ``TAP_DOWN`` and ``TAP_UP``, that frame dropped, no record late
     - reset table
   * - ``clock_stop_queued``
     - tap 6's clock stops during a band move with messages in its FIFO, a frame cut by the stop, a frame in the first cycle after its receive reset
     - every queued message delivered in order, the cut frame never written, ``TAP_DOWN`` with bit 0, ``TAP_UP``
     - finding 4
   * - ``tap_rejoin``
     - tap 1 loses its clock for 30 µs in mid-traffic, then sends 100 orders back to back from the clock's return
     - orders before the readmission dropped, every later one delivered and none late
     - finding 1
   * - ``clamp_cancel_without_order``
     - the cancel of an order the auditor missed, a cancel of a sequence never seen, a second cancel, a core reset in mid-traffic
     - the clamp and ``CLAMPED`` until the level reaches zero, no effect from the exceptions, no level left over after the core reset, an old order's cancel subtracting nothing
     - findings 3 and 15
   * - ``band_move_edge``
     - moves up and down in mid-traffic with orders resting on both sides of the new band edges
     - levels kept and shifted, dropped quantity in ``BAND_MOVED`` and ``dropped_quantity``, entered levels ``INCOMPLETE``, a cancel landing on the shifted level
     - findings 5 and 14
   * - ``partial_fills``
     - accept, two partial fills and a cancel for one order, then repeated cancel, accept and reject
     - no exception for fills, ``REPEAT`` for the repeats, ``first_acks`` and ``later_acks``
     - findings 6 and 18
   * - ``burst_40``
     - 40 back-to-back orders on one session, each accepted 25 µs later
     - 8 ``OVERFLOW`` orders, 8 expired acknowledgements, no exception
     - finding 7
   * - ``same_level_spacing``
     - a band move holds the merge while all eight taps send at line rate, so the block drains in consecutive slots, with updates of one level 1, 2, 3 and 4 messages apart, three times
     - the quantity ahead of every order at that level and the level itself
     - finding 8
   * - ``band_move_incomplete``
     - an order outside the band, a move that brings its level in, a level load, band load mode on the ask side
     - ``INCOMPLETE`` until the level load, ``NOT_VALID`` in band load mode, ``BAND_LOADED``, the loaded base
     - finding 14
   * - ``clear_incomplete``
     - a clear of the bid side under traffic, orders during and after it, a confirm
     - ``NOT_VALID`` during the clear, ``INCOMPLETE`` until the confirm, the old order's cancel subtracting nothing, the ask side unaffected
     - finding 15
   * - ``duplicate_not_added``
     - an order and its copy, the engine's ``DUPLICATE_REJECT``, a copy behind the window and its expired reject, the original's cancel
     - ``DUPLICATE`` and ``BEHIND`` orders not added, the quantity ahead of later orders at that level, no subtraction by either reject
     - finding 17
   * - ``band_moves_line_rate``
     - forty move commands 5 µs apart, each sent once, while all eight taps run at line rate
     - no order lost, every accepted move done, no move started while a message was ready
     - finding 16
   * - ``equal_stamps``
     - start delimiters at the same instant on taps 1 and 2, and 5.5 ns apart on taps 3 and 0
     - the lower tap first when the stamps are equal, the smaller stamp first otherwise
     - merge ties
   * - ``long_line_rate``
     - all eight taps at line rate for 2 ms
     - every record, and prints the message rate and the order record rate on the export port, which must be about 11.9 M and 5.95 M a second
     - rates, long run
   * - ``long_band_moves_line_rate``
     - forty moves, each retried until accepted, while all eight taps run at line rate for 12.75 ms
     - every move done, no order lost
     - finding 16, long run
   * - ``time_first_lock``
     - ``TIME_SECONDS`` written, then PPS edges from 400 µs, orders on four taps 0.5 µs apart across the change point, their acknowledgements after it, five time checks
     - ``UNLOCKED`` records with T = R before the step and ``LOCKED`` records with T = R + step after it, ``TIME_LOCKED`` and its step, T exactly R + step in every time check, batch header status and time, histograms across the lock
     - finding 13, first lock
   * - ``time_holdover_reference``
     - traffic on the order and acknowledgement taps, first lock at 300 µs, the 10 MHz gone for 25 µs
     - ``HOLDOVER_ENTER`` with bit 0, ``HOLDOVER`` in every record until ``HOLDOVER_EXIT`` at the second PPS edge after the return, T = R + step throughout, ``STATUS`` 3 in holdover
     - holdover, 10 MHz
   * - ``time_holdover_pps``
     - as above, with the PPS edges of 500 and 600 µs left out
     - ``HOLDOVER_ENTER`` with bit 1 1.1 s after the last edge, ``HOLDOVER_EXIT`` at the edge after the first to return, T = R + step throughout
     - holdover, PPS
   * - ``time_seconds_near_lock``
     - ``TIME_SECONDS`` writes placed against the PPS edges: the first edge 8 stamp cycles after a write, a write 3 cycles before the second edge, writes 2 cycles and 1 µs after the third and 5 µs after the fourth
     - the first two edges do not lock, the third locks with the value written before it, the three later writes answer ``BUSY`` and change nothing
     - ``TIME_SECONDS`` near first lock
   * - ``dead_tap_bound``
     - all eight taps at line rate, the clock lost on taps 1 and 6 and the link on taps 2 and 5 in turn
     - each tap out of the watermark within 2 µs of the loss at the pins, the merge delay of every other message within M, releases in stamp order and from every other tap during each outage, ``TAP_DOWN`` within 2 µs
     - watermark, liveness
   * - ``dead_tap_flap``
     - all eight taps at line rate, tap 3 losing link and clock at the same instant, tap 5's link dropping three times within the hold time
     - as ``dead_tap_bound``, one ``TAP_DOWN`` and one ``TAP_UP`` for each outage, the ``TAP_UP`` after the hold time from the last return
     - watermark, liveness
   * - ``long_tap_rates``
     - all eight taps at +100 ppm and line rate for 2 ms with free placement
     - offered and delivered rate and FIFO peak fill of every tap, every offered message released, 11.905 M a second offered, every record, merge delay within M
     - rates, long run
   * - ``second/long_time_base_second``
     - the true one-second PPS (``run_second.sh``): first lock with a ``TIME_SECONDS`` whose ticks wrap 48 bits, a 10 MHz gap, tap clocks stopped through the idle second
     - first lock and its step, the holdover from the gap to the PPS edge two seconds after the lock
     - first lock and holdover at the true second

The export link going down, a FIFO overflow at a tap, parity errors and folding into summary records are not driven by any case. No case drives the references off their exact frequency, so the steering of the offset by the discipline loop is covered only by the time base unit testbench.

Showing a check fail
--------------------

Each check of the time base, the watermark, the merge and the rates can be spoiled one at a time by setting ``TB_FAULT`` when you run the harness on a case, for example ``TB_FAULT=lock-step build/tb/obj/tb_harness --case tests/cases/top/time_first_lock.case``. The case must then fail.

.. list-table::
   :header-rows: 1

   * - ``TB_FAULT``
     - Expectation spoiled
   * - ``lock-step``
     - the first-lock step is 3 ticks larger
   * - ``lock-edge``
     - first lock is one PPS edge later
   * - ``holdover-late``
     - every holdover starts 20 µs later
   * - ``holdover-status``
     - the records' holdover status ignores the holdover events
   * - ``holdover-cause``
     - ``HOLDOVER_ENTER`` carries the other reference's bit
   * - ``timed-place``
     - every timed write is expected 1 µs later
   * - ``watermark-bound``
     - the watermark bound is 0.5 µs
   * - ``merge-bound``
     - the merge bound is 1 µs smaller
   * - ``merge-order``
     - releases must come in falling stamp order
   * - ``flow``
     - the tap that is out must also have releases during its outage
   * - ``rates-count``
     - every tap must release one message more than it offered
   * - ``rates-line``
     - all taps together must offer 12.0 M messages a second

Case files
----------

A case file has one command a line. Times take a unit (``ps``, ``ns``, ``us`` or ``ms``), and ``#`` starts a comment. A message line builds a link frame whose fields are big-endian; ``side`` takes ``bid``, ``ask`` or a number.

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``name``, ``title``, ``seed``, ``duration``
     - case name, one-line description, random seed, simulated time
   * - ``confirm``
     - confirm both books once the power-up clear is done
   * - ``clock tap N ppm P phase T``
     - fixes a tap's clock instead of drawing it from the seed
   * - ``at T tap N TYPE session S seq Q symbol Y side D price P qty Q``
     - one message; TYPE is ``limit``, ``ioc``, ``accept``, ``reject``, ``fill``, ``cancel``, ``duprej`` or ``type 0xNN``, and ``length L``, ``fault fcs|rxer|ethertype|version`` and ``cut`` may follow
   * - ``traffic from T to T taps A-B rate R|line ...``
     - random orders with ``sessions``, ``symbols``, ``prices``, ``side``, ``ioc``, ``gaps``, ``dups``, and with ``acks`` (implied by taps 4 to 7), ``latency``, ``fill``, ``cancel`` and ``rejects`` for their acknowledgements
   * - ``burst at T tap N session S seq Q count C ... latency T``
     - C orders back to back, each acknowledged after the latency (none for 0us)
   * - ``samelevel at T side D symbol Y price P length T repeat K``
     - eight taps at line rate with updates of one level at spacings 1 to 4, K times
   * - ``equal at T first A second B count C interval T``
     - C pairs of orders with the same start delimiter time on two taps
   * - ``stop tap N at T resume T``, ``link tap N down T up T``, ``pause tap N from T to T``
     - clock stop, link outage, no generated traffic on the tap
   * - ``at T read REG [expect V] [status S] [noanswer]``, ``at T write REG V``
     - one register operation by name or address
   * - ``at T move``, ``load``, ``clear``, ``confirm``, ``reset``, ``flush``, ``control``, ``histclear``
     - band move (``once`` to accept a refusal), level load, book commands, DOMAIN_RESET (``quiet`` for a core reset), FLUSH_TICKS, CONTROL, HISTOGRAM_CLEAR
   * - ``at T send KIND``
     - ``arp``, or a frame the appliance must drop: ``bad-magic``, ``bad-version``, ``count0``, ``count33``, ``bad-fcs``, ``other-mac``, ``other-port``
   * - ``at T check counters|histograms|bases|levels side D symbol Y ticks LIST``
     - reads registers and compares them with the model
   * - ``after reset DOMAIN ...``, ``during reset DOMAIN ...``
     - an access in the first cycle after the domain's reset ends, or 2 µs after it asserts; DOMAIN is ``core``, ``stamp``, ``mgmt``, ``export`` or ``tap N``
   * - ``latency bound T``, ``rates``
     - bound on the time from a start delimiter to its record on the wire, and the rate report
   * - ``second T``
     - the second the case is written for, which must be the harness's
   * - ``pps from T``, ``pps after seconds write T``, ``pps gap from T to T``
     - PPS edges one second apart from T, or from T after the first ``TIME_SECONDS`` write reaches the time base, and a window without edges
   * - ``reference gap from T to T``
     - the 10 MHz held low
   * - ``timed write REG V pps N after T [status S]``
     - a write that reaches the time base T after PPS edge N (from 1), with its expected status
   * - ``time check at T``
     - the time registers read together and checked against the reference
   * - ``merge bound T``, ``tap rates``, ``placement free``
     - the merge delay bound, the rate report of every tap, and placement without the spacing rules
