#!/usr/bin/env python3
"""Copy of a slice Liberty view with one pin's setup arc moved earlier.

Arguments: the view to read, the view to write, the pin, and the shift in ps
(negative is earlier, so the view promises more setup slack than the netlist
has).
"""
import re
import sys
from pathlib import Path

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = Path(source).read_text()

start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
end = text.find("\n    pin(", start + 1)
end = len(text) if end < 0 else end
block = text[start:end]

# The setup group of the pin, from its timing() to the next one
setup = re.search(r"timing\(\) \{[^{}]*timing_type : setup_rising;.*?(?=timing\(\)|\Z)", block, re.S)
if setup is None:
    sys.exit(f"no setup arc on {pin} in {source}")


def moved(match):
    numbers = [float(value) + shift for value in match.group(1).replace('"', "").split(",")]
    return 'values("' + ", ".join(f"{value:.5f}" for value in numbers) + '")'


arc, count = re.subn(r'values\(([^()]*)\)', moved, setup.group(0))
if count == 0:
    sys.exit(f"no constraint values in the setup arc of {pin}")
block = block[:setup.start()] + arc + block[setup.end():]
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text[:start] + block + text[end:])
print(f"{pin} setup arc moved by {shift:+.1f} ps in {count} tables")
