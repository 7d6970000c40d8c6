#!/usr/bin/env python3
"""Set the dates in a GDS file's library and structure headers to zero, in place."""

import sys

# The GDS merge stamps the time of the run into every BGNLIB and BGNSTR
# record, so two builds of one layout differ only there. Zero dates, as
# KLayout writes with timestamps off, make the file depend on the layout alone.
BGNLIB = 0x01
BGNSTR = 0x05
DATES = 24


def main():
    path = sys.argv[1]
    with open(path, "rb") as handle:
        data = bytearray(handle.read())

    position = 0
    headers = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_dates: {path} ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_dates: {path} has a record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                sys.exit(f"gds_dates: {path} has a header of length {length} at byte {position}")
            data[position + 4:position + length] = bytes(DATES)
            headers += 1
        position += length
        if kind == 0x04:
            break

    if headers == 0:
        sys.exit(f"gds_dates: {path} has no library or structure header")
    with open(path, "wb") as handle:
        handle.write(data)
    print(f"gds_dates: {headers} headers of {path} dated zero")


if __name__ == "__main__":
    main()
