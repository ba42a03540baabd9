"""Usage: python3 scripts/hold_endpoint.py LEVEL DUMPS MODES ENDPOINT...   (MODES comma-separated)
"""
import json
import sys
from pathlib import Path

sys.argv, names = sys.argv[:4], sys.argv[4:]
level, dumps, modes = sys.argv[1], Path(sys.argv[2]), sys.argv[3].split(",")

# The dumps are large, so each is read once and only the named endpoints kept.
views = {"tree SS": f"{level}_tree_slow.json", "tree FF": f"{level}_tree_fast.json",
         "tree FF alone": f"{level}_tree_fast_fast.json"}
views.update({f"sign-off {mode}": f"{level}_signoff_{mode}_default.json" for mode in modes})
PS = 1e12
for view, file in views.items():
    text = "\n".join(line for line in (dumps / file).read_text().splitlines() if not line.startswith("[WARNING"))
    for check in json.loads(text)["checks"]:
        if check["endpoint"] not in names:
            continue
        source_clock = check.get("source_clock_path") or []
        target = check.get("target_clock_path") or []
        launch = source_clock[-1]["arrival"] * PS if source_clock else check["source_path"][0]["arrival"] * PS
        capture = target[-1]["arrival"] * PS if target else 0.0
        crpr = -check["crpr"] * PS
        required = check["required_time"] * PS
        print(f"{check['endpoint']}  [{view}]  from {check['startpoint']}  slack {check['slack'] * PS:.1f}")
        print(f"  launch {launch:.1f}  capture {capture:.1f}  hold {check['margin'] * PS:.1f}  CRPR {crpr:.1f}  "
              f"uncertainty {required - capture - check['margin'] * PS + crpr:.1f}  required {required:.1f}  "
              f"arrival {check['data_arrival_time'] * PS:.1f}")
        gates = [p["instance"] for p in source_clock if p.get("cell", "").startswith("ICG")]
        capture_gates = [p["instance"] for p in target if p.get("cell", "").startswith("ICG")]
        print(f"  launch branch {gates or (['free'] if source_clock else ['port'])}  capture branch {capture_gates or ['free']}")
        before = None
        for point in check["source_path"]:
            delay = (point["arrival"] - before["arrival"]) * PS if before else 0.0
            print(f"    {point['arrival'] * PS:8.1f} {delay:6.1f}  {point['pin']} ({point.get('cell', '')})")
            before = point
