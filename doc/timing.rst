Timing closure
==============

Every clock is constrained from its source: the receive clocks and the oscillator by ``FREQUENCY`` lines in the LPF, the PLL outputs by nextpnr from the PLL settings. nextpnr analyses every path inside one clock, setup and hold, and you run it without ``--timing-allow-fail``, so a run that misses a clock ends in an error. Paths between clocks are not timed by nextpnr. They are all synchronized (see :doc:`clocks`), and the crossing check bounds every one of them from nextpnr's arcs and routed delays.

Each unit is placed and routed alone with ``--out-of-context`` and must reach about a third more than its clock, because the full device takes part of the margin back. The unit scripts under ``tb/unit`` check this.

.. list-table:: Out-of-context targets
   :header-rows: 1

   * - Clock
     - Target
     - Out-of-context floor
   * - tap receive, export receive, stamp
     - 125 MHz
     - 167 MHz
   * - core
     - 75 MHz
     - 100 MHz
   * - management
     - 25 MHz
     - 34 MHz

The full-size results of each run are recorded under ``runs/``.

Core
----

The core's closure came in steps that the runs recorded. The book engines' register slaves decode their address into registers a cycle ahead of their decision, and both register bridges register the units' answer and their waits, so an access answers one or two cycles later than before and the bridge declares no hit at a timer of 5. The time conversion finds the step boundaries after a stamp in a stage of its own and reads the rest of the published word a cycle later, so that one conversion never mixes two words, and the record stage asks for the current time in k = 2. Each tap FIFO's pop is formed from registers that the merge loads with its tournament result a cycle early (ready and the winner for each tap, and slot_end a cycle ahead), because the FIFO sits at the die's edge. The band move distance is registered, because the drain that uses it lasts at least two slots, and the liveness unit registers its pick of the eight taps' pending events before it forms the event. With these the core's worst paths stay within one unit (the book engines' in-flight match into their SRAM address, 11.02 to 11.74 ns, and the session window's flag word, 11.15 ns), and the least of the four seeds of ``runs/pnr-15-closure`` is 85.17 MHz.

In ``runs/pnr-19-pps-edge`` two kinds of core path were left. On seed 6 the core reset's hold flop sat beside the reset controller and routed 5.01 ns to the record FIFO's write hold, in a 13.60 ns path, and the core clock reached 73.51 MHz. The record stage and the record FIFO read the core reset as data, so each now takes its own copy of the hold flop, which nextpnr places among its loads (see Resets in :doc:`clocks`). Every other unit takes the core reset as a set or reset, or into the first flop of a synchronizer, so its route there ends the path. On the other seeds the worst core path ran from a book engine's move state or slot phase through its move and clear decisions into ``sram_addr`` (11.68 to 12.03 ns on seeds 5, 7 and 8, up to 9.49 ns of it routing). The engine now loads those decisions a cycle ahead (see SRAM timing in :doc:`core`), so each SRAM command is selected from registers, the slot phase and the session's next request. Out of context the engine with its SRAM cells reaches 120.13 MHz against 100 (``bash tb/unit/book/run_timing.sh``, commit a1a6af4, 117.41 MHz at b285c2e), and its worst path is now the move buffer's block RAM read into the write data.

The session unit grows with the session count, so ``tb/unit/session/timing.sh`` places and routes it alone at 560 and at 512 sessions, and the histograms beside it. Its worst path runs from a bank's registered entry through the sequence compare into the group hit register (8.26 ns at 560 sessions, 6.55 ns of it routing).

.. list-table:: Core out-of-context checks (``bash tb/unit/session/timing.sh``, commit 865bfa8)
   :header-rows: 1

   * - Unit
     - Floor
     - Result
   * - ``session_unit``, 560 sessions
     - core 100 MHz
     - 121.07 MHz, 5,895 LUTs, 5,278 flip-flops, 76 block RAMs
   * - ``session_unit``, 512 sessions
     - core 100 MHz
     - 120.90 MHz, 5,591 LUTs, 4,975 flip-flops, 67 block RAMs
   * - ``histogram``
     - core 100 MHz
     - 147.30 MHz, 491 LUTs, 297 flip-flops, 4 block RAMs

The tap receiver is checked alone by ``bash tb/unit/tap/impl.sh``, which synthesizes one ``tap_rx`` with its FIFO and places it out of context. With the stop freeze, the reader's two-sample filter and ``stop_drops`` (commit 2b864e6) it reaches 176.3 MHz on its receive clock against the 167 MHz floor and 183.1 MHz on the core clock against 100 MHz.

The record stage is placed alone by ``bash tb/unit/export_tx/pnr.sh record_stage`` and the time conversion by ``bash tb/unit/merge/timing.sh``. With the event stamps (commit 5f41681) the record stage reaches 109.21 MHz against 100 MHz (107.26 MHz at commit 25a6d1e, before them), with its worst path in the fold counts, and the time conversion 126.84 MHz against 75 MHz. The stage reads the event queue's head into a register before it extends the head's stamp, because the LUT RAM read and the extension in one cycle reached only 92.70 MHz.

Stamp domain
------------

