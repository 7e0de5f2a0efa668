#!/usr/bin/env python3

import sys

import klayout.db as kdb

ACTIV = (1, 0)
STRAY = (255, 0)  # not a layer of the kit
STEP = 480  # one site

source, top_name, target = sys.argv[1:4]
layout = kdb.Layout()
layout.read(source)
top = layout.cell(top_name)
activ = layout.layer(*ACTIV)

# Lowest-left logic cell
cells = [inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_") and "fill" not in inst.cell.name
         and not layout.begin_shapes(inst.cell, activ).at_end()]
inst = min(cells, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
print(f"moved {inst.cell.name} at {inst.trans.disp.to_dtype(layout.dbu)} um by {STEP * layout.dbu} um in x")
inst.transform(kdb.Trans(STEP, 0))

# A stray box over the moved cell
top.shapes(layout.layer(*STRAY)).insert(inst.bbox())
layout.write(target)
