#!/usr/bin/env python3

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as kdb

SUPPLY_V = 1.2
LIMIT_PCT = 3.0
COLUMNS = ("Instance", "X location", "Y location", "Voltage")
MAP_WIDTH = 800
BIN_PIXELS = 4
MARGIN = 10
TEXT_HEIGHT = 14
BAR_HEIGHT = 12
BACKGROUND = (255, 255, 255)
EMPTY = (200, 200, 200)
INK = (0, 0, 0)
SCALE = ((0, 0, 130), (0, 110, 255), (0, 210, 200), (60, 200, 0), (250, 220, 0), (230, 0, 0))


class Failure(Exception):
    pass


# VOLTAGE FILES

def read_drops(path, supply):
    """The drop at every pin of the net, as (x, y, volts); a ground net's drop is its rise above 0 V."""
    net = path.name[:-len(".voltage.csv")]
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)}")
        points = []
        for line, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise Failure(f"{path}:{line}: cannot read {row}")
    if not points:
        raise Failure(f"{path}: no voltages")
    if any(not math.isfinite(value) for point in points for value in point):
        raise Failure(f"{path}: a voltage or location is not a number")
    mean = sum(volts for _, _, volts in points) / len(points)
    ground = mean < supply / 2
    drops = [(x, y, volts if ground else supply - volts) for x, y, volts in points]
    return net, drops


def voltage_files(folder):
    files = sorted(Path(folder).glob("*.voltage.csv"))
    if not files:
        raise Failure(f"{folder}: no *.voltage.csv")
    return files


def worst(drops):
    return max(drops, key=lambda point: point[2])


# PICTURE

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(self, left, top, width, height, color):
        for y in range(max(top, 0), min(top + height, self.height)):
            start = 3 * (y * self.width + max(left, 0))
            end = 3 * (y * self.width + min(left + width, self.width))
            self.pixels[start:end] = bytes(color) * ((end - start) // 3)

    def text(self, left, top, words, align="left"):
        """Writes words in KLayout's own font, rasterized to TEXT_HEIGHT pixels."""
        font = kdb.TextGenerator.default_generator()
        glyphs = font.text(words, font.dbu(), 1.0)
        box = glyphs.bbox()
        step = max(1, font.height() // TEXT_HEIGHT)
        columns = box.width() // step + 1
        rows = box.height() // step + 1
        if align == "right":
            left -= columns
        coverage = glyphs.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(step, step), columns, rows)
        for row, areas in enumerate(coverage):
            for column, area in enumerate(areas):
                if area > 0.4 * step * step:
                    self.fill(left + column, top + rows - 1 - row, 1, 1, INK)

    def png(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def color(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    index = min(int(position), len(SCALE) - 2)
    part = position - index
    return tuple(round(low + (high - low) * part) for low, high in zip(SCALE[index], SCALE[index + 1]))


def draw(nets, supply, path):
    """One panel a net, each on its own scale from 0 to its worst drop; grey where no pin lies."""
    xs = [x for _, drops in nets for x, _, _ in drops]
    ys = [y for _, drops in nets for _, y, _ in drops]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    columns = MAP_WIDTH // BIN_PIXELS
    size = max(right - left, 1e-3) / columns
    rows = max(1, math.ceil((top - bottom) / size))
    map_height = rows * BIN_PIXELS
    panel = TEXT_HEIGHT + 2 * MARGIN + map_height + BAR_HEIGHT + TEXT_HEIGHT + MARGIN
    canvas = Canvas(MAP_WIDTH + 2 * MARGIN, len(nets) * panel + MARGIN)

    for number, (net, drops) in enumerate(nets):
        origin = number * panel + MARGIN
        peak = worst(drops)[2]
        # The font has capitals only, so drops are written in volts, not millivolts.
        canvas.text(MARGIN, origin, f"{net}  worst drop {peak:.5f} V, {100 * peak / supply:.3f} % of {supply:g} V")

        # Map
        # Each bin shows the worst pin in it.
        bins = {}
        for x, y, drop in drops:
            column = min(int((x - left) / size), columns - 1)
            row = min(int((top - y) / size), rows - 1)
            bins[column, row] = max(bins.get((column, row), 0.0), drop)
        map_top = origin + TEXT_HEIGHT + MARGIN
        canvas.fill(MARGIN, map_top, MAP_WIDTH, map_height, EMPTY)
        for (column, row), drop in bins.items():
            canvas.fill(MARGIN + column * BIN_PIXELS, map_top + row * BIN_PIXELS, BIN_PIXELS, BIN_PIXELS,
                        color(drop / peak if peak > 0 else 0.0))

        # Scale
        bar_top = map_top + map_height + MARGIN
        for column in range(MAP_WIDTH):
            canvas.fill(MARGIN + column, bar_top, 1, BAR_HEIGHT, color(column / (MAP_WIDTH - 1)))
        canvas.text(MARGIN, bar_top + BAR_HEIGHT + 2, "0 V")
        canvas.text(MARGIN + MAP_WIDTH, bar_top + BAR_HEIGHT + 2, f"{peak:.5f} V", align="right")
    path.parent.mkdir(parents=True, exist_ok=True)
    canvas.png(path)


# COMMANDS

def map_command(arguments):
    folder = arguments.ir or f"build/signoff/{arguments.level}/ir"
    nets = [read_drops(path, arguments.supply) for path in voltage_files(folder)]
    for net, drops in nets:
        x, y, drop = worst(drops)
        print(f"{net}: worst drop {1e3 * drop:.2f} mV, {100 * drop / arguments.supply:.3f}% of "
              f"{arguments.supply:g} V, at ({x:g}, {y:g}) um; {len(drops)} pins")
    png = Path(arguments.png or f"build/ir_map/{arguments.level}.png")
    draw(nets, arguments.supply, png)
    print(f"map: {png}")
    return 0


def sum_command(arguments):
    levels = {}
    for name, folder in (("top", arguments.top), ("partition", arguments.partition)):
        levels[name] = {}
        for path in voltage_files(folder):
            net, drops = read_drops(path, arguments.supply)
            levels[name][net] = 100 * worst(drops)[2] / arguments.supply
    rails = sorted(set(levels["top"]) | set(levels["partition"]))
    failed = False
    print(f"{'rail':6} {'top %':>8} {'partition %':>12} {'sum %':>8} {'limit %':>8}")
    for rail in rails:
        if rail not in levels["top"] or rail not in levels["partition"]:
            print(f"FAIL: {rail} is analysed at one level only")
            failed = True
            continue
        top, partition = levels["top"][rail], levels["partition"][rail]
        total = top + partition
        print(f"{rail:6} {top:8.3f} {partition:12.3f} {total:8.3f} {arguments.limit:8.1f}")
        if total > arguments.limit:
            print(f"FAIL: {rail} drops {total:.3f}% across both levels")
            failed = True
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="IR maps and the drop across levels, from static voltage files.")
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="nominal supply in volts")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("map", help="draw each supply net of a level and print its worst drop")
    drawing.add_argument("--level", default="cor_top")
    drawing.add_argument("--ir", help="folder of NET.voltage.csv; default build/signoff/LEVEL/ir")
    drawing.add_argument("--png", help="default build/ir_map/LEVEL.png")
    adding = commands.add_parser("sum", help="add the top's and the partition's worst drops per rail")
    adding.add_argument("--top", default="build/signoff/cor_top/ir")
    adding.add_argument("--partition", default="build/signoff/cor_chan/ir")
    adding.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the supply")
    arguments = parser.parse_args()
    try:
        return map_command(arguments) if arguments.command == "map" else sum_command(arguments)
    except (Failure, OSError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
