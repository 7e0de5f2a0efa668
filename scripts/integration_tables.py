#!/usr/bin/env python3

import argparse
import fnmatch
import re
import statistics
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("cor_top", "cor_chan")
CORNERS = ("slow", "typ", "fast")
DEF_ORIENTATION = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)")
INTERFACES = {
    "cor_top": [("samples", "smp_*"), ("packets", "pkt_*"), ("results", "res_*"), ("pass-through", "pt_*"),
                ("pass-through", "*_pt*"), ("core clock and reset", "*_core*"), ("scan", "scan_*")],
    "cor_chan": [("capture", "cap_*"), ("pass control", "cor_*"), ("weights", "rep_*"), ("unload", "acc_*"),
                 ("clock and reset", "*_core*"), ("scan", "scan_*")],
}
USES = {
    "gds": "layout for chip assembly, DRC and LVS",
    "lef": "abstract for placement and routing of the level as a macro",
    "lib": "timing model of the level as one cell",
    "netlist": "gate netlist for LVS, gate simulation and flat timing",
    "spef": "parasitics of that netlist, for flat timing",
    "sdc": "constraints of the mode",
    "audit": "approved-cell audit of the netlist and the DEF",
    "ir_map": "static IR drop map of VDD and VSS",
    "ir_report": "worst static IR drop of each rail",
}


class Failure(Exception):
    pass


def micron(value, units=1000):
    return int(value) / units


# DEF

def def_section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise Failure(f"the DEF has no {name} section")
    return found.group(1)


def read_def(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pins = {}
    for entry in def_section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1)
        pins[name.group(1)] = {"layers": layers, "shapes": len(layers), "direction": direction,
                               "at": tuple(int(value) for value in place.groups()) if place else None}
    macros = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(cor_chan|RM_\S+)\s+\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)",
            def_section(text, "COMPONENTS")):
        macros.append((name.replace("\\", ""), master, micron(x, units), micron(y, units), DEF_ORIENTATION[orient]))
    wires = []
    for net, body in re.findall(r"-\s+(\S+)\s+.*?\+ USE (?:POWER|GROUND)(.*?);", def_section(text, "SPECIALNETS"), re.S):
        for layer, width, shape, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", body):
            if int(width) and shape != "DRCFILL":
                x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
                wires.append((net, layer, micron(width, units), shape, (int(x1), int(y1), int(x2), int(y2))))
    return {"units": units, "die": die, "pins": pins, "macros": macros, "wires": wires}


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# LEF

def lef_obstructions(path):
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", path.read_text(), re.S | re.M)
    if not obstruction:
        return []
    layers = []
    for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", obstruction.group(1), re.S):
        boxes = [tuple(float(value) for value in box) for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects)]
        layers.append((layer, boxes))
    return layers


# NETLIST

def read_instances(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    loads = {}
    cells = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS or match.group(1) == "module":
            continue
        name = match.group(2).lstrip("\\")
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                pins.update({f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)})
            else:
                pins[pin] = net.strip().lstrip("\\")
        cells[name] = (match.group(1), pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads


def next_in_chain(net, end, cells, loads):
    """What the scan path from NET reaches through buffers: the end port, a scan flop or a partition's scan input."""
    frontier = [net]
    found = []
    for current in frontier:
        if current == end:
            found.append(("end", None, None))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if pin == "SCD":
                found.append(("flop", name, pins.get("Q")))
            elif pin.startswith("scan_in["):
                found.append(("partition", name, pin))
            elif cell.startswith("sg13g2_buf_") and pin == "A":
                frontier.append(pins["X"])
    if len(found) != 1:
        raise Failure(f"the scan path from {net} reaches {len(found)} loads, not one")
    return found[0]


def chain_length(start, end, cells, loads, partition_lengths):
    length = 0
    net = start
    while True:
        kind, name, detail = next_in_chain(net, end, cells, loads)
        if kind == "end":
            return length
        if kind == "flop":
            length += 1
            net = detail
        else:
            length += partition_lengths[detail]
            net = cells[name][1][detail.replace("scan_in", "scan_out")]
        if length > 100000:
            raise Failure(f"the chain from {start} does not end")


def scan_chains(config):
    text = config.read_text().replace("\\\n", " ")
    setting = re.search(r"^export SCAN_CHAINS\s*=\s*(.*)$", text, re.M)
    if not setting:
        raise Failure(f"{config} sets no SCAN_CHAINS")
    words = setting.group(1).split()
    return [tuple(words[index:index + 3]) for index in range(0, len(words), 3)]


# SIGN-OFF CONFIGURATION

def port_rows(level):
    rows = []
    for name in (f"{level}.limits.toml", f"{level}.toml"):
        rows += tomllib.loads((ROOT / "signoff" / name).read_text()).get("timing", {}).get("port", [])
    return rows


def clock_periods(level):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    return {(clock["name"], mode): clock["period_ns"] for clock in limits["timing"]["clock"] for mode in clock["modes"]}


def ir_limit(level):
    return tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())["limits"]["ir_drop_pct"]


