"""Usage: python3 scripts/hold_causes.py LEVEL DUMPS OUTPUT.md [--modes func shift ...]
"""
import argparse
import json
import math
import re
from collections import defaultdict
from pathlib import Path

PS = 1e12
HOLD_NAME = re.compile(r"hold\d+$")
CLASSES = ["SRAM inputs", "slice ports", "scan paths", "other"]

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["slice", "top"])
parser.add_argument("dumps", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--worst", type=int, default=5)
parser.add_argument("--json", type=Path, help="per-endpoint figures for later use")
args = parser.parse_args()


def load(name):
    path = args.dumps / name
    if not path.is_file():
        raise SystemExit(f"missing dump {path}")
    # Clocks of no common period are warned about inside the report.
    text = "\n".join(line for line in path.read_text().splitlines() if not line.startswith("[WARNING"))
    return json.loads(text)["checks"]


# Parts of one hold check
def parts(check):
    path = check["source_path"]
    target = check.get("target_clock_path") or []
    source_clock = check.get("source_clock_path") or []
    capture = target[-1]["arrival"] * PS if target else 0.0
    # A register's path starts at its output, so the launch is the end of
    # its clock path and clock-to-output the first arc.
    launch = source_clock[-1]["arrival"] * PS if source_clock else path[0]["arrival"] * PS
    margin = check["margin"] * PS
    # The report gives CRPR as a negative adjustment of the required time;
    # it is kept here as the credit, a positive number.
    crpr = -check["crpr"] * PS
    required = check["required_time"] * PS
    clock_to_output = path[0]["arrival"] * PS - launch if source_clock else 0.0
    cell = wire = block = buffer_delay = 0.0
    # A slice's clock-to-output is its timing view's arc, kept apart.
    if path[0].get("cell") == "stats_slice":
        block = clock_to_output
    else:
        cell = clock_to_output
    buffers = 0
    buffer_names = []
    for before, after in zip(path, path[1:]):
        delay = (after["arrival"] - before["arrival"]) * PS
        same = after.get("instance") and after.get("instance") == before.get("instance")
        if same and after.get("cell") == "stats_slice":
            block += delay
        elif same:
            cell += delay
            if HOLD_NAME.fullmatch(after["instance"]):
                buffers += 1
                buffer_delay += delay
                buffer_names.append(after["instance"])
        else:
            wire += delay
    start = path[0]
    port_start = not start.get("instance")
    return {
        "slack": check["slack"] * PS,
        "required": required,
        "hold": margin,
        "capture": capture,
        "launch": launch,
        "crpr": crpr,
        # required = capture + uncertainty + hold - CRPR credit
        "uncertainty": required - capture - margin + crpr,
        "cell": cell,
        "wire": wire,
        "block": block,
        "clock_to_output": clock_to_output,
        "buffers": buffers,
        "buffer_names": buffer_names,
        "buffer_delay": buffer_delay,
        "startpoint": check["startpoint"],
        "port_start": port_start,
        "launch_branch": "port" if port_start else branch(source_clock),
        "capture_branch": branch(target),
        "endpoint_cell": path[-1].get("cell", ""),
        "scan_mux": any(re.search(r"_scan_mux/A2$", point["pin"]) for point in path),
        "group": check.get("path_group", ""),
    }


# The clock gate a clock path passes, or the free clock
def branch(clock_path):
    for point in clock_path:
        if point.get("cell", "").startswith("ICG"):
            return point["instance"]
    return "free" if clock_path else "none"


def classify(endpoint, figures):
    if "/" in endpoint:
        instance, pin = endpoint.rsplit("/", 1)
        if figures["endpoint_cell"].startswith("fake"):
            return "SRAM inputs"
        if figures["endpoint_cell"] == "stats_slice":
            return "slice ports"
        if pin == "SI" or instance.startswith("scan_lockup"):
            return "scan paths"
    elif endpoint.startswith("scan_out"):
        return "scan paths"
    if figures["scan_mux"]:
        return "scan paths"
    return "other"


def by_endpoint(checks):
    return {check["endpoint"]: parts(check) for check in checks}


tree_views = {scene: by_endpoint(load(f"{args.level}_tree_{scene}.json")) for scene in ("slow", "fast")}
tree_fast = by_endpoint(load(f"{args.level}_tree_fast_fast.json"))
signoff = {}
for mode in args.modes:
    for endpoint, figures in by_endpoint(load(f"{args.level}_signoff_{mode}_default.json")).items():
        figures["mode"] = mode
        if endpoint not in signoff or figures["slack"] < signoff[endpoint]["slack"]:
            signoff[endpoint] = figures

# Endpoints the tree step repaired: a hold buffer on the worst path at the corner that binds
rows = {}
for endpoint, fast in tree_views["fast"].items():
    slow = tree_views["slow"].get(endpoint)
    binding = fast if slow is None or fast["slack"] <= slow["slack"] else slow
    if binding["buffers"] == 0 and fast["buffers"] == 0:
        continue
    rows[endpoint] = {
        "endpoint": endpoint,
        "class": classify(endpoint, fast),
        "tree": fast,
        "tree_slow": slow,
        "tree_binding": "fast" if binding is fast else "slow",
        "tree_fast_only": tree_fast.get(endpoint),
        "signoff": signoff.get(endpoint),
    }


def split(row):
    """Tree-step slack (fast scene, both corners) less sign-off's, in parts."""
    a, b, alone = row["tree"], row["signoff"], row["tree_fast_only"]
    if b is None or alone is None:
        return None
    result = {
        "gap": a["slack"] - b["slack"],
        "corner mixing": a["slack"] - alone["slack"],
        "launch clock": alone["launch"] - b["launch"],
        "capture clock": -(alone["capture"] - b["capture"]),
        "data wire": alone["wire"] - b["wire"],
        "data cell": alone["cell"] - b["cell"],
        "block arc": alone["block"] - b["block"],
        "hold, uncertainty, CRPR": -((alone["hold"] + alone["uncertainty"] - alone["crpr"])
                                     - (b["hold"] + b["uncertainty"] - b["crpr"])),
    }
    result["rest"] = result["gap"] - sum(value for key, value in result.items() if key != "gap")
    result["start changed"] = a["startpoint"] != b["startpoint"]
    return result


def percentiles(values):
    if not values:
        return "-"
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]
    return (f"{len(values)} | {values[0]:.1f} | {pick(0.05):.1f} | {pick(0.25):.1f} | {pick(0.5):.1f} | "
            f"{pick(0.75):.1f} | {pick(0.95):.1f} | {values[-1]:.1f}")


