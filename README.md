# heifer-oga

heifer-oga is the FPGA image of an order gateway auditor for the Lattice LFE5U-85F, speed grade 7, CABGA554. It watches four gateway-to-engine links through eight receive-only RGMII taps (four carry orders, four carry acknowledgements), stamps every frame at its start delimiter from a disciplined 48-bit, 8 ns time base, and merges the taps in stamp order. A 75 MHz core audits every message: a 32-deep sequence window for each of 512 sessions, acknowledgement-to-order latency into per-gateway histograms, and a level book of 256 ticks a side for 1,024 symbols in two external 512K × 18 SRAMs that gives each order the quantity resting ahead of it. Results leave as 16-byte records in UDP batches on a gigabit export port, which also carries the register bus.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | link messages, records, batch and register frames, register map, order classes, acknowledgement outcomes, meeting requests |
| [doc/core.rst](doc/core.rst) | core slot schedule, merge, session unit, book engine and SRAM timing, record path, derivations |
| [doc/pins.rst](doc/pins.rst) | pin and bank plan |
| [doc/clocks.rst](doc/clocks.rst) | clocks, PLLs, resets, clock crossings, configuration flash |
| [doc/design_review.rst](doc/design_review.rst) | review table of the plan's faults and their fixes |
| [doc/models.rst](doc/models.rst) | the two Murphi models |
| [doc/verification.rst](doc/verification.rst) | test plan of the top-level testbench, line coverage, gate-level smoke test and four-state run |
| [runs/](runs/) | records of the runs that decided something |

## Building and testing

The tools are Yosys (with read_slang), nextpnr-ecp5 and ecppack with the Trellis database, Verilator 5, Icarus Verilog, g++, Python 3 and, for the models, rumur. `.ci/run` installs what is missing from Debian's packages.

| Command | What it does | Time |
|---|---|---|
| `make test` | lint, pin check and its bad inputs, flow checks, unit testbenches, top-level testbench built with line coverage and the coverage report, four-state run, synthesis of the whole design and packing for the device. This is the test command. `.ci/run` runs its stages one at a time (`make lint`, `make pins`, `make test-pins`, `make test-flow`, `make unit`, `make coverage`, `make four-state`, `make synth`, `make pack`) and counts each. | about 20 min |
| `make gate` | smoke case of the top-level testbench on the synthesized netlist, not part of `make test` | about 19 min |
| `make coverage-doc` | rewrites the coverage part of `doc/verification.rst` from the last coverage run | a few seconds |
| `make model` | both Murphi models and their seeded faults | about 3 min |
| `make pnr SEED=1` | place and route of the whole design, bitstream, report, crossing check and placement picture under `build/pnr/` | about 35 min |
| `make seeds SEEDS="1 2 3 4"` | four seeds side by side | about 40 min |
| `make results` | every result from a clean checkout: models, tests and four seeds | about 75 min |

`build/` is where every stage writes. Stages are rerun when the content of their inputs changes.

## Status

Figures below come from the runs named with them, on the commit given. `runs/` holds the full-size place-and-route records.

### Met

