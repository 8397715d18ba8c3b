# ============================================================================
# swap_to_slvt.py : copy of a database with every cell in SLVT
# ============================================================================

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["SWAP_IN_ODB"])
block = database.getChip().getBlock()

masters = {master.getName(): master for lib in database.getLibs() for master in lib.getMasters()}
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    base, _, flavour = name.rpartition("_")
    if flavour in ("L", "R") and f"{base}_SL" in masters:
        # Spares are dont_touch, which swapMaster refuses (ODB-0368)
        inst.setDoNotTouch(False)
        inst.swapMaster(masters[f"{base}_SL"])
        swapped += 1

print(f"swap to slvt: {swapped} cells swapped")
odb.write_db(database, os.environ["SWAP_OUT_ODB"])
