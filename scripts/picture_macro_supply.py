#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# The kit's GDS layers of the metal stack below the macros' supply bars
KIT_LAYERS = [("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49), ("Metal4", 50)]
BAR_LAYER = "Metal4"
INNER_LAYER = "Metal3"
SAMPLE_STEP = 0.5   # um between cuts across the macro's own supply metal

# DEF orientation as a KLayout rotation or mirror, before the shift to the placed corner
ORIENTATIONS = {"N": kdb.DTrans.R0, "W": kdb.DTrans.R90, "S": kdb.DTrans.R180, "E": kdb.DTrans.R270,
                "FN": kdb.DTrans.M90, "FS": kdb.DTrans.M0, "FW": kdb.DTrans.M45, "FE": kdb.DTrans.M135}

PANEL_MARGIN = 14.0   # um beside each macro, so that straps just outside it show
PANEL_GAP = 36.0      # um between panels
TITLE_ROW = 40.0      # um
LEGEND_ROW = 26.0     # um


# MACRO VIEWS
def read_macro_lef(path, master):
    size, pins, pin = None, collections.defaultdict(list), None
    inside, layer = False, None
    for line in open(path, errors="replace"):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            inside = fields[1] == master
        elif not inside:
            continue
        elif fields[0] == "SIZE" and pin is None:
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = fields[1]
        elif fields[0] == "LAYER" and pin is not None:
            layer = fields[1]
        elif fields[0] == "RECT" and pin is not None and layer == BAR_LAYER:
            pins[pin].append(kdb.DBox(*(float(value) for value in fields[1:5])))
        elif fields[0] == "END" and len(fields) > 1:
            if fields[1] == pin:
                pin = None
            elif fields[1] == master:
                break
    if size is None:
        sys.exit(f"picture_macro_supply: {path} has no macro {master}")
    return size, pins


def inner_nets(gds_path, master, pins, resistances):
    # Trace the kit's layout from Metal1 to Metal4 and find, for every bar,
    # the net it lies on, and the Metal3 that each supply pin owns.
    layout = kdb.Layout()
    layout.read(gds_path)
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"picture_macro_supply: {gds_path} has no cell {master}")
    extractor = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, cell, []))
    layers = {name: extractor.make_layer(layout.layer(number, 0), name) for name, number in KIT_LAYERS}
    names = [name for name, _ in KIT_LAYERS]
    for name in names:
        extractor.connect(layers[name])
    for lower, upper in zip(names, names[1:]):
        extractor.connect(layers[lower], layers[upper])
    extractor.extract_netlist()

    joined, inner, along = {}, {}, {}
    for pin, bars in pins.items():
        nets = set()
        for bar in bars:
            net = extractor.probe_net(layers[BAR_LAYER], bar.center())
            if net is None:
                sys.exit(f"picture_macro_supply: no metal under {pin} at {bar.center()} in {gds_path}")
            nets.add(net.cluster_id)
        joined[pin] = len(nets)
        if len(nets) == 1:
            shapes = extractor.shapes_of_net(net, layers[INNER_LAYER], True).merged()
            inner[pin] = [polygon.to_dtype(layout.dbu) for polygon in shapes.each()]
            along[pin] = resistance_along(extractor, layers, net, layout, resistances, bars)
    return joined, inner, along


def resistance_along(extractor, layers, net, layout, resistances, bars):
    # Resistance per um of the pin's own metal below the bars, along the
    # macro's length (x in its own frame, across the bars), in cuts every
    # SAMPLE_STEP. The metal layers of a cut add in parallel, and the mean
    # over the cuts is the series resistance per um.
    metals = {name: extractor.shapes_of_net(net, layers[name], True).merged()
              for name, _ in KIT_LAYERS if name.startswith("Metal") and name != BAR_LAYER}
    left = min(bar.center().x for bar in bars)
    right = max(bar.center().x for bar in bars)
    height = max(bar.top for bar in bars)
    figures = []
    x = left
    while x <= right:
        cut = kdb.Region(kdb.DBox(x, -1.0, x + 0.01, height + 1.0).to_itype(layout.dbu))
        conductance = 0.0
        for name, region in metals.items():
            width = sum(polygon.bbox().height() for polygon in (region & cut).merged().each()) * layout.dbu
            conductance += width / resistances[name]
        if conductance == 0:
            sys.exit(f"picture_macro_supply: no metal below the bars joins them at x = {x:.2f} um")
        figures.append(1000.0 / conductance)
        x += SAMPLE_STEP
    return sum(figures) / len(figures), max(figures)


