#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import klayout.db as kdb

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CORNERS = ("slow", "typ", "fast")
SESSION_LIMIT_S = 3600
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)


class Failure(Exception):
    pass


def names(level, modes):
    """Every view of a level, by kind."""
    views = {"gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v"}
    for corner in CORNERS:
        views[f"lib_{corner}"] = f"{level}_{corner}.lib"
        views[f"spef_{corner}"] = f"{level}_{corner}.spef"
    for mode in modes:
        views[f"sdc_{mode}"] = f"{level}_{mode}.sdc"
    views["audit"] = f"{level}_audit.txt"
    views["ir_map"] = f"{level}_ir.png"
    views["ir_report"] = f"{level}_ir.txt"
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, log, env=None, cwd=None):
    """Runs a tool with its output in LOG; returns the exit status and the output."""
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_LIMIT_S,
                              env={**os.environ, **(env or {})}, cwd=cwd)
        output, status = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        output, status = f"FAIL: {command[0]} ran past {SESSION_LIMIT_S} s\n", 1
    except OSError as error:
        output, status = f"FAIL: {error}\n", 1
    log.write_text(output)
    return status, output


def shown(path):
    """A path inside the project as the project names it, and any other by its name alone."""
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else path.name


def machine_folders():
    """Folders whose names differ between machines and runs, each ending in a slash."""
    folders = {ROOT, (ROOT / "build").resolve(), Path("/work"), Path("/var/cache"), Path.home()}
    folders |= {Path(os.environ[name]) for name in ("PDK_ROOT", "FLOW_HOME") if os.environ.get(name)}
    return sorted({str(folder).rstrip("/") + "/" for folder in folders} - {"/"})


def machine_path(text, folders):
    """The first absolute path into one of FOLDERS that TEXT names, with its line, or ""."""
    roots = b"|".join(re.escape(folder.encode()) for folder in folders)
    found = re.search(rb"(?<![\w.\-/\\|])(?:" + roots + rb")[^\s\"';:,()]*", text)
    if not found:
        return ""
    line = text.count(b"\n", 0, found.start()) + 1
    return f"names {found.group().decode(errors='replace')} on line {line}"


def failures(output):
    return [line[len("FAIL: "):] for line in output.splitlines() if line.startswith("FAIL: ")]


def openroad(script, log, env):
    return run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / script)], log, env)


def modes_of(level):
    """The SDC of each mode, as sign-off reads them from the level's configuration."""
    configuration = tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text())
    modes = {}
    for mode in configuration.get("mode", []):
        if len(mode["sdc"]) != 1:
            raise Failure(f"mode {mode['name']} reads {len(mode['sdc'])} SDC files, and a view holds one")
        modes[mode["name"]] = ROOT / mode["sdc"][0]
    if not modes:
        raise Failure(f"signoff/{level}.toml names no mode")
    return modes


# WRITING

def signoff_inputs(run_folder, database):
    """The sign-off run's verdict, after checking that it read this database."""
    report = run_folder / "report.json"
    if not report.is_file():
        raise Failure(f"{report} is missing, so the run's database is unknown")
    content = json.loads(report.read_text())
    read = {(ROOT / name).resolve(): digest for name, digest in content.get("inputs", {}).items()}
    if database.resolve() not in read:
        raise Failure(f"the sign-off run in {run_folder} did not read {database}")
    if read[database.resolve()] != sha256(database):
        raise Failure(f"{database} has changed since the sign-off run in {run_folder}")
    return content.get("verdict", "unknown")


def copy(source, target, problems):
    if not source.is_file():
        problems.append(f"{target.name}: its source {source} is missing")
        return
    shutil.copyfile(source, target)


