Top-level verification
======================

The top-level testbench runs the whole design in Verilator and checks everything it sends out against a C++ reference model. It drives the eight taps from independent drifting clocks, models both book SRAMs cycle by cycle, receives the record batches and register answers on the export port, and sends register requests over the export receive port. The reference model is written from :doc:`interface` and :doc:`core` alone and knows nothing of the RTL.

Each case is a text file in ``tests/cases/top/``. The case runner turns it into frames, clock stops, link changes, resets and register requests, runs the simulation, and then replays the model in step with the records that came out. A case passes only when every record, event, register answer, counter, histogram bin and SRAM level agrees with the model, both SRAM models report no bus error, and the flash, MDIO and reboot checks find nothing wrong.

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

The testbench builds around ``rtl/heifer_oga_top.v``, with ``SESSIONS`` and ``CLEAR_SYMBOLS`` = 16. ``CLEAR_SYMBOLS`` shortens the power-up clear to 16 symbols and is the only shortcut the testbench takes, so every book case uses symbols 0 to 15, and symbols of 1,024 and above for ``NO_SYMBOL``. Two Verilator warnings are waived: ``PINMISSING`` for the unused PLL outputs and ``ZERODLY`` for the delays of the PLL cell model. While the top level does not exist, the script builds around ``tb/top/dut_stub.v``, which has its ports and does nothing, and every case fails.

The default run takes about 6 minutes on this machine with three jobs, build included. ``tap_fifo_overflow`` and ``histogram_clear`` take about 1.5 minutes each, every other case under 40 s. ``--long`` takes about 5 minutes.

Testbench parts
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/oga_model.cpp``
     - reference model: frame checks, session windows, classes and outcomes, book, band moves, histograms, counters, record layouts
   * - ``tb/top/tb_top.sv``
     - wrapper: the DUT, both SRAM models, the flash model, both MDIO buses with their pull-ups and PHY models, the reboot monitor, the export PLL steering and the reset observation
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
   * - ``tb/top/peripherals.cpp``
     - SRAM bit flips and the end-of-case checks of the flash, MDIO, reboot and export clock models
   * - ``tb/top/selftest.cpp``, ``tb/top/sram_selftest.sv``
     - self-tests of the checkers on known good and bad inputs

Stimulus
--------

Clocks
~~~~~~

The board oscillator runs at exactly 25 MHz and the 10 MHz reference is driven all the time. No PPS is driven, so the time base never locks within a case, and every record carries time status ``UNLOCKED`` with T equal to R. ``reset_n`` is released after 1 µs.

Each tap's receive clock runs at 125 MHz with its own offset between −90 and +90 ppm and its own phase, drawn from the case's seed unless the case sets them. RXD and RX_CTL change a quarter period before each clock edge: the rising edge carries the low nibble and RX_DV, the falling edge the high nibble and RX_DV xor RX_ER. Between frames the taps send the in-band status for link up, 1000 Mb/s and full duplex, with RX_DV and RX_ER low. A clock stop holds RXC low and drops the frame in progress.

The export receive clock runs at 125 MHz with an offset between −100 and +100 ppm and a phase drawn from the case's seed, unless the case sets them with ``export clock``. The PLL cell model on that path measures its input period once and then runs free, so on its own its output would slide through the capture window of a drifting input. ``tb_top`` therefore sets the model's half period every half cycle once it has locked, so that its rising edges stay within 2 ps of those of its input, as the device's PLL keeps them. It counts the rising edges that stray further, and a case fails when any does or when the steering ran for less than 90% of the case. Between frames the export port sends the in-band status for link up, or link down during an ``export link`` outage.

The export monitor samples TXD and TX_CTL a quarter period after each TXC edge, as the PHY does with its own delay, and measures the TXC period, which is the stamp clock period.

Frame placement
~~~~~~~~~~~~~~~

Frames are placed on their tap's clock cycle by cycle with at least the 12-byte gap. Two rules keep the expected merge order and the histograms exact despite the synchronizer phase:

* Start delimiters on different taps are at least 5 ticks (40 ns) apart, so that their stamps differ by at least 4. The one exception is the ``equal_stamps`` case.
* The first acknowledgement of an order is moved by whole receive cycles until its latency is at least 3 ticks from a histogram bin edge.

