#!/usr/bin/env python3
"""Liberty views of both levels against flat timing at their ports, and every mode's constraints read onto the routed netlists."""
import argparse
import csv
import fnmatch
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
PARTS = ["context", "levels", "constraints"]
TOP_MODES = ["func", "shift", "capture", "bist", "tap"]
SDC_MODES = {"stats_slice": ["func", "capture", "bist", "shift"],
             "stats_top": ["func", "capture", "bist", "tap", "shift"]}
LOADS = {"stats_slice": 3, "stats_top": 5}
# Ports that the session writing each view times on the shift period, as
# TEST_PORTS in the Makefile
TEST_PORTS = {"stats_slice": "test_mode scan_en", "stats_top": "test_mode scan_en trst_n"}
SESSION_SECONDS = 1800

SLICE_GROUPS = [
    ("pixel stream", ["pix_*"]),
    ("configuration", ["cfg_*"]),
    ("readout request", ["rd_req", "rd_copy", "rd_addr"]),
    ("readout data", ["rd_valid", "rd_data"]),
    ("frame status", ["ready", "frame_done", "frame_abort"]),
    ("BIST in", ["bist_mode", "bist_valid", "bist_write", "bist_addr", "bist_data", "bist_last"]),
    ("BIST out", ["bist_fail", "bist_done"]),
    ("scan_in", ["scan_in"]),
    ("scan_out", ["scan_out"]),
    ("test_mode/scan_en", ["test_mode", "scan_en"]),
    ("rst_n", ["rst_n"]),
]
TOP_GROUPS = [
    ("pixel streams", ["pix*_*"]),
    ("phase-detect stream", ["pd_*"]),
    ("statistics stream", ["st_*"]),
    ("register ring", ["ring_in_*", "ring_out_*"]),
    ("TAP", ["tms", "tdi", "tdo"]),
    ("scan_in", ["scan_in"]),
    ("scan_out", ["scan_out"]),
    ("test_mode/scan_en", ["test_mode", "scan_en"]),
    ("resets", ["rst_n", "ring_rst_n", "trst_n"]),
]
GROUPS = {"stats_slice": SLICE_GROUPS, "stats_top": TOP_GROUPS}
CLOCKS = {"clk", "ring_clk", "tck"}

# Tool output that carries no finding: the banner, the kit's own Liberty
# warning about timing groups on output pins of a few cells, the note on
# every clock gate enable that is taken as unknown in the test modes, and
# the top's clocks without a common period, whose crossings have a maximum
# delay of their own
NOISE = [
    r"OpenSTA \S+ .*Copyright.*",
    r"License GPLv3.*",
    r"This is free software, and you are free to change and redistribute it",
    r"under certain conditions; type `show_copying' for details\. ?",
    r"This program comes with ABSOLUTELY NO WARRANTY; for details type `show_warranty'\.",
    r"Warning 1212: \S+/asap7sc7p5t_\S+ line \d+, timing group from output port\.",
    r"Warning 1521: propagated logic value 1 differs from constraint value of X on pin \S+/(?:SE|ENA)\.",
    r"Warning 1010: No common period was found between clocks (?:clk|ring_clk|tck) and (?:clk|ring_clk|tck)\.",
    r"",
]
NOISE = re.compile("|".join(f"(?:{pattern})" for pattern in NOISE))
RESULT = re.compile(r"^(?:reference|reference_view|partial|crpr|done|sdc begin|sdc end)(?:\s|$)")
# Largest difference in ps between the slack at a pin, taken without CRPR,
# and a path search through the pin with it
CRPR_LIMIT = 1.0


class CheckError(Exception):
    pass


def hold_false(level, sdc_dir):
    """Ports whose hold checks the level's mission-mode constraints declare
    false, from those constraints and the files that they source."""
    top = Path(sdc_dir) / f"{level}_func.sdc"
    if not top.is_file():
        raise CheckError(f"no constraints {top}")
    files = [top] + [Path(sdc_dir) / name for name in
                     re.findall(r"^source \[file join \$sdc_dir (\S+)\]", top.read_text(), re.M)]
    ports = set()
    for path in files:
        if not path.is_file():
            raise CheckError(f"{top} sources {path}, which is missing")
        for names in re.findall(r"^set_false_path -hold -from \[get_ports \{?([^]}]+)\}?\]\s*$", path.read_text(), re.M):
            ports.update(names.split())
    return ports


