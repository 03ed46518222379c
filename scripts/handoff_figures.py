#!/usr/bin/env python3
# ==============================================================================
# handoff_figures.py : boundary figures of a timing model against port budgets
# ==============================================================================

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

# Port groups of the top by port name, bits of a bus included
INPUT_GROUPS = [
    ("in_data", ["in_data"]),
    ("in_valid, in_keep, in_sid, in_cfg", ["in_valid", "in_keep", "in_sid", "in_cfg"]),
    ("out_ready", ["out_ready"]),
    ("rst_n", ["rst_n"]),
    ("scan_in", ["scan_in"]),
    ("mbist_start", ["mbist_start"]),
    ("test_mode, scan_en, mbist_mode", ["test_mode", "scan_en", "mbist_mode"]),
]
OUTPUT_GROUPS = [
    ("out_data", ["out_data"]),
    ("out_valid", ["out_valid"]),
    ("in_ready", ["in_ready"]),
    ("scan_out", ["scan_out"]),
    ("mbist_done, mbist_fail", ["mbist_done", "mbist_fail"]),
]
# The streams, out_ready and rst_n carry the functional budgets. The test
# ports are listed without them.
BUDGETED = {"in_data", "in_valid, in_keep, in_sid, in_cfg", "out_ready", "rst_n",
            "out_data", "out_valid", "in_ready"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


class FigureError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    words = tokens(text)
    position = 0

    def statement():
        nonlocal position
        name = words[position]
        position += 1
        if words[position] == ":":
            value = words[position + 1]
            position += 2
            if position < len(words) and words[position] == ";":
                position += 1
            return name, unquote(value), None
        if words[position] != "(":
            raise FigureError(f"unexpected '{words[position]}' after {name}")
        position += 1
        arguments = []
        while words[position] != ")":
            if words[position] != ",":
                arguments.append(unquote(words[position]))
            position += 1
        position += 1
        if position < len(words) and words[position] == "{":
            position += 1
            group = Group(name, arguments)
            while words[position] != "}":
                key, value, child = statement()
                if child is not None:
                    group.groups.append(child)
                else:
                    group.attributes[key] = value
            position += 1
            return name, None, group
        if position < len(words) and words[position] == ";":
            position += 1
        return name, arguments, None

    try:
        _, _, library = statement()
    except IndexError:
        raise FigureError("the file ends inside a group")
    if library is None or library.kind != "library":
        raise FigureError("no library group")
    return library


def numbers(argument):
    return [float(value) for value in argument.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.indices = [template.get("index_1", []), template.get("index_2", [])]
        self.values = []
        for key, value in group.attributes.items():
            if key in ("index_1", "index_2"):
                self.indices[int(key[-1]) - 1] = numbers(value[0])
            elif key == "values":
                self.values = [numbers(row) for row in value]
        if not self.values:
            raise FigureError(f"table {group.kind} without values")

    def at(self, conditions):
        rows = self.values
        if len(rows) == 1 and len(rows[0]) == 1:
            return rows[0][0]
        first = conditions[self.variables[0]]
        if len(rows) == 1:
            return interpolate(self.indices[0], rows[0], first)
        column = [interpolate(self.indices[1], row, conditions[self.variables[1]]) for row in rows]
        return interpolate(self.indices[0], column, first)


def interpolate(index, values, point):
    # Linear between the two nearest points, and beyond the ends along the
    # last segment, as a timer does.
    if len(index) < 2:
        return values[0]
    upper = min(max(bisect_left(index, point), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def read_model(path, cell_name):
    library = parse(Path(path).read_text())
    templates = {}
    for group in library.find("lu_table_template"):
        entry = {key: value for key, value in group.attributes.items()}
        for key, value in list(entry.items()):
            if key.startswith("index_"):
                entry[key] = numbers(value[0])
        templates[group.arguments[0]] = entry
    cells = [cell for cell in library.find("cell") if cell.arguments == [cell_name]]
    if not cells:
        raise FigureError(f"{path}: no cell {cell_name}")
    return cells[0], templates


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def pins(cell):
    # The bits of a bus stand inside its bus group.
    return cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]


def pin_arcs(cell, templates, conditions):
    arcs = {}
    for pin in pins(cell):
        name = pin.arguments[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            for table in timing.groups:
                if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                value = Table(table, templates).at(conditions)
                arcs.setdefault((name, kind, early), []).append(value)
    return arcs


def clock_tree(cell, templates, conditions):
    found = {}
    for pin in cell.find("pin"):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [Table(table, templates).at(conditions) for table in timing.groups
                          if table.kind in ("cell_rise", "cell_fall")]
                found[kind] = (min if kind.startswith("min") else max)(values)
    return found.get("min_clock_tree_path"), found.get("max_clock_tree_path")


def members(arcs, ports, kind, early=None):
    values = []
    for (name, arc_kind, arc_early), found in arcs.items():
        if arc_kind == kind and (early is None or arc_early == early) and \
                name.split("[")[0] in ports:
            values.extend(found)
    return values


def figure(value):
    return "none" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description="Prints the boundary figures of a block's timing models.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--model", action="append", required=True, metavar="CORNER=LIB")
    parser.add_argument("--views-log", action="append", required=True, metavar="CORNER=LOG",
                        help="log of the session that wrote the model, with the mean clock arrival")
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--input-budget", type=float, required=True, help="latest input delay, ps")
    parser.add_argument("--output-budget", type=float, required=True, help="latest output delay, ps")
    parser.add_argument("--slew", type=float, default=20.0, help="clock and input transition, ps")
    parser.add_argument("--load", type=float, default=10.0, help="output load, fF")
    arguments = parser.parse_args()

    conditions = {"related_pin_transition": arguments.slew, "constrained_pin_transition": arguments.slew,
                  "input_net_transition": arguments.slew, "total_output_net_capacitance": arguments.load}
    logs = dict(entry.split("=", 1) for entry in arguments.views_log)
    corners = []
    inputs, outputs, clocks, margins = {}, {}, {}, {}
    try:
        for entry in arguments.model:
            corner, path = entry.split("=", 1)
            corners.append(corner)
            if corner not in logs:
                raise FigureError(f"no views log for {corner}")
            found = re.search(rf"^HANDOFF clock_arrival {corner} (\S+)$", Path(logs[corner]).read_text(), re.M)
            if not found:
                raise FigureError(f"{logs[corner]}: no mean clock arrival for {corner}")
            arrival = float(found.group(1))
            cell, templates = read_model(path, arguments.cell)
            arcs = pin_arcs(cell, templates, conditions)
            if not arcs:
                raise FigureError(f"{path}: {arguments.cell} has no timing arcs")
            tree = clock_tree(cell, templates, conditions)
            clocks[corner] = (arrival, *tree)

            worst = {"setup": None, "hold": None, "late": None, "early": None}

            def keep(key, value):
                worst[key] = value if worst[key] is None else min(worst[key], value)

            for name, ports in INPUT_GROUPS:
                setup = members(arcs, ports, "setup_rising")
                hold = members(arcs, ports, "hold_rising")
                setup = max(setup) if setup else None
                hold = max(hold) if hold else None
                inputs[(name, corner)] = (setup, hold)
                if name in BUDGETED and setup is not None:
                    keep("setup", arguments.period - setup - arrival - arguments.input_budget)
                if name in BUDGETED and hold is not None:
                    keep("hold", arrival - hold)
            for name, ports in OUTPUT_GROUPS:
                late = members(arcs, ports, "rising_edge", early=False)
                early = members(arcs, ports, "rising_edge", early=True) or late
                late = max(late) if late else None
                early = min(early) if early else None
                outputs[(name, corner)] = (late, early)
                if name in BUDGETED and late is not None:
                    keep("late", arguments.period - arguments.output_budget - (late - arrival))
                if name in BUDGETED and early is not None:
                    keep("early", early - arrival)
            if None in worst.values():
                raise FigureError(f"{path}: a budgeted port group has no arc")
            margins[corner] = worst
    except (OSError, ValueError, KeyError, FigureError) as error:
        print(f"handoff_figures: ERROR {error}")
        return 1

    print(f"Figures of {arguments.cell} at {arguments.slew:g} ps transition on clk and the inputs and "
          f"{arguments.load:g} fF on the outputs, in ps.\n")
    print("Clock\n")
    print(table(["Corner", "Mean arrival at the registers", "Clock tree path, min", "Clock tree path, max"],
                [[corner, *(figure(value) for value in clocks[corner])] for corner in corners]))
    print("\nInputs, setup and hold at the clk pin\n")
    print(table(["Port group", *(f"Setup {corner}" for corner in corners), *(f"Hold {corner}" for corner in corners)],
                [[name, *(figure(inputs[(name, corner)][0]) for corner in corners),
                  *(figure(inputs[(name, corner)][1]) for corner in corners)] for name, _ in INPUT_GROUPS]))
    print("\nOutputs, delay from the clk pin\n")
    print(table(["Port group", *(f"Max {corner}" for corner in corners), *(f"Min {corner}" for corner in corners)],
                [[name, *(figure(outputs[(name, corner)][0]) for corner in corners),
                  *(figure(outputs[(name, corner)][1]) for corner in corners)] for name, _ in OUTPUT_GROUPS]))
    print(f"\nMargins against the budgets ({arguments.input_budget:g} ps in, {arguments.output_budget:g} ps out, "
          f"0 ps early), worst of the budgeted groups\n")
    print(table(["Corner", "Input late", "Input early", "Output late", "Output early"],
                [[corner, *(figure(margins[corner][key]) for key in ("setup", "hold", "late", "early"))]
                 for corner in corners]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
