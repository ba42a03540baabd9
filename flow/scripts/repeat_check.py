#!/usr/bin/env python3
"""Compare two builds, or two databases of one stage, file by file and record by record.

Run inside OpenROAD's Python: openroad -python -no_init repeat_check.py FIRST SECOND
"""
import argparse
import collections
import hashlib
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("first", help="a database, or a build folder")
parser.add_argument("second", nargs="?", help="the database or build folder to compare with")
parser.add_argument("--wires", action="store_true", help="also compare routing: wires, special wires and guides")
parser.add_argument("--dump-dir", help="folder for the text dumps of the databases")
parser.add_argument("--show", type=int, default=10, help="differences listed for each kind")
args = parser.parse_args()

STAGE_FILES = (".odb", ".v", ".def", ".gds", ".spef", ".lef", ".lib", ".sdc", ".json")


# OpenROAD's Python turns sys.exit into a traceback and its own status.
def finish(status):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def fail(text):
    print(f"repeat_check: {text}", file=sys.stderr)
    finish(2)


# write_spef stamps its header with the time of the run, so a SPEF file is
# compared without its *DATE line.
def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        if path.endswith(".spef"):
            for line in handle:
                if not line.startswith(b"*DATE "):
                    digest.update(line)
        else:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    return digest.hexdigest()


