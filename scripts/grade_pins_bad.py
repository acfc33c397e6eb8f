#!/usr/bin/env python3

import argparse
import os
import re
import sys
from decimal import Decimal

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from grade_pins import read_lef  # noqa: E402
from variant_pins import STRAP_SPAN, outline, signal_places  # noqa: E402

RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$", re.DOTALL)


def layer_tracks(tech_lef):
    # DIRECTION and PITCH of every routing layer, the first pitch where two are given
    tracks, layer = {}, None
    for line in open(tech_lef):
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"] and len(fields) == 2:
            layer = fields[1]
        elif fields[:1] == ["END"]:
            layer = None
        elif layer and fields[:1] == ["DIRECTION"]:
            tracks.setdefault(layer, {})["direction"] = fields[1]
        elif layer and fields[:1] == ["PITCH"]:
            tracks.setdefault(layer, {})["pitch"] = Decimal(fields[1])
    return tracks


def move_pin(args):
    tracks = layer_tracks(args.tech_lef)
    lines = open(args.lef).readlines()
    in_pin, layer, moved = False, None, 0
    for index, line in enumerate(lines):
        fields = line.replace(";", " ").split()
        if fields[:2] == ["PIN", args.pin]:
            in_pin = True
        elif in_pin and fields[:2] == ["END", args.pin]:
            break
        elif in_pin and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif in_pin and fields[:1] == ["RECT"]:
            match = RECT.match(line)
            if not match or layer not in tracks or "pitch" not in tracks[layer]:
                sys.exit(f"grade_pins_bad: cannot move {line.strip()} of PIN {args.pin}")
            # One track across the layer's own direction
            pitch = tracks[layer]["pitch"]
            dx, dy = (pitch, 0) if tracks[layer]["direction"] == "VERTICAL" else (0, pitch)
            x0, y0, x1, y1 = (Decimal(value) for value in match.groups()[1:5])
            lines[index] = f"{match.group(1)}{x0 + dx} {y0 + dy} {x1 + dx} {y1 + dy}{match.group(6)}"
            moved += 1
    if not moved:
        sys.exit(f"grade_pins_bad: {args.lef} has no RECT of PIN {args.pin}")
    open(args.out, "w").writelines(lines)
    print(f"grade_pins_bad: PIN {args.pin} moved by one {layer} track in {args.out}")


def swap_pins(args):
    lines = open(args.order).read().splitlines()
    places = {}
    for index, line in enumerate(lines):
        fields = line.split(",")
        if len(fields) > 2 and fields[2] in args.pins:
            places[fields[2]] = index
    if len(places) != 2:
        sys.exit(f"grade_pins_bad: {args.order} does not list both of {' '.join(args.pins)}")
    first, second = (lines[places[pin]].split(",") for pin in args.pins)
    first[2], second[2] = second[2], first[2]
    lines[places[args.pins[0]]], lines[places[args.pins[1]]] = ",".join(first), ",".join(second)
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"grade_pins_bad: {' and '.join(args.pins)} swapped in {args.out}")


def add_line(args):
    lines = open(args.lef).readlines()
    for index, line in enumerate(lines):
        if line.split()[:2] == ["PIN", args.pin]:
            lines.insert(index + 1, f"    {args.text} ;\n")
            open(args.out, "w").writelines(lines)
            print(f"grade_pins_bad: '{args.text}' added to PIN {args.pin} in {args.out}")
            return
    sys.exit(f"grade_pins_bad: {args.lef} has no PIN {args.pin}")


def pin_rects(lines, pin):
    # line index and corners of every RECT of one PIN
    found, inside = [], False
    for index, line in enumerate(lines):
        fields = line.replace(";", " ").split()
        if fields[:2] == ["PIN", pin]:
            inside = True
        elif inside and fields[:2] == ["END", pin]:
            break
        elif inside and fields[:1] == ["RECT"]:
            match = RECT.match(line)
            if not match:
                sys.exit(f"grade_pins_bad: cannot read {line.strip()} of PIN {pin}")
            found.append((index, match, [Decimal(value) for value in match.groups()[1:5]]))
    return found


def other_edge(args):
    width, height = outline(read_lef(args.lef), args.lef)
    lines = open(args.lef).readlines()
    rects = pin_rects(lines, args.pin)
    if not rects:
        sys.exit(f"grade_pins_bad: {args.lef} has no RECT of PIN {args.pin}")
    x0 = min(corners[0] for _, _, corners in rects)
    y0 = min(corners[1] for _, _, corners in rects)
    y1 = max(corners[3] for _, _, corners in rects)

    # Mirrored across the die, so the pin keeps its layer, shape and place
    # along the edge and lands on the opposite edge
    vertical = y0 == 0 or y1 == height
    for index, match, (left, bottom, right, top) in rects:
        if vertical:
            bottom, top = height - top, height - bottom
        else:
            left, right = width - right, width - left
        lines[index] = f"{match.group(1)}{left} {bottom} {right} {top}{match.group(6)}"
    open(args.out, "w").writelines(lines)
    edges = ("south", "north") if y0 == 0 else ("north", "south") if vertical else \
            ("west", "east") if x0 == 0 else ("east", "west")
    print(f"grade_pins_bad: PIN {args.pin} moved from the {edges[0]} edge to the {edges[1]} edge in {args.out}")


