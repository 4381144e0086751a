import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
import units

if len(sys.argv) != 4:
    units.fail("usage: write_def.py DATABASE DEF UNIT_MAP")
database, def_path, map_path = sys.argv[1:4]
block = units.read_block(database)
cells = units.assign_units(block)
if not odb.write_def(block, def_path):
    units.fail(f"could not write {def_path}")

# standard cells only, so taps, fill and macros keep their own colors
with open(map_path, "w") as handle:
    for cell in cells:
        if cell["class"] not in ("macro", "tap"):
            handle.write(f"{cell['name']} {cell['unit']}\n")
