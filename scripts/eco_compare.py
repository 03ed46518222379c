#!/usr/bin/env python3
# =============================================================================
# eco_compare.py : check a metal-only change against its base DEF
# =============================================================================
import argparse
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
PATH_WORDS = {"RECT", "MASK", "VIRTUAL", "TAPER", "STYLE", "(", ")", "*"}


def read_def(path):
    header = []
    sections = {name: {} for name in SECTIONS}
    section = None
    entry = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                else:
                    header.append(" ".join(words))
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if words[0] == "-":
                if words[1] in sections[section]:
                    sys.exit(f"{path}: {words[1]} appears twice in {section}")
                entry = sections[section][words[1]] = []
            elif entry is None:
                sys.exit(f"{path}: unparsed line in {section}: {line.strip()}")
            entry.extend(words)
    if section is not None:
        sys.exit(f"{path}: {section} has no end")
    return header, sections


def read_lef_vias(path):
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["VIA"]:
                name = words[1]
                vias[name] = set()
            elif words[:1] == ["END"] and name and words[1:] == [name]:
                name = None
            elif name and words[:1] == ["LAYER"]:
                vias[name].add(words[1])
    return vias


def def_vias(entries):
    vias = {}
    for name, words in entries.items():
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word == "RECT":
                layers.add(words[index + 1])
        vias[name] = layers
    return vias


def net_parts(words):
    """Pins, other attributes and the set of routing elements of a net."""
    text = " ".join(words[2:]).rstrip(";").strip()
    head, _, routing = (re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1) + ["", ""])[:3]
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
    attributes = " ".join(head.split("+")[1:])
    elements = frozenset(" ".join(part.split()) for part in routing.split(" NEW ") if part.strip())
    return pins, attributes, elements


def element_layers(element, vias):
    words = element.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in PATH_WORDS or re.fullmatch(r"-?\d+", word):
            continue
        if word not in vias:
            raise ValueError(f"unknown word {word} in routing element: {element}")
        layers |= vias[word]
    return layers


def main():
    parser = argparse.ArgumentParser(description="Check a metal-only change against its base DEF.")
    parser.add_argument("base", help="DEF of the base design")
    parser.add_argument("changed", help="DEF of the changed design")
    parser.add_argument("--nets", required=True, help="changed nets, one name first on each line")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the via definitions")
    args = parser.parse_args()

    with open(args.nets) as handle:
        allowed = {line.split()[0] for line in handle if line.strip()}
    base_header, base = read_def(args.base)
    new_header, new = read_def(args.changed)
    vias = {}
    for lef in args.lef:
        vias.update(read_lef_vias(lef))
    vias.update(def_vias(base["VIAS"]))
    vias.update(def_vias(new["VIAS"]))

    faults = []
    if base_header != new_header:
        line = next((b, n) for b, n in zip(base_header + [""], new_header + [""]) if b != n)
        faults.append(f"header differs: '{line[0]}' against '{line[1]}'")

    # Cells, pins, supplies and via definitions
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS"):
        old, now = base[section], new[section]
        changed = [name for name in old if old[name] != now.get(name)]
        added = [name for name in now if name not in old and section != "VIAS"]
        for name in changed + added:
            faults.append(f"{section.lower()}: {name} moved, changed, added or removed")
        print(f"{section.lower():<14} {len(old):>7} compared, {len(changed) + len(added)} differ")

    # Nets
    rerouted = []
    removed = set()
    added = set()
    outside = 0
    for name in sorted(set(base["NETS"]) | set(new["NETS"])):
        old = net_parts(base["NETS"][name]) if name in base["NETS"] else ([], "", frozenset())
        now = net_parts(new["NETS"][name]) if name in new["NETS"] else ([], "", frozenset())
        if old == now:
            continue
        if name not in allowed:
            outside += 1
            faults.append(f"nets: {name} outside the changed set differs")
            continue
        if old[2] != now[2]:
            rerouted.append(name)
            for element in old[2] - now[2]:
                removed |= element_layers(element, vias)
            for element in now[2] - old[2]:
                added |= element_layers(element, vias)
    print(f"{'nets':<14} {len(base['NETS']):>7} compared, {outside} differ outside the changed set")
    print(f"{'nets rewired':<14} {len(rerouted):>7} {' '.join(rerouted)}")
    order = lambda layer: (int(re.sub(r"\D", "", layer) or 99), layer[0] == "V")
    print(f"{'layers changed':<14} {' '.join(sorted(removed | added, key=order))}")
    print(f"{'  wires removed':<14} {' '.join(sorted(removed, key=order))}")
    print(f"{'  wires added':<14} {' '.join(sorted(added, key=order))}")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print("result", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
