#!/usr/bin/env python3
import argparse
import re
import sys

HORIZONTAL = re.compile(r"^(\s+(?:\+ ROUTED|NEW) \S+ (?:TAPER )?)\( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)(.*)$")


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Copy a DEF with the first horizontal segment of one net moved up by one track.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--track-um", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args(arguments)

    with open(options.def_path) as stream:
        lines = stream.readlines()
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        print(f"eco-nets-bad: FAIL {options.def_path} has no units")
        return 1
    step = round(options.track_um * units)

    inside = False
    in_net = False
    moved = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            in_net = line.split()[1].replace("\\", "") == options.net
        match = HORIZONTAL.match(line.rstrip("\n")) if in_net else None
        if match:
            prefix, x, y, x_end, rest = match.groups()
            lines[index] = f"{prefix}( {x} {int(y) + step} ) ( {x_end} * ){rest}\n"
            moved = (line.strip(), lines[index].strip())
            break
    if moved is None:
        print(f"eco-nets-bad: FAIL no horizontal segment of {options.net} in {options.def_path}")
        return 1

    with open(options.out, "w") as stream:
        stream.writelines(lines)
    print(f"eco-nets-bad: {options.net}: '{moved[0]}' moved to '{moved[1]}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
