#!/usr/bin/env python3
# ==============================================================================
# scan_hops.py : hold cells on the top's scan hops, by class of hop
# ==============================================================================
# Reads the hop tables of scan_hops.tcl and writes a report: the agreement of
# each table with the sign-off's own hold slacks, the chains, and the hops by
# launch and capture branch with their clock arrivals and the hold cells on
# them. Clock arrivals are the launch's early and the capture's late one, and
# skew is the capture's less the reconvergence pessimism (crpr) and the
# launch's. A hop's intrinsic slack is its hold slack with the launch pin
# wired straight to SI: the launch pin's arrival less the required time.
#
#   scan_hops.py --table NAME=HOPS.tsv[,SIGNOFF_STA.tsv] ... --margin PS

import argparse
import collections
import statistics
import sys

HOLD_PREFIX = "hold"
COLUMNS = [
    "capture", "capture_cell", "launch", "launch_cell", "launch_pin", "source", "cells", "cell_names",
    "cell_masters", "launch_branch", "capture_branch", "launch_leaf", "capture_leaf",
    "distance_um", "launch_clock", "capture_clock", "crpr", "hold_time", "launch_pin_arrival",
    "data_arrival", "required", "slack",
]


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def flavour(master):
    if master == "port":
        return "port"
    tail = master.rsplit("_", 1)[-1]
    if tail not in ("R", "L", "SL"):
        raise ReportError(f"cell {master} has no threshold flavour")
    return tail


