#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_units import read_def, read_lefs, sections  # noqa: E402

CELL_COLOUR = 0xe4e4e4
MACRO_COLOUR = 0x707070
TEXT_COLOUR = 0x000000
# Worst slack first
SLACK_COLOURS = [0x900000, 0xd81010, 0xf06000, 0xe0a000, 0x98a800, 0x38a040, 0x108890, 0x2050c8]
SKIPPED_MASTER = re.compile(r"_(fill|decap)")
POINT = re.compile(r"^\s*-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+) \((\S+)\)\s*$")
LEGEND_ROW = 80.0    # um below the die
CAPTION_ROW = 175.0
PATH_WIDTH = 3.0     # um
END_MARK = 5.0       # um, half the side of the endpoint mark


# PATH REPORT
def read_paths(path):
    paths, current, arrived = [], None, False
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "end": None, "group": None, "check": None,
                       "slack": None, "points": []}
            arrived = False
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line:
            arrived = True
        elif "slack (" in line:
            current["slack"] = float(line.split()[0])
        elif "setup time" in line or "output external delay" in line:
            current["check"] = current["check"] or "setup"
        elif "recovery time" in line:
            current["check"] = "recovery"
        elif not arrived:
            match = POINT.match(line)
            if match:
                current["points"].append(match.group(1).replace("\\", ""))
    for entry in paths:
        if entry["slack"] is None or entry["check"] is None or not entry["points"]:
            sys.exit(f"picture_paths: {path}: cannot read the path from {entry['start']} to {entry['end']}")
    return paths


def worst_setup(paths, count):
    # One path per endpoint, the worst, over every path group
    best = {}
    for entry in paths:
        if entry["check"] != "setup":
            continue
        kept = best.get(entry["end"])
        if kept is None or entry["slack"] < kept["slack"]:
            best[entry["end"]] = entry
    return sorted(best.values(), key=lambda entry: entry["slack"])[:count]


def port_places(path):
    dbu = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
            break
    places = {}
    for section, text in sections(path, {"PINS"}):
        if section != "PINS":
            continue
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if match:
            places[text.split()[1].replace("\\", "")] = (float(match.group(1)) / dbu, float(match.group(2)) / dbu)
    return places


def locate(point, instances, ports):
    if point in ports:
        return ports[point]
    instance = point.rsplit("/", 1)[0]
    if instance in instances:
        x0, y0, x1, y1 = instances[instance]["box"]
        return ((x0 + x1) / 2, (y0 + y1) / 2)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--paths", required=True, help="the timer's full path report")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--title", default="setup, func mode, slow corner")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    paths = read_paths(args.paths)
    worst = worst_setup(paths, args.count)
    if len(worst) < args.count:
        sys.exit(f"picture_paths: {args.paths} holds {len(worst)} setup endpoints, fewer than {args.count}")
    masters = read_lefs(args.lef)
    design = read_def(args.def_path, masters)
    ports = port_places(args.def_path)
    if not ports:
        sys.exit(f"picture_paths: {args.def_path} places no port")

    # Each path as the places of its cells, the same cell once
    for entry in worst:
        places = []
        for point in entry["points"]:
            place = locate(point, design["instances"], ports)
            if place is None:
                sys.exit(f"picture_paths: {point} on the path to {entry['end']} is not in {args.def_path}")
            if not places or place != places[-1]:
                places.append(place)
        entry["places"] = places
        entry["reach"] = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(places, places[1:]))

    # Slack bins, linear from the worst to the last path drawn
    low, high = worst[0]["slack"], worst[-1]["slack"]
    step = max(high - low, 0.001) / len(SLACK_COLOURS)
    for entry in worst:
        entry["bin"] = min(int((entry["slack"] - low) / step), len(SLACK_COLOURS) - 1)

    die = design["die"]
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("paths")
    cell_layer, macro_layer, text_layer = layout.layer(1, 0), layout.layer(2, 0), layout.layer(3, 0)
    bin_layers = [layout.layer(10 + index, 0) for index in range(len(SLACK_COLOURS))]

    def label(text, x, y, size):
        shape = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
        shape.valign, shape.size = 1, size
        top.shapes(text_layer).insert(shape)

    # Dim layout
    for instance in design["instances"].values():
        if SKIPPED_MASTER.search(instance["master"]):
            continue
        layer = macro_layer if masters[instance["master"]]["block"] else cell_layer
        top.shapes(layer).insert(kdb.DBox(*instance["box"]))
    top.shapes(macro_layer).insert(kdb.DBox(*die))

    # Paths, with a mark at each endpoint
    for entry in worst:
        shapes = top.shapes(bin_layers[entry["bin"]])
        points = [kdb.DPoint(x, y) for x, y in entry["places"]]
        if len(points) > 1:
            shapes.insert(kdb.DPath(points, PATH_WIDTH))
        x, y = entry["places"][-1]
        shapes.insert(kdb.DBox(x - END_MARK, y - END_MARK, x + END_MARK, y + END_MARK))

    # Scale and caption
    slot = (die[2] - die[0]) / len(SLACK_COLOURS)
    for index, layer in enumerate(bin_layers):
        x, y = die[0] + index * slot, die[1] - LEGEND_ROW
        top.shapes(layer).insert(kdb.DBox(x, y, x + 45.0, y + 45.0))
        label(f"{low + index * step:.3f}", x + 60.0, y + 22.5, 24.0)
    label(f"{len(worst)} worst endpoints, {args.title}, slack {low:.3f} to {high:.3f} ns",
          die[0], die[1] - CAPTION_ROW + 40.0, 24.0)
    label("A colour holds the slacks from its value up to the next. Lines join the cells of a path, "
          "a square marks its endpoint.", die[0], die[1] - CAPTION_ROW, 24.0)

    view = klay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "2"), ("text-color", "#000000"), ("bitmap-oversampling", "2")]:
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    # Later layers are drawn over earlier ones, so the worst bin comes last.
    styles = [(cell_layer, CELL_COLOUR, CELL_COLOUR, 0, 0), (macro_layer, MACRO_COLOUR, 0, 1, 1),
              (text_layer, TEXT_COLOUR, 0, 1, 0)]
    styles += reversed([(layer, colour, colour, 0, 1) for layer, colour in zip(bin_layers, SLACK_COLOURS)])
    for layer, frame, fill, pattern, line_width in styles:
        node = klay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color, node.fill_color = frame, fill
        node.dither_pattern, node.width = pattern, line_width
        view.insert_layer(view.end_layers(), node)

    margin = 20.0
    bottom = die[1] - CAPTION_ROW - margin
    view.zoom_box(kdb.DBox(die[0] - margin, bottom, die[2] + margin, die[3] + margin))
    height = round(args.width * (die[3] + margin - bottom) / (die[2] - die[0] + 2 * margin))
    view.save_image(args.picture, args.width, height)

    with open(args.report, "w") as report:
        report.write(f"{'rank':>4} {'slack_ns':>9} {'cells':>5} {'reach_um':>9}  {'group':<10} startpoint -> endpoint\n")
        for rank, entry in enumerate(worst, 1):
            report.write(f"{rank:>4} {entry['slack']:>9.3f} {len(entry['places']):>5} {entry['reach']:>9.1f}  "
                         f"{entry['group']:<10} {entry['start']} -> {entry['end']}\n")
    recovery = sum(1 for entry in paths if entry["check"] == "recovery")
    print(f"picture_paths: {len(worst)} setup endpoints drawn, slack {low:.3f} to {high:.3f} ns, "
          f"{recovery} recovery paths of the report left out -> {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
