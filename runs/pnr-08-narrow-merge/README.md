# Eighth full-size run: narrow tournament, register copies kept

Run: `scripts/pnr.sh 1 512` and `scripts/pnr.sh 2 512` side by side (static placer, two threads each) on the RTL of commit ee98328. The merge's tournament compares 24-bit stamps modulo 2^24, the synthesis script keeps the per-unit register copies that are marked `keep`, the receivers register the frame age before the stale compare, and the device reset clears every store. Place and route took 1,952 s and 1,570 s. Seed 1 met every clock and nextpnr exited 0. Seed 2 ended with nextpnr's timing error on stamp_clk. Both bitstreams packed.

| clock | target MHz | seventh run, seed 1 | seed 3 | this run, seed 1 | seed 2 |
|---|---|---|---|---|---|
| core_clk | 75.0 | 73.02, not met | 70.06, not met | 81.85 | 81.13 |
| stamp_clk | 125.0 | 115.45, not met | 105.78, not met | 127.83 | 119.43, not met |
| clk25_in$TRELLIS_IO_IN | 25.0 | 232.61 | 246.24 | 251.70 | 224.01 |
| exp_rx_clk | 125.0 | 183.65 | 160.05 | 188.54 | 183.62 |
| mgmt_clk | 25.0 | 73.79 | 68.64 | 70.18 | 71.07 |
| rx_clk[0] | 125.0 | 165.56 | 177.46 | 171.79 | 165.02 |
| rx_clk[1] | 125.0 | 176.90 | 162.34 | 166.94 | 148.39 |
| rx_clk[2] | 125.0 | 131.42 | 147.17 | 163.43 | 153.75 |
| rx_clk[3] | 125.0 | 174.13 | 178.67 | 155.76 | 180.47 |
| rx_clk[4] | 125.0 | 144.57 | 150.08 | 141.74 | 173.64 |
| rx_clk[5] | 125.0 | 138.52 | 165.51 | 141.08 | 155.91 |
| rx_clk[6] | 125.0 | 157.63 | 159.80 | 166.14 | 158.55 |
| rx_clk[7] | 125.0 | 128.45 | 136.50 | 186.53 | 183.99 |

Utilisation on seed 1: 31,893 LUT4 and carry slots (38.1%), 30,579 flip-flops, 127 of 208 block RAMs. The routed analysis printed no hold/min time violation for any clock on either seed. The crossing check found 171 crossing buses, 39 of them Gray-coded, none over its bound.

The worst core path on seed 2 is now inside the ask engine, from its move state through the next command's selection to the address register (12.33 ns, 2.75 ns logic, 9.58 ns routing), and no longer reaches another unit or a pad. The stamp path on seed 2 is the time base's register decode and read select (8.37 ns):

    time_sreg_stage.unit_addr -> time_base.sreg_hit (four levels) -> time_base.answer -> time_base.sreg_rdata

The stage keeps its own address register now, so the path stays inside the time base. Its read select is the next fix.

The placement puts the bid and ask engines (greens) at the top beside their pins, the session unit (purple) and the time base (cyan) in the middle, and the tap logic at both edges. No placement constraint was added: the core paths of the sixth and seventh runs came from logic (the block RAM output in series with the head extension, and merged register copies), not from the distance between the engines and their pins.

![placement, seed 1](placement.png)

Colours as in the first run.
