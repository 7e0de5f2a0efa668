#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from pathlib import Path

import klayout.db as kdb

METHOD = """\
# A cell's digest on a layer is the sha256 of the sorted list of its own shapes on that layer (as klayout
# prints them, with their properties) and of its placements of cells that reach the layer (each as the placed
# cell's digest, transformation, array and properties). The line gives the top cell's digest, so cell names
# and file order do not count, and every shape and placement below the top does. Layers without shapes are
# left out. Columns: layer/datatype, shapes over the flattened hierarchy, sha256."""

MONTHS = "January|February|March|April|May|June|July|August|September|October|November|December"
MACHINE_TEXT = re.compile(r"/(var|opt|home|work|tmp|usr)/|\b20\d\d-\d\d-\d\d\b|\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun) [A-Z][a-z][a-z] "
                          rf"|\b({MONTHS}) \d\d?, 20\d\d\b")
# A SPEF's *DATE line gives the time of its extraction, so it is left out of the file's digest.
TIME_STAMP = re.compile(rb"^\*DATE ")


class Failure(Exception):
    pass


def read_top(gds, top_name):
    if not Path(gds).is_file():
        raise Failure(f"{gds}: missing")
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{gds}: no cell {top_name}")
    return layout, top


def placement(layout, inst):
    text = str(inst.cplx_trans)
    if inst.is_regular_array():
        text += f" [{inst.a} *{inst.na}, {inst.b} *{inst.nb}]"
    if inst.prop_id:
        text += f" props={sorted(map(str, layout.properties(inst.prop_id)))}"
    return text


def layer_digests(layout, top):
    """(layer/datatype) -> (flat shape count, sha256 of the top cell's tree on that layer)."""
    layers = {index: layout.get_info(index) for index in layout.layer_indexes()}
    digests = {}
    counts = {}
    needed = set(top.called_cells()) | {top.cell_index()}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in needed:
            continue
        cell = layout.cell(cell_index)
        lines = {index: [shape.to_s() for shape in cell.shapes(index).each()] for index in layers}
        count = {index: len(lines[index]) for index in layers}
        for inst in cell.each_inst():
            where = placement(layout, inst)
            size = inst.size()
            child = inst.cell_index
            for index, digest in digests[child].items():
                lines[index].append(f"cell {digest} {where}")
                count[index] += size * counts[child][index]
        digests[cell_index] = {}
        counts[cell_index] = count
        for index, items in lines.items():
            if count[index]:
                items.sort()
                digests[cell_index][index] = hashlib.sha256("\n".join(items).encode()).hexdigest()
    result = {}
    for index, digest in digests[top.cell_index()].items():
        info = layers[index]
        result[f"{info.layer}/{info.datatype}"] = (counts[top.cell_index()][index], digest)
    return result


def layer_key(name):
    return tuple(int(part) for part in name.split("/"))


def file_digest(path):
    lines = Path(path).read_bytes().splitlines(keepends=True)
    return hashlib.sha256(b"".join(line for line in lines if not TIME_STAMP.match(line))).hexdigest()


def plain_view(path):
    """The view's sha256, once it is seen to hold no path or date that would change with the machine or the day."""
    if not Path(path).is_file():
        raise Failure(f"{path}: missing")
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if MACHINE_TEXT.search(line) and not TIME_STAMP.match(line.encode()):
            raise Failure(f"{path}:{number}: names a path or a date: {line.strip()}")
    return file_digest(path)


# DIGEST

def write_digest(args):
    layout, top = read_top(args.gds, args.top)
    lines = [f"# Layer digest of {args.top} in {Path(args.gds).name} from the {args.source}, "
             f"written by scripts/gds/digest.py digest",
             f"# Database unit {layout.dbu} um", METHOD]
    for name, (count, digest) in sorted(layer_digests(layout, top).items(), key=lambda item: layer_key(item[0])):
        lines.append(f"layer {name} {count} {digest}")
    if args.views:
        lines.append("# Views, as the sha256 of each file without a SPEF's *DATE line (they hold no other paths or dates)")
        for path in args.views:
            lines.append(f"file {Path(path).name} {plain_view(path)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {sum(line.startswith('layer') for line in lines)} layers, {len(args.views or [])} files")


# COMPARE

def read_digest(path):
    layers, files = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "layer" and len(words) == 4:
            layers[words[1]] = (int(words[2]), words[3])
        elif words[0] == "file" and len(words) == 3:
            files[words[1]] = words[2]
        else:
            raise Failure(f"{path}:{number}: unparsed line")
    if not layers:
        raise Failure(f"{path}: no layers")
    return layers, files


def compare(args):
    expected, files = read_digest(args.digest)
    layout, top = read_top(args.gds, args.top)
    found = layer_digests(layout, top)
    failures = []
    for name in sorted(set(expected) | set(found), key=layer_key):
        if name not in found:
            failures.append(f"layer {name} missing ({expected[name][0]} shapes in the digest)")
        elif name not in expected:
            failures.append(f"layer {name} added ({found[name][0]} shapes)")
        elif found[name] != expected[name]:
            failures.append(f"layer {name} differs ({found[name][0]} shapes, {expected[name][0]} in the digest)")
        else:
            print(f"layer {name:8} same  {found[name][0]} shapes")

    views = Path(args.views or Path(args.gds).parent)
    for name, digest in sorted(files.items()):
        path = views / name
        if not path.is_file():
            failures.append(f"file {path} missing")
        elif file_digest(path) != digest:
            failures.append(f"file {path} differs")
        else:
            print(f"file  {name} same")

    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}: {args.gds} ({args.top}) against {args.digest}, {len(failures)} differences")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    digest = commands.add_parser("digest")
    digest.add_argument("--gds", required=True)
    digest.add_argument("--top", required=True)
    digest.add_argument("--source", required=True, help="the build that made the GDS")
    digest.add_argument("--views", nargs="*")
    digest.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--gds", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--digest", required=True)
    check.add_argument("--views", help="folder of the digest's files, by default the GDS's folder")
    args = parser.parse_args()
    try:
        if args.command == "digest":
            write_digest(args)
            return 0
        return compare(args)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
