#!/usr/bin/env python3
"""Shrink a PNG by whole-pixel averaging and write it with few grey levels."""
import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit("not a PNG: " + path)
    position = 8
    header = None
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {0: 1, 2: 3, 4: 2, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit("unsupported PNG layout in " + path)
    raw = numpy.frombuffer(zlib.decompress(b"".join(chunks)), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        kind = rows[row, 0]
        line = rows[row, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    value = (left, up, corner)[distances.index(min(distances))]
                current[index] = (line[index] + value) & 0xFF
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3] if channels >= 3 else image


def write_png(path, grey):
    height, width = grey.shape
    raw = b"".join(b"\x00" + grey[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: png_shrink.py IN.png OUT.png FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
    image = read_png(source).astype(numpy.float64)
    grey = image.mean(axis=2) if image.ndim == 3 else image
    height = grey.shape[0] // factor * factor
    width = grey.shape[1] // factor * factor
    blocks = grey[:height, :width].reshape(height // factor, factor, width // factor, factor)
    small = blocks.mean(axis=(1, 3))
    levels = 16
    small = numpy.round(small / 255.0 * (levels - 1)) * (255.0 / (levels - 1))
    write_png(target, small)


if __name__ == "__main__":
    main()
