#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
CLOCK_GATE = "sg13g2_slgcp_1"
BUILD_LIMIT_S = 1800
RUN_LIMIT_S = 600
# The flush runs this many edges beyond the flop count, because a clock gate's latch opens only at the first
# falling edge and the flops behind it miss the first rising one.
MARGIN_EDGES = 16
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "logic"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)


class Failure(Exception):
    pass


# NETLISTS

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: (direction, width)
        self.cells = {}       # type: count
        self.scan_flops = 0
        self.spare_flops = 0
        self.tied = set()     # scan outputs driven by a tie cell or a constant


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        tie_nets = set()
        spare_clocks = []
        for statement in match.group(3).split(";"):
            port = PORT.match(statement)
            if port:
                width = abs(int(port.group(3)) - int(port.group(4))) + 1 if port.group(2) else 1
                for name in port.group(5).split(","):
                    module.ports[name.strip()] = (port.group(1), width)
                continue
            tied = re.match(r"\s*assign\s+(scan_out\[\d+\])\s*=\s*1'b[01]\s*$", statement)
            if tied:
                module.tied.add(tied.group(1))
            cell = STATEMENT.match(statement)
            if cell and "tie" in cell.group(1):
                module.tied.update(re.findall(r"\.\w+\(\s*(scan_out\[\d+\])\s*\)", statement))
                tie_nets.update(re.findall(r"\.\w+\(\s*(\S+?)\s*\)", statement))
            if cell and cell.group(1) not in KEYWORDS:
                module.cells[cell.group(1)] = module.cells.get(cell.group(1), 0) + 1
                module.scan_flops += ".SCD(" in statement
                clock = re.search(r"\.CLK\(\s*(\S+?)\s*\)", statement)
                output = re.search(r"\.Q\(\s*[^)\s]", statement)
                if ".SCD(" in statement and cell.group(2).startswith("spare_") and clock and not output:
                    spare_clocks.append(clock.group(1))
        # Spare flops (flow/common/spare_cells.tcl) stand outside the chains: named as spares, clock tied, output open.
        spares = sum(clock in tie_nets for clock in spare_clocks)
        module.scan_flops -= spares
        module.spare_flops = spares
        modules[module.name] = module
    return modules


def scan_flops(modules, name, kind="scan_flops"):
    module = modules[name]
    return getattr(module, kind) + sum(count * scan_flops(modules, cell, kind)
                                       for cell, count in module.cells.items() if cell in modules)


def dut_instance(module):
    """The design under test with clocks on the bench's clock, resets released and scan shift selected."""
    connections = []
    for name, (direction, width) in module.ports.items():
        if direction != "input":
            signal = "scan_out" if name == "scan_out" else ""
        elif name.startswith("clk"):
            signal = "clock"
        elif name.startswith("rst") or name in ("scan_en", "scan_mode"):
            signal = "1'b1"
        elif name == "scan_in":
            signal = "scan_in"
        else:
            signal = f"{width}'d0"
        connections.append(f"    .{name}({signal})")
    return f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n"


# MODELS

def cell_models(out):
    """Cells from the Liberty functions. Yosys skips the clock gate, whose state table it cannot read."""
    models = out / "cells.v"
    run = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; "
                          f"write_verilog -noattr {models}"], capture_output=True, text=True)
    if run.returncode:
        raise Failure(f"yosys could not model the cells: {run.stdout}{run.stderr}")
    names = set(re.findall(r"^module\s+(\S+)\s*\(", models.read_text(), re.M))
    return models, names


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a routed netlist.")
    parser.add_argument("netlists", nargs="*", default=["build/signoff/cor_top/layout/final.v",
                                                         "build/signoff/cor_chan/layout/final.v"])
    parser.add_argument("--top", default="cor_top")
    parser.add_argument("--out", default="build/scan_shift")
    arguments = parser.parse_args()

    try:
        out = Path(arguments.out).resolve()
        out.mkdir(parents=True, exist_ok=True)

        # Design
        modules = {}
        for netlist in arguments.netlists:
            if not Path(netlist).is_file():
                raise Failure(f"{netlist} is missing")
            read_netlist(netlist, modules)
        if arguments.top not in modules:
            raise Failure(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        top = modules[arguments.top]
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in top.ports:
                raise Failure(f"{arguments.top} has no port {port}")
        chains = top.ports["scan_in"][1]
        flops = scan_flops(modules, arguments.top)
        if not flops:
            raise Failure(f"{arguments.top} holds no scan flop")
        (out / "scan_shift_dut.svh").write_text(dut_instance(top))

        # Models
        models, modelled = cell_models(out)
        srams = sorted({cell for module in modules.values() for cell in module.cells if cell.startswith("RM_IHPSG13_")})
        used = {cell for module in modules.values() for cell in module.cells} - set(modules)
        unmodelled = sorted(used - modelled - set(srams) - {CLOCK_GATE})
        if unmodelled:
            raise Failure(f"no model for {' '.join(unmodelled)}")
        sources = [str(SRAM_MODELS / f"{name}.v") for name in srams]
        if srams:
            sources.append(str(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
        sources += [str(models), str(HERE / f"{CLOCK_GATE}.v")] + [str(Path(name).resolve()) for name in arguments.netlists]
        sources.append(str(HERE / "scan_shift_tb.sv"))

        # Build
        binary = "scan_shift"
        build = subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
                                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                                f"-DSCAN_CHAINS={chains}", f"-DSCAN_FLUSH={flops + MARGIN_EDGES}",
                                f"-I{out}", "--Mdir", str(out / "obj"), "-o", binary] + sources,
                               capture_output=True, text=True, timeout=BUILD_LIMIT_S)
        if build.returncode:
            print(build.stdout[-4000:] + build.stderr[-4000:])
            raise Failure("the netlist does not build")

        # Shift
        run = subprocess.run([str(out / "obj" / binary)], capture_output=True, text=True, timeout=RUN_LIMIT_S)
    except subprocess.TimeoutExpired as error:
        print(f"FAIL: {error.cmd[0]} ran past {error.timeout} s")
        return 1
    except (Failure, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    lines = [line for line in run.stdout.splitlines() if line.startswith("SCAN")]
    print("\n".join(lines))
    lengths = [int(found) for found in re.findall(r"^SCAN chain \d+: length (\d+)$", run.stdout, re.M)]
    for port in sorted(top.tied):
        print(f"FAIL: {port} is tied, so its chain is not stitched")
    if run.returncode or not lines or lines[-1] != "SCAN PASS":
        print(f"FAIL: {arguments.top}: a chain is broken, or the simulation did not end")
        return 1
    print(f"{arguments.top}: {chains} chains hold {sum(lengths)} of {flops} scan flops, "
          f"{scan_flops(modules, arguments.top, 'spare_flops')} spare flops left out")
    if sum(lengths) != flops:
        print(f"FAIL: {flops - sum(lengths)} scan flops are on no chain")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
