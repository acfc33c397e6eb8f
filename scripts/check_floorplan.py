#!/usr/bin/env python3

import argparse
import re
import sys

# DEF orientations of a macro and the edge its pins face, for a macro whose
# pins lie on its south edge when unrotated.
PIN_EDGE = {
    "N": "south", "FN": "south", "S": "north", "FS": "north",
    "W": "east", "FE": "east", "E": "west", "FW": "west",
}
ROTATED = {"W", "E", "FW", "FE"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# SETTINGS
def read_settings(path):
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name, start = match.group(1), match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            settings[name] = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            settings[name] = text[start:end].split(";#")[0].strip()
            position = end
    return settings


# FLOORPLAN REPORT
# The floorplan stage writes the targets and macro places that it resolved
# for the variant it built.
def read_floorplan_report(path):
    patterns = {
        "utilization": r"^target utilization\s+([\d.]+) % \+- ([\d.]+) points$",
        "aspect_ratio": r"^aspect ratio\s+([\d.]+)$",
        "line_channel": r"^line channel\s+([\d.]+) um$",
        "pair_gap": r"^pair gap\s+([\d.]+) um$",
        "level_channel": r"^level channel\s+(-?[\d.]+) um$",
        "macro_halo": r"^macro halo\s+([\d.]+) um$",
        "mouth_density": r"^mouth density\s+(\d+) %$",
    }
    report = {"macros": {}}
    for line in open(path):
        line = line.rstrip("\n")
        macro = re.match(r"^macro (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\S+) pins (\w+)$", line)
        if macro:
            name, master, x0, y0, x1, y1, orient, edge = macro.groups()
            report["macros"][name] = {"master": master, "box": tuple(float(v) for v in (x0, y0, x1, y1)),
                                      "orient": orient, "edge": edge}
            continue
        for key, pattern in patterns.items():
            found = re.match(pattern, line)
            if found:
                report[key] = tuple(float(v) for v in found.groups())
                break
    missing = [key for key in patterns if key not in report]
    if missing or not report["macros"]:
        raise ValueError(f"{path}: no {', '.join(missing) or 'macro places'} in the floorplan report")
    return report


# LIBRARY VIEWS
def read_lefs(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("MACRO", "SITE"):
                name = fields[1]
            elif fields[0] == "CLASS" and name and fields[1] == "BLOCK":
                blocks.add(name)
            elif fields[0] == "SIZE" and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                name = None
    return sizes, blocks


# PLACED DESIGN
def statements(path, section):
    inside, current = False, []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith(section + " ") and stripped.endswith(";"):
            inside = True
            continue
        if inside and stripped.startswith("END " + section):
            return
        if not inside:
            continue
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "special_layers": set(), "rows": []}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("ROW "):
            fields = line.split()
            design["rows"].append((float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])))
        elif line.startswith("COMPONENTS"):
            break
    for text in statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            design["components"].append({"name": text.split()[1], "master": text.split()[2], "placed": False})
            continue
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
        design["components"].append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2), "placed": True,
            "x": float(match.group(4)), "y": float(match.group(5)), "orient": match.group(6),
            "halo": tuple(float(value) for value in halo.groups()) if halo else None,
        })
    for text in statements(path, "PINS"):
        name = text.split()[1]
        use = re.search(r"\+ USE (\w+)", text)
        layers = re.findall(r"\+ LAYER (\w+)", text)
        shape = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        pin = {"name": name, "use": use.group(1) if use else "SIGNAL", "layers": layers, "box": None}
        if place and shape:
            x, y = float(place.group(1)), float(place.group(2))
            x0, y0, x1, y1 = (float(value) for value in shape.groups())
            pin["box"] = (x + x0, y + y0, x + x1, y + y1)
        design["pins"].append(pin)
    for text in statements(path, "BLOCKAGES"):
        partial = re.search(r"PLACEMENT.*\+ PARTIAL ([\d.]+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if partial:
            design["blockages"].append(tuple(float(value) for value in partial.groups()))
    for text in statements(path, "SPECIALNETS"):
        for layer, width in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)", text):
            if int(width) > 0:
                design["special_layers"].add(layer)
    return design


