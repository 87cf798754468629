Top-level verification
======================

The top-level testbench runs the whole design in Verilator and checks everything it sends out against a C++ reference model. It drives the eight taps from independent drifting clocks, models both book SRAMs cycle by cycle, receives the record batches and register answers on the export port, and sends register requests over the export receive port. The reference model is written from :doc:`interface` and :doc:`core` alone and knows nothing of the RTL.

Each case is a text file in ``tests/cases/top/``. The case runner turns it into frames, clock stops, link changes, resets and register requests, runs the simulation, and then replays the model in step with the records that came out. A case passes only when every record, event, register answer, counter, histogram bin and SRAM level agrees with the model, both SRAM models report no bus error, and the flash, MDIO and reboot checks find nothing wrong.

Running the testbench
---------------------

You build and run every case with::

    bash tb/top/run.sh

The script builds the harness with Verilator into ``build/tb/obj`` (``--timing``, ``g++ -O2``, as many build jobs as cases at a time) and the SRAM model's self-test into ``build/tb/obj_sram``. It then runs the two self-tests and every case in ``tests/cases/top/``, eight at a time, and prints one line per case as it finishes. It ends with a line of the form ``N passed, N failed`` and exits non-zero when a case fails, when nothing ran or when the build fails. Each case writes its progress, every register transaction, every event record and every difference it found to ``build/tb/logs/NAME.log``.

.. list-table:: Options of run.sh
   :header-rows: 1

   * - Option
     - Effect
   * - ``--long``
     - runs the long cases (``long_*.case``) instead of the others
   * - ``--case NAME``
     - runs one case or self-test, and given more than once, those cases side by side
   * - ``--sessions N``
     - builds and checks the image with ``SESSIONS`` = N (560 unless ``SESSIONS`` is set in the environment)
   * - ``--jobs N``
     - runs N cases at a time and builds with N jobs (8)
   * - ``--coverage``
     - builds with line coverage into ``build/tb/obj_cov`` and writes one coverage file a case into ``build/tb/coverage``
   * - ``--capture``
     - writes every frame of the export port to ``capture/NAME.pcap`` and the expected records to ``capture/NAME.expected.jsonl`` in the build folder (see `Host tools against the RTL`_)
   * - ``--folder NAME``
     - builds and runs in ``build/NAME`` instead of ``build/tb``, so that a second run does not share the first one's logs

The testbench builds around ``rtl/heifer_oga_top.v``, with ``SESSIONS`` (560), ``CLEAR_SYMBOLS`` = 16, ``PPS_CYCLES`` = 12,500, ``REF_EDGES`` = 1,000, ``PHY_RESET_CYCLES`` = 250 and ``PHY_WAIT_CYCLES`` = 500. These are the testbench's three shortcuts:

* ``CLEAR_SYMBOLS`` shortens the power-up clear to 16 symbols, so every book case uses symbols 0 to 15, and symbols of 1,024 and above for ``NO_SYMBOL``. A clear then lasts as long as the sweep of the in-book flags, 239 µs at 560 sessions (218 µs at 512), so ``reset_core_phases``, whose core resets are 250 µs apart, reaches each of them about 0.5 µs after the clear before it has ended.
* The second shortcut shortens the second of the time base to 100 µs. ``PPS_CYCLES`` is the nominal second in stamp cycles and ``REF_EDGES`` the number of 10 MHz periods over which the frequency is measured, so both references keep their ratio of 12.5 stamp cycles to one 10 MHz period. Every time in the time base that the specification gives in seconds (the PPS interval, the 1.1 s PPS timeout, ``FREQUENCY_ERROR`` and the rate limit) scales with it, and every time given in ticks or µs (the 256-tick lock delay, the 1 µs 10 MHz timeout, the step boundaries) does not.
* The PHY reset is shortened from 20 ms to 10 µs and the MDIO wait after it from 100 ms to 20 µs, so that a case does not simulate 120 ms before its first MDIO access. ``tb_top`` takes both as parameters, passes them to the top level and to the MDIO PHY models, and hands them to the runner, which checks every ``phy_reset_n`` pulse and the end of every wait against them. The full-length figures are checked only by reading the parameters' defaults in ``rtl/heifer_oga_top.v`` (500,000 and 2,500,000 oscillator cycles), not by simulation.

Two Verilator warnings are waived: ``PINMISSING`` for the unused PLL outputs and ``ZERODLY`` for the delays of the PLL cell model. While the top level does not exist, the script builds around ``tb/top/dut_stub.v``, which has its ports and does nothing, and every case fails.

The reference model and the stimulus generators take their session count from ``tb_sessions.h``, which ``run.sh`` writes into the object folder from the same value it gives ``SESSIONS``, so the objects that include it are rebuilt when the count changes. ``tb_top`` reports the design's ``SESSIONS`` at time zero, and a case fails at once when it differs from the model's, when the harness is given another ``--sessions``, or when the case names another session count.

``tb_top`` takes both parameters and passes them to the top level, which passes them to the time base. A case that drives the PPS states the second it is written for, and the runner stops at once when the harness was built for another. ``tb/top/run_second.sh`` builds the harness with the true second (``PPS_CYCLES`` = 125,000,000, ``REF_EDGES`` = 10,000,000) into ``build/tb_second`` and runs the cases in ``tests/cases/top/second/``, which ``run.sh`` does not see. It is not part of CI, because one simulated second takes hours.

The default run takes about 5 minutes on this machine with three jobs, build included. ``tap_fifo_overflow`` and ``histogram_clear`` take about 1 minute each, every other case under 40 s. ``--long`` takes about 5 minutes.

Testbench parts
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/oga_model.cpp``
     - reference model: frame checks, session windows, classes and outcomes, book, band moves, histograms, counters, record layouts
   * - ``tb/top/tb_top.sv``
     - wrapper: the DUT, both SRAM models, the flash model, both MDIO buses with their pull-ups and PHY models, the reboot monitor, the export PLL steering, the reset observation and the notes of the merge's releases
   * - ``tb/top/tb_probes.sv``
     - probes inside the top level: merge releases, the liveness watermark mask, tap FIFO fill peaks, time register accesses
   * - ``tb/top/timing_ref.cpp``
     - PPS and 10 MHz stimulus, timed register writes, time base reference and its checks
   * - ``tb/top/probe_checks.cpp``
     - watermark release after a loss, merge delay and order, rates of every tap, FIFO peaks
   * - ``tb/top/sram_model.sv``
     - pipelined no-turnaround SRAM with its bus checks, a backdoor read and a stored bit flip
   * - ``tb/top/flash_model.sv``
     - SPI configuration flash with its command set and bus checks
   * - ``tb/top/mdio_phy.sv``
     - clause 22 management interface of the PHYs on one MDIO bus
   * - ``tb/top/scenario.cpp``
     - case file parser, traffic generators and frame placement
   * - ``tb/top/case_commands.cpp``
     - case commands for the export link and clock, overload streams, folding, SRAM bit flips and the flash
   * - ``tb/top/rgmii.cpp``
     - RGMII receive drivers of the taps and the export port, export transmit monitor
   * - ``tb/top/export_port.cpp``
     - batch decoder and register client
   * - ``tb/top/comparator.cpp``
     - replays the model against the records and checks registers, counters, histograms and the book
   * - ``tb/top/main.cpp``
     - simulation loop, register actions, reset observation
   * - ``tb/top/reset_rules.cpp``
     - case commands for board resets and clock stops after a frame, the ``reset_n`` driver, the merge's releases and the core reset's cut-off rule
   * - ``tb/top/peripherals.cpp``
     - SRAM bit flips and the end-of-case checks of the flash, MDIO, reboot and export clock models
   * - ``tb/top/selftest.cpp``, ``tb/top/sram_selftest.sv``
     - self-tests of the checkers on known good and bad inputs
   * - ``tb/top/capture_out.cpp``
     - packet capture of the export port and the expected record of every record, for the host decoder
   * - ``tb/top/udp_bridge.cpp``
     - register requests from a host client over UDP, the dropped answer and the reboot

Stimulus
--------

Clocks
~~~~~~

The board oscillator runs at exactly 25 MHz and ``reset_n`` is released after 1 µs, and a ``board reset`` line pulls it low again for a while in mid-case. The receive models of the taps ignore ``phy_reset_n``, so they keep their clocks and traffic through a device reset and a ``PHY_CONTROL`` reset. The export port model keeps running through a device reset and the stretch after it, so that a case can reach the first export receive cycle after the reset, but it honours a ``PHY_CONTROL`` reset of the export PHY as a PHY in reset does: from the fall of ``phy_reset_n[8]`` to its rise RXC stops, RX_CTL and RXD keep their last levels (idle, with the in-band status for link up at 1000 Mb/s), a request frame sent meanwhile is lost, and the export monitor takes nothing from TX. After the rise the pins follow the model again from its first low RXC, so that the first edge is a whole one. The MDIO PHY models honour every reset (see `MDIO PHY models`_). The 10 MHz reference is driven all the time, except in the gaps a case asks for, in which it is held low. A case that drives no PPS never locks the time base, and every one of its records carries time status ``UNLOCKED`` with T equal to R.

A case that drives the PPS gives the first rising edge, or has it placed a fixed time after the first ``TIME_SECONDS`` write reaches the time base. The edges then follow one second apart, each a tenth of a second wide, except in the PPS gaps the case asks for. The PPS and the 10 MHz are exact against the oscillator, so the frequency error is zero and the discipline loop has nothing to steer.

Each tap's receive clock runs at 125 MHz with its own offset between −90 and +90 ppm and its own phase, drawn from the case's seed unless the case sets them. RXD and RX_CTL change a quarter period before each clock edge: the rising edge carries the low nibble and RX_DV, the falling edge the high nibble and RX_DV xor RX_ER. Between frames the taps send the in-band status for link up, 1000 Mb/s and full duplex, with RX_DV and RX_ER low. A clock stop holds RXC low and drops the frame in progress. A ``clockstop after`` line stops a tap's clock a given number of rising edges after the one that samples the low nibble of a labelled frame's last byte. The stop falls 1 ns after the falling edge that follows the last of those edges. The frames are placed again after each such stop, in time order, and the case is refused if a frame stopped earlier moves.

The export receive clock runs at 125 MHz with an offset between −100 and +100 ppm and a phase drawn from the case's seed, unless the case sets them with ``export clock``. The PLL cell model on that path measures its input period once and then runs free, so on its own its output would slide through the capture window of a drifting input. ``tb_top`` therefore sets the model's half period every half cycle once it has locked, so that its rising edges stay within 2 ps of those of its input, as the device's PLL keeps them. It counts the rising edges that stray further, and a case fails when any does or when the steering ran for less than 90% of the case. While the export PHY is in reset the model runs free at the last period, and the first two rising edges after RXC returns pull it back without being counted. Between frames the export port sends the in-band status for link up, or link down during an ``export link`` outage.

The export monitor samples TXD and TX_CTL a quarter period after each TXC edge, as the PHY does with its own delay, and measures the TXC period, which is the stamp clock period.

Frame placement
~~~~~~~~~~~~~~~

Frames are placed on their tap's clock cycle by cycle with at least the 12-byte gap. Two rules keep the expected merge order and the histograms exact despite the synchronizer phase:

* Start delimiters on different taps are at least 5 ticks (40 ns) apart, so that their stamps differ by at least 4. The one exception is the ``equal_stamps`` case.
* The first acknowledgement of an order is moved by whole receive cycles until its latency is at least 3 ticks from a histogram bin edge.

A frame that would have to move is started one receive cycle later, which delays the following frames of that tap. In ``long_line_rate`` this kept each tap at most 0.02% below the line rate of its clock.

A case with free placement keeps neither rule, so its frames go out back to back at the full line rate of each tap's clock. The records of two messages whose start delimiters are within 6 ticks may then come in either order, and such a case gives every gateway its own symbols so that their order cannot change a record. The merge order itself is checked from the probe (see `Probes`_).

A ``stream`` line may shorten the preamble and the gap. The specification allows any number of preamble bytes and sets no gap at the tap, so a stream with the start delimiter alone and a one-byte gap carries 66-byte frames at 1.894 M messages a second, which is how the tap FIFO overflow is reached.

Register client
~~~~~~~~~~~~~~~

The client sends one request at a time, from 192.168.1.1 port 40,000 to the appliance's reset addresses, and waits for its answer for up to 3 ms. A request that must be dropped waits 20 µs. A timed write is sent so that it reaches the time base a given time after a PPS edge. The path from the export port to the time base has a fixed latency for a fixed phase of the request against the management clock, so the runner measures it on an earlier single access to a time register and starts the frame so that its start delimiter falls at the wanted arrival minus that latency. Every timed write must then arrive within 400 ns of its place, as the probe sees it. A command refused with ``BUSY`` (a clear, a confirm or a band move) is sent again 5 µs later unless the case says ``once``. A level read is repeated until ``LEVEL_STATUS`` reports the read done, and a ``flash wait`` status read every 5 µs while the flash reports a write in progress, ahead of the requests queued behind it.

The flash commands of a case are written as ``FLASH_DATA`` operations, at most 32 to a request. Every byte but the last of a chip-select period is written with bit 8 set, each byte to be received is a dummy write followed by a ``FLASH_DATA`` read, and a program, erase or ``send`` ends with a ``FLASH_STATUS`` read that expects bit 0 set only when the case marks the command ``refused``.

Resets and the first cycle after them
-------------------------------------

``tb_top`` observes the domain resets inside the top level (``device_rst``, ``core_rst``, ``stamp_rst``, ``mgmt_rst``, ``exp_rx_rst`` and ``rx_rst``) and passes their edges to the runner. An ``after reset`` line in a case places its access in the first cycle after the reset ends: a frame whose first preamble byte goes out in the first receive cycle, or a register request that starts in the first export receive cycle. A ``during reset`` line sends its access 2 µs after the reset asserts. These accesses go out at once, even while an earlier request waits for its answer, so a case keeps at most three of them outstanding around one reset, because the request FIFO holds two requests behind the one being answered and drops the next.

The DOMAIN_RESET register starts a reset 20 µs after the write. For a core reset, the ``quiet`` option keeps every start delimiter out of the window from 3 µs before the earliest possible assertion to just after the latest, which is known once the write's answer has arrived, so that no message is in the core's pipeline when the reset hits.

Every ``DOMAIN_RESET`` write answered 0x82 must reset each domain it names exactly once, starting from 20 µs after its request to 1 µs after its answer (25 µs at the least), and a core, stamp, management or export receive reset must last 10.24 µs ± 0.4 µs. No reset may start before the end of its answer on the wire, which the monitor sees one TXC edge later, so 16 ns are allowed. A ``DOMAIN_RESET`` or ``PHY_CONTROL`` write whose answer never arrives fails the case with that rule, and its reset is still matched to it. A write answered 0xC2 must reset nothing, and no core, stamp, management or export receive reset may happen without a write, apart from a device reset.

The hold of a core reset starts on the oscillator edge after the request reaches the oscillator domain, and the reset asserts on the third core clock edge after it. In the device the oscillator and the core clock come from one PLL and the hold lasts 128 slots, so a core reset can only ever assert on two of the six slot phases, and which two depends on the PLL's output phase. The ``phase K`` option of a core reset aims it at the edge that ends k = K instead. When the request appears in the oscillator domain, the harness reads the core's last clock edge and slot phase through ``tb_top`` and delays the next oscillator edge by up to six core cycles, to half a core cycle after a core edge, so that the third edge after it ends k = K. The PLL model's outputs run free once locked, so the shift moves the oscillator alone. A reset that then asserts on another edge or phase is a harness error.

The ``after clear S cycles N`` option aims a core reset at the edge N core cycles (1 to 12) after the edge on which side S's clear ends. ``tb_top`` numbers the core edges, notes for each side the edge on which ``clear_busy`` falls and the first slot end after the clear starts, and expects each clear to end as many edges after its first slot end as the side's last clear did. When the action's time comes, the harness writes the reset 24 µs before that expected end, because the reset asserts about 23.3 µs after its write, and the hold then waits up to about 1 µs for the aimed edge. The reset fails as a harness error unless it asserts exactly N edges after the observed fall, and unless the engine's ``CLEAR_DONE`` is still waiting when N is below the edges to its slot phase (2 on the bid side, 4 on the ask side) and sent otherwise. A confirm whose end such a reset follows must report its own ``CLEAR_DONE``, and the model ends that clear before the reset.

A ``board reset`` line holds ``reset_n`` low from one time to another, and an ``after reset device`` line places a frame in the first receive cycle after the device reset ends and a register request in the first export receive cycle after ``phy_reset_n[8]`` rises, because the export link is down while the export PHY is held in reset. Every domain reset that starts within a device reset, or up to 5 µs after it, is taken as part of it and not checked on its own.

Export receive resets among frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame that arrives on the export receive port must be answered (an ARP reply or a register answer), counted in ``register requests dropped`` or counted in ``export frames dropped``, exactly once, whatever the export receive cycle at which a reset of that domain starts or ends. An ``arp round`` line checks this at the ports::

    at 100us arp round count 30 gaps 25,23,21,26,18,12,...

