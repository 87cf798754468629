# Change log

## Unreleased (after 1.1)

### Design

- An event record carries the time of its raise instead of the time at which it is written. Each event takes the low 16 bits of the core's event copy of R, which only the device reset clears, or for `TIME_LOCKED` the count at which the step takes effect and for `HOLDOVER_ENTER` and `HOLDOVER_EXIT` the R that the time base latches at the status change, published in the status word (now 335 bits). The record stage extends the count against the copy and converts it like a message stamp, with the first-lock step for an event raised before first lock, and writes no event after a core reset until the conversion has its first status word. An event is at most 156 µs old when converted (`doc/core.rst`), inside the 524 µs window. The current time for loss and summary records is taken a core cycle earlier than before. The cost is about 390 LUT4 slots and no block RAM. The top-level testbench compares every event record's time with its raise, and three cases hold events through the longest run of record slots, a core reset and the first-lock step.
- The PPS edge is registered after its pad synchronizer, as the 10 MHz edge is. The time base sees it at P + 3, a cycle later, and the `TIME_SECONDS` write table moves by that cycle, while the captured R and T and the first-lock step at R(E) + 256 are unchanged. In `runs/pnr-19-pps-edge` 7 of 8 seeds close, against 5 of 8 in the release run of 1.1, and router1 converges on all eight.
- The record stage and the record FIFO take copies of the core reset's hold flop, each book engine selects its SRAM command from registers loaded a cycle ahead (band load mode takes effect a core cycle later), and the floorplan places the time base's registered 10 MHz and PPS edges in the middle of the time base.
- Each tap selects its register word beside its counters and `tap_regs` merges the eight words with an OR; the register map and the answer cycle are unchanged.
- The book engines are one generate loop (`books[0]`, `books[1]`), and the PLLs share their fixed settings through macros.
- `EXPORT_TXC_PHASE=90` builds TXC from CLKOS3 of the upper left PLL, 2.0 ns after the data, for an export PHY with its transmit clock delay off (`runs/export-txc`). The default build maps to the same cells as before.
- A core reset keeps the tap counter `down_events`, as it keeps the taps' admission state, and clears `late`; the register map now says so. Band load mode and a clear's end take effect in merge order, whatever an order's stamp.
- A tap counts a discarded frame under the first row of the discard table that it meets, so a runt with a bad FCS or a receive error is an FCS error, and so is an oversize frame with a receive error in its first 128 bytes.
- A confirm is spoiled by a tap that is down at any time from its acceptance to the end of its clear, a tap already down at the acceptance included; its `CLEAR_DONE` then reports 3 and the side stays incomplete.
- A band move takes the change of base modulo 2^32, as the band lookup does, so a move across the wrap of the base keeps the levels that stay in the band.
- A `DOMAIN_RESET` or `PHY_CONTROL` reset starts only once its answer has left the export pins, or was dropped, as well as 20 µs after the write. The transmitter reports every response sent or dropped, and a response cut by a stamp reset is dropped instead of being joined to the next.
- The export link is held down while the export PHY is in reset, after power-up and `reset_n` too, and a `PHY_CONTROL` reset of the export PHY first stops the transmitter after the frame on the wire, so records are lost and counted from the stop and a loss record comes first after the link returns.
- The export receiver counts every frame exactly once around an export receive reset: it reads its own domain's reset directly, follows each frame end for the four cycles to its outcome, and counts the frame as dropped when the reset meets any of them. A frame ending within two cycles of the reset's start had been neither answered nor counted, and one whose judgement overlapped the reset's end could be counted twice. Discards are judged a cycle later, so every outcome comes three cycles after the frame's end.
- The transmitter releases a batch or a response on the edge that loads its last byte into the output cells, four edges earlier than before, so a stamp reset no longer counts a batch that is whole on the wire as lost, sends its sequence number again or sends a response twice.
- The liveness logic's reset pulse starts on the admission state's view of the core reset, and only the device reset clears the pulse and the receive reset request, so a tap declared down on a core reset's first edges gets its receive reset.

### Host tools

