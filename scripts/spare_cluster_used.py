#!/usr/bin/env python3
# Bad input for the judged reach after a change: every spare of the cluster
# nearest the middle of the level memory's pin edge drives a net, as if a
# change had used it.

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

cells = re.findall(r"^\s*- (" + cluster + r"_\S+) (\S+) ", text, re.M)
nets = []
for cell, master in cells:
    if "tielo" in master:
        continue
    pin = "Q" if "dfr" in master else "L_HI" if "tiehi" in master else "X" if master.startswith(("sg13g2_xor", "sg13g2_buf")) else "Y"
    nets.append(f"- used_{len(nets)} ( {cell} {pin} ) ;\n")
match = re.search(r"^NETS (\d+) ;\n", text, re.M)
text = text[:match.start()] + f"NETS {int(match.group(1)) + len(nets)} ;\n" + "".join(nets) + text[match.end():]
open(target, "w").write(text)
print(f"used {cluster}: {len(nets)} spares")
