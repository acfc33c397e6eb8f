#!/usr/bin/env python3

import argparse
import collections
import csv
import os
import statistics
import sys

CORNERS = ("slow", "typ", "fast")
TREE_COLUMNS = ["clock", "level", "kind", "instance", "cell", "net", "gate", "x_um", "y_um", "fanout", "sinks",
                "wire_um", "wire_source", "pin_cap_pf", "wire_cap_pf"]
SINK_COLUMNS = ["clock", "kind", "instance", "pin", "level", "gate", "x_um", "y_um", *CORNERS]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_KINDS = ("buffer", "inverter")


class ReportError(Exception):
    pass


def read_table(path, columns, what):
    if not os.path.isfile(path):
        raise ReportError(f"{what} {path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise ReportError(f"{what} {path} has the columns {header}, not {columns}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(columns):
                raise ReportError(f"{what} {path}:{number} has {len(fields)} fields, not {len(columns)}")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise ReportError(f"{what} {path} has no rows")
    return rows


def number(row, key, where):
    try:
        return float(row[key])
    except ValueError:
        raise ReportError(f"{where}: {key} is '{row[key]}', not a number") from None


def spread(values):
    return min(values), statistics.fmean(values), max(values), max(values) - min(values)


def load(arguments):
    tree = read_table(arguments.tree, TREE_COLUMNS, "tree table")
    sinks = read_table(arguments.sinks, SINK_COLUMNS, "sink table")
    power_rows = read_table(arguments.power, POWER_COLUMNS, "power table")

    for row in tree:
        where = f"tree table, {row['instance']}"
        row["level"] = int(number(row, "level", where))
        for key in ("x_um", "y_um", "fanout", "sinks", "wire_um", "pin_cap_pf", "wire_cap_pf"):
            row[key] = number(row, key, where)
        if row["kind"] not in ("port", "gate", *TREE_KINDS):
            raise ReportError(f"{where}: unknown kind {row['kind']}")
    for row in sinks:
        where = f"sink table, {row['instance']}"
        row["level"] = int(number(row, "level", where))
        for key in ("x_um", "y_um", *CORNERS):
            row[key] = number(row, key, where)
        if row["kind"] not in ("register", "macro", "gate"):
            raise ReportError(f"{where}: unknown kind {row['kind']}")

    power = {}
    for row in power_rows:
        where = f"power table, {row['instance']}"
        power[row["instance"]] = {key: number(row, key, where) for key in POWER_COLUMNS[2:]}
        power[row["instance"]]["cell"] = row["cell"]

    # Every cell of the tree must have its power, under its own cell name.
    missing = [row["instance"] for row in tree if row["kind"] != "port" and row["instance"] not in power]
    if missing:
        raise ReportError(f"{len(missing)} tree cells are missing from the power table, such as {missing[0]}")
    for row in tree:
        if row["kind"] != "port" and power[row["instance"]]["cell"] != row["cell"]:
            raise ReportError(f"{row['instance']} is {row['cell']} in the tree and "
                              f"{power[row['instance']]['cell']} in the power table")
    return tree, sinks, power


def insertion(sinks, clocks, lines):
    lines.append("INSERTION DELAY (ns, late rising arrival at the clock pin, no derates)")
    lines.append(f"{'corner':6} {'clock':9} {'sinks':9} {'count':>5} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    figures = {}
    for corner in CORNERS:
        for clock in clocks:
            for kind in ("register", "macro", "gate"):
                values = [row[corner] for row in sinks if row["clock"] == clock and row["kind"] == kind]
                if not values:
                    if kind == "register":
                        raise ReportError(f"{clock} has no register in the sink table")
                    continue
                low, mean, high, skew = spread(values)
                figures[corner, clock, kind] = (low, mean, high, skew)
                lines.append(f"{corner:6} {clock:9} {kind + 's':9} {len(values):5d} "
                             f"{low:7.3f} {mean:7.3f} {high:7.3f} {skew:7.3f}")
    lines.append("")
    lines.append("Macros lead the mean register arrival of their clock by, in ns:")
    for corner in CORNERS:
        for clock in clocks:
            if (corner, clock, "macro") in figures:
                registers = figures[corner, clock, "register"][1]
                low, _, high, _ = figures[corner, clock, "macro"]
                lines.append(f"  {corner:6} {clock:9} {registers - high:7.3f} to {registers - low:7.3f}")
    if len(clocks) == 2:
        first, second = clocks
        lines.append(f"Mean register arrival, {second} less {first}, in ns:")
        for corner in CORNERS:
            difference = figures[corner, second, "register"][1] - figures[corner, first, "register"][1]
            lines.append(f"  {corner:6} {difference:7.3f}")
    lines.append("")
    return figures


def structure(tree, clocks, lines):
    lines.append("TREE CELLS BY LEVEL (level 1 is driven by the clock port)")
    for clock in clocks:
        rows = [row for row in tree if row["clock"] == clock and row["kind"] != "port"]
        lines.append(f"{clock}: {len(rows)} cells, "
                     f"{sum(1 for row in rows if row['kind'] in TREE_KINDS)} buffers and inverters, "
                     f"{sum(1 for row in rows if row['kind'] == 'gate')} gates")
        lines.append(f"  {'level':>5} {'cells':>5} {'fanout':>6} {'wire_um':>9}  cells by type")
        for level in sorted({row["level"] for row in rows}):
            at_level = [row for row in rows if row["level"] == level]
            types = collections.Counter(row["cell"].removeprefix("sg13g2_") for row in at_level)
            described = " ".join(f"{name}:{count}" for name, count in sorted(types.items()))
            lines.append(f"  {level:5d} {len(at_level):5d} {statistics.fmean(row['fanout'] for row in at_level):6.2f} "
                         f"{sum(row['wire_um'] for row in at_level):9.0f}  {described}")
    lines.append("")
    lines.append("CELLS BY TYPE")
    types = collections.Counter(row["cell"] for row in tree if row["kind"] != "port")
    for name, count in sorted(types.items()):
        lines.append(f"  {name:16} {count:5d}")
    lines.append("")

    wires = collections.Counter(row["wire_source"] for row in tree)
    total_wire = sum(row["wire_um"] for row in tree)
    lines.append(f"WIRE: {total_wire / 1000:.2f} mm on {len(tree)} clock nets "
                 f"({', '.join(f'{count} {source}' for source, count in sorted(wires.items()))})")
    lines.append("")
    return total_wire


def split_power(rows, power):
    """Internal power, and switching power split into the sink pins' and the wire's part."""
    internal = pins = wire = 0.0
    for row in rows:
        entry = power[row["instance"]]
        capacitance = row["pin_cap_pf"] + row["wire_cap_pf"]
        pin_share = row["pin_cap_pf"] / capacitance if capacitance > 0 else 0.0
        internal += entry["internal_w"]
        pins += entry["switching_w"] * pin_share
        wire += entry["switching_w"] * (1 - pin_share)
    return internal, pins, wire


def leaves(tree, power, lines):
    # A leaf drives sinks only, so its fanout equals the sinks below it.
    rows = [row for row in tree if row["kind"] in TREE_KINDS and row["fanout"] == row["sinks"]]
    if not rows:
        raise ReportError("the tree has no leaf cell")
    types = collections.Counter(row["cell"].removeprefix("sg13g2_") for row in rows)
    fanouts = collections.Counter(int(row["fanout"]) for row in rows)
    internal, pins, wire = split_power(rows, power)
    lines.append(f"LEAVES: {len(rows)} cells, fanout {statistics.fmean(row['fanout'] for row in rows):.2f} on average, "
                 f"wire {statistics.fmean(row['wire_um'] for row in rows):.0f} um on average "
                 f"({sum(row['wire_um'] for row in rows) / 1000:.2f} mm in all)")
    lines.append("  by type: " + " ".join(f"{name}:{count}" for name, count in sorted(types.items())))
    lines.append("  by fanout: " + " ".join(f"{fanout}:{count}" for fanout, count in sorted(fanouts.items())))
    lines.append(f"  power: internal {internal * 1e3:.3f} mW, pins {pins * 1e3:.3f} mW, wire {wire * 1e3:.3f} mW, "
                 f"in all {(internal + pins + wire) * 1e3:.3f} mW")
    lines.append("")
    return rows


def gates(tree, sinks, power, lines):
    gate_rows = [row for row in tree if row["kind"] == "gate"]
    if not gate_rows:
        return
    below = collections.defaultdict(list)
    for row in sinks:
        if row["kind"] != "gate" and row["gate"] != "-":
            below[row["gate"]].append(row)
    cells = collections.defaultdict(list)
    for row in tree:
        if row["kind"] in TREE_KINDS and row["gate"] != "-":
            cells[row["gate"]].append(row)

    gated = sum(len(rows) for rows in below.values())
    registers = sum(1 for row in sinks if row["kind"] == "register")
    lines.append(f"CLOCK GATES: {len(gate_rows)} gates, {gated} of {registers} registers behind them")
    lines.append(f"  {'gate':58} {'level':>5} {'sinks':>5} {'cells':>5} {'to_sinks_um':>11} {'span_um':>7} {'mW':>7}")
    distances = []
    for gate in sorted(gate_rows, key=lambda row: row["instance"]):
        rows = below[gate["instance"]]
        if not rows:
            raise ReportError(f"clock gate {gate['instance']} has no register below it")
        x = statistics.fmean(row["x_um"] for row in rows)
        y = statistics.fmean(row["y_um"] for row in rows)
        distance = abs(gate["x_um"] - x) + abs(gate["y_um"] - y)
        span = (max(row["x_um"] for row in rows) - min(row["x_um"] for row in rows)
                + max(row["y_um"] for row in rows) - min(row["y_um"] for row in rows))
        watts = power[gate["instance"]]["total_w"] + sum(power[row["instance"]]["total_w"]
                                                         for row in cells[gate["instance"]])
        distances.append(distance)
        lines.append(f"  {gate['instance'][:58]:58} {gate['level']:5d} {len(rows):5d} {len(cells[gate['instance']]):5d} "
                     f"{distance:11.0f} {span:7.0f} {watts * 1e3:7.3f}")
    lines.append(f"  gate to the centroid of its registers: median {statistics.median(distances):.0f} um, "
                 f"largest {max(distances):.0f} um")
    lines.append("")


def power_table(tree, power, clocks, source, lines):
    lines.append(f"POWER (mW, from {source})")
    lines.append("Each cell's switching power is that of the net it drives, split into the")
    lines.append("sink pins' and the wire's part by their capacitance at the typical corner.")
    lines.append(f"  {'clock':9} {'level':>5} {'cells':>5} {'internal':>9} {'pins':>9} {'wire':>9} {'total':>9}")
    totals = collections.defaultdict(float)
    for clock in clocks:
        rows = [row for row in tree if row["clock"] == clock and row["kind"] in TREE_KINDS]
        for level in sorted({row["level"] for row in rows}):
            at_level = [row for row in rows if row["level"] == level]
            internal, pins, wire = split_power(at_level, power)
            total = sum(power[row["instance"]]["total_w"] for row in at_level)
            lines.append(f"  {clock:9} {level:5d} {len(at_level):5d} {internal * 1e3:9.3f} {pins * 1e3:9.3f} "
                         f"{wire * 1e3:9.3f} {total * 1e3:9.3f}")
            totals["internal"] += internal
            totals["pins"] += pins
            totals["wire"] += wire
            totals["tree"] += total
    gates = [row for row in tree if row["kind"] == "gate"]
    totals["gates"] = sum(power[row["instance"]]["total_w"] for row in gates)
    lines.append(f"  {'tree':9} {'':5} {sum(1 for row in tree if row['kind'] in TREE_KINDS):5d} "
                 f"{totals['internal'] * 1e3:9.3f} {totals['pins'] * 1e3:9.3f} {totals['wire'] * 1e3:9.3f} "
                 f"{totals['tree'] * 1e3:9.3f}")
    lines.append(f"  {'gates':9} {'':5} {len(gates):5d} {'':9} {'':9} {'':9} {totals['gates'] * 1e3:9.3f}")
    lines.append("")

    lines.append("Tree power by cell type (mW):")
    by_type = collections.defaultdict(lambda: [0, 0.0])
    for row in tree:
        if row["kind"] in TREE_KINDS:
            by_type[row["cell"]][0] += 1
            by_type[row["cell"]][1] += power[row["instance"]]["total_w"]
    for name, (count, watts) in sorted(by_type.items()):
        lines.append(f"  {name:16} {count:5d} {watts * 1e3:9.3f}")
    lines.append("")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures from the tables of clock_tree_report.tcl")
    parser.add_argument("--tree", required=True)
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--power", required=True, help="power per instance (instance, cell, internal_w, ...)")
    parser.add_argument("--power-source", default=None, help="what the power table came from, for the report")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_axil"])
    arguments = parser.parse_args()

    lines = []
    try:
        tree, sinks, power = load(arguments)
        for clock in arguments.clocks:
            if not any(row["clock"] == clock for row in tree):
                raise ReportError(f"the tree table has no clock {clock}")
        figures = insertion(sinks, arguments.clocks, lines)
        wire = structure(tree, arguments.clocks, lines)
        leaves(tree, power, lines)
        gates(tree, sinks, power, lines)
        totals = power_table(tree, power, arguments.clocks, arguments.power_source or arguments.power, lines)
    except ReportError as error:
        print("\n".join(lines))
        print(f"FAIL clock tree report: {error}")
        return 1

    lines.append("SUMMARY")
    first = arguments.clocks[0]
    for corner in CORNERS:
        low, mean, high, skew = figures[corner, first, "register"]
        macro_skew = figures.get((corner, first, "macro"), (0, 0, 0, 0))[3]
        lines.append(f"  {corner:6} {first} insertion {low:.3f} / {mean:.3f} / {high:.3f} ns, "
                     f"skew at flops {skew:.3f} ns, at macros {macro_skew:.3f} ns")
    lines.append(f"  tree {totals['tree'] * 1e3:.3f} mW, gates {totals['gates'] * 1e3:.3f} mW, "
                 f"{sum(1 for row in tree if row['kind'] in TREE_KINDS)} buffers and inverters, "
                 f"clock wire {wire / 1000:.2f} mm")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