- `host/` holds `hoga` (`doc/host.rst`): a register client with status, register access, resets, MDIO, histograms, band load and move, a flash update that can be started again after a lost answer, and a reboot followed by polling for the running image; a raw capture of the record stream with the host's drops reported apart from sequence gaps; a decoder of captures, pcap and pcapng; and a register map checked against the RTL and `doc/interface.rst`. The bring-up guide uses `hoga`.
- `make test` runs `make host-test` and `make host-tb`, which decodes pcap captures of eight top-level cases and compares them with the comparator's expected records, and drives a top-level case with `hoga` through a UDP bridge.

### Flow and verification

- Every RTL simulation checks the protocol of the clock crossings (`rtl/cdc_checks.v`): a handshake word held while its request is pending, a take only on a request made since the source's reset, and Gray sources that change one bit a cycle. `tb/unit/cdc` shows three planted faults caught, and synthesis is unchanged.
- The crossing check times every crossing path from nextpnr's SDF of the routed design, through any logic, and holds it to its bound: a handshake word to its request's synchronizer stages, a level to a destination period, a reset release to a destination period after the flop it loads from, and a Gray bus to 7 ns. It used to bound Gray buses only.
- Two top-level cases, `reset_export_rx_arp` (the `arp round` case line: 30 ARP requests with given gaps around an export receive reset, every request answered or counted once) and `reset_stamp_release`, and reset sweeps over every clock edge around a frame's end in the register path, export path and liveness unit testbenches.
- Five top-level cases (`damaged_runts`, `confirm_tap_already_down`, `reset_answer_first`, `band_move_wrap`, `export_phy_reset`), the export PHY model held in reset while `phy_reset_n[8]` is low after a `PHY_CONTROL` write, register requests after the device reset held until the export PHY leaves its reset, and a check that no reset starts before its answer has left.
- `make routed-sim` simulates nextpnr's routed netlist of the image with cell models of every primitive in it, `smoke` and `line_rate` on a seed, and is part of `make results` (`runs/routed-sim-1`).
- The merge and time base unit scripts share `scripts/unit_*.sh`, and `tb/top/run_second.sh` builds through `build_harness`.
- The longest run of record slots is derived again as about 1,090 slots (87 µs), because the batcher's two halves take records out of the record FIFO before it fills.
- The top-level reference refuses a `TIME_SECONDS` write that arrives up to 40 ns after a PPS edge, because the clock phase decides whether it is taken before the edge, and a self-test checks the rule on writes from 64 ns before to 48 ns after an edge.
- `make reset-reach`, part of `make test-flow`, traces the registers that each asynchronous reset reaches without clearing them, and the synchronizers not fed by another clock's register, and fails when `doc/clocks.rst` does not list them. It replaces a trace that had been made once outside the repository, and it found registers and synchronizers that the clock document had not described.
- The rate cases take the export rate between the ends of the first and the last full batch, so the phase of the batches at the ends of the traffic no longer moves the figure: `long_tap_rates` reads 5.953 M order records a second at both 512 and 560 sessions, where it read 5.983 M and 5.944 M.

## 1.1 (commit 9ee6c1c)

The 560-session image on the pins of release 1.0, made and checked from a clean checkout by `make results` (`runs/release-1.1`). Its models, `make test`, seeds 1 to 4, the 512-session packing, the long cases and the gate-level run passed. The case at the true one-second interval was stopped with the machine at 1.85 s and passed when run again by itself from a clean clone of the same commit. Every clock meets on seeds 1 to 4 (core 83.51 to 89.95 MHz against 75), and of seeds 5 to 8 one closes. `VERSION` reads 0x00010001.

### Design

- The 560-session image is the default of every target; the 512-session image still builds with `SESSIONS=512`. `ID` reads 0x4F470230.
- The tap FIFO's stop flag freezes only its published Gray pointer, so a receive clock that returns as the stop is declared can neither split a write nor a pointer; frames dropped that way are counted as `stop_drops` (tap offset 10). The receive reset clears only the arming flop.
- Every `DOMAIN_RESET` request asserts its reset on an edge of the domain's own clock; the record FIFO's stamp-side flags take the synchronized device reset.
- The `STATUS` and LED sources are registered in their own domains, and the LEDs pass a two-flop synchronizer.
- `phy_reset_n` is held 20 ms after every device reset, MDIO answers 0xC2 for the PHYs' 100 ms wait after it, and `PHY_CONTROL` (0x000062) resets the PHYs of a mask.
- A loss of the LRC lock no longer clears the register request FIFO's write pointer, which only the device reset clears, together with the read pointer. Before, the management side answered up to seven old request slots again after a lock loss, register writes among them. A request is published one cycle after its slot is written, so a lock loss at any instant publishes it whole or not at all, and the addresses published to the export receiver keep their values through it.
- `VERSION` (0x000006) reads 0x00010001 for release 1.1, and synthesis stops when the `VERSION` file and the top level's defaults disagree.

