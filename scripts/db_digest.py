# ----------------------------------------------------------------------------
# db_digest.py : digests of a database's cells, places and connections
# ----------------------------------------------------------------------------

import hashlib
import sys

import odb

# Two runs of one stage are compared by these digests rather than by the
# file's bytes, which also hold the paths of the sources. Wires are compared
# by each net's length alone.
if len(sys.argv) < 2:
    print("db_digest: usage: db_digest.py DB [DB ...]")
    sys.exit(1)

for path in sys.argv[1:]:
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None:
        print(f"db_digest: {path} holds no design")
        sys.exit(1)
    block = chip.getBlock()

    cells = hashlib.sha1()
    for name, master, x, y, orient in sorted((inst.getName(), inst.getMaster().getName(), *inst.getLocation(),
                                               inst.getOrient()) for inst in block.getInsts()):
        cells.update(f"{name} {master} {x} {y} {orient}\n".encode())

    nets = hashlib.sha1()
    wires = hashlib.sha1()
    for net in sorted(block.getNets(), key=lambda item: item.getName()):
        pins = sorted(f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms())
        nets.update(f"{net.getName()} {' '.join(pins)}\n".encode())
        wire = net.getWire()
        if wire is not None:
            wires.update(f"{net.getName()} {wire.getLength()}\n".encode())

    print(f"db_digest: {path} {len(block.getInsts())} cells, cells {cells.hexdigest()[:16]}, "
          f"nets {nets.hexdigest()[:16]}, wire lengths {wires.hexdigest()[:16]}")
