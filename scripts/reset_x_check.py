#!/usr/bin/env python3
"""Four-state reset check: no control output of a level is unknown after reset."""
import argparse
import re
import shutil
import sys
from pathlib import Path

from scan_flush import CheckError, cell_models, macro_models, read_ports, rtl_files, run

CLOCK_PERIODS_NS = {"clk": 0.9434, "ring_clk": 4.0, "tck": 20.0}
RESETS = ("rst_n", "ring_rst_n", "trst_n")

# Inputs whose idle level is not 0
IDLE_VALUES = {"st_tready": 1, "tms": 1}

CONTROL_OUTPUTS = re.compile(
    r"(valid|ready|_tuser|_tlast|^frame_done|^frame_abort|^ring_out_last|^tdo|^bist_done|^bist_fail)$")


def bench_text(top, ports, cycles):
    inputs = [p for p in ports if p.direction == "input"]
    outputs = [p for p in ports if p.direction == "output"]
    clocks = [p.name for p in inputs if p.name in CLOCK_PERIODS_NS]
    resets = [p.name for p in inputs if p.name in RESETS]
    if "clk" not in clocks:
        raise CheckError(f"{top} has no clk port")
    lines = ["`timescale 1ns/1ps", "module reset_x_bench;", ""]

    for port in inputs:
        if port.name in clocks:
            lines.append(f"  reg {port.name} = 1'b0;")
        elif port.name in resets:
            lines.append(f"  reg {port.name} = 1'b1;")
        else:
            value = IDLE_VALUES.get(port.name, 0)
            lines.append(f"  reg {port.range}{port.name} = {port.width}'d{value};")
    for port in outputs:
        lines.append(f"  wire {port.range}{port.name};")
    connections = ",\n".join(f"    .{p.name}({p.name})" for p in ports)
    lines += ["", f"  {top} dut (", connections, "  );", ""]

    # Clocks start at odd phases so that their edges rarely meet.
    for index, clock in enumerate(clocks):
        half = CLOCK_PERIODS_NS[clock] / 2
        lines.append(f"  initial begin #({0.137 * index:.3f}); forever #({half:.4f}) {clock} = ~{clock}; end")
    lines.append("")

    # Resets fall after 5 ns, so that every asynchronous reset sees an edge,
    # are held for ten TCK periods and released one domain at a time.
    lines.append("  initial begin")
    lines.append("    #5;")
    for reset in resets:
        lines.append(f"    {reset} = 1'b0;")
    lines.append("    #200;")
    for reset in resets:
        lines.append(f"    @(negedge {reset_clock(reset, clocks)}) {reset} = 1'b1;")
        lines.append("    #7.3;")
    lines.append("    $display(\"released at %0t\", $time);")
    lines.append(f"    repeat ({cycles}) @(negedge clk) check(1'b1);")
    lines.append("    check(1'b0);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # Report every control bit that is not 0 or 1, each bit once.
    checked = [p for p in outputs if CONTROL_OUTPUTS.search(p.name)]
    if not checked:
        raise CheckError(f"{top} has no control outputs to check")
    lines.append(f"  reg [{len(checked) - 1}:0] reported = 0;")
    lines.append("  task check(input quiet);")
    lines.append("    begin")
    for index, port in enumerate(checked):
        lines.append(f"      if (^{port.name} === 1'bx && !reported[{index}]) begin")
        lines.append(f"        $display(\"UNKNOWN {port.name} = %b at %0t\", {port.name}, $time);")
        lines.append(f"        reported[{index}] = 1'b1;")
        lines.append("      end")
        lines.append(f"      if (!quiet) $display(\"control {port.name} = %b\", {port.name});")
    for port in outputs:
        if port not in checked:
            lines.append(f"      if (!quiet && ^{port.name} === 1'bx) $display(\"data {port.name} = %b\", {port.name});")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def reset_clock(reset, clocks):
    clock = {"rst_n": "clk", "ring_rst_n": "ring_clk", "trst_n": "tck"}[reset]
    if clock not in clocks:
        raise CheckError(f"{reset} has no clock {clock}")
    return clock


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=["stats_slice", "stats_top"])
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist in place of the RTL (repeat for the slice under a top)")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ before the run")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after the last release")
    parser.add_argument("--work", help="build folder (default build/dft/reset_x/TOP)")
    args = parser.parse_args()
    work = Path(args.work or f"build/dft/reset_x/{args.top}")

    try:
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        if args.netlist:
            design = [Path(n) for n in args.netlist] + cell_models(work)
        else:
            source = Path("rtl")
            if args.patch:
                source = work / "rtl"
                shutil.copytree("rtl", source)
                run(["patch", "-p1", "-s", "-d", str(work), "-i", str(Path(args.patch).resolve())])
            design = rtl_files(source) + cell_models(work, kit_only=True)
        ports = read_ports(design[0] if args.netlist else source / f"{args.top}.sv", args.top)
        bench = work / "reset_x_bench.v"
        bench.write_text(bench_text(args.top, ports, args.cycles))

        image = work / "reset_x.vvp"
        run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_x_bench", str(bench)]
            + [str(f) for f in macro_models() + design], log=work / "compile.log")
        output = run(["vvp", "-n", str(image)], log=work / "sim.log")
    except CheckError as error:
        print(f"reset_x {args.top}: cannot run: {error}", file=sys.stderr)
        return 2

    unknown = [line for line in output.splitlines() if line.startswith("UNKNOWN")]
    controls = [line for line in output.splitlines() if line.startswith("control")]
    if not controls:
        print(f"reset_x {args.top}: the simulation ended early, see {work}/sim.log", file=sys.stderr)
        return 2
    for line in unknown:
        print(line)
    source = "netlist" if args.netlist else "RTL"
    verdict = "FAIL" if unknown else "PASS"
    print(f"reset_x {args.top} {source}: {len(controls)} control outputs, {len(unknown)} unknown after reset: {verdict}")
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
