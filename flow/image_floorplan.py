# nextpnr-ecp5 --pre-place script for the whole image on the LFE5U-85F, CABGA554.
# Logic tiles span x = 2 to 124 and y = 2 to 93, with y = 0 at the top edge. Rows 10, 34
# and 58 hold the multipliers and rows 22, 46, 70 and 82 the block RAMs, 52 sites each.
import collections
import os

instance = os.environ.get("DSP_INSTANCE", "dsp.")

# regions, each a list of rectangles (x0, y0, x1, y1)
regions = {
    # top edge: SDRAM pins on the top-left corner, bridge pins on the top-right corner
    "memory": [(2, 2, 34, 26)],
    "acquisition": [(24, 2, 100, 31)],
    "host": [(90, 2, 124, 26)],
    "crc_memory": [(24, 2, 70, 31)],

    # cascade on multiplier row 34 with its window store in block RAM rows 22 and 46
    "cascade": [(2, 22, 104, 46)],
    "crc_cascade": [(30, 22, 96, 46)],
    "fabric": [(105, 23, 124, 45)],

    # triggers and the correction CRC between the correction and the cascade
    "triggers": [(2, 35, 90, 57)],
    "crc_correction": [(20, 35, 104, 57)],

    # Correction filter multipliers on row 58, each filter on its own stretch of the row
    # with 14 sites, slice 2's with the right end of row 34 as well, since the row holds
    # 52. One region for all four spread each filter's multipliers along the whole row.
    # The filters' logic stays in the correction region, because the narrow stretches
    # filled the capture slice corners and did not legalise.
    "correction": [(2, 47, 124, 69)],
    "filter0": [(2, 58, 33, 58)],
    "filter1": [(34, 58, 63, 58)],
    "filter2": [(98, 58, 124, 58), (105, 34, 124, 34)],
    "filter3": [(64, 58, 97, 58)],

    # capture slices at their converter pins, lookups on block RAM rows 70 and 82
    "capture_slice0": [(2, 47, 34, 71)],
    "capture_slice1": [(2, 72, 34, 93)],
    "capture_slice2": [(92, 47, 124, 71)],
    "capture_slice3": [(92, 72, 124, 93)],
    "lookup0": [(2, 59, 60, 71)],
    "lookup1": [(2, 71, 60, 93)],
    "lookup2": [(66, 59, 124, 71)],
    "lookup3": [(66, 71, 124, 93)],
    "capture": [(30, 71, 96, 93)],
    "crc_capture": [(30, 71, 96, 93)],
    "crc_lookup": [(30, 59, 96, 81)],
}

# Keys are top-level instance names. A few units are split one or two levels further,
# where their parts sit at different pins or taps, and every key must match some cells.
prefixes = {
    "acquisition.memory.": "memory",
    "acquisition.write_fifo.": "memory",
    "acquisition.": "acquisition",
    "host.": "host",
    "fabric.": "fabric",
    "housekeeping.": "fabric",
    "triggers.": "triggers",
    instance + "cascade.": "cascade",
    instance + "correction.": "correction",
    instance + "correction.slices[0].": "filter0",
    instance + "correction.slices[1].": "filter1",
    instance + "correction.slices[2].": "filter2",
    instance + "correction.slices[3].": "filter3",
    "capture.slices[0].": "capture_slice0",
    "capture.slices[1].": "capture_slice1",
    "capture.slices[2].": "capture_slice2",
    "capture.slices[3].": "capture_slice3",
    "capture.": "capture",
    "lookups[0].": "lookup0",
    "lookups[1].": "lookup1",
    "lookups[2].": "lookup2",
    "lookups[3].": "lookup3",
    "crcs.capture_stage.": "crc_capture",
    "crcs.lookup_stage.": "crc_lookup",
    "crcs.correction_stage.": "crc_correction",
    "crcs.cascade_stage.": "crc_cascade",
    "crcs.memory_stage.": "crc_memory",
}

