#!/usr/bin/env python3

import argparse
import sys

CLOCKS = ("clk_core", "clk_axil")
CHECKS = ("setup", "hold")
CROSSINGS = (("clk_core", "clk_axil"), ("clk_axil", "clk_core"))
STATES = ("constrained", "unwindowed", "later", "earlier")
ONE_CLOCK_KINDS = ("same_clock", "port_in", "port_out")
MATCH = 0.001  # ns, agreement to the ps
SIDES = {"setup": "max", "hold": "min"}


class Problems(list):
    def add(self, corner, text):
        self.append(f"FAIL {corner}: {text}")


# TIMER TABLE
def read_table(corner, path, problems):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.add(corner, f"cannot read {path} ({error.strerror})")
        return rows
    widths = {"ports": 4, "tolerance": 3, "edges": 8, "endpoint": 8, "crossing": 8}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        width = widths.get(kind, 8 if kind in ONE_CLOCK_KINDS else None)
        if width is None or len(fields) != width:
            problems.add(corner, f"unparsed line {number} of {path}")
            continue
        try:
            if kind == "ports":
                key, value = (kind, fields[1]), (int(fields[2]), int(fields[3]))
            elif kind == "tolerance":
                key, value = (kind, fields[1]), float(fields[2])
            elif kind == "edges":
                key, value = (kind,) + tuple(fields[1:5]), tuple(float(field) for field in fields[5:8])
            else:
                key = (kind,) + tuple(fields[1:5])
                value = {"slack": float(fields[5]), "start": fields[6], "end": fields[7]}
        except ValueError:
            problems.add(corner, f"unparsed number on line {number} of {path}")
            continue
        if key in rows:
            problems.add(corner, f"line {number} of {path} repeats {' '.join(key)}")
        rows[key] = value
    return rows


def required_rows():
    for clock in CLOCKS:
        yield ("ports", clock)
    for direction in ("later", "earlier"):
        yield ("tolerance", direction)
    for state in STATES:
        for check in CHECKS:
            for launch, capture in CROSSINGS:
                yield ("crossing", state, check, launch, capture)
            for kind in ONE_CLOCK_KINDS:
                for clock in CLOCKS:
                    yield (kind, state, check, clock, clock)
    for check in CHECKS:
        for launch, capture in CROSSINGS:
            yield ("edges", "constrained", check, launch, capture)
            yield ("endpoint", "constrained", check, launch, capture)


# SIGN-OFF TABLE
def read_signoff(corner, path, problems):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.add(corner, f"cannot read the sign-off table {path} ({error.strerror})")
        return rows
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            problems.add(corner, f"unparsed sign-off line: {line}")
            continue
        try:
            rows[(fields[1], fields[5])] = (float(fields[4]), fields[6])
        except ValueError:
            problems.add(corner, f"unparsed sign-off slack: {line}")
    if not rows:
        problems.add(corner, f"no slack rows in the sign-off table {path}")
    return rows