def spares(source, netlist, target, problems):
    """A spare gate or flop is used once a pin of it is on a net other than its group's ties."""
    if not source.is_file() or not netlist.is_file():
        problems.append(f"{target.name}: {source if not source.is_file() else netlist} is missing")
        return
    text = netlist.read_text()
    lines = []
    for line in source.read_text().splitlines():
        if line.startswith("#"):
            lines.append(line + " use")
            continue
        name = line.split()[0]
        match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if match is None:
            problems.append(f"{target.name}: spare {name} is not in the netlist")
            continue
        group = "_".join(name.split("_")[:3]) + "_"
        nets = re.findall(r"\.\w+\(\s*([^()\s]*)\s*\)", match.group(1))
        if "_tie" in name:
            use = "tie"
        elif any(net and not net.startswith(group) for net in nets):
            use = "used"
        else:
            use = "free"
        lines.append(f"{line} {use}")
    target.write_text("\n".join(lines) + "\n")


def write(arguments):
    level = arguments.level
    results = Path(arguments.results)
    signoff_run = Path(arguments.signoff_run)
    out = Path(arguments.out) / level
    logs = Path(arguments.logs)
    modes = modes_of(level)
    views = names(level, modes)
    problems = []

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    database = results / "6_final.odb"
    try:
        verdict = signoff_inputs(signoff_run, database)
    except Failure as error:
        problems.append(str(error))
        verdict = "unknown"

    # Layout, netlist, parasitics and constraints
    copy(results / "6_final.gds", out / views["gds"], problems)
    copy(signoff_run / "layout/final.v", out / views["netlist"], problems)
    for corner in CORNERS:
        spef = sorted((signoff_run / "parasitics").glob(f"{corner}_*.spef"))
        if len(spef) != 1:
            problems.append(f"{views[f'spef_{corner}']}: {len(spef)} {corner} SPEF files in {signoff_run}/parasitics")
            continue
        copy(spef[0], out / views[f"spef_{corner}"], problems)
    for mode, sdc in modes.items():
        copy(sdc, out / views[f"sdc_{mode}"], problems)

    # Spare cells, as the flow placed and listed them, each marked used or free by the netlist
    spares(results / "spares.txt", out / views["netlist"], out / f"{level}_spares.txt", problems)

    # Abstract and timing models
    # The partition's come from the flow's own abstract step. The top's model is written from sign-off's netlist
    # and parasitics, one corner a session, because with several corners loaded every model takes the slow delays.
    if arguments.abstract:
        copy(results / f"{level}.lef", out / views["lef"], problems)
        for corner in CORNERS:
            copy(results / f"{level}_{corner}.lib", out / views[f"lib_{corner}"], problems)
    else:
        status, output = openroad("abstract.tcl", logs / f"{level}_abstract.log",
                                  {"ODB": str(database), "LEF": str(out / views["lef"])})
        if status:
            problems.append(f"{views['lef']}: write_abstract_lef failed, see {logs / f'{level}_abstract.log'}")
        for corner in CORNERS:
            lib = views[f"lib_{corner}"]
            log = logs / f"{level}_model_{corner}.log"
            status, output = openroad("timing_model.tcl", log, {
                "LEVEL": level, "LEFS": arguments.lefs, "LIBS": getattr(arguments, f"{corner}_libs"),
                "NETLIST": str(out / views["netlist"]), "SPEF": str(out / views[f"spef_{corner}"]),
                "SDC": str(modes["func"]), "WORK": str(logs), "LIB": str(out / lib)})
            if status:
                problems.append(f"{lib}: write_timing_model failed ({'; '.join(failures(output)) or 'see ' + str(log)})")

    # Approved cells and IR maps
    # Each tool runs beside the file it names, so that its report names the file alone.
    audit, statuses = "", []
    for name, folder in ((views["netlist"], out), ("6_final.def", results)):
        log = logs / f"{level}_audit_{Path(name).suffix[1:]}.log"
        status, output = run(shlex.split(arguments.audit) + [name], log, cwd=folder)
        audit += output
        statuses.append(status)
    (out / views["audit"]).write_text(audit)
    if any(statuses):
        problems.append(f"{views['audit']}: the approved-cell audit failed")
    status, output = run([sys.executable, str(ROOT / "scripts/ir_map.py"), "map", "--ir",
                          str((signoff_run / "ir").resolve()), "--png", views["ir_map"]], logs / f"{level}_ir.log",
                         cwd=out)
    (out / views["ir_report"]).write_text(output)
    if status:
        problems.append(f"{views['ir_map']}: no IR map ({'; '.join(failures(output))})")

    header = [f"level {level}", f"database {shown(database)}", f"sign-off run {shown(signoff_run)}, verdict {verdict}"]
    return problems + check(level, out, modes, arguments, header, logs, out / "MANIFEST")


