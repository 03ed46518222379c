#!/usr/bin/env python3
# ==============================================================================
# hold_classes.py : hold buffers by chain end and clock-gate branch
# ==============================================================================

import argparse
import collections
import re
import sys

from cell_origins import fail, read_table

HOLD = re.compile(r"^hold\d")
REPAIR_BUFFER = re.compile(r"^(hold|rebuffer|split|load_slew|max_length|fanout|input|output)\d")
CLASSES = ["scan input", "flip-flop data", "gate input", "SRAM pin", "lane pin", "output port"]
SOURCES = {"port", "sram", "lane"}


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, insts, nets, lane_master):
        self.insts = insts
        self.lane_master = lane_master
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, inst in insts.items():
            for pin, (net, io) in inst["pins"].items():
                if io == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net, data in nets.items():
            for port, io in data["ports"].items():
                if io == "INPUT":
                    self.drivers[net] = (None, port)
                else:
                    self.loads[net].append((None, port))
        self.branches = {}
        self.launch_memo = {}
        self.capture_memo = {}

    def master(self, name):
        return self.insts[name]["master"]

    def kind(self, name):
        master = self.master(name)
        if master == self.lane_master:
            return "lane"
        if master.startswith("fakeram"):
            return "sram"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
            return "register"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    def inputs(self, name):
        return [net for net, io in self.insts[name]["pins"].values() if io == "INPUT"]

    def outputs(self, name):
        return [net for net, io in self.insts[name]["pins"].values() if io == "OUTPUT"]

    def single(self, name):
        return len(self.inputs(name)) == 1 and len(self.outputs(name)) == 1

    # Clock-gate branch
    def branch(self, name):
        if name in self.branches:
            return self.branches[name]
        pins = self.insts[name]["pins"]
        clock = pins.get("CLK") or pins.get("clk")
        if clock is None:
            fail(f"{name} ({self.master(name)}) has no clock pin")
        net, label = clock[0], None
        for _ in range(64):
            driver, pin = self.drivers.get(net, (None, None))
            if driver is None:
                label = "ungated" if pin else "undriven"
            elif self.kind(driver) == "gate":
                label = driver
            elif self.single(driver):
                net = self.inputs(driver)[0]
                continue
            else:
                label = f"clock from {self.master(driver)}"
            break
        self.branches[name] = label or "clock loop"
        return self.branches[name]

    # Registers and sources behind a net, through logic
    def launch(self, net):
        if net in self.launch_memo:
            return self.launch_memo[net]
        self.launch_memo[net] = frozenset()
        driver, pin = self.drivers.get(net, (None, None))
        if driver is None:
            result = {"port"} if pin else set()
        else:
            kind = self.kind(driver)
            if kind in SOURCES:
                result = {kind}
            elif kind in ("register", "gate"):
                result = {self.branch(driver)}
            elif kind == "tie":
                result = set()
            else:
                result = set()
                for source in self.inputs(driver):
                    result |= self.launch(source)
        self.launch_memo[net] = frozenset(result)
        return self.launch_memo[net]

    # Registers and ends ahead of a net, through logic
    def capture(self, net):
        if net in self.capture_memo:
            return self.capture_memo[net]
        self.capture_memo[net] = frozenset()
        result = set()
        for load, pin in self.loads.get(net, []):
            result |= self.capture_pin(load, pin)
        self.capture_memo[net] = frozenset(result)
        return self.capture_memo[net]

    def capture_pin(self, load, pin):
        if load is None:
            return {"port"}
        kind = self.kind(load)
        if kind in SOURCES:
            return {kind}
        if kind in ("register", "gate"):
            return {self.branch(load)}
        result = set()
        for output in self.outputs(load):
            result |= self.capture(output)
        return result


def plain(name):
    return name.replace("\\", "")


def joined(branches):
    return plain("+".join(sorted(branches))) or "none"


def label(branches):
    return f"mixed ({len(branches)})" if len(branches) > 3 else joined(branches)


def sink_class(netlist, load, pin):
    if load is None:
        return "output port"
    kind = netlist.kind(load)
    if kind == "lane":
        return "lane pin"
    if kind == "sram":
        return "SRAM pin"
    if netlist.master(load).startswith("SDFH") and pin in ("SI", "D"):
        return "scan input" if pin == "SI" else "flip-flop data"
    return "gate input"


def port_behind(launch):
    if "port" not in launch:
        return "none"
    return "alone" if len(launch) == 1 else "with others"


def register_group(name):
    return plain(re.sub(r"(\\?\[\d+\\?\])+|\$_.*$", "", name))


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def chain_of(netlist, buffer):
    """Start net of the repair-buffer chain through a hold buffer, and the pins it ends on."""
    start = netlist.inputs(buffer)[0]
    for _ in range(256):
        driver, _ = netlist.drivers.get(start, (None, None))
        if driver is None or not REPAIR_BUFFER.match(driver) or not netlist.single(driver):
            break
        start = netlist.inputs(driver)[0]
    ends, nets = [], [netlist.outputs(buffer)[0]]
    while nets:
        for load, pin in netlist.loads.get(nets.pop(), []):
            if load is not None and REPAIR_BUFFER.match(load) and netlist.single(load):
                nets.append(netlist.outputs(load)[0])
            else:
                ends.append((load, pin))
    if not ends:
        fail(f"chain of {buffer} ends on no pin")
    return start, sorted(ends, key=lambda end: (end[0] or "", end[1]))


