Timing closure
==============

Every clock is constrained from its source: the receive clocks and the oscillator by ``FREQUENCY`` lines in the LPF, the PLL outputs by nextpnr from the PLL settings. nextpnr analyses every path inside one clock, setup and hold, and you run it without ``--timing-allow-fail``, so a run that misses a clock ends in an error. Paths between clocks are not timed by nextpnr. They are all synchronized (see :doc:`clocks`), and the crossing check bounds them from the routed delays.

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

Stamp domain
------------

A DP16KD block RAM read without its output register takes 5.05 ns from the clock edge to its data, which leaves little of a 6 ns period for routing. Every block RAM read in the stamp domain (the record FIFO, the batch buffers, the transmitter's response buffer and the register response FIFO) therefore passes the block RAM's output register, at the cost of one more cycle of read latency. Yosys does not map the output register, so ``rtl/registered_ram.v`` instantiates the DP16KD cells in its synthesis part, which Yosys reads because it defines ``SYNTHESIS`` itself. Simulation and lint read the behavioural part. The cells run as 1,024 × 18 or 2,048 × 9 only, because for the 36-bit mode Yosys's memory mapping and nextpnr's PDPW16KD conversion put the two data halves on opposite outputs. The record FIFO therefore takes eight block RAMs. The export unit tests compare both parts with an array, the cells through a DP16KD model written from Yosys's own port mapping, and check that each unit of the record path reads all its block RAMs through the output register.

The register path is pipelined as well, because register answers are not urgent. The time base registers an access with its address decoded in two halves, selects within each group of four registers into a register in the next cycle and answers in the third. The batcher answers its record counters in the same three steps. No register of either register slave then has more than three logic levels in front of it, which the time base and export unit tests check on the synthesized netlist with ``tb/unit/timebase/logic_depth.py``. The time base also prepares the offset one step either way in the cycle before it is needed. That is valid because a step is taken only at a boundary while locked, and then the offset last changed at the boundary before, and the time base testbench asserts it at every step. The register response FIFO reserves a place in a four-byte queue for every byte it fetches, so its fetch decision never waits for the transmitter, whose pop request comes from its own registers.

.. list-table:: Stamp-domain out-of-context checks
   :header-rows: 1

   * - Unit
     - Script
     - Clocks and floors
   * - ``timebase``
     - ``tb/unit/timebase/timing.sh``
     - stamp 167 MHz
   * - ``record_fifo``
     - ``tb/unit/export_tx/pnr.sh``
     - stamp 167 MHz, core 100 MHz
   * - ``batcher``, ``export_tx``
     - ``tb/unit/export_tx/pnr.sh``
     - stamp 167 MHz
   * - ``regs_response_fifo``, ``regs_handshake``
     - ``tb/unit/regs/run.sh``
     - read or destination side 167 MHz, management side 34 MHz
   * - ``regbus``
     - ``tb/unit/regs/run.sh``
     - stamp 125 MHz, because the stamp side of ``reg_bridge`` inside it reaches only about 158 MHz in this context

Floorplan
---------

Block RAMs sit in four rows of 52 at fixed columns, so the core cannot be confined to one part of the die. Only the taps are constrained: ``scripts/floorplan.py`` puts the message FIFO block RAMs of taps 0 to 3 into a strip along the left edge (columns 0 to 22) and those of taps 4 to 7 into a strip along the right edge (columns 104 to 126). Each strip holds 20 of them. The rest of each tap is pulled to the same edge by its pads and its block RAMs, and the core uses the full height between the strips.

The script constrained every cell of a tap at first. That placed twice and then stopped: the packer clusters carry chains with their flops and with cells it creates itself, and a cluster whose cells are constrained unevenly has no legal place, which nextpnr's analytic placer reports as a cell it cannot place and its static placer meets as a legaliser that does not finish. Constraining the block RAMs alone avoids that. Each run records the number of constrained cells in ``floorplan.txt``.

Clock crossings
---------------

``scripts/crossing_report.py`` runs inside nextpnr after routing. It lists every net from a flip-flop in one clock to a flip-flop in another, with its routed delay, and every such path that passes through one LUT. ``scripts/crossing_check.py`` groups the sinks by their receiving register and fails when a Gray-coded bus has a routed skew or delay above 7 ns, or when a Gray-coded bit passes through logic. The routed delay is the interconnect delay from the source flop's output to the synchronizer's input. The flops' own clock-to-out delays are alike and are not added. Crossings that are not Gray-coded are listed with their method, because a handshake or a level synchronizer needs no bound.

SRAM I/O budget
---------------

The SRAM clock is forwarded in phase with core_clk through an ODDRX1F cell. Address, control and write data leave through ODDRX1F cells that change on the falling edge, and read data is captured in the I/O cell's input register. The figures marked assumed are not from the routed design: the SRAM's data sheet figures belong to a typical 3.3 V pipelined no-turnaround part, and the board and pad figures have to be confirmed on the board. nextpnr does not report pad delays for this device.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value
   * - SRAM clock to data valid (tCO), assumed
     - 2.5 ns
   * - SRAM data output hold (tDOH), assumed
     - 1.5 ns
   * - SRAM input setup and hold, assumed
     - 1.0 ns each
   * - board trace, each way, assumed
     - 1.0 ns
   * - output cell and pad to pin, assumed
     - 3.0 ns
   * - skew between two outputs of one bank, assumed
     - 0.5 ns
   * - pin to input register setup, assumed
     - 1.5 ns

.. list-table:: Budget at 75 MHz (period 13.33 ns)
   :header-rows: 1

   * - Path
     - Arithmetic
     - Margin
   * - address, control and write data setup at the SRAM
     - half period − skew − setup = 6.67 − 0.5 − 1.0
     - 5.17 ns
   * - address, control and write data hold at the SRAM
     - half period − skew − hold = 6.67 − 0.5 − 1.0
     - 5.17 ns
   * - read data setup at the input register
     - period − (clock out 3.0 + trace 1.0 + tCO 2.5 + trace 1.0 + setup 1.5)
     - 4.33 ns
   * - read data hold at the input register
     - clock out 3.0 + trace 1.0 + tDOH 1.5 + trace 1.0 after the capture edge
     - 6.5 ns
   * - bus turnaround after a write
     - the FPGA releases the bus half a period after the write's data edge, and the SRAM drives one period after it samples the next read, which comes at least two cycles later
     - more than one period

Because the address changes half a period away from the SRAM's clock edge, the budget is symmetric and needs no delay trim. The chip-enable and write-enable pads start high, and the forwarded clock is held low until the control cells carry an idle command.

RGMII budgets
-------------

Both PHY types are strapped to add their own RGMII clock delay (an assumption to confirm on the board). The receive data then arrives centred between the clock edges, with at least 1.0 ns of setup and hold at the FPGA's pins, and is captured by IDDRX1F cells on the receive clock from its PCLKT pad. The DELAYG cells on the data are set to zero and can move the capture window in steps of about 25 ps if the board needs it. The export transmitter drives TXC, TXD and TX_CTL through ODDRX1F cells in phase, and the PHY delays TXC.

The flash's read data is sampled on the SCK edge that follows it, at 12.5 MHz, which leaves 40 ns for the USRMCLK delay and the flash's output delay. This has not been checked against routed delays.
