"""Hold buffers of one level's database, by the class of endpoint that each serves.

Run inside OpenROAD's Python with the level's flow environment: openroad -python -no_init hold_buffers.py ...
"""
import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech, get_db_block

HOLD_NAME = re.compile(r"hold\d+")
CLASSES = ["SRAM inputs", "slice ports", "scan paths", "other"]
PS = 1e12

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--spef", help="fast-corner parasitics; without it they are estimated from placement")
parser.add_argument("--tree-database", help="the clock-tree stage's database, to tell its buffers from later ones")
parser.add_argument("--log", help="the stage log whose count of inserted hold buffers the database must match")
parser.add_argument("--worst", type=int, default=5, help="endpoints listed in each class")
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
    os._exit(0 if verdict.startswith("DONE") else 1)


for path in filter(None, [args.database, args.spef, args.tree_database, args.log]):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        finish(f"FAIL {args.level}: {path} is missing or empty")

# evalTclString returns a Tcl error's message as if it were a result, so
# every command runs under catch and its status is checked here.
tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString(f"set ::hold_status [catch {{{command}}} ::hold_result]")
    result = design.evalTclString("set ::hold_result")
    if status != "0":
        finish(f"FAIL {args.level}: {command.splitlines()[0][:80]}: {result.strip()[:300]}")
    return result


def quoted(name):
    if re.search(r"[{}\\]", name):
        finish(f"FAIL {args.level}: can't pass the name {name} to the timer")
    return "{" + name + "}"


# Timing as the tree step's repair saw it, at the fast corner alone
os.environ["CORNERS"] = "fast"
scripts = Path(__file__).resolve().parent
tcl(f"source {scripts / 'libraries.tcl'}")
tcl(f"source {scripts / 'flow_checks.tcl'}")
tcl(f"read_db {args.database}")
tcl("set ::clock_tree_built 1")
tcl("read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc")
tcl("set_propagated_clock [all_clocks]")
tcl("unset_case_analysis [get_ports $::env(TEST_PORTS)]")
tcl("unset_case_analysis [get_pins $::env(BIST_MODE_PIN)]")
tcl("set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]")
derate = os.environ.get("BLOCK_EARLY_DERATE")
if derate:
    tcl(f"set_timing_derate -early -cell_delay {derate} [get_cells -filter \"ref_name == stats_slice\" *]")
tcl("source $::env(PLATFORM_DIR)/setRC.tcl")
if args.spef:
    tcl(f"read_spef {args.spef}")
    parasitics = f"extracted ({args.spef})"
else:
    tcl("set_wire_rc -clock -layer M5")
    tcl("estimate_parasitics -placement")
    parasitics = "estimated from placement, clock wires on M5 as in the tree step"

block = get_db_block()


def signal_pins(master, direction):
    return [m.getName() for m in master.getMTerms()
            if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == direction]


# Hold buffers. repair_timing -hold names each one hold<N>.
buffers = {}
misfits = []
for inst in block.getInsts():
    if not HOLD_NAME.fullmatch(inst.getName()):
        continue
    master = inst.getMaster()
    inputs, outputs = signal_pins(master, "INPUT"), signal_pins(master, "OUTPUT")
    if len(inputs) != 1 or len(outputs) != 1:
        misfits.append(f"{inst.getName()} ({master.getName()})")
        continue
    buffers[inst.getName()] = (inputs[0], outputs[0], master.getName())
if misfits:
    finish(f"FAIL {args.level}: {len(misfits)} cells named hold<N> are not buffers, first {misfits[0]}")
if not buffers:
    finish(f"FAIL {args.level}: no hold buffers (cells named hold<N>) in {args.database}")

lines.append(f"Hold buffers of {args.level} in {args.database}")
lines.append("")
lines.append("Hold buffers are the cells named hold<N>, as repair_timing -hold names them. Timing is OpenSTA's at")
lines.append("the fast corner alone, on the functional constraints with the test ports and the collar select left")
lines.append("free and the test ports' own paths at 10 ns, as in the repair" +
             (f", with the slices' arcs derated early by {derate}." if derate else "."))
lines.append(f"Parasitics: {parasitics}.")
lines.append("Classes, by the endpoint served: SRAM inputs (pins of fake* macros), slice ports (pins of hardened")
lines.append("blocks), scan paths (SI pins, lockup latches, scan_out ports, and D pins reached through a scan mux's")
lines.append("scan input), other.")