def histogram(values, width=5.0):
    if not values:
        return "-"
    counts = defaultdict(int)
    for value in values:
        counts[math.floor(value / width) * width] += 1
    return ", ".join(f"[{low:.0f},{low + width:.0f}): {counts[low]}" for low in sorted(counts))


lines = [f"## {args.level}", ""]
lines.append(f"Repaired endpoints (a tree-step hold buffer on the worst hold path of the tree step's timing): "
             f"{len(rows)}; without a sign-off path within the dump's slack limit: "
             f"{sum(row['signoff'] is None for row in rows.values())}.")
lines.append(f"The tree step's binding corner: fast {sum(r['tree_binding'] == 'fast' for r in rows.values())}, "
             f"slow {sum(r['tree_binding'] == 'slow' for r in rows.values())}.")
lines.append("")

# Distributions
lines.append("### Distributions over repaired endpoints (ps)")
lines.append("")
lines.append("| class | figure | count | min | p5 | p25 | p50 | p75 | p95 | max |")
lines.append("|---|---|---|---|---|---|---|---|---|---|")
splits = {endpoint: split(row) for endpoint, row in rows.items()}
for name in CLASSES:
    members = [row for row in rows.values() if row["class"] == name]
    if not members:
        continue
    gaps = [splits[row["endpoint"]]["gap"] for row in members if splits[row["endpoint"]]]
    lines.append(f"| {name} | tree-step slack (fast) | {percentiles([row['tree']['slack'] for row in members])} |")
    lines.append(f"| {name} | sign-off slack | {percentiles([row['signoff']['slack'] for row in members if row['signoff']])} |")
    lines.append(f"| {name} | tree-step less sign-off | {percentiles(gaps)} |")
    mixing = [splits[row["endpoint"]]["corner mixing"] for row in members if splits[row["endpoint"]]]
    lines.append(f"| {name} | corner mixing | {percentiles(mixing)} |")
