#!/usr/bin/env python3
# ==============================================================================
# power_report.py : grid tables and drop maps for the floorplan document
# ==============================================================================

import argparse
import json
import os
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CheckError  # noqa: E402
from check_ir import (COLOURS, LANE_MASTER, LIMIT_PCT, OVER_COLOUR, PEAK_SCALE,  # noqa: E402
                      add_levels, lane_load, read_levels, sha256)

NETS = ("VDD", "VSS")
STRAP_SHAPES = ("STRIPE", "FOLLOWPIN")
MAP_COLUMNS = 150
TABLE_MARKS = ("straps", "vias", "macros", "drop")


# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# ------------------------------------------------------------------------------
# LEF: macro sizes, supply pins and fixed vias
# ------------------------------------------------------------------------------
def read_lefs(paths):
    macros, vias = {}, {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {path} ({error.strerror})")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for net in NETS:
                pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", body, re.S | re.M)
                if pin:
                    pins[net] = shapes_by_layer(pin.group(1))
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
        # A via off the metal stack (to Pad) is left out, so that the grid
        # fails on it only where it is placed.
        for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.S | re.M):
            shapes = shapes_by_layer(match.group(2))
            if all(metal_index(layer) or re.fullmatch(r"V\d+", layer) for layer in shapes):
                vias[match.group(1)] = via_from_rects(match.group(1), shapes, path)
    return macros, vias


def shapes_by_layer(body):
    shapes = defaultdict(list)
    layer = None
    for line in body.splitlines():
        start = re.match(r"\s*LAYER\s+(\S+)", line)
        if start:
            layer = start.group(1)
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line):
            shapes[layer].append(tuple(float(v) for v in rect.groups()))
    return dict(shapes)


def via_from_rects(name, shapes, origin):
    metals = sorted((layer for layer in shapes if metal_index(layer)), key=metal_index)
    cuts = [layer for layer in shapes if re.fullmatch(r"V\d+", layer)]
    if len(metals) != 2 or len(cuts) != 1:
        raise CheckError(f"{origin}: via {name} is not two metals and one cut layer")
    rects = shapes[cuts[0]]
    centres = sorted(((x0 + x1) / 2.0, (y0 + y1) / 2.0) for x0, y0, x1, y1 in rects)
    steps = [max(abs(b[0] - a[0]), abs(b[1] - a[1])) for a, b in zip(centres, centres[1:])]
    pad = bounding(shapes[metals[0]])
    return {"bottom": metals[0], "top": metals[1], "cuts": len(rects), "array": None,
            "cut": (rects[0][2] - rects[0][0], rects[0][3] - rects[0][1]),
            "pitch": min(steps) if steps else None, "pad": (pad[2] - pad[0], pad[3] - pad[1]), "pad_box": pad}


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


# ------------------------------------------------------------------------------
# DEF: outline, macros, vias and special nets
# ------------------------------------------------------------------------------
def read_grid(path, macro_masters, lef_vias):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path} ({error.strerror})")
    scale = None
    die = None
    vias = dict(lef_vias)
    macros = []
    wires, placed_vias = [], []
    section = None
    pending = ""
    net = None
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    if scale is None:
                        raise CheckError(f"{path}:{number}: DIEAREA ahead of UNITS")
                    die = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(die) == 2:
                        (x0, y0), (x1, y1) = die
                        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                elif re.match(r"(VIAS|COMPONENTS|SPECIALNETS)\b", line):
                    section = line.split()[0]
                continue
            if line.startswith(f"END {section}"):
                if section == "SPECIALNETS":
                    break
                section = None
                continue

            if section == "VIAS":
                pending += line
                if pending.rstrip().endswith(";"):
                    name, via = def_via(pending, scale, path)
                    vias[name] = via
                    pending = ""
            elif section == "COMPONENTS":
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and fields[2] in macro_masters:
                    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                    if not place:
                        raise CheckError(f"{path}:{number}: macro {fields[1]} is not placed on its own line")
                    macros.append({"name": fields[1].replace("\\", ""), "master": fields[2],
                                   "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale,
                                   "orient": place.group(3)})
            elif section == "SPECIALNETS":
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                route = re.match(r"\s*(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(.*)", line)
                if route:
                    special_path(route.group(1), net, scale, wires, placed_vias, f"{path}:{number}")
                elif not re.fullmatch(r"\s*(\+\s+USE\s+\w+\s*)?;?\s*", line):
                    raise CheckError(f"{path}:{number}: unread special net line: {line.strip()[:80]}")
        else:
            raise CheckError(f"{path}: no SPECIALNETS section")

    if scale is None or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA line")
    if not wires:
        raise CheckError(f"{path}: no special wires")
    for _, _, name, _, _ in placed_vias:
        if name not in vias:
            raise CheckError(f"{path}: via {name} is defined neither in the DEF nor in the LEF files")
    return {"die": die, "vias": vias, "macros": macros, "wires": wires, "placed_vias": placed_vias,
            "path": str(path)}