def sheet_resistances(path):
    resistances, layer = {}, None
    for line in open(path, errors="replace"):
        fields = line.replace(";", " ").split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            layer = fields[1]
        elif len(fields) >= 3 and fields[:2] == ["RESISTANCE", "RPERSQ"] and layer is not None:
            resistances[layer] = float(fields[2])
    missing = [name for name, _ in KIT_LAYERS if name.startswith("Metal") and name not in resistances]
    if missing:
        sys.exit(f"picture_macro_supply: {path} gives no sheet resistance for {', '.join(missing)}")
    return resistances


# PLACED DESIGN
def read_def(path, master):
    dbu, macros, vias, straps, bottom = 1000.0, {}, collections.defaultdict(list), collections.defaultdict(list), {}
    section, net, pins_of_net = None, None, collections.defaultdict(set)
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(stripped.split()[3])
        elif stripped.startswith(("VIAS ", "COMPONENTS ", "SPECIALNETS ")):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section == "VIAS" and stripped.startswith("- "):
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", stripped)
            if layers:
                bottom[stripped.split()[1]] = layers.group(1)
        elif section == "COMPONENTS" and stripped.startswith("- ") and f" {master} " in stripped:
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
            if not placed:
                sys.exit(f"picture_macro_supply: unplaced macro: {stripped[:80]}")
            name = stripped.split()[1].replace("\\", "")
            macros[name] = (float(placed.group(1)) / dbu, float(placed.group(2)) / dbu, placed.group(3))
        elif section == "SPECIALNETS":
            if stripped.startswith("- "):
                net = stripped.split()[1]
                pins_of_net[net].update(re.findall(r"\( \* (\S+) \)", stripped))
            for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)", stripped):
                vias[net].append((via, float(x) / dbu, float(y) / dbu))
            stripe = re.search(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                               stripped)
            if stripe:
                width = float(stripe.group(1)) / dbu
                x0, y0 = float(stripe.group(2)) / dbu, float(stripe.group(3)) / dbu
                x1 = x0 if stripe.group(4) == "*" else float(stripe.group(4)) / dbu
                y1 = y0 if stripe.group(5) == "*" else float(stripe.group(5)) / dbu
                if x0 == x1:
                    straps[net].append(kdb.DBox(x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1)))
    if not macros:
        sys.exit(f"picture_macro_supply: {path} places no {master}")
    stacks = {net: [kdb.DPoint(x, y) for via, x, y in entries if bottom.get(via) == BAR_LAYER]
              for net, entries in vias.items()}
    net_of_pin = {pin: net for net, pins in pins_of_net.items() for pin in pins}
    if not any(stacks.values()) or not straps:
        sys.exit(f"picture_macro_supply: {path} has no supply straps or no via stacks on {BAR_LAYER}")
    return macros, stacks, straps, net_of_pin


def placement(size, x, y, orientation):
    rotation = kdb.DTrans(ORIENTATIONS[orientation])
    corner = rotation * kdb.DBox(0, 0, *size)
    return kdb.DTrans(kdb.DVector(x - corner.left, y - corner.bottom)) * rotation


# FED AND UNFED BARS
def survey(macros, size, pins, stacks, straps, net_of_pin):
    rows = []
    for name, (x, y, orientation) in sorted(macros.items()):
        transform = placement(size, x, y, orientation)
        outline = transform * kdb.DBox(0, 0, *size)
        for pin, bars in sorted(pins.items()):
            net = net_of_pin.get(pin)
            if net is None:
                sys.exit(f"picture_macro_supply: {pin} joins no supply net in the DEF")
            placed = [transform * bar for bar in bars]
            fed = [any(bar.contains(point) for point in stacks.get(net, [])) for bar in placed]
            area = sum(bar.area() for bar in placed)
            unfed = sum(bar.area() for bar, is_fed in zip(placed, fed) if not is_fed)
            fed_centres = [bar.center() for bar, is_fed in zip(placed, fed) if is_fed]
            reach = max((min(bar.center().distance(centre) for centre in fed_centres)
                         for bar, is_fed in zip(placed, fed) if not is_fed), default=0.0) if fed_centres else None
            rows.append({"macro": name, "pin": pin, "net": net, "transform": transform, "outline": outline,
                         "bars": placed, "fed": fed, "reach": reach,
                         "unfed_share": unfed / area,
                         "nearest": nearest_strap([bar for bar, is_fed in zip(placed, fed) if not is_fed],
                                                  straps.get(net, []))})
    return rows