lines.append("")
lines.append("Histograms, 5 ps bins:")
lines.append("")
for name in CLASSES:
    members = [row for row in rows.values() if row["class"] == name]
    if not members:
        continue
    gaps = [splits[row["endpoint"]]["gap"] for row in members if splits[row["endpoint"]]]
    lines.append(f"- {name}, tree-step less sign-off: {histogram(gaps)}")
    lines.append(f"- {name}, sign-off slack: {histogram([row['signoff']['slack'] for row in members if row['signoff']])}")
lines.append("")

# Mean split of the gap
keys = ["gap", "corner mixing", "launch clock", "capture clock", "data wire", "data cell", "block arc",
        "hold, uncertainty, CRPR", "rest"]
lines.append("### Mean split of the gap per class (ps; positive: the tree step read more slack)")
lines.append("")
lines.append("| class | endpoints | " + " | ".join(keys) + " | start changed |")
lines.append("|---|---|" + "---|" * (len(keys) + 1))
for name in CLASSES:
    found = [splits[row["endpoint"]] for row in rows.values() if row["class"] == name and splits[row["endpoint"]]]
    if not found:
        continue
    means = [sum(item[key] for item in found) / len(found) for key in keys]
    lines.append(f"| {name} | {len(found)} | " + " | ".join(f"{value:.1f}" for value in means)
                 + f" | {sum(item['start changed'] for item in found)} |")
lines.append("")


def describe(row):
    a, b = row["tree"], row["signoff"]
    parts_a = (f"{a['launch']:.1f} / {a['capture']:.1f} / {a['hold']:.1f} / {a['uncertainty']:.1f} / {a['crpr']:.1f} / "
               f"{a['cell']:.1f} / {a['wire']:.1f} / {a['block']:.1f} / {a['buffers']}")
    if b is None:
        return f"| {row['endpoint']} | {a['startpoint']} | {a['slack']:.1f} | - | {parts_a} | - | - |"
    parts_b = (f"{b['launch']:.1f} / {b['capture']:.1f} / {b['hold']:.1f} / {b['uncertainty']:.1f} / {b['crpr']:.1f} / "
               f"{b['cell']:.1f} / {b['wire']:.1f} / {b['block']:.1f} / {b['buffers']}")
    s = splits[row["endpoint"]]
    split_text = " / ".join(f"{s[key]:.1f}" for key in keys[1:]) if s else "-"
    slow = f"{row['tree_slow']['slack']:.1f}" if row["tree_slow"] else "-"
    start = a["startpoint"] if a["startpoint"] == b["startpoint"] else f"{a['startpoint']} (sign-off: {b['startpoint']})"
    return (f"| {row['endpoint']} | {start} | {a['slack']:.1f} ({slow} SS) | "
            f"{b['slack']:.1f} {b['mode']} | {parts_a} | {parts_b} | {split_text} |")


header = ("| endpoint | startpoint | tree slack FF (SS) | sign-off slack, mode | tree: launch / capture / hold / unc / CRPR / "
          "cell / wire / block / buffers | sign-off: same | split: " + " / ".join(keys[1:]) + " |")
lines.append("### Worst endpoints per class")
lines.append("")
lines.append("Launch is the launch clock's arrival at the register (for a port, the input delay's reference arrival plus")
lines.append("the delay); capture the capture clock's arrival; hold the library hold (output delay at a port).")
lines.append("")
for name in CLASSES:
    members = [row for row in rows.values() if row["class"] == name]
    if not members:
        continue
    lines.append(f"#### {name}: most buffers")
    lines.append("")
    lines.append(header)
    lines.append("|---|---|---|---|---|---|---|")
    for row in sorted(members, key=lambda r: (-r["tree"]["buffers"], -r["tree"]["buffer_delay"]))[:args.worst]:
        lines.append(describe(row))
    lines.append("")
    lines.append(f"#### {name}: least sign-off slack")
    lines.append("")
    lines.append(header)
    lines.append("|---|---|---|---|---|---|---|")
    for row in sorted([r for r in members if r["signoff"]], key=lambda r: r["signoff"]["slack"])[:args.worst]:
        lines.append(describe(row))
    lines.append("")

