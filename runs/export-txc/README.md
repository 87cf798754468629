# Quarter-period TXC: the export transmit fallback with the PHY's delay off

Run: `PNR_THREADS=2 make pnr EXPORT_TXC_PHASE=90 SEED=1` in a worktree at commit da26c2d (560 sessions, static placer, router1, `PNR_LIMIT` 6000 s). The I/O budget of the run was written by `scripts/io_budget.py` of commit 13c9cd6, which differs from da26c2d only in the opening sentence of the report, and the placement picture carries that commit in its title. The default's figures are seed 1 of `runs/pnr-19-pps-edge` (commit 8391f78), whose RTL is the default of this commit after preprocessing.

## Cause and fix

The export transmit estimate misses by 0.10 ns on the assumed output skew, and with the PHY's transmit delay off it would miss by 1.60 ns. The build option `EXPORT_TXC_PHASE=90` takes TXC from CLKOS3 of the upper left PLL, 1.5 VCO cycles (2.0 ns) after CLKOP, so a PHY with its transmit delay off samples in the middle of the data. TX_CTL and TXD stay on `stamp_clk`. The PLL output was chosen over an output DELAYG because its phase is a whole number of VCO eighths, while the DELAYG step has no source. The cost is a fourteenth global clock with one load, on an output that the design did not use.

The option is passed to the RTL as the define `EXPORT_TXC_PHASE_90`. A first version used a top-level parameter, and its default build mapped to 59,397 cells against 59,426 at the same commit stamp, because the identifiers it added moved Yosys's mapping. With the define the default synthesizes to the cells of cf02cc8 exactly. A first run of the option at commit 826566a, with the parameter, routed in 2,040 s and passed every check of `make pnr` as this one did.

## Results

The new clock took a global of its own, and the global clock step routed the six clocks that nextpnr's router left, as it routes five in the default:

    pnr: global_clocks: 14 globals, 6 left unrouted by the global router, globals in use [0, 1, 2, 3, 4, 5, 6, 7]
    pnr: global_clocks: every load of the 14 globals is routed

The I/O cell check finds TXC on CLKOS3 and the data on CLKOP of the same PLL, and reads the phase from the PLL's settings. The configuration holds `CLKOS3_CPHASE` 6 and `CLKOS3_FPHASE` 4, and the arc from the PLL's CLKOS3 to a DCC:

    export transmit TXC: $glbnet$txc_clk from clocks.ulc_pll.CLKOS3, 12 eighths of a VCO cycle after CLKOP, 90 degrees
    export transmit: 6 of 6 pins in I/O cells (launch), clock $glbnet$stamp_clk: ok
      $glbnet$txc_clk: 1 of 1 I/O cells reached
    io_cells_check: 0 faults

The budget checks the centred transmit at the pins with the data sheet's tDVB_GDDRX1 and tDVA_GDDRX1, both missing, and estimates setup and hold at the PHY:

    - TXC phase: 2.000 ns, CLKOS3 12 eighths of a 750 MHz VCO cycle after CLKOP (90 degrees), from the PLL settings
    ### data valid before TXC at the pins: margin undecided (unmet, no device figure; closes with tDVB_GDDRX1 ≥ 1.00 ns)
    ### setup at the PHY, estimate on the assumed output skew and the skews of the two clocks (not counted): margin 0.30 ns
    ### hold at the PHY, estimate on the assumed output skew and the skews of the two clocks (not counted): margin 0.30 ns

Both estimates take 2.0 ns from the PLL settings, add the routed clock paths (0.15 ns from each PLL output to its DCC and 0.10 ns from each primary clock into its I/O cell, which cancel), and subtract 0.1 ns of skew between the two primary clocks, 0.1 ns of phase error between the PLL outputs, 0.5 ns of output skew and the PHY's 1.0 ns.

| | default, run 19 seed 1 (8391f78) | quarter-period TXC, seed 1 (da26c2d) |
|---|---|---|
| export transmit estimate, PHY delay on | data to TXC skew at the pins −0.10 (unmet) | not built for it |
| export transmit estimate, PHY delay off | setup and hold at the PHY −1.60 (unmet) | setup and hold at the PHY 0.30 |
| export transmit at the pins | undecided, closes with tDIB_GDDRX1 and tDIA_GDDRX1 ≤ 0.50 | undecided, closes with tDVB_GDDRX1 and tDVA_GDDRX1 ≥ 1.00 |
| fabric to ODDRX1F | 3.74 | 4.15 |
| I/O budget | 18 of 58 checks undecided, 1 of 17 estimates unmet | 18 of 58 checks undecided, 0 of 18 estimates unmet |
| I/O cell check | 0 faults | 0 faults |
| globals (DCCA) | 13 | 14 |
| core_clk, MHz (75) | 86.12 | 87.86 |
| stamp_clk, MHz (125) | 147.60 | 149.45 |
| lowest rx_clk, MHz (125) | 136.97 | 141.98 |
| exp_rx_clk, MHz (125) | 171.64 | 145.18 |
| mgmt_clk, MHz (25) | 75.29 | 70.12 |
| hold | no violation | no violation |
| crossing buses, failing | 209, 0 | 209, 0 |
| tap cells in the core's area | 309 | 351 |
| TRELLIS_COMB | 33,736 | 33,760 |
| place and route, s | 2,187 | 2,299 |
| bitstream, bytes | 1,245,699 | 1,248,274 |

## Not checked

The pin-level checks stay undecided in both builds, because the data sheet's transmit figures (tDIB_GDDRX1 and tDIA_GDDRX1 for the aligned default, tDVB_GDDRX1 and tDVA_GDDRX1 for the centred option) were not found. The estimates of the option rest on three figures with no source (skew between two primary clocks, 0.1 ns, phase error between two PLL outputs, 0.1 ns, and output skew, 0.5 ns) and on a PHY requirement taken from the RGMII receiver figures. nextpnr has no path on `txc_clk`, because the TXC cell's data inputs are constants, so the clock has no line in the summary, and nextpnr's routed clock figures are its nominal pip delays. In both builds the configuration also enables CLKOS3 of each PLL that does not use it (divider 8, nothing connected), because nextpnr writes that enable when the netlist leaves it unset. This was read from the configurations and not changed.

The export transmit unit testbench (149 of 149) and the top-level `smoke` case ran with the option, their PHY sampling at the TXC edges. RTL simulation has no pin delays: the unit testbench's `layout` scenario also passes 20 of 20 with a PHY that keeps its delay on behind the late TXC, so the simulations show that the frames leave intact and in order, not that the PHY samples inside the window. Only seed 1 was placed. `make gate`, `make utilisation`, `make seeds` with other seeds, the long cases and the board were not run with the option, and the flow's other targets build only the default.

![placement, quarter-period TXC, seed 1](placement.png)