A DP16KD block RAM read without its output register takes 5.05 ns from the clock edge to its data, which leaves little of a 6 ns period for routing. Every block RAM read in the stamp domain (the record FIFO, the batch buffers, the transmitter's response buffer and the register response FIFO) therefore passes the block RAM's output register, at the cost of one more cycle of read latency. Yosys does not map the output register, so ``rtl/registered_ram.v`` instantiates the DP16KD cells in its synthesis part, which Yosys reads because it defines ``SYNTHESIS`` itself. Simulation and lint read the behavioural part. The cells run as 1,024 × 18 or 2,048 × 9 only, because for the 36-bit mode Yosys's memory mapping and nextpnr's PDPW16KD conversion put the two data halves on opposite outputs. The record FIFO therefore takes eight block RAMs. The export unit tests compare both parts with an array, the cells through a DP16KD model written from Yosys's own port mapping, and check that each unit of the record path reads all its block RAMs through the output register.

The register path is pipelined as well, because register answers are not urgent. The time base registers an access with its address decoded in two halves, selects within each group of four registers into a register in the next cycle and answers in the third. The batcher answers its record counters in the same three steps. No register of either register slave then has more than three logic levels in front of it, which the time base and export unit tests check on the synthesized netlist with ``tb/unit/timebase/logic_depth.py``. The time base also prepares the offset one step either way in the cycle before it is needed. That is valid because a step is taken only at a boundary while locked, and then the offset last changed at the boundary before, and the time base testbench asserts it at every step. The register response FIFO reserves a place in a four-byte queue for every byte it fetches, so its fetch decision never waits for the transmitter, whose pop request comes from its own registers.

In the full device the stamp domain's logic spreads from the time base near the reference pads to the export pins, and its worst paths carried over 6 ns of routing. Four of them are started from registers: the 10 MHz edge leaves its synchronizer through a flip-flop (the frequency window counts cycles between edges, so the cycle cancels), the batch's frame fields are latched a cycle after the start decision rather than by it (a simulation check compares them with the batcher's outputs of the start cycle), the IP length is registered ahead of the header sum, and the batcher decodes the record kind from its kept copy of the record. In ``runs/pnr-16-stamp-paths`` the stamp clock reaches 145.75 to 155.71 MHz on seeds 1 to 3, against 125.58 to 139.14 MHz in the closure run, and in the release run (``runs/release-1.0``) 130.87 to 144.61 MHz on seeds 1 to 4, where its worst paths run into the batcher's loss capture and its buffer write data. The PPS edge is registered in the same way since the release run of 1.1, where on seed 5 its one route from the synchronizer beside the pad took 4.68 ns and the stamp clock reached 120.71 MHz. ``PPS_LAG`` takes back its cycle, so the captured R and T are unchanged and the edge is seen at P + 3 (see Time in :doc:`interface`). In ``runs/pnr-19-pps-edge`` the stamp clock reaches 132.61 to 153.87 MHz on seeds 1 to 8, and the time base carries no worst path on seven of them. On seed 6 the registered 10 MHz edge still sat beside its synchronizer at (90,50) and routed 3.48 ns to the frequency window at (49,33), in a 7.33 ns path. The registered PPS edge sat by the pads too, at (79,74) to (85,75) on six seeds. ``scripts/floorplan.py`` therefore places both edge flops, with the logic cell in front of each, in the middle of the time base (see Floorplan), so the one long route runs from the synchronizer into the edge's logic cell, where it has a full cycle.

.. list-table:: Stamp-domain out-of-context checks
   :header-rows: 1

   * - Unit
     - Script
     - Clocks and floors
   * - ``timebase``
     - ``tb/unit/timebase/timing.sh``
     - stamp 167 MHz (178.64 MHz at commit 59013b9, with the edge flops placed and the holdover R in the status word)
   * - ``record_fifo``
     - ``tb/unit/export_tx/pnr.sh``
     - stamp 167 MHz, core 100 MHz
   * - ``batcher``, ``export_tx``
     - ``tb/unit/export_tx/pnr.sh``
     - stamp 167 MHz (``batcher`` 192.60 MHz at commit 137e9cf, ``export_tx`` 186.92 MHz at commit 464de83)
   * - ``regs_response_fifo``, ``regs_handshake``
     - ``tb/unit/regs/run.sh``
     - read or destination side 167 MHz, management side 34 MHz
   * - ``regbus``
     - ``tb/unit/regs/run.sh``
     - stamp 167 MHz, core 100 MHz (216.87 and 247.34 MHz at commit 464de83, since ``reg_bridge`` registers the units' answer and its waits before it decides)

Floorplan
---------

Block RAMs sit in four rows of 52 at fixed columns, so the core cannot be confined to one part of the die, and the floorplan constrains only what the routed figures justify. ``scripts/floorplan.py`` runs before placement, and ``scripts/floorplan_figures.py`` measures every routed run: for each receive domain its bounding box and the share of its cells inside its side's strip, and for each core unit its box, centroid and distance to its pins. Each run's ``floorplan_figures.md`` holds the full tables, and the placement picture of each run carries its own legend.

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
     - Reason
   * - Taps 0 to 3: message FIFO block RAMs and receive-clock flip-flops
     - left strip, columns 0 to 22
     - the taps' pads are on the left edge, and holding the receive domain there keeps its FIFO write paths short and the core's routing free
   * - Taps 4 to 7: the same
     - right strip, columns 104 to 126
     - as for taps 0 to 3, on the right edge
   * - Book engines with their SRAM command and capture logic
     - none
     - every SRAM command, write data and read data register sits in an I/O cell (ODDRX1F and input registers, checked by ``scripts/io_cells_check.py``), so the pad timing does not depend on where the engine is placed, and the engine's path to its I/O cells is a full core cycle. The placer keeps each engine under its bank without a region
   * - Time base: the registered PPS and 10 MHz edges
     - columns 46 to 62, rows 37 to 55
     - the box holds the middle half of the time base's cells on each of the eight seeds of ``runs/pnr-19-pps-edge``. Left free, each edge flop follows its synchronizer to the reference pads and routes up to 3.5 ns to the loop
   * - Merge, session unit, histograms, record path, time base and conversion
     - none
     - they have no pins, and they gather from all eight taps and both engines
   * - Export unit
     - none
     - its transmit and receive registers sit in I/O cells, and its fabric paths are on the stamp and export receive clocks

The strips hold the tap FIFO block RAMs and the receive-clock flip-flops that load through their M input (``FLOORPLAN_TAP_FLOPS``, 2,024 on the left and 2,023 on the right). Constraining every cell of a tap placed twice and then stopped, because the packer clusters carry chains with their flops and with cells it creates itself, and a cluster whose cells are constrained unevenly has no legal place. Constraining the flip-flops alone packs. ``FLOORPLAN_BOOK_STAGES=1`` puts the register stages of the book engines beside them, which the registered address decode made unnecessary, and it is off.

The receive-clock flip-flops were left free for a while, and the runs show what that costs. Without them in the strips a tap keeps only 42% to 97% of its cells in its strip, 3,791 to 5,838 tap cells sit in the core's area (``runs/pnr-11-register-decode``), mostly its statistics counters and the counter crossing, which are pulled toward the register multiplexer, and a write-side flip-flop can follow them: in ``runs/pnr-14-pop-registers`` the right-hand receive clocks missed 125 MHz on three seeds through paths from the middle of the die to their FIFO block RAMs (119.23 MHz at the least). In the strips each tap keeps 91.7% to 98.9% of its cells (the twelfth and the closure run). The first run with the strips (``runs/pnr-12-tap-strips``) cost the core 5 to 12 MHz, through two core paths that gather from all eight taps: the tap FIFO pops, formed from the merge's slot phase, and the liveness unit's event pick. Both are now formed from registers, and the closure run has the strips and the core's largest margin.

The figures of the closure run, ``runs/pnr-15-closure`` (commit dc52315):

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - share of each tap's cells in its strip
     - 93.0% to 98.6%
     - 95.2% to 98.9%
     - 96.4% to 98.4%
     - 94.5% to 97.9%
   * - tap cells in the core's area (receive-clock flip-flops among them)
     - 376 (229)
     - 307 (183)
     - 290 (170)
     - 391 (234)
   * - core_clk, MHz
     - 89.70
     - 85.17
     - 90.74
     - 89.69
   * - lowest receive clock, MHz
     - 134.07
     - 143.78
     - 143.66
     - 148.26

The 560-session image of ``runs/pnr-18-560-sessions`` (commit 26dd835, eight seeds) keeps the same floorplan. The tap FIFO's stop freeze and the registered status sources add logic to each tap, and 287 to 575 tap cells sit in the core's area (117 to 262 of them receive-clock flip-flops), with 90.5% to 99.1% of each tap's cells in its strip. Every clock is met on all eight seeds: core_clk 80.64 to 94.85 MHz, the lowest receive clock 140.23 to 151.81 MHz, stamp_clk 131.67 to 151.17 MHz. Seed 1's core margin is the smallest of any recorded run, 7.5%, on a path from the book engines' hold arbitration to the bid engine's SRAM address register with 9.65 ns of its 12.40 ns in routing.

On seed 1 the middle 90% of the bid engine's cells lies in columns 59 to 83 and rows 8 to 24, under its bank at the top edge, and the ask engine's in columns 76 to 102 and rows 12 to 26, with the command registers a median of 7.5 and 10.5 tiles from their I/O cells. The merge spans the die between the strips (columns 9 to 116, rows 24 to 72), the session unit (columns 27 to 103) and the record path (columns 53 to 92) sit in the middle, and the export unit below them (rows 57 to 89) near its pins. The worst core path of every seed stays within one unit, so none of its routing is a hop between units.

Clock crossings
---------------

``scripts/crossing_report.py`` runs inside nextpnr after routing. It lists every net from a flip-flop in one clock to a flip-flop in another, with its routed delay, and every such path that passes through one LUT. ``scripts/crossing_check.py`` traces the routed netlist itself, classifies every crossing by its method and bounds its routed path (see Crossing check and Crossing bounds in :doc:`clocks`). The paths come from nextpnr's own arcs and routed delays: ``scripts/pnr.sh`` reloads ``routed.json`` in a second nextpnr, as for the I/O budgets below, and writes its SDF, and the check adds the source's clock-to-output arc, the routes and LUT arcs through any logic and the capturing pin's setup. A handshake word is held to its request's synchronizer stages times the destination period, less a source period unless the netlist shows that the word loads with or before its request, a level to one destination period, the release of a synchronizer's second flop to one destination period after its first, and a Gray bus to 7 ns of skew and path. The run fails on any path over its bound, on a crossing without a complete path and on an SDF, log or report that cannot be read. The second nextpnr and the check take under a minute on the full design, single thread (34 s and 10 s on seed 1 of commit 58b846a).

I/O budgets
-----------

nextpnr does not analyse a path from a pad to a register, so the I/O budgets are built outside its timing report. ``scripts/io_budget_nextpnr.py`` runs in a second nextpnr that reloads ``routed.json`` with ``--run`` and writes the routed delays of every interface pin to ``io_figures.json``. ``scripts/io_budget.py`` adds the device and external figures and writes ``io_budget.md``, with one table of figures and one margin for each check. ``scripts/pnr.sh`` runs both after every full-size run. An unmet margin is marked in ``io_budget.md`` and does not fail the run, because every margin rests on assumed figures, but a budget that cannot be built does. Reloading the routed design, rather than adding a second hook to the place and route, means that the same code rebuilds the budget of a recorded run from its files. It costs about 90 s and 2.7 GB.

Every figure is of one of four kinds:

* routed, the sum of nextpnr's pip delays from the driver to the pin in the routed design,
* database, from the Trellis timing database for speed grade 7, which holds the I/O buffers, the modes of the I/O logic and the slice paths,
* device, a pin-referenced figure of the ECP5 and ECP5-5G Family Data Sheet for speed grade 7, which includes the input and output buffers and the clock network,
* assumed, a part, board or standard figure with its source, or an assumption with no source.

A check that needs a device figure which has not been entered is undecided. It is marked unmet in ``io_budget.md`` and counted with the unmet checks, and its table row gives the value of the figure at which it would close. ``--device KEY=NS`` enters a figure for one run of the script, for example ``--device tx_aligned_dia=0.4``, and the script refuses an unknown key or a value that is not a number.

You should read the routed clock figures with three limits of nextpnr in mind. nextpnr binds the spine and branch wires of the primary clock network without pips, so a routed clock figure covers only the pips at each end, and the delay from a DCC to the clock pin of an I/O cell is an assumed 2.0 ns. The dedicated pips between a pad, its DELAYG and its I/O logic, and those of the clock entry, all carry 0.05 ns in nextpnr's model, so those routed figures are nominal. nextpnr's source gives every I/O logic cell a clock-to-output of 0.5 ns, a setup of 0.1 ns and a hold of 0 for its own analysis, and the budgets use the database figures instead.

Clock routing in the recorded runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full-size runs up to ``runs/pnr-10-560-sessions`` left five of the 13 clocks unrouted: ``core_clk``, ``stamp_clk``, ``mgmt_clk``, ``rx_clk[0]`` and ``rx_clk[1]`` have an empty ``ROUTING`` attribute in ``routed.json``, and those bitstreams have no clock connection to their loads. nextpnr's global router gives a clock that drives a block RAM or a PLL input only one of globals 0 to 7, leaves every further such clock without a message, and its timing report does not notice, because it times each clock without its network.

``scripts/pnr.sh`` now runs ``scripts/global_clocks.py`` after nextpnr's router. The hook routes each clock that is left on a free global, 8 to 12 in this design, from its DCC through the spine and tap buffers to every load, then runs nextpnr's routing step once more so that ``routed.json`` records those routes, and fails the run unless every load of every global is bound. ``scripts/io_cells_check.py --globals-only`` checks the same in ``routed.json``. ``bash scripts/test_flow_checks.sh`` runs both on ``tests/cases/flow/global_clocks_top.v``, in which twelve clocks each drive a block RAM and eleven flip-flops. With the hook all 12 clocks reach every load. Without it the check finds four clocks unrouted, and the hook's check alone (``GLOBAL_CLOCKS_CHECK_ONLY=1``) fails.


Figures
~~~~~~~

The figures come from the release run, ``runs/release-1.0`` (commit aeaae44), four seeds at 512 sessions and the 560-session image on seed 1. Each seed's ``io_figures.json`` was written by ``scripts/io_budget_nextpnr.py`` from the recorded ``routed.json`` during the run. The 560-session image's figures were written by the same script, unchanged since the release, from its recorded ``routed.json`` after the run. ``python3 scripts/io_budget.py 'Seed 1=...' ... '560 sessions=...' --rst`` at commit e7a75b8 wrote the tables of this section, and it reports 58 checks per run, of which 18 are undecided on every run for want of device figures and none is otherwise unmet.

The RGMII budgets assume the PHY configuration that :doc:`pins` gives. Where a device figure applies, the checks through the clock path follow as estimates on the assumed figures, and a further table lists each check with the other PHY setting. Neither is counted. Each table of checks through the clock path ends with the range of clock network delay over which all its margins hold.

The device figures are not in these tables because no public copy of the data sheet's External Switching Characteristics table could be found. The ECP5 and ECP5-5G High-Speed I/O Interface technical note, in its section on timing analysis for high-speed DDR interfaces, names the figures and their form: the aligned receive as the window after the clock edge at the pins (tDVA and tDVE, given in ns + ½ UI at the interface's highest speed), the centred receive as setup and hold (tSU and tHO), and the aligned transmit as the time by which the data may change before and after the forwarded clock (tDIB and tDIA). Its worked examples are for the X2 gearing on an edge clock at 400 MHz, not for the IDDRX1F and ODDRX1F cells on a primary clock that this design uses, so none of their values is taken.

.. list-table:: Assumed figures (ns)
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - DCC and primary clock network, DCC input to I/O cell clock
     - 2
     - assumption, no source; nextpnr and the Trellis database have no figure
   * - USRMCLK input to the configuration clock pin
     - 3
     - assumption, no source; USRMCLK is not timed by nextpnr
   * - DELAYG insertion delay at DEL_VALUE 0
     - 0
     - assumption, no source
   * - Skew between two outputs of one bank
     - 0.5
     - assumption, no source
   * - Skew of one primary clock between I/O cells of one edge
     - 0.1
     - assumption, no source
   * - Skew of one primary clock between an I/O cell and a slice
     - 0.3
     - assumption, no source
   * - Duty-cycle error of a PLL output at the I/O cells
     - 0.2
     - assumption, no source
   * - Static phase error of the PLL, CLKFB against CLKI
     - 0.2
     - assumption, no source
   * - Skew between two inputs of one bank, buffer and package
     - 0.2
     - assumption, no source
   * - DELAYG delay step
     - 0.025
     - assumption, no source
   * - Board trace, each way
     - 1
     - board figure, assumption
   * - SRAM clock against another SRAM line, trace mismatch
     - 0.2
     - board figure, assumption
   * - SRAM clock to data valid, tCO
     - 2.5
     - a 3.3 V pipelined no-turnaround 512K × 18 SRAM, typical figures, to be replaced from the chosen part
   * - SRAM data output hold, tDOH
     - 1.5
     - a 3.3 V pipelined no-turnaround 512K × 18 SRAM, typical figures, to be replaced from the chosen part
   * - SRAM input setup
     - 1
     - a 3.3 V pipelined no-turnaround 512K × 18 SRAM, typical figures, to be replaced from the chosen part
   * - SRAM input hold
     - 1
     - a 3.3 V pipelined no-turnaround 512K × 18 SRAM, typical figures, to be replaced from the chosen part
   * - SRAM clock to output driven, tCLZ, minimum
     - 1
     - a 3.3 V pipelined no-turnaround 512K × 18 SRAM, typical figures, to be replaced from the chosen part
   * - SRAM clock to output released, tCHZ, maximum
     - 3
     - a 3.3 V pipelined no-turnaround 512K × 18 SRAM, typical figures, to be replaced from the chosen part
   * - Flash SCK low to output valid
     - 8
     - a 3.3 V SPI flash, typical figures, to be replaced from the chosen part
   * - Flash output hold after SCK low
     - 0
     - a 3.3 V SPI flash, typical figures, to be replaced from the chosen part
   * - Flash data setup to SCK
     - 5
     - a 3.3 V SPI flash, typical figures, to be replaced from the chosen part
   * - Flash data hold after SCK
     - 5
     - a 3.3 V SPI flash, typical figures, to be replaced from the chosen part
   * - Data to clock skew at the transmitter pins, either way
     - 0.5
     - RGMII specification, version 2.0, timing table, TskewT
   * - PHY data valid before RXC at the pins, PHY clock delay on
     - 1
     - RGMII specification, version 2.0, timing table, TsetupR (receiver, integrated delay)
   * - PHY data valid after RXC at the pins, PHY clock delay on
     - 1
     - RGMII specification, version 2.0, timing table, TholdR (receiver, integrated delay)
   * - PHY setup at its TXC pin, PHY clock delay off
     - 1
     - RGMII specification, version 2.0, timing table, TsetupR, taken as the PHY's own input requirement
   * - PHY hold at its TXC pin, PHY clock delay off
     - 1
     - RGMII specification, version 2.0, timing table, TholdR, taken as the PHY's own input requirement
   * - MDIO setup to MDC at the PHY
     - 10
     - IEEE 802.3, clause 22.3.4 (MDIO timing)
   * - MDIO hold after MDC at the PHY
     - 10
     - IEEE 802.3, clause 22.3.4 (MDIO timing)
   * - PHY MDC to MDIO output delay, maximum
     - 300
     - IEEE 802.3, clause 22.3.4 (MDIO timing)
   * - PHY MDC to MDIO output delay, minimum
     - 0
     - IEEE 802.3, clause 22.3.4 (MDIO timing)

.. list-table:: Device figures, speed grade 7 (ns)
   :header-rows: 1

   * - Figure
     - Value
     - Closes every check at
     - Source
   * - tDVA_GDDRX1, start of valid data after the clock at the pins, latest accepted
     - not found
     - ≥ −1.50 ns + ½ UI
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX1_RX.SCLK.Aligned (PCLK pin for clock input), tDVA_GDDRX1, in ns + ½ UI; ECP5 and ECP5-5G High-Speed I/O Interface, Timing Analysis for High-Speed DDR Interfaces, Receive Aligned Interface
   * - tDVE_GDDRX1, end of valid data after the clock at the pins, earliest accepted
     - not found
     - ≤ 1.50 ns + ½ UI
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX1_RX.SCLK.Aligned (PCLK pin for clock input), tDVE_GDDRX1, in ns + ½ UI; ECP5 and ECP5-5G High-Speed I/O Interface, Timing Analysis for High-Speed DDR Interfaces, Receive Aligned Interface
   * - tSU_GDDRX1, data setup before the clock at the pins
     - not found
     - ≤ 1.00 ns
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX1_RX.SCLK.Centered (PCLK pin for clock input), tSU_GDDRX1; ECP5 and ECP5-5G High-Speed I/O Interface, Timing Analysis for High-Speed DDR Interfaces, Receive Centered Interface
   * - tHO_GDDRX1, data hold after the clock at the pins
     - not found
     - ≤ 1.00 ns
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX1_RX.SCLK.Centered (PCLK pin for clock input), tHO_GDDRX1; ECP5 and ECP5-5G High-Speed I/O Interface, Timing Analysis for High-Speed DDR Interfaces, Receive Centered Interface
   * - tDIB_GDDRX1, data invalid before the forwarded clock edge at the pins
     - not found
     - ≤ 0.50 ns
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX1_TX.SCLK.Aligned, tDIB_GDDRX1; ECP5 and ECP5-5G High-Speed I/O Interface, Timing Analysis for High-Speed DDR Interfaces, Transmit Aligned Interfaces
   * - tDIA_GDDRX1, data invalid after the forwarded clock edge at the pins
     - not found
     - ≤ 0.50 ns
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX1_TX.SCLK.Aligned, tDIA_GDDRX1; ECP5 and ECP5-5G High-Speed I/O Interface, Timing Analysis for High-Speed DDR Interfaces, Transmit Aligned Interfaces

.. list-table:: Database figures, speed grade 7 (ns)
   :header-rows: 1

   * - Figure
     - Minimum
     - Maximum
     - Cell and path
   * - LVCMOS25 input buffer
     - 0.857
     - 0.940
     - PIO:IOTYPE=LVCMOS25 PAD PADDI
   * - LVCMOS33 input buffer
     - 0.956
     - 1.055
     - PIO:IOTYPE=LVCMOS33 PAD PADDI
   * - LVCMOS25 output buffer
     - 1.841
     - 1.844
     - PIO:IOTYPE=LVCMOS25 PADDO PAD
   * - LVCMOS33 output buffer
     - 1.903
     - 2.433
     - PIO:IOTYPE=LVCMOS33 PADDO PAD
   * - LVCMOS33 output enable and release
     - 2.158
     - 2.783
     - PIO:IOTYPE=LVCMOS33 PADDT PAD
   * - IDDRX1F clock to RXDATA
     - 0.318
     - 0.318
     - IOLOGIC:MODE=IDDRX1F CLK RXDATA0
   * - IDDRX1F setup
     - 0.353
     - 0.353
     - IOLOGIC:MODE=IDDRX1F setup DI
   * - IDDRX1F hold
     - 0.215
     - 0.215
     - IOLOGIC:MODE=IDDRX1F hold DI
   * - ODDRX1F clock to output
     - 0.861
     - 0.865
     - IOLOGIC:MODE=ODDRX1F CLK IOLDO
   * - Output register setup, used for the ODDRX1F inputs
     - 0.130
     - 0.130
     - IOLOGIC:MODE=OREG setup TXDATA0
   * - Input register clock to INFF
     - 0.419
     - 0.419
     - IOLOGIC:MODE=IREG CLK INFF
   * - Input register setup
     - 0.378
     - 0.378
     - IOLOGIC:MODE=IREG setup DI
   * - Input register hold
     - 0.285
     - 0.285
     - IOLOGIC:MODE=IREG hold DI
   * - Slice register clock to Q
     - 0.379
     - 0.460
     - SLOGICB CLK Q0
   * - Slice register setup on M
     - 0.000
     - 0.000
     - SLOGICB setup M0
   * - Slice register hold on M
     - 0.215
     - 0.268
     - SLOGICB hold M0
   * - LUT4
     - 0.176
     - 0.208
     - SLOGICB A0 F0

Tap receive
~~~~~~~~~~~

Each tap captures RX_CTL and RXD in IDDRX1F cells on its own receive clock, which enters on its PCLKT pad, passes a DCC and reaches the I/O cells on the primary clock network. The tap PHYs run with their receive clock delay off, so the data changes within TskewT (±0.5 ns) of each RXC edge and stays valid from 0.5 ns after one edge until 0.5 ns before the next. This is the data sheet's aligned GDDRX1 receive with its clock on a PCLK pin (GDDRX1_RX.SCLK.Aligned). The captures close if the device accepts data that becomes valid as late as 0.50 ns after RXC and ends as early as 3.50 ns after it, that is, with tDVA_GDDRX1 at −1.50 ns + ½ UI or later and tDVE_GDDRX1 at 1.50 ns + ½ UI or earlier at 125 MHz. Both figures are missing, so both checks are undecided on every tap. Note that the data sheet's figures may belong to an input delay setting of their own for this interface type, which the open database does not name, while the design's DELAYG cells are USER_DEFINED with DEL_VALUE 0 (in the netlist and in all 131 DEL_VALUE words of the configuration). A figure, once found, applies only where the two agree.

The estimates follow the clock path instead. It is longer than the data path by the DCC and the clock network, so with the assumed 2.0 ns network delay the capture edge falls 2.0 to 2.3 ns after the RXC edge at the pins, inside the data's window. Every tap keeps 1.06 ns of setup and 0.80 ns of hold on every seed and at 560 sessions, and both hold while the clock network delay stays between 0.94 and 2.80 ns. The falling edge captures in the same way and has the same margins.

With the PHY's receive clock delay on, the data is centred on RXC at the pins, which is the data sheet's centred receive. It would close with tSU_GDDRX1 and tHO_GDDRX1 of 1.00 ns or less, and both are missing. Through the clock path the capture edge falls past the end of the data's window, and the hold misses by 1.70 ns. It would close only with a clock network delay of 0.30 ns or less, or with 68 DELAYG steps on the data, which leaves 0.86 ns of setup at the assumed 25 ps a step.

.. list-table:: Tap receive, taps 0 to 7, routed figures (ns)
   :header-rows: 1

   * - Figure
     - Range over the runs and pins
   * - Clock pad to DCC
     - 0.25
   * - Primary clock to I/O cell
     - 0.10
   * - Pad to I/O cell
     - 0.05
   * - DELAYG output to IDDRX1F
     - 0.10
   * - RXDATA to first cell
     - 1.14 to 1.94

.. list-table:: Tap receive, taps 0 to 7, margins (ns)
   :header-rows: 1

   * - Check
     - Rule
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 560 sessions
     - Figure that closes or loses it
   * - Setup at the pins
     - ½ UI + tDVA_GDDRX1 − TskewT
     - undecided
     - undecided
     - undecided
     - undecided
     - undecided
     - Device figure missing, closes with tDVA_GDDRX1 ≥ −1.50 ns + ½ UI
   * - Hold at the pins
     - Half period − TskewT − (½ UI + tDVE_GDDRX1)
     - undecided
     - undecided
     - undecided
     - undecided
     - undecided
     - Device figure missing, closes with tDVE_GDDRX1 ≤ 1.50 ns + ½ UI
   * - Capture to first cell
     - Period − IDDRX1F clock to RXDATA − route − slice setup
     - 5.74 to 6.40
     - 5.82 to 6.38
     - 5.75 to 6.54
     - 5.85 to 6.41
     - 6.12 to 6.31
     - None assumed

.. list-table:: Tap receive, taps 0 to 7, estimates on the assumed clock network delay, margins (ns)
   :header-rows: 1

   * - Check
     - Rule
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 560 sessions
     - Figure that closes or loses it
   * - Setup at the IDDRX1F
     - (clock path − data path) − TskewT − IDDRX1F setup − input skew
     - 1.06
     - 1.06
     - 1.06
     - 1.06
     - 1.06
     - DCC and primary clock network, DCC input to I/O cell clock, −1.06
   * - Hold at the IDDRX1F
     - Half period − TskewT − (clock path − data path) − IDDRX1F hold − input skew
     - 0.80
     - 0.80
     - 0.80
     - 0.80
     - 0.80
     - DCC and primary clock network, DCC input to I/O cell clock, +0.80
   * - Clock network delay range
     - Every margin above positive
     - 0.94 to 2.80
     - 0.94 to 2.80
     - 0.94 to 2.80
     - 0.94 to 2.80
     - 0.94 to 2.80
     - DCC and primary clock network, assumed 2.0

.. list-table:: Tap receive, taps 0 to 7, PHY receive clock delay on, margins (ns)
   :header-rows: 1

   * - Check
     - Rule
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 560 sessions
     - Figure that closes or loses it
   * - Setup at the IDDRX1F
     - Window at the pins ± (clock path − data path) − IDDRX1F setup − input skew
     - 2.56
     - 2.56
     - 2.56
     - 2.56
     - 2.56
     - DCC and primary clock network, DCC input to I/O cell clock, −2.56
   * - Hold at the IDDRX1F
     - Window at the pins ± (clock path − data path) − IDDRX1F hold − input skew
     - −1.70
     - −1.70
     - −1.70
     - −1.70
     - −1.70
     - DCC and primary clock network, DCC input to I/O cell clock, −1.70
   * - Setup at the pins
     - PHY data valid before RXC − tSU_GDDRX1
     - undecided
     - undecided
     - undecided
     - undecided
     - undecided
     - Device figure missing, closes with tSU_GDDRX1 ≤ 1.00 ns
   * - Hold at the pins
     - PHY data valid after RXC − tHO_GDDRX1
     - undecided
     - undecided
     - undecided
     - undecided
     - undecided
     - Device figure missing, closes with tHO_GDDRX1 ≤ 1.00 ns
   * - Clock network delay range
     - Every margin above positive
     - 0.00 to 0.30
     - 0.00 to 0.30
     - 0.00 to 0.30
     - 0.00 to 0.30
     - 0.00 to 0.30
     - DCC and primary clock network, assumed 2.0

Export receive
~~~~~~~~~~~~~~

The export receive clock enters on the input of the lower right PLL. The PLL aligns CLKFB with CLKI, and its feedback is taken from CLKOP ahead of the DCC, so CLKOP leads the pad by its feedback route but the DCC and the clock network are outside the loop. The data sheet's GDDRX1 receive figures take the clock straight from a PCLK pin, so they do not apply here, and this budget stays on the assumed clock network delay. The capture edge falls 1.5 to 1.9 ns after the RXC edge at the pins, so the export PHY also runs with its receive clock delay off. The capture keeps 0.40 ns of setup and 1.18 ns of hold on every seed and at 560 sessions, and both hold while the delay from the DCC input to the clock pins of the I/O cells stays between 1.60 and 3.17 ns. That range is the figure this budget needs, and neither the data sheet's tables named here nor the open tools give it. With the PHY's delay on the capture misses its hold by 1.32 ns. Taking the PLL feedback from the clock network, so that the network is inside the loop, has not been tried with nextpnr.

About 0.4 ns more delay on the capture clock would balance the two margins, but CLKOP cannot give it. CLKOP is the feedback, and the loop locks it to CLKI whatever ``CLKOP_CPHASE`` and ``CLKOP_FPHASE`` say. The capture clock would have to come from a second output (CLKOS with ``CLKOS_FPHASE`` 2, 0.40 ns at the 625 MHz VCO) while CLKOP stays the feedback. That change to ``rtl/clock_reset.v`` is not made, because the margins close without it.

.. list-table:: Export receive (RGMII, through the lower right PLL), routed figures (ns)
   :header-rows: 1

   * - Figure
     - Range over the runs and pins
   * - Clock pad to PLL CLKI
     - 0.25
   * - PLL CLKOP to CLKFB, leads CLKOP
     - 0.62 to 0.72
   * - PLL CLKOP to DCC
     - 0.15
   * - Primary clock to I/O cell
     - 0.10
   * - Pad to I/O cell
     - 0.05
   * - DELAYG output to IDDRX1F
     - 0.10
   * - RXDATA to first cell
     - 3.20 to 3.52

.. list-table:: Export receive (RGMII, through the lower right PLL), margins (ns)
   :header-rows: 1

   * - Check
     - Rule
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 560 sessions
     - Figure that closes or loses it
   * - Setup at the IDDRX1F
     - (clock path − data path) − TskewT − IDDRX1F setup − input skew
     - 0.40
     - 0.40
     - 0.40
     - 0.40
     - 0.40
     - DCC and primary clock network, DCC input to I/O cell clock, −0.40
   * - Hold at the IDDRX1F
     - Half period − TskewT − (clock path − data path) − IDDRX1F hold − input skew
     - 1.18
     - 1.18
     - 1.18
     - 1.18
     - 1.18
     - DCC and primary clock network, DCC input to I/O cell clock, +1.18
   * - Capture to first cell
     - Period − IDDRX1F clock to RXDATA − route − slice setup
     - 4.16
     - 4.48
     - 4.42
     - 4.19
     - 4.16
     - None assumed
   * - Clock network delay range
     - Every margin above positive
     - 1.60 to 3.17
     - 1.60 to 3.17
     - 1.60 to 3.17
     - 1.60 to 3.17
     - 1.60 to 3.17
     - DCC and primary clock network, assumed 2.0

.. list-table:: Export receive (RGMII, through the lower right PLL), PHY receive clock delay on, margins (ns)
   :header-rows: 1

   * - Check
     - Rule
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 560 sessions
     - Figure that closes or loses it
   * - Setup at the IDDRX1F
     - Window at the pins ± (clock path − data path) − IDDRX1F setup − input skew
     - 1.90
     - 1.90
     - 1.90
     - 1.90
     - 1.90
     - DCC and primary clock network, DCC input to I/O cell clock, −1.90
   * - Hold at the IDDRX1F
     - Window at the pins ± (clock path − data path) − IDDRX1F hold − input skew
     - −1.32
     - −1.32
     - −1.32
     - −1.32
     - −1.32
     - DCC and primary clock network, DCC input to I/O cell clock, −1.32
   * - Clock network delay range
     - Every margin above positive
     - 0.10 to 0.68
     - 0.10 to 0.68
     - 0.10 to 0.68
     - 0.10 to 0.68
     - 0.10 to 0.68
     - DCC and primary clock network, assumed 2.0

Export transmit
~~~~~~~~~~~~~~~

TXC, TX_CTL and TXD leave through ODDRX1F cells on ``stamp_clk`` in bank 3, TXC with the pattern 1 then 0, so the clock leaves edge-aligned with the data and the export PHY must add its own transmit clock delay. RGMII allows ±0.5 ns between data and clock at the transmitter pins (TskewT). This is the data sheet's aligned GDDRX1 transmit, and it closes if the data changes no more than 0.50 ns before or after TXC at the pins (tDIB_GDDRX1 and tDIA_GDDRX1 of 0.50 ns or less). Both figures are missing, so both checks are undecided.

The estimate adds the skews instead. Clock and data pass the same clock network to cells of one bank, so the network delay cancels. The six cells have no routed spread, which leaves the assumed clock skew of 0.1 ns and output skew of 0.5 ns against the 0.5 ns allowance, and the estimate misses by 0.10 ns on every seed and at 560 sessions. It holds if two outputs of the bank differ by 0.4 ns or less. With the PHY's transmit delay off, the PHY would sample where the data changes, and setup and hold at the PHY would each miss by 1.60 ns.

Three ways to close the transmit timing were worked out on the same figures. The first keeps the design and replaces the assumed clock and output skews with the data sheet's transmit-aligned figure, which is missing. The other two turn the PHY's transmit delay off and delay TXC by a quarter period (2.0 ns) at the FPGA. With the assumed clock and output skews (0.6 ns together) and the PHY's assumed 1.0 ns requirement, that leaves 2.0 − 0.6 − 1.0 = 0.40 ns of setup and 4.0 − 2.0 − 0.6 − 1.0 = 0.40 ns of hold at the PHY. The third is built as a build option, and the default is the design.

.. list-table:: Export transmit, ways to close it (ns)
   :header-rows: 1

   * - Change
     - Setup at the PHY
     - Hold at the PHY
     - State
   * - The design (PHY transmit delay on) checked with tDIB_GDDRX1 and tDIA_GDDRX1 in place of the skews
     - Undecided, −0.10 on the estimate
     - Undecided, −0.10 on the estimate
     - The default. It closes if both figures are 0.50 or less, and both are missing
   * - TXC through a DELAYG on its output path (``DELAY.OUTDEL``), 80 steps, PHY transmit delay off
     - 0.40
     - 0.40
     - Not made. The 2.0 ns rests on the assumed 25 ps step, and the margins hold only for a step between 20 and 30 ps. The step and the insertion delay of an output DELAYG have no source, so the change would trade one missing figure for two. An output DELAYG behind an ODDRX1F has not been placed and routed with nextpnr
   * - TXC from CLKOS3 of the upper left PLL, ``CLKOS3_DIV`` 6, ``CLKOS3_CPHASE`` 6 (one VCO cycle, 1.33 ns, past the in-phase value 5) and ``CLKOS3_FPHASE`` 4 (0.67 ns at the 750 MHz VCO), PHY transmit delay off
     - 0.30 on the estimate, 0.40 less an assumed 0.1 of phase error between the two PLL outputs
     - 0.30 on the estimate, likewise
     - Built with ``EXPORT_TXC_PHASE`` 90, placed and routed on seed 1 (``runs/export-txc``). The skew between the two primary clocks and the phase error between two PLL outputs still have no figure

The best figure of the default therefore stays the estimate's miss of 0.10 ns.

.. list-table:: Export transmit (RGMII), routed figures (ns)
   :header-rows: 1

   * - Figure
     - Range over the runs and pins
   * - Spread of the primary clock at the I/O cells
     - 0.00
   * - Spread of ODDRX1F to pad
     - 0.00
   * - Register to TXDATA
     - 3.41 to 3.79

.. list-table:: Export transmit (RGMII), margins (ns)
   :header-rows: 1

   * - Check
     - Rule
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 560 sessions
     - Figure that closes or loses it
   * - Data invalid before TXC at the pins
     - TskewT − tDIB_GDDRX1
     - undecided
     - undecided
     - undecided
     - undecided
     - undecided
     - Device figure missing, closes with tDIB_GDDRX1 ≤ 0.50 ns
   * - Data invalid after TXC at the pins
     - TskewT − tDIA_GDDRX1
     - undecided
     - undecided
     - undecided
     - undecided
     - undecided
     - Device figure missing, closes with tDIA_GDDRX1 ≤ 0.50 ns
   * - Fabric to ODDRX1F
     - Period − register clock to Q − route − ODDRX1F input setup
     - 4.00
     - 3.71
     - 3.62
     - 3.80
     - 3.87
     - None assumed

.. list-table:: Export transmit (RGMII), estimates on the assumed output skew, margins (ns)
   :header-rows: 1

   * - Check
     - Rule
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 560 sessions
     - Figure that closes or loses it
   * - Data to TXC skew at the pins
     - TskewT − clock skew − routed spread − output skew
     - −0.10
     - −0.10
     - −0.10
     - −0.10
     - −0.10
     - Skew between two outputs of one bank, −0.10

.. list-table:: Export transmit (RGMII), PHY transmit clock delay off, margins (ns)
   :header-rows: 1

   * - Check
     - Rule
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 560 sessions
     - Figure that closes or loses it
   * - Setup at the PHY
     - 0 (TXC and data edge-aligned) − clock skew − routed spread − output skew − PHY setup
     - −1.60
     - −1.60
     - −1.60
     - −1.60
     - −1.60
     - Skew between two outputs of one bank, −1.60
   * - Hold at the PHY
     - 0 (TXC and data edge-aligned) − clock skew − routed spread − output skew − PHY hold
     - −1.60
     - −1.60
     - −1.60
     - −1.60
     - −1.60
     - Skew between two outputs of one bank, −1.60

Quarter-period TXC
^^^^^^^^^^^^^^^^^^

You build TXC a quarter period late with ``EXPORT_TXC_PHASE=90`` on the make command line, for example ``make pnr EXPORT_TXC_PHASE=90``. The variable defines ``EXPORT_TXC_PHASE_90`` for ``make lint``, ``synth``, ``pack`` and ``pnr``, and those stages keep their own files (``build/synth/heifer_oga_top_560_txc90.json``, ``build/pnr/s560_seed1_txc90``), so a default build and an option build never share a stage. The option is a define rather than a top-level parameter because every identifier that Yosys parses moves its mapping: with a parameter (commit 826566a), the default build synthesized to 59,397 cells (20,939 LUT4, 5,132 CCU2C) against 59,426 (20,956 LUT4, 5,144 CCU2C) without it, both with the stamp of commit cf02cc8. TXC then leaves its ODDRX1F on ``txc_clk``, CLKOS3 of the upper left PLL 1.5 VCO cycles behind CLKOP (see PLL settings in :doc:`clocks`), while TX_CTL and TXD stay on ``stamp_clk``. The export PHY must run with its transmit clock delay off. ``EXPORT_TXC_PHASE`` 0, the default, keeps TXC on ``stamp_clk`` and leaves CLKOS3 disabled, and its source after preprocessing is that of the design before the option existed. Synthesized at commit cc093fd with the stamp of commit cf02cc8 (``make synth SOURCE_COMMIT=cf02cc8... SOURCE_DIRTY=0``), the default build maps to the cells of cf02cc8 exactly (59,426 cells, 20,956 LUT4, 5,144 CCU2C, 32,543 flip-flops), and the two netlists differ only in their source line attributes.

The PLL output was chosen over an output DELAYG because its phase is a whole number of eighths of the VCO cycle, set by the dividers, so the 2.0 ns does not rest on a delay step. The searches of the stored Lattice technical notes found no DELAYG step, range or insertion delay for an output delay, and no copy of the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, so the eighth-cycle step of FPHASE is taken from the PLL settings as nextpnr and Trellis program them, as for the PLLs of :doc:`clocks`. The cost is a fourteenth primary clock with one load. CLKOS3 was unused, so no output that the design already uses is taken, and the device has sixteen.

With the option the interface is the data sheet's centred GDDRX1 transmit, which the ECP5 and ECP5-5G High-Speed I/O Interface technical note describes in its section on transmit centered interfaces: the data sheet gives tDVB_GDDRX1 and tDVA_GDDRX1, the time for which the data is valid before and after the forwarded clock edge at the pins. The budget checks each against the PHY's 1.0 ns setup or hold, so both close when both figures are 1.00 ns or more. Both are missing, as the aligned figures are, so both checks are undecided. The estimates at the PHY take the 2.0 ns from the PLL settings, the routed paths from each PLL output to its DCC and from each primary clock into its I/O cells, and three assumed figures with no source: 0.1 ns of skew between the two primary clocks at the I/O cells of one bank, 0.1 ns of static phase error between two outputs of one PLL, and the 0.5 ns output skew of the default's estimate. An estimate is lost when those three add up to more than the 1.0 ns that the quarter period leaves after the PHY's requirement (less the routed difference of the two clock paths), where the default's estimate is lost above 0.50 ns of clock and output skew together.

.. list-table:: Export transmit, default and quarter-period TXC, 560 sessions, seed 1 (ns)
   :header-rows: 1

   * - Check
     - Default, PHY transmit delay on (run 19, commit 8391f78)
     - Quarter-period TXC, PHY transmit delay off (``runs/export-txc``, commit da26c2d)
   * - At the pins, data sheet figures
     - Undecided, closes with tDIB_GDDRX1 and tDIA_GDDRX1 ≤ 0.50
     - Undecided, closes with tDVB_GDDRX1 and tDVA_GDDRX1 ≥ 1.00
   * - Estimate on the assumed skews
     - −0.10, data to TXC skew at the pins
     - 0.30 setup and 0.30 hold at the PHY
   * - Estimate with the PHY's transmit delay off
     - −1.60 setup and −1.60 hold at the PHY
     - the option's own configuration
   * - Fabric to ODDRX1F
     - 3.74
     - 4.15
   * - Global clocks routed
     - 13
     - 14

The default stays as it is. The option's margins rest on the default's unsourced output skew, on two further unsourced figures and on a PHY requirement taken from the RGMII receiver figures, so no sourced figure favours the change yet. The board has a placed, routed and simulated fallback with the PHY's transmit delay off: if the default's transmit fails on the board, or the data sheet's aligned figures turn out above 0.50 ns, rebuild with ``EXPORT_TXC_PHASE=90`` and turn the export PHY's transmit clock delay off. The export transmit unit testbench and the top-level testbench's ``smoke`` case run with the option too (``EXPORT_TXC_PHASE=90 bash tb/unit/export_tx/run.sh``, 149 of 149, and ``bash tb/top/run.sh --txc-phase 90 --case smoke``, passed, both at commit cc093fd). Their PHY samples at the TXC edges instead of a quarter period after them, and the PLL cell model delays CLKOS3 by its phase settings. RTL simulation has no pin delays, so these runs show that the frames leave whole and in order on the late TXC, not that the PHY samples inside the data window.

SRAM
~~~~

Address, control and write data leave through ODDRX1F cells that change the pad on the falling edge, the SRAM clock is forwarded in phase through an ODDRX1F with the pattern 1 then 0, and read data is captured in the input register of each data pin's I/O cell. The SRAM samples at the rising edge between two falling edges, so the write budget is half a period on each side. The read is captured one period after the SRAM clock edge that launches it. The data enables come from one falling-edge register of each side through an inverter in a LUT to the 18 pad enables over general routing, which is not timed by nextpnr, and the two turnarounds compare the release of one driver with the start of the other at the SRAM pins. A read is never presented in the cycle after a write, so the write-to-read turnaround has half a period, and a write may follow a read directly, which leaves half a period less the SRAM's release time. Every check keeps 3.33 ns or more, and the read setup is the one most exposed to the board, which could add 1.93 ns to each trace before it is lost. The chip-enable and write-enable pads start high, and the forwarded clock is held low until the control cells carry an idle command.

.. list-table:: SRAM, bid and ask, routed figures (ns)
   :header-rows: 1

   * - Figure
     - Range over the runs and pins
   * - Spread of the primary clock at the I/O cells
     - 0.00
   * - ODDRX1F to pad, largest difference from the clock pin
     - 0.00
   * - ODDRX1F to clock pad
     - 0.10
   * - Pad to input register
     - 0.05
   * - Enable register to inverter
     - 0.28 to 0.80
   * - Inverter to pad T, slowest pin
     - 1.70 to 2.72
   * - Inverter to pad T, fastest pin
     - 0.15 to 0.96
   * - Register to TXDATA
     - 3.50 to 6.27
   * - INFF to first cell
     - 3.23 to 3.88

.. list-table:: SRAM, bid and ask, margins (ns)
   :header-rows: 1

   * - Check
     - Rule
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 560 sessions
     - Figure that closes or loses it
   * - Write setup at the SRAM
     - Half period − duty error − clock skew − spreads − output skew − trace mismatch − SRAM setup
     - 4.67
     - 4.67
     - 4.67
     - 4.67
     - 4.67
     - Skew between two outputs of one bank, +4.67
   * - Write hold at the SRAM
     - Half period − duty error − clock skew − spreads − output skew − trace mismatch − SRAM hold
     - 4.67
     - 4.67
     - 4.67
     - 4.67
     - 4.67
     - Skew between two outputs of one bank, +4.67
   * - Read setup at the input register
     - Period − clock skew − (clock out + trace + tCO + trace + input + input register setup)
     - 3.85
     - 3.85
     - 3.85
     - 3.85
     - 3.85
     - Board trace, each way, +1.93
   * - Read hold at the input register
     - Clock out + trace + tDOH + trace + input − clock skew − input register hold
     - 6.99
     - 6.99
     - 6.99
     - 6.99
     - 6.99
     - Board trace, each way, −3.49
   * - Write to read turnaround
     - Half period + SRAM clock out + tCLZ − fabric skew − (enable register + inverter + route + release)
     - 3.67 to 4.38
     - 3.39 to 4.66
     - 3.86 to 4.27
     - 3.41 to 4.22
     - 3.33 to 4.13
     - Skew of one primary clock between an I/O cell and a slice, +3.33
   * - Read to write turnaround
     - Half period − fabric skew + (enable register + inverter + route + enable) − (SRAM clock out + tCHZ)
     - 3.40 to 3.56
     - 3.54 to 3.69
     - 3.37 to 3.84
     - 3.77 to 3.92
     - 3.42 to 3.97
     - Skew of one primary clock between an I/O cell and a slice, +3.37
   * - Fabric to ODDRX1F
     - Period − register clock to Q − route − ODDRX1F input setup
     - 6.64 to 9.25
     - 6.66 to 8.80
     - 6.92 to 9.03
     - 7.08 to 9.00
     - 6.47 to 8.80
     - None assumed
   * - Input register to first cell
     - Period − input register clock to INFF − route − setup
     - 9.42 to 9.69
     - 9.03 to 9.42
     - 9.24 to 9.63
     - 9.26 to 9.44
     - 9.26 to 9.38
     - None assumed

MDIO
~~~~

MDC and MDIO are driven by fabric registers in the management domain, and MDC runs at a tenth of the 25 MHz clock. The master sets MDIO four clock cycles before MDC rises and keeps it for six after. A read samples MDIO through a two-register synchronizer one cycle before MDC rises, so the bit comes from the MDC edge before and the PHY's output delay of up to 300 ns leaves at least 45.21 ns.

.. list-table:: MDIO, routed figures (ns)
   :header-rows: 1

   * - Figure
     - Range over the runs and pins
   * - MDIO register to pad
     - 2.03 to 4.71
   * - MDC register to pad
     - 2.11 to 4.88
   * - Pad to synchronizer
     - 2.21 to 4.69

.. list-table:: MDIO, margins (ns)
   :header-rows: 1

   * - Check
     - Rule
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 560 sessions
     - Figure that closes or loses it
   * - Bus 0 write setup at the PHY
     - Four cycles − (MDIO out − MDC out) − setup
     - 149.55
     - 149.55
     - 149.80
     - 149.66
     - 149.53
     - MDIO setup to MDC at the PHY, +149.53
   * - Bus 0 write hold at the PHY
     - Six cycles − (MDC out − MDIO out) − hold
     - 229.55
     - 229.55
     - 229.41
     - 229.48
     - 229.57
     - MDIO hold after MDC at the PHY, +229.41
   * - Bus 0 read setup at the synchronizer
     - MDC period − one cycle − PHY delay − (MDC out + traces + input)
     - 48.88
     - 49.45
     - 49.29
     - 49.15
     - 49.47
     - Board trace, each way, +24.44
   * - Bus 0 read hold at the synchronizer
     - One cycle + PHY delay + MDC out + traces + input − hold
     - 49.73
     - 49.23
     - 49.41
     - 49.52
     - 49.25
     - Board trace, each way, −24.62
   * - Bus 1 write setup at the PHY
     - Four cycles − (MDIO out − MDC out) − setup
     - 149.50
     - 149.41
     - 148.61
     - 149.32
     - 149.32
     - MDIO setup to MDC at the PHY, +148.61
   * - Bus 1 write hold at the PHY
     - Six cycles − (MDC out − MDIO out) − hold
     - 228.98
     - 229.19
     - 230.07
     - 229.42
     - 229.41
     - MDIO hold after MDC at the PHY, +228.98
   * - Bus 1 read setup at the synchronizer
     - MDC period − one cycle − PHY delay − (MDC out + traces + input)
     - 45.21
     - 45.84
     - 46.64
     - 46.41
     - 45.94
     - Board trace, each way, +22.61
   * - Bus 1 read hold at the synchronizer
     - One cycle + PHY delay + MDC out + traces + input − hold
     - 52.87
     - 52.36
     - 51.72
     - 51.91
     - 52.25
     - Board trace, each way, −25.86

Configuration flash
~~~~~~~~~~~~~~~~~~~

The flash clock is a fabric register that reaches the configuration clock pin through USRMCLK, whose delay nextpnr does not time and the database does not hold, so it is assumed at 3.0 ns. SCK runs at half the 25 MHz clock. MOSI changes with the falling SCK edge and is sampled by the flash one cycle later, and the receive register samples MISO on the cycle edge that raises SCK, one cycle after the falling edge on which the flash shifts it out. The MISO setup keeps 17.63 ns.

.. list-table:: Configuration flash through USRMCLK, routed figures (ns)
   :header-rows: 1

   * - Figure
     - Range over the runs and pins
   * - MOSI register to pad
     - 2.25 to 3.04
   * - SCK register to USRMCLK
     - 2.46 to 3.45
   * - Pad to receive register
     - 3.39 to 4.55

.. list-table:: Configuration flash through USRMCLK, margins (ns)
   :header-rows: 1

   * - Check
     - Rule
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - 560 sessions
     - Figure that closes or loses it
   * - MOSI setup at the flash
     - One cycle − (MOSI out − SCK out) − setup
     - 35.33
     - 35.40
     - 35.30
     - 35.49
     - 35.54
     - USRMCLK input to the configuration clock pin, −35.30
   * - MOSI hold at the flash
     - One cycle − (SCK out − MOSI out) − hold
     - 33.07
     - 33.00
     - 33.21
     - 33.01
     - 33.00
     - USRMCLK input to the configuration clock pin, +33.00
   * - MISO setup at the receive register
     - One cycle − (SCK out + traces + tCLQV + input)
     - 17.63
     - 17.91
     - 18.03
     - 18.06
     - 18.26
     - Board trace, each way, +8.81
   * - MISO hold at the receive register
     - One cycle + SCK out + traces + tCLQX + input − hold
     - 52.59
     - 52.41
     - 52.30
     - 52.26
     - 52.09
     - Board trace, each way, −26.04

I/O cell check
~~~~~~~~~~~~~~

``scripts/io_cells_check.py`` reads ``routed.json`` and checks that every interface register that the RTL puts in an I/O cell is there: the IDDRX1F cells of ``rgmii_rx_io`` for the eight taps and the export receiver, the ODDRX1F cells of ``rgmii_tx_io`` and ``sram_io``, and the read register of ``sram_io``, which carries ``syn_useioff``. For each of these 131 pins it finds the pad, the I/O logic cell at the pad's site, the cell's mode and connections, and the pad's other users. It fails, naming the pin and the cell, when a pad is read or driven by a slice, when an I/O logic cell is missing or in the wrong mode, when the read register is not in the I/O cell, when the cells of one interface are on more than one clock, and when the clock of an I/O cell has no route to it. It also fails when the file is missing or cannot be parsed and when its cells carry no placement. MDIO, the flash port, the PHY resets and the SRAM data enables are fabric registers by design and are not checked. With ``--config`` it also reads the drive of every output from the text configuration (see :doc:`pins`). With ``--globals-only`` it checks instead that the ``ROUTING`` attribute of every global clock net (``$glbnet$``) reaches the clock pin of each of its loads, and it fails on a load type whose clock pin it does not know.

``scripts/pnr.sh`` writes the result to ``io_cells.txt`` and fails the run when the check fails. On the four seeds of the closure run every one of the 131 pins is in its I/O cell and every clock reaches its I/O cells (0 faults). On the four seeds of ``runs/pnr-09-four-seeds``, made before the global clock step, every pin was in its I/O cell, and the check failed on the clock routing:

.. code-block:: text

   FAULT $glbnet$core_clk: clock not routed to 80 I/O cells
   FAULT $glbnet$rx_clk[0]: clock not routed to 5 I/O cells
   FAULT $glbnet$rx_clk[1]: clock not routed to 5 I/O cells
   FAULT $glbnet$stamp_clk: clock not routed to 6 I/O cells
   io_cells_check: 4 faults

``bash scripts/test_flow_checks.sh`` runs the check on two routed test designs made by ``tests/cases/flow/make_io_cells_cases.sh`` from ``tests/cases/flow/io_cells_top.v``, which uses the design's own I/O modules and pins. The good design must pass. In the other, the read register of ``bid_sram_dq[0]`` has lost ``syn_useioff`` after synthesis, and the check must report it as a register pulled into the fabric. The runner also checks that the check fails on a missing file, on the good design without placement, on the good design with the route of ``core_clk`` removed, on a missing configuration and on two configurations with a wrong drive.
