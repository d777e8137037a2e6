#!/usr/bin/env python3
"""Draw the spare reach map with its scale, the spare groups and the groups that an ECO used."""
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

from density_map import colour, stamp

BIN_UM = 5.0
SCALE = 4
LEFT = 40
TOP = 56
RIGHT = 40
LEGEND_HEIGHT = 190
FONT = "DejaVu-Sans"
BACKGROUND = (255, 255, 255)
MARGIN_GREY = (200, 200, 200)
GROUP_FILL = "#ffffff"
USED_STROKE = "#e000e0"
USED_TEXT = "#b000b0"
SCALE_BAR_UM = 50


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def read_def(path):
    """Die, rows and placed components, read up to the end of COMPONENTS."""
    units = 1000.0
    die = None
    rows = []
    components = []
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((float(words[3]) / units, float(words[4]) / units, int(words[7]), float(words[11]) / units))
            elif line.startswith("COMPONENTS"):
                break
        statement = ""
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             statement, re.S)
            if found:
                name, master, x, y, orient = found.groups()
                components.append((name, master, float(x) / units, float(y) / units, orient))
            statement = ""
    if die is None or not rows:
        sys.exit(f"spare_reach_map: {path} has no DIEAREA or no ROW")
    return die, rows, components


def core_of(rows):
    ys = sorted({y for _, y, _, _ in rows})
    height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.27
    return (min(x for x, _, _, _ in rows), ys[0],
            max(x + count * step for x, _, count, step in rows), ys[-1] + height)


def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_used(path):
    used = Counter()
    for line in open(path):
        found = re.match(r"used\s+(\S+)\s+(\S+)\s+(\d+)\s+\{.*\}\s*$", line)
        if found:
            used[int(found.group(3))] += 1
    return used


def read_spare_reach(path):
    for line in open(path):
        found = re.match(r"\s*set\s+spare_reach\s+([0-9.]+)", line)
        if found:
            return float(found.group(1))
    sys.exit(f"spare_reach_map: {path} does not set spare_reach")


