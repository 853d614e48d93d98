#!/usr/bin/env python3
"""Clear the dates that a GDS stream carries, in place."""

import struct
import sys

# Zero the modification and access dates of the library and of every structure, as KLayout writes
# them without timestamps, so that a stream of the same layout gives the same bytes each time.
BGNLIB = 0x01
BGNSTR = 0x05
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
offset = 0
cleared = 0
while offset + 4 <= len(data):
    length, record = struct.unpack(">HB", data[offset:offset + 3])
    if length < 4 or offset + length > len(data):
        print(f"gds dates: FAIL, {path} has a bad record at byte {offset}")
        sys.exit(1)
    if record in (BGNLIB, BGNSTR):
        if length != 28:
            print(f"gds dates: FAIL, {path} has a date record of {length} bytes at byte {offset}")
            sys.exit(1)
        data[offset + 4:offset + 28] = bytes(24)
        cleared += 1
    offset += length
    if record == 0x04:
        break
if cleared == 0:
    print(f"gds dates: FAIL, {path} has no library or structure record")
    sys.exit(1)
open(path, "wb").write(data)
print(f"gds dates: cleared {cleared} date records in {path}")
