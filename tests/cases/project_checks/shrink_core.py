# Copy of a database with its core cut to nine tenths of its height, as if
# the outline had been sized for a smaller netlist. Run by openroad -python
# with the database to read and the one to write.

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

core = block.getCoreArea()
height = core.dy() * 9 // 10
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + height))
print(f"core height {core.dy()} cut to {height} database units")
odb.write_db(database, target)
