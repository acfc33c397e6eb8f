#!/usr/bin/env python3

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

MACRO_FIELDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
MACRO_IGNORED = ("SITE", "SOURCE", "EEQ", "PROPERTY")
PIN_FIELDS = ("DIRECTION", "USE", "SHAPE")
# Antenna figures depend on the wiring inside the block, so they are read but
# not compared, as the obstructions are.
PIN_IGNORED = re.compile(r"ANTENNA\w+$")
SHOWN_DIFFERENCES = 20


class Unreadable(Exception):
    pass


# LEF
def statements(path):
    # (line number, fields) for every statement, a RECT or POLYGON joined over
    # its lines, comments dropped
    pending, start = [], 0
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].replace(";", " ; ").split()
        if not fields:
            continue
        if pending:
            pending += fields
        elif fields[0] in ("RECT", "POLYGON"):
            pending, start = fields, number
        else:
            yield number, [field for field in fields if field != ";"]
            continue
        if ";" in pending:
            yield start, [field for field in pending if field != ";"]
            pending = []
    if pending:
        raise Unreadable(f"{path}:{start}: {' '.join(pending[:6])} has no closing semicolon")


def number(text, path, line):
    try:
        return Decimal(text).normalize()
    except InvalidOperation:
        raise Unreadable(f"{path}:{line}: {text} is not a number")


def canonical(text):
    # 0 and 0.000 are the same coordinate
    try:
        return str(Decimal(text).normalize())
    except InvalidOperation:
        return text


def shape(fields, layer, path, line):
    if layer is None:
        raise Unreadable(f"{path}:{line}: {fields[0]} before any LAYER")
    kind, values = fields[0], fields[1:]
    mask = None
    if values[:1] == ["MASK"]:
        mask, values = values[1], values[2:]
    values = [number(value, path, line) for value in values]
    if kind == "RECT":
        if len(values) != 4:
            raise Unreadable(f"{path}:{line}: RECT with {len(values)} values")
        x0, y0, x1, y1 = values
        values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
    elif len(values) < 6 or len(values) % 2:
        raise Unreadable(f"{path}:{line}: POLYGON with {len(values)} values")
    return (layer, kind, mask, tuple(str(value) for value in values))


def read_lef(path):
    macro = {"name": None, "fields": {}, "pins": {}, "obstructions": 0}
    section, pin, port, layer = None, None, None, None
    for line, fields in statements(path):
        keyword = fields[0]
        if section is None:
            if keyword == "MACRO":
                if macro["name"] is not None:
                    raise Unreadable(f"{path}:{line}: a second MACRO {fields[1]}")
                macro["name"], section = fields[1], "MACRO"
            elif keyword == "UNITS":
                section = "UNITS"
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") or fields == ["END", "LIBRARY"]:
                pass
            else:
                raise Unreadable(f"{path}:{line}: unparsed line outside the macro: {' '.join(fields)}")
        elif section == "UNITS":
            if fields == ["END", "UNITS"]:
                section = None
        elif section == "MACRO":
            if keyword == "PIN":
                pin = fields[1]
                if pin in macro["pins"]:
                    raise Unreadable(f"{path}:{line}: PIN {pin} given twice")
                macro["pins"][pin] = {"fields": {}, "ignored": [], "ports": []}
                section = "PIN"
            elif keyword == "OBS":
                section = "OBS"
            elif keyword in MACRO_FIELDS:
                macro["fields"][keyword] = " ".join(canonical(field) for field in fields[1:])
            elif keyword in MACRO_IGNORED:
                pass
            elif fields == ["END", macro["name"]]:
                section = "DONE"
            else:
                raise Unreadable(f"{path}:{line}: unparsed line in MACRO {macro['name']}: {' '.join(fields)}")
        elif section == "PIN":
            entry = macro["pins"][pin]
            if keyword == "PORT" and len(fields) == 1:
                port, layer = [], None
                section = "PORT"
            elif keyword in PIN_FIELDS and len(fields) == 2:
                entry["fields"][keyword] = fields[1]
            elif PIN_IGNORED.match(keyword):
                entry["ignored"].append(" ".join(fields))
            elif fields == ["END", pin]:
                section = "MACRO"
            else:
                raise Unreadable(f"{path}:{line}: unparsed line in PIN {pin}: {' '.join(fields)}")
        elif section == "PORT":
            if keyword == "LAYER" and len(fields) == 2:
                layer = fields[1]
            elif keyword in ("RECT", "POLYGON"):
                port.append(shape(fields, layer, path, line))
            elif fields == ["END"]:
                if not port:
                    raise Unreadable(f"{path}:{line}: PORT of PIN {pin} holds no shape")
                macro["pins"][pin]["ports"].append(tuple(sorted(port)))
                section = "PIN"
            else:
                raise Unreadable(f"{path}:{line}: unparsed line in PIN {pin}: {' '.join(fields)}")
        elif section == "OBS":
            if fields == ["END"]:
                section = "MACRO"
            elif keyword in ("RECT", "POLYGON"):
                macro["obstructions"] += 1
        elif section == "DONE" and fields != ["END", "LIBRARY"]:
            raise Unreadable(f"{path}:{line}: unparsed line after END {macro['name']}: {' '.join(fields)}")
    if section not in ("DONE", None) or macro["name"] is None:
        raise Unreadable(f"{path}: no complete MACRO")
    if not macro["pins"]:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no pins")
    for name, entry in macro["pins"].items():
        if not entry["ports"]:
            raise Unreadable(f"{path}: PIN {name} has no PORT")
        entry["ports"].sort()
    return macro


