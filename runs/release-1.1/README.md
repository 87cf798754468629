# Release 1.1: make results from a clean checkout

Run: `git clone` of the project at commit 9ee6c1c into a new folder, `build/` linked to an empty folder, then `make results` (`scripts/results.sh`, 560 sessions). It started at 2026-12-22 18:52:52 UTC. The case at the true one-second interval ran beside the other steps, which ran in turn and ended at 22:26:33 UTC after 12,821 s. The true-second case was stopped at 1.85 s of its 2.0012 s when the machine was stopped, so `make results` did not finish and wrote no `build/results/summary.txt`. The case was then run alone from a second clean clone at 9ee6c1c with an empty `build/`, and passed (below).

| step | command | exit | wall time |
|---|---|---|---|
| model | `make model` | 0 | 182 s |
| test | `make test` | 0 | 782 s |
| seeds | `make seeds` (seeds 1 to 4) | 0 | 3,814 s |
| pack-512 | `make pack SESSIONS=512` | 0 | 259 s |
| long | `bash tb/top/run.sh --long --jobs 3 --sessions 560` | 0 | 379 s |
| gate | `make gate` | 0 | 1,404 s |
| seeds-5-8 | `make seeds SEEDS="5 6 7 8"` | 2 (counted, not fatal) | 6,001 s |
| second | `bash tb/top/run_second.sh` | stopped at 1.85 s with the machine | more than 16,900 s |
| second, again | `SESSIONS=560 bash tb/top/run_second.sh` by itself, from a clean clone at 9ee6c1c | 0, `long_time_base_second` passes | 16,816 s |

An earlier start at 18:43 stopped at once, because `rumur` was not installed on this machine (`make model` exit 2). It was installed from Debian's packages and the run was started again on an emptied `build/`.

## Every clock

Static placer, two threads a seed, seeds 1 to 4 side by side. nextpnr exited 0 on every seed, no allow-fail or allow-unconstrained option was given, and the routed analysis printed no hold/min time violation. Figures are nextpnr's, which leave out the clock network.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.0 | 86.87 | 89.95 | 83.51 | 85.93 |
| stamp_clk | 125.0 | 147.67 | 133.69 | 133.16 | 144.76 |
| rx_clk[0] | 125.0 | 160.05 | 163.35 | 155.50 | 156.49 |
| rx_clk[1] | 125.0 | 156.52 | 151.75 | 148.35 | 159.36 |
| rx_clk[2] | 125.0 | 156.99 | 139.43 | 156.81 | 152.11 |
| rx_clk[3] | 125.0 | 170.07 | 173.19 | 168.29 | 157.90 |
| rx_clk[4] | 125.0 | 175.50 | 146.28 | 166.86 | 168.07 |
| rx_clk[5] | 125.0 | 170.71 | 159.34 | 175.10 | 143.88 |
| rx_clk[6] | 125.0 | 164.42 | 150.81 | 168.01 | 155.16 |
| rx_clk[7] | 125.0 | 162.60 | 156.74 | 150.15 | 165.98 |
| exp_rx_clk | 125.0 | 159.21 | 161.47 | 159.41 | 167.25 |
| mgmt_clk | 25.0 | 72.09 | 68.87 | 73.51 | 74.19 |
| clk25_in | 25.0 | 158.20 | 179.37 | 160.44 | 164.23 |
| place and route, s | | 2,284 | 3,540 | 1,804 | 1,939 |

Seeds 5 to 8 ran after the gate-level step, to give the share of seeds that close: 1 of 4 passed every check of `make pnr`.

| seed | outcome | core_clk | stamp_clk | lowest rx_clk | exp_rx_clk | mgmt_clk | place and route, s |
|---|---|---|---|---|---|---|---|
| 5 | routed, stamp_clk not met | 90.76 | 120.71 | 139.08 | 154.77 | 69.53 | 2,089 |
| 6 | stopped at `PNR_LIMIT`, 109,936 arcs left | | | | | | 6,000 |
| 7 | stopped at `PNR_LIMIT`, 146,090 arcs left | | | | | | 6,000 |
| 8 | routed, every clock met, every check passed | 89.85 | 145.96 | 149.54 | 172.06 | 68.95 | 1,973 |

On seed 5 the stamp clock's worst path is 8.28 ns, of which 7.20 ns is routing. It runs from the PPS synchronizer's last flop, placed beside the pad at (88,71), to the time base's first-lock logic at (41,32), and 4.68 ns of it is that one route. The PPS edge is used after the synchronizer without a register of its own (`rtl/timebase.v`, `pps_rise`), because the cycle in which it is seen is part of the `TIME_SECONDS` write rule, while the 10 MHz edge is registered. On seeds 6 and 7 router1 stalled: over its last 2,087 s seed 6's arcs left went from 110,782 to 109,936, and over its last 1,646 s seed 7's from 146,345 to 146,090. router1 gives no location, and router2 was not run on these placements. Run 18, at commit 26dd835 with the RTL before the LRC lock change, routed and met on 8 of 8 seeds, so the share that closes moves widely with the placement.

The global clock step routed the five clocks that nextpnr's global router leaves on every seed ("every load of the 13 globals is routed"). Every bitstream packed (ecppack exit 0, 1,245,602 to 1,249,374 bytes). Seed 2's router1 took 3,540 s, the longest of any seed so far and 59% of `PNR_LIMIT`, with its arcs left falling from 84,707 at 130,000 iterations to 13,897 at 371,000.

    core_clk, seed 1: time conversion boundaries -> steps after, 11.51 ns
    core_clk, seeds 2 and 3: book engines' hold arbitration (hold_request) -> bid and ask engine sram_addr, 11.12 and 11.97 ns
    core_clk, seed 4: ask engine band_load_mode -> sram_addr, 11.64 ns
    stamp_clk, seeds 1 to 3: record FIFO read pointer -> available, 6.77 to 7.51 ns
    stamp_clk, seed 4: batcher open -> loss capture, 6.91 ns

