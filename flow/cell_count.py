#!/usr/bin/env python3

import re
import sys

# Buffers, inverters used as buffers, ties, fill and antenna cells serve the
# layout, not the function, so the logic count leaves them aside.
NOT_LOGIC = re.compile(r"sg13g2_(buf|dlygate|tiehi|tielo|fill|decap|antenna)")


def main(path):
    total = 0
    logic = 0
    registers = 0
    macros = 0
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                continue
            count, name = int(fields[0]), fields[2]
            if not name.startswith(("sg13g2_", "RM_IHPSG13")):
                continue
            if name.startswith("RM_IHPSG13"):
                macros += count
                continue
            total += count
            if not NOT_LOGIC.match(name):
                logic += count
            if re.match(r"sg13g2_s?df", name):
                registers += count
    if not total:
        print(f"cell_count: no cells found in {path}", file=sys.stderr)
        return 1
    print(f"logic cells     {logic:8d}   (buffers and ties aside)")
    print(f"all cells       {total:8d}")
    print(f"registers       {registers:8d}")
    print(f"macros          {macros:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
