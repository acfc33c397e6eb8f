#!/usr/bin/env python3

import argparse
import collections
import math
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# UNITS
# Each group is a set of instance-name prefixes, matched in this order, and a
# unit gathers groups, so that a lane's front and back halves can be told apart.
UNITS = [
    ("lane 0", {"lane 0 front": ("g_lane[0].u_lane.u_front_eval.", "g_lane[0].u_lane.u_innovation."),
                "lane 0 back": ("g_lane[0].",)}),
    ("lane 1", {"lane 1 front": ("g_lane[1].u_lane.u_front_eval.", "g_lane[1].u_lane.u_innovation."),
                "lane 1 back": ("g_lane[1].",)}),
    ("noise table", {"noise table": ("u_noise_table.",)}),
    ("line window", {"line window X": ("u_line_window.g_bank[0].u_x.", "u_line_window.g_bank[1].u_x."),
                     "line window Z": ("u_line_window.g_bank[0].u_z.", "u_line_window.g_bank[1].u_z."),
                     "line window Y": ("u_line_window.g_bank[0].u_y.", "u_line_window.g_bank[1].u_y."),
                     "line window control": ("u_line_window.",)}),
    ("level memory", {"level memory": ("u_level_memory.",)}),
    ("register bank and shadows", {"register bank": ("u_regbank.",), "shadows": ("u_shadows.",)}),
    ("frame control and resets", {"frame control": ("u_frame_ctrl.",),
                                  "resets": ("u_core_reset.", "u_axil_reset.", "u_core_axil_reset.")}),
    ("stream slices", {"stream slices": ("u_pix_slice.", "u_state_slice.", "u_out_slice.")}),
]

# Legend order and colours, by group. Buffers and ties are drawn grey.
LEGEND = [
    ("lane 0 front half", 0x80b4ff, ("lane 0 front",)),
    ("lane 0 back half", 0x1848a8, ("lane 0 back",)),
    ("lane 1 front half", 0xffb070, ("lane 1 front",)),
    ("lane 1 back half", 0xc04000, ("lane 1 back",)),
    ("noise table", 0x20a040, ("noise table",)),
    ("line window", 0x9040d0, ("line window X", "line window Z", "line window Y", "line window control")),
    ("level memory", 0x00b0c0, ("level memory",)),
    ("register bank, shadows", 0xe02890, ("register bank", "shadows")),
    ("frame control, resets", 0x806000, ("frame control", "resets")),
    ("stream slices", 0xd0b000, ("stream slices",)),
    ("buffers and ties", 0xb0b0b0, ()),
]
MACRO_COLOUR = 0x000000

# Cells that carry no logic of a unit: placement filler, the repair's and the
# clock tree's buffers, hold delays, ties and scan lockup latches.
SKIPPED_MASTER = re.compile(r"_(fill|decap)")
TIE_MASTER = re.compile(r"_tie(hi|lo)")
BUFFER_MASTER = re.compile(r"_(buf|inv|dlygate\w*|dllrq)_\d+$")
SYNTHESIZED_NAME = re.compile(r"^_\d+_$")
ROTATED = {"E", "W", "FE", "FW"}
LEGEND_ROW = 80.0   # um

BIN = 100.0   # um, columns of the histogram
PLANNED_PAIRS = {"lane 0": "x", "noise table": "z", "lane 1": "y"}   # unit under its line-window pair
PAIRS = [
    ("lane 0 front", "lane 0 back"), ("lane 1 front", "lane 1 back"),
    ("line window X", "lane 0 back"), ("line window Y", "lane 1 back"),
    ("line window Z", "lane 0 back"), ("line window Z", "lane 1 back"),
    ("stream slices", "lane 0 back"), ("stream slices", "lane 1 back"),
    ("noise table", "lane 0 front"), ("noise table", "lane 1 front"),
    ("noise table", "lane 0 back"), ("noise table", "lane 1 back"),
]


