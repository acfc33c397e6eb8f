#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import json
import math
import re
import sys

from check_table_gating import CheckFailed, child_groups, group_body, top_level


# UNITS BY HIERARCHY
# The first pattern that matches the start of an instance name gives its
# unit, with the lane number put in where the unit has a place for it.
HIERARCHY_UNITS = [
    (r"g_lane\[(\d+)\]\.u_lane\.(u_front_eval|u_innovation)\.", "lane {} front"),
    (r"g_lane\[(\d+)\]\.u_lane\.(u_back_eval\.|r3_|u_r3_gate\.)", "lane {} back"),
    (r"g_lane\[(\d+)\]\.u_lane\.g_divider\[\d+\]\.", "lane {} divider"),
    (r"g_lane\[(\d+)\]\.u_lane\.u_gain_update\.", "lane {} update"),
    (r"u_noise_table\.", "noise table"),
    (r"u_line_window\.", "line window"),
    (r"u_level_memory\.", "level memory"),
    (r"u_regbank\.", "register bank"),
    (r"u_shadows\.", "shadows"),
    (r"u_(pix|state|out)_slice\.", "stream slices"),
    (r"u_frame_ctrl\.", "frame control"),
    (r"u_(core|axil|core_axil)_reset\.", "resets"),
    (r"spare_\d+_", "spare cells"),
]

# A cell that reaches no instance with a unit, and is reached from none,
# takes the unit of the output ports that it drives.
PORT_UNITS = [
    (r"axil_", "register bank"),
    (r"(pix_in|state_in|state_out)_", "stream slices"),
]

CLOCK_TREE = "clock tree"
FILL = "fill"

# CLASSES
FLOPS, CLOCK_BUFFERS, CLOCK_GATES = "flops", "clock buffers", "clock gates"
LINE_SRAM, LEVEL_SRAM, LOGIC = "line SRAMs", "level SRAM", "logic"
CLASSES = [FLOPS, CLOCK_BUFFERS, CLOCK_GATES, LINE_SRAM, LEVEL_SRAM, LOGIC, FILL]
GROUPS = {FLOPS: "flops", CLOCK_BUFFERS: "clock", CLOCK_GATES: "clock", LINE_SRAM: "macro",
          LEVEL_SRAM: "macro", LOGIC: "logic", FILL: "fill"}
GROUP_ORDER = ["flops", "clock", "logic", "macro", "fill"]


class SplitFailed(Exception):
    pass


# POWER TABLE
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise SplitFailed(f"{path}: header {header}, expected {TABLE_COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_COLUMNS):
                raise SplitFailed(f"{path}:{number}: {len(fields)} fields, expected {len(TABLE_COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise SplitFailed(f"{path}:{number}: a power that is not a number in {fields[2:]}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise SplitFailed(f"{path}:{number}: a negative or infinite power in {fields[2:]}")
            if fields[0] in rows:
                raise SplitFailed(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        raise SplitFailed(f"{path}: no instances")
    return rows


# LIBERTY
def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path, errors="replace").read(), flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            cell_top = top_level(body)
            pins = {}
            # A bus gives the direction of each of its bits.
            for kind in ("pin", "bus"):
                for name, pin_body in child_groups(body, kind):
                    pin_top = top_level(pin_body)
                    direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_top)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_top)
                    pins[name] = {
                        "direction": direction.group(1) if direction else None,
                        "function": function.group(1).replace(" ", "") if function else None,
                        "clock": bool(re.search(r"\bclock\s*:\s*\"?true", pin_top)),
                    }
            if re.search(r"\bclock_gating_integrated_cell\s*:", cell_top):
                kind = "gate"
            elif re.search(r"\b(ff|ff_bank)\s*\(", body):
                kind = "flop"
            elif re.search(r"\b(latch|statetable)\s*\(", body):
                kind = "latch"
            else:
                kind = "combinational"
            cells[match.group(1)] = {"pins": pins, "kind": kind}
    if not cells:
        raise SplitFailed("no cells in the Liberty files")
    return cells


def pin_direction(cell, pin):
    entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
    return entry["direction"] if entry else None


