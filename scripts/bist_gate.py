#!/usr/bin/env python3
# ==============================================================================
# bist_gate.py : memory BIST runs on the routed netlists
# ==============================================================================

import argparse
import csv
import hashlib
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import CheckError, cell_models, read_netlist, read_text, strip_physical  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/vac_bist_gate_tb.sv"
BENCH_TOP = "vac_bist_gate_tb"
CLOCK_GATE_MODEL = ROOT / "tb/models/ICGx1_ASAP7_75t_R.v"
SRAM_MODELS = sorted((ROOT / "sram").glob("*.v"))
DESIGN_FILES = {"lane": ROOT / "designs/vac_lane.json", "top": ROOT / "design.json"}

ALGORITHM = "March C-"
FLAGS = {"lane": 2, "top": 10}
LANES = 4
DONE_LIMIT = 2600
SEED = 1
ENGINES = {"lane": ["u_mbist"], "top": [f"u_lane{index}.u_mbist" for index in range(LANES)] + ["u_staging.u_mbist"]}

# Staging engine's done register, as synthesis names it
STAGING_DONE = re.compile(r"^u_staging\.u_mbist\.done(\$\S*)?$")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_faults(path):
    faults = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] not in FLAGS or not all(f.isdigit() for f in fields[2:]):
            raise CheckError(f"{path}:{number}: expected 'level macro flag word bit value', got '{line}'")
        level, macro = fields[0], fields[1]
        flag, word, bit, value = (int(f) for f in fields[2:])
        if flag >= FLAGS[level] or value > 1:
            raise CheckError(f"{path}:{number}: flag {flag} or value {value} out of range")
        faults.append({"level": level, "macro": macro, "flag": flag, "word": word, "bit": bit, "value": value})
    for level in FLAGS:
        flags = sorted(fault["flag"] for fault in faults if fault["level"] == level)
        if flags != list(range(FLAGS[level])):
            raise CheckError(f"{path}: the {level} faults must cover flags 0 to {FLAGS[level] - 1} once each")
    return faults


def macro_shapes():
    shapes = {}
    for model in SRAM_MODELS:
        text = read_text(model)
        name = re.search(r"^module\s+(\w+)", text, re.M)
        depth = re.search(r"parameter\s+WORD_DEPTH\s*=\s*(\d+)", text)
        bits = re.search(r"parameter\s+BITS\s*=\s*(\d+)", text)
        if not (name and depth and bits):
            raise CheckError(f"{model}: no module name, WORD_DEPTH or BITS")
        shapes[name.group(1)] = (int(depth.group(1)), int(bits.group(1)))
    return shapes


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stat = Path(path).stat()
    return {"path": str(Path(path).resolve()), "sha256": digest.hexdigest(), "bytes": stat.st_size,
            "modified": time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(stat.st_mtime))}


def commit():
    def git(*words):
        result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
        return result.stdout.strip() if result.returncode == 0 else ""
    head = git("rev-parse", "--short=12", "HEAD")
    if not head:
        return "unknown"
    return head + (" with local changes" if git("status", "--porcelain", "--untracked-files=no") else "")


# ------------------------------------------------------------------------------
# Netlist paths
# ------------------------------------------------------------------------------
def loose(text):
    # As the SRAM models compare paths
    return text.replace("/", ".").replace("\\", "").replace(" ", "")


def matches(text, path):
    position = 0
    for piece in loose(text).split("."):
        found = loose(path).find(piece, position)
        if found < 0:
            return False
        position = found + len(piece)
    return True


def macro_paths(level, lane, top, shapes):
    # Hierarchical path of every SRAM instance below the bench's dut
    paths = {}
    for name, (master, _) in lane["instances"].items():
        if master in shapes:
            if level == "lane":
                paths[f"dut.{name}"] = master
            else:
                for index in range(LANES):
                    paths[f"dut.u_lane{index}.{name}"] = master
    if level == "top":
        lanes = sorted(name for name, (master, _) in top["instances"].items() if master == "vac_lane")
        if lanes != [f"u_lane{index}" for index in range(LANES)]:
            raise CheckError(f"{top['path']}: lane instances {lanes}, expected u_lane0 to u_lane{LANES - 1}")
        for name, (master, _) in top["instances"].items():
            if master in shapes:
                paths[f"dut.{name}"] = master
    return paths


def engine_of(level, macro):
    if level == "lane":
        return "u_mbist"
    return loose(macro).split(".")[0] + ".u_mbist"


