"""Sign-off power of the slice, the top and the flat top, split into hold cells, clock tree, macros and the rest."""
import argparse
import csv
import json
import os
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "scripts"))
from hold_lists import ListError, read_lists  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "estimate"]
GROUPS = ["hold cells", "clock tree", "macros", "slices", "rest"]
STANDARD = ["hold cells", "clock tree", "rest"]

parser = argparse.ArgumentParser()
for level in ("slice", "top"):
    parser.add_argument(f"--{level}-run", required=True, help="sign-off's output folder of the level")
    parser.add_argument(f"--{level}-config", required=True, help="sign-off's configuration of the level")
    parser.add_argument(f"--{level}-cells", nargs="+", required=True, help="the level's hold-cell lists")
parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference from sign-off's figures in percent")
parser.add_argument("--report", required=True)
args = parser.parse_args()
Path(args.report).unlink(missing_ok=True)

lines = []


class CheckError(Exception):
    pass


def finish(verdict):
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")
    sys.stdout.flush()
    os._exit(0 if verdict.startswith("DONE") else 1)


def read_config(path):
    """Macro names and the power that sign-off adds to each instance, from a configuration and its includes."""
    macros = set()
    added = {}
    pending = [Path(path)]
    while pending:
        current = pending.pop()
        if not current.is_file():
            raise CheckError(f"no sign-off configuration {current}")
        with current.open("rb") as handle:
            config = tomllib.load(handle)
        include = config.get("include", [])
        pending.extend(Path(name) for name in ([include] if isinstance(include, str) else include))
        macros.update(macro["name"] for macro in config.get("macro", []))
        added.update(config.get("power", {}).get("macro_mw", {}))
    return macros, added


