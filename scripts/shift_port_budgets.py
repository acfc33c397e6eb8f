#!/usr/bin/env python3
"""Tabulate the port budgets that the block meets in scan shift, by port group.

The budgets are the shift constraints' input and output delays. The slack at
each corner moves them to the delays that the SoC may use: at most the maximum
budget plus the worst setup slack, and at least the minimum budget less the
worst hold slack. Each slack is the worse of the flat read-back's and the
sign-off's, because the read-back counts the budgets from one reference
register at every corner and the sign-off picks its own at each, so the
read-back alone can be optimistic. A group that the sign-off names nowhere, or
a corner without its table, is marked as read-back only. A missing read-back
file, an unparsed line, a port without a budget or with other budgets in the
sign-off, or a group without figures stops the script.
"""

import argparse
import csv
import os
import re
import sys

GROUPS = [
    ("pixels in", r"pix_in_"),
    ("state in", r"state_in_"),
    ("state out", r"state_out_"),
    ("register bus", r"axil_"),
    ("scan", r"scan_|test_mode"),
    ("resets", r"rst_"),
]

# Every slack row of the sign-off's table counts, recovery, removal and the
# output checks included.
SIGNOFF_CHECKS = {"max": "setup", "min": "hold"}


def fail(message):
    sys.exit(f"shift_port_budgets: {message}")


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    fail(f"port {port} is in no group")


def bus_ranges(ports):
    bits = {}
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            bits[port] = None
    names = []
    for name, indices in sorted(bits.items()):
        if indices is None:
            names.append(name)
            continue
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        names += [f"{name}[{low}]" if low == high else f"{name}[{low}:{high}]" for low, high in runs]
    return names


def read_budgets(path):
    budgets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not re.match(r"set_(input|output)_delay ", line):
                continue
            match = re.match(r"set_(input|output)_delay (-?[\d.]+) .*\[get_ports \{([^}]+)\}\]\s*$", line)
            if not match:
                fail(f"{path}:{number}: unparsed port delay")
            direction, value, port = match.group(1), float(match.group(2)), match.group(3)
            sides = [side for side in ("min", "max") if f" -{side} " in line] or ["min", "max"]
            for side in sides:
                budgets.setdefault(port, {})[side] = (direction, value)
    if not budgets:
        fail(f"{path} holds no port delays")
    return budgets


def read_slack(path):
    slack = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                slack[row["port"]] = (row["direction"], {check: None if row[f"{check}_ns"] == "-"
                                                         else float(row[f"{check}_ns"]) for check in ("setup", "hold")})
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unparsed row {row}")
    if not slack:
        fail(f"{path} holds no ports")
    return slack


