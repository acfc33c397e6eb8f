#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one macro moved, as a bad input of the floorplan check.")
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--macro", required=True, help="instance name, without escapes")
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = open(options.source).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"move macro: no units in {options.source}")
    dbu = int(units.group(1))
    pattern = re.compile(r"^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \).*)$")
    lines, count = text.split("\n"), 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match and match.group(2).replace("\\", "") == options.macro:
            x = int(match.group(3)) + round(options.dx * dbu)
            y = int(match.group(4)) + round(options.dy * dbu)
            lines[index] = f"{match.group(1)}{x} {y}{match.group(5)}"
            count += 1
    if count != 1:
        sys.exit(f"move macro: {count} components named {options.macro} in {options.source}")

    open(options.out, "w").write("\n".join(lines))
    print(f"move macro: {options.macro} moved by ({options.dx}, {options.dy}) um into {options.out}")


if __name__ == "__main__":
    main()
