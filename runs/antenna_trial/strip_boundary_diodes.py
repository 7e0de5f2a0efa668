# Copy of a routed top without the diodes beside its gates on nets across the partitions' edges (boundary_antenna_*).
# Run: ODB=6_final.odb OUT=stripped.odb openroad -no_init -no_splash -threads 1 -python -exit strip_boundary_diodes.py
import os

import odb
from openroad import Design, Tech

# The design holds no reference to its technology, which must outlive it.
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])
block = design.getBlock()

removed = 0
for inst in list(block.getInsts()):
    if inst.getName().startswith("boundary_antenna_"):
        odb.dbInst_destroy(inst)
        removed += 1
print(f"removed {removed} boundary diodes")
design.writeDb(os.environ["OUT"])
