# Commit 4602939, two-step register reads: clk_dsp missed, not kept

Commit 4602939 answers the stage CRCs' register reads in two steps (each stage's length,
result and status picked into registers, the answer chosen a clock later) and gives the
register-bus fabric a clock of its own to check that the selected unit is up, with no
enable on its read data register. Both were the clk_dsp limiters of seeds 1 to 3 of commit
6691935 (`2026-12-22-a-repairs-layout`). `make -j4 pnr-seeds PNR_THREADS=2` was started
on it alongside the release run of commit 80acc04. `placement.png` is seed 1, drawn from
its routed netlist.

| clock | target MHz | seed 1 | seed 4 |
|---|---|---|---|
| clk_dsp | 100 | **97.43** | **92.66** |
| clk_mem | 125 | 125.27 | 139.51 |
| clk_usb | 100 | 131.94 | 130.48 |

| seed | clock | ns | logic / routing ns | from | to |
|---|---|---|---|---|---|
| 1 | clk_dsp | 10.26 | 1.50 / 8.76 | `capture.fault_slices` | `dsp.correction.swap_load` through `dsp.cascade` flush and `swap_allowed_next` |
| 1 | clk_mem | 7.98 | 1.50 / 6.48 | `acquisition.memory.reader` room flag, whose input takes the walk flag | enable in the reader's burst count |

## Cause

The register read paths left the top of the list, and the placement moved enough that a
slice fault's way through the cascade's flush decision into the correction unit's
coefficient swap (8.76 ns of routing over three units) set clk_dsp on both seeds. The
same path is within 0.02 ns of the limit on seed 4 of the release run of commit 80acc04.
Registering the swap permission at the correction unit, and the fault at the cascade, is
the next fix, together with the two read steps of this run.

## Not run

Seeds 2 and 3 were stopped once the release run of commit 80acc04 had met its checks on
seeds 1, 2 and 4, and the image keeps that RTL (the change is reverted). Seeds 1 and 4
missed timing, so they have no summary or crossing table, and their figures come from
the nextpnr logs.
