# Twenty-first full-size run: the mended RTL

Run: `PNR_THREADS=2 make seeds SEEDS="1 2 3 4 5 6 7 8"`, all eight side by side, from a worktree at commit fd6ba8b with an empty `build/` (560 sessions, static placer, router1, `PNR_LIMIT` 6000 s), from 00:40 to 01:21 UTC. The RTL carries five mended defects: a damaged runt counted as a runt, a confirm accepted while a tap was down marking its side complete, a reset that started before its answer had left, a band move across the wrap of the base dropping its levels, and an export PHY reset that left the export link up, together with the response cut by a stamp reset. It is a new place and route of the whole image, not an ECO. The column 58b846a is seed 1 of the RTL before, placed the same day alone from 23:55. The RTL has not changed since fd6ba8b.

## Every clock

| clock | target MHz | 58b846a, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 | seed 6 | seed 7 | seed 8 |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clk | 75.0 | 90.97 | 86.36 | 87.73 | 85.50 | 92.37 | 86.99 | 93.65 | 90.97 | 88.53 |
| stamp_clk | 125.0 | 150.01 | 158.25 | 151.45 | 144.11 | 157.23 | 151.06 | 137.91 | 153.30 | 137.72 |
| clk25_in | 25.0 | 172.24 | 179.40 | 180.08 | 154.08 | 151.38 | 163.53 | 169.23 | 165.98 | 166.53 |
| exp_rx_clk | 125.0 | 149.05 | 156.64 | 161.81 | 162.02 | 174.40 | 161.94 | 173.67 | 172.18 | 160.57 |
| mgmt_clk | 25.0 | 73.69 | 69.10 | 71.20 | 72.34 | 69.81 | 71.99 | 71.86 | 68.78 | 70.24 |
| rx_clk[0] | 125.0 | 165.32 | 154.32 | 129.77 | 154.18 | 142.33 | 154.42 | 167.42 | 138.31 | 163.40 |
| rx_clk[1] | 125.0 | 164.64 | 162.71 | 152.63 | 158.43 | 165.86 | 162.44 | 160.10 | 152.84 | 144.05 |
| rx_clk[2] | 125.0 | 147.45 | 144.74 | 166.50 | 157.73 | 150.04 | 151.77 | 147.60 | 167.36 | 151.65 |
| rx_clk[3] | 125.0 | 172.44 | 168.24 | 154.11 | 152.88 | 165.48 | 154.34 | 156.69 | 161.79 | 163.93 |
| rx_clk[4] | 125.0 | 153.02 | 158.60 | 156.25 | 169.69 | 140.45 | 154.56 | 141.74 | 157.23 | 142.76 |
| rx_clk[5] | 125.0 | 144.68 | 163.83 | 167.59 | 148.88 | 166.86 | 173.28 | 164.47 | 150.22 | 162.60 |
| rx_clk[6] | 125.0 | 170.79 | 153.28 | 127.24 | 135.52 | 148.30 | 159.41 | 152.72 | 144.47 | 149.12 |
| rx_clk[7] | 125.0 | 162.60 | 156.99 | 160.90 | 153.26 | 172.77 | 174.58 | 155.26 | 166.75 | 155.52 |
| place and route, s | | 3,182 | 2,265 | 1,107 | 998 | 993 | 1,082 | 1,060 | 1,018 | 1,042 |

Every seed meets every clock with setup and hold, nextpnr exits 0 on every seed and reports no hold/min time violation after routing, every bitstream packs, every clock is on the clock network (13 globals), and the I/O cell check finds 0 faults on each seed. The least core margin is seed 3 at 85.50 MHz (14.0%), and the least stamp margin seed 8 at 137.72 MHz. Router1 routed seeds 2 to 8 in 993 to 1,107 s; seed 1 took 2,265 s, with a stall of about 20 minutes near 114,000 arcs left, from which it recovered.

## Worst paths

