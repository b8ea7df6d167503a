#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py    Design description of the patched ECO sources
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def relocate(path, source_dir):
    # Sources under rtl/ and tb/ come from the patched copy, the rest
    # (test cases, model, specification) from the project itself.
    if path.startswith("rtl/") or path.startswith("tb/"):
        return os.path.join(source_dir, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="patched design.json")
    parser.add_argument("source_dir", help="folder holding the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [relocate(path, args.source_dir) for path in design["files"]]
    design["inc"] = [relocate(path, args.source_dir) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [relocate(path, args.source_dir) for path in bench["files"]]
    bench["inc"] = [relocate(path, args.source_dir) for path in bench["inc"]]

    for path in design["files"] + bench["files"]:
        if not os.path.isfile(path):
            sys.exit(f"eco_design.py: {path} is missing from the patched sources")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
