# Twenty-second full-size run: every frame and batch counted once around a reset

Run: `PNR_THREADS=2 make seeds SEEDS="1 2 3 4 5 6 7 8"`, all eight side by side, from a worktree at commit 5938fd8 with an empty `build/` (560 sessions, static placer, router1, `PNR_LIMIT` 6000 s), from 04:43 to 05:19 UTC. The RTL is that of commit 49ebc9a and has not changed since. It is a new place and route of the whole image, not an ECO, and no ECO or metal change script exists.

## Cause and fix

An ARP request whose last byte reached the export receiver within two cycles of an export receive reset's start got no reply and no count, and a frame whose judgement overlapped the reset's end could be counted twice. The dropped-frame count chose its branch on `exp_rx_rst` seen through two flops, while the reset clears the frame state, the judgement and the commit at once. The reset starts and ends on an `exp_rx_clk` edge, so `export_rx` now reads it directly: each frame end is followed for the four cycles to its outcome, and it is counted as dropped when the reset meets any of them (commit a7936d1).

The same pattern was looked for in every other counter that reads a reset through a different path than the one that clears its sources. Two more were found and mended:

- A stamp reset on any of the five edges after a batch's last byte had entered the output cells counted the whole batch as lost, although it was on the wire, and the next batch reused its sequence number. The transmitter now releases the batch or response on the edge that loads the last byte into the output cells (commit 4385e53).
- A tap declared down on the first edge of a core reset lost its receive reset, because the liveness admission state sees the core reset through two flops while the reset cleared the reset pulse and request at once. The pulse now starts on the admission state's view of the reset and only the device reset clears it (commits 7048f60 and 49ebc9a). A first version that also ran the stop watch through the core reset made `event_time_core_reset` fail, because a tap's own receive reset then showed in its `TAP_DOWN` reason, so the stop watch keeps its core reset.

The record stage, the record and response FIFOs, the register bridges, the tap receivers and the book, session and histogram counters were read for the same pattern, and their latencies agree.

## Every clock

| clock | target MHz | run 21, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 | seed 6 | seed 7 | seed 8 |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clk | 75.0 | 86.36 | 91.20 | 88.33 | 94.46 | 90.67 | 86.84 | 93.41 | 88.97 | 93.50 |
| stamp_clk | 125.0 | 158.25 | 143.86 | 145.45 | 140.29 | 138.83 | 138.97 | 134.17 | 141.60 | 138.79 |
| clk25_in | 25.0 | 179.40 | 163.13 | 182.68 | 161.97 | 159.16 | 178.03 | 176.83 | 148.92 | 142.98 |
| exp_rx_clk | 125.0 | 156.64 | 169.23 | 170.13 | 164.77 | 172.21 | 168.58 | 155.62 | 156.89 | 168.49 |
| mgmt_clk | 25.0 | 69.10 | 71.11 | 67.83 | 71.66 | 73.36 | 69.81 | 70.78 | 70.64 | 67.17 |
| rx_clk[0] | 125.0 | 154.32 | 166.56 | 180.90 | 158.58 | 177.18 | 170.56 | 157.75 | 171.85 | 169.26 |
| rx_clk[1] | 125.0 | 162.71 | 142.19 | 150.42 | 151.79 | 143.70 | 155.18 | 153.40 | 153.35 | 160.46 |
| rx_clk[2] | 125.0 | 144.74 | 173.88 | 161.63 | 141.18 | 152.16 | 154.06 | 175.38 | 172.47 | 176.62 |
| rx_clk[3] | 125.0 | 168.24 | 146.86 | 151.84 | 160.93 | 152.91 | 167.98 | 153.89 | 176.18 | 137.80 |
| rx_clk[4] | 125.0 | 158.60 | 156.27 | 153.23 | 166.94 | 158.28 | 164.20 | 179.50 | 166.44 | 169.81 |
| rx_clk[5] | 125.0 | 163.83 | 159.59 | 153.75 | 160.21 | 145.29 | 169.15 | 162.65 | 171.67 | 155.16 |
| rx_clk[6] | 125.0 | 153.28 | 148.99 | 152.21 | 167.17 | 149.19 | 153.66 | 168.80 | 158.86 | 166.64 |
| rx_clk[7] | 125.0 | 156.99 | 153.66 | 167.06 | 157.04 | 163.53 | 142.33 | 161.19 | 150.11 | 166.28 |
| place and route, s | | 2,265 | 1,669 | 1,178 | 1,035 | 1,171 | 1,107 | 1,785 | 1,026 | 1,125 |

Every seed meets every clock with setup and hold, nextpnr exits 0 on every seed and reports no hold/min time violation after routing, every bitstream packs (1,253,200 to 1,256,270 bytes), all 13 clocks are on the clock network with every load routed, and the I/O cell check finds 0 faults on each seed. The least core margin is seed 5 at 86.84 MHz (15.8%), and the least stamp margin seed 6 at 134.17 MHz (7.3%).

