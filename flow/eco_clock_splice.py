#!/usr/bin/env python3
import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_clock_nets(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "net" not in header:
            raise ValueError(f"{path}: no net column")
        column = header.index("net")
        names = [line.rstrip("\n").split("\t")[column] for line in stream if line.strip()]
    if not names:
        raise ValueError(f"{path}: no clock net")
    return names


def split_section(lines, section):
    """The lines before a section's entries, its entries by name in order, and the lines from its end on."""
    start = next((i for i, line in enumerate(lines) if line.startswith(section + " ")), None)
    if start is None:
        raise ValueError(f"no {section} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END " + section)), None)
    if end is None:
        raise ValueError(f"{section} section has no end")
    entries = []
    block = []
    for line in lines[start + 1:end]:
        if not block and not line.startswith("    - "):
            raise ValueError(f"{section}: a line outside any entry: {line.strip()[:60]}")
        block.append(line)
        if line.rstrip().endswith(";"):
            entries.append((plain(block[0].split()[1]), block))
            block = []
    if block:
        raise ValueError(f"{section}: the last entry has no end")
    return lines[:start], entries, lines[end:]


def connections(block):
    whole = " ".join(line.strip() for line in block)
    start = whole.find(" + ")
    return sorted(re.findall(r"\( (\S+) (\S+) \)", whole if start < 0 else whole[:start]))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Put the base's clock nets back into an ECO's DEF in place of the held ones.")
    parser.add_argument("--eco", required=True, help="DEF of the ECO, with the clock nets held as special nets")
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args(arguments)
    try:
        clock_nets = set(read_clock_nets(options.clock_nets))
        with open(options.base) as stream:
            base_lines = stream.readlines()
        with open(options.eco) as stream:
            eco_lines = stream.readlines()
        _, base_nets, _ = split_section(base_lines, "NETS")
        head, special, rest = split_section(eco_lines, "SPECIALNETS")
        middle, eco_nets, tail = split_section(rest, "NETS")
    except (OSError, ValueError) as error:
        print(f"eco clock splice: FAIL {error}")
        return 1

    base_by_name = dict(base_nets)
    eco_by_name = dict(eco_nets)
    held = {name: block for name, block in special if name in clock_nets}
    problems = []
    for name in sorted(clock_nets):
        if name not in base_by_name:
            problems.append(f"{name} is not a regular net of the base")
        elif name not in held:
            problems.append(f"{name} is not held in the ECO")
        elif connections(held[name]) != connections(base_by_name[name]):
            problems.append(f"{name} changed its pins in the ECO")
        if name in eco_by_name:
            problems.append(f"{name} is also a regular net of the ECO")
    if problems:
        for problem in problems:
            print(f"eco clock splice: FAIL {problem}")
        return 1

    # The nets keep the base's order, and the ECO's new nets follow.
    kept_special = [block for name, block in special if name not in clock_nets]
    nets = []
    for name, block in base_nets:
        if name in clock_nets:
            nets.append(block)
        elif name in eco_by_name:
            nets.append(eco_by_name.pop(name))
    base_names = set(base_by_name)
    nets.extend(block for name, block in eco_nets if name not in base_names)

    with open(options.out, "w") as stream:
        stream.writelines(head)
        stream.write(f"SPECIALNETS {len(kept_special)} ;\n")
        for block in kept_special:
            stream.writelines(block)
        stream.writelines(middle)
        stream.write(f"NETS {len(nets)} ;\n")
        for block in nets:
            stream.writelines(block)
        stream.writelines(tail)
    print(f"eco clock splice: {len(held)} clock nets put back with the base's wiring, "
          f"{len(nets)} nets, {len(kept_special)} special nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
