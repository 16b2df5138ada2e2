# Pin placement

import fnmatch
import os
import re

import odb

from layout import open_layout, save_layout, natural_key, find_macros

database, block = open_layout()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
pin_length = int(round(float(os.environ["PIN_LENGTH"]) * dbu))
terms = {term.getName(): term for term in block.getBTerms()}
taken = set()


def select(pattern, low=None, high=None):
    chosen = []
    for name in sorted(terms, key=natural_key):
        if name in taken or not fnmatch.fnmatchcase(name, pattern):
            continue
        index = re.search(r"\[(\d+)\]$", name)
        if low is not None and (index is None or not low <= int(index.group(1)) <= high):
            continue
        chosen.append(name)
    taken.update(chosen)
    return chosen


def tracks(layer_name, vertical):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    return layer, sorted(grid.getGridX() if vertical else grid.getGridY())


def place_group(names, edge, start, end, layer_names):
    # Spread the pins evenly over [start, end] and put each on the nearest free track of its layer.
    vertical = edge in ("north", "south")
    layers = [tracks(name, vertical) for name in layer_names]
    count = len(names)
    for position, name in enumerate(names):
        layer, grid = layers[position % len(layers)]
        target = start + (end - start) * (position + 0.5) / count
        track = min(grid, key=lambda value: abs(value - target))
        half = layer.getWidth() // 2
        term = terms[name]
        for pin in list(term.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(term)
        if edge == "north":
            odb.dbBox_create(pin, layer, track - half, die.yMax() - pin_length, track + half, die.yMax())
        elif edge == "south":
            odb.dbBox_create(pin, layer, track - half, die.yMin(), track + half, die.yMin() + pin_length)
        elif edge == "west":
            odb.dbBox_create(pin, layer, die.xMin(), track - half, die.xMin() + pin_length, track + half)
        else:
            odb.dbBox_create(pin, layer, die.xMax() - pin_length, track - half, die.xMax(), track + half)
        pin.setPlacementStatus("FIRM")
    if names:
        print(f"  {edge:5s} {count:4d} pins {start / dbu:8.2f} to {end / dbu:8.2f} um on {' '.join(layer_names)}: "
              f"{names[0]} .. {names[-1]}")


north_layers = os.environ["PIN_LAYERS_NORTH"].split()
south_layers = os.environ["PIN_LAYERS_SOUTH"].split()
side_layers = os.environ["PIN_LAYERS_SIDES"].split()


def north(fraction):
    return core.xMin() + int(fraction * core.dx())


# Place the north edge
# The tuple bits sit over the middle half, between the two banks that drive them.
print("pins:")
place_group(select("idx_*") + select("reg_*"), "north", north(0.01), north(0.25), north_layers)
place_group(select("tup_tdata*"), "north", north(0.25), north(0.75), north_layers)
place_group(select("tup_*") + select("core_rst_n") + select("scan_*"), "north", north(0.75), north(0.99), north_layers)

# Place the pass-through bus below the line buffer
data_bottom = min(inst.getBBox().yMin() for inst in find_macros(block, os.environ["DATA_KIND"]))
span = int(float(os.environ["PT_PIN_SPAN"]) * dbu)
place_group(select("pt_in*"), "west", data_bottom - span, data_bottom, side_layers)
place_group(select("pt_out*"), "east", data_bottom - span, data_bottom, side_layers)

# Keep each stage of the pass-through bus beside its pins
# Stage one stands by the west edge and stage two by the east edge, so the full cycle between them
# takes the crossing.
width = int(float(os.environ["PT_REGION_WIDTH"]) * dbu)
for name, pattern, left in (("pass_stage_one", os.environ["PT_STAGE_ONE"], core.xMin()),
                            ("pass_stage_two", os.environ["PT_STAGE_TWO"], core.xMax() - width)):
    region = odb.dbRegion_create(block, name)
    odb.dbBox_create(region, left, data_bottom - span, left + width, data_bottom)
    region.setRegionType("INCLUSIVE")
    group = odb.dbGroup_create(region, name)
    members = [inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getName(), pattern)]
    for inst in members:
        group.addInst(inst)
    print(f"  region {name}: {len(members)} flops in {width / dbu:.1f} x {span / dbu:.1f} um")

# Place each lane between its elastic buffers and transmit in the middle
buffers = find_macros(block, "fakeregfile_32x46")
halo = int(float(os.environ["MACRO_CHANNEL_HALO"]) * dbu)
for lane in range(4):
    start = buffers[2 * lane].getBBox().xMax() + halo
    end = buffers[2 * lane + 1].getBBox().xMin() - halo
    names = (select(f"rx_data{lane}*", 0, 15) + select(f"rx_frame{lane}") + select(f"rx_fclk{lane}")
             + select(f"rx_parity{lane}") + select(f"rx_rst_n{lane}") + select(f"rx_data{lane}*", 16, 31))
    place_group(names, "south", start, end, south_layers)
start = buffers[3].getBBox().xMax() + halo
end = buffers[4].getBBox().xMin() - halo
# Put core_clk beside tx_fclk, so that the DDR output cells take it through one short buffer. From the
# north edge its path to the cells was about 350 ps, and 10% of derate on that, with no common-path credit
# where the clock is the data, left no room in the 40 ps window.
place_group(select("tx_data*", 0, 15) + select("tx_fclk") + select("core_clk") + select("tx_data*", 16, 31),
            "south", start, end, south_layers)

left_over = sorted(set(terms) - taken, key=natural_key)
if left_over:
    raise SystemExit(f"{len(left_over)} ports have no edge: {' '.join(left_over[:10])}")

# Put every pin where the start layout has it
# The top has closed against those pins. The placement above gives the same shapes from the same die and
# macros, and the count of pins that it moves shows whether it still does.
start_def = os.environ.get("FLOORPLAN_START", "")
if start_def:
    with open(start_def) as stream:
        text = stream.read()
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    start_pins = {}
    for entry in section.split(";")[1:]:
        name = re.search(r"- (\S+) \+ NET", entry)
        if name is None or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ \w+ \( (-?\d+) (-?\d+) \) N\b", entry)
        if shape is None:
            raise SystemExit(f"pins: no shape with orientation N for {name.group(1)} in {start_def}")
        start_pins[name.group(1)] = shape.groups()
    missing = sorted(set(terms) - set(start_pins), key=natural_key)
    extra = sorted(set(start_pins) - set(terms), key=natural_key)
    if missing or extra:
        raise SystemExit(f"pins: {len(missing)} ports without a start pin ({' '.join(missing[:5])}), "
                         f"{len(extra)} start pins without a port ({' '.join(extra[:5])})")
    moved = 0
    for name, (layer_name, x0, y0, x1, y1, x, y) in start_pins.items():
        layer = tech.findLayer(layer_name)
        box = (int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1))
        term = terms[name]
        old = [(pin.getBoxes()[0].getTechLayer().getName(), pin.getBoxes()[0].xMin(), pin.getBoxes()[0].yMin(),
                pin.getBoxes()[0].xMax(), pin.getBoxes()[0].yMax()) for pin in term.getBPins()]
        if old != [(layer_name,) + box]:
            moved += 1
        for pin in list(term.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(term)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
    print(f"pins: {len(start_pins)} pins from {start_def}, {moved} of them moved from the placement above")

save_layout(database, block)