# Least sign-off slack over every endpoint, repaired or not
lines.append("### Least sign-off hold slack over all endpoints, with the tree step's view of them")
lines.append("")
lines.append(header)
lines.append("|---|---|---|---|---|---|---|")
for endpoint, b in sorted(signoff.items(), key=lambda item: item[1]["slack"])[:8]:
    a = tree_views["fast"].get(endpoint)
    if a is None:
        lines.append(f"| {endpoint} | {b['startpoint']} | over limit | {b['slack']:.1f} {b['mode']} | - | - | - |")
        continue
    row = {"endpoint": endpoint, "tree": a, "tree_slow": tree_views["slow"].get(endpoint),
           "tree_fast_only": tree_fast.get(endpoint), "signoff": b}
    splits[endpoint] = split(row)
    lines.append(describe(row))
lines.append("")

# Capture clock arrival by branch, over every endpoint in both dumps
lines.append("### Capture clock arrival by branch at FF (ps, mean over endpoints in both dumps)")
lines.append("")
lines.append("| branch | endpoints | tree step | sign-off | tree step less sign-off |")
lines.append("|---|---|---|---|---|")
arrivals = defaultdict(list)
for endpoint, b in signoff.items():
    a = tree_fast.get(endpoint)
    if a is None or a["capture_branch"] != b["capture_branch"] or not a["capture"]:
        continue
    arrivals[a["capture_branch"]].append((a["capture"], b["capture"]))
for name, pairs_found in sorted(arrivals.items()):
    tree_mean = sum(x for x, _ in pairs_found) / len(pairs_found)
    signoff_mean = sum(y for _, y in pairs_found) / len(pairs_found)
    lines.append(f"| {name} | {len(pairs_found)} | {tree_mean:.1f} | {signoff_mean:.1f} | {tree_mean - signoff_mean:.1f} |")
lines.append("")

# Every endpoint below 20 ps at sign-off, repaired or not
near = []
for endpoint, b in signoff.items():
    a = tree_views["fast"].get(endpoint)
    alone = tree_fast.get(endpoint)
    if b["slack"] >= 20 or a is None or alone is None:
        continue
    row = {"endpoint": endpoint, "tree": a, "tree_slow": tree_views["slow"].get(endpoint),
           "tree_fast_only": alone, "signoff": b}
    near.append((classify(endpoint, a), a["buffers"] > 0, split(row)))
lines.append("### Every endpoint under 20 ps at sign-off (repaired or not), mean split (ps)")
lines.append("")
lines.append("| class | hold buffer on path | endpoints | " + " | ".join(keys) + " |")
lines.append("|---|---|---|" + "---|" * len(keys))
groups = defaultdict(list)
for name, buffered, item in near:
    groups[(name, buffered)].append(item)
for (name, buffered), items in sorted(groups.items()):
    means = [sum(item[key] for item in items) / len(items) for key in keys]
    lines.append(f"| {name} | {'yes' if buffered else 'no'} | {len(items)} | " + " | ".join(f"{value:.1f}" for value in means) + " |")
lines.append("")
gaps_near = [item["gap"] for _, _, item in near]
lines.append(f"Gap (tree step less sign-off) of these endpoints: {percentiles(gaps_near)} (count, min, p5, p25, p50, p75, p95, max).")
all_gaps = []
for endpoint, b in signoff.items():
    a = tree_views["fast"].get(endpoint)
    if a is not None and a["slack"] < 40:
        all_gaps.append(a["slack"] - b["slack"])
lines.append(f"Gap over every endpoint under 40 ps at the tree step: {percentiles(all_gaps)}.")
lines.append("")

# Gap by class and clock relation, for margins by group
lines.append("Gap by class and clock relation, over every endpoint under 40 ps at the tree step (count, min, p5, p25, "
             "p50, p75, p95, max; p99 after the table):")
