"""Spare cells of one level's database as a CSV list for the hand-off.

Run inside OpenROAD's Python: openroad -python -no_init spare_list.py ...
"""
import argparse
import csv
import fnmatch
import os
import re
import sys
from pathlib import Path

import odb

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)")
DEF_ORIENTATION = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                   "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--note", default="", help="a further header line")
parser.add_argument("--revision", help="name pattern of the revision cells, listed after the spares")
parser.add_argument("--out", required=True)
args = parser.parse_args()
Path(args.out).unlink(missing_ok=True)


def stop(text):
    print(f"spare_list: {args.level}: {text}", file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)


if not Path(args.database).is_file() or Path(args.database).stat().st_size == 0:
    stop(f"no database {args.database}")
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    stop(f"{args.database} holds no block")
dbu = block.getDbUnitsPerMicron()

spares = []
misnamed = []
for inst in block.getInsts():
    match = SPARE_NAME.fullmatch(inst.getName())
    if match:
        spares.append((int(match.group(1)), int(match.group(2)), inst))
    elif inst.getName().startswith("spare_"):
        misnamed.append(inst.getName())
if misnamed:
    stop(f"{len(misnamed)} cells named spare_ are not spare_<group>_<member>, first {misnamed[0]}")
if not spares:
    stop(f"no spare cells in {args.database}")
# Revision cells: each bit's tie-high and tie-low pair, group "revision"
revision = []
if args.revision:
    revision = sorted((inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getName(), args.revision)),
                      key=lambda inst: inst.getName())
    if not revision:
        stop(f"no revision cells match {args.revision}")
unplaced = [inst.getName() for inst in [entry[2] for entry in spares] + revision if not inst.isPlaced()]
if unplaced:
    stop(f"{len(unplaced)} spares are not placed, first {unplaced[0]}")

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
partial = Path(f"{args.out}.new")
with open(partial, "w", newline="") as handle:
    handle.write(f"# Spare cells of {args.level} from {Path(args.database).name}, in the level's own coordinates: "
                 "lower-left corner in um, orientation as in DEF\n")
    if args.note:
        handle.write(f"# {args.note}\n")
    writer = csv.writer(handle)
    writer.writerow(["instance", "cell", "group", "x_um", "y_um", "orientation"])
    for group, member, inst in sorted(spares, key=lambda entry: entry[:2]):
        box = inst.getBBox()
        writer.writerow([inst.getName(), inst.getMaster().getName(), group, f"{box.xMin() / dbu:.3f}",
                         f"{box.yMin() / dbu:.3f}", DEF_ORIENTATION[inst.getOrient()]])
    for inst in revision:
        box = inst.getBBox()
        writer.writerow([inst.getName(), inst.getMaster().getName(), "revision", f"{box.xMin() / dbu:.3f}",
                         f"{box.yMin() / dbu:.3f}", DEF_ORIENTATION[inst.getOrient()]])
partial.rename(args.out)
print(f"spare_list: {args.level}: {len(spares)} spares in {len({entry[0] for entry in spares})} groups"
      f" and {len(revision)} revision cells to {args.out}")
sys.stdout.flush()
os._exit(0)
