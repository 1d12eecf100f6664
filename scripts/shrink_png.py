#!/usr/bin/env python3
"""Shrink a layout picture by an integer factor, averaging each block of pixels.

    python3 scripts/shrink_png.py IN.png OUT.png FACTOR

The layout viewer leaves standard cells out of a picture drawn at a coarse resolution, so the flow
draws it fine and this makes the small copy for the README.
"""
import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    idat = b""
    width = height = channels = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
            channels = {2: 3, 6: 4}.get(color)
            if depth != 8 or channels is None or interlace:
                raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
        elif kind == b"IDAT":
            idat += body
        elif kind == b"IEND":
            break
    raw = np.frombuffer(zlib.decompress(idat), dtype=np.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(np.int32)
        if kind == 0:
            out = line
        elif kind == 2:
            out = (line + previous) & 0xFF
        else:
            out = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                elif kind == 4:
                    p = left + up - corner
                    pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
                    guess = left if pa <= pb and pa <= pc else (up if pb <= pc else corner)
                else:
                    raise SystemExit(f"{path}: unknown filter {kind}")
                out[x] = (line[x] + guess) & 0xFF
        image[y] = out
        previous = out
    return image.reshape(height, width, channels).astype(np.uint8)


def write_png(path, image):
    height, width, channels = image.shape
    color = {3: 2, 4: 6}[channels]
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, width * channels)])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    image = read_png(sys.argv[1])
    factor = int(sys.argv[3])
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, -1)
    write_png(sys.argv[2], blocks.mean(axis=(1, 3)).round().astype(np.uint8))


main()