def group_of(level, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in CLOCKS:
        return None
    for name, patterns in GROUPS[level]:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    raise CheckError(f"{level} pin {pin} belongs to no port group")


def session(name, env, work):
    """One sta session. Every line it prints must be a result or known noise."""
    log = work / f"{name}.log"
    command = ["sta", "-no_init", "-exit", "-threads", "1", "scripts/check_views.tcl"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, env=dict(os.environ, **env), capture_output=True, text=True,
                                timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        raise CheckError(f"{name}: timed out after {SESSION_SECONDS} s")
    seconds = time.monotonic() - start
    log.write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0 or "done" not in lines:
        errors = [line for line in lines if line.startswith("Error")]
        raise CheckError(f"{name}: {errors[0] if errors else 'no result'}, see {log}")

    results = []
    inside = False
    for line in lines:
        if line == "sdc begin":
            inside = True
        elif line == "sdc end":
            inside = False
        elif inside:
            results.append(f"sdc finding: {line}")
            continue
        if RESULT.match(line):
            results.append(line)
        elif not NOISE.fullmatch(line):
            raise CheckError(f"{name}: unexpected output '{line}', see {log}")
    partial = [int(line.split()[1]) for line in results if line.startswith("partial ")]
    if partial and partial[0] > 0:
        raise CheckError(f"{name}: {partial[0]} drivers with partial parasitics, see {work / name}.parasitics")
    for line in results:
        if line.startswith("crpr "):
            _, pin, side, at_pin, searched = line.split()
            if "INF" in (at_pin, searched) and at_pin != searched:
                raise CheckError(f"{name}: {pin} has a {side} slack of {at_pin} at the pin and {searched} by path search")
            if "INF" not in (at_pin, searched) and abs(float(searched) - float(at_pin)) > CRPR_LIMIT:
                raise CheckError(f"{name}: {side} slack at {pin} is {float(at_pin):.1f} ps, and "
                                 f"{float(searched):.1f} ps by path search with CRPR")
    return results, seconds


def crpr_spread(results):
    spread = [abs(float(fields[4]) - float(fields[3])) for fields in (line.split() for line in results)
              if fields[0] == "crpr" and "INF" not in fields[3:]]
    return max(spread, default=0.0), len(spread)


def read_pins(path):
    if not path.is_file():
        raise CheckError(f"no pin table {path}")
    pins = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                setup = math.inf if row["setup"] == "INF" else float(row["setup"])
                hold = math.inf if row["hold"] == "INF" else float(row["hold"])
                pins[(row["instance"], row["pin"])] = {"direction": row["direction"], "setup": setup, "hold": hold,
                                                       "slew": float(row["slew"]), "ends": row["ends"]}
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: cannot read row {row}")
    if not pins:
        raise CheckError(f"{path} holds no pins")
    return pins


def wrapper(level, netlist, path):
    """A module of the level's ports around one instance of its Liberty view."""
    text = Path(netlist).read_text()
    module = re.search(rf"^module {level}\b.*?^endmodule", text, re.M | re.S)
    if module is None:
        raise CheckError(f"no module {level} in {netlist}")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", module.group(0), re.M)
    if not ports:
        raise CheckError(f"no ports in module {level} of {netlist}")
    names = [name for _, _, name in ports]
    lines = [f"module {level}_view ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append(f"  {level} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def clock_slews(path):
    return {key[0]: value["slew"] for key, value in read_pins(path).items() if key[1] == "clk"}


def compare(level, flat, view, offset=0.0, declared=()):
    """Per port group, the worst slack of each analysis and the pin where the
    view is most optimistic. Setup and hold differences are view minus flat,
    so a positive figure is optimism. A hold check that the view leaves out
    at a port in declared, whose hold the level's constraints declare false,
    is listed with its flat slack instead."""
    groups = {}
    for key, measured in flat.items():
        if key not in view:
            raise CheckError(f"{'/'.join(key)} is missing from the view's analysis")
        group = group_of(level, key[1])
        if group is None:
            continue
        modelled = view[key]
        setup, hold = measured["setup"], measured["hold"]

        # Align the top's port budgets to the view's reference register
        if modelled["ends"] == "port" and offset:
            sign = -1 if measured["direction"] == "input" else 1
            setup += sign * offset
            hold -= sign * offset

        entry = groups.setdefault(group, {"flat": [math.inf, math.inf], "view": [math.inf, math.inf],
                                          "optimism": None, "declared": []})
        for index, (reference, model) in enumerate(((setup, modelled["setup"]), (hold, modelled["hold"]))):
            entry["flat"][index] = min(entry["flat"][index], reference)
            entry["view"][index] = min(entry["view"][index], model)
            if math.isinf(reference):
                continue
            if index == 1 and math.isinf(model) and re.sub(r"\[\d+\]$", "", key[1]) in declared:
                entry["declared"].append({"pin": "/".join(key), "slack": reference})
                continue
            difference = model - reference
            if entry["optimism"] is None or difference > entry["optimism"]["value"]:
                entry["optimism"] = {"value": difference, "check": ("setup", "hold")[index], "pin": "/".join(key),
                                     "slew": measured["slew"], "ends": modelled["ends"]}
    for key in view:
        if key not in flat:
            raise CheckError(f"{'/'.join(key)} is missing from the flat analysis")
    return groups


def merge(total, groups, label):
    for group, entry in groups.items():
        into = total.setdefault(group, {"flat": [math.inf, math.inf], "view": [math.inf, math.inf], "optimism": None,
                                        "declared": []})
        for side in ("flat", "view"):
            into[side] = [min(a, b) for a, b in zip(into[side], entry[side])]
        into["declared"] += [dict(item, mode=label) for item in entry["declared"]]
        optimism = entry["optimism"]
        if optimism is not None and (into["optimism"] is None or optimism["value"] > into["optimism"]["value"]):
            into["optimism"] = dict(optimism, mode=label)


def figure(value):
    return "none" if math.isinf(value) else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def declared_items(corner, level, groups, failures, context):
    """One line for each group's hold checks that the view leaves out as
    declared false, with the worst flat slack, which must be met."""
    lines = []
    for name, _ in GROUPS[level]:
        items = groups.get(name, {}).get("declared", [])
        if not items:
            continue
        worst = min(items, key=lambda item: item["slack"])
        where = f"{worst['pin']}" + (f", {worst['mode']}" if worst.get("mode") else "")
        verdict = "met" if worst["slack"] >= 0 else "VIOLATED"
        lines.append(f"{context} {name} {corner}: no hold arc in the view, since the level's constraints declare "
                     f"hold false there; flat hold slack {worst['slack']:.1f} ps at {where}, the worst of {len(items)}, "
                     f"{verdict}")
        if worst["slack"] < 0:
            failures.append(f"{context} {name} {corner} (flat hold slack {worst['slack']:.1f} ps at {worst['pin']}, "
                            "declared false in the view)")
    return lines


def group_rows(corner, level, groups, tolerance, failures, context):
    rows = []
    for name, _ in GROUPS[level]:
        if name not in groups:
            continue
        entry = groups[name]
        optimism = entry["optimism"]
        if optimism is None:
            rows.append([corner, name, *map(figure, entry["flat"] + entry["view"]), "no path", "", "", ""])
            continue
        value = optimism["value"]
        mark = "*" if optimism["ends"] == "mixed" else ""
        rows.append([corner, name, figure(entry["flat"][0]), figure(entry["view"][0]), figure(entry["flat"][1]),
                     figure(entry["view"][1]), "no check" if math.isinf(value) else f"{value:+.1f}",
                     f"{optimism['check']} {optimism['pin']}{mark}", optimism.get("mode", ""),
                     f"{optimism['slew']:.0f}"])
        if value > tolerance:
            failures.append(f"{context} {name} {corner} "
                            f"({'no ' + optimism['check'] + ' check in the view' if math.isinf(value) else f'{value:+.1f} ps'}"
                            f" at {optimism['pin']})")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-views", required=True, help="netlist and SPEF of the slice, without extension")
    parser.add_argument("--top-views", required=True, help="netlist and SPEF of the top, without extension")
    parser.add_argument("--slice-libs", required=True, help="the slice's Liberty views, CORNER for the corner")
    parser.add_argument("--top-libs", required=True, help="the top's Liberty views, CORNER for the corner")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", default=TOP_MODES, help="modes of the top for the slices in context")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL_MODE=FILE",
                        help="read FILE in place of one mode's constraints")
    parser.add_argument("--sdc-dir", default="flow/sdc")
    parser.add_argument("--parts", nargs="+", choices=PARTS, default=PARTS,
                        help="the slices in the top's context, each level alone, the constraints")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest optimism of a view in ps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default="build/checks/views_check")
    parser.add_argument("--report", default="build/checks/views.txt")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = ["Liberty views against flat timing at the ports, and constraints read onto the routed netlists", ""]
    started = time.monotonic()

    def finish(verdict):
        lines.append(verdict)
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if verdict.startswith("PASS") else 1

    # Inputs
    try:
        overrides = {}
        for item in args.sdc:
            key, _, path = item.partition("=")
            if not path:
                raise CheckError(f"--sdc takes LEVEL_MODE=FILE, not {item}")
            overrides[key] = path
        for prefix in (args.slice_views, args.top_views):
            record = Path(f"{prefix}.txt")
            if not record.is_file():
                raise CheckError(f"no views record {record}")
            if not re.search(r"^parasitics extracted$", record.read_text(), re.M):
                raise CheckError(f"{record}: parasitics are not extracted, and views are written from routed levels only")
            for extension in (".v", ".spef"):
                if not Path(prefix + extension).is_file():
                    raise CheckError(f"no {prefix}{extension}")
        libs = {}
        for corner in args.corners:
            for level, pattern in (("stats_slice", args.slice_libs), ("stats_top", args.top_libs)):
                path = pattern.replace("CORNER", corner)
                if not Path(path).is_file():
                    raise CheckError(f"no {level} view {path}")
                libs[level, corner] = path
        sdcs = {}
        for level, modes in SDC_MODES.items():
            for mode in modes:
                path = overrides.pop(f"{level}_{mode}", f"{args.sdc_dir}/{level}_{mode}.sdc")
                if not Path(path).is_file():
                    raise CheckError(f"no constraints {path}")
                sdcs[level, mode] = path
        if overrides:
            raise CheckError(f"--sdc names no level and mode: {', '.join(overrides)}")
        for mode in args.modes:
            if mode not in SDC_MODES["stats_top"]:
                raise CheckError(f"no top mode {mode}")
        for level, prefix in (("stats_slice", args.slice_views), ("stats_top", args.top_views)):
            wrapper(level, prefix + ".v", work / f"{level}_view.v")
        declared = {level: hold_false(level, args.sdc_dir) for level in SDC_MODES}
    except (CheckError, OSError) as error:
        return finish(f"FAIL view check cannot run: {error}")

    common = {"SDC_DIR": args.sdc_dir, "PLATFORM_DIR": os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
              "SLICE_VIEWS": args.slice_views, "TOP_VIEWS": args.top_views}

    def context(corner, mode):
        name = f"context_{mode}_{corner}"
        view_results, view_seconds = session(f"{name}_view", dict(common, PART="context", ANALYSIS="view", CORNER=corner,
                                                                  MODE=mode, SLICE_LIB=libs["stats_slice", corner],
                                                                  OUTPUT=str(work / f"{name}_view")), work)
        reference = [line.split()[1:3] for line in view_results if line.startswith("reference ")]
        flat_results, flat_seconds = session(f"{name}_flat", dict(common, PART="context", ANALYSIS="flat", CORNER=corner,
                                                                  MODE=mode, REFERENCE=" ".join(sum(reference, [])),
                                                                  OUTPUT=str(work / f"{name}_flat")), work)
        arrival = {}
        for line in flat_results:
            fields = line.split()
            if fields[0] in ("reference", "reference_view") and fields[1] == "clk":
                arrival[fields[0]] = (fields[2], float(fields[3]))
        if set(arrival) != {"reference", "reference_view"}:
            raise CheckError(f"{name}: no reference register of clk, see {work / name}_flat.log")
        offset = arrival["reference_view"][1] - arrival["reference"][1]
        groups = compare("stats_slice", read_pins(work / f"{name}_flat.pins"), read_pins(work / f"{name}_view.pins"),
                         offset, declared["stats_slice"])
        return {"groups": groups, "offset": offset, "flat_reference": arrival["reference"][0],
                "view_reference": arrival["reference_view"][0], "seconds": view_seconds + flat_seconds,
                "clock": clock_slews(work / f"{name}_flat.pins"),
                "crpr": [crpr_spread(view_results), crpr_spread(flat_results)]}

    def level(level, corner):
        results = {}
        seconds = 0.0
        crpr = []
        for analysis in ("netlist", "view"):
            name = f"level_{level}_{corner}_{analysis}"
            env = dict(common, PART="level", LEVEL=level, ANALYSIS=analysis, CORNER=corner, LOAD=str(LOADS[level]),
                       LEVEL_LIB=libs[level, corner], WRAPPER=str(work / f"{level}_view.v"), OUTPUT=str(work / name),
                       TEST_PORTS=TEST_PORTS[level], HOLD_FALSE=" ".join(sorted(declared[level])))
            lines, spent = session(name, env, work)
            seconds += spent
            crpr.append(crpr_spread(lines))
            results[analysis] = read_pins(work / f"{name}.pins")
        return {"groups": compare(level, results["netlist"], results["view"], declared=declared[level]),
                "seconds": seconds, "crpr": crpr}

    def constraints(level, mode):
        name = f"sdc_{level}_{mode}"
        netlist = (args.slice_views if level == "stats_slice" else args.top_views) + ".v"
        env = dict(common, PART="sdc", LEVEL=level, CORNER=args.corners[0], NETLIST=netlist, SDC=sdcs[level, mode],
                   SLICE_LIB=libs["stats_slice", args.corners[0]], OUTPUT=str(work / name))
        results, seconds = session(name, env, work)
        findings = [line for line in results if line.startswith("sdc finding") or line.startswith("sdc error")]
        return {"findings": findings, "seconds": seconds}

    tasks = []
    if "context" in args.parts:
        tasks += [("context", corner, mode) for corner in args.corners for mode in args.modes]
    if "levels" in args.parts:
        tasks += [("level", level, corner) for level in ("stats_slice", "stats_top") for corner in args.corners]
    if "constraints" in args.parts:
        tasks += [("sdc", level, mode) for level, modes in SDC_MODES.items() for mode in modes]
    runners = {"context": context, "level": level, "sdc": constraints}

    def run(task):
        try:
            return task, runners[task[0]](*task[1:]), None
        except (CheckError, OSError) as error:
            return task, None, str(error)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(run, tasks))

    broken = [error for _, _, error in outcomes if error]
    done = {task: result for task, result, error in outcomes if not error}
    failures = []

    # Slices in context
    if "context" in args.parts:
        lines.append("Slices in the top's context")
        lines.append("---------------------------")
        lines.append("")
        lines.append(f"Flat: netlists and SPEF of {args.slice_views} under each slice of {args.top_views}. "
                     f"View: {args.slice_libs} in place of the slice. Worst slack over the paths through every pin of "
                     f"the four slices, over the modes {', '.join(args.modes)}. Optimism is the view's slack less the "
                     "flat slack at one pin; the slew is the flat run's at the first cell behind an input pin or at the "
                     "loads of an output pin.")
        lines.append("")
        rows = []
        notes = []
        declared_lines = []
        for corner in args.corners:
            total = {}
            for mode in args.modes:
                result = done.get(("context", corner, mode))
                if result is None:
                    continue
                merge(total, result["groups"], mode)
                notes.append(f"{corner} {mode}: clk port budgets count from {result['view_reference']} in the view and "
                             f"{result['flat_reference']} flat, {result['offset']:+.1f} ps apart")
            rows += group_rows(corner, "stats_slice", total, args.tolerance, failures, "slice in context")
            declared_lines += declared_items(corner, "stats_slice", total, failures, "slice in context")
        header = ["corner", "group", "setup flat", "setup view", "hold flat", "hold view", "optimism", "at pin", "mode",
                  "slew"]
        lines += table(header, rows)
        lines.append("")
        lines.append("Slack, optimism and slew in ps. Where the paths through a slice pin all start or end at ports of "
                     "the top, the flat slack is taken against the view's reference register, by the offsets below. "
                     "A pin marked * has paths to both ports and cells, and is not adjusted.")
        lines.append("")
        lines += [f"- {note}" for note in notes]
        lines += [f"- {line}" for line in declared_lines]
        slews = []
        for corner in args.corners:
            result = done.get(("context", corner, args.modes[0]))
            if result is not None:
                slews.append(f"{corner} " + ", ".join(f"{instance} {slew:.0f}" for instance, slew in
                                                      sorted(result["clock"].items())))
        lines.append(f"- clk slew at the first cells inside each slice ({args.modes[0]}, ps): " + "; ".join(slews))
        lines.append("")

    # Levels alone
    if "levels" in args.parts:
        lines.append("Each level alone")
        lines.append("----------------")
        lines.append("")
        lines.append("Netlist and SPEF (the top flat through the slices) against the level's view in a wrapper, both "
                     "with port delays of zero, 40 ps on data inputs, 20 ps on clk and the level's output load "
                     f"({LOADS['stats_slice']} fF slice, {LOADS['stats_top']} fF top), and with the exceptions of the "
                     "session that wrote the view: 10 ns from the test ports "
                     f"({TEST_PORTS['stats_slice']} slice, {TEST_PORTS['stats_top']} top) and no hold check from the "
                     "ports whose hold the level's constraints declare false "
                     f"({', '.join(sorted(declared['stats_slice']))} slice, {', '.join(sorted(declared['stats_top']))} "
                     f"top). Views: {args.slice_libs} and {args.top_libs}.")
        lines.append("")
        rows = []
        declared_lines = []
        for level_name in ("stats_slice", "stats_top"):
            for corner in args.corners:
                result = done.get(("level", level_name, corner))
                if result is not None:
                    rows += [[level_name] + row[:-2] + row[-1:] for row in
                             group_rows(corner, level_name, result["groups"], args.tolerance, failures, level_name)]
                    declared_lines += declared_items(corner, level_name, result["groups"], failures, level_name)
        header = ["level", "corner", "group", "setup netlist", "setup view", "hold netlist", "hold view", "optimism",
                  "at port", "slew"]
        lines += table(header, rows)
        lines.append("")
        if declared_lines:
            lines += [f"- {line}" for line in declared_lines]
            lines.append("")

    # Constraints
    if "constraints" in args.parts:
        lines.append("Constraints read onto the routed netlists")
        lines.append("-----------------------------------------")
        lines.append("")
        rows = []
        for (level_name, mode), path in sdcs.items():
            result = done.get(("sdc", level_name, mode))
            if result is None:
                continue
            findings = result["findings"]
            rows.append([level_name, mode, path, "clean" if not findings else f"{len(findings)} findings, first: {findings[0]}"])
            if findings:
                failures.append(f"{path}: {findings[0]}")
        lines += table(["level", "mode", "constraints", "result"], rows)
        lines.append("")

    # Slack at pins against path searches
    spreads = [spread for result in done.values() for spread in result.get("crpr", [])]
    lines.append(f"Slack at every pin is taken with CRPR off. The ten worst setup and hold pins of each timing session "
                 f"were searched again as paths with CRPR on: {sum(count for _, count in spreads)} pins, "
                 f"largest difference {max((spread for spread, _ in spreads), default=0.0):.2f} ps "
                 f"(limit {CRPR_LIMIT:.0f} ps).")
    lines.append("")

    # Run times
    spent = {}
    for task, result in done.items():
        spent[task[0]] = spent.get(task[0], 0.0) + result["seconds"]
    lines.append(f"Session time: context {spent.get('context', 0) / 60:.1f} min, levels {spent.get('level', 0) / 60:.1f} "
                 f"min, constraints {spent.get('sdc', 0) / 60:.1f} min, {args.jobs} jobs, "
                 f"{(time.monotonic() - started) / 60:.1f} min in all. Logs and pin tables are in {work}.")
    lines.append("")

    if broken:
        lines += [f"- cannot run: {error}" for error in broken]
        lines.append("")
        return finish(f"FAIL view check: {len(broken)} of {len(tasks)} runs could not run, first: {broken[0]}")
    if failures:
        return finish(f"FAIL view check: {len(failures)} findings over {args.tolerance:.0f} ps or in the constraints, "
                      f"first {'; '.join(failures[:3])}")
    if set(args.parts) != set(PARTS):
        return finish(f"PASS view check of {', '.join(args.parts)} only: every view within {args.tolerance:.0f} ps "
                      "of flat timing where timed, and every constraint matched where read")
    return finish(f"PASS view check: every view within {args.tolerance:.0f} ps of flat timing, and every "
                  "constraint matched")


if __name__ == "__main__":
    sys.exit(main())
