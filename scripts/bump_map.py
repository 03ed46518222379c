#!/usr/bin/env python3
# ==============================================================================
# bump_map.py : supply bumps over the L and their feed points
# ==============================================================================

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

PITCH_UM = 50.0
PAD_UM = 16.0
LAYER = "M9"
FEED_OFFSETS_UM = (-6.0, 0.0, 6.0)


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"bump_map: cannot read {path} ({error.strerror})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        sys.exit(f"bump_map: {path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    special = re.search(r"^SPECIALNETS\b.*?\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special is None:
        sys.exit(f"bump_map: {path} has no SPECIALNETS section")

    # Straps of the top layer, by net: (x centre, width, y low, y high).
    straps = {}
    net = None
    segment = re.compile(rf"{LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    for line in special.group(1).splitlines():
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        match = segment.search(line)
        if match and net:
            width, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x0 == x1:
                straps.setdefault(net, []).append((x0 / scale, int(width) / scale, min(y0, y1) / scale, max(y0, y1) / scale))
    return points, straps


def inside_outline(x, y, points):
    # Ray casting against a rectilinear outline.
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def place_bumps(points):
    # The grid is centred on the bounding box. A pad that would cross the
    # outline, the notch edges included, is left out.
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    columns = int((width - PAD_UM) // PITCH_UM) + 1
    rows = int((height - PAD_UM) // PITCH_UM) + 1
    x_start = min(xs) + (width - (columns - 1) * PITCH_UM) / 2.0
    y_start = min(ys) + (height - (rows - 1) * PITCH_UM) / 2.0
    bumps = []
    half = PAD_UM / 2.0
    for row in range(rows):
        for column in range(columns):
            x = x_start + column * PITCH_UM
            y = y_start + row * PITCH_UM
            corners = [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half)]
            if all(inside_outline(cx, cy, points) for cx, cy in corners):
                net = "VDD" if (row + column) % 2 == 0 else "VSS"
                bumps.append({"name": f"B{row}{column}", "net": net, "x": x, "y": y, "row": row, "column": column})
    return bumps


def feed_points(bumps, straps):
    sources = {"VDD": [], "VSS": []}
    for bump in bumps:
        found = 0
        for x, width, y_low, y_high in straps.get(bump["net"], []):
            if abs(x - bump["x"]) + width / 2.0 <= PAD_UM / 2.0 and y_low <= bump["y"] <= y_high:
                for offset in FEED_OFFSETS_UM:
                    if y_low <= bump["y"] + offset <= y_high:
                        sources[bump["net"]].append((x, bump["y"] + offset))
                found += 1
        bump["straps"] = found
        if found == 0:
            sys.exit(f"bump_map: no {bump['net']} strap on {LAYER} under bump {bump['name']}")
    return sources


# ------------------------------------------------------------------------------
# Sign-off feed points
# ------------------------------------------------------------------------------
def compare_sources(path, sources):
    # Sign-off solves the top from the feed points copied into its
    # configuration, so a stale copy gives a drop of another floorplan.
    try:
        with open(path, "rb") as handle:
            copied = tomllib.load(handle)["power"]["sources"]
        mismatches = []
        for net in ("VDD", "VSS"):
            have = {(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in copied[net]}
            want = {(LAYER, round(x, 3), round(y, 3)) for x, y in sources[net]}
            if have != want:
                mismatches.append(f"{net} has {len(have - want)} feed points that the floorplan lacks "
                                  f"and lacks {len(want - have)} of its {len(want)}")
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"bump_map: cannot read the [power] sources of {path} ({error})")
    if mismatches:
        sys.exit(f"bump_map: the sources in {path} are not those of this floorplan: " + "; ".join(mismatches)
                 + ". Copy in the fragment that make top-bumps writes.")


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
VDD_COLOUR, VSS_COLOUR = 0xc41e1e, 0x2b3a9e
STRAP_COLOURS = {"VDD": 0xf2b8b0, "VSS": 0xb8c4f2}


def octagon(x, y, size):
    half, corner = size / 2.0, size * 0.2071
    return [(x - corner, y - half), (x + corner, y - half), (x + half, y - corner), (x + half, y + corner),
            (x + corner, y + half), (x - corner, y + half), (x - half, y + corner), (x - half, y - corner)]


def draw_picture(path, def_file, outline, straps, bumps, sources):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("BUMPS")
    styles = [("VDD strap", STRAP_COLOURS["VDD"], 0), ("VSS strap", STRAP_COLOURS["VSS"], 0),
              ("VDD bump", VDD_COLOUR, 5), ("VSS bump", VSS_COLOUR, 5),
              ("feed point", 0x000000, 0), ("outline", 0x000000, 0), ("text", 0x000000, 0)]
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(styles)}

    for net in ("VDD", "VSS"):
        for x, width, y_low, y_high in straps.get(net, []):
            cell.shapes(layers[f"{net} strap"]).insert(kdb.DBox(x - width / 2.0, y_low, x + width / 2.0, y_high))
        for x, y in sources[net]:
            cell.shapes(layers["feed point"]).insert(kdb.DBox(x - 0.9, y - 0.9, x + 0.9, y + 0.9))
    for bump in bumps:
        corners = [kdb.DPoint(x, y) for x, y in octagon(bump["x"], bump["y"], PAD_UM)]
        cell.shapes(layers[f"{bump['net']} bump"]).insert(kdb.DPolygon(corners))
        label = kdb.DText(bump["name"], kdb.DTrans(kdb.DVector(bump["x"] - 4.0, bump["y"] + PAD_UM / 2.0 + 2.0)))
        cell.shapes(layers["text"]).insert(label)
    corners = [kdb.DPoint(x, y) for x, y in outline]
    cell.shapes(layers["outline"]).insert(kdb.DPath(corners + corners[:1], 0.8))

    # legend, east of the outline
    low_x, high_x = min(x for x, _ in outline), max(x for x, _ in outline)
    low_y, high_y = min(y for _, y in outline), max(y for _, y in outline)
    counts = {net: sum(1 for b in bumps if b["net"] == net) for net in ("VDD", "VSS")}
    width = straps["VDD"][0][1]
    entries = [("VDD bump", f"VDD bump ({counts['VDD']})"), ("VSS bump", f"VSS bump ({counts['VSS']})"),
               ("VDD strap", f"{LAYER} VDD strap, {width:.1f} um"), ("VSS strap", f"{LAYER} VSS strap, {width:.1f} um"),
               ("feed point", "sign-off feed point")]
    left = high_x + 12.0
    for index, (layer, label) in enumerate(entries):
        top = high_y - 30.0 - 16.0 * index
        cell.shapes(layers[layer]).insert(kdb.DBox(left, top - 10.0, left + 10.0, top))
        cell.shapes(layers["text"]).insert(kdb.DText(label, kdb.DTrans(kdb.DVector(left + 14.0, top - 7.0))))
    notes = [f"{PITCH_UM:.0f} um pitch, {PAD_UM:.0f} um pads",
             f"outline {high_x - low_x:.2f} um",
             f"from {Path(def_file).name}"]
    for index, note in enumerate(notes):
        cell.shapes(layers["text"]).insert(kdb.DText(note, kdb.DTrans(kdb.DVector(left, high_y - 5.0 - 8.0 * index))))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    for index, (_, colour, pattern) in enumerate(styles):
        node = klay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.fill_color = node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "5")
    view.max_hier()
    view.zoom_box(kdb.DBox(low_x - 4.0, low_y - 4.0, left + 90.0, high_y + 4.0))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    scratch = f"{path}.partial.png"
    view.save_image(scratch, 1000, 760)
    os.replace(scratch, path)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Writes the bump map and the sign-off feed points.")
    parser.add_argument("def_file", metavar="DEF", help="a DEF of the top with its power grid")
    parser.add_argument("--csv", action="append", default=[], help="bump map to write")
    parser.add_argument("--sources", help="TOML fragment of feed points to write")
    parser.add_argument("--picture", help="PNG of the bumps over the outline and the top straps")
    parser.add_argument("--against", help="sign-off configuration whose [power] sources must match")
    arguments = parser.parse_args()
    if not (arguments.csv or arguments.sources or arguments.picture):
        parser.error("nothing to write: give --csv, --sources or --picture")

    points, straps = read_def(arguments.def_file)
    if not straps.get("VDD") or not straps.get("VSS"):
        sys.exit(f"bump_map: no {LAYER} straps of both VDD and VSS in {arguments.def_file}")
    bumps = place_bumps(points)
    if not bumps:
        sys.exit(f"bump_map: no bump fits inside the outline of {arguments.def_file}")
    sources = feed_points(bumps, straps)
    if arguments.against:
        compare_sources(arguments.against, sources)

    side = max(x for x, _ in points) - min(x for x, _ in points)
    lines = [f"# generated by scripts/bump_map.py from {arguments.def_file}, outline {side:.2f} um; "
             f"{PITCH_UM:.0f} um pitch, {PAD_UM:.0f} um pads, entering at {LAYER}",
             "bump,net,row,column,x_um,y_um,straps"]
    for bump in bumps:
        lines.append(f"{bump['name']},{bump['net']},{bump['row']},{bump['column']},"
                     f"{bump['x']:.3f},{bump['y']:.3f},{bump['straps']}")
    for path in arguments.csv:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(lines) + "\n")

    if arguments.sources:
        fragment = [f"# {len(bumps)} bumps; feed points on every {LAYER} strap of the bump's net under its pad,",
                    f"# at the pad's centre line and {max(FEED_OFFSETS_UM):.0f} um to either side"]
        for net in ("VDD", "VSS"):
            entries = [f'["{LAYER}", {x:7.3f}, {y:7.3f}]' for x, y in sources[net]]
            rows = [", ".join(entries[i:i + 3]) for i in range(0, len(entries), 3)]
            fragment.append(f"sources.{net} = [")
            fragment += [f"  {row}," for row in rows]
            fragment.append("]")
        Path(arguments.sources).write_text("\n".join(fragment) + "\n")

    if arguments.picture:
        draw_picture(arguments.picture, arguments.def_file, points, straps, bumps, sources)

    counts = {net: sum(1 for b in bumps if b["net"] == net) for net in ("VDD", "VSS")}
    print(f"bump_map: {len(bumps)} bumps ({counts['VDD']} VDD, {counts['VSS']} VSS), "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
