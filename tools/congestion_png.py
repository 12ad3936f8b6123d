#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# congestion_png.py
# Router2 congestion map as a picture
# -----------------------------------------------------------------------------
"""Usage: congestion_png.py HEATMAP_CSV OUTPUT_PNG [--scale N]

Reads the congestion_by_coordinate file that nextpnr writes with
--router2-heatmap. Each tile becomes a block of N x N pixels, black where no
wire is overused and shading through red to yellow at the highest count.
"""
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_png import write_png  # noqa: E402


def read_counts(path):
    rows = []
    with open(path, newline="") as handle:
        for record in csv.reader(handle):
            values = [field for field in record if field.strip() != ""]
            if values:
                rows.append([int(value) for value in values])
    if not rows:
        raise SystemExit(f"congestion_png: {path} holds no counts")
    width = max(len(row) for row in rows)
    return [row + [0] * (width - len(row)) for row in rows]


def colour(count, peak):
    if count <= 0:
        return (0, 0, 0)
    level = min(1.0, count / peak)
    if level < 0.5:
        return (int(80 + 350 * level), 0, 0)
    return (255, int(510 * (level - 0.5)), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    # The file has one line per x and one column per y
    counts = read_counts(args.csv)
    columns, rows = len(counts), len(counts[0])
    ordered = sorted(value for line in counts for value in line if value > 0)
    if not ordered:
        raise SystemExit(f"congestion_png: {args.csv} has no overused wire")
    peak = ordered[int(0.98 * (len(ordered) - 1))]

    width, height = columns * args.scale, rows * args.scale
    pixels = []
    for y in range(height):
        for x in range(width):
            pixels.append(colour(counts[x // args.scale][y // args.scale], peak))
    write_png(args.png, width, height, pixels)
    print(f"congestion_png: {columns} x {rows} tiles, {sum(ordered)} overused wire counts, {args.png}")


if __name__ == "__main__":
    main()
