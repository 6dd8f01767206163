# A region per unit: the first plan routed at a tenth of the usual rate

Two whole-image runs were made with `flow/image_floorplan.py` as the `--pre-place`
script: nextpnr-ecp5 for the LFE5U-85F, CABGA554, speed grade 7, static placer, seed 1,
router1, two threads each, `--timing-allow-fail`.

The first plan (commit e9268da) was run on the netlist of commit 2797bab. It legalised at
the first attempt (`Strict legalising 63572 cells`, HPWL 807,809 after legalisation) and
placed in 24 minutes. A heap-placer run of the same plan stopped at once with `Unable to
find legal placement for cell 'lookups[0].lookup.histogram...' after 10001 attempts`. The
routed run from the static placement was stopped after 1,339 s at router iteration
69,000, with 212,926 arcs still queued:

```
Info:      68000 |    19010      48989 |  313   687 |    213569|      58.83    1291.34|
Info:      69000 |    19270      49729 |  260   740 |    212926|      47.27    1338.61|
```

The unfloorplanned run of commit 10c9c73 (seed 1, `runs/2026-12-21-e-fifo-flags`) passed
iteration 60,000 after 96 s and finished all 425,000 in 1,840 s.

| clock | target MHz | commit 10c9c73, DSP regions only | first plan |
|---|---|---|---|
| clk_dsp | 100 | 55.48 | 49.26 |
| clk_mem | 125 | 83.89 | 93.34 |
| clk_usb | 100 | 66.00 | 79.81 |
| clk_slice[0..3] | 100 | 108.90 to 139.08 | 133.80 to 147.84 |

The figures are the placer's estimates before routing, which are pessimistic for long
nets, and no routed figures exist for the first plan.

## Cause

Counted in blocks of 8 by 6 tiles, the first placement filled the corners of the capture
slices (x 0 to 23, y 48 to 71), the right edge beside slice 2 (x 104 to 127, y 60 to 71)
and the tiles where the fabric, cascade and cascade CRC regions met (x 96 to 103, y 30 to
41) to 100 % of their LUTs. Each slice region held its own 2,079 logic cells in 4,232
sites, and the lookup and correction regions overlapped it, so the legaliser pulled their
cells into the same corner. Router1 then ripped up three times as many arcs per thousand
iterations as in the earlier run.

## Fix

Commit 01dc74b widens the capture slice regions to 33 columns, the lookups to 59, the
triggers and correction CRC to the middle of the right half, and moves the fabric region
right of the cascade. The fill of every region is printed by the script into
`scripts.log` of each run.
