#!/usr/bin/env python3

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lefs, read_settings, statements  # noqa: E402

NOT_LOGIC = re.compile(r"sg13g2_(tie|fill|decap|antenna)")


def cluster_masters(settings):
    fields = settings["spare_cluster"].split()
    return fields[0::2] + [settings["spare_tie_low"]]


def outputs_in_use(path, spare_names, output_pins):
    used = set()
    for text in statements(path, "NETS"):
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
            instance = instance.replace("\\", "")
            if instance in spare_names and pin in output_pins:
                used.add(instance)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--report-only", action="store_true",
                        help="after a change has used spares: give the reach that is left, and judge only the layout")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, blocks = read_lefs(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    prefix = settings["spare_prefix"] + "_"
    bound = float(settings["spare_bound"])
    mouth_depth = float(settings["mouth_depth"])
    masters = cluster_masters(settings)

    lines = []
    failures = []

    def say(text):
        lines.append(text)
        print(text)

    # CELLS
    def centre(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return component["x"] / dbu + width / 2.0, component["y"] / dbu + height / 2.0

    def box(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["x"] / dbu, component["y"] / dbu
        return x, y, x + width, y + height

    placed = [c for c in design["components"] if c["placed"]]
    unplaced = [c["name"] for c in design["components"] if not c["placed"]]
    if unplaced:
        failures.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    macros = {c["name"]: c for c in placed if c["master"] in blocks}
    spares = [c for c in placed if c["name"].startswith(prefix)]
    logic = [c for c in placed
             if c["master"] not in blocks and not c["name"].startswith(prefix) and not NOT_LOGIC.match(c["master"])]

    # CHANNELS
    # Cells between the pin edges of a line pair are judged at the channel's
    # mouth, since no spare may stand in a channel.
    def macro_under(wrapper):
        found = [m for name, m in macros.items() if name.startswith(wrapper + ".")]
        if len(found) != 1:
            failures.append(f"{wrapper} holds {len(found)} macros")
            return None
        return found[0]

    channels = []
    for _, west_wrapper, east_wrapper in re.findall(r"(\w+)\s*\{\s*(\S+)\s+(\S+)\s*\}", settings["line_pairs"]):
        west, east = macro_under(west_wrapper), macro_under(east_wrapper)
        if west is None or east is None:
            continue
        west_box, east_box = box(west), box(east)
        channels.append((west_box[2], west_box[1] - mouth_depth, east_box[0], design["die"][3] / dbu))

    points = []
    for component in logic:
        x, y = centre(component)
        for x0, y0, x1, y1 in channels:
            if x0 <= x < x1 and y >= y0:
                y = y0
                break
        points.append((x, y))
    logic_xy = numpy.array(points)
    names = [c["name"] for c in logic]
    in_channels = sum(1 for component, point in zip(logic, points) if point[1] != centre(component)[1])

    # NEAREST SPARE OF EACH TYPE
    output_pins = {"Y", "X", "Q", "L_HI"}
    used = outputs_in_use(args.def_path, {c["name"] for c in spares}, output_pins)
    clusters = {c["name"][len(prefix):].split("_")[0] for c in spares}
    say(f"spare cells in {args.def_path}: {len(spares)} in {len(clusters)} clusters, "
        f"{len(logic)} logic cells ({in_channels} in channels, judged at the mouth)")
    say(f"bound: {bound:.1f} um, Manhattan, from each logic cell to the nearest spare of each type")
    say("")
    say(f"{'master':<20} {'spares':>6} {'in use':>6} {'left':>6} {'worst_um':>9} {'p99_um':>7} {'over':>5}  worst logic cell")
    for master in masters:
        of_type = [c for c in spares if c["master"] == master]
        in_use = sum(1 for c in of_type if c["name"] in used)
        if master == settings["spare_tie_low"]:
            say(f"{master:<20} {len(of_type):>6} {'':>6} {'':>6} {'':>9} {'':>7} {'':>5}  ties the spare inputs")
            continue
        if not of_type:
            failures.append(f"no spare {master}")
            say(f"{master:<20} {0:>6}")
            continue
        free = [c for c in of_type if c["name"] not in used]
        spare_xy = numpy.array([centre(c) for c in free]) if free else numpy.empty((0, 2))
        if len(free) == 0:
            failures.append(f"every spare {master} is in use")
            continue
        nearest = numpy.full(len(logic_xy), numpy.inf)
        for start in range(0, len(spare_xy), 64):
            chunk = spare_xy[start:start + 64]
            distance = (numpy.abs(logic_xy[:, None, 0] - chunk[None, :, 0])
                        + numpy.abs(logic_xy[:, None, 1] - chunk[None, :, 1]))
            nearest = numpy.minimum(nearest, distance.min(axis=1))
        worst = int(numpy.argmax(nearest))
        over = int(numpy.sum(nearest > bound))
        say(f"{master:<20} {len(of_type):>6} {in_use:>6} {len(free):>6} {nearest[worst]:>9.1f} "
            f"{numpy.percentile(nearest, 99):>7.1f} {over:>5}  {names[worst]}")
        if over and not args.report_only:
            failures.append(f"{over} logic cells lie over {bound:.1f} um from a free spare {master}, "
                            f"worst {nearest[worst]:.1f} um at {names[worst]}")

    say("")
    say(f"spares in use: {len(used)} of {len(spares)}, {len(spares) - len(used)} left")
    if args.report_only:
        say("reach not judged: spares in use leave their neighbourhood farther from a free one")
    for failure in failures:
        say(f"FAIL {failure}")
    say("SPARE CELLS FAIL" if failures else "SPARE CELLS PASS")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