def def_via(text, scale, path):
    name = re.match(r"\s*-\s+(\S+)", text).group(1)
    rule = re.search(r"\+\s+VIARULE\s+\S+", text)
    if rule:
        numbers = {}
        for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
            found = re.search(rf"\+\s+{key}((?:\s+-?\d+){{{count}}})", text)
            numbers[key] = [int(v) for v in found.group(1).split()] if found else None
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if not layers or None in (numbers["CUTSIZE"], numbers["CUTSPACING"], numbers["ENCLOSURE"]):
            raise CheckError(f"{path}: via {name} lacks LAYERS, CUTSIZE, CUTSPACING or ENCLOSURE")
        rows, columns = numbers["ROWCOL"] or (1, 1)
        cut_x, cut_y = numbers["CUTSIZE"]
        space_x, space_y = numbers["CUTSPACING"]
        bottom_x, bottom_y = numbers["ENCLOSURE"][:2]
        pad = (columns * cut_x + (columns - 1) * space_x + 2 * bottom_x,
               rows * cut_y + (rows - 1) * space_y + 2 * bottom_y)
        pitch = None
        if rows * columns > 1:
            pitch = (cut_x + space_x) if columns > 1 else (cut_y + space_y)
        if re.search(r"\+\s+(ORIGIN|OFFSET)\b", text):
            raise CheckError(f"{path}: via {name} has an ORIGIN or OFFSET, which the pad check does not handle")
        width, height = pad[0] / scale, pad[1] / scale
        return name, {"bottom": layers.group(1), "top": layers.group(3), "cuts": rows * columns,
                      "array": (rows, columns), "cut": (cut_x / scale, cut_y / scale),
                      "pitch": pitch / scale if pitch else None, "pad": (width, height),
                      "pad_box": (-width / 2.0, -height / 2.0, width / 2.0, height / 2.0)}
    shapes = defaultdict(list)
    for layer, x0, y0, x1, y1 in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        shapes[layer].append((int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))
    if not shapes:
        raise CheckError(f"{path}: via {name} has neither a VIARULE nor RECT shapes")
    return name, via_from_rects(name, dict(shapes), path)


def special_path(text, net, scale, wires, placed_vias, where):
    # LAYER WIDTH [+ SHAPE s] [+ STYLE n] [+ MASK n] then points and vias.
    text = text.rstrip().rstrip(";")
    tokens = re.findall(r"\([^)]*\)|\S+", text)
    if len(tokens) < 3 or not re.fullmatch(r"\d+", tokens[1]):
        raise CheckError(f"{where}: unread special wire: {text[:80]}")
    layer, width = tokens[0], int(tokens[1]) / scale
    shape = None
    index = 2
    while index < len(tokens) and tokens[index] == "+":
        if index + 2 > len(tokens):
            raise CheckError(f"{where}: unread special wire: {text[:80]}")
        if tokens[index + 1] == "SHAPE":
            shape = tokens[index + 2]
        index += 3
    last = None
    for token in tokens[index:]:
        if token.startswith("("):
            values = token.strip("()").split()
            if len(values) < 2:
                raise CheckError(f"{where}: unread point {token}")
            x = last[0] if values[0] == "*" else int(values[0]) / scale
            y = last[1] if values[1] == "*" else int(values[1]) / scale
            if last is not None and (x, y) != last:
                wires.append((net, layer, width, shape, last[0], last[1], x, y))
            last = (x, y)
        elif last is None or not re.fullmatch(r"[\w.\[\]$]+", token):
            raise CheckError(f"{where}: unread special wire: {text[:80]}")
        else:
            placed_vias.append((net, shape, token, last[0], last[1]))


