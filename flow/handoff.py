#!/usr/bin/env python3
"""Collect the hand-off set of tree_verifier into one folder.

Each item is copied from the build folder or from the whole sign-off run
whose folder is given, under the name that doc/integration.rst lists. The
IR drop of each rail is written as text (one row a cell supply pin, with its
drop in millivolts) from the sign-off run's voltage file. A MANIFEST lists
every item with its size and SHA-256, and with --against each item's state
against an earlier release's MANIFEST (same, changed or new).

The script fails, and leaves no MANIFEST, when any item is missing or empty,
or when the earlier MANIFEST cannot be read.

Usage: handoff.py BUILD_DIR SIGNOFF_DIR OUT_DIR [--volts 0.7] [--extra NAME=PATH ...]
       [--against RELEASE=MANIFEST]
"""
import argparse
import csv
import hashlib
import json
import os
import shutil
import sys

NAME = "tree_verifier"


def items(build, signoff, extra=()):
    """(hand-off name, source path or None for a generated item)"""
    views = os.path.join(build, "views")
    return [(name, path) for name, path in (item.split("=", 1) for item in extra)] + [
        (f"{NAME}.gds", os.path.join(build, "final.gds")),
        (f"{NAME}.lef", os.path.join(views, f"{NAME}.lef")),
        (f"{NAME}_slow.lib", os.path.join(views, f"{NAME}_slow.lib")),
        (f"{NAME}_fast.lib", os.path.join(views, f"{NAME}_fast.lib")),
        (f"{NAME}.v", os.path.join(build, "final.v")),
        (f"{NAME}_SS.spef", os.path.join(signoff, "parasitics", "SS.spef")),
        (f"{NAME}_TT.spef", os.path.join(signoff, "parasitics", "TT.spef")),
        (f"{NAME}_FF.spef", os.path.join(signoff, "parasitics", "FF.spef")),
        (f"{NAME}_func.sdc", os.path.join(views, f"{NAME}_func.sdc")),
        (f"{NAME}_shift.sdc", os.path.join(views, f"{NAME}_shift.sdc")),
        (f"{NAME}.odb", os.path.join(build, "final.odb")),
        (f"{NAME}.def", os.path.join(build, "final.def")),
        (f"{NAME}_ir_map.png", os.path.join(build, "handoff_ir_map.png")),
        (f"{NAME}_ir_VDD.csv", None),
        (f"{NAME}_ir_VSS.csv", None),
        (f"{NAME}_virus_activity.tcl", os.path.join(signoff, "activity", "activity.tcl")),
        (f"{NAME}_power.txt", None),
        (f"{NAME}_power_instances.tsv", os.path.join(signoff, "power", "instances.tsv")),
    ]


POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def power_text(report, target):
    """Write the power figures of the sign-off run, with the run and window that they come from."""
    with open(report) as handle:
        run = json.load(handle)
    figures = run.get("figures", {})
    items = run.get("checks", {}).get("power", {}).get("items", [])
    total = [item["text"] for item in items if item.get("name") == "total"]
    if any(name not in figures for name in POWER_FIGURES) or not total:
        return False
    with open(target, "w") as out:
        out.write(f"# power in the power-virus window of sign-off run {run.get('name', '?')}, "
                  f"written by flow/handoff.py from its report.json\n")
        out.write(f"# {total[0]}\n")
        for name in ("bench_virus_start_ns", "bench_virus_end_ns", "bench_virus_engine_pct"):
            if name in figures:
                out.write(f"{name}\t{figures[name]}\n")
        for name in POWER_FIGURES:
            out.write(f"{name}\t{figures[name]:.3f}\n")
    return True


def drop_text(source, target, supply):
    """Write instance, pin, layer, x, y and drop (mV) of every supply pin."""
    rows = 0
    with open(source) as handle, open(target, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["instance", "pin", "layer", "x_um", "y_um", "drop_mV"])
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts
            writer.writerow([row["Instance"], row["Terminal"], row["Layer"], row["X location"],
                             row["Y location"], f"{drop * 1000.0:.3f}"])
            rows += 1
    return rows