# LIBRARY VIEWS
def read_lefs(paths):
    masters = {}
    for path in paths:
        name, pin = None, None
        for line in open(path, errors="replace"):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                masters[name] = {"size": None, "block": False, "outputs": set()}
            elif name is None:
                continue
            elif fields[0] == "PIN":
                pin = fields[1]
            elif fields[0] == "CLASS" and pin is None:
                masters[name]["block"] = fields[1] == "BLOCK"
            elif fields[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "DIRECTION" and pin is not None and fields[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == name:
                    name = None
    if not masters:
        sys.exit("picture_units: the LEF files hold no cells")
    return masters


# PLACED DESIGN
def sections(path, wanted):
    section, current = None, []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            fields = stripped.split()
            if fields and fields[0] in wanted and stripped.endswith(";"):
                section = fields[0]
            elif stripped.startswith("DIEAREA"):
                yield "DIEAREA", stripped
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        current.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(current)
            current = []


def read_def(path, masters):
    design = {"die": None, "instances": {}, "nets": [], "blockages": []}
    dbu = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
            break
    for section, text in sections(path, {"COMPONENTS", "NETS", "BLOCKAGES"}):
        if section == "DIEAREA":
            numbers = [float(value) / dbu for value in re.findall(r"-?\d+", text)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                sys.exit(f"picture_units: unplaced component: {text[:80]}")
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master not in masters or masters[master]["size"] is None:
                sys.exit(f"picture_units: no LEF size for {master}")
            width, height = masters[master]["size"]
            if match.group(5) in ROTATED:
                width, height = height, width
            x, y = float(match.group(3)) / dbu, float(match.group(4)) / dbu
            design["instances"][name] = {"master": master, "box": (x, y, x + width, y + height)}
        elif section == "NETS":
            head = text.split(" + ")[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
            if pins:
                design["nets"].append(pins)
        elif section == "BLOCKAGES":
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if rect:
                design["blockages"].append(tuple(float(value) / dbu for value in rect.groups()))
    if design["die"] is None or not design["instances"] or not design["nets"]:
        sys.exit(f"picture_units: {path} has no die, components or nets")
    return design


# UNIT OF EVERY CELL
def group_of(name):
    for _, groups in UNITS:
        for group, prefixes in groups.items():
            if name.startswith(prefixes):
                return group
    return None


def classify(design, masters):
    kinds, groups = {}, {}
    for name, instance in design["instances"].items():
        master = instance["master"]
        group = group_of(name)
        if SKIPPED_MASTER.search(master):
            kinds[name] = "skipped"
        elif masters[master]["block"]:
            kinds[name] = "macro"
            groups[name] = group
        elif TIE_MASTER.search(master):
            kinds[name] = "support"
        elif BUFFER_MASTER.search(master) and group is None and not SYNTHESIZED_NAME.match(name):
            kinds[name] = "support"
        elif group is not None:
            kinds[name] = "named"
            groups[name] = group
        else:
            kinds[name] = "logic"
    return kinds, groups


def connectivity(design, masters):
    sinks, drivers = collections.defaultdict(list), collections.defaultdict(list)
    for pins in design["nets"]:
        sources = [inst for inst, pin in pins if pin in masters[design["instances"][inst]["master"]]["outputs"]]
        loads = [inst for inst, pin in pins if pin not in masters[design["instances"][inst]["master"]]["outputs"]]
        for source in sources:
            sinks[source].extend(loads)
        for load in loads:
            drivers[load].extend(sources)
    return sinks, drivers


def share_out(start, sinks, kinds, groups, memo):
    # Depth-first through the unnamed cells, down to the named cells and
    # macros that each one feeds. A cell's vote is the mean over its loads.
    stack = [(start, False)]
    active = set()
    while stack:
        name, expanded = stack.pop()
        if name in memo:
            continue
        loads = [load for load in sinks.get(name, []) if kinds[load] != "skipped"]
        if not expanded:
            active.add(name)
            stack.append((name, True))
            for load in loads:
                if kinds[load] in ("logic", "support") and load not in memo and load not in active:
                    stack.append((load, False))
            continue
        votes = collections.Counter()
        for load in loads:
            if kinds[load] in ("named", "macro"):
                votes[groups[load]] += 1.0
            elif load in memo:
                for group, weight in memo[load].items():
                    votes[group] += weight
        total = sum(votes.values())
        memo[name] = {group: weight / total for group, weight in votes.items()} if total else {}
        active.discard(name)
    return memo[start]


def label_logic(design, masters, kinds, groups):
    sinks, drivers = connectivity(design, masters)
    memo = {}
    mixed = 0
    for name, kind in kinds.items():
        if kind != "logic":
            continue
        votes = share_out(name, sinks, kinds, groups, memo)
        if votes:
            group, weight = max(votes.items(), key=lambda item: item[1])
            groups[name] = group
            mixed += weight < 0.5

    # Cells that feed only ports or nothing take the unit of their drivers.
    orphans = [name for name, kind in kinds.items() if kind == "logic" and name not in groups]
    for _ in range(10):
        left = []
        for name in orphans:
            votes = collections.Counter(groups[driver] for driver in drivers.get(name, []) if driver in groups)
            if votes:
                groups[name] = votes.most_common(1)[0][0]
            else:
                left.append(name)
        if len(left) == len(orphans):
            break
        orphans = left
    return mixed, orphans


# MEASURES
def unit_of(group):
    for unit, unit_groups in UNITS:
        if group in unit_groups:
            return unit
    return None


def statistics(boxes):
    areas = [(box[2] - box[0]) * (box[3] - box[1]) for box in boxes]
    total = sum(areas)
    centre_x = sum(area * (box[0] + box[2]) / 2 for area, box in zip(areas, boxes)) / total
    centre_y = sum(area * (box[1] + box[3]) / 2 for area, box in zip(areas, boxes)) / total
    spread_x = math.sqrt(sum(area * ((box[0] + box[2]) / 2 - centre_x) ** 2 for area, box in zip(areas, boxes)) / total)
    spread_y = math.sqrt(sum(area * ((box[1] + box[3]) / 2 - centre_y) ** 2 for area, box in zip(areas, boxes)) / total)
    return {
        "cells": len(boxes), "area": total, "centre": (centre_x, centre_y), "spread": (spread_x, spread_y),
        "box": (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes)),
    }


def columns(boxes, die):
    counts = [0] * int(math.ceil((die[2] - die[0]) / BIN))
    for box in boxes:
        counts[min(len(counts) - 1, int(((box[0] + box[2]) / 2 - die[0]) // BIN))] += 1
    return counts


def shared_nets(design, kinds, groups):
    shared = collections.Counter()
    for pins in design["nets"]:
        present = sorted({groups[inst] for inst, _ in pins if kinds[inst] != "support" and inst in groups})
        for index, first in enumerate(present):
            for second in present[index + 1:]:
                shared[first, second] += 1
    return shared


def report(design, kinds, groups, mixed, orphans, out):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    cells = collections.defaultdict(list)
    for name, kind in kinds.items():
        if kind in ("named", "logic") and name in groups:
            cells[groups[name]].append(design["instances"][name]["box"])
    count = collections.Counter(kinds.values())

    lines = [f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, centre line at x = {middle:.2f} um",
             f"named cells {count['named']}, unnamed logic {count['logic']} ({mixed} with under half of their "
             f"fanout in one group, {len(orphans)} without a unit), buffers and ties {count['support']}", "",
             f"{'unit or group':<28} {'cells':>6} {'um2':>7} {'centroid':>13} {'spread':>11} "
             f"{'bounding box':>27} {'west':>6}"]
    units = {}
    for unit, unit_groups in UNITS:
        units[unit] = [box for group in unit_groups for box in cells[group]]
        rows = [(unit, units[unit])]
        if len(unit_groups) > 1:
            rows += [("  " + group, cells[group]) for group in unit_groups]
        for title, boxes in rows:
            if not boxes:
                lines.append(f"{title:<28} none")
                continue
            figures = statistics(boxes)
            west = sum((box[0] + box[2]) / 2 < middle for box in boxes) / len(boxes)
            numbers = figures["centre"] + figures["spread"] + figures["box"]
            lines.append(f"{title:<28} {figures['cells']:>6} {figures['area']:>7.0f} "
                         + " ".join(f"{value:>6.0f}" for value in numbers) + f" {100 * west:>5.1f}%")

    lines += ["", f"cells per {BIN:.0f} um column, west to east"]
    for unit, boxes in units.items():
        lines.append(f"{unit:<28}" + "".join(f"{count:>5}" for count in columns(boxes, die)))

    lines += ["", "cells within the width of their pair"]
    for unit, part in PLANNED_PAIRS.items():
        edges = [x for name, kind in kinds.items() if kind == "macro" and f".u_{part}." in name
                 for x in design["instances"][name]["box"][0::2]]
        if not edges:
            sys.exit(f"picture_units: no macros of the {part.upper()} pair")
        inside = sum(min(edges) <= (box[0] + box[2]) / 2 <= max(edges) for box in units[unit])
        lines.append(f"{unit:<14} {part.upper()} pair {min(edges):>8.2f} to {max(edges):>8.2f} um "
                     f"{inside:>6} of {len(units[unit]):>6} ({100 * inside / len(units[unit]):.1f}%)")

    lines += ["", f"{'groups':<34} {'distance um':>12} {'shared nets':>12}"]
    centres = {group: statistics(boxes)["centre"] for group, boxes in cells.items() if boxes}
    shared = shared_nets(design, kinds, groups)
    for first, second in PAIRS:
        if first in centres and second in centres:
            distance = math.dist(centres[first], centres[second])
            nets = shared[tuple(sorted((first, second)))]
            lines.append(f"{first + ' and ' + second:<34} {distance:>12.0f} {nets:>12}")

    lines += ["", "macros"]
    for name, kind in sorted(kinds.items()):
        if kind == "macro":
            lines.append(f"{name:<40}" + "".join(f"{value:>9.2f}" for value in design["instances"][name]["box"]))
    out.write("\n".join(lines) + "\n")


# PICTURE
def draw(design, kinds, groups, path, width):
    die = design["die"]
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")

    # One layer per legend entry, then outlines, blockages and labels.
    entry_layers, group_layers = [], {}
    for index, (_, colour, entry_groups) in enumerate(LEGEND):
        layer = layout.layer(index + 1, 0)
        entry_layers.append((layer, colour))
        for group in entry_groups:
            group_layers[group] = layer
    support_layer = entry_layers[-1][0]   # buffers and ties come last
    outline_layer = layout.layer(30, 0)
    blockage_layer = layout.layer(31, 0)
    text_layer = layout.layer(32, 0)

    def label(text, x, y, size, centred):
        shape = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
        shape.halign = 1 if centred else 0
        shape.valign, shape.size = 1, size
        top.shapes(text_layer).insert(shape)

    for name, kind in kinds.items():
        box = kdb.DBox(*design["instances"][name]["box"])
        if kind == "support":
            top.shapes(support_layer).insert(box)
        elif kind in ("named", "logic") and name in groups:
            top.shapes(group_layers[groups[name]]).insert(box)
        elif kind == "macro":
            top.shapes(outline_layer).insert(box)
            label(macro_label(name), box.center().x, box.center().y, 40.0, True)
    top.shapes(outline_layer).insert(kdb.DBox(*die))
    for blockage in design["blockages"]:
        top.shapes(blockage_layer).insert(kdb.DBox(*blockage))

    # Legend in rows of three under the die.
    rows = math.ceil(len(LEGEND) / 3)
    pitch = (die[2] - die[0]) / 3
    for index, (text, _, _) in enumerate(LEGEND):
        x = die[0] + (index % 3) * pitch
        y = die[1] - LEGEND_ROW * (1 + index // 3)
        swatch = kdb.DBox(x, y, x + 45.0, y + 45.0)
        top.shapes(entry_layers[index][0]).insert(swatch)
        top.shapes(outline_layer).insert(swatch)
        label(text, x + 65.0, y + 22.5, 32.0, False)

    view = klay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "2"), ("text-color", "#000000"), ("bitmap-oversampling", "2")]:
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(layer, colour, colour, 0, 0) for layer, colour in entry_layers]
    styles += [(outline_layer, MACRO_COLOUR, 0, 1, 1), (blockage_layer, 0x606060, 0x606060, 5, 0),
               (text_layer, MACRO_COLOUR, 0, 1, 0)]
    for layer, frame, fill, pattern, line_width in styles:
        node = klay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color, node.fill_color = frame, fill
        node.dither_pattern, node.width = pattern, line_width
        view.insert_layer(view.end_layers(), node)

    margin = 20.0
    bottom = die[1] - LEGEND_ROW * rows - margin
    view.zoom_box(kdb.DBox(die[0] - margin, bottom, die[2] + margin, die[3] + margin))
    height = round(width * (die[3] + margin - bottom) / (die[2] - die[0] + 2 * margin))
    view.save_image(path, width, height)


def macro_label(name):
    match = re.search(r"g_bank\[(\d)\]\.u_(\w)\.", name)
    if match:
        return f"{match.group(2).upper()}{match.group(1)}"
    return "level memory" if name.startswith("u_level_memory.") else name


def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells of each unit and measures where they lie.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=1000, help="pixels")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_path, masters)
    kinds, groups = classify(design, masters)
    mixed, orphans = label_logic(design, masters, kinds, groups)

    named = collections.Counter(unit_of(group) for name, group in groups.items() if kinds[name] == "named")
    missing = [unit for unit, _ in UNITS if not named[unit]]
    if missing:
        sys.exit(f"picture_units: no named cells in {', '.join(missing)}")

    with open(arguments.report, "w") as out:
        report(design, kinds, groups, mixed, orphans, out)
    draw(design, kinds, groups, arguments.picture, arguments.width)
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