def classify(netlist):
    rows = []
    for buffer in sorted(name for name in netlist.insts if HOLD.match(name)):
        if not netlist.single(buffer):
            fail(f"{buffer} ({netlist.master(buffer)}) is not a buffer")
        start, ends = chain_of(netlist, buffer)
        classes = collections.Counter(sink_class(netlist, load, pin) for load, pin in ends)
        chain_class = classes.most_common(1)[0][0]
        load, pin = ends[0]
        sink = pin if load is None else plain(f"{load}/{pin}")
        if len(ends) > 1:
            sink += f" (+{len(ends) - 1})"
        detail = ""
        if chain_class == "gate input":
            detail = f"{netlist.master(load).split('_ASAP7')[0]}/{pin}"
        capture = set()
        for load, pin in ends:
            capture |= netlist.capture_pin(load, pin)
        rows.append({"buffer": buffer, "master": netlist.master(buffer), "start": start, "ends": ends,
                     "sink": sink, "class": chain_class, "detail": detail,
                     "launch": netlist.launch(start), "capture": frozenset(capture)})
    return rows


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def table(title, header, lines):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    for row in [header] + lines:
        cells = [f"{cell:>{width}}" if isinstance(cell, int) else f"{cell:<{width}}"
                 for cell, width in zip(row, widths)]
        print("  ".join(cells).rstrip())


def report(rows, path, top_pairs):
    chains = {(row["start"], tuple(row["ends"])) for row in rows}
    forked = [row for row in rows if len(row["ends"]) > 1]
    print(f"hold buffers of {path}: {len(rows)} in {len(chains)} chains")
    if forked:
        print(f"chains that end on more than one pin: {len({(row['start'], tuple(row['ends'])) for row in forked})}"
              f" with {len(forked)} buffers, each counted under the class of most of its pins")

    masters = collections.Counter(row["master"] for row in rows)
    table("Hold buffers by cell", ("cell", "buffers"), masters.most_common())

    by_class = collections.Counter(row["class"] for row in rows)
    chain_class = collections.Counter({(row["start"], tuple(row["ends"])): row["class"] for row in rows}.values())
    lines = [(name, by_class[name], chain_class[name]) for name in CLASSES]
    lines.append(("all", len(rows), len(chains)))
    table("Buffers by the pin their chain ends on", ("class", "buffers", "chains"), lines)

    gates = collections.Counter(row["detail"] for row in rows if row["class"] == "gate input")
    if gates:
        table("Gate inputs by cell and pin", ("cell/pin", "buffers"), gates.most_common(top_pairs))

    scan = [row for row in rows if row["class"] == "scan input"]
    if scan:
        kinds = collections.Counter()
        for row in scan:
            launch, capture = label(row["launch"]), label(row["capture"])
            if len(row["launch"]) != 1 or len(row["capture"]) != 1:
                kinds["launch or capture not one branch"] += 1
            elif launch in SOURCES:
                kinds[f"launched from a {launch}"] += 1
            elif launch == capture:
                kinds["same branch"] += 1
            else:
                kinds["different branches"] += 1
        table("Scan-input buffers by launch and capture branch", ("branches", "buffers"),
              sorted(kinds.items(), key=lambda item: -item[1]))
        captures = collections.Counter(label(row["capture"]) for row in scan)
        table("Scan-input buffers by capture branch", ("capture", "buffers"), captures.most_common(top_pairs))

    for title, subset in (("scan-input chains", scan), ("other chains", [row for row in rows if row not in scan])):
        pairs = collections.Counter((label(row["launch"]), label(row["capture"])) for row in subset)
        if pairs:
            table(f"Branch pairs of the {title}, most buffers first", ("launch", "capture", "buffers"),
                  [(launch, capture, count) for (launch, capture), count in pairs.most_common(top_pairs)])

    data = [row for row in rows if row["class"] == "flip-flop data"]
    if data:
        behind = collections.Counter(port_behind(row["launch"]) for row in data)
        print(f"\nflip-flop data buffers behind an input port: {len(data) - behind['none']} of {len(data)}"
              f" ({behind['alone']} with the port alone behind them)")
        groups = collections.Counter((register_group(row["ends"][0][0]), port_behind(row["launch"])) for row in data)
        table("Flip-flop data buffers by register", ("registers", "input port", "buffers"),
              [(name, port, count) for (name, port), count in groups.most_common(top_pairs)])

    sram = collections.Counter(re.sub(r"\[\d+\]", "[*]", row["ends"][0][1]) for row in rows
                               if row["class"] == "SRAM pin")
    if sram:
        table("SRAM pins", ("pins", "buffers"), sram.most_common(top_pairs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="table of the final database from dump_cells.tcl")
    parser.add_argument("--buffers", help="file for one line per hold buffer")
    parser.add_argument("--lane-master", default="vac_lane")
    parser.add_argument("--top", type=int, default=15, help="rows of each list")
    args = parser.parse_args()

    insts, nets = read_table(args.table)
    sys.setrecursionlimit(100000)
    netlist = Netlist(insts, nets, args.lane_master)
    rows = classify(netlist)
    if not rows:
        fail(f"{args.table}: no hold buffers")
    report(rows, args.table, args.top)

    if args.buffers:
        with open(args.buffers, "w") as out:
            out.write("buffer\tmaster\tsink\tclass\tlaunch\tcapture\n")
            for row in rows:
                out.write(f"{row['buffer']}\t{row['master']}\t{row['sink']}\t{row['class']}\t"
                          f"{joined(row['launch'])}\t{joined(row['capture'])}\n")


if __name__ == "__main__":
    main()
