#!/usr/bin/env python3
"""Where a unit's cells go, from a flat synthesized netlist.

Registers are grouped by their name without bit indices. An array is a
register group of the unit with one field an entry: slot_* (256 slots),
walk_* (32 walks) and fetch_queue. Every other cell of the unit is put in one
class by the registers, macros and ports that its input cone starts from and
its output cone ends on:

  select over G      the input cone holds more than one entry of array G:
                     read multiplexers, priority encoders and reductions
  per-entry logic    the input cone holds one entry of each array named
                     (a per-walk or per-slot compare or decision)
  next state of G    no array entry comes in and the cone ends only on
                     group G: write decode and update of G
  control            anything else, such as decoders shared by several
                     arrays

The groups that a class's cones end on are listed with it, largest first.

Usage: unit_cells.py NETLIST LIB... --unit NAME=PREFIX... [--out FILE]
The script fails when a cell has no Liberty or a pin no direction.
"""
import argparse
import collections
import gzip
import re
import sys

ARRAY_PATTERN = re.compile(r"\.(slot_[a-z_]+|walk_[a-z_]+|fetch_queue)$")
ENTRIES = {"slot_": 256, "walk_": 32}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            area = re.search(r"\barea\s*:\s*([0-9.]+)", body)
            pins = {}
            headers = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body))
            for number, pin in enumerate(headers):
                stop = headers[number + 1].start() if number + 1 < len(headers) else len(body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():stop])
                if direction:
                    pins[pin.group(2)] = direction.group(1)
            cells[name] = (float(area.group(1)) if area else 0.0, pins)
    return cells


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for item in re.findall(r"\\\S+\s|[^,\s]+", text):
        item = item.strip()
        if item and not re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", item):
            nets.append(item.lstrip("\\"))
    return nets


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = direction
    aliases = [(a.strip().lstrip("\\"), b.strip().lstrip("\\"))
               for a, b in re.findall(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", body, re.M)]
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\(\s*(.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", pins, re.S):
            connections[pin] = split_nets(net)
        instances.append((cell, name.lstrip("\\"), connections))
    return ports, aliases, instances


def group_of(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--unit", action="append", required=True, help="NAME=INSTANCE_PREFIX")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--out")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    library = read_liberty(args.libs)
    ports, aliases, instances = read_netlist(args.netlist)

    # Net aliases from assign statements
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    kind = {}
    area = {}
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = {}
    for cell, name, connections in instances:
        if cell not in library:
            sys.exit(f"unit_cells: no Liberty for {cell} ({name})")
        cell_area, directions = library[cell]
        area[name] = cell_area
        if cell.startswith(("DFF", "SDF")):
            kind[name] = "flop"
        elif cell.startswith("ICG"):
            kind[name] = "gate"
        elif cell.startswith("fake"):
            kind[name] = "macro"
        else:
            kind[name] = "logic"
        inputs[name] = []
        for pin, nets in connections.items():
            direction = directions.get(pin)
            if direction is None:
                sys.exit(f"unit_cells: {cell} pin {pin} has no direction")
            for net in nets:
                net = find(net)
                if direction == "output":
                    drivers[net] = name
                else:
                    inputs[name].append(net)
                    if kind[name] in ("flop", "gate") and pin in ("CLK",):
                        continue
                    loads[net].append((name, pin))

    # Source and sink groups
    group_index = {}

    def bit(group):
        if group not in group_index:
            group_index[group] = len(group_index)
        return 1 << group_index[group]

    gate_group = {name: None for name in kind if kind[name] == "gate"}
    for cell, name, connections in instances:
        if kind[name] == "flop":
            for net in connections.get("CLK", []):
                gate = drivers.get(find(net))
                if gate in gate_group and gate_group[gate] is None:
                    gate_group[gate] = group_of(name)

    def endpoint_group(name):
        if kind[name] == "flop":
            return group_of(name)
        if kind[name] == "gate":
            return gate_group.get(name) or group_of(name)
        return name.rsplit(".u_macro", 1)[0]

    def source_bits(net):
        driver = drivers.get(net)
        if driver is None:
            return bit("port " + re.sub(r"\[\d+\]", "", net)) if net in ports or re.sub(r"\[\d+\]", "", net) in ports else 0
        if kind[driver] == "logic":
            return None
        return bit(endpoint_group(driver))

    # Array entries, numbered across every array of the units reported
    prefixes = [unit.split("=")[1] + "." for unit in args.unit]
    group_sizes = collections.Counter(group_of(n) for n in kind if kind[n] == "flop")
    entry_index = {}
    entry_of = {}
    for name in kind:
        group = group_of(name)
        if kind[name] != "flop" or not group.startswith(tuple(prefixes)) or not ARRAY_PATTERN.search(group):
            continue
        indices = [int(i) for i in re.findall(r"\[(\d+)\]", re.sub(r"\$.*$", "", name))]
        field = group.rsplit(".", 1)[1]
        if len(indices) == 2:
            entry = indices[0]
        else:
            count = next(n for p, n in ENTRIES.items() if field.startswith(p))
            entry = indices[0] // (group_sizes[group] // count)
        key = (group, entry)
        if key not in entry_index:
            entry_index[key] = len(entry_index)
        entry_of[name] = 1 << entry_index[key]
    entry_group = {index: key[0] for key, index in entry_index.items()}

    def entry_counts(mask):
        counts = collections.Counter()
        index = 0
        while mask:
            if mask & 1:
                counts[entry_group[index]] += 1
            mask >>= 1
            index += 1
        return counts

    sources = {}
    entries = {}
    order = []
    state = {}
    for start in [n for n in kind if kind[n] == "logic"]:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                mask = 0
                entry_mask = 0
                for net in inputs[name]:
                    value = source_bits(net)
                    mask |= sources[drivers[net]] if value is None else value
                    if value is None:
                        entry_mask |= entries[drivers[net]]
                    elif net in drivers:
                        entry_mask |= entry_of.get(drivers[net], 0)
                sources[name] = mask
                entries[name] = entry_mask
                state[name] = 2
                order.append(name)
                continue
            if state.get(name) == 2:
                continue
            if state.get(name) == 1:
                continue
            state[name] = 1
            stack.append((name, True))
            for net in inputs[name]:
                driver = drivers.get(net)
                if driver is not None and kind[driver] == "logic" and state.get(driver) != 2:
                    if state.get(driver) == 1:
                        sys.exit(f"unit_cells: combinational loop through {driver}")
                    stack.append((driver, False))

    outputs_of = collections.defaultdict(list)
    for net, driver in drivers.items():
        outputs_of[driver].append(net)
    sinks = {}
    for name in reversed(order):
        mask = 0
        for net in outputs_of[name]:
            if net in ports and ports[net] == "output" or re.sub(r"\[\d+\]", "", net) in ports:
                mask |= bit("port " + re.sub(r"\[\d+\]", "", net))
            for load, pin in loads[net]:
                mask |= sinks[load] if kind[load] == "logic" else bit(endpoint_group(load))
        sinks[name] = mask
    names = {index: group for group, index in group_index.items()}

    def groups(mask):
        result = []
        index = 0
        while mask:
            if mask & 1:
                result.append(names[index])
            mask >>= 1
            index += 1
        return result

    lines = []
    for unit in args.unit:
        title, prefix = unit.split("=")
        members = [n for n in kind if n.startswith(prefix + ".")]
        registers = collections.Counter()
        register_area = collections.Counter()
        for name in members:
            if kind[name] in ("flop", "gate"):
                group = endpoint_group(name)
                label = group[len(prefix) + 1:] + (" (clock gates)" if kind[name] == "gate" else "")
                registers[label] += 1
                register_area[label] += area[name]
        arrays = {g for g in group_index if g.startswith(prefix + ".") and ARRAY_PATTERN.search(g)}
        classes = collections.Counter()
        class_area = collections.Counter()
        readers = collections.defaultdict(collections.Counter)
        for name in members:
            if kind[name] != "logic":
                continue
            counts = entry_counts(entries[name])
            source_arrays = sorted(counts)
            selected = sorted(g for g in counts if counts[g] > 1)
            sink_groups = groups(sinks[name])
            short = lambda g: g[len(prefix) + 1:] if g.startswith(prefix + ".") else g
            if selected:
                label = "select over " + ", ".join(short(g) for g in selected)
            elif source_arrays:
                label = "per-entry logic over " + ", ".join(short(g) for g in source_arrays)
            elif len(sink_groups) == 1:
                label = "next state of " + short(sink_groups[0])
            else:
                label = "control"
            classes[label] += 1
            class_area[label] += area[name]
            for group in sink_groups:
                readers[label][short(group)] += 1
        total = sum(registers.values()) + sum(classes.values())
        macros = sum(1 for n in members if kind[n] == "macro")
        lines.append(f"{title} ({prefix}): {total} cells and {macros} macros, "
                     f"{sum(register_area.values()) + sum(class_area.values()):.1f} um2")
        lines.append("")
        lines.append("Registers and clock gates by group")
        lines.append(f"{'cells':>7} {'um2':>8}  group")
        for label, count in registers.most_common():
            lines.append(f"{count:7d} {register_area[label]:8.1f}  {label}")
        lines.append(f"{sum(registers.values()):7d} {sum(register_area.values()):8.1f}  all registers and clock gates")
        lines.append("")
        lines.append("Other cells by class, with the groups that their cones end on")
        lines.append(f"{'cells':>7} {'um2':>8}  class: readers")
        shown = 0
        rest = [0, 0.0]
        for label, count in classes.most_common():
            if shown < args.top:
                ends = ", ".join(f"{g} {n}" for g, n in readers[label].most_common(4))
                lines.append(f"{count:7d} {class_area[label]:8.1f}  {label}" + (f": {ends}" if ends else ""))
                shown += 1
            else:
                rest[0] += count
                rest[1] += class_area[label]
        if rest[0]:
            lines.append(f"{rest[0]:7d} {rest[1]:8.1f}  {len(classes) - shown} smaller classes")
        lines.append(f"{sum(classes.values()):7d} {sum(class_area.values()):8.1f}  all other cells")
        lines.append("")
    report = "\n".join(([args.title, ""] if args.title else []) + lines)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    print(report)


if __name__ == "__main__":
    main()
