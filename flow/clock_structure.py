# Clock and scan enable structure

import fnmatch
import os
import re

import odb

from layout import open_layout, save_layout

database, block = open_layout()
masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
dbu = block.getDbUnitsPerMicron()


def master(name):
    if name not in masters:
        raise SystemExit(f"no library cell {name}")
    return masters[name]


def centre(iterms):
    points = [iterm.getInst().getLocation() for iterm in iterms]
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


def add_buffer(name, cell, source, loads, location):
    # Move the loads onto a new net behind a new buffer on the source net.
    buffer = odb.dbInst_create(block, master(cell), name)
    net = odb.dbNet_create(block, name.removesuffix("_buffer"))
    buffer.findITerm("A").connect(source)
    buffer.findITerm("Y").connect(net)
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(net)
    buffer.setLocation(*location)
    buffer.setPlacementStatus("PLACED")
    return buffer, net


def clock_pin(inst):
    for name in ("CLK", "clk"):
        iterm = inst.findITerm(name)
        if iterm is not None:
            return iterm
    raise SystemExit(f"{inst.getName()} has no clock pin")


def matching(pattern):
    return sorted((inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getName(), pattern)),
                  key=lambda inst: inst.getName())


def plain_name(name):
    # Keep brackets out of new names, since the parasitics file escapes them in a way the timer cannot read.
    return re.sub(r"[\[\]\\]+", "_", name).strip("_")


# Find the lowest row under the middle of a span
def lowest_row(x_low, x_high):
    middle = (x_low + x_high) // 2
    rows = [row for row in block.getRows() if row.getBBox().xMin() <= middle <= row.getBBox().xMax()]
    if not rows:
        raise SystemExit("no row lies under the transmit pins")
    return min(rows, key=lambda row: row.getBBox().yMin())


# Take off the buffers and inverter pairs that repair put between a cell and its pin, since the cell will sit
# at the pin.
def drive_port_directly(cell):
    output = cell.findITerm("Y")
    net = output.getNet()
    chain = []
    while not net.getBTerms():
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        kind = loads[0].getInst().getMaster().getName()[:3] if len(loads) == 1 else ""
        if kind not in ("BUF", "INV"):
            raise SystemExit(f"{cell.getName()} reaches its pin through more than buffers")
        chain.append((loads[0].getInst(), net))
        net = loads[0].getInst().findITerm("Y").getNet()
    if sum(inst.getMaster().getName().startswith("INV") for inst, _ in chain) % 2:
        raise SystemExit(f"{cell.getName()} reaches its pin inverted")
    for inst, between in chain:
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(between)
    output.connect(net)
    return net.getBTerms()


# Line up the DDR output cells over their pins
# Every cell gets the same master, so that data and forwarded clock see the same delay.
output_cells = matching(os.environ["DDR_OUTPUT_CELLS"])
pin_x = {}
for cell in output_cells:
    ports = drive_port_directly(cell)
    if len(ports) != 1:
        raise SystemExit(f"{cell.getName()} drives no single port")
    pin_x[cell.getName()] = ports[0].getBBox().xCenter()
cell_master = master(os.environ["DDR_OUTPUT_CELL"])
inverter_master = master(os.environ["DDR_INVERTER"])
row = lowest_row(min(pin_x.values()), max(pin_x.values()))
site = row.getSite().getWidth()
row_height = row.getSite().getHeight()
row_y = row.getBBox().yMin()


def row_at(y, x):
    for candidate in block.getRows():
        box = candidate.getBBox()
        if box.yMin() == y and box.xMin() <= x <= box.xMax():
            return candidate
    raise SystemExit(f"no row at y {y / dbu:.3f} um")


