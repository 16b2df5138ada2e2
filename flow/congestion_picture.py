# Congestion picture from the global routes

import os
import re
import struct
import sys
import zlib

import numpy

guide_path, def_path, target = sys.argv[1:4]
scale = int(os.environ.get("PICTURE_SCALE", "3"))

# Read the gcell grid, layer pitches and macro boxes from the DEF
text = open(def_path).read()
grid = {axis: (int(step), int(count)) for axis, count, step in re.findall(r"GCELLGRID (X|Y) 0 DO (\d+) STEP (\d+)", text)}
step, columns = grid["X"]
_, rows = grid["Y"]
pitches = {}
for pitch, layer in re.findall(r"TRACKS [XY] -?\d+ DO \d+ STEP (\d+) LAYER (M\d)", text):
    pitches.setdefault(layer, int(pitch))
sizes = {}
for lef in os.environ["LEF_FILES"].split():
    for name, width, height in re.findall(r"MACRO (fake\w+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[name] = (float(width), float(height))
macro_boxes = []
for name, x, y, orient in re.findall(r"- \S+ (fake\w+) \+ \w+ \( (\d+) (\d+) \) (\w+)", text):
    width, height = sizes[name]
    macro_boxes.append((int(x), int(y), int(x) + int(width * 1000), int(y) + int(height * 1000)))

# Sum the wire guides that cross each gcell, by direction
horizontal = {"M2", "M4", "M6"}
adjustments = dict(zip(os.environ["ROUTE_LAYER_ADJUSTMENTS"].split()[0::2],
                       map(float, os.environ["ROUTE_LAYER_ADJUSTMENTS"].split()[1::2])))
demand = {direction: numpy.zeros((rows, columns)) for direction in ("H", "V")}
for x1, y1, x2, y2, layer in re.findall(r"^(\d+) (\d+) (\d+) (\d+) (M[2-7])$", open(guide_path).read(), re.M):
    c1, r1 = int(x1) // step, int(y1) // step
    c2, r2 = (int(x2) - 1) // step, (int(y2) - 1) // step
    if layer in horizontal and c2 > c1:
        demand["H"][r1:r2 + 1, c1:c2 + 1] += 1
    elif layer not in horizontal and r2 > r1:
        demand["V"][r1:r2 + 1, c1:c2 + 1] += 1

# Estimate the tracks of each gcell, none on M2 to M4 over a macro
capacity = {direction: numpy.zeros((rows, columns)) for direction in ("H", "V")}
over_macro = numpy.zeros((rows, columns), dtype=bool)
for x1, y1, x2, y2 in macro_boxes:
    over_macro[y1 // step:(y2 - 1) // step + 1, x1 // step:(x2 - 1) // step + 1] = True
for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
    tracks = step / pitches[layer] * (1.0 - adjustments.get(layer, 0.0))
    layer_capacity = numpy.full((rows, columns), tracks)
    if layer in ("M2", "M3", "M4"):
        layer_capacity[over_macro] = 0.0
    capacity["H" if layer in horizontal else "V"] += layer_capacity
usage = numpy.maximum(demand["H"] / numpy.maximum(capacity["H"], 1.0), demand["V"] / numpy.maximum(capacity["V"], 1.0))
print(f"congestion picture: {columns} x {rows} gcells, largest use {usage.max():.2f} of the estimated tracks, "
      f"{(usage > 0.8).mean() * 100:.1f}% of gcells over 0.8")

# Colour from blue through green and yellow to red at full use
level = numpy.clip(usage, 0.0, 1.0)
red = numpy.clip(2.0 * level - 0.5, 0.0, 1.0)
green = numpy.clip(1.5 - numpy.abs(2.0 * level - 1.0) * 1.5, 0.0, 1.0)
blue = numpy.clip(1.0 - 2.0 * level, 0.0, 1.0)
image = (numpy.stack([red, green, blue], axis=2) * 255).astype(numpy.uint8)
edge = over_macro & ~(numpy.roll(over_macro, 1, 0) & numpy.roll(over_macro, -1, 0) & numpy.roll(over_macro, 1, 1)
                      & numpy.roll(over_macro, -1, 1))
image[edge] = 255
image = numpy.repeat(numpy.repeat(image[::-1], scale, axis=0), scale, axis=1)

# Write an RGB PNG
height, width, _ = image.shape
lines = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
out = [b"\x89PNG\r\n\x1a\n"]
for kind, body in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                   (b"IDAT", zlib.compress(lines, 9)), (b"IEND", b"")):
    out.append(struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body)))
open(target, "wb").write(b"".join(out))
print(f"wrote {target}, {width} x {height} pixels")
