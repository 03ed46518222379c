#!/usr/bin/env python3
# ==============================================================================
# check_ir.py : static drop of both levels at 1.25 times peak
# ==============================================================================

import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CheckError, read_def  # noqa: E402

# ------------------------------------------------------------------------------
# Limit
# ------------------------------------------------------------------------------
# Sign-off solves each level at the peak-workload power. The drop is linear in
# the load current, so every point is scaled by the hand-off margin and the
# levels are added where they meet.
PEAK_SCALE = 1.25
LIMIT_PCT = 3.0
FIGURE_TOLERANCE_MV = 0.05
LANE_MASTER = "vac_lane"
COLOURS = [0x2b3a9e, 0x2f6fd6, 0x2fa8d6, 0x38c9a0, 0x7fd65a,
           0xc7d93b, 0xf2c230, 0xf28e2b, 0xe8502a, 0xc41e1e]
OVER_COLOUR = 0xd100d1


# ------------------------------------------------------------------------------
# Sign-off results
# ------------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_level(name, report_path, def_path):
    report_path = Path(report_path)
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError):
        raise CheckError(f"no sign-off IR result for the {name}: {report_path} is missing or unreadable")
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise CheckError(f"no sign-off IR result for the {name} in {report_path}")
    recorded = report.get("inputs", {}).get(str(def_path))
    if recorded is None or not Path(def_path).is_file() or recorded != sha256(def_path):
        raise CheckError(f"the sign-off IR result in {report_path} is not of the current {def_path}")

    figures = report.get("figures", {})
    if not figures.get("ir_drop_pct") or "ir_drop_mv" not in figures:
        raise CheckError(f"{report_path} has no ir_drop_mv and ir_drop_pct figures")
    supply = figures["ir_drop_mv"] / (10.0 * figures["ir_drop_pct"])

    nets = {}
    for path in sorted((report_path.parent / "ir").glob("*.voltage.csv")):
        net = path.name.split(".")[0]
        points = []
        try:
            with open(path, newline="") as handle:
                for row in csv.DictReader(handle):
                    points.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                                   float(row["Voltage"])))
        except (KeyError, ValueError) as error:
            raise CheckError(f"{path}: unreadable row ({error})")
        if not points:
            raise CheckError(f"{path}: no points")
        ground = max(p[3] for p in points) < supply / 2.0
        nets[net] = [(inst, x, y, 1000.0 * (v if ground else supply - v)) for inst, x, y, v in points]
    if not nets:
        raise CheckError(f"no voltage files in {report_path.parent / 'ir'}")

    worst = max(max(p[3] for p in points) for points in nets.values())
    if abs(worst - figures["ir_drop_mv"]) > FIGURE_TOLERANCE_MV:
        raise CheckError(f"{report_path.parent / 'ir'}: worst drop {worst:.3f} mV, but the report gives "
                         f"{figures['ir_drop_mv']:.3f} mV")
    return {"supply": supply, "nets": nets, "report": report_path, "figures": figures}


# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------
def write_map(points_by_net, limit, outline, folder):
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "ir_map.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "instance", "x_um", "y_um", "drop_mv_at_1.25_peak"])
        for net, points in points_by_net.items():
            for instance, x, y, drop in points:
                writer.writerow([net, instance, f"{x:.3f}", f"{y:.3f}", f"{drop:.4f}"])

    try:
        import klayout.db as kdb
        import klayout.lay as klay
    except ImportError:
        return table, []

    pictures = []
    for net, points in points_by_net.items():
        layout = kdb.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(f"IR_{net}")
        layers = [layout.layer(index + 1, 0) for index in range(len(COLOURS) + 1)]
        outline_layer = layout.layer(100, 0)
        text_layer = layout.layer(101, 0)
        corners = [kdb.DPoint(x, y) for x, y in outline]
        cell.shapes(outline_layer).insert(kdb.DPath(corners + corners[:1], 0.6))

        step = limit / len(COLOURS)
        half = 0.5
        for _, x, y, drop in points:
            band = len(COLOURS) if drop > limit else min(int(drop / step), len(COLOURS) - 1)
            cell.shapes(layers[band]).insert(kdb.DBox(x - half, y - half, x + half, y + half))

        # legend, east of the outline
        right = max(x for x, _ in outline) + 10.0
        for band in range(len(COLOURS) + 1):
            bottom = 10.0 + 12.0 * band
            cell.shapes(layers[band]).insert(kdb.DBox(right, bottom, right + 10.0, bottom + 10.0))
            label = (f"over {limit:.1f} mV" if band == len(COLOURS)
                     else f"{band * step:.1f} to {(band + 1) * step:.1f} mV")
            cell.shapes(text_layer).insert(kdb.DText(label, kdb.DTrans(kdb.DVector(right + 13.0, bottom + 3.0))))
        title = 10.0 + 12.0 * (len(COLOURS) + 1) + 4.0
        cell.shapes(text_layer).insert(kdb.DText(f"{net} drop at {PEAK_SCALE} x peak", kdb.DTrans(kdb.DVector(right, title))))

        view = klay.LayoutView()
        view.show_layout(layout, False)
        for index, colour in enumerate(COLOURS + [OVER_COLOUR]):
            node = klay.LayerPropertiesNode()
            node.source = f"{index + 1}/0@1"
            node.fill_color = node.frame_color = colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        for source, colour in (("100/0@1", 0x000000), ("101/0@1", 0x000000)):
            node = klay.LayerPropertiesNode()
            node.source = source
            node.fill_color = node.frame_color = colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("default-text-size", "6")
        view.max_hier()
        low_x = min(x for x, _ in outline)
        low_y = min(y for _, y in outline)
        high_y = max(max(y for _, y in outline), title + 10.0)
        view.zoom_box(kdb.DBox(low_x - 5.0, low_y - 5.0, right + 80.0, high_y + 5.0))
        picture = folder / f"ir_map_{net}.png"
        view.save_image(str(picture), 1400, 1100)
        pictures.append(picture)
    return table, pictures


