#!/usr/bin/env python3
"""Hold a level's floorplan and placed database to its floorplan and scan targets.

Run inside OpenROAD's Python: openroad -python -no_init check_floorplan.py ...
"""
import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["stats_slice", "stats_top"])
parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
parser.add_argument("--placed", required=True, help="database after placement")
parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
parser.add_argument("--limits", required=True, help="the level's locked limits")
parser.add_argument("--chains", action="store_true", help="the chains are stitched: trace them")
args = parser.parse_args()

faults = []
passed = []


def check(condition, text):
    (passed if condition else faults).append(text)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def area(insts, block):
    return sum(um(i.getMaster().getWidth(), block) * um(i.getMaster().getHeight(), block) for i in insts)


def utilization(block):
    core = block.getCoreArea()
    core_area = um(core.dx(), block) * um(core.dy(), block)
    return 100.0 * area(block.getInsts(), block) / core_area


def macros(block, master=None):
    found = [i for i in block.getInsts() if i.getMaster().isBlock()]
    if master:
        found = [i for i in found if i.getMaster().getName() == master]
    return sorted(found, key=lambda i: i.getName())


def pin_side(inst):
    """Side of the macro that its signal pins face, from their shapes."""
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        xs.append((shape.xMin() + shape.xMax()) / 2)
    if not xs:
        return "none"
    return "west" if sum(xs) / len(xs) < centre else "east"


def bterm_box(bterm):
    pins = bterm.getBPins()
    return pins[0].getBBox() if pins else None


def bterm_edge(bterm, die):
    box = bterm_box(bterm)
    if box is None:
        return "none"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


# Flow settings
with open(args.limits, "rb") as handle:
    limits = tomllib.load(handle)
with open(args.config) as handle:
    config = handle.read()
