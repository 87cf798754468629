# Tenth full-size run: the 560-session image on the committed seed

Run: `make synth SESSIONS=560` and `scripts/pnr.sh 1 560` (static placer), twice. The first run used the RTL of commit 9d0f7a8, as soon as seed 1 had met every clock at 512 sessions, with two threads and 2,126 s of place and route. The second used the RTL of commit 702e2ed, the RTL of the ninth run, with four threads and 1,378 s. The pins are those of the 512-session image.

| clock | target MHz | 560, commit 9d0f7a8 RTL | 560, commit 702e2ed RTL |
|---|---|---|---|
| core_clk | 75.0 | 77.17 | 77.19 |
| stamp_clk | 125.0 | 110.68, not met | 136.09 |
| clk25_in$TRELLIS_IO_IN | 25.0 | 226.76 | 238.27 |
| exp_rx_clk | 125.0 | 151.29 | 154.61 |
| mgmt_clk | 25.0 | 71.34 | 70.34 |
| rx_clk[0] | 125.0 | 171.14 | 170.53 |
| rx_clk[1] | 125.0 | 154.63 | 157.93 |
| rx_clk[2] | 125.0 | 171.20 | 175.35 |
| rx_clk[3] | 125.0 | 154.70 | 189.65 |
| rx_clk[4] | 125.0 | 123.92, not met | 175.87 |
| rx_clk[5] | 125.0 | 120.03, not met | 152.42 |
| rx_clk[6] | 125.0 | 123.55, not met | 157.73 |
| rx_clk[7] | 125.0 | 127.71 | 179.21 |

On the first run nextpnr ended with its timing error on stamp_clk and three receive clocks. The stamp path ran from the export register stage through the batcher's loss counters to its register answer (9.03 ns), which the stamp-domain pipelining of the ninth run removed. The receive paths ran from each receiver's clock-stop synchronizer, placed near the core, to the write port of its FIFO block RAM in the edge strip (8.33 ns on tap 5, 7.23 ns of it routing).

On the second run nextpnr exited 0 and every clock met. Its worst core path runs from the record stage's conversion request into the time conversion (12.96 ns, 4.31 ns logic, 8.65 ns routing). Utilisation: 32,624 LUT4 and carry slots (39.0%), 30,987 flip-flops, 140 of 208 block RAMs (nine more than at 512 sessions, for the larger session windows). The routed analysis printed no hold/min time violation, and the crossing check found 176 crossing buses, 39 of them Gray-coded, none over its bound. The bitstream packed.

Not run: the other three seeds at 560 sessions, and the 560-session image under the top-level testbench (the session unit's own testbench runs its cases at both 512 and 560 sessions).

![placement, 560 sessions, seed 1](placement.png)

Colours as in the first run.
