# Macro placement

import math
import os

import odb

from layout import open_layout, save_layout, find_macros

database, block = open_layout()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
site = list(block.getRows())[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()
pin_pitch = int(round(float(os.environ["MACRO_PIN_PITCH"]) * dbu))


def um(value):
    return int(round(value * dbu))


def floor_site(x):
    return core.xMin() + math.floor((x - core.xMin()) / site_width) * site_width


def ceil_site(x):
    return core.xMin() + math.ceil((x - core.xMin()) / site_width) * site_width


def snap_y(y):
    # Keep the bottom on a row boundary and the M4 pins on their tracks.
    row = int(round((y - core.yMin()) / row_height))
    for offset in range(64):
        for candidate in (row - offset, row + offset):
            value = core.yMin() + candidate * row_height
            if value % pin_pitch == 0 and value >= core.yMin():
                return value
    raise SystemExit(f"no row at {y / dbu} um puts macro pins on tracks")


# Find the tracks of the via layer over the pin layer
# The macros' signal pins lie on M4 at a side edge, and the vertical M5 above it runs across them.
def via_tracks(master):
    layers = {box.getTechLayer() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
              for mpin in mterm.getMPins() for box in mpin.getGeometry()}
    if len(layers) != 1:
        raise SystemExit(f"{master.getName()} has signal pins on {len(layers)} layers")
    above = layers.pop().getUpperLayer().getUpperLayer()
    if above.getDirection() != "VERTICAL":
        raise SystemExit(f"{master.getName()}: {above.getName()} does not cross the pins")
    return sorted(block.findTrackGrid(above).getGridX())


def tracks_on_pins(inst, tracks):
    spans = {(iterm.getBBox().xMin(), iterm.getBBox().xMax()) for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND")}
    return any(low <= x <= high for low, high in spans for x in tracks)


# Keep the via tracks off the pins
# A via on an M5 track a few nanometres inside a pin's outer end reaches past the pin into the macro, beside
# the ends of its supply bars, and breaks their end-of-line and corner spacing. With
# no M5 track over the pins the router leaves every pin on M4. The macro moves by whole sites, in the given
# direction or either way, to the nearest such place.
def clear_of_via_tracks(inst, x, direction):
    tracks = via_tracks(inst.getMaster())
    steps = [0] + [step for distance in range(1, 33)
                   for step in ((distance, -distance) if direction == 0 else (direction * distance,))]
    for step in steps:
        inst.setLocation(x + step * site_width, inst.getLocation()[1])
        if not tracks_on_pins(inst, tracks):
            return step
    raise SystemExit(f"{inst.getName()}: every place within 32 sites puts an M5 track over its pins")


# Keep each halo as placed, since the database orders a halo's sides as a rectangle's corners.
halos = {}


def place(inst, x, y, orient, halo, direction=0):
    inst.setOrient(orient)
    inst.setLocation(x, snap_y(y))
    step = clear_of_via_tracks(inst, x, direction)
    inst.setPlacementStatus("FIRM")
    left, bottom, right, top = [um(value) for value in halo]
    odb.dbBox_create(inst, left, bottom, right, top)
    halos[inst.getName()] = (left, bottom, right, top)
    box = inst.getBBox()
    print(f"  {inst.getName():48s} {inst.getMaster().getName():20s} {orient:3s} "
          f"({box.xMin() / dbu:8.3f} {box.yMin() / dbu:8.3f}) ({box.xMax() / dbu:8.3f} {box.yMax() / dbu:8.3f}), "
          f"{step:+d} sites off the via tracks")
    return box


data = find_macros(block, os.environ["DATA_KIND"])
tags = find_macros(block, "fakeram7_256x32")
waiters = find_macros(block, "fakeregfile_128x64")
buffers = find_macros(block, "fakeregfile_32x46")
per_bank = int(os.environ["DATA_PER_BANK"])
if (len(data), len(tags), len(waiters), len(buffers)) != (2 * per_bank, 2, 1, 8):
    raise SystemExit(f"expected {2 * per_bank} data, 2 tag, 1 waiter and 8 buffer macros, found "
                     f"{len(data)}, {len(tags)}, {len(waiters)}, {len(buffers)}")

halo = float(os.environ["MACRO_HALO"])
channel_halo = float(os.environ["MACRO_CHANNEL_HALO"])
pair_gap = um(float(os.environ["MACRO_PAIR_GAP"]))

# Choose the pin edges of the data row
# R0 has its pins on the west edge and MY on the east edge. Back to back, each pair shares one back; face to
# face, each pair shares one channel; one way, every edge faces west.
arrangement = os.environ["DATA_ARRANGEMENT"]
orients = {"back_to_back": ["R0", "MY"] * per_bank, "face_to_face": ["MY", "R0"] * per_bank,
           "one_way": ["R0"] * (2 * per_bank)}.get(arrangement)
if orients is None:
    raise SystemExit(f"unknown data arrangement {arrangement}")

# Size the channels by the pin edges that face them
# A gap between two backs is the pair gap, and a back at the core edge needs none. The width goes to the
# channels, a channel in front of one edge taking OUTER_CHANNEL_WEIGHT of one between two edges.
outer_weight = float(os.environ["OUTER_CHANNEL_WEIGHT"])
edges = []
for gap in range(len(data) + 1):
    left = gap > 0 and orients[gap - 1] == "MY"
    right = gap < len(data) and orients[gap] == "R0"
    edges.append(left + right)
backs = [gap for gap in range(1, len(data)) if edges[gap] == 0]
data_width = data[0].getMaster().getWidth()
free = core.dx() - len(data) * data_width
unit = free / sum(1.0 if count == 2 else outer_weight if count == 1 else 0.0 for count in edges)
widths = [unit if count == 2 else unit * outer_weight if count == 1 else 0 for count in edges]

# Place the data row
row_y = core.yMin() + float(os.environ["DATA_ROW_Y"]) * core.dy()
print(f"data row, {arrangement.replace('_', ' ')}, bank 0 west, bank 1 east:")
x = core.xMin() + widths[0]
previous = None
for index, (inst, orient) in enumerate(zip(data, orients)):
    box_halo = (channel_halo, halo, 0, halo) if orient == "R0" else (0, halo, channel_halo, halo)
    if index > 0 and index in backs:
        box = place(inst, ceil_site(previous.xMax() + pair_gap), row_y, orient, box_halo, 1)
    elif index == 0 and widths[0] == 0:
        box = place(inst, ceil_site(core.xMin()), row_y, orient, box_halo, 1)
    elif index == len(data) - 1 and widths[-1] == 0:
        box = place(inst, floor_site(core.xMax() - data_width), row_y, orient, box_halo, -1)
    else:
        box = place(inst, floor_site(x), row_y, orient, box_halo)
    previous = box
    x = box.xMax() + widths[index + 1]
if data[-1].getBBox().xMax() > core.xMax():
    raise SystemExit(f"{data[-1].getName()} ends past the core")
for gap, count in enumerate(edges):
    if count:
        left = data[gap - 1].getBBox().xMax() if gap > 0 else core.xMin()
        right = data[gap].getBBox().xMin() if gap < len(data) else core.xMax()
        print(f"  channel {gap}: {(right - left) / dbu:6.2f} um for {count} pin edge{'s' if count > 1 else ''}")
row_top = data[0].getBBox().yMax()


# Find the backs of each bank, nearest the core's centre first
# The back of a pair that stands back to back counts once, at the west macro's edge.
centre = core.xMin() + core.dx() / 2


def bank_backs(bank):
    first = bank * per_bank
    points = []
    for index in range(first, first + per_bank):
        box = data[index].getBBox()
        if orients[index] == "R0":
            paired = index + 1 < first + per_bank and index + 1 in backs
            points.append((box.xMax(), "pair" if paired else "east"))
        elif not (index in backs and index - 1 >= first):
            points.append((box.xMin(), "west"))
    return sorted(points, key=lambda point: abs(point[0] - centre))


def pins_toward_centre(left, width):
    return "MY" if left + width / 2 < centre else "R0"


# Place tags and waiter in the north band
# Each tag sits on its own bank's back, clear of the channel mouths: centred on a pair's back, else over its
# macro beside the back. The waiter takes a second pair back of its bank where there is one, else it stands
# beside the bank's tag, toward the centre on a pair back and over the macro otherwise.
print("north band:")
places = []
for bank, tag in enumerate(tags):
    point, kind = bank_backs(bank)[0]
    width = tag.getMaster().getWidth()
    left = {"pair": point - width / 2, "east": point - width - um(halo), "west": point + um(halo)}[kind]
    places.append((tag, left, pins_toward_centre(left, width), kind))
waiter_bank = int(os.environ["WAITER_BANK"])
waiter = waiters[0]
width = waiter.getMaster().getWidth()
others = [point for point, kind in bank_backs(waiter_bank)[1:] if kind == "pair"]
if others:
    left = others[0] - width / 2
else:
    tag, tag_left, orient, kind = places[waiter_bank]
    tag_right = tag_left + tag.getMaster().getWidth()
    east = (tag_left + tag_right) / 2 < centre if kind == "pair" else kind == "west"
    left = tag_right + 2 * um(halo) if east else tag_left - 2 * um(halo) - width
places.insert(0, (waiter, left, pins_toward_centre(left, width), "waiter"))
for inst, left, orient, kind in places:
    place(inst, floor_site(left), row_top, orient, (halo, 0, halo, halo))

# Place elastic buffers in the south strip
# Each lane's pair faces its capture cluster, and neighbouring lanes' buffers stand back to back.
print("south strip:")
tx_width = um(float(os.environ["TX_SLOT_WIDTH"]))
lane_width = (core.dx() - tx_width) / 4
buffer_width = buffers[0].getMaster().getWidth()
previous = core.xMin()
for lane in range(4):
    left = core.xMin() + lane * lane_width + (tx_width if lane >= 2 else 0)
    right = left + lane_width
    place(buffers[2 * lane], ceil_site(max(left, previous + pair_gap)), core.yMin(), "MY", (0, 0, channel_halo, halo), 1)
    second = place(buffers[2 * lane + 1], floor_site(right - buffer_width), core.yMin(), "R0", (channel_halo, 0, 0, halo), -1)
    previous = second.xMax()

# Cut rows around macros and their halos
# Segments narrower than a few sites are dropped, since no cell fits between back-to-back macros. Rows stop
# at least a channel halo short of every macro edge, so that rails and end caps keep clear of its obstructions.
blocked = []
clearance = um(channel_halo)
for inst in data + tags + waiters + buffers:
    box = inst.getBBox()
    left, bottom, right, top = [max(side, clearance) for side in halos[inst.getName()]]
    blocked.append((box.xMin() - left, box.yMin() - bottom, box.xMax() + right, box.yMax() + top))
min_sites = int(os.environ["ROW_MIN_SITES"])
cut = 0
for row in list(block.getRows()):
    box = row.getBBox()
    cuts = sorted((x1, x2) for x1, y1, x2, y2 in blocked if y1 < box.yMax() and y2 > box.yMin()
                  and x1 < box.xMax() and x2 > box.xMin())
    if not cuts:
        continue
    segments = []
    start = box.xMin()
    for x1, x2 in cuts:
        if x1 > start:
            segments.append((start, x1))
        start = max(start, x2)
    if start < box.xMax():
        segments.append((start, box.xMax()))
    name, origin, orient = row.getName(), row.getOrigin(), row.getOrient()
    odb.dbRow_destroy(row)
    cut += 1
    for number, (x1, x2) in enumerate(segments):
        first = ceil_site(x1)
        sites = (x2 - first) // site_width
        if sites >= min_sites:
            odb.dbRow_create(block, f"{name}_{number}", site, first, origin[1], orient, "HORIZONTAL", sites, site_width)
print(f"cut {cut} rows around macros")

save_layout(database, block)