# longest prefix first, so that a part finds its own region before its unit's
ordered = sorted(prefixes.items(), key=lambda item: -len(item[0]))

# Edge-clock, I/O and clock cells keep their fixed sites, and only these types are held.
fabric_types = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")

# region of each cell by name
# the filter regions hold multipliers only
multiplier_regions = ("filter0", "filter1", "filter2", "filter3")

wanted = {}
matched = collections.Counter()
for name, cell in ctx.cells:
    if cell.type not in fabric_types:
        continue
    for prefix, region in ordered:
        if name.startswith(prefix):
            if region in multiplier_regions and cell.type != "MULT18X18D":
                region = "correction"
            wanted[name] = region
            matched[prefix] += 1
            break

missing = [prefix for prefix in prefixes if matched[prefix] == 0]
if missing:
    raise RuntimeError("floorplan: no cells under " + ", ".join(missing))

# The packer ties a flip-flop to the LUT on its DI input, carry LUTs into chains and
# distributed RAM to its write port, and the legaliser never places such a group across
# two disjoint regions. Each group therefore takes the region that most of its cells want.
parent = {}


def find(name):
    root = name
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(name, name) != root:
        parent[name], name = root, parent[name]
    return root


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[second] = first


tied_ports = {"TRELLIS_FF": ("DI",), "TRELLIS_COMB": ("FCI", "WD", "WAD0", "WAD1", "WAD2", "WAD3")}
for name, cell in ctx.cells:
    for port_name in tied_ports.get(cell.type, ()):
        for pname, port in cell.ports:
            if pname == port_name and port.net is not None and port.net.driver.cell is not None:
                join(port.net.driver.cell.name, name)

groups = collections.defaultdict(list)
for name, cell in ctx.cells:
    if name in parent or name in wanted:
        groups[find(name)].append(name)

moved = 0
for members in groups.values():
    votes = collections.Counter(wanted[name] for name in members if name in wanted)
    if not votes:
        continue
    region = votes.most_common(1)[0][0]
    for name in members:
        moved += wanted.get(name) != region
        wanted[name] = region

# regions and their bels
types_of = {}
for name, cell in ctx.cells:
    types_of[name] = cell.type
region_bels = {name: collections.Counter() for name in regions}
for name, rectangles in regions.items():
    ctx.createRectangularRegion(name, 0, 0, -1, -1)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in fabric_types:
        continue
    location = ctx.getBelLocation(bel)
    for name, rectangles in regions.items():
        if any(x0 <= location.x <= x1 and y0 <= location.y <= y1 for x0, y0, x1, y1 in rectangles):
            ctx.addBelToRegion(name, bel)
            region_bels[name][kind] += 1

demand = {name: collections.Counter() for name in regions}
for name, region in wanted.items():
    ctx.constrainCellToRegion(name, region)
    demand[region][types_of[name]] += 1

# Fill of each region by its own cells. Regions overlap, so a region below its limit can
# still run short, but one above it never legalises.
limits = {"TRELLIS_COMB": 0.85, "TRELLIS_FF": 0.85, "TRELLIS_RAMW": 0.85, "DP16KD": 1.0, "MULT18X18D": 1.0}
print(f"floorplan: {len(wanted)} cells held, {moved} moved to the region of their packed group")
overfull = []
for name in regions:
    figures = []
    for kind in fabric_types:
        if demand[name][kind] == 0:
            continue
        sites = region_bels[name][kind]
        fill = demand[name][kind] / sites if sites else float("inf")
        figures.append(f"{kind} {demand[name][kind]}/{sites}")
        if fill > limits[kind]:
            overfull.append(f"{name} {kind} {demand[name][kind]}/{sites}")
    print(f"floorplan: {name:15} " + ", ".join(figures))
if overfull:
    raise RuntimeError("floorplan: regions too small: " + "; ".join(overfull))
