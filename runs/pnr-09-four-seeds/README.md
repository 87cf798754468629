# Ninth full-size run: every clock met on four seeds

Run: `scripts/pnr.sh N 512` for seeds 1 to 4 side by side (static placer, `PNR_THREADS=2`) on commit 702e2ed, as `make seeds` runs them. Since the eighth run, the stamp domain answers register reads in registered steps, the register response FIFO's read chain is replaced by a reserved queue, every stamp-domain block RAM on the record path is read through its output register, the band bases are cleared after a device reset and `TAP_STATUS` keeps the reason of the last `TAP_DOWN`. Place and route took 1,540 s, 1,448 s, 1,584 s and 1,316 s. nextpnr exited 0 on every seed, no allow-fail or allow-unconstrained option was given, and all four bitstreams packed (1,176,447 to 1,180,322 bytes, compressed).

| clock | target MHz | eighth run, seed 1 | seed 2 | this run, seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| core_clk | 75.0 | 81.85 | 81.13 | 80.95 | 75.59 | 76.97 | 76.98 |
| stamp_clk | 125.0 | 127.83 | 119.43, not met | 130.98 | 143.80 | 135.81 | 137.61 |
| clk25_in$TRELLIS_IO_IN | 25.0 | 251.70 | 224.01 | 230.73 | 243.19 | 230.36 | 228.15 |
| exp_rx_clk | 125.0 | 188.54 | 183.62 | 157.08 | 177.21 | 185.84 | 180.38 |
| mgmt_clk | 25.0 | 70.18 | 71.07 | 73.37 | 70.44 | 71.31 | 71.65 |
| rx_clk[0] | 125.0 | 171.79 | 165.02 | 167.14 | 164.39 | 184.26 | 147.04 |
| rx_clk[1] | 125.0 | 166.94 | 148.39 | 161.00 | 154.92 | 144.51 | 156.57 |
| rx_clk[2] | 125.0 | 163.43 | 153.75 | 153.09 | 142.65 | 159.52 | 127.71 |
| rx_clk[3] | 125.0 | 155.76 | 180.47 | 175.01 | 162.10 | 156.57 | 152.81 |
| rx_clk[4] | 125.0 | 141.74 | 173.64 | 175.78 | 171.17 | 168.69 | 153.87 |
| rx_clk[5] | 125.0 | 141.08 | 155.91 | 166.20 | 167.67 | 178.79 | 173.91 |
| rx_clk[6] | 125.0 | 166.14 | 158.55 | 164.99 | 161.86 | 160.26 | 173.19 |
| rx_clk[7] | 125.0 | 186.53 | 183.99 | 163.72 | 162.60 | 181.32 | 172.86 |

Utilisation: 31,937 LUT4 and carry slots (38.2%), 30,684 flip-flops (36.7%), 131 of 208 block RAMs (the record FIFO now takes eight, used as 1,024 × 18 with their output registers), 165 I/O. The routed analysis printed no hold/min time violation on any seed, and every clock in the table has its routed figure (see the Hold section of each summary for how this is read). The crossing check found 174 crossing buses on each seed, 39 of them Gray-coded, none over its bound, with a worst Gray skew of 1.63, 1.43, 1.45 and 1.36 ns against 7 ns.

The core clock has the least margin. On seeds 2, 3 and 4 its worst path is a book engine's register slave, from the access address through the address decode and the hit to its error register, and on seed 1 the time conversion's request from the record stage:

    seed 2: ask_creg_stage.unit_addr -> ask_engine address decode -> ask_creg_hit -> ask_engine.creg_error, 13.23 ns (2.96 ns logic, 10.27 ns routing)
    seed 3: the same path from another address bit, 13.00 ns
    seed 4: bid_creg_stage.unit_addr -> bid_engine.creg_error, 12.99 ns
    seed 1: records.conv_request -> time_conv.steps_after, 12.35 ns

Nothing on the SRAM command path, the merge or the session lookup is among the worst paths. The stamp clock's worst paths run from the time base's register stage into the stamp bridge's request register (seeds 1 and 4, 7.64 and 7.27 ns) and the time base's answer (seed 2), and through the export transmitter's checksum (seed 3).

The placement keeps the book engines at the top beside their SRAM pins, the tap logic at the left and right edges and the merge, session unit and time base in the middle. No placement constraint was added beyond the tap FIFO block RAMs in the edge strips.

Not checked by this run: the pad timing of the SRAM and RGMII interfaces, which nextpnr does not analyse (see the I/O budgets in `doc/timing.rst`).

![placement, seed 1](placement.png)

Colours as in the first run.