# ------------------------------------------------------------------------------
# Grid scripts
# ------------------------------------------------------------------------------
def read_grid_script(path):
    try:
        text = Path(path).read_text().replace("\\\n", " ")
    except OSError as error:
        raise CheckError(f"cannot read {path} ({error.strerror})")
    layers = {}
    for line in text.splitlines():
        if not line.strip().startswith("add_pdn_stripe"):
            continue
        options = dict(re.findall(r"-(layer|width|pitch)\s+(\S+)", line))
        try:
            layers[options["layer"]] = {"width": float(options["width"]), "pitch": float(options["pitch"]),
                                        "followpins": "-followpins" in line}
        except (KeyError, ValueError):
            raise CheckError(f"{path}: cannot read layer, width and pitch from: {line.strip()}")
    if not layers:
        raise CheckError(f"{path}: no add_pdn_stripe command")
    return layers


# ------------------------------------------------------------------------------
# Geometry of placed macros
# ------------------------------------------------------------------------------
def macro_box(macro, masters):
    master = masters[macro["master"]]
    return (macro["x"], macro["y"], macro["x"] + master["width"], macro["y"] + master["height"])


def placed_rect(rect, macro, master):
    x0, y0, x1, y1 = rect
    width, height = master["width"], master["height"]
    orient = macro["orient"]
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise CheckError(f"{macro['name']} is turned ({orient}), which the connection count does not handle")
    return (macro["x"] + x0, macro["y"] + y0, macro["x"] + x1, macro["y"] + y1)


