#!/usr/bin/env python3
"""Core clock skew across the hierarchy, timed flat at the slow and fast corners."""
import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["slow", "fast"]
SESSION_SECONDS = 1200
GROUPS = ["top", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]


class SkewError(Exception):
    pass


def session(corner, args, work):
    """Clock arrival of every core clock sink at one corner."""
    report = work / corner
    env = dict(os.environ, CORNER=corner, REPORT=str(report),
               SLICE_VIEWS=args.slice_views, TOP_VIEWS=args.top_views)
    command = ["sta", "-no_init", "-exit", "-threads", "1", "scripts/flat_skew.tcl"]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise SkewError(f"{corner}: timed out after {SESSION_SECONDS} s")
    (work / f"{corner}.log").write_text(result.stdout + result.stderr)
    match = re.search(r"^skew (tree|no_tree) (\S+) (\d+)(?: partial (\d+))?$", result.stdout, re.M)
    if result.returncode != 0 or match is None:
        errors = re.findall(r"^Error.*$", result.stdout + result.stderr, re.M)
        raise SkewError(f"{corner}: {errors[0] if errors else 'no result, see ' + str(work / corner) + '.log'}")
    if match.group(1) == "no_tree":
        return {"tree": False, "net": match.group(2), "fanout": int(match.group(3))}
    if match.group(4) is None:
        raise SkewError(f"{corner}: no count of partly annotated nets, see {work / corner}.log")

    sinks = []
    with open(f"{report}.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            pin = row["pin"]
            group = pin.split("/")[0] if pin.split("/")[0] in GROUPS else "top"
            try:
                sinks.append((pin, group, float(row["late_ps"]), float(row["early_ps"])))
            except ValueError:
                raise SkewError(f"{corner}: no clock arrival at {pin} ({row['late_ps']})")
    if not sinks:
        raise SkewError(f"{corner}: no core clock sinks found")

    # Worst skew on timed paths, from the timer's own report
    pairs = {}
    for check in ("setup", "hold"):
        text = Path(f"{report}.{check}").read_text()
        block = re.search(r"^Clock clk\n(.*?)^-+\n", text, re.M | re.S)
        if block is None:
            raise SkewError(f"{corner}: no clk section in {report}.{check}")
        source = re.search(r"^\s*(-?[\d.]+) source latency (\S+)", block.group(1), re.M)
        target = re.search(r"^\s*(-?[\d.]+) target latency (\S+)", block.group(1), re.M)
        if source is None or target is None:
            raise SkewError(f"{corner}: cannot read {report}.{check}")
        pairs[check] = (float(source.group(1)) + float(target.group(1)), source.group(2), target.group(2))
    return {"tree": True, "sinks": sinks, "pairs": pairs, "partial": int(match.group(4))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-views", required=True, help="netlist and SPEF of the slice, without extension")
    parser.add_argument("--top-views", required=True, help="netlist and SPEF of the top, without extension")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--limit", type=float, default=100.0, help="largest spread of clock arrival in ps")
    parser.add_argument("--work", default="build/checks/skew")
    parser.add_argument("--report", default="build/checks/skew.txt")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = ["Core clock skew of stats_top with four stats_slice netlists, timed flat", ""]

    def finish(verdict, status=1):
        lines.append(verdict)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if verdict.startswith("PASS") else status

    try:
        for prefix in (args.slice_views, args.top_views):
            for extension in (".v", ".spef", ".txt"):
                if not Path(prefix + extension).is_file():
                    raise SkewError(f"no {prefix}{extension}")
        with ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
            results = dict(zip(args.corners, pool.map(lambda corner: session(corner, args, work), args.corners)))
    except (SkewError, OSError) as error:
        return finish(f"FAIL skew cannot be measured: {error}", 2)

    missing = [(corner, result) for corner, result in results.items() if not result["tree"]]
    if missing:
        corner, result = missing[0]
        lines.append(f"Net {result['net']} drives {result['fanout']} clock pins directly.")
        lines.append("")
        return finish(f"FAIL skew cannot be measured: no clock tree is built ({result['net']} "
                      f"drives {result['fanout']} clock pins)", 2)

    estimated = any("parasitics estimated" in Path(p + ".txt").read_text()
                    for p in (args.slice_views, args.top_views))
    lines.append("Clock arrival (late, rising edge) at every register and memory clock pin of clk, in ps.")
    lines.append("")
    lines.append(f"{'corner':<8}{'group':<10}{'sinks':>7}{'earliest':>10}{'latest':>9}{'spread':>9}")
    spreads = {}
    for corner, result in results.items():
        sinks = result["sinks"]
        for group in GROUPS:
            late = [s[2] for s in sinks if s[1] == group]
            if not late:
                return finish(f"FAIL skew cannot be measured: no sinks of clk in {group} at {corner}", 2)
            lines.append(f"{corner:<8}{group:<10}{len(late):>7}{min(late):>10.1f}{max(late):>9.1f}"
                         f"{max(late) - min(late):>9.1f}")
        late = [s[2] for s in sinks]
        spreads[corner] = max(late) - min(late)
        first = min(sinks, key=lambda s: s[2])
        last = max(sinks, key=lambda s: s[2])
        lines.append(f"{corner:<8}{'all':<10}{len(sinks):>7}{first[2]:>10.1f}{last[2]:>9.1f}{spreads[corner]:>9.1f}")
        lines.append(f"        earliest {first[0]}, latest {last[0]}")
    lines.append("")
    lines.append("Worst skew between launch and capture on timed paths of clk, without uncertainty:")
    for corner, result in results.items():
        for check, (skew, source, target) in result["pairs"].items():
            lines.append(f"  {corner} {check}: {skew:.1f} ps, {source} to {target}")
    if estimated:
        lines.append("Parasitics are estimated from placement, so these figures are an estimate.")
    lines.append("")

    partial = max(result["partial"] for result in results.values())
    if partial:
        lines.append(f"The SPEF covers {partial} driven nets only in part, listed in {work}/CORNER.parasitics.")
        lines.append("")
    worst = max(spreads, key=spreads.get)
    verdict = "PASS" if spreads[worst] <= args.limit and not partial else "FAIL"
    return finish(f"{verdict} skew: clock arrival spread {spreads[worst]:.1f} ps at {worst}, limit {args.limit:g} ps"
                  + (f", with {partial} nets short of parasitics" if partial else ""))


if __name__ == "__main__":
    sys.exit(main())
