#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py : hand-off views present, whole and read back
# ==============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

DESIGNS = ["vac_lane", "vac_top"]
ERROR = re.compile(r"^(Error\b|\[ERROR|ERROR\b)|\bSegmentation fault\b|\bAborted\b", re.M)
BLACK_BOX = re.compile(r"module (\S+) not found\. Creating black box")
NOT_FOUND = re.compile(r"not found", re.I)
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", re.M)
SLACK = re.compile(r"^HANDOFF slack (\S+) (\S+) setup (\S+) hold (\S+)$", re.M)
ANNOTATION = re.compile(r"^HANDOFF annotation (\S+) (\S+) unannotated (\d+) partial (\d+) dangling (\d+)$", re.M)
# What the written SDC must no longer need
PROJECT_ONLY = re.compile(r"\bsource\b|at_mean_arrival|mean_clock_arrival|SIGNOFF_ROLE|/opt/|constraints/")


class Result:
    def __init__(self):
        self.rows = []
        self.failures = []

    def add(self, design, view, files, reader, outcome):
        self.rows.append((design, view, files, reader, outcome))

    def fail(self, design, message):
        self.failures.append(f"{design}: {message}")


def whole(path, result, design):
    if not path.is_file():
        result.fail(design, f"{path} is missing")
        return False
    if path.stat().st_size == 0:
        result.fail(design, f"{path} is empty")
        return False
    return True


def log_text(path, result, design, inputs=()):
    # A log that ends without the closing marker stopped early, and one
    # older than a view it read is from an earlier run.
    if not path.is_file():
        result.fail(design, f"{path} is missing: the session did not pass")
        return None
    stale = [view for view in inputs if view.is_file() and view.stat().st_mtime > path.stat().st_mtime]
    if stale:
        result.fail(design, f"{path} is older than {stale[0]}")
    text = path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if ERROR.search(line)]
    if errors:
        result.fail(design, f"{path}: {errors[0].strip()}")
    if not re.search(r"^HANDOFF done$", text, re.M):
        result.fail(design, f"{path}: the session did not finish")
    return text


def netlist_ports(path, design):
    text = path.read_text(errors="replace")
    start = re.search(rf"^module {re.escape(design)}\s*\(", text, re.M)
    if not start:
        return None
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = set()
    for _, msb, lsb, name in PORT.findall(body):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)
    return ports


