#!/usr/bin/env python3
# Where the detailed router's markers lie
# python3 scripts/route_markers.py DRC_REPORT OUT.png WIDTH_UM HEIGHT_UM
# Reads a marker report of detailed_route (-output_drc, or one of its per-pass reports), prints the
# markers by type and layer and the densest 10 um bins, and draws each square micron four pixels
# wide: white where there is none, through yellow and red to black at 20 markers or more.
import re
import sys
from collections import Counter

from congestion_image import write_png

BIN_UM = 10
HEADER = re.compile(r"^violation type: (.+?)\s*$")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")


def read_markers(path):
    """Return (type, layer, x, y) for each marker, x and y at its centre in um."""
    markers = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = HEADER.match(line)
            if header:
                if kind is not None:
                    sys.exit(f"route_markers: {path}:{number}: a marker without its box")
                kind = header.group(1)
                continue
            box = BOX.match(line)
            if box:
                if kind is None:
                    sys.exit(f"route_markers: {path}:{number}: a box without its marker type")
                x1, y1, x2, y2 = (float(value) for value in box.groups()[:4])
                markers.append((kind, box.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            if line.strip().startswith(("srcs:", "comment:")) or not line.strip():
                continue
            sys.exit(f"route_markers: {path}:{number}: line not understood: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"route_markers: {path}: the last marker has no box")
    return markers


def colour(count):
    steps = [(0, (255, 255, 255)), (1, (255, 230, 120)), (6, (230, 60, 40)), (20, (60, 0, 0))]
    count = min(count, 20)
    for (low, low_rgb), (high, high_rgb) in zip(steps, steps[1:]):
        if count <= high:
            share = (count - low) / (high - low)
            return [round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb)]
    return list(steps[-1][1])


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: route_markers.py DRC_REPORT OUT.png WIDTH_UM HEIGHT_UM")
    report, out = sys.argv[1], sys.argv[2]
    width, height = int(float(sys.argv[3])) + 1, int(float(sys.argv[4])) + 1
    markers = read_markers(report)
    print(f"route_markers: {len(markers)} markers in {report}")
    for (kind, layer), count in Counter((m[0], m[1]) for m in markers).most_common(12):
        print(f"  {count:8d}  {layer:4s} {kind}")

    bins = Counter((int(m[2] // BIN_UM), int(m[3] // BIN_UM)) for m in markers)
    print(f"  densest {BIN_UM} um bins (x, y of the lower left corner in um):")
    for (column, row), count in bins.most_common(8):
        print(f"  {count:8d}  ({column * BIN_UM}, {row * BIN_UM})")

    grid = Counter((int(m[2]), int(m[3])) for m in markers)
    outside = [m for m in markers if not (0 <= m[2] < width and 0 <= m[3] < height)]
    if outside:
        sys.exit(f"route_markers: {len(outside)} markers lie outside {width - 1} x {height - 1} um")
    scale = 4
    pixels = []
    for y in reversed(range(height)):
        line = [channel for x in range(width) for channel in colour(grid[(x, y)]) * scale]
        pixels.extend([line] * scale)
    write_png(out, width * scale, height * scale, pixels)
    print(f"route_markers: wrote {out}")


if __name__ == "__main__":
    main()
