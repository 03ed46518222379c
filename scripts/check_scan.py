#!/usr/bin/env python3
# ==============================================================================
# check_scan.py : scan shift simulation of every chain
# ==============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/vac_scan_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tb/models/ICGx1_ASAP7_75t_R.v"
SRAM_MODELS = sorted((ROOT / "sram").glob("*.v"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
THREADS = os.environ.get("THREADS", "4")

LANES = 4
LANE_CHAINS = 2
TOP_CHAINS = [8, 9]
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
LOCKUP = re.compile(r"^DLL")
SCAN_GATE = re.compile(r"^AND2x")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_chain_report(path):
    lengths = {}
    for line in read_text(path).splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 4 and fields[0].isdigit():
            port = re.fullmatch(r"scan_in\[(\d+)\]", fields[1])
            if port:
                lengths[int(port.group(1))] = int(fields[3])
    if not lengths:
        raise CheckError(f"{path}: no chain rows")
    return lengths


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


def read_netlist(path):
    # One module a file, as the layout tool writes it: cell instances with
    # named connections and plain assigns.
    text = read_text(path)
    match = re.search(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module")
    body = match.group(2)
    widths = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            widths[clean(name)] = (int(msb), int(lsb)) if msb else None
    instances = {}
    for master, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\S*)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", pins, re.S):
            connections[pin] = split_bus(net)
        instances[clean(name)] = (master, connections)
    assigns = [(clean(a), clean(b)) for a, b in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)]
    if not instances:
        raise CheckError(f"{path}: no instances")
    return {"module": match.group(1), "instances": instances, "assigns": assigns,
            "widths": widths, "path": path}


def loads_by_net(netlist):
    loads = {}
    for name, (master, connections) in netlist["instances"].items():
        for pin, nets in connections.items():
            for bit, net in enumerate(reversed(nets)):
                loads.setdefault(net, []).append((name, master, pin, bit if len(nets) > 1 else None))
    for target, source in netlist["assigns"]:
        loads.setdefault(source, []).append((target, "assign", "", None))
    return loads


def pin_net(netlist, instance, pin, bit):
    nets = netlist["instances"][instance][1].get(pin, [])
    if bit is None:
        return nets[0] if nets else None
    return nets[-1 - bit] if bit < len(nets) else None


def from_port(netlist, net, port):
    # True when the net comes from the port through buffers and inverters
    # alone, as the scan enable reaches the gates on the lane chain ends.
    drivers = netlist.setdefault("drivers", {})
    if not drivers:
        for name, (master, connections) in netlist["instances"].items():
            for output in connections.get("Y", []):
                drivers[output] = (name, master)
    for _ in range(32):
        if net is None:
            return False
        if net == port:
            return True
        name, master = drivers.get(net, (None, ""))
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return False
        net = pin_net(netlist, name, "A", None)
    return False


def trace(netlist, loads, start, is_end, inner=None):
    # Follows one chain from a net to the end that is_end accepts, through
    # scan flops (SI to QN), buffers, inverters, lockup latches and gates on
    # scan_en, and through lane instances by the chain traced inside the lane. Returns flops and
    # inverters on the way.
    flops = inverters = 0
    net = start
    seen = set()
    for _ in range(100000):
        frontier = [(net, 0)]
        found = None
        for _ in range(32):
            ahead = []
            for current, inverted in frontier:
                if is_end(current):
                    found = ("end", current, inverted)
                    break
                for name, master, pin, bit in loads.get(current, []):
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found = ("flop", name, inverted)
                    elif master == "vac_lane" and pin == "scan_in" and inner is not None:
                        found = ("lane", (name, bit), inverted)
                    elif master == "assign":
                        ahead.append((name, inverted))
                    elif LOCKUP.match(master) and pin == "D":
                        output = pin_net(netlist, name, "Q", None)
                        if output:
                            ahead.append((output, inverted))
                    elif SCAN_GATE.match(master) and pin in ("A", "B") and \
                            from_port(netlist, pin_net(netlist, name, "B" if pin == "A" else "A", None), "scan_en"):
                        output = pin_net(netlist, name, "Y", None)
                        if output:
                            ahead.append((output, inverted))
                    elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                        output = pin_net(netlist, name, "Y", None)
                        if output:
                            ahead.append((output, inverted + (1 if INVERTER.match(master) else 0)))
                    if found:
                        break
                if found:
                    break
            if found or not ahead:
                break
            frontier = ahead
        if not found:
            raise CheckError(f"{netlist['path']}: chain from {start} stops at net {net} after {flops} flops")
        kind, where, inverted = found
        inverters += inverted
        if kind == "end":
            return flops, inverters
        if kind == "flop":
            if where in seen:
                raise CheckError(f"{netlist['path']}: chain from {start} loops at {where}")
            seen.add(where)
            flops += 1
            net = pin_net(netlist, where, "QN", None)
        else:
            name, bit = where
            lane_flops, lane_inverters = inner[bit]
            flops += lane_flops
            inverters += lane_inverters
            net = pin_net(netlist, name, "scan_out", bit)
        if net is None:
            raise CheckError(f"{netlist['path']}: chain from {start} ends on an open output")
    raise CheckError(f"{netlist['path']}: chain from {start} does not end")


def strip_physical(source, target):
    # Fill, tap and decap cells carry no signal, and dropping them shortens
    # the build several times over.
    lines = read_text(source).splitlines(keepends=True)
    kept = []
    skipping = False
    for line in lines:
        if not skipping and PHYSICAL_ONLY.match(line.strip()):
            skipping = not line.rstrip().endswith(";")
            continue
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    target.write_text("".join(kept))


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
def cell_models(work):
    # Functional models of every kit cell, from the typical Liberty files.
    # The clock gate has no function there, so the project's own model is
    # added beside them.
    models = work / "cells.v"
    if models.exists():
        return models
    libraries = []
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            found = sorted((PLATFORM_DIR / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                raise CheckError(f"no {group} {flavour} TT Liberty in {PLATFORM_DIR}/lib/NLDM")
            source = found[0]
            target = work / "liberty" / source.name.replace(".gz", "")
            target.parent.mkdir(parents=True, exist_ok=True)
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rt") as handle:
                target.write_text(handle.read())
            libraries.append(str(target))
    script = "read_liberty -ignore_miss_func " + " ".join(libraries) + f"; write_verilog -noattr {models}.part"
    run(["yosys", "-q", "-p", script], work / "cells.log", "cell models")
    Path(f"{models}.part").rename(models)
    return models


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def run(command, log, what, timeout=3600):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"{what} did not run: {error}")
    if result.returncode != 0:
        tail = read_text(log).splitlines()[-15:]
        raise CheckError(f"{what} failed (exit {result.returncode}, log {log}):\n  " + "\n  ".join(tail))


def simulate(level, netlists, work, cycles):
    models = cell_models(work)
    sources = [str(models), str(CLOCK_GATE_MODEL)] + [str(s) for s in SRAM_MODELS] + [str(n) for n in netlists]
    sources.append(str(BENCH))
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--build-jobs", THREADS,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "vac_scan_tb", "--Mdir", str(work / "obj"), "-o", "vac_scan_tb"]
    if level == "top":
        command.append("+define+SCAN_TOP")
    run(command + sources, work / "build.log", "the scan bench build")

    log = work / "run.log"
    run([str(work / "obj/vac_scan_tb"), f"+cycles={cycles}", "+seed=3",
         "+verilator+rand+reset+2", "+verilator+seed+11"], log, "the scan bench")
    text = read_text(log)
    if not re.search(r"^SCAN DONE", text, re.M):
        raise CheckError(f"{log}: the bench did not finish")
    results = {}
    for chain, rest in re.findall(r"^CHAIN (\d+) (.*)$", text, re.M):
        found = re.fullmatch(r"length (\d+) inverted (\d)", rest)
        results[int(chain)] = (int(found.group(1)), int(found.group(2))) if found else None
    return results


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-chains", required=True, help="the lane's stitching report")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains", help="the top's stitching report")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    rows = []
    try:
        # Chains traced in the netlists
        lane_lengths = read_chain_report(arguments.lane_chains)
        lane_file = work / "lane.v"
        strip_physical(arguments.lane_netlist, lane_file)
        lane = read_netlist(lane_file)
        lane_loads = loads_by_net(lane)
        lane_traced = {}
        for chain in range(LANE_CHAINS):
            end = f"scan_out[{chain}]"
            lane_traced[chain] = trace(lane, lane_loads, f"scan_in[{chain}]", lambda net, end=end: net == end)
        expected = {}
        netlists = [lane_file]
        if arguments.level == "lane":
            for chain in range(LANE_CHAINS):
                expected[chain] = (lane_lengths.get(chain), lane_traced[chain])
        else:
            if not arguments.top_netlist or not arguments.top_chains:
                raise CheckError("the top needs --top-netlist and --top-chains")
            top_lengths = read_chain_report(arguments.top_chains)
            top_file = work / "top.v"
            strip_physical(arguments.top_netlist, top_file)
            top = read_netlist(top_file)
            top_loads = loads_by_net(top)
            for chain in list(range(LANES * LANE_CHAINS)) + TOP_CHAINS:
                end = f"scan_out[{chain}]"
                traced = trace(top, top_loads, f"scan_in[{chain}]", lambda net, end=end: net == end, lane_traced)
                if chain in TOP_CHAINS:
                    reported = top_lengths.get(chain)
                else:
                    reported = lane_lengths.get(chain % LANE_CHAINS)
                expected[chain] = (reported, traced)
            netlists.append(top_file)

        for chain, (reported, (flops, inverters)) in sorted(expected.items()):
            if reported is None:
                failures.append(f"chain {chain} is missing from the stitching report")
            elif chain in TOP_CHAINS or arguments.level == "lane":
                if flops != reported:
                    failures.append(f"chain {chain} holds {flops} flops in the netlist, {reported} in the report")
            elif flops < reported:
                failures.append(f"chain {chain} holds {flops} flops, fewer than the lane's {reported}")

        # Shift
        longest = max(flops for _, (flops, _) in expected.values())
        results = simulate(arguments.level, netlists, work, longest + 512)
        for chain, (reported, (flops, inverters)) in sorted(expected.items()):
            polarity = (flops + inverters) % 2
            measured = results.get(chain)
            if measured is None:
                failures.append(f"chain {chain}: no pattern arrives at scan_out[{chain}]")
                rows.append((chain, flops, polarity, "none", "-"))
                continue
            length, inverted = measured
            rows.append((chain, flops, polarity, length, inverted))
            if length != flops:
                failures.append(f"chain {chain}: pattern arrives after {length} cycles, the chain holds {flops} flops")
            if inverted != polarity:
                failures.append(f"chain {chain}: pattern arrives {'inverted' if inverted else 'true'}, "
                                f"{flops} flops and {inverters} inverters make it {'inverted' if polarity else 'true'}")
    except CheckError as error:
        print(f"check_scan {arguments.level}: ERROR {error}")
        return 2

    print(f"{'chain':<6} {'flops':>6} {'inverted':>9} {'shifted':>8} {'inverted':>9}")
    for chain, flops, polarity, length, inverted in rows:
        print(f"{chain:<6} {flops:>6} {polarity:>9} {length:>8} {inverted:>9}")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_scan {arguments.level}: {verdict} ({len(rows)} chains, {len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
