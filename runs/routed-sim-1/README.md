# First run of the routed netlist: smoke and line_rate on seed 1 of run 19

Run: `make routed-sim ROUTED_JSON=<seed 1 of run 19>/routed.json`, then the same with `ROUTED_PLANT=iddr_swap BUILD_JOBS=1`, at commit 06e6b61 (scripts, models, cases and testbench as committed; only `doc/verification.rst` differed in the tree). The netlist is nextpnr's routed JSON of seed 1 of `runs/pnr-19-pps-edge` (RTL of commit 8391f78, 560 sessions, the image's parameters), read where that run left it and not copied. The machine had 15 cores under other load, and the runs used at most 3.

## What ran

`scripts/routed_netlist.py` refused its three bad cells (a `TRELLIS_SLICE`, a `TRELLIS_FF` with `GSR` enabled, a block RAM with `CLKBMUX` = `INV`) and then found every cell type and parameter value of the 66,794 cells modelled: 33,736 `TRELLIS_COMB`, 32,507 `TRELLIS_FF`, 165 `TRELLIS_IO`, 140 `DP16KD`, 99 `TRELLIS_RAMW`, 80 `SIOLOGIC`, 51 `IOLOGIC`, 13 `DCCA`, 2 `EHXPLLL` and one `USRMCLK`. It resolved 2,998 block RAM pin multiplexers and tied the unrouted inputs. Every probe of `tb_top` was named from a surviving net but the tap FIFO fill, which reads zero.

    routed_sim: built (552.65 s, 2906328 kB peak)
    routed_sim: PASS line_rate (741 s)
    routed_sim: PASS smoke (1383 s)
    routed_sim: 2 passed, 0 failed, 1958 s in all

| | smoke | line_rate |
|---|---|---|
| simulated | 15,000 µs | 8,050 µs |
| power-up `CLEAR_DONE`, both sides | 6,992.9 and 6,993.0 µs | 6,992.9 and 6,993.0 µs |
| confirm `CLEAR_DONE` | 13,988.3 and 13,993.9 µs | no confirm |
| merge releases noted and matched | 31 of 31 | 2,376 of 2,376 |
| records compared | 23 (35 received, 20 events) | 1,188 (1,198 received, 18 events) |
| record time minus prediction | 0 on all | 0 on all |
| export PLL model steered, edges off its input | 1,874,934 cycles, 0 | 1,006,211 cycles, 0 |
| wall time | 1,383 s | 741 s |

## Cause and fix on the way

The first run of `smoke` failed with 31 errors. The image clears 1,024 symbols, so the confirm's clear ended at 13,988 µs, while the comparator still gave it 300 µs from its answer, took the book as clearing, and mispredicted every order record, counter and level of the case. Commit 06e6b61 lets every `CLEAR_DONE` window grow by 512 core cycles a symbol above 16, as the power-up window already did. At 16 symbols nothing changes: `tb/top/run.sh --case smoke` passed on the RTL with it (297 s with its build).

## Planted fault

`ROUTED_PLANT=iddr_swap` exchanged `RXDATA0` and `RXDATA1` of the IDDRX1F of tap 0's `RXD[0]` in a copy of the netlist. Both cases failed, so the run passed:

    routed_sim: planted iddr_swap: RXDATA0 and RXDATA1 of tap_rxd[0]$tr_io$IOL exchanged
    routed_sim: built (1055.99 s, 2906660 kB peak)
    routed_sim: FAIL line_rate (633 s, exit 1)
    routed_sim: FAIL smoke (1127 s, exit 1)
    routed_sim: 0 passed, 2 failed, 2207 s in all
    routed_sim: the planted fault iddr_swap is caught by every case

| | smoke | line_rate |
|---|---|---|
| errors | 31 | 1,863 |
| merge releases noted, of those expected | 26 of 31 | 2,079 of 2,376 |
| records compared | 18 of 23 | 495 of 1,188 |

None of tap 0's messages reaches the merge (26 = 31 less tap 0's 5 in `smoke`, 2,079 = 2,376 less its 297 in `line_rate`), and the records of the other taps then arrive out of the expected order. A frame whose bytes have bits 0 and 4 exchanged should fail its FCS, but the tap's error counters were not read to confirm that this is where the messages go. The build ran on one job beside the two cases of the first run, hence its 1,056 s.

| run | build | cases | wall time |
|---|---|---|---|
| routed netlist, must pass | 553 s, 3 jobs, 2.9 GB peak | 2 of 2 passed | 1,958 s |
| `iddr_swap` planted, must fail | 1,056 s, 1 job, 2.9 GB peak | 2 of 2 failed | 2,207 s |

## Not checked

No delay is simulated, so the run says nothing about timing. Only `smoke` and `line_rate` ran. Cases that drive PPS edges, reset a PHY, use MDIO or aim a core reset at a slot phase were not run, because the image's one-second PPS interval, 20 ms PHY reset and 100 ms MDIO wait hold and the gate build's left-out probes are left out here too. Only seed 1 was simulated.
