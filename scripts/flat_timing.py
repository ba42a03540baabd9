#!/usr/bin/env python3
"""Flat timing of the top and its slices in every mode at the slow and fast corners."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func", "shift", "capture", "bist", "tap"]
CORNERS = ["slow", "fast"]
SESSION_SECONDS = 1200

RESULT = re.compile(
    r"^flat (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) "
    r"setup_slack (\S+) hold_slack (\S+) unconstrained (\d+) spares (\d+) partial (\d+) clocks (\S+) widest (\d+)$", re.M)


def session(mode, corner, args, work):
    log = work / f"{mode}_{corner}.log"
    env = dict(os.environ, MODE=mode, CORNER=corner, REPORT=str(work / f"{mode}_{corner}"),
               SLICE_VIEWS=args.slice_views, TOP_VIEWS=args.top_views)
    if args.sdc:
        env["SDC"] = args.sdc
    command = ["sta", "-no_init", "-exit", "-threads", "1", "scripts/flat_timing.tcl"]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return mode, corner, None, f"timed out after {SESSION_SECONDS} s"
    log.write_text(result.stdout + result.stderr)
    match = RESULT.search(result.stdout)
    if result.returncode != 0 or match is None:
        errors = re.findall(r"^Error.*$", result.stdout + result.stderr, re.M)
        return mode, corner, None, errors[0] if errors else f"no result, see {log}"
    return mode, corner, match.groups(), None


def parasitics(prefix):
    record = Path(f"{prefix}.txt")
    if not record.is_file():
        raise FileNotFoundError(f"no views record {record}")
    match = re.search(r"^parasitics (\S+)$", record.read_text(), re.M)
    if match is None:
        raise ValueError(f"{record} names no parasitics")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-views", required=True, help="netlist and SPEF of the slice, without extension")
    parser.add_argument("--top-views", required=True, help="netlist and SPEF of the top, without extension")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--sdc", help="one SDC in place of each mode's own")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--report", default="build/checks/flat_timing.txt")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = ["Flat timing of stats_top with four stats_slice netlists", ""]

    def finish(verdict, status=1):
        lines.append(verdict)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if verdict.startswith("PASS") else status

    try:
        kinds = {level: parasitics(prefix) for level, prefix in
                 (("stats_slice", args.slice_views), ("stats_top", args.top_views))}
        for prefix in (args.slice_views, args.top_views):
            for extension in (".v", ".spef"):
                if not Path(prefix + extension).is_file():
                    raise FileNotFoundError(f"no {prefix}{extension}")
    except (OSError, ValueError) as error:
        return finish(f"FAIL flat timing cannot run: {error}", 2)

    runs = [(mode, corner) for corner in args.corners for mode in args.modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: session(*run, args, work), runs))

    lines.append(f"Parasitics: slice {kinds['stats_slice']}, top {kinds['stats_top']}.")
    lines.append("")
    lines.append(f"{'mode':<9}{'corner':<7}{'setup WNS':>10}{'setup TNS':>11}{'hold WNS':>10}{'hold TNS':>10}"
                 f"{'worst setup':>13}{'worst hold':>12}{'unconstr.':>11}{'spares':>8}{'partial':>9}  clocks")
    failed = []
    broken = []
    clocks = set()
    for mode, corner, figures, error in results:
        if figures is None:
            lines.append(f"{mode:<9}{corner:<7}  cannot run: {error}")
            broken.append(f"{mode}/{corner}")
            continue
        _, _, setup_wns, setup_tns, hold_wns, hold_tns, setup_slack, hold_slack, unconstrained, spares, partial, clock, _ = \
            figures
        clocks.add(clock)
        lines.append(f"{mode:<9}{corner:<7}{float(setup_wns):>10.1f}{float(setup_tns):>11.1f}{float(hold_wns):>10.1f}"
                     f"{float(hold_tns):>10.1f}{float(setup_slack):>13.1f}{float(hold_slack):>12.1f}{int(unconstrained):>11}{int(spares):>8}"
                     f"{int(partial):>9}  {clock}")
        if float(setup_slack) < 0 or float(hold_slack) < 0 or int(unconstrained) > 0 or int(partial) > 0:
            failed.append(f"{mode}/{corner}")
    lines.append("")
    lines.append("Times in ps. Spares counts the spare flops' pins that check_setup finds without a clock, since "
                 "their clock is tied low; they are not counted as unconstrained. Partial counts the drivers whose "
                 "nets the SPEF covers only in part. Worst paths, "
                 f"unconstrained endpoints and those drivers are in MODE_CORNER.max, .min, .unconstrained and "
                 f".parasitics under {work}.")

    estimate = []
    if "estimated" in kinds.values():
        estimate.append("parasitics estimated from placement")
    if "ideal" in clocks:
        estimate.append("ideal clocks, no tree built")
    if estimate:
        lines.append(f"These figures are an estimate: {' and '.join(estimate)}.")
    lines.append("")

    qualifier = f" (estimate: {', '.join(estimate)})" if estimate else ""
    if broken:
        return finish(f"FAIL flat timing: {len(broken)} of {len(runs)} sessions could not run ({', '.join(broken)})", 2)
    worst_setup = min(float(r[2][6]) for r in results)
    worst_hold = min(float(r[2][7]) for r in results)
    verdict = "FAIL" if failed else "PASS"
    detail = f", failing in {', '.join(failed)}" if failed else ""
    return finish(f"{verdict} flat timing: worst setup slack {worst_setup:.1f} ps, worst hold slack {worst_hold:.1f} ps "
                  f"over {len(runs)} mode and corner runs{detail}{qualifier}")


if __name__ == "__main__":
    sys.exit(main())
