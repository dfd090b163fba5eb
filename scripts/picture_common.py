import re
import struct
import sys
import zlib

MACRO_SIZES = {"fakeram7_256x34": (8.93, 42.0), "fakeram7_256x256": (33.25, 84.0),
               "fakeram_256x64": (16.72, 42.0), "fakeram7_64x256": (33.25, 46.8)}


def read_die(text, path):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"FAIL {path} has no UNITS or DIEAREA line")
    dbu = int(units.group(1))
    return dbu, int(die.group(3)) / dbu, int(die.group(4)) / dbu


# Scan lines each start with their filter byte; the pixels are 8-bit RGB.
def write_png(path, width, height, scanlines):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
        output.write(chunk(b"IEND", b""))