# ------------------------------------------------------------------------------
# Both levels
# ------------------------------------------------------------------------------
def read_levels(lane_report, lane_def, top_report, top_def):
    lane = read_level("lane", lane_report, lane_def)
    top = read_level("top", top_report, top_def)
    if abs(lane["supply"] - top["supply"]) > 0.001:
        raise CheckError(f"the levels were solved at {lane['supply']:.3f} V and {top['supply']:.3f} V")
    if set(lane["nets"]) != set(top["nets"]):
        raise CheckError(f"the levels have the nets {sorted(lane['nets'])} and {sorted(top['nets'])}")
    design = read_def(top_def)
    instances = {name: c for name, c in design["components"].items() if c["master"] == LANE_MASTER}
    if not instances:
        raise CheckError(f"{top_def}: no {LANE_MASTER} instance")
    turned = [name for name, c in instances.items() if c["orient"] != "N"]
    if turned:
        raise CheckError(f"{top_def}: {', '.join(turned)} not at R0, which the map assumes")
    return lane, top, design, instances


def lane_load(lane, top, instances):
    # The top's grid must carry every lane's own workload power; a lane
    # that draws nothing there would hide a weak grid.
    lane_mw = lane["figures"].get("power_mw")
    macro_mw = top["figures"].get("macro_power_mw")
    if not lane_mw or macro_mw is None:
        raise CheckError("the reports give no power_mw for the lane or macro_power_mw for the top")
    return lane_mw, macro_mw, macro_mw >= 0.99 * len(instances) * lane_mw


def add_levels(lane, top, instances):
    # Per net: the places where the drops add, each with the worst point of
    # either level there (None for the lane at the top's own cells), the lanes
    # that the top's result misses, and the map points at PEAK_SCALE.
    sums = {}
    for net in sorted(top["nets"]):
        lane_points = lane["nets"][net]
        top_points = top["nets"][net]
        lane_worst = max(lane_points, key=lambda p: p[3])
        at_pins = {}
        for point in top_points:
            if point[0] in instances and (point[0] not in at_pins or point[3] > at_pins[point[0]][3]):
                at_pins[point[0]] = point
        places = [{"where": "top", "lane": None, "top": max(top_points, key=lambda p: p[3])}]
        places += [{"where": name, "lane": lane_worst, "top": at_pins[name]}
                   for name in sorted(instances) if name in at_pins]
        for place in places:
            lane_drop = place["lane"][3] if place["lane"] else 0.0
            place["total"] = PEAK_SCALE * (lane_drop + place["top"][3])

        points = [(inst, x, y, PEAK_SCALE * drop) for inst, x, y, drop in top_points if inst not in instances]
        for name, pin_point in at_pins.items():
            origin_x, origin_y = instances[name]["x"], instances[name]["y"]
            points += [(f"{name}/{inst}", origin_x + x, origin_y + y, PEAK_SCALE * (drop + pin_point[3]))
                       for inst, x, y, drop in lane_points]
        sums[net] = {"places": places, "missing": sorted(set(instances) - set(at_pins)), "points": points}
    return sums


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Adds the levels' static drops at 1.25 times peak power.")
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--out", required=True, help="folder for the map")
    arguments = parser.parse_args()

    failures = []
    try:
        lane, top, design, instances = read_levels(arguments.lane_report, arguments.lane_def,
                                                   arguments.top_report, arguments.top_def)
        lane_mw, macro_mw, carried = lane_load(lane, top, instances)
        print(f"lane load at the top: {macro_mw:.2f} mW of macros, {len(instances)} lanes of {lane_mw:.2f} mW")
        if not carried:
            failures.append(f"the top's macros draw {macro_mw:.2f} mW, less than "
                            f"{len(instances)} lanes at {lane_mw:.2f} mW")
    except CheckError as error:
        print(f"check_ir: ERROR {error}")
        return 2

    supply = top["supply"]
    limit = LIMIT_PCT / 100.0 * supply * 1000.0
    print(f"supply {supply:.3f} V, limit {limit:.2f} mV ({LIMIT_PCT:.0f}%) at {PEAK_SCALE} times peak")
    print(f"{'net':<5} {'where':<10} {'lane':>9} {'top':>9} {'sum x1.25':>10} {'limit':>8}  verdict")

    points_by_net = {}
    for net, result in add_levels(lane, top, instances).items():
        for name in result["missing"]:
            failures.append(f"{net}: the top's result has no point at {name}")
        for place in result["places"]:
            lane_drop = place["lane"][3] if place["lane"] else 0.0
            top_drop, total, where = place["top"][3], place["total"], place["where"]
            verdict = "PASS" if total <= limit else "FAIL"
            print(f"{net:<5} {where:<10} {lane_drop:>9.3f} {top_drop:>9.3f} {total:>10.3f} {limit:>8.2f}  {verdict}")
            if total > limit:
                failures.append(f"{net} at {where}: {total:.3f} mV at {PEAK_SCALE} times peak, over {limit:.2f} mV")
        points_by_net[net] = result["points"]

    table, pictures = write_map(points_by_net, limit, design["die"], Path(arguments.out))
    print(f"map: {table}" + "".join(f", {p}" for p in pictures))
    if not pictures:
        failures.append("no map picture: the klayout module is not installed")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_ir: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
