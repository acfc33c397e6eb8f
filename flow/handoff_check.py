#!/usr/bin/env python3

import argparse
import csv
import hashlib
import re
import sys

# Ports that carry no arc in the functional timing views, and why.
UNTIMED_PORTS = {
    "clk_core": "clock, with pulse width, period and insertion delay only",
    "clk_axil": "clock, with pulse width, period and insertion delay only",
    "scan_en": "held at 0 by case analysis in the functional mode",
    "test_mode": "held at 0 by case analysis in the functional mode",
    "axil_awprot[0:2]": "ignored by the register bus",
    "axil_arprot[0:2]": "ignored by the register bus",
    "axil_wdata[20:31]": "no register holds more than 20 bits",
    "axil_bresp[0]": "every response is OKAY or SLVERR",
    "axil_rresp[0]": "every response is OKAY or SLVERR",
    "axil_rdata[16:31]": "no readable register has more than 16 bits",
}


# Port groups of the comparison of the timing model with flat timing, by name.
PORT_GROUPS = [
    ("pixels in", r"pix_in_"),
    ("state in", r"state_in_"),
    ("state out", r"state_out_"),
    ("register bus", r"axil_"),
    ("scan", r"scan_|test_mode"),
    ("resets", r"rst_"),
]
# Model slack against flat slack through a port, ns, in setup and in hold. An
# optimistic model can hide a miss at the top, so it gets the tighter bound; a
# pessimistic one only costs the SoC margin.
MODEL_OPTIMISM = 0.010
MODEL_PESSIMISM = 0.025


class CheckFailed(Exception):
    pass


def matches(name, patterns):
    for pattern in patterns:
        ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if ranged and bit and bit.group(1) == ranged.group(1) and \
                int(ranged.group(2)) <= int(bit.group(2)) <= int(ranged.group(3)):
            return True
        if name == pattern:
            return True
    return False