| Target | Result | Run |
|---|---|---|
| Pin plan: every port placed with its I/O standard, banks never mix 2.5 V and 3.3 V, receive clocks on PCLKT pads and the export receive clock on LRC_GPLL0T_IN | 165 of 259 pins, 82 of 86 at 3.3 V; `check_pins.py` passes and fails on each of 15 bad LPFs | `make pins test-pins` |
| Protocol models | merge 5,247,301 states, book 2,401,491 states, no error, every seeded fault caught | `make model`, `runs/model/record.rst` |
| Top-level testbench against the reference model, all eight taps at full width with drifting clocks, both SRAMs and the export PHY modelled | 23 of 23 cases pass, every record compared field by field (time fields within ±2 ticks) | `make tb` in CI at commit 56f4c06 |
| Unit testbenches | 487 checks pass: tap 30, merge and liveness 120, time base 66, session 16 (20 cases at 512 and 560 sessions), book 16, export transmit 138, registers 101 | `make unit` in CI at commit 56f4c06 |
| CI from a clean clone with an empty HOME | passes in 15 min 56 s with 9 of 9 stages: lint, pin check, pin check cases, flow checks, unit testbenches, top-level testbench with line coverage, four-state run, synthesis, packing | `.ci/run` |
| Line coverage of `rtl/*.v` from the top-level cases, target 90% | 2,939 of 3,261 lines, 90.1%; 92 of 94 uncovered ranges explained in `doc/verification.rst` | `make coverage` |
| Four-state run of the whole top level after reset, no X or Z on any output | no unknown output value in 45 µs with four orders on tap 0 and one batch out; fails as it must with a planted X | `make four-state` |
| Line rate (long testbench run, not in CI) | 11.848 M messages/s on eight taps at line rate for 2 ms and 5.982 M order records/s (811.9 Mb/s of batches) on the export port, 11,904 records compared; 40 band moves at line rate with 75,892 records compared and none lost | `tb/top/run.sh --long` at commit 953129e |
| Whole design synthesizes and packs for the device | 32,374 LUT4 and carry slots (38.7%), 29,046 flip-flops, 127 of 208 block RAMs, no multiplier | `runs/pnr-05-slot-copies` |
| Bitstream packs from a full-size place and route | packed on seeds 1 and 3, although two clocks miss their targets | `runs/pnr-05-slot-copies` |
| Gray-coded crossings within 7 ns of routed skew | 39 Gray buses, worst skew 1.12 ns on either seed | `runs/pnr-05-slot-copies` |
| Receive, export receive, management and oscillator clocks at full size, on two seeds | rx 132.4 to 174.3 MHz and export receive 178.9 and 180.4 MHz against 125, management 70.0 and 72.3 against 25 | `runs/pnr-05-slot-copies` |

### Open

| Target | State | Run |
|---|---|---|
| core_clk 75 MHz at full size | 70.07 and 69.23 MHz (seeds 1 and 3), limited by the ask engine's combinational command selection and the 5.5 ns trip to the bank 4 address cells; the fix, selecting each command a cycle ahead, is not made yet | `runs/pnr-05-slot-copies` |
| stamp_clk 125 MHz at full size | 115.96 and 116.70 MHz, limited by the time base's register read select and the register response FIFO's read logic; 126.04 MHz was reached once with an earlier design and seed | `runs/pnr-05-slot-copies`, `runs/pnr-02-register-stage` |
| Closure on the committed seed and one of three others, all four reported | not reached | |
| SRAM and RGMII I/O budgets from routed delays | budgets written with assumed figures only | `doc/timing.rst` |
| 560-session image closed on the same pins | unit tests and synthesis only | |
| Gate-level smoke test | the smoke case fails on the netlist with one SRAM bus error on each side at power-up (see Known issues); every record, event, register answer and SRAM level agrees | `make gate` |
| Three planted faults caught in CI | not built yet | |

## Known issues

