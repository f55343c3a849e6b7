#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# copy_design.py  Design description of a patched copy of the sources
# ---------------------------------------------------------------------------

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Point a design description at a copy of the sources.")
    parser.add_argument("design", help="the copy's design.json, with paths from the copy's root")
    parser.add_argument("--root", required=True, help="the copy's root, from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    root = arguments.root.rstrip("/")

    def moved(path):
        copied = f"{root}/{path}"
        if not os.path.exists(copied):
            raise SystemExit(f"error: {copied} is missing from the copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # Benches run from the project's root and read tests/cases/vectors unless told otherwise
    vectors = [path for path in bench["data"] if path.endswith("tests/cases/vectors")]
    if len(vectors) != 1:
        raise SystemExit("error: the bench's data names no single vector folder")
    bench["plusargs"] = [f"{plusargs} +vectors={vectors[0]}" for plusargs in bench["plusargs"]]

    design["model"] = moved(design["model"])
    for macro in design["macros"]:
        macro["model"] = moved(macro["model"])

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