The core's worst path is the record stage's folded sum into `folded_any` on seeds 2, 3 and 7 (10.99 to 11.70 ns) and the time conversion's step sum on seeds 1, 6 and 8 (10.68 to 11.58 ns), as in run 20. Seed 4's runs from the liveness pick into the event queue (10.83 ns) and seed 5's from the session unit's message register to `group_hit` (11.50 ns). No path of the mended logic (the book engines' tap state and move distance, the response count, the transmitter stop, the receiver's verdict) is a worst path of its clock.

    core_clk, seed 1: time_conv.boundaries_after -> time_conv.steps_after, 11.58 ns, 87 steps
    core_clk, seed 3: records.folded_sum[3] -> records.folded_any, 11.70 ns
    stamp_clk, seed 1: export_transmit.batch_unit.send_half -> export_transmit.before_last, 6.32 ns

## Crossings

`scripts/pnr.sh` at fd6ba8b ran the first version of the routed crossing bound, which held every reset release to one destination period. It failed 3 to 4 reset buses on seeds 3, 4 and 6, so `make seeds` reported failure:

    clk25_in core_clk -> rx_clk[4] | clocks.rx_domain[4].rx_sync.(rtl/clock_reset.v:11) (reset, 1 of 1 bits)
        from clocks.device_hold, clocks.domain_hold, liveness_unit.(rtl/liveness.v:78) | worst path 8.92 ns over its bound 8.00 ns

These are the asynchronous reset inputs of the tap receive reset synchronizers, formed in LUTs from the device hold, the domain hold and the liveness state. A release there is not a hazard, because the synchronizer's first flop loads a constant and its second flop resynchronizes it. The rule that replaced it (commit 0854c15, before these results were read) bounds a reset release where a flop loads from another flop under the same reset, and lists the first flop of each reset with its delay. With the check of commit 0854c15 run on each seed's files (`crossing_check.py` on the seed's `crossings.json`, `routed.json`, `crossing_delays.sdf` and `nextpnr.log`), all eight seeds pass:

| seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| least slack, level (bound 8.00 ns), ns | 3.10 | 2.04 | 2.32 | 1.81 | 3.30 | 2.33 | 2.90 | 3.10 |
| least slack, Gray (7 ns), ns | 3.29 | 3.56 | 3.88 | 3.32 | 3.35 | 3.79 | 3.63 | 3.62 |
| least slack, handshake, ns | 14.08 | 13.63 | 13.63 | 13.61 | 13.76 | 13.89 | 13.87 | 13.85 |
| least slack, bounded reset release, ns | 6.27 | 6.64 | 6.91 | 6.02 | 5.97 | 6.37 | 5.99 | 6.46 |

Every seed lists 220 buses (67 level, 40 Gray, 34 handshake, 78 reset, 1 pad input), none unclassified and none failing; of the reset buses 42 are bounded and 36 are first flops listed with their delay. Against run 20's 215 buses, the new ones are the response count (Gray), the transmitter stop and its report (levels) and the export link reset. The least level slack is the 10 MHz pad's synchronizer into the stamp clock on every seed.

## Floorplan and I/O

The floorplan figures pass on every seed, with 301 to 503 tap cells (165 to 262 of them receive flops) in the core's area. The I/O budgets are unchanged: 58 checks a seed, 18 undecided for the missing data sheet figures, and of 17 estimates one unmet, the export transmit on its assumed output skew.

## Simulation of the mended RTL

`make gate` on the same RTL passed `smoke`, `line_rate`, `folding` and `tap_fifo_overflow` on the synthesized netlist (4 of 4, 776 s). `make test` passed every stage but the four-state run, whose 45 µs ended inside the 20 ms PHY reset, during which the export link is now down. The run was given a 10 µs PHY reset (commit a7f1203) and passes.

`make routed-sim ROUTED_JSON=.../s560_seed1/routed.json` ran `smoke` and `line_rate` on seed 1's routed netlist, with the cases moved past the image's 20 ms power-up PHY reset (commit c6bbf7b): 2 of 2 passed in 1,436 s, and with `ROUTED_PLANT=iddr_swap` both failed (31 and 1,863 errors).

    export link down 0.000 to 20001.760 us: 0 order, 0 exception and 10 event records missing ..., 1 loss records report 0, 0 and 10
    routed_sim: 2 passed, 0 failed, 1436 s in all
    routed_sim: the planted fault iddr_swap is caught by every case

## Not checked by this run

The long cases and the case at the true one-second interval were not run on this RTL.

![placement, seed 1](placement.png)
