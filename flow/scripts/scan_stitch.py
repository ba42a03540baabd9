# Scan stitching by location on a placed database, run by openroad -python

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True, help="placed database")
parser.add_argument("--output", required=True, help="stitched database")
parser.add_argument("--chains", required=True, help="chain definitions (.json, with a .txt beside it)")
parser.add_argument("--verilog", help="netlist of the stitched database")
parser.add_argument("--count", type=int, default=8)
parser.add_argument("--skip", action="append", default=["u_tap.*"], help="instances kept off the chains")
parser.add_argument("--block-chains", action="append", default=[], help="chain definitions of a hardened block")
parser.add_argument("--tolerance", type=float, default=0.02, help="allowed spread of chain lengths")
args = parser.parse_args()

LOCKUP_MASTER = "DLLx1_ASAP7_75t_R"
PORT_BUFFER_MASTER = "BUFx4_ASAP7_75t_R"
ROW_PITCH = 10.8
TAP_CLOCK = "tck"


class StitchError(Exception):
    pass


tech = Tech()
design = Design(tech)
design.readDb(args.input)
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def master_name(inst):
    return inst.getMaster().getName()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"(BUF|HB\d)", master_name(inst)) is not None


def buffered_nets(net):
    """The net and every net that buffers repeat from it."""
    found = {net.getName()}
    pending = [net]
    while pending:
        for iterm in pending.pop().getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst):
                output = next(t for t in inst.getITerms() if t.isOutputSignal())
                if output.getNet() and output.getNet().getName() not in found:
                    found.add(output.getNet().getName())
                    pending.append(output.getNet())
    return found


