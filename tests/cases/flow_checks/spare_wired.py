# Copy of a placed database in which one spare group is disturbed three
# ways: one member's output joins a net with a functional load, another
# member's first input is cut from the tie cell, and a third member is
# free to move. Run by openroad -python with the database to read and the
# one to write.

import re
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getIoType() == direction]


groups = {}
for inst in block.getInsts():
    match = re.fullmatch(r"spare_(\d+)_(\d+)", inst.getName())
    if match:
        groups.setdefault(int(match.group(1)), []).append((int(match.group(2)), inst))
if not groups:
    sys.exit(f"{source} has no spare group")
group = min(groups)
members = [inst for _, inst in sorted(groups[group])
           if signal_pins(inst, "INPUT") and signal_pins(inst, "OUTPUT")]
if len(members) < 3:
    sys.exit(f"group {group} has {len(members)} members with inputs and outputs")

# A functional net with a load
loaded = None
for inst in block.getInsts():
    if inst.getName().startswith("spare_") or inst.getMaster().getType() != "CORE":
        continue
    for iterm in signal_pins(inst, "INPUT"):
        net = iterm.getNet()
        if net is not None and net.getSigType() == "SIGNAL":
            loaded = net
            break
    if loaded is not None:
        break
if loaded is None:
    sys.exit(f"{source} has no functional net with a load")

# Spares and their tie net are dont_touch, which odb enforces on every
# edit, so the flags are cleared first.
for inst in members[:3]:
    inst.setDoNotTouch(False)
output = signal_pins(members[0], "OUTPUT")[0]
output.disconnect()
output.connect(loaded)
cut = signal_pins(members[1], "INPUT")[0]
if cut.getNet() is not None:
    cut.getNet().setDoNotTouch(False)
cut.disconnect()
members[2].setPlacementStatus("PLACED")
print(f"{members[0].getName()} drives {loaded.getName()}, {members[1].getName()}/{cut.getMTerm().getName()} cut, "
      f"{members[2].getName()} placed")
odb.write_db(database, target)
