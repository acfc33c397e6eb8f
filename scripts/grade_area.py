#!/usr/bin/env python3
import argparse
import re
import sys

FIELDS = {"standard cells": "cells", "scan swap adds": "scan"}


def read_area(path):
    """Synthesized standard-cell area at the scan twins' area, from a floorplan report."""
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^(standard cells|scan swap adds)\s+([\d.]+) um2$", line.rstrip("\n"))
            if match:
                found[FIELDS[match.group(1)]] = float(match.group(2))
    missing = [name for name in FIELDS if FIELDS[name] not in found]
    if missing:
        raise ValueError(f"{path}: no line for {', '.join(missing)}")
    return found["cells"] + found["scan"], found


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Hold a grade's synthesized cell area to the reference grade's.")
    parser.add_argument("--reference", required=True, help="floorplan report of the reference grade")
    parser.add_argument("--grade", required=True, help="floorplan report of the grade under test")
    parser.add_argument("--max-growth-pct", type=float, required=True)
    options = parser.parse_args(arguments)
    try:
        reference, reference_parts = read_area(options.reference)
        grade, grade_parts = read_area(options.grade)
    except (OSError, ValueError) as error:
        print(f"grade-area: FAIL {error}")
        return 1

    growth = 100.0 * (grade / reference - 1.0)
    print(f"{'':28} {'reference':>12} {'grade':>12}")
    print(f"{'standard cells, um2':28} {reference_parts['cells']:12.1f} {grade_parts['cells']:12.1f}")
    print(f"{'scan swap adds, um2':28} {reference_parts['scan']:12.1f} {grade_parts['scan']:12.1f}")
    print(f"{'cell area with scan, um2':28} {reference:12.1f} {grade:12.1f}")
    print(f"growth {growth:+.2f} % against at most +{options.max_growth_pct:.1f} %")
    if growth > options.max_growth_pct:
        print("grade-area: FAIL the grade's synthesized cell area grows beyond the budget")
        return 1
    print("grade-area: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