The runner reads ``export frames dropped`` (0x00040D), writes ``DOMAIN_RESET`` 0x8 and, from 15 µs after that write's answer arrives (``from`` sets another lead), sends ``count`` ARP requests for the appliance's address to the broadcast address back to back. Each request is followed by the idle bytes of its entry in ``gaps``, and the list must give one entry, from 12 to 255, per request. A range such as ``gaps 12-31`` draws them from the case's seed and the line instead. The reset lasts 10.24 µs, so it starts and ends among the requests. The counter is read again once the 20 µs wait after the last request has passed. The round fails unless the ARP replies that arrive between the first request and that read, plus the rise of the counter, equal the requests sent. The ARP replies of a case must equal its ``send arp`` requests plus the replies counted inside its rounds, and a ``check counters`` line adds the rise that each earlier round read. The log gives, for each round, the export receive cycle of the reset's start and of its end against the last byte of the nearest request, from the ``exp_rx_rst`` probe. These figures only show where a case's gaps place the reset and are not checked.

The register path's unit testbench (``tb/unit/regs/tb_regs.v``) sweeps the same rule over ``export_rx`` alone. It drives ``exp_rx_rst`` from a flop on ``exp_rx_clk``, as ``domain_reset`` in ``rtl/clock_reset.v`` does, and numbers the cycles from the edge that samples a frame's last byte. For every cycle from −6 to +6 it starts a reset of 64 cycles there, and separately ends one there that started before the frame's first byte. Each of the three frames below is sent at every offset:

.. list-table:: Frames of the export receive reset sweep
   :header-rows: 1

   * - Frame
     - Outcome without a reset
   * - ARP request for the appliance's address, to the broadcast address
     - ARP reply
   * - register request reading ``SCRATCH``
     - register answer
   * - the same request to another MAC address
     - counted in ``export frames dropped``

For each frame the answers that leave the response FIFO, plus the rise of ``frames_dropped`` and of ``requests_dropped``, must equal one. The testbench prints one line per frame and one check per frame kind and reset edge.

Checking
--------

Time base
~~~~~~~~~

The DUT stamps each frame with R at its start delimiter, and R starts at the device reset, so its absolute value cannot be known from outside. The comparator takes the time field of the first order record with time status ``UNLOCKED`` and the start delimiter time of its frame, and sets R = floor(t / P) + offset, where P is the measured TXC period. Every other stamp is then predicted from its frame's start delimiter time. The time field of every record must match its prediction within ±2 ticks (the synchronizer phase), and every other bit must match exactly. Event record times are compared with their raise (see `Event times`_). A ``TIME_LOW`` read must lie between T at the end of the request and T at its answer, and a ``RAW_LOW`` read must equal the R latched by the last ``TIME_LOW`` read.

When a case drives the PPS, the comparator predicts the time base from the edges and 10 MHz gaps that the runner drove and from the ``TIME_SECONDS`` writes that the time base accepted, as the probe saw them arrive.

* First lock is at the first PPS edge at which the 10 MHz is present and no accepted ``TIME_SECONDS`` write is being converted. A write that reached the time base at most 64 ns before the edge is being converted, and one that reached it more than 1 µs before is not. A write that reaches it shortly after the edge can still be decided before the time base sees the edge, in cycle P + 3 of :doc:`interface`. That cycle starts 16 to 24 ns after the pad edge, and 0 to 40 ns after it with ±2 ticks of synchronizer phase. The probe reports a write at the start of the cycle that decides it, so a write that arrives more than 40 ns after the edge is not being converted at that edge. An edge with a write between 64 ns and 1 µs before it or up to 40 ns after it, within 100 ns of a 10 MHz timeout or of the 10 MHz's return, or in the first 20 µs fails the case, because its outcome cannot be predicted.
* The step is S × ``TIME_SECONDS`` − R(E) modulo 2^48, where S is the second in ticks and R(E) the raw count at the lock edge, and it takes effect at R(E) + 256. A record stamped before that is ``UNLOCKED`` with T = R, and one stamped after it is ``LOCKED`` or ``HOLDOVER`` with T = R + step. A stamp within 3 ticks of the change point may fall on either side.
* Holdover starts 1 µs after the last 10 MHz edge before a gap, or 1.1 s after a PPS edge that no other edge follows within that time. It ends at the second PPS edge with both references present: the edge after the first one to return after a PPS gap, or the second edge after the 10 MHz returns.
* A ``TIME_CONTROL`` write that the probe saw arrive, with bit 1 set or bit 0 clear, forces holdover. Holdover starts at the first such write after the first-lock step and ends at the second PPS edge after the last write that lifts it, unless another forcing write comes before that edge. A write before the first-lock step, or within 100 ns of a PPS edge, fails the case, because the reference does not model it. The argument of its ``HOLDOVER_ENTER`` must be 0.
* The holdover status of a message record is the one the time base had when the merge popped its message, as the probe of the time base's status shows it. The record stage converts the stamp about four slots after the pop and takes the status a status word after it changes, so a message popped within 1 µs of a change may carry either status. Every change of the status after first lock must be one that the reference places, within the window of its event. A message record without a noted pop may carry either status from 1 µs before to 330 µs after its start delimiter.
* The time status of a summary record is only checked to be a defined one while a case drives the time references, and the time of a loss or summary record is taken on T.
* A batch header carries a time status that the time base had in the 25 µs before the batch went on the wire, and a time in that span.
* The age of a record against its batch header is taken on R, because a record stamped before first lock carries R and may leave in a batch closed after it.

A time check reads ``STATUS``, ``TIME_LOW``, ``TIME_HIGH``, ``RAW_LOW``, ``RAW_HIGH``, ``TIME_SECONDS``, ``FREQUENCY_ERROR`` and ``PHASE_ERROR`` in one request. The 48-bit T read must be exactly the conversion of the R read with it. ``STATUS`` bits 1:0 must read 0 before first lock, 1 when locked and 3 in holdover, unless the state changed while the request was under way. ``TIME_SECONDS`` must read the last value written before first lock, and after it that value plus the PPS edges from the lock edge on. It is not checked within 2 µs of an edge or after a holdover has started. ``FREQUENCY_ERROR`` must read 0 and ``PHASE_ERROR`` at most one tick from 0.

Records in step with the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model holds every message the taps accepted, in merge order (stamp, then tap). The comparator walks the received records in order. For each order or exception record it processes the model's messages in merge order until one yields a record of the same identity, and compares the two. Messages that yield no record (most acknowledgements) are applied on the way. A record the DUT skips is held and reported missing once 600 later records have passed, unless it was lost in a stamp-domain reset. A record that comes after records of later messages is an error, except for the two records of an equal-stamp pair and late-flagged records after a core reset.

Event records change the model where they appear in the stream: ``TAP_DOWN`` makes both books incomplete, ``CLEAR_DONE`` ends a clear, and ``BAND_MOVED`` applies the move with the base of the accepted ``MOVE_COMMAND`` and checks the symbol and dropped quantity it reports. The start of a clear and a level load are applied at the time of their request, and the cases keep traffic for that side away from them. Near a ``TAP_DOWN`` or ``CLEAR_DONE`` record, six order records either side may show the incomplete bit before or after the change, and an order next to a clear's start or end may fall on either side of it, which the DUT's position status decides.

A side's book validity is decided as a message passes the core, so the model follows the merge's releases there rather than the stamps or the event records, which can wait behind a run of record slots. For a message popped on core edge P, the session stage takes the engine's valid flag as it stands after the edge P + 6 edges, and the engine closes the message's book slot from its state on the edge P + 12 edges. An order is valid only when both find the side valid, so a change that makes the side not valid applies to it when made on the edge P + 12 edges or earlier, and the end of a clear when made on the edge P + 6 edges or earlier. ``tb_top`` notes the first core edge that samples each change of the band load mode bits of ``CONTROL``. A clear ends on the slot end 3 core edges (bid) or 5 (ask) before the probed raise of its ``CLEAR_DONE``, unless a core reset lies between them, and the record then ends it. The gate-level build, which probes neither, applies the mode at the time its request is sent and ends a clear at its ``CLEAR_DONE`` record. The log gives, for each change, how many edges the nearest orders of the side were popped before and after the first pop that it reaches, and ``band_load_leave_phase`` brings orders within a slot of both kinds of change.

Expected events are built from the stimulus, each with a window in which its raise must fall. A record is matched to its cause by the time it carries, which must be that of its raise.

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
   * - a clock stop or link loss that starts inside a core reset ending at t'
     - ``TAP_DOWN`` as above, up to t' + 2 µs, because a core reset leaves the admission state of every tap as it is and the loss is declared when the reset ends
   * - clock stops and link outages of one tap less than the hold time apart
     - one outage: ``TAP_DOWN`` for the loss first shown on the pins, with the bits of every loss allowed, and ``TAP_UP`` after the last return
   * - receive domain reset from t to t', outside a clock stop, a link outage or a disable through ``CONTROL``
     - ``TAP_DOWN`` with bit 3 (bits 1 and 2 allowed) from t to t + 2 µs, ``TAP_UP`` from t' + 19 µs to t' + 35 µs
   * - core reset from t to t'
     - ``CLEAR_DONE`` for both sides from t' + 50 µs to t' + 300 µs, any ``TAP_DOWN`` or ``TAP_UP`` up to t' + 40 µs
   * - clear or confirm accepted
     - ``CLEAR_DONE`` with bit 0 set for a confirm, up to 300 µs after the answer, with bit 1 set unless it is a confirm with every tap up from its acceptance to its end. None when a core or device reset asserts within 210 µs of the request, and optional when one asserts later in that window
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
     - ``BAND_LOADED`` with argument 0, and ``CLEAR_DONE``

Event times
~~~~~~~~~~~

An event record carries the disciplined time of its raise. ``tb_probes`` reports every event that the liveness unit or a book engine passes to the record stage, with the core clock edge that ends the cycle of the raise and R of the stamp domain as that edge samples it, and every change of the time base's status with R in the first stamp cycle that has it. The core's event copy of R crosses as the copy used by the loss and summary records does, through two synchronizer flops and a register, so in the cycle of the raise it holds R as the first flop sampled it three core clock edges earlier, 40 ns or exactly 5 ticks behind the probed R. The raw count of each event is therefore:

.. list-table::
   :header-rows: 1

   * - Events
     - Raw count
   * - ``TAP_DOWN``, ``TAP_UP``, ``CLEAR_DONE``, ``BAND_MOVED``, ``BAND_LOADED``
     - R probed at the raise minus 5, taken from the raises of its source (the liveness unit or the engine of its side) in order, by code, unit and argument
   * - ``TIME_LOCKED``
     - R(E) + 256 of the reference
   * - ``HOLDOVER_ENTER``, ``HOLDOVER_EXIT``
     - R of the probed change of status that the reference places within the window of the event

The reference converts the raw count with its own time base model. A record written while the time base is locked carries the raw count plus the step, also for a raise before first lock, and a record written before the step carries the raw count. The time of each write comes from the probe of the record stage's writes, and a record written within 1 µs after the step may carry either. The record's time must equal the conversion within ±2 ticks, the tolerance of every other time field. A raise that no record carries fails the case, unless an export link outage, a stamp-domain reset or a device reset may have lost it, or it came in the last 300 µs of records, and so does an event record that the record stage was never seen writing.

After a core reset no event record may be written, from the second core cycle of the reset on, until the core has taken its first status word from the time base again, as the probe of the status handshake shows it.

The gate-level build does not probe raises, the time base's status or the record stage's writes, so there event times are checked only against the windows of their causes, and the log says so.

A frame whose start delimiter falls inside a tap's outage, from the loss to the matched ``TAP_UP``, is not delivered. A frame that ends within 200 ns before the loss, or starts within 300 ns after the ``TAP_UP``, may be delivered or not. Only orders may fall in such a window, and the comparator decides from the record stream whether each was received.

Losses
~~~~~~

