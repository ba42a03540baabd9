#!/usr/bin/env python3
"""Write run-time copies of the fakeram Liberty views without internal power.

Sign-off adds the specification's power estimate to each macro, so the
clock-pin energy of the installed views (1.345 pJ an edge) must not be
counted as well.
"""
import argparse
import os
import re
import sys

MACROS = ["fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"]


def strip_groups(text, group):
    pattern = re.compile(r"\b" + group + r"\s*\(\s*\)\s*\{")
    out = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            raise ValueError(f"unbalanced braces in {group} group")
        position = index + 1
        removed += 1
    out.append(text[position:])
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in MACROS:
        source = os.path.join(args.platform, "lib/NLDM", name + ".lib")
        with open(source) as handle:
            text = handle.read()
        stripped, removed = strip_groups(text, "internal_power")
        if removed == 0 or "internal_power" in stripped:
            sys.exit(f"{source}: internal power groups not found or not all removed")
        target = os.path.join(args.out, name + ".lib")
        with open(target, "w") as handle:
            handle.write(stripped)
        print(f"{name}: removed {removed} internal_power groups")


if __name__ == "__main__":
    main()