def passes_clock(cell):
    # A buffer or inverter of one input, as the clock tree uses them.
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if cell["kind"] != "combinational" or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (outputs[0]["function"] or "").replace("(", "").replace(")", "")
    return inputs[0] if function in (inputs[0], "!" + inputs[0], inputs[0] + "'") else None


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components, nets, section, statement = {}, {}, None, []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                components[unescape(statement[1])] = statement[2]
            else:
                connections, position = [], 2
                while position + 3 < len(statement) and statement[position] == "(":
                    connections.append((unescape(statement[position + 1]), unescape(statement[position + 2])))
                    position += 4
                nets[unescape(statement[1])] = connections
            statement = []
    if not components or not nets:
        raise SplitFailed(f"{path}: no COMPONENTS or NETS section")
    return components, nets


# CONNECTIVITY
def build_graph(components, nets, cells):
    drivers, loads = {}, collections.defaultdict(list)
    outputs, inputs = collections.defaultdict(list), collections.defaultdict(dict)
    ports = []
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                ports.append((net, pin))
                continue
            direction = pin_direction(cells[components[instance]], pin)
            if direction == "output":
                drivers[net] = instance
                outputs[instance].append(net)
            elif direction in ("input", "inout"):
                loads[net].append((instance, pin))
                inputs[instance][pin] = net
            else:
                raise SplitFailed(f"{instance} ({components[instance]}): pin {pin} has no direction in Liberty")
    # A port on a net that a cell drives is an output.
    for net, port in ports:
        if net in drivers:
            loads[net].append(("PIN " + port, port))
    return drivers, loads, outputs, inputs


def clock_cells(components, cells, drivers, inputs):
    # Buffers and inverters that lie between a clock pin and its gate or port.
    found = set()
    for instance, pins in inputs.items():
        cell = cells[components[instance]]
        for pin, net in pins.items():
            if not cell["pins"].get(pin, {}).get("clock"):
                continue
            while net in drivers:
                driver = drivers[net]
                through = passes_clock(cells[components[driver]])
                if through is None or driver in found:
                    break
                found.add(driver)
                net = inputs[driver].get(through)
    return found


def ordered(nodes, successors):
    # Kahn's order, so that every node comes after all of its successors.
    pending = {node: 0 for node in nodes}
    for node in nodes:
        for successor in successors(node):
            if successor in pending:
                pending[node] += 1
    predecessors = collections.defaultdict(list)
    for node in nodes:
        for successor in successors(node):
            if successor in pending:
                predecessors[successor].append(node)
    ready = [node for node, count in pending.items() if count == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for predecessor in predecessors[node]:
            pending[predecessor] -= 1
            if pending[predecessor] == 0:
                ready.append(predecessor)
    if len(order) != len(nodes):
        loop = sorted(node for node, count in pending.items() if count)[:5]
        raise SplitFailed(f"a loop through cells without a unit, for example {loop}")
    return order


def reached_units(unnamed, named, step):
    # Bit i of a cone stands for the i-th named instance that it reaches.
    index = {instance: bit for bit, instance in enumerate(sorted(named))}
    cones = {}
    for instance in ordered(unnamed, lambda node: [peer for peer in step(node) if peer in unnamed]):
        cone = 0
        for peer in step(instance):
            if peer in index:
                cone |= 1 << index[peer]
            elif peer in cones:
                cone |= cones[peer]
        cones[instance] = cone
    masks = collections.defaultdict(int)
    for instance, bit in index.items():
        masks[named[instance]] |= 1 << bit
    return {instance: {unit: bin(cone & mask).count("1") for unit, mask in masks.items() if cone & mask}
            for instance, cone in cones.items()}


def port_unit(name):
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, name):
            return unit
    return None


def hierarchy_unit(name):
    for pattern, unit in HIERARCHY_UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups()[:unit.count("{}")])
    return None


def unit_key(unit):
    lane = re.match(r"lane (\d+) (.*)", unit)
    patterns = [pattern for _, pattern in HIERARCHY_UNITS]
    if lane:
        return (0, int(lane.group(1)), patterns.index("lane {} " + lane.group(2)))
    if unit in patterns:
        return (1, 0, patterns.index(unit))
    return (2, 0, [CLOCK_TREE, FILL].index(unit))


