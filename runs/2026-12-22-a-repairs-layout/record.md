# Commits 2dffda3 and 6691935, first layouts of the record engine, capture and bridge repairs

Three runs preceded the release run. `make pnr PNR_SEED=1` on commit 36576e4, whose RTL is
that of commit 873db0f, was the first routed run judged by the repaired summary: it met all
nine checks (clk_dsp 104.29, clk_mem 146.95, clk_usb 115.65 MHz, the figures of seed 1 of
the release run of commit ec1717c), which shows the clock rate, PLL divider and
routed-result checks reading a real run. Commit 2dffda3 adds the record engine, directory,
capture, histogram, combiner and stage CRC valid repairs, and was routed with
`make pnr-diagnostic` on seeds 1 and 4 (seed 2 was stopped while the router was still far
from converging). Commit 6691935 adds the USB reset and bridge writer changes and was run
with `make -j4 pnr-seeds`. `placement.png` is seed 1 of commit 2dffda3.

| clock | target MHz | 2dffda3 seed 1 | 2dffda3 seed 4 | 6691935 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| clk_dsp | 100 | 98.80 | 93.48 | 96.04 | 93.78 | 88.93 | 100.51 |
| clk_mem | 125 | 139.59 | 140.73 | 146.33 | 134.99 | 139.94 | 148.70 |
| clk_usb | 100 | 114.29 | 114.69 | 137.59 | 136.48 | 136.71 | 135.56 |

```
committed seed met: no, other seeds met: 1 of 3
```

| commit, seed | clock | ns | logic / routing ns | from | to |
|---|---|---|---|---|---|
| 2dffda3, 1 | clk_dsp | 10.12 | 3.73 / 6.30 | `triggers.unit_a.event_ts` | `triggers.combiner.candidate_valid` |
| 2dffda3, 4 | clk_dsp | 10.70 | 1.09 / 9.61 | `crcs.correction_stage.due` | enable of `next_start` |
| 6691935, 1 | clk_dsp | 10.41 | 1.29 / 9.12 | `crcs.bus_addr` | `crcs.rb_rdata` |
| 6691935, 2 and 3 | clk_dsp | 10.66, 11.24 | 1.50 / 9.16, 9.74 | `fabric` decoded unit index | enable of `fabric.bus_rdata` |
| 6691935, 4 | clk_dsp | 9.95 | 3.73 / 6.13 | `triggers.unit_a.event_ts` | `triggers.combiner.candidate_valid` |

## Cause and fix

The repairs moved the placement, and clk_dsp fell below its rate on the paths that had
the least slack before. Trigger unit A's 64-bit event timestamp crossed the die into the
combiner's compares in the same clock (68 logic levels with the carry chain), and a
full-rate stage CRC's opening decision drove the enables of its 64-bit next start. The
combiner now registers both units' events at its input, the next start steps a clock after
the opening from a register beside it, and the trailing-lane count, the release run's
earlier limiter, is taken a clock after the close decision (commits 2825ddb and 80acc04).
The bridge writer changes raised clk_usb from about 114 to about 136 MHz. The register read
paths of seeds 1 to 3 of commit 6691935 were left for a separate run (`2026-12-22-c-read-steps`).

## Not run

Seed 2 of commit 2dffda3 was stopped. Seeds 1 to 3 of commit 6691935 missed timing, so
nextpnr exited with an error and they have no summary, placement picture or crossing
table. Their figures above come from the nextpnr logs.