def nearest_strap(bars, straps):
    # Gap from the unfed bars' span to the nearest strap of the net, across the bars
    if not bars:
        return None
    span = kdb.DBox()
    for bar in bars:
        span += bar
    gaps = []
    for strap in straps:
        if strap.top < span.bottom or strap.bottom > span.top:
            continue
        if strap.right < span.left:
            gaps.append(span.left - strap.right)
        elif strap.left > span.right:
            gaps.append(strap.left - span.right)
        else:
            gaps.append(0.0)
    return min(gaps) if gaps else None


def report(rows, joined, along, out):
    lines = [f"{'macro':<40} {'pin':<10} {'net':<4} {'bars':>4} {'fed':>4} {'unfed area':>10} "
             f"{'nearest strap':>13} {'farthest':>10}"]
    for row in rows:
        nearest = "-" if row["nearest"] is None else f"{row['nearest']:.2f} um"
        reach = "none fed" if row["reach"] is None else f"{row['reach']:.1f} um"
        lines.append(f"{row['macro']:<40} {row['pin']:<10} {row['net']:<4} {len(row['bars']):>4} "
                     f"{sum(row['fed']):>4} {100 * row['unfed_share']:>9.1f}% {nearest:>13} {reach:>10}")
    lines += ["", "fed: a via stack from the bar to a TopMetal1 strap of its net lies on the bar",
              "nearest strap: from the span of the unfed bars to the nearest strap of the net",
              "farthest: from an unfed bar to the nearest fed bar of its pin, centre to centre", "",
              "joined inside the macro's own layout, Metal1 to Metal4:"]
    for pin, count in sorted(joined.items()):
        if count == 1:
            mean, worst = along[pin]
            lines.append(f"  {pin:<10} all bars on one net, below {BAR_LAYER} {mean:.1f} mohm per um along the "
                         f"macro on average, {worst:.1f} at most")
        else:
            lines.append(f"  {pin:<10} bars on {count} separate nets")
    out.write("\n".join(lines) + "\n")


# PICTURE
def panel_label(name):
    match = re.search(r"g_bank\[(\d)\]\.u_(\w)\.", name)
    return f"{match.group(2).upper()}{match.group(1)}" if match else name


def pin_side(row, size):
    # The signal pins lie along the macro's own south edge.
    middle = row["transform"] * kdb.DPoint(size[0] / 2, 0)
    outline = row["outline"]
    gaps = {"west": middle.x - outline.left, "east": outline.right - middle.x,
            "south": middle.y - outline.bottom, "north": outline.top - middle.y}
    return min(gaps, key=gaps.get)


