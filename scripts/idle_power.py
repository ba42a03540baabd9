#!/usr/bin/env python3
"""Standard-cell power in blanking with autofocus off against full load, from a gate-level workload run."""
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_flush import read_ports

KIT = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LIBRARY_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
WINDOWS = {"peak": ("peak_start_ns", "peak_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
CLOCKS = ["clk", "ring_clk", "tck"]
BUILD_SECONDS = 3600
RUN_SECONDS = 1200
MIN_COVERAGE = 95.0

# The Liberty views give the clock gates no function, so they are modelled
# here: the enable is latched while the clock is low.
CLOCK_GATE = """module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

# Verilator stops with an internal error when the bench is traced, and
# tracing_off on the bench drops the design under it too. So the bench runs
# untraced with a wrapper that records every change at the design's inputs,
# and a replay of those changes on the design alone is traced. The outputs
# of both runs are compared 100 ps after every edge of clk, since at the
# edge itself the order of the flops and the monitor is free.
RECORD = """`timescale 1ps/1ps
module activity_tb;
  stats_tb bench ();

  integer inputs_file;
  integer outputs_file;
  initial begin
    inputs_file = $fopen("{inputs_file}", "w");
    outputs_file = $fopen("{outputs_file}", "w");
    #0 $fwrite(inputs_file, "%0d %h\\n", $time, {{{inputs}}});
  end
  always @({sensitivity})
    $fwrite(inputs_file, "%0d %h\\n", $time, {{{inputs}}});
  always @(posedge bench.dut.clk)
    #100 $fwrite(outputs_file, "%h\\n", {{{outputs}}});
  final begin
    $fclose(inputs_file);
    $fclose(outputs_file);
  end
endmodule
"""

# Clocks are set first and the other inputs one scheduling step later, so
# that the flops see the values from before the edge, as the bench's
# nonblocking drivers gave them. In Verilator a nonblocking assignment here
# would already reach the flops at that edge.
REPLAY = """`timescale 1ps/1ps
module replay_tb;
{declarations}

  stats_top dut (
{connections}
  );

  reg [{width}:0] vector;
  longint time_ps;
  longint now_ps = 0;
  integer inputs_file;
  integer outputs_file;
  string folder;
  initial begin
    void'($value$plusargs("replay=%s", folder));
    inputs_file = $fopen({{folder, "/inputs.txt"}}, "r");
    outputs_file = $fopen({{folder, "/outputs.txt"}}, "w");
    while ($fscanf(inputs_file, "%d %h\\n", time_ps, vector) == 2) begin
      if (time_ps > now_ps) begin
        #(time_ps - now_ps);
        now_ps = time_ps;
      end
{clock_assignments}
      #0;
{assignments}
    end
    $finish;
  end
  always @(posedge clk)
    #100 $fwrite(outputs_file, "%h\\n", {{{outputs}}});
  final $fclose(outputs_file);

  // Activity of one window, after which the run ends
  longint from_ps;
  longint to_ps;
  string activity;
  initial begin
    if ($value$plusargs("window_from_ps=%d", from_ps) && $value$plusargs("window_to_ps=%d", to_ps)
        && $value$plusargs("activity_file=%s", activity)) begin
      #(from_ps);
      $dumpfile(activity);
      $dumpvars;
      #(to_ps - from_ps);
      $finish;
    end
  end

endmodule
"""


class PowerError(Exception):
    pass


def run(command, log, timeout=RUN_SECONDS, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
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
    gates = set()
    for path in libraries():
        if "SEQ" in path.name:
            text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
            gates |= set(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", text))
    if not gates or re.search(r"^module ICG", models.read_text(), re.M):
        raise PowerError("clock gate cells not found, or already modelled by yosys")
    gate_models = work / "clock_gates.v"
    gate_models.write_text("".join(CLOCK_GATE.format(name=name) for name in sorted(gates)))
    return [models.resolve(), gate_models.resolve()]


def verilator(top, files, folder, log, trace, jobs):
    # Unknowns are zero in both models, so that the replay can be compared
    # with the bench's run bit for bit.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-ZERODLY",
               "--x-initial", "0", "--x-assign", "0", "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0",
               "--top-module", top, "--Mdir", str(folder), "-o", top, "-j", str(jobs)]
    # Most cells of a synthesized netlist have names that begin with an
    # underscore, which Verilator leaves out of a trace unless told.
    if trace:
        command += ["--trace-saif", "--trace-underscore"]
    run(command + [str(f) for f in files], log, timeout=BUILD_SECONDS)
    return (folder / top).resolve()


def simulation_netlist(source, target):
    """Copy of a netlist in which no net has the name of an instance.

    Verilog keeps both in one name space and Verilator refuses the clash,
    which the clock tree's leaf buffers make. Only nets are renamed, so the
    instances that the activity is read for keep their names.
    """
    text = source.read_text()
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M))
    instances = set(re.findall(r"^\s*\w+\s+([A-Za-z_]\w*)\s*\(", text, re.M))
    for name in wires & instances:
        text = re.sub(rf"^(\s*wire\s+(?:\[[^]]*\]\s*)?){name}(\s*;)", rf"\g<1>{name}_net\2", text, flags=re.M)
        text = re.sub(rf"\(\s*{name}\s*\)", f"({name}_net)", text)
    target.write_text(text)
    return target.resolve()


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


def simulate(args, work):
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    workload = next((p for p in bench["plusargs"] if "workload" in p), None)
    if workload is None:
        raise PowerError(f"{args.design} lists no workload run")
    bench_files = [Path(f).resolve() for f in bench["files"]]
    models = [f for f in bench_files if "/models/" in str(f)]
    for source in bench_files:
        if not source.is_file():
            raise PowerError(f"no {source}")
    netlists = [simulation_netlist(Path(f"{prefix}.v"), work / f"{level}.v")
                for level, prefix in (("stats_slice", args.slice_views), ("stats_top", args.top_views))]

    ports = read_ports(netlists[1], "stats_top")
    inputs = [p for p in ports if p.direction == "input"]
    outputs = [p for p in ports if p.direction == "output"]
    if not inputs or not outputs or not {"clk", "ring_clk", "tck"} <= {p.name for p in inputs}:
        raise PowerError(f"unexpected ports of stats_top in {netlists[1]}")
    cells = cell_models(work)

    record = work / "record"
    record.mkdir()
    (work / "record.sv").write_text(RECORD.format(
        inputs_file=(record / "inputs.txt").resolve(), outputs_file=(record / "outputs.txt").resolve(),
        inputs=", ".join(f"bench.dut.{p.name}" for p in inputs),
        sensitivity=" or ".join(f"bench.dut.{p.name}" for p in inputs),
        outputs=", ".join(f"bench.dut.{p.name}" for p in outputs)))

    width = sum(p.width for p in inputs)
    clock_assignments = []
    assignments = []
    offset = width
    for port in inputs:
        offset -= port.width
        line = f"      {port.name} = vector[{offset + port.width - 1}:{offset}];"
        (clock_assignments if port.name in CLOCKS else assignments).append(line)
    (work / "replay.sv").write_text(REPLAY.format(
        declarations="\n".join([f"  reg {p.range}{p.name} = '0;" for p in inputs]
                               + [f"  wire {p.range}{p.name};" for p in outputs]),
        connections=",\n".join(f"    .{p.name}({p.name})" for p in ports),
        width=width - 1, clock_assignments="\n".join(clock_assignments), assignments="\n".join(assignments),
        outputs=", ".join(p.name for p in outputs)))

    # The memory models and their package stay out of the trace, which
    # sta reads with a single design at its top.
    control = work / "replay.vlt"
    control.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{f}"\n' for f in models))

    # Both models are built at once, sharing the jobs.
    record_jobs = max(1, args.jobs // 2)
    replay_jobs = max(1, args.jobs - record_jobs)
    with ThreadPoolExecutor(max_workers=2) as pool:
        recorder = pool.submit(verilator, "activity_tb", cells + netlists + bench_files + [(work / "record.sv").resolve()],
                               work / "record_obj", work / "record_build.log", False, record_jobs)
        replayer = pool.submit(verilator, "replay_tb",
                               [control.resolve()] + cells + netlists + models + [(work / "replay.sv").resolve()],
                               work / "replay_obj", work / "replay_build.log", True, replay_jobs)
        recorder, replayer = recorder.result(), replayer.result()

    # The workload on the netlists must pass, and it gives the windows. The
    # bench reads its cases from the project's root.
    full = run([str(recorder), *workload.split()], work / "workload.log")
    if not re.search(r"^BENCH PASS$", full, re.M) or re.search(r"^BENCH FAIL", full, re.M):
        raise PowerError(f"the workload fails on the netlists, see {work / 'workload.log'}")
    found = figures(full)
    missing = [name for pair in WINDOWS.values() for name in pair if name not in found]
    if missing:
        raise PowerError(f"the workload printed no FIGURE {missing[0]}")
    recorded = (record / "outputs.txt").read_text().splitlines()

    def window(name):
        start, end = (round(found[key] * 1000) for key in WINDOWS[name])
        folder = work / name
        folder.mkdir()
        shutil.copy(record / "inputs.txt", folder / "inputs.txt")
        saif = (folder / "window.saif").resolve()
        run([str(replayer), f"+replay={folder.resolve()}", f"+window_from_ps={start}", f"+window_to_ps={end}",
             f"+activity_file={saif}"], folder / "replay.log")
        replayed = (folder / "outputs.txt").read_text().splitlines()
        if len(replayed) < 100 or replayed != recorded[:len(replayed)]:
            first = next((i for i, (a, b) in enumerate(zip(replayed, recorded)) if a != b), len(replayed))
            raise PowerError(f"the replay for the {name} window leaves the recorded run at clock edge {first}")
        if not saif.is_file():
            raise PowerError(f"no activity written for the {name} window")
        fix_duration(saif, end - start)
        return name, (start / 1000, end / 1000, len(replayed))

    with ThreadPoolExecutor(max_workers=2) as pool:
        return dict(pool.map(window, WINDOWS))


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
               ACTIVITY=str(work / name / "window.saif"), SCOPE="replay_tb/dut",
               REPORT=str(work / name / "power"))
    output = run(["sta", "-no_init", "-exit", "-threads", "1", "scripts/idle_power.tcl"],
                 work / name / "power.log", env=env)
    match = re.search(r"^power total (\S+) memories (\S+) cells (\S+) annotated (\d+) of (\d+) clocks (\S+)$",
                      output, re.M)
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
    parser.add_argument("--jobs", type=int, default=3, help="threads for the two model builds together")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--report", default="build/checks/idle_power.txt")
    args = parser.parse_args()

    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    lines = ["Idle power of stats_top with four stats_slice netlists", ""]

    def finish(verdict, status=1):
        lines.append(verdict)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if verdict.startswith("PASS") else status

    try:
        for prefix in (args.slice_views, args.top_views):
            for extension in (".v", ".spef", ".txt"):
                if not Path(prefix + extension).is_file():
                    raise PowerError(f"no {prefix}{extension}")
        windows = simulate(args, work)
        with ThreadPoolExecutor(max_workers=2) as pool:
            results = dict(pool.map(lambda name: power(name, args, work), WINDOWS))
    except (PowerError, OSError, ValueError) as error:
        return finish(f"FAIL idle power cannot be measured: {error}", 2)

    estimated = any("parasitics estimated" in Path(p + ".txt").read_text()
                    for p in (args.slice_views, args.top_views))
    lines.append("Activity from the bench's workload run on the netlists, replayed at the design's ports "
                 "(Verilator, cell functions from the kit's Liberty). Power at the typical corner in mW.")
    lines.append("")
    lines.append(f"{'window':<8}{'from ns':>11}{'to ns':>11}{'cells':>9}{'memories':>10}{'total':>9}{'annotated':>11}")
    coverage = {}
    for name, (start, end, edges) in windows.items():
        result = results[name]
        coverage[name] = 100.0 * result["annotated"] / result["pins"] if result["pins"] else 0.0
        lines.append(f"{name:<8}{start:>11.1f}{end:>11.1f}{result['cells']:>9.3f}{result['memories']:>10.3f}"
                     f"{result['total']:>9.3f}{coverage[name]:>10.1f}%")
    lines.append("")
    lines.append("Cells are every standard cell of both levels, and memories are left out of the figure. "
                 "Annotated is the share of standard-cell pins whose activity comes from the run. "
                 f"The replay matched the bench run's outputs at all {max(w[2] for w in windows.values())} "
                 "edges of clk up to the end of each window.")
    if estimated:
        lines.append("Parasitics are estimated from placement, so wire power is an estimate.")
    if any(result["clocks"] == "ideal" for result in results.values()):
        lines.append("No clock tree is built, so the tree's own power is missing, the clock pins take an assumed "
                     "20 ps slew, and the share is an estimate.")
    lines.append("")

    thin = [name for name, share in coverage.items() if share < MIN_COVERAGE]
    if thin:
        return finish(f"FAIL idle power cannot be measured: only {coverage[thin[0]]:.1f}% of the cell pins "
                      f"have activity in the {thin[0]} window, at least {MIN_COVERAGE:g}% needed", 2)
    peak = results["peak"]["cells"]
    idle = results["idle"]["cells"]
    if peak <= 0:
        return finish("FAIL idle power cannot be measured: no standard-cell power at full load", 2)
    share = 100.0 * idle / peak
    verdict = "PASS" if share <= args.limit else "FAIL"
    return finish(f"{verdict} idle power: {idle:.3f} mW in blanking against {peak:.3f} mW at full load, "
                  f"{share:.1f}%, limit {args.limit:g}%")


if __name__ == "__main__":
    sys.exit(main())