if args.log:
    counts = [int(n) for n in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", Path(args.log).read_text())]
    if not counts:
        finish(f"FAIL {args.level}: {args.log} reports no hold buffers inserted (RSZ-0032)")
    if sum(counts) != len(buffers):
        finish(f"FAIL {args.level}: {args.log} reports {sum(counts)} hold buffers inserted, the database holds {len(buffers)}")
    lines.append(f"The stage log reports {sum(counts)} inserted, as many as the database holds.")

stage_of = {}
if args.tree_database:
    tree = odb.dbDatabase.create()
    odb.read_db(tree, args.tree_database)
    tree_names = {inst.getName() for inst in tree.getChip().getBlock().getInsts() if HOLD_NAME.fullmatch(inst.getName())}
    for name in buffers:
        stage_of[name] = "tree" if name in tree_names else "later"
    lines.append(f"Of the {len(buffers)} hold buffers, {sum(v == 'tree' for v in stage_of.values())} stand in "
                 f"{args.tree_database} (the tree step's, by name) and {sum(v == 'later' for v in stage_of.values())} "
                 "came later.")


def json_reports(commands):
    """Run report commands, each after a marker, and return the parsed checks for each."""
    text = tcl("utl::redirectStringBegin\n"
               + "\n".join(f"utl::report {quoted('@report ' + key)}\n{command}" for key, command in commands)
               + "\nutl::redirectStringEnd")
    found = {}
    for part in text.split("@report ")[1:]:
        key, _, body = part.partition("\n")
        # Clocks of no common period (clk, ring_clk, tck at the top) are
        # warned about at the first report; that warning alone is dropped.
        body = "\n".join(line for line in body.splitlines() if not line.startswith("[WARNING STA-1010]"))
        try:
            found[key] = json.loads(body)["checks"]
        except (json.JSONDecodeError, KeyError):
            finish(f"FAIL {args.level}: unreadable timing report for {key}: {body.strip()[:200]}")
    missing = [key for key, _ in commands if key not in found]
    if missing:
        finish(f"FAIL {args.level}: no timing report for {len(missing)} items, first {missing[0]}")
    return found


def points(check):
    return check.get("source_path", [])


# odb keeps the netlist's escapes (bist_addr_q\[0\]) and the timer reports
# names without them, so the timer's names are used throughout.
def timer_name(name):
    return re.sub(r"\\(.)", r"\1", name)


instances = {timer_name(inst.getName()): inst for inst in block.getInsts()}


def clocked(master):
    return master.isBlock() or any(m.getSigType() == "CLOCK" for m in master.getMTerms())


def fanout_endpoints(name):
    """Register, macro and port inputs reached from a buffer through logic."""
    found = set()
    nets = [block.findInst(name).findITerm(buffers[name][1]).getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found.update(timer_name(bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getIoType() != "INPUT" or mterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            inst = iterm.getInst()
            if clocked(inst.getMaster()):
                found.add(f"{timer_name(inst.getName())}/{mterm.getName()}")
                continue
            nets.extend(out.getNet() for out in inst.getITerms()
                        if out.getMTerm().getIoType() == "OUTPUT" and out.getMTerm().getSigType() == "SIGNAL")
    return found


def report_to(endpoint):
    return (f"report_checks -to [concat [get_pins -quiet {quoted(endpoint)}] [get_ports -quiet {quoted(endpoint)}]] "
            "-path_delay min -format json")


# A buffer serves the endpoint of least slack among those whose worst hold
# path it lies on. The endpoints' own worst paths settle most buffers; the
# rest take the worst path through themselves, which is slower to find.
candidates = sorted(set().union(*(fanout_endpoints(name) for name in buffers)))
worst = {endpoint: checks for endpoint, checks in json_reports([(e, report_to(e)) for e in candidates]).items() if checks}
serves = {}
for endpoint, checks in sorted(worst.items(), key=lambda item: item[1][0]["slack"], reverse=True):
    for point in points(checks[0]):
        if point.get("instance") in buffers:
            serves[point["instance"]] = endpoint
rest = sorted(set(buffers) - set(serves))
through = json_reports([(name, f"report_checks -through [get_pins {name}/{buffers[name][1]}] -path_delay min -format json")
                        for name in rest])
untimed = []
for name in rest:
    if not through[name]:
        untimed.append(name)
        continue
    endpoint = through[name][0]["endpoint"]
    serves[name] = endpoint
    if endpoint not in worst:
        found = json_reports([(endpoint, report_to(endpoint))])[endpoint]
        if not found:
            finish(f"FAIL {args.level}: no hold path ends at {endpoint}, where one through {name} does")
        worst[endpoint] = found
endpoints = sorted(set(serves.values()))


def classify(check):
    endpoint = check["endpoint"]
    if "/" in endpoint:
        inst_name, pin = endpoint.rsplit("/", 1)
        inst = instances.get(inst_name)
        if inst is None or inst.findITerm(pin) is None:
            finish(f"FAIL {args.level}: endpoint {endpoint} is not in the database")
        master = inst.getMaster()
        if master.isBlock() and master.getName().startswith("fake"):
            return "SRAM inputs"
        if master.isBlock():
            return "slice ports"
        if pin == "SI" or inst.getName().startswith("scan_lockup"):
            return "scan paths"
    elif endpoint.startswith("scan_out"):
        return "scan paths"
    # A flop with an asynchronous reset takes scan data on its scan mux's
    # A2 (scan_swap.tcl), so its D pin is a scan endpoint on that path.
    if any(re.search(r"_scan_mux/A2$", point["pin"]) for point in points(check)):
        return "scan paths"
    return "other"


def inserted(check):
    """Hold buffers on a path and their cell delay in ps."""
    count = 0
    delay = 0.0
    path = points(check)
    for before, after in zip(path, path[1:]):
        instance = after.get("instance", "")
        if instance in buffers and before.get("instance") == instance:
            count += 1
            delay += (after["arrival"] - before["arrival"]) * PS
    return count, delay


by_class = defaultdict(list)
endpoint_buffers = defaultdict(list)
for name, endpoint in serves.items():
    endpoint_buffers[endpoint].append(name)
endpoint_class = {endpoint: classify(worst[endpoint][0]) for endpoint in endpoints}
for name, endpoint in serves.items():
    by_class[endpoint_class[endpoint]].append(name)


def requirement(check):
    launch = check["source_clock_path"][-1]["arrival"] * PS if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] * PS if check.get("target_clock_path") else 0.0
    crpr = -check.get("crpr", 0.0) * PS
    margin = check.get("margin", 0.0) * PS
    required = check["required_time"] * PS
    return {"required": required, "hold": margin, "skew": capture - launch - crpr,
            "uncertainty": required - capture - margin + crpr, "slack": check["slack"] * PS}


lines.append("")
stage_heading = f"{'tree':>6}{'later':>7}" if stage_of else ""
lines.append(f"{'class':<14}{'buffers':>8}{stage_heading}{'endpoints':>11}{'buffers per endpoint':>22}")
for name in CLASSES:
    members = by_class.get(name, [])
    served = {serves[b] for b in members}
    stages = ""
    if stage_of:
        stages = f"{sum(stage_of[b] == 'tree' for b in members):>6}{sum(stage_of[b] == 'later' for b in members):>7}"
    per = f"{len(members) / len(served):.1f}" if served else "-"
    lines.append(f"{name:<14}{len(members):>8}{stages}{len(served):>11}{per:>22}")
lines.append(f"{'total':<14}{len(serves):>8}{'':>{len(stage_heading)}}{len(endpoint_buffers):>11}")
if untimed:
    lines.append(f"{len(untimed)} buffers lie on no timed hold path and are in no class: {', '.join(untimed[:6])}"
                 + (" ..." if len(untimed) > 6 else ""))

lines.append("")
lines.append("Worst endpoints of each class, by buffers serving them and then by buffer delay on their worst hold path.")
lines.append("Required is the hold check's required time; it is the capture clock plus uncertainty and the library")
lines.append("hold (output delay at a port), less CRPR. Skew is capture less launch clock arrival, less CRPR; the data")
lines.append("path from the launch clock must be at least skew + uncertainty + hold long. Times in ps.")
for name in CLASSES:
    served = sorted({serves[b] for b in by_class.get(name, [])},
                    key=lambda e: (-len(endpoint_buffers[e]), -inserted(worst[e][0])[1], e))
    if not served:
        continue
    lines.append("")
    lines.append(f"{name}")
    lines.append(f"  {'endpoint':<44}{'buffers':>8}{'on path':>8}{'delay':>7}{'required':>9}{'hold':>6}{'skew':>7}"
                 f"{'uncert':>7}{'slack':>7}  startpoint")
    for endpoint in served[:args.worst]:
        check = worst[endpoint][0]
        on_path, delay = inserted(check)
        parts = requirement(check)
        lines.append(f"  {endpoint:<44}{len(endpoint_buffers[endpoint]):>8}{on_path:>8}{delay:>7.1f}"
                     f"{parts['required']:>9.1f}{parts['hold']:>6.1f}{parts['skew']:>7.1f}{parts['uncertainty']:>7.1f}"
                     f"{parts['slack']:>7.1f}  {check['startpoint']}")

finish(f"DONE {args.level}: {len(buffers)} hold buffers, " +
       ", ".join(f"{name} {len(by_class.get(name, []))}" for name in CLASSES) +
       (f", {len(untimed)} on no timed path" if untimed else ""))