Utilisation on every seed: 33,736 TRELLIS_COMB (40.3%), 32,506 flip-flops (38.9%), 140 of 208 block RAMs, 99 LUT RAMs. The 512-session image packed as well (`make pack SESSIONS=512`).

## Floorplan, crossings and I/O

| figure | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| share of each tap's cells in its strip | 88.0% to 99.2% | 91.3% to 98.2% | 92.8% to 98.0% | 96.3% to 98.8% |
| tap cells in the core's area | 473 | 484 | 478 | 326 |
| worst Gray skew, against 7 ns | 1.43 ns | 1.42 ns | 1.64 ns | 1.66 ns |
| longest Gray route, against 7 ns | 3.22 ns | 3.14 ns | 2.71 ns | 3.15 ns |

The crossing check found 209 crossing buses on every seed (65 level, 39 Gray, 34 handshake, 70 reset, 1 pad input), none unclassified and none failing. Run 18 found 208 buses, 35 of them handshake and 68 reset. This RTL adds the device-only reset of the export receive domain (`device_rst_exp_only`), and the difference was not traced bus by bus. The I/O cell check found every interface register in its I/O cell and every clock at its I/O cells (0 faults on every seed). The I/O budget step wrote its budget on every seed, which is not the same as meeting it: of 58 pin checks a seed, 18 are undecided for want of the data sheet's figures and counted as unmet, and of 17 estimates one is unmet, the export transmit skew.

## Tests

`make test` passed 11 of 11 stages in 782 s: lint, the pin check and its bad inputs, the flow checks (91), 678 unit checks (book 22, export transmit 149, merge and liveness 128, registers 205, session 28, tap 40, time base 106), the top-level testbench (60 of 60) with 97.8% line coverage (3,488 of 3,568 lines, 37 uncovered ranges each with its reason), the four-state run, the block RAM halves check, synthesis and packing, and the planted faults (4 caught of 4 runnable). Both Murphi models passed with their seeded faults caught (8 of 8; merge 5,247,301 states, book 2,401,491). The gate-level step passed `smoke`, `line_rate`, `folding` and `tap_fifo_overflow` on the synthesized netlist (4 of 4, 1,404 s).

The long cases passed: `long_tap_rates` (50 s), `long_line_rate` (60 s) and `long_band_moves_line_rate` (296 s). With all eight taps at +100 ppm:

```
  taps: 23808 messages in 2009.0 us, 11.851 M messages a second
  export: 11904 order records in 2002.6 us, 5.944 M order records a second, 806.4 Mb/s of batches on the wire
  merge: 23808 releases, worst delay from start delimiter to release 1.846 us (tap 3, 2087.738 us), bound 2.117 us
  all taps: 11.9060 M messages/s offered, 11.9052 M/s delivered
```

The export figure is taken from the first to the last order record on the wire, and records arrive a batch at a time. At 560 sessions the book clear's `CLEAR_DONE` events come 20.48 µs later than at 512 and hold a batch open as the orders start, so the span is 13.1 µs longer than at 512 (5.983 M a second) with no change in the design. Commits after this release take the rate between the ends of the first and the last full batch, which reads 5.953 M order records a second and 806.3 Mb/s at both session counts.

The true-second case (`long_time_base_second`, the harness built with `PPS_CYCLES` = 125,000,000 and `REF_EDGES` = 10,000,000) was built in 65 s at 18:54 and had simulated 1.85 s of its 2.0012 s by 23:36, about 16,900 s after it was built, at 90 to 130 µs of simulated time a second, with no error printed, when the machine was stopped. The case compares its records with the model only at its end, so that attempt gave no result.

It was run again from a clean clone at 9ee6c1c with an empty `build/`, started at 2026-12-22 23:50:29 UTC and ended at 2026-12-23 04:31 UTC. The harness built in 52 s and the case simulated 2.0012 s in 16,764 s on one core, at 100 to 160 µs of simulated time a second while place and route and `make test` of later commits shared the machine. It passed:

```
  time base: first lock at the PPS edge at 400.000 us (R 49777), TIME_SECONDS 1700000000, step -13607416595057 ticks from R 50033
  time base: holdover (10 MHz lost) from 500.900 us to 2000400.000 us
  time check at 1500000.000 us: TIME 267867747615892, RAW 187500293, offset -13607416595057
  time check at 2000600.000 us: TIME 267867810190892, RAW 250075293, offset -13607416595057
  time status of message records: LOCKED 466, UNLOCKED 238, HOLDOVER 308, 2 on the far side of a change
  2438 messages expected, 1012 records compared, 1041 records received, 37 events, 0 late records allowed
PASS long_time_base_second
```

Its figures equal those of the case at commit 59ec16f (`runs/tb-560`), whose RTL differs in the export receiver, the register bus, the clock and reset unit and the version.

## Not checked by this run

The pad timing rests on the assumed clock network delay of the I/O budgets. The image's routed netlist was not simulated, only one tap FIFO's. The dead-tap bound and the event queue figures come from the coverage stage's cases, whose logs this run's long step replaced, so they are taken from `.ci/run` at a later commit with the same RTL. Nothing was tried on a board.

![placement, seed 1](placement.png)
