#!/usr/bin/env python3
"""Writes a speed grade's functional constraints and design description.

Both grades share one constraint source, constraints/parrotlet_hdr_func.sdc.in,
whose clock periods and uncertainties are placeholders. Each grade's values
are read from the specification's limits for that grade, so that no number of
the limits is written twice. A grade may append a file of exceptions of its
own. The design description of a grade is the frozen one with the grade's
clocks, its constraints, and the bench's clock period on every run.

    grade.py sdc --limits L --template T [--append F] --out OUT
    grade.py design --limits L --sdc S --design IN --out OUT
"""
import argparse
import json
import re
import sys
import tomllib


class GradeError(Exception):
    pass


def number(value):
    """A limit's number as the constraints write it (8.333, 0.25, 0.5)."""
    return repr(float(value))


def clocks(limits_path):
    """The functional mode's clocks of a limits file: name -> (period, hold, setup)."""
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)
    found = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        for name in entry["name"]:
            if name in found:
                continue
            hold, setup = entry["uncertainty_ns"]
            found[name] = (float(entry["period_ns"]), float(hold), float(setup))
    for name in ("clk_core", "clk_axil"):
        if name not in found:
            raise GradeError(f"{limits_path}: no functional clock {name}")
    return found


def write_sdc(options):
    found = clocks(options.limits)
    core, axil = found["clk_core"], found["clk_axil"]
    if core[1] != axil[1]:
        raise GradeError(f"{options.limits}: the two clocks' hold uncertainties differ, and the constraints hold one")
    values = {
        "CLK_CORE_PERIOD_NS": number(core[0]),
        "CLK_AXIL_PERIOD_NS": number(axil[0]),
        "CLK_CORE_SETUP_UNCERTAINTY_NS": number(core[2]),
        "CLK_AXIL_SETUP_UNCERTAINTY_NS": number(axil[2]),
        "HOLD_UNCERTAINTY_NS": number(core[1]),
    }
    with open(options.template) as stream:
        text = stream.read()
    used = set(re.findall(r"@(\w+)@", text))
    unknown = used - set(values)
    if unknown:
        raise GradeError(f"{options.template}: unknown placeholders {sorted(unknown)}")
    unused = set(values) - used
    if unused:
        raise GradeError(f"{options.template}: placeholders {sorted(unused)} are missing")
    for name, value in values.items():
        text = text.replace(f"@{name}@", value)
    for path in options.append or []:
        with open(path) as stream:
            text += "\n" + stream.read()
    with open(options.out, "w") as stream:
        stream.write(text)
    return 0


def write_design(options):
    found = clocks(options.limits)
    with open(options.design) as stream:
        design = json.load(stream)
    for clock in design["clocks"]:
        period = found[clock["port"]][0]
        clock["period_ns"] = period
        clock["target_ns"] = period
    design["flow"]["sdc"] = [options.sdc]
    bench = design["bench"]
    if any("+period_ns=" in plusargs for plusargs in bench["plusargs"]):
        raise GradeError(f"{options.design}: a bench run already sets its period")
    period = number(found["clk_core"][0])
    bench["plusargs"] = [f"{plusargs} +period_ns={period}" for plusargs in bench["plusargs"]]
    with open(options.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--limits", required=True)
    sdc.add_argument("--template", required=True)
    sdc.add_argument("--append", action="append")
    sdc.add_argument("--out", required=True)
    design = commands.add_parser("design")
    design.add_argument("--limits", required=True)
    design.add_argument("--sdc", required=True)
    design.add_argument("--design", required=True)
    design.add_argument("--out", required=True)
    options = parser.parse_args(arguments)
    try:
        return write_sdc(options) if options.command == "sdc" else write_design(options)
    except (GradeError, KeyError, OSError, ValueError) as error:
        print(f"grade: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
