"""Clear the modification and access times in a GDS file's BGNLIB and BGNSTR records, in place.

The stream writer stamps each library and structure with the time of the run,
so two builds of one commit differ only there. Cleared times are what KLayout
itself writes with gds2_write_timestamps off.
"""
import struct
import sys
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

path = Path(sys.argv[1])
data = bytearray(path.read_bytes())
position = 0
cleared = 0
ended = False
while position < len(data):
    if position + 4 > len(data):
        sys.exit(f"{path}: record header cut off at byte {position}")
    length, kind = struct.unpack_from(">HH", data, position)
    if length < 4 or position + length > len(data):
        sys.exit(f"{path}: bad record length {length} at byte {position}")
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit(f"{path}: time record of {length} bytes at byte {position}")
        data[position + 4:position + 28] = bytes(24)
        cleared += 1
    position += length
    if kind == ENDLIB:
        ended = True
        break
if not ended or cleared == 0:
    sys.exit(f"{path}: no ENDLIB or no library header, not a GDS stream")
path.write_bytes(bytes(data))
print(f"{path}: {cleared} time stamps cleared")
