#!/usr/bin/env python3
"""Scan chain balance and order of one level, from the chain definitions that the stitch writes."""
import argparse
import json
import sys
from pathlib import Path

BLOCKS = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


class ChainError(Exception):
    pass


def load(path):
    try:
        definition = json.loads(Path(path).read_text())
        chains = sorted(definition["chains"], key=lambda chain: chain["index"])
        for chain in chains:
            for element in chain["elements"]:
                element["instance"], element["kind"]
        return definition, chains
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ChainError(f"cannot read {path}: {error!r}")


def judge(chain, block_lengths, faults):
    """Own scan cells and block chains of one chain, checked in order."""
    k = chain["index"]
    elements = chain["elements"]
    own = [e for e in elements if e["kind"] in ("flop", "mux")]
    blocks = [e for e in elements if e["kind"] == "block"]
    length = len(own) + sum(e["length"] for e in blocks)
    if length != chain["length"]:
        faults.append(f"chain {k}: {length} scan cells listed, {chain['length']} recorded")

    if chain["scan_in"] != f"scan_in[{k}]" or chain["scan_out"] != f"scan_out[{k}]":
        faults.append(f"chain {k}: runs from {chain['scan_in']} to {chain['scan_out']}")

    # A lockup wherever the clock changes and after the level's last flop
    previous = None
    for element in elements:
        if element["kind"] in ("flop", "mux"):
            if previous and previous["kind"] in ("flop", "mux") and previous["domain"] != element["domain"]:
                faults.append(f"chain {k}: no lockup latch between {previous['instance']} ({previous['domain']}) "
                              f"and {element['instance']} ({element['domain']})")
        previous = element
    own_end = max((i for i, e in enumerate(elements) if e["kind"] in ("flop", "mux")), default=None)
    if own_end is not None and (own_end + 1 >= len(elements) or elements[own_end + 1]["kind"] != "lockup"):
        faults.append(f"chain {k}: the level's own segment does not end in a lockup latch")

    # Top chain k starts with slice chain k of slices 0 to 3, which the RTL
    # joins from scan_in[k] on.
    if block_lengths is not None:
        names = [e["instance"] for e in blocks]
        if names != BLOCKS:
            faults.append(f"chain {k}: passes the slices as {names}, expected {BLOCKS}")
        if blocks and elements[:len(blocks)] != blocks:
            faults.append(f"chain {k}: the slice chains are not at its head")
        for element in blocks:
            if element.get("chain") != k:
                faults.append(f"chain {k}: takes chain {element.get('chain')} of {element['instance']}")
            if element["length"] != block_lengths.get(k):
                faults.append(f"chain {k}: {element['instance']} counted as {element['length']} flops, "
                              f"the slice's chain {k} has {block_lengths.get(k)}")
    return len(own), len(blocks), length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.json of the level")
    parser.add_argument("--block-chains", help="scan_chains.json of the slice, for the top")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest spread of lengths in percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    lines = [f"Scan chains of {args.level} in {args.chains}", ""]

    def finish(verdict):
        lines.append(verdict)
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if verdict.startswith("PASS") else 1

    try:
        definition, chains = load(args.chains)
        if definition.get("design") != args.level:
            raise ChainError(f"{args.chains} describes {definition.get('design')}, not {args.level}")
        block_lengths = None
        if args.block_chains:
            _, block_chains = load(args.block_chains)
            block_lengths = {chain["index"]: chain["length"] for chain in block_chains}
    except ChainError as error:
        return finish(f"FAIL {args.level} chains cannot be checked: {error}")

    faults = []
    if [chain["index"] for chain in chains] != list(range(args.count)):
        faults.append(f"chains {[chain['index'] for chain in chains]}, expected 0 to {args.count - 1}")

    seen = {}
    lines.append(f"{'chain':<7}{'own cells':>10}{'slices':>8}{'lockups':>9}{'length':>8}")
    lengths = []
    for chain in chains:
        own, blocks, length = judge(chain, block_lengths, faults)
        lockups = sum(1 for e in chain["elements"] if e["kind"] == "lockup")
        lines.append(f"{chain['index']:<7}{own:>10}{blocks:>8}{lockups:>9}{length:>8}")
        lengths.append(chain["length"])
        for element in chain["elements"]:
            if element["kind"] in ("flop", "mux"):
                if element["instance"] in seen:
                    faults.append(f"{element['instance']} is on chains {seen[element['instance']]} and {chain['index']}")
                seen[element["instance"]] = chain["index"]
    lines.append("")
    lines.append("Length counts scan cells, the slices' chain lengths included. Lockup latches add no shift cycle.")
    for fault in faults:
        lines.append(f"fault: {fault}")
    lines.append("")

    if not lengths or max(lengths) == 0:
        return finish(f"FAIL {args.level}: no scan cells on the chains")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    verdict = "FAIL" if faults or spread > args.tolerance else "PASS"
    return finish(f"{verdict} {args.level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} cells, "
                  f"spread {spread:.2f}%, limit {args.tolerance:g}%"
                  + (f", {len(faults)} faults in order or structure" if faults else ""))


if __name__ == "__main__":
    sys.exit(main())