def box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def core_box(design, row_height):
    dbu = design["dbu"]
    boxes = [(x / dbu, y / dbu, (x + count * step) / dbu) for x, y, count, step in design["rows"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[1] for b in boxes) + row_height)


def area_of(design, sizes):
    total = 0.0
    for component in design["components"]:
        width, height = sizes[component["master"]]
        total += width * height
    return total


# CHECKS
class Checks:
    def __init__(self):
        self.run = 0
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.run += 1
        if not passed:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed design")
    parser.add_argument("--start", help="design handed to placement (default: the placed one)")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True, help="the floorplan stage's report of its resolved targets and places")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    try:
        resolved = read_floorplan_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"FAIL floorplan report: {error}")
        return 1
    sizes, blocks = read_lefs(arguments.lef)
    placed = read_def(arguments.placed)
    start = read_def(arguments.start) if arguments.start else placed
    dbu = placed["dbu"]
    checks = Checks()

    missing = sorted({c["master"] for c in placed["components"] + start["components"]} - set(sizes))
    if missing:
        print(f"FAIL views: no LEF size for {', '.join(missing[:5])}")
        return 1

    die = tuple(value / dbu for value in placed["die"])
    row_height = sizes[settings["site_name"]][1]
    core = core_box(placed, row_height)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    macros = [c for c in placed["components"] if c["master"] in blocks]
    cells = [c for c in placed["components"] if c["master"] not in blocks]

    # UTILIZATION
    target, tolerance = resolved["utilization"]
    start_core = core_box(start, row_height)
    start_area = (start_core[2] - start_core[0]) * (start_core[3] - start_core[1])
    start_used = 100.0 * area_of(start, sizes) / start_area
    placed_used = 100.0 * area_of(placed, sizes) / ((core[2] - core[0]) * (core[3] - core[1]))
    checks.result("utilization", abs(start_used - target) <= tolerance,
                  f"{start_used:.1f}% at the start of placement (target {target:.0f}% +-{tolerance:.0f}), {placed_used:.1f}% placed")

    # OUTLINE
    ratio = die_width / die_height
    wanted = resolved["aspect_ratio"][0]
    checks.result("aspect_ratio", abs(ratio - wanted) <= 0.01 * wanted,
                  f"die {die_width:.2f} x {die_height:.2f} um, {ratio:.3f}:1 (target {wanted}:1, long side east-west)")

    # MACROS
    unplaced = [c["name"] for c in placed["components"] if not c["placed"]]
    checks.result("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    line_master, level_master = settings["line_master"], settings["level_master"]
    line_macros = [m for m in macros if m["master"] == line_master]
    level_macros = [m for m in macros if m["master"] == level_master]
    problems = []
    if len(line_macros) != 6 or len(level_macros) != 1:
        problems.append(f"{len(line_macros)} line macros and {len(level_macros)} level memories (want 6 and 1)")
    for macro in line_macros:
        if macro["orient"] not in ROTATED:
            problems.append(f"{macro['name']} is not rotated ({macro['orient']})")
    # Every macro stands where the floorplan put it, with its pins on the
    # edge that the floorplan gave them.
    for macro in macros:
        place = resolved["macros"].get(macro["name"])
        if place is None:
            problems.append(f"{macro['name']} is not in the floorplan report")
            continue
        placed_box = box(macro, sizes, dbu)
        if max(abs(a - b) for a, b in zip(placed_box, place["box"])) > 0.01:
            problems.append(f"{macro['name']} stands at ({placed_box[0]:.2f}, {placed_box[1]:.2f}) um, "
                            f"the floorplan put it at ({place['box'][0]:.2f}, {place['box'][1]:.2f})")
        if PIN_EDGE.get(macro["orient"]) != place["edge"]:
            problems.append(f"{macro['name']} pins face {PIN_EDGE.get(macro['orient'])} ({macro['orient']}), "
                            f"the floorplan faced them {place['edge']}")
    for name in sorted(set(resolved["macros"]) - {m["name"] for m in macros}):
        problems.append(f"{name} of the floorplan report is missing")

    # Pairs face each other across their channel, X, Z and Y from west to east.
    pairs = [(part, wrappers.split()) for part, wrappers in re.findall(r"(\w+)\s*\{([^}]*)\}", settings["line_pairs"])]
    by_wrapper = {}
    for wrapper in [w for _, wrappers in pairs for w in wrappers]:
        found = [m for m in line_macros if m["name"].startswith(wrapper + ".")]
        if len(found) == 1:
            by_wrapper[wrapper] = found[0]
        else:
            problems.append(f"{wrapper} holds {len(found)} line macros")
    channel = resolved["line_channel"][0]
    lefts = []
    for part, (west_wrapper, east_wrapper) in pairs:
        if west_wrapper not in by_wrapper or east_wrapper not in by_wrapper:
            continue
        west, east = by_wrapper[west_wrapper], by_wrapper[east_wrapper]
        west_box, east_box = box(west, sizes, dbu), box(east, sizes, dbu)
        if PIN_EDGE.get(west["orient"]) != "east" or PIN_EDGE.get(east["orient"]) != "west":
            problems.append(f"pair {part} does not face its channel ({west['orient']}, {east['orient']})")
        gap = east_box[0] - west_box[2]
        if abs(gap - channel) > 1.0:
            problems.append(f"pair {part} channel is {gap:.1f} um (want {channel:.0f})")
        if core[3] - max(west_box[3], east_box[3]) > 4.0:
            problems.append(f"pair {part} stands off the north edge")
        lefts.append(west_box[0])
    if lefts != sorted(lefts):
        problems.append("pairs are not X, Z, Y from west to east")
    level_channel = resolved["level_channel"][0]
    for macro in level_macros:
        level_box = box(macro, sizes, dbu)
        if core[2] - level_box[2] > 1.0 or core[3] - level_box[3] > 4.0:
            problems.append(f"{macro['name']} is not in the north-east corner")
        if PIN_EDGE.get(macro["orient"]) == "west" and by_wrapper:
            gap = level_box[0] - max(box(m, sizes, dbu)[2] for m in by_wrapper.values())
            if abs(gap - level_channel) > 1.0:
                problems.append(f"the level memory's channel is {gap:.1f} um (want {level_channel:.1f})")
        elif PIN_EDGE.get(macro["orient"]) != "south":
            problems.append(f"{macro['name']} pins face {PIN_EDGE.get(macro['orient'])}, neither south nor west into its channel")
    level_text = ", ".join(f"level memory pins {PIN_EDGE.get(m['orient'])} in the north-east corner" for m in level_macros)
    checks.result("macro_orientation", not problems,
                  "; ".join(problems) if problems else
                  f"six rotated line macros in facing pairs X, Z, Y across {channel:.0f} um channels, {level_text}, "
                  f"{len(macros)} macros where the floorplan put them")

    # KEEP-OUTS
    halo = resolved["macro_halo"][0]
    problems = []
    for macro in macros:
        if not macro["halo"] or min(macro["halo"]) / dbu < halo - 1e-6:
            problems.append(f"{macro['name']} has halo {macro['halo']}")
    boxes = [box(m, sizes, dbu) for m in macros]
    for index, first in enumerate(boxes):
        if not (core[0] - 1e-6 <= first[0] and first[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= first[1] and first[3] <= core[3] + 1e-6):
            problems.append(f"{macros[index]['name']} lies outside the core")
        for second in boxes[index + 1:]:
            if overlaps(first, second):
                problems.append(f"{macros[index]['name']} overlaps another macro")
    kept_out = [(b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3) for b in boxes]
    intruders = [c["name"] for c in cells if c["placed"] and any(overlaps(box(c, sizes, dbu), k) for k in kept_out)]
    if intruders:
        problems.append(f"{len(intruders)} cells inside a macro halo, such as {intruders[0]}")
    mouths = 0
    for density, x0, y0, x1, y1 in placed["blockages"]:
        if density <= resolved["mouth_density"][0] and any(
                abs(x0 / dbu - box(by_wrapper[w], sizes, dbu)[2]) < 1.0 for w in [p[1][0] for p in pairs] if w in by_wrapper):
            mouths += 1
    if mouths < len(pairs):
        problems.append(f"{mouths} of {len(pairs)} channel mouths have a partial blockage")
    checks.result("keep_outs", not problems,
                  "; ".join(problems) if problems else f"halo {halo:.0f} um on {len(macros)} macros, no cell inside, {mouths} channel mouths partly blocked")

    # PINS
    south_bases = settings["south_ports"].split()
    sides = {"south": [], "west": [], "north": [], "east": [], "unplaced": []}
    for pin in placed["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["box"] is None:
            sides["unplaced"].append(pin["name"])
            continue
        x0, y0, x1, y1 = (value / dbu for value in pin["box"])
        if y0 <= die[1] + 1e-3:
            sides["south"].append(pin)
        elif x0 <= die[0] + 1e-3:
            sides["west"].append(pin)
        elif y1 >= die[3] - 1e-3:
            sides["north"].append(pin["name"])
        elif x1 >= die[2] - 1e-3:
            sides["east"].append(pin["name"])
        else:
            sides["unplaced"].append(pin["name"])
    problems = []
    for side in ("north", "east", "unplaced"):
        if sides[side]:
            where = "off every edge" if side == "unplaced" else f"on the {side} edge"
            problems.append(f"{len(sides[side])} pins {where}, such as {sides[side][0]}")

    def base(name):
        return re.sub(r"\[\d+\]$", "", name)

    misplaced = [p["name"] for p in sides["south"] if base(p["name"]) not in south_bases]
    misplaced += [p["name"] for p in sides["west"] if base(p["name"]) in south_bases]
    if misplaced:
        problems.append(f"{len(misplaced)} pins on the wrong edge, such as {misplaced[0]}")

    def order(name):
        match = re.search(r"\[(\d+)\]$", name)
        return (south_bases.index(base(name)), int(match.group(1)) if match else -1)

    streams = sorted((p for p in sides["south"] if base(p["name"]) in south_bases), key=lambda p: p["box"][0])
    if [p["name"] for p in streams] != sorted((p["name"] for p in streams), key=order):
        problems.append("stream pins are not in port order from west to east")
    checks.result("pin_sides", not problems,
                  "; ".join(problems) if problems else f"{len(sides['south'])} stream pins south in port order, {len(sides['west'])} west, none north or east")

    # ROUTING LAYERS
    signal_low, signal_high = settings["signal_layers"].split()
    grid_layers = set(settings["grid_layers"].split())
    problems = []
    if LAYER_ORDER.index(signal_low) < LAYER_ORDER.index("Metal1") or signal_high != "Metal5":
        problems.append(f"signal layers {signal_low}-{signal_high} (want within Metal1-Metal5, up to Metal5)")
    if not {"Metal5", "TopMetal1"} <= grid_layers or grid_layers - {"Metal1", "Metal5", "TopMetal1"}:
        problems.append(f"grid layers {sorted(grid_layers)} (want Metal5 and TopMetal1, with the Metal1 rails)")
    stray = placed["special_layers"] - grid_layers
    if stray:
        problems.append(f"supply wires on {sorted(stray)}")
    supply_layers = {layer for p in placed["pins"] if p["use"] in ("POWER", "GROUND") for layer in p["layers"]}
    if supply_layers != {"TopMetal1"}:
        problems.append(f"supply pins on {sorted(supply_layers) or 'no layer'} (want TopMetal1)")
    top_layer = [p["name"] for p in placed["pins"] if "TopMetal2" in p["layers"]]
    if top_layer:
        problems.append(f"pins on TopMetal2, such as {top_layer[0]}")
    checks.result("routing_layers", not problems,
                  "; ".join(problems) if problems else f"signals {signal_low}-{signal_high}, grid on {', '.join(l for l in LAYER_ORDER if l in grid_layers)}, supply pins on TopMetal1")

    # SCAN
    twins = settings["scan_twins"].split()
    plain_masters, scan_masters = set(twins[0::2]), set(twins[1::2])
    plain = [c["name"] for c in cells if c["master"] in plain_masters]
    scanned = sum(1 for c in cells if c["master"] in scan_masters)
    checks.result("scan_flops", not plain and scanned > 0,
                  f"{scanned} scan flops, {len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))

    print(f"{'FAILED' if checks.failed else 'PASSED'}: {checks.failed} of {checks.run} checks failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
