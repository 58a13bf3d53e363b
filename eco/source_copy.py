#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the design description of a patched copy, "
                                     "with its paths and cases counted from the repository's root")
    parser.add_argument("--copy", required=True, help="the patched copy's folder, from the root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = os.path.join(args.copy, "design.json")
    try:
        design = json.load(open(source))
    except (OSError, ValueError) as error:
        sys.exit(f"source copy: FAIL cannot read {source}: {error}")

    # Point every file and the cases at the copy
    def moved(path):
        moved_path = os.path.join(args.copy, path)
        if not os.path.exists(moved_path):
            sys.exit(f"source copy: FAIL {moved_path} is missing")
        return moved_path
    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # Point the copy's bench at the copy's cases by default, so that its runs
    # keep the names that the limits give (the workload is +case=workload)
    cases = moved("tests/cases")
    for path in bench["files"]:
        text = open(path).read()
        found = text.count('"tests/cases"')
        if found != 2:
            sys.exit(f"source copy: FAIL {path} names the default case folder {found} times, not twice")
        with open(path, "w") as out:
            out.write(text.replace('"tests/cases"', f'"{cases}"'))

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"source copy: {len(design['files'])} sources and {len(bench['plusargs'])} bench runs of {args.copy}, "
          f"cases in {cases}")


if __name__ == "__main__":
    main()
