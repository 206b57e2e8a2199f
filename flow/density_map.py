# ==========================================================================
# density_map.py    Picture and summary of a cell density map
# ==========================================================================

import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"density: FAIL: {message}")
    sys.exit(1)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour(density):
    # blue for empty rows, through green and yellow, to red at 100%
    stops = [(0.0, (20, 30, 120)), (0.3, (30, 150, 60)), (0.6, (240, 220, 40)), (1.0, (220, 30, 30))]
    density = max(0.0, min(1.0, density))
    for (d0, c0), (d1, c1) in zip(stops, stops[1:]):
        if density <= d1:
            t = (density - d0) / (d1 - d0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


parser = argparse.ArgumentParser()
parser.add_argument("--csv", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--scale", type=int, default=12, help="pixels a bin")
args = parser.parse_args()

with open(args.csv) as text:
    reader = csv.DictReader(text)
    bins = {}
    for line, row in enumerate(reader, start=2):
        try:
            bins[int(row["column"]), int(row["row"])] = (float(row["cell_um2"]), float(row["free_um2"]))
        except (KeyError, ValueError):
            fail(f"line {line} of {args.csv} cannot be read")
if not bins:
    fail(f"{args.csv} holds no bins")
columns = 1 + max(i for i, _ in bins)
rows = 1 + max(j for _, j in bins)
if len(bins) != columns * rows:
    fail(f"{args.csv} has {len(bins)} bins, not {columns} x {rows}")

# Bins mostly under macros are drawn grey and left out of the figures
width, height = columns * args.scale, rows * args.scale
pixels = bytearray(width * height * 3)
for (i, j), (cells, free) in bins.items():
    full = cells + free
    if free < 0.25 * (full if full else 1.0) or free <= 0.0:
        rgb = (110, 110, 110)
    else:
        rgb = colour(cells / free)
    for y in range((rows - 1 - j) * args.scale, (rows - j) * args.scale):
        for x in range(i * args.scale, (i + 1) * args.scale):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)
write_png(args.png, width, height, pixels)

# Density of the west, spine and east thirds in the north, middle and south
# thirds of the core
print("density: free-area density by third of the core (cells / area not under macros)")
print(f"density: {'':8s} {'west':>8s} {'middle':>8s} {'east':>8s}")
for name, band in (("north", 2), ("middle", 1), ("south", 0)):
    figures = []
    for part in range(3):
        cells = free = 0.0
        for (i, j), (c, f) in bins.items():
            if i * 3 // columns == part and j * 3 // rows == band:
                cells += c
                free += f
        figures.append(f"{100.0 * cells / free:7.1f}%" if free else "     n/a")
    print(f"density: {name:8s} {figures[0]:>8s} {figures[1]:>8s} {figures[2]:>8s}")
total_cells = sum(c for c, _ in bins.values())
total_free = sum(f for _, f in bins.values())
print(f"density: whole core {100.0 * total_cells / total_free:.1f}% of the area not under macros")
print(f"density: wrote {args.png}")
