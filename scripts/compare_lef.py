#!/usr/bin/env python3
# ==============================================================================
# compare_lef.py : differences between two LEF abstracts
# ==============================================================================

import argparse
import sys

HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "LIBRARY"}
IGNORED = {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "PROPERTY"}


def fail(message):
    print(f"compare_lef: FAIL {message}")
    sys.exit(2)


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------
def microns(text, where):
    try:
        return round(float(text) * 1000)
    except ValueError:
        fail(f"{where}: not a number: {text}")


def read_lef(path):
    """Each macro's size and, per pin and for the obstructions, direction, use and shapes by layer."""
    macros, name, pin, layer = {}, None, None, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        macro = macros.get(name)
        if key == "MACRO" and len(words) == 2 and macro is None:
            name = words[1]
            macros[name] = {"size": None, "pins": {}}
        elif key == "END":
            target = words[1] if len(words) == 2 else None
            if macro is None and target in ("UNITS", "LIBRARY"):
                continue
            if macro is not None and target is None and pin is not None:
                pin = None if pin == "OBS" else pin
            elif macro is not None and target is not None and target == pin:
                pin = None
            elif macro is not None and pin is None and target == name:
                name = None
            else:
                fail(f"{where}: unexpected END: {line.strip()}")
        elif key in HEADER and macro is None:
            continue
        elif macro is None:
            fail(f"{where}: unparsed line outside a macro: {line.strip()}")
        elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (microns(words[1], where), microns(words[3], where))
        elif key in IGNORED:
            continue
        elif (key, len(words)) in (("PIN", 2), ("OBS", 1)):
            pin = words[1] if key == "PIN" else "OBS"
            layer = None
            macro["pins"].setdefault(pin, {"direction": None, "use": None, "shapes": set()})
        elif pin is None:
            fail(f"{where}: unparsed line in a macro: {line.strip()}")
        elif key == "DIRECTION" and len(words) == 2:
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE" and len(words) == 2:
            macro["pins"][pin]["use"] = words[1]
        elif key == "PORT" and len(words) == 1:
            layer = None
        elif key == "LAYER" and len(words) == 2:
            layer = words[1]
        elif key in ("RECT", "POLYGON") and layer and len(words) >= 5:
            points = tuple(microns(word, where) for word in words[1:])
            macro["pins"][pin]["shapes"].add((layer, key, points))
        else:
            fail(f"{where}: unparsed line: {line.strip()}")
    if not macros:
        fail(f"{path}: no macro")
    for name, data in macros.items():
        if data["size"] is None:
            fail(f"{path}: macro {name} has no SIZE")
    return macros


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} " + " ".join(f"{point / 1000:g}" for point in points)


def compare(first, second, limit):
    lines = []
    for name in sorted(set(first) | set(second)):
        if name not in second or name not in first:
            lines.append(f"macro {name}: only in the {'first' if name in first else 'second'}")
            continue
        one, two = first[name], second[name]
        if one["size"] != two["size"]:
            lines.append(f"{name}: size {one['size'][0] / 1000:g} x {one['size'][1] / 1000:g}"
                         f" against {two['size'][0] / 1000:g} x {two['size'][1] / 1000:g}")
        for pin in sorted(set(one["pins"]) | set(two["pins"])):
            if pin not in two["pins"] or pin not in one["pins"]:
                lines.append(f"{name}/{pin}: only in the {'first' if pin in one['pins'] else 'second'}")
                continue
            a, b = one["pins"][pin], two["pins"][pin]
            for field in ("direction", "use"):
                if a[field] != b[field]:
                    lines.append(f"{name}/{pin}: {field} {a[field]} against {b[field]}")
            if {shape[0] for shape in a["shapes"]} != {shape[0] for shape in b["shapes"]}:
                lines.append(f"{name}/{pin}: layers {' '.join(sorted({s[0] for s in a['shapes']}))}"
                             f" against {' '.join(sorted({s[0] for s in b['shapes']}))}")
            for side, shapes in (("first", a["shapes"] - b["shapes"]), ("second", b["shapes"] - a["shapes"])):
                for shape in sorted(shapes)[:limit]:
                    lines.append(f"{name}/{pin}: shape only in the {side}: {shape_text(shape)}")
                if len(shapes) > limit:
                    lines.append(f"{name}/{pin}: {len(shapes) - limit} more shapes only in the {side}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--shapes", type=int, default=5, help="shapes to list per pin and side")
    args = parser.parse_args()

    first, second = read_lef(args.first), read_lef(args.second)
    lines = compare(first, second, args.shapes)
    for line in lines:
        print(line)
    pins = sum(len(macro["pins"]) for macro in first.values())
    if lines:
        print(f"compare_lef: FAIL {args.first} and {args.second}: {len(lines)} differences")
        sys.exit(1)
    print(f"compare_lef: PASS {args.first} and {args.second}: {len(first)} macros, {pins} pins and obstructions alike")


if __name__ == "__main__":
    main()
