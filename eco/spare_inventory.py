#!/usr/bin/env python3
"""List the spare cells that each group still has after an ECO, and check that the netlist agrees with the patch list."""
import argparse
import re
import sys


def read_pins(paths):
    """Signal input and output pins of each LEF macro; clock pins are left out of the inputs."""
    pins = {}
    for path in paths:
        macro = pin = None
        direction = use = ""
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {"inputs": [], "outputs": []}
            elif macro and words[0] == "PIN":
                pin, direction, use = words[1], "", "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[:2] == ["END", pin]:
                if use == "SIGNAL" and direction == "INPUT":
                    pins[macro]["inputs"].append(pin)
                elif use == "SIGNAL" and direction == "OUTPUT":
                    pins[macro]["outputs"].append(pin)
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return pins


def read_spares(path):
    """Spare components of a DEF: name -> (master, x, y) in um."""
    units = 1000.0
    spares = {}
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(spare_\d+_\w+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                name, master, x, y = found.groups()
                spares[name] = (master, int(x) / units, int(y) / units)
    return spares


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    """Spare instances of a netlist: name -> (master, {pin: net})."""
    text = open(path).read()
    cells = {}
    for found in re.finditer(r"^\s*(\S+)\s+(spare_\d+_\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = found.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)", body):
            if net.strip():
                connections[pin] = net_name(net)
        cells[name] = (master, connections)
    return cells


def read_used(path):
    used = {}
    faults = []
    for number, line in enumerate(open(path), 1):
        if not line.startswith("used"):
            continue
        found = re.match(r"used\s+(\S+)\s+(\S+)\s+(\d+)\s+\{(.*)\}\s*$", line)
        if not found:
            faults.append(f"{path}:{number}: cannot read the used line")
            continue
        name, master, group, function = found.groups()
        if name in used:
            faults.append(f"{path}:{number}: {name} is used twice")
        used[name] = (master, int(group), function)
    return used, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF for the pin directions")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins = read_pins(arguments.lef)
    spares = read_spares(arguments.def_path)
    cells = read_netlist(arguments.netlist)
    used, faults = read_used(arguments.patch)
    if not spares:
        faults.append(f"{arguments.def_path} has no spare_<group>_<role> components")

    # Patch list against the DEF
    for name, (master, group, _) in sorted(used.items()):
        if name not in spares:
            faults.append(f"the patch list uses {name}, which {arguments.def_path} does not have")
            continue
        if master != spares[name][0]:
            faults.append(f"the patch list gives {name} as {master}, the DEF as {spares[name][0]}")
        if not name.startswith(f"spare_{group}_"):
            faults.append(f"the patch list puts {name} in group {group}")

    # Group members by position, west to east
    groups = {}
    for name, (master, x, y) in spares.items():
        group, role = re.match(r"spare_(\d+)_(\w+)$", name).groups()
        groups.setdefault(int(group), []).append((x, y, role, name, master))
    for members in groups.values():
        members.sort()

    # Connections in the final netlist
    for group, members in sorted(groups.items()):
        ties = {}
        for tie in ("tie_gates", "tie_flop"):
            master, connections = cells.get(f"spare_{group}_{tie}", (None, {}))
            outputs = pins.get(master, {}).get("outputs", [])
            ties[tie] = next((connections[pin] for pin in outputs if pin in connections), None)
            if ties[tie] is None:
                faults.append(f"group {group} has no {tie} net in {arguments.netlist}")
        for _, _, role, name, master in members:
            if role.startswith("tie_"):
                continue
            if name not in cells:
                faults.append(f"{name} is in the DEF but not in {arguments.netlist}")
                continue
            if cells[name][0] != master:
                faults.append(f"{name} is {master} in the DEF and {cells[name][0]} in the netlist")
            if master not in pins:
                faults.append(f"no LEF gives the pins of {master} ({name})")
                continue
            connections = cells[name][1]
            tie_nets = {net for net in ties.values() if net}
            if name in used:
                for pin in pins[master]["inputs"]:
                    if connections.get(pin) in tie_nets:
                        faults.append(f"{name}/{pin} is used but still on its tie net {connections[pin]}")
                if not any(pin in connections for pin in pins[master]["outputs"]):
                    faults.append(f"{name} is used but its output is open")
                continue
            for pin in pins[master]["inputs"]:
                wanted = ties["tie_flop" if role == "flop" and pin == "SI" else "tie_gates"]
                if connections.get(pin) != wanted:
                    faults.append(f"{name}/{pin} is free but on {connections.get(pin, 'no net')}, not on its tie net {wanted}")
            for pin in pins[master]["outputs"]:
                if pin in connections:
                    faults.append(f"{name}/{pin} drives {connections[pin]}, but the patch list does not use {name}")

    if faults:
        for fault in faults:
            print(f"spare_inventory: {fault}", file=sys.stderr)
        print(f"spare_inventory: {len(faults)} fault{'s' if len(faults) != 1 else ''}, {arguments.out} not written", file=sys.stderr)
        sys.exit(1)

    # Inventory
    lines = [f"# generated by eco/spare_inventory.py from {arguments.def_path}, {arguments.netlist} and {arguments.patch}",
             "# Each group is given at the lower-left corner of its west cell, in um. Tie cells hold the free",
             "# cells' inputs low and are not counted as free.",
             ""]
    total_free = total_used = untouched = 0
    for group, members in sorted(groups.items()):
        free = [member for member in members if member[3] not in used and not member[2].startswith("tie_")]
        taken = [member for member in members if member[3] in used]
        total_free += len(free)
        total_used += len(taken)
        untouched += not taken
        x, y = members[0][:2]
        lines.append(f"group {group} at ({x:.3f}, {y:.3f}): {len(free)} free, {len(taken)} used")
        for _, _, role, name, master in members:
            if name in used:
                lines.append(f"  used {role} {master} {{{used[name][2]}}}")
            elif role.startswith("tie_"):
                lines.append(f"  tie  {role} {master}")
            else:
                lines.append(f"  free {role} {master}")
    totals = (f"totals: {len(groups)} groups, {total_free} cells free, {total_used} cells used, "
              f"{untouched} groups untouched")
    lines += ["", totals]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spare_inventory: {arguments.out}, {totals}")


if __name__ == "__main__":
    main()
