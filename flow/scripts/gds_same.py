#!/usr/bin/env python3
"""Compare GDS files record by record, leaving out the dates that each write stamps.

Usage: gds_same.py A.gds B.gds [...]

Every GDS write puts the time of writing into the BGNLIB record and into each BGNSTR record
(twelve 16-bit date fields), so two writes of the same layout differ in those bytes. This script
hashes each file's records with those two records' dates left out and prints, for each file, the
hash (first eight hex digits), the record count and the number of dated records. It exits 0 when
all files hash alike, 1 when any differs, and 2 when a file cannot be read to its end as GDS
records (a record shorter than its 4-byte header, or bytes left over other than zero padding).
"""
import hashlib
import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    sha = hashlib.sha256()
    records = dated = 0
    i = 0
    ended = False
    while i < len(data):
        length = int.from_bytes(data[i:i + 2], "big")
        if length == 0 and ended and not any(data[i:]):
            break  # zero padding after ENDLIB
        if length < 4 or i + length > len(data):
            raise ValueError(f"{path}: no GDS record at byte {i}")
        record = data[i:i + length]
        if record[2:4] in DATED:
            record = record[:4]
            dated += 1
        ended = record[2:4] == b"\x04\x00"  # ENDLIB
        sha.update(record)
        records += 1
        i += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest()[:8], records, dated


def main(paths):
    if len(paths) < 2:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    hashes = set()
    for path in paths:
        try:
            value, records, dated = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_same: {error}", file=sys.stderr)
            return 2
        print(f"{value} {records} records, {dated} dated: {path}")
        hashes.add(value)
    same = len(hashes) == 1
    print("gds_same: " + ("equal but for dates" if same else "DIFFERENT"))
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