A frame that would have to move is started one receive cycle later, which delays the following frames of that tap. At line rate this drops the message rate by about 0.5%.

A ``stream`` line may shorten the preamble and the gap. The specification allows any number of preamble bytes and sets no gap at the tap, so a stream with the start delimiter alone and a one-byte gap carries 66-byte frames at 1.894 M messages a second, which is how the tap FIFO overflow is reached.

Register client
~~~~~~~~~~~~~~~

The client sends one request at a time, from 192.168.1.1 port 40,000 to the appliance's reset addresses, and waits for its answer for up to 3 ms. A request that must be dropped waits 20 µs. A command refused with ``BUSY`` (a clear, a confirm or a band move) is sent again 5 µs later unless the case says ``once``. A level read is repeated until ``LEVEL_STATUS`` reports the read done, and a ``flash wait`` status read every 5 µs while the flash reports a write in progress, ahead of the requests queued behind it.

The flash commands of a case are written as ``FLASH_DATA`` operations, at most 32 to a request. Every byte but the last of a chip-select period is written with bit 8 set, each byte to be received is a dummy write followed by a ``FLASH_DATA`` read, and a program, erase or ``send`` ends with a ``FLASH_STATUS`` read that expects bit 0 set only when the case marks the command ``refused``.

Resets and the first cycle after them
-------------------------------------

``tb_top`` observes the domain resets inside the top level (``device_rst``, ``core_rst``, ``stamp_rst``, ``mgmt_rst``, ``exp_rx_rst`` and ``rx_rst``) and passes their edges to the runner. An ``after reset`` line in a case places its access in the first cycle after the reset ends: a frame whose first preamble byte goes out in the first receive cycle, or a register request that starts in the first export receive cycle. A ``during reset`` line sends its access 2 µs after the reset asserts. These accesses go out at once, even while an earlier request waits for its answer, so a case keeps at most three of them outstanding around one reset, because the request FIFO holds two requests behind the one being answered and drops the next.

The DOMAIN_RESET register starts a reset 20 µs after the write. For a core reset, the ``quiet`` option keeps every start delimiter out of the window from 3 µs before the earliest possible assertion to just after the latest, which is known once the write's answer has arrived, so that no message is in the core's pipeline when the reset hits.

Checking
--------

Time base
~~~~~~~~~

The DUT stamps each frame with R at its start delimiter, and R starts at the device reset, so its absolute value cannot be known from outside. The comparator takes the time field of the first order record and the start delimiter time of its frame, and sets R = floor(t / P) + offset, where P is the measured TXC period. Every other stamp is then predicted from its frame's start delimiter time. The time field of every record must match its prediction within ±2 ticks (the synchronizer phase), and every other bit must match exactly. Event record times must fall into the window their cause allows. A ``TIME_LOW`` read must lie between R at the end of the request and R at its answer, and a ``RAW_LOW`` read must equal the R latched by the last ``TIME_LOW`` read.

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
     - ``TAP_DOWN`` with bit 0 (bit 3 allowed) from t + 0.5 µs to t + 2.5 µs, ``TAP_UP`` from t' + 19 µs to t' + 35 µs
   * - link down at t, up at t'
     - ``TAP_DOWN`` with bit 1 (bit 2 allowed) from t to t + 2.5 µs, ``TAP_UP`` from t' + 19 µs to t' + 35 µs
   * - receive domain reset from t to t', outside a clock stop, a link outage or a disable through ``CONTROL``
     - ``TAP_DOWN`` with bit 3 (bits 1 and 2 allowed) from t to t + 2.5 µs, ``TAP_UP`` from t' + 19 µs to t' + 35 µs
   * - core reset from t to t'
     - ``CLEAR_DONE`` for both sides from t' + 50 µs to t' + 300 µs, any ``TAP_DOWN`` or ``TAP_UP`` up to t' + 40 µs
   * - clear or confirm accepted
     - ``CLEAR_DONE`` with bit 0 set for a confirm, up to 300 µs after the answer
   * - move accepted
     - ``BAND_MOVED`` up to 3 ms after the answer
   * - tap disabled or enabled in ``CONTROL``
     - ``TAP_DOWN`` with bit 4, or ``TAP_UP`` after the hold time
   * - band load mode left
     - ``BAND_LOADED`` and ``CLEAR_DONE``

