Clocks and resets
=================

The design has thirteen clock nets. Eight come from the tap PHYs, one from the export PHY through a PLL, three from a PLL on the board oscillator, and the oscillator itself runs the reset controller. A build with ``EXPORT_TXC_PHASE`` 90 adds a fourteenth, the export transmit clock TXC a quarter period late. Every domain has its own reset, released synchronously to its own clock. Every reset is asserted asynchronously, except that a ``DOMAIN_RESET`` request asserts the core reset on a core clock edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
   * - ``rx_clk[0:7]``
     - 125 MHz ±100 ppm
     - tap PHY RXC on a PCLKT pad, straight onto a primary clock
     - RGMII capture, MAC, FCS, parser, stamp latch, FIFO write side
   * - ``exp_rx_clk``
     - 125 MHz, follows the export PHY
     - export PHY RXC on LRC_GPLL0T_IN through the LRC PLL (CLKOP)
     - export receive MAC, ARP and register requests
   * - ``stamp_clk``
     - 125 MHz
     - ULC PLL CLKOP
     - time base and discipline, record FIFO read side, batcher, export transmit
   * - ``core_clk``
     - 75 MHz
     - ULC PLL CLKOS
     - merge, liveness, sessions, histograms, book engines, SRAM ports, record stage
   * - ``mgmt_clk``
     - 25 MHz
     - ULC PLL CLKOS2
     - register bus, management registers, flash programmer, MDIO, LEDs
   * - ``txc_clk``
     - 125 MHz, 2.0 ns after ``stamp_clk``
     - ULC PLL CLKOS3, only in a build with ``EXPORT_TXC_PHASE`` 90, otherwise the TXC cell runs on ``stamp_clk``
     - the ODDRX1F of the export TXC pin, nothing else
   * - ``clk25``
     - 25 MHz
     - board oscillator on ULC_GPLL0T_IN, used directly
     - reset controller, PHY reset

Twelve clocks use primary clock networks, within the sixteen of the device, and the oscillator takes a thirteenth. ``txc_clk`` takes a fourteenth when it is built. The LPF gives nextpnr the input frequencies (``FREQUENCY`` on ``clk25_in``, ``exp_rxc`` and ``tap_rxc``), and the ``FREQUENCY_PIN_*`` attributes on each PLL instance give it the outputs.

PLL settings
~~~~~~~~~~~~

Both PLLs are ``EHXPLLL`` cells instantiated in ``rtl/clock_reset.v`` and fed back from CLKOP. With feedback from CLKOP, the phase detector runs at f_in / CLKI_DIV, CLKOP runs at CLKFB_DIV times that, and the VCO runs at CLKOP_DIV times CLKOP. Every other output is the VCO divided by its own divider. Each output's CPHASE equals its divider less one and its FPHASE is 0, which is the zero phase offset.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - Phase detector
     - CLKOP_DIV
     - VCO
     - Outputs
   * - ULC (GPLL0 of the upper left corner)
     - 25 MHz oscillator
     - 1
     - 5
     - 25 MHz
     - 6
     - 25 × 5 × 6 = 750 MHz
     - CLKOP 750 / 6 = 125 MHz, CLKOS 750 / 10 = 75 MHz, CLKOS2 750 / 30 = 25 MHz, CLKOS3 off (750 / 6 = 125 MHz with ``EXPORT_TXC_PHASE`` 90)
   * - LRC (GPLL0 of the lower right corner)
     - export RXC, 125 MHz
     - 1
     - 1
     - 125 MHz
     - 5
     - 125 × 1 × 5 = 625 MHz
     - CLKOP 625 / 5 = 125 MHz, CLKOS to CLKOS3 off

With ``EXPORT_TXC_PHASE`` 90, CLKOS3 runs with ``CLKOS3_DIV`` 6, ``CLKOS3_CPHASE`` 6 and ``CLKOS3_FPHASE`` 4. CPHASE counts whole VCO cycles past the in-phase value of 5 and FPHASE eighths of a VCO cycle, so CLKOS3 trails CLKOP by 1.5 cycles of the 750 MHz VCO, 2.0 ns or 90° of the 125 MHz clock. Without the option CLKOS3 stays disabled and unconnected. ``txc_clk`` clocks only the TXC ODDRX1F, whose data inputs are the constants 1 and 0, so the domain has no register, no reset and no crossing.

The dynamic phase ports of both PLLs are tied off (``DPHASE_SOURCE`` disabled), so a phase can only be changed by rebuilding the image. On the LRC PLL, CLKOP is also the feedback, and the loop locks it to the pad whatever CLKOP_CPHASE and CLKOP_FPHASE say, so moving the export capture clock needs a second output (see :doc:`timing`).

The three ULC outputs come from one VCO, so ``core_clk`` and ``stamp_clk`` are related: 5 stamp cycles take as long as 3 core cycles, a common period of 40 ns. The design nevertheless treats every crossing between them as asynchronous, so it does not depend on their phase after lock.

Every PHY runs with its RGMII receive clock delay off, so the receive data arrives edge-aligned with its clock, and the export PHY adds its own transmit clock delay to a clock that leaves in phase with its data (see :doc:`pins`). A build with ``EXPORT_TXC_PHASE`` 90 is for an export PHY with its transmit clock delay off (see Export transmit in :doc:`timing`). That configuration is an assumption of the I/O budget and must be checked on the board. The DELAYG cells on the receive data are set to zero delay and can trim the capture window by rebuilding the image.

Resets
------

The reset controller in ``rtl/clock_reset.v`` runs on the oscillator, which never stops. It holds the device reset from the end of configuration, while ``reset_n`` is low and while the ULC PLL is not locked, and for 17 oscillator cycles (0.68 µs) after both conditions clear. The LRC PLL's lock does not hold the device reset. It holds only the export receive domain, because the export PHY's receive clock starts only after the device reset has released ``phy_reset_n``.

Every domain reset is made from the device reset, from the ``DOMAIN_RESET`` register and, for a receive domain, from the liveness logic while its clock is stopped. The export receive domain is also held while the LRC PLL is not locked, except for the registers that must keep their values through a loss of that lock: the request FIFO's write pointer and the published addresses (``device_rst_exp_only``, the device reset alone, released on ``exp_rx_clk``). The export link state has a reset synchronizer of its own (``exp_link_rst``), asserted by the device reset, by a loss of the LRC lock and while the export PHY is in reset, because that PHY's receive clock may stop during its reset and the state would otherwise keep its last value. Each reset is asserted asynchronously and released by a two-flop synchronizer in its own clock domain. The ``DOMAIN_RESET`` requests pass two oscillator flops and are stretched to 256 oscillator cycles (10.24 µs).

The core reset is the exception. The device reset asserts it at once, but a ``DOMAIN_RESET`` request of the core passes two core flops first and then asserts it on a core clock edge, two to three core cycles (27 to 40 ns) after the request's hold starts. It is released two to three core cycles after the hold ends, also on an edge. Because the core reset starts on an edge, the record stage can count exactly the messages it cuts off (see Loss record in :doc:`interface`).

The record stage and the record FIFO read the core reset as data, to count the messages that it cuts off and to hold the FIFO's write port, and both sit far from the reset controller. Each therefore takes its own copy of the core hold flop (``core_rst_records`` and ``core_rst_record_fifo``), which loads from the same synchronizer flop as the hold and is reset by the device reset in the same way, so every copy asserts and releases on the same core clock edge as ``core_rst``. The hold and both copies carry ``keep``, because synthesis would otherwise merge them into one flop, and nextpnr places each near its own loads.

PHY reset
~~~~~~~~~

The nine PHYs have a reset pin each (``phy_reset_n[7:0]`` for taps 0 to 7, ``phy_reset_n[8]`` for the export PHY), driven from the oscillator by ``rtl/phy_reset.v``. The oscillator runs while the device reset is held, so the stretch does not depend on the PLL. Every ``phy_reset_n`` bit goes low on the oscillator edge after the device reset asserts and stays low until ``PHY_RESET_CYCLES`` oscillator cycles after the device reset falls. A ``PHY_CONTROL`` write pulls the bits it names low for exactly ``PHY_RESET_CYCLES`` cycles (see :doc:`interface`). After either, MDIO is held off for a further ``PHY_WAIT_CYCLES`` cycles, so that no PHY sees a management frame before it is ready.

