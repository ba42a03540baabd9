"""Usage: python3 scripts/hold_clock_estimate.py LEVEL DUMPS MODES TREE_DUMP...   (MODES comma-separated)
"""
import json
import statistics
import sys
from collections import defaultdict
from pathlib import Path

PS = 1e12
level, dumps, modes, tree_dumps = sys.argv[1], Path(sys.argv[2]), sys.argv[3].split(","), sys.argv[4:]


def load(name):
    text = "\n".join(line for line in (dumps / name).read_text().splitlines() if not line.startswith("[WARNING"))
    return {check["endpoint"]: check for check in json.loads(text)["checks"]}


def branch(clock_path):
    for point in clock_path:
        if point.get("cell", "").startswith("ICG"):
            return point["instance"]
    return "free"


# Capture clock arrival in cell and wire parts
def clock_parts(clock_path):
    cell = wire = 0.0
    for before, after in zip(clock_path, clock_path[1:]):
        delay = (after["arrival"] - before["arrival"]) * PS
        if after.get("instance") and after.get("instance") == before.get("instance"):
            cell += delay
        else:
            wire += delay
    return cell, wire


signoff = {}
for mode in modes:
    for endpoint, check in load(f"{level}_signoff_{mode}_default.json").items():
        if endpoint not in signoff or check["slack"] < signoff[endpoint]["slack"]:
            signoff[endpoint] = check

print("| tree dump | branch | endpoints | capture (a) less (b): median | p5 | p95 | of it, cells | of it, wires |")
print("|---|---|---|---|---|---|---|---|")
for name in tree_dumps:
    tree = load(name)
    groups = defaultdict(list)
    for endpoint, a in tree.items():
        b = signoff.get(endpoint)
        if b is None or not a.get("target_clock_path") or not b.get("target_clock_path"):
            continue
        if branch(a["target_clock_path"]) != branch(b["target_clock_path"]):
            continue
        cell_a, wire_a = clock_parts(a["target_clock_path"])
        cell_b, wire_b = clock_parts(b["target_clock_path"])
        groups[branch(a["target_clock_path"])].append((cell_a + wire_a - cell_b - wire_b, cell_a - cell_b, wire_a - wire_b))
    for key, values in sorted(groups.items()):
        total = sorted(value[0] for value in values)
        pick = lambda q: total[min(len(total) - 1, int(q * (len(total) - 1) + 0.5))]
        print(f"| {name} | {key} | {len(values)} | {statistics.median(total):.1f} | {pick(0.05):.1f} | {pick(0.95):.1f} | "
              f"{statistics.median(value[1] for value in values):.1f} | {statistics.median(value[2] for value in values):.1f} |")
