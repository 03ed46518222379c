#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against the floorplan and scan
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# Utilization is judged on the placed design, which lacks the clock tree, the
# hold buffers and the late repair of the routed one. Those add about three to
# six points in a lane and well under one at the top, where the fixed lanes and
# banks hold most of the area, so each window sits below the routed target.
UTILIZATION_WINDOW = {
    "lane": (47.0, 56.0),
    "top": (49.5, 54.0),
}
LANE_ORIENTATION = "N"
TOP_LANES = 4
CHAINS = {"lane": [0, 1], "top": [8, 9]}
LANE_CHAINS = 2
CHAIN_IMBALANCE = 1
ROUTING_TOP_LAYER = {"lane": "M6", "top": "M7"}
WEST_PORTS = re.compile(r"^(in_|test_mode$|scan_en$|scan_in|scan_out|mbist_)")
SOUTH_PORTS = re.compile(r"^out_")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINVDC|HB)")
SCAN_GATE = re.compile(r"^AND2x")
LOCKUP = re.compile(r"^DLL")
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^{name}\b[^\n]*;\s*\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return match.group(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    pins.append(tuple(float(v) for v in rect.groups()))
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    if not masters:
        raise CheckError("no macro read from the LEF files")
    return masters


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    die_points = [(int(x) / scale, int(y) / scale)
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(die_points) == 2:
        (x0, y0), (x1, y1) = die_points
        die_points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS", path), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[unescape(name)] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET(.*?);", section(text, "PINS", path), re.S | re.M):
        name, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", rest):
            continue
        pins[unescape(name)] = {
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layer": layer.group(1) if layer else None,
        }

    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS", path), re.S | re.M):
        name, rest = match.groups()
        nets[unescape(name)] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]

    rows = [(int(x) / scale, int(y) / scale)
            for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]
    if not rows:
        raise CheckError(f"{path}: no ROW lines")

    special = []
    if re.search(r"^SPECIALNETS\b", text, re.M):
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "SPECIALNETS", path)):
            special.append((int(x) / scale, int(y) / scale))
    return {"die": die_points, "components": components, "pins": pins, "nets": nets,
            "rows": rows, "special": special, "path": path}


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def inset_rectilinear(points, margin):
    # Each vertex moves inward along the bisector of its two edges, which for
    # a counter-clockwise rectilinear outline is a step of one margin in x and y.
    if signed_area(points) < 0:
        points = list(reversed(points))
    result = []
    count = len(points)
    for index, (x, y) in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % count]
        normal_in = edge_normal(before, (x, y))
        normal_out = edge_normal((x, y), after)
        result.append((x + margin * (normal_in[0] + normal_out[0]),
                       y + margin * (normal_in[1] + normal_out[1])))
    return result


def signed_area(points):
    return sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) / 2.0


def edge_normal(start, end):
    dx, dy = end[0] - start[0], end[1] - start[1]
    length = abs(dx) + abs(dy)
    return (-dy / length, dx / length)


def oriented_size(master, orient):
    if orient in ("W", "E", "FW", "FE"):
        return master["height"], master["width"]
    return master["width"], master["height"]


