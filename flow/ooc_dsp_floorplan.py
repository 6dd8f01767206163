# nextpnr-ecp5 --pre-place script for the DSP block on the LFE5U-85F.
# Multiplier rows are at y = 10, 34 and 58 (52 sites each, x = 4 to 119) and block
# RAM rows at y = 22, 46, 70 and 82. The slice filters take rows 10 and 58, left-side
# slices on the left, and the cascade takes row 34 with the engine beside its RAMs.
# DSP_INSTANCE names the block's instance path when it is placed inside the top level,
# for example "dsp." (empty out of context).
import os

instance = os.environ.get("DSP_INSTANCE", "")

regions = {
    "fir_slice0": (2, 2, 62, 21),
    "fir_slice1": (2, 47, 62, 69),
    "fir_slice2": (63, 2, 124, 21),
    "fir_slice3": (63, 47, 124, 69),
    "cascade_stages": (2, 23, 74, 45),
    "cascade_engine": (60, 21, 124, 47),
}

prefixes = {
    "correction.slices[0].fir.": "fir_slice0",
    "correction.slices[1].fir.": "fir_slice1",
    "correction.slices[2].fir.": "fir_slice2",
    "correction.slices[3].fir.": "fir_slice3",
    "cascade.stage1.": "cascade_stages",
    "cascade.stage2.": "cascade_stages",
    "cascade.stage3.": "cascade_stages",
    "cascade.engine.": "cascade_engine",
}

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in regions}
for cell_name, cell in ctx.cells:
    for prefix, region in prefixes.items():
        if cell_name.startswith(instance + prefix):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

for name in regions:
    print(f"floorplan: {counts[name]} cells in {name}")
    if counts[name] == 0:
        raise RuntimeError(f"floorplan region {name} matched no cells")