# SPLIT
def classify(table, components, nets, cells, line_macro, level_macro, gate_pattern):
    missing = sorted(set(table) - set(components))
    if missing:
        raise SplitFailed(f"instance {missing[0]} of the power table is not in the layout "
                          f"({len(missing)} in all)")
    extra = sorted(set(components) - set(table))
    if extra:
        raise SplitFailed(f"instance {extra[0]} of the layout is not in the power table ({len(extra)} in all)")
    for instance, (cell, _) in table.items():
        if components[instance] != cell:
            raise SplitFailed(f"instance {instance} is {cell} in the power table and {components[instance]} "
                              f"in the layout")
        if cell not in cells:
            raise SplitFailed(f"instance {instance}: cell {cell} has no Liberty")

    drivers, loads, outputs, inputs = build_graph(components, nets, cells)
    clock = clock_cells(components, cells, drivers, inputs)

    classes = {}
    for instance, cell_name in components.items():
        cell = cells[cell_name]
        has_output = any(pin["direction"] == "output" for pin in cell["pins"].values())
        if fnmatch.fnmatch(cell_name, gate_pattern):
            classes[instance] = CLOCK_GATES
        elif fnmatch.fnmatch(cell_name, line_macro):
            classes[instance] = LINE_SRAM
        elif fnmatch.fnmatch(cell_name, level_macro):
            classes[instance] = LEVEL_SRAM
        elif cell_name.startswith("RM_"):
            raise SplitFailed(f"instance {instance}: macro {cell_name} is neither a line nor a level SRAM")
        elif not has_output:
            classes[instance] = FILL
        elif cell["kind"] == "flop":
            classes[instance] = FLOPS
        elif instance in clock:
            classes[instance] = CLOCK_BUFFERS
        elif cell["kind"] in ("combinational", "latch"):
            classes[instance] = LOGIC
        else:
            raise SplitFailed(f"instance {instance}: cell {cell_name} of kind {cell['kind']} has no class")

    # Named instances take the unit of their hierarchy. Flops and macros must
    # have one. A clock gate without one takes the unit of what it clocks.
    named, unnamed = {}, set()
    for instance, kind in classes.items():
        if kind == FILL:
            continue
        unit = hierarchy_unit(instance)
        if unit:
            named[instance] = unit
        elif kind in (FLOPS, LINE_SRAM, LEVEL_SRAM):
            raise SplitFailed(f"instance {instance} ({components[instance]}) lies in no known unit of the hierarchy")
        else:
            unnamed.add(instance)

    def fanout(instance):
        return [load for net in outputs[instance] for load, _ in loads[net]]

    def fanin(instance):
        return [drivers[net] for net in inputs[instance].values() if net in drivers]

    forward = reached_units(unnamed, named, fanout)
    backward = reached_units(unnamed, named, fanin)
    ports = {load: port_unit(load[4:]) for loads_of_net in loads.values() for load, _ in loads_of_net
             if load.startswith("PIN ")}
    unknown = sorted(port for port, unit in ports.items() if unit is None)
    ported = reached_units(unnamed, {port: unit for port, unit in ports.items() if unit}, fanout)

    units, rules = {}, collections.Counter()
    for instance, kind in classes.items():
        if kind == FILL:
            units[instance] = FILL
            continue
        if instance in named:
            units[instance] = named[instance]
            rules["hierarchy"] += 1
            continue
        ahead, behind = forward[instance], backward[instance]
        if kind in (CLOCK_BUFFERS, CLOCK_GATES):
            if len(ahead) == 1:
                units[instance] = next(iter(ahead))
                rules["clock sinks in one unit"] += 1
            elif ahead:
                units[instance] = CLOCK_TREE
                rules["clock sinks in several units"] += 1
            else:
                raise SplitFailed(f"instance {instance} ({components[instance]}) clocks nothing with a unit")
        elif ahead:
            units[instance] = max(sorted(ahead), key=lambda unit: ahead[unit])
            rules["most of the instances driven"] += 1
        elif behind:
            units[instance] = max(sorted(behind), key=lambda unit: behind[unit])
            rules["most of the instances driving it"] += 1
        elif ported[instance]:
            units[instance] = max(sorted(ported[instance]), key=lambda unit: ported[instance][unit])
            rules["most of the output ports driven"] += 1
        else:
            raise SplitFailed(f"instance {instance} ({components[instance]}) neither reaches nor is reached "
                              f"from an instance with a unit, and drives no port of a known unit "
                              f"(ports without a unit: {[port[4:] for port in unknown][:5]})")
    return classes, units, rules