def quote(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def text(x, y, string, size=12, anchor="start", fill="black", halo=False, weight="normal"):
    lines = ["push graphic-context", f"font {quote(FONT)}", f"font-size {size}", f"font-weight {weight}",
             f"text-anchor {anchor}"]
    if halo:
        lines += ["stroke white", "stroke-width 3", "fill white", f"text {x:.1f},{y:.1f} {quote(string)}"]
    lines += ["stroke none", f"fill {quote(fill)}", f"text {x:.1f},{y:.1f} {quote(string)}", "pop graphic-context"]
    return lines


def rectangle(x0, y0, x1, y1, fill="none", stroke="black", width=1.0):
    return [f"fill {quote(fill)}", f"stroke {quote(stroke)}", f"stroke-width {width}",
            f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]


def line(x0, y0, x1, y1, stroke="black", width=1.0):
    return [f"stroke {quote(stroke)}", f"stroke-width {width}", f"line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reach", required=True, help="spare_reach.csv of the floorplan check")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--patch", required=True, help="patch list with the ECO's used lines")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="settings that set spare_reach")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    reach_um = read_spare_reach(arguments.settings)
    masters = read_lefs(arguments.lef)
    die, rows, components = read_def(arguments.def_path)
    core = core_of(rows)
    used = read_used(arguments.patch)
    grid = [[float(value) for value in row.split(",")] for row in open(arguments.reach) if row.strip()]

    # Grid against the core, one bin per centre inside it
    columns = math.ceil((core[2] - core[0] - BIN_UM / 2) / BIN_UM - 1e-6)
    lines = math.ceil((core[3] - core[1] - BIN_UM / 2) / BIN_UM - 1e-6)
    if len(grid) != lines or any(len(row) != columns for row in grid):
        sys.exit(f"spare_reach_map: {arguments.reach} is not a {columns} x {lines} grid of {BIN_UM:g} um bins "
                 f"over the core of {arguments.def_path}")

    # Groups and macros
    groups = {}
    macros = []
    for name, master, x, y, orient in components:
        size = masters.get(master, {}).get("size")
        found = re.match(r"spare_(\d+)_", name)
        if found:
            if size is None:
                sys.exit(f"spare_reach_map: no LEF gives the size of {master} ({name})")
            box = placed_box(x, y, orient, size)
            group = groups.setdefault(int(found.group(1)), list(box))
            groups[int(found.group(1))] = [min(group[0], box[0]), min(group[1], box[1]),
                                           max(group[2], box[2]), max(group[3], box[3])]
        elif size and masters[master]["class"] == "BLOCK":
            macros.append(placed_box(x, y, orient, size))
    unknown = sorted(set(used) - set(groups))
    if unknown:
        sys.exit(f"spare_reach_map: the patch list uses groups {unknown} that {arguments.def_path} does not have")

    map_width = round((die[2] - die[0]) * SCALE)
    map_height = round((die[3] - die[1]) * SCALE)
    width = LEFT + map_width + RIGHT
    height = TOP + map_height + LEGEND_HEIGHT

    def px(x):
        return LEFT + (x - die[0]) * SCALE

    def py(y):
        return TOP + (die[3] - y) * SCALE

    # Raster: bins, clipped to the core, then the macros
    image = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(x0, y0, x1, y1, rgb):
        x0, x1 = max(0, round(x0)), min(width, round(x1))
        y0, y1 = max(0, round(y0)), min(height, round(y1))
        if x1 <= x0:
            return
        span = bytes(rgb) * (x1 - x0)
        for row in range(y0, y1):
            start = (row * width + x0) * 3
            image[start:start + len(span)] = span

    fill(px(die[0]), py(die[3]), px(die[2]), py(die[1]), MARGIN_GREY)
    for row, values in enumerate(grid):
        top = core[3] - row * BIN_UM
        for column, value in enumerate(values):
            left = core[0] + column * BIN_UM
            fill(px(left), py(min(top, core[3])), px(min(left + BIN_UM, core[2])), py(max(top - BIN_UM, core[1])),
                 colour(value))
    blocked = colour(-1)
    for x0, y0, x1, y1 in macros:
        fill(px(x0), py(y1), px(x1), py(y0), blocked)

    # Legend colour bar, 0 to spare_reach
    bar_left, bar_top, bar_width, bar_height = LEFT, TOP + map_height + 58, 400, 18
    for step in range(bar_width):
        fill(bar_left + step, bar_top, bar_left + step + 1, bar_top + bar_height, colour(step / (bar_width - 1)))

    overlay = []
    overlay += rectangle(px(die[0]), py(die[3]), px(die[2]), py(die[1]), stroke="#606060")

    # Groups, the used ones first so that their labels keep their place
    taken = []

    def label_at(centre, top, bottom, string, size):
        half = 0.32 * size * len(string) + 5
        for baseline in (top, bottom + size + 1):
            box = (centre - half, baseline - size, centre + half, baseline + 2)
            if box[1] > TOP and not any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3]
                                        and other[1] < box[3] for other in taken):
                break
        taken.append(box)
        return baseline

    for index in sorted(groups, key=lambda index: (index not in used, index)):
        x0, y0, x1, y1 = groups[index]
        centre = (px(x0) + px(x1)) / 2
        if index in used:
            count = used[index]
            string = f"{index}: {count} cell{'s' if count != 1 else ''} used"
            overlay += rectangle(px(x0) - 4, py(y1) - 4, px(x1) + 4, py(y0) + 4, fill=GROUP_FILL, stroke=USED_STROKE, width=3)
            overlay += text(centre, label_at(centre, py(y1) - 9, py(y0) + 6, string, 14), string, size=14,
                            anchor="middle", fill=USED_TEXT, halo=True, weight="bold")
        else:
            overlay += rectangle(px(x0) - 1, py(y1) - 2, px(x1) + 1, py(y0) + 2, fill=GROUP_FILL, stroke="black", width=1)
            overlay += text(centre, label_at(centre, py(y1) - 5, py(y0) + 3, str(index), 11), str(index), size=11,
                            anchor="middle", halo=True)

    # Title
    title = arguments.label or f"Spare reach of {os.path.basename(arguments.def_path)} with the groups of the patch list"
    overlay += text(LEFT, 24, title, size=16, weight="bold")
    overlay += text(LEFT, 44, f"{len(groups)} spare groups, {sum(used.values())} cells used from {len(used)} of them",
                    size=12, fill="#404040")

    # Colour scale
    legend_top = TOP + map_height
    overlay += text(bar_left, bar_top - 10, f"Distance to the nearest complete group (um), red at {reach_um:g} or further",
                    size=12)
    overlay += rectangle(bar_left, bar_top, bar_left + bar_width, bar_top + bar_height, stroke="black")
    for tick in range(0, int(reach_um) + 1, 5):
        x = bar_left + (bar_width - 1) * tick / reach_um
        overlay += line(x, bar_top + bar_height, x, bar_top + bar_height + 5)
        label = f"{tick}" if tick < reach_um else f"\u2265 {tick}"
        overlay += text(x, bar_top + bar_height + 18, label, size=11, anchor="middle")
    overlay += text(bar_left, bar_top + bar_height + 36,
                    f"{BIN_UM:g} um bins. Reach from the groups as they were before the ECO took its cells.",
                    size=11, fill="#404040")

    # Key
    key_left = bar_left + bar_width + 100
    key_top = legend_top + 30
    overlay += rectangle(key_left, key_top, key_left + 22, key_top + 14, fill="#%02x%02x%02x" % blocked, stroke="none")
    overlay += text(key_left + 32, key_top + 12, "macro (blocked)", size=12)
    overlay += rectangle(key_left, key_top + 30, key_left + 22, key_top + 36, fill=GROUP_FILL, stroke="black")
    overlay += text(key_left + 32, key_top + 38, "spare group and its number", size=12)
    overlay += rectangle(key_left + 2, key_top + 54, key_left + 20, key_top + 64, fill=GROUP_FILL, stroke=USED_STROKE, width=3)
    overlay += text(key_left + 32, key_top + 64, "group used by the ECO (number: cells used)", size=12)
    overlay += rectangle(key_left, key_top + 82, key_left + 22, key_top + 96, fill="#%02x%02x%02x" % MARGIN_GREY, stroke="#606060")
    overlay += text(key_left + 32, key_top + 94, "die margin outside the core", size=12)

    # Scale bar
    scale_left = key_left
    scale_top = key_top + 128
    overlay += text(scale_left, scale_top - 8, "Scale", size=12)
    for tick in range(0, SCALE_BAR_UM + 1, 10):
        x = scale_left + tick * SCALE
        overlay += line(x, scale_top, x, scale_top + (8 if tick % 50 == 0 else 5))
    overlay += line(scale_left, scale_top, scale_left + SCALE_BAR_UM * SCALE, scale_top, width=2)
    overlay += text(scale_left + SCALE_BAR_UM * SCALE + 8, scale_top + 5, f"{SCALE_BAR_UM} um", size=12)

    # Raster and overlay through ImageMagick, which draws the text.
    # The overlay goes in as an MVG image because the system policy refuses
    # "-draw @file".
    with tempfile.TemporaryDirectory() as scratch:
        base = os.path.join(scratch, "map.ppm")
        with open(base, "wb") as out:
            out.write(f"P6 {width} {height} 255\n".encode() + bytes(image))
        drawing = os.path.join(scratch, "overlay.mvg")
        with open(drawing, "w") as out:
            out.write(f"viewbox 0 0 {width} {height}\n" + "\n".join(overlay) + "\n")
        subprocess.run(["convert", base, "(", "-background", "none", "-size", f"{width}x{height}", f"mvg:{drawing}", ")",
                        "-composite", "-alpha", "off", "-depth", "8", "-define", "png:exclude-chunks=date,time",
                        "+set", "comment", arguments.out], check=True)
    stamp(arguments.out, f"generated by flow/spare_reach_map.py from {arguments.reach}, {arguments.def_path} "
          f"and {arguments.patch}; {BIN_UM:g} um bins, red at {reach_um:g} um or further")
    print(f"spare_reach_map: {arguments.out}, {len(groups)} groups, "
          + ", ".join(f"group {index} {count} used" for index, count in sorted(used.items())))


if __name__ == "__main__":
    main()
