#!/usr/bin/env python3
# =============================================================================
# eco_design.py : design file of a patched source copy
# =============================================================================
"""Print a design file whose paths into copied folders lead into the copy.

Usage: eco_design.py DESIGN_JSON COPY FOLDER...

Every string that starts with one of the copied folders or files (optionally
behind an opening quote, as in a Verilog define) is moved under COPY. A
folder that is named but absent from the copy stops the script.
"""

import json
import os
import sys


def moved(value, copy, folders):
    quote = '"' if value.startswith('"') else ""
    bare = value[len(quote):]
    for folder in folders:
        if bare == folder or bare.startswith(folder + "/"):
            return quote + os.path.join(copy, bare)
    return value


def walk(node, copy, folders):
    if isinstance(node, dict):
        return {key: walk(value, copy, folders) for key, value in node.items()}
    if isinstance(node, list):
        return [walk(value, copy, folders) for value in node]
    if isinstance(node, str):
        return moved(node, copy, folders)
    return node


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    design_path, copy, folders = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3:]
    for folder in folders:
        if not os.path.exists(os.path.join(copy, folder)):
            sys.exit(f"eco_design: {folder} is not in {copy}")
    with open(design_path) as handle:
        design = json.load(handle)
    json.dump(walk(design, copy, folders), sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