.. list-table::
   :header-rows: 1

   * - Top-level parameter
     - Default
     - Time at 25 MHz
     - Testbench build
   * - ``PHY_RESET_CYCLES``
     - 500,000
     - 20 ms
     - 250 (10 µs)
   * - ``PHY_WAIT_CYCLES``
     - 2,500,000
     - 100 ms
     - 500 (20 µs)

The data sheets of common gigabit PHYs ask for the reset pin to be held low for up to 10 ms once the supplies and the reference clock are stable, and for a wait of 0.1 ms to 30 ms after its release before the first management access. The defaults take twice the longest reset and more than three times the longest wait. A board whose PHYs ask for more must raise the parameters and rebuild the image. MDIO stays held from a ``PHY_CONTROL`` write on without a gap: the register bus holds it while the reset is pending, and it raises the request for 16 management cycles (640 ns), longer than the three oscillator and two management cycles (200 ns) in which the oscillator domain's reply returns. One 22-bit counter serves both phases, because 3,000,000 cycles fit below 2^22. A request for some PHYs while another PHY is still in its reset or wait restarts the counter, so that PHY's reset or wait is lengthened and never shortened.

A reset of the export PHY must not meet a frame on the wire. When such a reset is due, the register bus first raises a stop to the stamp domain (two flops). The transmitter finishes the frame it is sending, starts no other and reports the stop back (two management flops), and only then is the request raised. The export PHY's reset clears the export link state at once through ``exp_link_rst``, and the transmitter sees the link down two stamp cycles later. The register bus lifts the stop when it drops the request, 640 ns after raising it, by which time the link state has been down for more than 400 ns. The link state is next set by the in-band status sampled after the second export receive clock edge that follows the end of the PHY's reset.

Power-up order
~~~~~~~~~~~~~~

Every register of the reset controller starts from its initial value when configuration ends, so the device reset and every domain reset are asserted from the first cycle. The steps below follow in this order. Each time is counted from the event in the second column, and an oscillator cycle is 40 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Waits for
     - Then
   * - 1. Device reset held
     - configuration done
     - ``phy_reset_n`` low on all nine PHYs from the first cycle, SRAM chip enables high, LEDs off, MDIO released. The ULC PLL starts to lock on the oscillator.
   * - 2. Device reset released
     - ``reset_n`` high (three oscillator flops) and ULC lock (two oscillator flops)
     - The device reset falls 17 oscillator cycles (0.68 µs) after both conditions are seen. A later loss of lock or a low ``reset_n`` asserts it again within four oscillator cycles.
   * - 3. PHYs released
     - the device reset's fall
     - ``phy_reset_n`` rises ``PHY_RESET_CYCLES`` oscillator cycles later (20 ms). The PHYs start their own reset sequence and then drive their receive clocks. ``MDIO_COMMAND`` answers ``BUSY`` until ``PHY_WAIT_CYCLES`` more cycles have passed (100 ms).
   * - 4. Stamp, management and core domains leave reset
     - the device reset's fall
     - The stamp domain leaves reset on its second clock edge (16 ns), the management domain on its second (80 ns) and the core on its third (40 ns), because the core reset passes the core hold flops too.
   * - 5. Tap receive domains leave reset
     - each tap PHY's RXC
     - A receive domain leaves reset on the second edge of its own clock after the device reset falls. Whenever its clock stops for 1 µs (fewer than 8 edges), the liveness logic puts it back into reset. The tap is admitted to the watermark once its clock has run and its link has been up for the hold time of 1,536 core cycles (20.5 µs), with a ``TAP_UP`` event.
   * - 6. Export receive domain leaves reset
     - the export PHY's RXC and LRC lock
     - The LRC lock passes two oscillator flops, and the domain leaves reset on the second ``exp_rx_clk`` edge after that. Register requests are accepted from then on. Answers and batches leave once the in-band status reports the link up at 1000 Mb/s (``STATUS`` bit 10).
   * - 7. Core sweeps
     - the device reset's fall in the core
     - The session unit writes zero to every window entry and session state, and the histograms to every bin, one address a cycle in every block RAM: 561 core cycles (7.48 µs) at 560 sessions, 513 (6.84 µs) in an image built with 512. The merge releases no message until both sweeps end and the core's copy of R has settled (31 core cycles after the core reset), and histogram register accesses wait.
   * - 8. Book clears
     - the core reset's fall
     - Each book engine starts a clear of its SRAM at its first slot end: 524,288 words, about 7 ms. Meanwhile ``STATUS`` shows the side clearing (bits 9:8) and not valid (bits 3:2), and its orders report ``NOT_VALID``. After the clear the side is valid and incomplete (bits 5:4) until you confirm it (``BOOK_COMMAND`` ``CONFIRM``).
   * - 9. Time base
     - the stamp domain's release
     - R and the offset start from zero and the time status is unlocked. First lock needs the 10 MHz reference, a PPS edge and discipline enabled, and takes effect 256 ticks after that edge (``STATUS`` bit 0, ``TIME_LOCKED`` event).

Nothing waits for the taps, the time base or the book clears. Messages are released as soon as the core sweeps end, and orders report ``NOT_VALID`` until their side's clear ends.

A low pulse on ``reset_n`` that the oscillator samples (at least one oscillator cycle, 40 ns) gives the PHYs the full 20 ms reset after the device reset it causes, however short the pulse. At power-up the board's resistors hold ``phy_reset_n`` low through configuration (see :doc:`pins`), and the stretch then adds its 20 ms after the device reset falls.

What a reset of one domain does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - While in reset
     - After the reset ends
   * - device
     - Everything is held. Every output is inactive (see the port table).
     - R and the offset start from zero. FIFO pointers are cleared. The core sweeps and the book clears run as in steps 7 and 8 of the power-up order, so no acknowledgement after the reset can match an order from before it, and the books are incomplete until confirmed. A clear that the reset cut off reports no ``CLEAR_DONE``, and each clear after the reset reports one with bit 1 set (see Book effect in :doc:`interface`).
   * - tap receive ``i``
     - The frame in progress is discarded and nothing is written to the tap FIFO. Its write pointer is kept. The core keeps draining what the FIFO holds, declares the tap down within 1 µs and leaves it out of the watermark. When the reset comes from a stopped receive clock, a frame that had ended but whose message was not yet written is dropped and counted as ``stop_drops`` (see Liveness in :doc:`core`).
     - The tap rejoins through the two-step readmission after the hold time (20.5 µs). The receiver starts at the next start delimiter after it is enabled, so no record is late.
   * - stamp
     - R and the offset keep counting, because every stamp in flight depends on them. The discipline loop restarts its measurements. The batch being filled is discarded and its records are counted as lost. The core counts every record it would have written as lost, by type. The export transmitter sends nothing. A frame on the wire is cut unless its last byte has already entered the output cells, on which edge the transmitter releases it. A cut batch is counted as lost, and a response whose frame is cut is sent again after the reset.
     - The transmitter starts with a new batch whose first record is a loss record with cause bit 1. The time status is ``HOLDOVER`` until both references have been seen for a full PPS second, unless the loop never locked.
   * - core
     - The merge pops nothing, and a head stays in its FIFO until it is released, so the tap FIFOs keep every queued message. The receivers stay enabled and keep writing. The in-flight table, the release point, the gateway and book counters, the ``late`` count of every tap and the record stage's pipeline are cleared. The event queue, the fold counts and the event copy of R with its synchronizer are kept, and events raised during the reset are queued with the copy's count (see Loss record in :doc:`interface`). The messages that the merge had released and the core had not finished when the reset asserted are cut off, at most four (five while a record waits behind a loss record), and counted. Each has written its window entry and session state only if it had passed the session stage's write (see Loss record in :doc:`interface`). The record stage keeps its loss counts. The SRAM ports are idle. Block RAM contents (session windows, session state, histograms, band bases) are kept, and so is the admission state of every tap.
     - The first record is a loss record with cause bit 2 when the reset cut off a message. An acknowledgement still matches its order from before the reset, because the windows are kept. Both books are cleared (7 ms) and become incomplete. A clear or confirm that the reset cut off reports no ``CLEAR_DONE``, and each clear after the reset reports one with bit 1 set. Messages are released from the FIFOs in stamp order, and the release point starts again from the first of them.
   * - management
     - Register requests wait in the request FIFO. An operation in progress is abandoned without an answer. The flash chip select and ``reboot_n`` are inactive and MDIO is idle.
     - Every management register holds its reset value, which is then published again to the other domains. A request taken during the reset is carried out after it and answered from the reset values of the addresses.
   * - export receive
     - Received frames are discarded and counted. The export link state holds its last value, so records are not counted as lost for a receiver reset alone.
     - Frames are accepted from the next start delimiter.

