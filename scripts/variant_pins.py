#!/usr/bin/env python3

import argparse
import os
import sys
import tomllib
from collections import Counter
from decimal import ROUND_FLOOR, Decimal, InvalidOperation

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from grade_pins import SHOWN_DIFFERENCES, Unreadable, read_lef  # noqa: E402

EDGES = ("south", "west", "north", "east")
SUPPLY_USES = ("POWER", "GROUND")
# A strap runs across the core, about 98% of the die height on both outlines.
# Shorter supply shapes are not part of the strap series, so only their layer
# and width are compared.
STRAP_SPAN = Decimal("0.9")
POSITION_COLUMNS = ("x_um", "y_um")


def um(value):
    return "(none)" if value is None else format(value.normalize(), "f")


def floor_divmod(value, step):
    quotient = (value / step).to_integral_value(rounding=ROUND_FLOOR)
    return quotient, value - quotient * step


# OUTLINE
def outline(macro, path):
    origin = macro["fields"].get("ORIGIN", "0 0").split()
    size = macro["fields"].get("SIZE", "").split()
    if [Decimal(value) for value in origin] != [0, 0]:
        raise Unreadable(f"{path}: ORIGIN {' '.join(origin)}, the check needs 0 0")
    if len(size) != 3 or size[1] != "BY":
        raise Unreadable(f"{path}: no SIZE of the form W BY H")
    return Decimal(size[0]), Decimal(size[2])