def pin_edge(master, orient):
    # The side of the placed macro that holds its signal pins. Both levels
    # place their SRAMs unrotated or mirrored, so a turned one has no side.
    width, height = master["width"], master["height"]
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for x0, y0, x1, y1 in master["pins"]:
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        sides[min(distances, key=distances.get)] += 1
    side = max(sides, key=sides.get)
    turn = {
        "N": {},
        "FN": {"west": "east", "east": "west"},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
        "FS": {"south": "north", "north": "south"},
    }
    if orient not in turn:
        return None
    return turn[orient].get(side, side)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_placed(design, masters, failures):
    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing:
        raise CheckError(f"{design['path']}: no LEF for {', '.join(missing[:5])}")
    unplaced = [name for name, c in design["components"].items() if not c["placed"]]
    if unplaced:
        failures.append(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")


def check_utilization(level, design, masters, core, failures, figures):
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif not NOT_COUNTED.match(component["master"]):
            cells += area
    core_area = polygon_area(core)
    utilization = 100.0 * (cells + macros) / core_area
    low, high = UTILIZATION_WINDOW[level]
    figures.update(cell_area_um2=cells, macro_area_um2=macros, core_area_um2=core_area,
                   utilization_pct=utilization)
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside the placed window {low}-{high}%")


def check_top_keepout(design, masters, side, failures):
    half = side / 2.0
    for name, component in design["components"].items():
        if not component["placed"]:
            continue
        width, height = oriented_size(masters[component["master"]], component["orient"])
        if component["x"] + width > half + 1e-3 and component["y"] + height > half + 1e-3:
            failures.append(f"{name} reaches into the notch")
    for name, pin in design["pins"].items():
        if pin["x"] is not None and pin["x"] > half + 1e-3 and pin["y"] > half + 1e-3:
            failures.append(f"pin {name} lies in the notch")
    inside = [p for p in design["special"] if p[0] > half + 1e-3 and p[1] > half + 1e-3]
    if inside:
        failures.append(f"{len(inside)} supply wire points in the notch, first {inside[0]}")


def pin_side(pin, die):
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    tolerance = 1.0
    if pin["x"] - min(xs) < tolerance:
        return "west"
    if pin["y"] - min(ys) < tolerance:
        return "south"
    if max(xs) - pin["x"] < tolerance:
        return "east"
    if max(ys) - pin["y"] < tolerance:
        return "north"
    return "inner"


def check_top_pins(design, side, failures):
    half = side / 2.0
    for name, pin in sorted(design["pins"].items()):
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        where = pin_side(pin, design["die"])
        if where == "inner":
            failures.append(f"pin {name} faces the notch at ({pin['x']:.2f}, {pin['y']:.2f})")
        elif WEST_PORTS.match(name) and not (where == "west" and pin["y"] <= half):
            failures.append(f"pin {name} is on the {where} edge, not the west edge of the south-west quarter")
        elif SOUTH_PORTS.match(name) and not (where == "south" and pin["x"] <= half):
            failures.append(f"pin {name} is on the {where} edge, not the south edge of the south-west quarter")


def check_lane_pins(design, failures):
    for name, pin in sorted(design["pins"].items()):
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
        elif pin_side(pin, design["die"]) != "south":
            failures.append(f"pin {name} is on the {pin_side(pin, design['die'])} edge, not the south edge")


def check_top_macros(design, masters, side, failures):
    lanes = {n: c for n, c in design["components"].items() if c["master"] == "vac_lane"}
    if len(lanes) != TOP_LANES:
        failures.append(f"{len(lanes)} lanes placed, not {TOP_LANES}")
    for name, lane in sorted(lanes.items()):
        if lane["orient"] != LANE_ORIENTATION:
            failures.append(f"{name} is {ORIENTATIONS.get(lane['orient'])}, not R0")
    check_channels(lanes, masters, side, failures)

    rams = sorted(((c["x"], n, c) for n, c in design["components"].items()
                   if masters[c["master"]]["class"].startswith("BLOCK") and c["master"] != "vac_lane"))
    if len(rams) != 2:
        failures.append(f"{len(rams)} staging banks placed, not 2")
        return
    facing = {0: "east", 1: "west"}
    for index, (_, name, ram) in enumerate(rams):
        edge = pin_edge(masters[ram["master"]], ram["orient"])
        if edge is None:
            failures.append(f"{name} is turned ({ORIENTATIONS[ram['orient']]})")
        elif edge != facing[index]:
            failures.append(f"{name} has its pins on the {edge} edge, away from the packer")


def check_channels(lanes, masters, side, failures):
    half = side / 2.0
    north = sorted((c["x"], c) for c in lanes.values() if c["y"] >= half)
    south = sorted((c["x"], c) for c in lanes.values() if c["y"] < half)
    for label, row in (("north-west", north), ("south-east", south)):
        if len(row) != 2:
            failures.append(f"{len(row)} lanes in the {label} quarter, not 2")
            continue
        (_, first), (_, second) = row
        width = masters[first["master"]]["width"]
        channel = second["x"] - (first["x"] + width)
        if not 0 <= channel <= 12.0:
            failures.append(f"channel of {channel:.2f} um between the {label} lanes")
        if first["y"] != second["y"]:
            failures.append(f"the {label} lanes are not side by side")


def check_lane_macros(design, masters, failures):
    xs = [p[0] for p in design["die"]]
    ys = [p[1] for p in design["die"]]
    centre = ((min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0)
    direction = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
    rams = [(n, c) for n, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")]
    if len(rams) != 2:
        failures.append(f"{len(rams)} SRAMs placed in the lane, not 2")
    for name, ram in rams:
        master = masters[ram["master"]]
        width, height = oriented_size(master, ram["orient"])
        middle = (ram["x"] + width / 2.0, ram["y"] + height / 2.0)
        if middle[1] < centre[1]:
            failures.append(f"{name} is not in the north half of the lane")
        edge = pin_edge(master, ram["orient"])
        if edge is None:
            failures.append(f"{name} is turned ({ORIENTATIONS[ram['orient']]})")
            continue
        step = direction[edge]
        if step[0] * (centre[0] - middle[0]) + step[1] * (centre[1] - middle[1]) <= 0:
            failures.append(f"{name} has its pins on the {edge} edge, away from the logic")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def trace_chain(design, start_port, end_port, failures):
    # Follows the chain from a scan input port through each flop's SI pin and
    # out of its Q or QN, across any buffers or inverters that repair added.
    by_term = {}
    for net, terms in design["nets"].items():
        for term in terms:
            by_term[term] = net
    net = by_term.get(("PIN", start_port))
    if net is None:
        failures.append(f"port {start_port} is on no net")
        return None
    flops = 0
    seen = set()
    while True:
        found, nxt = next_link(design, by_term, net)
        if found == "end" and ("PIN", end_port) in design["nets"][nxt]:
            return flops
        if found != "flop":
            failures.append(f"chain {start_port} stops at net {net} after {flops} flops ({found})")
            return None
        if nxt in seen:
            failures.append(f"chain {start_port} loops at net {nxt}")
            return None
        seen.add(nxt)
        flops += 1
        net = output_net(by_term, nxt, ("QN", "Q"))


def next_link(design, by_term, net):
    # The next scan flop, or the scan output port, behind one net and the
    # buffer trees on it.
    components = design["components"]
    frontier = [net]
    for _ in range(16):
        flops, ports, behind = [], [], []
        for current in frontier:
            for inst, pin in design["nets"][current]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    ports.append(current)
                elif inst in components and SCAN_FLOP.match(components[inst]["master"]) and pin == "SI":
                    flops.append(inst)
                elif inst in components and PASS_THROUGH.match(components[inst]["master"]) and pin == "A":
                    out = by_term.get((inst, "Y"))
                    if out:
                        behind.append(out)
                elif inst in components and LOCKUP.match(components[inst]["master"]) and pin == "D":
                    out = by_term.get((inst, "Q"))
                    if out:
                        behind.append(out)
        if len(flops) + len(ports) > 1:
            return "branches", None
        if flops:
            return "flop", flops[0]
        if ports:
            return "end", ports[0]
        if not behind:
            return "no scan input behind it", None
        frontier = behind
    return "buffer tree too deep", None


def output_net(by_term, inst, pins):
    for pin in pins:
        if (inst, pin) in by_term:
            return by_term[(inst, pin)]
    return None


def check_scan(level, design, failures, figures):
    counts = []
    for chain in CHAINS[level]:
        flops = trace_chain(design, f"scan_in[{chain}]", f"scan_out[{chain}]", failures)
        if flops is not None:
            figures[f"chain_{chain}_flops"] = flops
            counts.append(flops)
            if flops == 0:
                failures.append(f"chain {chain} holds no scan flop")
    total = sum(1 for c in design["components"].values() if SCAN_FLOP.match(c["master"]))
    flops = sum(1 for c in design["components"].values() if re.match(r"^(DFF|SDF)", c["master"]))
    figures["scan_flops"] = total
    if total != flops:
        failures.append(f"{flops - total} flip-flops are not scan flip-flops")
    if len(counts) == len(CHAINS[level]):
        if sum(counts) != total:
            failures.append(f"chains hold {sum(counts)} of {total} scan flops")
        if max(counts) - min(counts) > CHAIN_IMBALANCE:
            failures.append(f"chains unbalanced: {counts}")
    if level == "top":
        check_lane_chains(design, failures)


def check_lane_chains(design, failures):
    terms = {}
    for net, members in design["nets"].items():
        for term in members:
            terms[term] = net
    for lane in range(TOP_LANES):
        for chain in range(LANE_CHAINS):
            bit = LANE_CHAINS * lane + chain
            instance = f"u_lane{lane}"
            if not reaches(design, terms, ("PIN", f"scan_in[{bit}]"), (instance, f"scan_in[{chain}]")):
                failures.append(f"port scan_in[{bit}] does not reach {instance}/scan_in[{chain}]")
            if not reaches(design, terms, (instance, f"scan_out[{chain}]"), ("PIN", f"scan_out[{bit}]")):
                failures.append(f"{instance}/scan_out[{chain}] does not reach port scan_out[{bit}]")


def reaches(design, terms, start, target):
    # Buffers and inverters that repair put on the way are passed through,
    # and so is the gate on scan_en that holds a lane chain's end off its
    # port outside scan shift.
    net = terms.get(start)
    for _ in range(32):
        if net is None:
            return False
        members = design["nets"][net]
        if target in members:
            return True
        step = [inst for inst, pin in members
                if pin == "A" and inst in design["components"]
                and PASS_THROUGH.match(design["components"][inst]["master"])]
        step += [inst for inst, pin in members
                 if pin in ("A", "B") and inst in design["components"]
                 and SCAN_GATE.match(design["components"][inst]["master"])
                 and driven_by_port(design, terms, terms.get((inst, "B" if pin == "A" else "A")), "scan_en")]
        net = terms.get((step[0], "Y")) if len(step) == 1 else None
    return False


def driven_by_port(design, terms, net, port):
    for _ in range(32):
        if net is None:
            return False
        members = design["nets"][net]
        if ("PIN", port) in members:
            return True
        drivers = [inst for inst, pin in members
                   if pin == "Y" and inst in design["components"]
                   and PASS_THROUGH.match(design["components"][inst]["master"])]
        net = terms.get((drivers[0], "A")) if len(drivers) == 1 else None
    return False


# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
def check_layers(level, settings_path, design, failures):
    # The flow names its layers as SIGNAL_LAYERS=M2-M6 in a stage's settings,
    # or as a MAX_ROUTING_LAYER variable.
    text = read_text(settings_path)
    tops = re.findall(r"\b(?:SIGNAL|CLOCK)_LAYERS\s*[:?]?=\s*\"?M\d+-(M\d+)", text)
    tops += re.findall(r"MAX_ROUTING_LAYER\s*[:?]?=\s*(M\d+)", text)
    if not tops:
        raise CheckError(f"{settings_path}: no routing layer setting")
    for layer in tops:
        if layer != ROUTING_TOP_LAYER[level]:
            failures.append(f"{settings_path}: routing reaches {layer}, not {ROUTING_TOP_LAYER[level]}")
    limit = int(ROUTING_TOP_LAYER[level][1:])
    for name, pin in design["pins"].items():
        if pin["layer"] and pin["layer"].startswith("M") and int(pin["layer"][1:]) > limit:
            failures.append(f"pin {name} is on {pin['layer']}, above {ROUTING_TOP_LAYER[level]}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", required=True, help="the level's make settings")
    parser.add_argument("--lef", action="append", required=True, help="every LEF that the DEF uses")
    arguments = parser.parse_args()

    failures = []
    figures = {}
    try:
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        check_placed(design, masters, failures)

        # The core is the die inset by the margin of the lowest, westmost row,
        # which is the same on every edge, the notch edges included.
        margin = min(min(x for x, _ in design["rows"]) - min(x for x, _ in design["die"]),
                     min(y for _, y in design["rows"]) - min(y for _, y in design["die"]))
        core = inset_rectilinear(design["die"], margin)
        check_utilization(arguments.level, design, masters, core, failures, figures)
        if arguments.level == "top":
            side = max(x for x, _ in design["die"]) - min(x for x, _ in design["die"])
            if len(design["die"]) != 6:
                failures.append(f"die has {len(design['die'])} corners, not the 6 of an L")
            check_top_keepout(design, masters, side, failures)
            check_top_pins(design, side, failures)
            check_top_macros(design, masters, side, failures)
        else:
            check_lane_pins(design, failures)
            check_lane_macros(design, masters, failures)
        check_scan(arguments.level, design, failures, figures)
        check_layers(arguments.level, arguments.settings, design, failures)
    except CheckError as error:
        print(f"check_floorplan {arguments.level}: ERROR {error}")
        return 2

    for name, value in figures.items():
        print(f"{name:<20} {value:.1f}" if isinstance(value, float) else f"{name:<20} {value}")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_floorplan {arguments.level}: {verdict} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
