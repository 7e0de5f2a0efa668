#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import signal
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre"}


class Failure(Exception):
    pass


# LIBERTY

def liberty_flops(path):
    text = open(path).read()
    starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.M)] + [len(text)]
    flops = {}
    for begin, end in zip(starts, starts[1:]):
        body = text[begin:end]
        if not re.search(r"^\s*ff\s*\(", body, re.M):
            continue
        name = re.match(r'\s*cell\s*\(\s*"?([\w$]+)', body).group(1)
        clear = re.search(r"^\s*clear\s*:", body, re.M) is not None
        preset = re.search(r"^\s*preset\s*:", body, re.M) is not None
        reset = 0 if clear and not preset else 1 if preset and not clear else None
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*"?output"?\s*;\s*function\s*:\s*"(\w+)"',
                               body):
            outputs[pin.group(1)] = pin.group(2).endswith("N")
        if not outputs:
            raise Failure(f"{path}: no output pin of flip-flop cell {name}")
        flops[name] = {"reset": reset, "outputs": outputs}
    if not flops:
        raise Failure(f"{path}: no flip-flop cells")
    return flops


# NETLIST

def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def read_netlist(path, flops):
    text = open(path).read()
    top = re.search(r"^module\s+(\w+)", text, re.M)
    if top is None:
        raise Failure(f"{path}: no module")
    declared = set()
    for match in re.finditer(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[\w$]+)\s*;", text, re.M):
        declared.add(match.group(1).lstrip("\\"))

    registers = {}
    unnamed = []
    spares = 0
    instance = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        cell = match.group(1)
        if cell not in flops:
            continue
        name = match.group(2).lstrip("\\")
        pins = {pin.group(1): pin.group(2).strip() for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        outputs = [(pin, inverted) for pin, inverted in flops[cell]["outputs"].items() if pins.get(pin)]
        kind = re.fullmatch(r"(.*)\$_(\w+)_", name)
        if kind is None:
            if outputs:
                unnamed.append(name)
            else:
                spares += 1
            continue
        if not outputs:
            continue
        base, code = kind.groups()
        value = re.match(r"(?:DFF|DFFE|ALDFF|ALDFFE|SDFF|SDFFE|SDFFCE)_[PN]{2}([01])", code)
        swapped = value is not None and flops[cell]["reset"] is not None and int(value.group(1)) != flops[cell]["reset"]
        pin, inverted = outputs[0]
        registers[base] = {"instance": name, "cell": cell, "net": pins[pin].lstrip("\\"), "inverted": inverted != swapped}
    return text, top.group(1), declared, registers, unnamed, spares


def read_encodings(path):
    encoded = {}
    signal_name = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == ".fsm":
            signal_name = words[2]
            encoded[signal_name] = []
        elif words[0] == ".map" and signal_name is not None:
            encoded[signal_name].append((words[1], words[2]))
        else:
            raise Failure(f"{path}: unparsed line: {line.strip()}")
    return encoded


def named_netlist(text, top, declared, registers, encoded, path):
    lines = ["", "  // Names of the registers, for the equivalence proof"]
    for base, register in sorted(registers.items()):
        if base in declared:
            continue
        sign = "~" if register["inverted"] else ""
        lines.append(f"  wire {identifier(base)};")
        lines.append(f"  assign {identifier(base)} = {sign}{identifier(register['net'])};")
        declared.add(base)
    for name, codes in sorted(encoded.items()):
        bits = sorted((int(match.group(1)) for match in
                       (re.fullmatch(re.escape(name) + r"\[(\d+)\]", register) for register in registers) if match),
                      reverse=True)
        if not bits or any(len(netlist_code) != len(bits) for _, netlist_code in codes):
            raise Failure(f"{name}: the netlist's flops {name}{bits} do not fit its codes in the encodings")
        lines.append(f"  wire [{len(bits) - 1}:0] {identifier(name)};")
        lines.append(f"  assign {identifier(name)} = {{{', '.join(identifier(f'{name}[{bit}]') for bit in bits)}}};")
    module = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M).start()
    position = module + re.search(r"^endmodule", text[module:], re.M).start()
    with open(path, "w") as out:
        out.write(text[:position] + "\n".join(lines) + "\n" + text[position:])


# YOSYS

def run_yosys(arguments, environment, log, deadline, step):
    remaining = deadline - time.time()
    if remaining <= 0:
        raise Failure(f"TIME-OUT before {step}")
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(["yosys"] + arguments, stdout=out, stderr=subprocess.STDOUT,
                                   env={**os.environ, **environment}, start_new_session=True)
        try:
            status = process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"TIME-OUT in {step} after {time.time() - start:.0f} s (log {log})")
    seconds = time.time() - start
    print(f"{step:<10} {seconds:7.0f} s  exit {status}  {log}", flush=True)
    return status, seconds


# REGISTERS

def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            names[bit].append(name if len(bits) == 1 else f"{name}[{offset + index}]")
    return names