Records may be missing only for messages stamped from 400 µs before a stamp-domain reset to 10 µs after it, or from 50 µs before an export link outage to 2 µs after it. The first record after the reset, or after the link returns, must then be a loss record with cause bit 1 (reset) or bit 0 (link), and its order, exception and event counts must equal the records missing. The loss record after an outage must give the loss as ended within 2 µs of the link's return, and no batch may start from 1 µs after the link goes down until it returns. An expected event whose window meets an outage and whose record never arrives is counted as a lost event. Only ``TAP_UP`` may be lost this way, and the power-up clear's ``CLEAR_DONE`` in the outage after power-up (below), because the other events change the model. A tap whose ``TAP_UP`` was lost is taken as readmitted at the latest time its window allows, and a lost power-up clear ends in the model at that time too. Any other loss record (a core reset's is checked as below), any summary record in a case without ``folding``, and any damaged export frame outside a stamp-domain or device reset is an error.

A ``PHY_CONTROL`` reset of the export PHY is an outage from the fall of ``phy_reset_n[8]`` to its rise, with the same checks. Every frame that the appliance starts from 1 µs after the fall until the rise is an error, a frame cut by the start of the reset is a harness error, and ``led_n[3]`` must be off from 2 µs after the fall to the rise and on again 5 µs after the rise.

The export PHY's reset after power-up is an outage from the start of the case to the first rise of ``phy_reset_n[8]``, with the loss checks above. In the testbench it ends at 11.76 µs, before any event is raised. In the image (``make routed-sim``) it lasts 20 ms and outlasts the power-up clear, so the loss record that opens the stream counts the power-up ``TAP_UP`` of every tap and both power-up ``CLEAR_DONE`` events.

A register answer that becomes ready during an outage is dropped, so a request sent then is marked ``noanswer``. Such a request may or may not be counted in ``register requests answered``, which the counter check allows.

Merge releases
~~~~~~~~~~~~~~

``tb_top`` notes every message that the merge releases, with the core clock edge that pops it and the popped message's tap, type, session and sequence, taken from ``fifo_pop`` and ``mrg_msg`` inside the top level. The comparator matches each tap's releases in order to the messages it expects from that tap, passing over those that were never released (a device reset clears the FIFOs). A release that matches none of the next 600 messages of its tap is an error, so a message that must not be written is caught even when it would give no record. A case with a core reset or a ``clockstop after`` line fails when no release was noted.

Core reset losses
~~~~~~~~~~~~~~~~~

A core reset cuts off a message popped on the edge on which the reset asserts or up to 23 core edges before it when the message gives a record (an order, or an acknowledgement that gives an exception), and up to 18 edges before it when it gives none. Counted from the pop at the end of slot n − 1, these are the edge that ends k = 4 of slot n + 3 and the edge that ends slot n + 2. A cut-off message gives no record, and a record of one is an error.

After a reset that cut off a message, exactly one loss record with cause bit 2 must arrive before the next core reset and within 300 µs of the end of this one. Its order count must equal the orders cut off, its exception count the acknowledgements cut off, with or without a record, and its event and summary counts must be 0. Every message record before it must be of a message released before the reset and every one after it of a message released later, and its time must lie between the reset's assertion and its own arrival. A reset that cut off nothing must be followed by no such loss record. The record counters of lost orders and exceptions must equal the sums over the loss records, after a core reset as at any other time.

A cut-off message popped 11 core edges or more before the reset has written its window entry and session state, and one popped later has not, so the model takes back the writes of the latter. A cut-off first acknowledgement stays counted in its histogram only when it was popped 18 edges before the reset. A core reset within 50 µs of an export link outage or of another core reset is also refused, and one within 50 µs of a stamp-domain reset is refused unless that reset's loss record comes first in the stream. A message stamped before a core reset and released after it is processed by the model after the reset.

A record held back by a loss record delays every later record by one slot until a slot without a record, which cannot be placed from outside. ``tb_top`` therefore keeps, at every core clock edge before a core reset, whether the record stage holds such a record, the slot phase the edge ends, the events in the event queue and its hold registers, and the exceptions folded and not yet summarized, and the harness takes them at the edge on which the reset asserts. While a record is held, a message that gives a record is cut off up to 29 edges after its pop instead of 23, so that the held record is the fifth message cut off. The comparator prints these figures for every core reset and the phases and rule edges (18 and 19 for a message without a record, 23 and 24 for one with a record, at resets with no held record) that the case reached. A ``require`` line makes the case fail unless its core resets reached the given phases or edges, five messages cut off with a record held (``held``), an event queued (``queued``) or exceptions folded (``folded``). A ``report queue`` line prints the peak fill of the event queue over the case, the longest run of slots that all carry a message, held or loss record with the peak fill inside it, and, with a ``queue window from T to T`` line, the peak fill between those two marks. ``tb_top`` finds the run from the record stage's choice at every slot end outside a core reset. A ``require run N`` line fails the case when that run is shorter than N slots, and a ``queue limit N`` line when the queue held more than N events inside it.

An event raised before a core reset may be written long after it, because the queue keeps its events through the reset and the backlog after the reset can fill every slot for about 200 µs. Its record still carries the time of its raise, so the windows are not widened for the wait. An event record matches a required event before an optional one. The ``CLEAR_DONE`` events after a core reset are not required when the next core reset comes within 300 µs, because it interrupts that clear. A message stamped before a core reset and released after it is processed by the model after the reset.

Device resets
~~~~~~~~~~~~~

The model restarts at the device reset with every store empty, the band bases at 0 and both books clearing, once the record stream reaches the first record that arrives after the reset ends. R restarts from zero, so the stamp offset is calibrated again from the first order record after the reset. Every tap must report ``TAP_UP`` from 5 to 100 µs after the reset ends, and both books ``CLEAR_DONE`` from 20 to 300 µs after it. A frame that ends before the reset asserts is delivered, and one that ends later and starts before its tap's ``TAP_UP`` is not. Records of messages stamped from 50 µs before the reset may be missing, no loss record may follow it, and export frames that start from 13 µs before it to its end may be cut. Every counter read after the reset counts from its end.

Summary records
~~~~~~~~~~~~~~~

In a case with ``folding``, exception records may be missing. When a summary record arrives, the comparator takes every exception released before the next order or exception record of the stream and missing from it as folded into that summary, because folding ends with the summary. Each gateway's count in the summary must equal the exceptions so taken for that gateway, and the ``folded`` counter of each gateway must equal the sum over the summaries. The summary's time status must be ``UNLOCKED``, its reserved bits zero, and its time between the stamp of the last folded exception and its arrival. At least one summary record must arrive, and at least one exception record must follow the first summary. Exceptions that no summary accounts for are reported missing at the end.

Tap FIFO overflow
~~~~~~~~~~~~~~~~~

An ``overflow`` line names the taps whose FIFOs may be full and the time in which their frames may be dropped. An order of such a tap that ends in that time is delivered when the DUT gives a record of its identity, and otherwise counted as dropped, so the model counts it in ``fifo_drops`` and leaves it out of the merge. An acknowledgement may not fall there, because its delivery cannot be seen in the records. Every order that was kept must still come out in merge order without the late flag, and at least one frame must have been dropped.

SRAM bit flips
~~~~~~~~~~~~~~

A ``flip`` line inverts one stored bit of a level through the SRAM model's backdoor at the given time, and applies the same change to the model. A flipped quantity, ``clamped`` or ``incomplete`` bit changes that field, and every flip spoils the level's parity until the level is written again. Every read of such a level (an order with a position, a subtraction, a ``LEVEL_READ``) counts in ``parity_errors``. An order then reports ``PARITY`` with the quantity as read, a level read sets ``LEVEL_STATUS`` bit 2, and an add or subtraction starts from the value as read and writes the level back with good parity. The end-of-case SRAM check expects the bad parity of every level still flipped. The case keeps traffic on a flipped level at least 5 µs away from the flip.

Histogram clear
~~~~~~~~~~~~~~~

The model clears the bins when the ``HISTOGRAM_CLEAR`` request has been sent. The DUT clears two bins a slot between the arrival of the request and its answer, so a first acknowledgement stamped from 3 µs before the request to the answer may be lost to the clear or survive it. The answer must arrive from 20.48 to 45 µs after the request, and a histogram access sent before it must be answered after it. A bin that such an acknowledgement reached is checked within the range that allows either, and every other bin exactly. ``check histograms all`` reads all 512 bins of every gateway.

Flash, MDIO, reboot and the export clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of every case the runner reads the counts of the flash model, both MDIO PHY models, the reboot monitor and the export PLL steering.

* The flash model must report no protocol or timing error, and no program or erase at or above the golden boundary, chip erase, status register write or command with a 4-byte address may have reached it. It executes such a command if one arrives, so that a read of the golden image shows the damage as well.
* Both PHY models must report no protocol or timing error, and no frame to a PHY whose preamble started while that PHY was in reset or in the wait after it.
* Every low pulse of ``phy_reset_n`` must come from a device reset or an answered ``PHY_CONTROL`` write. After a device reset every bit must fall within two oscillator cycles of its start (at 0 for power-up) and rise exactly ``PHY_RESET_CYCLES`` × 40 ns after it ends. After a ``PHY_CONTROL`` write each bit it names, and no other, must fall no earlier than 20 µs after the write was sent and the end of its answer on the wire (with the 16 ns of a ``DOMAIN_RESET``), and within 40 µs of its answer, and stay low exactly ``PHY_RESET_CYCLES`` × 40 ns. Every end of the MDIO hold-off, probed inside the top level, must come exactly ``PHY_WAIT_CYCLES`` × 40 ns after the last rise of a ``phy_reset_n`` bit. The runner prints every pulse and wait it measured against the figures the harness was built with.
* Each ``REBOOT`` write of 0x5EB00700 that was answered must have pulsed ``reboot_n`` low for 1 µs ± 40 ns, starting while its request was carried out, and no other pulse may occur.
* The export PLL steering must have run and kept every rising edge on its input.

Export frames
~~~~~~~~~~~~~

Every frame on the export port must have a correct preamble and start delimiter, no TX_ER, a good FCS, at least 64 bytes and a gap of at least 12 bytes. A batch must have the appliance's source addresses, the host's destination, IPv4 with no options, don't-fragment, TTL 64 and a good header checksum, UDP with checksum 0 and the record port at both ends, magic 0x4F47, version 1, a record count of 1 to 88 that matches its length, the time status and time of the time base (see `Time base`_), and a sequence one more than the previous batch's (or 0 after a stamp-domain reset). No record may be older than 2 ms at its batch's header time. Register answers must echo the tag, the count and every address.

Probes
~~~~~~

``tb_probes`` reports from inside the top level every merge release (tap and 48-bit stamp, in k = 0 of the slot after the release), every change of the liveness unit's watermark mask, each new peak of a tap FIFO's fill on its write side, every access that reaches the time base's register port, and the raises, status changes, status words and event record writes of `Event times`_.

For every outage of a tap the comparator takes the time at which the loss shows at the pins: the clock stop itself, or for a link loss the first cycle after the frame in progress in which the in-band status reports the link down. It then finds the cycle in which the tap leaves the watermark. The specification's bound is 2 µs, and the case fails above it. A loss that starts inside a core reset counts from the end of the reset, because the reset leaves the admission state of every tap as it is. Losses of one tap less than the hold time apart are one outage, measured from the first, because the tap is not readmitted in between. A tap that is not in the watermark when its outage begins, or a probe that reported nothing, fails the case.

A case with a merge bound matches every release to its frame by tap and stamp. The time from the start delimiter to the release must stay within the bound M, releases must come in stamp order with the lower tap first at equal stamps, and every tap that sent frames while another tap was out must have had releases in that time. M follows from :doc:`core`. A message is ready once R − L has passed its stamp at every empty tap, which is L after its start delimiter, and the core's copy of R lags by up to 4 core cycles. The wait for the next sample of R in k = 0, the release at the end of that slot and the probe's report take at most two slots. At line rate a tap sends one message every 672 ns and the merge releases eight in 640 ns, so no tap has two messages waiting and at most one message of each of the other seven taps is released first:

M = 1,344 + 53 + 2 × 80 + 7 × 80 = 2,117 ns.

A case with tap rates reports for every tap the messages offered (accepted frames sent) and their rate between the first and last start delimiter, the messages the merge released and their rate, and the FIFO's peak fill. Every offered message must be released, each tap must offer at least 99.9% of the line rate of its clock, one message every 84 byte times, and all taps together at least 11.905 M a second.

Clock crossings
~~~~~~~~~~~~~~~

The harness is built with the protocol checks of the clock crossings (see Protocol checks in :doc:`clocks`). They require every handshake source to hold its word while its request is pending, every destination to take a word only on a request made after the source's last reset, and every Gray-coded source to change in one bit a cycle. A check that fires stops the harness with ``$fatal`` and a line that begins with ``cdc:``, so the case fails with a non-zero exit. Every case runs with them, the domain reset cases among them. The four-state run and the unit testbenches of the crossing modules read them too, and the register path's unit testbench runs its 33 losses of the LRC lock with them, because no top-level case stops the export PLL. The gate-level run has none of them, because synthesis leaves them out. ``tb/unit/cdc/run.sh`` plants three faults in copies of the crossing modules and passes only when the named check fires.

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
* ``sram_flip`` inverts one stored bit, which a ``flip`` line uses.

The model drives the bus with weak strength, its read data in a read window and an alternating pattern otherwise, so that any FPGA driver shows through. It counts an error and prints the first 20:

* a read sampled in the cycle after a write,
* the FPGA driving while the SRAM drives read data,
* the FPGA driving outside a write window, which runs from the edge after a write command to half a cycle plus 1 ns after its data edge,
* a write data edge with the bus not driven by the FPGA, or with data that changed within the setup time,
* address or control changing within the setup or hold time of a clock edge.

At the end of a case each model prints how often each kind of error occurred and when it first did. The write data setup check follows the edges of each data bit, because Verilator does not schedule a block on a change of the resolved bus as a whole.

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

Flash model
-----------

The configuration flash is modelled as a 128 Mbit SPI flash in mode 0, clocked from the flash clock inside the top level, which leaves the device through USRMCLK. It samples MOSI on the rising edge of the clock and shifts MISO out on the falling edge. Its array starts with a fixed pattern, an old image below the golden boundary and the golden image above it, and it keeps what the case changes on top of that.

.. list-table:: Flash commands
   :header-rows: 1

   * - Command
     - Code
     - Effect
   * - read identification
     - 0x9F
     - 0xEF, 0x40, 0x18
   * - read status
     - 0x05
     - bit 0 write in progress, bit 1 write enable
   * - write enable, write disable
     - 0x06, 0x04
     - sets or clears the write enable, which every program and erase needs and clears
   * - read
     - 0x03, 0x13
     - bytes from a 3-byte or 4-byte address on
   * - page program
     - 0x02, 0x12, 0x3E
     - up to 256 bytes into one page, wrapping inside it, programmed over the old contents (bits only go from 1 to 0), busy for 30 µs
   * - erase
     - 0x20, 0x21 (4 KB), 0x52 (32 KB), 0xD8, 0xDC (64 KB), 0x60, 0xC7 (chip)
     - sets the block to 0xFF, busy for 60 µs
   * - status register write
     - 0x01, 0x31
     - counted as a forbidden command, no effect

A command other than a status read while the flash is busy is ignored and counted as an error, and so is an unknown command, a chip select that ends inside a byte, or a clock rising within 5 ns of the chip select, within 2 ns of a MOSI change or less than 20 ns after the last rise. A chip select high for less than 20 ns is an error too. The busy times are far below those of a real part, so that a case can wait for them.

MDIO PHY models
---------------

Each MDIO bus carries one PHY model that answers a set of addresses: 0 to 3 and 8 on the left bus, 4 to 7 on the right. Each address has its own 32 registers, with the reset values of a gigabit PHY. Registers 0, 4, 9 and 16 to 31 can be written, the others read only. A write of register 0 with bit 15 set returns it to its reset value. No model answers any other address, so a read of it gives the pull-up's ones.

.. list-table:: PHY registers
   :header-rows: 1

   * - Register
     - Reset value
   * - 0, control
     - 0x1140
   * - 1, status
     - 0x796D
   * - 2, identifier 1
     - 0x0141
   * - 3, identifier 2
     - 0x0DD0 plus the PHY address
   * - 4, advertisement
     - 0x01E1
   * - 9, gigabit control
     - 0x0300

Each address is reset by its own ``phy_reset_n`` bit (address t by bit t, address 8 by bit 8). While the bit is low, and for ``PHY_WAIT_CYCLES`` × 40 ns after it rises, the address ignores the bus as a PHY does, and a frame to it whose preamble started in that time counts as an error of the master. Every register returns to its reset value when the bit falls.

A model drives read data 300 ns after each rising edge of MDC, the longest delay the standard allows. It checks the frame (a preamble of at least 32 ones, start 01, a read or write opcode, the turnaround 10 of a write and a released bus in that of a read), an MDC period of at least 400 ns with high and low times of at least 160 ns, MDIO setup and hold of at least 10 ns around the rising edge while the master drives, and that the master never drives while the model does.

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
     - clears the gateway and book counters and the tap ``late`` counters; keeps ``down_events`` with the admission state of the taps, and windows, session state, histograms and band bases; every frame that arrives meanwhile is queued and delivered, and a message stamped before the reset and released after it is counted after it
   * - management reset
     - restarts the register requests answered and dropped counters; keeps the export frames dropped counter
   * - receive domain reset or clock stop
     - the tap's frame counters are not checked afterwards, because the specification does not say whether they are kept, except on a tap with a ``clockstop after`` line, whose counters are all checked, since the counters are cleared only by the device reset
   * - edges of a receive clock that stops after a frame
     - counted after the edge that samples the low nibble of the last byte, so the stop after 3 edges cuts the frame, after 4 or 5 drops it as a stop drop and after 6 leaves it written. Counted with that edge as the first, every boundary moves by one edge, and the design then fails at 4 edges (not counted) and at 6 (dropped). A clock that returns less than 2 µs after the stop, which ``clockstop`` allows with ``resume +T`` from 1.01 µs, may still write the message of a stop after 4 or 5 edges; the frame must then be an order, and its record decides whether it is counted under ``frames`` or ``stop_drops``
   * - a message cut off by a core reset
     - gives no record and is counted; its window and session writes follow the stage it had reached, as in `Core reset losses`_
   * - time of the loss record after a core reset
     - between the reset's assertion and the record's arrival
   * - records at a device reset
     - those of messages stamped up to 50 µs before it may be missing, and no loss record follows it, because the device reset clears every count; the batch sequence continues or restarts at 0
   * - frame received while the tap is down or its receiver not yet enabled
     - neither delivered nor counted
   * - batch sequence after a stamp-domain reset
     - continues, or restarts at 0
   * - STATUS with the 10 MHz present and no PPS
     - neither locked nor in holdover, for the first 1.1 s
   * - order in the same slot as a ``TAP_DOWN``
     - may report the book incomplete or not
   * - a tap that is already down when a confirm is accepted
     - leaves the side incomplete, as a tap that goes down during the clear does, so the confirm's ``CLEAR_DONE`` reports 3. The model keeps a tap down from the raise of its ``TAP_DOWN`` to that of its ``TAP_UP`` and takes the confirm as accepted at its answer
   * - export link after a ``PHY_CONTROL`` reset of the export PHY
     - down from the fall of ``phy_reset_n[8]`` to its rise. The PHY model reports link up from its first cycle after the reset, so the loss ends within 2 µs of the rise
   * - an add or subtraction on a level that fails its parity check
     - starts from the quantity and status bits as read and writes the level back with good parity
   * - ``parity_errors``
     - counts each read of a level with bad parity by an order with a position, a subtraction or a ``LEVEL_READ``. No case moves a band over a level with bad parity
   * - register access to a core unit during a core reset
     - waits for the core and is answered after the reset, as an access waits for a spare slot. Counters read zero, level reads and book commands answer ``BUSY`` while the clear after the reset runs
   * - register request during a stamp-domain reset
     - carried out, and answered once the transmitter runs again. ``TIME_LOW`` lies between R at the end of the request and R at its answer
   * - ``TAP_STATUS`` while the receive domain is in reset
     - bit 0 clear, bits 3 and 4 set, down reason bit 3 set. Link and speed are not checked, because the receive domain's status is itself in reset
   * - ``TAP_STATUS`` of a tap disabled through ``CONTROL``
     - 0x100E: link, speed and clock present, not in reset, down reason 0x10 as in its ``TAP_DOWN`` event
   * - ``TAP_STATUS`` in the first cycle after a receive domain reset
     - bits 4:0 read 0x0E, the tap down until its readmission
   * - register request answered while the export link is down
     - may or may not count in ``register requests answered``
   * - a flag for a tap FIFO overflow
     - none besides ``fifo_drops``. The late flag stays clear on every record kept
   * - ``MDIO_STATUS`` bits 15:0 after a write
     - not checked
   * - ``FLASH_STATUS`` bit 0 after a command that is not refused
     - clear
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
     - CRC, frame checks, classes, clamp, move, parity after a bit flip, batch fields, the model's core and device resets, and that the comparator fails a wrong field, a missing, extra or reordered record, a stamp 3 ticks off, a missing event, a wrong SRAM level, an SRAM bus error, the merging of tap outages, the loss of a link seen after the frame in progress, the time base commands, and a core reset's loss record with a count one off, a record of a cut-off order, a cut without a loss record and an order popped 24 edges before the reset taken as cut off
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
   * - ``upper_sessions``
     - sessions 512, 529, 543, 544 and 559 with every order class, every acknowledgement outcome, fills, cancels and latencies of 3 to 12 µs, and 560, 575, 1,023 and 65,535 as orders and acknowledgements
     - every class and outcome reached on sessions 512 and above (``require upper``), ``NO_SESSION`` with no book effect, the levels, and every gateway counter against figures worked out by hand
     - 560 sessions, record layouts
   * - ``upper_sessions_line_rate``
     - sessions 496 to 575 at line rate on all eight taps with gaps, duplicates, reorders and rejects, latencies of 5 to 15 µs, then one session a gateway (556 to 559) with 40 µs latency, then every audited session (``sessions all``)
     - about 640 orders of sessions 512 to 559 in order, 46 gaps, 33 duplicates, 27 reorders and 451 overflows, 457 expired acknowledgements, 184 ``NO_SESSION`` orders, counters, histograms, levels
     - 560 sessions, rates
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
   * - ``reset_export_rx_arp``
     - eleven ``arp round`` lines of 30 ARP requests each, whose gaps of 12 to 31 bytes place the export receive reset's start from 4 cycles before to 6 cycles after the last byte of request 5, and its end from 4 cycles before to 6 cycles after that of request 19
     - every request of each round answered or counted in ``export frames dropped`` exactly once
     - reset table, `Export receive resets among frames`_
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
   * - ``export_link_down``
     - traffic on every tap, the export link down for 30 µs twice, accepts of unknown sequences around the first outage, a write whose answer is dropped, tap 5's link lost so that its ``TAP_UP`` falls in the second outage, the export clock at +100 ppm
     - loss records with cause bit 0 and exact order, exception and event counts, the loss end time, no record lost outside the outages, the write carried out, batch sequence unbroken, lost counters by type
     - loss record, register bus
   * - ``tap_fifo_overflow``
     - orders with the start delimiter alone and a one-byte gap on taps 0 to 3 and fills at line rate on taps 4 to 7, 13.5 M messages a second for 4.3 ms
     - dropped orders counted in ``fifo_drops``, every order kept released in merge order and none late, no acknowledgement dropped, the order records about 330 µs after their frames at most
     - tap FIFO depth
   * - ``sram_parity``
     - stored bits flipped on both sides: a quantity bit in each word, the parity bit alone, a ``clamped`` bit, and one left to the end
     - ``PARITY`` with the quantity as read for a read-only order and an add, ``LEVEL_STATUS`` bit 2, ``parity_errors`` on both sides, good parity after an add, a cancel and a fill, the bad parity seen by the SRAM check
     - level parity
   * - ``folding``
     - orders on taps 0 to 3 and accepts of unknown sequences on taps 4 to 7, all at line rate for 300 µs, then single exceptions, the export clock at −100 ppm
     - a summary record whose per-gateway counts equal the exceptions missing, ``folded`` and ``exceptions`` counters, no order record missing, exception records again after the summary
     - record FIFO marks, summary record
   * - ``tap_control``
     - taps 2 and 6 disabled through ``CONTROL`` in mid-traffic and enabled 80 µs later
     - ``TAP_DOWN`` with bit 4, ``TAP_UP`` after the hold time, frames of the disabled taps neither delivered nor counted, ``CONTROL``, ``STATUS`` and ``TAP_STATUS`` while disabled and after
     - liveness, ``CONTROL``
   * - ``histogram_clear``
     - first acknowledgements 1 to 60 µs after their orders on every gateway, ``HISTOGRAM_CLEAR`` of gateways 0 and 2 in mid-traffic
     - bins of gateways 0 and 2 emptied of what came before the clear, gateways 1 and 3 kept, every bin of all four gateways read afterwards
     - histograms
   * - ``reset_access``
     - core, stamp, management, export receive, order tap and acknowledgement tap resets one after another under traffic, with a register access during each and after each
     - the answers during each reset (zero counters and ``BUSY`` for the core, ``TIME_LOW`` and a record counter for the stamp domain, reset values for management, a dropped request for export receive, ``TAP_STATUS`` in reset for both taps) and the first access after each, the frames in the first cycle after the tap resets dropped
     - reset table, register bus
   * - ``flash_program``
     - the flash identified, a sector of the primary image erased, two pages programmed and read back through ``FLASH_DATA``, every kind of refused command, a page just below the golden boundary, then ``REBOOT`` with another value and with the key
     - the bytes read back, ``FLASH_STATUS`` after each command, nothing refused reaching the flash, the golden image and jump record unchanged, one 1 µs pulse of ``reboot_n``
     - flash programmer, reboot
   * - ``mdio``
     - reads and writes on both MDIO buses, a command while the bus is busy, absent PHYs, a read-only register and the self-clearing reset bit
     - ``MDIO_STATUS`` data and busy bit, ``BUSY`` for the second command, 0xFFFF from an absent PHY, the PHY models' frame and timing checks
     - MDIO master
   * - ``phy_reset``
     - MDIO commands during the power-up wait, a ``PHY_CONTROL`` reset of taps 4 to 7 and the export PHY with MDIO and a second reset refused while it is pending, a 400 ns pulse on ``reset_n``
     - every ``phy_reset_n`` pulse 10 µs after the device reset or for 10 µs after the write, every wait 20 µs, ``BUSY`` and ``MDIO_STATUS`` bit 30 during the waits, ``PHY_CONTROL`` reads in reset, in the wait and after it (the read during the export PHY's reset unanswered), register 4 back at its reset value on the PHYs that were reset and kept on one that was not
     - PHY reset, MDIO hold-off
   * - ``reset_core_loss``
     - five core resets without ``quiet``, on both slot phases at which a reset can assert, each under all eight taps at line rate: orders beyond the audited sessions, fills of accepted orders and accepts of sequences never sent
     - the messages cut off by each reset missing and every other record present, one loss record with cause bit 2 counting them, first after the reset, with its time; the lost-record counters. The messages popped 23 edges before a reset include an order, an accept that gives an exception and a fill, and one 17 edges before a fill
     - finding 26, loss record
   * - ``reset_core_phases``
     - twelve core resets aimed at k = 0 to 5, with k = 5, 0 and 4 twice, each under all eight taps at line rate: orders beyond the audited sessions and fills of accepted orders
     - every phase reached and the rule's edges 18, 19, 23 and 24 reached (``require``), the messages cut off by each reset missing and every other record present, one loss record with cause bit 2 and exact counts after each, the lost-record counters
     - finding 32, loss record
   * - ``reset_core_held``
     - a core reset under line-rate orders and accepts of sequences never sent, a stamp-domain reset that ends in its backlog, then a second core reset aimed at k = 4 while every record waits one slot behind the stamp-domain loss record, taps 6 and 7 disabled through ``CONTROL`` just before it
     - five messages cut off with a record held and counted in the loss record, two ``TAP_DOWN`` events in the queue at the reset and written after it, the stamp-domain loss record exact and ahead of the core reset's, the clear that the second reset interrupts ending without its ``CLEAR_DONE``
     - findings 32 and 33, loss record
   * - ``reset_core_folding``
     - line-rate orders beyond the audited sessions and accepts of sequences never sent, a core reset aimed at k = 2 about 100 µs after the record FIFO passed its high mark, the export clock at −100 ppm
     - exceptions folded and not summarized at the reset (``require folded``), the summary records after it counting exactly the exceptions missing before and after the reset, the loss record counting only the messages cut off
     - finding 33, summary record
   * - ``event_queue_run``
     - line-rate orders and accepts of sequences never sent, a core reset whose backlog fills every slot with a record, the four order taps losing their link for 1 µs each inside that run, the export clock at −100 ppm
     - every ``TAP_DOWN`` and ``TAP_UP`` written, none lost, the peak fill of the event queue over the case and inside the longest run (``report queue``)
     - finding 34, event queue depth
   * - ``holdover_toggles_run``
     - line-rate orders and accepts of sequences never sent, a core reset whose backlog fills every slot with a record, and from the start of that run two requests of 32 ``TIME_CONTROL`` writes back to back that force holdover and lift it in turn, the time base locked
     - one ``HOLDOVER_ENTER`` at the first write and one ``HOLDOVER_EXIT`` at the second PPS edge after the last, the records' time status on both sides, a run of at least 800 slots (``require run``) and at most 32 events in the queue inside it (``queue limit``)
     - event queue depth, ``TIME_CONTROL``
   * - ``event_time_run``
     - line-rate orders and accepts of sequences never sent, a band move whose backlog fills every slot with a record (593 slots), and inside that run two tap losses, a clear's end, band load mode left and holdover lifted at a PPS edge and forced again, the time base locked, the export clock at −100 ppm
     - ``BAND_MOVED``, two ``TAP_DOWN`` and ``TAP_UP``, ``CLEAR_DONE``, ``BAND_LOADED``, ``HOLDOVER_EXIT`` and ``HOLDOVER_ENTER`` written at the end of the run, each with the time of its raise
     - event time, event queue depth
   * - ``event_time_core_reset``
     - the time base locked, light traffic, a core reset inside which taps 6 and 7 lose link and clock until after it, and a second core reset one core edge after the bid clear that the first started ends
     - both ``TAP_DOWN`` events declared as the reset ends, the bid ``CLEAR_DONE`` held through the second reset, each with the time of its raise, no event record before the first status word after either reset, and the counters afterwards
     - event time, loss record
   * - ``event_time_first_lock``
     - line-rate orders and accepts of sequences never sent, a band move whose backlog fills every slot with a record, three tap losses from 70 µs before the first-lock step inside that run, one of them between the PPS edge that arms first lock and the step
     - every ``TAP_DOWN`` and ``TAP_UP`` raised before the step and written after it carrying the step, one raised after it, ``TIME_LOCKED`` at T = S × ``TIME_SECONDS`` + 256, records stamped before the step ``UNLOCKED`` and written after it
     - event time, first lock
   * - ``band_load_leave_phase``
     - ask orders at line rate on taps 0 to 3, eight entries into band load mode of the ask side, each left 10 µs later on a write moved by 10 ns each time, and the clears that the leaves start
     - every order ``NOT_VALID`` from the first pop that meets the entry until the clear's end and valid otherwise, to the slot (orders within 3 edges of an entry and within a slot of a clear's end, CONTROL reaching the core on k = 2, 3 and 4)
     - book validity, band load mode
   * - ``reset_core_windows``
     - orders acknowledged 30 to 60 µs later across a ``quiet`` core reset, and after it a second accept, a copy of an order, a gap and a fill
     - first acknowledgements after the reset of orders before it, their latencies in the histograms, ``REPEAT``, ``DUPLICATE`` and ``GAP`` from the kept windows and session state, a cancel that subtracts nothing after the clear
     - reset table, session unit
   * - ``clock_stop_unwritten``
     - the receive clocks of five taps stopped 3, 4, 5, 6 and 5 edges after a frame's last byte was sampled (three orders, an accept and a reject of a duplicate), traffic on the other taps
     - the frame stopped after 3 edges neither written nor counted, those after 4 and 5 counted as ``stop_drops`` and never released, the one after 6 released in merge order, every frame counter of the stopped taps
     - finding 27, discarded frames
   * - ``clock_stop_return``
     - 16 orders on taps 0 to 3, each followed by a stop of its tap's clock 4 or 5 edges after its last byte and a clock back 1.010 to 1.070 µs after the stop in steps of 4 ns, traffic on the other taps
     - each message either released in merge order and counted under ``frames`` or never released and counted under ``stop_drops``, as its record shows, every TAP_DOWN and TAP_UP, every frame counter of the four taps, no late record
     - the stop race, discarded frames
   * - ``device_reset``
     - ``reset_n`` low for 2 µs in mid-traffic, acknowledgements after it of orders before it, orders with sequences their sessions had before, a histogram read in the first cycle after it, a confirm of both books later
     - ``NEVER_SEEN`` for those acknowledgements, ``IN_ORDER`` for those orders, the bin read as 0 once the histograms are cleared, every counter and histogram from zero, R from zero, every tap readmitted and both books cleared
     - finding 25, reset table
   * - ``device_reset_bases``
     - band moves of a bid and an ask symbol, then ``reset_n``, then orders for the immediate market on both symbols
     - ``BAND_BASE`` at 0 after the reset and the orders placed against base 0
     - reset table
   * - ``reset_pending_write``
     - an export receive reset in mid-traffic with three more ``DOMAIN_RESET`` writes before it starts (core and stamp, tap 2, export receive), then a core reset and an export receive write during its hold
     - the three writes answer ``BUSY`` with their data, only the export receive domain is reset, once, for 10.24 µs, the write during the core reset starts a reset of its own, the first access after each reset
     - finding 32
   * - ``histogram_clear_sweep``
     - first acknowledgements on every gateway, ``HISTOGRAM_CLEAR`` of gateways 1 and 3 on an idle core with two bin reads sent 3 µs into its sweep, then of gateways 0 and 2 under all eight taps at line rate
     - each clear answered 20.48 to 45 µs after its request, the bin reads answered after it and reading 0, every bin of all four gateways read afterwards
     - finding 33
   * - ``confirm_tap_down``
     - a confirm of the bid side with tap 2's clock stopped inside its clear, then a second confirm, orders on taps 0 to 3
     - ``CLEAR_DONE`` 3 for the first confirm and ``INCOMPLETE`` orders on both sides after it, ``CLEAR_DONE`` 1 and ``EXACT`` bid orders after the second
     - finding 34
   * - ``confirm_cut_by_reset``
     - a bid confirm with a quiet core reset 40 µs into it, confirms of both sides, a bid confirm with a device reset 50 µs into it and a confirm after that, orders on taps 0 to 3
     - no ``CLEAR_DONE`` for either cut confirm, ``CLEAR_DONE`` 2 for both sides after each reset and ``INCOMPLETE`` orders until the next confirm, which reports 1
     - finding 36
   * - ``reset_core_clear_end``
     - twelve bid and ask confirms, each followed by a core reset aimed at 1 to 6 core edges after the edge on which it ends, light traffic on taps 0 to 3
     - every reset on its edge, the ``CLEAR_DONE`` still waiting in the engine at 1 edge (bid) and 1 to 3 edges (ask) and sent at the others, ``CLEAR_DONE`` 1 of every confirm and 2 for both sides after each reset, the records around them, the counters
     - finding 43
   * - ``reset_core_cut_windows``
     - two core resets without ``quiet``, on both slot phases at which a reset can assert, under all eight taps at line rate: orders of audited sessions and first fills of orders sent before, then a second fill of every order
     - the classes of later orders and the outcomes of the second fills from windows written or left by the messages cut off 4, 5, 10, 11, 16, 17 and 22 edges after their pop, loss records, counters and histograms
     - finding 35, loss record
   * - ``damaged_runts``
     - on tap 1 runts of 40 and 63 bytes with a bad FCS or a receive error (on byte 10 and on the last byte), a 64-byte frame with a bad FCS, and runts that are also foreign or carry side 2; on tap 2 the two 40-byte damaged runts alone
     - ``fcs_errors`` 5 and ``runts`` 3 on tap 1, 2 and 0 on tap 2, read directly and in ``check counters``
     - frame checks, discarded frames
   * - ``confirm_tap_already_down``
     - tap 2 disabled through ``CONTROL`` 3 µs before an ask confirm, three ask orders on tap 2's link while it is disabled, a ``NEW_IOC`` at their level on tap 0, then tap 2 enabled and a second confirm, bid traffic on taps 0 and 1
     - ``CLEAR_DONE`` 3 for the first confirm, the ``NEW_IOC`` ``INCOMPLETE``, ``STATUS`` bits 5:4, ``CLEAR_DONE`` 1 and an ``EXACT`` order after the second
     - book validity, ``CONTROL``
   * - ``reset_answer_first``
     - a ``PHY_CONTROL`` reset of tap 0's PHY, a core reset and a stamp-domain reset, each written first in a request of 32 operations (``bins 31``) that takes about 33 µs
     - every answer arrives, and each reset and ``phy_reset_n`` pulse starts only after its answer has left the port
     - reset table, register bus, PHY reset
   * - ``reset_stamp_release``
     - nine orders, each sent alone in a batch, and a stamp-domain reset placed on each batch at 2 edges before, 1 to 3 edges after (seven of them) and 6 edges after the edge on which the output cells take the frame's last byte
     - the batch cut by the early reset lost and counted in a loss record with cause bit 1, every other batch sent once and counted sent, batch sequences one apart, record counters 0, 3, 5 and 10
     - loss record, reset table
   * - ``band_move_wrap``
     - twelve orders at ticks 0 to 11 of bid symbol 5, a move from base 0 to 0xFFFFFFFE and one from there to 3, ``NEW_IOC`` orders after each
     - ``BAND_MOVED`` with 0 and then 303 lots dropped, the levels kept and shifted across the wrap of the base, the entered levels ``INCOMPLETE``, the quantity ahead of every order, the bases and counters
     - band move
   * - ``export_phy_reset``
     - FLUSH_TICKS 125, a ``PHY_CONTROL`` write of the export PHY at 30 µs, six messages on every tap while the PHY is in reset (orders on taps 0 to 3, accepts of sequences never sent on taps 4 to 7)
     - no frame sent into the PHY in reset, ``led_n[3]`` off during the reset, a loss record with cause bit 0 first after the return counting 24 order and 24 exception records, the lost-record counters, ``STATUS`` bit 10 after the return
     - PHY reset, loss record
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
     - ``TIME_SECONDS`` writes placed against the PPS edges: the first edge 8 stamp cycles after a write, a write 3 cycles before the second edge, writes 1 µs after the third and 5 µs after the fourth
     - the first two edges do not lock, the third locks with the value written before it, the two later writes answer ``BUSY`` and change nothing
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

``tap_control`` found that a disabled tap's ``TAP_STATUS`` read 0x1E0E rather than 0x100E, because the down reason gathered the link, speed and receive-reset bits that the design's own receive reset causes. The down reason is now the one that ``TAP_DOWN`` reported, and the case passes (review row 29).

No case drives the references off their exact frequency, so the steering of the offset by the discipline loop is covered only by the time base unit testbench.

In ``reset_stamp_release`` each stamp-domain reset starts 23.224 µs after its ``DOMAIN_RESET`` write, on the 40 ns grid of the management clock, so a write moved in steps of 8 ns moves the reset in steps of five stamp edges. The phase of the batch frames against that grid moves by one stamp cycle at a time over the case, which gives the offsets of 1, 2 and 3 edges. The offsets were measured from the export capture (``--capture``) and the harness's reset times, and the case comments give them. The harness does not check them, so a change to the register path's delay or to the batch timing can move the resets out of the window without failing the case. The case then still checks the loss records, but you should measure the offsets again.

Reset edges in the unit testbenches
-----------------------------------

A reset that asserts one clock edge early or late can leave a frame counted twice or not at all, and a top-level case reaches only the edges that the register path and the clock drift allow. Two unit testbenches therefore place a reset on every edge of a range. Each reset rises just after its edge, as the output of the reset flop does in the device. You run them with the rest of their unit::

    bash tb/unit/export_tx/run.sh
    bash tb/unit/merge/run.sh

Release window of the transmitter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/export_tx/tb_release.v`` drives ``export_tx`` and ``rgmii_tx_io`` from a record source and a response source of its own and decodes the pins as the PHY samples them, a quarter period after each TXC edge. Each trial starts from the device reset. A reference trial without a stamp reset counts the edges from the one on which the output cells take a frame's first byte to the one on which they take its last byte. The sweep then places the stamp reset on every edge from 6 before to 9 after that last edge, first for a batch of three order records, which is followed after the reset by a batch of two, and then for a 64-byte response. The 34 trials take about 5 s, and the log prints every frame on the pins with the counters read after each batch trial.

.. list-table:: Checks of the release window
   :header-rows: 1

   * - Check
     - Fails when
   * - batch sequence
     - two whole batch frames of a trial carry the same sequence
   * - batches and records sent
     - counter 10 differs from the whole batch frames on the pins, or counter 0 or 3 from the order or loss records in them
   * - orders lost
     - counter 5, or the order count of the loss records with cause bit 1 on the pins, differs from the orders that never reached the pins in a whole frame
   * - response sent once
     - the response is whole on the pins other than once, is cut more than once, or ``rsp_gone`` pulses other than once
   * - sweep range
     - a sweep has no cut frame or no whole frame, or the pins stay busy for 100 µs

A frame counts as whole when its preamble and FCS are right. The transmitter releases a batch or a response on the edge on which the output cells take its last byte, so a reset up to the edge before it cuts the frame and counts it lost, and a reset from that edge on leaves it whole and counted sent. ``run.sh`` also plants three faults in copies of ``rtl/export_tx.v``, and the test must fail on each: the release moved to gap position 7 (``release_late``), the release on the edge that loads the last byte (``release_early``), and ``rsp_gone`` left out for a sent response (``response_unreported``).

Core reset around a clock stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last part of ``tb/unit/merge/liveness_tb.v`` stops tap 3's receive clock for 200 core cycles and places a core reset of 40 cycles on every core edge from 8 before to 8 after the edge on which the stop is detected. The liveness unit has its own device reset in this testbench, so the core reset alone asserts. A trial without a core reset gives the detection edge, 77 core edges after the first one that samples the clock's last Gray count change. Two more trials start a core reset 10 cycles before the stop, one of 150 cycles that ends while the clock is still stopped and one of 300 cycles that ends after it has returned. Each trial waits for the tap to rejoin, so the testbench runs to about 720 µs of simulated time.

Every trial but the last must declare the tap down exactly once. ``reset_pulse`` is set on the edge of the declaration and ``rx_reset_request`` registers it, so ``rx_reset_request`` is sampled between the edges and must be asserted by the end of the cycle after each declaration. The core reset clears the stop watch, so the first request must come within 79 core cycles of the later of the last clock change and the core reset's end: two synchronizer flops, the compare with ``clock_last`` and the 75-cycle count set ``stopped`` 77 edges after the change is first sampled, the request follows on the next edge, and one cycle is allowed for a change that lands on a core edge. A clock that stops and returns within the 300-cycle reset is not seen, and that trial must give no declaration and no request. ``tb/unit/merge/mutants.sh`` plants a fault that clears the reset pulse and the request again at the core reset's first edge (``request_core_reset``), and the testbench must fail on it. The gate that keeps the reset pulse off while the admission state is frozen is checked at the top level, by ``event_time_core_reset``: without it, a tap whose link drops inside a core reset reports its own receive reset in its ``TAP_DOWN`` reason.

No top-level case places a core reset against a stop detection. A stop command takes effect on a 64 ns grid of the tap's clock and a core reset on the 40 ns grid of the management clock, so a core reset can be brought within a few edges of the detection but not placed on one chosen edge. A tap declared down in the 12 cycles before a core reset also leaves the watermark only after the reset ends, about 11.5 µs after its stop, which the comparator's 2 µs bound on leaving the watermark does not allow for.

Host tools against the RTL
--------------------------

``make host-tb`` checks the host tools of :doc:`host` against the RTL in two ways. It builds the harness into ``build/tb_host``, so that it runs beside the coverage stage without sharing its logs.

Decoding a capture of the export port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``--capture`` the harness writes every frame that the export monitor took to a pcap file (Ethernet, nanosecond time stamps from the simulation time, start of the preamble, without the preamble and FCS). After the comparison it writes one JSON line for every record of the stream, in stream order, with the batch sequence, the index in the batch, the type and every field by the names that ``hoga decode`` uses. Each line says where its values come from:

.. list-table::
   :header-rows: 1

   * - Record
     - Source
     - Values
   * - order, exception
     - ``model``
     - the model's record after the comparator's allowances (a late flag in a core reset window, the incomplete flag next to a ``TAP_DOWN`` or ``CLEAR_DONE``, the time status chosen at first lock or a holdover change), and the full 48-bit time: R at the start delimiter, plus the first-lock step unless the record is ``UNLOCKED``
   * - summary
     - ``comparator``
     - the exceptions missing from the stream for each gateway, reserved bits 0, and the time as the window from the last folded exception to the record's arrival. The time status is left open when the case drives the PPS, as the comparator leaves it
   * - event
     - ``raise``
     - the code and unit of the expected event that the comparator matched, and the time that it computes from the event's raise (see `Event times`_), not the DUT's record. Where a record written within 1 µs after the first-lock step may carry either conversion, ``time_or`` holds the second. The argument is the expected one: 0 for ``TAP_UP`` and ``BAND_LOADED``, the step for ``TIME_LOCKED``, the cause for ``HOLDOVER_ENTER``, the model's confirm and incomplete bits for ``CLEAR_DONE`` and its symbol and dropped quantity for ``BAND_MOVED``. A ``TAP_DOWN`` that may report one of several causes, and a ``CLEAR_DONE`` next to a ``TAP_DOWN``, take the argument of the probed raise instead, which the line lists under ``from_probe``
   * - loss
     - ``comparator``
     - the cause and counts that the comparator requires of the only loss record after an export link outage (cause 1) or of the loss record after a core reset (cause 4), and the time as the window that it checks: 2 µs after the link returned, or from the core reset to the record's arrival
   * - loss
     - ``testbench``
     - the harness's own reading, for the loss records after a stamp-domain reset. The comparator checks only the sum of their counts over the 200 µs after the reset and not their time, so it has no expectation for any one of them

``host/tests/compare_tb_capture.py`` runs ``hoga decode --format jsonl`` on the capture and compares it with the expected records. Every record of the stream must be decoded once and expected once, and every decoded field must have an expected value. ``time_low``, ``time`` (either of ``time`` and ``time_or`` where both are given) and the step of ``TIME_LOCKED`` must agree within ±2 ticks, or lie within the window ±2 ticks, every other field exactly, and the decoder's ``time`` must end in its ``time_low``. The decoder must exit 0. ``--across CASE`` requires at least one record that the decoder extended across the first lock, that is an ``UNLOCKED`` record in a batch whose header is ``LOCKED``, as it reports in its summary.

``--plant CASE`` copies the case's capture, flips bit 102 of its first order record (bit 0 of the session) and compares again. It passes only when the comparison then fails with exactly one difference, the session of that record. ``--plant-event CASE`` does the same with the time of the case's first event record moved 3 ticks later, and requires exactly one difference, that record's time. ``make host-tb`` plants the session in ``line_rate`` and the event time in ``event_time_run``.

Driving a case from hoga
~~~~~~~~~~~~~~~~~~~~~~~~

With ``--bridge`` the harness opens a UDP socket on 127.0.0.1 at a free port and prints it. From 250 µs on it takes every datagram as a register request, sends it on the export receive port through the runner's register client and sends the DUT's answer back to the sender, so ``hoga`` runs unchanged against it. The runner's client logs these requests like any other, so the comparator checks them as it checks a case's own requests, without expected statuses. The datagram ``END`` ends the session. The simulation then runs 400 µs more, and on until 50 µs after the start of the last tap frame, so that the records of the case's traffic, which runs on past the session, have left before the comparison.

The simulation runs while a request is on its way, and for 100 µs after the last request or answer. It then waits in wall time for the next datagram, so that the client's time-outs, which are in wall time, cover the simulation's speed, and an idle client does not advance the simulated time. The session runs ``hoga`` with ``--timeout 3``.

``--bridge-drop PAGE REQUEST`` drops the answer to one request of one page program, counting the page programs as the requests that begin with write enable and 0x02. A reboot cannot be simulated, because the testbench cannot load another image. The bridge models it as the board's reset: from the rise of ``reboot_n`` plus 6 µs it holds ``reset_n`` low for 20 µs, and from the fall of ``reboot_n`` until 60 µs after the release it passes no request and no answer. Every register then reads its reset value, and ID, VERSION and BUILD read what the harness was built with, so the client reports the same image as before the reboot.

``host/tests/tb_client.py`` runs the case ``tests/cases/top/client/hoga_session.case``, which ``run.sh`` does not see. The case sends one order on tap 1 before the bridge opens and orders on tap 0 about every 67 µs to the end, so that the comparator can calibrate the stamp after the reboot whenever it comes.

.. list-table::
   :header-rows: 1

   * - Step
     - Required result
   * - ``hoga status``
     - exit 0, ID 0x4F470230 for 560 sessions, ``time_locked`` 0, the tables of taps, gateways and records
   * - ``hoga read frames``
     - tap 0 at least 1, tap 1 exactly 1, tap 2 0
   * - ``hoga reset core``
     - exit 0. The comparator checks the core reset from its probe, and the ``CLEAR_DONE`` events after it
   * - ``hoga mdio-read --bus left --phy 2 --register 2``
     - 0x0141, the PHY model's register 2
   * - ``hoga write FLASH_DATA`` 0x006, 0x1D8, 0x180, 0x100, 0x000
     - every write answered, then ``FLASH_STATUS`` reads 1: the block erase at 0x800000 is refused, and the flash model sees nothing of it
   * - ``hoga flash-update`` of a 768-byte image, the answer to request 5 of the second page program dropped
     - exit 4, stopped while programming the page at 0x000200
   * - ``hoga flash-update`` again
     - exit 0, two pages programmed, 768 bytes verified, ``REBOOT`` written, ID, VERSION and BUILD read again, BUILD the same as before
   * - ``hoga read frames[1] FLASH_STATUS``
     - both 0 after the reboot
   * - end of the session
     - the bridge log holds the dropped answer, and the case passes every check of the comparator (records, the device reset, the reboot pulse, the flash, MDIO and PHY reset checks)

.. list-table:: ``make host-tb JOBS=3`` at commit 7181c72, from an empty ``build/tb_host``, load average 3 to 13 on 15 cores
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - build of the harness
     - built
     - 87 s
   * - ``line_rate``, ``loss_causes``, ``time_first_lock``, ``folding``, ``time_holdover_pps``, ``event_time_run``, ``event_time_core_reset``, ``event_time_first_lock`` with ``--capture``, three at a time
     - 8 of 8 pass
     - 88 s
   * - ``compare_tb_capture.py``
     - 8 of 8 cases and both planted changes pass
     - 3 s
   * - ``tb_client.py``
     - 13 commands, the case passes
     - 105 s

The stage took 283 s in all. In ``make test`` it runs in a lane of its own beside the coverage stage. Of the 88 s of captured cases, the three event time cases ran 24 s (``event_time_run``), 31 s (``event_time_core_reset``) and 19 s (``event_time_first_lock``), three at a time with the others.

.. list-table:: Records compared in that run, by type and source of the expectation
   :header-rows: 1

   * - Type
     - Source
     - Records
   * - order
     - ``model``
     - 8,661
   * - exception
     - ``model``
     - 2,231
   * - event
     - ``raise``
     - 116, of which 8 take their argument from the probed raise (7 ``TAP_DOWN``, and 1 ``CLEAR_DONE`` next to a ``TAP_DOWN``)
   * - loss
     - ``comparator``
     - 1 (``loss_causes``, after the export link outage)
   * - loss
     - ``testbench``
     - 2 (``loss_causes``, after the stamp-domain reset)
   * - summary
     - ``comparator``
     - 3

Every one of the 11,014 records was decoded with every field as expected, the largest time difference being 1 tick. The decoder extended 426 records across the first lock: 18 in ``time_first_lock``, 18 in ``time_holdover_pps`` and 390 in ``event_time_first_lock``. In ``event_time_first_lock``, batch 17 holds 38 ``UNLOCKED`` and 50 ``LOCKED`` records, and the five event records raised before the step and written after it carry the step, as their expectation does. No event record of these cases was written within 1 µs after the step, so none was expected with either conversion.

The planted changes fail with::

   compare: PASS planted change in line_rate (batch 1, record 2, expected from model) fails: record 10 (batch 1, index 2, order): session 227, expected 226
   compare: PASS planted change in event_time_run (batch 0, record 0, expected from raise) fails: record 0 (batch 0, index 0, event): time 2577, expected 2574 (difference 3 ticks)

A planted change in the capture fails whatever the expectation's source, so it does not show that the expected event times are independent of the DUT. ``TB_FAULT=event-time``, which moves every raise 3 ticks later in the comparator, shows that. At commit 859a06f, ``TB_FAULT=event-time build/tb_host/obj/tb_harness --case tests/cases/top/event_time_run.case --sessions 560`` with ``--pcap`` and ``--expected`` failed with 23 errors, and ``compare_tb_capture.py`` on its capture failed on all 23 event records, the first ``record 0 (batch 0, index 0, event): time 2574, expected 2577 (difference -3 ticks)``. No captured case has a loss record after a core reset. ``reset_core_loss``, captured by hand at 859a06f in the same way, passed the comparison with its 5 such loss records expected from the comparator.

Without the dropped answer (``tb_client.py --drop 0 0``) the first update ends with exit 0 and the session fails.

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
     - the records' holdover status ignores the changes of the time base's status
   * - ``lock-change``
     - the time base's status must show the first lock 3 ticks later
   * - ``event-time``
     - every event is raised 3 ticks later
   * - ``band-loaded``
     - ``BAND_LOADED`` carries argument 1
   * - ``event-step``
     - an event raised before first lock is converted without the step
   * - ``holdover-cause``
     - ``HOLDOVER_ENTER`` carries the other reference's bit
   * - ``book-slot``
     - a message meets the changes of band load mode and the ends of clears two slots later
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
   * - ``window-early``, ``window-late``
     - a message cut off by a core reset writes its window from 10 or from 12 edges after its pop
   * - ``histogram-late``
     - a cut-off first acknowledgement is counted in its histogram from 19 edges after its pop
   * - ``export-led``
     - ``led_n[3]`` must be off 5 µs after a ``PHY_CONTROL`` reset of the export PHY ends

The event time spoilers were each run once on the case they are meant for (``TB_FAULT=NAME build/tb/obj/tb_harness --case tests/cases/top/CASE.case --sessions 560``), the first three at a4a38dd, ``book-slot`` at e4c6113 and ``band-loaded`` at 7181c72 (with the harness of ``build/tb_host``, the same build), and each case failed:

.. list-table::
   :header-rows: 1

   * - ``TB_FAULT``
     - Case
     - Errors
     - First failure line
   * - ``event-time``
     - ``event_time_run``
     - 23
     - ``event record 0 (event TAP_UP unit 0 time 2574 arg 0x0) written at 22.521 us carries time 2574, its raise at 22.414 us (R 2577) gives 2577, -3 ticks``
   * - ``event-step``
     - ``event_time_first_lock``
     - 5
     - ``event record 1366 (event TAP_DOWN unit 3 time 12491549 arg 0x2) written at 425.101 us carries time 12491549, its raise at 342.430 us (R 42576) gives 42576, +12448973 ticks``
   * - ``lock-change``
     - ``event_time_first_lock``
     - 1
     - ``the time base locked at 412.048 us with R 51283, the first-lock step takes effect at R 51286``
   * - ``book-slot``
     - ``event_time_run``
     - 1
     - ``record 1060 differs for tap 0 type 0x01 session 1496 seq 3 symbol 9 side 0 price 39 qty 462 stamp 58229 (sfd 467.620 us)``, expected ``INCOMPLETE``, got ``NOT_VALID``
   * - ``book-slot``
     - ``band_load_leave_phase``
     - 15
     - ``record 138 differs for tap 3 type 0x01 session 79 seq 1 symbol 12 side 1 price 114 qty 545 stamp 37465 (sfd 301.507 us)``, expected ``NOT_VALID``, got ``INCOMPLETE``
   * - ``band-loaded``
     - ``band_load_leave_phase``
     - 8
     - ``event event BAND_LOADED unit 1 time 38936 arg 0x0 (band load mode left) has argument 0x0``

``event-time`` and ``lock-change`` move the expectation 3 ticks later against a tolerance of 2, so a figure of the design 1 or 2 ticks late would still pass under them. Every event time and the lock of these runs was exact.

Two of the cases above first failed on the design: ``reset_core_loss`` found each loss record after a core reset giving the loss as ended at time 0, and ``device_reset_bases`` read the band bases of before the device reset. Both were fixed in the RTL (review rows 30 and 31), and the cases pass.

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
     - one message; TYPE is ``limit``, ``ioc``, ``accept``, ``reject``, ``fill``, ``cancel``, ``duprej`` or ``type 0xNN``, and ``length L``, ``fault fcs|rxer|ethertype|version``, ``cut`` and ``label NAME`` may follow. ``fault rxer`` asserts RX_ER on byte 30 counted from the destination address, or on the byte that ``byte N`` gives
   * - ``traffic from T to T taps A-B rate R|line ...``
     - random orders with ``sessions``, ``symbols``, ``prices``, ``side``, ``ioc``, ``gaps``, ``dups``, ``reorders`` (the sequence after next, then the skipped one on that session's next order), and with ``acks`` (implied by taps 4 to 7), ``latency``, ``fill``, ``cancel`` and ``rejects`` for their acknowledgements. ``sessions all`` draws from 0 to ``SESSIONS`` − 1 of the build, here and in ``stream``
   * - ``burst at T tap N session S seq Q count C ... latency T``
     - C orders back to back, each acknowledged after the latency (none for 0us)
   * - ``samelevel at T side D symbol Y price P length T repeat K``
     - eight taps at line rate with updates of one level at spacings 1 to 4, K times
   * - ``equal at T first A second B count C interval T``
     - C pairs of orders with the same start delimiter time on two taps
   * - ``stop tap N at T resume T``, ``link tap N down T up T``, ``pause tap N from T to T``
     - clock stop, link outage, no generated traffic on the tap
   * - ``at T read REG [expect V] [status S] [noanswer] [now]``, ``at T write REG V``
     - one register operation by name or address; ``now`` sends it at its time even while another request waits for its answer, and ``bins N`` (1 to 31) adds N histogram reads to the same request after it (gateway i mod 4, bin 100 + i, values not checked), so that the request takes about N µs to carry out
   * - ``at T move``, ``load``, ``clear``, ``confirm``, ``reset``, ``flush``, ``control``, ``histclear``
     - band move (``once`` to accept a refusal), level load, book commands, DOMAIN_RESET (``quiet``, ``phase K`` or ``after clear S cycles N`` for a core reset), FLUSH_TICKS, CONTROL, HISTOGRAM_CLEAR
   * - ``at T send KIND``
     - ``arp``, or a frame the appliance must drop: ``bad-magic``, ``bad-version``, ``count0``, ``count33``, ``bad-fcs``, ``other-mac``, ``other-port``
   * - ``at T check counters|histograms|bases|levels side D symbol Y ticks LIST``
     - reads registers and compares them with the model
   * - ``after reset DOMAIN ...``, ``during reset DOMAIN ...``
     - an access in the first cycle after the domain's reset ends, or 2 µs after it asserts; DOMAIN is ``device``, ``core``, ``stamp``, ``mgmt``, ``export`` or ``tap N``
   * - ``at T reset core phase K``
     - a core reset aimed at the core clock edge that ends k = K (0 to 5)
   * - ``sessions N``
     - the session count the case is written for, which must be the harness's
   * - ``require upper``
     - every order class and acknowledgement outcome on sessions 512 and above, which the comparator counts and reports in every case that has such messages
   * - ``require phases K ...``, ``require edges E ...``, ``require held|queued|folded``
     - what the case's core resets must reach: slot phases, edges of the cut-off rule, five messages cut off with a record held, an event queued, exceptions folded
   * - ``report queue``
     - the event queue's peak fill
   * - ``queue window from T to T``, ``queue limit N``, ``require run N``
     - the event queue's peak fill between two marks, the most events allowed inside the longest run of record slots, the fewest slots that run must have
   * - ``at T holdover toggles N``
     - N requests of 32 ``TIME_CONTROL`` writes each, 3 and 1 in turn, queued together so that each leaves when the one before is answered
   * - ``board reset from T to T``
     - ``reset_n`` low in that time
   * - ``clockstop after LABEL edges K resume T``
     - stops the clock of the tap of the frame labelled ``LABEL`` K rising edges (2 to 8) after the one that samples the low nibble of its last byte, until T
   * - ``latency bound T``, ``rates``
     - bound on the time from a start delimiter to its record on the wire, and the rate report
   * - ``export clock ppm P [phase T]``, ``export link down T up T``
     - fixes the export receive clock (within ±100 ppm) instead of drawing it from the seed, an export link outage
   * - ``stream from T to T taps A-B kind orders|fills|strays``
     - frames back to back with ``preamble`` (1 to 8 bytes, the start delimiter included) and ``gap``, and ``sessions``, ``symbols``, ``prices`` and ``side``: orders that continue each session's sequence, fills of one lot on the orders sent before the stream, or accepts of sequences never sent
   * - ``overflow taps A-B from T to T``, ``folding``
     - taps whose FIFOs may drop frames in that time, and a case in which exceptions may be folded
   * - ``at T read REG expect V mask M``
     - compares only the bits set in the mask
   * - ``at T check histograms all``
     - reads every bin of every gateway
   * - ``at T flip side D symbol Y tick K word W bit B``
     - inverts one stored bit of a level, bits 0 to 17 of word 0 or 0 to 15 and 17 of word 1
   * - ``at T flash id|wren|status|wait|program|erase|read|send ...``
     - flash commands through ``FLASH_DATA``: ``id expect V``, ``status expect V``, ``wait``, ``program address A count N seed S``, ``erase address A [kind sector|block32|block64|chip]``, ``read address A count N seed S|initial|erased``, ``send BYTES``, with ``refused`` on a command the programmer must refuse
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

Planted faults
--------------

The table ``tests/cases/faults/planted.tsv`` lists faults that are planted one at a time in copies of the design. Each row changes one line of the RTL, the constraints or the flow settings. The specification asks for at least three rows, one of them in the constraints or flow settings, and every row must be caught by the project's own checks. You run the tool's own tests and then every row with::

    make faults

``scripts/plant_faults.py run`` copies the checkout once unmodified and once for each row under ``build/faults/run/``, plants the row's line in its copy, and runs the checks below on that copy in order until one fails. Rows run side by side, four at a time. Each check is also run once on the unmodified copy, beside the first row that reaches it. A row is caught by the first check that fails on its copy while passing on the unmodified copy, so a missing tool or a check that fails without any fault ends the row as ``undecided`` and never counts as a catch. A Verilator ``%Error`` in lint, or a Yosys error other than a failed assertion in synthesis, means the fault keeps the design from building, and the row is reported as ``not built``. The run prints one line per row with the check that caught it and its time, ends with ``faults: N passed, N failed``, and exits non-zero unless every row was caught and at least three rows ran, one of them in the constraints or flow settings.

.. list-table:: Checks of a planted copy, in order
   :header-rows: 1

   * - Check
     - Command
     - Run for rows in
   * - ``lint``
     - ``make lint``
     - every file
   * - ``pins``
     - ``make pins``
     - every file
   * - ``test-flow``
     - ``make test-flow``
     - every file
   * - ``unit NAME``
     - ``bash tb/unit/NAME/run.sh``, in name order
     - files named in ``tb/unit/NAME/``, and every include file
   * - ``tb smoke``, ``tb line_rate``, ``tb band_move_edge``, ``tb export_link_down``, ``tb loss_causes``
     - ``bash tb/top/run.sh --case NAME``
     - ``rtl/``, ``tb/top/``, ``tb/sim/``, ``model/``, ``tests/cases/top/``
   * - ``synth``
     - ``make synth``, with the netlist checks at the end of ``scripts/synth.tcl``
     - ``rtl/``, ``scripts/synth.tcl``, ``scripts/stage.py``, ``Makefile``

A check is not run for a row whose file it does not read, because it would give the unmodified copy's result. The run lists these checks under each row. Without this rule a row in the synthesis script would wait for all seven unit testbenches, which take about 21 minutes one after another. A unit testbench is taken to read a file when a file in its folder names it by path, by file name or, for Verilog, by module name. The rule is read from the text of the scripts and not traced, so a unit that reached a file by some other route would be left out for it. Packing and place and route are not among the checks, so a fault drawn in ``scripts/pnr.sh`` or in the Makefile's nextpnr options can only be caught by lint, the pin check, the flow checks or synthesis.

The netlist checks fail synthesis when the design maps to a multiplier (``MULT18X18D``, ``ALU54B``) or to a wide-function multiplexer (``PFUMX``, ``L6MUX21``). The flow maps with ``-nowidelut``, because that mapping routes better on this device.

``scripts/test_plant_faults.sh`` tests the tool itself. Besides the table and the draw, it synthesizes ``tests/cases/faults/wide_mux.v`` with and without ``-nowidelut`` and requires the netlist checks of ``scripts/synth.tcl`` to fail the first netlist and pass the second. It then runs the runner on small tables made from rows of the committed table, with lint and pins only (``--checks``) and without the rule of three rows (``--least 0``), and requires each of these results.

.. list-table:: Runner tests
   :header-rows: 1

   * - Input
     - Result required
   * - row 3 alone
     - caught by pins, exit 0
   * - row 1, an equivalent fault, with its status set back to ``drawn``
     - not caught, exit 1
   * - row 3 alone, with the rule of three rows
     - fewer rows than the specification asks for, exit 1
   * - a check name that does not exist
     - refused, exit 1
   * - row 3 with a ``verilator`` that always fails
     - undecided at lint, because lint fails on the unmodified copy too, exit 1
   * - row 1 with a ``verilator`` that reports a syntax error in the planted copy only
     - not built, exit 1

Rows of the table
~~~~~~~~~~~~~~~~~

Each row's status is kept in the table's last column. The times below come from one run of ``make faults`` on a 15-core machine shared with other jobs (load average about 12), and include the copy. The run took 534 s, of which the tool's own tests took 33 s.

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Result
     - Time
   * - 1
     - ``rtl/book_engine.v``, the clear state machine returns to 0 instead of ``CLEAR_IDLE``
     - equivalent, because ``CLEAR_IDLE`` is 0, so it is not run
     -
   * - 2
     - ``rtl/book_engine.v``, the level of the newer in-flight entry is held at 0
     - caught by ``unit book`` (``book_tb`` 606 failed)
     - 171 s
   * - 3
     - ``constraints/heifer_oga.lpf``, ``tap_rxc[5]`` moved from K23 to W2
     - caught by ``pins`` (bank rules)
     - 4 s
   * - 4
     - ``scripts/synth.tcl``, ``-nowidelut`` dropped
     - caught by ``synth`` (2,352 ``PFUMX`` and 52 ``L6MUX21``)
     - 315 s
   * - 5
     - ``rtl/batcher.v``, the loss cause reloads as 1 instead of 0 after a loss record
     - caught by ``tb loss_causes`` (a loss record with cause 3 after the stamp-domain reset)
     - 217 s

Row 5 was not caught by the first run: no check had two loss records of different causes in one run. The top-level case ``loss_causes`` (an export link outage, then a stamp-domain reset) was added to the runner's cases, and it catches the row. The times of rows 2 to 4 come from the first run, that of row 5 from a run of that row alone.

When a row is not caught, you find out why before you change its status. A fault that cannot change any output is marked ``equivalent: REASON`` and stays in the table, and one more row of the same kind is appended with::

    python3 scripts/plant_faults.py draw --seed N --count 1 --kind KIND --table tests/cases/faults/planted.tsv

A row whose copy does not build is marked ``not built: REASON`` and is replaced the same way. The runner leaves out rows with either status. A row that shows a gap in the checks keeps its status until a test is added that catches it.

Line coverage
-------------

CI measures the line coverage of ``rtl/*.v`` in the same run of the top-level testbench that checks the cases, so the testbench is built and run once. You get the same run with::

    make coverage

It runs ``tb/top/run.sh --coverage --jobs 4``, which builds the harness with Verilator's ``--coverage-line`` and has every case write its own coverage file. ``scripts/coverage.py`` then merges the files with ``verilator_coverage`` into ``build/coverage/merged.dat``, converts them to an lcov file (``merged.info``) and writes annotated sources into ``build/coverage/annotated``, where a line that never ran is marked ``%000000``. Finally ``scripts/test_coverage.sh`` feeds the report its bad inputs.

A line counts when Verilator placed a coverage point on it, and it is covered when ``verilator_coverage`` gives it a count above zero in the merged data. Only ``rtl/*.v`` counts. The testbench, the SRAM model and ``tb/sim/ecp5_prims.v`` are left out, and the unit testbenches are not measured. ``rtl/rgmii_rx_io.v`` and ``rtl/rgmii_tx_io.v`` hold only cell instances and have no line to count.

The target is 90% of the RTL's lines from the top-level cases. ``make coverage`` passes ``--min 90``, so the stage, and CI with it, fails below the target. ``make coverage COVERAGE_MIN=`` reports the figure without a minimum. The report fails when a case has no coverage file, when a file has a line it cannot parse or names other points than the rest (a file cut short), when ``verilator_coverage`` fails, and when no line of ``rtl/*.v`` is in the data. ``verilator_coverage`` itself accepts such files without a word, which is why they are checked first.

.. list-table:: Bad inputs of the coverage report (``scripts/test_coverage.sh``)
   :header-rows: 1

   * - Input
     - Refused with
   * - a missing folder, or one without coverage files
     - ``no coverage files``
   * - a case without its coverage file
     - ``no coverage file for case``
   * - ``tests/cases/coverage/*.dat``: a foreign header, an unparsed line, a count that is not a number, no point
     - the file and line
   * - a coverage file cut inside a line, or at the end of one
     - ``unparsed line``, or the number of points that differ
   * - ``--min 100``
     - ``below the minimum``
   * - ``tests/cases/coverage/bad_reasons.txt`` as the reasons file
     - ``unparsed line``
   * - a reason on a line of ``rtl/merge.v`` that the cases cover, picked from the good data
     - ``stale reason``, ``covered now``
   * - ``tests/cases/coverage/lost_reason.txt``, a reason whose text is in no line
     - ``stale reason``, ``text not found``

The reasons for the uncovered lines are kept in ``scripts/coverage_reasons.txt``, one a range, each tied to the text of a line so that it follows the line when the file changes. A stale reason fails the report: one that names a missing file, whose text is in no line of its file, or whose line the cases now cover. The report then stops before it writes the document, so you must move or remove the reason first. To rewrite the part below from the last coverage run, use::

    make coverage-doc

.. begin of the part generated by scripts/coverage.py

This part is written by ``scripts/coverage.py``. The 69 top-level cases cover 3,590 of the 3,666 lines of ``rtl/*.v``, 97.9% against the target of 90%.

.. list-table::
   :header-rows: 1

   * - File
     - Lines covered
     - Coverage
   * - ``rtl/async_fifo.v``
     - 57 / 57
     - 100.0%
   * - ``rtl/band_table.v``
     - 20 / 20
     - 100.0%
   * - ``rtl/batcher.v``
     - 241 / 241
     - 100.0%
   * - ``rtl/book_engine.v``
     - 463 / 478
     - 96.9%
   * - ``rtl/cdc_checks.v``
     - 0 / 0
     - no statements
   * - ``rtl/cdc_handshake.v``
     - 17 / 17
     - 100.0%
   * - ``rtl/cdc_reset.v``
     - 7 / 7
     - 100.0%
   * - ``rtl/cdc_sync.v``
     - 7 / 7
     - 100.0%
   * - ``rtl/clock_reset.v``
     - 56 / 56
     - 100.0%
   * - ``rtl/crc32_d8.v``
     - 4 / 4
     - 100.0%
   * - ``rtl/export_rx.v``
     - 264 / 266
     - 99.2%
   * - ``rtl/export_tx.v``
     - 207 / 211
     - 98.1%
   * - ``rtl/flash_spi.v``
     - 87 / 87
     - 100.0%
   * - ``rtl/gray.v``
     - 6 / 6
     - 100.0%
   * - ``rtl/heifer_oga_top.v``
     - 58 / 58
     - 100.0%
   * - ``rtl/histogram.v``
     - 92 / 102
     - 90.2%
   * - ``rtl/liveness.v``
     - 109 / 109
     - 100.0%
   * - ``rtl/mdio_master.v``
     - 38 / 38
     - 100.0%
   * - ``rtl/merge.v``
     - 88 / 90
     - 97.8%
   * - ``rtl/phy_reset.v``
     - 23 / 23
     - 100.0%
   * - ``rtl/record_fifo.v``
     - 46 / 46
     - 100.0%
   * - ``rtl/record_stage.v``
     - 246 / 249
     - 98.8%
   * - ``rtl/reg_bridge.v``
     - 122 / 137
     - 89.1%
   * - ``rtl/reg_pipe.v``
     - 24 / 24
     - 100.0%
   * - ``rtl/regbus.v``
     - 438 / 451
     - 97.1%
   * - ``rtl/registered_ram.v``
     - 7 / 7
     - 100.0%
   * - ``rtl/regs_cdc.v``
     - 25 / 25
     - 100.0%
   * - ``rtl/rgmii_rx_io.v``
     - 0 / 0
     - no statements
   * - ``rtl/rgmii_tx_io.v``
     - 0 / 0
     - no statements
   * - ``rtl/session_unit.v``
     - 262 / 263
     - 99.6%
   * - ``rtl/sram_io.v``
     - 19 / 19
     - 100.0%
   * - ``rtl/tap_rx.v``
     - 109 / 110
     - 99.1%
   * - ``rtl/time_convert.v``
     - 107 / 109
     - 98.2%
   * - ``rtl/timebase.v``
     - 341 / 349
     - 97.7%
   * - total
     - 3,590 / 3,666
     - 97.9%

Uncovered lines, by file:

.. list-table::
   :header-rows: 1
   :widths: 18 10 32 40

   * - File
     - Lines
     - First line
     - Reason
   * - ``rtl/book_engine.v``
     - 850–851
     - ``if (creg_write && !band_load) begin``
     - No case writes BAND_BASE outside band load mode.
   * - 
     - 853
     - ``creg_error <= 2'd2;``
     - No case writes BAND_BASE during a move.
   * - 
     - 860
     - ``creg_error <= 2'd1;``
     - No case writes a book counter or reads a counter offset that does not exist.
   * - 
     - 868–869
     - ``if (creg_write)``
     - No case writes LEVEL_QUANTITY or LEVEL_STATUS.
   * - 
     - 874–875
     - ``end else if (!creg_write) begin``
     - No case reads a write-only book register.
   * - 
     - 880
     - ``creg_error <= 2'd1;``
     - No case writes a book command other than clear or confirm.
   * - 
     - 917–922
     - ``if (!creg_valid) begin``
     - No level access is withdrawn or refused while it waits for its slot.
   * - ``rtl/export_rx.v``
     - 108–109
     - ``discard_end <= 1'b1;``
     - No frame on the export port ends inside its preamble.
   * - ``rtl/export_tx.v``
     - 140–141
     - ``copy_address  <= {RESPONSE_LOG2{1'b0}};``
     - No top-level case resets the stamp domain while a response is being copied into the transmitter. The export path unit testbench cuts a response this way.
   * - 
     - 151
     - ``copy_overflow <= 1'b1;``
     - Guards the response buffer against an overlong response, which a request of at most 32 operations cannot give.
   * - 
     - 401
     - ``default: ;``
     - Unused state encodings.
   * - ``rtl/histogram.v``
     - 207–211
     - ``end else if (clear_register && creg_write) begin``
     - No case writes HISTOGRAM_CLEAR with an empty gateway mask, or reads or writes another histogram offset.
   * - 
     - 237–241
     - ``busy          <= 1'b0;``
     - The bridge never gives up on a histogram access, because every one is answered within its wait.
   * - ``rtl/merge.v``
     - 236
     - ``have_point <= 1'b0;``
     - The release point ages out after 2^46 ticks (6.5 days) without a release.
   * - 
     - 249
     - ``late_count[32 * tap_index +: 32] <= late_coun...``
     - The cases place their frames so that no message is late.
   * - ``rtl/record_stage.v``
     - 227
     - ``blocked = 1'b1;``
     - Two event sources never waited for each other at the event queue.
   * - 
     - 238
     - ``overflow = overflow + 2'd1;``
     - The 64-entry event queue never overflows.
   * - 
     - 642
     - ``creg_error <= 2'd1;``
     - No case writes the record stage's read-only counters.
   * - ``rtl/reg_bridge.v``
     - 94–97
     - ``waiting <= 1'b0;``
     - The bridge's backstop expires only when the far side never answers.
   * - 
     - 165–169
     - ``if (target_in_reset) begin``
     - No access meets its target domain in reset.
   * - 
     - 181–184
     - ``answer_rdata <= 32'd0;``
     - Every access is answered before the time-out.
   * - 
     - 288–289
     - ``creg_error <= 2'd1;``
     - No case writes a tap register or reads an unused tap offset.
   * - ``rtl/regbus.v``
     - 623–624
     - ``if (op_code != 8'd1 && op_code != 8'd2) begin``
     - No request carries an operation code other than 1 or 2, and no case uses the flash programmer.
   * - 
     - 647–653
     - ``24'h000008: mac_low <= op_data;``
     - No case changes the appliance's or the host's addresses or the ports.
   * - 
     - 677–679
     - ``end else if (bridge_wait == BRIDGE_WAIT_LIMIT...``
     - The bridges are never busy for the whole wait limit.
   * - 
     - 692
     - ``default: op_status <= ST_TIMEOUT;``
     - Every bridged access is answered before the time-out.
   * - ``rtl/session_unit.v``
     - 657
     - ``creg_error <= 2'd1;``
     - No case writes a session register or reads an unknown one.
   * - ``rtl/tap_rx.v``
     - 141
     - ``state <= DISCARD;``
     - No tap frame has a byte other than 0x55 before its start delimiter.
   * - ``rtl/time_convert.v``
     - 221–222
     - ``end else if (!locked && reported_locked) begin``
     - The time base never locks within a case, so no lock or holdover event is made.
   * - ``rtl/timebase.v``
     - 211–212
     - ``if (above)``
     - The rate is set only at a PPS edge after first lock.
   * - 
     - 214
     - ``limited = -RATE_MAX[15:0];``
     - The rate is set only at a PPS edge after first lock.
   * - 
     - 328
     - ``phase_diff[47] ? 32'sh80000000 : 32'sh7fffffff;``
     - The references are exact, so the phase error never exceeds 32 bits.
   * - 
     - 502–503
     - ``if (boundary && next_step == 2'b01)``
     - The references are exact, so the loop never steps the offset.
   * - 
     - 505
     - ``offset_ahead <= offset_down;``
     - The references are exact, so the loop never steps the offset.
   * - 
     - 676
     - ``decided_error <= 2'd1;``
     - No case writes a read-only time register.

.. end of the part generated by scripts/coverage.py

Gate-level simulation
---------------------

The gate-level run builds the top-level testbench around the synthesized netlist instead of the RTL, with the same ``tb_top``, SRAM, flash and MDIO models, probes and case runner, and runs four cases on it. You run it with::

    make gate

.. list-table:: Cases on the netlist
   :header-rows: 1

   * - Case
     - What it carries through the netlist
   * - ``smoke``
     - orders and acknowledgements on every tap, every record field, register basics
   * - ``line_rate``
     - all eight taps at line rate for 200 µs, so that the tap FIFOs, which Yosys maps to 36-bit block RAMs, run at the full message rate
   * - ``folding``
     - a record for every message at line rate for 300 µs, so that the record FIFO fills and a summary record is sent
   * - ``tap_fifo_overflow``
     - orders beyond line rate on four taps for 4.3 ms, so that their FIFOs fill to 512 entries, with the full flag set and the pointers wrapping

``CASES`` selects other cases, and ``JOBS`` (default 4) the number run side by side. ``scripts/gate_smoke.sh`` prints one line per case and ends with a line of the form ``N passed, N failed``. It exits non-zero when a case fails or times out, when the netlist or the testbench does not build, and when the keep check below fails.

``scripts/gate_synth.tcl`` reads the design and runs ``synth_ecp5`` as ``scripts/synth.tcl`` does, the kept register copies included, with the parameters that ``tb/top/run.sh`` gives the RTL: ``CLEAR_SYMBOLS`` = 16, ``PPS_CYCLES`` = 12,500, ``REF_EDGES`` = 1,000, ``PHY_RESET_CYCLES`` = 250 and ``PHY_WAIT_CYCLES`` = 500. It renames the top to ``heifer_oga_top_gate`` and writes ``build/gate/heifer_oga_top_gate_560.v`` (with the ``SESSIONS`` of ``make gate``) with ``write_verilog -noattr``, and the same netlist as JSON for place and route. Synthesis and the Verilator build are skipped when their inputs have not changed.

Probes on the netlist
~~~~~~~~~~~~~~~~~~~~~

The harness reaches into the top level by hierarchical name. ``tb/gate/heifer_oga_top.v`` takes the place of ``rtl/heifer_oga_top.v``, instantiates the netlist as ``netlist`` and declares every probed net under its RTL name, driven from the net of the netlist, so that ``tb_top`` and ``tb_probes`` are used unchanged. It stops the simulation when the testbench asks for other parameters than those of the netlist.

.. list-table:: Probes on the netlist
   :header-rows: 1

   * - Probe
     - Net in the netlist
   * - domain resets, ``core_clk``, ``stamp_clk``, ``mrg_valid``, ``mrg_tap``, ``mrg_stamp``, ``mrg_msg``, ``tap_in_watermark``, ``time_sreg_*``, ``flash_sclk``
     - the net of the same name, which synthesis keeps
   * - ``slot_start``, ``fifo_valid``, ``fifo_pop``, ``mdio_oe`` and ``rd_ptr_seen`` of the eight tap FIFOs
     - the net of the same name, which loses its name in LUT mapping unless ``scripts/gate_synth.tcl`` marks it keep after flattening
   * - tap FIFO fill (``wr_count``)
     - none, because ``tap_rx`` leaves this output unconnected. The wrapper forms it from ``wr_ptr`` and ``rd_ptr_seen`` as ``rtl/async_fifo.v`` does
   * - export PLL model (``vco_period``, ``edges``, ``CLKOP``)
     - the ``EHXPLLL`` stays a cell, named ``\clocks.lrc_pll``. ``tb_top`` reaches it through its ``EXPORT_PLL`` macro, which ``GATE`` points at that cell

Every probe of the four cases reaches the netlist, so every check of those cases runs on it, and the run prints that no probe was left out. Four probes of the RTL build are left out of the gate build (``GATE`` in ``tb_top``): the register bridges' answer count, the record stage's state at a core reset with the event queue's peak fill, the core's ``DOMAIN_RESET`` request in the oscillator domain and the end of the MDIO hold-off, whose check the runner then reports as not probed. None of the four cases uses them, the answer count then reads zero and is not checked, and a case that needs them (a core reset aimed at a slot phase, ``require`` or ``report queue``) cannot run on the netlist. Bits 23:0 of ``mrg_msg`` are not used after the merge and are absent from the netlist. The testbench reads none of them.

Keeping a net may only change where the LUT mapper cuts the logic. Synthesis therefore runs ``synth_ecp5`` in three parts (``-run :map_ram``, ``-run map_ram:map_luts`` and ``-run map_luts:``), sets the keep after the first and writes the netlist after the second, as it is handed to the LUT mapper. A second synthesis without the keeps (``NO_PROBE_KEEP``) writes the same point, and the run fails unless the two files are identical. They are (17,583,192 bytes). In a run with the keep set on every net of ``merge_unit`` instead, the comparison failed as it must, because the flip-flops of the unused ``mrg_msg`` bits stayed in place (10,930 lines differ). After LUT mapping, a full synthesis without the keeps gives 19,880 LUT4 and 4,963 CCU2C, and the netlist with them 19,922 and 4,965, with the same count of every other cell (RTL of commit 190c8d1). The LUT mapping also moves with the form of the script alone: before the split, one ``synth_ecp5`` call without the keeps gave 19,907 LUT4 and 4,950 CCU2C. The netlist simulated here is therefore never cell for cell the one that ``scripts/synth.tcl`` gives for place and route, which has other parameters as well. The two mapped netlists were not proven equivalent. A proof with Yosys's ``equiv_make``, ``equiv_simple``, ``equiv_struct -fwd`` and ``equiv_induct`` was still in ``equiv_simple`` after 40 minutes and was stopped, so it is not part of the run.

Cell models
~~~~~~~~~~~

.. list-table:: Simulation models of the netlist
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``
     - ``common_sim.vh`` and ``ccu2c_sim.vh`` of Yosys, read from ``$(yosys-config --datdir)/ecp5`` with ``NO_INCLUDES``
   * - ``EHXPLLL``, ``IDDRX1F``, ``ODDRX1F``, ``DELAYG``, ``USRMCLK``
     - ``tb/sim/ecp5_prims.v``, as for the RTL
   * - ``DP16KD``
     - ``tb/gate/dp16kd.v``, because Yosys installs this cell only as a black box
   * - ``TRELLIS_IO``
     - ``tb/gate/trellis_io.v``, because the Yosys model compares T with Z, which Verilator refuses on a port

``tb/gate/dp16kd.v`` models widths 1 to 36, the three write modes, the synchronous and asynchronous output reset, the byte enables in the address bits and the output register of ports up to 18 bits. The netlist has 131 blocks: 113 of width 36 that Yosys infers, 15 of width 18 (11 of them the blocks of ``rtl/registered_ram.v`` with their output register), one of width 9 with its output register and two of width 1. The output register loads from the read latch on OCE, as the behavioural model in ``rtl/registered_ram.v`` does. The model stops the simulation on any other output register, a chip select decode other than 0b000 or initial contents. Two ports that meet at one address in one cycle read the old word, as the RTL's memories do. The device's behaviour in that case is not modelled. The netlist has no delays, so the run checks the logic and the power-up values of synthesis, not timing. Verilator warnings waived for the netlist build are MODDUP (the project's ``TRELLIS_IO`` comes first), SPECIFYIGN, WIDTHEXPAND and INITIALDLY in the cell models and UNOPTFLAT on the netlist's buses, besides those of ``tb/top/run.sh``.

Results on the netlist
~~~~~~~~~~~~~~~~~~~~~~

Every case passes on the netlist, and each case's log is identical, line for line, to the log of the same case on the RTL, so the netlist showed no difference from the RTL. The smoke case reports no SRAM bus error, so the data buses are no longer driven at power-up on the netlist.

.. list-table:: Cases on the netlist and on the RTL, ``make gate`` at RTL of commit 190c8d1, 15-core machine under other load
   :header-rows: 1

   * - Case
     - Netlist
     - RTL (harness of ``tb/top/run.sh``)
   * - ``smoke``
     - PASS, 74 s
     - PASS, 17 s
   * - ``line_rate``
     - PASS, 70 s
     - PASS, 21 s
   * - ``folding``
     - PASS, 99 s
     - PASS, 30 s
   * - ``tap_fifo_overflow``
     - PASS, 379 s
     - PASS, 117 s

.. list-table:: Wall time of ``make gate``
   :header-rows: 1

   * - Step
     - Time
   * - synthesis, with the synthesis without the keeps beside it
     - 251 s
   * - Verilator build (4 jobs, ``-O1``)
     - 526 s
   * - four cases, four at a time
     - 379 s
   * - total
     - 1,156 s

The run takes about 19 minutes, far more than CI can spare, so it is a make target of its own and not part of ``make test``. ``make results`` runs it.

Routed netlist
~~~~~~~~~~~~~~

The routed run builds the top-level testbench around the netlist that nextpnr writes for the image, with cell models of the packed cells, so that a fault of packing or configuration (a swapped DDR output, a wrong LUT or flip-flop setting, a block RAM pin tied the wrong way) shows in the records. It has no delays and checks no timing. You run it on the routed netlist of a seed of ``make pnr`` with::

    make routed-sim SEED=1

or on another netlist with ``ROUTED_JSON=path/routed.json``. It stops at once, naming ``make pnr SEED=n``, when the netlist is missing. ``make results`` runs it on seed 1. It is not part of ``make test``.

``scripts/routed_sim.sh`` takes these steps, writing to ``build/routed_sim/``:

#. ``scripts/routed_netlist.py`` reads the routed JSON and refuses any cell type or parameter value that the models do not cover, resolves the block RAM pin multiplexers, ties every unrouted input to the level the device gives it, names the probes (below) in a wrapper ``heifer_oga_top.v`` and writes a JSON without the routing.
#. Yosys converts that JSON to Verilog (``read_json``, ``write_verilog -noattr``).
#. Verilator builds ``tb_top`` around the wrapper, ``tb/routed/cells.v`` and the block RAM model ``tb/gate/dp16kd.v``, with ``GATE`` defined as in ``make gate`` and with the image's parameters, which the script reads from the defaults of ``rtl/heifer_oga_top.v``. ``BUILD_JOBS`` sets the build jobs (3 unless set).
#. The cases of ``tests/cases/top/routed/`` run side by side (``CASES``, ``JOBS``), and the harness is told the image's 1,024 clear symbols.

The image clears 1,024 symbols, not the testbench's 16, and each clear writes one SRAM word a core cycle, so the power-up clear takes about 7 ms and a confirm as long again. Every ``CLEAR_DONE`` window of the comparator grows by 512 core cycles for each symbol above 16, and so does the span of a clear that a later reset is compared with. The image also holds every PHY in reset for 20 ms after power-up (``PHY_RESET_CYCLES`` = 500,000), and the export link is down while the export PHY is in reset, so no request is answered and no record leaves before ``phy_reset_n[8]`` rises at 20,001.76 µs. The power-up ``TAP_UP`` and ``CLEAR_DONE`` events are lost in that outage and counted by the loss record that opens the stream (see `Losses`_). The cases of ``tests/cases/top/routed/`` are therefore copies of ``smoke.case`` and ``line_rate.case`` in which every register request and every frame comes at least 28 µs after that rise:

.. list-table:: Timing of the routed cases
   :header-rows: 1

   * - Case
     - Moved from the original
     - Register requests
     - Traffic
     - Last check
     - Duration
   * - ``smoke``
     - power-up reads 20,000 µs, traffic and checks 26,600 µs
     - from 20,030 µs, the two confirms first
     - 27,080 to 27,099.5 µs
     - 27,150 µs
     - 27,600 µs
   * - ``line_rate``
     - 19,800 µs
     - at 20,320 µs
     - 20,050 to 20,250 µs
     - 20,320 µs
     - 20,750 µs

``smoke`` confirms both books with two ``at`` lines at 20,030 µs instead of the ``confirm`` keyword, which sends its requests at 118 µs, while the export link is still down. The confirms end at about 27,030 µs, and the first order follows 50 µs later. The image's second (``PPS_CYCLES`` = 125,000,000) and 100 ms MDIO wait also hold, and so does the 20 ms of a ``PHY_CONTROL`` reset, so a case that drives PPS edges, resets a PHY or uses MDIO would have to be rewritten for them.

.. list-table:: Cell models of the routed run (``tb/routed/cells.v``)
   :header-rows: 1

   * - Cell
     - Modes and settings modelled
     - Source of the behaviour
   * - ``TRELLIS_COMB``
     - ``LOGIC``, ``CCU2`` with ``CCU2_INJECT1``, ``DPRAM`` with ``WREMUX`` and ``WCKMUX``, ``RAMW_BLOCK`` (no function)
     - nextpnr's conversion of LUT4, CCU2C and TRELLIS_DPR16X4 to this cell, with the permuted read pins and ``INITVAL`` of the RAM
   * - ``TRELLIS_RAMW``
     - write address and data handed to the four RAM cells
     - the inverse of nextpnr's move of ``WAD`` and ``DI`` to its pins
   * - ``TRELLIS_FF``
     - ``SD``, ``CEMUX`` (1, 0, CE, INV), ``CLKMUX`` and ``LSRMUX`` (INV), ``SRMODE``, ``REGSET``; ``GSR`` disabled only
     - Yosys's cell model, with ``SD`` selecting ``M`` (0) or ``DI`` (1)
   * - ``TRELLIS_IO``
     - input, output and bidirectional pads, ``DATAMUX_ODDR`` from the fabric or the I/O logic, ``T`` high to release the pad
     - Yosys's cell model and nextpnr's packing of the DDR cells
   * - ``IOLOGIC``, ``SIOLOGIC``
     - ``IDDRX1_ODDRX1`` mode: IDDRX1F on ``RXDATA0`` and ``RXDATA1``, ODDRX1F on ``IOLDO``, the input register on ``INFF`` with asynchronous reset, the input delay at 0
     - nextpnr's packing of IDDRX1F, ODDRX1F, DELAYG and the input register; the DDR stages follow ``tb/sim/ecp5_prims.v``
   * - ``DP16KD``
     - ``tb/gate/dp16kd.v`` after the pin multiplexers are resolved
     - nextpnr's constant pins: a clock, enable, reset or chip select reads high, or low through ``INV``, and a data or address pin takes its multiplexer's constant
   * - ``DCCA``
     - clock through, ``CE`` high when unrouted
     - its name
   * - ``EHXPLLL``
     - output periods from ``CLKI_DIV``, ``CLKFB_DIV`` and each output divider, phase from ``CPHASE`` and ``FPHASE``, ``LOCK`` at the eighth input edge; ``vco_period`` steered by ``tb_top`` on the export receive PLL
     - ``tb/sim/ecp5_prims.v``; a coarse phase of divider − 1 as zero shift is the RTL's setting, with no document to confirm it
   * - ``USRMCLK``
     - no function; the flash model takes the ``flash_sclk`` probe
     - the flash clock path of ``rtl/heifer_oga_top.v``

An unrouted LUT or carry input reads high, because nextpnr makes a LUT's ``INITVAL`` independent of an input it disconnects and treats a disconnected carry input as high. An unrouted set/reset, carry input, RAM write pin, DDR data pin or PLL control reads low, and an unrouted clock enable reads high. The 475 carry halves without a carry input all start a chain with ``CCU2_INJECT1`` = ``YES``, and none of their carry outputs depends on that input.

The probes of ``tb_top`` are named in the wrapper from the nets that survive routing. ``slot_start`` is taken from the session unit's port, ``tap_in_watermark`` from the status word's ``tap_up`` bits (the same flops in ``rtl/liveness.v``), ``mdio_oe`` from the inverted ``T`` of the MDIO pads, ``fifo_valid`` from the merge's port, ``fifo_pop`` from each tap FIFO's own pop (the merge's pop gated by the FIFO's ``data_valid`` and reset hold, and the merge pops only a valid head), the two clocks from the PLL outputs before their ``DCCA``, and bit 2 of ``mrg_tap`` from the third flop loaded with its enable, which Yosys names after the ``mrg_late`` logic it feeds. Bits 23:0 of ``mrg_msg`` are absent, as in the gate build, and the testbench reads none of them.

.. list-table:: Probes that do not survive routing
   :header-rows: 1

   * - Probe
     - In the routed run
     - Cases that need it
   * - tap FIFO fill (``wr_count``)
     - reads zero, because ``rd_ptr_seen`` keeps no name
     - none checks it; ``tap_fifo_overflow`` prints the peak fill
   * - the probes left out of the gate build (``GATE``)
     - not built
     - as under ``make gate``: a core reset aimed at a slot phase, ``require``, ``report queue``, and the end of the MDIO hold-off

``ROUTED_PLANT=iddr_swap`` exchanges ``RXDATA0`` and ``RXDATA1`` of the IDDRX1F of tap 0's ``RXD[0]`` in a copy of the netlist (``build/routed_sim_iddr_swap/``) and expects every case run to fail; the run then passes.

.. list-table:: ``make routed-sim`` on seed 1 of ``runs/pnr-19-pps-edge`` at commit 06e6b61 (``runs/routed-sim-1``)
   :header-rows: 1

   * - Run
     - Build
     - ``smoke`` (15,000 µs)
     - ``line_rate`` (8,050 µs)
     - Wall time
   * - routed netlist
     - 553 s, 3 jobs, 2.9 GB peak
     - passes, 1,383 s
     - passes, 741 s
     - 1,958 s
   * - ``ROUTED_PLANT=iddr_swap``
     - 1,056 s, 1 job
     - fails with 31 errors, 1,127 s
     - fails with 1,863 errors, 633 s
     - 2,207 s

With the export link held down through the export PHY's power-up reset, the cases were moved as in the timing table above and run on seed 1 of commit fd6ba8b, whose RTL has not changed since.

.. list-table:: ``make routed-sim`` on seed 1 of commit fd6ba8b, 560 sessions
   :header-rows: 1

   * - Run
     - Build
     - ``smoke`` (27,600 µs)
     - ``line_rate`` (20,750 µs)
     - Wall time
   * - routed netlist
     - 253 s, 3 jobs, 2.9 GB peak
     - passes, 1,171 s
     - passes, 914 s
     - 1,436 s
   * - ``ROUTED_PLANT=iddr_swap``
     - 235 s, 3 jobs
     - fails with 31 errors, 1,257 s
     - fails with 1,863 errors, 932 s
     - 1,502 s

In both passing cases the loss record that opens the stream reports the 10 power-up events (eight ``TAP_UP``, two ``CLEAR_DONE``) and no message record, and the first request of ``smoke`` is answered at 20,034.98 µs. The run takes about 25 minutes, most of it in the 20 ms before the export link comes up and in the 7 ms confirm of ``smoke``, so it is a make target of its own and part of ``make results``, not of ``make test``.

Block RAM halves
----------------

The tap FIFOs hold their 156-bit messages in 36-bit block RAMs, five to a tap. A block RAM read at width 36 gives the low 18 bits of its word on one set of output pins and the high 18 bits on the other, and Yosys's port mapping and nextpnr's ``PDPW16KD`` conversion disagree on which set is which. A swap would pass every simulation of the RTL and of the synthesized netlist and scramble every message on the board, so this check runs one tap FIFO through the whole flow and simulates the netlist that nextpnr routed. It is a stage of ``make test``, and you run it alone with::

    make bram-halves

``scripts/bram_halves.sh`` synthesizes ``tb/gate/bram_halves_top.v``, which holds one ``async_fifo`` at the tap's width (``MSG_W``, 156 bits) and depth (512), with ``scripts/bram_halves_synth.tcl``. That script reads the RTL with ``SYNTHESIS`` defined, keeps the marked register copies and runs ``synth_ecp5 -nowidelut`` as ``scripts/synth.tcl`` does, and it fails unless the FIFO maps to five ``DP16KD`` cells at width 36, as each tap FIFO does in the image. nextpnr then places and routes it on the LFE5U-85F (``--85k --package CABGA554 --speed 7``, seed 1, one thread) and writes the routed JSON and the text configuration, and ``ecppack`` packs that configuration with the Trellis database. The FIFO's 321 ports go to pins of nextpnr's choosing (``--lpf-allow-unconstrained``), because only the block RAM data path is under test. Out-of-context mode would avoid the pins, but nextpnr writes no configuration in that mode. Everything is written to ``build/bram_halves/``.

.. list-table:: Checks of the block RAM halves stage
   :header-rows: 1

   * - Check
     - Passes when
   * - synthesis
     - the FIFO takes five ``DP16KD`` cells, all with ``DATA_WIDTH_B`` = 36
   * - place and route log
     - its utilisation section reports 5 ``DP16KD``
   * - routed netlist
     - it holds five placed ``DP16KD`` cells at width 36/36, and every loaded data and address pin is routed through the bel wire of its own name (``DOA0`` from ``JDOA0_EBR``)
   * - configuration
     - each of the five blocks is set to ``PDPW16KD`` with read width 36, and every setting of it is a setting of its tiles in the Trellis database
   * - routed netlist in simulation
     - every one of 1,324 words written comes back bit for bit
   * - halves swapped in the model (``HALVES_SWAPPED``)
     - the simulation fails on differing words
   * - halves swapped in the netlist (``DOA`` and ``DOB`` nets exchanged on every block)
     - the simulation fails on differing words
   * - bad inputs of the netlist check
     - a log without its utilisation section, a configuration with one block RAM less, one with read width 18 and a missing database are all refused

The stage fails when a tool (Yosys, nextpnr, ``ecppack``, Icarus Verilog, Python) or the database is missing, when a simulation ends without its verdict, and when the testbench build prints anything but the warning that the netlist's outputs are coerced to inout through their I/O cells.

The testbench ``tb/gate/bram_halves_tb.v`` runs the write side at 125 MHz and the read side at 75 MHz, as a tap and the core do. It writes each of the 156 bits alone as a one and alone as a zero, in rising and in falling order, then 700 random words, and holds the reader until the FIFO has filled once. The 1,324 words pass every one of the 512 addresses at least twice. A word that comes back wrong is printed with each bit that differs and its place in its block, so a swap shows as a bit written on one half and read on the other:

.. code-block:: text

    bram_halves: ERROR word 0: wrote 000000000000000000000000000000000000001
    bram_halves:                read  000000000000000000000000000000000040000
    bram_halves:   bit 0 (bit 0 of block 0, low half) reads 0
    bram_halves:   bit 18 (bit 18 of block 0, high half) reads 1
    bram_halves: FAIL, 1324 of 1324 words differ

.. list-table:: Models of the routed netlist's cells
   :header-rows: 1

   * - Cells
     - Model
   * - ``TRELLIS_COMB`` (LUT and carry modes), ``TRELLIS_FF``, ``TRELLIS_IO``, ``DCCA``
     - ``tb/gate/trellis_cells.v``
   * - ``DP16KD`` at width 36 on both ports
     - ``tb/gate/dp16kd_packed.v``

The models follow nextpnr's packed cells. ``TRELLIS_FF`` takes DI when ``SD`` is 1 and M when it is 0. A pin that nextpnr ties to a constant is left unrouted: a LUT or carry input then reads high, a flip-flop's LSR is inactive, and a block RAM's clock, enable, reset or chip select reads high, or low through its ``INV`` multiplexer, while its data and address pins take the ``0`` or ``1`` of their multiplexer. Each model stops the simulation on a mode or setting it does not cover (LUT RAM, wide multiplexers, output registers, other block RAM widths, initial contents).

The block RAM model writes the 36-bit word as ``{DIB, DIA}`` with the byte enables on ``ADA3`` to ``ADA0`` and reads bits 17:0 on ``DOA`` and bits 35:18 on ``DOB``. This map is the one that Yosys's block RAM library for this device gives the 36-bit read. Lattice's documents of the primitives (the memory usage guide and the FPGA libraries reference) were not available when the model was written, so the map has not been checked against them or on a board. nextpnr's ``PDPW16KD`` conversion connects the other way round (bits 17:0 on ``DOB``), which is the map that ``HALVES_SWAPPED`` plants. Yosys writes the 36-bit blocks as ``DP16KD`` cells itself, and nextpnr configures them as ``PDPW16KD`` at read width 36 without converting their pins, so that conversion is not used by this design.

The stage passed at commit ba97bc6 as part of ``make test``: the routed netlist read back 1,324 of 1,324 words, 420 data and address pins were routed through their own bel wires (24 outputs of the last block are unloaded), both planted swaps failed with 1,324 of 1,324 words differing, and the four bad inputs were refused. The stage takes about 30 s on its own and took 122 s inside ``make test``, in a lane of its own beside the longer coverage lane.

The check covers the configuration of the tap FIFOs (write and read width 36, no output register, asynchronous reset). The image's other 36-bit blocks come from the same Yosys mapping but are not run through it. The image's own routed netlist runs under ``make routed-sim`` (see above), whose ``smoke`` and ``line_rate`` cases pass every tap's messages through the 36-bit tap FIFO blocks.

Four-state run
--------------

The four-state run simulates the whole top level in Icarus Verilog for 45 µs and fails when any output is X or Z after its domain has left reset. Verilator cannot do this, because it has two states and starts every register at zero. You run it with::

    make four-state

``scripts/four_state.sh`` builds ``tb/fourstate/tb_fourstate.v`` with ``rtl/*.v`` and ``tb/sim/ecp5_prims.v`` and runs it twice, once as it is, which must pass, and once with ``PLANT_X``, which must fail. Both runs together take 30 to 50 s, well within the 3 minutes allowed, so the stage is part of ``make test`` and CI.

The testbench drives the board oscillator and the 10 MHz reference, releases ``reset_n`` after 1 µs, and runs every tap's receive clock with its own offset from −70 to +70 ppm and its own phase. Between frames each tap sends the in-band status for link up at 1000 Mb/s, full duplex, and so does the export receive port. From 30 µs, tap 0 sends four ``NEW_LIMIT`` orders 1.6 µs apart. The run fails unless all four are sent and at least one export frame leaves. One batch leaves, at 39.1 µs. No PPS is driven, and the SRAMs are not modelled. The PHY reset is shortened to 10 µs (``PHY_RESET_CYCLES`` 250), because the export link stays down while the export PHY is held in reset.

Each output is checked from four cycles of its domain's clock after the domain's reset ends, and at every change after that. ``^value === 1'bx`` finds a single X or Z bit in a bus.

.. list-table:: Outputs of the four-state run
   :header-rows: 1

   * - Outputs
     - Checked from
   * - ``phy_reset_n``
     - ``device_rst`` low, on the oscillator clock
   * - ``bid_sram_*``, ``ask_sram_*`` (clock, address, chip enable, write enable, data)
     - ``core_rst`` low
   * - ``exp_txc``, ``exp_txctl``, ``exp_txd``
     - ``stamp_rst`` low
   * - ``mdc``, ``mdio``, ``flash_cs_n``, ``flash_mosi``, ``reboot_n``, ``led_n``
     - ``mgmt_rst`` low

No output is left out. The two buses that are released while idle are resolved as on the board, so that a released bus is not taken for an error. ``mdio`` has the board's pull-ups. Each SRAM data bus is pulled weakly low, which stands in for the SRAM and returns an empty level on a read, while any value the FPGA drives, X included, overrides the pull. ``exp_txd`` and the SRAM addresses are checked while idle too, because the design drives them with known values throughout.

With ``PLANT_X`` the testbench overwrites the power-up value of the bid SRAM's clock gate counter (``clock_wait`` in ``rtl/sram_io.v``) with X, as if the register had none. The counter then never reaches 3, ``bid_sram_clk`` is X from the first cycle of the core check, and the run fails:

.. code-block:: text

    fourstate: ERROR 1.847 us: bid_sram_clk is unknown
    fourstate: ERROR 1.860 us: bid_sram_clk is unknown
    ...
    fourstate: FAIL, 3237 unknown output values

Outputs are not checked while their domain is in reset, except the SRAM data buses and their chip and write enables, which are checked from 1 ns after power-up because the SRAMs see them while the core is still in reset. The write pipeline of each book engine and the data drivers' enable in ``rtl/sram_io.v`` have power-up values for this reason. Without the power-up values of ``drive_rise`` and ``drive_fall`` the run fails at 0.001 µs with both buses unknown.
