# A region per unit: placed, not yet routed

Whole-image runs were made with `flow/image_floorplan.py` as the `--pre-place` script:
nextpnr-ecp5 for the LFE5U-85F, CABGA554, speed grade 7, static placer, seed 1, router1,
two threads each, `--timing-allow-fail`.

| plan | commit | netlist of | legalised | wire length after placement | router1 when stopped |
|---|---|---|---|---|---|
| first | e9268da | 2797bab | yes | 691,804 | iteration 69,000 after 1,339 s, 212,926 arcs queued |
| widened | 01dc74b | 96f7bc2 | yes | 682,124 | iteration 23,000 after 346 s, 238,369 arcs queued |
| filters apart | bd03f7d | 96f7bc2 | logic legalisation stopped after 12 min | | |
| filter multipliers apart | df67502 | 96f7bc2 | seed 2 yes, seed 1 stopped after 15 min | 598,484 (seed 2) | not routed |

The unfloorplanned run of commit 10c9c73 (seed 1, `runs/2026-12-21-e-fifo-flags`, DSP
regions only) ended placement at a wire length of 539,905, passed router iteration
60,000 after 96 s and finished all 425,000 in 1,840 s. The first plan's router log:

```
Info:      68000 |    19010      48989 |  313   687 |    213569|      58.83    1291.34|
Info:      69000 |    19270      49729 |  260   740 |    212926|      47.27    1338.61|
```

A heap-placer run of the first plan stopped at once with `Unable to find legal placement
for cell 'lookups[0].lookup.histogram...' after 10001 attempts`.

Placer estimates before routing, which are pessimistic for long nets:

| clock | target MHz | commit 10c9c73 | first plan | df67502, seed 2 |
|---|---|---|---|---|
| clk_dsp | 100 | 55.48 | 49.26 | 57.95 |
| clk_mem | 125 | 83.89 | 93.34 | 90.35 |
| clk_usb | 100 | 66.00 | 79.81 | 86.69 |
| clk_slice[0..3] | 100 | 108.90 to 139.08 | 133.80 to 147.84 | 131.22 to 159.57 |

`placement-first.png` is the first plan's placement and `placement.png` that of commit
df67502, seed 2 (placement-only run, `--no-route`).

## Cause

Counted in blocks of 8 by 6 tiles, the first placement filled the corners of the capture
slices, the right edge beside slice 2 and the tiles where the fabric, cascade and cascade
CRC regions met to 100 % of their LUTs, and router1 ripped up three times as many arcs per
thousand iterations as before. Widening those regions (commit 01dc74b) did not help.

The bounding boxes of the placed nets, summed by the unit that drives them, show where the
extra 28 % of wire length came from (first plan against the routed run of commit 10c9c73):

| driving unit | before | first plan |
|---|---|---|
| `dsp.correction.slices[2]` | 13,415 | 42,089 |
| `dsp.correction.slices[1]` | 12,165 | 37,371 |
| `dsp.correction.slices[0]` | 11,780 | 34,478 |
| `dsp.correction.slices[3]` | 15,374 | 32,418 |
| `capture` | 35,009 | 53,038 |
| `dsp.cascade.stage1` | 10,429 | 20,919 |
| all nets up to 200 loads | 535,986 | 688,384 |

All four correction filters shared one region that spanned multiplier row 58, so the
legaliser put each filter's 14 multipliers anywhere along the row, far from the filter's
own logic and from each other.

## Fix

Commit bd03f7d gives each filter its own stretch of row 58 with exactly its 14 multiplier
sites (slice 2's filter also has the right end of row 34), as the DSP block's
out-of-context floorplan does.

With the filters' logic also held in their stretches (commit bd03f7d), the multipliers
legalised (HPWL 603,626) but the legalisation of the logic had not ended after 12 minutes
and was stopped. Commit df67502 holds only the multipliers there and leaves the filters'
logic in the correction region. Seed 2 of that plan placed with a wire length of 598,484,
11 % above the earlier run and 13 % below the first plan. Seed 1 was still legalising its
logic after 15 minutes and was stopped at the deadline of this work.

## Not done

No plan has been routed to the end, so there are no routed figures, no hold or crossing
check and no bitstream from these runs. The bridge clock phase (`flow/bridge_clock.py`),
the bridge I/O register count and the usb_clk pin toggle check of `scripts/pnr_summary.py`
have not yet run on a routed image with the new bridge feedback. The next run is
`make pnr-diagnostic PNR_SEED=2` on commit df67502 or later.
