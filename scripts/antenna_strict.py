import argparse
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LIMIT = 200.0
ALLOWANCE = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1",
                                 "sum_m1_tm2"]))
VIA_RATIOS = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
RULE = re.compile(r"^Ant\.(?:([aceghi])|([be])_(\w+)|([df])_(\w+))$")
TAGGED_FLOAT = re.compile(r"^\[#?([\w.]+)\] float: (-?\d+(?:\.\d*)?(?:e[-+]?\d+)?)$")
GEOMETRY = re.compile(r"^(polygon|box): \(([-0-9.,;/e]+)\)$")
TRANS = re.compile(r"^(r0|r90|r180|r270|m0|m45|m90|m135) \*1 (-?[0-9.]+),(-?[0-9.]+)$")
ORIENTS = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
           "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True)}
CELL_STACK = [("GatPoly", (5, 0)), ("Cont", (6, 0)), ("Metal1", (8, 0)), ("Via1", (19, 0)), ("Metal2", (10, 0)),
              ("Via2", (29, 0)), ("Metal3", (30, 0)), ("Via3", (49, 0)), ("Metal4", (50, 0)), ("Via4", (66, 0)),
              ("Metal5", (67, 0))]
CELL_LABELS = [("Metal1", (8, 25)), ("Metal2", (10, 25)), ("Metal3", (30, 25)), ("Metal4", (50, 25)),
               ("Metal5", (67, 25))]


class StepError(Exception):
    pass


# STRICT DECK

