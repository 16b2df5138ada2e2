# Picture of the cells that the ECO added

import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, "flow")
from layout import open_layout  # noqa: E402

start_def, eco_def, target = sys.argv[1:4]
HEIGHT = 700
ZOOM_MARGIN_UM = 12.0

# Read both layouts and name the added cells, fill aside
_, start = open_layout(start_def)
start_names = {inst.getName() for inst in start.getInsts()}
_, block = open_layout(eco_def)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
boxes = {"macro": [], "cell": [], "added": []}
for inst in block.getInsts():
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if inst.getMaster().isBlock():
        boxes["macro"].append(rect)
    elif inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    elif inst.getName() not in start_names:
        boxes["added"].append(rect)
    else:
        boxes["cell"].append(rect)
print(f"eco picture: {len(boxes['added'])} added cells, {len(boxes['cell'])} start cells, {len(boxes['macro'])} macros")
if not boxes["added"]:
    raise SystemExit("eco picture: the layout holds no added cell")

COLOURS = {"macro": (90, 110, 150), "cell": (120, 120, 120), "added": (255, 40, 40)}


# Draw a window of the die into an image of the given height
def draw(x0, y0, x1, y1, height, grow):
    scale = height / (y1 - y0)
    width = int(round((x1 - x0) * scale))
    image = numpy.full((height, width, 3), 20, dtype=numpy.uint8)
    for kind in ("macro", "cell", "added"):
        for bx0, by0, bx1, by1 in boxes[kind]:
            if bx1 < x0 or bx0 > x1 or by1 < y0 or by0 > y1:
                continue
            extra = grow if kind == "added" else 0
            c0 = max(int((bx0 - x0) * scale) - extra, 0)
            c1 = min(max(int((bx1 - x0) * scale), c0 + 1) + extra, width)
            r0 = max(int((y1 - by1) * scale) - extra, 0)
            r1 = min(max(int((y1 - by0) * scale), r0 + 1) + extra, height)
            image[r0:r1, c0:c1] = COLOURS[kind]
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 255
    return image, scale


# Whole die, and the area around the added cells
whole, scale = draw(die.xMin(), die.yMin(), die.xMax(), die.yMax(), HEIGHT, 1)
xs = [value for box in boxes["added"] for value in (box[0], box[2])]
ys = [value for box in boxes["added"] for value in (box[1], box[3])]
margin = int(ZOOM_MARGIN_UM * dbu)
zx0, zx1 = max(min(xs) - margin, die.xMin()), min(max(xs) + margin, die.xMax())
zy0, zy1 = max(min(ys) - margin, die.yMin()), min(max(ys) + margin, die.yMax())
zoom, _ = draw(zx0, zy0, zx1, zy1, HEIGHT, 0)
print(f"eco picture: added cells within x {zx0 / dbu:.1f} to {zx1 / dbu:.1f} um, y {zy0 / dbu:.1f} to {zy1 / dbu:.1f} um")

# Mark the zoomed window on the whole die, and set the two side by side
r0, r1 = int((die.yMax() - zy1) * scale), int((die.yMax() - zy0) * scale)
c0, c1 = int((zx0 - die.xMin()) * scale), int((zx1 - die.xMin()) * scale)
whole[r0:r1 + 1, [c0, c1]] = (255, 220, 0)
whole[[r0, r1], c0:c1 + 1] = (255, 220, 0)
gap = numpy.full((HEIGHT, 12, 3), 255, dtype=numpy.uint8)
image = numpy.concatenate([whole, gap, zoom], axis=1)

# Write an RGB PNG
height, width, _ = image.shape
lines = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
out = [b"\x89PNG\r\n\x1a\n"]
for kind, body in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                   (b"IDAT", zlib.compress(lines, 9)), (b"IEND", b"")):
    out.append(struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body)))
os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
open(target, "wb").write(b"".join(out))
print(f"eco picture: wrote {target}, {width} x {height} pixels")
