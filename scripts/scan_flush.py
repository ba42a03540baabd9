#!/usr/bin/env python3
"""Scan flush: shift a pattern through every chain of a stitched netlist and compare it at scan_out."""
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = ["mem_fault_pkg.sv", "fakeregfile_128x64.sv", "fakeram7_64x256.sv",
                "fakeram_256x64.sv", "fakeram7_256x32.sv"]
SHIFT_PERIOD_NS = 10
PATTERN_BITS = 200

# Shift mode holds the functional resets released and the TAP in reset.
SHIFT_VALUES = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "ring_rst_n": 1, "trst_n": 0}


class CheckError(Exception):
    pass


@dataclass
class Port:
    direction: str
    name: str
    msb: int | None = None
    lsb: int | None = None

    @property
    def width(self):
        return 1 if self.msb is None else abs(self.msb - self.lsb) + 1

    @property
    def range(self):
        return "" if self.msb is None else f"[{self.msb}:{self.lsb}] "


def run(command, log=None, cwd=None):
    result = subprocess.run(command, capture_output=True, text=True, cwd=cwd)
    if log:
        Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise CheckError(f"{command[0]} failed ({result.returncode}):\n{tail}")
    return result.stdout


def read_ports(path, top):
    """Ports of module top, from ANSI (RTL) or non-ANSI (netlist) declarations."""
    text = re.sub(r"//.*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"no module {top} in {path}")
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
        r"([\w$\\\s,]+?)\s*(?=[;)]|,\s*(?:input|output|inout)\b)")
    ports = []
    for direction, msb, lsb, names in declaration.findall(match.group(1)):
        for name in names.split(","):
            name = name.strip()
            if name:
                ports.append(Port(direction, name, int(msb) if msb else None, int(lsb) if lsb else None))
    if not ports:
        raise CheckError(f"no ports found for {top} in {path}")
    return ports


def rtl_files(source):
    files = sorted(Path(source).glob("*.sv"))
    package = Path(source) / "stats_pkg.sv"
    return [package] + [f for f in files if f != package]


def macro_models():
    return [Path("tb/models") / name for name in MACRO_MODELS]


def cell_models(work, kit_only=False):
    """The kit's cell models, with copies for the LVT and SLVT flavors."""
    kit = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT_MODELS / "empty.v"]
    if len(kit) < 6:
        raise CheckError(f"cell models missing in {KIT_MODELS}")
    if kit_only:
        return kit

    # The kit ships RVT models only. The other flavors have the same
    # function, so their models are renamed copies.
    files = list(kit)
    for flavor in ("L", "SL"):
        copy = Path(work) / f"cells_{flavor}.v"
        text = "".join(path.read_text() for path in kit)
        copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        files.append(copy)
    return files


def port_bit(name):
    match = re.fullmatch(r"([\w$]+)\[(\d+)\]", name)
    if not match:
        raise CheckError(f"chain port {name} is not a bus bit")
    return match.group(1), int(match.group(2))


