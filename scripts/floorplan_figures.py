# Outline and utilization of the final layout

import os
import re
import sys

import odb

failures = []


def judge(name, good, text):
    print(f"{'pass' if good else 'FAIL'}  {name}: {text}")
    if not good:
        failures.append(name)


# Read the layout
path = os.environ["LAYOUT_DEF"]
print(f"floorplan figures: reading {path}")
if not os.path.isfile(path):
    raise SystemExit(f"floorplan figures: {path} does not exist")
database = odb.dbDatabase.create()
for lef in os.environ["LEF_FILES"].split():
    odb.read_lef(database, lef)
chip = odb.read_def(database.getTech(), path)
if chip is None:
    raise SystemExit(f"floorplan figures: cannot read {path}")
block = chip.getBlock()
microns = float(block.getDbUnitsPerMicron())
die = block.getDieArea()
core = block.getCoreArea()
if die.dx() == 0 or core.dx() == 0:
    raise SystemExit("floorplan figures: the layout has no die or core area")

# Measure the outline
# The die is the outline that the tile column sees. The ratio is height over width.
target_ratio = float(os.environ["OUTLINE_RATIO"])
tolerance = float(os.environ["OUTLINE_TOLERANCE"])
width, height = die.dx() / microns, die.dy() / microns
ratio = height / width
print(f"  die {width:.2f} x {height:.2f} um, core {core.dx() / microns:.2f} x {core.dy() / microns:.2f} um")
judge("outline", height > width and abs(ratio / target_ratio - 1.0) <= tolerance,
      f"height/width {ratio:.3f}, target {target_ratio} +- {100 * tolerance:.1f}%, taller than wide")

# Sum cell areas by kind
# Taps, fill and decaps have no function, so only the cells that work and the macros count.
areas = {"standard cells": 0.0, "macros": 0.0, "taps, fill and decaps": 0.0}
counts = dict.fromkeys(areas, 0)
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / microns ** 2
    if master.isBlock():
        kind = "macros"
    elif re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        kind = "taps, fill and decaps"
    else:
        kind = "standard cells"
    areas[kind] += area
    counts[kind] += 1
    if not inst.isPlaced():
        unplaced += 1
if unplaced:
    raise SystemExit(f"floorplan figures: {unplaced} instances are not placed")
core_area = core.dx() * core.dy() / microns ** 2
for kind in areas:
    print(f"  {kind}: {counts[kind]} instances, {areas[kind]:.1f} um2")
print(f"  core area: {core_area:.1f} um2")

# Judge the utilization
target = float(os.environ["UTILIZATION_PCT"])
points = float(os.environ["UTILIZATION_POINTS"])
value = 100.0 * (areas["standard cells"] + areas["macros"]) / core_area
with_taps = 100.0 * sum(areas.values()) / core_area
print(f"  utilization with taps, fill and decaps: {with_taps:.2f}%")
judge("utilization", abs(value - target) <= points,
      f"{value:.2f}% (standard cells and macros over the core), target {target}% +- {points} points")

print(f"floorplan figures: {'all pass' if not failures else 'failed: ' + ', '.join(failures)}")
sys.exit(1 if failures else 0)
