#!/usr/bin/env python3
"""Count the hold buffers of a routed layout by the stage that added them and
by the endpoint that they serve.

Hold repair names its buffers hold<N>, and the ECO names the delay cells
that it puts before a reset synchronizer PIN_hold_<N>. A buffer counts for the first stage
whose DEF holds it (tree, global route, ECO) and must still stand in the
final DEF. Its endpoints are the pins, other than hold buffers, that the
chain of hold buffers from its output reaches; it serves the first class of
the list below that one of them belongs to:

  data macro      an input of a 64x256 data macro
  tag/walk macro  an input of a tag macro or of the walk table
  scan input      the SI pin of a scan flop
  input port      a chain that starts on an input port, through its port
                  buffer (edge given)
  other           anything else (functional D pins, clock gate enables)

Usage: hold_buffers.py FINAL_DEF STAGE=DEF ... [--ports-west NAME...]
The script fails when a DEF cannot be read or holds no hold buffer.
"""
import argparse
import collections
import re
import sys

CLASSES = ["data macro", "tag/walk macro", "scan input", "input port", "other"]


def read_def(path, nets=True):
    """Return (components {name: master}, nets {name: [(inst, pin)]},
    pins {name: direction}) of a DEF file."""
    components = {}
    connections = {}
    pins = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("NETS ") and nets:
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                current = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                components[fields[1]] = fields[2]
            elif section == "pins" and stripped.startswith("- "):
                fields = stripped.split()
                match = re.search(r"\+ DIRECTION (\w+)", stripped)
                current = fields[1]
                pins[current] = match.group(1) if match else None
            elif section == "pins" and current and "+ DIRECTION" in stripped:
                pins[current] = re.search(r"\+ DIRECTION (\w+)", stripped).group(1)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    connections[current] = []
                    stripped = stripped[2 + len(current):]
                if current is None:
                    continue
                head = stripped.split("+", 1)[0] if "+" in stripped else stripped
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    connections[current].append((inst, pin))
                if "+" in stripped or stripped.endswith(";"):
                    # routing or the end follows; connections are done
                    current = None if stripped.endswith(";") or "+" in stripped else current
    if not components:
        raise SystemExit(f"hold_buffers: no components in {path}")
    return components, connections, pins


def is_hold(name, master):
    if re.fullmatch(r"hold\d+", name):
        return True
    return re.search(r"_hold_\d+$", name) is not None and master.startswith("HB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final")
    parser.add_argument("stages", nargs="+", help="NAME=DEF, earliest first")
    parser.add_argument("--west", nargs="*", default=[], help="glob patterns of the west edge's input ports")
    args = parser.parse_args()

    components, connections, pins = read_def(args.final)
    holds = {name for name, master in components.items() if is_hold(name, master)}
    if not holds:
        raise SystemExit("hold_buffers: the final DEF holds no hold buffer")

    # Stage that added each buffer
    stage_of = {}
    for entry in args.stages:
        stage, path = entry.split("=", 1)
        names, _, _ = read_def(path, nets=False)
        for name in names:
            if name in holds and name not in stage_of:
                stage_of[name] = stage
    for name in holds:
        stage_of.setdefault(name, "final")

    # Net driven by each hold buffer, and the net that feeds it
    output_net = {}
    input_net = {}
    for net, terms in connections.items():
        for inst, pin in terms:
            if inst in holds:
                if pin == "Y":
                    output_net[inst] = net
                elif pin == "A":
                    input_net[inst] = net
    missing = [name for name in holds if name not in output_net or name not in input_net]
    if missing:
        raise SystemExit(f"hold_buffers: {len(missing)} hold buffers without nets, e.g. {missing[:3]}")
    # Buffers and delay cells, hold or not, by the net they drive, and the
    # net that feeds each: the way back to a port
    driver_of = {}
    buffer_input = {}
    for net, terms in connections.items():
        for inst, pin in terms:
            if inst == "PIN" or not components.get(inst, "").startswith(("BUF", "HB")):
                continue
            if pin == "Y":
                driver_of[net] = inst
            elif pin == "A":
                buffer_input[inst] = net

    def sinks(name, seen):
        found = []
        for inst, pin in connections[output_net[name]]:
            if inst == name:
                continue
            if inst in holds:
                if inst not in seen:
                    seen.add(inst)
                    found += sinks(inst, seen)
            else:
                found.append((inst, pin))
        return found

    def origin(name):
        seen = set()
        while True:
            net = buffer_input[name]
            ports = [pin for inst, pin in connections[net] if inst == "PIN"]
            if ports:
                return ports[0]
            upstream = driver_of.get(net)
            if upstream is None or upstream in seen:
                return None
            seen.add(upstream)
            name = upstream

    import fnmatch

    def classify(name):
        ends = sinks(name, {name})
        masters = [(components.get(inst, "PIN" if inst == "PIN" else "?"), pin) for inst, pin in ends]
        if any(m.startswith("fakeram7_64x256") for m, _ in masters):
            return "data macro"
        if any(m.startswith("fakeram7_64x28") or m.startswith("fakeregfile") for m, _ in masters):
            return "tag/walk macro"
        if any(m.startswith("SDF") and pin == "SI" for m, pin in masters):
            return "scan input"
        port = origin(name)
        if port is not None and pins.get(port) == "INPUT":
            return "input port"
        return "other"

    table = collections.defaultdict(collections.Counter)
    ports_west = collections.Counter()
    for name in sorted(holds):
        kind = classify(name)
        table[stage_of[name]][kind] += 1
        if kind == "input port":
            port = origin(name)
            edge = "west" if any(fnmatch.fnmatch(port, pattern) for pattern in args.west) else "other edges"
            ports_west[edge] += 1

    stages = [entry.split("=", 1)[0] for entry in args.stages] + (["final"] if "final" in stage_of.values() else [])
    width = max(len(c) for c in CLASSES) + 2
    print("HOLD buffers by stage (rows) and endpoint served (columns)")
    print("stage".ljust(16) + "".join(c.rjust(width) for c in CLASSES) + "total".rjust(8))
    for stage in stages:
        counts = table[stage]
        print(stage.ljust(16) + "".join(str(counts[c]).rjust(width) for c in CLASSES) + str(sum(counts.values())).rjust(8))
    totals = collections.Counter()
    for counts in table.values():
        totals.update(counts)
    print("all".ljust(16) + "".join(str(totals[c]).rjust(width) for c in CLASSES) + str(sum(totals.values())).rjust(8))
    print("input-port buffers by edge: " + ", ".join(f"{k} {v}" for k, v in sorted(ports_west.items())))
    placed = sum(1 for name, master in components.items()
                 if not master.startswith(("FILLER", "TAPCELL", "DECAP")))
    print(f"placed instances (no fill or taps): {placed}; hold buffers {len(holds)} ({100.0 * len(holds) / placed:.1f}%)")


if __name__ == "__main__":
    sys.exit(main())
