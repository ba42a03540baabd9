#!/usr/bin/env python3
"""Replay an SVF file into stats_top through its TAP pins and compare every masked TDO bit."""
import argparse
import json
import math
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

from scan_flush import CheckError, cell_models, macro_models, read_ports

TCK_NS = 20.0
CLOCK_PERIODS_NS = {"clk": 0.9434, "ring_clk": 4.0, "tck": TCK_NS}
RESETS = {"rst_n": "clk", "ring_rst_n": "ring_clk", "trst_n": "tck"}
IDLE_VALUES = {"st_tready": 1, "tms": 1}
READY_PORTS = ["pix0_tready", "pix1_tready", "pix2_tready", "pix3_tready"]
SIMULATION_SECONDS = 1800

# Fail bits of BIST_STATUS as the Interface document gives them (section
# Test access port), with each macro's type, read address pin and word width
STATUS_BITS = 32
DONE_BIT = 29
MACRO_TYPES = {
    "fakeregfile_128x64": ("raddr_in", 128, 64),
    "fakeram7_64x256": ("addr_in", 64, 256),
    "fakeram_256x64": ("addr_in", 256, 64),
    "fakeram7_256x32": ("addr_in", 256, 32),
}
MACROS = {}
for slice_index in range(4):
    for bank in range(2):
        for copy in range(2):
            MACROS[f"u_slice{slice_index}.u_hist.u_bank{bank}_copy{copy}.u_macro"] = \
                (6 * slice_index + 2 * bank + copy, "fakeregfile_128x64")
    for copy in range(2):
        MACROS[f"u_slice{slice_index}.u_zone_store.u_copy{copy}.u_macro"] = \
            (6 * slice_index + 4 + copy, "fakeram7_64x256")
for pair in range(2):
    MACROS[f"u_pd_left{pair}.u_ram"] = (24 + 2 * pair, "fakeram_256x64")
    MACROS[f"u_pd_right{pair}.u_ram"] = (25 + 2 * pair, "fakeram_256x64")
MACROS["u_pd_result.u_ram"] = (28, "fakeram7_256x32")

# TAP controller of IEEE 1149.1: next state for tms 0 and 1
NEXT_STATE = {
    "RESET": ("IDLE", "RESET"),
    "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"),
    "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"),
    "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"),
    "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"),
    "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"),
    "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"),
    "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"),
    "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE_STATES = {"RESET", "IDLE", "DRPAUSE", "IRPAUSE"}


class SvfError(Exception):
    pass


@dataclass
class Vector:
    trst_n: int
    tms: int
    tdi: int
    expected: int
    mask: int
    line: int
    what: str


def statements(text):
    """SVF statements with the line that each begins on, comments removed."""
    clean = []
    for line in text.splitlines():
        clean.append(re.split(r"!|//", line, maxsplit=1)[0])
    joined = "\n".join(clean)
    result = []
    start = 0
    for match in re.finditer(";", joined):
        body = joined[start:match.start()]
        if body.strip():
            first = start + len(body) - len(body.lstrip())
            result.append((joined.count("\n", 0, first) + 1, " ".join(body.split())))
        start = match.end()
    if joined[start:].strip():
        raise SvfError(f"line {joined.count(chr(10), 0, start) + 1}: statement without a closing semicolon")
    return result


def path(start, end):
    """Shortest tms sequence from one TAP state to another."""
    reached = {start: []}
    queue = [start]
    while queue:
        state = queue.pop(0)
        if state == end:
            return reached[state]
        for tms in (0, 1):
            following = NEXT_STATE[state][tms]
            if following not in reached:
                reached[following] = reached[state] + [tms]
                queue.append(following)
    raise SvfError(f"no path from {start} to {end}")


def hex_value(text, length, line, field):
    digits = re.sub(r"\s", "", text)
    if not re.fullmatch(r"[0-9A-Fa-f]+", digits):
        raise SvfError(f"line {line}: {field} ({text}) is not hexadecimal")
    value = int(digits, 16)
    if value >> length:
        raise SvfError(f"line {line}: {field} ({text}) is wider than {length} bits")
    return value


