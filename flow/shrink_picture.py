# Picture shrink

import struct
import sys
import zlib

import numpy

source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Read the PNG chunks
data = open(source, "rb").read()
position = 8
chunks = {}
while position < len(data):
    length, kind = struct.unpack(">I4s", data[position:position + 8])
    chunks.setdefault(kind, b"")
    chunks[kind] += data[position + 8:position + 8 + length]
    position += 12 + length
width, height, depth, colour = struct.unpack(">IIBB", chunks[b"IHDR"][:10])
channels = {2: 3, 6: 4}[colour]
if depth != 8:
    raise SystemExit(f"{source}: {depth}-bit samples are not read")

# Undo the row filters
raw = numpy.frombuffer(zlib.decompress(chunks[b"IDAT"]), dtype=numpy.uint8)
stride = width * channels
rows = numpy.zeros((height, stride), dtype=numpy.int32)
previous = numpy.zeros(stride, dtype=numpy.int32)
for y in range(height):
    kind = raw[y * (stride + 1)]
    line = raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)].astype(numpy.int32)
    if kind == 1:
        for x in range(channels, stride, channels):
            line[x:x + channels] = (line[x:x + channels] + line[x - channels:x]) & 255
    elif kind == 2:
        line = (line + previous) & 255
    elif kind == 3:
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            line[x] = (line[x] + (left + previous[x]) // 2) & 255
    elif kind == 4:
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up_left = previous[x - channels] if x >= channels else 0
            estimate = left + previous[x] - up_left
            distances = (abs(estimate - left), abs(estimate - previous[x]), abs(estimate - up_left))
            line[x] = (line[x] + (left, previous[x], up_left)[distances.index(min(distances))]) & 255
    rows[y] = line
    previous = line
pixels = rows.reshape(height, width, channels)[:, :, :3]

# Average blocks and quantize to a small palette
height, width = height // factor * factor, width // factor * factor
blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 3).mean(axis=(1, 3))
levels = numpy.round(blocks / 85).astype(numpy.uint8)
codes = levels[:, :, 0] * 16 + levels[:, :, 1] * 4 + levels[:, :, 2]
palette = bytes(value * 85 for code in range(64) for value in (code // 16, code // 4 % 4, code % 4))

# Write an indexed PNG
lines = b"".join(b"\x00" + bytes(line) for line in codes.astype(numpy.uint8))
out = [b"\x89PNG\r\n\x1a\n"]
for kind, body in ((b"IHDR", struct.pack(">IIBBBBB", codes.shape[1], codes.shape[0], 8, 3, 0, 0, 0)),
                   (b"PLTE", palette), (b"IDAT", zlib.compress(lines, 9)), (b"IEND", b"")):
    out.append(struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body)))
open(target, "wb").write(b"".join(out))
print(f"wrote {target}, {codes.shape[1]} x {codes.shape[0]} pixels")
