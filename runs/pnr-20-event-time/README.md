# Twentieth full-size run: event time, crossing checks and the closure changes

Run: `PNR_THREADS=2 make seeds SEEDS="1 2 3 4 5 6 7 8"`, all eight side by side, from a clean clone at commit 59013b9 with an empty `build/` (560 sessions, static placer, router1, `PNR_LIMIT` 6000 s), from 08:20 to 10:17 UTC. The RTL carries the event stamps, the crossing checks (simulation only), the copies of the core reset's hold, the book engines' SRAM commands loaded a cycle ahead, the placed time base edge flops and the tap register selects. Seven seeds passed every check of `make pnr`. Seed 3 routed with stamp_clk at 124.94 MHz, so `make seeds` failed. router1 converged on all eight within the limit, seed 8 after 5,794 s.

## Every clock

| clock | target MHz | run 19 (8391f78), seeds 1 to 8 | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 | seed 6 | seed 7 | seed 8 |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clk | 75.0 | 73.51 to 89.89 | 88.46 | 91.02 | 89.01 | 84.03 | 86.13 | 90.48 | 92.61 | 91.20 |
| stamp_clk | 125.0 | 132.61 to 153.87 | 151.95 | 146.80 | **124.94** | 138.31 | 141.14 | 149.16 | 153.54 | 141.62 |
| lowest rx_clk | 125.0 | 131.30 to 149.10 | 129.48 | 148.15 | 147.12 | 139.47 | 146.16 | 147.36 | 132.38 | 139.70 |
| exp_rx_clk | 125.0 | 150.53 to 179.34 | 167.25 | 168.92 | 161.55 | 155.26 | 160.75 | 157.75 | 160.49 | 170.27 |
| mgmt_clk | 25.0 | 66.50 to 75.29 | 72.42 | 69.82 | 74.24 | 69.90 | 70.04 | 71.36 | 73.81 | 69.90 |
| place and route, s | | 1,566 to 3,179 | 2,949 | 4,306 | 4,295 | 3,251 | 2,685 | 2,730 | 2,634 | 5,794 |

No seed has a hold violation. The core clock gains most where run 19 was weakest: seed 6 goes from 73.51 to 90.48 MHz, and the lowest core figure of the eight rises from 73.51 to 84.03 MHz.

## Worst paths

The core reset's copies took the record FIFO's write hold off every worst path, and no seed's worst core path now runs from `hold_request` or the band load into `sram_addr`. The core's worst path is the record stage's folded sum into `folded_any` (11.05 to 11.90 ns on seeds 1, 4, 5 and 6) or the time conversion's boundary count into its step sum (10.80 to 10.99 ns on seeds 2, 7 and 8).

    core_clk, seed 4: records.folded_sum[1] -> records.folded_any, 11.90 ns
    core_clk, seed 8: time_conv.boundaries_after -> time_conv.steps_after, 10.97 ns

The stamp clock's worst path on seeds 1 to 4 and 8 is the record FIFO's read side, from `available` through `fetch`, the next-pointer mux and a 10-bit compare back to `available` (6.58 to 8.00 ns), and on seeds 5 and 7 the batcher's `send_half`. No edge flop of the time base is on a worst path. On seed 3 the FIFO's loop misses by 0.004 ns:

    stamp_clk, seed 3: record_fifo_unit.available (68,44) -> 2.00 ns -> fetch (82,59) -> 2.04 ns -> read pointer mux (66,45)
        -> 4 LUT levels of compare -> available, 8.00 ns, 6.09 ns of it routing

`fetch` was placed 15 columns from the FIFO and sat in front of the compare, so the loop crossed that distance twice. Commit 81e15a1 compares both next pointers with the write pointer ahead of the fetch (`more_after_fetch`, `more_without`), so the fetch only selects at the last LUT. The record FIFO reaches 198.73 MHz on the stamp clock out of context (`tb/unit/export_tx/pnr.sh record_fifo`, against 167), the export path unit testbench passes 149 of 149 and the top-level testbench 64 of 64 at 81e15a1.

## Seed 3 again

Seed 3 was placed and routed again from a clean clone at commit 81e15a1 (`PNR_THREADS=2 make seeds SEEDS="3"`, 10:00 to 11:12 UTC, alone beside `.ci/run`). It passed every check of `make pnr` in 3,849 s of place and route: core_clk 84.15 MHz, stamp_clk 152.51 MHz, lowest rx_clk 140.92, exp_rx_clk 176.49, mgmt_clk 70.73, no hold violation. The record FIFO's read loop is no longer the stamp clock's worst path, which now runs inside the FIFO's write pointer synchronizer and decode (6.56 ns). The core's worst path is the time conversion's step sum (11.88 ns). The change moves the placement of every seed, so this shows the path gone on seed 3, not that the other seven still close.

| seed 3 | 59013b9 | 81e15a1 |
|---|---|---|
| core_clk MHz | 89.01 | 84.15 |
| stamp_clk MHz | **124.94** | 152.51 |
| place and route, s | 4,295 | 3,849 |

## Router

router1 stalled for a while on seeds 3 and 8, where the time for 1,000 arcs rose from about 3 s to 60 to 235 s, and both recovered: seed 3 routed in 4,295 s and seed 8 in 5,794 s, 206 s inside `PNR_LIMIT`. A router2 run of seed 8 on the same placement, stopped by hand after 33 iterations, had 2,150 overused wires (1,895 at best). 13% of the overuse lay in x 92 to 99, y 72 to 79 and 11% in x 88 to 95, y 64 to 71, both among session unit cells, on `session.fresh_entry` and `slot_start`, as in runs 17 and 18, and 9% in x 60 to 67, y 64 to 71 among the register bus. The session unit's window compare is the image's tightest area on every seed, and nothing in this run changed it.

## Floorplan, crossings and I/O

Every seed: 13 clocks on the clock network, I/O cell check 0 faults, crossing check 215 buses (65 level, 39 Gray, 34 handshake, 76 reset, 1 pad input), 0 unclassified and 0 failing. The six reset buses beyond run 19 are the core reset's copies. The worst Gray skew is 1.18 to 1.53 ns and the longest Gray route 2.71 to 3.16 ns (seeds 1 to 7) against 7 ns. Utilisation on seed 6: 34,166 TRELLIS_COMB (40.8%), 32,818 flip-flops, 140 of 208 block RAMs. Every bitstream packed (1,250,123 to 1,257,375 bytes). The I/O budgets are those of run 19, with the same 18 of 58 checks undecided for want of the data sheet figures.

`make routed-sim` ran `smoke` and `line_rate` on seed 1's routed netlist of this run: 2 of 2 passed, 1,648 s with the netlist build (`ROUTED_JSON=.../s560_seed1/routed.json make routed-sim`).

## Not checked by this run

Seeds 1, 2 and 4 to 8 were not placed again after commit 81e15a1, which changes the record FIFO, and `make routed-sim` ran on the netlist of 59013b9. `make gate`, the long cases and the case at the true one-second interval were not run on this RTL. `make test` passed 13 of 13 stages in `.ci/run` at 2cd20bf, whose RTL is that of this run.

![placement, seed 1](placement.png)
