#!/usr/bin/env python3
"""Share of SLVT cells among the standard-cell instances of the final netlist."""

import re
import sys
from pathlib import Path

LIMIT_PCT = 25.0

# Kit cells end in _ASAP7_75t_<flavour>. Macros and other modules are not
# standard cells and do not count.
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s+\S+\s*\(", re.MULTILINE)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py BUILD_DIR")
    netlist = Path(sys.argv[1]) / "final.v"
    try:
        text = netlist.read_text()
    except OSError as error:
        print(f"CHECK slvt_share FAIL unreadable {LIMIT_PCT}% ({error})")
        sys.exit(1)

    counts = {"L": 0, "SL": 0, "R": 0}
    for match in CELL.finditer(text):
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"CHECK slvt_share FAIL no-cells {LIMIT_PCT}% (no standard cells in {netlist})")
        sys.exit(1)

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"CHECK slvt_share {verdict} {share:.2f}% {LIMIT_PCT}% "
          f"({counts['SL']} SLVT of {total} cells, {counts['L']} LVT, {counts['R']} RVT)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
