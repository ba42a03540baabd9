# Copy of a placed database with a hole in its spare grid: every group with
# a member within 32 um of the standard cell nearest the core's centre is
# removed, so that cell lies over 30 um from every group that is left. Run
# by openroad -python with the database to read and the one to write.

import re
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


spares = {}
cells = []
for inst in block.getInsts():
    match = re.fullmatch(r"spare_(\d+)_\d+", inst.getName())
    if match:
        spares[inst] = int(match.group(1))
    elif inst.getMaster().getType() == "CORE" and inst.isPlaced():
        cells.append(inst)
if not spares or not cells:
    sys.exit(f"{source} has {len(spares)} spares and {len(cells)} placed cells")

core = block.getCoreArea()
middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
anchor = min(cells, key=lambda inst: distance(centre(inst), middle))
radius = 32 * dbu
removed = {group for inst, group in spares.items() if distance(centre(inst), centre(anchor)) <= radius}
if not removed:
    sys.exit(f"no spare group within 32 um of {anchor.getName()}")
# Spares and their tie nets are dont_touch, which odb enforces on every
# edit, so the flags are cleared first.
for inst, group in spares.items():
    if group in removed:
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        odb.dbInst_destroy(inst)
print(f"groups {sorted(removed)} removed around {anchor.getName()}")
odb.write_db(database, target)