# REPORT
def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report(table, classes, units, rules, title, figure_mw):
    total = sum(power for _, power in table.values()) * 1e3
    by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for instance, (_, power) in table.items():
        by_class[classes[instance]] += power * 1e3
        by_unit[units[instance]][classes[instance]] += power * 1e3
        counts[classes[instance]] += 1

    lines = [f"power split of {title}", ""]
    lines.append(f"total {total:.2f} mW over {len(table)} instances" +
                 (f", sign-off figure {figure_mw:.2f} mW" if figure_mw is not None else ""))
    lines += ["", f"{'class':<16}{'cells':>8}{'mW':>10}{'share':>9}"]
    for kind in CLASSES:
        lines.append(f"{kind:<16}{counts[kind]:>8}{by_class[kind]:>10.3f}{percent(by_class[kind], total):>8.1f}%")

    lines += ["", f"{'unit':<18}" + "".join(f"{group:>9}" for group in GROUP_ORDER) + f"{'mW':>10}{'share':>9}"]
    rows = []
    for unit in sorted(by_unit, key=unit_key):
        groups = collections.Counter()
        for kind, power in by_unit[unit].items():
            groups[GROUPS[kind]] += power
        unit_total = sum(groups.values())
        lines.append(f"{unit:<18}" + "".join(f"{groups[group]:>9.3f}" for group in GROUP_ORDER) +
                     f"{unit_total:>10.3f}{percent(unit_total, total):>8.1f}%")
        rows.append([unit] + [by_unit[unit][kind] for kind in CLASSES] + [unit_total, percent(unit_total, total)])
    rows.append(["total"] + [by_class[kind] for kind in CLASSES] + [total, 100.0])

    lines += ["", "units of cells without one in their name"]
    for rule, count in sorted(rules.items(), key=lambda item: -item[1]):
        if rule != "hierarchy":
            lines.append(f"  {rule:<36}{count:>7}")
    return lines, rows


def write_tsv(path, rows):
    with open(path, "w") as output:
        output.write("# Generated by scripts/power_split.py from the sign-off power table.\n")
        output.write("\t".join(["unit"] + [kind.lower().replace(" ", "_") + "_mw" for kind in CLASSES] +
                               ["total_mw", "share_pct"]) + "\n")
        for row in rows:
            output.write("\t".join([row[0]] + [f"{value:.4f}" for value in row[1:]]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="power per instance from the sign-off")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF that the power was run on")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--line-macro", required=True, help="cell name pattern of the line window SRAMs")
    parser.add_argument("--level-macro", required=True, help="cell name pattern of the level SRAM")
    parser.add_argument("--gate", required=True, help="cell name pattern of the clock gates")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run, to check the total against")
    parser.add_argument("--title", default="")
    parser.add_argument("--tsv", help="table of power by unit and class")
    parser.add_argument("--instances", help="class and unit of each instance")
    parser.add_argument("--max-mw", type=float, help="target that the total must not exceed")
    arguments = parser.parse_args()

    try:
        figure_mw = None
        if arguments.signoff_report:
            figure_mw = json.load(open(arguments.signoff_report))["figures"]["power_mw"]
        table = read_table(arguments.table)
        cells = liberty_cells(arguments.liberty)
        components, nets = read_def(arguments.layout)
        classes, units, rules = classify(table, components, nets, cells, arguments.line_macro,
                                         arguments.level_macro, arguments.gate)
        lines, rows = report(table, classes, units, rules, arguments.title or arguments.table, figure_mw)
        total = rows[-1][-2]
        # The table and the figure are rounded apart, so a small difference is allowed.
        if figure_mw is not None and abs(total - figure_mw) > 0.001 * figure_mw:
            raise SplitFailed(f"the table adds up to {total:.3f} mW, the sign-off gives {figure_mw:.3f} mW")
        if arguments.max_mw is not None and total > arguments.max_mw:
            raise SplitFailed(f"{total:.3f} mW exceeds the target of {arguments.max_mw:.3f} mW")
    except (SplitFailed, CheckFailed, OSError, KeyError, ValueError) as error:
        print(f"POWER SPLIT FAIL: {error}")
        return 1

    print("\n".join(lines))
    if arguments.tsv:
        write_tsv(arguments.tsv, rows)
    if arguments.instances:
        with open(arguments.instances, "w") as output:
            output.write("instance\tcell\tclass\tunit\ttotal_w\n")
            for instance, (cell, power) in sorted(table.items()):
                output.write(f"{instance}\t{cell}\t{classes[instance]}\t{units[instance]}\t{power}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