- Timing at full size is not closed (see Open). The tap strips hold only the FIFO block RAMs, because constraining every tap cell left packer clusters with no legal place; the tap logic follows its pads and block RAMs but spreads up to column 40. The SRAM and RGMII I/O budgets in `doc/timing.rst` rest on assumed part, board and pad figures, because nextpnr reports no pad delays for this device.
- nextpnr applies DRIVE only on 3.3 V pins, so the RGMII transmit, MDIO and PHY reset pins run at the device's default drive.
- A core reset counts the messages it cuts off (at most four, five with a record held behind a loss record) in a loss record with cause bit 2, and counts every cut-off acknowledgement as an exception record lost, even one that would have given no record. Events waiting in the record stage's queue or in the units that raise them, and folded exceptions not yet sent in a summary record, are lost without a count.
- A frame that has ended but is not yet written when its receive clock stops is dropped and counted as oversize, and a down tap stays in the watermark for 12 core cycles so that a message written just before its receive reset is released in order. A receive clock that pauses for less than the 1 µs stop detection in a frame's last bytes or before its write is not caught by the 137-tick limit, because the receive domain's copy of R pauses too, so that message can reach the merge later than L and be released late. The core's stop flag sets the hold of the FIFO write asynchronously, so a clock that resumes at the instant the stop is detected, with a write pending, could still split that write.
- A stamp older than 17 step boundaries (557 µs) would convert inexactly; the tap FIFOs bound the age to 328 µs.
- The dual-boot fallback has not been tried on a board, and a 128 Mbit flash is assumed. The flash read-data timing through USRMCLK has not been checked against routed delays.
- `tap_regs` is an 80-to-1, 32-bit register mux of about 2,300 LUTs, because the tap counters reach it as one flat bus.
- The stamp-domain block RAMs are DP16KD cells placed by hand in `rtl/registered_ram.v`, because Yosys does not use the block RAM output register. Their connections are checked in simulation against a cell model written from Yosys's own port mapping, not against the vendor's model or on a board, and the record FIFO takes eight block RAMs instead of four.
- Out of context the register bus reaches 158.28 MHz on the stamp clock (seed 1, 153.26 and 150.38 MHz on seeds 2 and 3), below the 167 MHz floor. The limit is the answer capture of the stamp side of `reg_bridge`, which reaches 182.95 MHz alone but is placed among the management logic inside `regbus`. The regs script checks `regbus` against 125 MHz on the stamp clock and its own stamp-side parts against 167 MHz.
- Line coverage is measured on the top-level cases only, and the unit testbenches are not measured.
- The top-level testbench runs the time base with a second of 100 µs, and its one case at the true second runs outside CI (`tb/top/run_second.sh`). Its references are exact, so the steering of the offset is left to the time base unit testbench. It does not simulate the export link going down, a tap FIFO overflow, parity errors, folding into summary records, tap disable through `CONTROL`, histogram clear, or flash, MDIO and reboot. The unit testbenches cover folding, parity, histogram clear, flash and MDIO.
- The testbench predicts stamps only to ±2 ticks, so time fields are compared with that tolerance and every other field bit for bit. It also probes the top level's reset nets to time its accesses around resets, takes the flash clock and the MDIO output enables from inside the top level, and sets the export PLL cell model's period every half cycle so that its output follows the drifting export receive clock.
- In the equal-stamp case, start delimiters 4 ns apart on two taps got equal stamps in 59 of 60 pairs. Each tap quantizes R on its own receive clock, whose phase is fixed over the case, so this is expected, but it was not examined further.
- An event waits for a slot without a record. A long enough run of records would overflow the 16-entry event queue, which is then counted in a loss record.
- The models leave out the lag of each domain's copy of R, stamp widths and wrap, `CONTROL` disable, the hold time as a number, the other book side, parity, quantities above 3, band load mode and core reset.
- The book clear relies on an even number of words so that its last write falls on k = 1, 3 or 5. The path from the session's request registers to the SRAM output cells is the only link from another unit to the pads, and must close at full size for both SRAMs.
- The register stage between each bridge and its units withdraws an access in the cycle a unit answers, and relies on every unit answering an access once.
- SESSIONS below 16 is not supported.
- Repeated code: the two book-engine and two PLL instantiations in the top level are written out twice, and the merge and time-base unit scripts (`run.sh`, `timing.sh`, `mutants.sh`) share most of their lines.
- The core clock is limited by the book engine presenting each SRAM command combinationally in the cycle before the output cell registers it, so the command selection and the 5.5 ns trip to the ask address pins in bank 4 share one cycle. Selecting each command a cycle ahead from a register would keep the SRAM schedule; it is not made yet.