.. list-table:: Ports while the logic behind them is in reset
   :header-rows: 1

   * - Ports
     - Behind them
     - In reset
   * - ``tap_rxc``, ``tap_rxctl``, ``tap_rxd``
     - tap receive domain
     - ignored
   * - ``bid_sram_*``, ``ask_sram_*``
     - core
     - chip enable high, data bus released, clock running
   * - ``exp_txc``, ``exp_txctl``, ``exp_txd``
     - stamp
     - TX_CTL low (idle), TXC running
   * - ``exp_rxc``, ``exp_rxctl``, ``exp_rxd``
     - export receive
     - ignored
   * - ``flash_cs_n``, ``flash_mosi``, ``reboot_n``, ``mdc``, ``mdio``, ``led_n``
     - management
     - chip select high, ``reboot_n`` high, MDC low, MDIO released, LEDs off
   * - ``phy_reset_n``
     - device
     - low while the device reset is held and for ``PHY_RESET_CYCLES`` oscillator cycles after it, or for that long after a ``PHY_CONTROL`` write, high otherwise
   * - ``ref_10mhz``, ``pps_in``
     - stamp
     - sampled, not used

Asynchronous assertions
~~~~~~~~~~~~~~~~~~~~~~~

A reset or flag that asserts asynchronously can meet a clock edge of a domain whose clock runs. Each flop that it reaches may then take the edge or the assertion, and a flop that samples their outputs on that edge may go metastable. The design therefore lets such an assertion reach only flops whose outcome either way leaves a consistent state, and keeps every write enable, pointer and multi-bit register one flop away from it. A flop that may have gone metastable is read only on the next edge of its own clock or through a synchronizer.