def earlier_digests(path):
    """name -> SHA-256 of a MANIFEST that this script wrote"""
    digests = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or len(fields[2]) != 64:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            digests[fields[0]] = fields[2]
    if not digests:
        raise ValueError(f"{path}: no items")
    return digests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("signoff")
    parser.add_argument("out")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--extra", action="append", default=[], help="NAME=PATH, a further item of a level's set")
    parser.add_argument("--against", help="RELEASE=MANIFEST of an earlier hand-off")
    args = parser.parse_args()

    earlier = None
    if args.against:
        release, _, path = args.against.partition("=")
        try:
            earlier = earlier_digests(path)
        except (OSError, ValueError) as error:
            print(f"handoff: cannot read the MANIFEST of release {release}: {error}")
            print("HANDOFF FAIL no comparison")
            return 1

    os.makedirs(args.out, exist_ok=True)
    manifest = os.path.join(args.out, "MANIFEST")
    if os.path.exists(manifest):
        os.remove(manifest)
    missing = []
    for name, source in items(args.build, args.signoff, args.extra):
        target = os.path.join(args.out, name)
        if os.path.exists(target):
            os.remove(target)
        if source is None and name.endswith("_power.txt"):
            report = os.path.join(args.signoff, "report.json")
            if not os.path.isfile(report) or not power_text(report, target):
                missing.append(f"{name} (no power figures in {report})")
            continue
        if source is None:
            rail = name.rsplit("_", 1)[1].split(".")[0]
            voltages = os.path.join(args.signoff, "ir", f"{rail}.voltage.csv")
            if not os.path.isfile(voltages) or os.path.getsize(voltages) == 0:
                missing.append(f"{name} (no {voltages})")
                continue
            if drop_text(voltages, target, args.volts if rail == "VDD" else 0.0) == 0:
                missing.append(f"{name} (no rows in {voltages})")
            continue
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            missing.append(f"{name} (from {source})")
            continue
        shutil.copyfile(source, target)

    lines = []
    for name, _ in items(args.build, args.signoff, args.extra):
        target = os.path.join(args.out, name)
        if not os.path.isfile(target) or os.path.getsize(target) == 0:
            if not any(entry.startswith(name + " ") for entry in missing):
                missing.append(f"{name} (empty after copying)")
            continue
        digest = hashlib.sha256()
        with open(target, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{name}\t{os.path.getsize(target)}\t{digest.hexdigest()}")

    if missing:
        for entry in missing:
            print(f"handoff: missing or empty: {entry}")
        print(f"HANDOFF FAIL {len(missing)} of {len(items(args.build, args.signoff, args.extra))} items missing or empty")
        return 1
    header = "# name\tbytes\tsha256, written by flow/handoff.py"
    if earlier is not None:
        header = f"# name\tbytes\tsha256\tagainst release {release}, written by flow/handoff.py"
        compared = []
        for line in lines:
            name, _, digest = line.split("\t")
            if name not in earlier:
                state = "new"
            elif earlier[name] == digest:
                state = "same"
            else:
                state = "changed"
            compared.append(f"{line}\t{state}")
        names = {line.split("\t")[0] for line in lines}
        compared += [f"{name}\t0\t-\tdropped" for name in sorted(earlier) if name not in names]
        lines = compared
    with open(manifest, "w") as handle:
        handle.write(header + "\n")
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        fields = line.split("\t")
        state = f", {fields[3]} against release {release}" if earlier is not None else ""
        print(f"handoff: {fields[0]} {int(fields[1]):,} bytes{state}")
    count = sum(1 for line in lines if not line.endswith("\tdropped"))
    print(f"HANDOFF PASS {count} items in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