def flop_bits(module, names):
    flops = []
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES or re.fullmatch(r"\$_(S?DFF|DFFE|SDFFE|SDFFCE|ALDFF|DFFSR)\w*_", cell["type"]):
            clock = cell["connections"].get("CLK") or cell["connections"].get("C")
            for bit in cell["connections"]["Q"]:
                flops.append((bit, clock[0]))
    return flops


def clock_sources(module, names):
    sources = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                sources[bit] = name
    for cell_name, cell in module["cells"].items():
        if cell["type"].startswith("$"):
            continue
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    sources[bit] = f"{cell_name}.{pin}"
    return lambda bit: sources.get(bit) or "logic (" + ", ".join(names.get(bit, ["?"])[:2]) + ")"


def check_registers(design, registers, encoded):
    gold = design["modules"]["gold"]
    gate = design["modules"]["gate"]
    sweep = design["modules"]["sweep"]
    gold_names = bit_names(gold)
    gate_names = bit_names(gate)
    sweep_names = bit_names(sweep)
    gate_wires = {name for bit_list in gate_names.values() for name in bit_list}

    def encoded_name(name):
        return any(re.fullmatch(re.escape(signal_name) + r"\[\d+\]", name) for signal_name in encoded)

    # Gold registers by name, and the flops that the netlist keeps
    gold_flops = flop_bits(gold, gold_names)
    gold_by_name = {}
    for bit, clock in gold_flops:
        for name in gold_names.get(bit, []):
            gold_by_name[name] = (bit, clock)
    kept = [name for name in registers if not encoded_name(name)]

    # Registers of the RTL that the netlist dropped: their copy or constant in the swept gold design
    sweep_registers = {}
    for bit, _ in flop_bits(sweep, sweep_names):
        for name in sweep_names.get(bit, []):
            sweep_registers.setdefault(bit, []).append(name)
    sweep_bit = {name: bit for bit, name_list in sweep_names.items() for name in name_list}
    hints = {}
    dropped = []
    unmatched_gold = []
    for bit, clock in gold_flops:
        aliases = gold_names.get(bit, [])
        if any(name in registers or encoded_name(name) for name in aliases):
            continue
        if any(name in gate_wires for name in aliases):
            dropped.append((aliases[0], "a net of the netlist by that name"))
            continue
        name = aliases[0] if aliases else f"bit {bit}"
        swept = sweep_bit.get(name)
        if swept in ("0", "1"):
            hints[name] = f"1'b{swept}"
            dropped.append((name, f"constant {swept}"))
            continue
        partners = [partner for partner in sweep_registers.get(swept, []) if partner in registers]
        if partners:
            hints[name] = partners[0]
            dropped.append((name, f"copy of {partners[0]}"))
            continue
        unmatched_gold.append(name)
    unmatched_gate = [name for name in kept if name not in gold_by_name]

    # Clock of every register pair
    clocks = collections.Counter()
    clock_mismatches = []
    gold_source = clock_sources(gold, gold_names)
    gate_source = clock_sources(gate, gate_names)
    gate_clock = {}
    for bit, clock in flop_bits(gate, gate_names):
        for name in gate_names.get(bit, []):
            gate_clock[name] = gate_source(clock)
    for name in kept:
        if name not in gold_by_name:
            continue
        netlist_clock = gate_clock.get(registers[name]["net"], gate_clock.get(name))
        rtl_clock = gold_source(gold_by_name[name][1])
        if netlist_clock is None:
            continue
        if netlist_clock != rtl_clock:
            clock_mismatches.append(f"{name}: RTL {rtl_clock}, netlist {netlist_clock}")
        else:
            clocks[rtl_clock] += 1
    return kept, dropped, hints, unmatched_gold, unmatched_gate, clocks, clock_mismatches


# PROOF

def point_name(name):
    return re.sub(r"_(gold|gate|decoded)( \[\d+\])?$", r"\2", name.lstrip("\\"))


def read_status(path):
    if not os.path.isfile(path):
        raise Failure(f"no equiv_status report: {path}")
    text = open(path).read()
    total = re.search(r"Found (\d+) \$equiv cells in equiv", text)
    unproven = re.findall(r"^\s*Unproven \$equiv (\S+): (\S+(?: \[\d+\])?) (\S+(?: \[\d+\])?)$", text, re.M)
    if total is None:
        raise Failure(f"{path}: no equiv_status summary")
    return int(total.group(1)), unproven


