#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into wires."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text)
        if count != 1:
            sys.exit(f"remove_outputs: {port} is declared {count} times as an output")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
