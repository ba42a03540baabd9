#!/usr/bin/env python3
"""Flat scan chain definitions of a level, with the hardened block's chains expanded in place."""
import argparse
import json
import re
import sys
from pathlib import Path

SCAN_CELLS = ("flop", "mux")
DIVIDER = "/"
TEST_MODES = ("shift", "capture")


class DefinitionError(Exception):
    pass


def load(path):
    try:
        definition = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise OSError(f"cannot read {path}: {error}")
    for key in ("design", "count", "chains"):
        if key not in definition:
            raise DefinitionError(f"{path} has no {key}")
    indices = sorted(chain["index"] for chain in definition["chains"])
    if indices != list(range(definition["count"])):
        raise DefinitionError(f"{path} lists chains {indices}, not 0 to {definition['count'] - 1}")
    return definition


def check_kind(element, design, index):
    if element["kind"] not in SCAN_CELLS + ("lockup", "block"):
        raise DefinitionError(f"{design} chain {index}: unknown cell kind {element['kind']}")


def check_parity(element, parity, design, index):
    if element["inverted"] != bool(parity):
        state = "inverted" if element["inverted"] else "not inverted"
        raise DefinitionError(f"{design} chain {index}: {element['instance']} is marked {state} "
                              f"against the cells before it")


def block_cells(chain, design, prefix):
    """Cells of one block chain, each with the parity of the inversions before it."""
    cells = []
    parity = 0
    for element in chain["elements"]:
        check_kind(element, design, chain["index"])
        if element["kind"] == "block":
            raise DefinitionError(f"{design} chain {chain['index']} holds a block of its own")
        if element["kind"] in SCAN_CELLS:
            check_parity(element, parity, design, chain["index"])
        cells.append({"instance": prefix + element["instance"], "kind": element["kind"],
                      "domain": element.get("domain", "clk"), "parity": parity})
        parity ^= element["kind"] in SCAN_CELLS
    return cells


def flatten(top, block):
    """Every chain of the level as one list of cells, from scan_in to scan_out."""
    block_chains = {chain["index"]: chain for chain in block["chains"]} if block else {}
    flat = []
    for chain in sorted(top["chains"], key=lambda c: c["index"]):
        k = chain["index"]
        cells = []
        parity = 0
        for element in chain["elements"]:
            check_kind(element, top["design"], k)
            if element["kind"] != "block":
                if element["kind"] in SCAN_CELLS:
                    check_parity(element, parity, top["design"], k)
                cells.append({"instance": element["instance"], "kind": element["kind"],
                              "domain": element.get("domain", "clk"), "parity": parity})
                parity ^= element["kind"] in SCAN_CELLS
                continue

            # A block's chain must be exactly as long as the top's stitch took it to be.
            if block is None:
                raise DefinitionError(f"top chain {k} holds block {element['instance']}, "
                                      f"and no block chains were given")
            inner = block_chains.get(element["chain"])
            if inner is None:
                raise DefinitionError(f"{block['design']} has no chain {element['chain']} for {element['instance']}")
            inner_cells = block_cells(inner, block["design"], element["instance"] + DIVIDER)
            inner_length = sum(cell["kind"] in SCAN_CELLS for cell in inner_cells)
            if inner_length != inner["length"] or inner_length != inner["inversions"]:
                raise DefinitionError(f"{block['design']} chain {inner['index']} lists {inner_length} scan cells "
                                      f"and gives {inner['length']} as its length and {inner['inversions']} "
                                      f"as its inversions")
            if element["length"] != inner_length:
                raise DefinitionError(f"top chain {k} takes {element['instance']} chain {element['chain']} as "
                                      f"{element['length']} cells, and {block['design']} has {inner_length}")
            check_parity(element, parity, top["design"], k)
            for cell in inner_cells:
                cell["parity"] ^= parity
            cells += inner_cells
            parity ^= inner_length % 2

        length = sum(cell["kind"] in SCAN_CELLS for cell in cells)
        if length != chain["length"]:
            raise DefinitionError(f"top chain {k} expands to {length} scan cells, the top's definition "
                                  f"says {chain['length']}")
        if bool(parity) != chain["inverting"]:
            raise DefinitionError(f"top chain {k} inverts {'' if parity else 'not '}when expanded, the top's "
                                  f"definition says {'inverting' if chain['inverting'] else 'not inverting'}")

        position = 0
        for cell in cells:
            if cell["kind"] in SCAN_CELLS:
                position += 1
                cell["position"] = position
                cell["load_inverted"] = bool(cell["parity"])
                cell["unload_inverted"] = bool(cell["parity"] ^ parity)
            else:
                cell["position"] = None
            del cell["parity"]
        flat.append({"index": k, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "length": length,
                     "inverting": bool(parity), "lockups": sum(cell["kind"] == "lockup" for cell in cells),
                     "cells": cells})

    names = {}
    for chain in flat:
        for cell in chain["cells"]:
            if cell["instance"] in names:
                raise DefinitionError(f"{cell['instance']} is on chain {names[cell['instance']]} "
                                      f"and chain {chain['index']}")
            names[cell["instance"]] = chain["index"]
    return flat


