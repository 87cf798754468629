# Seventh full-size run: head copies in the merge

Run: `scripts/pnr.sh 1 512` and `scripts/pnr.sh 3 512` side by side (static placer, two threads each) on commit 1d99805, which adds the merge's head copies and the `keep` attribute on the register stages' access registers. Both runs ended with nextpnr's timing error and both bitstreams packed. The routed analysis printed no hold/min time violation.

| clock | target MHz | sixth run, seed 1 | seed 3 | this run, seed 1 | seed 3 |
|---|---|---|---|---|---|
| core_clk | 75 | 73.83 | 73.01 | 73.02, not met | 70.06, not met |
| stamp_clk | 125 | 102.68 | 111.96 | 115.45, not met | 105.78, not met |
| rx_clk, worst of eight | 125 | 115.04 | 128.47 | 128.45 | 136.50 |
| exp_rx_clk | 125 | 172.71 | 173.40 | 183.65 | 160.05 |
| mgmt_clk | 25 | 69.22 | 71.89 | 73.79 | 68.64 |

Utilisation: 32,336 LUT4 and carry slots, 30,144 flip-flops (the head copies add about 1,250), 127 of 208 block RAMs.

The head copies removed the release select from the worst path, but the block RAM output still drove logic on its way in:

    seed 1: taps[1].receiver.message_fifo.memory DOB (5.05 ns) -> 3.44 ns route -> the head's 24-to-48-bit extension -> merge_unit.leaf[1], 13.69 ns
    seed 3: ask_creg_stage.unit_addr -> address decode of the tap, histogram and bid units -> bid_creg_stage, 2.96 ns logic, 11.32 ns routing
    stamp, seed 1: export_sreg_stage.unit_addr -> time_base.sreg_hit -> export_sreg_stage -> batch_unit.sreg_rdata, 8.66 ns

The register-stage paths show that `keep` on a `reg` did not stop Yosys from merging the identical access registers: the time base decodes the export stage's address register, and one stage's address feeds the decode of three units. The synthesized netlist of the previous runs shows the same for the per-unit slot-phase copies, which share one set of flip-flops. The attribute stays on the net, while opt_merge merges the flip-flop cells. The synthesis script now sets `keep` on the cells behind every net so marked, which a small test design confirmed (eight flip-flops kept instead of four).

The merge's tournament now compares 24-bit stamps modulo 2^24 and extends only the winner's stamp, so a head goes from its FIFO into the leaf register without logic. Out of context the merge reaches 170.5 MHz, against 154.2 MHz before.

![placement, seed 1](placement.png)

Colours as in the first run.
