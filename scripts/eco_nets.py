#!/usr/bin/env python3
import argparse
import re
import sys


def read_nets(path):
    """Each net of a DEF's NETS section: (connections, wiring) as text."""
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            if name is None:
                raise ValueError(f"{path}: a line outside any net: {text[:60]}")
            lines.append(text)
            if text.endswith(";"):
                whole = " ".join(lines)
                start = whole.find(" + ")
                connections = whole if start < 0 else whole[:start]
                wiring = "" if start < 0 else whole[start:]
                nets[name] = (connections, wiring)
                name = None
    if not inside:
        raise ValueError(f"{path}: no NETS section")
    return nets


def read_touched(path):
    touched = set()
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^rerouted net (\S+):", line)
            if match:
                touched.add(match.group(1).replace("\\", ""))
    if not touched:
        raise ValueError(f"{path}: no rerouted net")
    return touched


def main(arguments=None):
    parser = argparse.ArgumentParser(description="List the nets that an ECO rerouted, against the base's DEF.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True, help="the ECO script's report of the nets whose pins it changed")
    options = parser.parse_args(arguments)
    try:
        base = read_nets(options.base)
        eco = read_nets(options.eco)
        touched = read_touched(options.report)
    except (OSError, ValueError) as error:
        print(f"eco-nets: FAIL {error}")
        return 1

    rows = []
    for name in sorted(set(base) | set(eco)):
        if name not in base:
            rows.append((name, "new net"))
        elif name not in eco:
            rows.append((name, "removed net"))
        elif base[name][0] != eco[name][0]:
            rows.append((name, "pins changed"))
        elif base[name][1] != eco[name][1]:
            rows.append((name, "wiring only"))
    print(f"{'net':48} change                 in the ECO's report")
    for name, change in rows:
        print(f"{name:48} {change:22} {'yes' if name.replace(chr(92), '') in touched else 'no'}")
    listed = {name.replace("\\", "") for name, _ in rows}
    print(f"nets changed {len(rows)}, of which in the ECO's report {len(listed & touched)}, "
          f"wiring only {sum(1 for _, change in rows if change == 'wiring only')}; "
          f"in the report and unchanged {len(touched - listed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
