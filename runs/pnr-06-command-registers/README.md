# Sixth full-size run: SRAM commands from registers

Run: `scripts/pnr.sh 1 512` and `scripts/pnr.sh 3 512` side by side (static placer, two threads each) on commit 92f2e39, in which the book engine decides every SRAM command one cycle ahead and presents it from a register. Place and route took 2,188 s and 2,011 s. Both runs ended with nextpnr's timing error after writing the configuration, and both bitstreams packed. The summary now reads setup and hold from the routed analysis only.

| clock | target MHz | fifth run, seed 1 | seed 3 | this run, seed 1 | seed 3 |
|---|---|---|---|---|---|
| core_clk | 75 | 70.07 | 69.23 | 73.83, not met | 73.01, not met |
| stamp_clk | 125 | 115.96 | 116.70 | 102.68, not met | 111.96, not met |
| rx_clk[0] to rx_clk[7] | 125 | 132.35 to 164.72 | 143.76 to 174.28 | 115.04 (tap 0, not met) to 170.10 | 128.47 to 158.48 |
| exp_rx_clk | 125 | 178.95 | 180.44 | 172.71 | 173.40 |
| mgmt_clk | 25 | 72.25 | 69.95 | 69.22 | 71.89 |

Utilisation: 32,345 LUT4 and carry slots (38.7%), 29,088 flip-flops, 127 of 208 block RAMs. The routed analysis printed no hold/min time violation for any clock on either seed. The crossing check found 158 crossing buses, 39 of them Gray-coded, none over its bound.

The book engine's command selection left the core path. The worst core paths are now elsewhere:

    seed 1: taps[0].receiver.message_fifo.memory DOB (5.05 ns clock to out) -> merge_unit.mrg_msg, 5.88 ns logic, 7.67 ns routing
    seed 3: session.creg_hit ... tap_creg_stage.unit_hit ... bid_creg_stage.unit_hit ... ask_engine, 2.75 ns logic, 10.95 ns routing

On seed 1 the merge selects the released message straight from the eight tap FIFO block RAM outputs, whose clock-to-out is 5 ns, after the trip from the edge strips. The merge now keeps a register copy of every head, taken at the end of k = 4, and releases from it. On seed 3 the path runs through the address decode of several units at once. Synthesis had merged the identical access registers of the per-unit register stages into one set, so the stages no longer separated the units. Each stage now keeps its own registers. The stamp paths are the register response FIFO's read logic (seed 1, 9.74 ns) and the same merged register stages between the time base and the export unit (seed 3, 8.93 ns).

Tap 0's receive clock on seed 1 is limited by the stale-frame check in the receiver, a 24-bit subtraction followed by a comparison in one cycle (8.69 ns). It met on seed 3 at 128.47 MHz and on the fifth run, so it is placement-dependent and needs a pipeline stage.

![placement, seed 1](placement.png)

Colours as in the first run.