def limits_area(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "min" not in goals[0] or "max" not in goals[0]:
        raise Unreadable(f"{path}: no die_area_um2 goal with a min and a max")
    return Decimal(str(goals[0]["min"])), Decimal(str(goals[0]["max"]))


# SHAPES
def boxes(port):
    for layer, kind, mask, values in port:
        values = [Decimal(value) for value in values]
        xs, ys = values[0::2], values[1::2]
        yield layer, kind, mask, values, (min(xs), min(ys), max(xs), max(ys))


def footprint(ports):
    # layer, kind, mask and shape of every port, each shape taken from its own
    # lower left corner
    result = []
    for port in ports:
        shapes = []
        for layer, kind, mask, values, box in boxes(port):
            relative = tuple(um(value - box[index % 2]) for index, value in enumerate(values))
            shapes.append((layer, kind, mask or "", relative))
        result.append(tuple(sorted(shapes)))
    return tuple(sorted(result))


def footprint_text(item):
    return "; ".join(f"{layer} {kind}{' MASK ' + mask if mask else ''} {' '.join(values)}"
                     for port in item for layer, kind, mask, values in port)


# SIGNAL PINS
def signal_places(macro, path, size):
    # pin -> (edge, place along the edge), and the faults of the LEF itself
    width, height = size
    places, faults = {}, []
    for name, pin in macro["pins"].items():
        if pin["fields"].get("USE") in SUPPLY_USES:
            continue
        corners = [box for port in pin["ports"] for *_, box in boxes(port)]
        x0, y0 = min(box[0] for box in corners), min(box[1] for box in corners)
        x1, y1 = max(box[2] for box in corners), max(box[3] for box in corners)
        touched = [edge for edge, hit in zip(EDGES, (y0 == 0, x0 == 0, y1 == height, x1 == width)) if hit]
        if len(touched) != 1:
            faults.append(f"{path}: PIN {name} touches {' and '.join(touched) or 'none'} of the outline's edges")
            continue
        edge = touched[0]
        places[name] = (edge, (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2)
    return places, faults


def edge_sequences(places, names):
    sequences = {}
    for name in names:
        edge, along = places[name]
        sequences.setdefault(edge, []).append((along, name))
    return {edge: sorted(pins) for edge, pins in sequences.items()}


def compare_signals(reference, variant, reference_places, variant_places):
    differences = []
    counts = Counter()
    signal = {name for name, pin in reference["pins"].items() if pin["fields"].get("USE") not in SUPPLY_USES}
    variant_signal = {name for name, pin in variant["pins"].items() if pin["fields"].get("USE") not in SUPPLY_USES}
    for name in sorted(signal - variant_signal):
        differences.append(("signals", f"PIN {name} only in the reference"))
    for name in sorted(variant_signal - signal):
        differences.append(("signals", f"PIN {name} only in the variant"))

    common = sorted(signal & variant_signal)
    for name in common:
        first, second = reference["pins"][name], variant["pins"][name]
        counts["signals"] += 1
        for field in ("DIRECTION", "USE", "SHAPE"):
            if first["fields"].get(field) != second["fields"].get(field):
                differences.append(("signals", f"PIN {name} {field} {first['fields'].get(field, '(none)')} "
                                               f"against {second['fields'].get(field, '(none)')}"))
        counts["shapes"] += 1
        ours, theirs = footprint(first["ports"]), footprint(second["ports"])
        if ours != theirs:
            differences.append(("shapes", f"PIN {name} shape {footprint_text(ours)} against {footprint_text(theirs)}"))

    # Edges, then the order along each edge of the pins that keep their edge
    placed = [name for name in common if name in reference_places and name in variant_places]
    for name in placed:
        counts["edges"] += 1
        if reference_places[name][0] != variant_places[name][0]:
            differences.append(("edges", f"PIN {name} on the {reference_places[name][0]} edge "
                                         f"against the {variant_places[name][0]} edge"))
    kept = [name for name in placed if reference_places[name][0] == variant_places[name][0]]
    for label, places in (("reference", reference_places), ("variant", variant_places)):
        for edge, pins in edge_sequences(places, kept).items():
            for (along, name), (next_along, next_name) in zip(pins, pins[1:]):
                if along == next_along:
                    differences.append(("ranks", f"{label}: PIN {name} and PIN {next_name} share the place "
                                                 f"{um(along)} um along the {edge} edge"))
    first, second = edge_sequences(reference_places, kept), edge_sequences(variant_places, kept)
    for edge in EDGES:
        ours, theirs = first.get(edge, []), second.get(edge, [])
        for rank, ((_, name), (_, other)) in enumerate(zip(ours, theirs), 1):
            counts["ranks"] += 1
            if name != other:
                differences.append(("ranks", f"{edge} edge rank {rank}: {name} against {other}"))
    return differences, counts


# SUPPLY PINS
def strap_series(pin, height, west):
    # straps and shorter pieces of one supply pin, with the pitch and offset
    # of its straps from the core's west edge
    shapes = [(layer, box) for port in pin["ports"] for layer, _, _, _, box in boxes(port)]
    straps, pieces = [], []
    for layer, (x0, y0, x1, y1) in shapes:
        entry = {"layer": layer, "width": min(x1 - x0, y1 - y0), "centre": (x0 + x1) / 2 - west}
        (straps if y1 - y0 >= STRAP_SPAN * height else pieces).append(entry)
    straps.sort(key=lambda strap: strap["centre"])
    series = {"straps": straps, "pieces": pieces, "pitch": None, "offset": None, "faults": [],
              "layers": sorted({shape["layer"] for shape in straps + pieces}),
              "widths": sorted({shape["width"] for shape in straps + pieces})}
    if len(straps) < 2:
        series["faults"].append(f"has fewer than two straps across the core ({len(straps)}), so no pitch")
        return series

    # The most common spacing is the pitch, and the most common remainder of
    # the centres by it places the series, so one moved strap is named alone.
    centres = [strap["centre"] for strap in straps]
    spacings = Counter(second - first for first, second in zip(centres, centres[1:]))
    pitch = min(spacings, key=lambda spacing: (-spacings[spacing], spacing))
    if pitch <= 0:
        series["faults"].append(f"has most of its straps at one place, {um(centres[0])} um from the core's west edge")
        return series
    remainders = Counter(floor_divmod(centre, pitch)[1] for centre in centres)
    phase = min(remainders, key=lambda remainder: (-remainders[remainder], remainder))
    steps = set()
    for centre in centres:
        step, rest = floor_divmod(centre - phase, pitch)
        if rest:
            nearest = phase + pitch * (step + (1 if 2 * rest > pitch else 0))
            series["faults"].append(f"strap at {um(centre)} um from the core's west edge is off the "
                                    f"{um(pitch)} um pitch by {um(centre - nearest)} um")
        elif step in steps:
            series["faults"].append(f"has two straps at one place, {um(centre)} um from the core's west edge")
        else:
            steps.add(step)
    for step in sorted(set(range(int(min(steps)), int(max(steps)) + 1)) - steps):
        series["faults"].append(f"has no strap at {um(phase + pitch * step)} um from the core's west edge, "
                                f"a gap in the {um(pitch)} um pitch")
    series["pitch"], series["offset"] = pitch, phase + pitch * min(steps)
    return series


def compare_supplies(reference, variant, reference_size, variant_size, reference_west, variant_west):
    differences, summary = [], []
    supplies = {name for name, pin in reference["pins"].items() if pin["fields"].get("USE") in SUPPLY_USES}
    variant_supplies = {name for name, pin in variant["pins"].items() if pin["fields"].get("USE") in SUPPLY_USES}
    for name in sorted(supplies - variant_supplies):
        differences.append(("supplies", f"supply PIN {name} only in the reference"))
    for name in sorted(variant_supplies - supplies):
        differences.append(("supplies", f"supply PIN {name} only in the variant"))

    compared = 0
    for name in sorted(supplies & variant_supplies):
        first, second = reference["pins"][name], variant["pins"][name]
        for field in ("DIRECTION", "USE"):
            if first["fields"].get(field) != second["fields"].get(field):
                differences.append(("supplies", f"PIN {name} {field} {first['fields'].get(field, '(none)')} "
                                                f"against {second['fields'].get(field, '(none)')}"))
        ours = strap_series(first, reference_size[1], reference_west)
        theirs = strap_series(second, variant_size[1], variant_west)
        for label, series in (("reference", ours), ("variant", theirs)):
            for fault in series["faults"]:
                differences.append(("pitch", f"{label}: {name} {fault}"))
            compared += len(series["straps"])
        for item, key in (("layers", "layers"), ("widths", "widths")):
            if ours[key] != theirs[key]:
                differences.append(("supplies", f"{name} {item} {' '.join(map(um, ours[key]))} "
                                                f"against {' '.join(map(um, theirs[key]))}"))
        if ours["pitch"] != theirs["pitch"]:
            differences.append(("supplies", f"{name} strap pitch {um(ours['pitch'])} against {um(theirs['pitch'])} um"))
        if ours["offset"] != theirs["offset"]:
            differences.append(("supplies", f"{name} first strap {um(ours['offset'])} against {um(theirs['offset'])} um "
                                            f"from the core's west edge"))
        summary.append(f"{name} on {' '.join(ours['layers'])}, {' '.join(map(um, ours['widths']))} um wide, "
                       f"pitch {um(ours['pitch'])} um, first strap {um(ours['offset'])} um from the core's west edge; "
                       f"{len(ours['straps'])} against {len(theirs['straps'])} straps, "
                       f"{len(ours['pieces'])} against {len(theirs['pieces'])} shorter pieces")
    return differences, len(supplies | variant_supplies), compared, summary


# PIN ORDER
def read_order(path):
    lines = open(path).read().splitlines()
    if len(lines) < 2:
        raise Unreadable(f"{path}: no pins")
    header = lines[0].split(",")
    kept = [index for index, column in enumerate(header) if column not in POSITION_COLUMNS]
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields against {len(header)} in the header")
        rows.append(",".join(fields[index] for index in kept))
    return ",".join(header[index] for index in kept), rows


def compare_orders(first_path, second_path):
    first_header, first = read_order(first_path)
    second_header, second = read_order(second_path)
    differences = []
    if first_header != second_header:
        differences.append(("order", f"pin order columns {first_header} against {second_header}"))
    column = first_header.split(",").index("pin") if "pin" in first_header.split(",") else None
    for index, (ours, theirs) in enumerate(zip(first, second), 2):
        if ours != theirs:
            names = [line.split(",")[column] if column is not None else line for line in (ours, theirs)]
            differences.append(("order", f"pin order line {index}: {names[0]} against {names[1]} "
                                         f"({ours} | {theirs})"))
    if len(first) != len(second):
        differences.append(("order", f"pin order: {len(first)} pins against {len(second)}"))
    return differences, max(len(first), len(second)), first_header


def decimal_argument(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise argparse.ArgumentTypeError(f"{text} is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, required=True, metavar=("REFERENCE", "VARIANT"))
    parser.add_argument("--order", nargs=2, required=True, metavar=("REFERENCE", "VARIANT"))
    parser.add_argument("--core-west", nargs=2, required=True, type=decimal_argument, metavar=("REFERENCE", "VARIANT"),
                        help="x of each core's west edge, um")
    parser.add_argument("--size", nargs=2, required=True, type=decimal_argument, metavar=("WIDTH", "HEIGHT"),
                        help="the variant's outline, um")
    parser.add_argument("--limits", help="limits whose die_area_um2 goal the outline must meet")
    args = parser.parse_args()

    paths = args.lef + args.order + ([args.limits] if args.limits else [])
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"FAIL missing file: {' '.join(missing)}")
        return 2
    try:
        reference, variant = read_lef(args.lef[0]), read_lef(args.lef[1])
        reference_size, variant_size = outline(reference, args.lef[0]), outline(variant, args.lef[1])
        reference_places, reference_faults = signal_places(reference, args.lef[0], reference_size)
        variant_places, variant_faults = signal_places(variant, args.lef[1], variant_size)
        order_differences, order_lines, order_columns = compare_orders(*args.order)
        area = limits_area(args.limits) if args.limits else None
    except (Unreadable, OSError, InvalidOperation, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 2

    # Outline
    differences = []
    wanted = tuple(args.size)
    if variant_size != wanted:
        differences.append(("outline", f"SIZE {um(variant_size[0])} BY {um(variant_size[1])} against the outline "
                                       f"{um(wanted[0])} x {um(wanted[1])} um"))
    if area and not area[0] <= wanted[0] * wanted[1] <= area[1]:
        differences.append(("outline", f"the outline {um(wanted[0])} x {um(wanted[1])} um is "
                                       f"{um(wanted[0] * wanted[1])} um2, outside the die_area_um2 goal of "
                                       f"{args.limits} ({um(area[0])} to {um(area[1])})"))
    if reference["name"] != variant["name"]:
        differences.append(("outline", f"MACRO {reference['name']} against {variant['name']}"))
    for field in ("CLASS", "FOREIGN", "SYMMETRY"):
        if reference["fields"].get(field) != variant["fields"].get(field):
            differences.append(("outline", f"MACRO {field} {reference['fields'].get(field, '(none)')} "
                                           f"against {variant['fields'].get(field, '(none)')}"))

    differences += [("edges", fault) for fault in reference_faults + variant_faults]
    signal_differences, counts = compare_signals(reference, variant, reference_places, variant_places)
    supply_differences, supplies, straps, supply_summary = compare_supplies(
        reference, variant, reference_size, variant_size, *args.core_west)
    differences += signal_differences + supply_differences + order_differences

    print(f"reference: {args.lef[0]}  {args.order[0]}  core west edge {um(args.core_west[0])} um")
    print(f"variant:   {args.lef[1]}  {args.order[1]}  core west edge {um(args.core_west[1])} um")
    rows = [("outline", f"outline {um(wanted[0])} x {um(wanted[1])} um", 1),
            ("signals", "signal pins, direction and use", counts["signals"]),
            ("shapes", "signal pin layers and shape sizes", counts["shapes"]),
            ("edges", "signal pin edges", counts["edges"]),
            ("ranks", "signal pin ranks along the edges", counts["ranks"]),
            ("supplies", "supply pins, layer, width, pitch, offset", supplies),
            ("pitch", "supply straps on their pitch", straps),
            ("order", "pin order lines without positions", order_lines)]
    print(f"{'item':<42} {'compared':>8} {'differences':>11}")
    for category, item, compared in rows:
        different = sum(1 for kind, _ in differences if kind == category)
        print(f"{item:<42} {compared:>8} {different:>11}")
    for line in supply_summary:
        print(f"supply: {line}")
    print(f"pin order columns compared: {order_columns}")
    print(f"not compared: signal pin places, strap lengths and counts, the shorter supply pieces' places, "
          f"obstructions ({reference['obstructions']} against {variant['obstructions']} shapes) and antenna figures")

    for _, text in differences[:SHOWN_DIFFERENCES]:
        print(f"  {text}")
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"  and {len(differences) - SHOWN_DIFFERENCES} more")
    if differences:
        print(f"FAIL {len(differences)} {'difference' if len(differences) == 1 else 'differences'} "
              f"between the variant's pins and the reference's")
        return 1
    print(f"PASS {counts['signals']} signal pins on their edges in order, {supplies} supply pins with "
          f"{straps} straps on pitch and {order_lines} pin order lines agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
