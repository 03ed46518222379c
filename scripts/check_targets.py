#!/usr/bin/env python3
# ==============================================================================
# check_targets.py : routed utilization, channels, Vt mix and clocks
# ==============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The outlines are sized for the utilization target on the routed design, so
# a level passes from two points below its target up to the target.
UTILIZATION_TARGET = {"lane": 54.0, "top": 52.0}
UTILIZATION_BELOW = 2.0
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 28.0

# Every register of a level is held within 5% of the period of the others,
# the share that sign-off allows port registers around the mean arrival, so
# that budgets counted from the mean hold at every register. Insertion is held
# to a third of the period, where the 5% early and late derates on unshared
# clock paths cost about 40 ps, near the setup uncertainty.
PERIOD_NS = 1.0
SKEW_LIMIT_NS = 0.05 * PERIOD_NS
# Setup slack at SS is held to 5% of the period at each level in every mode.
SETUP_FLOOR_NS = 0.05 * PERIOD_NS
SETUP_MODES = ("func", "scan_shift", "mbist")
INSERTION_LIMIT_NS = PERIOD_NS / 3

LANES = 4
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
CLOCK_PATH_SLEW = re.compile(r"^\s*set_max_transition\b[^#\n]*-clock_path", re.M)


class Result:
    def __init__(self):
        self.rows = []

    def add(self, item, level, value, limit, passed, note=""):
        self.rows.append((item, level, value, limit, "PASS" if passed else "FAIL", note))

    def missing(self, item, level, note):
        self.rows.append((item, level, "-", "-", "FAIL", note))

    def failed(self):
        return [row for row in self.rows if row[4] == "FAIL"]


# ------------------------------------------------------------------------------
# Layout figures
# ------------------------------------------------------------------------------
def core_outline(design):
    # The core is the die inset by the margin of the lowest, westmost row.
    margin = min(min(x for x, _ in design["rows"]) - min(x for x, _ in design["die"]),
                 min(y for _, y in design["rows"]) - min(y for _, y in design["die"]))
    return floorplan.inset_rectilinear(design["die"], margin)


def utilization(level, design, masters):
    figures = {}
    floorplan.check_utilization(level, design, masters, core_outline(design), [], figures)
    return figures["utilization_pct"]


def flavour_counts(design, masters):
    cells = slvt = 0
    for component in design["components"].values():
        master = component["master"]
        if masters[master]["class"].startswith("BLOCK") or PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        slvt += 1 if SLVT_CELL.search(master) else 0
    return cells, slvt


def channels(design, masters):
    side = max(x for x, _ in design["die"]) - min(x for x, _ in design["die"])
    half = side / 2.0
    lanes = [c for c in design["components"].values() if c["master"] == "vac_lane"]
    widths = []
    for row in ([c for c in lanes if c["y"] >= half], [c for c in lanes if c["y"] < half]):
        row = sorted(row, key=lambda c: c["x"])
        for first, second in zip(row, row[1:]):
            widths.append(second["x"] - (first["x"] + masters[first["master"]]["width"]))
    return lanes, widths


# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------
def signoff_figures(report_path, def_path):
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        return None, f"no sign-off report {report_path} ({error.__class__.__name__})"
    recorded = report.get("inputs", {}).get(str(def_path))
    if recorded is None:
        return None, f"{report_path} was not run on {def_path}"
    current = hashlib.sha256(Path(def_path).read_bytes()).hexdigest() if Path(def_path).is_file() else None
    if recorded != current:
        return None, f"{report_path} was run on an older {def_path}"
    if report.get("checks", {}).get("clocks", {}).get("status") not in ("pass", "fail"):
        return None, f"{report_path} holds no clocks check"
    return report.get("figures", {}), ""


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Holds the routed levels to the targets that sign-off does not judge.")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lane-report", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--constraints", default="constraints")
    arguments = parser.parse_args()

    result = Result()
    try:
        masters = floorplan.read_lefs(arguments.lef)
    except floorplan.CheckError as error:
        print(f"check_targets: ERROR {error}")
        return 2

    # Layouts
    designs = {}
    for level, path in (("lane", arguments.lane_def), ("top", arguments.top_def)):
        try:
            designs[level] = floorplan.read_def(path)
            floorplan.check_placed(designs[level], masters, [])
        except floorplan.CheckError as error:
            for item in ("utilization", "SLVT share"):
                result.missing(item, level, str(error))
            designs.pop(level, None)

    counts = {}
    for level, design in designs.items():
        value = utilization(level, design, masters)
        target = UTILIZATION_TARGET[level]
        result.add("utilization", level, f"{value:.2f}%", f"{target - UTILIZATION_BELOW:.0f} to {target:.0f}%",
                   target - UTILIZATION_BELOW <= value <= target, design["path"])
        counts[level] = flavour_counts(design, masters)
        cells, slvt = counts[level]
        share = 100.0 * slvt / max(cells, 1)
        result.add("SLVT share", level, f"{share:.2f}%", f"{SLVT_LIMIT_PCT:.0f}%", share <= SLVT_LIMIT_PCT,
                   f"{slvt} of {cells} cells")

    if "top" in designs:
        lanes, widths = channels(designs["top"], masters)
        if len(lanes) != LANES or len(widths) != 2:
            result.missing("lane channels", "top", f"{len(lanes)} lanes, {len(widths)} channels found")
        for width in widths:
            result.add("lane channel", "top", f"{width:.3f} um", f"{CHANNEL_LIMIT_UM:.0f} um",
                       0.0 <= width <= CHANNEL_LIMIT_UM, designs["top"]["path"])
    else:
        result.missing("lane channels", "top", "no top layout")

    if "lane" in counts and "top" in counts:
        lane_instances = sum(1 for c in designs["top"]["components"].values() if c["master"] == "vac_lane")
        cells = lane_instances * counts["lane"][0] + counts["top"][0]
        slvt = lane_instances * counts["lane"][1] + counts["top"][1]
        share = 100.0 * slvt / max(cells, 1)
        result.add("SLVT share", "block", f"{share:.2f}%", f"{SLVT_LIMIT_PCT:.0f}%", share <= SLVT_LIMIT_PCT,
                   f"{slvt} of {cells} cells, {lane_instances} lanes")
    else:
        result.missing("SLVT share", "block", "a level has no layout")

    # Clock tree, from each level's sign-off run
    for level, report, def_path in (("lane", arguments.lane_report, arguments.lane_def),
                                    ("top", arguments.top_report, arguments.top_def)):
        figures, problem = signoff_figures(report, def_path)
        if figures is None:
            for mode in SETUP_MODES:
                result.missing(f"setup {mode}", level, problem)
            result.missing("clock skew", level, problem)
            result.missing("insertion delay", level, problem)
            continue
        for mode in SETUP_MODES:
            key = f"setup_slack_{mode}_SS_ns"
            if key not in figures:
                result.missing(f"setup {mode}", level, f"{report} has no {key}")
            else:
                value = figures[key]
                result.add(f"setup {mode}", level, f"{1000 * value:.1f} ps", f"{1000 * SETUP_FLOOR_NS:.1f} ps",
                           value >= SETUP_FLOOR_NS, f"at least, SS, {report}")
        for item, key, limit in (("clock skew", "clock_skew_ns", SKEW_LIMIT_NS),
                                 ("insertion delay", "clock_latency_ns", INSERTION_LIMIT_NS)):
            if key not in figures:
                result.missing(item, level, f"{report} has no {key}")
            else:
                value = figures[key]
                result.add(item, level, f"{1000 * value:.1f} ps", f"{1000 * limit:.1f} ps", value <= limit, report)

    # Clock-pin slew
    sdc_files = sorted(Path(arguments.constraints).glob("*.sdc"))
    if not sdc_files:
        result.missing("clock-path slew", "both", f"no SDC in {arguments.constraints}")
    else:
        limited = [str(p) for p in sdc_files if CLOCK_PATH_SLEW.search(p.read_text())]
        if limited:
            result.missing("clock-path slew", "both",
                           f"{', '.join(limited)} limit clock-path slew, which this check does not measure")
        else:
            result.add("clock-path slew", "both", "no limit", "-", True,
                       f"no SDC in {arguments.constraints} sets one, so it is not judged")

    print(f"{'item':<16} {'level':<6} {'value':>12} {'limit':>12}  verdict  note")
    for item, level, value, limit, verdict, note in result.rows:
        print(f"{item:<16} {level:<6} {value:>12} {limit:>12}  {verdict:<7}  {note}")
    failed = result.failed()
    for item, level, value, limit, _, note in failed:
        detail = note if value == "-" else f"{value} against {limit}"
        print(f"FAIL {item} of the {level}: {detail}")
    print(f"check_targets: {'FAIL' if failed else 'PASS'} ({len(result.rows)} items, {len(failed)} failures)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
