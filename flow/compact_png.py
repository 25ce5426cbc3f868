#!/usr/bin/env python3
import argparse
import struct
import zlib

import numpy


def read_ppm(path):
    with open(path, "rb") as source:
        data = source.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position)
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise SystemExit(f"compact_png.py: {path} is no 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, position + 1)
    return pixels.reshape(height, width, 3)


def palette_of(pixels, levels):
    # a fixed cube of levels per channel keeps the rare highlight colours,
    # which a palette of the commonest colours gives up to the grey cells
    step = 255.0 / (levels - 1)
    steps = numpy.rint(pixels.reshape(-1, 3) / step).astype(numpy.int32)
    codes = (steps[:, 0] * levels + steps[:, 1]) * levels + steps[:, 2]
    used, index = numpy.unique(codes, return_inverse=True)
    palette = numpy.stack([used // (levels * levels), used // levels % levels, used % levels], axis=1)
    return numpy.rint(palette * step), index.reshape(-1)


def chunk(kind, payload):
    body = kind + payload
    return struct.pack(">I", len(payload)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ppm")
    parser.add_argument("png")
    parser.add_argument("--levels", type=int, default=3)
    args = parser.parse_args()

    pixels = read_ppm(args.ppm)
    height, width, _ = pixels.shape
    palette, index = palette_of(pixels, args.levels)
    rows = index.astype(numpy.uint8).reshape(height, width)
    raw = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), rows]).tobytes()

    with open(args.png, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
