#!/usr/bin/env python3
"""Hit latency and walk interval of the bench, from the sign-off report."""

import json
import re
import sys
from pathlib import Path

HIT_LIMIT = 5
CYCLES_PER_WALK_AT_FOUR = 26 * 4


def fail(figure, limit, detail):
    print(f"CHECK bench_figures FAIL {figure} {limit} ({detail})")
    sys.exit(1)


def engine_count(rtl_top):
    match = re.search(r"parameter\s+(?:integer\s+)?NUM_ENGINES\s*=\s*(\d+)", rtl_top.read_text())
    if not match:
        raise ValueError(f"no NUM_ENGINES default in {rtl_top}")
    return int(match.group(1))


# A failed workload run leaves its figure out of the report, but its log
# still holds the line that the bench printed.
def walk_interval(report, figures):
    if "bench_walk_interval_cycles" in figures:
        return float(figures["bench_walk_interval_cycles"]), "report"
    logs = sorted((report.parent / "bench").glob("run.test=workload*.log"))
    for log in logs:
        found = re.findall(r"^FIGURE walk_interval_cycles\s+([0-9.]+)\s*$", log.read_text(), re.MULTILINE)
        if found:
            return float(found[-1]), f"log {log.name}"
    raise ValueError("no walk interval in the report or in a workload log")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: bench_figures.py REPORT_JSON [RTL_TOP]")
    report = Path(sys.argv[1])
    rtl_top = Path(sys.argv[2]) if len(sys.argv) == 3 else Path(__file__).resolve().parents[2] / "rtl" / "tree_verifier.v"
    try:
        figures = json.loads(report.read_text())["figures"]
        engines = engine_count(rtl_top)
        hit = float(figures["bench_hit_latency_cycles"])
        interval, origin = walk_interval(report, figures)
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("unreadable", f"hit<={HIT_LIMIT},walk<=?", f"{type(error).__name__}: {error}")

    interval_limit = CYCLES_PER_WALK_AT_FOUR / engines
    figure = f"hit={hit:g},walk={interval:.2f}"
    limit = f"hit<={HIT_LIMIT},walk<={interval_limit:.2f}"
    detail = f"{engines} engines, walk interval from the {origin}"
    if hit <= HIT_LIMIT and interval <= interval_limit:
        print(f"CHECK bench_figures PASS {figure} {limit} ({detail})")
        sys.exit(0)
    fail(figure, limit, detail)


if __name__ == "__main__":
    main()
