#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np

CORNERS = ("slow", "typ", "fast")
WIRE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
LENGTH_BINS = (0.0, 10.0, 30.0, 100.0, 300.0, 1000.0, float("inf"))  # um
PER_STRATUM = 16
SEED = 7
MIN_LAYER_LENGTH = 500.0  # um in the sample, else the layer keeps its fallback value
MIN_CUTS = 50
MIN_NETS = 100  # in each of the fitted and held-out samples of a level

# Values of the platform's own file, for the comparison (kohm/um, pF/um, kohm per via)
STOCK = {
    "Metal1": (8.54576e-03, 1e-10), "Metal2": (2.53519e-03, 1.69121e-04), "Metal3": (1.54329e-03, 1.82832e-04),
    "Metal4": (6.31424e-04, 1.66454e-04), "Metal5": (6.84051e-04, 8.57431e-05),
    "TopMetal1": (0.0, 0.0), "Via1": 2.0e-3, "Via2": 2.0e-3, "Via3": 2.0e-3, "Via4": 2.0e-3, "TopVia1": 0.4e-3,
    "TopVia2": 0.22e-3,
}

# Signal routing uses no Metal1 or TopMetal1 wire and few top vias, so these take the LEF's figures: sheet
# resistance and area and edge capacitance at minimum width (no coupling), and the cut resistances that sign-off
# also uses. The platform leaves TopMetal1 at zero.
FALLBACK = dict(STOCK, Metal1=(0.135e-3 / 0.16, 3.49e-5 * 0.16 + 2 * 3.16e-5),
                TopMetal1=(0.021e-3 / 1.64, 5.64e-6 * 1.64 + 2 * 5.08e-5),
                Via1=20e-3, Via2=20e-3, Via3=20e-3, Via4=20e-3, TopVia1=4.0e-3, TopVia2=2.2e-3)


class ParseError(Exception):
    pass