def shape_text(item):
    layer, kind, mask, values = item
    return f"{layer} {kind}{' MASK ' + mask if mask else ''} {' '.join(values)}"


def compare_lefs(reference, other):
    differences, counts = [], {"pins": 0, "shapes": 0}
    if reference["name"] != other["name"]:
        differences.append(("macro", f"MACRO {reference['name']} against {other['name']}"))
    for field in MACRO_FIELDS:
        first, second = reference["fields"].get(field), other["fields"].get(field)
        if first != second:
            differences.append(("macro", f"MACRO {field} {first or '(none)'} against {second or '(none)'}"))

    for name in sorted(set(reference["pins"]) - set(other["pins"])):
        differences.append(("pins", f"PIN {name} only in the first LEF"))
    for name in sorted(set(other["pins"]) - set(reference["pins"])):
        differences.append(("pins", f"PIN {name} only in the second LEF"))

    antenna_changed = 0
    for name in sorted(set(reference["pins"]) & set(other["pins"])):
        first, second = reference["pins"][name], other["pins"][name]
        counts["pins"] += 1
        for field in PIN_FIELDS:
            if first["fields"].get(field) != second["fields"].get(field):
                differences.append(("pins", f"PIN {name} {field} {first['fields'].get(field, '(none)')} "
                                            f"against {second['fields'].get(field, '(none)')}"))
        if first["ignored"] != second["ignored"]:
            antenna_changed += 1
        if len(first["ports"]) != len(second["ports"]):
            differences.append(("shapes", f"PIN {name} has {len(first['ports'])} ports against {len(second['ports'])}"))
        for index, (ours, theirs) in enumerate(zip(first["ports"], second["ports"]), 1):
            counts["shapes"] += max(len(ours), len(theirs))
            for item in sorted(set(ours) - set(theirs)):
                differences.append(("shapes", f"PIN {name} port {index}: {shape_text(item)} only in the first LEF"))
            for item in sorted(set(theirs) - set(ours)):
                differences.append(("shapes", f"PIN {name} port {index}: {shape_text(item)} only in the second LEF"))
    return differences, counts, antenna_changed


# PIN ORDER
def compare_orders(first_path, second_path):
    first = open(first_path).read().splitlines()
    second = open(second_path).read().splitlines()
    if len(first) < 2:
        raise Unreadable(f"{first_path}: no pins")
    differences = []
    for index, (ours, theirs) in enumerate(zip(first, second), 1):
        if ours != theirs:
            names = [line.split(",")[2] if line.count(",") >= 2 else line for line in (ours, theirs)]
            differences.append(("order", f"pin order line {index}: {names[0]} against {names[1]} ({ours} | {theirs})"))
    if len(first) != len(second):
        differences.append(("order", f"pin order: {len(first)} lines against {len(second)}"))
    return differences, max(len(first), len(second)) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    parser.add_argument("--order", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    args = parser.parse_args()

    missing = [path for path in args.lef + args.order if not os.path.isfile(path)]
    if missing:
        print(f"FAIL missing file: {' '.join(missing)}")
        return 2
    try:
        first, second = read_lef(args.lef[0]), read_lef(args.lef[1])
        lef_differences, counts, antenna_changed = compare_lefs(first, second)
        order_differences, order_lines = compare_orders(*args.order)
    except (Unreadable, OSError) as error:
        print(f"FAIL {error}")
        return 2

    print(f"first:  {args.lef[0]}  {args.order[0]}")
    print(f"second: {args.lef[1]}  {args.order[1]}")
    differences = lef_differences + order_differences
    rows = [("macro", "macro size, origin, foreign, class", len(MACRO_FIELDS)),
            ("pins", "pins, direction and use", counts["pins"]),
            ("shapes", "port layers and shapes", counts["shapes"]),
            ("order", "pin order lines", order_lines)]
    print(f"{'item':<40} {'compared':>8} {'differences':>11}")
    for category, item, compared in rows:
        different = sum(1 for kind, _ in differences if kind == category)
        print(f"{item:<40} {compared:>8} {different:>11}")
    print(f"not compared: obstructions ({first['obstructions']} against {second['obstructions']} shapes) "
          f"and antenna figures (differ on {antenna_changed} pins), which follow the routing")

    for _, text in differences[:SHOWN_DIFFERENCES]:
        print(f"  {text}")
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"  and {len(differences) - SHOWN_DIFFERENCES} more")
    if differences:
        print(f"FAIL {len(differences)} differences between the two grades' pins")
        return 1
    print(f"PASS {counts['pins']} pins, {counts['shapes']} shapes and {order_lines} pin order lines agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
