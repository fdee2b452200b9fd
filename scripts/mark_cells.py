#!/usr/bin/env python3
"""Marks the cells of a DEF whose names start with a prefix on a picture of the whole die."""

import argparse
import re
import struct
import subprocess
import sys


def image_size(path):
    with open(path, "rb") as image:
        header = image.read(24)
    if header[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"mark_cells: {path} is not a PNG file")
    return struct.unpack(">II", header[16:24])


def placed_cells(path, prefix):
    text = open(path).read()
    die = re.search(r"^DIEAREA(.*?);", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not die or not section:
        sys.exit(f"mark_cells: no DIEAREA or COMPONENTS section in {path}")
    cells = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith(prefix):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not place:
            sys.exit(f"mark_cells: {words[1]} has no place")
        cells.append((words[1], int(place.group(1)), int(place.group(2))))
    # An L-shaped die gives a polygon; the picture spans its bounding box
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 2:
        sys.exit(f"mark_cells: no DIEAREA points in {path}")
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys)), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--radius", type=int, default=15)
    args = parser.parse_args()

    (x0, y0, x1, y1), cells = placed_cells(args.def_file, args.prefix)
    if not cells:
        sys.exit(f"mark_cells: no cell named {args.prefix}* in {args.def_file}")
    width, height = image_size(args.image)

    # Image rows run from the die's top edge down
    draw = []
    for _, x, y in cells:
        column = round((x - x0) / (x1 - x0) * (width - 1))
        row = round((y1 - y) / (y1 - y0) * (height - 1))
        draw.append(f"circle {column},{row} {column + args.radius},{row}")
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", "white", "-strokewidth", "4",
                    "-draw", " ".join(draw), args.out], check=True)
    print(f"mark_cells: {len(cells)} cells named {args.prefix}* marked")


if __name__ == "__main__":
    main()