.. list-table:: Assertions into domains whose clock may be running
   :header-rows: 1

   * - Assertion
     - Flops it reaches
     - Why a race at any instant is harmless
   * - stop flag (``liveness_unit.stopped``, core) into tap receive domain i
     - ``stop_crossing`` (two flops, set together), whose output ``stop_freeze`` reaches the load of the FIFO's published pointer ``message_fifo.wr_ptr_gray`` and the first flop of ``message_fifo.freeze_sync``
     - The published pointer's next value differs from its present one in one bit, and the word that it covers is written on the same edge whatever the flag does. A race therefore publishes the message or leaves it out, and nothing else changes. The core takes the pointer only after two equal samples on consecutive core edges, so a bit that settles late cannot show it a pointer that moves forward and back. The refusal of later writes, the withdrawal of an unpublished word and the ``frames`` and ``stop_drops`` counts follow from ``freeze_sync``, two receive cycles later, and from the pointer one cycle later.
   * - receive reset ``rx_rst[i]`` (``clocks.rx_domain[i].rx_sync``, from the oscillator hold, the ``DOMAIN_RESET`` hold and the core's ``rx_reset_request``)
     - ``armed``, ``link_state``, ``speed_state``, the two flops of ``enable_crossing`` and the first flop of ``message_fifo.wr_rst_sync``. The core domain samples it as a level in ``status_crossing``.
     - ``armed`` decides whether a frame that ends is judged. It is read only by ``closing`` and by the oversize event, single flops whose outputs are used a cycle later, so a frame that ends on the edge of the reset is judged or not, with its fields, checks and stamp all from flops that the reset does not touch. The frame state itself is reset only by the device reset. The link, speed and enable flops are independent levels. The FIFO holds its write port from a third flop after ``wr_rst_sync``, so a write decided on the edge of the reset still lands and no write enable sees the reset itself. The hold ends three receive cycles after the reset does, when no write can be pending, because ``armed`` stays clear until the next start delimiter after the receiver is enabled again.
   * - core reset ``core_rst`` and its copies ``core_rst_records`` and ``core_rst_record_fifo``
     - every core flop with one of them as its reset, and ``message_fifo.rd_rst_sync`` of each tap
     - A ``DOMAIN_RESET`` request asserts it on a core clock edge (see above), so it never races a core edge. Only the device reset asserts it asynchronously, together with every other reset.
   * - device reset (``device_hold``, oscillator)
     - every domain, through ``reset_sync``, ``domain_reset`` and ``cdc_reset``
     - It resets every register that a domain reset keeps, and both pointer sets of every FIFO, and holds them for two cycles after it falls, so whatever a race leaves in a register with a reset is overwritten. A register without a reset keeps an old value through any device reset, whether a race meets it or not, so nothing may use it after the reset before it is loaded again.
   * - stamp, management and export receive domain resets from ``DOMAIN_RESET``
     - every flop of the domain with that reset
     - The request passes two flops of the domain (``clocks.stamp_reset``, ``clocks.mgmt_reset``, ``clocks.exp_reset``) and the reset asserts from a third, on a clock edge, as the core reset does. The registers that a domain keeps through its reset and loads from flops it clears (in the stamp domain the time base's offset, step and rate registers and its latch of R at a holdover change, the batcher's batch state and the batch counters, and the count of responses that the transmitter has sent or dropped; in the management domain the read pointer of the register request FIFO and the write pointers of the response FIFO; in the export receive domain the write pointer of the request FIFO and the dropped-frame counters) therefore see either the state before the reset or the cleared state on one edge, never a mixture.
   * - loss of the LRC lock into export receive
     - every export receive flop with ``exp_rx_rst``, ``device_rst_exp_rx`` or ``exp_link_rst``, among them the export link state, the request FIFO's ``publish`` flop, the dropped-frame counters and the destination side of the handshake that carries them; not the request FIFO's write pointer ``write_gray``, its read-pointer synchronizer or the published addresses (``exp_config`` destination), which only ``device_rst_exp_only`` clears
     - It asserts the three resets at once, because the PLL's output can no longer be trusted to clock a synchronizer. Every register that they reach is cleared with the flops that load it, among them the dropped-frame counters and their enables, the frame state and the commit, except the address comparisons, the request FIFO's slot writes and its write pointer (see Registers loaded across a reset). The request FIFO writes a slot's flags on the edge after the commit and publishes the slot from ``publish`` on the next edge, and keeps its write pointer in Gray code only, so a lock loss that meets the first edge clears ``publish`` before the second, and one that meets the second edge leaves the pointer's one changing bit old or new over a slot that is already whole. The write pointer keeps its place, so the management side never sees it move back and answer old slots again, as it did while the lock loss cleared the write pointer and not the read pointer. The published addresses keep their values, so a frame judged right after the lock returns is judged against the configured addresses. The dropped-frame counts read zero after a lock loss. The register path's unit testbench asserts both resets at 33 instants, 1 ns apart, over four cycles from a request's judgement: each request is answered once or not at all, and the next request shows its write only when it was answered (9 answered, 24 dropped). RTL simulation shows the order of the edges, not a metastable flop.
   * - export PHY reset (``phy_resets.held[8]``, oscillator) into export receive
     - ``clocks.link_reset_sync`` (two flops, set together), whose output ``exp_link_rst`` clears the export link state ``exp_link_up``
     - The link state is a single flop that no export receive register loads from. The stamp and management domains read it through their own synchronizers, so a race delays the link's fall by a cycle at most.

Reset reach check
~~~~~~~~~~~~~~~~~

``scripts/reset_reach.py`` traces these reaches again whenever you run ``make reset-reach``, which ``make test-flow`` runs too. It reads the design as Yosys elaborates it before mapping (``scripts/reset_reach.tcl``: ``read_verilog`` of ``rtl/*.v``, ``proc`` and ``flatten``, 16 sessions) and groups the asynchronous reset nets by what asserts them. A register of another clock, a pad or a PLL output asserts a net at any instant. A register of the net's own clock asserts it on an edge, as a ``DOMAIN_RESET`` hold does. For each assertion that it traces, the check lists every register of a clock that the assertion resets which the assertion does not clear but which loads from a flop that it clears, and every memory write enable or address so loaded. It names each register as Yosys keeps it after ``flatten``, with ``[i]`` for any tap.

The check fails when a register that it finds is missing from the tables below, when a row names a register or assertion that it no longer finds, when an assertion is missing from the first table, and when Yosys fails, the netlist cannot be read or a table cannot be parsed. It ends with a line such as ``3 resets traced, 14 registers loaded across a reset, all listed``. To see every register and synchronizer that it finds, with the flops that load each, run ``python3 scripts/reset_reach.py --json build/reset_reach/heifer_oga_top_16.json --clocks doc/clocks.rst --list`` after ``make reset-reach``.

Two kinds of assertion are not traced. The device reset asserts every reset net but the stop flags at once, at power-up, from ``reset_n`` and on a loss of the ULC lock, and holds every domain for two cycles after it falls. A register with a reset is then cleared whatever a race left in it, and a register without one keeps an old value through every device reset, raced or not, so tracing it would list every register without a reset. A ``DOMAIN_RESET`` hold asserts its reset on an edge of the domain's own clock, so it cannot race that clock. The registers that such a reset keeps are described under What a reset of one domain does.

.. list-table:: Reset nets by assertion
   :header-rows: 1

   * - Asserted by
     - Reset nets
     - Traced
   * - ``liveness_unit.stopped``
     - ``taps[i].receiver.clock_stopped``
     - yes
   * - ``clocks.domain_hold``, ``liveness_unit.rx_reset_request``
     - ``clocks.rx_domain[i].rx_sync.async_rst``, ``rx_rst[i]``
     - yes
   * - ``clocks.lrc_lock_sync``
     - ``clocks.device_exp_sync.async_rst``, ``clocks.exp_reset.async_rst``, ``clocks.link_reset_sync.async_rst``, ``device_rst_exp_rx``, ``exp_link_rst``, ``exp_rx_rst``
     - yes
   * - ``phy_resets.held``
     - ``clocks.link_reset_sync.async_rst``, ``exp_link_rst``
     - yes
   * - ``clocks.device_hold``
     - ``clocks.device_exp_sync.async_rst``, ``clocks.exp_reset.async_rst``, ``clocks.link_reset_sync.async_rst``, ``clocks.rx_domain[i].rx_sync.async_rst``, ``core_rst``, ``core_rst_records``, ``device_rst``, ``device_rst_core``, ``device_rst_exp_only``, ``device_rst_exp_rx``, ``device_rst_mgmt``, ``device_rst_stamp``, ``exp_link_rst``, ``exp_rx_rst``, ``mgmt_rst``, ``record_fifo_unit.read_pointer_rst``, ``record_fifo_unit.write_pointer_rst``, ``rx_rst[i]``, ``stamp_rst``, ``taps[i].receiver.device_rst_core``, ``taps[i].receiver.device_rst_rx``, ``taps[i].receiver.message_fifo.rd_ptr_rst``, ``taps[i].receiver.message_fifo.wr_ptr_rst``, ``time_base.loop_rst``
     - No, the device reset clears every register with a reset and holds every domain past its fall.
   * - ``clocks.core_hold_records`` on a clock edge
     - ``core_rst_records``
     - No, it asserts on a core clock edge.
   * - ``clocks.core_reset.hold`` on a clock edge
     - ``core_rst``
     - No, it asserts on a core clock edge.
   * - ``clocks.stamp_reset.hold`` on a clock edge
     - ``stamp_rst``, ``time_base.loop_rst``
     - No, it asserts on a stamp clock edge.
   * - ``clocks.mgmt_reset.hold`` on a clock edge
     - ``mgmt_rst``
     - No, it asserts on a management clock edge.
   * - ``clocks.exp_reset.hold`` on a clock edge
     - ``exp_rx_rst``
     - No, it asserts on an export receive clock edge.

.. list-table:: Registers loaded across a reset
   :header-rows: 1

   * - Asserted by
     - Register
     - Why a race is harmless
   * - ``liveness_unit.stopped``
     - ``taps[i].receiver.message_fifo.wr_ptr_gray``
     - Its next value differs from the present one in one bit, and the word that it covers is written on the same edge whatever the flag does, so a race publishes the message or leaves it out. The core takes the pointer only after two equal samples.
   * - ``liveness_unit.stopped``
     - ``taps[i].receiver.message_fifo.freeze_sync.stage_1``
     - It is the first flop of a synchronizer. The refusal of later writes and the ``frames`` and ``stop_drops`` counts follow from its second flop.
   * - ``clocks.domain_hold``, ``liveness_unit.rx_reset_request``
     - ``taps[i].receiver.closing``
     - It loads from ``armed`` and is read a cycle later, so a frame that ends on the edge of the reset is judged or not, with its fields, checks and stamp from flops that the reset does not touch.
   * - ``clocks.domain_hold``, ``liveness_unit.rx_reset_request``
     - ``taps[i].receiver.count_event``
     - Only its oversize bit loads from ``armed``, and it is counted a cycle later, so a frame that ends on the edge of the reset counts once or not at all.
   * - ``clocks.domain_hold``, ``liveness_unit.rx_reset_request``
     - ``taps[i].receiver.message_fifo.wr_rst_sync.stage_1``
     - It is the first flop of the synchronizer that samples the reset. The FIFO holds its write port from a third flop after it, so a write decided on the edge of the reset still lands.
   * - ``clocks.lrc_lock_sync``
     - ``export_receive.mac_match``
     - It compares the shift register with an address on every edge and is read only at a header byte of a frame, at least seven bytes after the frame state starts again, so a value that a race leaves is replaced first.
   * - ``clocks.lrc_lock_sync``
     - ``export_receive.broadcast_match``
     - It is loaded and read as ``mac_match`` is.
   * - ``clocks.lrc_lock_sync``
     - ``export_receive.ip_match``
     - It is loaded and read as ``mac_match`` is.
   * - ``clocks.lrc_lock_sync``
     - ``export_receive.port_match``
     - It is loaded and read as ``mac_match`` is.
   * - ``clocks.lrc_lock_sync``
     - ``export_receive.arp_fields_match``
     - It is loaded and read as ``mac_match`` is.
   * - ``clocks.lrc_lock_sync``
     - ``export_receive.request_fifo.slots`` write
     - The write lands in the slot at the write pointer, which the reset keeps and which is not yet published, so a partial word there is written again before the slot is published.
   * - ``clocks.lrc_lock_sync``
     - ``export_receive.request_fifo.slot_arp`` write
     - The commit writes the flags of the unpublished slot at the write pointer, and ``publish``, which the same reset clears, publishes it only on the next edge. Flags that a race leaves are written again by the next commit.
   * - ``clocks.lrc_lock_sync``
     - ``export_receive.request_fifo.slot_count`` write
     - It is written as ``slot_arp`` is.
   * - ``clocks.lrc_lock_sync``
     - ``export_receive.request_fifo.write_gray``
     - It loads from ``publish`` and changes in one bit, so a race leaves that bit old or new over a slot that is already whole. It keeps its place, so the management side never sees it move back.

The first flop of every level synchronizer is fed directly by a register of the source domain. The check also follows the input of every ``ASYNC_REG`` flop that is not fed by another ``ASYNC_REG`` flop of its own clock, and lists those whose data input is not driven straight by a register of another clock. They are the first flops of the reset synchronizers, which a constant releases, the lock and pad synchronizers, and the flops that sample their own domain's reset register for logic that runs through the reset. The ``STATUS`` inputs and the LED drivers are registered in their own domains first, at ``book_clear_busy``, ``book_move_busy``, ``taps_all_up``, ``time_holdover``, ``time_locked`` and ``time_valid`` in the top level, so none of them passes logic before its synchronizer.

.. list-table:: Synchronizers not fed by a register of another clock
   :header-rows: 1

   * - Register
     - Fed by
     - Reason
   * - ``clocks.device_core_sync.stages``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``clocks.device_exp_only_sync.stages``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``clocks.device_exp_sync.stages``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``clocks.device_mgmt_sync.stages``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``clocks.device_stamp_sync.stages``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``clocks.link_reset_sync.stages``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``clocks.rx_domain[i].rx_sync.stages``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``record_fifo_unit.read_pointer_reset.stage_1``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``record_fifo_unit.write_pointer_reset.stage_1``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``taps[i].receiver.core_device_reset.stage_1``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``taps[i].receiver.rx_device_reset.stage_1``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``taps[i].receiver.message_fifo.rd_ptr_reset.stage_1``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``taps[i].receiver.message_fifo.wr_ptr_reset.stage_1``
     - a constant
     - A reset synchronizer. Its reset sets it at once, and a constant releases it on the second clock edge.
   * - ``taps[i].receiver.stop_crossing.stage_1``
     - a constant
     - The stop flag sets it at once, and a constant releases it on the second receive clock edge.
   * - ``clocks.ulc_lock_sync``
     - ``clocks.ulc_pll.LOCK``
     - The PLL's lock output has no clock of its own.
   * - ``clocks.lrc_lock_sync``
     - ``clocks.lrc_pll.LOCK``
     - The PLL's lock output has no clock of its own.
   * - ``clocks.reset_n_sync``
     - ``reset_n``
     - The board reset pad, three oscillator flops.
   * - ``regs.mdio.input_sync.stage0``
     - ``mdio_pads[i].pad.O``
     - The MDIO pads, which the PHYs drive in step with MDC from the management domain.
   * - ``time_base.pad_crossing.stage_1``
     - ``pps_in``, ``ref_10mhz``
     - The PPS and 10 MHz pads, three flops.
   * - ``export_receive.request_fifo.abandon_sync.stage0``
     - ``clocks.mgmt_reset.hold``
     - It samples its own domain's reset register as a level, for logic that runs through the reset.
   * - ``export_transmit.run_sync.stage_1``
     - ``clocks.stamp_reset.hold``
     - It samples its own domain's reset register as a level, for logic that runs through the reset.
   * - ``liveness_unit.core_reset_level.stage_1``
     - ``clocks.core_reset.hold``
     - It samples its own domain's reset register as a level, for logic that runs through the reset.
   * - ``record_fifo_unit.core_reset_sync.stage_1``
     - ``clocks.core_hold_record_fifo``
     - It samples its own domain's reset register as a level, for logic that runs through the reset.
   * - ``record_fifo_unit.stamp_reset_sync.stage_1``
     - ``clocks.stamp_reset.hold``
     - It samples its own domain's reset register as a level, for logic that runs through the reset.
   * - ``regs.core_bridge.reset_seen.stage0``
     - ``clocks.core_reset.hold``
     - It samples its own domain's reset register as a level, for logic that runs through the reset.
   * - ``regs.response_fifo.abandon_sync.stage0``
     - ``clocks.mgmt_reset.hold``
     - It samples its own domain's reset register as a level, for logic that runs through the reset.
   * - ``regs.response_fifo.hold_sync.stage0``
     - ``clocks.stamp_reset.hold``
     - It samples its own domain's reset register as a level, for logic that runs through the reset.
   * - ``regs.stamp_bridge.reset_seen.stage0``
     - ``clocks.stamp_reset.hold``
     - It samples its own domain's reset register as a level, for logic that runs through the reset.
   * - ``taps[i].receiver.message_fifo.rd_rst_sync.stage_1``
     - ``clocks.core_reset.hold``
     - It samples its own domain's reset register as a level, for logic that runs through the reset.
   * - ``time_base.loop_reset_crossing.stage_1``
     - ``clocks.stamp_reset.hold``
     - It samples its own domain's reset register as a level, for logic that runs through the reset.

Clock crossings
---------------

Every signal that crosses between clock domains uses one of five methods: a two-flop synchronizer on a level, a Gray-coded count through two flops, a toggle handshake that carries a word only while it is stable, an asynchronous FIFO with Gray pointers, or a reset asserted asynchronously and released through two flops. Synchronizer flops carry the ``ASYNC_REG`` attribute.

.. list-table:: Crossing classes
   :header-rows: 1

   * - Class
     - Bound on the routed path
     - How it is checked
   * - Gray-coded count or FIFO pointer
     - skew between the bits and longest path each at most 7 ns
     - structure and bound by ``scripts/crossing_check.py`` on every routed run
   * - toggle handshake or FIFO word
     - the request's synchronizer stages times the destination period, less a source period unless the word loads with or before its request
     - structure and bound by the crossing check
   * - level through two flops
     - one destination period
     - structure and bound by the crossing check
   * - reset
     - a flop's release at most one destination period after that of the flop it loads from, the assertion acts at once
     - structure and bound by the crossing check
   * - pad sampled by an ordinary flop
     - none here, it belongs to the I/O budget
     - listed by the crossing check

Every bound is taken over the whole path from the source register's clock edge to the capturing pin, through any logic, and is derived under Crossing bounds below. A word held in a block RAM crosses inside the block, which has no routed path, so only the Gray pointers of the block RAM FIFOs are bounded.

Crossing check
~~~~~~~~~~~~~~

``scripts/crossing_check.py`` runs after every place and route (``scripts/pnr.sh``). It traces the routed netlist (``routed.json``) back from the data, clock enable and set/reset input of every flip-flop, through LUTs, carry cells and LUT RAM reads, to the flip-flops, block RAM outputs, pads and PLL lock outputs that feed it. Every input reached from another clock domain is a crossing, and the check assigns it to one method:

.. list-table::
   :header-rows: 1

   * - Method
     - Structure that the check requires
   * - level
     - The first flop carries ``ASYNC_REG``, its data input is driven straight from one flop of the source domain, and its output feeds another flop of its own domain.
   * - Gray
     - A level synchronizer whose source register's or synchronizer's name contains ``gray``.
   * - handshake
     - The capturing flop's enable, or its logic when it has no enable pin, depends on a synchronizer output that carries a signal from the word's source domain, directly or through at most two registers of the capturing domain. Every source register of the word loads only under an enable. The words of the FIFOs built from registers or LUT RAM are checked the same way.
   * - reset
     - An asynchronous set or reset from another domain reaches only ``ASYNC_REG`` flops, or flops whose data comes straight from one of them under the same reset. A reset formed in LUTs must be listed in the table below.

For every crossing the check then adds up the path from each source in the other domain to the capturing pin, from nextpnr's own figures. ``scripts/pnr.sh`` reloads ``routed.json`` in a second nextpnr, as it does for the I/O budget, and has it write the routed design's SDF (``crossing_delays.sdf``) once ``scripts/crossing_sdf_nextpnr.py`` has found every net with a load routed, because nextpnr writes an estimate for an unrouted net. A path is the source's clock-to-output arc, every routed delay and every LUT, carry and LUT RAM read arc on the way, and the setup of the capturing pin, and the check keeps the worst path from each source. The routed delays in the SDF are the sums of the pip delays along each route, the figure that ``scripts/io_budget_nextpnr.py`` walks for the pads, and the two agree on every data pin of the flow checks' small design. The clock period of each domain is nextpnr's own constraint, read from the ``Max frequency`` lines of the run's log and taken 100 ppm shorter, which covers the clocks that follow a PHY.

Three figures do not come from nextpnr's arcs. nextpnr has no arc from a LUT RAM's write clock to its read output, so that launch is taken from the Trellis database (``SDPRAME`` WCK to F, 0.82 ns at speed grade 7). A pad or a PLL lock output has no launching edge, and its path starts at zero. nextpnr gives no setup figure on the M, DI and CE pins (0 in the database), so only LSR adds one (0.36 ns). The clock network is in no figure, as everywhere in nextpnr's analysis.

The check fails the run on a crossing that fits none of these methods, on a LUT in front of a synchronizer's first flop, on a single-flop synchronizer, on a handshake word from a register that loads on every cycle, and on an unlisted reset formed in LUTs. It fails on any bus whose worst path exceeds its bound, on a Gray bus whose paths differ by more than 7 ns, on a crossing with no complete path in the SDF (a routed delay or an arc missing), and on a handshake whose request chain cannot be traced or whose bound is not positive. It also fails when ``routed.json``, ``crossings.json``, the SDF, the log or the table below is missing or cannot be read, when a clock of a crossing has no period in the log, when a direct crossing has no routed delay in ``crossings.json``, and when ``crossings.json`` or the SDF is of another design. Each failing bus is printed on a line that begins with ``crossing_check: FAILED``. A pad sampled by an ordinary flop (the flash MISO) is listed as a pad input with its path and left to the I/O budget.

Each bus is keyed by the RTL name of the capturing register, which is taken from Yosys's name for the flop with its generated suffix and bit index removed, or from the register's wire (``hdlname``). A name that belongs to another module than the flop's always block, such as the port that a synchronizer's output feeds, is refused. When Yosys kept neither, the key is the instance and the source line of the always block (``regs.core_bridge.(rtl/reg_bridge.v:74)``), so such a key changes when lines are added above the block. Two runs of the same RTL list the same keys. The check writes ``crossings.md`` with one table a method, ``crossing_keys.txt`` with every key, and ``crossing_failures.txt`` with each failing bus and its reason. Each row of ``crossings.md`` gives the bus's worst path, its bound, the slack and the rule that the bound came from, beside the flop-to-flop route and skew of ``crossings.json``, and the file ends with the worst slack of each method.

To check a run that is already routed, for example one placed before these bounds, write its SDF and run the check on its files (here in ``build/pnr/s560_seed1``):

.. code-block:: sh

   run=build/pnr/s560_seed1
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $run/routed.json \
       --run scripts/crossing_sdf_nextpnr.py --sdf $run/crossing_delays.sdf
   python3 scripts/crossing_check.py $run/crossings.json --routed $run/routed.json --clocks doc/clocks.rst \
       --sdf $run/crossing_delays.sdf --log $run/nextpnr.log --markdown $run/crossings.md

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Method
   * - ``stamp_clk``
     - ``rx_clk[i]``
     - R[23:0]
     - Gray code, two flops
   * - ``stamp_clk``
     - ``core_clk``
     - R[47:0], for the core's copy and the event copy
     - Gray code, two flops, cleared only by the device reset
   * - ``stamp_clk``
     - ``core_clk``
     - offset, step history, status, the R of the last holdover change, time events (335 bits)
     - toggle handshake
   * - ``rx_clk[i]``
     - ``core_clk``
     - tap message FIFO write pointer
     - Gray code, two flops, taken when two samples agree
   * - ``core_clk``
     - ``rx_clk[i]``
     - tap message FIFO read pointer
     - Gray code, two flops
   * - ``rx_clk[i]``
     - ``core_clk``
     - clock activity, rx_clk ÷ 8
     - Gray code, two flops
   * - ``rx_clk[i]``
     - ``core_clk``
     - link, speed, in reset
     - two flops on a level
   * - ``rx_clk[i]``
     - ``core_clk``
     - frame counters
     - toggle handshake
   * - ``core_clk``
     - ``rx_clk[i]``
     - receiver enable
     - two flops on a level
   * - ``core_clk``
     - ``rx_clk[i]``
     - clock stopped, freezes the FIFO's published pointer
     - asynchronous set of one Gray pointer load and a synchronizer, released on the second receive clock edge (see Asynchronous assertions)
   * - ``core_clk``
     - ``rx_clk[i]``
     - receive reset while the clock is stopped
     - reset, from a core register
   * - ``core_clk``, ``stamp_clk``
     - ``stamp_clk``, ``core_clk``
     - record FIFO pointers
     - Gray code, two flops each way
   * - ``stamp_clk``
     - ``core_clk``
     - stamp domain in reset
     - two flops on a level
   * - ``exp_rx_clk``
     - ``mgmt_clk``
     - register request FIFO
     - Gray pointers, two flops each way
   * - ``exp_rx_clk``
     - ``stamp_clk``
     - export link state
     - two flops on a level
   * - ``mgmt_clk``
     - ``stamp_clk``
     - register response FIFO
     - Gray pointers, two flops each way
   * - ``stamp_clk``
     - ``mgmt_clk``
     - count of responses that the transmitter has sent or dropped
     - Gray code, two flops
   * - ``mgmt_clk``
     - ``stamp_clk``
     - transmitter stop before a reset of the export PHY
     - two flops on a level
   * - ``stamp_clk``
     - ``mgmt_clk``
     - transmitter stopped
     - two flops on a level
   * - ``mgmt_clk``
     - ``core_clk``, ``stamp_clk``
     - register access
     - toggle handshake each way
   * - ``mgmt_clk``
     - every other domain
     - configuration words
     - toggle handshake
   * - ``core_clk``
     - ``stamp_clk``
     - acknowledge of the time publication
     - two flops on a level
   * - ``core_clk``, ``stamp_clk``, ``exp_rx_clk``
     - ``mgmt_clk``
     - ``STATUS`` bits
     - two flops on a level
   * - ``core_clk``, ``stamp_clk``, ``exp_rx_clk``
     - ``mgmt_clk``
     - LED drivers
     - two flops on a level, each source registered in its own domain
   * - ``exp_rx_clk``
     - ``mgmt_clk``
     - dropped frame and request counters
     - toggle handshake
   * - pads
     - ``mgmt_clk``
     - MDIO input
     - two flops
   * - pads
     - ``stamp_clk``
     - PPS, 10 MHz
     - three flops
   * - ``mgmt_clk``
     - ``clk25``
     - domain reset requests
     - two flops on a level
   * - ``mgmt_clk``
     - ``clk25``
     - PHY reset requests
     - two flops on a level
   * - ``clk25``
     - ``mgmt_clk``
     - PHYs in reset, MDIO wait
     - two flops on a level
   * - ``clk25``
     - every domain
     - resets
     - reset
   * - ``clk25``
     - ``exp_rx_clk``
     - export PHY in reset, clears the export link state
     - reset
   * - ``clk25``
     - ``core_clk``
     - core hold of ``DOMAIN_RESET``
     - two flops, then the core reset flop

Crossing bounds
~~~~~~~~~~~~~~~

A handshake word must reach its capturing flop before the destination takes it, and the destination takes it only after the request has passed its synchronizer. Let the request toggle leave its source register on edge t\ :sub:`R`, and the word leave its own on edge t\ :sub:`W`, its last load before the request. The first synchronizer flop can take the new level on the first destination edge after the request arrives, which is no earlier than t\ :sub:`R`. The capturing flop's enable follows the n-th flop of the chain, counted from the first, so the word is taken n destination periods after that edge at the earliest. A first flop that misses the level, or resolves to the old one, delays the take by a period, which only adds margin. The word's path, setup included, must therefore be at most t\ :sub:`R` − t\ :sub:`W` + n × T\ :sub:`dst`:

* n × T\ :sub:`dst` when the word loads on the edge of its request or earlier,
* n × T\ :sub:`dst` − T\ :sub:`src` when the word may load a source cycle after its request.

The request's own path is left out of the bound. It is longer than the first flop's window and the clock skew between the two destination flops, so leaving it out is the safe side.

In the RTL every word loads on the edge of its request or before it. The table gives each handshake, the order of its loads, the chain length n and the rule that the check can show from the netlist, with the bound at the periods that the check uses, each 100 ppm under 8.00 ns for the stamp and export receive clocks, 13.33 ns for the core and 40.00 ns for the management clock.

.. list-table:: Handshake bounds
   :header-rows: 1

   * - Crossing
     - Loads in the RTL
     - n
     - Rule shown by the check
     - Bound (ns)
   * - frame counters (``cdc_handshake``), receive to core
     - ``hold`` and ``request`` on the same edge
     - 2
     - loads only with its request
     - 26.66
   * - time publication (``time_base``), stamp to core
     - ``pub_word`` and ``pub_toggle`` on the same edge
     - 2
     - loads only with its request
     - 26.66
   * - configuration words and dropped-frame counts (``regs_handshake``)
     - ``held`` once the acknowledge is back, ``request`` on the next edge
     - 2
     - loads only while its request is acknowledged
     - 16.00 (stamp, export receive), 26.66 (core), 79.99 (management)
   * - register access (``reg_bridge``), management to core and stamp
     - the access word on a start while idle, ``request`` on the next edge
     - 2
     - loads only while its request is acknowledged
     - 26.66, 16.00
   * - register answer (``reg_bridge``), core and stamp to management
     - the answer in ``T_ACTIVE``, ``acknowledge`` on the next edge
     - 2
     - none, less a source period
     - 66.66, 71.99
   * - register request FIFO flags (``slot_arp``, ``slot_count``), export receive to management
     - the flags at the commit, ``publish`` a cycle later, ``write_gray`` a cycle after that
     - 2
     - none, less a source period
     - 71.99
   * - register response FIFO lengths, management to stamp
     - a length on the edge that steps ``frames_gray``
     - 3
     - loads only with its request
     - 24.00

The check finds each rule in the netlist, so a new handshake in any file is bounded without a list of names. It takes the chain from the capturing flop's enable, as its classification does, and evaluates the LUTs in front of the word's load enable (its CE pin, or WRE for a LUT RAM) with every input unknown but the nets it forces. The word loads only with its request when that enable is 0 with the request's own enable forced to 0. It loads only while its request is acknowledged when the enable is 0 with the request and a synchronized acknowledge of the word's domain forced to differ. A word that shows neither gets the source period taken off, and one whose bound is then not positive fails. The register answer and the request FIFO's flags load a cycle or two ahead of their request, which the check cannot see because a state register decides the load, so they are held to the smaller bound. The response FIFO's capture reads the frame count through one more register (``frames_r``), which makes n 3.

A level must reach its first flop within one destination period. It is then taken on the first or second destination edge after it leaves its source, so the cycle counts that this document gives from a request to its effect hold, such as the core reset's two to three core cycles after the ``DOMAIN_RESET`` hold starts. A level from a pad or a PLL lock is counted from the pad or lock output.

A reset crossing is the asynchronous set or reset of a synchronizer flop, or of a flop that loads from one under the same reset. Its assertion acts at once and needs no bound, because every flop it reaches has a consistent outcome either way (see Asynchronous assertions). Its release may reach the first flop of a synchronizer at any instant, because that flop loads a constant or a level and the flop after it gives a metastable value a period to settle. The flop after it must not come out of reset later than one destination period after the first flop. The first flop takes its new value on the first edge after its own release, and the second flop sees that value from the next edge on, so a second release that arrives at that edge would meet a changed input and could leave the reset output metastable. The check therefore holds, for every flop whose data comes from a flop under the same reset, its release path with its recovery time, less the other flop's release path, to one destination period for each common source, and lists the first flop's path without a bound. The paths include the LUT of a listed glitch-free reset.

A Gray-coded bus must arrive with a skew of at most 7 ns between its bits for an 8 ns source period. Two bits that change on consecutive source edges then reach the destination at least 1 ns apart, which leaves room for the destination's clock skew and flop window. The check holds both the skew and the longest path of every Gray bus to 7 ns, including those with a slower source clock, where it is stricter than needed, and holds the flop-to-flop routes of ``crossings.json`` to the same figure.

Protocol checks
~~~~~~~~~~~~~~~

The crossing check proves the structure of each crossing in the routed design and bounds its paths, not its protocol. A handshake word that changes while it is captured, or a Gray count that skips a code, has the right structure and passes it. Every simulation therefore also checks the protocol, with the three modules of ``rtl/cdc_checks.v``, which the crossing modules instantiate at their end. A check that fires stops the simulation with ``$fatal`` and a message that begins with ``cdc:`` and names the instance, so a unit testbench ends without its result line and a top-level case exits non-zero. Synthesis defines ``SYNTHESIS`` (``read_verilog`` and ``read_slang`` both do), which leaves out the modules and their instances, and Verilator's line coverage leaves out their lines.

.. list-table:: Protocol checks
   :header-rows: 1

   * - Check
     - Rule
     - Not checked
   * - ``cdc_hold_check``
     - A handshake source keeps its word unchanged on every edge that follows a cycle in which its request toggle differs from the acknowledge it has synchronized.
     - during the source's reset and on the first edge after it
   * - ``cdc_take_check``
     - The destination takes a word only on a request level that the source made by a toggle after its last reset. A copy of the destination's two synchronizer flops carries a tag of each request level, and the level that a reset leaves has tag zero.
     - during the reset of either side
   * - ``cdc_gray_check``
     - A Gray-coded source register changes in at most one bit from one edge of its clock to the next.
     - during the register's own reset and on the first edge after it

A reset of either side may end a handshake before its acknowledgement, which the specification allows. A reset of the source clears its word and its request toggle, as a management reset does to the configuration words in mid-traffic, and the hold check starts again when the reset ends. A reset of the destination clears its acknowledge, and the source then sees the request as pending or answered through its own synchronizer, which is the view that the hold check follows. A take during the source's reset gets the reset word, which stays put until the reset ends, so it is allowed. A loss of the LRC lock does exactly this to the dropped-frame counts when their request is still in the management domain's synchronizer. A take after the reset has ended, on the level that the reset left or on a toggle from before the reset, fires. A reset takes a Gray source to zero in one cycle, as a ``reset_n`` pulse does to R, and the Gray check is reset by the same net as the register, so it does not see that step.

The table below goes through the crossing list above. Each check is named by its instance in the top level.

.. list-table:: Checks of each crossing
   :header-rows: 1

   * - Signal
     - Checks
   * - R[23:0] and R[47:0]
     - ``time_base.stamp24_check`` and ``time_base.raw_check`` (Gray)
   * - offset, step history, status, time events
     - ``time_base.publish_check`` (hold). The take is checked in ``time_conv`` itself, because the time base's reset is not visible there. A word whose valid bit (bit 334) is set may be taken only on the toggle level that the time base still drives and after a core cycle without change. The time base clears the word in its reset and publishes again on the edge the reset ends, so a stale toggle would take a word that has just been loaded.
   * - tap message FIFO pointers
     - ``taps[i].receiver.message_fifo.wr_ptr_check`` and ``pop_ptr_check`` (Gray)
   * - clock activity
     - ``taps[i].receiver.clock_gray_check`` (Gray)
   * - frame counters
     - ``taps[i].receiver.counter_crossing.hold_check`` and ``take_check``
   * - record FIFO pointers
     - ``record_fifo_unit.write_check`` and ``read_check`` (Gray)
   * - register request FIFO
     - ``export_receive.request_fifo.write_check`` and ``read_check`` (Gray)
   * - register response FIFO
     - ``regs.response_fifo.frames_check``, ``fetched_check`` and ``gone_check`` (Gray)
   * - register access
     - ``regs.core_bridge`` and ``regs.stamp_bridge``, each with ``access_hold_check`` and ``access_take_check`` for the access word and ``answer_hold_check`` and ``answer_take_check`` for the answer. The answer is pending from its acknowledge toggle until the next request reaches the target domain.
   * - configuration words
     - ``regs.exp_config``, ``regs.stamp_config`` and ``regs.core_config``, each with ``hold_check`` and ``take_check``
   * - dropped frame and request counters
     - ``export_receive.drop_counts.hold_check`` and ``take_check``

The other crossings have no protocol check, for the reasons below.

* A level through two flops (link, speed and in-reset states, the receiver enable, the stamp domain in reset, the export link state, the transmitter's stop and its report, ``STATUS`` bits and LED drivers) carries no word. Each bit is used on its own, and a change shorter than two destination cycles may be lost, which only delays a status.
* The acknowledge of the time publication is the return toggle of that handshake, so the hold check of the published word follows it.
* The ``DOMAIN_RESET`` and ``PHY_CONTROL`` request levels are held by the register bus for 16 management cycles, longer than the two oscillator flops that take them. The top-level testbench checks that each such write resets every domain it names exactly once (see :doc:`verification`), and no protocol check is added.
* A reset is asserted asynchronously and released through two flops. What its assertion may race is listed under Asynchronous assertions and traced by the reset reach check.
* The clock stop flag is an asynchronous set, listed under Asynchronous assertions. The Gray check of the write pointer that it freezes still applies.
* The pads (MDIO input, PPS, 10 MHz) have no source clock in the design.
* A FIFO word is written before its pointer is published and is read only after the pointer has passed it. Its protection is the Gray pointer, which is checked, and the full flag, which the FIFO unit testbenches exercise. No separate check is made of the word.

``tb/unit/cdc/run.sh`` shows three checks fire. It plants a fault in a copy of one crossing module, runs the tap unit's testbench on it, and passes only when the named check stops the simulation. The planted faults are a handshake source that loads a new word while its request is pending (``handshake.hold_check``), a tap FIFO write pointer that skips a code on every write (``dut.wr_ptr_check``), and a handshake source whose reset sets the request instead of clearing it (``handshake.take_check``). The script first runs both testbenches on the RTL as it is, which no check may stop. With ``CDC_CHECKS=off`` it compiles the checks out, and then every fault goes uncaught and the script fails. The unit stage runs it, so ``make unit`` and ``make test`` do.

The gate-level run (``scripts/gate_smoke.sh``) has none of these checks. Synthesis leaves them out, and the flattened netlist keeps no module boundary to instantiate them at.

Glitch-free reset nets
~~~~~~~~~~~~~~~~~~~~~~

A reset that is asserted asynchronously must not glitch, so an asynchronous reset made in LUTs is allowed only when it is listed here. The crossing check reads this table, and ``[i]`` stands for any index. Some asynchronous reset inputs are formed in a LUT from registers of other domains. None of them can pulse high unless one of its inputs does: each is an OR of registers, or of their inverses, so its output is low only while every input is at its inactive value, and it stays low as long as no register changes. Each register changes at most once on each edge of its own clock, so a high output always lasts at least as long as a register holds it. A low pulse while the reset is held lets at most one edge shift a zero into the first flop of the synchronizer, and the next assertion sets both flops again, so it cannot release the reset.

.. list-table:: Glitch-free reset nets
   :header-rows: 1

   * - Reset net
     - Inputs
     - Reason
   * - ``clocks.rx_domain[i].rx_sync.async_rst``
     - ``device_hold`` and ``domain_hold[4 + i]`` (oscillator), ``rx_reset_request[i]`` (core)
     - OR of three registers
   * - ``clocks.exp_reset.async_rst``
     - ``device_hold``, ``lrc_lock_sync[1]`` inverted (oscillator)
     - OR of a register and the inverse of another
   * - ``clocks.device_exp_sync.async_rst``
     - ``device_hold``, ``lrc_lock_sync[1]`` inverted (oscillator)
     - OR of a register and the inverse of another
   * - ``clocks.link_reset_sync.async_rst``
     - ``device_hold``, ``lrc_lock_sync[1]`` inverted, ``phy_resets.held[8]`` (oscillator)
     - OR of two registers and the inverse of a third
   * - ``time_base.loop_rst``
     - ``device_rst_stamp``, ``stamp_rst`` (stamp)
     - OR of the outputs of two reset synchronizers of the stamp domain
   * - ``taps[i].receiver.clock_stopped``
     - ``liveness_unit.stopped[i]`` (core)
     - one register through two inverters, which synthesis removes

Routed figures
~~~~~~~~~~~~~~

The figures below come from a place and route of commit 58b846a at 560 sessions, seed 1, which meets every clock (core_clk 90.97 MHz), checked with the bounds of this section as of commit 0854c15. To update them, take the row with the least slack from each table of the new run's ``crossings.md``. The check finds 215 buses, with the same keys as the structure check before it, and none fails. 383 of the 3,205 handshake bits are captured through logic, and each has its path. The SDF step took 34 s and the check 10 s.

.. list-table:: Crossings of commit 58b846a, seed 1
   :header-rows: 1

   * - Class
     - Buses
     - Longest path (ns)
     - Bus with the least slack
     - Its bound (ns)
     - Slack (ns)
   * - level
     - 65
     - 5.38
     - ``time_base.pad_crossing.stage_1`` (PPS and 10 MHz pads)
     - 8.00
     - 3.09
   * - Gray
     - 39
     - 3.77
     - ``taps[4].receiver.stamp_crossing.stage_1`` (R[23:0])
     - 7.00
     - 3.23
   * - handshake
     - 34
     - 3.49
     - ``regs.exp_config`` (export configuration word)
     - 16.00
     - 13.93
   * - reset
     - 76, of which 35 first flops without a bound
     - 7.51
     - ``clocks.rx_domain[7].rx_sync``, second flop
     - 8.00
     - 5.83
   * - pad input
     - 1
     - 3.52
     - ``regs.flash.receive`` (flash MISO), left to the I/O budget
     - none
     - none

The worst skew between the paths of a Gray bus is 1.69 ns (``time_conv.raw_crossing``, R[47:0] into the core). The longest reset path, 7.51 ns, is the receive reset of tap 7, formed in a LUT from the oscillator's and the core's registers across the die, and its second flop is released, with its recovery time, 2.17 ns after its first.

Before commit 2051934 the check bounded only the Gray buses and listed the other routes. On the release run of 1.1 it found 209 buses on every seed and none failing, with a worst Gray skew of 1.66 ns, and on run 20 215 buses with a worst Gray skew of 1.53 ns.

Configuration
-------------

The configuration flash holds a primary image and a golden image laid out for the device's dual boot, as described in Lattice's technical note on the dual boot and multiple boot feature of the ECP5 family (its ECP5 dual boot section). At power-up, and whenever PROGRAMN is pulsed, the device loads the primary image from address 0x000000. When that image fails to load, the device reads the jump record in the last page of the flash and loads the golden image from the address it gives.

.. list-table:: Flash layout (128 Mbit flash)
   :header-rows: 1

   * - Addresses
     - Contents
   * - 0x000000 to 0x7FFFFF
     - primary image: one page of 0xFF, then the bitstream
   * - 0x800000 to 0xFFFEFF
     - golden image: one page of 0xFF, then the bitstream (write-protected)
   * - 0xFFFF00 to 0xFFFFFF
     - jump record to 0x800000 (write-protected)

The golden boundary is 0x800000, half the flash. An uncompressed LFE5U-85F bitstream is 1,927,725 bytes, so each half holds one image with room to spare. The board sets the flash's block protection over the upper half, and the flash programmer on the register bus refuses every program or erase at or above the boundary, a chip erase, a status register write and every 4-byte-address command (see :doc:`interface`). A failed update of the primary image therefore leaves the golden image, and the device comes back up on it.

``scripts/make_flash_image.py --primary P.bit --golden G.bit --output flash.bin`` writes the whole flash image. It fills the flash with 0xFF, places a page of 0xFF and the primary image at 0x000000, a page of 0xFF and the golden image at the golden address, and the jump record in the last page. The jump record is 16 dummy bytes, the preamble FF FF BD B3, a zero write to control register 0 (0x22), then JUMP (0x7E) with read opcode 0x03 and the 24-bit golden address. The script refuses files that are not bitstreams for the LFE5U-85F, a golden address off a 64 KB sector, and images that overlap each other or the jump record.

Writing ``REBOOT`` pulses ``reboot_n``, which is wired to PROGRAMN on the board, so the device reloads from the flash. The dual-boot fallback has not been tried on a board.
