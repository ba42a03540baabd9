"""Utilization of a level's core from its database: standard cells, taps and macros over the core area, spare cells beside it.

Run inside OpenROAD's Python: openroad -python -no_init check_utilization.py ...
"""
import argparse
import os
import re
import sys
from pathlib import Path

import odb

# Fill and decap go in after routing and are not part of the target.
LEFT_OUT = re.compile(r"(FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--target", type=float, default=53.0, help="planned utilization in percent")
parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target in points")
parser.add_argument("--report", required=True)
args = parser.parse_args()

lines = []


def finish(verdict):
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")
    sys.stdout.flush()
    os._exit(0 if verdict.startswith("PASS") else 1)


if not Path(args.database).is_file():
    finish(f"FAIL {args.level}: no database {args.database}")
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    finish(f"FAIL {args.level}: {args.database} holds no block")
dbu = block.getDbUnitsPerMicron()

areas = {"standard cells": 0.0, "taps": 0.0, "macros": 0.0}
spare_area = 0.0
spare_count = 0
left_out = 0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if LEFT_OUT.match(name):
        left_out += 1
        continue
    if not inst.isPlaced():
        unplaced += 1
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if inst.getName().startswith("spare_"):
        spare_area += area
        spare_count += 1
    elif master.isBlock():
        areas["macros"] += area
    elif name.startswith("TAPCELL"):
        areas["taps"] += area
    else:
        areas["standard cells"] += area

core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
used = sum(areas.values())

lines.append(f"Utilization of {args.level} in {args.database}")
lines.append("")
lines.append(f"{'item':<16}{'um2':>11}{'share':>9}")
for item, area in areas.items():
    lines.append(f"{item:<16}{area:>11,.1f}{100.0 * area / core_area:>8.1f}%")
lines.append(f"{'core':<16}{core_area:>11,.1f}   {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")
lines.append("")
lines.append(f"{'spare cells':<16}{spare_area:>11,.1f}{100.0 * spare_area / core_area:>8.1f}%   {spare_count} cells, not counted")
lines.append("")
lines.append(f"Fill and decap ({left_out} cells) and the spare cells are left out.")

if core_area <= 0:
    finish(f"FAIL {args.level}: the core has no area")
if unplaced:
    finish(f"FAIL {args.level}: {unplaced} instances are not placed")
utilization = 100.0 * used / core_area
low = args.target - args.tolerance
high = args.target + args.tolerance
verdict = "PASS" if low <= utilization <= high else "FAIL"
finish(f"{verdict} {args.level}: utilization {utilization:.1f}%, target {low:g} to {high:g}%")
