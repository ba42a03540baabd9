"""SLVT share of the standard cells of one level, from its database.

Run inside OpenROAD's Python: openroad -python -no_init check_slvt.py ...
"""
import argparse
import os
import re
import sys
from pathlib import Path

import odb

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Cells without a logic function. They come in one flavour only, so
# counting them would dilute the share.
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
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

counts = {name: 0 for name in FLAVOURS.values()}
physical = 0
blocks = 0
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        blocks += 1
        continue
    if PHYSICAL.match(name):
        physical += 1
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if match is None:
        unknown.append(name)
        continue
    counts[FLAVOURS[match.group(1)]] += 1

total = sum(counts.values())
lines.append(f"SLVT share of {args.level} in {args.database}")
lines.append("")
lines.append(f"{'flavour':<10}{'cells':>9}{'share':>9}")
for flavour, count in counts.items():
    share = 100.0 * count / total if total else 0.0
    lines.append(f"{flavour:<10}{count:>9,}{share:>8.1f}%")
lines.append(f"{'total':<10}{total:>9,}")
lines.append("")
lines.append(f"Counted: every standard cell of the level, clock tree, buffers, tie cells and lockup latches "
             f"included. Left out: {physical:,} tap, fill and decap cells and {blocks} macros and hardened blocks.")

if unknown:
    finish(f"FAIL {args.level}: {len(unknown)} cells of no known flavour, first {unknown[0]}")
if total == 0:
    finish(f"FAIL {args.level}: no standard cells found")
share = 100.0 * counts["SLVT"] / total
verdict = "PASS" if share <= args.limit else "FAIL"
finish(f"{verdict} {args.level}: SLVT {share:.1f}% of {total:,} cells, limit {args.limit:g}%")
