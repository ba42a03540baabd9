#!/usr/bin/env python3
"""Standard-cell power in blanking with autofocus off against full load, from a gate-level workload run."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KIT = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LIBRARY_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
WINDOWS = {"peak": ("peak_start_ns", "peak_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SIMULATION_SECONDS = 3600
MIN_COVERAGE = 95.0
POWER_SECONDS = 1200

# Top-level wrapper around the unchanged bench: it dumps the activity of
# the design in one window and ends the run there.
WRAPPER = """`timescale 1ns/1ps
module activity_tb;
  stats_tb bench ();

  longint from_ps;
  longint to_ps;
  string file;
  initial begin
    if ($value$plusargs("window_from_ps=%d", from_ps) && $value$plusargs("window_to_ps=%d", to_ps)
        && $value$plusargs("activity_file=%s", file)) begin
      #(from_ps * 1ps);
      $dumpfile(file);
      $dumpvars;
      #((to_ps - from_ps) * 1ps);
      $finish;
    end
  end
endmodule
"""

# Only the design is traced. Tracing the bench stops Verilator with an
# internal error, and tracing_off on the whole bench file drops the design
# under it too, so the bench file is switched off around the lines that
# instantiate the design.
def trace_control(bench_files):
    rules = ["`verilator_config"]
    for path in bench_files:
        lines = Path(path).read_text().splitlines()
        start = next((i for i, line in enumerate(lines, 1) if re.match(r"\s*stats_top\s+dut\b", line)), None)
        if start is None:
            rules.append(f'tracing_off -file "{Path(path).resolve()}"')
            continue
        end = next(i for i, line in enumerate(lines, 1) if i > start and line.strip() == ");")
        rules.append(f'tracing_off -file "{Path(path).resolve()}" -lines 1-{start - 1}')
        rules.append(f'tracing_off -file "{Path(path).resolve()}" -lines {end + 1}-{len(lines)}')
    return "\n".join(rules) + "\n"