def main():
    parser = argparse.ArgumentParser(description="Equivalence of the routed top's netlist with the top's RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, nargs="+")
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--macro-libs", required=True, nargs="+")
    parser.add_argument("--encodings", default=os.path.join(SCRIPTS, "encodings.txt"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=2400)
    arguments = parser.parse_args()

    start = time.time()
    deadline = start + arguments.timeout
    os.makedirs(arguments.out, exist_ok=True)
    summary = []
    try:
        for path in [arguments.netlist, arguments.cell_lib, arguments.encodings] + arguments.rtl + arguments.macro_libs:
            if not os.path.isfile(path):
                raise Failure(f"missing file: {path}")

        # NETLIST WITH REGISTER NAMES
        flops = liberty_flops(arguments.cell_lib)
        text, top, declared, registers, unnamed, spares = read_netlist(arguments.netlist, flops)
        encoded = read_encodings(arguments.encodings)
        print(f"netlist    {len(registers)} registers, {spares} unused spare flops, {len(unnamed)} flops without a "
              f"register name", flush=True)
        netlist = os.path.join(arguments.out, "named.v")
        named_netlist(text, top, set(declared), registers, encoded, netlist)

        # PREPARE
        environment = {
            "RTL_FILES": " ".join(arguments.rtl),
            "BLACKBOX_LIBS": " ".join([arguments.cell_lib] + arguments.macro_libs),
            "CELL_LIB": arguments.cell_lib,
            "NETLIST": netlist,
            "ENCODED": " ".join(encoded),
            "WORK": arguments.out,
        }
        status, _ = run_yosys(["-q", "-l", os.path.join(arguments.out, "prepare.log"), "-c",
                               os.path.join(SCRIPTS, "prepare.tcl")], environment,
                              os.path.join(arguments.out, "prepare.out"), deadline, "prepare")
        if status != 0:
            raise Failure(f"prepare stopped (exit {status}), see {arguments.out}/prepare.log")

        # REGISTER MATCHING
        summary.append("mode       functional: scan_en and scan_mode held at 0, scan_out[18:16] (the top's own chains) "
                       "not compared")
        design = json.load(open(os.path.join(arguments.out, "registers.json")))
        kept, dropped, hints, unmatched_gold, unmatched_gate, clocks, clock_mismatches = check_registers(
            design, registers, encoded)
        encoded_count = sum(1 for name in registers if name not in kept)
        summary.append(f"registers  {len(kept)} matched by name, {encoded_count} through state encodings, "
                       f"{len(dropped)} of the RTL dropped by synthesis and compared with a net of the netlist "
                       f"(list in registers.txt)")
        with open(os.path.join(arguments.out, "registers.txt"), "w") as out:
            out.write("".join(f"{name}: {how}\n" for name, how in dropped))
        for name in unnamed:
            summary.append(f"  UNMATCHED netlist flop without a register name: {name}")
        for name in unmatched_gate:
            summary.append(f"  UNMATCHED netlist register: {name}")
        for name in unmatched_gold:
            summary.append(f"  UNMATCHED RTL register: {name}")
        summary.append(f"clocks     {sum(clocks.values())} register pairs on the same clock: " +
                       ", ".join(f"{source} {count}" for source, count in clocks.most_common()))
        for line in clock_mismatches:
            summary.append(f"  CLOCK    {line}")
        # Only names that both designs hold stay public, so that each point's name leads its net on both sides.
        gold_wires = {name for name, net in design["modules"]["gold"]["netnames"].items() if not net["hide_name"]}
        gate_wires = {name for name, net in design["modules"]["gate"]["netnames"].items() if not net["hide_name"]}
        common = sorted(gold_wires & (gate_wires | set(hints)))
        for module in ("gold", "gate"):
            with open(os.path.join(arguments.out, f"{module}.sel"), "w") as out:
                out.write("".join(f"{module}/{name}\n" for name in common))
        del design
        with open(os.path.join(arguments.out, "dropped.tcl"), "w") as out:
            for name, partner in sorted(hints.items()):
                out.write(f"add -wire {{{name}}} 1\nconnect -nounset -set {{{name}}} {{{partner}}}\n")

        # PROOF
        environment["ENCODINGS"] = arguments.encodings
        status, _ = run_yosys(["-l", os.path.join(arguments.out, "prove.log"), "-c", os.path.join(SCRIPTS, "prove.tcl")],
                              environment, os.path.join(arguments.out, "prove.out"), deadline, "prove")
        total, unproven = read_status(os.path.join(arguments.out, "status.txt"))
        blackboxes = len(re.findall(r"^Presumably equivalent cells", open(os.path.join(arguments.out, "prove.log")).read(), re.M))
        summary.append(f"black boxes {blackboxes} instances matched by name")
        summary.append(f"points     {total - len(unproven)} proven, {len(unproven)} unproven of {total}")
        for cell, gold, gate in unproven[:50]:
            where = "black-box input, " if "find_same_cells" in cell else ""
            summary.append(f"  UNPROVEN {point_name(gold)}  ({where}netlist {point_name(gate)})")
        if len(unproven) > 50:
            summary.append(f"  ... {len(unproven) - 50} more in {arguments.out}/status.txt")
        failed = bool(unproven or unnamed or unmatched_gate or unmatched_gold or clock_mismatches or status != 0)
    except Failure as failure:
        summary.append(f"ERROR      {failure}")
        failed = True
    except Exception as error:
        summary.append(f"ERROR      {type(error).__name__}: {error}")
        failed = True

    summary.append(f"time       {time.time() - start:.0f} s")
    summary.append("EQUIVALENCE FAIL" if failed else "EQUIVALENCE PASS")
    print("\n".join(summary))
    with open(os.path.join(arguments.out, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
