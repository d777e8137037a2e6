#!/usr/bin/env python3
"""Deliberately broken inputs for the self-test of the project's own checks."""

import json
import re
import shutil
import sys
from pathlib import Path


# A netlist in which three of four cells are SLVT
def slvt(out):
    out.mkdir(parents=True, exist_ok=True)
    cells = ["INVx1_ASAP7_75t_SL u1 (.A(a), .Y(b));",
             "INVx1_ASAP7_75t_SL u2 (.A(b), .Y(c));",
             "BUFx2_ASAP7_75t_SL u3 (.A(c), .Y(d));",
             "BUFx2_ASAP7_75t_L u4 (.A(d), .Y(y));"]
    (out / "final.v").write_text("module tree_verifier (a, y);\n input a;\n output y;\n "
                                 + "\n ".join(cells) + "\nendmodule\n")


# A report whose hit takes six cycles
def bench(out):
    out.mkdir(parents=True, exist_ok=True)
    report = {"figures": {"bench_hit_latency_cycles": 6.0, "bench_walk_interval_cycles": 30.0}}
    (out / "report.json").write_text(json.dumps(report))


# The SPEF with the wire resistance of one leaf net of clk_core raised a
# thousandfold, which delays the registers on it far beyond the others
def spef(source, out, net="clknet_leaf_0_clk_core"):
    out.parent.mkdir(parents=True, exist_ok=True)
    index = None
    in_net = False
    in_res = False
    changed = 0
    with open(source) as reader, open(out, "w") as writer:
        for line in reader:
            if index is None and line.endswith(f" {net}\n") and line.startswith("*"):
                index = line.split()[0]
            elif line.startswith("*D_NET "):
                in_net = index is not None and line.split()[1] == index
            elif line.startswith("*END"):
                in_net = in_res = False
            elif in_net and line.startswith("*RES"):
                in_res = True
            elif in_net and in_res and re.match(r"^\d+ ", line):
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * 1000:g}"
                line = " ".join(fields) + "\n"
                changed += 1
            writer.write(line)
    if not changed:
        sys.exit(f"bad_inputs.py: no resistance of {net} in {source}")


# The netlist with the scan enable of its first scan flop tied low, so that
# the flop takes its functional input while its chain shifts
def netlist(source, out):
    out.parent.mkdir(parents=True, exist_ok=True)
    text = Path(source).read_text()
    match = re.search(r"^( SDFH\w+ \S+\s*\((?:[^;]*?))\.SE\(([^()]+)\)", text, re.MULTILINE)
    if not match:
        sys.exit(f"bad_inputs.py: no scan flop in {source}")
    start, end = match.span(2)
    out.write_text(text[:start] + "1'b0" + text[end:])


# A copy of the RTL in which the AHB slave leaves HRESP unknown in reset
def rtl(source_dir, out):
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source_dir, out)
    slave = out / "ahb_slave.v"
    text = slave.read_text()
    broken = text.replace("ahb_resp <= 1'b0;", "ahb_resp <= 1'bx;", 1)
    if broken == text:
        sys.exit("bad_inputs.py: no reset of ahb_resp in the AHB slave")
    slave.write_text(broken)


def main():
    kind = sys.argv[1] if len(sys.argv) > 1 else ""
    arguments = [Path(argument) for argument in sys.argv[2:]]
    makers = {"slvt": (slvt, 1), "bench": (bench, 1), "spef": (spef, 2), "netlist": (netlist, 2), "rtl": (rtl, 2)}
    if kind not in makers or len(arguments) != makers[kind][1]:
        sys.exit("usage: bad_inputs.py slvt OUT_DIR | bench OUT_DIR | spef SPEF OUT | netlist NETLIST OUT | rtl RTL_DIR OUT_DIR")
    makers[kind][0](*arguments)


if __name__ == "__main__":
    main()