lines.append("")
lines.append("| class | launch and capture | count | min | p5 | p25 | p50 | p75 | p95 | max |")
lines.append("|---|---|---|---|---|---|---|---|---|---|")
relation_gaps = defaultdict(list)
for endpoint, b in signoff.items():
    a = tree_views["fast"].get(endpoint)
    if a is None or a["slack"] >= 40:
        continue
    if a["port_start"]:
        relation = "from a port"
    elif a["launch_branch"] == a["capture_branch"]:
        relation = "one branch"
    else:
        relation = "across branches"
    relation_gaps[(classify(endpoint, a), relation)].append(a["slack"] - b["slack"])
p99 = []
for key, values in sorted(relation_gaps.items()):
    lines.append(f"| {key[0]} | {key[1]} | {percentiles(values)} |")
    ordered = sorted(values)
    p99.append(f"{key[0]}, {key[1]}: {ordered[min(len(ordered) - 1, int(0.99 * (len(ordered) - 1) + 0.5))]:.1f}")
lines.append("")
lines.append("p99: " + "; ".join(p99) + ".")
lines.append("")

# Scan hops across clock branches
lines.append("### Scan hops by clock branch (repaired scan endpoints, tree step's paths)")
lines.append("")
lines.append("| hop | endpoints | buffers on worst path | buffers per endpoint | mean skew at tree step | mean skew at sign-off |")
lines.append("|---|---|---|---|---|---|")
hops = defaultdict(list)
for row in rows.values():
    if row["class"] != "scan paths":
        continue
    a = row["tree"]
    if a["port_start"]:
        kind = "from a port"
    elif a["launch_branch"] == a["capture_branch"]:
        kind = "inside one branch"
    else:
        kind = "across branches"
    hops[kind].append(row)
for kind, members in sorted(hops.items()):
    buffers = sum(row["tree"]["buffers"] for row in members)
    skew_a = sum(row["tree"]["capture"] - row["tree"]["launch"] - row["tree"]["crpr"] for row in members) / len(members)
    with_b = [row for row in members if row["signoff"]]
    skew_b = sum(row["signoff"]["capture"] - row["signoff"]["launch"] - row["signoff"]["crpr"] for row in with_b) / max(1, len(with_b))
    lines.append(f"| {kind} | {len(members)} | {buffers} | {buffers / len(members):.2f} | {skew_a:.1f} | {skew_b:.1f} |")
lines.append("")
# Each hold buffer goes to the endpoint of least tree-step slack among the
# worst paths it lies on, as hold_buffers.py assigns them.
owner = {}
for row in sorted(rows.values(), key=lambda r: -r["tree"]["slack"]):
    for name in row["tree"]["buffer_names"]:
        owner[name] = row["endpoint"]
kind_of = {row["endpoint"]: kind for kind, members in hops.items() for row in members}
assigned = defaultdict(int)
for name, endpoint in owner.items():
    assigned[kind_of.get(endpoint, rows[endpoint]["class"])] += 1
lines.append(f"Hold buffers on some repaired endpoint's worst path: {len(owner)}, each counted once, by the endpoint "
             "of least slack it serves: " + ", ".join(f"{key} {value}" for key, value in sorted(assigned.items())) + ".")
lines.append("")
pairs = defaultdict(lambda: [0, 0])
for row in hops.get("across branches", []):
    key = f"{row['tree']['launch_branch']} -> {row['tree']['capture_branch']}"
    pairs[key][0] += 1
    pairs[key][1] += row["tree"]["buffers"]
if pairs:
    lines.append("Branch pairs of the hops across branches (endpoints, buffers):")
    lines.append("")
    for key, (count, buffers) in sorted(pairs.items(), key=lambda item: -item[1][1]):
        lines.append(f"- {key}: {count}, {buffers}")
    lines.append("")

# What an in-branch scan hop and an SRAM input need at FF, from sign-off's paths
lines.append("### Hold requirement at FF from sign-off's paths (ps, medians with p5 and p95)")
lines.append("")


def median_text(values):
    if not values:
        return "-"
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]
    return f"{pick(0.5):.1f} ({pick(0.05):.1f} to {pick(0.95):.1f})"


