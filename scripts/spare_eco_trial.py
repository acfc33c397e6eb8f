#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lefs, read_settings  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="the DEF with each taken spare's output on a net of its own")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, _ = read_lefs(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    prefix = settings["spare_prefix"] + "_"

    def centre(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return component["x"] / dbu + width / 2.0, component["y"] / dbu + height / 2.0

    placed = [c for c in design["components"] if c["placed"]]
    registers = {c["name"].split("$")[0]: c for c in placed if "$" in c["name"]}
    spares = [c for c in placed if c["name"].startswith(prefix)]
    taken = []

    def register(name):
        if name not in registers:
            sys.exit(f"spare ECO trial: no register {name}")
        return centre(registers[name])

    def middle(points):
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    # ECO 1'S PICKS
    # The change takes, gate by gate, the nearest free spare of each type to
    # the place that its script names, in the script's order.
    def take(master, place):
        free = [c for c in spares if c["master"] == master and c not in taken]
        if not free:
            sys.exit(f"spare ECO trial: no free spare {master}")
        best = min(free, key=lambda c: abs(centre(c)[0] - place[0]) + abs(centre(c)[1] - place[1]))
        taken.append(best)
        x, y = centre(best)
        print(f"take {best['name']:<32} {abs(x - place[0]) + abs(y - place[1]):7.1f} um from {place[0]:.1f} {place[1]:.1f}")

    thresholds = [register(f"u_shadows.frame_ghost_threshold[{bit}]") for bit in range(5)]
    for lane in range(2):
        flag = register(f"u_level_memory.ghost_r9[{lane}]")
        for bit in range(5):
            sum_bit = register(f"u_level_memory.window_sum_r8[{lane}][{bit}]")
            take("sg13g2_xnor2_1" if bit < 3 else "sg13g2_xor2_1", middle([sum_bit, thresholds[bit], flag]))
        for master in ("sg13g2_nand3_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_inv_1", "sg13g2_o21ai_1"):
            take(master, flag)
    # The release's library gives the inverting reset gate, so the bit takes
    # a NOR2 and an inverter.
    bank_bit = register("u_regbank.ghost_threshold[0]")
    for master in ("sg13g2_nor2_1", "sg13g2_inv_1"):
        take(master, bank_bit)

    # DEF WITH THE SPARES IN USE
    nets = [f"- eco1_trial_{index} ( {c['name']} {'X' if c['master'].startswith('sg13g2_xor2') else 'Y'} ) ;\n"
            for index, c in enumerate(taken)]
    text = open(args.def_path).read()
    match = re.search(r"^NETS (\d+) ;\n", text, re.M)
    if not match:
        sys.exit(f"spare ECO trial: {args.def_path} has no NETS section")
    text = (text[:match.start()] + f"NETS {int(match.group(1)) + len(nets)} ;\n" + "".join(nets)
            + text[match.end():])
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spares taken: {len(taken)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
