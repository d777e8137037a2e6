"""GDS of tree_verifier: the routed DEF merged with the cells' GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a GDS (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, so we
    # give every LEF by its full path, or the vias would be lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell views
    # Each cell that the DEF placed gets the drawing of its GDS in place of
    # the abstract that the LEF gave it.
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    used = {layout.cell(index).name for index in top.called_cells()} & masters
    filled = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in used or cell.name in filled:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            filled.add(cell.name)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in used - filled if not (allowed and allowed.fullmatch(name)))
    left_empty = sorted(name for name in used - filled if allowed and allowed.fullmatch(name))
    if missing:
        print(f"gds: no GDS for {len(missing)} cells: {' '.join(missing[:20])}", file=sys.stderr)
        return 1
    for name in left_empty:
        print(f"gds: {name} keeps its LEF abstract (no GDS in the kit)")

    # No timestamps, so that a rebuild gives the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"gds: wrote {args.out} with {len(filled)} cell views, top {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
