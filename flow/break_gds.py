"""A copy of a GDS with one standard-cell instance moved, for the self-test
of flow/mask_layers.py.

The instance is a logic cell of the ASAP7 library placed in the top cell:
no macro (fakeram, fakeregfile), no filler, decap or tap cell, no via. By
default it is the one nearest the middle of the die (the first by name on a
tie), or the one given by --instance. It moves by --dx, --dy um; the default
is 40 contacted gate pitches (2.16 um) along its row.
"""

import argparse
import os
import re
import sys

import klayout.db as db

STANDARD_CELL = re.compile(r".+_ASAP7_75t_(L|SL|R)")
PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL).*")


def instance_name(layout, instance):
    """The DEF component name, which the GDS keeps as property 1"""
    if instance.prop_id:
        for key, value in layout.properties(instance.prop_id):
            if key == 1:
                return str(value)
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", help="GDS to copy")
    parser.add_argument("out", help="the copy with one cell moved")
    parser.add_argument("--dx", type=float, default=2.16, help="move in x (um)")
    parser.add_argument("--dy", type=float, default=0.0, help="move in y (um)")
    parser.add_argument("--instance", help="name of the instance to move (DEF component name)")
    args = parser.parse_args()

    if os.path.exists(args.out) and os.path.samefile(args.gds, args.out):
        print(f"break_gds: will not write over the input {args.gds}", file=sys.stderr)
        return 1
    if args.dx == 0 and args.dy == 0:
        print("break_gds: a move of 0 um changes nothing", file=sys.stderr)
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"break_gds: {args.gds} has {len(tops)} top cells, not one", file=sys.stderr)
        return 1
    top = tops[0]
    centre = top.bbox().center()

    candidates = []
    for instance in top.each_inst():
        name = instance.cell.name
        if instance.is_regular_array() or not STANDARD_CELL.fullmatch(name) or PHYSICAL_ONLY.fullmatch(name):
            continue
        label = instance_name(layout, instance)
        if args.instance and label != args.instance:
            continue
        distance = instance.bbox().center().distance(centre)
        candidates.append((distance, label, name, instance))
    if not candidates:
        what = f"instance {args.instance}" if args.instance else "standard-cell instance"
        print(f"break_gds: no {what} in the top cell {top.name} of {args.gds}", file=sys.stderr)
        return 1
    _, label, name, instance = min(candidates, key=lambda c: c[:3])

    before = instance.dbbox()
    move = db.DVector(args.dx, args.dy)
    instance.transform(db.DTrans(move))
    after = instance.dbbox()
    if after != before.moved(move):
        print(f"break_gds: the move of {label} went wrong: {before} to {after}", file=sys.stderr)
        return 1

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    if os.path.dirname(args.out):
        os.makedirs(os.path.dirname(args.out), exist_ok=True)
    layout.write(args.out, options)
    print(f"break_gds: moved {name} {label or '(no name)'} from ({before.left:.3f}, {before.bottom:.3f}) "
          f"to ({after.left:.3f}, {after.bottom:.3f}) um, by ({args.dx:g}, {args.dy:g}) um; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