def budget(port, direction, rows, periods):
    clocks = [clock for (clock, mode) in periods if mode == "func"]
    if port in clocks:
        return f"clock, {periods[port, 'func']:g} ns"
    key = "input" if direction == "INPUT" else "output"
    for row in rows:
        if "func" not in row.get("modes", ["func"]) or not fnmatch.fnmatchcase(port, row["name"]):
            continue
        if f"{key}_ns" in row:
            return f"{key} {row[f'{key}_ns'][1]:g} ns"
        if f"{key}_pct" in row:
            return f"{key} {row[f'{key}_pct'][1]:g}% of the period"
    return "none"


# TABLES

def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def span(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if low == high else f"{low:.1f} to {high:.1f}"


def interface_of(level, port):
    """The interface of a port and its place in the table."""
    for index, (label, pattern) in enumerate(INTERFACES[level]):
        if fnmatch.fnmatchcase(port, pattern):
            return index, label
    return len(INTERFACES[level]), "other"


def pin_table(level, layout, source):
    rows = port_rows(level)
    periods = clock_periods(level)
    groups = {}
    for name, pin in layout["pins"].items():
        if name not in ("VDD", "VSS"):
            groups.setdefault(name.split("[")[0], []).append(pin)
    lines = []
    for base in sorted(groups, key=lambda base: (interface_of(level, base)[0], base)):
        pins = groups[base]
        edges = sorted({edge_of(pin["at"], layout["die"]) for pin in pins})
        along = [micron(pin["at"][0 if edges[0] in ("north", "south") else 1], layout["units"]) for pin in pins]
        direction = pins[0]["direction"]
        lines.append([interface_of(level, base)[1], f"``{base}``", direction.lower(), str(len(pins)), ", ".join(edges),
                      ", ".join(sorted({layer for pin in pins for layer in pin["layers"]})), span(along),
                      budget(base, direction, rows, periods)])
    return table(f"Signal pins of ``{level}`` ({source})",
                 ["Interface", "Port", "Dir", "Bits", "Edge", "Layer", "Place along the edge (um)", "Budget (func)"],
                 lines)


def read_clock_reports(folder, level):
    found = {}
    for corner in CORNERS:
        path = folder / f"clock_{level}_{corner}.txt"
        if not path.is_file():
            raise Failure(f"{path} is missing: run scripts/clock_report.tcl at {corner}")
        text = path.read_text()
        registers = re.findall(r"^REGISTERS (\S+) (\d+) (\S+) (\S+) (\S+)$", text, re.M)
        if not registers:
            raise Failure(f"{path} reports no registers")
        for clock, count, mean, low, high in registers:
            found[clock, corner] = {"count": int(count), "mean": float(mean), "min": float(low), "max": float(high)}
        for clock, count, low, high in re.findall(r"^PORTS (\S+) (\d+) (\S+) (\S+)$", text, re.M):
            found[clock, corner].update(ports=int(count), port_min=float(low), port_max=float(high))
        for sram, clock, arrival, lead in re.findall(r"^SRAM (\S+) (\S+) (\S+) (\S+)$", text, re.M):
            found.setdefault(("sram", sram), {})[corner] = float(lead)
    return found


def clock_table(reports, source):
    rows = []
    for level in LEVELS:
        for clock, corner in [(clock, corner) for (clock, corner) in reports[level] if clock != "sram"]:
            figures = reports[level][clock, corner]
            if "ports" not in figures:
                raise Failure(f"{level}: no port registers on {clock} at {corner}")
            offset = max(abs(figures["port_min"] - figures["mean"]), abs(figures["port_max"] - figures["mean"]))
            rows.append([f"``{level}``", f"``{clock}``", corner, str(figures["count"]), f"{figures['mean']:.3f}",
                         f"{figures['min']:.3f} to {figures['max']:.3f}", str(figures["ports"]),
                         f"{figures['port_min']:.3f} to {figures['port_max']:.3f}",
                         f"{figures['port_max'] - figures['port_min']:.3f}", f"{offset:.3f}"])
    return table(f"Clock insertion delay at the registers of each level, func mode ({source})",
                 ["Level", "Clock", "Corner", "Registers", "Mean (ns)", "Range (ns)", "Port registers",
                  "Port range (ns)", "Port skew (ns)", "Port offset from mean (ns)"], rows)


def lead_table(reports, source):
    rows = []
    for level in LEVELS:
        for (kind, sram), leads in reports[level].items():
            if kind == "sram":
                rows.append([f"``{level}``", f"``{sram}``"] + [f"{leads[corner]:.3f}" for corner in CORNERS])
    return table(f"SRAM clock lead ahead of the level's mean register arrival ({source})",
                 ["Level", "SRAM", "Slow (ns)", "Typical (ns)", "Fast (ns)"], rows)


def model_table(views, source):
    rows = []
    for level in LEVELS:
        delays = {corner: clock_tree_delays(views / level / f"{level}_{corner}.lib") for corner in CORNERS}
        for clock in sorted(delays["slow"]):
            rows.append([f"``{level}``", f"``{clock}``"] + [f"{delays[corner][clock]:.3f}" for corner in CORNERS])
    return table(f"Clock insertion delay in the Liberty models, max_clock_tree_path ({source})",
                 ["Model", "Clock pin", "Slow (ns)", "Typical (ns)", "Fast (ns)"], rows)


def clock_tree_delays(path):
    delays = {}
    for chunk in re.split(r"\bpin\s*\(", path.read_text())[1:]:
        name = chunk.split(")")[0].strip('"')
        if re.search(r"\bclock\s*:\s*true\s*;", chunk):
            found = re.search(r"max_clock_tree_path\s*;.*?values\s*\(\s*\"\s*([-\d.eE]+)", chunk, re.S)
            if found:
                delays[name] = float(found.group(1))
    if not delays:
        raise Failure(f"{path} has no clock pin with an insertion delay")
    return delays


def chain_table(views, source):
    """Each top-level scan port pair with its length, partitions included."""
    chan_cells, chan_loads = read_instances(views / "cor_chan" / "cor_chan.v")
    partition = {}
    for clock, scan_in, scan_out in scan_chains(ROOT / "flow/cor_chan/config.mk"):
        partition[scan_in] = (clock, chain_length(scan_in, scan_out, chan_cells, chan_loads, {}))
    cells, loads = read_instances(views / "cor_top" / "cor_top.v")
    top_own = {scan_in: clock for clock, scan_in, _ in scan_chains(ROOT / "flow/cor_top/config.mk")}
    rows = []
    count = len([net for net in loads if re.fullmatch(r"scan_in\[\d+\]", net)])
    for index in range(count):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        length = chain_length(scan_in, scan_out, cells, loads, {pin: partition[pin][1] for pin in partition})
        kind, name, detail = next_in_chain(scan_in, scan_out, cells, loads)
        if kind == "partition":
            place, clock = f"``{name}`` chain {detail[len('scan_in['):-1]}", partition[detail][0]
        else:
            place, clock = "top", top_own.get(scan_in, "unknown")
        rows.append([str(index), place, f"``{clock}``", str(length)])
    return table(f"Scan chains of ``cor_top`` by port index, traced through both netlists ({source})",
                 ["Chain", "Flip-flops in", "Clock", "Length"], rows)


def shift_table(views, source):
    rows = []
    for level in LEVELS:
        text = (views / level / f"{level}_shift.sdc").read_text()
        for clock, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text):
            rows.append([f"``{level}``", f"``{clock}`` period", f"{float(period):g} ns"])
        for value, ports in re.findall(r"set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]", text):
            rows.append([f"``{level}``", ", ".join(f"``{port}``" for port in ports.split()), f"held at {value}"])
    return table(f"Settings of the shift mode, from its SDC ({source})", ["Level", "Setting", "Value"], rows)


