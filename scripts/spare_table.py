#!/usr/bin/env python3
# ==============================================================================
# spare_table.py : spare cells, their groups and register reach
# ==============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF)")


def spare_connections(def_file):
    """(instance, pin) -> net for every pin of a spare cell in the NETS section."""
    connections = {}
    text = Path(def_file).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise floorplan.CheckError(f"{def_file}: no NETS section")
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        for instance, pin in re.findall(r"\(\s*(spare_\d+_\w+)\s+(\S+)\s*\)", statement):
            connections[(instance, pin)] = match.group(1)
    return connections


def spare_state(name, group, master, connections):
    """free while the inputs sit on the group's tie net and a gate drives nothing"""
    tie = f"spare_{group:02d}_low"
    pins = {pin: net for (instance, pin), net in connections.items() if instance == name}
    if master.startswith("TIE"):
        return "tie"
    if master.startswith("SDF"):
        return "free" if pins.get("D") == tie else "used"
    inputs = [net for pin, net in pins.items() if pin != "Y"]
    return "free" if inputs and all(net == tie for net in inputs) and "Y" not in pins else "used"


def centre(component, masters):
    width, height = floorplan.oriented_size(masters[component["master"]], component["orient"])
    return component["x"] + width / 2.0, component["y"] + height / 2.0


def main():
    parser = argparse.ArgumentParser(description="Spare cell table and register reach of a routed level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach-um", type=float, required=True, help="largest allowed register distance")
    parser.add_argument("--table", required=True, help="where the table of spare cells goes")
    args = parser.parse_args()

    try:
        masters = floorplan.read_lefs(args.lef)
        design = floorplan.read_def(args.def_file)
        connections = spare_connections(args.def_file)
    except floorplan.CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # Spare cells by group
    groups = {}
    rows = []
    placed = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in masters:
            print(f"FAIL: {name}: master {master} not in the LEF files")
            return 1
        if not component["placed"]:
            print(f"FAIL: {name} is not placed")
            return 1
        if masters[master]["class"] == "BLOCK" or PHYSICAL_ONLY.match(master):
            continue
        placed += 1
        match = SPARE.match(name)
        if match:
            x, y = centre(component, masters)
            groups.setdefault(int(match.group(1)), []).append((x, y))
            group = int(match.group(1))
            rows.append((name, group, master, component["x"], component["y"],
                         spare_state(name, group, master, connections)))

    if not groups:
        print("FAIL: no spare cells in the layout")
        return 1
    group_centres = {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
                     for group, cells in groups.items()}

    # Distance of every functional register to its nearest group
    worst = (0.0, None)
    registers = 0
    for name, component in design["components"].items():
        if not REGISTER.match(component["master"]) or SPARE.match(name):
            continue
        registers += 1
        x, y = centre(component, masters)
        nearest = min(math.hypot(x - gx, y - gy) for gx, gy in group_centres.values())
        if nearest > worst[0]:
            worst = (nearest, name)
    if registers == 0:
        print("FAIL: no registers in the layout")
        return 1

    with open(args.table, "w") as table:
        table.write("# Spare cells of the routed layout, written by scripts/spare_table.py\n")
        table.write(f"{'instance':<22} {'group':>5}  {'cell':<22} {'x_um':>9} {'y_um':>9}  state\n")
        for name, group, master, x, y, state in sorted(rows, key=lambda row: (row[1], row[0])):
            table.write(f"{name:<22} {group:>5}  {master:<22} {x:>9.3f} {y:>9.3f}  {state}\n")

    gates = sum(1 for row in rows if not row[2].startswith(("SDF", "TIE")))
    flops = sum(1 for row in rows if row[2].startswith("SDF"))
    ties = sum(1 for row in rows if row[2].startswith("TIE"))
    share = 100.0 * gates / placed
    passed = worst[0] <= args.reach_um
    print(f"groups               {len(groups)}")
    free_gates = sum(1 for row in rows if row[5] == "free" and not row[2].startswith("SDF"))
    free_flops = sum(1 for row in rows if row[5] == "free" and row[2].startswith("SDF"))
    print(f"spare gates          {gates}, {free_gates} free")
    print(f"spare flops          {flops}, {free_flops} free")
    print(f"tie cells            {ties}")
    print(f"placed cells         {placed} (no fill, taps or macros)")
    print(f"gate share           {share:.2f}%")
    print(f"registers            {registers}")
    print(f"worst reach          {worst[0]:.2f} um ({worst[1]}), limit {args.reach_um:.1f} um")
    print("PASS" if passed else "FAIL: a register lies beyond the reach of every spare group")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