def fail(message):
    print(f"rc_fit: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# TECHNOLOGY LEF

def read_lef_vias(path):
    """Cut layer and number of cuts of every fixed via."""
    vias = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                name, layer = words[1], None
                vias[name] = [None, 0]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer in CUT_LAYERS:
                vias[name][0] = layer
                vias[name][1] += 1
    return {via: (cut, count) for via, (cut, count) in vias.items() if cut}


# DEF

def def_tokens(first_line, last_line, lines):
    for number in range(first_line, last_line):
        for token in lines[number].replace(";", " ; ").split():
            yield token, number + 1


def read_def(path, lef_vias):
    """Routed length per layer (um) and via count per cut layer of every net, with its USE."""
    with open(path) as handle:
        lines = handle.readlines()
    units = None
    vias = dict(lef_vias)
    start = end = None
    number = 0
    while number < len(lines):
        words = lines[number].split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["VIAS"]:
            number += 1
            while not lines[number].startswith("END VIAS"):
                match = re.match(r"\s*- (\S+) .*\+ LAYERS \S+ (\S+) \S+.*?(\+ ROWCOL (\d+) (\d+))?\s*;", lines[number])
                if not match:
                    raise ParseError(f"{path}:{number + 1}: unparsed via definition: {lines[number].strip()}")
                cuts = int(match.group(4)) * int(match.group(5)) if match.group(3) else 1
                vias[match.group(1)] = (match.group(2), cuts)
                number += 1
        elif words[:1] == ["NETS"]:
            start = number + 1
        elif words[:2] == ["END", "NETS"]:
            end = number
            break
        number += 1
    if units is None or start is None or end is None:
        raise ParseError(f"{path}: no UNITS or NETS section")

    nets = {}
    tokens = def_tokens(start, end, lines)
    net = None
    for token, line in tokens:
        if token == "-" and net is None:
            name, line = next(tokens)
            net = {"name": plain(name), "use": "SIGNAL", "length": dict.fromkeys(WIRE_LAYERS, 0.0),
                   "vias": dict.fromkeys(CUT_LAYERS, 0.0), "routed": False}
            state = "pins"
            continue
        if net is None:
            raise ParseError(f"{path}:{line}: unparsed token '{token}' outside a net")
        if token == ";":
            nets[net["name"]] = net
            net = None
            continue
        if state == "pins":
            if token == "+":
                state = "option"
            continue
        if state == "option":
            if token == "USE":
                net["use"] = next(tokens)[0]
                state = "after"
            elif token in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                net["routed"] = True
                state = "route"
                layer, point = None, None
            elif token in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN"):
                next(tokens)
                state = "after"
            elif token in ("SHAPE", "MASK") and net["routed"]:
                next(tokens)
                state = "route"
            else:
                raise ParseError(f"{path}:{line}: unparsed net option '{token}' in net {net['name']}")
            continue
        if state == "after":
            if token != "+":
                raise ParseError(f"{path}:{line}: unparsed token '{token}' in net {net['name']}")
            state = "option"
            continue

        # ROUTING
        if token == "+":
            state = "option"
        elif token == "NEW":
            layer, point = None, None
        elif layer is None:
            if token not in net["length"]:
                raise ParseError(f"{path}:{line}: unknown routing layer '{token}' in net {net['name']}")
            layer = token
        elif token in ("(", "VIRTUAL"):
            if token == "VIRTUAL":
                next(tokens)
            coordinates = []
            for word, line in tokens:
                if word == ")":
                    break
                coordinates.append(word)
            if len(coordinates) not in (2, 3) or layer not in net["length"]:
                raise ParseError(f"{path}:{line}: unparsed point {coordinates} in net {net['name']}")
            x = point[0] if coordinates[0] == "*" else float(coordinates[0])
            y = point[1] if coordinates[1] == "*" else float(coordinates[1])
            if point is not None and token == "(":
                net["length"][layer] += (abs(x - point[0]) + abs(y - point[1])) / units
            point = (x, y)
        elif token == "RECT":
            for word, line in tokens:
                if word == ")":
                    break
        elif token in ("TAPER", "STYLE", "MASK", "TAPERRULE", "SHAPE"):
            if token != "TAPER":
                next(tokens)
        elif token in vias:
            cut, cuts = vias[token]
            net["vias"][cut] += 1.0 / cuts
            layer = "via"  # a wire that continues past a via is not read
        else:
            raise ParseError(f"{path}:{line}: unparsed routing token '{token}' in net {net['name']}")
    if net is not None:
        raise ParseError(f"{path}: net {net['name']} not closed before END NETS")
    return nets


# SPEF

def read_spef(path):
    """Total capacitance (pF, coupling included) and summed resistance (kohm) of every net."""
    scale = {"C": None, "R": None}
    prefix = {"F": 1e-3, "P": 1.0, "N": 1e3, "U": 1e6, "OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}
    names = {}
    nets = {}
    section = "header"
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            where = f"{path}:{number}"
            if section == "header":
                if head in ("*C_UNIT", "*R_UNIT"):
                    unit = words[2].upper()
                    if unit.endswith("F"):
                        unit = unit[:-1]
                    if unit not in prefix:
                        raise ParseError(f"{where}: unknown unit {words[2]}")
                    scale[head[1]] = float(words[1]) * prefix[unit]
                    continue
                if head in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                            "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"):
                    continue
                if head == "*NAME_MAP":
                    section = "names"
                    continue
                raise ParseError(f"{where}: unparsed header line: {line.strip()}")
            if section == "names" and re.fullmatch(r"\*\d+", head) and len(words) == 2:
                names[head] = plain(words[1])
                continue
            if head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
                continue
            if section == "ports" and net is None and len(words) >= 2 and words[1] in ("I", "O", "B"):
                continue
            if head == "*D_NET" and len(words) == 3 and net is None:
                net = {"name": names.get(words[1], plain(words[1])), "total": float(words[2]), "res": 0.0,
                       "coupled": 0.0}
                section = "conn"
                continue
            if net is None:
                raise ParseError(f"{where}: unparsed line: {line.strip()}")
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                if net["total"] < 0 or net["res"] < 0:
                    raise ParseError(f"{where}: negative total in net {net['name']}")
                nets[net["name"]] = net
                net = None
                continue
            try:
                if section == "*CONN" and head in ("*I", "*P"):
                    continue
                if section == "*CAP" and len(words) == 3:
                    float(words[2])
                    continue
                if section == "*CAP" and len(words) == 4:
                    net["coupled"] += float(words[3])
                    continue
                if section == "*RES" and len(words) == 4:
                    net["res"] += float(words[3])
                    continue
            except ValueError:
                pass
            raise ParseError(f"{where}: unparsed line in net {net['name']}: {line.strip()}")
    if net is not None:
        raise ParseError(f"{path}: net {net['name']} has no *END")
    if None in scale.values():
        raise ParseError(f"{path}: no *C_UNIT or *R_UNIT in the header")
    for net in nets.values():
        net["total"] *= scale["C"]
        net["coupled"] *= scale["C"]
        net["res"] *= scale["R"]
    return nets


# FIT

def nnls(matrix, target, iterations=500):
    """Lawson-Hanson non-negative least squares."""
    columns = matrix.shape[1]
    solution = np.zeros(columns)
    passive = np.zeros(columns, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max() <= 1e-12 * max(1.0, np.abs(gradient).max()):
            break
        candidate = np.where(~passive, gradient, -np.inf).argmax()
        passive[candidate] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = np.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def fit_columns(matrix, target, fixed):
    """Non-negative fit of the free columns; columns with a value in fixed keep it."""
    free = np.isnan(fixed)
    target = target - matrix[:, ~free] @ fixed[~free]
    # The fit minimises the absolute error, which is what a stage delay sees. Weighting by relative error
    # instead left the partition's nets above 1 mm 19% short.
    solution = fixed.copy()
    solution[free] = nnls(matrix[:, free], target)
    return solution


def residual_table(label, predicted, measured, lengths, unit):
    error = predicted - measured
    relative = error / measured
    rows = [f"{label}: {len(measured)} nets, mean {relative.mean():+.1%}, RMS {np.sqrt((relative ** 2).mean()):.1%},"
            f" worst {relative[np.abs(relative).argmax()]:+.1%} relative; mean {error.mean():+.4g}, RMS"
            f" {np.sqrt((error ** 2).mean()):.4g}, worst {error[np.abs(error).argmax()]:+.4g} {unit} absolute"]
    rows.append(f"    {'length um':>14} {'nets':>5} {'mean':>8} {'RMS':>7} {'worst':>8}")
    for low, high in zip(LENGTH_BINS[:-1], LENGTH_BINS[1:]):
        chosen = (lengths >= low) & (lengths < high)
        if not chosen.any():
            continue
        part = relative[chosen]
        rows.append(f"    {low:>6.0f}-{high:<7.0f} {chosen.sum():>5} {part.mean():>+8.1%} "
                    f"{np.sqrt((part ** 2).mean()):>7.1%} {part[np.abs(part).argmax()]:>+8.1%}")
    return rows


def sample(names, nets, random):
    """Two disjoint samples, stratified by length bin and dominant layer."""
    strata = {}
    for name in names:
        length = sum(nets[name]["length"].values())
        bin_index = np.searchsorted(LENGTH_BINS, length, side="right") - 1
        dominant = max(nets[name]["length"], key=nets[name]["length"].get)
        strata.setdefault((bin_index, dominant), []).append(name)
    fitted, held_out = [], []
    for key in sorted(strata):
        members = sorted(strata[key])
        random.shuffle(members)
        fitted += members[:PER_STRATUM]
        held_out += members[PER_STRATUM:2 * PER_STRATUM]
    return fitted, held_out


def design(levels, selection):
    length = np.array([[levels[level][0][net]["length"][layer] for layer in WIRE_LAYERS] for level, net in selection])
    vias = np.array([[levels[level][0][net]["vias"][cut] for cut in CUT_LAYERS] for level, net in selection])
    return length.reshape(-1, len(WIRE_LAYERS)), vias.reshape(-1, len(CUT_LAYERS))


def measured(levels, selection, corner, key):
    return np.array([levels[level][1][corner][net][key] for level, net in selection])


def fit(levels, selection, corner):
    """Layer C and R and cut R; layers and cuts too sparse in the sample keep their fallback values."""
    length, vias = design(levels, selection)
    sparse_layers = length.sum(axis=0) < MIN_LAYER_LENGTH
    sparse_cuts = vias.sum(axis=0) < MIN_CUTS
    fixed_c = np.where(sparse_layers, [FALLBACK[layer][1] for layer in WIRE_LAYERS], np.nan)
    capacitance = fit_columns(length, measured(levels, selection, corner, "total"), fixed_c)
    fixed_r = np.concatenate([np.where(sparse_layers, [FALLBACK[layer][0] for layer in WIRE_LAYERS], np.nan),
                              np.where(sparse_cuts, [FALLBACK[cut] for cut in CUT_LAYERS], np.nan)])
    resistance = fit_columns(np.hstack([length, vias]), measured(levels, selection, corner, "res"), fixed_r)
    return {"c": capacitance, "r": resistance[:len(WIRE_LAYERS)], "via": resistance[len(WIRE_LAYERS):],
            "fitted_layers": ~sparse_layers, "fitted_cuts": ~sparse_cuts}


def residuals(levels, selection, corner, values):
    length, vias = design(levels, selection)
    capacitance = measured(levels, selection, corner, "total")
    resistance = measured(levels, selection, corner, "res")
    return (length @ values["c"], capacitance, length @ values["r"] + vias @ values["via"], resistance,
            length.sum(axis=1))


def relative_rms(predicted, measured_values):
    relative = predicted / measured_values - 1
    return relative.mean(), np.sqrt((relative ** 2).mean())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("DESIGN", "DEF", "SLOW_SPEF", "TYP_SPEF", "FAST_SPEF"))
    parser.add_argument("--tcl", help="layer parasitics file to write")
    parser.add_argument("--command", default="make rc-fit", help="command named in the generated header")
    arguments = parser.parse_args()

    try:
        lef_vias = read_lef_vias(arguments.lef)
        levels = {}
        for name, def_path, *spef_paths in arguments.level:
            routes = read_def(def_path, lef_vias)
            extraction = {corner: read_spef(path) for corner, path in zip(CORNERS, spef_paths)}
            levels[name] = (routes, extraction)
    except (OSError, ParseError) as error:
        fail(str(error))

    # SAMPLE
    # Clock nets carry a non-default rule and supplies are not wires of this model, so only signal nets are
    # fitted. Coupling capacitance stays in each net's total, as sign-off's timing grounds it.
    random = np.random.default_rng(SEED)
    samples = {}
    usage = {}
    for name, (routes, extraction) in levels.items():
        for corner, spef in extraction.items():
            missing = sorted(net for net, route in routes.items() if route["routed"] and net not in spef)
            extra = sorted(set(spef) - set(routes))
            if missing or extra:
                fail(f"{name} {corner}: {len(missing)} routed nets missing from the SPEF (first: {missing[:3]}),"
                     f" {len(extra)} SPEF nets missing from the DEF (first: {extra[:3]})")
        usage[name] = {use: np.array([sum(route["length"][layer] for route in routes.values() if route["use"] == use)
                                      for layer in WIRE_LAYERS]) for use in ("SIGNAL", "CLOCK")}
        candidates = [net for net, route in routes.items()
                      if route["use"] == "SIGNAL" and route["routed"] and sum(route["length"].values()) > 0
                      and extraction["typ"][net]["total"] > 0 and extraction["typ"][net]["res"] > 0]
        fitted, held_out = sample(candidates, routes, random)
        if min(len(fitted), len(held_out)) < MIN_NETS:
            fail(f"{name}: {len(fitted)} fitted and {len(held_out)} held-out nets, fewer than {MIN_NETS}")
        clocks = [(name, net) for net, route in routes.items()
                  if route["use"] == "CLOCK" and sum(route["length"].values()) > 0]
        samples[name] = {"fitted": [(name, net) for net in fitted], "held out": [(name, net) for net in held_out],
                         "clock": clocks}
        coupled = [extraction["typ"][net]["coupled"] / extraction["typ"][net]["total"] for net in candidates]
        print(f"{name}: {len(routes)} nets, {len(candidates)} routed signal nets, {len(fitted)} fitted,"
              f" {len(held_out)} held out, {len(clocks)} clock nets; coupling is {np.mean(coupled):.0%} of a"
              f" signal net's total capacitance on average")

    # ONE FIT OR ONE PER LEVEL
    # The joint fit serves both levels unless, on some level's held-out nets at typical, it moves the mean
    # capacitance error by more than 3 points or the RMS by more than 2 points against that level's own fit.
    everything = [row for name in levels for row in samples[name]["fitted"]]
    joint = fit(levels, everything, "typ")
    shared = True
    for name in levels:
        own = fit(levels, samples[name]["fitted"], "typ")
        held = samples[name]["held out"]
        joint_mean, joint_rms = relative_rms(*residuals(levels, held, "typ", joint)[:2])
        own_mean, own_rms = relative_rms(*residuals(levels, held, "typ", own)[:2])
        print(f"{name} held out at typ: joint fit C mean {joint_mean:+.1%} RMS {joint_rms:.1%}, own fit C mean"
              f" {own_mean:+.1%} RMS {own_rms:.1%}")
        if abs(joint_mean) > abs(own_mean) + 0.03 or joint_rms > own_rms + 0.02:
            shared = False
    groups = {"all": list(levels)} if shared or len(levels) == 1 else {name: [name] for name in levels}
    print("one fit serves every level" if len(groups) == 1 else "each level gets its own fit")

    # FIT BY CORNER
    values = {}
    for group, members in groups.items():
        for corner in CORNERS:
            selection = [row for name in members for row in samples[name]["fitted"]]
            result = fit(levels, selection, corner)
            values[group, corner] = result
            length, vias = design(levels, selection)
            print(f"\n{group.upper()} {corner.upper()}")
            print(f"{'layer':>10} {'sample um':>10} {'C pF/um':>11} {'stock':>11} {'R kohm/um':>11} {'stock':>11}")
            for index, layer in enumerate(WIRE_LAYERS):
                note = "" if result["fitted_layers"][index] else "  (not fitted)"
                print(f"{layer:>10} {length[:, index].sum():>10.0f} {result['c'][index]:>11.4e}"
                      f" {STOCK[layer][1]:>11.4e} {result['r'][index]:>11.4e} {STOCK[layer][0]:>11.4e}{note}")
            for index, cut in enumerate(CUT_LAYERS):
                note = "" if result["fitted_cuts"][index] else "  (not fitted)"
                print(f"{cut:>10} {vias[:, index].sum():>10.0f} {'':>11} {'':>11} {result['via'][index]:>11.4e}"
                      f" {STOCK[cut]:>11.4e}{note}")
            for name in members:
                for label in ("fitted", "held out", "clock"):
                    c_predicted, c_measured, r_predicted, r_measured, lengths = residuals(
                        levels, samples[name][label], corner, result)
                    for row in residual_table(f"C {name} {label}", c_predicted, c_measured, lengths, "pF"):
                        print(row)
                    for row in residual_table(f"R {name} {label}", r_predicted, r_measured, lengths, "kohm"):
                        print(row)

    if not arguments.tcl:
        return

    # LAYER PARASITICS FILE
    lines = [f"# Generated by {arguments.command} (scripts/rc_fit.py) from sign-off's extraction; do not edit.", ""]
    for order, (group, members) in enumerate(groups.items()):
        indent = ""
        if group != "all":
            lines.append(f'{"if" if order == 0 else "} elseif"} {{$::env(DESIGN_NAME) eq "{group}"}} {{')
            indent = "  "
        weights = {use: sum(usage[name][use] for name in members) for use in ("SIGNAL", "CLOCK")}
        for corner in ("slow", "fast", "typ"):
            result = values[group, corner]
            inner = indent
            lines.append(f"{indent}# {corner.upper()}")
            lines.append(f'{indent}if {{"{corner}" in $::env(CORNERS)}} {{')
            inner = indent + "  "
            for index, layer in enumerate(WIRE_LAYERS):
                lines.append(f"{inner}set_layer_rc -corner {corner} -layer {layer} -resistance {result['r'][index]:.5e}"
                             f" -capacitance {max(result['c'][index], 1e-10):.5e}")
            for index, cut in enumerate(CUT_LAYERS):
                lines.append(f"{inner}set_layer_rc -corner {corner} -via {cut} -resistance {result['via'][index]:.5e}")
            for use, option in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
                share = weights[use] / weights[use].sum()
                lines.append(f"{inner}set_wire_rc -corner {corner} {option} -resistance {share @ result['r']:.5e}"
                             f" -capacitance {share @ result['c']:.5e}")
            lines.append(f"{indent}}}")
            if corner != "typ":
                lines.append("")
    if len(groups) > 1:
        lines.append("} else {")
        lines.append('  error "no layer parasitics fitted for $::env(DESIGN_NAME)"')
        lines.append("}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"\nwrote {arguments.tcl}")


if __name__ == "__main__":
    main()
