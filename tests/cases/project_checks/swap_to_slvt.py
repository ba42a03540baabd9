# Copy of a database with every RVT cell swapped for its SLVT twin. Run by
# openroad -python with the database to read and the one to write.

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_R") and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        twin = database.findMaster(name[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
print(f"swapped {swapped} cells to SLVT")
odb.write_db(database, target)
