#!/usr/bin/env python3
"""Draw the placement with its units in colour, from the boxes that flow/picture_units.tcl writes."""
import argparse
import csv
import os
import re
import subprocess
import tempfile

import numpy as np

# Units in the order that a lookup meets them
UNITS = [
    ("u_lookup", "lookup pipeline", "#0a48c9"),
    ("u_cache", "node cache", "#2ca02c"),
    ("u_walks", "walk table", "#ff7f0e"),
    ("u_scheduler", "hash scheduler", "#9467bd"),
    ("g_engine", "hash engines", "#d62728"),
    ("u_response", "response output", "#17becf"),
    ("u_registers", "control registers", "#bcbd22"),
    ("u_bridge", "register bridge", "#e377c2"),
    ("u_ahb", "AHB slave", "#8c564b"),
    ("spare", "spare cells", "#000000"),
]
OTHER_COLOUR = "#c4c4c4"
MACRO_FILL = "#f2f2f2"
PORT_GREY = "#555555"

# Port groups take the colour of the unit behind them
PORT_UNITS = {
    "lookup": "u_lookup",
    "fill": "u_cache",
    "fetch": "u_walks",
    "response": "u_response",
    "ahb": "u_ahb",
}

WIDTH = 1400
LEFT = 150
TOP = 64
LEGEND_WIDTH = 215
EAST_LABELS = 170
BOTTOM = 96
LANE = 7
SUPERSAMPLE = 2
FONT = "DejaVu-Sans"


def rgb(colour):
    return tuple(int(colour[i:i + 2], 16) for i in (1, 3, 5))


def unit_of(prefix):
    for key, _, colour in UNITS:
        if prefix == key or prefix.startswith(key + "["):
            return key, colour
    return None, OTHER_COLOUR