def box_text(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


def wire_digest(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    digest = hashlib.md5()
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        fields = [str(opcode)]
        if opcode == odb.dbWireDecoder.PATH or opcode == odb.dbWireDecoder.JUNCTION \
                or opcode == odb.dbWireDecoder.SHORT or opcode == odb.dbWireDecoder.VWIRE:
            fields += [decoder.getLayer().getName(), str(decoder.getWireType())]
        elif opcode == odb.dbWireDecoder.POINT:
            fields += [str(value) for value in decoder.getPoint()]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            fields += [str(value) for value in decoder.getPoint_ext()]
        elif opcode == odb.dbWireDecoder.VIA:
            fields.append(decoder.getVia().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            fields.append(decoder.getTechVia().getName())
        elif opcode == odb.dbWireDecoder.RECT:
            fields += [str(value) for value in decoder.getRect()]
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            fields.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        elif opcode == odb.dbWireDecoder.BTERM:
            fields.append(decoder.getBTerm().getName())
        elif opcode == odb.dbWireDecoder.RULE:
            fields.append(decoder.getRule().getName())
        digest.update((" ".join(fields) + "\n").encode())
        opcode = decoder.next()
    return digest.hexdigest()


# OpenROAD aborts on a file that is not a database, so the header is read
# first. Every database begins with these eight bytes.
def check_database(path):
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    if not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
        fail(f"database {path} is unreadable or empty")
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            fail(f"{path} is not an OpenROAD database")


def dump(path):
    """Records of one database as {kind: {name: text}}."""
    check_database(path)
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"database {path} does not read: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"database {path} holds no block")
    block = chip.getBlock()
    records = collections.defaultdict(dict)

    records["design"][block.getName()] = (
        f"dbu {block.getDbUnitsPerMicron()} die {box_text(block.getDieArea())} "
        f"rows {len(block.getRows())} insts {len(block.getInsts())} nets {len(block.getNets())}")

    # Masters, the hardened block's abstract among them
    for library in database.getLibs():
        for master in library.getMasters():
            shapes = [f"obs {box.getTechLayer().getName() if box.getTechLayer() else 'via'} {box_text(box)}"
                      for box in master.getObstructions()]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    shapes += [f"{mterm.getName()} {box.getTechLayer().getName() if box.getTechLayer() else 'via'} "
                               f"{box_text(box)}" for box in mpin.getGeometry()]
            records["master"][master.getName()] = (
                f"{library.getName()} {master.getWidth()} {master.getHeight()} "
                f"{hashlib.md5(chr(10).join(sorted(shapes)).encode()).hexdigest()}")

    # Instances
    for inst in block.getInsts():
        x, y = inst.getLocation()
        records["instance"][inst.getName()] = (
            f"{inst.getMaster().getName()} {x} {y} {inst.getOrient()} {inst.getPlacementStatus()}")
        records["instance_id"][inst.getName()] = str(inst.getId())

    # Nets and routing
    for net in block.getNets():
        pins = sorted([f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
                      + [f"PIN/{bterm.getName()}" for bterm in net.getBTerms()])
        records["net"][net.getName()] = f"{net.getSigType()} {net.getWireType()} {' '.join(pins)}"
        records["net_id"][net.getName()] = str(net.getId())
        if args.wires:
            wire = net.getWire()
            if wire is not None:
                records["wire"][net.getName()] = wire_digest(wire)
            shapes = []
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getBlockVia()
                        name = via.getName()
                    else:
                        name = shape.getTechLayer().getName()
                    shapes.append(f"{name} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}")
            if shapes:
                records["swire"][net.getName()] = hashlib.md5("\n".join(sorted(shapes)).encode()).hexdigest()
            guides = sorted(f"{guide.getLayer().getName()} {box_text(guide.getBox())}" for guide in net.getGuides())
            if guides:
                records["guide"][net.getName()] = hashlib.md5("\n".join(guides).encode()).hexdigest()

    # Ports
    for bterm in block.getBTerms():
        net = bterm.getNet()
        boxes = sorted(f"{box.getTechLayer().getName()} {box_text(box)}"
                       for pin in bterm.getBPins() for box in pin.getBoxes())
        records["bterm"][bterm.getName()] = (
            f"{bterm.getIoType()} {net.getName() if net else '-'} {' '.join(boxes)}")
    return records


def write_dump(records, path):
    with open(path, "w") as handle:
        for kind in sorted(records):
            for name in sorted(records[kind]):
                handle.write(f"{kind} {name} {records[kind][name]}\n")


def short(value, limit=160):
    text = value if isinstance(value, str) else " ".join(value)
    return text if len(text) <= limit else text[:limit] + " ..."


def inst_change(first, second):
    """What changed on one instance: master, location or orientation."""
    first_fields = first.split()
    second_fields = second.split()
    changes = []
    if first_fields[0] != second_fields[0]:
        changes.append("master")
    if first_fields[1:3] != second_fields[1:3]:
        changes.append("location")
    if first_fields[3] != second_fields[3]:
        changes.append("orientation")
    if first_fields[4] != second_fields[4]:
        changes.append("status")
    return "+".join(changes)


def load(path):
    records = dump(path)
    if args.dump_dir:
        os.makedirs(args.dump_dir, exist_ok=True)
        name = os.path.abspath(path).strip("/").replace("/", "_")
        write_dump(records, os.path.join(args.dump_dir, name + ".txt"))
    return records


def compare_databases(first_path, second_path):
    """Differing records of two databases, listed by kind."""
    first = load(first_path)
    second = load(second_path)
    print(f"{first_path}: {len(first['instance'])} instances, {len(first['net'])} nets")
    print(f"{second_path}: {len(second['instance'])} instances, {len(second['net'])} nets")
    differing = 0
    for kind in sorted(set(first) | set(second)):
        first_kind = first.get(kind, {})
        second_kind = second.get(kind, {})
        only_first = sorted(set(first_kind) - set(second_kind))
        only_second = sorted(set(second_kind) - set(first_kind))
        changed = sorted(name for name in set(first_kind) & set(second_kind) if first_kind[name] != second_kind[name])
        count = len(only_first) + len(only_second) + len(changed)
        differing += count
        if not count:
            print(f"  {kind}: {len(first_kind)} identical")
            continue
        print(f"  {kind}: {len(changed)} differ, {len(only_first)} only in the first, "
              f"{len(only_second)} only in the second")
        if kind == "instance" and changed:
            changes = collections.Counter(inst_change(first_kind[name], second_kind[name]) for name in changed)
            print("    " + ", ".join(f"{change} {number}" for change, number in sorted(changes.items())))
        for name in changed[:args.show]:
            if kind == "net":
                first_pins = set(first_kind[name].split()[2:])
                second_pins = set(second_kind[name].split()[2:])
                print(f"    {name}: pins only in the first {short(sorted(first_pins - second_pins))},"
                      f" only in the second {short(sorted(second_pins - first_pins))}")
            else:
                print(f"    {name}\n      < {short(first_kind[name])}\n      > {short(second_kind[name])}")
        for name in only_first[:args.show]:
            print(f"    < {name} {short(first_kind[name])}")
        for name in only_second[:args.show]:
            print(f"    > {name} {short(second_kind[name])}")
    return differing


def compare_files(first_path, second_path):
    """True where the two files hold the same bytes. Databases that differ are compared by record."""
    for path in [first_path, second_path]:
        if path.endswith(".odb"):
            check_database(path)
        elif not os.access(path, os.R_OK):
            fail(f"{path} is unreadable")
    first_md5 = file_md5(first_path)
    second_md5 = file_md5(second_path)
    if first_md5 == second_md5:
        print(f"same    {first_path} {first_md5}")
        return True
    print(f"DIFFER  {first_path} {first_md5} / {second_path} {second_md5}")
    if first_path.endswith(".odb"):
        differing = compare_databases(first_path, second_path)
        if differing:
            print(f"  {differing} records differ")
        else:
            print("  the records are identical but the bytes are not")
    return False


def stage_files(folder):
    found = set()
    for root, _, names in os.walk(folder):
        for name in names:
            if name.endswith(STAGE_FILES):
                found.add(os.path.relpath(os.path.join(root, name), folder))
    return found


# Inputs
for path in [args.first, args.second]:
    if path is not None and not os.path.exists(path):
        fail(f"no database or build folder at {path}")
    if path is not None and not os.access(path, os.R_OK):
        fail(f"{path} is unreadable")

# One database: its dump
if args.second is None:
    if os.path.isdir(args.first):
        fail("give two build folders to compare")
    records = load(args.first)
    print(f"{args.first}: md5 {file_md5(args.first)}, {len(records['instance'])} instances, {len(records['net'])} nets")
    finish(0)

# Two databases or files
if not os.path.isdir(args.first) and not os.path.isdir(args.second):
    same = compare_files(args.first, args.second)
    print("SAME" if same else "DIFFER")
    finish(0 if same else 1)
if not (os.path.isdir(args.first) and os.path.isdir(args.second)):
    fail("give two databases or two build folders")

# Two build folders. A stage file that only one build wrote counts as a
# difference, and an empty pair of folders as a failure to run.
first_files = stage_files(args.first)
second_files = stage_files(args.second)
if not first_files and not second_files:
    fail(f"no stage files in {args.first} or {args.second}")
failed = 0
for name in sorted(first_files | second_files):
    if name not in second_files or name not in first_files:
        print(f"MISSING {name} in {args.second if name not in second_files else args.first}")
        failed += 1
    elif not compare_files(os.path.join(args.first, name), os.path.join(args.second, name)):
        failed += 1
print(f"{len(first_files | second_files) - failed} of {len(first_files | second_files)} stage files the same")
print("SAME" if failed == 0 else "DIFFER")
finish(0 if failed == 0 else 1)