def derive_deck(kit_deck, strict_deck):
    if not os.path.isfile(kit_deck):
        raise StepError(f"kit antenna deck {kit_deck} is missing")
    script_dir = os.path.dirname(os.path.abspath(kit_deck))

    # The same four substitutions, in the same order and each once a line, as the sed derivation.
    substitutions = [
        ("area(d) > 0.16 ? 1 : 0", re.compile(r"area\(d\) > 0.16 \? 1 : 0"), lambda match: "0"),
        ("{ var =>", re.compile(r"\{ var =>"), lambda match: '{ "d" => diode, var =>'),
        ("area(#{var})", re.compile(r"area\(#\{var\}\)"), lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
        ("script_dir = ...", re.compile(r"^ *script_dir = .*"), lambda match: f"script_dir = '{script_dir}'"),
    ]
    counts = [0] * len(substitutions)
    lines = []
    with open(kit_deck) as handle:
        text = handle.read()
    for line in text.split("\n"):
        for index, (_, pattern, replacement) in enumerate(substitutions):
            line, count = pattern.subn(replacement, line, count=1)
            counts[index] += count
        lines.append(line)
    missing = [name for (name, _, _), count in zip(substitutions, counts) if count == 0]
    if missing:
        names = ", ".join(f"'{name}'" for name in missing)
        raise StepError(f"kit antenna deck {kit_deck} has changed: no match for {names}")
    with open(strict_deck, "w") as handle:
        handle.write("\n".join(lines))


# KLAYOUT RUN

def run_klayout(deck, gds, top_cell, report, threads, timeout_minutes, log):
    if not os.path.isfile(gds):
        raise StepError(f"GDS {gds} is missing")
    if os.path.exists(report):
        os.remove(report)
    # klayout takes a relative report path from the GDS's folder.
    deck, gds, report = (os.path.abspath(path) for path in (deck, gds, report))
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top_cell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise StepError(f"klayout did not start: {error}")
        try:
            status = process.wait(timeout=timeout_minutes * 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise StepError(f"klayout timed out after {timeout_minutes:g} min (log {log})")
    minutes = (time.time() - start) / 60
    if status != 0:
        raise StepError(f"klayout exited with status {status} after {minutes:.1f} min (log {log})")
    return minutes


# REPORT DATABASE

def parse_geometry(text):
    kind, body = text.split(": ", 1)
    points = []
    for pair in re.split(r"[;/]", body[1:-1]):
        x, y = pair.split(",")
        points.append(db.DPoint(float(x), float(y)))
    if kind == "box":
        if len(points) != 2:
            raise ValueError("box without two corners")
        return db.DPolygon(db.DBox(points[0], points[1]))
    if len(points) < 3:
        raise ValueError("polygon with fewer than three points")
    return db.DPolygon(points)


def parse_trans(text):
    match = TRANS.match(text.strip())
    if not match:
        raise StepError(f"report: unparsed cell reference '{text}'")
    code = {"r0": (0, False), "r90": (1, False), "r180": (2, False), "r270": (3, False),
            "m0": (0, True), "m45": (1, True), "m90": (2, True), "m135": (3, True)}[match.group(1)]
    return db.DTrans(code[0], code[1], float(match.group(2)), float(match.group(3)))


def read_report(path):
    if not os.path.isfile(path):
        raise StepError(f"report {path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise StepError(f"report {path} is unreadable: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None \
            or root.find("cells") is None:
        raise StepError(f"report {path} is not a KLayout report database")
    top_cell = (root.findtext("top-cell") or "").strip()
    if not top_cell:
        raise StepError(f"report {path} names no top cell")

    categories = set()
    for category in root.find("categories").iter("category"):
        name = (category.findtext("name") or "").strip()
        if not rule_kind(name):
            raise StepError(f"report {path}: unknown category '{name}'")
        categories.add(name)

    cells = {}
    for cell in root.find("cells").findall("cell"):
        name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        references = []
        for reference in cell.iter("ref"):
            parent = (reference.findtext("parent") or "").strip()
            references.append((parent, parse_trans(reference.findtext("trans") or "")))
        cells[f"{name}:{variant}" if variant else name] = (name, references)

    items = []
    for number, item in enumerate(root.find("items").findall("item"), 1):
        where = f"report {path}: item {number}"
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in categories:
            raise StepError(f"{where}: unknown category '{category}'")
        cell = (item.findtext("cell") or "").strip()
        if cell not in cells:
            raise StepError(f"{where}: unknown cell '{cell}'")
        values = item.find("values")
        if values is None:
            raise StepError(f"{where}: no values")
        polygons = []
        tags = {}
        for value in values.findall("value"):
            text = (value.text or "").strip()
            tagged = TAGGED_FLOAT.match(text)
            if tagged:
                tags[tagged.group(1)] = float(tagged.group(2))
                continue
            if not GEOMETRY.match(text):
                raise StepError(f"{where}: unparsed value '{text}'")
            try:
                polygons.append(parse_geometry(text))
            except ValueError as error:
                raise StepError(f"{where}: unparsed value '{text}' ({error})")
        if len(polygons) != 1:
            raise StepError(f"{where}: {len(polygons)} shapes, expected one")
        kind, layer, ratio_tag = rule_kind(category)
        ratio = None
        if ratio_tag:
            if ratio_tag not in tags:
                raise StepError(f"{where}: no value {ratio_tag} for {category}")
            ratio = tags[ratio_tag]
        items.append({"rule": category, "kind": kind, "layer": layer, "ratio": ratio, "cell": cell,
                      "polygon": polygons[0], "number": number})
    return top_cell, cells, items


def rule_kind(name):
    match = RULE.match(name)
    if not match:
        return None
    if match.group(1):
        return match.group(1), None, None
    if match.group(2) and match.group(3) in METAL_RATIOS:
        return match.group(2), match.group(3), METAL_RATIOS[match.group(3)]
    if match.group(4) and match.group(5) in VIAS:
        return match.group(4), match.group(5), VIA_RATIOS[match.group(5)]
    return None


# DATABASE LOOKUP

def lookup(odb, points, masters, work, label):
    points_file = os.path.join(work, f"{label}_points.txt")
    result_file = os.path.join(work, f"{label}_lookup.txt")
    with open(points_file, "w") as handle:
        for key, point in points.items():
            handle.write(f"{key} {point.x:.4f} {point.y:.4f}\n")
    environment = dict(os.environ, ODB=odb, POINTS=points_file, OUT=result_file, MASTERS=" ".join(masters))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_strict.tcl")
    log = os.path.join(work, f"{label}_lookup.log")
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                 stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.isfile(result_file):
        raise StepError(f"lookup in {odb} failed (log {log})")

    block = None
    scale = None
    found = {key: [] for key in points}
    copies = {}
    record = None
    ended = False
    with open(result_file) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "block" and len(fields) == 3:
                block = fields[1]
                scale = int(fields[2])
            elif fields[0] == "inst" and len(fields) == 7 and fields[1] in found:
                record = {"id": fields[1], "name": fields[2], "master": fields[3],
                          "trans": placement(fields[4:7], scale), "pins": {}}
                found[fields[1]].append(record)
            elif fields[0] == "copy" and len(fields) == 6:
                record = {"id": fields[1], "name": fields[1], "master": fields[2],
                          "trans": placement(fields[3:6], scale), "pins": {}}
                copies[fields[1]] = record
            elif fields[0] == "pin" and len(fields) == 6 and record is not None and record["id"] == fields[1]:
                record["pins"][fields[2]] = (fields[3], fields[4], fields[5])
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                raise StepError(f"lookup in {odb}: unparsed line '{line.strip()}'")
    if not ended or block is None:
        raise StepError(f"lookup in {odb} is incomplete ({result_file})")
    return block, found, copies


def placement(fields, scale):
    orient, x, y = fields
    if orient not in ORIENTS or not scale:
        raise StepError(f"unknown orientation {orient} or database unit")
    rotation, mirror = ORIENTS[orient]
    return db.DTrans(rotation, mirror, int(x) / scale, int(y) / scale)


class CellPins:
    def __init__(self, files):
        self.cells = {}
        self.extracted = {}
        for path in files:
            if not os.path.isfile(path):
                raise StepError(f"cell GDS {path} is missing")
            layout = db.Layout()
            layout.read(path)
            for cell in layout.top_cells():
                self.cells.setdefault(cell.name, (layout, cell))

    def extract(self, master):
        layout, cell = self.cells[master]
        netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        layers = [netlist.make_layer(layout.layer(*numbers), name) for name, numbers in CELL_STACK]
        for lower, upper in zip(layers, layers[1:]):
            netlist.connect(lower, upper)
        for layer in layers:
            netlist.connect(layer)
        for name, numbers in CELL_LABELS:
            labels = netlist.make_text_layer(layout.layer(*numbers), name + "_label")
            netlist.connect(layers[[entry[0] for entry in CELL_STACK].index(name)], labels)
        netlist.extract_netlist()
        return netlist, layers[0]

    def pin_of_gate(self, master, gate):
        if master not in self.cells:
            return None, f"master {master} is in no cell GDS"
        if master not in self.extracted:
            self.extracted[master] = self.extract(master)
        netlist, poly = self.extracted[master]
        path = []
        net = netlist.probe_net(poly, gate.bbox().center(), path)
        while net is not None and path:
            subcircuit = path.pop()
            pins = list(net.each_pin())
            net = subcircuit.net_for_pin(pins[0].pin_id()) if pins else None
        if net is None or not net.name:
            return None, "gate reaches no pin of the cell"
        return net.name.replace("<", "[").replace(">", "]"), None


def unescape(name):
    return name.replace("\\", "")


# GATES

def place_items(items, top_cell, cells, copies):
    placed = []
    for item in items:
        name, references = cells[item["cell"]]
        if name == top_cell:
            placed.append((item, None, item["polygon"]))
            continue
        if not references or any(parent != top_cell for parent, _ in references):
            raise StepError(f"item {item['number']} lies in cell {item['cell']}, not placed directly in {top_cell}")
        if copies is None:
            for _, trans in references:
                placed.append((item, None, item["polygon"].transformed(trans)))
            continue

        # The report names one placement of a cell, yet an item inside the cell holds in every copy.
        own = [copy for copy in copies.values() if copy["master"] == name]
        if not own:
            raise StepError(f"item {item['number']} lies in cell {name}, which is no partition placed in {top_cell}")
        for _, trans in references:
            if not any(copy["trans"] == trans for copy in own):
                raise StepError(f"cell {name} is placed at '{trans}' in the report, as no copy in the top database")
        for copy in own:
            placed.append((item, copy, item["polygon"].transformed(copy["trans"])))
    return placed


def map_gates(placed, top_found, copies, partitions, cell_pins, work):
    outers = {}
    partition_points = {}
    for number, (item, copy, polygon) in enumerate(placed):
        outer = copy
        if copy is None:
            holders = top_found[f"i{item['number']}"]
            if len(holders) == 1 and holders[0]["name"] in copies:
                outer = copies[holders[0]["name"]]
        if outer is not None:
            outers[number] = outer
            local = polygon.transformed(outer["trans"].inverted())
            partition_points.setdefault(outer["master"], {})[f"p{number}"] = local.bbox().center()

    partition_found = {}
    for master, points in partition_points.items():
        partition_block, found, _ = lookup(partitions[master], points, [], work, master)
        if partition_block != master:
            raise StepError(f"database {partitions[master]} holds {partition_block}, not {master}")
        partition_found.update(found)

    gates = {}
    failures = []
    for number, (item, copy, polygon) in enumerate(placed):
        center = polygon.bbox().center()
        where = f"gate of {item['rule']} at ({center.x:.3f}, {center.y:.3f})"
        outer = outers.get(number)
        if outer is None:
            prefix = ""
            leaf_polygon = polygon
            holders = top_found[f"i{item['number']}"]
        else:
            prefix = outer["name"] + "/"
            leaf_polygon = polygon.transformed(outer["trans"].inverted())
            holders = partition_found[f"p{number}"]
        if len(holders) != 1:
            names = ", ".join(prefix + holder["name"] for holder in holders) or "none"
            failures.append(f"{where}: held by {len(holders)} instances ({names})")
            continue
        leaf = holders[0]
        instance = prefix + leaf["name"]
        pin, problem = cell_pins.pin_of_gate(leaf["master"], leaf_polygon.transformed(leaf["trans"].inverted()))
        if problem:
            failures.append(f"{where}: {instance}: {problem}")
            continue
        if pin not in leaf["pins"] or leaf["pins"][pin][0] != "INPUT":
            failures.append(f"{where}: {instance} pin {pin} is not an input")
            continue
        _, net, ports = leaf["pins"][pin]
        net_text = unescape(net)
        if outer is not None and ports != "-":
            port = ports.split(" ")[0]
            top_net = outer["pins"].get(port, ("", "-", ""))[1]
            net_text += f" (port {unescape(port)}, top net {unescape(top_net)})"
        gate = gates.setdefault((instance, pin), {"instance": instance, "master": leaf["master"], "pin": pin,
                                                  "net": net_text, "items": []})
        gate["items"].append((item, polygon))
    if failures:
        listing = "\n".join("  " + line for line in failures)
        raise StepError(f"{len(failures)} gate shapes cannot be mapped:\n{listing}")
    return list(gates.values())


def unmapped_gates(placed):
    gates = {}
    for item, _, polygon in placed:
        gates.setdefault(str(polygon), {"instance": None, "items": []})["items"].append((item, polygon))
    return list(gates.values())


def summarise(gate):
    best = max(gate["items"], key=lambda pair: (pair[0]["ratio"], -METALS.index(pair[0]["layer"])))
    box = db.DBox()
    for _, polygon in gate["items"]:
        box += polygon.bbox()
    gate["ratio"] = best[0]["ratio"]
    gate["rule"] = best[0]["rule"]
    gate["layer"] = best[0]["layer"]
    gate["place"] = box.center()
    return gate


def gate_line(gate):
    text = f"  {gate['ratio']:6.1f}  {gate['rule']} (cumulative {gate['layer']})  "
    if gate["instance"]:
        text += f"{gate['instance']} ({gate['master']}) pin {gate['pin']}  net {gate['net']}  "
    else:
        text += "not mapped  "
    return text + f"at ({gate['place'].x:.2f}, {gate['place'].y:.2f})"


def other_line(item, polygon):
    ratio = f"ratio {item['ratio']:.1f}  " if item["ratio"] is not None else ""
    center = polygon.bbox().center()
    return f"  {item['rule']}  {ratio}at ({center.x:.2f}, {center.y:.2f})"


# MAIN

def default_cells():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    sram = os.path.join(kit, "sg13g2_sram/gds")
    files = [os.path.join(kit, "sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
    if os.path.isdir(sram):
        files += sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".gds"))
    return files


def main():
    parser = argparse.ArgumentParser(description="Stricter antenna check of a GDS, with gates mapped to instances.")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--gds", help="GDS to check")
    parser.add_argument("--top-cell", help="top cell of the GDS")
    parser.add_argument("--report", help="read this report instead of running klayout")
    parser.add_argument("--top-odb", help="database of the top cell; without it gates are not mapped")
    parser.add_argument("--partition", action="append", default=[], type=lambda text: tuple(text.split("=", 1)),
                        metavar="MASTER=ODB", help="database of a hardened partition")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                       "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    parser.add_argument("--cells-gds", action="append", default=[], help="GDS of the cells and macros placed")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=90, help="klayout time-out in minutes")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    summary = os.path.join(arguments.out, "antenna_strict.txt")
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        if any(len(pair) != 2 for pair in arguments.partition):
            raise StepError("--partition wants MASTER=ODB")
        strict_deck = os.path.join(arguments.out, "strict.drc")
        derive_deck(arguments.deck, strict_deck)
        say(f"deck {strict_deck} derived from {arguments.deck}")
        if arguments.report:
            report = arguments.report
            say(f"report {report} read, klayout not run")
        else:
            if not arguments.gds or not arguments.top_cell:
                raise StepError("--gds and --top-cell are needed to run klayout")
            report = os.path.join(arguments.out, "antenna.lyrdb")
            minutes = run_klayout(strict_deck, arguments.gds, arguments.top_cell, report, arguments.threads,
                                  arguments.timeout, os.path.join(arguments.out, "klayout.log"))
            say(f"klayout checked {arguments.gds} ({arguments.top_cell}) in {minutes:.1f} min, "
                f"{arguments.threads} thread(s), report {report}")

        top_cell, cells, items = read_report(report)
        if arguments.top_cell and arguments.top_cell != top_cell:
            raise StepError(f"report is of {top_cell}, not {arguments.top_cell}")
        say(f"{len(items)} items in the report")
        partitions = dict(arguments.partition)
        if arguments.top_odb:
            work = os.path.join(arguments.out, "lookup")
            os.makedirs(work, exist_ok=True)
            top_points = {f"i{item['number']}": item["polygon"].bbox().center() for item in items
                          if cells[item["cell"]][0] == top_cell and item["kind"] == "b"}
            block, top_found, copies = lookup(arguments.top_odb, top_points, sorted(partitions), work, "top")
            if block != top_cell:
                raise StepError(f"database {arguments.top_odb} holds {block}, not {top_cell}")
            placed = place_items(items, top_cell, cells, copies)
            ratio_items = [entry for entry in placed if entry[0]["kind"] == "b"]
            cell_pins = CellPins(arguments.cells_gds or default_cells())
            gates = map_gates(ratio_items, top_found, copies, partitions, cell_pins, work)
        else:
            placed = place_items(items, top_cell, cells, None)
            ratio_items = [entry for entry in placed if entry[0]["kind"] == "b"]
            say("gates not mapped: no database given")
            gates = unmapped_gates(ratio_items)
        other_items = [entry for entry in placed if entry[0]["kind"] != "b"]
        gates = sorted((summarise(gate) for gate in gates),
                       key=lambda gate: (-gate["ratio"], gate["instance"] or "", gate["place"].x, gate["place"].y))

        over = [gate for gate in gates if gate["ratio"] > ALLOWANCE]
        say(f"gates over {LIMIT:g} (cumulative ratio without diode, {ALLOWANCE:g} may stand): {len(gates)}")
        for gate in gates:
            say(gate_line(gate))
        if other_items:
            say(f"items of other antenna rules: {len(other_items)}")
            for item, _, polygon in other_items:
                say(other_line(item, polygon))
        if over or other_items:
            verdict = f"antenna-strict FAIL: {len(over)} gates over {ALLOWANCE:g}"
            if other_items:
                verdict += f", {len(other_items)} items of other antenna rules"
            status = 1
        else:
            verdict = f"antenna-strict PASS: no gate over {ALLOWANCE:g}, {len(gates)} over {LIMIT:g}"
            status = 0
        say(verdict)
    except StepError as error:
        say(f"antenna-strict ERROR: {error}")
        status = 1
    except Exception as error:
        say(f"antenna-strict ERROR: {type(error).__name__}: {error}")
        status = 1

    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
