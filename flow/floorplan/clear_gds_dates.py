#!/usr/bin/env python3
"""Copy of a GDS stream without the dates of its library and cells."""

import argparse
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def clear_dates(data):
    """Zero the modification and access dates in place, and count the records changed."""
    if len(data) < 4 or data[2] != HEADER:
        sys.exit("error: not a GDS stream")
    cleared = 0
    position = 0
    while position + 4 <= len(data):
        length, = struct.unpack_from(">H", data, position)
        kind = data[position + 2]
        if length < 4:
            sys.exit("error: record of length %d at byte %d" % (length, position))
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit("error: date record of length %d at byte %d" % (length, position))
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if kind == ENDLIB:
            return cleared
    sys.exit("error: the stream ends without ENDLIB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # Dates of writing would make two streams of one layout differ
    with open(args.source, "rb") as handle:
        data = bytearray(handle.read())
    cleared = clear_dates(data)
    with open(args.target, "wb") as handle:
        handle.write(data)
    print("gds dates: cleared %d dates, wrote %s" % (cleared, args.target))


if __name__ == "__main__":
    main()
