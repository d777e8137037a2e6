#!/usr/bin/env python3
"""The CHECK line of a check that runs inside a tool, judged with the tool's exit status."""

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_result.py NAME LOG EXIT_STATUS")
    name, log, status = sys.argv[1], Path(sys.argv[2]), int(sys.argv[3])
    try:
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith(f"CHECK {name} ")]
    except OSError as error:
        lines = []
        print(f"{log}: {error}")
    if len(lines) != 1:
        print(f"CHECK {name} FAIL no-result - ({len(lines)} result lines in {log}, exit status {status})")
        sys.exit(1)
    print(lines[0])
    if status != 0 or lines[0].split()[2] != "PASS":
        if status != 0:
            print(f"{name}: exit status {status}, see {log}")
        sys.exit(1)


if __name__ == "__main__":
    main()
