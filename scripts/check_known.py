#!/usr/bin/env python3
# ==============================================================================
# check_known.py : four-state run, control outputs known after reset
# ==============================================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import CheckError, cell_models, strip_physical  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/vac_known_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tb/models/ICGx1_ASAP7_75t_R.v"
SRAM_MODELS = sorted((ROOT / "sram").glob("*.v"))


def rtl_files(design_file):
    try:
        design = json.loads((ROOT / design_file).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{design_file}: {error}")
    return [ROOT / name for name in design["files"]]


def netlist_files(work, lane_netlist, top_netlist):
    lane = work / "lane.v"
    top = work / "top.v"
    strip_physical(lane_netlist, lane)
    strip_physical(top_netlist, top)
    return [cell_models(work), lane, top]


def main():
    parser = argparse.ArgumentParser(description="Runs the four-state reset bench on the RTL or the netlists.")
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--simulator", required=True, help="command that takes a file list, a top and a seed")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="run with COPY in place of the design file FILE")
    parser.add_argument("--design", default="design.json",
                        help="design file of the RTL run, relative to the project root")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / "run.log"
    try:
        if arguments.view == "rtl":
            design = rtl_files(arguments.design)
        else:
            if not arguments.lane_netlist or not arguments.top_netlist:
                raise CheckError("the netlist run needs --lane-netlist and --top-netlist")
            design = netlist_files(work, arguments.lane_netlist, arguments.top_netlist)
        for pair in arguments.replace:
            original, _, copy = pair.partition("=")
            if ROOT / original not in design:
                raise CheckError(f"{original} is not a design file")
            design[design.index(ROOT / original)] = Path(copy).resolve()
        files = design + [CLOCK_GATE_MODEL] + SRAM_MODELS + [BENCH]
        for path in files:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        file_list = work / "files.f"
        file_list.write_text("".join(f"{path}\n" for path in files))

        command = shlex.split(arguments.simulator) + [str(file_list), "vac_known_tb", "1"]
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=3600)
            except (OSError, subprocess.TimeoutExpired) as error:
                raise CheckError(f"the simulator did not run: {error}")
        text = log.read_text()
    except CheckError as error:
        print(f"check_known {arguments.view}: ERROR {error}")
        return 2

    unknown = re.findall(r"^.*UNKNOWN .*$", text, re.M)
    notes = re.findall(r"^.*(?:NOTE|KNOWN FAIL) .*$", text, re.M)
    passed = result.returncode == 0 and re.search(r"^.*KNOWN PASS", text, re.M) and not unknown
    for line in notes + unknown:
        print(line.strip())
    if not re.search(r"KNOWN (PASS|FAIL)", text):
        print(f"FAIL the bench did not finish (exit {result.returncode}), see {log}")
        print("\n".join(text.splitlines()[-10:]))
    elif result.returncode != 0 and not unknown:
        print(f"FAIL the simulator exited with {result.returncode}, see {log}")
    verdict = "PASS" if passed else "FAIL"
    print(f"check_known {arguments.view}: {verdict} ({len(unknown)} unknown outputs shown, log {log})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
