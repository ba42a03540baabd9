# Copy of a placed database with two buffers named as repair_timing -hold
# names its own, hold7 and hold8, of which the case's list records only
# hold7. Run by openroad -python with the database to read and the one to
# write.

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
master = database.findMaster("BUFx2_ASAP7_75t_R")
for name in ("hold7", "hold8"):
    if block.findInst(name) is not None:
        sys.exit(f"{source} already has a cell {name}")
    odb.dbInst_create(block, master, name)
odb.write_db(database, target)
