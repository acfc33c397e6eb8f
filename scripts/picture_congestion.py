#!/usr/bin/env python3
import argparse
import collections
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_units import read_def, read_lefs  # noqa: E402

# Share of a gcell's tracks in use, after the router's adjustments
BINS = [(0.0, 0xd8ecd8), (0.5, 0x98d090), (0.7, 0xe8d040), (0.85, 0xf08020), (1.0, 0xc00000)]
MACRO_COLOUR = 0x606060
TEXT_COLOUR = 0x000000
LEGEND_ROW = 80.0
CAPTION_ROW = 175.0


def read_layers(path):
    layers = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["layer", "direction", "pitch_um", "adjustment"]:
            sys.exit(f"picture_congestion: {path}: unexpected header {header}")
        for line in stream:
            name, direction, pitch, adjustment = line.split()
            layers[name] = (direction, float(pitch), float(adjustment))
    if not layers:
        sys.exit(f"picture_congestion: {path} lists no layer")
    return layers


def read_guides(path, layers):
    boxes, net, inside = [], None, False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                inside = True
            elif fields == [")"]:
                inside, net = False, None
            elif not inside:
                net = fields[0]
            elif len(fields) == 5 and fields[4] in layers:
                boxes.append((net, fields[4], *(int(value) for value in fields[:4])))
            elif len(fields) == 5 and fields[4] == "Metal1":
                continue
            else:
                sys.exit(f"picture_congestion: {path}:{number}: unparsed line {line.strip()}")
    if not boxes:
        sys.exit(f"picture_congestion: {path} holds no guide")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draw the router's use of each gcell from its route guides.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    layers = read_layers(args.layers)
    boxes = read_guides(args.guides, layers)
    masters = read_lefs(args.lef)
    design = read_def(args.def_path, masters)
    dbu = 1000.0

    # The gcell is the smallest guide's side. A guide longer than one gcell
    # along its layer is a wire, which takes a track on every gcell edge that
    # it crosses; single gcells are vias and pin access.
    gcell = min(min(x1 - x0, y1 - y0) for _, _, x0, y0, x1, y1 in boxes)
    if gcell <= 0:
        sys.exit("picture_congestion: a guide has no area")
    crossings = collections.defaultdict(set)
    for net, layer, x0, y0, x1, y1 in boxes:
        horizontal = layers[layer][0] == "horizontal"
        first, last = (x0 // gcell, (x1 - 1) // gcell) if horizontal else (y0 // gcell, (y1 - 1) // gcell)
        across = range(y0 // gcell, (y1 - 1) // gcell + 1) if horizontal else range(x0 // gcell, (x1 - 1) // gcell + 1)
        for line in across:
            for step in range(first, last):
                edge = (step, line) if horizontal else (line, step)
                crossings[(edge, horizontal, layer)].add(net)

    size = gcell / dbu
    capacity = {name: int(size / pitch + 1e-6) * (1.0 - adjustment) for name, (_, pitch, adjustment) in layers.items()}
    macros = [instance["box"] for instance in design["instances"].values() if masters[instance["master"]]["block"]]

    def covered(column, row):
        x, y = (column + 0.5) * size, (row + 0.5) * size
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros)

    # A gcell takes the fullest edge that leaves it eastwards or northwards.
    share = {}
    for ((column, row), horizontal, layer), nets in crossings.items():
        if capacity[layer] <= 0:
            continue
        value = len(nets) / capacity[layer]
        if value > share.get((column, row), (0.0, ""))[0]:
            share[(column, row)] = (value, layer)

    die = design["die"]
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    macro_layer, text_layer = layout.layer(1, 0), layout.layer(2, 0)
    bin_layers = [layout.layer(10 + index, 0) for index in range(len(BINS))]

    def label(text, x, y, height):
        shape = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
        shape.valign, shape.size = 1, height
        top.shapes(text_layer).insert(shape)

    counts = collections.Counter()
    over = []
    for (column, row), (value, layer) in share.items():
        index = max(i for i, (low, _) in enumerate(BINS) if value >= low)
        counts[index] += 1
        if value > 1.0 and not covered(column, row):
            over.append((value, column * size, row * size, layer))
        top.shapes(bin_layers[index]).insert(kdb.DBox(column * size, row * size, (column + 1) * size, (row + 1) * size))
    for box in macros:
        top.shapes(macro_layer).insert(kdb.DBox(*box))
    top.shapes(macro_layer).insert(kdb.DBox(*die))

    slot = (die[2] - die[0]) / len(BINS)
    for index, (low, _) in enumerate(BINS):
        x, y = die[0] + index * slot, die[1] - LEGEND_ROW
        top.shapes(bin_layers[index]).insert(kdb.DBox(x, y, x + 45.0, y + 45.0))
        high = BINS[index + 1][0] if index + 1 < len(BINS) else None
        text = f"{100 * low:.0f}% and more" if high is None else f"{100 * low:.0f} to {100 * high:.0f}%"
        label(text, x + 60.0, y + 22.5, 24.0)
    label(f"{args.title}: the fullest edge of each {size:.1f} um gcell, wires over the tracks that the router may use",
          die[0], die[1] - CAPTION_ROW + 40.0, 24.0)
    label("Macros are outlined in grey. Estimated from the route guides.",
          die[0], die[1] - CAPTION_ROW, 24.0)

    view = klay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "2"), ("text-color", "#000000"), ("bitmap-oversampling", "2")]:
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(layer, colour, colour, 0, 0) for layer, (_, colour) in zip(bin_layers, BINS)]
    styles += [(macro_layer, MACRO_COLOUR, 0, 1, 1), (text_layer, TEXT_COLOUR, 0, 1, 0)]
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
        report.write(f"gcell {size:.2f} um, {len(boxes)} guides, {len(share)} gcells with a wire across an edge\n")
        for index, (low, _) in enumerate(BINS):
            report.write(f"gcells whose fullest edge takes {100 * low:3.0f}% and more: {counts[index]}\n")
        for value, x, y, layer in sorted(over, reverse=True)[:20]:
            report.write(f"over its tracks: {100 * value:.0f}% of {layer} at ({x:.1f}, {y:.1f}) um\n")
    print(f"picture_congestion: {len(share)} gcells, {counts[len(BINS) - 1]} at or over their tracks "
          f"({len(over)} outside the macros) -> {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
