#!/usr/bin/env python3
"""Compares the routed nets of an ECO's DEF with its base and lists what the ECO rerouted."""
import argparse
import re
import sys


def read_nets(path):
    """Each regular net's text in NETS, and the DEF's database units."""
    nets = {}
    units = None
    section = False
    name = None
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                if name is not None:
                    raise SystemExit(f"{path}:{number}: net {name} has no end")
                name = text.split()[1]
                lines = [text]
            elif name is not None:
                lines.append(text)
            elif text:
                raise SystemExit(f"{path}:{number}: unparsed line")
            if name is not None and text.endswith(";"):
                nets[name] = " ".join(lines)
                name = None
    if units is None or not section:
        raise SystemExit(f"{path}: no UNITS or NETS section")
    return nets, units


def wire_length(text, units):
    """Length of a net's routed segments in microns, vias and patches aside."""
    length = 0
    for route in re.split(r"\+ ROUTED|NEW", text)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
            last = points[-1] if points else (0, 0)
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(point)
        if "RECT" in route:
            points = points[:1]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length += abs(x1 - x0) + abs(y1 - y0)
    return length / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--changed", required=True, help="the nets that the ECO reconnected, one a line")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()

    base, units = read_nets(args.base)
    eco, _ = read_nets(args.eco)
    with open(args.changed) as handle:
        changed = {line.strip().replace("\\", "") for line in handle if line.strip()}

    lines = []
    failed = False
    plain = {name.replace("\\", ""): name for name in set(base) | set(eco)}
    missing = sorted(name for name in changed if name not in plain)
    if missing:
        lines.append(f"FAIL: changed nets not in the DEF: {' '.join(missing)}")
        failed = True
    rerouted = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
    removed = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))
    stray = [name for name in rerouted + removed if name.replace("\\", "") not in changed]
    stray += [name for name in added if name.replace("\\", "") not in changed]

    lines.append(f"{len(changed)} nets reconnected, {len(added)} made, {len(removed)} removed, "
                 f"{len(rerouted)} with other wires")
    total = 0.0
    lines.append(f"{'net':48} {'base um':>10} {'ECO um':>10}")
    for name in sorted(changed):
        key = plain.get(name)
        before = wire_length(base[key], units) if key in base else 0.0
        after = wire_length(eco[key], units) if key in eco else 0.0
        total += after
        lines.append(f"{name:48} {before:10.1f} {after:10.1f}")
    lines.append(f"{'wire of the reconnected nets':48} {'':10} {total:10.1f}")
    if stray:
        lines.append(f"FAIL: {len(stray)} nets that the ECO did not reconnect have other wires: "
                     f"{' '.join(stray[:20])}")
        failed = True
    else:
        lines.append("PASS: every other net keeps its wires")

    report = "\n".join(lines)
    print(report)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
