# Spare cells

import math
import os
import re

import odb

from layout import open_layout, save_layout

database, block = open_layout()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
columns = int(os.environ["SPARE_COLUMNS"])
rows = int(os.environ["SPARE_ROWS"])
cluster_rows = int(os.environ["SPARE_CLUSTER_ROWS"])


def master(name):
    found = database.findMaster(name)
    if found is None:
        raise SystemExit(f"spares: no cell {name} in the libraries")
    return found


def kind(cell):
    return re.match(r"[A-Z]+\d*", cell).group(0).lower()


# Read the cell list
cells = []
for entry in os.environ["SPARE_CELLS"].split():
    name, _, count = entry.partition(":")
    cells += [master(name)] * int(count or 1)
tie_master = master(os.environ["SPARE_TIE_CELL"])
tie_pin = [mterm for mterm in tie_master.getMTerms() if mterm.getIoType() == "OUTPUT"][0]

# Share the cells out over the cluster's rows, widest first
# The tie cell takes the middle row, beside the pins that it drives.
row_cells = [[] for _ in range(cluster_rows)]
row_cells[cluster_rows // 2].append(tie_master)
for cell in sorted(cells, key=lambda cell: -cell.getWidth()):
    min(row_cells, key=lambda line: sum(item.getWidth() for item in line)).append(cell)
span = max(sum(item.getWidth() for item in line) for line in row_cells)

# Collect the free row spans and the macros with their halos
site = block.getRows()[0].getSite().getWidth()
height = block.getRows()[0].getSite().getHeight()
spans = {}
for row in block.getRows():
    box = row.getBBox()
    spans.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row))
blocked = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        halo = inst.getHalo()
        if halo is None:
            blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        else:
            blocked.append((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                            box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))


def fits(left, bottom):
    # Every row of the cluster must hold the whole span, clear of the macros.
    top = bottom + cluster_rows * height
    if any(left < x1 and x0 < left + span and bottom < y1 and y0 < top for x0, y0, x1, y1 in blocked):
        return False
    return all(any(x0 <= left and left + span <= x1 for x0, x1, _ in spans.get(bottom + line * height, []))
               for line in range(cluster_rows))


# Find the nearest free place to each grid point
# A point on a macro moves sideways first, since vertical moves count double, so that points in the macro
# row go into the channels beside them. A point that lands within half a pitch of a cluster already placed
# is dropped, so that a channel between two macro points holds one cluster and not two.
reach = max(core.dx() // columns, core.dy() // rows)
step = 10 * site
offsets = sorted(((across * step, up * height) for across in range(-reach // step, reach // step + 1)
                  for up in range(-reach // height, reach // height + 1)),
                 key=lambda offset: math.hypot(offset[0], 2 * offset[1]))
spacing = min(core.dx() // columns, core.dy() // rows) // 2
bottom_row = min(spans)
places = []
for column in range(columns):
    for row in range(rows):
        x = core.xMin() + (2 * column + 1) * core.dx() // (2 * columns)
        y = core.yMin() + (2 * row + 1) * core.dy() // (2 * rows)
        left = x - span // 2
        bottom = bottom_row + round((y - cluster_rows * height / 2 - bottom_row) / height) * height
        for dx, dy in offsets:
            candidate = (left + dx, bottom + dy)
            if fits(*candidate):
                break
        else:
            print(f"spares: no room near grid point c{column} r{row}, skipped")
            continue
        if any(math.hypot(candidate[0] - other[0], candidate[1] - other[1]) < spacing for _, _, other in places):
            print(f"spares: grid point c{column} r{row} lands beside another cluster, skipped")
            continue
        places.append((column, row, candidate))

# Place each cluster and tie its inputs low
# Clock pins take the tie net too until the clock tree stage hangs the flops on a leaf of core_clk.
total = 0
area = 0
for column, row, (left, bottom) in places:
    prefix = f"spare_c{column}_r{row}"
    tie_net = odb.dbNet_create(block, f"{prefix}_tie_low")
    tie_net.setSigType("SIGNAL")
    numbers = {}
    for line, line_cells in enumerate(row_cells):
        y = bottom + line * height
        row_object = [entry[2] for entry in spans[y] if entry[0] <= left and left + span <= entry[1]][0]
        x = left + (span - sum(item.getWidth() for item in line_cells)) // 2
        x = row_object.getBBox().xMin() + (x - row_object.getBBox().xMin()) // site * site
        for cell in line_cells:
            name = kind(cell.getName())
            number = numbers.get(name, 0)
            numbers[name] = number + 1
            inst = odb.dbInst_create(block, cell, f"{prefix}_{name}_{number}")
            inst.setOrient(row_object.getOrient())
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            x += cell.getWidth()
            total += 1
            area += cell.getWidth() * cell.getHeight()
            if cell is tie_master:
                inst.findITerm(tie_pin.getName()).connect(tie_net)
                continue
            for iterm in inst.getITerms():
                if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND"):
                    iterm.connect(tie_net)
    print(f"  {prefix}: {len(cells) + 1} cells at x {left / dbu:7.2f} um, y {bottom / dbu:7.2f} um")

print(f"spares: {len(places)} clusters of {len(cells)} cells and a tie, {total} cells, {area / dbu / dbu:.1f} um2, "
      f"{span / dbu:.2f} um over {cluster_rows} rows each")
save_layout(database, block)
