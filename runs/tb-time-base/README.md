# Time base at the top level, with the shortened and the true second

Run: `bash tb/top/run_second.sh` with the testbench of commit f386843, whose RTL is that of commit 36896e1 with the time base's second passed through the top level, which built the harness with `PPS_CYCLES` = 125,000,000 and `REF_EDGES` = 10,000,000 and ran `tests/cases/top/second/long_time_base_second.case`. The case simulated 2.0012 s in 10,726 s of wall time (2 h 59 min) on one core, with the tap clocks stopped from 1 ms to 1.9999 s. A 3 ms version of the case simulated about 65 µs a second with the tap clocks running and about 160 µs with them stopped, so stopping them more than halved the run. The harness was built before the last changes to the report lines, the self-test and the check that a tap is in the watermark when its outage begins, none of which changes what this case checks.

The case writes `TIME_SECONDS` = 1,700,000,000 at 150 µs, whose ticks (1.7 × 10^9 × 125 × 10^6) wrap the 48-bit time, drives the PPS from 400 µs one second apart and holds the 10 MHz low from 500 to 520 µs. First lock came at the edge of 400 µs with the step predicted to the tick, and the holdover ran from 1 µs after the last 10 MHz edge to the second PPS edge after the 10 MHz returned.

| Event | Predicted | Record |
|---|---|---|
| `TIME_LOCKED` | from 402.048 µs, step −13,607,416,595,057 ticks | 402.120 µs, argument 0xfffff39fc6c47d8f (−13,607,416,595,057) |
| `HOLDOVER_ENTER` | from 500.900 µs, bit 0 | 501.000 µs, argument 0x1 |
| `HOLDOVER_EXIT` | from 2,000,400.000 µs | 2,000,400.112 µs |

| Time check at | `TIME` | `RAW` | T − R |
|---|---|---|---|
| 200 µs (unlocked) | 25,292 | 25,292 | 0 |
| 450 µs (locked) | 267,867,560,172,141 | 56,542 | −13,607,416,595,057 |
| 600 µs (holdover) | 267,867,560,190,891 | 75,292 | −13,607,416,595,057 |
| 1.5 s (holdover) | 267,867,747,615,891 | 187,500,292 | −13,607,416,595,057 |
| 2.0006 s (locked) | 267,867,810,190,891 | 250,075,292 | −13,607,416,595,057 |

Of the 1,012 message records compared, 238 were `UNLOCKED` with T = R, 466 `LOCKED` and 308 `HOLDOVER` with T = R + step, every time field exactly as predicted and none on the far side of a status change. The eight taps left the watermark 0.997 to 1.037 µs after their clocks stopped.

```
  time base: first lock at the PPS edge at 400.000 us (R 49777), TIME_SECONDS 1700000000, step -13607416595057 ticks from R 50033
  time base: holdover (10 MHz lost) from 500.900 us to 2000400.000 us
  event at 402.120 us, record 247: event TIME_LOCKED unit 0 time 267867560165641 arg 0xfffff39fc6c47d8f
  event at 501.000 us, record 402: event HOLDOVER_ENTER unit 0 time 267867560178001 arg 0x1
  event at 2000400.112 us, record 727: event HOLDOVER_EXIT unit 0 time 267867810165390 arg 0x0
  time status of message records: LOCKED 466, UNLOCKED 238, HOLDOVER 308, 0 on the far side of a change
PASS long_time_base_second
```

With the testbench's 100 µs second the CI cases gave the same behaviour at the scaled times:

| Case | First lock | Holdover | Records UNLOCKED / LOCKED / HOLDOVER | Result |
|---|---|---|---|---|
| `time_first_lock` | edge of 400 µs, step 12,450,223 (`TIME_SECONDS` 1,000) | none | 204 / 300 / 0 | pass |
| `time_holdover_reference` | edge of 300 µs, step −37,277 | 10 MHz, 421.000 to 600.128 µs | 96 / 649 / 297 | pass |
| `time_holdover_pps` | edge of 300 µs, step −37,277 | PPS, 510.120 to 800.216 µs | 91 / 611 / 521 | pass |
| `time_seconds_near_lock` | edges of 303.264 and 403.264 µs did not lock (writes being converted) | none | | fail |

`time_seconds_near_lock` fails on the current time base. The write of 900 reached the time base 16 ns (2 stamp cycles) after the edge of 503.264 µs, which should have armed first lock with the 800 written before it. It answered 0x82 instead of `BUSY`, the time base did not lock at that edge, and it locked at the next one with 900 (`TIME_LOCKED` argument 0xaa839f). Run once by hand with that write replaced by one 1 µs after the edge, the case passed: the write answered `BUSY`, first lock came at the edge of 503.264 µs with 800, and the write 5 µs after the step answered `BUSY` as well.

Unchecked: references off their exact frequency, so the steering of the offset and a nonzero `FREQUENCY_ERROR`; `TIME_CONTROL` (discipline disabled, forced holdover); both references lost at once; a PPS loss at the true second, which needs 1.1 s more of simulation.

This case was not rerun after the time base's register reads were pipelined and TIME_SECONDS was interlocked with first lock; the shortened-second cases in CI cover those changes.
