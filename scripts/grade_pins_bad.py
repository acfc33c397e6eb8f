#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import Decimal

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
    args = parser.parse_args()
    {"move": move_pin, "swap": swap_pins, "add-line": add_line}[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