def supply_table(layouts, source):
    rows = []
    for level in LEVELS:
        layout = layouts[level]
        for net in ("VDD", "VSS"):
            pin = layout["pins"][net]
            rows.append([f"``{level}``", f"``{net}``", ", ".join(sorted(set(pin["layers"]))), str(pin["shapes"])])
    return table(f"Supply pins ({source})", ["Level", "Net", "Layer", "Pin shapes"], rows)


def grid_table(layouts, source):
    rows = []
    for level in LEVELS:
        groups = {}
        for net, layer, width, shape, (x1, y1, x2, y2) in layouts[level]["wires"]:
            direction = "horizontal" if y1 == y2 else "vertical"
            key = (layer, width, shape, direction)
            groups.setdefault(key, {}).setdefault(net, []).append((y1 if direction == "horizontal" else x1))
        for (layer, width, shape, direction), nets in sorted(groups.items()):
            count = sum(len(places) for places in nets.values())
            pitches = []
            for places in nets.values():
                unique = sorted(set(places))
                pitches += [later - earlier for earlier, later in zip(unique, unique[1:])]
            pitch = f"{statistics.median(pitches) / layouts[level]['units']:.2f}" if pitches and shape == "STRIPE" else "-"
            rows.append([f"``{level}``", layer, shape.lower(), direction, f"{width:g}", str(count), pitch])
    return table(f"Power grid wires of VDD and VSS, from the DEF ({source})",
                 ["Level", "Layer", "Kind", "Direction", "Width (um)", "Wires", "Median pitch of one net (um)"], rows)


