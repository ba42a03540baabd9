"""Hold cells of one level's database, by the class of endpoint that each serves.

Run inside OpenROAD's Python with the level's flow environment: openroad -python -no_init hold_buffers.py ...
"""
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from openroad import Design, Tech, get_db_block

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_lists import ListError, read_lists  # noqa: E402

HOLD_NAME = re.compile(r"hold\d+")
CLASSES = ["SRAM inputs", "slice ports", "scan paths", "other"]
STANDARD_TYPES = {"CORE", "CORE_FEEDTHRU", "CORE_TIEHIGH", "CORE_TIELOW"}
PS = 1e12

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--spef", help="fast-corner parasitics; without it they are estimated from placement")
parser.add_argument("--cells", nargs="+", required=True,
                    help="hold-cell lists of the stages that repaired hold, each beside its stage log")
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


for path in filter(None, [args.database, args.spef]):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        finish(f"FAIL {args.level}: {path} is missing or empty")

# Lists, and the stage logs' own counts where repair_timing inserted the cells
try:
    listed, lists = read_lists(args.cells)
except ListError as error:
    finish(f"FAIL {args.level}: {error}")
stages = [stage for _, stage, _ in lists]
stage_notes = []
for path, stage, sections in lists:
    log = path.parent / f"{stage}.log"
    repaired = [master for command, members in sections if command.startswith("repair_timing ")
                for _, master in members]
    counts = []
    if log.is_file():
        counts = [int(n) for n in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", log.read_text())]
    elif repaired:
        finish(f"FAIL {args.level}: {path} lists cells of repair_timing, and there is no stage log {log}")
    # The repair's own count leaves out some delay cells (182 reported for
    # 402 HB4xp67 inserted in one trial), so it is compared only where every
    # listed cell is a plain buffer. The list, taken from the database, stands.
    delay_cells = any(master.startswith("HB") for master in repaired)
    if not delay_cells and sum(counts) != len(repaired):
        finish(f"FAIL {args.level}: {log} reports {sum(counts)} hold buffers inserted (RSZ-0032), "
               f"{path} lists {len(repaired)} from repair_timing")
    note = "    " + ", ".join(f"{len(members)} by {command}" for command, members in sections)
    if counts:
        note += f", {sum(counts)} by its log (RSZ-0032{', not compared, since delay cells are listed' if delay_cells else ''})"
    stage_notes.append(note)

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


# odb keeps the netlist's escapes (bist_addr_q\[0\]) and the timer reports
# names without them, so the timer's names are used throughout.
def timer_name(name):
    return re.sub(r"\\(.)", r"\1", name)


instances = {timer_name(inst.getName()): inst for inst in block.getInsts()}

# Hold cells: the listed cells still in the database, by their master now
cells = {}
misfits = []
for name, (stage, _) in listed.items():
    inst = block.findInst(name)
    if inst is None:
        continue
    outputs = signal_pins(inst.getMaster(), "OUTPUT")
    if len(outputs) != 1:
        misfits.append(f"{name} ({inst.getMaster().getName()})")
        continue
    cells[timer_name(name)] = (inst, outputs[0], stage)
if misfits:
    finish(f"FAIL {args.level}: {len(misfits)} listed cells have other than one output, first {misfits[0]}")
unlisted = sorted(inst.getName() for inst in block.getInsts()
                  if HOLD_NAME.fullmatch(inst.getName()) and inst.getName() not in listed)
if unlisted:
    finish(f"FAIL {args.level}: {len(unlisted)} cells named hold<N> are in no hold-cell list, first {unlisted[0]}")
if not cells:
    finish(f"FAIL {args.level}: no listed hold cell is in {args.database}")


def area(master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


standard = [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() in STANDARD_TYPES]
standard_area = sum(area(inst.getMaster()) for inst in standard)
hold_area = sum(area(inst.getMaster()) for inst, _, _ in cells.values())

lines.append(f"Hold cells of {args.level} in {args.database}")
lines.append("")
lines.append("Hold cells are the cells that the stages' lists record as inserted by hold repair and that are still")
lines.append("in the database, whatever their master or name, counted by their master now. Timing is OpenSTA's at")
lines.append("the fast corner alone, on the functional constraints with the test ports and the collar select left")
lines.append("free and the test ports' own paths at 10 ns, as in the repair.")
lines.append(f"Parasitics: {parasitics}.")
lines.append("Classes, by the endpoint served: SRAM inputs (pins of fake* macros), slice ports (pins of hardened")
lines.append("blocks), scan paths (SI pins, lockup latches, scan_out ports, and D pins reached through a scan mux's")
lines.append("scan input), other.")
lines.append("")
lines.append("Lists, by the stage that inserted the cells:")
for (path, stage, sections), note in zip(lists, stage_notes):
    members = [name for _, found in sections for name, _ in found]
    kept = [name for name in members if timer_name(name) in cells]
    resized = sum(cells[timer_name(name)][0].getMaster().getName() != listed[name][1] for name in kept)
    lines.append(f"  {stage} ({path}):")
    lines.append(note + ";")
    lines.append(f"    {len(kept)} in the database, {len(members) - len(kept)} removed since, {resized} with another master.")
lines.append("")
lines.append(f"Hold cells: {len(cells):,} of {len(standard):,} placed standard cells "
             f"({100.0 * len(cells) / len(standard):.1f}%), {hold_area:.1f} um2 of {standard_area:.1f} um2 of "
             f"standard-cell area ({100.0 * hold_area / standard_area:.1f}%).")
lines.append("Placed standard cells leave out fill, tap and spacer cells, macros and hardened blocks.")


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


def clocked(master):
    return master.isBlock() or any(m.getSigType() == "CLOCK" for m in master.getMTerms())


def fanout_endpoints(name):
    """Register, macro and port inputs reached from a hold cell through logic."""
    found = set()
    inst, output, _ = cells[name]
    nets = [inst.findITerm(output).getNet()]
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


# A hold cell serves the endpoint of least slack among those whose worst
# hold path it lies on. The endpoints' own worst paths settle most cells;
# the rest take the worst path through themselves, which is slower to find.
candidates = sorted(set().union(*(fanout_endpoints(name) for name in cells)))
worst = {endpoint: checks for endpoint, checks in json_reports([(e, report_to(e)) for e in candidates]).items() if checks}
serves = {}
for endpoint, checks in sorted(worst.items(), key=lambda item: item[1][0]["slack"], reverse=True):
    for point in points(checks[0]):
        if point.get("instance") in cells:
            serves[point["instance"]] = endpoint
rest = sorted(set(cells) - set(serves))
through = json_reports([(name, f"report_checks -through [get_pins {quoted(name + '/' + cells[name][1])}] "
                               "-path_delay min -format json") for name in rest])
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
    """Hold cells on a path and their cell delay in ps."""
    count = 0
    delay = 0.0
    path = points(check)
    for before, after in zip(path, path[1:]):
        instance = after.get("instance", "")
        if instance in cells and before.get("instance") == instance:
            count += 1
            delay += (after["arrival"] - before["arrival"]) * PS
    return count, delay


by_class = defaultdict(list)
endpoint_cells = defaultdict(list)
for name, endpoint in serves.items():
    endpoint_cells[endpoint].append(name)
endpoint_class = {endpoint: classify(worst[endpoint][0]) for endpoint in endpoints}
for name, endpoint in serves.items():
    by_class[endpoint_class[endpoint]].append(name)


def requirement(check):
    # A path from an input port has no launch clock path. Its budget counts
    # from the registers' mean clock arrival (a reference pin), which is its
    # first arrival at a minimum input delay of 0.
    if check.get("source_clock_path"):
        launch = check["source_clock_path"][-1]["arrival"] * PS
    else:
        launch = check["source_path"][0]["arrival"] * PS if check.get("source_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] * PS if check.get("target_clock_path") else 0.0
    crpr = -check.get("crpr", 0.0) * PS
    margin = check.get("margin", 0.0) * PS
    required = check["required_time"] * PS
    return {"required": required, "hold": margin, "skew": capture - launch - crpr,
            "uncertainty": required - capture - margin + crpr, "slack": check["slack"] * PS}


def stage_counts(names):
    found = Counter(cells[name][2] for name in names)
    return "".join(f"{found[stage]:>{len(stage) + 2}}" for stage in stages)


def names_area(names):
    return sum(area(cells[name][0].getMaster()) for name in names)


stage_heading = "".join(f"{stage:>{len(stage) + 2}}" for stage in stages)
lines.append("")
lines.append(f"{'class':<14}{'cells':>8}{stage_heading}{'area um2':>10}{'endpoints':>11}{'cells per endpoint':>20}")
for name in CLASSES:
    members = by_class.get(name, [])
    served = {serves[member] for member in members}
    per = f"{len(members) / len(served):.1f}" if served else "-"
    lines.append(f"{name:<14}{len(members):>8}{stage_counts(members)}{names_area(members):>10.1f}{len(served):>11}{per:>20}")
if untimed:
    lines.append(f"{'no class':<14}{len(untimed):>8}{stage_counts(untimed)}{names_area(untimed):>10.1f}")
lines.append(f"{'total':<14}{len(cells):>8}{stage_counts(cells)}{hold_area:>10.1f}{len(endpoint_cells):>11}")
if untimed:
    lines.append(f"{len(untimed)} hold cells lie on no timed hold path and are in no class: {', '.join(untimed[:6])}"
                 + (" ..." if len(untimed) > 6 else ""))

by_master = defaultdict(list)
for name, (inst, _, _) in cells.items():
    by_master[inst.getMaster().getName()].append(name)
lines.append("")
lines.append(f"{'master':<26}{'cells':>8}{stage_heading}{'area um2':>10}")
for master, members in sorted(by_master.items(), key=lambda item: (-len(item[1]), item[0])):
    lines.append(f"{master:<26}{len(members):>8}{stage_counts(members)}{names_area(members):>10.1f}")

lines.append("")
lines.append("Worst endpoints of each class, by hold cells serving them and then by their delay on the worst hold path.")
lines.append("Required is the hold check's required time; it is the capture clock plus uncertainty and the library")
lines.append("hold (output delay at a port), less CRPR. Skew is capture less launch clock arrival, less CRPR; the data")
lines.append("path from the launch clock must be at least skew + uncertainty + hold long. Times in ps.")
for name in CLASSES:
    served = sorted({serves[b] for b in by_class.get(name, [])},
                    key=lambda e: (-len(endpoint_cells[e]), -inserted(worst[e][0])[1], e))
    if not served:
        continue
    lines.append("")
    lines.append(f"{name}")
    lines.append(f"  {'endpoint':<44}{'cells':>8}{'on path':>8}{'delay':>7}{'required':>9}{'hold':>6}{'skew':>7}"
                 f"{'uncert':>7}{'slack':>7}  startpoint")
    for endpoint in served[:args.worst]:
        check = worst[endpoint][0]
        on_path, delay = inserted(check)
        parts = requirement(check)
        lines.append(f"  {endpoint:<44}{len(endpoint_cells[endpoint]):>8}{on_path:>8}{delay:>7.1f}"
                     f"{parts['required']:>9.1f}{parts['hold']:>6.1f}{parts['skew']:>7.1f}{parts['uncertainty']:>7.1f}"
                     f"{parts['slack']:>7.1f}  {check['startpoint']}")

finish(f"DONE {args.level}: {len(cells)} hold cells, {hold_area:.1f} um2 "
       f"({100.0 * hold_area / standard_area:.1f}% of standard-cell area), " +
       ", ".join(f"{name} {len(by_class.get(name, []))}" for name in CLASSES) +
       (f", {len(untimed)} on no timed path" if untimed else ""))
