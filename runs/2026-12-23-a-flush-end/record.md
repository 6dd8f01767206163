# Commit 7b4d06e, first run of the end-of-segment rule: clk_dsp missed on seeds 1, 3 and 4

`make -j4 pnr-seeds PNR_THREADS=2` was run on commit 7b4d06e from a clean build folder.
Against the release of commit 344cf13 (`runs/2026-12-22-i-release`) the record engine
handles a flush or a slice fault 17 clocks late and ignores triggers at or after the flush
point while it waits, and the trigger units let the samples of the flush clock fire.

| resource | used | available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 54,267 | 83,640 (64 %) |
| flip-flops | 52,971 | 83,640 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 100 | **97.36** | not routed | **95.44** | **95.04** |
| clk_mem | 125 | 146.69 | | 140.59 | 125.13 |
| clk_usb | 100 | 133.76 | | 139.14 | 134.12 |
| router1 time, s | | 1,216 | | 912 | 869 |

```
ERROR: Max frequency for clock              '$glbnet$clk_dsp': 97.36 MHz (FAIL at 100.00 MHz)   (seed 1)
ERROR: Max frequency for clock              '$glbnet$clk_dsp': 95.44 MHz (FAIL at 100.00 MHz)   (seed 3)
ERROR: Max frequency for clock              '$glbnet$clk_dsp': 95.04 MHz (FAIL at 100.00 MHz)   (seed 4)
```

| seed | clock | ns | logic / routing ns | from | to |
|---|---|---|---|---|---|
| 1 | clk_dsp | 10.27 | 1.93 / 8.36 | `acquisition.stream_index` | POST decision of `record` through the 64-bit compare with `last_wanted`, into a state register's enable |
| 3 | clk_dsp | 10.48 | 1.93 / 8.55 | `acquisition.stream_index` | the same |
| 4 | clk_dsp | 10.52 | 2.14 / 8.39 | `record.ring_up` | the take and emit decision into the write offset's carry chain |

## Cause

The delayed flush itself is not on a failing path. Seeds 1 and 3 fail on the end-of-record
test of the POST state, where the output index is compared with the record's last output
in the same clock as the state decision, and seed 4 on the take and emit decision into the
region bookkeeping (known issue T1). The end-of-record compare is now made a clock ahead
(commit 4dc46bd). Seed 2 was still routing with about 300 overused wires after 2,600 s of
the router and was stopped when the next run had its results.

## Not run

No seed met timing, so no summary, crossing table or placement picture exists for this run.