def ir_table(views, source):
    rows = []
    totals = {}
    for level in LEVELS:
        report = views / level / f"{level}_ir.txt"
        drops = dict(re.findall(r"^(\w+): worst drop \S+ mV, (\S+)% of", report.read_text(), re.M)) \
            if report.is_file() else {}
        for net in ("VDD", "VSS"):
            if net in drops:
                totals.setdefault(net, []).append(float(drops[net]))
                measured = f"{float(drops[net]):.3f}"
            else:
                measured = "no voltage file"
            rows.append([f"``{level}``", f"``{net}``", f"{ir_limit(level):g}", measured])
    for net in ("VDD", "VSS"):
        whole = f"{sum(totals[net]):.3f}" if len(totals.get(net, [])) == len(LEVELS) else "incomplete"
        rows.append(["both", f"``{net}``", f"{sum(ir_limit(level) for level in LEVELS):g}", whole])
    return table(f"Static IR drop, share of the supply by level ({source})",
                 ["Level", "Rail", "Limit (%)", "Worst drop (%)"], rows)


def outline_table(layouts, views, source):
    rows = []
    for level in LEVELS:
        layout = layouts[level]
        x1, y1, x2, y2 = (micron(value, layout["units"]) for value in layout["die"])
        width, height = x2 - x1, y2 - y1
        rows.append([f"``{level}``", f"{width:.2f} x {height:.2f}", f"{width * height:,.0f}", f"{width / height:.3f}"])
    outline = table(f"Outline of each level, from the DEF ({source})",
                    ["Level", "Width x height (um)", "Area (um2)", "Aspect"], rows)
    rows = []
    for level in LEVELS:
        for name, master, x, y, orient in layouts[level]["macros"]:
            rows.append([f"``{level}``", f"``{name}``", f"``{master}``", f"{x:.2f}, {y:.2f}", orient])
    macros = table(f"Macros and partitions placed in each level, origin and orientation ({source})",
                   ["Level", "Instance", "Master", "Origin (um)", "Orientation"], rows)
    rows = []
    for level in LEVELS:
        for layer, boxes in lef_obstructions(views / level / f"{level}.lef"):
            area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
            x1, y1, x2, y2 = (micron(value, layouts[level]["units"]) for value in layouts[level]["die"])
            rows.append([f"``{level}``", layer, str(len(boxes)), f"{100 * area / ((x2 - x1) * (y2 - y1)):.1f}"])
    keepouts = table(f"Obstructions of each abstract, the routing keep-outs of the level ({source})",
                     ["Level", "Layer", "Rectangles", "Outline covered (%)"], rows)
    return outline, macros, keepouts