def bench_text(top, ports, chains, cycles):
    inputs = [p for p in ports if p.direction == "input"]
    outputs = [p for p in ports if p.direction == "output"]
    names = {p.name for p in ports}
    clocks = [name for name in ("clk", "ring_clk", "tck") if name in names]
    scan_in = {port_bit(chain["scan_in"])[0] for chain in chains}
    scan_out = {port_bit(chain["scan_out"])[0] for chain in chains}
    if len(scan_in) != 1 or len(scan_out) != 1 or not {"scan_en", "test_mode"} <= names:
        raise CheckError(f"{top} needs scan_en, test_mode and one scan_in and scan_out bus")
    scan_in = scan_in.pop()
    scan_out = scan_out.pop()
    width = next(p.width for p in ports if p.name == scan_in)

    lines = ["`timescale 1ns/1ps", "module scan_flush_bench;", ""]
    for port in inputs:
        if port.name in clocks:
            lines.append(f"  reg {port.name} = 1'b0;")
        elif port.name != scan_in:
            lines.append(f"  reg {port.range}{port.name} = {port.width}'d{SHIFT_VALUES.get(port.name, 0)};")
    lines.append(f"  reg [{width - 1}:0] {scan_in};")
    for port in outputs:
        lines.append(f"  wire {port.range}{port.name};")
    connections = ",\n".join(f"    .{p.name}({p.name})" for p in ports)
    lines += ["", f"  {top} dut (", connections, "  );", ""]

    # One shift clock for every domain. ring_clk follows clk by 1 ns, so the
    # lockup latches between the domains are exercised. tck is not needed.
    half = SHIFT_PERIOD_NS / 2
    lines.append(f"  always #{half} clk = ~clk;")
    if "ring_clk" in clocks:
        lines.append("  always @(clk) ring_clk <= #1 clk;")
    lines += [
        "",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer out;",
        "  initial begin",
        "    $readmemb(\"scan_in.txt\", pattern);",
        "    out = $fopen(\"scan_out.txt\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {scan_in} = pattern[cycle];",
        "      @(posedge clk);",
        f"      #{SHIFT_PERIOD_NS - 2};",
        f"      $fdisplay(out, \"%b\", {scan_out});",
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def judge(chain, pattern, observed):
    """Compare one chain's output stream with the pattern delayed by its length."""
    length = chain["length"]
    inversion = 1 if chain["inverting"] else 0
    expected = [str(bit ^ inversion) for bit in pattern]
    seen = observed[length - 1:length - 1 + len(pattern)]
    if seen == expected:
        return None

    # Look for the pattern at another length or polarity, to name the fault.
    for delay in range(1, len(observed) - len(pattern) + 2):
        for polarity in (0, 1):
            window = observed[delay - 1:delay - 1 + len(pattern)]
            if window == [str(bit ^ polarity) for bit in pattern]:
                return (f"pattern arrives after {delay} shifts{' inverted' if polarity else ''}, "
                        f"expected {length}{' inverted' if inversion else ''}")
    unknown = sum(1 for value in seen if value not in "01")
    first = next(i for i, (a, b) in enumerate(zip(seen, expected)) if a != b)
    return f"pattern lost: first mismatch at bit {first}, {unknown} of {len(seen)} bits unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan_chains.json written by the stitch")
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist, the top first (repeat for the slice under a top)")
    parser.add_argument("--work", help="build folder (default build/dft/flush/DESIGN)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    definition = json.loads(Path(args.chains).read_text())
    top = definition["design"]
    chains = definition["chains"]
    work = Path(args.work or f"build/dft/flush/{top}")
    try:
        if not chains:
            raise CheckError(f"no chains in {args.chains}")
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        ports = read_ports(args.netlist[0], top)

        # One random pattern a chain, shifted in on its own scan_in bit.
        generator = random.Random(args.seed)
        cycles = max(chain["length"] for chain in chains) + PATTERN_BITS + 2
        patterns = {chain["index"]: [generator.randint(0, 1) for _ in range(PATTERN_BITS)] for chain in chains}
        width = 1 + max(port_bit(chain["scan_in"])[1] for chain in chains)
        rows = []
        for cycle in range(cycles):
            row = ["0"] * width
            for chain in chains:
                bit = port_bit(chain["scan_in"])[1]
                if cycle < PATTERN_BITS:
                    row[width - 1 - bit] = str(patterns[chain["index"]][cycle])
            rows.append("".join(row))
        (work / "scan_in.txt").write_text("\n".join(rows) + "\n")
        bench = work / "scan_flush_bench.v"
        bench.write_text(bench_text(top, ports, chains, cycles))

        netlists = [Path(n).resolve() for n in args.netlist]
        models = [f.resolve() for f in macro_models() + cell_models(work)]
        run(["iverilog", "-g2012", "-o", "flush.vvp", "-s", "scan_flush_bench", bench.name]
            + [str(f) for f in models + netlists], log=work / "compile.log", cwd=work)
        run(["vvp", "-n", "flush.vvp"], log=work / "sim.log", cwd=work)
        observed_rows = (work / "scan_out.txt").read_text().split() if (work / "scan_out.txt").exists() else []
        if len(observed_rows) != cycles:
            raise CheckError(f"simulation ended early, see {work}/sim.log")
    except CheckError as error:
        print(f"scan_flush {top}: cannot run: {error}", file=sys.stderr)
        return 2

    failures = 0
    for chain in chains:
        bit = port_bit(chain["scan_out"])[1]
        observed = [row[len(row) - 1 - bit] for row in observed_rows]
        fault = judge(chain, patterns[chain["index"]], observed)
        state = "ok" if fault is None else f"FAIL, {fault}"
        print(f"chain {chain['index']}: {chain['scan_in']} -> {chain['scan_out']}, {chain['length']} flops: {state}")
        failures += fault is not None
    verdict = "FAIL" if failures else "PASS"
    print(f"scan_flush {top}: {len(chains)} chains, {failures} failed: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
