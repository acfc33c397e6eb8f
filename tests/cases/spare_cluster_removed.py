#!/usr/bin/env python3
# Bad input for the spare-cell check: the layout loses the spare cluster that
# stands nearest to the middle of the level memory's pin edge.

import re
import sys

source, target, prefix, level_macro = sys.argv[1:5]

text = open(source).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
level = re.search(r"^\s*- \S+ " + level_macro + r" .*?\( (-?\d+) (-?\d+) \)", text, re.M)
aim_x, aim_y = int(level.group(1)) / dbu + 208.0, int(level.group(2)) / dbu

places = {}
for name, x, y in re.findall(r"^\s*- (" + prefix + r"_\d+)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
    places.setdefault(name, []).append((int(x) / dbu, int(y) / dbu))
cluster = min(places, key=lambda name: min(abs(x - aim_x) + abs(y - aim_y) for x, y in places[name]))

kept = []
in_components = False
for line in text.splitlines(True):
    if line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    if not (in_components and re.match(r"\s*- " + cluster + "_", line)):
        kept.append(line)
open(target, "w").write("".join(kept))
print(f"removed {cluster}: {len(text.splitlines()) - len(kept)} cells")