delays = [b["buffer_delay"] / b["buffers"] for b in signoff.values() if b["buffers"]]
lines.append(f"Hold buffer delay at FF, per buffer, over all sign-off paths: {median_text(delays)}.")
lines.append("")
lines.append("| endpoints | count | library hold | clock to output | skew less CRPR | uncertainty | need (skew + unc + hold) | own data delay without buffers | shortfall | buffers for margin 0 / 5 / 10 / 20 |")
lines.append("|---|---|---|---|---|---|---|---|---|---|")
buffer_delay = sorted(delays)[len(delays) // 2] if delays else 13.0


def requirement_row(label, members):
    if not members:
        return
    hold = [b["hold"] for b in members]
    clock_to_output = [b["clock_to_output"] for b in members]
    skew = [b["capture"] - b["launch"] - b["crpr"] for b in members]
    uncertainty = [b["uncertainty"] for b in members]
    need = [s + u + h for s, u, h in zip(skew, uncertainty, hold)]
    own = [b["cell"] + b["wire"] + b["block"] - b["buffer_delay"] for b in members]
    shortfall = sorted(n - o for n, o in zip(need, own))
    middle = shortfall[len(shortfall) // 2]
    counts = " / ".join(str(max(0, math.ceil((middle + m) / buffer_delay))) for m in (0, 5, 10, 20))
    lines.append(f"| {label} | {len(members)} | {median_text(hold)} | {median_text(clock_to_output)} | {median_text(skew)} | "
                 f"{median_text(uncertainty)} | {median_text(need)} | {median_text(own)} | {median_text(shortfall)} | {counts} |")


in_branch = [row["signoff"] for row in hops.get("inside one branch", []) if row["signoff"]
             and not row["signoff"]["port_start"]
             and row["signoff"]["launch_branch"] == row["signoff"]["capture_branch"]]
requirement_row("scan hops inside one branch", in_branch)
across = [row["signoff"] for row in hops.get("across branches", []) if row["signoff"]]
requirement_row("scan hops across branches", across)
sram = [row["signoff"] for row in rows.values() if row["class"] == "SRAM inputs" and row["signoff"]]
requirement_row("SRAM inputs", sram)
lines.append("")
lines.append(f"Buffers are counted at the median hold buffer delay ({buffer_delay:.1f} ps) on the median shortfall.")
lines.append("")

# Buffers each group would need at a margin, endpoint by endpoint
lines.append("Buffers needed at a margin above the uncertainty, summed endpoint by endpoint as ceil((shortfall + margin) / "
             f"{buffer_delay:.1f} ps), on the tree step's timing (a) and on sign-off's (b); endpoints needing any in brackets:")
lines.append("")
lines.append("| endpoints | view | 0 | 5 | 10 | 15 | 20 | 25 |")
lines.append("|---|---|---|---|---|---|---|---|")


def shortfall_of(figures):
    return (figures["capture"] - figures["launch"] - figures["crpr"] + figures["uncertainty"] + figures["hold"]
            - (figures["cell"] + figures["wire"] + figures["block"] - figures["buffer_delay"]))


groups = {"scan hops inside one branch": hops.get("inside one branch", []),
          "scan hops across branches": hops.get("across branches", []),
          "scan from a port": hops.get("from a port", []),
          "SRAM inputs": [row for row in rows.values() if row["class"] == "SRAM inputs"],
          "other": [row for row in rows.values() if row["class"] == "other"]}
for label, members in groups.items():
    if not members:
        continue
    for view in ("tree", "signoff"):
        found = [shortfall_of(row[view]) for row in members if row[view]]
        cells = []
        for margin in (0, 5, 10, 15, 20, 25):
            needs = [max(0, math.ceil((value + margin) / buffer_delay)) for value in found]
            cells.append(f"{sum(needs)} ({sum(1 for n in needs if n)})")
        lines.append(f"| {label} | {'(a)' if view == 'tree' else '(b)'} | " + " | ".join(cells) + " |")
lines.append("")
lines.append("These count each endpoint alone, so a buffer shared by several endpoints is counted for each.")
lines.append("")

args.output.write_text("\n".join(lines) + "\n")
if args.json:
    args.json.write_text(json.dumps({endpoint: {**row, "split": splits.get(endpoint)} for endpoint, row in rows.items()}))
print(f"{args.output}: {len(rows)} repaired endpoints")