def read_hops(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ReportError(f"{path}: header is not that of scan_hops.tcl")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ReportError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            for key in ("capture", "launch", "launch_pin", "source", "launch_branch", "capture_branch"):
                row[key] = plain(row[key])
            try:
                for key in ("capture_clock", "crpr", "hold_time", "launch_pin_arrival",
                            "data_arrival", "required", "slack"):
                    row[key] = float(row[key])
                row["cells"] = int(row["cells"])
                row["launch_clock"] = None if row["launch_clock"] == "-" else float(row["launch_clock"])
                row["distance_um"] = None if row["distance_um"] == "-" else float(row["distance_um"])
            except ValueError as error:
                raise ReportError(f"{path}:{number}: {error}") from error
            names = [] if row["cell_names"] == "-" else row["cell_names"].split(",")
            row["hold_cells"] = sum(1 for name in names if name.startswith(HOLD_PREFIX))
            row["intrinsic"] = row["launch_pin_arrival"] - row["required"]
            row["kind"] = hop_kind(row)
            if row["launch_clock"] is not None:
                row["skew"] = row["capture_clock"] - row["crpr"] - row["launch_clock"]
                row["clock_to_output"] = row["launch_pin_arrival"] - row["launch_clock"]
            rows.append(row)
    if not rows:
        raise ReportError(f"{path}: no hop")
    return rows


def hop_kind(row):
    if row["launch_cell"] == "port":
        return "port"
    if row["launch_cell"].startswith("DLL"):
        return "lockup latch"
    if row["launch_cell"].startswith("SDF"):
        return "flip-flop"
    raise ReportError(f"{row['capture']}: launch {row['launch']} is a {row['launch_cell']}")


def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"] and fields[5].endswith("/SI"):
                slacks[fields[5][:-3]] = (float(fields[4]) * 1000.0, fields[6].rsplit("/", 1)[0])
    if not slacks:
        raise ReportError(f"{path}: no hold slack at a scan input")
    return slacks


def agreement(name, rows, slacks, out):
    close = []
    apart = collections.Counter()
    widest = collections.defaultdict(float)
    for row in rows:
        if row["capture"] not in slacks:
            raise ReportError(f"{name}: {row['capture']}/SI has no hold slack in the sign-off table")
        slack, start = slacks[row["capture"]]
        if start != row["launch"]:
            raise ReportError(f"{name}: {row['capture']}/SI starts at {start} in sign-off, at {row['launch']} here")
        difference = abs(slack - row["slack"])
        if difference <= 0.05:
            close.append(row)
        else:
            apart[row["kind"]] += 1
            widest[row["kind"]] = max(widest[row["kind"]], difference)
    print(f"{name}: {len(close)} of {len(rows)} hops within 0.05 ps of the sign-off's hold slack", file=out)
    for kind, count in sorted(apart.items()):
        print(f"{name}:   {count} {kind} hops apart, by up to {widest[kind]:.2f} ps", file=out)


def chains(name, rows, out):
    by_launch = {}
    for row in rows:
        if row["source"] in by_launch:
            raise ReportError(f"{name}: {row['source']} starts two hops")
        by_launch[row["source"]] = row
    starts = sorted(row["launch"] for row in rows if row["kind"] == "port")
    seen = 0
    positions = {}
    for start in starts:
        length = 0
        node = start
        while node in by_launch:
            row = by_launch[node]
            length += 1
            positions[row["capture"]] = (start, length)
            node = row["capture"]
        seen += length
        print(f"{name}: chain from {start}: {length} hops, ends at {node}", file=out)
    loose = len(rows) - seen
    if loose:
        print(f"{name}: {loose} hops on no chain from a top scan input", file=out)
    return positions


def mean(values):
    return statistics.fmean(values) if values else None


def figure(value, width, digits=1):
    return f"{'-':>{width}s}" if value is None else f"{value:{width}.{digits}f}"


def classes(name, rows, margin, out, top, show):
    groups = collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "flip-flop":
            branch = row["launch_branch"] if row["launch_branch"] == row["capture_branch"] \
                else f"{row['launch_branch']} > {row['capture_branch']}"
        else:
            branch = f"{row['kind']} > {row['capture_branch']}"
        groups[branch].append(row)
    ordered = sorted(groups.items(), key=lambda item: (-sum(r["hold_cells"] for r in item[1]), item[0]))
    print(f"\n{name}: hops by launch and capture branch, most hold cells first", file=out)
    print(f"{'branch':52s} {'hops':>5s} {'padded':>6s} {'cells':>5s} {'launch':>6s} {'capt':>6s} {'crpr':>5s} "
          f"{'skew':>6s} {'c-q':>6s} "
          f"{'hold':>5s} {'intr':>6s} {'min':>6s} {'<mrg':>5s}  launch flavours", file=out)
    shown = 0
    rest = collections.Counter()
    for branch, group in ordered:
        cells = sum(r["hold_cells"] for r in group)
        if shown >= top and cells == 0 and branch not in show:
            rest["hops"] += len(group)
            continue
        shown += 1
        flops = [r for r in group if "skew" in r]
        flavours = collections.Counter(flavour(r["launch_cell"]) for r in group)
        print(f"{branch[:52]:52s} {len(group):5d} {sum(1 for r in group if r['hold_cells']):6d} {cells:5d} "
              f"{figure(mean([r['launch_clock'] for r in flops]), 6)} {figure(mean([r['capture_clock'] for r in group]), 6)} "
              f"{figure(mean([r['crpr'] for r in flops]), 5)} "
              f"{figure(mean([r['skew'] for r in flops]), 6)} {figure(mean([r['clock_to_output'] for r in flops]), 6)} "
              f"{figure(mean([r['hold_time'] for r in group]), 5)} {figure(mean([r['intrinsic'] for r in group]), 6)} "
              f"{min(r['intrinsic'] for r in group):6.1f} {sum(1 for r in group if r['intrinsic'] < margin):5d}  "
              + " ".join(f"{key} {value}" for key, value in sorted(flavours.items())), file=out)
    if rest:
        print(f"{'other branches, no hold cell':52s} {rest['hops']:5d}", file=out)
    total = sum(r["hold_cells"] for r in rows)
    print(f"{name}: {total} hold cells on {sum(1 for r in rows if r['hold_cells'])} of {len(rows)} hops; "
          f"{sum(1 for r in rows if r['intrinsic'] < margin)} hops have an intrinsic slack under {margin:g} ps, "
          f"{sum(1 for r in rows if r['intrinsic'] < 0)} under 0", file=out)


def padded(name, rows, positions, margin, out):
    print(f"\n{name}: padded hops", file=out)
    groups = collections.defaultdict(list)
    for row in rows:
        if row["hold_cells"] and row["kind"] == "flip-flop":
            groups[row["capture_branch"]].append(row)
    for branch, group in sorted(groups.items(), key=lambda item: -len(item[1])):
        same = sum(1 for r in group if r["launch_leaf"] == r["capture_leaf"])
        spots = collections.defaultdict(list)
        for r in group:
            chain, hop = positions.get(r["capture"], ("-", 0))
            spots[chain].append(hop)
        where = "; ".join(f"{chain} hops {min(h)} to {max(h)}" for chain, h in sorted(spots.items()))
        print(f"{branch}: {len(group)} padded, {same} within one leaf cluster and {len(group) - same} across two; "
              f"mean skew {figure(mean([r['skew'] for r in group if r['launch_leaf'] == r['capture_leaf']]), 0)} ps "
              f"within one and {figure(mean([r['skew'] for r in group if r['launch_leaf'] != r['capture_leaf']]), 0)} "
              f"across two; {where}", file=out)
    print(f"{'capture':48s} {'launch flavour':>14s} {'chain':>12s} {'hop':>5s} {'um':>6s} {'leaves':>6s} "
          f"{'skew':>6s} {'intr':>6s} {'slack':>6s}  cells", file=out)
    for row in sorted(rows, key=lambda r: (r["capture_branch"], r["capture"])):
        if not row["hold_cells"]:
            continue
        chain, hop = positions.get(row["capture"], ("-", 0))
        leaves = "-" if row["launch_leaf"] == "-" else ("same" if row["launch_leaf"] == row["capture_leaf"] else "two")
        distance = "-" if row["distance_um"] is None else f"{row['distance_um']:.1f}"
        skew = f"{row['skew']:.1f}" if "skew" in row else "-"
        print(f"{row['capture'][:48]:48s} {flavour(row['launch_cell']):>14s} {chain:>12s} {hop:5d} {distance:>6s} "
              f"{leaves:>6s} {skew:>6s} {row['intrinsic']:6.1f} {row['slack']:6.1f}  {row['cell_masters']}",
              file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", required=True,
                        help="NAME=HOPS.tsv or NAME=HOPS.tsv,SIGNOFF_STA.tsv")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin, ps")
    parser.add_argument("--padded", action="append", default=[], help="NAME whose padded hops are listed")
    parser.add_argument("--top", type=int, default=8, help="branches without hold cells to show")
    parser.add_argument("--show", action="append", default=[], help="a branch to show in every table")
    args = parser.parse_args()
    out = sys.stdout
    try:
        for spec in args.table:
            if "=" not in spec:
                raise ReportError(f"--table {spec}: expected NAME=PATH")
            name, paths = spec.split("=", 1)
            hops_path, _, signoff_path = paths.partition(",")
            rows = read_hops(hops_path)
            print(f"== {name}: {hops_path}", file=out)
            if signoff_path:
                agreement(name, rows, read_signoff(signoff_path), out)
            else:
                print(f"{name}: not compared with a sign-off table", file=out)
            positions = chains(name, rows, out)
            classes(name, rows, args.margin, out, args.top, args.show)
            if name in args.padded:
                padded(name, rows, positions, args.margin, out)
            print(file=out)
    except (OSError, ReportError) as error:
        print(f"scan_hops: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