def data_loads(net):
    """Flops whose functional D a net reaches, through buffers, inverters and scan muxes."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = master_name(inst)
        pin = iterm.getMTerm().getName()
        if master.startswith(("SDF", "DFF")) and pin == "D":
            found.append(inst.getName())
        elif (is_buffer(inst) or master.startswith("INV")) and iterm.isInputSignal() \
                or master.startswith("AO22") and pin == "B2":
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            if output.getNet():
                found += data_loads(output.getNet())
    return found


clock_cache = {}


def clock_root(net):
    """Clock port behind a net, through buffers, inverters and clock gates, and its polarity."""
    name = net.getName()
    if name in clock_cache:
        return clock_cache[name]
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            clock_cache[name] = (bterm.getName(), False)
            return clock_cache[name]
    source = driver(net)
    if source is None:
        raise StitchError(f"clock net {name} has no driver")
    inst = source.getInst()
    master = master_name(inst)
    if master.startswith("ICG"):
        root = clock_root(inst.findITerm("CLK").getNet())
    elif is_buffer(inst) or master.startswith("INV") or master.startswith("CKINV"):
        data = next(t for t in inst.getITerms() if t.isInputSignal())
        port, inverted = clock_root(data.getNet())
        root = (port, inverted != master.startswith(("INV", "CKINV")))
    else:
        raise StitchError(f"clock net {name} is driven by {inst.getName()} ({master})")
    clock_cache[name] = root
    return root


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def bterm_centre(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise StitchError(f"no port {name}")
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def output_net(iterm, name):
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet_create(block, name))
    return iterm.getNet()


def reconnect(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


def main():
    # Scan cells
    scan_enable = block.findNet("scan_en")
    if scan_enable is None:
        raise StitchError("no scan_en net")
    enable_nets = buffered_nets(scan_enable)
    elements = []
    off_chain = []
    for inst in block.getInsts():
        name = inst.getName()
        master = master_name(inst)
        scan = re.match(r"SDF([HL])x\d_ASAP7", master)
        reset = re.match(r"DFFASRHQNx\d_ASAP7", master)
        plain = re.match(r"DFF[HL]Q", master)
        if not (scan or reset or plain):
            continue
        if name.startswith("spare_"):
            off_chain.append({"instance": name, "reason": "spare cell"})
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.skip):
            off_chain.append({"instance": name, "reason": "skipped by name"})
            continue
        if plain:
            raise StitchError(f"{name} ({master}) was not swapped for a scan flop")
        if scan and scan.group(1) == "L":
            raise StitchError(f"{name} is a falling-edge scan flop, which the chain order does not handle")

        if scan:
            if inst.findITerm("SE").getNet() is None or inst.findITerm("SE").getNet().getName() not in enable_nets:
                raise StitchError(f"{name} has SE off scan_en")
            scan_input = inst.findITerm("SI")
            kind = "flop"
        else:
            # Flops with a reset take scan data through the AO22 in front of D.
            mux = driver(inst.findITerm("D").getNet()) if inst.findITerm("D").getNet() else None
            if mux is None or not master_name(mux.getInst()).startswith("AO22") \
                    or mux.getInst().findITerm("A1").getNet().getName() not in enable_nets:
                raise StitchError(f"{name} has a reset and no scan mux in front of D")
            scan_input = mux.getInst().findITerm("A2")
            kind = "mux"

        port, inverted = clock_root(inst.findITerm("CLK").getNet())
        if inverted:
            raise StitchError(f"{name} is clocked by inverted {port}")
        if port == TAP_CLOCK:
            off_chain.append({"instance": name, "reason": "TAP clock domain"})
            continue
        x, y = centre(inst)
        elements.append({"instance": name, "kind": kind, "domain": port, "x": x, "y": y,
                         "si": scan_input, "out": inst.findITerm("QN"),
                         "clock": inst.findITerm("CLK").getNet()})
    if not elements:
        raise StitchError("no scan flops found")

    # Synchronizer pairs stay together, first stage ahead of the second, so
    # that a first stage drives nothing but its own second stage. Synthesis
    # may rename the second stage after the wrapper's output, so it is found
    # by connection.
    by_name = {element["instance"]: element for element in elements}
    partners = {}
    for element in elements:
        if "stage1" in element["instance"]:
            found = [name for name in data_loads(element["out"].getNet()) if name in by_name]
            if len(found) != 1 or by_name[found[0]]["domain"] != element["domain"]:
                raise StitchError(f"synchronizer {element['instance']} has no single second stage on the chains")
            partners[element["instance"]] = by_name[found[0]]
    second_stages = {partner["instance"] for partner in partners.values()}
    units = []
    for element in elements:
        if element["instance"] in partners:
            units.append([element, partners[element["instance"]]])
        elif element["instance"] not in second_stages:
            units.append([element])

    # Hardened blocks: the RTL joins their chain k in instance order, from
    # scan_in[k] on, and the level's own segment k follows the last block.
    blocks = []
    for path in args.block_chains:
        definition = json.loads(Path(path).read_text())
        instances = sorted((i for i in block.getInsts() if master_name(i) == definition["design"]),
                           key=lambda i: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", i.getName())])
        if not instances:
            raise StitchError(f"no instance of {definition['design']} for {path}")
        if len(definition["chains"]) != args.count:
            raise StitchError(f"{path} has {len(definition['chains'])} chains, not {args.count}")
        blocks += [(inst, definition) for inst in instances]

    # Chain lengths: equal totals, with the block chains counted in.
    def block_chain(definition, k):
        return next(chain for chain in definition["chains"] if chain["index"] == k)

    block_length = [sum(block_chain(d, k)["length"] for _, d in blocks) for k in range(args.count)]
    total = sum(len(unit) for unit in units) + sum(block_length)
    targets = [total // args.count + (1 if k < total % args.count else 0) for k in range(args.count)]
    segment_length = [targets[k] - block_length[k] for k in range(args.count)]
    if min(segment_length) < 0:
        raise StitchError(f"block chains are longer than the balanced length {min(targets)}")

    # Bands: vertical strips from west to east, one for each chain in the
    # order of its ports along the edge. Behind blocks, a segment starts at
    # the last block and only its scan_out port places it.
    if blocks:
        order = sorted(range(args.count), key=lambda k: bterm_centre(f"scan_out[{k}]")[0])
    else:
        order = sorted(range(args.count),
                       key=lambda k: bterm_centre(f"scan_in[{k}]")[0] + bterm_centre(f"scan_out[{k}]")[0])
    units.sort(key=lambda unit: (unit[0]["x"], unit[0]["y"]))
    segments = {}
    taken = 0
    boundary = 0
    for position, k in enumerate(order):
        boundary += segment_length[k]
        band = []
        while units and (taken + len(units[0]) <= boundary or position == args.count - 1):
            taken += len(units[0])
            band.append(units.pop(0))
        segments[k] = band

    # Without blocks, each band runs north up its west half and back south
    # down its east half, so that both ends sit near the ports. Behind
    # blocks, it starts at the north end and sweeps south in rows, west to
    # east and back, to end at its scan_out port. Domains go one after the
    # other with clk last, so that every chain ends on clk at scan_out, as
    # the port is timed. Behind blocks, the last block's own end latch
    # covers a change to another clock.
    chains = []
    for k in range(args.count):
        domains = sorted({unit[0]["domain"] for unit in segments[k]}, key=lambda d: (d == "clk", d))
        ordered = []
        for domain in domains:
            group = [unit for unit in segments[k] if unit[0]["domain"] == domain]
            if blocks:
                rows = {}
                for unit in group:
                    rows.setdefault(int(unit[0]["y"] // ROW_PITCH), []).append(unit)
                for number, row in enumerate(sorted(rows, reverse=True)):
                    swept = sorted(rows[row], key=lambda unit: unit[0]["x"], reverse=number % 2 == 1)
                    ordered += [element for unit in swept for element in unit]
            else:
                half = (len(group) + 1) // 2
                west = sorted(group[:half], key=lambda unit: unit[0]["y"])
                east = sorted(group[half:], key=lambda unit: -unit[0]["y"])
                ordered += [element for unit in west + east for element in unit]
        chains.append({"index": k, "scan_in": f"scan_in[{k}]", "scan_out": f"scan_out[{k}]", "flops": ordered})

    # Tied outputs can share one net, which write_verilog would then show as
    # one port assigned to another. Once the port buffers are removed, the
    # port's net can also carry other constant loads (flop inputs tied low),
    # which must not follow the chain. Give every scan_out a net of its own.
    for chain in chains:
        bterm = block.findBTerm(chain["scan_out"])
        net = bterm.getNet()
        loads = [t for t in net.getITerms() if t.isInputSignal()]
        shared = net.getBTermCount() > 1 or len(loads) > 0
        if net.getName() == bterm.getName() and shared:
            net.rename(f"{bterm.getName()}_tie")
        elif net.getName() == bterm.getName():
            continue
        elif block.findNet(bterm.getName()) is not None:
            raise StitchError(f"net {bterm.getName()} belongs to another port")
        bterm.disconnect()
        bterm.connect(odb.dbNet_create(block, bterm.getName()))

    # Stitch
    report = []
    for chain in chains:
        k = chain["index"]
        records = []
        previous = block.findBTerm(chain["scan_in"]).getNet()
        previous_element = None
        inversions = 0
        wire = 0.0
        position = bterm_centre(chain["scan_in"])

        # Block chains, as the RTL joins them
        for inst, definition in blocks:
            entry = inst.findITerm(chain["scan_in"]).getNet()
            if entry is None or entry.getName() not in buffered_nets(previous):
                raise StitchError(f"{inst.getName()}/{chain['scan_in']} is not joined to the chain in the netlist")
            inner = block_chain(definition, k)
            records.append({"instance": inst.getName(), "kind": "block", "chain": k,
                            "length": inner["length"], "inverted": inversions % 2 == 1})
            inversions += inner["inversions"]
            exit_pin = inst.findITerm(chain["scan_out"])
            previous = output_net(exit_pin, f"{inst.getName()}_scan_out_{k}")
            box = exit_pin.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
            wire += abs(x - position[0]) + abs(y - position[1])
            position = (x, y)

        for element in chain["flops"]:
            if previous_element and previous_element["domain"] != element["domain"]:
                previous = add_lockup(f"scan_lockup_{k}_{len(records)}", previous, previous_element, records)
            reconnect(element["si"], previous)
            records.append({"instance": element["instance"], "kind": element["kind"],
                            "domain": element["domain"], "inverted": inversions % 2 == 1})
            inversions += 1
            previous = output_net(element["out"], f"{element['instance']}_scan_q")
            wire += abs(element["x"] - position[0]) + abs(element["y"] - position[1])
            position = (element["x"], element["y"])
            previous_element = element

        # Lockup at the end of the level's own flops. The latch passes data
        # on the falling edge, so it sits at the scan_out port, where the
        # half cycle after it is short.
        if previous_element:
            previous = add_lockup(f"scan_lockup_{k}", previous, previous_element, records,
                                  bterm_centre(chain["scan_out"]))
        drive_port(chain["scan_out"], previous)
        end = bterm_centre(chain["scan_out"])
        wire += abs(end[0] - position[0]) + abs(end[1] - position[1])

        length = len(chain["flops"]) + block_length[k]
        report.append({"index": k, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "length": length, "inversions": inversions, "inverting": inversions % 2 == 1,
                       "lockups": [r["instance"] for r in records if r["kind"] == "lockup"],
                       "wire_um": round(wire, 1), "elements": records})
    remove_dead_ties()

    # Trace every chain back from its scan_out and compare with the plan.
    for chain in report:
        traced = trace(chain["scan_out"], chain["scan_in"], blocks)
        planned = [r["instance"] for r in chain["elements"]]
        if traced != planned:
            mismatch = next(i for i, (a, b) in enumerate(zip(traced + [None] * len(planned), planned)) if a != b)
            raise StitchError(f"chain {chain['index']} traces differently from element {mismatch} on")

    lengths = [chain["length"] for chain in report]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    if spread > args.tolerance:
        raise StitchError(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.1%}")

    # Legalize the lockup latches beside their flops.
    design.evalTclString("global_connect")
    design.evalTclString("detailed_placement")
    design.evalTclString("check_placement")
    design.writeDb(args.output)
    if args.verilog:
        design.evalTclString(f"write_verilog {args.verilog}")

    definition = {"design": block.getName(), "source": args.input, "count": args.count,
                  "spread": round(spread, 4), "chains": report, "off_chain": off_chain}
    Path(args.chains).write_text(json.dumps(definition, indent=1) + "\n")
    write_text(definition, Path(args.chains).with_suffix(".txt"))
    print(f"scan: {len(report)} chains of {min(lengths)} to {max(lengths)} flops ({spread:.2%}), "
          f"{sum(len(c['lockups']) for c in report)} lockup latches, "
          f"{sum(c['wire_um'] for c in report):.0f} um of scan wire, {len(off_chain)} flops off the chains")


def add_lockup(name, data, after, records, near=None):
    """Lockup latch on the clock of the flop before it, placed on that flop or near the given point (um)."""
    inst = odb.dbInst_create(block, db.findMaster(LOCKUP_MASTER), name)
    reconnect(inst.findITerm("D"), data)
    reconnect(inst.findITerm("CLK"), after["clock"])
    if near is None:
        box = block.findInst(after["instance"]).getBBox()
        inst.setLocation(box.xMin(), box.yMin())
    else:
        place_inside(inst, near)
    inst.setPlacementStatus("PLACED")
    records.append({"instance": name, "kind": "lockup", "domain": after["domain"]})
    return output_net(inst.findITerm("Q"), f"{name}_q")


def drive_port(port, net):
    """Drive an output port from net, through the port buffers that are already there."""
    bterm = block.findBTerm(port)
    port_net = bterm.getNet()

    entry = None
    source = driver(port_net)
    while source is not None and is_buffer(source.getInst()):
        entry = next(t for t in source.getInst().getITerms() if t.isInputSignal())
        source = driver(entry.getNet()) if entry.getNet() else None
    if entry is not None:
        reconnect(entry, net)
        return

    # No port buffer: one is added at the port, driven by the chain's last
    # cell, so that the port switches through a buffer.
    if source is not None:
        source.disconnect()
    buffer = odb.dbInst_create(block, db.findMaster(PORT_BUFFER_MASTER), f"{port_net.getName()}_buffer".replace("[", "_").replace("]", ""))
    reconnect(buffer.findITerm("A"), net)
    reconnect(buffer.findITerm("Y"), port_net)
    place_inside(buffer, bterm_centre(port))


def place_inside(inst, point):
    """Place an instance at a point (um), moved inside the core; detailed placement legalizes it."""
    core = block.getCoreArea()
    master = inst.getMaster()
    x = min(max(int(point[0] * dbu), core.xMin()), core.xMax() - master.getWidth())
    y = min(max(int(point[1] * dbu), core.yMin()), core.yMax() - master.getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def remove_dead_ties():
    # Revision and spare cells are marked dont_touch and stay, used or not.
    for inst in list(block.getInsts()):
        if master_name(inst).startswith("TIE") and not inst.isDoNotTouch():
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            net = output.getNet()
            if net is None or (net.getITermCount() == 1 and net.getBTermCount() == 0):
                odb.dbInst_destroy(inst)
                if net is not None:
                    odb.dbNet_destroy(net)


def trace(scan_out, scan_in, blocks):
    """Instances met from scan_out back to scan_in, in chain order."""
    net = block.findBTerm(scan_out).getNet()
    path = []
    block_names = {inst.getName() for inst, _ in blocks}
    target = block.findBTerm(scan_in).getNet().getName()
    for _ in range(1_000_000):
        if net.getName() == target:
            return path[::-1]
        source = driver(net)
        if source is None:
            raise StitchError(f"{scan_out}: net {net.getName()} has no driver")
        inst = source.getInst()
        name = inst.getName()
        master = master_name(inst)
        if name in block_names:
            path.append(name)
            net = inst.findITerm(source.getMTerm().getName().replace("scan_out", "scan_in")).getNet()
        elif master.startswith("DLL"):
            path.append(name)
            net = inst.findITerm("D").getNet()
        elif master.startswith("SDF"):
            path.append(name)
            net = inst.findITerm("SI").getNet()
        elif master.startswith("DFFASRHQN"):
            path.append(name)
            net = driver(inst.findITerm("D").getNet()).getInst().findITerm("A2").getNet()
        elif is_buffer(inst):
            net = next(t for t in inst.getITerms() if t.isInputSignal()).getNet()
        else:
            raise StitchError(f"{scan_out}: chain passes through {name} ({master})")
        if net is None:
            raise StitchError(f"{scan_out}: chain is open at {name}")
    raise StitchError(f"{scan_out}: chain does not end")


def write_text(definition, path):
    lines = [f"Scan chains of {definition['design']}, stitched from {definition['source']}", ""]
    lines.append(f"{'chain':<6}{'scan_in':<13}{'scan_out':<13}{'length':>7}{'inverting':>10}{'lockups':>8}{'wire um':>9}")
    for chain in definition["chains"]:
        lines.append(f"{chain['index']:<6}{chain['scan_in']:<13}{chain['scan_out']:<13}{chain['length']:>7}"
                     f"{'yes' if chain['inverting'] else 'no':>10}{len(chain['lockups']):>8}{chain['wire_um']:>9.0f}")
    lines.append("")
    lines.append(f"Length spread {definition['spread']:.2%}. Every flop's QN inverts, so a bit shifted in "
                 "reaches scan_out inverted when the chain is marked inverting.")
    lines.append("")
    for chain in definition["chains"]:
        lines.append(f"Chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}")
        for element in chain["elements"]:
            detail = element["kind"]
            if element["kind"] == "block":
                detail = f"block chain {element['chain']}, {element['length']} flops"
            elif element["kind"] != "lockup":
                detail += ", inverted" if element["inverted"] else ""
            lines.append(f"  {element['instance']}  ({detail}, {element.get('domain', 'clk')})")
        lines.append("")
    if definition["off_chain"]:
        lines.append("Off the chains")
        for item in definition["off_chain"]:
            lines.append(f"  {item['instance']}  ({item['reason']})")
    path.write_text("\n".join(lines) + "\n")


try:
    main()
except StitchError as error:
    print(f"scan stitch: {error}", file=sys.stderr)
    sys.exit(1)
