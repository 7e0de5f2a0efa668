#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TRISTATE_FAMILIES = ("ebufn", "einvn")
DELAY_RATIO = 1.6     # a plain buffer is this much slower than the fastest before it counts as a delay cell
WIDE_INPUTS = 4


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token == "\\\n" or token.startswith("/*") or token.startswith("//"):
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = stream[position + 1]
        if following == ":":
            value = []
            position += 2
            while stream[position] != ";":
                value.append(unquote(stream[position]))
                position += 1
            stack[-1].attributes[name] = " ".join(value)
            position += 1
        elif following == "(":
            position += 2
            args = []
            while stream[position] != ")":
                if stream[position] != ",":
                    args.append(unquote(stream[position]))
                position += 1
            position += 1
            if position < len(stream) and stream[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = " ".join(args)
                if position < len(stream) and stream[position] == ";":
                    position += 1
        else:
            raise SystemExit(f"{path}: cannot parse near token {position}: {' '.join(stream[position:position + 6])}")
    if len(stack) != 1:
        raise SystemExit(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise SystemExit(f"{path}: expected one library group")
    return libraries[0]


def signal_pins(cell):
    pins = []
    for pin in cell.children("pin"):
        pins.append((pin.args[0], pin))
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins.append((pin.args[0], pin))
    return pins


def first_delay(pin):
    values = []
    for timing in pin.children("timing"):
        for table in timing.children("cell_rise") + timing.children("cell_fall"):
            numbers = re.findall(r"[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?", table.attributes.get("values", ""))
            if numbers:
                values.append(float(numbers[0]))
    return min(values) if values else None


# CELL CLASSES

class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        self.inputs = []
        self.outputs = []
        self.inouts = []
        for name, pin in signal_pins(group):
            direction = pin.attributes.get("direction", "")
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs.append((name, pin))
            elif direction == "inout":
                self.inouts.append(name)
        self.sequential = bool(group.children("ff") or group.children("latch") or group.children("statetable")
                               or group.children("test_cell"))
        self.latch = bool(group.children("latch") or (group.children("statetable") and not group.children("ff")))
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.filler = group.attributes.get("is_filler_cell") == "true"
        self.decap = group.attributes.get("is_decap_cell") == "true"

    def single_output(self):
        return self.outputs[0][1] if len(self.outputs) == 1 else None

    def function(self):
        pin = self.single_output()
        if pin is None:
            return None
        return re.sub(r"\s+", "", pin.attributes.get("function", ""))

    def tristate(self):
        pin = self.single_output()
        return pin is not None and "three_state" in pin.attributes

    def max_capacitance(self):
        pin = self.single_output()
        value = pin.attributes.get("max_capacitance") if pin is not None else None
        return float(value) if value is not None else None


def family(cell):
    """inv, buf, ebufn or einvn from the function, or None."""
    output = cell.single_output()
    if output is None or cell.sequential or len(cell.inputs) != (2 if cell.tristate() else 1):
        return None
    function = cell.function()
    data = [name for name in cell.inputs if name != output.attributes.get("three_state", "")]
    if len(data) != 1:
        return None
    plain = data[0]
    inverted = function in (f"!({plain})", f"!{plain}", f"({plain})'", f"{plain}'")
    straight = function in (plain, f"({plain})")
    if not (inverted or straight):
        return None
    if cell.tristate():
        return "einvn" if inverted else "ebufn"
    return "inv" if inverted else "buf"


def classify(library, physical):
    cells = {group.args[0]: Cell(group) for group in library.children("cell")}
    missing = sorted(set(physical) - set(cells))
    if missing:
        raise SystemExit(f"LEF cells without Liberty: {' '.join(missing)}")
    reasons = {}

    families = {}
    for cell in cells.values():
        kind = family(cell)
        if kind:
            families.setdefault(kind, []).append(cell)
    if "inv" not in families or "buf" not in families:
        raise SystemExit("no inverter or buffer family found in the Liberty")

    # Delay cells
    buffer_delays = {cell.name: first_delay(cell.single_output()) for cell in families["buf"]}
    if None in buffer_delays.values():
        raise SystemExit("a buffer has no delay table")
    fastest = min(buffer_delays.values())
    delay_cells = {name for name, delay in buffer_delays.items() if delay > DELAY_RATIO * fastest}
    for name in delay_cells:
        reasons[name] = f"delay cell ({buffer_delays[name]:.3f} ns against {fastest:.3f} ns for the fastest buffer)"
    families["buf"] = [cell for cell in families["buf"] if cell.name not in delay_cells]

    # Latches
    for cell in cells.values():
        if cell.latch and not cell.clock_gate:
            reasons[cell.name] = "latch"

    # Weakest and 16x drive
    unit = min(cell.max_capacitance() for cell in families["inv"])
    for kind, members in families.items():
        drives = {cell.name: cell.max_capacitance() / unit for cell in members}
        weakest = min(drives.values())
        for name, drive in drives.items():
            if drive == weakest:
                reasons[name] = f"weakest {kind} (drive {drive:g})"
            elif round(drive) == 16:
                reasons[name] = f"16x {kind}"

    # Wide combinational cells
    for cell in cells.values():
        if not cell.sequential and not cell.clock_gate and cell.outputs and len(cell.inputs) >= WIDE_INPUTS:
            reasons[cell.name] = f"combinational with {len(cell.inputs)} inputs"

    approved = sorted(name for name in physical if name not in reasons)
    return cells, approved, reasons


# LEF

def read_lef(path):
    masters = {}
    current = None
    text = re.sub(r"^PROPERTYDEFINITIONS.*?^END PROPERTYDEFINITIONS", "", Path(path).read_text(), flags=re.S | re.M)
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            current = words[1]
            masters[current] = ""
        elif words[0] == "CLASS" and current is not None and not masters[current]:
            masters[current] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
    return masters


# DERIVE

def pick(cells, names, test, what):
    found = [name for name in names if test(cells[name])]
    if not found:
        raise SystemExit(f"no approved {what}")
    return found


def derive(arguments):
    physical = read_lef(arguments.lef)
    libraries = [parse_liberty(path) for path in arguments.liberty]
    names = [set(group.args[0] for group in library.children("cell")) for library in libraries]
    if any(other != names[0] for other in names[1:]):
        raise SystemExit("the Liberty files list different cells")
    cells, approved, reasons = classify(libraries[0], physical)

    # Flow cells
    buffers = sorted(pick(cells, approved, lambda cell: family(cell) == "buf", "buffer"),
                     key=lambda name: cells[name].max_capacitance())
    minimum_buffer = cells[buffers[0]]
    fills = sorted(pick(cells, approved, lambda cell: cell.filler, "fill cell"),
                   key=lambda name: float(cells[name].group.attributes["area"]))
    tie_high = pick(cells, approved, lambda cell: cell.function() == "1" and not cell.inputs, "tie-high cell")[0]
    tie_low = pick(cells, approved, lambda cell: cell.function() == "0" and not cell.inputs, "tie-low cell")[0]
    antenna = pick(cells, approved, lambda cell: physical[cell.name] == "CORE ANTENNACELL", "antenna cell")[0]
    dont_use = sorted(set(physical) - set(approved))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (out / "rejected.txt").write_text("".join(f"{name}\t{reasons[name]}\n" for name in sorted(reasons)))
    sources = " ".join(str(path) for path in [*arguments.liberty, arguments.lef])
    lines = [
        f"# Generated by scripts/approved_cells.py from {sources}",
        f"export DONT_USE_CELLS = {' '.join(dont_use)}",
        f"override export MIN_BUF_CELL_AND_PORTS = {minimum_buffer.name} {minimum_buffer.inputs[0]} {minimum_buffer.outputs[0][0]}",
        f"export FILL_CELLS = {' '.join(fills)}",
        f"override export TIEHI_CELL_AND_PORT = {tie_high} {cells[tie_high].outputs[0][0]}",
        f"override export TIELO_CELL_AND_PORT = {tie_low} {cells[tie_low].outputs[0][0]}",
        f"export ANTENNA_CELL = {antenna}",
        f"export APPROVED_CELLS_FILE = {(out / 'approved.txt').resolve()}",
        "",
    ]
    (out / "cells.mk").write_text("\n".join(lines))
    print(f"approved {len(approved)} of {len(physical)} cells, minimum buffer {minimum_buffer.name}")
    for name in sorted(reasons):
        print(f"  rejected {name}: {reasons[name]}")
    return 0


# AUDIT

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "parameter",
                 "localparam", "supply0", "supply1", "tri", "always", "initial", "generate", "endgenerate", "genvar",
                 "function", "endfunction", "task", "endtask", "begin", "end", "if", "else", "for", "case", "endcase"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"(?:^|;)\s*({IDENTIFIER})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.M)


def verilog_masters(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    defined = set(re.findall(rf"\bmodule\s+({IDENTIFIER})", text))
    counts = {}
    for body in re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S):
        header_end = body.find(";")
        for master, _ in INSTANCE.findall(body[header_end:]):
            if master in VERILOG_WORDS or master in defined:
                continue
            counts[master] = counts.get(master, 0) + 1
    if not defined:
        raise SystemExit(f"{path}: no module found")
    return counts


def def_masters(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if section is None:
        raise SystemExit(f"{path}: no COMPONENTS section")
    counts = {}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M):
        counts[master] = counts.get(master, 0) + 1
    if sum(counts.values()) != int(section.group(1)):
        raise SystemExit(f"{path}: COMPONENTS says {section.group(1)}, found {sum(counts.values())}")
    return counts


def audit(arguments):
    approved = set(Path(arguments.approved).read_text().split())
    rejected = {}
    rejected_file = Path(arguments.approved).with_name("rejected.txt")
    if rejected_file.exists():
        for line in rejected_file.read_text().splitlines():
            name, reason = line.split("\t", 1)
            rejected[name] = reason
    if not approved:
        raise SystemExit(f"{arguments.approved} is empty")
    failed = 0
    for path in arguments.netlist:
        counts = def_masters(path) if str(path).endswith(".def") else verilog_masters(path)
        bad = {}
        for master, count in counts.items():
            if master in approved or any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.macro):
                continue
            bad[master] = count
        total = sum(counts.values())
        if bad:
            failed += 1
            print(f"FAIL {path}: {sum(bad.values())} of {total} instances use masters outside the approved list")
            for master in sorted(bad):
                print(f"  {master} x{bad[master]}: {rejected.get(master, 'not a kit cell or listed macro')}")
        else:
            print(f"pass {path}: {total} instances of {len(counts)} masters, all approved")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="approved standard cells: derive the list, or audit a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    derive_parser = commands.add_parser("derive", help="write the approved list and the flow's cell settings")
    derive_parser.add_argument("--liberty", nargs="+", required=True, type=Path)
    derive_parser.add_argument("--lef", required=True, type=Path)
    derive_parser.add_argument("--out", required=True, type=Path)
    audit_parser = commands.add_parser("audit", help="fail on any cell master outside the approved list")
    audit_parser.add_argument("--approved", required=True, type=Path)
    audit_parser.add_argument("--macro", action="append", default=[], help="allowed macro master (glob)")
    audit_parser.add_argument("netlist", nargs="+", type=Path, help="Verilog netlist or DEF")
    arguments = parser.parse_args()
    for path in getattr(arguments, "liberty", []) + [getattr(arguments, "lef", None)] + getattr(arguments, "netlist", []):
        if path is not None and not path.is_file():
            raise SystemExit(f"missing file: {path}")
    return derive(arguments) if arguments.command == "derive" else audit(arguments)


if __name__ == "__main__":
    sys.exit(main())
