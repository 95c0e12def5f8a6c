#!/usr/bin/env python3
"""Compare two GDSII streams record by record, leaving out only the dates.

A GDSII stream stamps its library (BGNLIB) and every structure (BGNSTR) with the time it was
written, so two rebuilds of one layout never match byte for byte. This script reads both streams as
records and compares every record but those two dates: record kinds, order, lengths and all other
data. It prints the number of records and structures compared and exits 0 when they are the same,
1 at the first difference (with its record number and byte offset), and 2 when a file can't be read
or a stream is cut short.

    gds_same.py A.gds B.gds
"""
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def records(path):
    """Yield (offset, kind, data) for each record of the stream at path, to ENDLIB."""
    with open(path, "rb") as stream:
        offset = 0
        while True:
            head = stream.read(4)
            if len(head) < 4:
                raise ValueError(f"{path}: stream ends at byte {offset} without ENDLIB")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                raise ValueError(f"{path}: record of length {length} at byte {offset}")
            data = stream.read(length - 4)
            if len(data) != length - 4:
                raise ValueError(f"{path}: record at byte {offset} cut short")
            yield offset, kind, data
            offset += length
            if kind >> 8 == ENDLIB:
                return


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    first, second = argv[1], argv[2]
    count = structures = 0
    try:
        pairs = zip(records(first), records(second))
        for (offset_a, kind_a, data_a), (offset_b, kind_b, data_b) in pairs:
            count += 1
            if kind_a != kind_b or len(data_a) != len(data_b):
                print(f"DIFFER record {count}: kind {kind_a:#06x} at byte {offset_a} "
                      f"against {kind_b:#06x} at byte {offset_b}")
                return 1
            if kind_a >> 8 in (BGNLIB, BGNSTR):
                structures += kind_a >> 8 == BGNSTR
                continue
            if data_a != data_b:
                print(f"DIFFER record {count} (kind {kind_a:#06x}) at byte {offset_a}")
                return 1
        ends = [sum(1 for _ in records(path)) for path in (first, second)]
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    if ends[0] != ends[1]:
        print(f"DIFFER {ends[0]} records against {ends[1]}")
        return 1
    print(f"SAME {count} records in {structures} structures; only the dates differ")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
