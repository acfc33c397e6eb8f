#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as kdb


def pin_count(def_path):
    with open(def_path) as handle:
        match = re.search(r"^\s*PINS\s+(\d+)\s*;", handle.read(), re.M)
    if not match:
        sys.exit(f"gds_merge: {def_path} has no PINS section")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF out with the cells' own layouts.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-datatype", type=int, required=True)
    parser.add_argument("--label-datatype", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # CELL LAYOUTS
    libraries = []
    for path in arguments.gds:
        library = kdb.Layout()
        library.read(path)
        libraries.append(library)

    # DESIGN
    # Every cell is taken from the layouts, never from its LEF abstract, so a
    # cell that they lack shows up empty.
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.map_file = arguments.map
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(arguments.def_path, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: {arguments.def_path} holds no cell {arguments.top}")

    # CHECKS
    failures = []
    masters = {}
    for instance in top.each_inst():
        master = instance.cell
        masters[master.name] = master
    empty = sorted(name for name, master in masters.items() if master.bbox().empty())
    if empty:
        failures.append(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

    # Each port needs a pin shape and a label on the datatypes that the kit's
    # rule decks read.
    ports = pin_count(arguments.def_path)
    pin_shapes = 0
    labels = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if info.datatype == arguments.pin_datatype:
            pin_shapes += shapes.size()
        if info.datatype == arguments.label_datatype:
            labels += sum(1 for shape in shapes.each() if shape.is_text())
    if pin_shapes < ports:
        failures.append(f"{pin_shapes} pin shapes on datatype {arguments.pin_datatype} for {ports} ports")
    if labels < ports:
        failures.append(f"{labels} labels on datatype {arguments.label_datatype} for {ports} ports")

    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if extra:
        failures.append(f"cells outside {arguments.top}: {' '.join(extra[:10])}")

    if failures:
        for failure in failures:
            print(f"gds_merge: {failure}", file=sys.stderr)
        return 1

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    # No time stamps, so that the same layout always gives the same file.
    save.gds2_write_timestamps = False
    save.add_cell(top.cell_index())
    layout.write(arguments.out, save)

    print(f"cells placed      {sum(1 for _ in top.each_inst())}")
    print(f"masters           {len(masters)}")
    print(f"ports             {ports}")
    print(f"pin shapes        {pin_shapes}")
    print(f"pin labels        {labels}")
    print(f"written           {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