def read_run(folder):
    """Sign-off's figures, its instance table and the instances that it counts as clock power."""
    folder = Path(folder)
    paths = [folder / "report.json", folder / "power" / "instances.tsv", folder / "power" / "clocks.log"]
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"{path} is missing or empty")
    report = json.loads(paths[0].read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise CheckError(f"{paths[0]} has no figure {key}")

    rows = {}
    with paths[1].open(newline="") as handle:
        table = csv.reader(handle, delimiter="\t")
        if next(table, None) != COLUMNS:
            raise CheckError(f"{paths[1]} does not begin with the columns {' '.join(COLUMNS)}")
        for number, fields in enumerate(table, 2):
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                rows[fields[0]] = (fields[1], [float(value) * 1e3 for value in fields[2:]])
            except ValueError:
                line = "\t".join(fields)
                raise CheckError(f"{paths[1]} line {number} can't be read: {line[:80]!r}")
    if not rows:
        raise CheckError(f"{paths[1]} holds no instance")

    clocks = set()
    finished = False
    for number, line in enumerate(paths[2].read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["GROUP"]:
            if len(fields) != 3:
                raise CheckError(f"{paths[2]} line {number} can't be read: {line[:80]!r}")
            if fields[1] == "clock":
                clocks.add(fields[2])
        finished = finished or line == "SCRIPT FINISHED"
    if not finished or not clocks:
        raise CheckError(f"{paths[2]} is unfinished or names no clock instance")
    strays = sorted(clocks - set(rows))
    if strays:
        raise CheckError(f"{len(strays)} clock instances of {paths[2]} are not in {paths[1]}, first {strays[0]}")
    return report, rows, clocks


def empty_groups():
    return {group: {"cells": 0, "quiet": 0, **{part: 0.0 for part in PARTS}} for group in GROUPS}


def total(values):
    return sum(values[part] for part in PARTS)


def level_groups(level, run, config, hold_paths, block=None):
    """Groups of one level. A copy of the hardened block adds its own run's total, as in sign-off."""
    report, rows, clocks = read_run(run)
    macros, added = read_config(config)
    listed, _ = read_lists(hold_paths)
    hold = {name.replace("\\", "") for name in listed} & set(rows)
    groups = empty_groups()
    for name, (cell, (internal, switching, leakage, _)) in rows.items():
        if cell in macros:
            group = "slices" if block and cell == block["module"] else "macros"
            estimate = added.get(cell, block["total"] if group == "slices" else 0.0)
        else:
            group = "hold cells" if name in hold else "clock tree" if name in clocks else "rest"
            estimate = 0.0
        values = groups[group]
        values["cells"] += 1
        values["internal"] += internal
        values["switching"] += switching
        values["leakage"] += leakage
        values["estimate"] += estimate
        if internal + switching + leakage == 0.0:
            values["quiet"] += 1

    figures = report["figures"]
    clock_power = sum(sum(rows[name][1][:3]) for name in clocks)
    macro_power = total(groups["macros"]) + total(groups["slices"])
    level_total = sum(total(values) for values in groups.values())
    checks = [("power_mw", level_total), ("clock_power_mw", clock_power), ("macro_power_mw", macro_power)]
    differences = []
    for key, figure in checks:
        difference = 100.0 * (figure - figures[key]) / figures[key] if figures[key] else float("inf")
        differences.append((key, figure, figures[key], difference))
    return {"level": level, "groups": groups, "hold_listed": len(listed), "hold_found": len(hold),
            "hold_clock": len(hold & clocks), "module": report.get("top"), "total": figures["power_mw"],
            "differences": differences}


def table(title, groups, notes):
    lines.append("")
    lines.append(title)
    lines.append(f"  {'group':<12}{'cells':>9}{'internal':>10}{'switching':>11}{'leakage':>9}{'estimate':>10}"
                 f"{'total':>10}{'share':>8}")
    grand = sum(total(values) for values in groups.values())
    for group in GROUPS:
        values = groups[group]
        if group == "slices" and not values["cells"]:
            continue
        estimate = f"{values['estimate']:.3f}" if values["estimate"] else "-"
        lines.append(f"  {group:<12}{values['cells']:>9,}{values['internal']:>10.3f}{values['switching']:>11.3f}"
                     f"{values['leakage']:>9.3f}{estimate:>10}{total(values):>10.3f}{100.0 * total(values) / grand:>7.1f}%")
    lines.append(f"  {'total':<12}{sum(values['cells'] for values in groups.values()):>9,}"
                 + "".join(f"{sum(values[part] for values in groups.values()):>{width}.3f}"
                           for part, width in zip(PARTS, (10, 11, 9, 10)))
                 + f"{grand:>10.3f}")
    standard = sum(total(groups[group]) for group in STANDARD)
    lines.append(f"  Standard cells: {standard:.3f} mW, of which hold cells {100.0 * total(groups['hold cells']) / standard:.1f}%, "
                 f"clock tree {100.0 * total(groups['clock tree']) / standard:.1f}% and the rest "
                 f"{100.0 * total(groups['rest']) / standard:.1f}%.")
    lines.extend(f"  {note}" for note in notes)


def level_notes(power):
    notes = [f"Hold cells: {power['hold_found']:,} of the {power['hold_listed']:,} listed are in the table"
             + (f", {power['hold_clock']} of them in sign-off's clock group." if power["hold_clock"] else ".")]
    quiet = power["groups"]["rest"]["quiet"]
    if quiet:
        notes.append(f"The rest holds {quiet:,} cells that draw no power (fill and taps).")
    differences = power["differences"]
    notes.append("Sign-off's figures, then the groups' sums: "
                 + ", ".join(f"{key} {theirs:.3f} and {ours:.3f}" for key, ours, theirs, _ in differences) + ".")
    notes.append(f"The largest difference is {max(abs(difference) for *_, difference in differences):.3f}%.")
    return notes


try:
    slice_power = level_groups("stats_slice", args.slice_run, args.slice_config, args.slice_cells)
    top_power = level_groups("stats_top", args.top_run, args.top_config, args.top_cells,
                             {"module": slice_power["module"], "total": slice_power["total"]})
except (CheckError, ListError) as error:
    finish(f"FAIL power groups: {error}")

lines.append("Sign-off power over the workload window that its configuration sets, in mW, split by instance.")
lines.append("Hold cells are those in the level's hold-cell lists. The clock tree is sign-off's own clock group")
lines.append("(power/clocks.log): every cell with an output that carries a clock in the mission mode, which takes")
lines.append("in the tree's buffers and inverters, its dummy loads, the clock gates and the flow's own spine and delay")
lines.append("buffers. Macros are the memories, and slices the hardened slice copies at the top. Estimate is what")
lines.append("sign-off adds to each instance: a memory's estimate from the limits, and a slice copy's own run's total.")

table(f"stats_slice ({args.slice_run})", slice_power["groups"], level_notes(slice_power))
table(f"stats_top ({args.top_run})", top_power["groups"], level_notes(top_power))

copies = top_power["groups"]["slices"]["cells"]
flat = empty_groups()
for group in GROUPS:
    if group == "slices":
        continue
    for key in flat[group]:
        flat[group][key] = top_power["groups"][group][key] + copies * slice_power["groups"][group][key]
flat_total = sum(total(values) for values in flat.values())
flat_difference = 100.0 * (flat_total - top_power["total"]) / top_power["total"]
table(f"Flat top: the top's own cells and {copies} copies of the slice's", flat,
      [f"Sign-off's power_mw of the top is {top_power['total']:.3f}, the groups' sum {flat_total:.3f} "
       f"(difference {abs(flat_difference):.3f}%)."])

misses = [(power["level"], key, ours, theirs, difference)
          for power in (slice_power, top_power)
          for key, ours, theirs, difference in power["differences"] if abs(difference) > args.tolerance]
if abs(flat_difference) > args.tolerance:
    misses.append(("flat top", "power_mw", flat_total, top_power["total"], flat_difference))
lines.append("")
if misses:
    level, key, ours, theirs, difference = misses[0]
    finish(f"FAIL power groups: {level} sums to {ours:.3f} mW where sign-off's {key} is {theirs:.3f} "
           f"({difference:+.3f}%, tolerance {args.tolerance:g}%)" + (f", and {len(misses) - 1} more" if len(misses) > 1 else ""))
flat_standard = sum(total(flat[group]) for group in STANDARD)
finish(f"DONE power groups: flat top {flat_total:.3f} mW, standard cells {flat_standard:.3f} mW, of which hold cells "
       f"{total(flat['hold cells']):.3f} mW ({100.0 * total(flat['hold cells']) / flat_standard:.1f}%) and clock tree "
       f"{total(flat['clock tree']):.3f} mW; every total within {args.tolerance:g}% of sign-off's")