# READ-BACK

def netlist_ports(path, level):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(level)}\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Failure(f"no module {level}")
    ports = set()
    for statement in module.group(1).split(";"):
        port = PORT.match(statement)
        if not port:
            continue
        for name in port.group(4).split(","):
            name = name.strip()
            if port.group(2) is None:
                ports.add(name)
            else:
                low, high = sorted((int(port.group(2)), int(port.group(3))))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    if not ports:
        raise Failure(f"module {level} has no ports")
    return ports


def compare_pins(found, ports):
    """Pins of a model against the netlist's ports; bus names and supplies may stand beside the bits."""
    buses = {port.split("[")[0] for port in ports if "[" in port}
    missing = sorted(ports - found)
    extra = sorted(found - ports - buses - {"VDD", "VSS"})
    if missing or extra:
        return f"pins differ from the netlist's ports: missing {missing[:4]}, extra {extra[:4]}"
    return ""


def clock_tree_delays(path):
    """The first max_clock_tree_path delay of each clock pin of a Liberty model."""
    delays = {}
    for chunk in re.split(r"\bpin\s*\(", path.read_text(errors="replace"))[1:]:
        name = chunk.split(")")[0].strip('"')
        if re.search(r"\bclock\s*:\s*true\s*;", chunk):
            found = re.search(r"max_clock_tree_path\s*;.*?values\s*\(\s*\"\s*([-\d.eE]+)", chunk, re.S)
            if found:
                delays[name] = float(found.group(1))
    return delays


def read_gds(path, level):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return f"KLayout cannot read it: {str(error).splitlines()[0]}", None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return f"top cells {tops}, not {level}", None
    top = layout.top_cell()
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    if not shapes:
        return f"top cell {level} holds no shapes", None
    box = top.dbbox()
    return "", f"top cell {level}, {shapes} shapes, {box.width():.3f} x {box.height():.3f} um"