def inside(x, y, box, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def crosses(wire, box):
    _, _, width, _, x0, y0, x1, y1 = wire
    low_x, high_x = min(x0, x1) - width / 2.0, max(x0, x1) + width / 2.0
    low_y, high_y = min(y0, y1) - width / 2.0, max(y0, y1) + width / 2.0
    return low_x < box[2] and high_x > box[0] and low_y < box[3] and high_y > box[1]


def kind(master):
    return "lanes" if master == LANE_MASTER else "SRAMs"


# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------
def strap_rows(level, grid, script, masters):
    straps = defaultdict(list)
    for wire in grid["wires"]:
        if wire[3] in STRAP_SHAPES:
            straps[wire[1]].append(wire)
    missing = sorted(set(script) - set(straps))
    extra = sorted(set(straps) - set(script))
    if missing or extra:
        raise CheckError(f"{grid['path']}: strap layers {sorted(straps)} against {sorted(script)} in the grid script")

    boxes = [(macro["master"], macro_box(macro, masters)) for macro in grid["macros"]]
    rows = []
    for layer in sorted(straps, key=metal_index):
        wires = straps[layer]
        vertical = sum(1 for w in wires if w[4] == w[6]) > len(wires) / 2
        widths = Counter(round(w[2], 4) for w in wires)
        expected = script[layer]
        off = [width for width in widths if abs(width - expected["width"]) > 0.0005]
        if off:
            raise CheckError(f"{grid['path']}: {layer} straps of {', '.join(f'{w:.3f}' for w in sorted(off))} um, "
                             f"against {expected['width']:.3f} um in the grid script")
        lines = {}
        pitches = {}
        for net in NETS:
            centres = sorted({round(w[4] if vertical else w[5], 4) for w in wires if w[0] == net})
            lines[net] = len(centres)
            steps = Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            if not steps:
                raise CheckError(f"{grid['path']}: fewer than two {net} straps on {layer}")
            pitches[net] = steps.most_common(1)[0][0]
        pitch = pitches["VDD"]
        if any(abs(p - expected["pitch"]) > 0.0005 for p in pitches.values()):
            raise CheckError(f"{grid['path']}: {layer} straps repeat at {pitches} um, against "
                             f"{expected['pitch']:.3f} um in the grid script")
        over = sorted({kind(master) for master, box in boxes if any(crosses(w, box) for w in wires)})
        rows.append({"level": level, "layer": layer, "direction": "vertical" if vertical else "horizontal",
                     "width": next(iter(widths)), "pitch": pitch, "rails": expected["followpins"],
                     "lines": lines, "length": sum(abs(w[6] - w[4]) + abs(w[7] - w[5]) for w in wires),
                     "over": over})
    return rows


# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------
def via_groups(level, grid, masters):
    boxes = [(macro, macro_box(macro, masters)) for macro in grid["macros"]]
    stacks = defaultdict(set)
    for net, _, name, x, y in grid["placed_vias"]:
        stacks[(net, round(x, 4), round(y, 4))].add(metal_index(grid["vias"][name]["bottom"]))

    groups = defaultdict(lambda: {"count": 0, "names": Counter()})
    connections = []
    for net, _, name, x, y in grid["placed_vias"]:
        via = grid["vias"][name]
        owner = next((macro for macro, box in boxes if inside(x, y, box)), None)
        pin_layer = owner and masters[owner["master"]]["pins"].get(net, {}).get(via["bottom"])
        if pin_layer:
            connections.append((owner, net, name, x, y))
            continue
        bottoms = stacks[(net, round(x, 4), round(y, 4))]
        low = high = metal_index(via["bottom"])
        while low - 1 in bottoms:
            low -= 1
        while high + 1 in bottoms:
            high += 1
        key = (metal_index(via["bottom"]), f"M{low} to M{high + 1}")
        groups[key]["count"] += 1
        groups[key]["names"][name] += 1

    rows = []
    for (bottom, stack), group in sorted(groups.items()):
        shapes = [grid["vias"][name] for name in group["names"]]
        common = grid["vias"][group["names"].most_common(1)[0][0]]
        rows.append({"level": level, "cut": f"V{bottom}", "stack": stack, "count": group["count"],
                     "cuts": cut_text(shapes), "cut_size": common["cut"], "pitch": common["pitch"],
                     "pad": common["pad"] if len(group["names"]) == 1 else None})
    return rows, connections


def cut_text(shapes):
    arrays = sorted({shape["array"] or (1, shape["cuts"]) for shape in shapes}, key=lambda a: a[0] * a[1])
    if len(arrays) == 1:
        rows, columns = arrays[0]
        return f"{rows} x {columns}" if rows > 1 else str(columns)
    low, high = arrays[0], arrays[-1]
    return f"{low[0]} x {low[1]} to {high[0]} x {high[1]}"


# ------------------------------------------------------------------------------
# Macro supply connections
# ------------------------------------------------------------------------------
def macro_rows(level, grid, masters, connections):
    straps = [w for w in grid["wires"] if w[3] in STRAP_SHAPES]
    rows = []
    by_master = defaultdict(list)
    for macro in grid["macros"]:
        by_master[macro["master"]].append(macro)
    for master_name in sorted(by_master):
        master = masters[master_name]
        placed = by_master[master_name]
        via_names = Counter()
        stripes = {net: 0 for net in NETS}
        reached = {net: 0 for net in NETS}
        vias = {net: 0 for net in NETS}
        over = Counter()
        pin_layers = set()
        off_pins = 0
        for macro in placed:
            box = macro_box(macro, masters)
            mine = [c for c in connections if c[0] is macro]
            for net in NETS:
                pins = {layer: [placed_rect(rect, macro, master) for rect in rects]
                        for layer, rects in master["pins"].get(net, {}).items()}
                ours = [c for c in mine if c[1] == net]
                for layer, rects in pins.items():
                    pin_layers.add(layer)
                    stripes[net] += len(rects)
                    reached[net] += sum(1 for rect in rects if any(
                        grid["vias"][c[2]]["bottom"] == layer and inside(c[3], c[4], rect, 0.001) for c in ours))
                # The via's lower pad must stay on the pin shape under it.
                for _, _, name, x, y in ours:
                    via = grid["vias"][name]
                    low_x, low_y, high_x, high_y = via["pad_box"]
                    if not any(inside(x + low_x, y + low_y, rect, 0.001) and inside(x + high_x, y + high_y, rect, 0.001)
                               for rect in pins.get(via["bottom"], [])):
                        off_pins += 1
                vias[net] += len(ours)
            via_names.update(c[2] for c in mine)
            for wire in straps:
                if crosses(wire, box) and wire[1] not in pin_layers:
                    over[(wire[1], wire[0])] += 1
        if not via_names:
            raise CheckError(f"{grid['path']}: no supply via onto {master_name}")
        name = via_names.most_common(1)[0][0]
        strap_layer = grid["vias"][name]["top"]
        rows.append({"level": level, "master": master_name, "placed": len(placed),
                     "pin_layer": ", ".join(sorted(pin_layers, key=metal_index)),
                     "stripes": stripes, "reached": reached, "vias": vias, "via": grid["vias"][name],
                     "via_name": name, "other_vias": len(via_names) - 1, "strap_layer": strap_layer,
                     "off_pins": off_pins,
                     "straps": {net: over[(strap_layer, net)] for net in NETS}})
    return rows


# ------------------------------------------------------------------------------
# Estimates
# ------------------------------------------------------------------------------
def sram_loads(path):
    try:
        with open(path, "rb") as handle:
            return dict(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path} ({error})")


def share_pct(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read [limits] ir_drop_pct of {path} ({error})")


def workload(report):
    power = report.get("checks", {}).get("power", {})
    for item in power.get("items", []):
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            return match.groups()
    raise CheckError("the sign-off report names no workload run in its power check")


# ------------------------------------------------------------------------------
# Drop maps
# ------------------------------------------------------------------------------
def map_pixel(straps, level, die):
    # Whole rail pitches, or rows without a rail of the net show as gaps.
    rail = next(row["pitch"] for row in straps if row["level"] == level and row["rails"])
    width = max(x for x, _ in die) - min(x for x, _ in die)
    return rail * max(1, round(width / MAP_COLUMNS / rail))


def binned(points, pixel):
    cells = {}
    for _, x, y, drop in points:
        key = (int(x // pixel), int(y // pixel))
        if drop > cells.get(key, -1.0):
            cells[key] = drop
    # A cell between two filled ones in a row or column is filled too, so
    # that wide cells with one supply point leave no holes.
    holes = {}
    for i, j in list(cells):
        for di, dj in ((1, 0), (0, 1)):
            hole, beyond = (i + di, j + dj), (i + 2 * di, j + 2 * dj)
            if hole not in cells and beyond in cells:
                holes[hole] = max(holes.get(hole, 0.0), min(cells[(i, j)], cells[beyond]))
    cells.update(holes)
    return cells


def draw_map(path, panels, outline, boxes, limit, title, pixel):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("DROP")
    bands = [layout.layer(index + 1, 0) for index in range(len(COLOURS) + 1)]
    frame = layout.layer(100, 0)
    text = layout.layer(101, 0)

    low_x, low_y = min(x for x, _ in outline), min(y for _, y in outline)
    width = max(x for x, _ in outline) - low_x
    height = max(y for _, y in outline) - low_y
    gap = 0.08 * width
    step = limit / len(COLOURS)
    for column, (label, points) in enumerate(panels):
        shift = column * (width + gap)
        for (i, j), drop in binned(points, pixel).items():
            band = len(COLOURS) if drop > limit else min(int(drop / step), len(COLOURS) - 1)
            x, y = i * pixel + shift, j * pixel
            cell.shapes(bands[band]).insert(kdb.DBox(x, y, x + pixel, y + pixel))
        corners = [kdb.DPoint(x + shift, y) for x, y in outline]
        cell.shapes(frame).insert(kdb.DPath(corners + corners[:1], 0.004 * width))
        for box in boxes:
            cell.shapes(frame).insert(kdb.DPath([kdb.DPoint(box[0] + shift, box[1]), kdb.DPoint(box[2] + shift, box[1]),
                                                 kdb.DPoint(box[2] + shift, box[3]), kdb.DPoint(box[0] + shift, box[3]),
                                                 kdb.DPoint(box[0] + shift, box[1])], 0.002 * width))
        cell.shapes(text).insert(kdb.DText(label, kdb.DTrans(kdb.DVector(low_x + shift, low_y + height + 0.02 * height))))

    # legend, east of the panels
    left = low_x + 2 * width + 2 * gap
    swatch = 0.045 * height
    for band in range(len(COLOURS) + 1):
        bottom = low_y + (band + 1) * 1.4 * swatch
        cell.shapes(bands[band]).insert(kdb.DBox(left, bottom, left + swatch, bottom + swatch))
        label = (f"over {limit:.2f} mV" if band == len(COLOURS)
                 else f"{band * step:.2f} to {(band + 1) * step:.2f} mV")
        cell.shapes(text).insert(kdb.DText(label, kdb.DTrans(kdb.DVector(left + 1.4 * swatch, bottom + 0.2 * swatch))))
    for index, line in enumerate(reversed(title)):
        y = low_y + (len(COLOURS) + 3 + index) * 1.4 * swatch
        cell.shapes(text).insert(kdb.DText(line, kdb.DTrans(kdb.DVector(left, y))))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    for index, colour in enumerate(COLOURS + [OVER_COLOUR]):
        node = klay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.fill_color = node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source in ("100/0@1", "101/0@1"):
        node = klay.LayerPropertiesNode()
        node.source = source
        node.fill_color = node.frame_color = 0x000000
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", f"{0.03 * height:.2f}")
    view.max_hier()
    right = left + 0.55 * width
    top = low_y + 1.08 * height
    view.zoom_box(kdb.DBox(low_x - 0.02 * width, low_y - 0.02 * height, right, top))
    pixels_per_um = 1300.0 / (right - low_x + 0.02 * width)
    view.save_image(str(path), 1300, int(pixels_per_um * (top - low_y + 0.02 * height)))


# ------------------------------------------------------------------------------
# Document tables
# ------------------------------------------------------------------------------
def paragraph(text, indent=""):
    return textwrap.fill(text, 78, initial_indent=indent, subsequent_indent=indent).splitlines() + [""]


def comment(text):
    return textwrap.fill(text, 78, initial_indent=".. ", subsequent_indent=".. ").splitlines() + [""]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def um(value):
    # A lone dash would read as an empty list in a table cell.
    if value is None:
        return "n/a"
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def size(pair):
    return f"{um(pair[0])} x {um(pair[1])}" if pair else "varies"


def level_name(level):
    return f"``vac_{level}``"


def strap_table(rows):
    body = []
    for row in rows:
        over = " and ".join(row["over"]) if row["over"] else "none"
        body.append([level_name(row["level"]), row["layer"], row["direction"] + (", rails" if row["rails"] else ""),
                     um(row["width"]), um(row["pitch"]), f"{row['lines']['VDD']} / {row['lines']['VSS']}",
                     f"{row['length'] / 1000.0:.1f}", over])
    return table(["Level", "Layer", "Direction", "Width um", "Pitch um", "Lines VDD / VSS", "Length mm",
                  "Over macros"], body)


def via_table(rows):
    body = [[level_name(row["level"]), row["cut"], row["stack"], row["cuts"], size(row["cut_size"]),
             um(row["pitch"]), size(row["pad"]), f"{row['count']:,}"] for row in rows]
    return table(["Level", "Cut", "Stack", "Cuts", "Cut um", "Cut pitch um", "Lower pad um", "Placed"], body)


def macro_table(rows):
    body = []
    for row in rows:
        straps = f"{row['strap_layer']} {row['straps']['VDD']} / {row['straps']['VSS']}"
        via = row["via"]
        name = f"``{row['via_name']}``" + (f" and {row['other_vias']} more" if row["other_vias"] else "")
        body.append([level_name(row["level"]), f"``{row['master']}`` x {row['placed']}", row["pin_layer"],
                     f"{row['reached']['VDD']} of {row['stripes']['VDD']} / {row['reached']['VSS']} of {row['stripes']['VSS']}",
                     straps, name, cut_text([via]), size(via["pad"]),
                     f"{row['vias']['VDD']:,} / {row['vias']['VSS']:,}", str(row["off_pins"])])
    return table(["Level", "Macro", "Pins", "Pin shapes reached VDD / VSS", "Straps over it VDD / VSS", "Via",
                  "Cuts", "Lower pad um", "Vias VDD / VSS", "Pads off the pin"], body)


def named(points, worst):
    # Sign-off lists filler and tap terminals too. A cell of the same drop
    # names the place better.
    ties = [p for p in points if p[3] >= worst[3] - 1e-9]
    return next((p for p in ties if not re.match(r"(FILLER|TAP|DECAP)", p[0])), worst)


def drop_table(sums, lane, top, lane_origin, supply, limit, estimate):
    body = []
    for net, result in sums.items():
        for place in result["places"]:
            lane_point = place["lane"]
            if lane_point:
                origin = lane_origin[place["where"]]
                point = named(lane["nets"][net], lane_point)
                name = f"{place['where']}/{point[0]}"
                x, y = origin[0] + point[1], origin[1] + point[2]
            else:
                name, x, y, _ = named(top["nets"][net], place["top"])
            body.append([net, "top grid" if place["where"] == "top" else f"``{place['where']}``",
                         f"{lane_point[3]:.2f}" if lane_point else "none", f"{place['top'][3]:.2f}",
                         f"{place['total']:.2f}", f"{100.0 * place['total'] / (1000.0 * supply):.2f}%",
                         f"{limit - place['total']:.2f}", f"``{name}`` ({x:.1f}, {y:.1f})",
                         "yes" if estimate else "no"])
    return table(["Rail", "Place", "Lane mV", "Top mV", "Sum x1.25 mV", "Of supply", "Margin mV", "Worst point",
                  "Estimate"], body)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Writes the grid and drop tables and the drop maps.")
    parser.add_argument("--run", required=True, help="run that the figures come from")
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-grid", required=True, help="the lane's grid script")
    parser.add_argument("--top-grid", required=True, help="the top's grid script")
    parser.add_argument("--lane-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF, and the LEF of every macro that either level places")
    parser.add_argument("--rst", required=True, help="generated tables to write")
    parser.add_argument("--lane-map", required=True, help="PNG of the lane's drop")
    parser.add_argument("--top-map", required=True, help="PNG of both levels' drop added")
    arguments = parser.parse_args()
    if not re.fullmatch(r"[\w.+-]+", arguments.run):
        print(f"power_report: ERROR the run must be named, not {arguments.run!r}")
        return 2

    try:
        masters, lef_vias = read_lefs(arguments.lef)
        lane_grid = read_grid(arguments.lane_def, set(masters), lef_vias)
        top_grid = read_grid(arguments.top_def, set(masters), lef_vias)
        for grid in (lane_grid, top_grid):
            if not grid["macros"]:
                raise CheckError(f"{grid['path']}: none of the LEF macros {sorted(masters)} is placed")

        straps, vias, connected = [], [], []
        for level, grid, script in (("lane", lane_grid, arguments.lane_grid), ("top", top_grid, arguments.top_grid)):
            straps += strap_rows(level, grid, read_grid_script(script), masters)
            rows, connections = via_groups(level, grid, masters)
            vias += rows
            connected += macro_rows(level, grid, masters, connections)

        lane, top, _, instances = read_levels(arguments.lane_report, arguments.lane_def,
                                                   arguments.top_report, arguments.top_def)
        lane_mw, macro_mw, carried = lane_load(lane, top, instances)
        if not carried:
            raise CheckError(f"the top's macros draw {macro_mw:.2f} mW, less than {len(instances)} lanes "
                             f"at {lane_mw:.2f} mW")
        runs = {level["report"]: workload(json.loads(Path(level["report"]).read_text()))
                for level in (lane, top)}
        if len(set(runs.values())) != 1:
            raise CheckError(f"the levels were solved with different workload runs: {sorted(set(runs.values()))}")
        loads = {**sram_loads(arguments.lane_limits), **sram_loads(arguments.top_limits)}
        lane_share = share_pct(arguments.lane_limits)
    except CheckError as error:
        print(f"power_report: ERROR {error}")
        return 2

    # Every drop rests on the SRAM loads of the specification wherever a
    # level places an SRAM with one, and the top carries the lanes' drop.
    lane_srams = sorted({m["master"] for m in lane_grid["macros"] if m["master"] in loads})
    top_srams = sorted({m["master"] for m in top_grid["macros"] if m["master"] in loads})
    estimate = bool(lane_srams or top_srams)

    supply = top["supply"]
    limit = LIMIT_PCT / 100.0 * supply * 1000.0
    sums = add_levels(lane, top, instances)
    missing = [f"{net} at {name}" for net, result in sums.items() for name in result["missing"]]
    if missing:
        print(f"power_report: ERROR the top's result has no point for {', '.join(missing)}")
        return 2
    origins = {name: (c["x"], c["y"]) for name, c in instances.items()}
    worst_net, worst = max(((net, place) for net, result in sums.items() for place in result["places"]),
                           key=lambda item: item[1]["total"])

    # maps
    lane_box = [(macro_box(m, masters)) for m in lane_grid["macros"]]
    top_box = [(macro_box(m, masters)) for m in top_grid["macros"]]
    scratch = {}
    for key, target in (("lane", arguments.lane_map), ("top", arguments.top_map)):
        Path(target).parent.mkdir(parents=True, exist_ok=True)
        scratch[key] = f"{target}.partial.png"
    lane_limit = PEAK_SCALE * lane_share / 100.0 * supply * 1000.0
    caveat = ["estimate, typical SRAM power"]
    draw_map(scratch["lane"], [(net, [(i, x, y, PEAK_SCALE * d) for i, x, y, d in lane["nets"][net]]) for net in NETS],
             lane_grid["die"], lane_box, lane_limit,
             [f"vac_lane drop at {PEAK_SCALE} x peak", f"run {arguments.run}"] + (caveat if lane_srams else []),
             map_pixel(straps, "lane", lane_grid["die"]))
    draw_map(scratch["top"], [(net, sums[net]["points"]) for net in NETS], top_grid["die"], top_box, limit,
             [f"both levels at {PEAK_SCALE} x peak", f"run {arguments.run}"] + (caveat if estimate else []),
             map_pixel(straps, "top", top_grid["die"]))

    # tables
    name, mode, corner = runs[top["report"]]
    lane_hash = sha256(arguments.lane_def)[:12]
    top_hash = sha256(arguments.top_def)[:12]
    load_text = ", ".join(f"{loads[m]:.1f} mW for each ``{m}``" for m in lane_srams + top_srams)
    worst_pct = 100.0 * worst["total"] / (1000.0 * supply)
    place = "the top grid" if worst["where"] == "top" else f"``{worst['where']}``"
    rst = Path(arguments.rst)
    lane_picture = os.path.relpath(arguments.lane_map, rst.parent)
    top_picture = os.path.relpath(arguments.top_map, rst.parent)

    text = [".. " + "=" * 76,
            f".. {rst.name} : grid and static drop tables of the floorplan",
            ".. " + "=" * 76, ""]
    text += comment(f"Generated by scripts/power_report.py (make power-maps) for run {arguments.run}, "
                    f"from {arguments.lane_def} ({lane_hash}), {arguments.top_def} ({top_hash}) and their "
                    "sign-off results. Edits by hand are lost when it runs again.")
    text += [f".. table: {TABLE_MARKS[0]}", ""] + strap_table(straps)
    text += [f".. table: {TABLE_MARKS[1]}", ""] + via_table(vias)
    text += [f".. table: {TABLE_MARKS[2]}", ""] + macro_table(connected)
    text += [f".. table: {TABLE_MARKS[3]}", ""]
    text += paragraph(f"The figures are those of run {arguments.run}: the sign-off results of both levels on "
                      f"the final DEFs ({lane_hash} and {top_hash} by SHA-256), solved with the activity of the "
                      f"workload run ``{name}`` in the {mode} mode at {corner}. The lane draws {lane_mw:.2f} mW "
                      f"there, and the top {top['figures']['power_mw']:.2f} mW with each lane counted at that "
                      f"power. The supply is {supply:.3f} V, so the limit of {LIMIT_PCT:.0f}% is {limit:.2f} mV "
                      f"at {PEAK_SCALE} times peak.")
    if estimate:
        text += paragraph(f"The SRAM loads are the typical power of the specification ({load_text}), so "
                          "every figure marked as an estimate rests on them.")
    text += paragraph("The worst point of each rail at each place is given in the following table, with the "
                      "lane's own drop and the top's drop at that lane's pins added and scaled to "
                      f"{PEAK_SCALE} times peak.")
    text += drop_table(sums, lane, top, origins, supply, limit, estimate)
    text += paragraph(f"The worst point is {worst_net} at {place}, {worst['total']:.2f} mV or "
                      f"{worst_pct:.2f}% of the supply, which keeps {limit - worst['total']:.2f} mV "
                      f"({LIMIT_PCT - worst_pct:.2f} points) below the {LIMIT_PCT:.0f}% limit.")
    text += [f".. figure:: {lane_picture}", ""]
    text += paragraph(f"Static drop of ``vac_lane`` alone at {PEAK_SCALE} times peak, VDD left and VSS right, "
                      f"run {arguments.run}. The colours span the lane's share of the limit, {lane_share:.1f}% "
                      f"at peak or {lane_limit:.2f} mV at {PEAK_SCALE} times peak"
                      + (" (estimate)." if lane_srams else "."), "   ")
    text += [f".. figure:: {top_picture}", ""]
    text += paragraph(f"Static drop of both levels added at {PEAK_SCALE} times peak, VDD left and VSS right, "
                      f"run {arguments.run}. The colours span the {LIMIT_PCT:.0f}% limit"
                      + (" (estimate)." if estimate else "."), "   ")
    text += [".. table: end", ""]

    rst.parent.mkdir(parents=True, exist_ok=True)
    partial = rst.with_name(rst.name + ".partial")
    partial.write_text("\n".join(text))
    os.replace(scratch["lane"], arguments.lane_map)
    os.replace(scratch["top"], arguments.top_map)
    os.replace(partial, rst)
    for row in connected:
        if row["off_pins"]:
            print(f"power_report: WARNING {row['off_pins']} lower pads of {row['via_name']} leave the pin "
                  f"shapes of {row['master']} in vac_{row['level']}")
    print(f"power_report: run {arguments.run}, worst {worst_net} at {worst['where']} {worst['total']:.2f} mV "
          f"of {limit:.2f} mV; wrote {rst}, {arguments.lane_map}, {arguments.top_map}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
