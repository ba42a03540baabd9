#!/usr/bin/env python3
"""Copy of the top's flat views with slice 2's clock pin behind eight buffers.

Arguments: the views to read and the views to write, both without extension.
"""
import re
import shutil
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(f"{source}.v").read_text()

# The clock pin of u_slice2, in the instance's connection list
instance = re.search(r"^\s*stats_slice\s+u_slice2\s*\((.*?)\);", text, re.M | re.S)
clock = re.search(r"\.clk\(([^()]*?)\s*\)", instance.group(1)) if instance else None
if clock is None:
    sys.exit("no clk connection of u_slice2 found")
net = clock.group(1)

chain = [net] + [f"late_clock_{k}" for k in range(8)]
cells = "".join(f" BUFx2_ASAP7_75t_R late_clock_buffer_{k} (.A({chain[k]}), .Y({chain[k + 1]}));\n"
                for k in range(8))
wires = "".join(f" wire {name};\n" for name in chain[1:])
start, end = instance.span(1)
connections = text[start:end].replace(clock.group(0), f".clk({chain[-1]})")
text = text[:start] + connections + text[end:]
text = re.sub(r"^endmodule", wires + cells + "endmodule", text, count=1, flags=re.M)

Path(f"{target}.v").write_text(text)
shutil.copy(f"{source}.spef", f"{target}.spef")
shutil.copy(f"{source}.txt", f"{target}.txt")
print(f"u_slice2 clk moved from {net} to {chain[-1]} behind eight BUFx2")
