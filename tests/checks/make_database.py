# ---------------------------------------------------------------------------
# make_database.py : small placed database for the check tests
# ---------------------------------------------------------------------------
# Run in OpenROAD's Python: make_database.py OUT.odb BLOCK CORE_WIDTH CORE_HEIGHT SPEC.json, where
# the spec lists [master, width_um, height_um, LEF class, count].
import json
import os
import sys

import odb

out, name, core_width, core_height, spec = sys.argv[1:6]
dbu = 1000

# The units come from a small LEF, since the technology has no setter for them
units = out + ".units.lef"
with open(units, "w") as lef:
    lef.write(f"VERSION 5.8 ;\nUNITS\n  DATABASE MICRONS {dbu} ;\nEND UNITS\nEND LIBRARY\n")
database = odb.dbDatabase.create()
odb.read_lef(database, units)
os.remove(units)
tech = database.getTech()
library = odb.dbLib.create(database, "cells", tech, ",")
chip = odb.dbChip.create(database, tech)
block = odb.dbBlock.create(chip, name)
core = odb.Rect(0, 0, int(float(core_width) * dbu), int(float(core_height) * dbu))
block.setDieArea(core)
block.setCoreArea(core)

for master_name, width, height, kind, count in json.load(open(spec)):
    master = odb.dbMaster.create(library, master_name)
    master.setWidth(int(width * dbu))
    master.setHeight(int(height * dbu))
    master.setType(kind)
    master.setFrozen()
    for index in range(count):
        inst = odb.dbInst.create(block, master, f"{master_name}_{index}")
        inst.setLocation(0, 0)
        inst.setPlacementStatus("PLACED")

odb.write_db(database, out)


# ===========================================================================
# Moved copy
# ===========================================================================
# Optional arguments INSTANCE DX DY (um) move that one instance and write the database again, for
# the tests that need a copy with one changed placement
def move_instance(block, name, dx_um, dy_um):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"no instance {name} in {block.getName()}")
    x, y = inst.getLocation()
    inst.setLocation(x + int(round(dx_um * dbu)), y + int(round(dy_um * dbu)))


if len(sys.argv) == 9:
    move_instance(block, sys.argv[6], float(sys.argv[7]), float(sys.argv[8]))
    odb.write_db(database, out)