def draw(rows, inner, size, stacks, straps, net, pin, path, width):
    shown = [row for row in rows if row["pin"] == pin and not all(row["fed"])]
    if not shown:
        shown = [row for row in rows if row["pin"] == pin]

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("macro_supply")
    styles = [
        ("other supply bars", 0xc8c8c8, 0xc8c8c8, 0),
        (f"{pin} bar joined by a via stack", 0x20a040, 0x20a040, 0),
        (f"{pin} bar with no via stack", 0xe04000, 0xe04000, 0),
        (f"{pin} Metal3 inside the macro", 0x8040c0, 0x8040c0, 0),
        (f"{net} strap, TopMetal1", 0x1860d0, 0x1860d0, 9),
        (f"via stack, Metal4 to TopMetal1", 0x000000, 0x000000, 0),
    ]
    layers = [layout.layer(index + 1, 0) for index in range(len(styles))]
    other, fed_layer, unfed_layer, inner_layer, strap_layer, stack_layer = layers
    outline_layer = layout.layer(20, 0)
    text_layer = layout.layer(21, 0)

    def label(text, x, y, size, centred):
        shape = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
        shape.halign = 1 if centred else 0
        shape.valign, shape.size = 1, size
        top.shapes(text_layer).insert(shape)

    left = 0.0
    bottom = None
    for row in shown:
        outline = row["outline"]
        window = outline.enlarged(PANEL_MARGIN, 0)
        shift = kdb.DTrans(kdb.DVector(left - window.left, -outline.bottom))
        bottom = 0.0
        for other_row in rows:
            if other_row["macro"] == row["macro"] and other_row["pin"] != pin:
                for bar in other_row["bars"]:
                    top.shapes(other).insert(shift * bar)
        for bar, is_fed in zip(row["bars"], row["fed"]):
            top.shapes(fed_layer if is_fed else unfed_layer).insert(shift * bar)
        for polygon in inner.get(pin, []):
            top.shapes(inner_layer).insert(shift * (row["transform"] * polygon))
        for strap in straps.get(net, []):
            clipped = strap & window
            if not clipped.empty() and clipped.width() > 0:
                top.shapes(strap_layer).insert(shift * clipped)
        for point in stacks.get(net, []):
            if outline.contains(point):
                top.shapes(stack_layer).insert(shift * kdb.DBox(point.x - 1.1, point.y - 1.4,
                                                                point.x + 1.1, point.y + 1.4))
        top.shapes(outline_layer).insert(shift * outline)
        title = f"{panel_label(row['macro'])}, pins {pin_side(row, size)}"
        label(title, left + window.width() / 2, outline.height() + TITLE_ROW * 0.7, 9.0, True)
        label(f"{sum(row['fed'])} of {len(row['bars'])} {pin} bars fed", left + window.width() / 2,
              outline.height() + TITLE_ROW * 0.3, 9.0, True)
        left += window.width() + PANEL_GAP

    total_width = left - PANEL_GAP
    for index, (text, _, _, _) in enumerate(styles):
        y = -LEGEND_ROW * (1 + index)
        swatch = kdb.DBox(0, y - 7, 14, y + 7)
        top.shapes(layers[index]).insert(swatch)
        top.shapes(outline_layer).insert(swatch)
        label(text, 22, y, 9.0, False)

    view = klay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "2"), ("text-color", "#000000"), ("bitmap-oversampling", "2")]:
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    properties = [(layer, frame, fill, pattern) for layer, (_, frame, fill, pattern) in zip(layers, styles)]
    properties += [(outline_layer, 0x000000, 0, 1), (text_layer, 0x000000, 0, 1)]
    for layer, frame, fill, pattern in properties:
        node = klay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color, node.fill_color, node.dither_pattern = frame, fill, pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    margin = 10.0
    height_um = shown[0]["outline"].height() + TITLE_ROW
    low = -LEGEND_ROW * (len(styles) + 1)
    view.zoom_box(kdb.DBox(-margin, low - margin, total_width + margin, height_um + margin))
    height = round(width * (height_um - low + 2 * margin) / (total_width + 2 * margin))
    view.save_image(path, width, height)


def main():
    parser = argparse.ArgumentParser(description="Draws the supply bars of the line macros, marks the bars that "
                                     "no via stack feeds, and reports whether the macro's own layout joins them.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="the macro's LEF")
    parser.add_argument("--gds", required=True, help="the macro's GDS from the kit")
    parser.add_argument("--macro", required=True, help="master name")
    parser.add_argument("--pin", default="VDD!", help="pin to draw")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=1200, help="pixels")
    arguments = parser.parse_args()

    size, pins = read_macro_lef(arguments.lef, arguments.macro)
    if arguments.pin not in pins:
        sys.exit(f"picture_macro_supply: {arguments.macro} has no {BAR_LAYER} shapes on {arguments.pin}")
    supply_pins = {pin: bars for pin, bars in pins.items() if pin.startswith(("VDD", "VSS"))}
    resistances = sheet_resistances(arguments.tech_lef)
    joined, inner, along = inner_nets(arguments.gds, arguments.macro, supply_pins, resistances)
    macros, stacks, straps, net_of_pin = read_def(arguments.def_path, arguments.macro)
    rows = survey(macros, size, supply_pins, stacks, straps, net_of_pin)

    with open(arguments.report, "w") as out:
        report(rows, joined, along, out)
    net = net_of_pin[arguments.pin]
    draw(rows, inner, size, stacks, straps, net, arguments.pin, arguments.picture, arguments.width)
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