# CHECKS OF ONE CORNER
def judge(corner, rows, signoff, required, charged, problems):
    missing = [" ".join(key) for key in required_rows() if key not in rows]
    if missing:
        for key in missing:
            problems.add(corner, f"missing {key}")
        return None

    def slack(kind, state, check, launch, capture):
        return rows[(kind, state, check, launch, capture)]["slack"]

    # Window removed
    for check in CHECKS:
        for launch, capture in CROSSINGS:
            gained = slack("crossing", "unwindowed", check, launch, capture) - \
                slack("crossing", "constrained", check, launch, capture)
            if abs(gained - charged) > MATCH:
                problems.add(corner, f"removing the window moved {check} {launch} -> {capture} by "
                             f"{gained:.4f} ns, not {charged:.3f}")

    # Tolerance and its bound
    later_checks = [("hold", "clk_core", "clk_axil"), ("setup", "clk_axil", "clk_core")]
    earlier_checks = [("setup", "clk_core", "clk_axil"), ("hold", "clk_axil", "clk_core")]
    bounds = {}
    for direction, checks in (("later", later_checks), ("earlier", earlier_checks)):
        check, launch, capture = min(checks, key=lambda item: slack("crossing", "unwindowed", *item))
        tolerance = slack("crossing", "unwindowed", check, launch, capture)
        if abs(tolerance - rows[("tolerance", direction)]) > MATCH:
            problems.add(corner, f"the timer's tolerance {direction} "
                         f"{rows[('tolerance', direction)]:.4f} ns is not the worst slack {tolerance:.4f}")
        bounds[direction] = (tolerance, check, launch, capture)
        if tolerance < required:
            problems.add(corner, f"clk_axil {direction} than clk_core tolerates {tolerance:.3f} ns, "
                         f"less than the {required:.3f} ns required, bound by {check} {launch} -> {capture}")

    # Response to skew
    # clk_axil later by d gives core to axil setup +d and hold -d, and axil
    # to core the reverse. Paths of one clock do not move.
    for state, skew in (("later", bounds["later"][0]), ("earlier", -bounds["earlier"][0])):
        for check in CHECKS:
            for launch, capture in CROSSINGS:
                sign = 1 if (check == "setup") == (capture == "clk_axil") else -1
                expected = slack("crossing", "unwindowed", check, launch, capture) + sign * skew
                measured = slack("crossing", state, check, launch, capture)
                if abs(measured - expected) > MATCH:
                    problems.add(corner, f"with clk_axil {state} by {abs(skew):.4f} ns, {check} {launch} -> {capture} "
                                 f"reads {measured:.4f} ns, not {expected:.4f}")
            for kind in ONE_CLOCK_KINDS:
                for clock in CLOCKS:
                    before = slack(kind, "unwindowed", check, clock, clock)
                    after = slack(kind, state, check, clock, clock)
                    if abs(after - before) > MATCH:
                        problems.add(corner, f"with clk_axil {state}, {kind} {check} of {clock} moved "
                                     f"from {before:.4f} to {after:.4f} ns")

    # Sign-off agreement
    # The sign-off's table holds the worst path to each endpoint. A crossing
    # path that is not that path is matched through the timer's own worst path
    # to the endpoint, and a bounding path must be matched directly.
    bounding = {bound[1:] for bound in bounds.values()}
    agreement = {}
    for check in CHECKS:
        for launch, capture in CROSSINGS:
            path = rows[("crossing", "constrained", check, launch, capture)]
            label = f"{check} {launch} -> {capture}"
            listed = signoff.get((SIDES[check], path["end"]))
            if listed is None:
                problems.add(corner, f"{label}: endpoint {path['end']} is not in the sign-off table")
                agreement[(check, launch)] = ("missing", None)
                continue
            listed_slack, listed_start = listed
            if listed_start == path["start"]:
                if abs(listed_slack - path["slack"]) > MATCH:
                    problems.add(corner, f"{label}: sign-off reads {listed_slack:.4f} ns, the timer {path['slack']:.4f}")
                agreement[(check, launch)] = (f"{listed_slack:.4f}", None)
                continue
            if (check, launch, capture) in bounding:
                problems.add(corner, f"{label}: the bounding path from {path['start']} is not in the sign-off table, "
                             f"which lists {listed_start} at that endpoint")
            other = rows[("endpoint", "constrained", check, launch, capture)]
            if other["start"] != listed_start or abs(other["slack"] - listed_slack) > MATCH:
                problems.add(corner, f"{label}: at {path['end']} the sign-off lists {listed_start} at "
                             f"{listed_slack:.4f} ns, the timer {other['start']} at {other['slack']:.4f}")
            agreement[(check, launch)] = ("other *", f"the sign-off's worst {check} path to {path['end']} starts at "
                                          f"{listed_start} ({listed_slack:.4f} ns), as the timer's does")
    return bounds, agreement