def read_reference(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no reference register")
    try:
        return [(row["pin"], row["clock"], float(row["early_ns"]), float(row["late_ns"])) for row in rows]
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: unparsed row")


def read_signoff(path, directions):
    worst = {check: {} for check in SIGNOFF_CHECKS.values()}
    budgets, references, rows = {}, set(), 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")

            # Port budgets and their reference register
            if fields[0] == "sdc" and fields[1:2] in (["set_input_delay"], ["set_output_delay"]):
                ports = [field.removeprefix("ports:") for field in fields if field.startswith("ports:")]
                if len(fields) < 3 or not re.fullmatch(r"-?[\d.]+", fields[2]) or not ports:
                    fail(f"{path}:{number}: unparsed port delay")
                direction, value = "input" if fields[1] == "set_input_delay" else "output", float(fields[2])
                sides = [side for side in ("min", "max") if f"-{side}" in fields] or ["min", "max"]
                for port in ports:
                    for side in sides:
                        budgets.setdefault(port, {})[side] = (direction, value)
                if "-reference_pin" in fields[:-1]:
                    references.add(fields[fields.index("-reference_pin") + 1].removeprefix("pins:"))
                continue

            # Worst path to each endpoint
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in SIGNOFF_CHECKS or not re.fullmatch(r"-?[\d.]+", fields[4]):
                fail(f"{path}:{number}: unparsed slack row")
            check, slack, endpoint, startpoint = SIGNOFF_CHECKS[fields[1]], float(fields[4]), fields[5], fields[6]
            rows += 1
            for port, direction in ((endpoint, "output"), (startpoint, "input")):
                if directions.get(port) == direction:
                    worst[check][port] = min(worst[check].get(port, slack), slack)
    if not rows:
        fail(f"{path} holds no slack rows")
    return worst, budgets, references


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the shift mode's SDC of the hand-off views")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "PORTS", "REFERENCE", "SIGNOFF"),
                        help="port slack and reference arrivals of the flat read-back in mode shift, and the "
                             "sign-off's timing table of the same corner and mode, which may be missing")
    args = parser.parse_args()

    budgets = read_budgets(args.sdc)
    corners = [name for name, ports, reference, table in args.corner]
    slack = {name: read_slack(ports) for name, ports, reference, table in args.corner}
    ports = set(slack[corners[0]])
    if any(set(table) != ports for table in slack.values()):
        fail("the corners' port tables hold different ports")

    rows, untimed = {}, []
    for port in sorted(ports):
        direction = slack[corners[0]][port][0]
        figures = {corner: slack[corner][port][1] for corner in corners}
        if all(value is None for corner in corners for value in figures[corner].values()):
            untimed.append(port)
            continue
        if any(value is None for corner in corners for value in figures[corner].values()):
            fail(f"{port} is timed in setup or hold at only some corners")
        if port not in budgets or set(budgets[port]) != {"min", "max"}:
            fail(f"{port} has no minimum and maximum budget in {args.sdc}")
        if any(side_direction != direction for side_direction, value in budgets[port].values()):
            fail(f"{port} is an {direction}, but {args.sdc} gives it the other kind of delay")
        row = rows.setdefault((group_of(port), direction), {"ports": [], "max": set(), "min": set(), "setup": {},
                                                            "hold": {}, "mark": {"setup": {}, "hold": {}}})
        row["ports"].append(port)
        row["max"].add(budgets[port]["max"][1])
        row["min"].add(budgets[port]["min"][1])
        for corner in corners:
            for check in ("setup", "hold"):
                row[check][corner] = min(row[check].get(corner, figures[corner][check]), figures[corner][check])
    if not rows:
        fail("no port is timed in mode shift")

    # Worse of read-back and sign-off
    directions = {port: slack[corners[0]][port][0] for port in ports}
    references = {}
    for corner, ports_path, reference, table in args.corner:
        worst = {"setup": {}, "hold": {}}
        if os.path.exists(table):
            worst, signoff_budgets, references[corner] = read_signoff(table, directions)
            for port in set().union(*worst.values()):
                if port in untimed:
                    fail(f"{table}: the sign-off times {port}, which the read-back leaves untimed")
                shared = signoff_budgets.get(port, {})
                if set(shared) != {"min", "max"} or any(shared[side][0] != budgets[port][side][0]
                                                        or abs(shared[side][1] - budgets[port][side][1]) > 1e-4
                                                        for side in shared):
                    fail(f"{table}: the sign-off times {port} against other budgets than {args.sdc}")
        for row in rows.values():
            for check in ("setup", "hold"):
                figures = [worst[check][port] for port in row["ports"] if port in worst[check]]
                if not figures:
                    row["mark"][check][corner] = "n"
                elif min(figures) < row[check][corner]:
                    row[check][corner], row["mark"][check][corner] = min(figures), "s"
                else:
                    row["mark"][check][corner] = " "

    def budget(values):
        return f"{min(values):.2f}" if len(values) == 1 else f"{min(values):.2f}-{max(values):.2f}"

    width = 8 * len(corners) - 1
    print(f"{'':29} {'budget (ns)':>13}   {'setup slack (ns)':^{width}}   {'hold slack (ns)':^{width}}   "
          f"{'allowed (ns)':>15}")
    names = " ".join(f"{corner:>6} " for corner in corners)
    print(f"{'group':13} {'direction':9} {'ports':>5} {'max':>6} {'min':>6}   {names}   {names}   {'max':>7} {'min':>7}")
    order = [name for name, pattern in GROUPS]
    for (group, direction), row in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        setup = " ".join(f"{row['setup'][corner]:6.3f}{row['mark']['setup'][corner]}" for corner in corners)
        hold = " ".join(f"{row['hold'][corner]:6.3f}{row['mark']['hold'][corner]}" for corner in corners)
        allowed_max = min(row["max"]) + min(row["setup"].values())
        allowed_min = max(row["min"]) - min(row["hold"].values())
        print(f"{group:13} {direction:9} {len(row['ports']):5d} {budget(row['max']):>6} {budget(row['min']):>6}   "
              f"{setup}   {hold}   {allowed_max:7.3f} {allowed_min:7.3f}")
    print("slack: the worse of the read-back's and the sign-off's, marked s where the sign-off's is worse "
          "and n where the sign-off gave no figure for the group")
    print(f"untimed in mode shift: {', '.join(bus_ranges(untimed)) or 'none'}")

    for name, ports_path, reference, table in args.corner:
        for pin, clock, early, late in read_reference(reference):
            print(f"{name}: budgets count from the clock pin of {pin}, which {clock} reaches "
                  f"{early:.3f} ns early and {late:.3f} ns late")
        if name not in references:
            print(f"{name}: no sign-off figures, {table} is missing")
        else:
            pins = ", ".join(sorted(references[name])) or "no reference register"
            print(f"{name}: the sign-off counts them from the clock pin of {pins} ({table})")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(error)