def quote(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def text(x, y, string, size=12, anchor="start", colour="black", halo=False, angle=0):
    lines = ["push graphic-context", f"translate {x:.1f},{y:.1f}"]
    if angle:
        lines.append(f"rotate {angle}")
    lines += [f"font {quote(FONT)}", f"font-size {size}", f"text-anchor {anchor}"]
    if halo:
        lines += ["stroke white", "stroke-width 3", "fill white", f"text 0,0 {quote(string)}"]
    lines += ["stroke none", f"fill {quote(colour)}", f"text 0,0 {quote(string)}", "pop graphic-context"]
    return lines


def rectangle(x0, y0, x1, y1, fill="none", stroke="none", width=1):
    return [f"fill {quote(fill)}", f"stroke {quote(stroke)}", f"stroke-width {width}",
            f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]


def line(x0, y0, x1, y1, colour, width=1):
    return [f"stroke {quote(colour)}", f"stroke-width {width}", f"line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]


def spread(centres, sizes, gap, low, high):
    """Move labels apart along one axis so that none overlap, keeping their order."""
    order = sorted(range(len(centres)), key=lambda i: centres[i])
    starts = []
    for index in order:
        start = max(low, centres[index] - sizes[index] / 2)
        if starts:
            previous = order[len(starts) - 1]
            start = max(start, starts[-1] + sizes[previous] + gap)
        starts.append(start)
    for position in range(len(order) - 1, -1, -1):
        index = order[position]
        limit = high if position == len(order) - 1 else starts[position + 1] - gap
        starts[position] = min(starts[position], limit - sizes[index])
    result = [0.0] * len(centres)
    for position, index in enumerate(order):
        result[index] = starts[position] + sizes[index] / 2
    return result


def read_boxes(path):
    boxes = {"die": [], "core": [], "macro": [], "cell": [], "pin": []}
    with open(path) as source:
        for row in csv.DictReader(source):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            boxes[row["kind"]].append((row["name"], row["detail"], box))
    return boxes


def port_groups(pins, die):
    """Group the pins by interface and die edge."""
    x0, y0, x1, y1 = die
    groups = {}
    for name, direction, box in pins:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distance, key=distance.get)
        base = re.sub(r"\[\d+\]$", "", name)
        words = base.split("_")
        key = words[1] if words[0] in ("clk", "rst") else words[0]
        group = groups.setdefault((side, key), {"names": set(), "positions": [], "inputs": 0})
        group["names"].add(base)
        group["positions"].append(y if side in ("west", "east") else x)
        group["inputs"] += direction == "INPUT"
    for (side, key), group in groups.items():
        count = len(group["positions"])
        share = group["inputs"] / count
        direction = "in" if share >= 0.75 else "out" if share <= 0.25 else "in/out"
        if key in ("core", "fabric"):
            group["label"] = ", ".join(sorted(group["names"]))
        else:
            group["label"] = f"{key.upper() if key == 'ahb' else key} {direction}, {count} pins"
        unit = PORT_UNITS.get(key)
        group["colour"] = unit_of(unit)[1] if unit else PORT_GREY
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("image")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    boxes = read_boxes(arguments.boxes)
    design, def_name, die = boxes["die"][0]
    core = boxes["core"][0][2]
    scale = (WIDTH - LEFT - EAST_LABELS - LEGEND_WIDTH) / (die[2] - die[0])
    die_height = (die[3] - die[1]) * scale
    height = int(TOP + die_height + BOTTOM)

    def px(x):
        return LEFT + (x - die[0]) * scale

    def py(y):
        return TOP + (die[3] - y) * scale

    # Cells
    # We paint at twice the size and average down, so that a row of cells
    # (0.27 um, about one pixel) keeps its colour mix instead of aliasing.
    fine = scale * SUPERSAMPLE
    canvas = np.full((height * SUPERSAMPLE, WIDTH * SUPERSAMPLE, 3), 255, dtype=np.uint8)
    cells_by_unit = {}
    for prefix, _, box in boxes["cell"]:
        cells_by_unit.setdefault(unit_of(prefix)[0], []).append((prefix, box))
    # Rounding up to whole pixels makes neighbours overlap, so the small
    # units are painted last to keep them visible.
    paint_order = [None] + sorted((key for key, _, _ in UNITS), key=lambda key: -len(cells_by_unit.get(key, [])))
    for name, _, box in boxes["macro"]:
        x0, x1 = int(px(box[0]) * SUPERSAMPLE), int(px(box[2]) * SUPERSAMPLE)
        y0, y1 = int(py(box[3]) * SUPERSAMPLE), int(py(box[1]) * SUPERSAMPLE)
        canvas[y0:y1, x0:x1] = rgb(MACRO_FILL)
    for key in paint_order:
        colour = rgb(unit_of(key)[1]) if key else rgb(OTHER_COLOUR)
        for _, box in cells_by_unit.get(key, []):
            x0 = int(LEFT * SUPERSAMPLE + (box[0] - die[0]) * fine)
            x1 = max(x0 + 1, int(LEFT * SUPERSAMPLE + (box[2] - die[0]) * fine + 0.5))
            y0 = int(TOP * SUPERSAMPLE + (die[3] - box[3]) * fine)
            y1 = max(y0 + 1, int(TOP * SUPERSAMPLE + (die[3] - box[1]) * fine + 0.5))
            canvas[y0:y1, x0:x1] = colour
    image = canvas.reshape(height, SUPERSAMPLE, WIDTH, SUPERSAMPLE, 3).mean(axis=(1, 3)).astype(np.uint8)

    overlay = []

    # Die, core and macros
    overlay += rectangle(px(die[0]), py(die[3]), px(die[2]), py(die[1]), stroke="black", width=1.5)
    overlay += rectangle(px(core[0]), py(core[3]), px(core[2]), py(core[1]), stroke="#999999", width=0.6)
    for name, _, box in boxes["macro"]:
        overlay += rectangle(px(box[0]), py(box[3]), px(box[2]), py(box[1]), stroke="black", width=1.4)
        path = name.split(".")
        label = (path[1] if len(path) > 2 else path[-1]).removeprefix("u_").replace("_", " ")
        width = (box[2] - box[0]) * scale
        tall = (box[3] - box[1]) * scale
        centre_x = px((box[0] + box[2]) / 2)
        centre_y = py((box[1] + box[3]) / 2)
        if width >= tall or width > 7 * len(label):
            overlay += text(centre_x, centre_y + 4, label, size=11, anchor="middle")
        else:
            overlay += text(centre_x + 4, centre_y, label, size=10, anchor="middle", angle=-90)

    # Engine labels
    engines = {}
    for prefix, box in cells_by_unit.get("g_engine", []):
        engines.setdefault(prefix, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    for prefix, centres in sorted(engines.items()):
        number = re.search(r"\[(\d+)\]", prefix).group(1)
        x, y = np.median(np.array(centres), axis=0)
        overlay += text(px(x), py(y), f"engine {number}", size=13, anchor="middle", halo=True)

    # Ports
    groups = port_groups(boxes["pin"], die)
    for side in ("west", "east", "south", "north"):
        members = sorted(((key, group) for (where, key), group in groups.items() if where == side),
                         key=lambda item: min(item[1]["positions"]))
        lanes = []
        for key, group in members:
            low, high = min(group["positions"]), max(group["positions"])
            lane = 0
            while lane < len(lanes) and any(low <= other_high + 2 and high >= other_low - 2
                                            for other_low, other_high in lanes[lane]):
                lane += 1
            if lane == len(lanes):
                lanes.append([])
            lanes[lane].append((low, high))
            group["lane"] = lane
        outside = 6 + LANE * len(lanes)
        vertical = side in ("west", "east")
        centres = [py((min(g["positions"]) + max(g["positions"])) / 2) if vertical
                   else px((min(g["positions"]) + max(g["positions"])) / 2) for _, g in members]
        if vertical:
            placed = spread(centres, [14] * len(members), 4, TOP + 8, TOP + die_height - 8)
        else:
            widths = [7 * len(group["label"]) for _, group in members]
            placed = spread(centres, widths, 14, LEFT, WIDTH - 10)
        for (key, group), centre, label_at in zip(members, centres, placed):
            offset = 6 + LANE * group["lane"]
            colour = group["colour"]
            low, high = min(group["positions"]), max(group["positions"])
            if side == "west":
                edge = px(die[0]) - offset
                overlay += line(edge, py(high), edge, py(low), colour, 2)
                for position in group["positions"]:
                    overlay += line(edge - 2, py(position), edge + 2, py(position), colour, 0.6)
                overlay += line(edge, centre, px(die[0]) - outside, label_at, colour, 0.8)
                overlay += text(px(die[0]) - outside - 4, label_at + 4, group["label"], anchor="end", colour=colour)
            elif side == "east":
                edge = px(die[2]) + offset
                overlay += line(edge, py(high), edge, py(low), colour, 2)
                for position in group["positions"]:
                    overlay += line(edge - 2, py(position), edge + 2, py(position), colour, 0.6)
                overlay += line(edge, centre, px(die[2]) + outside, label_at, colour, 0.8)
                overlay += text(px(die[2]) + outside + 4, label_at + 4, group["label"], colour=colour)
            elif side == "south":
                edge = py(die[1]) + offset
                overlay += line(px(low), edge, px(high), edge, colour, 2)
                for position in group["positions"]:
                    overlay += line(px(position), edge - 2, px(position), edge + 2, colour, 0.6)
                overlay += line(centre, edge, label_at, py(die[1]) + outside + 10, colour, 0.8)
                overlay += text(label_at, py(die[1]) + outside + 24, group["label"], anchor="middle", colour=colour)
            else:
                edge = py(die[3]) - offset
                overlay += line(px(low), edge, px(high), edge, colour, 2)
                for position in group["positions"]:
                    overlay += line(px(position), edge - 2, px(position), edge + 2, colour, 0.6)
                overlay += text(label_at, py(die[3]) - outside - 4, group["label"], anchor="middle", colour=colour)
    middle = TOP + die_height / 2
    for side, x, y, angle in (("west", 16, middle, -90), ("east", WIDTH - LEGEND_WIDTH - 8, middle, 90),
                              ("north", LEFT + 4, TOP - 8, 0), ("south", LEFT + 4, py(die[1]) + BOTTOM - 12, 0)):
        overlay += text(x, y, f"{side} edge", size=12, anchor="middle" if angle else "start", colour="#777777", angle=angle)

    # Legend
    legend_x = WIDTH - LEGEND_WIDTH + 16
    legend_y = TOP + 10
    overlay += text(legend_x, legend_y, "units", size=14)
    counts = {key: len(cells) for key, cells in cells_by_unit.items()}
    entries = [(label, colour, counts.get(key, 0)) for key, label, colour in UNITS]
    entries.append(("other cells", OTHER_COLOUR, counts.get(None, 0)))
    for index, (label, colour, count) in enumerate(entries):
        y = legend_y + 16 + 24 * index
        overlay += rectangle(legend_x, y, legend_x + 18, y + 14, fill=colour, stroke="#444444", width=0.6)
        overlay += text(legend_x + 26, y + 12, label, size=12)
        overlay += text(WIDTH - 14, y + 12, f"{count:,}", size=11, anchor="end", colour="#555555")
    y = legend_y + 16 + 24 * len(entries) + 6
    overlay += rectangle(legend_x, y, legend_x + 18, y + 14, fill=MACRO_FILL, stroke="black", width=1.4)
    overlay += text(legend_x + 26, y + 12, "SRAM macro", size=12)
    overlay += text(legend_x, y + 40, "Fill and tap cells are not drawn.", size=10, colour="#555555")
    overlay += text(legend_x, y + 56, "Port bars take the colour of", size=10, colour="#555555")
    overlay += text(legend_x, y + 70, "the unit behind them.", size=10, colour="#555555")
    overlay += text(legend_x, y + 90, f"Die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um.", size=10, colour="#555555")

    # Caption
    caption = arguments.label or f"placement of {design} ({def_name}), units in colour"
    overlay += text(LEFT, 22, caption, size=15)

    with tempfile.TemporaryDirectory() as scratch:
        base = os.path.join(scratch, "cells.ppm")
        with open(base, "wb") as out:
            out.write(f"P6 {WIDTH} {height} 255\n".encode())
            out.write(image.tobytes())
        # The system's ImageMagick policy refuses "-draw @file", so the
        # overlay is read as a transparent MVG image and laid on top.
        drawing = os.path.join(scratch, "overlay.mvg")
        with open(drawing, "w") as out:
            out.write(f"viewbox 0 0 {WIDTH} {height}\n" + "\n".join(overlay) + "\n")
        subprocess.run(["convert", base, "(", "-background", "none", "-size", f"{WIDTH}x{height}", f"mvg:{drawing}", ")",
                        "-composite", "-alpha", "off", "+dither", "-colors", "64", "-depth", "8",
                        "-set", "comment", f"generated by flow/picture_units.py from {def_name}",
                        "-define", "png:exclude-chunks=date,time", arguments.image], check=True)

if __name__ == "__main__":
    main()
