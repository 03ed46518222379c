#!/usr/bin/env python3
# =============================================================================
# check_drc_blackbox.py : DRC markers only on lanes' SRAM supply pins
# =============================================================================
"""Fail if a marker of the given rule lies off the supply pins of the SRAMs
inside the lanes, which the kit ships without layout."""

import argparse
import re
import sys

TOLERANCE_UM = 0.005


def fail(message):
    print(f"check_drc_blackbox: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
def supply_pins(lef_path, layer):
    """Macro name, width and the supply pin rectangles on one layer."""
    text = read_text(lef_path)
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not macro or not size:
        fail(f"{lef_path}: no MACRO or SIZE")
    rects = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        body = pin.group(2)
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        current = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                rects.append(tuple(float(value) for value in words[1:5]))
    if not rects:
        fail(f"{lef_path}: no supply pin shape on {layer}")
    return macro.group(1), float(size.group(1)), rects


def placements(def_path, masters):
    """Instances of the given masters: (master, x, y, orientation) in um."""
    text = read_text(def_path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{def_path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    found = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, section.group(1)):
        name, master, x, y, orientation = match.groups()
        if master in masters:
            found.append((master, int(x) / scale, int(y) / scale, orientation))
    return found


def place(rect, width, x, y, orientation):
    x0, y0, x1, y1 = rect
    if orientation == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orientation == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    fail(f"orientation {orientation} is not handled")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("violations", help="the sign-off's drc/violations.txt")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--sram-lef", action="append", required=True)
    options = parser.parse_args()

    views = {}
    for lef in options.sram_lef:
        name, width, rects = supply_pins(lef, options.layer)
        views[name] = (width, rects)

    lanes = placements(options.top_def, {"vac_lane"})
    srams = placements(options.lane_def, set(views))
    if len(lanes) != 4 or len(srams) != len(views):
        fail(f"found {len(lanes)} lanes and {len(srams)} SRAMs")

    shapes = []
    for _, lane_x, lane_y, lane_orientation in lanes:
        if lane_orientation != "N":
            fail(f"a lane in orientation {lane_orientation} is not handled")
        for master, x, y, orientation in srams:
            width, rects = views[master]
            for rect in rects:
                x0, y0, x1, y1 = place(rect, width, x, y, orientation)
                shapes.append((x0 + lane_x, y0 + lane_y, x1 + lane_x, y1 + lane_y))

    markers = []
    for line in read_text(options.violations).splitlines():
        words = line.split()
        if len(words) != 5:
            fail(f"unparsed line in {options.violations}: {line!r}")
        if words[0] == options.rule:
            markers.append(tuple(float(value) for value in words[1:]))

    off = []
    for marker in markers:
        inside = any(shape[0] - TOLERANCE_UM <= marker[0] and marker[2] <= shape[2] + TOLERANCE_UM and
                     shape[1] - TOLERANCE_UM <= marker[1] and marker[3] <= shape[3] + TOLERANCE_UM
                     for shape in shapes)
        if not inside:
            off.append(marker)

    print(f"{options.rule}: {len(markers)} markers, {len(markers) - len(off)} on SRAM supply pins, "
          f"{len(off)} elsewhere")
    for marker in off[:10]:
        print(f"  off the pins: {marker}")
    if off:
        fail(f"{len(off)} markers of {options.rule} lie off the SRAM supply pins")
    print("check_drc_blackbox: PASS")


if __name__ == "__main__":
    main()