# REPORT
def report(results, rows_by_corner, required, problems, out):
    print("Pin skew between clk_core and clk_axil, functional mode, window removed", file=out)
    print("", file=out)
    print(f"{'corner':<7} {'axil later':>10}  {'bound by':<28} {'axil earlier':>12}  {'bound by':<28}", file=out)
    for corner, (bounds, _) in results.items():
        cells = []
        for direction in ("later", "earlier"):
            tolerance, check, launch, capture = bounds[direction]
            cells.append((tolerance, f"{check} {launch.removeprefix('clk_')} -> {capture.removeprefix('clk_')}"))
        print(f"{corner:<7} {cells[0][0]:>10.3f}  {cells[0][1]:<28} {cells[1][0]:>12.3f}  {cells[1][1]:<28}", file=out)

    print("", file=out)
    print("Worst crossing paths as constrained (ns)", file=out)
    print(f"{'corner':<7} {'check':<6} {'launch -> capture':<21} {'launch':>7} {'capture':>8} {'uncert.':>7} "
          f"{'slack':>8} {'no window':>9}  {'sign-off':<8}  startpoint -> endpoint", file=out)
    notes = []
    for corner, (_, agreement) in results.items():
        rows = rows_by_corner[corner]
        for check in CHECKS:
            for launch, capture in CROSSINGS:
                path = rows[("crossing", "constrained", check, launch, capture)]
                opened = rows[("crossing", "unwindowed", check, launch, capture)]["slack"]
                launched, captured, uncertainty = rows[("edges", "constrained", check, launch, capture)]
                listed, note = agreement[(check, launch)]
                if note:
                    notes.append(f"* {corner}, {check} {launch} -> {capture}: {note}")
                print(f"{corner:<7} {check:<6} {launch + ' -> ' + capture:<21} {launched:>7.3f} {captured:>8.3f} "
                      f"{uncertainty:>7.3f} {path['slack']:>8.4f} {opened:>9.4f}  {listed:<8}  "
                      f"{path['start']} -> {path['end']}", file=out)
    for note in notes:
        print(note, file=out)

    print("", file=out)
    print("Paths inside one clock, worst slack as constrained, clk_axil later, clk_axil earlier (ns)", file=out)
    print(f"{'corner':<7} {'check':<6} {'clock':<9} {'all paths':>26} {'from its inputs':>26} "
          f"{'to its outputs':>26}", file=out)
    for corner in results:
        rows = rows_by_corner[corner]
        for check in CHECKS:
            for clock in CLOCKS:
                cells = []
                for kind in ONE_CLOCK_KINDS:
                    values = [rows[(kind, state, check, clock, clock)]["slack"] for state in ("constrained", "later", "earlier")]
                    cells.append(" ".join(f"{value:8.4f}" for value in values))
                print(f"{corner:<7} {check:<6} {clock:<9} {cells[0]:>26} {cells[1]:>26} {cells[2]:>26}", file=out)

    print("", file=out)
    for problem in problems:
        print(problem, file=out)
    if problems:
        print(f"FAIL clock window: {len(problems)} problems", file=out)
        return 1
    least = {direction: min((bounds[direction][0], corner) for corner, (bounds, _) in results.items())
             for direction in ("later", "earlier")}
    print(f"PASS clock window: clk_axil may arrive {least['later'][0]:.3f} ns later ({least['later'][1]}) or "
          f"{least['earlier'][0]:.3f} ns earlier ({least['earlier'][1]}) than clk_core, "
          f"{required:.3f} ns required", file=out)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "TABLE", "SIGNOFF_TABLE"))
    parser.add_argument("--required", type=float, required=True, help="window the pins must be held to, ns")
    parser.add_argument("--charged", type=float, required=True, help="window the constraints charge, ns")
    arguments = parser.parse_args()

    problems = Problems()
    results, rows_by_corner = {}, {}
    for corner, table, signoff_table in arguments.corner:
        rows = read_table(corner, table, problems)
        signoff = read_signoff(corner, signoff_table, problems)
        if not rows:
            problems.add(corner, f"no figures in {table}")
            continue
        outcome = judge(corner, rows, signoff, arguments.required, arguments.charged, problems)
        if outcome is not None:
            results[corner], rows_by_corner[corner] = outcome, rows
    if len(results) != len(arguments.corner):
        for problem in problems:
            print(problem)
        print(f"FAIL clock window: {len(problems)} problems")
        return 1
    return report(results, rows_by_corner, arguments.required, problems, sys.stdout)


if __name__ == "__main__":
    sys.exit(main())