def swap_places(args):
    macro = read_lef(args.lef)
    places, faults = signal_places(macro, args.lef, outline(macro, args.lef))
    if faults or any(pin not in places for pin in args.pins):
        sys.exit(f"grade_pins_bad: {args.lef} does not place both of {' '.join(args.pins)} on an edge")
    edge = places[args.pins[0]][0]
    along = sorted(place for name, (pin_edge, place) in places.items() if pin_edge == edge)
    ranks = [along.index(places[pin][1]) for pin in args.pins]
    if places[args.pins[1]][0] != edge or abs(ranks[0] - ranks[1]) != 1:
        sys.exit(f"grade_pins_bad: {' and '.join(args.pins)} are not neighbours on one edge of {args.lef}")

    # Each pin takes the other's ports
    lines = open(args.lef).readlines()
    blocks = []
    for pin in args.pins:
        start = next(index for index, line in enumerate(lines) if line.split()[:2] == ["PIN", pin])
        end = next(index for index in range(start, len(lines)) if lines[index].split()[:2] == ["END", pin])
        ports = [index for index in range(start, end) if lines[index].split() == ["PORT"]]
        blocks.append((ports[0], end))
    (first_start, first_end), (second_start, second_end) = sorted(blocks)
    lines = (lines[:first_start] + lines[second_start:second_end] + lines[first_end:second_start]
             + lines[first_start:first_end] + lines[second_end:])
    open(args.out, "w").writelines(lines)
    print(f"grade_pins_bad: {' and '.join(args.pins)} swapped places on the {edge} edge in {args.out}")


def strap_off_pitch(args):
    tracks = layer_tracks(args.tech_lef)
    height = outline(read_lef(args.lef), args.lef)[1]
    lines = open(args.lef).readlines()
    straps = sorted((corners[0], index, match, corners) for index, match, corners in pin_rects(lines, args.net)
                    if corners[3] - corners[1] >= STRAP_SPAN * height)
    if len(straps) < args.strap:
        sys.exit(f"grade_pins_bad: {args.lef} has {len(straps)} straps of {args.net}, fewer than {args.strap}")

    # One track of the strap's own layer east
    _, index, match, (left, bottom, right, top) = straps[args.strap - 1]
    layer = next(line.replace(";", " ").split()[1] for line in reversed(lines[:index])
                 if line.split()[:1] == ["LAYER"])
    if layer not in tracks or "pitch" not in tracks[layer]:
        sys.exit(f"grade_pins_bad: no track pitch of {layer} in {args.tech_lef}")
    pitch = tracks[layer]["pitch"]
    lines[index] = f"{match.group(1)}{left + pitch} {bottom} {right + pitch} {top}{match.group(6)}"
    open(args.out, "w").writelines(lines)
    print(f"grade_pins_bad: {args.net} strap {args.strap} from the west (x {left} um) moved one {layer} track "
          f"({pitch} um) east in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    move = commands.add_parser("move")
    move.add_argument("--lef", required=True)
    move.add_argument("--tech-lef", required=True)
    move.add_argument("--pin", required=True)
    move.add_argument("--out", required=True)
    swap = commands.add_parser("swap")
    swap.add_argument("--order", required=True)
    swap.add_argument("--pins", nargs=2, required=True)
    swap.add_argument("--out", required=True)
    add = commands.add_parser("add-line")
    add.add_argument("--lef", required=True)
    add.add_argument("--pin", required=True)
    add.add_argument("--text", required=True)
    add.add_argument("--out", required=True)
    edge = commands.add_parser("other-edge")
    edge.add_argument("--lef", required=True)
    edge.add_argument("--pin", required=True)
    edge.add_argument("--out", required=True)
    places = commands.add_parser("swap-places")
    places.add_argument("--lef", required=True)
    places.add_argument("--pins", nargs=2, required=True)
    places.add_argument("--out", required=True)
    strap = commands.add_parser("strap-off-pitch")
    strap.add_argument("--lef", required=True)
    strap.add_argument("--tech-lef", required=True)
    strap.add_argument("--net", required=True)
    strap.add_argument("--strap", type=int, required=True, help="counted from the west, from 1")
    strap.add_argument("--out", required=True)
    args = parser.parse_args()
    {"move": move_pin, "swap": swap_pins, "add-line": add_line, "other-edge": other_edge,
     "swap-places": swap_places, "strap-off-pitch": strap_off_pitch}[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
