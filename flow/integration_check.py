#!/usr/bin/env python3

import re
import sys

COUNT = r"(\d+)"
BY_NET = r"(\d+) \(VDD (\d+), VSS (\d+)\)"
FIELDS = {
    "abstract": r"(\S+)",
    "signal pins": r"(\d+) \((\d+) south, (\d+) west\)",
    "nets routed": COUNT,
    "open nets": COUNT,
    "pins without access": COUNT,
    "pins under obstructions": COUNT,
    "router violations": COUNT,
    "crossings expected": BY_NET,
    "crossings placed": BY_NET,
    "crossings obstructed": BY_NET,
    "power grid": r"(built|stopped: .*)",
    "routing": r"(completed|stopped: .*)",
}
# Items listed one a line, and the count each list must match.
ITEMS = {
    "open net": "open nets",
    "pin without access": "pins without access",
    "pin under an obstruction": "pins under obstructions",
    "crossing missing": None,
}


class CheckFailed(Exception):
    pass


def read_summary(path):
    fields, items = {}, {name: [] for name in ITEMS}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        item = re.fullmatch(r"([a-z ]+): (.+)", line)
        if item and item.group(1) in ITEMS:
            items[item.group(1)].append(item.group(2))
            continue
        for name, pattern in FIELDS.items():
            match = re.fullmatch(re.escape(name) + r" {2,}" + pattern, line)
            if match:
                if name in fields:
                    raise CheckFailed(f"{path}: line {number} repeats '{name}'")
                fields[name] = match.groups()
                break
        else:
            raise CheckFailed(f"{path}: cannot read line {number}: {line}")
    missing = [name for name in FIELDS if name not in fields]
    if missing:
        raise CheckFailed(f"{path}: no line for {', '.join(missing)}")
    for name, field in ITEMS.items():
        if field and len(items[name]) != int(fields[field][0]):
            raise CheckFailed(f"{path}: {field} is {fields[field][0]}, but {len(items[name])} are listed")
    return fields, items


def listed(names):
    return ", ".join(names[:5]) + (", ..." if len(names) > 5 else "")


def judge(fields, items):
    pins, south, west = (int(value) for value in fields["signal pins"])
    if pins == 0 or south + west != pins:
        raise CheckFailed(f"the abstract has {pins} signal pins, {south} south and {west} west")
    expected = int(fields["crossings expected"][0])
    if expected == 0:
        raise CheckFailed("no SoC strap crosses a supply strap of the block")

    faults = []
    if fields["power grid"][0] != "built":
        faults.append(f"power grid {fields['power grid'][0]}")
    if fields["routing"][0] != "completed":
        faults.append(f"routing {fields['routing'][0]}")
    routed = int(fields["nets routed"][0])
    if routed != pins:
        faults.append(f"{routed} of {pins} nets routed")
    if items["open net"]:
        faults.append(f"{len(items['open net'])} open nets ({listed(items['open net'])})")
    if items["pin without access"]:
        faults.append(f"{len(items['pin without access'])} block pins without access "
                      f"({listed(items['pin without access'])})")
    if items["pin under an obstruction"]:
        faults.append(f"{len(items['pin under an obstruction'])} block pins reached only through an obstruction "
                      f"({listed(items['pin under an obstruction'])})")
    violations = int(fields["router violations"][0])
    if violations:
        faults.append(f"{violations} router violations")
    placed = int(fields["crossings placed"][0])
    obstructed = int(fields["crossings obstructed"][0])
    if placed != expected:
        faults.append(f"{placed} of {expected} supply crossings placed, {obstructed} under an obstruction, "
                      f"{expected - placed - obstructed} without a via")
    if faults:
        raise CheckFailed("; ".join(faults))
    return f"{pins - len(items['open net'])} of {pins} nets connected, {violations} router violations, " \
           f"{placed} of {expected} supply crossings placed"


def main():
    if len(sys.argv) != 2:
        print("usage: integration_check.py SUMMARY", file=sys.stderr)
        return 2
    try:
        result = judge(*read_summary(sys.argv[1]))
    except (CheckFailed, OSError, ValueError) as error:
        print(f"INTEGRATION TRIAL FAIL: {error}")
        return 1
    print(f"INTEGRATION TRIAL PASS: {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