def check(level, folder, modes, arguments, header, logs, manifest):
    views = names(level, modes)
    results = {}
    problems = []

    def note(kind, reader, outcome):
        results[kind] = (reader, outcome)
        if outcome.startswith("FAIL"):
            problems.append(f"{views[kind]}: {outcome[len('FAIL: '):]}")

    present = {}
    for kind, name in views.items():
        path = folder / name
        if not path.is_file():
            note(kind, "-", "FAIL: missing")
        elif path.stat().st_size == 0:
            note(kind, "-", "FAIL: empty")
        else:
            present[kind] = path

    ports = None
    if "netlist" in present:
        try:
            ports = netlist_ports(present["netlist"], level)
        except Failure as error:
            note("netlist", "python: module ports", f"FAIL: {error}")

    # GDS
    if "gds" in present:
        problem, summary = read_gds(present["gds"], level)
        note("gds", "klayout: Layout.read", f"FAIL: {problem}" if problem else f"pass: {summary}")

    # LEF and Liberty
    if "lef" in present:
        status, output = openroad("read_back.tcl", logs / f"{level}_read_lef.log",
                                  {"LEVEL": level, "TECH_LEF": arguments.tech_lef, "LEF": str(present["lef"])})
        pins = set(re.findall(r"^PIN (\S+)$", output, re.M))
        size = re.search(r"^SIZE (\S+) (\S+)$", output, re.M)
        problem = "; ".join(failures(output)) or ("" if size and not status else f"openroad ended with status {status}")
        if not problem and ports:
            problem = compare_pins(pins, ports)
        note("lef", "openroad: read_lef", f"FAIL: {problem}" if problem else
             f"pass: {size.group(1)} x {size.group(2)} um, {len(pins)} signal pins")
        gds = results.get("gds", ("", ""))[1]
        if size and gds.startswith("pass") and f"{size.group(1)} x {size.group(2)} um" not in gds:
            note("lef", "openroad: read_lef", f"FAIL: size {size.group(1)} x {size.group(2)} um differs from the GDS")
    for corner in CORNERS:
        kind = f"lib_{corner}"
        if kind not in present:
            continue
        status, output = openroad("read_back.tcl", logs / f"{level}_read_lib_{corner}.log",
                                  {"LEVEL": level, "LIB": str(present[kind])})
        pins = set(re.findall(r"^PIN (\S+)$", output, re.M))
        area = re.search(r"^AREA (\S+)$", output, re.M)
        problem = "; ".join(failures(output)) or ("" if area and not status else f"openroad ended with status {status}")
        if not problem and ports:
            problem = compare_pins(pins, ports)
        note(kind, "openroad: read_liberty", f"FAIL: {problem}" if problem else
             f"pass: cell {level}, {len(pins)} pins, area {area.group(1)} um2")

    # A model written with several corners loaded gives every corner the slow delays.
    models = {corner: clock_tree_delays(present[f"lib_{corner}"]) for corner in CORNERS if f"lib_{corner}" in present}
    if len(models) == len(CORNERS):
        for clock in models["slow"]:
            delays = [models[corner].get(clock) for corner in CORNERS]
            if None in delays or not delays[0] > delays[1] > delays[2]:
                note("lib_fast", "openroad: read_liberty",
                     f"FAIL: {clock} insertion delay slow, typ, fast {delays} does not fall from slow to fast")

    # Netlist, parasitics and constraints
    # Each corner's SPEF with the functional SDC, and every other mode's SDC at the slow corner.
    sessions = [(corner, "func") for corner in CORNERS] + [("slow", mode) for mode in modes if mode != "func"]
    for corner, mode in sessions:
        spef, sdc = f"spef_{corner}", f"sdc_{mode}"
        if "netlist" not in present or spef not in present or sdc not in present:
            continue
        status, output = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "read_timing.tcl")],
                             logs / f"{level}_read_timing_{corner}_{mode}.log",
                             {"LEVEL": level, "LIBS": getattr(arguments, f"{corner}_libs"),
                              "NETLIST": str(present["netlist"]), "SPEF": str(present[spef]),
                              "SDC": str(present[sdc])})
        slack = re.search(r"^SLACK (\S+) (\S+)$", output, re.M)
        problem = "; ".join(failures(output)) or ("" if slack and not status else f"sta ended with status {status}")
        if problem:
            blamed = next((kind for kind in (spef, sdc) if views[kind] in problem), "netlist")
            note(blamed, "sta", f"FAIL: {problem} ({mode} at {corner})")
            continue
        summary = f"pass: {mode} at {corner}, setup {slack.group(1)} ns, hold {slack.group(2)} ns"
        if "netlist" not in results:
            note("netlist", "sta: read_verilog, link_design", f"pass: {len(ports or ())} ports, links")
        if spef not in results:
            note(spef, "sta: read_spef, report_checks", summary)
        if sdc not in results:
            note(sdc, "sta: read_sdc, report_checks", summary)

    # Reports written here
    if "audit" in present:
        text = present["audit"].read_text()
        passed = [line for line in text.splitlines() if line.startswith("pass ")]
        note("audit", "approved_cells.py audit",
             "pass: " + "; ".join(line.split(":")[1].strip() for line in passed)
             if len(passed) == 2 and "FAIL" not in text else "FAIL: the audit does not pass both netlist and DEF")
    if "ir_report" in present:
        drops = re.findall(r"^(\w+): worst drop (\S+ mV, \S+%)", present["ir_report"].read_text(), re.M)
        note("ir_report", "ir_map.py map",
             "pass: " + ", ".join(f"{net} {drop}" for net, drop in drops) if len(drops) >= 2
             else "FAIL: no worst drop for VDD and VSS")
    if "ir_map" in present:
        header_bytes = present["ir_map"].read_bytes()[:24]
        good = header_bytes.startswith(b"\x89PNG\r\n\x1a\n") and header_bytes[12:16] == b"IHDR"
        note("ir_map", "python: PNG header", "pass: PNG" if good else "FAIL: not a PNG")

    # Machine paths
    # A view names its files relative to the views folder or by name alone, so that two runs of one commit write the
    # same bytes. The SDC's helper lies where the sign-off tool is installed, which is the same on every machine.
    folders = machine_folders() + [str(folder.resolve()).rstrip("/") + "/"]
    for kind, path in present.items():
        if kind in ("gds", "ir_map"):
            continue
        found = machine_path(path.read_bytes(), folders)
        if found:
            note(kind, "python: no machine paths", f"FAIL: {found}")

    for kind in views:
        if kind not in results:
            note(kind, "-", "FAIL: not read back, since a view it needs failed")

    # MANIFEST
    lines = [f"# {line}" for line in header] + ["# file  bytes  sha256  read back by  result"]
    for kind, name in views.items():
        path = folder / name
        size = path.stat().st_size if path.is_file() else 0
        digest = sha256(path) if path.is_file() else "-"
        reader, outcome = results[kind]
        lines.append(f"{name}  {size}  {digest}  {reader}  {outcome}")
    found = machine_path("\n".join(lines).encode(), folders) if manifest.parent == folder else ""
    if found:
        problems.append(f"{manifest.name}: {found}")
    manifest.parent.mkdir(parents=True, exist_ok=True)
    manifest.write_text("\n".join(lines) + "\n")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of a level, each read back by a tool that uses it.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("--level", required=True)
        command.add_argument("--tech-lef", required=True)
        for corner in CORNERS:
            command.add_argument(f"--{corner}-libs", required=True, help="cell and macro Liberty files")
    writing = commands.choices["write"]
    writing.add_argument("--results", required=True, help="the flow's results folder of the level")
    writing.add_argument("--signoff-run", required=True, help="the sign-off run folder of that database")
    writing.add_argument("--out", required=True)
    writing.add_argument("--lefs", required=True, help="technology, cell and macro LEF files")
    writing.add_argument("--audit", required=True, help="the approved-cell audit command")
    writing.add_argument("--abstract", action="store_true", help="copy the flow's own abstract and models")
    writing.add_argument("--logs", required=True, help="folder for the tools' logs, outside the views")
    checking = commands.choices["check"]
    checking.add_argument("--folder", required=True)
    checking.add_argument("--modes", nargs="+", default=["func", "shift"])
    checking.add_argument("--logs", required=True, help="folder for the tools' logs and the manifest")
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            problems = write(arguments)
            manifest = Path(arguments.out) / arguments.level / "MANIFEST"
        else:
            folder, logs = Path(arguments.folder), Path(arguments.logs)
            manifest = logs / "MANIFEST"
            problems = check(arguments.level, folder, {mode: None for mode in arguments.modes}, arguments,
                             [f"level {arguments.level}", f"views {shown(folder)}"], logs, manifest)
    except (Failure, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    print(manifest.read_text(), end="")
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"{arguments.level}: {'FAIL' if problems else 'pass'}, manifest {manifest}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