def views_table(views, source):
    rows = []
    for level in LEVELS:
        manifest = views / level / "MANIFEST"
        if not manifest.is_file():
            raise Failure(f"{manifest} is missing: run make views first")
        for line in manifest.read_text().splitlines():
            if line.startswith("#"):
                continue
            name, size, _, reader, outcome = line.split("  ", 4)
            kind = next(kind for kind in USES if name.endswith(SUFFIXES[kind]))
            corner = next((corner for corner in CORNERS + ("func", "shift") if f"_{corner}." in name), "")
            use = USES[kind] + (f" ({corner})" if corner else "")
            rows.append([f"``{level}/{name}``", use, f"{int(size):,}", reader, outcome.split(":")[0]])
    return table(f"Views and their use, with the read-back of each ({source})",
                 ["File", "Use", "Bytes", "Read back by", "Result"], rows)


def timing_table(views, source):
    rows = []
    for level in LEVELS:
        text = (views / level / "MANIFEST").read_text()
        found = sorted(set(re.findall(r"pass: (\w+) at (\w+), setup (\S+) ns, hold (\S+) ns$", text, re.M)),
                       key=lambda row: (row[0], CORNERS.index(row[1])))
        if not found:
            raise Failure(f"{level}: the manifest holds no slack from the read-back")
        rows += [[f"``{level}``", mode, corner, setup, hold] for mode, corner, setup, hold in found]
    return table(f"Worst slack of the views in sta, netlist with the SPEF and SDC of the views ({source})",
                 ["Level", "Mode", "Corner", "Setup (ns)", "Hold (ns)"], rows)


SUFFIXES = {"gds": ".gds", "lef": ".lef", "lib": ".lib", "netlist": ".v", "spef": ".spef", "sdc": ".sdc",
            "audit": "_audit.txt", "ir_map": "_ir.png", "ir_report": "_ir.txt"}


def manifest_header(views, level):
    manifest = views / level / "MANIFEST"
    header = {}
    for line in manifest.read_text().splitlines():
        if line.startswith("# sign-off run"):
            header["run"], header["verdict"] = re.match(r"# sign-off run (\S+), verdict (\S+)", line).groups()
        elif line.startswith("# database"):
            header["database"] = line.split(" ", 2)[2]
    return header


def main():
    parser = argparse.ArgumentParser(description="Tables of the integration notes, from a build's views and runs.")
    parser.add_argument("--views", required=True, help="the views folder that 'make views' wrote")
    parser.add_argument("--clocks", required=True, help="folder of clock_LEVEL_CORNER.txt from clock_report.tcl")
    parser.add_argument("--chan-results", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--run", required=True, help="the run that made the databases, as named in runs/")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if not arguments.run.strip():
            raise Failure("name the run that made the databases (RUN=...)")
        views = Path(arguments.views)
        verdicts = ", ".join(f"``{level}`` {manifest_header(views, level).get('verdict', 'unknown')}" for level in LEVELS)
        source = f"{arguments.run}; sign-off runs {verdicts}"
        layouts = {"cor_chan": read_def(Path(arguments.chan_results) / "6_final.def"),
                   "cor_top": read_def(Path(arguments.top_results) / "6_final.def")}
        reports = {level: read_clock_reports(Path(arguments.clocks), level) for level in LEVELS}
        outline, macros, keepouts = outline_table(layouts, views, source)
        sections = {
            "pins-top": pin_table("cor_top", layouts["cor_top"], source),
            "pins-chan": pin_table("cor_chan", layouts["cor_chan"], source),
            "clocks": clock_table(reports, source),
            "models": model_table(views, source),
            "leads": lead_table(reports, source),
            "chains": chain_table(views, source),
            "shift": shift_table(views, source),
            "supplies": supply_table(layouts, source),
            "grid": grid_table(layouts, source),
            "ir": ir_table(views, source),
            "outline": outline,
            "macros": macros,
            "keepouts": keepouts,
            "views": views_table(views, source),
            "timing": timing_table(views, source),
        }
    except (Failure, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    text = [".. Generated by 'make integration-tables' (scripts/integration_tables.py) from the build; do not edit.", ""]
    for name, body in sections.items():
        text += [f".. begin {name}", "", body, "", f".. end {name}", ""]
    Path(arguments.out).write_text("\n".join(text))
    print(f"wrote {arguments.out}: {len(sections)} tables from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