class Player:
    """Expands SVF statements into one vector a TCK cycle."""

    def __init__(self, tck_ns):
        self.tck_ns = tck_ns
        self.state = None
        self.trst_n = 1
        self.pending_trst = None
        self.end_ir = "IDLE"
        self.end_dr = "IDLE"
        self.run_state = "IDLE"
        self.sticky = {"SIR": {}, "SDR": {}}
        self.vectors = []

    def clock(self, tms, line, what, tdi=0, expected=0, mask=0):
        if self.pending_trst is not None:
            self.trst_n = self.pending_trst
            self.pending_trst = None
        self.vectors.append(Vector(self.trst_n, tms, tdi, expected, mask, line, what))
        if self.trst_n:
            self.state = NEXT_STATE[self.state][tms]

    def go(self, target, line, what):
        if self.state is None:
            raise SvfError(f"line {line}: the TAP state is unknown; begin with TRST or STATE RESET")
        active = self.trst_n if self.pending_trst is None else self.pending_trst
        if not active and target != "RESET":
            raise SvfError(f"line {line}: {what} while TRST is on")
        for tms in path(self.state, target):
            self.clock(tms, line, what)

    def statement(self, line, text):
        words = text.split()
        command = words[0].upper()
        arguments = words[1:]
        if command == "FREQUENCY":
            if len(arguments) == 2 and arguments[1].upper() == "HZ":
                self.tck_ns = 1e9 / float(arguments[0])
            elif arguments:
                raise SvfError(f"line {line}: cannot read {text}")
        elif command in ("HIR", "TIR", "HDR", "TDR"):
            if not arguments or int(arguments[0]) != 0:
                raise SvfError(f"line {line}: {command} of other devices on the chain is not supported")
        elif command in ("ENDIR", "ENDDR"):
            state = arguments[0].upper() if len(arguments) == 1 else ""
            if state not in STABLE_STATES:
                raise SvfError(f"line {line}: {text} does not name a stable state")
            setattr(self, "end_ir" if command == "ENDIR" else "end_dr", state)
        elif command == "TRST":
            mode = arguments[0].upper() if arguments else ""
            if mode not in ("ON", "OFF"):
                raise SvfError(f"line {line}: TRST {mode} is not supported")
            if self.pending_trst is not None:
                raise SvfError(f"line {line}: TRST changes twice without a TCK cycle between")
            self.pending_trst = 0 if mode == "ON" else 1
            if mode == "ON":
                self.state = "RESET"
        elif command == "STATE":
            for state in (a.upper() for a in arguments):
                if state not in NEXT_STATE:
                    raise SvfError(f"line {line}: unknown state {state}")
                if state == "RESET" and self.state is None:
                    self.state = "RESET"
                    for _ in range(5):
                        self.clock(1, line, "STATE RESET")
                else:
                    self.go(state, line, "STATE")
        elif command == "RUNTEST":
            self.runtest(line, arguments, text)
        elif command in ("SIR", "SDR"):
            self.scan(line, command, arguments, text)
        else:
            raise SvfError(f"line {line}: {command} is not supported")

    def runtest(self, line, arguments, text):
        words = [a.upper() for a in arguments]
        run_state = self.run_state
        if words and words[0] in STABLE_STATES:
            run_state = words.pop(0)
        cycles = 0
        seconds = 0.0
        end_state = run_state
        while words:
            if len(words) >= 2 and words[1] == "TCK":
                cycles = int(words[0])
                words = words[2:]
            elif len(words) >= 2 and words[1] == "SEC":
                seconds = float(words[0])
                words = words[2:]
            elif len(words) >= 3 and words[0] == "MAXIMUM" and words[2] == "SEC":
                words = words[3:]
            elif len(words) >= 2 and words[0] == "ENDSTATE" and words[1] in STABLE_STATES:
                end_state = words[1]
                words = words[2:]
            else:
                raise SvfError(f"line {line}: cannot read {text}")
        cycles = max(cycles, math.ceil(seconds * 1e9 / self.tck_ns - 1e-9))
        if cycles == 0:
            raise SvfError(f"line {line}: {text} runs no TCK cycle")
        self.run_state = run_state
        self.go(run_state, line, "RUNTEST")
        hold = 1 if run_state == "RESET" else 0
        for _ in range(cycles):
            self.clock(hold, line, "RUNTEST")
        self.go(end_state, line, "RUNTEST")

    def scan(self, line, command, arguments, text):
        if not arguments or not arguments[0].isdigit():
            raise SvfError(f"line {line}: {command} without a length")
        length = int(arguments[0])
        fields = dict((name.upper(), value) for name, value in
                      re.findall(r"\b(TDI|TDO|MASK|SMASK)\s*\(([^)]*)\)", " ".join(arguments[1:]), re.I))
        rest = re.sub(r"\b(TDI|TDO|MASK|SMASK)\s*\([^)]*\)", "", " ".join(arguments[1:]), flags=re.I)
        if rest.strip():
            raise SvfError(f"line {line}: cannot read {rest.strip()} in {command}")
        sticky = self.sticky[command]
        if sticky.get("length") != length:
            sticky.clear()
            sticky["length"] = length
        for name in ("TDI", "MASK"):
            if name in fields:
                sticky[name] = hex_value(fields[name], length, line, name)
        if "TDI" not in sticky:
            raise SvfError(f"line {line}: {command} {length} has no TDI")
        tdi = sticky["TDI"]
        if "TDO" in fields:
            expected = hex_value(fields["TDO"], length, line, "TDO")
            mask = sticky.get("MASK", (1 << length) - 1)
        else:
            expected = 0
            mask = 0

        shift = "DRSHIFT" if command == "SDR" else "IRSHIFT"
        self.go(shift, line, command)
        for index in range(length):
            self.clock(1 if index == length - 1 else 0, line, f"{command} bit {index}", tdi=(tdi >> index) & 1,
                       expected=(expected >> index) & 1, mask=(mask >> index) & 1)
        if length == 0:
            self.clock(1, line, command)
        self.go(self.end_dr if command == "SDR" else self.end_ir, line, command)