## Worst paths

The core's worst path is the time conversion's step sum on seeds 3, 4, 6, 7 and 8 (10.59 to 11.24 ns), the record stage's folded sum into `folded_any` on seeds 1 and 5 (10.97 and 11.51 ns) and the time conversion's copy of R on seed 2 (11.32 ns). On six seeds the stamp clock's worst path runs from the batcher's half state (`send_half`, `close_status`, `capture_cause`) through the transmitter's start decision, 6.95 to 7.45 ns, against 6.32 ns on seed 1 of run 21. The new release flop `gap_first` and the receiver's end tracking are on no worst path.

    core_clk, seed 5: records.folded_sum[0] -> records.folded_any, 11.51 ns, 37 steps
    stamp_clk, seed 6: export_transmit.batch_unit.close_status[1] -> export_transmit (start decision), 7.45 ns, 17 steps

## Crossings

`scripts/crossing_check.py` passes on every seed, with 220 buses (67 level, 40 Gray, 34 handshake, 78 reset, 1 pad input), none unclassified and none failing. The export receiver's synchronizer of its own reset is gone, and the check's bus count is unchanged because it was a synchronizer of the domain's own reset, not a crossing.

| seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| least slack, level (bound 8.00 ns), ns | 3.50 | 3.09 | 2.05 | 2.47 | 2.80 | 3.62 | 2.58 | 3.08 |
| least slack, Gray (7 ns), ns | 3.37 | 3.59 | 3.32 | 3.62 | 3.11 | 3.59 | 3.19 | 3.41 |
| least slack, handshake, ns | 13.86 | 14.00 | 13.91 | 13.94 | 13.67 | 13.87 | 13.90 | 13.95 |
| least slack, bounded reset release, ns | 6.82 | 6.69 | 6.38 | 6.73 | 6.62 | 6.64 | 7.21 | 6.51 |

## Floorplan and I/O

The floorplan figures pass on every seed, with 325 to 469 tap cells (166 to 253 of them receive flops) in the core's area. The I/O budgets are unchanged: 58 checks a seed, 18 undecided for the missing data sheet figures, and of 17 estimates one unmet, the export transmit on its assumed output skew.

## Units out of context

| unit | clock | MHz | target |
|---|---|---|---|
| export receiver (`tb/unit/regs/run.sh`) | exp_rx_clk | 188.01 | 167 |
| export transmitter (`tb/unit/export_tx/pnr.sh`) | stamp_clk | 192.38 | 167 |
| liveness (`tb/unit/merge/timing.sh`) | core_clk | 168.12 | 75 in the script, 100 for a third of margin |

## Simulation of this RTL

`make test` on the RTL of 49ebc9a passed every stage but coverage, which failed on three stale reasons: the export receive reset sweeps of `reset_export_rx_arp` release the reset in the middle of frames, so the receiver now meets unexpected first bytes and its discard state in the cases. The reasons were removed (commit 1c4ebc6), and the 69 cases cover 3,590 of 3,666 lines (97.9%) with 71 of 71 cases and self-tests passing and 786 unit checks passing. The four-state run passed. `.ci/run` on a clean clone of commit 9fb1292 with an empty HOME then passed 13 of 13 stages (728 s of stages).

`make gate` passed `smoke`, `line_rate`, `folding` and `tap_fifo_overflow` on the synthesized netlist (4 of 4, 1,049 s beside other runs). `tb/top/run.sh --long` passed the three long cases: `long_tap_rates` delivers 23,808 of 23,808 messages (11.9052 M a second against 11.9060 M offered), the export reads 5.953 M order records a second and 806.3 Mb/s between full batches, and the worst release is 1.846 µs after its start delimiter against 2.117.

`make routed-sim ROUTED_JSON=.../s560_seed1/routed.json` passed `smoke` (1,695 s) and `line_rate` (1,162 s) on seed 1's routed netlist, 2,051 s in all with the harness build, beside other runs:

    export link down 0.000 to 20001.760 us: 0 order, 0 exception and 10 event records missing ..., 1 loss records report 0, 0 and 10
    routed_sim: 2 passed, 0 failed, 2051 s in all

With `ROUTED_PLANT=iddr_swap`, which exchanges one tap's IDDRX1F outputs in the same netlist, both cases fail (31 and 1,863 errors, 1,925 s): "routed_sim: the planted fault iddr_swap is caught by every case".

## Not checked by this run

The case at the true one-second interval was started on this RTL and stopped after a few minutes, because it takes about 4.7 hours. No top-level case places a core reset on one chosen edge of a stop's detection, and the resets of `reset_stamp_release` are placed from offsets measured once, which the harness does not check. After this run only a comment of `rtl/export_tx.v` changed (commit 5489661).

![placement, seed 1](placement.png)
