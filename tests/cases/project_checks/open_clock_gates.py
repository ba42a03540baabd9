#!/usr/bin/env python3
"""Copy of the slice's flat views with its root clock gate held open for every flop.

The testbench counts the memories' clock edges in blanking and fails the
workload when they see any, before idle power could be read. So the memories
keep a gated clock from a second gate with the original enable, and only the
flops' clock stays on.

Arguments: the views to read and the views to write, both without extension.
"""
import re
import shutil
import sys
from pathlib import Path

MEMORIES = ("fakeregfile_128x64", "fakeram7_64x256")

source, target = sys.argv[1:3]
text = Path(f"{source}.v").read_text()

# The root gate, held open
gate = re.compile(r"^\s*(ICG\w+)\s+(\S+)\s*\(([^;]*?)\);", re.M | re.S)
gates = list(gate.finditer(text))
if len(gates) != 1:
    sys.exit(f"expected the slice's one root clock gate, found {len(gates)}")
master, name, pins = gates[0].groups()
connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins))
if not {"CLK", "ENA", "SE", "GCLK"} <= set(connections):
    sys.exit(f"cannot read the pins of {name}")
start, end = gates[0].span(3)
text = text[:start] + re.sub(r"\.ENA\([^()]*?\)", ".ENA(1'b1)", pins) + text[end:]

# Memories on a gated copy
memory = re.compile(rf"^\s*(?:{'|'.join(MEMORIES)})\s+\S+\s*\(([^;]*?)\);", re.M | re.S)
moved = 0
pieces = []
last = 0
for match in memory.finditer(text):
    start, end = match.span(1)
    pins, count = re.subn(r"\.(wclk|rclk|clk)\([^()]*?\)", r".\1(held_memory_clock)", match.group(1))
    pieces += [text[last:start], pins]
    last = end
    moved += count > 0
pieces.append(text[last:])
text = "".join(pieces)
if moved != 6:
    sys.exit(f"expected six memories, moved the clocks of {moved}")

# A space ends each connection, since an escaped name runs to the next one.
cell = (f" {master} held_memory_gate (.CLK({connections['CLK']} ), .ENA({connections['ENA']} ), "
        f".SE({connections['SE']} ), .GCLK(held_memory_clock));\n")
text = re.sub(r"^endmodule", lambda _: f" wire held_memory_clock;\n{cell}endmodule", text, count=1, flags=re.M)

Path(f"{target}.v").write_text(text)
shutil.copy(f"{source}.spef", f"{target}.spef")
shutil.copy(f"{source}.txt", f"{target}.txt")
print(f"{name} held open for the flops, {moved} memories moved to a gated copy")
