#!/usr/bin/env python3
"""Wires, vias and fill of two DEFs compared on the layers that a metal-only
ECO must leave alone: every net's shapes on those layers, and the special
nets and fill whole. Exit 1 on any difference."""

import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_sections(path):
    sections = {"VIAS": [], "SPECIALNETS": [], "NETS": [], "FILLS": []}
    current = None
    with open(path) as source:
        for line in source:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None and word in sections:
                current = word
                continue
            if current and line.startswith("END " + current):
                current = None
                continue
            if current:
                sections[current].append(line)
    if not sections["NETS"]:
        raise ValueError(f"{path} has no NETS section")
    return sections


def via_cuts(lines, tech_lef):
    """Cut layer of each via of the DEF's VIAS section and the tech LEF."""
    cuts = {}
    name = None
    for line in lines:
        line = line.strip()
        if line.startswith("- "):
            name = line.split()[1]
        for layer in re.findall(r"\b(V\d)\b", line):
            cuts[name] = layer
    with open(tech_lef) as lef:
        name = None
        for line in lef:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "VIA":
                name = fields[1]
            elif len(fields) >= 2 and fields[0] == "LAYER" and name and re.fullmatch(r"V\d", fields[1]):
                cuts[name] = fields[1]
            elif fields[:1] == ["END"] and len(fields) > 1 and fields[1] == name:
                name = None
    return cuts


def net_shapes(lines, frozen, cuts):
    """Shapes on frozen layers by net: segments, vias and patches."""
    shapes = {}
    net = None
    for line in lines:
        if line.startswith("    - "):
            net = line.split()[1]
            shapes.setdefault(net, Counter())
            text = line[line.find("+"):] if "+" in line else ""
        else:
            text = line
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = last[0] if values[0] == "*" and last else values[0]
                    y = last[1] if values[1] == "*" and last else values[1]
                    point = (x, y)
                    if last is not None and layer in frozen:
                        shapes[net][("wire", layer, last, point)] += 1
                    last = point
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    if layer in frozen:
                        shapes[net][("patch", layer, last, tuple(tokens[index + 2:close]))] += 1
                    index = close + 1
                elif token in cuts:
                    if cuts[token] in frozen:
                        shapes[net][("via", token, last)] += 1
                    index += 1
                elif token in (";", "+") or token.isupper() and token in ("SHAPE", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                    index += 1
                elif re.fullmatch(r"-?\d+", token):
                    index += 1
                else:
                    if token.startswith("VIA") or "_VIA" in token:
                        raise ValueError(f"via {token} of net {net} has no cut layer")
                    index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="frozen layers, such as M6,M7,M8,M9,V5,V6,V7,V8,V9")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    frozen = set(args.layers.split(","))
    base = read_sections(args.base)
    eco = read_sections(args.eco)
    cuts = via_cuts(base["VIAS"] + eco["VIAS"], args.tech_lef)
    base_shapes = net_shapes(base["NETS"], frozen, cuts)
    eco_shapes = net_shapes(eco["NETS"], frozen, cuts)
    differences = []
    for net in sorted(set(base_shapes) | set(eco_shapes)):
        before = base_shapes.get(net, Counter())
        after = eco_shapes.get(net, Counter())
        if before != after:
            differences.append(f"net {net}: {sum((before - after).values())} shapes gone, {sum((after - before).values())} new")
    for section in ("SPECIALNETS", "FILLS"):
        if base[section] != eco[section]:
            differences.append(f"section {section} differs")
    counted = sum(sum(shapes.values()) for shapes in base_shapes.values())
    with open(args.out, "w") as out:
        out.write(f"# generated by eco/upper_layers.py from {args.base} and {args.eco}\n")
        out.write(f"# layers {','.join(sorted(frozen))}: {counted} net shapes in the base\n")
        for line in differences:
            out.write(line + "\n")
    if counted == 0:
        sys.exit(f"upper_layers: no net shape of the base lies on {args.layers}")
    if differences:
        print("\n".join(differences[:20]))
        sys.exit(f"upper_layers: {len(differences)} differences on {args.layers}, see {args.out}")
    print(f"upper_layers: {counted} net shapes on {','.join(sorted(frozen))}, special nets and fill as in the base")


if __name__ == "__main__":
    main()
