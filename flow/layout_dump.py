# ----------------------------------------------------------------------------
# layout_dump.py : instance boxes of a database, one line each
# ----------------------------------------------------------------------------

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die - {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        out.write(f"blockage - {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
    for inst in block.getInsts():
        # fill and tap cells would hide the logic
        if inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = inst.getBBox()
        kind = "macro" if inst.getMaster().isBlock() else "cell"
        out.write(f"{kind} {inst.getName()} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