match = re.search(r"^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
top_layer = limits["routing"]["top_layer"]
check(match is not None and match.group(1) == top_layer,
      f"routing layers: flow's top layer {match.group(1) if match else 'unset'}, target {top_layer}")

floorplan = load(args.floorplan)
placed = load(args.placed)
die = placed.getDieArea()
core = placed.getCoreArea()

# Utilization and outline
planned = utilization(floorplan)
reached = utilization(placed)
if args.level == "stats_slice":
    check(abs(planned - 53.0) <= 1.0, f"utilization at floorplan {planned:.1f}%, target 53%")
    aspect = core.dy() / core.dx()
    check(abs(aspect - 2.0) <= 0.05, f"outline {um(core.dx(), placed):.1f} x {um(core.dy(), placed):.1f} um, 2:1 tall")
if args.level == "stats_slice":
    check(reached <= 65.0, f"utilization after placement {reached:.1f}%, at most 65%")


# Keep-outs around macros: no row, and once the cells are legal no cell,
# closer than 1 um beside a macro or two rows above and below it.
halo_x = int(1.0 * placed.getDbUnitsPerMicron())
halo_y = int(0.54 * placed.getDbUnitsPerMicron())
keep_outs = []
for inst in macros(placed):
    box = inst.getBBox()
    keep_outs.append((inst.getName(), box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))


def intrusions(boxes):
    found = []
    for label, box in boxes:
        for name, x0, y0, x1, y1 in keep_outs:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                found.append(f"{label} in the keep-out of {name}")
    return found


rows = intrusions((f"row {row.getName()}", row.getBBox()) for row in placed.getRows())
check(not rows, f"keep-outs: {len(rows)} rows inside" + (f", first {rows[0]}" if rows else ""))
row_origins = {row.getOrigin()[1] for row in placed.getRows()}
cells = [i for i in placed.getInsts() if not i.getMaster().isBlock() and i.isPlaced()]
if all(i.getLocation()[1] in row_origins for i in cells):
    inside = intrusions((i.getName(), i.getBBox()) for i in cells)
    check(not inside, f"keep-outs: {len(inside)} legal cells inside" + (f", first {inside[0]}" if inside else ""))
else:
    print("note  keep-outs: cells are not legalized yet, so only the rows are held to them")

# Pins and supply
bterms = signal_bterms(placed)
for bterm in bterms:
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if layer_number(layer) > layer_number(top_layer):
                faults.append(f"pin {bterm.getName()} on {layer}, above {top_layer}")
centre_x = (die.xMin() + die.xMax()) / 2


def sides(patterns):
    chosen = [b for b in bterms if any(fnmatch.fnmatchcase(b.getName(), p) for p in patterns)]
    if not chosen:
        faults.append(f"no port matches {patterns}")
    return chosen


if args.level == "stats_slice":
    wrong = [b.getName() for b in bterms if bterm_edge(b, die) != "south"]
    check(not wrong, f"pins: {len(bterms) - len(wrong)} of {len(bterms)} on the south edge" + (f", not {wrong[:3]}" if wrong else ""))
    west = sides(["pix_*", "cfg_*"])
    east = sides(["rd_*", "bist_*", "scan_*", "frame_*", "ready", "test_mode"])
    check(all(bterm_box(b).xMax() < centre_x for b in west), "pins: pixels and configuration west of centre")
    check(all(bterm_box(b).xMin() > centre_x for b in east), "pins: readout, BIST and scan east of centre")
    clock = placed.findBTerm("clk")
    check(clock is not None and abs((bterm_box(clock).xMin() + bterm_box(clock).xMax()) / 2 - centre_x) <= 2 * placed.getDbUnitsPerMicron(),
          "pins: clock within 2 um of the centre")
    supply = [b for b in placed.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    supply_layers = {box.getTechLayer().getName() for b in supply for p in b.getBPins() for box in p.getBoxes()}
    check(supply_layers == {limits["routing"]["top_supply_layer"]}, f"supply pins on {sorted(supply_layers)}, target {limits['routing']['top_supply_layer']}")
    straps = set()
    for net in placed.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                straps |= {box.getTechLayer().getName() for box in wire.getWires() if not box.isVia()}
    check({"M1", "M2", "M5", "M6"} <= straps and max(layer_number(layer) for layer in straps) <= 6,
          f"supply on {sorted(straps)}: rails on M1 and M2, straps on M5 and M6, nothing above M6")

    # Register files: bank pairs in two tiers at the north-west corner,
    # facing across a 12 um channel.
    files = macros(placed, "fakeregfile_128x64")
    stores = macros(placed, "fakeram7_64x256")
    check(len(files) == 4 and len(stores) == 2, f"macros: {len(files)} register files and {len(stores)} zone stores")
    if len(files) == 4 and len(stores) == 2:
        tiers = [files[0:2], files[2:4]]
        for tier, (west_copy, east_copy) in enumerate(tiers):
            west_box, east_box = west_copy.getBBox(), east_copy.getBBox()
            channel = um(east_box.xMin() - west_box.xMax(), placed)
            check(west_box.yMin() == east_box.yMin(), f"register files: bank {tier} copies side by side")
            check(abs(channel - 12.0) <= 1.0, f"register files: bank {tier} channel {channel:.2f} um, about 12")
            check(pin_side(west_copy) == "east" and pin_side(east_copy) == "west",
                  f"register files: bank {tier} pins face the channel ({pin_side(west_copy)}, {pin_side(east_copy)})")
            check(um(west_box.xMin() - core.xMin(), placed) < 0.5, f"register files: bank {tier} against the west edge")
        top_tier = tiers[0][0].getBBox()
        check(um(core.yMax() - top_tier.yMax(), placed) < 0.5, "register files: bank 0 against the north edge")
        check(tiers[1][0].getBBox().yMax() <= top_tier.yMin(), "register files: bank 1 below bank 0")
        for store in stores:
            box = store.getBBox()
            check(um(core.xMax() - box.xMax(), placed) < 0.5, f"zone store {store.getName()} against the east edge")
            check(pin_side(store) == "west", f"zone store {store.getName()} pins face west")
        corridor = um(min(s.getBBox().xMin() for s in stores) - max(f.getBBox().xMax() for f in files), placed)
        check(15.0 <= corridor <= 25.0, f"corridor between register files and zone stores {corridor:.1f} um, about 20")
        check(um(core.yMax() - stores[0].getBBox().yMax(), placed) < 0.5, "zone stores: copy 0 against the north edge")

if args.level == "stats_top":
    edges = {
        "west": ["pix*", "pd_*"],
        "east": ["st_*"],
        "south": ["ring_*", "tck", "tms", "tdi", "tdo", "trst_n", "clk", "rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"],
    }
    for edge, patterns in edges.items():
        chosen = sides(patterns)
        wrong = [b.getName() for b in chosen if bterm_edge(b, die) != edge]
        check(not wrong, f"pins: {len(chosen) - len(wrong)} of {len(chosen)} {' '.join(patterns)} on the {edge} edge" + (f", not {wrong[:3]}" if wrong else ""))
    listed = {b.getName() for edge in edges.values() for b in sides(edge)}
    check(len(listed) == len(bterms), f"pins: {len(bterms) - len(listed)} ports in no group")

    # Slices in a row along the north edge with plain channels between them
    slices = sorted(macros(placed, "stats_slice"), key=lambda i: i.getBBox().xMin())
    check(len(slices) == 4, f"slices: {len(slices)} placed")
    if len(slices) == 4:
        check(all(um(core.yMax() - s.getBBox().yMax(), placed) < 0.5 for s in slices), "slices: against the north edge")
        strip_top = min(s.getBBox().yMin() for s in slices)
        strip = um(strip_top - core.yMin(), placed)
        check(60.0 <= strip <= 75.0, f"strip below the slices {strip:.1f} um, about 65")
        own = [i for i in placed.getInsts() if i.getMaster().getName() != "stats_slice"]
        strip_use = 100.0 * area(own, placed) / (um(core.dx(), placed) * strip)
        check(strip_use <= 65.0, f"utilization of the strip after placement {strip_use:.1f}%, at most 65%")
        for west_slice, east_slice in zip(slices, slices[1:]):
            gap = um(east_slice.getBBox().xMin() - west_slice.getBBox().xMax(), placed)
            check(gap <= 12.0, f"channel {west_slice.getName()} to {east_slice.getName()} {gap:.2f} um, at most 12")
            inside = [i.getName() for i in placed.getInsts()
                      if not i.getMaster().isBlock() and i.isPlaced()
                      and i.getBBox().xMax() > west_slice.getBBox().xMax() and i.getBBox().xMin() < east_slice.getBBox().xMin()
                      and i.getBBox().yMax() > strip_top]
            check(not inside, f"channel {west_slice.getName()} to {east_slice.getName()} holds {len(inside)} cells")

    # Row buffers as two facing pairs at the west end, results store east of them
    buffers = macros(placed, "fakeram_256x64")
    results = macros(placed, "fakeram7_256x32")
    check(len(buffers) == 4 and len(results) == 1, f"macros: {len(buffers)} row buffers and {len(results)} results store")
    if len(buffers) == 4 and len(results) == 1:
        left0, left1, right0, right1 = buffers
        for left, right in ((left0, right0), (left1, right1)):
            check(pin_side(left) == "east" and pin_side(right) == "west" and left.getBBox().xMax() < right.getBBox().xMin(),
                  f"row buffers: {left.getName()} and {right.getName()} face each other")
        check(um(min(b.getBBox().xMin() for b in buffers) - core.xMin(), placed) < 0.5, "row buffers: against the west edge")
        check(all(um(b.getBBox().yMin() - core.yMin(), placed) < 0.5 for b in buffers), "row buffers: against the south edge")
        check(results[0].getBBox().xMin() > max(b.getBBox().xMax() for b in buffers), "results store east of the row buffers")
        check(pin_side(results[0]) == "west", "results store pins face west, toward the fit")

    # Supply: M7 straps, and M8 and M9 for the bumps
    layers = set()
    for net in placed.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getName())
    check({"M7", "M8", "M9"} <= layers, f"supply straps on {sorted(layers)}, M7, M8 and M9 among them")

# Scan: every flop a scan flop or muxed, every scan enable fed from the
# port scan_en through buffers alone


def source_port(net):
    """Port that drives a net through buffers, or None."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


enable_source = {}
plain = []
off_enable = []
scan_flops = 0
for inst in placed.getInsts():
    name = inst.getMaster().getName()
    if re.match(r"SDF[HL]x\d", name):
        scan_flops += 1
        net = inst.findITerm("SE").getNet()
        if net is not None and net.getName() not in enable_source:
            enable_source[net.getName()] = source_port(net)
        if net is None or enable_source[net.getName()] != "scan_en":
            off_enable.append(inst.getName())
    elif re.match(r"DFFASRHQNx1", name):
        data = inst.findITerm("D").getNet()
        drivers = [i for i in (data.getITerms() if data else []) if i.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getName().endswith("_scan_mux"):
            plain.append(inst.getName())
        else:
            scan_flops += 1
    elif re.match(r"DFF[HL]Q", name):
        plain.append(inst.getName())
check(not off_enable, f"scan: {len(off_enable)} scan flops with SE not fed from scan_en" + (f", first {off_enable[0]}" if off_enable else ""))
skip = {"stats_top": "u_tap.*"}.get(args.level)
unexpected = [name for name in plain if not (skip and fnmatch.fnmatchcase(name, skip))]
check(not unexpected,
      f"scan: {scan_flops} scan flops, {len(plain) - len(unexpected)} left off by rule, {len(unexpected)} without scan" +
      (f", first {unexpected[0]}" if unexpected else ""))

if args.chains:
    lengths = []
    for index in range(8):
        start = placed.findBTerm(f"scan_in[{index}]")
        net = start.getNet() if start else None
        length = 0
        seen = set()
        while net is not None:
            loads = [i for i in net.getITerms() if i.isInputSignal() and i.getMTerm().getName() in ("SI", "A2", "D")]
            step = None
            for iterm in loads:
                inst = iterm.getInst()
                if inst.getName() in seen:
                    continue
                step = inst
                break
            if step is None:
                break
            seen.add(step.getName())
            if step.getMaster().getName().startswith("SDF") or step.getMaster().getName().startswith("DFFASR"):
                length += 1
            output = next((i for i in step.getITerms() if i.isOutputSignal()), None)
            net = output.getNet() if output else None
        lengths.append(length)
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    check(min(lengths) > 0 and spread <= 0.02, f"chains: lengths {lengths}, within 2%")

for text in passed:
    print(f"ok    {text}")
for text in faults:
    print(f"FAIL  {text}")
print(f"floorplan check {args.level}: {len(passed)} passed, {len(faults)} failed")
sys.stdout.flush()
os._exit(1 if faults else 0)