def place_in_row(targets, row):
    # Place cells at their targets, pushed right and then left past the fixed cells (taps) and each other.
    box = row.getBBox()
    blocked = sorted((inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in block.getInsts()
                     if inst.getPlacementStatus() in ("FIRM", "LOCKED") and not inst.getMaster().isBlock()
                     and inst.getBBox().yMin() == box.yMin() and box.xMin() <= inst.getBBox().xMin() < box.xMax())
    blocked = [(box.xMin() - site, box.xMin())] + blocked + [(box.xMax(), box.xMax() + site)]
    order = sorted(targets, key=lambda pair: pair[1])
    places = []
    free = box.xMin()
    for inst, target in order:
        width = inst.getMaster().getWidth()
        x = max(box.xMin() + (target - box.xMin()) // site * site, free)
        for low, high in blocked:
            if x < high and low < x + width:
                x = high
        places.append(x)
        free = x + width
    limit = box.xMax()
    for number in range(len(order) - 1, -1, -1):
        width = order[number][0].getMaster().getWidth()
        x = min(places[number], limit - width)
        for low, high in reversed(blocked):
            if x < high and low < x + width:
                x = low - width
        if x < box.xMin():
            raise SystemExit(f"the row at y {box.yMin() / dbu:.3f} um is too short for the DDR cells")
        places[number] = x
        limit = x
    for (inst, target), x in zip(order, places):
        inst.setOrient(row.getOrient())
        inst.setLocation(x, box.yMin())
        inst.setPlacementStatus("FIRM")


# The forwarded clock's cell has no inverter, since synthesis drops the one that nothing reads.
inverters = []
for cell in output_cells:
    cell.swapMaster(cell_master)
    inverter = block.findInst(cell.getName().rsplit(".", 1)[0] + "." + os.environ["DDR_INVERTER_NAME"])
    if inverter is not None:
        inverter.swapMaster(inverter_master)
    inverters.append(inverter)
if sum(inverter is None for inverter in inverters) != 1:
    raise SystemExit("every DDR data cell needs its inverter, and the clock cell none")

# Put one port buffer between each output cell and its pin
# Every transmit pin, tx_fclk too, gets the same buffer, so the pins keep their offsets from tx_fclk.
port_buffer_master = master(os.environ["DDR_PORT_BUFFER"])
port_buffers = []
for cell in output_cells:
    output = cell.findITerm("Y")
    pin_net = output.getNet()
    name = plain_name(cell.getName().rsplit(".", 1)[0]) + "_port"
    buffer = odb.dbInst_create(block, port_buffer_master, name + "_buffer")
    net = odb.dbNet_create(block, name)
    output.disconnect()
    output.connect(net)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(pin_net)
    port_buffers.append(buffer)

# Stack buffers, output cells and inverters over the pins, one row each
middle = (min(pin_x.values()) + max(pin_x.values())) // 2
place_in_row([(buffer, pin_x[cell.getName()] - port_buffer_master.getWidth() // 2)
              for buffer, cell in zip(port_buffers, output_cells)], row)
place_in_row([(cell, pin_x[cell.getName()] - cell_master.getWidth() // 2) for cell in output_cells],
             row_at(row_y + row_height, middle))
place_in_row([(inverter, cell.getLocation()[0] + (cell_master.getWidth() - inverter_master.getWidth()) // 2)
              for inverter, cell in zip(inverters, output_cells) if inverter is not None],
             row_at(row_y + 2 * row_height, middle))

# Keep the constant inputs of the forwarded clock cell beside it
for cell in output_cells:
    for pin in ("A2", "B1", "B2"):
        driver = [iterm for iterm in cell.findITerm(pin).getNet().getITerms() if iterm.isOutputSignal()]
        if driver and driver[0].getInst().getMaster().getName().startswith("TIE"):
            driver[0].getInst().setLocation(cell.getLocation()[0], row_y + 3 * row_height)
span_low = min(cell.getLocation()[0] for cell in output_cells)
span_high = max(cell.getLocation()[0] for cell in output_cells) + cell_master.getWidth()
print(f"clock structure: {len(output_cells)} DDR output cells with {port_buffer_master.getName()} port buffers "
      f"over the pins at y {row_y / dbu:.3f} um, x {span_low / dbu:.3f} to {span_high / dbu:.3f} um")

# Stack the transmit launch registers and their gates over the DDR cells
# At 1.0 ns a falling-edge launch has half a cycle to reach its pin, against the forwarded clock's short path
# beside the core_clk pin. From where placement put them, the gate's wire to its DDR cell took over 100 ps and
# broke the window, so the gate and register of each data input move into the rows above their DDR cell, and
# both take the fastest threshold. Repair buffers between a register and its gate come off.
def launch_stage(cell, pin):
    gate_output = cell.findITerm(pin).getNet()
    drivers = [iterm for iterm in gate_output.getITerms() if iterm.isOutputSignal()]
    gate = drivers[0].getInst()
    for iterm in gate.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        while True:
            source = [term for term in net.getITerms() if term.isOutputSignal()]
            if not source or not source[0].getInst().getMaster().getName().startswith("BUF"):
                break
            buffer = source[0].getInst()
            upstream = buffer.findITerm("A").getNet()
            if len(upstream.getITerms()) > 8:
                break
            iterm.disconnect()
            iterm.connect(upstream)
            if not [term for term in net.getITerms() if term.isInputSignal()]:
                odb.dbInst_destroy(buffer)
                odb.dbNet_destroy(net)
            net = upstream
        if source and source[0].getInst().getMaster().isSequential():
            other_loads = [term for term in net.getITerms() if term.isInputSignal() and term.getInst() != gate]
            return gate, source[0].getInst(), net, other_loads
    raise SystemExit(f"{cell.getName()}/{pin} has no launch register behind its gate")


def fastest(inst, stronger):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", inst.getMaster().getName())
    for candidate in ((re.sub(r"x1$", "x2", base),) if stronger else ()) + (base,):
        if candidate + "_ASAP7_75t_SL" in masters:
            inst.swapMaster(masters[candidate + "_ASAP7_75t_SL"])
            return
    raise SystemExit(f"{inst.getName()} has no SLVT twin")


# Each kind of cell spreads over rows of its own, since the rows between the two lane macros next to the pins
# hold only about 14 registers or 32 gates each.
gate_rows = {"A2": (4, 5), "B2": (6, 7)}
launch_rows = {"A2": (8, 9, 10), "B2": (11, 12, 13)}
launch_targets = {pin: [] for pin in launch_rows}
gate_targets = {pin: [] for pin in gate_rows}
scan_buffers = []
for cell in output_cells:
    if cell.getName().rsplit(".", 1)[0].endswith("u_ddr_clock"):
        continue
    for pin in launch_rows:
        gate, register, launch_net, scan_loads = launch_stage(cell, pin)
        fastest(gate, True)
        fastest(register, False)
        # The register's other loads, the next scan input, stay where they are behind a buffer of their own,
        # which stands beside the register. A repair buffer that already drives them alone serves as that buffer.
        if len(scan_loads) == 1 and scan_loads[0].getInst().getMaster().getName().startswith("BUF"):
            scan_buffers.append((scan_loads[0].getInst(), register))
        elif scan_loads:
            scan_buffers.append((add_buffer(plain_name(register.getName()) + "_scan_buffer", os.environ["SCAN_OUT_BUFFER"],
                                            launch_net, scan_loads, register.getLocation())[0], register))
        gate_targets[pin].append((gate, pin_x[cell.getName()] - gate.getMaster().getWidth() // 2))
        launch_targets[pin].append((register, pin_x[cell.getName()] - register.getMaster().getWidth() // 2))
for rows, targets in [(gate_rows[pin], gate_targets[pin]) for pin in gate_rows] + \
                     [(launch_rows[pin], launch_targets[pin]) for pin in launch_rows]:
    order = sorted(targets, key=lambda pair: pair[1])
    for number, row_number in enumerate(rows):
        place_in_row(order[number::len(rows)], row_at(row_y + row_number * row_height, middle))
for buffer, register in scan_buffers:
    buffer.setLocation(*register.getLocation())
print(f"clock structure: {sum(len(targets) for targets in launch_targets.values())} transmit launch registers "
      f"and their gates over the DDR cells")

# Hang the DDR cells on one leaf of core_clk
# The launch registers stay on the register tree. They switch well after the cells' clock inputs.
core_clock = block.findNet(os.environ["CORE_CLOCK"])
ddr_loads = ([cell.findITerm("A1") for cell in output_cells]
             + [inverter.findITerm("A") for inverter in inverters if inverter is not None])
if any(iterm.getNet() is None or iterm.getNet().getName() != core_clock.getName() for iterm in ddr_loads):
    raise SystemExit("a DDR cell is not on core_clk")
add_buffer(os.environ["DDR_LEAF_BUFFER_NAME"], os.environ["DDR_LEAF_BUFFER"], core_clock, ddr_loads,
           ((span_low + span_high) // 2, row_y + 3 * row_height))
print(f"clock structure: DDR leaf with {len(ddr_loads)} loads")

# Split each lane clock into the capture tree and the lane tree
# The capture registers get one buffer straight behind the clock mux, so that their clock stays as short as
# their data. The rest of the lane gets a root buffer for the tree builder.
for lane in range(int(os.environ["LANES"])):
    prefix = f"u_rx_lane{lane}."
    mux = block.findInst(prefix + os.environ["LANE_MUX"])
    lane_net = mux.findITerm("Y").getNet()
    capture = [inst for pattern in os.environ["CAPTURE_FLOPS"].split() for inst in matching(prefix + pattern)]
    capture_pins = [clock_pin(inst) for inst in capture]
    capture_names = {inst.getName() for inst in capture}
    others = [iterm for iterm in lane_net.getITerms() if iterm.isInputSignal() and iterm.getInst().getName() not in capture_names]
    if len(capture_pins) != int(os.environ["CAPTURE_FLOPS_PER_LANE"]):
        raise SystemExit(f"lane {lane}: {len(capture_pins)} capture registers")
    add_buffer(prefix + "capture_clock_buffer", os.environ["CAPTURE_BUFFER"], lane_net, capture_pins, centre(capture_pins))
    mux_x, mux_y = mux.getLocation()
    add_buffer(prefix + "lane_clock_buffer", os.environ["LANE_ROOT_BUFFER"], lane_net, others, (mux_x, mux_y + row_height))
    print(f"clock structure: lane {lane}, {len(capture_pins)} capture registers, {len(others)} other lane clock pins")


# Follow a port net through the buffers that port buffering and repair put on it
def loads_behind_buffers(net, removed):
    loads = []
    for iterm in list(net.getITerms()):
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("BUF", "HB")):
            removed.append(inst)
            loads += loads_behind_buffers(inst.findITerm("Y").getNet(), removed)
        else:
            loads.append(iterm)
    return loads


# Put the same delay cells between every receive pin and its capture registers
# In shift mode the pins are timed against core_clk, whose tree reaches the capture registers through the lane
# mux after the data, so their hold needs delay on the data. The cells are alike on all pins of a lane, so the
# lane's data keep their spread against its clock, and the first one is the pin's buffer.
delay_masters = [master(name) for name in os.environ["RX_PIN_DELAY_CELLS"].split()]
for lane in range(int(os.environ["LANES"])):
    ports = [term for term in block.getBTerms()
             if any(fnmatch.fnmatchcase(term.getName(), pattern.format(lane=lane))
                    for pattern in os.environ["RX_DATA_PORTS"].split())]
    prefix = f"u_rx_lane{lane}."
    removed = []
    for term in ports:
        net = term.getNet()
        loads = loads_behind_buffers(net, removed)
        if not loads or any(not iterm.getInst().getName().startswith(prefix) for iterm in loads):
            raise SystemExit(f"{term.getName()} does not reach lane {lane} alone")
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(net)
    for inst in removed:
        output = inst.findITerm("Y").getNet()
        odb.dbInst_destroy(inst)
        if output is not None and not output.getBTerms():
            odb.dbNet_destroy(output)
    for term in ports:
        source = term.getNet()
        loads = [iterm for iterm in source.getITerms() if iterm.isInputSignal()]
        pin = term.getBBox()
        name = prefix + "delay_" + plain_name(term.getName())
        for number, delay_master in enumerate(delay_masters):
            _, source = add_buffer(f"{name}_{number}_buffer", delay_master.getName(), source,
                                   loads if number == len(delay_masters) - 1 else [],
                                   (pin.xCenter(), row_y + number * row_height))
        loads_moved = [iterm for iterm in loads if iterm.getNet().getName() == source.getName()]
        if len(loads_moved) != len(loads):
            raise SystemExit(f"{term.getName()}: the delay cells do not drive its registers")

        # Stack the capture registers over their pin's delay cells
        # The last delay cell is weak, so a capture register left where placement put it, up to 25 um from the
        # pin, moved its bit by up to 45 ps against the lane and broke the 50 ps receive skew.
        for number, iterm in enumerate(loads):
            iterm.getInst().setLocation(pin.xCenter(), row_y + (len(delay_masters) + number) * row_height)
    capture_buffer = block.findInst(prefix + "capture_clock_buffer")
    capture_buffer.setLocation(*centre([iterm for iterm in capture_buffer.findITerm("Y").getNet().getITerms()
                                        if iterm.isInputSignal()]))
    print(f"clock structure: lane {lane}, {len(ports)} pins behind {' and '.join(m.getName() for m in delay_masters)}, "
          f"{len(removed)} buffers taken off")


# Put a delay cell behind every scan input pin
# The cell sits beside the chain's first flop and is in no functional path.
scan_delay = os.environ["SCAN_IN_DELAY_CELL"]
scan_ports = [term for term in block.getBTerms() if term.getName().startswith(os.environ["SCAN_IN"])]
for term in scan_ports:
    source = term.getNet()
    loads = [iterm for iterm in source.getITerms() if iterm.isInputSignal()]
    if not loads:
        raise SystemExit(f"{term.getName()} drives nothing")
    add_buffer("scan_delay_" + plain_name(term.getName()) + "_buffer", scan_delay, source, loads,
               loads[0].getInst().getLocation())
print(f"clock structure: {len(scan_ports)} scan inputs behind {scan_delay}")


# Collect the loads of a scan enable net behind the buffers and inverters that repair put on it
# A load behind an odd number of inverters wants the other polarity.
def loads_behind_repair(net, removed, inverted=False):
    sinks = {False: [], True: []}
    for iterm in list(net.getITerms()):
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        kind = inst.getMaster().getName()[:3]
        if kind in ("BUF", "INV") and inst.getName() != os.environ["SCAN_ENABLE_INVERTER"]:
            removed.append(inst)
            below = loads_behind_repair(inst.findITerm("Y").getNet(), removed, inverted ^ (kind == "INV"))
            sinks[False] += below[False]
            sinks[True] += below[True]
        else:
            sinks[inverted].append(iterm)
    return sinks


# Split points into groups of at most limit, halving the longer side each time
def bisect(points, limit):
    if len(points) <= limit:
        return [points]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points = sorted(points, key=lambda point: point[axis])
    half = len(points) // 2
    return bisect(points[:half], limit) + bisect(points[half:], limit)


def location(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, iterm)


def build_tree(name, root, sinks):
    # Drive each group of sinks from a leaf buffer at its centre, then group the buffers the same way.
    level = 0
    points = [location(iterm) for iterm in sinks]
    limit = int(os.environ["SCAN_TREE_LEAF_FANOUT"])
    cell = os.environ["SCAN_TREE_LEAF_BUFFER"]
    count = 0
    while len(points) > limit or level == 0:
        inputs = []
        for group in bisect(points, limit):
            x = sum(point[0] for point in group) // len(group)
            y = sum(point[1] for point in group) // len(group)
            buffer, net = add_buffer(f"{name}_tree_{level}_{len(inputs)}_buffer", cell, root,
                                     [point[2] for point in group], (x, y))
            inputs.append((x, y, buffer.findITerm("A")))
        count += len(inputs)
        points = inputs
        level += 1
        limit = int(os.environ["SCAN_TREE_BRANCH_FANOUT"])
        cell = os.environ["SCAN_TREE_BRANCH_BUFFER"]
    return level, count


# Give scan_en and its inverted copy their own buffer trees
removed = []
scan_enable = block.findNet(os.environ["SCAN_ENABLE"])
inverter = block.findInst(os.environ["SCAN_ENABLE_INVERTER"])
inverted = inverter.findITerm("Y").getNet()
direct = loads_behind_repair(scan_enable, removed)
opposite = loads_behind_repair(inverted, removed)
direct_sinks = [iterm for iterm in direct[False] + opposite[True] if iterm.getInst().getName() != inverter.getName()]
inverted_sinks = direct[True] + opposite[False]
for buffer in removed:
    output = buffer.findITerm("Y").getNet()
    odb.dbInst_destroy(buffer)
    if output is not None and output.getName() not in (scan_enable.getName(), inverted.getName()):
        odb.dbNet_destroy(output)
inverter.findITerm("A").disconnect()
inverter.findITerm("A").connect(scan_enable)
port = scan_enable.getBTerms()[0].getBBox()
inverter.setLocation(port.xMin(), port.yMin() - 4 * row_height)
for net, sinks in ((scan_enable, direct_sinks), (inverted, inverted_sinks)):
    for iterm in sinks:
        iterm.disconnect()
        iterm.connect(net)
    levels, buffers = build_tree(net.getName(), net, sinks)
    print(f"clock structure: {net.getName()} tree, {len(sinks)} sinks, {levels} levels, {buffers} buffers")
print(f"clock structure: {len(removed)} repair buffers and inverters taken off the scan enable nets")

save_layout(database, block)
