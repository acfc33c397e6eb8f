#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys


class CheckFailed(Exception):
    pass


# DESIGN
def gate_instances(def_path, cell_pattern):
    pattern = re.compile(cell_pattern)
    text = pathlib.Path(def_path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise CheckFailed(f"{def_path}: no COMPONENTS section")
    gates = set()
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        if pattern.fullmatch(match.group(2)):
            gates.add(match.group(1).replace("\\", ""))
    if not gates:
        raise CheckFailed(f"{def_path}: no cell matches {cell_pattern}")
    return gates


# SIGN-OFF SLACKS
def gate_slacks(table_path, gates, pin):
    worst = {}
    seen = {"setup": set(), "hold": set()}
    with open(table_path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise CheckFailed(f"{table_path}:{number}: a slack row of {len(fields)} fields")
            check, endpoint, startpoint = fields[2], fields[5], fields[6]
            instance, _, endpoint_pin = endpoint.rpartition("/")
            gate = instance
            if endpoint_pin != pin or gate not in gates or check not in seen:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise CheckFailed(f"{table_path}:{number}: slack '{fields[4]}' is not a number")
            seen[check].add(gate)
            if check not in worst or slack < worst[check][0]:
                worst[check] = (slack, gate, startpoint)
    for check, found in seen.items():
        missing = sorted(gates - found)
        if missing:
            raise CheckFailed(f"{table_path}: {len(missing)} gates without a {check} slack, "
                              f"such as {missing[0]}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF that the sign-off read")
    parser.add_argument("--timing", required=True, help="the sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--cell", required=True, help="cell name pattern of the clock gates")
    parser.add_argument("--pin", default="GATE", help="enable pin of the clock gate cell")
    arguments = parser.parse_args()

    try:
        gates = gate_instances(arguments.layout, arguments.cell)
        rows = []
        for mode in arguments.modes:
            for corner in arguments.corners:
                table = pathlib.Path(arguments.timing) / mode / corner / "sta.tsv"
                if not table.is_file():
                    raise CheckFailed(f"{table}: missing")
                worst = gate_slacks(table, gates, arguments.pin)
                rows.append((mode, corner, worst["setup"], worst["hold"]))
    except (CheckFailed, OSError) as error:
        print(f"GATE ENABLE SLACK FAIL: {error}")
        return 1

    print(f"enable pins of {len(gates)} clock gates, worst slack from the sign-off's timing tables")
    print()
    print(f"{'mode':6} {'corner':18} {'setup ns':>9}  {'hold ns':>8}  worst setup path")
    for mode, corner, setup, hold in rows:
        print(f"{mode:6} {corner:18} {setup[0]:9.3f}  {hold[0]:8.3f}  {setup[2]} -> {setup[1]}")
    failing = [(mode, corner) for mode, corner, setup, hold in rows if setup[0] < 0 or hold[0] < 0]
    if failing:
        print(f"GATE ENABLE SLACK FAIL: negative slack in {failing}")
        return 1
    print(f"GATE ENABLE SLACK PASS: {len(gates)} gates in {len(rows)} mode and corner tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
