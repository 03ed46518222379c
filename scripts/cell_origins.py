#!/usr/bin/env python3
# ==============================================================================
# cell_origins.py : placed cells of a level by origin
# ==============================================================================

import argparse
import collections
import os
import re
import sys

ORIGINS = [
    ("hold repair", re.compile(r"^hold\d")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone|gate_clone)\d")),
    ("design repair, slew and load", re.compile(r"^load_slew\d")),
    ("design repair, wire length", re.compile(r"^max_length\d")),
    ("design repair, fanout", re.compile(r"^fanout\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts)|_clock_buffer$")),
    ("scan lockup latches", re.compile(r"^scan_lockup_\d")),
    ("spare cells", re.compile(r"^spare_\d+_")),
]
REPAIR = {"timing-driven placement", "hold repair", "setup repair", "design repair, slew and load",
          "design repair, wire length", "design repair, fanout"}


def fail(message):
    print(f"{os.path.basename(sys.argv[0])}: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Table from the database
# ------------------------------------------------------------------------------
def read_table(path):
    insts, nets = {}, {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I" and len(fields) >= 6:
                pins = {}
                for item in fields[6:]:
                    match = re.fullmatch(r"(.+?)=(.+):(INPUT|OUTPUT|INOUT)", item)
                    if not match:
                        fail(f"{path}:{number}: unparsed pin {item}")
                    pins[match.group(1)] = (match.group(2), match.group(3))
                insts[fields[1]] = {"master": fields[2], "type": fields[3],
                                    "x": int(fields[4]), "y": int(fields[5]), "pins": pins}
            elif fields[0] == "N" and len(fields) >= 4:
                ports = {}
                for item in fields[4:]:
                    match = re.fullmatch(r"(.+):(INPUT|OUTPUT|INOUT)", item)
                    if not match:
                        fail(f"{path}:{number}: unparsed port {item}")
                    ports[match.group(1)] = match.group(2)
                nets[fields[1]] = {"length": int(fields[2]), "ports": ports}
            else:
                fail(f"{path}:{number}: unparsed line")
    if not insts or not nets:
        fail(f"{path}: no instances or nets")
    return insts, nets


PLACEMENT_BUFFERS = set()


def origin(name, inst):
    if name in PLACEMENT_BUFFERS:
        return "timing-driven placement"
    if inst["type"].startswith("BLOCK"):
        return "macros"
    if inst["type"].startswith(("ENDCAP", "CORE_WELLTAP")) or name.startswith(("TAP_", "PHY_")):
        return "taps and end caps"
    for label, pattern in ORIGINS:
        if pattern.search(name):
            return label
    if inst["master"].startswith("SDFH"):
        return "scan flip-flops"
    return "synthesized logic"


# ------------------------------------------------------------------------------
# Buffer trees on the lane nets
# ------------------------------------------------------------------------------
def buffer_nets(insts):
    """Input and output net of each repair buffer or inverter."""
    result = {}
    for name, inst in insts.items():
        if origin(name, inst) not in REPAIR:
            continue
        ins = [net for net, io in inst["pins"].values() if io == "INPUT"]
        outs = [net for net, io in inst["pins"].values() if io == "OUTPUT"]
        if len(ins) == 1 and len(outs) == 1:
            result[name] = (ins[0], outs[0])
    return result


def lane_trees(insts, nets, lane_master):
    """Each lane pin with the repair buffers and wire length of its net."""
    buffers = buffer_nets(insts)
    parent = {output: source for source, output in buffers.values()}
    children = collections.defaultdict(list)
    for name, (source, output) in buffers.items():
        children[source].append((name, output))

    def root(net):
        seen = set()
        while net in parent and net not in seen:
            seen.add(net)
            net = parent[net]
        return net

    def tree(net):
        members, names = [net], []
        for name, output in children.get(net, []):
            names.append(name)
            below, below_names = tree(output)
            members += below
            names += below_names
        return members, names

    rows = []
    for lane, inst in sorted(insts.items()):
        if inst["master"] != lane_master:
            continue
        for pin, (net, _) in sorted(inst["pins"].items()):
            members, names = tree(root(net))
            length = sum(nets[member]["length"] for member in members if member in nets) / 1000.0
            rows.append((lane, pin, names, length))
    return rows


def bus_name(pin):
    return re.sub(r"\[\d+\]", "[*]", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="STAGE=TABLE from dump_cells.tcl")
    parser.add_argument("--lane-master", default="vac_lane")
    parser.add_argument("--nets", type=int, default=25, help="bus groups to list")
    parser.add_argument("--net-table", help="file for one line per lane pin: buffers, wire and reasons")
    parser.add_argument("--global-placement", action="append", default=[],
                        help="table of the globally placed database: its buffers are counted as placement's")
    args = parser.parse_args()

    for path in args.global_placement:
        placed, _ = read_table(path)
        PLACEMENT_BUFFERS.update(name for name in placed if re.match(r"^(rebuffer|split|load_slew)\d", name))

    counts = collections.OrderedDict()
    for item in args.tables:
        stage, _, path = item.partition("=")
        if not path:
            fail(f"{item}: expected STAGE=TABLE")
        insts, nets = read_table(path)
        tally = collections.Counter(origin(name, inst) for name, inst in insts.items())
        counts[stage] = tally

    labels = ["synthesized logic", "scan flip-flops", "scan lockup latches", "spare cells", "clock tree", "timing-driven placement", "setup repair", "hold repair",
              "design repair, slew and load", "design repair, wire length", "design repair, fanout",
              "port buffers", "taps and end caps", "macros"]
    print(f"{'origin':32s}" + "".join(f"{stage:>10s}" for stage in counts))
    for label in labels:
        print(f"{label:32s}" + "".join(f"{tally[label]:10d}" for tally in counts.values()))
    print(f"{'placed cells, without taps':32s}" + "".join(
        f"{sum(v for k, v in tally.items() if k not in ('taps and end caps', 'macros')):10d}"
        for tally in counts.values()))

    # Lane nets of the last table
    rows = lane_trees(insts, nets, args.lane_master)
    if not rows:
        return
    if args.net_table:
        with open(args.net_table, "w") as table:
            table.write(f"{'lane pin':28s}{'buffers':>8s}{'wire um':>9s}  reasons\n")
            for lane, pin, names, length in rows:
                reasons = collections.Counter(origin(name, insts[name]) for name in names)
                text = ", ".join(f"{label} {count}" for label, count in reasons.most_common())
                table.write(f"{lane + '/' + pin:28s}{len(names):8d}{length:9.1f}  {text}\n")
    seen, groups = set(), collections.OrderedDict()
    for lane, pin, names, length in rows:
        key = bus_name(pin)
        group = groups.setdefault(key, {"nets": 0, "lengths": [], "reasons": collections.Counter()})
        group["nets"] += 1
        group["lengths"].append(length)
        for name in names:
            if name not in seen:
                seen.add(name)
                group["reasons"][origin(name, insts[name])] += 1
    print(f"\nrepair buffers on the nets of the lane pins: {len(seen)}")
    print(f"{'pins':16s}{'nets':>6s}{'buffers':>9s}{'mean um':>9s}{'max um':>8s}  reasons")
    for key, group in sorted(groups.items(), key=lambda item: -sum(item[1]["reasons"].values()))[:args.nets]:
        reasons = ", ".join(f"{label} {count}" for label, count in group["reasons"].most_common())
        lengths = group["lengths"]
        print(f"{key:16s}{group['nets']:6d}{sum(group['reasons'].values()):9d}"
              f"{sum(lengths) / len(lengths):9.0f}{max(lengths):8.0f}  {reasons}")


if __name__ == "__main__":
    main()
