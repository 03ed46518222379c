#!/usr/bin/env python3
# ==============================================================================
# check_flat.py : flat timing across the hierarchy, every mode and corner
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import CheckError, strip_physical  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/check_flat.tcl"
MODES = ["func", "scan_shift", "mbist"]
CORNERS = ["SS", "FF"]
LANE_INSTANCE = re.compile(r"^\s*vac_lane\s+(\S+)\s*\(", re.M)
RESULT = re.compile(r"^FLAT result (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$", re.M)
ANNOTATION = re.compile(r"^FLAT annotation unannotated (\S+) partial (\S+)$", re.M)


def session(layout, mode, corner, inputs, work):
    log = work / f"{mode}_{corner}.log"
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, **inputs)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(layout) + [SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=ROOT, env=environment, timeout=3600).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"{mode} {corner}: the timing session did not run ({error})")
    text = log.read_text()
    result = RESULT.search(text)
    annotation = ANNOTATION.search(text)
    if status != 0 or not result or not annotation:
        tail = "\n  ".join(text.splitlines()[-8:])
        raise CheckError(f"{mode} {corner}: the timing session ended without results (exit {status}, {log}):\n  {tail}")
    slacks = [float(value) for value in result.groups()[2:]]
    if not annotation.group(1).isdigit():
        raise CheckError(f"{mode} {corner}: parasitic annotation unread ({log})")
    return slacks, int(annotation.group(1)), int(annotation.group(2)), log


def main():
    parser = argparse.ArgumentParser(description="Times the top with each lane's netlist and parasitics under it.")
    parser.add_argument("--layout", required=True, help="command that runs one layout tool script")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--setup-floor-ps", type=float, default=50.0,
                        help="least setup slack at SS in every mode (5%% of the 1.000 ns period)")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    rows = []
    try:
        # Netlists and parasitics
        for path in (arguments.top_netlist, arguments.lane_netlist, arguments.lane_spef):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        top_spef = arguments.top_spef if Path(arguments.top_spef).is_file() else ""
        if not top_spef:
            failures.append(f"{arguments.top_spef} is missing: the top's nets are timed without parasitics")
        if not Path(arguments.top_netlist).name.startswith("final"):
            failures.append(f"{arguments.top_netlist} is not the routed netlist: the top has no clock tree")
        lanes = LANE_INSTANCE.findall(Path(arguments.top_netlist).read_text())
        if not lanes:
            raise CheckError(f"{arguments.top_netlist}: no vac_lane instance")
        strip_physical(arguments.top_netlist, work / "top.v")
        strip_physical(arguments.lane_netlist, work / "lane.v")
        inputs = {"FLAT_TOP_NETLIST": str(work / "top.v"), "FLAT_LANE_NETLIST": str(work / "lane.v"),
                  "FLAT_LANE_SPEF": arguments.lane_spef, "FLAT_TOP_SPEF": top_spef,
                  "FLAT_LANES": " ".join(lanes)}

        # Sessions, one a mode and corner
        for mode in MODES:
            for corner in CORNERS:
                slacks, unannotated, partial, log = session(arguments.layout, mode, corner, inputs, work)
                rows.append((mode, corner, *slacks, unannotated, partial))
                setup_wns, setup_tns, hold_wns, hold_tns = slacks
                floor = arguments.setup_floor_ps if corner == "SS" else 0.0
                if setup_wns < floor:
                    failures.append(f"setup {mode} {corner}: WNS {setup_wns:.1f} ps under {floor:.1f} ps, "
                                    f"TNS {setup_tns:.1f} ps ({log})")
                if hold_wns < 0:
                    failures.append(f"hold {mode} {corner}: WNS {hold_wns:.1f} ps, TNS {hold_tns:.1f} ps ({log})")
                if top_spef and unannotated:
                    failures.append(f"{mode} {corner}: {unannotated} drivers without parasitics ({log})")
    except CheckError as error:
        print(f"check_flat: ERROR {error}")
        return 2

    print(f"lanes {' '.join(lanes)}, top parasitics {top_spef or 'none'}")
    print(f"{'mode':<11} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10} "
          f"{'unannotated':>12} {'partial':>8}")
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, unannotated, partial in rows:
        print(f"{mode:<11} {corner:<6} {setup_wns:>10.1f} {setup_tns:>11.1f} {hold_wns:>9.1f} {hold_tns:>10.1f} "
              f"{unannotated:>12} {partial:>8}")
    print("slack in ps")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_flat: {'FAIL' if failures else 'PASS'} ({len(rows)} sessions, {len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