def gds_cells(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.top_cells()], {cell.name for cell in layout.each_cell()}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_design(design, folder, logs, corners, modes, result):
    base = folder / design

    # GDS
    gds = base.with_suffix(".gds")
    if whole(gds, result, design):
        # A stream that does not read fails, whatever the reason.
        try:
            tops, cells = gds_cells(gds)
        except Exception as error:
            result.fail(design, f"{gds} does not read: {error}")
        else:
            if tops != [design]:
                result.fail(design, f"{gds} has top cells {tops}, not {design}")
            if design == "vac_top" and "vac_lane" not in cells:
                result.fail(design, f"{gds} holds no vac_lane")
            result.add(design, "GDS", gds.name, "KLayout", f"top cell {' '.join(tops)}, {len(cells)} cells")

    # Netlist ports
    netlist = base.with_suffix(".v")
    ports = None
    if whole(netlist, result, design):
        ports = netlist_ports(netlist, design)
        if not ports:
            result.fail(design, f"{netlist} has no module {design} with ports")

    # Abstract and Liberty in the router
    lef = base.with_suffix(".lef")
    libs = [folder / f"{design}_{corner}.lib" for corner in corners]
    present = [whole(path, result, design) for path in [lef, *libs]]
    text = log_text(logs / f"read_views_{design}.log", result, design, [lef, *libs])
    if all(present) and text is not None:
        found = re.search(r"^HANDOFF pins (.*)$", text, re.M)
        pins = set(found.group(1).split()) if found else set()
        read = re.findall(r"^HANDOFF liberty (\S+) ", text, re.M)
        if ports and pins != ports:
            missing, extra = sorted(ports - pins), sorted(pins - ports)
            result.fail(design, f"abstract pins differ from the netlist: missing {missing[:5]}, extra {extra[:5]}")
        if sorted(read) != sorted(f"{design}_{corner}" for corner in corners):
            result.fail(design, f"Liberty read back: {read}")
        result.add(design, "LEF", lef.name, "router", f"{len(pins)} signal pins, VDD, VSS")
        result.add(design, "Liberty", f"{design}_{{{','.join(corners)}}}.lib", "router",
                   f"{len(read)} libraries, pins as the abstract")

    # SPEF, one extraction under each corner's name
    spefs = [folder / f"{design}_{corner}.spef" for corner in corners]
    if all([whole(path, result, design) for path in spefs]):
        for path in spefs:
            with open(path, errors="replace") as handle:
                head = handle.read(4096)
            if not head.startswith("*SPEF") or not re.search(rf'^\*DESIGN\s+"{design}"', head, re.M):
                result.fail(design, f"{path} has no SPEF header for {design}")
        same = len({digest(path) for path in spefs}) == 1
        result.add(design, "SPEF", f"{design}_{{{','.join(corners)}}}.spef", "static timing",
                   "one extraction" if same else "differ by corner")

    # SDC and netlist with SPEF in static timing
    sessions = 0
    largest = 0
    for mode in modes:
        for corner in corners:
            sdc = folder / f"{design}.{mode}.{corner}.sdc"
            if whole(sdc, result, design):
                body = [line for line in sdc.read_text().splitlines() if not line.lstrip().startswith("#")]
                needs = [line for line in body if PROJECT_ONLY.search(line)]
                if needs:
                    result.fail(design, f"{sdc} still needs the project: {needs[0][:80]}")
                if not any(line.startswith("create_clock") for line in body):
                    result.fail(design, f"{sdc} creates no clock")
            written = log_text(logs / f"sdc_{design}.{mode}.{corner}.log", result, design)
            read = log_text(logs / f"read_timing_{design}.{mode}.{corner}.log", result, design,
                            [sdc, netlist, folder / f"{design}_{corner}.spef"])
            if written is None or read is None:
                continue
            unmatched = []
            for line in read.splitlines():
                box = BLACK_BOX.search(line)
                if box and not PHYSICAL_ONLY.match(box.group(1)):
                    unmatched.append(f"{box.group(1)} has no timing view")
                elif not box and NOT_FOUND.search(line):
                    unmatched.append(line.strip()[:100])
            if unmatched:
                result.fail(design, f"{mode} {corner}: {unmatched[0]} ({len(unmatched)} such lines)")
            annotation = ANNOTATION.search(read)
            before, after = SLACK.search(written), SLACK.search(read)
            if not annotation or not before or not after:
                result.fail(design, f"{mode} {corner}: no annotation or slack line")
                continue
            unannotated, partial = int(annotation.group(3)), int(annotation.group(4))
            largest = max(largest, unannotated + partial)
            if unannotated or partial:
                result.fail(design, f"{mode} {corner}: {unannotated} drivers without parasitics, {partial} in part")
            for side, index in (("setup", 3), ("hold", 4)):
                project, handed = float(before.group(index)), float(after.group(index))
                if abs(project - handed) > 0.01:
                    result.fail(design, f"{mode} {corner}: {side} slack {handed:.2f} ps from the written SDC, "
                                        f"{project:.2f} ps from the project's")
            sessions += 1
    result.add(design, "Netlist", netlist.name, "static timing", f"{sessions} sessions linked")
    result.add(design, "SDC", f"{design}.{{mode}}.{{corner}}.sdc", "static timing",
               f"{sessions} read, slack as the project's SDC, {largest} drivers unannotated")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off folder of both levels.")
    parser.add_argument("folder", help="hand-off folder, one subfolder a level")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--modes", default="func scan_shift mbist")
    arguments = parser.parse_args()

    root, logs = Path(arguments.folder), Path(arguments.logs)
    corners, modes = arguments.corners.split(), arguments.modes.split()
    result = Result()
    for design in DESIGNS:
        check_design(design, root / design, logs, corners, modes, result)

    widths = [max(len(str(row[index])) for row in result.rows + [("level", "view", "files", "read by", "")])
              for index in range(4)]
    print(f"{'level':<{widths[0]}}  {'view':<{widths[1]}}  {'files':<{widths[2]}}  {'read by':<{widths[3]}}  result")
    for row in result.rows:
        print("  ".join(f"{cell:<{width}}" for cell, width in zip(row[:4], widths)) + f"  {row[4]}")
    for failure in result.failures:
        print(f"FAIL {failure}")
    print(f"check_handoff: {'FAIL' if result.failures else 'PASS'} ({len(result.failures)} failures)")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
