#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_sums.py : SHA-256 sums of released layouts, written or compared
# ----------------------------------------------------------------------------
# scripts/layout_sums.py write FILE..        sums to standard output
# scripts/layout_sums.py check LIST [ROOT]   each listed file under ROOT (.)
# scripts/layout_sums.py zero-stamps GDS OUT  a copy with its time stamps zeroed

import hashlib
import os
import struct
import sys

# GDSII records whose first 24 bytes are the modification and access times
STAMPED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


class SumError(Exception):
    pass


def gds_zeroed(path):
    """A GDS stream with the time stamps of its library and cells zeroed."""
    with open(path, "rb") as stream:
        data = stream.read()
    out = bytearray()
    position = 0
    stamps = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise SumError(f"{path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SumError(f"{path}: record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in STAMPED_RECORDS:
            if length != 28:
                raise SumError(f"{path}: {STAMPED_RECORDS[kind]} of length {length} at byte {position}")
            record = record[:4] + bytes(24)
            stamps += 1
        out += record
        position += length
        if kind == 0x0400:
            ended = True
            break
    if not ended:
        raise SumError(f"{path}: no ENDLIB record")
    if stamps == 0:
        raise SumError(f"{path}: no BGNLIB or BGNSTR record")
    return bytes(out)


def gds_sum(path):
    return hashlib.sha256(gds_zeroed(path)).hexdigest()


def plain_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def file_sum(path):
    if not os.path.isfile(path):
        raise SumError(f"{path}: missing")
    return gds_sum(path) if path.endswith(".gds") else plain_sum(path)


def write(paths):
    for path in paths:
        print(f"{file_sum(path)}  {path}")


def check(list_path, root):
    entries = []
    with open(list_path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise SumError(f"{list_path}:{number}: not a sum line: {line}")
            entries.append(fields)
    if not entries:
        raise SumError(f"{list_path}: no sums")

    failures = 0
    for expected, path in entries:
        try:
            actual = file_sum(os.path.join(root, path))
        except SumError as error:
            print(f"released-sums: FAIL {error}")
            failures += 1
            continue
        if actual == expected:
            print(f"released-sums: same   {path}")
        else:
            print(f"released-sums: FAIL {path} differs from its release, {actual[:16]} for {expected[:16]}")
            failures += 1
    if failures:
        print(f"released-sums: FAIL, {failures} of {len(entries)} files differ or are missing")
        return 1
    print(f"released-sums: PASS, {len(entries)} files equal their releases")
    return 0


def main(argv):
    if len(argv) >= 2 and argv[0] == "write":
        write(argv[1:])
        return 0
    if len(argv) in (2, 3) and argv[0] == "check":
        return check(argv[1], argv[2] if len(argv) == 3 else ".")
    if len(argv) == 3 and argv[0] == "zero-stamps":
        with open(argv[2], "wb") as stream:
            stream.write(gds_zeroed(argv[1]))
        return 0
    print("usage: layout_sums.py write FILE.. | check LIST [ROOT] | zero-stamps GDS OUT", file=sys.stderr)
    return 2


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except SumError as error:
        print(f"released-sums: FAIL {error}")
        sys.exit(1)
