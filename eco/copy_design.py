#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the design description of the patched copy.")
    parser.add_argument("design", help="design description of the frozen release")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    options = parser.parse_args(arguments)
    copy = options.copy.rstrip("/")
    with open(options.design) as stream:
        design = json.load(stream)

    # Sign-off reads every path from the project's root, so each one that
    # the copy holds is moved into it. The flow's settings and constraints
    # are not copied and keep their paths.
    missing = []

    def moved(path):
        target = os.path.join(copy, path)
        if not os.path.exists(target):
            missing.append(target)
        return target

    bench = design["bench"]
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    if missing:
        print("copy_design: the copy lacks " + ", ".join(missing), file=sys.stderr)
        return 1

    # The bench reads its cases from tests/cases unless +cases names another folder.
    if any("+cases=" in plusargs for plusargs in bench["plusargs"]):
        print("copy_design: a run already names its cases", file=sys.stderr)
        return 1
    cases = os.path.join(copy, "tests", "cases")
    if cases not in bench["data"]:
        print(f"copy_design: {cases} is not among the bench's data", file=sys.stderr)
        return 1
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