A frame whose start delimiter falls inside a tap's outage, from the loss to the matched ``TAP_UP``, is not delivered. A frame that ends within 200 ns before the loss, or starts within 300 ns after the ``TAP_UP``, may be delivered or not. Only orders may fall in such a window, and the comparator decides from the record stream whether each was received.

Losses
~~~~~~

Records may be missing only for messages stamped from 400 µs before a stamp-domain reset to 10 µs after it, or from 50 µs before an export link outage to 2 µs after it. The first record after the reset, or after the link returns, must then be a loss record with cause bit 1 (reset) or bit 0 (link), and its order, exception and event counts must equal the records missing. The loss record after an outage must give the loss as ended within 2 µs of the link's return, and no batch may start from 1 µs after the link goes down until it returns. An expected event whose window meets an outage and whose record never arrives is counted as a lost event. Only ``TAP_UP`` may be lost this way, because the other events change the model, and its tap's frames are then taken as readmitted at the latest time its window allows. Any other loss record, any summary record in a case without ``folding``, and any damaged export frame outside a stamp-domain reset is an error.

A register answer that becomes ready during an outage is dropped, so a request sent then is marked ``noanswer``. Such a request may or may not be counted in ``register requests answered``, which the counter check allows.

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

The model clears the bins when the ``HISTOGRAM_CLEAR`` request has been sent. The DUT clears one bin a slot afterwards, in an order the specification leaves open, so a first acknowledgement stamped from 3 µs before that time to 150 µs after the answer may be lost to the clear or survive it. A bin that such an acknowledgement reached is checked within the range that allows either, and every other bin exactly. ``check histograms all`` reads all 512 bins of every gateway.

Flash, MDIO, reboot and the export clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of every case the runner reads the counts of the flash model, both MDIO PHY models, the reboot monitor and the export PLL steering.

* The flash model must report no protocol or timing error, and no program or erase at or above the golden boundary, chip erase, status register write or command with a 4-byte address may have reached it. It executes such a command if one arrives, so that a read of the golden image shows the damage as well.
* Both PHY models must report no protocol or timing error.
* Each ``REBOOT`` write of 0x5EB00700 that was answered must have pulsed ``reboot_n`` low for 1 µs ± 40 ns, starting while its request was carried out, and no other pulse may occur.
* The export PLL steering must have run and kept every rising edge on its input.

Export frames
~~~~~~~~~~~~~

Every frame on the export port must have a correct preamble and start delimiter, no TX_ER, a good FCS, at least 64 bytes and a gap of at least 12 bytes. A batch must have the appliance's source addresses, the host's destination, IPv4 with no options, don't-fragment, TTL 64 and a good header checksum, UDP with checksum 0 and the record port at both ends, magic 0x4F47, version 1, a record count of 1 to 88 that matches its length, time status ``UNLOCKED``, and a sequence one more than the previous batch's (or 0 after a stamp-domain reset). No record may be older than 2 ms at its batch's header time. Register answers must echo the tag, the count and every address.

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
     - CRC, frame checks, classes, clamp, move, parity after a bit flip, batch fields, and that the comparator fails a wrong field, a missing, extra or reordered record, a stamp 3 ticks off, a missing event, a wrong SRAM level and an SRAM bus error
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
   * - ``long_line_rate``
     - all eight taps at line rate for 2 ms
     - every record, and prints the message rate and the order record rate on the export port, which must be about 11.9 M and 5.95 M a second
     - rates, long run
   * - ``long_band_moves_line_rate``
     - forty moves, each retried until accepted, while all eight taps run at line rate for 12.75 ms
     - every move done, no order lost
     - finding 16, long run

The first-lock step (finding 13) needs PPS edges a second apart and is not simulated here. ``tap_control`` fails: while a tap is disabled through ``CONTROL``, its ``TAP_STATUS`` reads 0x1E0E rather than 0x100E. Its down reason holds bits 1 to 4, although its ``TAP_DOWN`` event reported 0x10 and the same register shows link, speed and clock present and the receive domain out of reset.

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
