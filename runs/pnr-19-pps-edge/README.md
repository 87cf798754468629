# Nineteenth full-size run: the PPS edge registered

Run: `make seeds SEEDS="1 2 3 4"`, then `make seeds SEEDS="5 6 7 8"` beside the last seed of the first four, from a clean clone at commit 8391f78 with an empty `build/` (560 sessions, static placer, router1, `PNR_THREADS=2`, `PNR_LIMIT` 6000 s). The RTL differs from release 1.1 (commit 9ee6c1c) in `rtl/timebase.v` only. Commit f74e3d2 after it changes the top-level testbench and documents, not `rtl/`. Seeds 1 to 4 passed every check of `make pnr` (3,638 s of wall time for the four). Of seeds 5 to 8, seeds 5, 7 and 8 passed, and seed 6 routed with core_clk at 73.51 MHz (2,953 s for the four).

## Cause and fix

On seed 5 of the release run of 1.1 the stamp clock reached 120.71 MHz. Its worst path ran from the PPS synchronizer's last flop beside the pad at (88,71) through the unregistered edge detect to the first-lock logic at (41,32), with 4.68 ns in that one route:

    stamp_clk, release 1.1 seed 5: pad_crossing.stage_2 -> pps_rise -> first-lock logic, 8.28 ns, 7.20 ns of it routing

The PPS edge is now a register, as the 10 MHz edge already was. The captured R and T subtract `PPS_LAG` = 3 instead of 2, and the first-lock wait is derived from it, so the values captured and the step at R(E) + 256 are those of before. The time base sees the edge in the cycle in which R is P + 3, and the `TIME_SECONDS` table of the interface specification moves by that cycle. The time base unit testbench passes 106 of 106 with its pad pulse at edge − 3; on the new RTL with the old placement 10 checks fail. Out of context the time base reaches 187.55 MHz against its floor of 167 (186.36 MHz at 137e9cf). The top-level reference now refuses a `TIME_SECONDS` write that arrives up to 40 ns after a PPS edge, whose outcome the clock phase decides, and `time_seconds_near_lock` places that write 1 µs after the edge; the top level passes 60 of 60 at f74e3d2.

## Every clock

| clock | target MHz | release 1.1, seeds 1 to 4 | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 | seed 6 | seed 7 | seed 8 |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clk | 75.0 | 83.51 to 89.95 | 86.12 | 85.26 | 89.89 | 88.46 | 83.15 | **73.51** | 83.37 | 85.61 |
| stamp_clk | 125.0 | 133.16 to 147.67 | 147.60 | 132.61 | 153.87 | 145.79 | 143.64 | 136.33 | 142.43 | 145.37 |
| lowest rx_clk | 125.0 | 139.43 to 156.52 | 136.97 | 147.91 | 136.65 | 149.10 | 140.77 | 140.37 | 131.30 | 139.78 |
| exp_rx_clk | 125.0 | 159.21 to 167.25 | 171.64 | 160.95 | 150.53 | 154.85 | 178.06 | 179.34 | 165.48 | 169.20 |
| mgmt_clk | 25.0 | 68.87 to 74.19 | 75.29 | 71.95 | 66.50 | 70.25 | 69.67 | 72.84 | 69.85 | 70.03 |
| place and route, s | | 1,804 to 3,540 | 2,187 | 3,179 | 1,566 | 2,607 | 1,627 | 2,724 | 1,781 | 2,065 |

Release 1.1 closed 5 of 8 seeds (seeds 1 to 4 and 8). This run closes 7 of 8, and router1 converged on every seed, where it stalled at `PNR_LIMIT` on seeds 6 and 7 of the release run. The RTL change moves every placement, so the stalls' absence does not show their cause.

No time base path is a worst path on seeds 1 to 5, 7 and 8. On seed 6 the registered edge still sits beside the synchronizer at (90,50) and routes 3.48 ns to the first-lock logic at (49,33), in a 7.34 ns path that meets the stamp clock at 136.33 MHz. The stamp clock's worst paths elsewhere are the batcher's send state into `before_last` (6.78 and 7.54 ns on seeds 1 and 2, 6.96 ns on seed 5) and the record FIFO's stamp reset synchronizer into the batch counters (6.50 to 7.02 ns on seeds 3, 4, 7 and 8).

## Seed 6

Seed 6 misses the core clock by 0.27 ns:

    core_clk, seed 6: clocks.core_reset.hold -> core_rst (84,76) -> (31,33), 5.01 ns -> record FIFO write hold -> write_accept -> 9 LUTs -> a write-side flop whose name synthesis lost, 13.60 ns, 10.85 ns of it routing, 11 LUT levels

The record FIFO gates its write port with `core_rst` itself (`write_hold = core_rst && core_rst_seen`), so that the port is free again in the first cycle after the reset ends, and the reset's hold flop sits near the clock and reset unit while its loads spread over the core. The other seeds' worst core paths stay the book engines' hold arbitration and band load into `sram_addr` (11.68 to 12.03 ns on seeds 5, 7 and 8) and the record stage's folded sum (11.13 to 11.61 ns on seeds 1, 3 and 4). A copy of the core reset's hold flop beside the record FIFO would take the 5 ns route off this path. It was not made, so this path stays open for another run.

## Floorplan, crossings and I/O

Every seed: 13 clocks on the clock network ("every load of the 13 globals is routed"), I/O cell check 0 faults, crossing check 209 buses (65 level, 39 Gray, 34 handshake, 70 reset, 1 pad input), 0 unclassified and 0 failing. The worst Gray skew is 1.26 to 1.92 ns and the longest Gray route 2.70 to 3.66 ns against 7 ns. 309 to 413 tap cells sit in the core's area. Utilisation on seed 1: 33,736 TRELLIS_COMB (40.3%), 32,507 flip-flops (one more than release 1.1), 140 of 208 block RAMs. Every bitstream packed (1,245,699 to 1,250,013 bytes). The I/O budgets are unchanged from release 1.1 (18 of 58 checks undecided for want of the data sheet figures, 1 of 17 estimates unmet).

## Not checked by this run

`make gate`, the long cases and the case at the true one-second interval were not run on this RTL. The unit and top-level testbenches, the four-state run and the planted faults ran in `make test` at f74e3d2.

![placement, seed 1](placement.png)