def probe_module(work, view, top):
    # The staging engine's done register, read by the bench for its cycle count
    if view == "rtl":
        source = f"{BENCH_TOP}.dut.u_staging.u_mbist.done"
    else:
        found = [(name, connections) for name, (_, connections) in top["instances"].items()
                 if STAGING_DONE.match(name)]
        if len(found) != 1:
            raise CheckError(f"{top['path']}: {len(found)} registers named u_staging.u_mbist.done")
        name, connections = found[0]
        if "QN" in connections:
            source = f"~{BENCH_TOP}.dut.\\{name} .QN"
        elif "Q" in connections:
            source = f"{BENCH_TOP}.dut.\\{name} .Q"
        else:
            raise CheckError(f"{top['path']}: {name} has no Q or QN pin")
    path = work / f"probe_{view}.sv"
    path.write_text(f"module vac_bist_probe (output wire done);\n  assign done = {source};\nendmodule\n")
    return path


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def file_list(work, view, level, design, probe):
    files = design + [CLOCK_GATE_MODEL] + SRAM_MODELS + ([probe] if probe else []) + [BENCH]
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing")
    path = work / f"{view}_{level}.f"
    path.write_text("".join(f"{name}\n" for name in files))
    return path


def simulate(simulator, files, view, level, plusargs, log, timeout):
    command = shlex.split(simulator) + [str(files), BENCH_TOP, str(SEED)]
    if view == "gate":
        command.append("--netlist")
    if level == "top":
        command += ["--define", "BIST_TOP"]
    command += plusargs
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = f"stopped after {timeout} s"
        except OSError as error:
            raise CheckError(f"the simulator did not start: {error}")
    text = read_text(log)
    found = {
        "status": status,
        "engines": {name: int(cycles) for name, cycles in re.findall(r"^BIST ENGINE (\S+) cycles (-?\d+)$", text, re.M)},
        "done": None,
        "flags": None,
        "unknowns": None,
        "planted": [(loose(path), int(word), int(bit), int(value)) for path, bit, word, value in
                    re.findall(r"^(\S+?):? bit (\d+) of word (\d+) stuck at (\d+)", text, re.M)],
        "model_errors": re.findall(r"^ERROR .*$", text, re.M),
        "end": bool(re.search(r"^BIST END$", text, re.M)),
        "timeout": bool(re.search(r"^BIST TIMEOUT", text, re.M)),
    }
    reset = re.search(r"^BIST RESET done (\S+) fail (\S+)$", text, re.M)
    found["reset"] = (reset.group(1).lower(), reset.group(2).lower()) if reset else None
    done = re.search(r"^BIST DONE cycles (\d+)$", text, re.M)
    flags = re.search(r"^BIST FLAGS ([01xXzZ]+)$", text, re.M)
    unknowns = re.search(r"^BIST UNKNOWNS (\d+)$", text, re.M)
    found["done"] = int(done.group(1)) if done else None
    found["flags"] = flags.group(1).lower() if flags else None
    found["unknowns"] = int(unknowns.group(1)) if unknowns else None
    return found


