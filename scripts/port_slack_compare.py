#!/usr/bin/env python3
"""Compare the timing models' port slack with the sign-off's, by port group.

The sign-off's endpoint table gives every output port's worst setup and hold
slack exactly. An input port appears only where it starts the worst path to
some endpoint, so an input group's sign-off figure is the worst such path,
which bounds the group's true worst slack from above. A missing file, an
unparsed line or a group without figures stops the script with an error.
"""

import argparse
import csv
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

# Rows of the sign-off's table that time a port, by check
SIGNOFF_ROWS = {
    "setup": ("max", ("setup", "output setup", "recovery")),
    "hold": ("min", ("hold", "output hold", "removal")),
}


def fail(message):
    sys.exit(f"port_slack_compare: {message}")


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


def read_model(path):
    model = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                model[row["port"]] = (row["direction"], {check: None if row[f"{check}_ns"] == "-"
                                                         else float(row[f"{check}_ns"]) for check in SIGNOFF_ROWS})
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unparsed row {row}")
    if not model:
        fail(f"{path} holds no ports")
    return model


def read_signoff(path, ports):
    worst = {check: {} for check in SIGNOFF_ROWS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            check = next((name for name, (delay, kinds) in SIGNOFF_ROWS.items()
                          if fields[:2] == ["slack", delay] and len(fields) > 2 and fields[2] in kinds), None)
            if check is None:
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed slack row")
            slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
            for port, direction in ((endpoint, "output"), (startpoint, "input")):
                if port in ports and ports[port][0] == direction:
                    worst[check][port] = min(worst[check].get(port, slack), slack)
    if not any(worst.values()):
        fail(f"{path} names none of the model's ports")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "SIGNOFF"),
                        help="ports.tsv of the corner's timing model and sta.tsv of the sign-off's timing there")
    args = parser.parse_args()

    for corner, model_path, signoff_path in args.corner:
        model = read_model(model_path)
        signoff = read_signoff(signoff_path, model)
        for check in SIGNOFF_ROWS:
            print(f"{corner} {check}")
            print(f"{'group':14} {'direction':9} {'ports':>5} {'sign-off':>9} {'model':>9} {'difference':>10}")
            for name, pattern in GROUPS:
                for direction in ("input", "output"):
                    members = [port for port, (side, slack) in model.items()
                               if side == direction and group_of(port) == name and slack[check] is not None]
                    if not members:
                        continue
                    judged = [port for port in members if port in signoff[check]]
                    if not judged:
                        fail(f"{signoff_path}: no {check} slack for any {direction} of group {name}")
                    signoff_worst = min(signoff[check][port] for port in judged)
                    model_worst = min(model[port][1][check] for port in members)
                    print(f"{name:14} {direction:9} {len(judged):>2}/{len(members):<2} {signoff_worst:9.3f} "
                          f"{model_worst:9.3f} {model_worst - signoff_worst:+10.3f}")
            left_out = sorted(port for port in signoff[check] if model[port][1][check] is None)
            if left_out:
                print("not in the model: " + ", ".join(f"{port} (sign-off {signoff[check][port]:.3f})"
                                                       for port in left_out))
            print()


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(error)
