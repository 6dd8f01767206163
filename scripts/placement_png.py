#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (0, 0, 128), (128, 128, 128),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def unit_of(name, depth):
    parts = [part for part in re.split(r"[.]", name.lstrip("\\")) if part]
    if len(parts) <= 1:
        return "top"
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description="placement picture from a routed nextpnr JSON")
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--legend", required=True, help="text file for the colour legend")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--columns", type=int, default=126, help="LFE5U-85F tile columns")
    parser.add_argument("--rows", type=int, default=95, help="LFE5U-85F tile rows")
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    cells = next(iter(design["modules"].values()))["cells"]

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel or "")
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), unit_of(name, args.depth)))
    if not placed:
        sys.exit("placement_png: no placed cells in the JSON")

    counts = {}
    for _, _, unit in placed:
        counts[unit] = counts.get(unit, 0) + 1
    units = sorted(counts, key=lambda unit: -counts[unit])
    colour = {unit: PALETTE[index] if index < len(PALETTE) else (200, 200, 200)
              for index, unit in enumerate(units)}

    width = max(args.columns, max(x for x, _, _ in placed) + 1)
    height = max(args.rows, max(y for _, y, _ in placed) + 1)
    scale = args.scale
    pixels = [[255] * (width * scale * 3) for _ in range(height * scale)]
    for x, y, unit in placed:
        red, green, blue = colour[unit]
        for row in range(y * scale, y * scale + scale - 1):
            for column in range(x * scale, x * scale + scale - 1):
                pixels[row][3 * column:3 * column + 3] = [red, green, blue]
    write_png(args.png, width * scale, height * scale, pixels)

    with open(args.legend, "w") as handle:
        handle.write("| colour (RGB) | unit | placed cells |\n|---|---|---|\n")
        for unit in units:
            handle.write(f"| {colour[unit]} | {unit} | {counts[unit]} |\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
