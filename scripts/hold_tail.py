"""Usage: python3 scripts/hold_tail.py LEVEL DUMPS MODES [LIMIT]   (MODES comma-separated)
"""
import json
import sys
from collections import Counter
from pathlib import Path

PS = 1e12
level, dumps, modes = sys.argv[1], Path(sys.argv[2]), sys.argv[3].split(",")
limit = float(sys.argv[4]) if len(sys.argv) > 4 else 9.0


def load(name):
    text = "\n".join(line for line in (dumps / name).read_text().splitlines() if not line.startswith("[WARNING"))
    return {check["endpoint"]: check for check in json.loads(text)["checks"]}


def branch(clock_path):
    for point in clock_path or []:
        if point.get("cell", "").startswith("ICG"):
            return point["instance"]
    return "free" if clock_path else "port"


def launch(check):
    clock_path = check.get("source_clock_path") or []
    return (clock_path[-1] if clock_path else check["source_path"][0])["arrival"] * PS


tree = load(f"{level}_tree_fast.json")
signoff = {}
for mode in modes:
    for endpoint, check in load(f"{level}_signoff_{mode}_default.json").items():
        if endpoint not in signoff or check["slack"] < signoff[endpoint]["slack"]:
            signoff[endpoint] = check

tail = []
for endpoint, a in tree.items():
    b = signoff.get(endpoint)
    if b is None or a["slack"] * PS >= 40:
        continue
    gap = (a["slack"] - b["slack"]) * PS
    if gap <= limit:
        continue
    source = a.get("source_clock_path") or []
    tail.append((gap, endpoint, a["startpoint"], branch(source), branch(a["target_clock_path"]),
                 launch(a) - launch(b), (a["target_clock_path"][-1]["arrival"] - b["target_clock_path"][-1]["arrival"]) * PS,
                 source[-2]["instance"] if len(source) > 1 else "port", a["target_clock_path"][-2]["instance"]))
tail.sort(reverse=True)
print(f"{level}: {len(tail)} endpoints lose more than {limit} ps")
print("by launch and capture branch:", Counter((item[3], item[4]) for item in tail).most_common())
print("by capture leaf:", Counter(item[8] for item in tail).most_common(10))
for item in tail:
    print("  %.1f %s <- %s [%s -> %s] launch earlier by %.1f, capture earlier by %.1f, leaves %s -> %s" % item)