def test_settings(sdc_dir, design):
    """Port values and clock period of scan shift and capture, from the level's constraints."""
    settings = {}
    for mode in TEST_MODES:
        path = Path(sdc_dir) / f"{design}_{mode}.sdc"
        text = path.read_text()
        period = re.search(r"^\s*set\s+core_period\s+([\d.]+)\s*$", text, re.M)
        ports = dict((name, int(value)) for value, name in
                     re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text, re.M))
        # The shift constraints leave scan_en free, so that its own paths are
        # timed at the shift period. The tester holds it at 1 while shifting.
        if mode == "shift" and "scan_en" not in ports:
            ports["scan_en"] = 1
        if period is None or not {"test_mode", "scan_en"} <= set(ports):
            raise DefinitionError(f"{path} sets no core_period, test_mode or scan_en")
        wanted = {"test_mode": 1, "scan_en": 1 if mode == "shift" else 0}
        for name, value in wanted.items():
            if ports[name] != value:
                raise DefinitionError(f"{path} holds {name} at {ports[name]}, where {mode} needs {value}")
        settings[mode] = {"source": str(path), "clk_period_ps": float(period.group(1)), "ports": ports}
    return settings


def text(definition):
    sources = [definition["sources"][definition["design"]]]
    if definition["block"]:
        sources.append(definition["sources"][definition["block"]])
    lines = [f"Scan chains of {definition['design']}, flat",
             f"Generated by {definition['generator']} from {' and '.join(sources)}.", ""]
    lines.append(f"{'chain':<7}{'scan_in':<13}{'scan_out':<13}{'length':>7}{'inverting':>11}{'lockups':>9}")
    for chain in definition["chains"]:
        lines.append(f"{chain['index']:<7}{chain['scan_in']:<13}{chain['scan_out']:<13}{chain['length']:>7}"
                     f"{'yes' if chain['inverting'] else 'no':>11}{chain['lockups']:>9}")

    # Test settings
    settings = definition["test_settings"]
    names = sorted({name for mode in settings.values() for name in mode["ports"]},
                   key=lambda name: (name not in ("test_mode", "scan_en"), name != "test_mode", name))
    lines += ["", "Port values held by the tester, as the shift and capture constraints set them. The shift",
              "constraints leave scan_en free so that its paths are timed, and the tester holds it at 1:", ""]
    lines.append(f"{'mode':<9}{'clk period':>12}  " + "".join(f"{name:<12}" for name in names))
    for mode, values in settings.items():
        lines.append(f"{mode:<9}{values['clk_period_ps']:>9g} ps  "
                     + "".join(f"{values['ports'].get(name, '-')!s:<12}" for name in names))
    lines += [
        "",
        "Position p is counted in shift cycles from scan_in: a bit applied at scan_in is held in the cell at",
        "position p after p shift cycles, and a value captured there reaches scan_out after length - p",
        "shift cycles. Load gives the cell's state against the bit at scan_in, unload the bit at scan_out",
        "against the cell's state (inv where they are inverted). Lockup latches take no shift cycle.",
        f"Instances are named as in the layout databases, with {DIVIDER} between a block instance and its cells.",
        "",
    ]
    for chain in definition["chains"]:
        lines.append(f"Chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} cells")
        lines.append(f"{'position':>9}  {'load':<5}{'unload':<7}{'domain':<10}{'kind':<8}instance")
        for cell in chain["cells"]:
            if cell["position"] is None:
                lines.append(f"{'-':>9}  {'':<5}{'':<7}{cell['domain']:<10}{cell['kind']:<8}{cell['instance']}")
            else:
                load = "inv" if cell["load_inverted"] else "-"
                unload = "inv" if cell["unload_inverted"] else "-"
                lines.append(f"{cell['position']:>9}  {load:<5}{unload:<7}{cell['domain']:<10}{cell['kind']:<8}"
                             f"{cell['instance']}")
        lines.append("")
    if definition["off_chain"]:
        lines.append(f"Off the chains ({len(definition['off_chain'])} flops)")
        for item in definition["off_chain"]:
            lines.append(f"  {item['instance']}  ({item['reason']})")
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan_chains.json of the level")
    parser.add_argument("--block-chains", help="scan_chains.json of the hardened block, where the level has one")
    parser.add_argument("--constraints", default="flow/sdc", help="folder of the level's shift and capture SDC")
    parser.add_argument("--out", required=True, help="output path without extension; .txt and .json are written")
    args = parser.parse_args()

    try:
        top = load(args.chains)
        block = load(args.block_chains) if args.block_chains else None
        settings = test_settings(args.constraints, top["design"])
        flat = flatten(top, block)
    except OSError as error:
        print(f"chain definitions cannot run: {error}", file=sys.stderr)
        return 2
    except (DefinitionError, KeyError, TypeError) as error:
        detail = f"missing key {error}" if isinstance(error, KeyError) else error
        print(f"FAIL chain definitions: {detail}", file=sys.stderr)
        return 1

    # Flops left off the chains, in the top and in every block instance
    blocks = sorted({cell["instance"].split(DIVIDER)[0] for chain in flat for cell in chain["cells"]
                     if DIVIDER in cell["instance"]})
    off_chain = list(top.get("off_chain", []))
    if block:
        off_chain += [dict(item, instance=f"{name}{DIVIDER}{item['instance']}")
                      for name in blocks for item in block.get("off_chain", [])]

    sources = {top["design"]: args.chains}
    if block:
        sources[block["design"]] = args.block_chains
    definition = {"generator": "scripts/chain_definitions.py", "design": top["design"],
                  "block": block["design"] if block else None, "sources": sources, "hierarchy_divider": DIVIDER,
                  "test_settings": settings, "count": top["count"], "chains": flat, "off_chain": off_chain}
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    Path(f"{out}.json").write_text(json.dumps(definition, indent=1) + "\n")
    Path(f"{out}.txt").write_text(text(definition))
    lengths = [chain["length"] for chain in flat]
    print(f"chain definitions: {len(flat)} chains of {min(lengths)} to {max(lengths)} cells, "
          f"{sum(lengths)} in all, written to {out}.txt and {out}.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
