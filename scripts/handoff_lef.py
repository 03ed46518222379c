#!/usr/bin/env python3
# ==============================================================================
# handoff_lef.py : fit an abstract's obstructions to a rectilinear die
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

DIEAREA = re.compile(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


class LefError(Exception):
    pass


def read_die(def_path):
    # DIEAREA stands in the header, ahead of the components.
    header = ""
    with open(def_path) as handle:
        for line in handle:
            header += line
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    units, die = UNITS.search(header), DIEAREA.search(header)
    if not units or not die:
        raise LefError(f"{def_path}: no UNITS or DIEAREA in the header")
    scale = int(units.group(1))
    points = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return points, scale


def rectangles(points):
    # Horizontal slabs between the corner heights, each cut where a vertical
    # edge crosses it, and equal slabs on top of each other merged.
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
        elif ya != yb:
            raise LefError("the die outline is not rectilinear")
    heights = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == low:
            slabs[-1] = (slabs[-1][0], high, spans)
        else:
            slabs.append((low, high, spans))
    return [(x1, low, x2, high) for low, high, spans in slabs for x1, x2 in spans]


def covered(box, boxes):
    x1, y1, x2, y2 = box
    area = (x2 - x1) * (y2 - y1)
    inside = 0
    for a1, b1, a2, b2 in boxes:
        width, height = min(x2, a2) - max(x1, a1), min(y2, b2) - max(y1, b1)
        if width > 0 and height > 0:
            inside += width * height
    return inside >= area - 1e-9


def microns(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Replaces obstructions over a block's bounding box by its outline.")
    parser.add_argument("lef", help="abstract written with every layer closed over the die")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose DIEAREA gives the outline")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        points, scale = read_die(arguments.def_path)
        outline = rectangles(points)
        xs, ys = [x for x, _ in points], [y for _, y in points]
        bounding = (min(xs), min(ys), max(xs), max(ys))
        in_microns = [tuple(value / scale for value in box) for box in outline]

        lines = Path(arguments.lef).read_text().splitlines()
        result = []
        section = None
        replaced = 0
        outside = []
        for line in lines:
            word = line.split()[0] if line.split() else ""
            if word == "PIN":
                section = "pin " + line.split()[1]
            elif word == "OBS":
                section = "obs"
            elif word == "END" and section == "obs":
                section = None
            rect = RECT.match(line)
            if rect:
                box = tuple(round(float(value) * scale) for value in rect.groups()[1:])
                if section == "obs" and box == bounding:
                    for x1, y1, x2, y2 in outline:
                        result.append(f"{rect.group(1)}RECT  {microns(x1, scale)} {microns(y1, scale)} "
                                      f"{microns(x2, scale)} {microns(y2, scale)} ;")
                    replaced += 1
                    continue
                if section and section.startswith("pin ") and \
                        not covered(tuple(value / scale for value in box), in_microns):
                    outside.append(section[4:])
            result.append(line)
        if not replaced:
            raise LefError(f"{arguments.lef}: no obstruction covers the bounding box {bounding}")
        if outside:
            raise LefError(f"pins outside the outline: {' '.join(sorted(set(outside))[:10])}")
    except (OSError, LefError) as error:
        print(f"handoff_lef: ERROR {error}")
        return 1

    Path(arguments.output).write_text("\n".join(result) + "\n")
    print(f"handoff_lef: {replaced} obstructions cut to {len(outline)} rectangles of the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