def judge(level, result, reference, expected_flags, expected_planted):
    misses = []
    if isinstance(result["status"], str):
        misses.append(f"the simulator was {result['status']}")
    elif result["status"] != 0:
        misses.append(f"the simulator exited with {result['status']}")
    if not result["end"]:
        misses.append("the bench did not finish")
        return misses
    if result["reset"] != ("0", "0" * len(expected_flags)):
        misses.append(f"done and mbist_fail {result['reset'] or 'not shown'} before start, expected 0 after reset")
    if result["timeout"] or result["done"] is None:
        misses.append("no mbist_done")
    if result["unknowns"] != 0:
        misses.append(f"{result['unknowns']} cycles with unknown done or flags")
    if result["flags"] != expected_flags:
        misses.append(f"mbist_fail {result['flags']}, expected {expected_flags}")
    if result["done"] is not None and result["done"] > DONE_LIMIT:
        misses.append(f"mbist_done after {result['done']} cycles, limit {DONE_LIMIT}")
    if reference is not None:
        if result["done"] != reference["done"]:
            misses.append(f"mbist_done after {result['done']} cycles, {reference['done']} in the RTL")
        for engine, cycles in reference["engines"].items():
            if result["engines"].get(engine) != cycles:
                misses.append(f"{engine} done after {result['engines'].get(engine)} cycles, {cycles} in the RTL")
    if sorted(result["engines"]) != sorted(ENGINES[level]):
        misses.append(f"engines {sorted(result['engines'])}, expected {ENGINES[level]}")
    for engine, cycles in result["engines"].items():
        if cycles < 0:
            misses.append(f"{engine} never done")
    for error in result["model_errors"]:
        misses.append(error)
    planted = sorted(result["planted"])
    if planted != sorted(expected_planted):
        misses.append(f"faults planted {planted or 'nowhere'}, expected {expected_planted or 'none'}")
    return misses


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def print_table(rows, columns):
    widths = [max(len(title), *(len(str(row[key])) for row in rows)) for key, title in columns]
    lines = ["  ".join(title.ljust(width) for (_, title), width in zip(columns, widths))]
    for row in rows:
        lines.append("  ".join(str(row[key]).ljust(width) for (key, _), width in zip(columns, widths)))
    return "\n".join(line.rstrip() for line in lines)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Runs the memory BIST on the routed lane and top netlists.")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--faults", required=True, help="table of planted faults")
    parser.add_argument("--simulator", required=True, help="command that takes a file list, a top and a seed")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    work = out / "work"
    logs = out / "logs"
    for folder in (work, logs):
        folder.mkdir(parents=True, exist_ok=True)
    for stale in ("runs.csv", "macros.csv", "run.json", "results.txt"):
        (out / stale).unlink(missing_ok=True)

    started = time.time()
    try:
        # Inputs
        faults = read_faults(arguments.faults)
        shapes = macro_shapes()
        inputs = {}
        for level, netlist in (("lane", arguments.lane_netlist), ("top", arguments.top_netlist)):
            if not Path(netlist).is_file():
                raise CheckError(f"the {level} netlist {netlist} is missing")
            inputs[level] = fingerprint(netlist)

        # Netlists without physical cells
        models = cell_models(work)
        strip_physical(arguments.lane_netlist, work / "lane.v")
        strip_physical(arguments.top_netlist, work / "top.v")
        lane = read_netlist(work / "lane.v")
        top = read_netlist(work / "top.v")
        for netlist, module in ((lane, "vac_lane"), (top, "vac_top")):
            if netlist["module"] != module:
                raise CheckError(f"{netlist['path']}: module {netlist['module']}, expected {module}")
        inputs["lane"]["cells"] = len(lane["instances"])
        inputs["top"]["cells"] = len(top["instances"])

        # Fault targets
        paths = {level: macro_paths(level, lane, top, shapes) for level in FLAGS}
        for fault in faults:
            hits = [path for path in paths[fault["level"]] if matches(fault["macro"], path)]
            if len(hits) != 1:
                raise CheckError(f"{fault['level']} fault {fault['macro']} matches {len(hits)} macros: {hits}")
            fault["instance"] = hits[0]
            fault["cell"] = paths[fault["level"]][hits[0]]
            depth, bits = shapes[fault["cell"]]
            if fault["word"] >= depth or fault["bit"] >= bits:
                raise CheckError(f"{fault['macro']}: word {fault['word']} bit {fault['bit']} "
                                 f"outside {fault['cell']} ({depth} x {bits})")
            fault["engine"] = engine_of(fault["level"], fault["macro"])
            if fault["engine"] not in ENGINES[fault["level"]]:
                raise CheckError(f"{fault['macro']}: no engine {fault['engine']} at the {fault['level']} level")

        # File lists
        design_files = {}
        for level, path in DESIGN_FILES.items():
            try:
                design_files[level] = [ROOT / name for name in json.loads(read_text(path))["files"]]
            except (ValueError, KeyError) as error:
                raise CheckError(f"{path}: {error}")
        lists = {
            ("rtl", "lane"): file_list(work, "rtl", "lane", design_files["lane"], None),
            ("rtl", "top"): file_list(work, "rtl", "top", design_files["top"], probe_module(work, "rtl", top)),
            ("gate", "lane"): file_list(work, "gate", "lane", [models, work / "lane.v"], None),
            ("gate", "top"): file_list(work, "gate", "top", [models, work / "lane.v", work / "top.v"],
                                       probe_module(work, "gate", top)),
        }
    except CheckError as error:
        print(f"bist_gate: ERROR {error}")
        return 2

    # Clean runs, RTL first as the cycle reference, then one fault a run
    runs = []
    for level in FLAGS:
        runs.append({"name": f"rtl_{level}_clean", "view": "rtl", "level": level, "fault": None})
        runs.append({"name": f"gate_{level}_clean", "view": "gate", "level": level, "fault": None})
    for fault in faults:
        name = f"gate_{fault['level']}_{loose(fault['macro']).replace('.', '_')}"
        runs.append({"name": name, "view": "gate", "level": fault["level"], "fault": fault})

    references = {}
    run_rows = []
    failed = 0
    try:
        for run in runs:
            level, fault = run["level"], run["fault"]
            plusargs = []
            expected = ["0"] * FLAGS[level]
            planted = []
            if fault:
                plusargs.append(f"+sram_fault={fault['macro']}:{fault['word']}:{fault['bit']}:{fault['value']}")
                expected[FLAGS[level] - 1 - fault["flag"]] = "1"
                planted = [(loose(f"{BENCH_TOP}.{fault['instance']}"), fault["word"], fault["bit"], fault["value"])]
            log = logs / f"{run['name']}.log"
            result = simulate(arguments.simulator, lists[(run["view"], level)], run["view"], level, plusargs,
                              log, arguments.timeout)
            reference = references.get(level) if run["view"] == "gate" else None
            if run["view"] == "gate" and reference is None:
                misses = ["no RTL reference"]
            else:
                misses = judge(level, result, reference, "".join(expected), planted)
            if run["view"] == "rtl" and not misses:
                references[level] = result
            run["result"] = result
            run["misses"] = misses
            failed += bool(misses)
            run_rows.append({
                "run": run["name"], "view": run["view"], "level": level,
                "fault": plusargs[0].partition("=")[2] if plusargs else "none",
                "expected": "".join(expected), "flags": result["flags"] or "none",
                "done_cycles": result["done"] if result["done"] is not None else "none",
                "verdict": "FAIL" if misses else "PASS", "log": str(log),
            })
            for miss in misses:
                print(f"FAIL {run['name']}: {miss} (log {log})")
    except CheckError as error:
        print(f"bist_gate: ERROR {error}")
        return 2

    # Per macro
    by_name = {run["name"]: run for run in runs}
    macro_rows = []
    for fault in faults:
        level = fault["level"]
        clean = by_name[f"gate_{level}_clean"]
        faulty = next(run for run in runs if run["fault"] is fault)
        flags = faulty["result"]["flags"] or ""
        flag_seen = flags[FLAGS[level] - 1 - fault["flag"]] if len(flags) == FLAGS[level] else "none"
        others = [index for index in range(FLAGS[level])
                  if index != fault["flag"] and len(flags) == FLAGS[level] and flags[FLAGS[level] - 1 - index] != "0"]
        cycles = clean["result"]["engines"].get(fault["engine"])
        macro_rows.append({
            "level": level, "macro": fault["macro"], "instance": fault["instance"].removeprefix("dut."),
            "cell": fault["cell"], "engine": fault["engine"], "algorithm": ALGORITHM,
            "engine_cycles": cycles if cycles is not None else "none",
            "done_cycles": clean["result"]["done"] if clean["result"]["done"] is not None else "none",
            "clean": "PASS" if not clean["misses"] else "FAIL",
            "word": fault["word"], "bit": fault["bit"], "value": fault["value"], "flag": fault["flag"],
            "flag_seen": flag_seen, "other_flags": " ".join(map(str, others)) or "none",
            "fault_run": "PASS" if not faulty["misses"] else "FAIL",
        })

    out.mkdir(parents=True, exist_ok=True)
    write_csv(out / "runs.csv", run_rows)
    write_csv(out / "macros.csv", macro_rows)
    summary = {
        "commit": commit(),
        "finished": time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime()),
        "seconds": round(time.time() - started, 1),
        "netlists": inputs,
        "faults": str(Path(arguments.faults)),
        "simulator": arguments.simulator,
        "seed": SEED,
        "done_limit": DONE_LIMIT,
        "passed": len(runs) - failed,
        "failed": failed,
    }
    (out / "run.json").write_text(json.dumps(summary, indent=2) + "\n")

    table = print_table(macro_rows, [
        ("level", "level"), ("macro", "macro"), ("engine", "engine"), ("engine_cycles", "cycles"),
        ("clean", "clean"), ("word", "word"), ("bit", "bit"), ("value", "value"), ("flag", "flag"),
        ("flag_seen", "seen"), ("other_flags", "others"), ("fault_run", "fault run")])
    runs_table = print_table(run_rows, [
        ("run", "run"), ("expected", "expected"), ("flags", "mbist_fail"), ("done_cycles", "done"),
        ("verdict", "verdict")])
    report = f"{table}\n\n{runs_table}\n"
    (out / "results.txt").write_text(report)
    print(report)
    print(f"{len(runs) - failed} passed, {failed} failed")
    print(f"bist_gate: {'FAIL' if failed else 'PASS'} ({len(runs)} runs in {summary['seconds']} s, results {out})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