# TOP PORTS
def read_rtl_ports(path, top):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"module\s+%s\b.*?\)\s*\(\s*(.*?)\);" % top, text, re.S)
    if not header:
        raise CheckFailed(f"{path}: no port list of module {top}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_settings_list(path, name):
    text = open(path).read()
    match = re.search(r"^set\s+%s\s+\{(.*?)\}" % name, text, re.S | re.M)
    if not match:
        raise CheckFailed(f"{path}: no setting {name}")
    return match.group(1).split()


def read_settings_value(path, name):
    match = re.search(r"^set\s+%s\s+(\S+)" % name, open(path).read(), re.M)
    if not match:
        raise CheckFailed(f"{path}: no setting {name}")
    return match.group(1)


def read_die(path):
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            xs, ys = numbers[0::2], numbers[1::2]
            return (max(xs) - min(xs)) / dbu, (max(ys) - min(ys)) / dbu
    raise CheckFailed(f"{path}: no DIEAREA")


# LEF
def read_lef(path):
    macros, name, pin, section, layer = {}, None, None, None, None
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "MACRO":
            name, section = fields[1], None
            macros[name] = {"class": None, "size": None, "pins": {}, "obs": {}}
        elif name is None:
            continue
        elif section is None and keyword == "CLASS":
            macros[name]["class"] = fields[1]
        elif section is None and keyword == "SIZE":
            macros[name]["size"] = (float(fields[1]), float(fields[3]))
        elif section is None and keyword == "PIN":
            pin, section = fields[1], "pin"
            macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif section is None and keyword == "OBS":
            section = "obs"
        elif section is None and keyword == "END" and fields[1:] == [name]:
            name = None
        elif section == "pin" and keyword == "DIRECTION":
            macros[name]["pins"][pin]["direction"] = fields[1]
        elif section == "pin" and keyword == "USE":
            macros[name]["pins"][pin]["use"] = fields[1]
        elif section == "pin" and keyword == "LAYER":
            layer = fields[1]
        elif section == "pin" and keyword == "RECT":
            box = tuple(float(value) for value in fields[1:5])
            macros[name]["pins"][pin]["shapes"].append((layer, box))
        elif section == "pin" and keyword == "END" and fields[1:] == [pin]:
            section = None
        elif section == "obs" and keyword == "LAYER":
            layer = fields[1]
            macros[name]["obs"].setdefault(layer, [])
        elif section == "obs" and keyword == "RECT":
            macros[name]["obs"][layer].append(tuple(float(value) for value in fields[1:5]))
        elif section == "obs" and fields == ["END"]:
            section = None
    return macros


def check_lef(path, top, die, ports, south_ports, south_layer, west_layer, supply_layer, blocked_layers):
    lines = []
    macros = read_lef(path)
    if top not in macros:
        raise CheckFailed(f"{path}: no macro {top}")
    macro = macros[top]
    if macro["class"] != "BLOCK":
        raise CheckFailed(f"{path}: class {macro['class']}, not BLOCK")
    width, height = macro["size"]
    if abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001:
        raise CheckFailed(f"{path}: size {width} by {height} um, die {die[0]} by {die[1]} um")
    lines.append(f"lef size            {width:.2f} x {height:.2f} um, equal to the die")

    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    if missing or extra:
        raise CheckFailed(f"{path}: pins missing {missing[:5]}, pins not in the top {extra[:5]}")
    for name, pin in signal_pins.items():
        if pin["direction"] != ports[name].upper():
            raise CheckFailed(f"{path}: pin {name} is {pin['direction']}, port is {ports[name]}")

    # Sides and order
    south_order = []
    for name, pin in signal_pins.items():
        if not pin["shapes"]:
            raise CheckFailed(f"{path}: pin {name} has no shape")
        layers = {layer for layer, box in pin["shapes"]}
        low_x = min(box[0] for layer, box in pin["shapes"])
        low_y = min(box[1] for layer, box in pin["shapes"])
        south = name.split("[")[0] in south_ports
        if south:
            if low_y != 0.0 or layers != {south_layer}:
                raise CheckFailed(f"{path}: stream pin {name} not on the south edge in {south_layer}")
            south_order.append((low_x, name))
        elif low_x != 0.0 or layers != {west_layer}:
            raise CheckFailed(f"{path}: pin {name} not on the west edge in {west_layer}")
    expected = []
    for port in south_ports:
        bits = sorted((int(name[len(port) + 1:-1]), name) for name in ports if name.startswith(port + "["))
        expected += [name for bit, name in bits] if bits else [port]
    found = [name for x, name in sorted(south_order)]
    if found != expected:
        first = next(index for index, pair in enumerate(zip(found, expected)) if pair[0] != pair[1])
        raise CheckFailed(f"{path}: south pin {first + 1} is {found[first]}, expected {expected[first]}")
    lines.append(f"lef signal pins     {len(signal_pins)}, {len(found)} south in the hub's order, "
                 f"{len(signal_pins) - len(found)} west")

    # Supplies and obstructions
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if not pin or pin["use"] != use or not pin["shapes"]:
            raise CheckFailed(f"{path}: no {use.lower()} pin {net}")
        layers = {layer for layer, box in pin["shapes"]}
        if layers != {supply_layer}:
            raise CheckFailed(f"{path}: {net} on {sorted(layers)}, not {supply_layer} alone")
        lines.append(f"lef supply pin      {net}, {len(pin['shapes'])} straps on {supply_layer}")
    if set(macro["obs"]) != set(blocked_layers):
        raise CheckFailed(f"{path}: obstructions on {sorted(macro['obs'])}, expected {blocked_layers}")

    # Every pin must stay clear of the obstructions on its own layer. The
    # signal pins reach the die edge, so the SoC's router enters them there.
    for name, pin in macro["pins"].items():
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            for left, bottom, right, top in macro["obs"].get(layer, []):
                if left <= x1 and x0 <= right and bottom <= y1 and y0 <= top:
                    raise CheckFailed(f"{path}: pin {name} touches an obstruction on {layer}")
    rects = sum(len(boxes) for boxes in macro["obs"].values())
    lines.append(f"lef obstructions    {' '.join(blocked_layers)}, {rects} rectangles, clear of every pin")
    return lines


# PIN ORDER
def check_pin_order(path, lef_path, top, ports, south_ports):
    pins = read_lef(lef_path)[top]["pins"]
    rows = list(csv.DictReader(open(path)))
    names = [row["pin"] for row in rows]
    if sorted(names) != sorted(ports) or len(set(names)) != len(names):
        missing = sorted(set(ports) - set(names))
        extra = sorted(set(names) - set(ports))
        raise CheckFailed(f"{path}: pins missing {missing[:5]}, pins not in the top {extra[:5]}")
    edges = {}
    for row in rows:
        layer, box = pins[row["pin"]]["shapes"][0]
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        if row["layer"] != layer or abs(float(row["x_um"]) - centre[0]) > 0.001 \
                or abs(float(row["y_um"]) - centre[1]) > 0.001:
            raise CheckFailed(f"{path}: pin {row['pin']} at ({row['x_um']}, {row['y_um']}) on {row['layer']}, "
                              f"the LEF has ({centre[0]:.3f}, {centre[1]:.3f}) on {layer}")
        if row["direction"] != ports[row["pin"]]:
            raise CheckFailed(f"{path}: pin {row['pin']} is {row['direction']}, port is {ports[row['pin']]}")
        edges.setdefault(row["edge"], []).append((int(row["position"]), row["pin"]))
    south = [name for position, name in sorted(edges.get("south", []))]
    expected = []
    for port in south_ports:
        bits = sorted((int(name[len(port) + 1:-1]), name) for name in ports if name.startswith(port + "["))
        expected += [name for bit, name in bits] if bits else [port]
    if south != expected:
        raise CheckFailed(f"{path}: the south edge does not hold the streams in the hub's order")
    counts = ", ".join(f"{len(edges[edge])} {edge}" for edge in ("south", "west", "north", "east") if edge in edges)
    return [f"pin order           {len(rows)} pins, {counts}, equal to the LEF"]


# LIBERTY
def liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;]?)|(\w+)\s*:\s*("[^"]*"|[^;]*);|(}))', re.S)
    root = {"kind": "root", "args": "", "attributes": {}, "groups": []}
    stack, position = [root], 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckFailed(f"{path}: cannot read near '{text[position:position + 40].strip()}'")
            break
        position = match.end()
        kind, args, opener, key, value, closer = match.groups()
        if closer:
            stack.pop()
        elif key:
            stack[-1]["attributes"][key] = value.strip().strip('"')
        elif opener == "{":
            group = {"kind": kind, "args": args.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        else:
            stack[-1]["attributes"][kind] = args
    return root


def table_values(group):
    numbers = re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", group["attributes"].get("values", ""))
    return [float(number) for number in numbers]


def read_liberty(path, top):
    root = liberty_groups(path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise CheckFailed(f"{path}: {len(libraries)} libraries")
    cells = [group for group in libraries[0]["groups"] if group["kind"] == "cell" and group["args"] == top]
    if len(cells) != 1:
        raise CheckFailed(f"{path}: no cell {top}")
    pins = {}
    pending = list(cells[0]["groups"])
    while pending:
        group = pending.pop()
        if group["kind"] == "bus":
            pending += group["groups"]
        if group["kind"] != "pin":
            continue
        arcs = []
        for timing in group["groups"]:
            if timing["kind"] != "timing":
                continue
            tables = {table["kind"]: table_values(table) for table in timing["groups"]}
            arcs.append((timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"), tables))
        pins[group["args"]] = {"direction": group["attributes"].get("direction"), "arcs": arcs}
    return libraries[0]["args"], pins


def clock_to_output(arcs):
    delays = [values[0] for related, kind, tables in arcs if kind in ("rising_edge", "falling_edge")
              for name, values in tables.items() if name in ("cell_rise", "cell_fall") and values]
    return max(delays) if delays else None


def check_liberty(paths, top, ports, periods, left_out):
    lines, outputs = [], {}
    for corner, path in paths:
        library, pins = read_liberty(path, top)
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        if missing or extra:
            raise CheckFailed(f"{path}: pins missing {missing[:5]}, pins not in the top {extra[:5]}")
        # The reset pins' bound ignores clock latency, which no arc from a clock
        # pin can carry, so the models must have no arc on them or from them.
        for name, pin in pins.items():
            for related, kind, tables in pin["arcs"]:
                if name in left_out or related in left_out:
                    raise CheckFailed(f"{path}: {kind} arc from {related} to {name}, but the models leave "
                                      f"{', '.join(sorted(left_out))} out")
        untimed, checks, delays = [], 0, {}
        for name, pin in pins.items():
            if pin["direction"] != ports[name]:
                raise CheckFailed(f"{path}: pin {name} is {pin['direction']}, port is {ports[name]}")
            data_arcs = [arc for arc in pin["arcs"] if arc[1] not in (
                "min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path")]
            if not data_arcs:
                untimed.append(name)
                continue
            for related, kind, tables in data_arcs:
                if related not in periods:
                    raise CheckFailed(f"{path}: pin {name} is timed against {related}, no clock")
                limit = periods[related]
                for table, values in tables.items():
                    if not values or any(abs(value) >= limit for value in values):
                        raise CheckFailed(f"{path}: pin {name} {kind} {table} outside +-{limit} ns")
                checks += 1
            if pin["direction"] == "output":
                delay = clock_to_output(pin["arcs"])
                if delay is None or delay <= 0.0:
                    raise CheckFailed(f"{path}: output {name} has no clock-to-output delay")
                delays[name] = delay
        unexpected = sorted(name for name in untimed if not matches(name, UNTIMED_PORTS) and name not in left_out)
        if unexpected:
            raise CheckFailed(f"{path}: ports without arcs {unexpected[:8]}")
        periods_met = {clock: max([max(values) for related, kind, tables in pins[clock]["arcs"]
                                   if kind == "minimum_period" for values in tables.values() if values] or [0.0])
                       for clock in periods}
        if not all(periods_met.values()):
            raise CheckFailed(f"{path}: a clock pin has no minimum period")
        outputs[corner] = dict(delays, **{f"minimum period of {clock}": value for clock, value in periods_met.items()})
        worst = max(delays, key=delays.get)
        insertion = [max(values) for related, kind, tables in pins["clk_core"]["arcs"]
                     if kind == "max_clock_tree_path" for values in tables.values() if values]
        lines.append(f"liberty {corner:5}       {library}, {len(pins)} pins, {checks} arcs, "
                     f"{len(untimed)} pins without arcs, {len(left_out)} of them the reset pins")
        lines.append(f"liberty {corner:5}       clock-to-output {min(delays.values()):.3f} to {delays[worst]:.3f} ns "
                     f"({worst}), clk_core insertion {max(insertion):.3f} ns")
        lines.append(f"liberty {corner:5}       minimum period "
                     + ", ".join(f"{clock} {value:.3f} ns" for clock, value in periods_met.items()))
    corners = [corner for corner, path in paths]
    for faster, slower in zip(corners[1:], corners):
        common = set(outputs[faster]) & set(outputs[slower])
        slow_wins = sorted(name for name in common if outputs[faster][name] >= outputs[slower][name])
        if slow_wins:
            raise CheckFailed(f"{slow_wins[0]} is no smaller at {faster} than at {slower}")
    lines.append("liberty order       clock-to-output and minimum period fall from " + " to ".join(corners))
    return lines


# NETLIST
def check_netlist(path, top, ports, physical_only):
    text = open(path).read()
    module = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % top, text, re.S)
    if not module:
        raise CheckFailed(f"{path}: no module {top}")
    found = {}
    for direction, msb, lsb, name in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                module.group(2)):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                found[f"{name}[{bit}]"] = direction
        else:
            found[name] = direction
    if found != ports:
        missing = sorted(set(ports) - set(found))
        extra = sorted(set(found) - set(ports))
        raise CheckFailed(f"{path}: ports differ from the top, missing {missing[:5]}, extra {extra[:5]}")
    masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", module.group(2), re.M)
    used = [master for master in masters if master in physical_only]
    if used:
        raise CheckFailed(f"{path}: physical-only cell {used[0]} in the netlist")
    return [f"netlist             module {top}, {len(found)} port bits as in the RTL, {len(masters)} instances, "
            f"no physical-only cells"]


def physical_only_cells(paths):
    cells, name = set(), None
    for path in paths:
        for line in open(path, errors="replace"):
            fields = line.replace(";", " ").split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 3 and fields[0] == "CLASS" and fields[1] == "CORE" and \
                    fields[2] in ("SPACER", "ANTENNACELL", "WELLTAP"):
                cells.add(name)
            elif name and fields and fields[0] == "CLASS" and len(fields) >= 2 and fields[1] == "ENDCAP":
                cells.add(name)
    return cells


# PARASITICS AND CONSTRAINTS
def check_spef(paths, top, scales):
    lines, counts = [], set()
    for (corner, path), scale in zip(paths, scales):
        header, nets = {}, 0
        with open(path) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    nets += 1
                elif not nets and line.startswith("*") and " " in line:
                    key, value = line.split(None, 1)
                    header[key] = value.strip()
        if header.get("*DESIGN") != f'"{top}"':
            raise CheckFailed(f"{path}: design {header.get('*DESIGN')}")
        if header.get("*C_UNIT") != f"{scale} PF":
            raise CheckFailed(f"{path}: C_UNIT {header.get('*C_UNIT')}, expected {scale} PF")
        counts.add(nets)
        lines.append(f"spef {corner:5}          {nets} nets, C_UNIT {header['*C_UNIT']}")
    if len(counts) != 1:
        raise CheckFailed(f"the corner SPEF files hold different nets: {sorted(counts)}")
    return lines


def read_periods(path):
    periods = {}
    for name, period in re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", open(path).read(), re.M):
        periods[name] = float(period)
    return periods


def check_sdc(paths, clocks):
    lines = []
    for (mode, path), names in zip(paths, clocks):
        text = open(path).read()
        periods = read_periods(path)
        if sorted(periods) != sorted(names):
            raise CheckFailed(f"{path}: clocks {sorted(periods)}, expected {sorted(names)}")
        if re.search(r"^set_driving_cell .*-library", text, re.M):
            raise CheckFailed(f"{path}: a set_driving_cell line names a library")
        counts = {command: len(re.findall(r"^%s\b" % command, text, re.M))
                  for command in ("set_input_delay", "set_output_delay", "set_case_analysis")}
        lines.append(f"sdc {mode:5}           clocks {' '.join(f'{name} {periods[name]} ns' for name in names)}, "
                     + ", ".join(f"{count} {command}" for command, count in counts.items()))
    return lines


def check_readback(paths):
    lines = []
    for path in paths:
        fields = dict(line.split(None, 1) for line in open(path) if line.strip())
        lines.append(f"readback {fields['mode'].strip():5} {fields['corner'].strip():5} "
                     f"setup {fields['setup'].strip():>10}  hold {fields['hold'].strip():>10}")
    return lines


# TIMING MODEL AGAINST FLAT TIMING
def read_port_slack(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["port", "direction", "setup_ns", "hold_ns"]:
            raise CheckFailed(f"{path}: not a table of port slack")
        for line in handle:
            port, direction, setup, hold = line.split()
            slacks[port] = (direction, {check: None if value == "-" else float(value)
                                        for check, value in (("setup", setup), ("hold", hold))})
    if not slacks:
        raise CheckFailed(f"{path}: no ports")
    return slacks


def latency_free_ports(sdc_path):
    # Ports bounded by a delay that ignores clock latency, such as the resets.
    text = open(sdc_path).read().replace("\\\n", " ")
    ports = set()
    for command in re.findall(r"^set_max_delay[^\n]*-ignore_clock_latency[^\n]*", text, re.M):
        ports.update(re.findall(r"get_ports \{([^}]+)\}", command))
    return ports


def port_group(port):
    group = next((name for name, pattern in PORT_GROUPS if re.match(pattern, port)), None)
    if group is None:
        raise CheckFailed(f"port {port} is in no port group")
    return group


def compare_ports(flat_path, model_path, left_out, corner):
    flat, model = read_port_slack(flat_path), read_port_slack(model_path)
    if set(flat) != set(model):
        raise CheckFailed(f"{model_path}: ports differ from {flat_path}")
    lines, failures, judged = [], [], 0
    order = [name for name, pattern in PORT_GROUPS]
    for check in ("setup", "hold"):
        rows = {}
        for port, (direction, flat_slacks) in sorted(flat.items()):
            flat_slack, model_slack = flat_slacks[check], model[port][1][check]
            if port in left_out:
                if model_slack is not None:
                    failures.append(f"{corner} {check} {port} is timed in the model, which leaves it out")
                continue
            if (flat_slack is None) != (model_slack is None):
                failures.append(f"{corner} {check} {port} is timed only in the "
                                f"{'flat timing' if model_slack is None else 'model'}")
                continue
            if flat_slack is None:
                continue
            judged += 1
            difference = model_slack - flat_slack
            row = rows.setdefault((port_group(port), direction), {"ports": 0, "flat": [], "model": [], "difference": []})
            row["ports"] += 1
            row["flat"].append(flat_slack)
            row["model"].append(model_slack)
            row["difference"].append(difference)
            if not -MODEL_PESSIMISM <= difference <= MODEL_OPTIMISM:
                failures.append(f"{corner} {check} {port}: model slack {model_slack:.4f} ns, flat {flat_slack:.4f} ns")
        if not rows:
            raise CheckFailed(f"{model_path}: no port is timed in {check}")
        lines.append(f"model {corner:5} {check:5}   slack through the ports, timing model against flat timing, ns")
        lines.append(f"  {'group':14} {'direction':9} {'ports':>5} {'flat':>8} {'model':>8} {'difference':>17}")
        for (group, direction), row in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
            lines.append(f"  {group:14} {direction:9} {row['ports']:5d} {min(row['flat']):8.3f} "
                         f"{min(row['model']):8.3f} {min(row['difference']):+8.3f} {max(row['difference']):+8.3f}")
    flat_left_out = [f"{port} {flat[port][1]['setup']:.3f}" for port in sorted(left_out)
                     if port in flat and flat[port][1]["setup"] is not None]
    lines.append(f"  left out of the model: {', '.join(sorted(left_out))}, whose bound ignores clock latency "
                 f"(flat setup slack {', '.join(flat_left_out) or 'none'} ns)")
    return lines, failures, judged


def read_resets(path, left_out, corner):
    arrivals = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["pin", "target", "kind", "min_ns", "max_ns"]:
            raise CheckFailed(f"{path}: not a table of reset delays")
        for line in handle:
            pin, target, kind, early, late = line.split()
            if kind not in ("synchronizer", "output") or "-" in (early, late):
                raise CheckFailed(f"{path}: unparsed row '{line.strip()}'")
            group = "synchronizers" if kind == "synchronizer" else port_group(target)
            row = arrivals.setdefault((pin, group), [])
            row.append((float(early), float(late)))
    for pin in sorted(left_out):
        if (pin, "synchronizers") not in arrivals:
            raise CheckFailed(f"{path}: no delay from {pin} to a synchronizer")
    lines = [f"resets {corner:5}        delay from each reset pin to its synchronizers, and on its fall to the "
             f"outputs, ns",
             f"  {'pin':11} {'to':14} {'count':>5} {'min':>8} {'max':>8}"]
    order = ["synchronizers"] + [name for name, pattern in PORT_GROUPS]
    for (pin, group), row in sorted(arrivals.items(), key=lambda item: (item[0][0], order.index(item[0][1]))):
        lines.append(f"  {pin:11} {group:14} {len(row):5d} {min(early for early, late in row):8.3f} "
                     f"{max(late for early, late in row):8.3f}")
    return lines


def check_copy(copy, original):
    digests = [hashlib.sha256(open(path, "rb").read()).hexdigest() for path in (copy, original)]
    if digests[0] != digests[1]:
        raise CheckFailed(f"{copy} differs from {original}")
    return [f"gds                 copy of {original}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--readback", nargs="+", required=True)
    parser.add_argument("--ports", nargs=3, action="append", metavar=("CORNER", "FLAT", "MODEL"), default=[],
                        help="port slack tables of the flat timing and of the timing model of one corner")
    parser.add_argument("--resets", nargs=2, action="append", metavar=("CORNER", "DELAYS"), default=[],
                        help="delays from the reset pins in the flat timing of one corner")
    arguments = parser.parse_args()

    top, folder = arguments.top, arguments.handoff
    corners = ["slow", "typ", "fast"]
    lines = []
    try:
        ports = read_rtl_ports(arguments.rtl, top)
        die = read_die(arguments.def_file)
        settings = arguments.settings
        lines += check_copy(f"{folder}/{top}.gds", arguments.gds)
        lines += check_lef(f"{folder}/{top}.lef", top, die, ports, read_settings_list(settings, "south_ports"),
                           read_settings_value(settings, "south_pin_layer"),
                           read_settings_value(settings, "west_pin_layer"), "TopMetal1",
                           ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"])
        lines += check_pin_order(f"{folder}/{top}_pins.csv", f"{folder}/{top}.lef", top, ports,
                                 read_settings_list(settings, "south_ports"))
        lines += check_netlist(f"{folder}/{top}.v", top, ports, physical_only_cells(arguments.cell_lefs))
        periods = read_periods(f"{folder}/{top}_func.sdc")
        left_out = latency_free_ports(f"{folder}/{top}_func.sdc")
        lines += check_liberty([(corner, f"{folder}/{top}_{corner}.lib") for corner in corners], top, ports, periods,
                               left_out)
        lines += check_spef([(corner, f"{folder}/{top}_{corner}.spef") for corner in corners], top,
                            ["1.12", "1", "0.88"])
        lines += check_sdc([("func", f"{folder}/{top}_func.sdc"), ("shift", f"{folder}/{top}_shift.sdc")],
                           [["clk_core", "clk_axil"], ["clk_shift"]])
        lines += check_readback(arguments.readback)
        compared = [corner for corner, flat, model in arguments.ports]
        if sorted(compared) != sorted(corners):
            raise CheckFailed(f"port slack given for {' '.join(compared) or 'no corner'}, expected {' '.join(corners)}")
        failures, judged = [], 0
        for corner, flat, model in arguments.ports:
            corner_lines, corner_failures, corner_judged = compare_ports(flat, model, left_out, corner)
            lines += corner_lines
            failures += corner_failures
            judged += corner_judged
        if failures:
            raise CheckFailed(f"model slack departs from flat slack by more than {MODEL_OPTIMISM} ns optimistic or "
                              f"{MODEL_PESSIMISM} ns pessimistic at {len(failures)} of {judged} port checks: "
                              f"{'; '.join(failures[:3])}")
        if sorted(corner for corner, path in arguments.resets) != sorted(corners):
            raise CheckFailed("reset delays are not given for every corner")
        for corner, path in arguments.resets:
            lines += read_resets(path, left_out, corner)
    except (CheckFailed, OSError, KeyError, ValueError) as error:
        print("\n".join(lines))
        print(f"HANDOFF CHECK FAIL: {error}")
        return 1
    print("\n".join(lines))
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
