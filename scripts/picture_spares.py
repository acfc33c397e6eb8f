#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_units import read_def, read_lefs, sections  # noqa: E402

CELL_COLOUR = 0xc8c8c8
MACRO_COLOUR = 0x000000
SPARE_COLOUR = 0x1060d0
USED_COLOUR = 0xe01010
WIRE_COLOUR = 0x109040
SKIPPED_MASTER = re.compile(r"_(fill|decap)")
LEGEND_ROW = 80.0   # um
LEGEND_CHARACTER = 21.0   # um, the font's advance at the legend's size


def cluster_of(name, prefix):
    match = re.match(re.escape(prefix) + r"_(\d+)_", name)
    return match.group(1) if match else None


def routed_wires(path, wanted):
    # Every straight segment of the listed nets, as (x0, y0, x1, y1) in um.
    dbu = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
            break
    wires = []
    for section, text in sections(path, {"NETS"}):
        if section != "NETS":
            continue
        name = text.split()[1].replace("\\", "")
        if name not in wanted:
            continue
        text = re.sub(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)", "", text)
        for run in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            points, last = [], None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", run):
                if last is None and "*" in (x, y):
                    continue
                point = (float(last[0] if x == "*" else x), float(last[1] if y == "*" else y))
                points.append(point)
                last = point
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                wires.append((x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--eco-report", help="the ECO's report: its spares in use are drawn in red, the nets whose pins it changed in green")
    parser.add_argument("--eco-def", help="the ECO's routed DEF, for the wires of those nets")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_path, masters)
    used, rerouted = set(), set()
    if args.eco_report:
        for line in open(args.eco_report):
            fields = line.split()
            if fields[:1] == ["spare"]:
                used.add(fields[1])
            elif fields[:2] == ["rerouted", "net"]:
                rerouted.add(fields[2].rstrip(":").replace("\\", ""))
        if not used or not rerouted:
            sys.exit(f"picture_spares: {args.eco_report} names no spare or no rerouted net")
    wires = routed_wires(args.eco_def, rerouted) if args.eco_def else []
    if args.eco_def and not wires:
        sys.exit(f"picture_spares: {args.eco_def} holds no wire of the rerouted nets")

    die = design["die"]
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    cell_layer, macro_layer, spare_layer = layout.layer(1, 0), layout.layer(2, 0), layout.layer(3, 0)
    used_layer, wire_layer, text_layer = layout.layer(4, 0), layout.layer(5, 0), layout.layer(6, 0)

    def label(text, x, y, size):
        shape = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
        shape.valign, shape.size = 1, size
        top.shapes(text_layer).insert(shape)

    # Cells in grey, each spare cluster as one box around its cells, so that
    # it shows at the picture's scale.
    clusters = {}
    for name, instance in design["instances"].items():
        box = kdb.DBox(*instance["box"])
        if masters[instance["master"]]["block"]:
            top.shapes(macro_layer).insert(box)
            continue
        if SKIPPED_MASTER.search(instance["master"]):
            continue
        cluster = cluster_of(name, args.prefix)
        if cluster is None:
            top.shapes(cell_layer).insert(box)
        else:
            clusters[cluster] = clusters.get(cluster, kdb.DBox()) + box
        if name in used:
            top.shapes(used_layer).insert(box.enlarged(6.0, 6.0))
    if not clusters:
        sys.exit(f"picture_spares: {args.def_path} has no cells named {args.prefix}_*")
    for box in clusters.values():
        top.shapes(spare_layer).insert(box.enlarged(4.0, 4.0))
    for x0, y0, x1, y1 in wires:
        top.shapes(wire_layer).insert(kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x1, y1)], 3.0))
    top.shapes(macro_layer).insert(kdb.DBox(*die))

    # The green nets are the script's own, read from its report. The router
    # may also move a neighbour's wiring, which the sign-off counts as
    # rerouted too, so the legend names the count that it draws.
    legend = [("logic", cell_layer), (f"spare cluster ({len(clusters)})", spare_layer)]
    if used:
        legend += [(f"spare in use ({len(used)})", used_layer),
                   (f"net whose pins the ECO script changed ({len(rerouted)})", wire_layer)]
    # Entries run west to east and wrap below the die's width.
    row, x = 1, die[0]
    for text, layer in legend:
        width = 65.0 + len(text) * LEGEND_CHARACTER + 60.0
        if x > die[0] and x + width > die[2]:
            row, x = row + 1, die[0]
        y = die[1] - row * LEGEND_ROW
        top.shapes(layer).insert(kdb.DBox(x, y, x + 45.0, y + 45.0))
        label(text, x + 65.0, y + 22.5, 26.0)
        x += width

    view = klay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "2"), ("text-color", "#000000"), ("bitmap-oversampling", "2")]:
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    # The spares in use are drawn over the rerouted wires, which end on them.
    styles = [(cell_layer, CELL_COLOUR, CELL_COLOUR, 0, 0), (macro_layer, MACRO_COLOUR, 0, 1, 1),
              (spare_layer, SPARE_COLOUR, SPARE_COLOUR, 0, 1), (wire_layer, WIRE_COLOUR, WIRE_COLOUR, 0, 0),
              (used_layer, USED_COLOUR, USED_COLOUR, 0, 1), (text_layer, MACRO_COLOUR, 0, 1, 0)]
    for layer, frame, fill, pattern, line_width in styles:
        node = klay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color, node.fill_color = frame, fill
        node.dither_pattern, node.width = pattern, line_width
        view.insert_layer(view.end_layers(), node)

    margin = 20.0
    bottom = die[1] - row * LEGEND_ROW - margin
    view.zoom_box(kdb.DBox(die[0] - margin, bottom, die[2] + margin, die[3] + margin))
    height = round(args.width * (die[3] + margin - bottom) / (die[2] - die[0] + 2 * margin))
    view.save_image(args.picture, args.width, height)
    print(f"picture_spares: {len(clusters)} clusters, {len(used)} spares in use, "
          f"{len(rerouted)} nets whose pins the ECO script changed, with {len(wires)} wire segments -> {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
