#!/usr/bin/env python3
# SHA-256 of a GDS with its library and structure dates zeroed, so that two
# streams of the same layout give the same digest
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_digest: FAIL: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_digest: FAIL: {path} has a bad record at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        sys.exit(f"gds_digest: FAIL: {path} has no ENDLIB record")
    return sha.hexdigest(), records


for name in sys.argv[1:]:
    value, count = digest(name)
    print(f"{value}  {name}  ({count} records)")