def expand(text, tck_ns=TCK_NS):
    player = Player(tck_ns)
    for line, statement in statements(text):
        player.statement(line, statement)
    if not player.vectors:
        raise SvfError("no TCK cycle in the file")
    return player.vectors, player.tck_ns


def bench_text(ports, count, running, forces):
    inputs = [p for p in ports if p.direction == "input"]
    outputs = [p for p in ports if p.direction == "output"]
    names = {p.name for p in ports}
    missing = [name for name in list(CLOCK_PERIODS_NS) + list(RESETS) + READY_PORTS + ["tms", "tdi", "tdo"]
               if name not in names]
    if missing:
        raise CheckError(f"stats_top has no port {missing[0]}")

    lines = ["`timescale 1ns/1ps", "module svf_replay_bench;", ""]
    for port in inputs:
        if port.name in CLOCK_PERIODS_NS:
            lines.append(f"  reg {port.name} = 1'b0;")
        elif port.name in RESETS:
            lines.append(f"  reg {port.name} = 1'b1;")
        else:
            lines.append(f"  reg {port.range}{port.name} = {port.width}'d{IDLE_VALUES.get(port.name, 0)};")
    for port in outputs:
        lines.append(f"  wire {port.range}{port.name};")
    connections = ",\n".join(f"    .{p.name}({p.name})" for p in ports)
    lines += ["", "  stats_top dut (", connections, "  );", ""]

    for index, clock in enumerate(CLOCK_PERIODS_NS):
        half = CLOCK_PERIODS_NS[clock] / 2
        lines.append(f"  initial begin #({0.137 * index:.3f}); forever #({half:.4f}) {clock} = ~{clock}; end")

    # Injected faults
    if forces:
        lines += [""] + [f"  {line}" for line in forces]

    # Core cycles with the BIST controller's mode register set, and the runs
    lines += [
        "",
        "  integer bist_cycles = 0;",
        "  integer bist_runs = 0;",
        "  reg bist_running_last = 1'b0;",
        "  always @(posedge clk) begin",
        f"    if (({running}) === 1'b1) bist_cycles = bist_cycles + 1;",
        f"    if (({running}) === 1'b1 && !bist_running_last) bist_runs = bist_runs + 1;",
        f"    bist_running_last = ({running}) === 1'b1;",
        "  end",
    ]

    # Power-up as on the tester: every reset pulsed, then the slices'
    # memory clear, then the vectors
    ready = " & ".join(READY_PORTS)
    lines += [
        "",
        f"  reg [4:0] vectors [0:{count - 1}];",
        "  integer index;",
        "  initial begin",
        "    $readmemb(\"vectors.txt\", vectors);",
        "    #5;",
    ]
    lines += [f"    {reset} = 1'b0;" for reset in RESETS]
    lines.append("    #200;")
    for reset, clock in RESETS.items():
        lines.append(f"    @(negedge {clock}) {reset} = 1'b1;")
    lines += [
        "    fork : wait_ready",
        f"      wait ({ready}) disable wait_ready;",
        "      begin",
        "        #2000;",
        "        $display(\"NOT READY: the slices did not raise ready within 2 us\");",
        "        $finish;",
        "      end",
        "    join",
        "    $display(\"ready at %0t\", $time);",
        "    repeat (16) @(posedge clk);",
        f"    for (index = 0; index < {count}; index = index + 1) begin",
        "      @(negedge tck);",
        "      {trst_n, tms, tdi} = vectors[index][4:2];",
        "      @(posedge tck);",
        "      if (vectors[index][0]) $display(\"TDO %0d %b\", index, tdo);",
        "    end",
        "    $display(\"BIST %0d runs, %0d core cycles\", bist_runs, bist_cycles);",
        "    $display(\"REPLAYED %0d vectors\", index);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def running_signal(netlists):
    """The BIST controller's mode register, high for the whole run."""
    if not netlists:
        return "dut.u_mbist.bist_running"

    # The netlist keeps the register's inverted output only.
    text = Path(netlists[0]).read_text()
    found = re.findall(r"^\s*(?:DFF|SDF)\w*\s+(\\u_mbist\.bist_mode\S*)\s*\(", text, re.M)
    if len(found) != 1:
        raise CheckError(f"{netlists[0]} has {len(found)} flops named u_mbist.bist_mode*, not one")
    return f"!dut.{found[0]} .QN"


def instance_reference(path, netlists):
    """Hierarchical name of a macro instance in the bench, RTL or netlist."""
    if not netlists:
        return f"dut.{path}"

    # Each level's netlist is flat, so a macro is named with escaped dots
    # inside its level: u_slice2.\u_hist.u_bank1_copy1.u_macro
    def macro(name):
        escaped = re.escape("\\" + name)
        return re.compile(rf"^\s*fake\w+\s+{escaped}\s", re.M)

    top = Path(netlists[0]).read_text()
    if macro(path).search(top):
        return f"dut.\\{path} "
    block, _, inner = path.partition(".")
    module = re.search(rf"^\s*(\w+)\s+{re.escape(block)}\s*\(", top, re.M)
    if module and inner:
        for netlist in netlists[1:]:
            text = Path(netlist).read_text()
            if re.search(rf"^\s*module\s+{module.group(1)}\b", text, re.M) and macro(inner).search(text):
                return f"dut.{block}.\\{inner} "
    raise CheckError(f"no macro instance {path} in the netlists")


def faulty_package(package, stuck, work):
    """Copy of the memory models' fault package with the fault set at time 0.

    Icarus takes no assignment to a package variable from outside the
    package, so the fault goes into the copy's initial values.
    """
    text = package.read_text()
    for name, value in zip(("stuck_macro", "stuck_bit", "stuck_address"), stuck):
        text, count = re.subn(rf"(\bint\s+{name}\s*=\s*)[^;]+;", rf"\g<1>{value};", text)
        if count != 1:
            raise CheckError(f"no {name} in {package}")
    copy = work / package.name
    copy.write_text(text)
    return copy.resolve()


def stuck_fault(text):
    values = [int(v) for v in text.split(",")]
    if len(values) != 3:
        raise argparse.ArgumentTypeError("give MACRO,BIT,ADDRESS")
    return values


def instance_fault(text):
    fields = text.split(",")
    if len(fields) != 3 or fields[0] not in MACROS:
        raise argparse.ArgumentTypeError(f"give INSTANCE,BIT,ADDRESS with one of the {len(MACROS)} macro instances")
    path, bit, address = fields[0], int(fields[1]), int(fields[2])
    _, depth, width = MACRO_TYPES[MACROS[path][1]]
    if not (0 <= bit < width and 0 <= address < depth):
        raise argparse.ArgumentTypeError(f"{path} has {depth} words of {width} bits")
    return path, bit, address


def fault_force(reference, kind, bit, address):
    """A stuck-at-1 bit at one address of one instance, through the model's fault mask.

    Icarus evaluates the right side of a force once, so the mask is forced
    again at every change of the read address.
    """
    port, _, width = MACRO_TYPES[kind]
    return [f"always @({reference}.{port})",
            f"  if ({reference}.{port} == {address}) force {reference}.stuck_mask = {width}'h{1 << bit:x};",
            f"  else force {reference}.stuck_mask = {width}'h0;"]


def status_scan(vectors):
    """Indices of the vectors of the last SDR where it is a fully compared status read, else None."""
    scans = [v.line for v in vectors if v.what.startswith("SDR bit")]
    if not scans:
        return None
    indices = [i for i, v in enumerate(vectors) if v.line == scans[-1] and v.what.startswith("SDR bit")]
    if len(indices) != STATUS_BITS or not all(vectors[i].mask for i in indices):
        return None
    return indices


def failing(status):
    names = {bit: path for path, (bit, _) in MACROS.items()}
    return [f"{names[bit]} (bit {bit})" for bit in sorted(names) if status >> bit & 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--svf", required=True)
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist in place of the RTL, the top first (repeat for the slice)")
    parser.add_argument("--stuck", type=stuck_fault,
                        help="stuck-at-1 bit in every instance of one memory type, MACRO,BIT,ADDRESS as in "
                             "mem_fault_pkg; the SVF's expectation is kept")
    parser.add_argument("--fault", type=instance_fault,
                        help="stuck-at-1 bit in one macro, INSTANCE,BIT,ADDRESS with the RTL instance path "
                             "(u_slice2.u_hist.u_bank1_copy1.u_macro); that macro alone is then expected to fail")
    parser.add_argument("--design", default="designs/stats_top.json")
    parser.add_argument("--work", default="build/handoff/svf_replay")
    parser.add_argument("--report", help="report file (default WORK/report.txt)")
    args = parser.parse_args()

    work = Path(args.work)
    report = Path(args.report or work / "report.txt")
    lines = [f"Replay of {args.svf} into stats_top through tck, tms, tdi, trst_n and tdo", ""]

    def finish(verdict, status):
        lines.append(verdict)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return status

    try:
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        vectors, tck_ns = expand(Path(args.svf).read_text())
        compared = sum(v.mask for v in vectors)
        if compared == 0:
            raise SvfError("the file compares no TDO bit")
        if tck_ns != TCK_NS:
            raise SvfError(f"the file asks for TCK at {tck_ns:g} ns, the replay runs at {TCK_NS:g} ns")
        status = status_scan(vectors)

        # The injected macro's fail bit is expected set in the status read.
        forces = []
        if args.fault:
            if status is None:
                raise SvfError(f"the last SDR is not a fully compared {STATUS_BITS}-bit status read")
            path, bit, address = args.fault
            fail_bit, kind = MACROS[path]
            vectors[status[fail_bit]].expected ^= 1
            forces += fault_force(instance_reference(path, args.netlist), kind, bit, address)
        (work / "vectors.txt").write_text(
            "".join(f"{v.trst_n}{v.tms}{v.tdi}{v.expected}{v.mask}\n" for v in vectors))

        if args.netlist:
            design = [Path(n).resolve() for n in args.netlist] + [f.resolve() for f in cell_models(work)]
            ports = read_ports(args.netlist[0], "stats_top")
        else:
            files = json.loads(Path(args.design).read_text())["files"]
            design = [Path(f).resolve() for f in files] + cell_models(work, kit_only=True)
            ports = read_ports(next(f for f in files if f.endswith("stats_top.sv")), "stats_top")
        bench = work / "svf_replay_bench.v"
        bench.write_text(bench_text(ports, len(vectors), running_signal(args.netlist), forces))
        models = [f.resolve() for f in macro_models()]
        if args.stuck:
            models[0] = faulty_package(models[0], args.stuck, work)
        command = ["iverilog", "-g2012", "-o", "replay.vvp", "-s", "svf_replay_bench", bench.name]
        compiled = subprocess.run(command + [str(f) for f in models + design], cwd=work,
                                  capture_output=True, text=True)
        (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0:
            raise CheckError(f"iverilog failed, see {work / 'compile.log'}")
        try:
            simulated = subprocess.run(["vvp", "-n", "replay.vvp"], cwd=work, capture_output=True, text=True,
                                       timeout=SIMULATION_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation timed out after {SIMULATION_SECONDS} s")
        output = simulated.stdout + simulated.stderr
        (work / "sim.log").write_text(output)
    except (SvfError, CheckError, OSError, ValueError, KeyError, StopIteration) as error:
        return finish(f"FAIL svf replay cannot run: {error}", 2)

    done = re.search(r"^REPLAYED (\d+) vectors$", output, re.M)
    seen = {int(index): value for index, value in re.findall(r"^TDO (\d+) (\S)$", output, re.M)}
    if simulated.returncode != 0 or done is None or int(done.group(1)) != len(vectors):
        reason = next((l for l in output.splitlines() if l.startswith("NOT READY")), f"see {work / 'sim.log'}")
        return finish(f"FAIL svf replay cannot run: the simulation ended early, {reason}", 2)
    if sorted(seen) != [i for i, v in enumerate(vectors) if v.mask]:
        return finish(f"FAIL svf replay cannot run: the bench reported {len(seen)} of {compared} TDO bits", 2)
    run = re.search(r"^BIST (\d+) runs, (\d+) core cycles$", output, re.M)
    if run is None:
        return finish(f"FAIL svf replay cannot run: no BIST cycle count, see {work / 'sim.log'}", 2)

    source = "netlist" if args.netlist else "RTL"
    if args.stuck:
        fault = f", stuck-at-1 fault {','.join(map(str, args.stuck))} in every macro of its type"
    elif args.fault:
        fault = f", stuck-at-1 bit {args.fault[1]} at address {args.fault[2]} of {args.fault[0]}"
    else:
        fault = ""
    lines.append(f"Design: {source}{fault}. TCK {tck_ns:g} ns, {len(vectors)} cycles "
                 f"({len(vectors) * tck_ns / 1000:.2f} us), {compared} TDO bits compared.")
    lines.append(f"BIST: {run.group(1)} run{'' if run.group(1) == '1' else 's'}, {run.group(2)} core cycles "
                 f"in all at {CLOCK_PERIODS_NS['clk']:g} ns "
                 f"({int(run.group(2)) * CLOCK_PERIODS_NS['clk'] / 1000:.2f} us).")

    # Status read after the run
    word = "".join(seen[i] for i in reversed(status or []))
    if not word:
        lines.append("The file ends without a status read.")
    elif re.fullmatch(r"[01]+", word):
        value = int(word, 2)
        names = failing(value)
        lines.append(f"Status read: {value:08X}, done {value >> DONE_BIT & 1}, failing macros: "
                     f"{', '.join(names) if names else 'none'}.")
    else:
        lines.append(f"Status read: {word} (not every bit is 0 or 1).")
    if args.fault:
        lines.append(f"Expected failing macro: {args.fault[0]} (bit {MACROS[args.fault[0]][0]}).")
    lines.append("")

    mismatches = [i for i, v in enumerate(vectors) if v.mask and seen[i] != str(v.expected)]
    for index in mismatches[:40]:
        vector = vectors[index]
        lines.append(f"  line {vector.line}, {vector.what}: tdo {seen[index]}, expected {vector.expected}")
    if len(mismatches) > 40:
        lines.append(f"  and {len(mismatches) - 40} more")
    if mismatches:
        lines.append("")
        return finish(f"FAIL svf replay: {len(mismatches)} of {compared} TDO bits differ", 1)
    return finish(f"PASS svf replay: all {compared} TDO bits match over {len(vectors)} TCK cycles", 0)


if __name__ == "__main__":
    sys.exit(main())
