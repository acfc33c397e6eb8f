#!/usr/bin/env python3
# Bad input for the spare-cell checks: the clusters around the middle of the
# level memory's pin edge are removed, or every spare in them drives a net as
# if a change had used it. Without --within only the nearest cluster is hit.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("prefix")
    parser.add_argument("level_macro")
    parser.add_argument("--within", type=float, help="every cluster with a cell this close to the aim, um (Manhattan)")
    parser.add_argument("--remove", action="store_true", help="remove the clusters rather than use their spares")
    args = parser.parse_args()

    text = open(args.source).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    level = re.search(r"^\s*- \S+ " + args.level_macro + r" .*?\( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if not level:
        sys.exit(f"spare hole: no {args.level_macro} in {args.source}")
    # Unrotated, the pins face south; turned, they face west or east.
    x, y, orientation = int(level.group(1)) / dbu, int(level.group(2)) / dbu, level.group(3)
    if orientation in ("N", "FN"):
        aim_x, aim_y = x + 208.0, y
    elif orientation in ("FW", "E"):
        aim_x, aim_y = x, y + 208.0
    else:
        sys.exit(f"spare hole: the level memory stands {orientation}, with no pin edge towards the logic")

    places = {}
    for name, x, y in re.findall(r"^\s*- (" + args.prefix + r"_\d+)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
        places.setdefault(name, []).append((int(x) / dbu, int(y) / dbu))
    if not places:
        sys.exit(f"spare hole: no {args.prefix} clusters in {args.source}")
    distance = {name: min(abs(x - aim_x) + abs(y - aim_y) for x, y in cells) for name, cells in places.items()}
    if args.within is None:
        clusters = [min(distance, key=distance.get)]
    else:
        clusters = sorted(name for name in distance if distance[name] <= args.within)
    if not clusters:
        sys.exit(f"spare hole: no cluster within {args.within} um of {aim_x:.1f} {aim_y:.1f}")
    reach = distance[clusters[0]] if args.within is None else args.within
    pattern = re.compile(r"\s*- (" + "|".join(clusters) + r")_")

    # REMOVED
    if args.remove:
        kept = []
        in_components = False
        for line in text.splitlines(True):
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            if not (in_components and pattern.match(line)):
                kept.append(line)
        open(args.target, "w").write("".join(kept))
        print(f"removed {len(clusters)} clusters within {reach:.1f} um "
              f"of {aim_x:.1f} {aim_y:.1f}: {len(text.splitlines()) - len(kept)} cells ({' '.join(clusters)})")
        return 0

    # USED
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    nets = []
    for cluster in clusters:
        for cell, master in re.findall(r"^\s*- (" + cluster + r"_\S+) (\S+) ", components, re.M):
            if "tielo" in master:
                continue
            pin = ("Q" if "dfr" in master else "L_HI" if "tiehi" in master
                   else "X" if master.startswith(("sg13g2_xor", "sg13g2_buf")) else "Y")
            nets.append(f"- used_{len(nets)} ( {cell} {pin} ) ;\n")
    match = re.search(r"^NETS (\d+) ;\n", text, re.M)
    if not match:
        sys.exit(f"spare hole: {args.source} has no NETS section")
    text = text[:match.start()] + f"NETS {int(match.group(1)) + len(nets)} ;\n" + "".join(nets) + text[match.end():]
    open(args.target, "w").write(text)
    print(f"used {len(clusters)} clusters within {reach:.1f} um "
          f"of {aim_x:.1f} {aim_y:.1f}: {len(nets)} spares ({' '.join(clusters)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
