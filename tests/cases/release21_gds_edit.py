#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# release21_gds_edit.py : small and edited GDSII streams for cases
# ---------------------------------------------------------------------------

import struct
import sys

BGNLIB = 0x0102
XY = 0x1003
ENDEL = 0x1100
ENDLIB = 0x0400


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def small_stream():
    date = struct.pack(">12h", 2025, 1, 1, 12, 0, 0, 2025, 1, 1, 12, 0, 0)
    square = struct.pack(">10i", 0, 0, 0, 1000, 1000, 1000, 1000, 0, 0, 0)
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(BGNLIB, date),
        record(0x0206, b"case"),
        record(0x0305, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a53")),
        record(0x0502, date),
        record(0x0606, b"cell"),
        record(0x0800),
        record(0x0d02, struct.pack(">h", 1)),
        record(0x0e02, struct.pack(">h", 0)),
        record(XY, square),
        record(ENDEL),
        record(0x0700),
        record(ENDLIB),
    ])


def first(data, kind):
    offset = 0
    while offset + 4 <= len(data):
        length, found = struct.unpack_from(">HH", data, offset)
        if found == kind:
            return offset, length
        if length < 4:
            break
        offset += length
    sys.exit(f"release21_gds_edit: no record {kind:#06x}")


def main():
    edit = sys.argv[1]
    if edit == "small":
        with open(sys.argv[2], "wb") as stream:
            stream.write(small_stream())
        return

    with open(sys.argv[2], "rb") as stream:
        data = bytearray(stream.read())

    # Library dates one year on
    if edit == "date":
        offset, _ = first(data, BGNLIB)
        for value in (0, 6):
            position = offset + 4 + 2 * value
            year = struct.unpack_from(">h", data, position)[0]
            struct.pack_into(">h", data, position, year + 1)

    # First shape point one unit over
    elif edit == "shape":
        offset, _ = first(data, XY)
        data[offset + 7] ^= 0x01

    elif edit == "truncate":
        offset, _ = first(data, XY)
        data = data[:offset + 6]

    elif edit == "short":
        offset, _ = first(data, ENDEL)
        struct.pack_into(">H", data, offset, 2)

    elif edit == "no-endlib":
        offset, _ = first(data, ENDLIB)
        data = data[:offset]

    else:
        sys.exit(f"release21_gds_edit: unknown edit {edit}")

    with open(sys.argv[3], "wb") as stream:
        stream.write(data)


if __name__ == "__main__":
    main()