# The Liberty views give the clock gates no function, so they are modelled
# here: the enable is latched while the clock is low.
CLOCK_GATE = """module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class PowerError(Exception):
    pass


def run(command, log, cwd=None, timeout=SIMULATION_SECONDS, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=cwd, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        Path(log).write_text("time-out\n")
        raise PowerError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        raise PowerError(f"{Path(command[0]).name} failed ({result.returncode}), see {log}:\n{tail}")
    return result.stdout


def libraries():
    paths = [KIT / "lib/NLDM" / f"asap7sc7p5t_{group.format(vt=vt)}" for vt in FLAVOURS for group in LIBRARY_GROUPS]
    missing = [str(p) for p in paths if not p.is_file()]
    if missing:
        raise PowerError(f"no Liberty file {missing[0]}")
    return paths


def cell_models(work):
    """Simulation models of the kit's cells, built from their Liberty functions."""
    models = work / "cells.v"
    reads = " ".join(f"read_liberty -ignore_miss_func -overwrite {path};" for path in libraries())
    run(["yosys", "-q", "-p", f"{reads} proc; opt_clean; write_verilog -noattr {models}"], work / "cells.log")
    gates = sorted({name for path in libraries() if "SEQ" in path.name
                    for name in re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", read_text(path))})
    if not gates or re.search(r"^module ICG", models.read_text(), re.M):
        raise PowerError("clock gate cells not found, or already modelled by yosys")
    gate_models = work / "clock_gates.v"
    gate_models.write_text("".join(CLOCK_GATE.format(name=name) for name in gates))
    return [models, gate_models]


def read_text(path):
    if path.suffix == ".gz":
        import gzip
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


def simulate(args, work):
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    workload = next((p for p in bench["plusargs"] if "workload" in p), None)
    if workload is None:
        raise PowerError(f"{args.design} lists no workload run")
    sources = [Path(f"{args.slice_views}.v"), Path(f"{args.top_views}.v")] + [Path(f) for f in bench["files"]]
    for source in sources:
        if not source.is_file():
            raise PowerError(f"no {source}")
    (work / "activity_tb.sv").write_text(WRAPPER)
    (work / "trace.vlt").write_text(trace_control(bench["files"]))

    # Build. Underscore names are traced too, since most cells of a
    # synthesized netlist have one. The model is compiled at -O1, which
    # builds in half the time of the default for a slower run.
    binary = (work / "obj" / "activity").resolve()
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "-fno-localize",
               "--top-module", "activity_tb", "--Mdir", str(work / "obj"), "-o", "activity", "-j", "4",
               str((work / "trace.vlt").resolve())]
    command += [str(p.resolve()) for p in cell_models(work)] + [str(p.resolve()) for p in sources]
    command.append(str((work / "activity_tb.sv").resolve()))
    run(command, work / "build.log")

    # The whole workload on the netlists first: it must pass, and it gives
    # the windows. The bench reads its cases from the project's root.
    full = run([str(binary), *workload.split()], work / "workload.log")
    if not re.search(r"^BENCH PASS$", full, re.M) or re.search(r"^BENCH FAIL", full, re.M):
        raise PowerError(f"the workload fails on the netlists, see {work / 'workload.log'}")
    found = figures(full)
    missing = [name for pair in WINDOWS.values() for name in pair if name not in found]
    if missing:
        raise PowerError(f"the workload printed no FIGURE {missing[0]}")

    # One run for each window, cut off at its end
    def window(name):
        start, end = (round(found[key] * 1000) for key in WINDOWS[name])
        folder = work / name
        folder.mkdir(exist_ok=True)
        saif = (folder / "window.saif").resolve()
        run([str(binary), *workload.split(), f"+window_from_ps={start}", f"+window_to_ps={end}",
             f"+activity_file={saif}"], folder / "sim.log")
        if not saif.is_file():
            raise PowerError(f"no activity written for the {name} window")
        fix_duration(saif, end - start)
        return name, (start / 1000, end / 1000)

    with ThreadPoolExecutor(max_workers=2) as pool:
        return found, dict(pool.map(window, WINDOWS))


def fix_duration(saif, length_ps):
    """The dump starts inside the run, but its DURATION counts from time 0."""
    text = saif.read_text()
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if timescale is None:
        raise PowerError(f"{saif} has no TIMESCALE")
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[timescale.group(2)] * int(timescale.group(1))
    text, count = re.subn(r"\(DURATION\s+\d+\)", f"(DURATION {round(length_ps / units)})", text, count=1)
    if count != 1:
        raise PowerError(f"{saif} has no DURATION")
    saif.write_text(text)


def power(name, args, work):
    env = dict(os.environ, CORNER="typical", SLICE_VIEWS=args.slice_views, TOP_VIEWS=args.top_views,
               ACTIVITY=str(work / name / "window.saif"), SCOPE="activity_tb/bench/dut",
               REPORT=str(work / name / "power"))
    output = run(["sta", "-no_init", "-exit", "-threads", "1", "scripts/idle_power.tcl"],
                 work / name / "power.log", timeout=POWER_SECONDS, env=env)
    match = re.search(r"^power total (\S+) memories (\S+) cells (\S+) annotated (\d+) of (\d+) clocks (\S+)$", output, re.M)
    if match is None:
        raise PowerError(f"no power result for the {name} window, see {work / name / 'power.log'}")
    total, memories, cells = (float(match.group(i)) for i in (1, 2, 3))
    return name, {"total": total, "memories": memories, "cells": cells,
                  "annotated": int(match.group(4)), "pins": int(match.group(5)), "clocks": match.group(6)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-views", required=True, help="netlist and SPEF of the slice, without extension")
    parser.add_argument("--top-views", required=True, help="netlist and SPEF of the top, without extension")
    parser.add_argument("--design", default="designs/stats_top.json")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share of full load in percent")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--report", default="build/checks/idle_power.txt")
    args = parser.parse_args()

    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    lines = ["Idle power of stats_top with four stats_slice netlists", ""]

    def finish(verdict):
        lines.append(verdict)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if verdict.startswith("PASS") else 1

    try:
        for prefix in (args.slice_views, args.top_views):
            for extension in (".v", ".spef", ".txt"):
                if not Path(prefix + extension).is_file():
                    raise PowerError(f"no {prefix}{extension}")
        found, windows = simulate(args, work)
        with ThreadPoolExecutor(max_workers=2) as pool:
            results = dict(pool.map(lambda name: power(name, args, work), WINDOWS))
    except (PowerError, OSError, ValueError) as error:
        return finish(f"FAIL idle power cannot be measured: {error}")

    estimated = any("parasitics estimated" in Path(p + ".txt").read_text()
                    for p in (args.slice_views, args.top_views))
    lines.append("Activity from the workload run of the bench on the netlists (Verilator, cell functions from "
                 "the kit's Liberty), power at the typical corner in mW.")
    lines.append("")
    lines.append(f"{'window':<8}{'from ns':>11}{'to ns':>11}{'cells':>9}{'memories':>10}{'total':>9}{'annotated':>11}")
    coverage = {}
    for name, (start, end) in windows.items():
        result = results[name]
        coverage[name] = 100.0 * result["annotated"] / result["pins"] if result["pins"] else 0.0
        lines.append(f"{name:<8}{start:>11.1f}{end:>11.1f}{result['cells']:>9.3f}{result['memories']:>10.3f}"
                     f"{result['total']:>9.3f}{coverage[name]:>10.1f}%")
    lines.append("")
    lines.append("Cells are every standard cell of both levels, memories are left out of the figure. "
                 "Annotated is the share of standard-cell pins whose activity comes from the run.")
    if estimated:
        lines.append("Parasitics are estimated from placement, so wire power is an estimate.")
    if any(result["clocks"] == "ideal" for result in results.values()):
        lines.append("No clock tree is built, so the tree's own power is missing and the share is an estimate.")
    lines.append("")

    thin = [name for name, share in coverage.items() if share < MIN_COVERAGE]
    if thin:
        return finish(f"FAIL idle power cannot be measured: only {coverage[thin[0]]:.1f}% of the cell pins "
                      f"have activity in the {thin[0]} window, at least {MIN_COVERAGE:g}% needed")
    peak = results["peak"]["cells"]
    idle = results["idle"]["cells"]
    if peak <= 0:
        return finish("FAIL idle power cannot be measured: no standard-cell power at full load")
    share = 100.0 * idle / peak
    verdict = "PASS" if share <= args.limit else "FAIL"
    return finish(f"{verdict} idle power: {idle:.3f} mW in blanking against {peak:.3f} mW at full load, "
                  f"{share:.1f}%, limit {args.limit:g}%")


if __name__ == "__main__":
    sys.exit(main())
