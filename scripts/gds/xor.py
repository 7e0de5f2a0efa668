#!/usr/bin/env python3

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

# Every purpose of these layers may change in a metal-only ECO, the rest of the kit's layers must not.
METALS = re.compile(r"(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12]|NoMetFiller)\.")
SHOWN = 5
TEXT_KEY = "text"


class Failure(Exception):
    pass


def kit_layers(lyp):
    """(layer, datatype) -> name from the kit's layer properties."""
    if not Path(lyp).is_file():
        raise Failure(f"{lyp}: missing")
    names = {}
    for entry in ElementTree.parse(lyp).iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source and entry.findtext("name"):
            names[(int(source[1]), int(source[2]))] = entry.findtext("name")
    if not names:
        raise Failure(f"{lyp}: no layers")
    return names


def read_top(gds, top_name):
    if not Path(gds).is_file():
        raise Failure(f"{gds}: missing")
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{gds}: no cell {top_name}")
    return layout, top


def has_shapes(layout, top, index):
    return not layout.begin_shapes(top, index).at_end()


def xor_layer(dss, a, b, key):
    """Polygons of the layer's XOR, with every text taken as a small box that carries its string."""
    regions = []
    texts = []
    for layout, top in (a, b):
        shapes = layout.begin_shapes(top, layout.layer(*key))
        regions.append(kdb.Region(shapes, dss))
        texts.append(kdb.Texts(shapes, dss).polygons(1, TEXT_KEY))
    result = regions[0] ^ regions[1]
    if texts[0].is_empty() and texts[1].is_empty():
        return result
    same = kdb.Region.SamePropertiesConstraint
    return result + texts[0].not_(texts[1], same) + texts[1].not_(texts[0], same)


def where(region, dbu):
    count = region.count()
    if not count:
        return count, ""
    boxes = []
    for polygon in region.each():
        boxes.append(str(polygon.bbox().to_dtype(dbu)))
        if len(boxes) == SHOWN:
            break
    return count, f"within {region.bbox().to_dtype(dbu)}, first {' '.join(boxes)}"


def run(args):
    started = time.time()
    names = kit_layers(args.lyp)
    a = read_top(args.gds, args.top)
    b = read_top(args.base, args.top)
    if a[0].dbu != b[0].dbu:
        raise Failure(f"database units differ ({a[0].dbu} and {b[0].dbu} um)")
    dbu = a[0].dbu
    keys = sorted({(info.layer, info.datatype) for layout, _ in (a, b)
                   for info in map(layout.get_info, layout.layer_indexes())})
    dss = kdb.DeepShapeStore()
    dss.threads = args.threads

    rows = []
    failures = []
    changed = []
    for key in keys:
        present = [has_shapes(layout, top, layout.layer(*key)) for layout, top in (a, b)]
        label = f"{key[0]}/{key[1]}"
        if key not in names:
            holders = " and ".join(f"the {side}" for side, shapes in zip(("GDS", "base"), present) if shapes)
            if holders:
                failures.append(f"{label} is not in the kit's layer map and has shapes in {holders}")
            rows.append((label, "-", "unknown", "-", f"shapes in {holders}" if holders else "empty"))
            continue
        name = names[key]
        kind = "metal" if METALS.match(name) else "base"
        if not any(present):
            rows.append((label, name, kind, 0, "empty"))
            continue
        count, place = where(xor_layer(dss, a, b, key), dbu)
        if count and kind == "base":
            failures.append(f"{name} {label} differs, {count} XOR shapes {place}")
        if count and kind == "metal":
            changed.append(name)
        rows.append((label, name, kind, count, place or "same"))

    lines = [f"XOR of {args.gds} against {args.base}, top cell {args.top}, {args.threads} threads, database unit {dbu} um",
             f"Layer map {args.lyp}",
             "",
             f"{'layer':8} {'name':20} {'kind':8} {'XOR':>7}  where (um)"]
    lines += [f"{label:8} {name:20} {kind:8} {count:>7}  {place}" for label, name, kind, count, place in rows]
    lines.append("")
    lines.append(f"Metal and via layers changed: {', '.join(changed) if changed else 'none'}")
    lines += [f"FAIL: {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict}: {len(failures)} base or unknown layers differ, {len(keys)} layers in {time.time() - started:.0f} s")
    report = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(report)
    print(report, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the ECO's GDS")
    parser.add_argument("--base", required=True, help="the GDS that the ECO started from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, which name every layer")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        return run(args)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
