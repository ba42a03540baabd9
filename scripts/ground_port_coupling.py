#!/usr/bin/env python3
"""Ground the coupling capacitors at a level's port nodes in its SPEF.

The flat checks read the slice's SPEF under each slice instance
(read_spef -path). OpenSTA then joins each net that crosses the slice's edge
with the top's part of it, but drops the coupling capacitors whose node on
that net is the slice's port: u_slice0/frame_done read 2.71 fF of wire in
flat timing of the release build of 0ddb595, against 6.67 fF in the slice's
SPEF and 0.38 fF in the top's. OpenSTA counts a coupling capacitor as one
to ground (coupling factor 1), so each such capacitor is written here as a
capacitor to ground at the port node, on the net whose section lists it.
The rest of the file is copied unchanged.

Usage: ground_port_coupling.py SPEF (rewritten in place). It stops with
status 1 on a file that is not SPEF, on a capacitor line that it cannot
read, and on a file with no port at all.
"""
import os
import sys
from pathlib import Path


def ground(lines):
    """Lines of the rewritten SPEF and the number of capacitors grounded."""
    if not any(line.startswith("*SPEF") for line in lines[:5]):
        raise ValueError("no *SPEF header in the first lines")
    ports = None
    section = None
    grounded = 0
    port_count = 0
    result = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if line.startswith("*D_NET"):
            ports = set()
            section = None
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*INDUC"):
            section = None
        elif section == "conn" and fields and fields[0] == "*P":
            if len(fields) < 3:
                raise ValueError(f"line {number}: port entry without direction: {line.strip()}")
            ports.add(fields[1])
            port_count += 1
        elif section == "cap" and fields:
            if len(fields) == 4:
                index, first, second, value = fields
                if first in ports or second in ports:
                    node = first if first in ports else second
                    line = f"{index} {node} {value}\n"
                    grounded += 1
            elif len(fields) != 3:
                raise ValueError(f"line {number}: capacitor line of {len(fields)} fields: {line.strip()}")
            try:
                float(fields[-1])
            except ValueError:
                raise ValueError(f"line {number}: capacitor line without a value: {line.strip()}") from None
        result.append(line)
    if port_count == 0:
        raise ValueError("no port node in any net")
    return result, grounded


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = Path(sys.argv[1])
    try:
        with path.open() as handle:
            lines = handle.readlines()
        result, grounded = ground(lines)
    except (OSError, ValueError) as error:
        print(f"ground_port_coupling: {path}: {error}", file=sys.stderr)
        sys.exit(1)
    temporary = path.with_name(path.name + ".new")
    with temporary.open("w") as handle:
        handle.writelines(result)
    os.replace(temporary, path)
    print(f"ground_port_coupling: {path}: {grounded} coupling capacitors at port nodes grounded")


if __name__ == "__main__":
    main()
