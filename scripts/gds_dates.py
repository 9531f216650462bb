"""Copies a GDS stream with the dates of its library and structure records set to zero.

The GDS writer stamps each BGNLIB and BGNSTR record with the time of writing, so two builds of one
layout differ in those bytes alone. Zero is what the writer puts there when told to leave the dates out.
"""

import sys
from pathlib import Path

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x00, 0x01, 0x05, 0x04
DATES = bytes(24)


def main(source, target):
    data = bytearray(Path(source).read_bytes())
    if len(data) < 4 or data[2] != HEADER:
        sys.exit(f"gds_dates: {source} does not start with a GDS HEADER record")
    offset = 0
    dated = 0
    ended = False
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_dates: {source} has a record of {length} bytes at offset {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_dates: {source} has a date record of {length} bytes at offset {offset}")
            data[offset + 4:offset + 28] = DATES
            dated += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended or dated == 0:
        sys.exit(f"gds_dates: {source} has no ENDLIB record or no library date")
    Path(target).write_bytes(bytes(data))
    print(f"gds_dates: {dated} library and structure dates set to zero in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_dates.py SOURCE TARGET")
    main(sys.argv[1], sys.argv[2])
