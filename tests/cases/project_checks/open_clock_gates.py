#!/usr/bin/env python3
"""Copy of the slice's flat views with the enable of every clock gate tied high.

Arguments: the views to read and the views to write, both without extension.
"""
import re
import shutil
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(f"{source}.v").read_text()
gate = re.compile(r"(^\s*ICG\w+\s+\S+\s*\([^;]*?\.ENA\()([^()]*?)(\s*\))", re.M | re.S)
text, count = gate.subn(lambda match: match.group(1) + "1'b1" + match.group(3), text)
if count == 0:
    sys.exit("no clock gate found")

Path(f"{target}.v").write_text(text)
shutil.copy(f"{source}.spef", f"{target}.spef")
shutil.copy(f"{source}.txt", f"{target}.txt")
print(f"{count} clock gates held open")
