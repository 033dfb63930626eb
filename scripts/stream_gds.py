import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    args = parser.parse_args()

    # reader options and layer map come from the platform's technology file.
    # the LEF files are named here with their full paths, because the file
    # would look for them next to the DEF, and a DEF read without them
    # loses its vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.paths_relative_to_cwd = True
    lefdef.read_lef_with_def = False
    # cells stay empty ghosts until their layouts are read below
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"no top cell in {args.def_file}")

    via_cells = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA") or "via" in cell.name.lower())
    if via_cells == 0:
        sys.exit("the DEF was read without vias")

    used = {layout.cell(index).name for index in top.each_child_cell()}
    for gds in args.gds:
        layout.read(gds)

    allowed = re.compile(args.allow_empty)
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or cell.is_empty():
            if not allowed.search(name) and not cell.name.lower().startswith("via"):
                missing.append(name)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")

    # library cells that the design does not use
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.prune_cell()

    layout.write(args.out)
    print(f"{args.out}: top {top.name}, {len(used)} cells, {top.child_instances()} instances")


if __name__ == "__main__":
    main()
