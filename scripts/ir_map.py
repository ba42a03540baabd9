"""Static IR drop map from the voltage file of a power grid analysis, as a PNG.

Each pixel shows the largest drop among the instance nodes that fall in it,
from no drop (dark blue) to the given full scale (red). Bins without a node
stay grey. The analysis gives a hardened block or a memory one node, at its
centre, which is drawn as a larger square.
"""

import argparse
import csv
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv of the analysis")
parser.add_argument("png", help="picture to write")
parser.add_argument("--supply", type=float, default=0.7, help="rail voltage in V")
parser.add_argument("--ground", action="store_true", help="the net is a ground rail")
parser.add_argument("--scale", type=float, default=3.0, help="full scale in percent of the supply")
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size in um, else the nodes' extent")
parser.add_argument("--bin", type=float, default=2.0, help="pixel size in um")
parser.add_argument("--pixel", type=int, default=2, help="screen pixels per bin")
parser.add_argument("--block", default=r"u_slice\d|u_pd_\w+\.u_ram", help="names of the blocks and memories drawn large (regular expression)")
parser.add_argument("--block-size", type=int, default=4, help="half width of a block's square in bins")
args = parser.parse_args()

nodes = []
with open(args.voltages, newline="") as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        sys.exit(f"ir_map: {args.voltages} is not a voltage file")
    for row in reader:
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except (IndexError, ValueError):
            sys.exit(f"ir_map: cannot read line {reader.line_num} of {args.voltages}")
        drop = volts if args.ground else args.supply - volts
        nodes.append((x, y, 100.0 * drop / args.supply, row[0]))
if not nodes:
    sys.exit(f"ir_map: {args.voltages} has no nodes")

extent = args.die or (max(n[0] for n in nodes), max(n[1] for n in nodes))
width = int(extent[0] / args.bin) + 1
height = int(extent[1] / args.bin) + 1
grid = [[None] * width for _ in range(height)]
for x, y, drop, name in nodes:
    column, row = int(x / args.bin), int(y / args.bin)
    reach = args.block_size if re.fullmatch(args.block, name) else 0
    for r in range(max(0, row - reach), min(height, row + reach + 1)):
        for c in range(max(0, column - reach), min(width, column + reach + 1)):
            if grid[r][c] is None or drop > grid[r][c]:
                grid[r][c] = drop


def colour(drop):
    if drop is None:
        return (96, 96, 96)
    level = max(0.0, min(1.0, drop / args.scale))
    # Blue through cyan, green and yellow to red
    stops = [(0.0, (0, 0, 128)), (0.25, (0, 160, 255)), (0.5, (0, 200, 0)), (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


# North up: the last grid row is the first line of the picture.
lines = []
for row in reversed(grid):
    line = bytearray()
    for value in row:
        line += bytes(colour(value)) * args.pixel
    for _ in range(args.pixel):
        lines.append(b"\x00" + bytes(line))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


picture = b"\x89PNG\r\n\x1a\n"
picture += chunk(b"IHDR", struct.pack(">IIBBBBB", width * args.pixel, height * args.pixel, 8, 2, 0, 0, 0))
picture += chunk(b"IDAT", zlib.compress(b"".join(lines), 9))
picture += chunk(b"IEND", b"")
with open(args.png, "wb") as handle:
    handle.write(picture)

worst = max(nodes, key=lambda node: node[2])
print(f"ir_map: worst drop {worst[2]:.2f}% at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}) um, "
      f"full scale {args.scale}%, {len(nodes)} nodes")
