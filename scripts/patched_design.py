#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# patched_design.py : design description of a patched source copy
# ------------------------------------------------------------------------------

import json
import sys

# Every listed path under rtl/ or tb/ moves into the copy. Models, data,
# the specification and the macros stay where they are.
MOVED = ("rtl/", "tb/")


def move(path, copy):
    if path == "tb" or path.startswith(MOVED):
        return f"{copy}/{path}"
    return path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: patched_design.py DESIGN_JSON COPY_DIR")
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    design["files"] = [move(path, copy) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc"):
        bench[key] = [move(path, copy) for path in bench[key]]

    moved = sum(path.startswith(copy) for path in design["files"] + bench["files"])
    if moved == 0:
        sys.exit("patched_design.py: no rtl/ or tb/ path in " + source)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
