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


def read_clock_nets(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "net" not in header:
            raise ValueError(f"{path}: no net column")
        column = header.index("net")
        names = {line.rstrip("\n").split("\t")[column] for line in stream if line.strip()}
    if not names:
        raise ValueError(f"{path}: no clock net")
    return names


def main(arguments=None):
    parser = argparse.ArgumentParser(description="List the nets that an ECO rerouted, against the base's DEF.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True, help="the ECO script's report of the nets whose pins it changed")
    parser.add_argument("--clock-nets", required=True, help="the base's clock nets, one a row under the column net")
    parser.add_argument("--judge-clocks", action="store_true", help="fail when a clock net's pins or wiring changed")
    options = parser.parse_args(arguments)
    try:
        base = read_nets(options.base)
        eco = read_nets(options.eco)
        touched = read_touched(options.report)
        clock_nets = read_clock_nets(options.clock_nets)
    except (OSError, ValueError) as error:
        print(f"eco-nets: FAIL {error}")
        return 1
    base_names = {name.replace("\\", ""): name for name in base}
    eco_names = {name.replace("\\", ""): name for name in eco}
    missing = sorted(name for name in clock_nets if name not in base_names or name not in eco_names)
    if missing:
        print(f"eco-nets: FAIL {len(missing)} clock nets are missing from a DEF, first {missing[0]}")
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
    print(f"{'net':48} change                 in the ECO's report  clock")
    for name, change in rows:
        plain = name.replace("\\", "")
        print(f"{name:48} {change:22} {'yes' if plain in touched else 'no':20} {'yes' if plain in clock_nets else 'no'}")
    listed = {name.replace("\\", "") for name, _ in rows}
    clocks_changed = [(name, change) for name, change in rows if name.replace("\\", "") in clock_nets]
    if options.judge_clocks:
        for name, change in clocks_changed:
            print(f"eco-nets: FAIL clock net {name} changed ({change})")
    print(f"nets changed {len(rows)}, of which in the ECO's report {len(listed & touched)}, "
          f"wiring only {sum(1 for _, change in rows if change == 'wiring only')}; "
          f"in the report and unchanged {len(touched - listed)}; "
          f"clock nets changed {len(clocks_changed)} of {len(clock_nets)}"
          f"{', judged: FAIL' if options.judge_clocks and clocks_changed else ''}")
    return 1 if options.judge_clocks and clocks_changed else 0


if __name__ == "__main__":
    sys.exit(main())
