"""Distance from every standard cell of a level to its nearest complete spare group.

Run inside OpenROAD's Python: openroad -python -no_init check_spares.py ...
"""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy
import odb

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)")
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")
HELD = ("FIRM", "LOCKED")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--masters", required=True, help="masters of one group, comma-separated, repeats allowed")
parser.add_argument("--limit", type=float, default=30.0, help="largest distance to a complete group in um")
parser.add_argument("--report", required=True)
args = parser.parse_args()
Path(args.report).unlink(missing_ok=True)

lines = []


def finish(verdict):
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")
    sys.stdout.flush()
    os._exit(0 if verdict.startswith("PASS") else 1)


def listed(items, count=8):
    shown = ", ".join(items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


def multiset(counter):
    return ", ".join(f"{n} x {name}" if n > 1 else name for name, n in sorted(counter.items()))


def is_standard_cell(master):
    if not master.getType().startswith("CORE"):
        return False
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def is_input(iterm):
    return iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getIoType() in ("INPUT", "INOUT")


def is_output(iterm):
    return iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getIoType() in ("OUTPUT", "INOUT")


# Group of masters
wanted = Counter(name.strip() for name in args.masters.split(",") if name.strip())
lines.append(f"Spare cells of {args.level} in {args.database}")
lines.append("")
if not wanted:
    finish(f"FAIL {args.level}: no spare masters given")

if not Path(args.database).is_file():
    finish(f"FAIL {args.level}: no database {args.database}")
if Path(args.database).stat().st_size == 0:
    finish(f"FAIL {args.level}: {args.database} is empty")
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    finish(f"FAIL {args.level}: {args.database} holds no block")
dbu = block.getDbUnitsPerMicron()

unknown = [name for name in wanted if database.findMaster(name) is None]
if unknown:
    finish(f"FAIL {args.level}: no master {listed(unknown)} in the database")

# Cells and spares
faults = []
groups = defaultdict(list)
cells = []
misnamed = []
unplaced = []
physical = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not is_standard_cell(master):
        if master.getType().startswith("CORE"):
            physical += 1
        continue
    name = inst.getName()
    match = SPARE_NAME.fullmatch(name)
    if match:
        groups[int(match.group(1))].append(inst)
        continue
    if name.startswith("spare_"):
        misnamed.append(name)
    if not inst.isPlaced():
        unplaced.append(name)
        continue
    cells.append(inst)
spares = [inst for members in groups.values() for inst in members]

if misnamed:
    faults.append(f"{len(misnamed)} cells named spare_ are not spare_<group>_<member>: {listed(misnamed)}")
if unplaced:
    faults.append(f"{len(unplaced)} standard cells are not placed and were not measured: {listed(unplaced)}")

lines.append("Standard cells are the instances of CORE masters with at least one signal pin, which leaves out")
lines.append(f"taps, fill and decap ({physical:,} cells). Tie cells outside the spare groups count. Macros and")
lines.append("hardened blocks are not measured. The distance from a cell to a group is the largest Manhattan")
lines.append("distance from the cell's centre to a member's centre, and each cell is measured to its nearest")
lines.append("complete group.")
lines.append("")
lines.append(f"Group: {multiset(wanted)}")

# Completeness
complete = []
incomplete = []
for group, members in sorted(groups.items()):
    present = Counter(inst.getMaster().getName() for inst in members)
    missing = wanted - present
    if missing:
        incomplete.append(f"group {group}: missing {multiset(missing)}")
    else:
        complete.append(group)
lines.append(f"Groups: {len(groups)}, {len(complete)} complete, {len(incomplete)} incomplete")
for text in incomplete:
    lines.append(f"  {text}")
placed_cells = len(cells) + len(spares)
share = 100.0 * len(spares) / placed_cells if placed_cells else 0.0
lines.append(f"Spare cells: {len(spares):,}, {share:.2f}% of {placed_cells:,} standard cells")
if not complete:
    faults.append("no complete spare group")

# Placement status
loose = [f"{inst.getName()} ({inst.getPlacementStatus()})" for inst in spares if inst.getPlacementStatus() not in HELD]
if loose:
    faults.append(f"{len(loose)} spares are not FIXED or LOCKED: {listed(loose)}")

# Connections. A group's tie cells may drive only its own members' inputs,
# every other member's input must hang on one of them, and no other
# member's output may reach a load.
group_of = {inst.getName(): int(SPARE_NAME.fullmatch(inst.getName()).group(1)) for inst in spares}
ties = {inst.getName() for inst in spares if inst.getMaster().getType() in TIE_TYPES}
driven = []
untied = []
tie_loads = []
tied_inputs = 0
for inst in spares:
    group = group_of[inst.getName()]
    for iterm in inst.getITerms():
        net = iterm.getNet()
        pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if is_output(iterm) and net is not None:
            loads = [f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms()
                     if i.getInst().getName() != inst.getName() and is_input(i)]
            loads += [f"port {b.getName()}" for b in net.getBTerms()]
            if inst.getName() in ties:
                foreign = [load for load in loads if group_of.get(load.split("/")[0]) != group]
                if foreign:
                    tie_loads.append(f"{pin} drives {listed(foreign, 3)}")
            elif loads:
                driven.append(f"{pin} drives {listed(loads, 3)}")
        if is_input(iterm):
            drivers = [i.getInst().getName() for i in net.getITerms() if is_output(i)] if net is not None else []
            if net is None or net.getBTerms() or not drivers or \
                    any(name not in ties or group_of[name] != group for name in drivers):
                source = "nothing" if not drivers else listed(drivers, 3)
                untied.append(f"{pin} on {net.getName() if net is not None else 'no net'} from {source}")
            else:
                tied_inputs += 1
if driven:
    faults.append(f"{len(driven)} spare outputs reach a load: {listed(driven, 4)}")
if tie_loads:
    faults.append(f"{len(tie_loads)} spare tie cells drive pins outside their group: {listed(tie_loads, 4)}")
if untied:
    faults.append(f"{len(untied)} spare inputs are not tied to their group's tie cell: {listed(untied, 4)}")
lines.append(f"Spare inputs tied in their group: {tied_inputs:,}; spare outputs with a load: {len(driven)}")

if not cells:
    faults.append("no placed standard cell to measure")


def centres(insts):
    boxes = [inst.getBBox() for inst in insts]
    x = numpy.array([(box.xMin() + box.xMax()) / 2 for box in boxes], dtype=float) / dbu
    y = numpy.array([(box.yMin() + box.yMax()) / 2 for box in boxes], dtype=float) / dbu
    return x, y


# Distances. The farthest member in Manhattan distance is found from the
# group's extent along the two diagonals, so each group is four numbers.
if cells and complete:
    extents = []
    for group in complete:
        x, y = centres(groups[group])
        extents.append(((x + y).min(), (x + y).max(), (x - y).min(), (x - y).max()))
    extents = numpy.array(extents)
    x, y = centres(cells)
    sums = (x + y)[:, None]
    differences = (x - y)[:, None]
    nearest = numpy.empty(len(cells))
    nearest_group = numpy.empty(len(cells), dtype=int)
    for start in range(0, len(cells), 8192):
        part = slice(start, start + 8192)
        distance = numpy.maximum.reduce([sums[part] - extents[:, 0], extents[:, 1] - sums[part],
                                         differences[part] - extents[:, 2], extents[:, 3] - differences[part]])
        nearest_group[part] = distance.argmin(axis=1)
        nearest[part] = distance[numpy.arange(distance.shape[0]), nearest_group[part]]

    lines.append("")
    lines.append(f"{'master':<28}{'cells':>7}  {'farthest cell':<48}{'um':>7}{'group':>7}")
    masters = numpy.array([inst.getMaster().getName() for inst in cells])
    for master in sorted(set(masters)):
        indices = numpy.flatnonzero(masters == master)
        worst = indices[nearest[indices].argmax()]
        lines.append(f"{master:<28}{len(indices):>7}  {cells[worst].getName():<48}{nearest[worst]:>7.1f}"
                     f"{complete[nearest_group[worst]]:>7}")
    worst = int(nearest.argmax())
    farthest = nearest[worst]
    lines.append("")
    lines.append(f"Farthest: {cells[worst].getName()} ({cells[worst].getMaster().getName()}), {farthest:.1f} um "
                 f"from group {complete[nearest_group[worst]]}, limit {args.limit:g} um")
    beyond = int((nearest > args.limit).sum())
    if beyond:
        faults.append(f"{beyond} cells are farther than {args.limit:g} um from a complete group, "
                      f"the farthest {cells[worst].getName()} at {farthest:.1f} um")

if faults:
    lines.append("")
    for fault in faults:
        lines.append(f"fault: {fault}")
    if len(faults) == 1:
        finish(f"FAIL {args.level}: {faults[0]}")
    finish(f"FAIL {args.level}: {len(faults)} faults, first: {faults[0]}")
finish(f"PASS {args.level}: every standard cell within {farthest:.1f} um of one of {len(complete)} complete spare "
       f"groups, limit {args.limit:g} um")