### Flow and verification

- The crossing check traces the routed netlist, classifies every crossing, keys it by RTL name and fails on an unclassified crossing, a LUT before a synchronizer or an unlisted LUT-formed reset.
- `make bram-halves` in `make test` simulates nextpnr's routed netlist of one tap FIFO.
- `make pins` compares every port's pin and I/O standard with release 1.0.
- Each seed's place and route stops at `PNR_LIMIT` with the router's state; a stale coverage reason fails the coverage stage.
- `make pnr` fails when the bitstream does not pack, and `make results` runs seeds 5 to 8 after the gate-level run and counts how many pass.
- `make utilisation` attributes the PHY reset, the LED synchronizer and the registered `STATUS` sources to the control row again.
- The I/O budgets check the RGMII pads against the data sheet's pin-referenced figures, which are missing, so those checks are undecided.
- The register path's unit testbench loses the LRC lock with the read pointer away from zero and at 33 instants around a request's commit, and catches the write pointer reset by the lock loss as a planted fault.
- New top-level cases for sessions 512 to 559, the stop race, the PHY reset, forced holdover during the longest run of record slots and a core reset after a clear's end; the book event testbench covers two waiting events, device resets and a tap loss in a confirm.

## 1.0 (commit aeaae44)

The first release: the 512-session image, made and checked from a clean checkout by `make results`, which passed 7 of 7 steps in 3 h 59 min (`runs/release-1.0`). Every clock meets on seeds 1 to 4 and at 560 sessions on seed 1. `VERSION` reads 0x000006 with its release field at 1.0, and `BUILD` reads the commit the image was built from.

### Design

- Eight receive-only RGMII taps stamped at the start delimiter from the disciplined 48-bit time base, merged in stamp order under a watermark that a dead tap leaves within 2 µs.
- The 75 MHz core: a 32-deep sequence window for each of 512 sessions, acknowledgement-to-order latency in per-gateway histograms, and the level book of 256 ticks a side for 1,024 symbols in the two external SRAMs.
- Records in UDP batches on the gigabit export port, which carries the register bus too; loss records for every record refused, cut off or not sent.
- The rules the specification had left open: `DOMAIN_RESET` while its reset is pending, `HISTOGRAM_CLEAR`'s answer, `CLEAR_DONE` after a tap loss during a confirm or after a reset, and the window writes of a message cut off by a core reset.
- A core reset loses no event and no folded exception: the event queue (64 entries, derived in `doc/core.rst`), its hold registers, the fold counts, the liveness unit's tap events and the book engines' waiting events are kept through it.
- Timing closure of the 512-session image: the register slaves, the time conversion, the tap FIFO pops, the band move and the liveness pick in the core, and four paths of the stamp domain, start from registers; every clock is routed on the clock network, including the five that nextpnr's global router leaves; each tap's FIFO block RAMs and receive-clock flip-flops are held in its side's strip.

### Hand-off

- Pinout for the board layout generated from the LPF (`doc/pinout.rst`), the clock and reset document, the bring-up guide, the I/O budgets of every external interface from the routed design, and the floorplan section of the timing document.
- Utilisation by unit against the specification's estimates (`doc/core.rst`).

### Verification

- Top-level testbench against the reference model, with line coverage, a four-state run, planted faults, unit testbenches, two Murphi models, simulation of the synthesized netlist, the long line-rate cases and the case at the true one-second PPS interval.

### Open at this release

See the README's status and known issues. In short: the clock network delay is assumed in every I/O budget, the export transmit budget misses by 0.10 ns on an assumed output skew, the routed netlist cannot be simulated, the 560-session image has one seed and is not run under the top-level testbench, one seed of an earlier run did not finish routing, and nothing has been tried on a board.
