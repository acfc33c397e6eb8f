#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import re
import sys


class CheckFailed(Exception):
    pass


# LIBERTY
def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path, errors="replace").read(), flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            pins, sequential = {}, bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body))
            for name, pin_body in child_groups(body, "pin"):
                top = top_level(pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", top)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
                pins[name] = {
                    "direction": direction.group(1) if direction else None,
                    "function": function.group(1).replace(" ", "") if function else None,
                    "clock": bool(re.search(r"\bclock\s*:\s*true", top)),
                }
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    if not cells:
        raise CheckFailed("no cells in the Liberty files")
    return cells


def group_body(text, start):
    depth, position = 1, start
    while depth:
        opening, closing = text.find("{", position), text.find("}", position)
        if closing < 0:
            raise CheckFailed("unbalanced braces in a Liberty file")
        if 0 <= opening < closing:
            depth, position = depth + 1, opening + 1
        else:
            depth, position = depth - 1, closing + 1
    return text[start:position - 1]


def child_groups(body, kind):
    # Groups of this kind directly inside the body, not those of a test_cell.
    pattern = re.compile(r"\b%s\s*\(\s*\"?(\w+)\"?\s*\)\s*\{" % kind)
    depth, position = 0, 0
    while position < len(body):
        character = body[position]
        if character == "}":
            depth -= 1
        elif character == "{":
            depth += 1
        elif depth == 0:
            match = pattern.match(body, position)
            if match:
                inner = group_body(body, match.end())
                yield match.group(1), inner
                position = match.end() + len(inner) + 1
                continue
        position += 1


def top_level(body):
    kept, depth = [], 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def passes_clock(cell):
    # A buffer or inverter of one input, as the clock tree uses them.
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if cell["sequential"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (outputs[0]["function"] or "").replace("(", "").replace(")", "")
    return inputs[0] if function in (inputs[0], "!" + inputs[0], inputs[0] + "'") else None


# NETLIST
def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise CheckFailed(f"{path}: {len(modules)} modules, a flat netlist has one")
    instances, assigns, inputs = {}, {}, set()
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"input\s+(\[[^]]*\]\s*)?(.+)$", statement, re.S)
        if declaration:
            inputs.update(plain(name) for name in declaration.group(2).split(","))
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            assigns[plain(assign.group(1))] = plain(assign.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise CheckFailed(f"{path}: no instances")
    return instances, assigns, inputs


# CLOCK TRACE
def trace_clock(net, drivers, assigns, cells, instances, inputs, gate_pattern):
    for _ in range(64):
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            if net in inputs:
                return "port", net
            return "broken", f"net {net} has no driving cell"
        name, pin = drivers[net]
        cell_name, pins = instances[name]
        if fnmatch.fnmatch(cell_name, gate_pattern):
            return "gate", name
        through = passes_clock(cells[cell_name])
        if through is None:
            return "broken", f"{name} ({cell_name}) drives it"
        net = pins.get(through)
        if net is None:
            return "broken", f"{name} has no connection on {through}"
    return "broken", "more than 64 buffers"


# FREE-RUNNING REGISTERS
def read_free_list(path):
    free = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            raise CheckFailed(f"{path}:{number}: expected a register, its clock port and a reason")
        free[fields[0]] = (fields[1], fields[2])
    return free


def register_of(flop):
    # Drops the bit index and the synthesis suffix, as in name[3]$_DFF_P_.
    return re.sub(r"(\[\d+\])?(\$\S*)?$", "", flop)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", required=True, action="append", help="instance name prefix of a block, repeatable")
    parser.add_argument("--gate", required=True, help="cell name pattern of the clock gates")
    parser.add_argument("--entry", help="pattern that gives the entry of a flop's name, each entry behind its own gate")
    parser.add_argument("--local-gates", action="store_true", help="each flop's gate sits in the flop's own block")
    parser.add_argument("--free", help="file of registers clocked straight from a port, with the port and the reason")
    parser.add_argument("--label", default="TABLE GATING", help="name of the check in its verdict")
    arguments = parser.parse_args()

    lines, failures = [], []
    try:
        cells = liberty_cells(arguments.liberty)
        instances, assigns, inputs = read_netlist(arguments.netlist)
        free = read_free_list(arguments.free) if arguments.free else {}
        unknown = sorted({cell for cell, pins in instances.values() if cell not in cells})
        if unknown:
            raise CheckFailed(f"{arguments.netlist}: cells without Liberty {unknown[:5]}")
        drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if cells[cell]["pins"].get(pin, {}).get("direction") == "output":
                    drivers[net] = (name, pin)

        scope_flops = {}
        for scope in arguments.scope:
            scope_flops[scope] = sorted(name for name, (cell, pins) in instances.items()
                                        if name.startswith(scope + ".") and cells[cell]["sequential"]
                                        and not fnmatch.fnmatch(cell, arguments.gate))
            if not scope_flops[scope]:
                raise CheckFailed(f"no flop under {scope}")

        # FLOP CLOCKS
        entry_gates = collections.defaultdict(set)
        gate_entries = collections.defaultdict(set)
        groups = collections.Counter()
        gate_flops = collections.defaultdict(list)
        free_flops = collections.defaultdict(list)
        registers = set()
        for scope, flops in scope_flops.items():
            for name in flops:
                cell, pins = instances[name]
                register = register_of(name)
                registers.add(register)
                clock_pins = [pin for pin, values in cells[cell]["pins"].items() if values["clock"]]
                if len(clock_pins) != 1 or clock_pins[0] not in pins:
                    failures.append(f"{name} ({cell}) has no single connected clock pin")
                    continue
                kind, found = trace_clock(pins[clock_pins[0]], drivers, assigns, cells, instances, inputs,
                                          arguments.gate)
                entry = re.search(arguments.entry, name) if arguments.entry else None
                group = entry.group(0) if entry else "read registers"
                groups[group] += 1
                if kind == "port" and register in free:
                    if free[register][0] != found:
                        failures.append(f"{name}: clocked from {found}, listed on {free[register][0]}")
                    free_flops[register].append(name)
                    continue
                if kind == "port":
                    failures.append(f"{name}: clock reaches no gate, straight from port {found}")
                    continue
                if kind != "gate":
                    failures.append(f"{name}: clock reaches no gate, {found}")
                    continue
                if register in free:
                    failures.append(f"{name}: listed as free running, but behind {found}")
                if arguments.local_gates and not found.startswith(scope + "."):
                    failures.append(f"{name}: behind {found}, outside {scope}")
                gate_flops[found].append(name)
                entry_gates[group].add(found)
                if entry:
                    gate_entries[found].add(group)
        for register in sorted(set(free) - registers):
            failures.append(f"{register}: listed as free running, but no such flop")

        # ENTRIES
        for group, gates in sorted(entry_gates.items()):
            if group != "read registers" and len(gates) != 1:
                failures.append(f"{group}: flops behind {len(gates)} gates")
        for gate, entries in sorted(gate_entries.items()):
            if len(entries) != 1:
                failures.append(f"{gate} gates {len(entries)} entries")

        # REPORT
        all_flops = [name for flops in scope_flops.values() for name in flops]
        gated = sum(len(flops) for flops in gate_flops.values())
        freed = sum(len(flops) for flops in free_flops.values())
        lines.append(f"netlist   {arguments.netlist}, {len(instances)} instances")
        if arguments.entry:
            entries = [group for group in groups if group != "read registers"]
            lines.append(f"flops     {len(all_flops)} under {', '.join(arguments.scope)}: {len(entries)} entries of "
                         f"{sorted(set(groups[group] for group in entries))} bits, "
                         f"{groups['read registers']} read registers")
            lines.append(f"gates     {len(gate_flops)} cells matching {arguments.gate}")
        else:
            lines.append(f"flops     {len(all_flops)} under {', '.join(arguments.scope)}: {gated} behind "
                         f"{len(gate_flops)} gates, {freed} free running")
            gate_of = {name: gate for gate, names in gate_flops.items() for name in names}
            free_running = {name for names in free_flops.values() for name in names}
            for scope, flops in scope_flops.items():
                scope_gates = {gate_of[name] for name in flops if name in gate_of}
                scope_gated = sum(name in gate_of for name in flops)
                scope_free = sum(name in free_running for name in flops)
                lines.append(f"block     {scope}: {len(flops)} flops, {scope_gated} behind "
                             f"{len(scope_gates)} gate{'s' * (len(scope_gates) != 1)}, {scope_free} free running")
            width = max(len(gate) for gate in gate_flops) if gate_flops else 0
            for gate, flops in sorted(gate_flops.items(), key=lambda item: natural(item[0])):
                names = sorted({register_of(name) for name in flops})
                lines.append(f"gate      {gate:{width}} {len(flops):4}  {' '.join(names)}")
            width = max(len(register) for register in free) if free else 0
            for register, (port, reason) in sorted(free.items()):
                lines.append(f"free      {register:{width}} {len(free_flops[register]):4}  on {port}, {reason}")
    except (CheckFailed, OSError, KeyError) as error:
        print("\n".join(lines))
        print(f"{arguments.label} FAIL: {error}")
        return 1
    lines += [f"FAIL {failure}" for failure in failures[:20]]
    print("\n".join(lines))
    if failures:
        print(f"{arguments.label} FAIL: {len(failures)} flops or gates")
        return 1
    print(f"{arguments.label} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
