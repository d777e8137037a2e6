#!/usr/bin/env python3
"""Copy a netlist with the spare registers of an ECO renamed to the synthesized
registers that the patch list pairs them with, for the equivalence check."""

import re
import sys


def verilog_name(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pair_registers.py PATCH_LIST NETLIST OUT")
    pairs = []
    for line in open(sys.argv[1]):
        if line.startswith("pair "):
            fields = line.split(None, 2)
            pairs.append((fields[1], fields[2].strip().strip("{}")))
    if not pairs:
        sys.exit(f"pair_registers: no pair in {sys.argv[1]}")
    text = open(sys.argv[2]).read()
    for spare, register in pairs:
        pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(verilog_name(spare).rstrip()) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + verilog_name(register) + m.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"pair_registers: {spare} is instantiated {count} times in {sys.argv[2]}")
        print(f"pair_registers: {spare} compared as {register}")
    with open(sys.argv[3], "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
