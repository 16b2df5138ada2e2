# Floorplan and scan check

import fnmatch
import os
import re
import sys

import odb

failures = []


def report(name, problems, detail=""):
    if problems:
        failures.append(name)
        print(f"FAIL  {name}: {len(problems)} problems, such as {'; '.join(problems[:4])}")
    else:
        print(f"pass  {name}{': ' + detail if detail else ''}")


def read_layout(path):
    database = odb.dbDatabase.create()
    for lef in os.environ["LEF_FILES"].split():
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), path)
    if chip is None:
        raise SystemExit(f"cannot read {path}")
    return chip.getBlock()


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def utilization(block, growth=1.0):
    core = block.getCoreArea()
    cells = sum(area(inst) * (1.0 if inst.getMaster().isBlock() else growth) for inst in block.getInsts())
    return 100.0 * cells / (core.dx() * core.dy())


print("check floorplan:", os.environ["PLACED_DEF"])
planned = read_layout(os.environ["FLOORPLAN_DEF"])
block = read_layout(os.environ["PLACED_DEF"])
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
site = list(block.getRows())[0].getSite()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# Utilization of the synthesized netlist and of the placement
# The target holds the netlist's cells, grown by CELL_GROWTH to the routed cells, and the macros over the
# core. Taps count in the placement, which the placed ceiling bounds.
target = float(os.environ["CORE_UTILIZATION"])
tolerance = float(os.environ["UTILIZATION_TOLERANCE"])
value = utilization(planned, float(os.environ["CELL_GROWTH"]))
report("planned utilization", [] if abs(value - target) <= tolerance else [f"{value:.2f}%"],
       f"{value:.2f}% for {target}% +- {tolerance}")
value = utilization(block)
ceiling = float(os.environ["PLACED_UTILIZATION_MAX"])
report("placed utilization", [] if value <= ceiling else [f"{value:.2f}%"], f"{value:.2f}% under {ceiling}%")

# Outline
aspect = die.dy() / die.dx()
wanted = float(os.environ["CORE_ASPECT_RATIO"])
problems = [] if abs(aspect / wanted - 1) <= float(os.environ["ASPECT_TOLERANCE"]) and die.dy() > die.dx() else [f"{aspect:.3f}"]
report("outline aspect", problems, f"{die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.3f} tall")

# Macro keep-outs
# Each macro has a halo on the placement grid, and no cell or other macro lies in it.
problems = []
kept = []
for inst in macros:
    halo = inst.getHalo()
    box = inst.getBBox()
    if halo is None:
        problems.append(f"{inst.getName()} has no halo")
        continue
    if halo.xMin() % site.getWidth() or halo.xMax() % site.getWidth() or halo.yMin() % site.getHeight() or halo.yMax() % site.getHeight():
        problems.append(f"{inst.getName()} halo off the grid")
    kept.append((inst, box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
for inst in insts:
    box = inst.getBBox()
    for macro, x1, y1, x2, y2 in kept:
        if inst is not macro and box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
            if not inst.getMaster().isBlock() or (box.xMin() < macro.getBBox().xMax() and box.xMax() > macro.getBBox().xMin()
                                                  and box.yMin() < macro.getBBox().yMax() and box.yMax() > macro.getBBox().yMin()):
                problems.append(f"{inst.getName()} in the keep-out of {macro.getName()}")
report("macro keep-outs", problems, f"{len(macros)} macros")

# Pin sides
edges = {
    "north": "idx_* tup_* reg_* core_rst_n scan_*",
    "west": "pt_in*",
    "east": "pt_out*",
    "south": "rx_* tx_* core_clk",
}
problems = []
positions = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    pins = list(term.getBPins())
    if not pins:
        problems.append(f"{name} unplaced")
        continue
    box = pins[0].getBBox()
    side = {box.yMax() == die.yMax(): "north", box.yMin() == die.yMin(): "south",
            box.xMin() == die.xMin(): "west", box.xMax() == die.xMax(): "east"}.get(True, "inside")
    wanted = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns.split())]
    if side not in wanted:
        problems.append(f"{name} on the {side} edge, not {'/'.join(wanted) or 'any'}")
    positions[name] = (box.xMin() + box.xMax()) / 2
centre = (die.xMin() + die.xMax()) / 2
lanes = {lane: [x for name, x in positions.items() if re.match(rf"rx_\w+?{lane}(\[|$)", name)] for lane in range(4)}
transmit = [x for name, x in positions.items() if name.startswith("tx_") or name == "core_clk"]
for lane, xs in lanes.items():
    if xs and (max(xs) > centre if lane < 2 else min(xs) < centre):
        problems.append(f"lane {lane} on the wrong side of the centre")
if transmit and lanes[1] and lanes[2] and not max(lanes[1]) < min(transmit) <= max(transmit) < min(lanes[2]):
    problems.append("transmit pins not between lanes 1 and 2")
report("pin sides", problems, f"{len(positions)} signal pins")

# Macro orientation
# Every macro stands upright. Data macros keep their pin edge open to a channel, and each elastic buffer faces its lane.
problems = []


def pin_edge(inst):
    box = inst.getBBox()
    return box.xMin() if inst.getOrient() == "R0" else box.xMax()


for inst in macros:
    if inst.getOrient() not in ("R0", "MY"):
        problems.append(f"{inst.getName()} in {inst.getOrient()}")
data = sorted((inst for inst in macros if inst.getMaster().getName() == os.environ["DATA_KIND"]), key=lambda inst: inst.getBBox().xMin())
if len(data) != 2 * int(os.environ["DATA_PER_BANK"]):
    problems.append(f"{len(data)} {os.environ['DATA_KIND']} macros for {os.environ['DATA_PER_BANK']} per bank")
for inst in data:
    edge = pin_edge(inst)
    side = -1 if inst.getOrient() == "R0" else 1
    for other in data:
        gap = (other.getBBox().xMin() - edge) if side > 0 else (edge - other.getBBox().xMax())
        if other is not inst and 0 <= gap < dbu:
            problems.append(f"{inst.getName()} has its pins against {other.getName()}")
for inst in macros:
    lane = re.search(r"lane(\d)", inst.getName())
    if inst.getMaster().getName() == "fakeregfile_32x46" and lane and lanes[int(lane.group(1))]:
        middle = sum(lanes[int(lane.group(1))]) / len(lanes[int(lane.group(1))])
        if (middle - pin_edge(inst)) * (1 if inst.getOrient() == "MY" else -1) < 0:
            problems.append(f"{inst.getName()} turns its pins away from lane {lane.group(1)}")
report("macro orientation", problems, f"{len(data)} {os.environ['DATA_KIND']} with every pin edge open to a channel")

# Scan chains
# Follow each chain from its scan_in port through buffers to the scan input of the next flop, up to scan_out.
scan_en = block.findBTerm("scan_en").getNet()
skip = os.environ["SCAN_SKIP"].split()


def follows_scan_en(net):
    # Trace back through buffers and inverters, so that the repair's buffer tree on scan_en counts.
    inverted = False
    for _ in range(32):
        if net is None:
            return False
        if any(term.getName() == "scan_en" for term in net.getBTerms()):
            return not inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not single_stage(drivers[0].getInst()):
            return False
        inverted ^= "INV" in drivers[0].getInst().getMaster().getName()
        net = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()][0].getNet()
    return False


def scan_element(iterm):
    # A scan flop takes the chain on SI. A reset flop takes it on the AO22 input that is paired with
    # scan_en, and the AO22 output may reach D through buffers.
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    pin = iterm.getMTerm().getName()
    if master.startswith("SDF"):
        return inst if pin == "SI" else None
    partner = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}.get(pin)
    if not master.startswith("AO22") or partner is None or not follows_scan_en(inst.findITerm(partner).getNet()):
        return None
    nets = [inst.findITerm("Y").getNet()]
    flops = []
    while nets:
        net = nets.pop()
        for load in net.getITerms() if net else []:
            if load.isOutputSignal():
                continue
            if load.getInst().getMaster().getName().startswith("DFFASRHQN") and load.getMTerm().getName() == "D":
                flops.append(load.getInst())
            elif single_stage(load.getInst()):
                nets.append(load.getInst().findITerm("Y").getNet())
    return flops[0] if len(flops) == 1 else None


def single_stage(inst):
    # Buffers, inverters and delay cells, whatever the repair chose, pass the chain on.
    pins = [mterm for mterm in inst.getMaster().getMTerms() if mterm.getSigType() == "SIGNAL"]
    return len(pins) == 2 and inst.findITerm("Y") is not None


def next_element(net, port):
    found = []
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(term.getName() == port for term in net.getBTerms()):
            found.append("port")
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            element = scan_element(iterm)
            if element is not None:
                found.append(element)
            elif single_stage(iterm.getInst()):
                nets.append(iterm.getInst().findITerm("Y").getNet())
    return found


chains = int(os.environ["SCAN_CHAINS"])
problems = []
lengths = []
stitched = set()
for index in range(chains):
    port_in = block.findBTerm(f"{os.environ['SCAN_IN']}[{index}]")
    port_out = f"{os.environ['SCAN_OUT']}[{index}]"
    if port_in is None or block.findBTerm(port_out) is None:
        problems.append(f"chain {index} has no ports")
        continue
    net = port_in.getNet()
    length = 0
    previous_falling = False
    while True:
        found = next_element(net, port_out)
        if len(found) != 1:
            problems.append(f"chain {index} breaks after {length} flops ({len(found)} ways on)")
            break
        if found[0] == "port":
            break
        flop = found[0]
        if flop.getName() in stitched:
            problems.append(f"chain {index} loops at {flop.getName()}")
            break
        stitched.add(flop.getName())
        length += 1
        if any(fnmatch.fnmatchcase(flop.getName(), pattern) for pattern in skip):
            problems.append(f"synchronizer {flop.getName()} in chain {index}")
        # Start each chain on a rising-edge flop, with any falling-edge flops in one run right behind it
        falling = flop.getMaster().getName().startswith("SDFL")
        if falling and length == 1:
            problems.append(f"falling-edge {flop.getName()} at the head of chain {index}")
        elif falling and length > 2 and not previous_falling:
            problems.append(f"falling-edge {flop.getName()} after a rising one past the head of chain {index}")
        previous_falling = falling
        net = flop.findITerm("QN").getNet()
    lengths.append(length)
if lengths and max(lengths) - min(lengths) > 1:
    problems.append(f"lengths from {min(lengths)} to {max(lengths)}")
scannable = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
missing = [inst.getName() for inst in scannable if inst.getName() not in stitched]
problems += [f"{name} on no chain" for name in missing]
report("scan chains", problems,
       f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {len(stitched)} in all")

# Routing layers
# Signals stay on M7 and below, and the supply pins are the M7 straps, so M8 and M9 stay free.
tech = block.getDataBase().getTech()
top = tech.findLayer(os.environ["MAX_ROUTING_LAYER"]).getRoutingLevel()
limit = tech.findLayer("M7").getRoutingLevel()
problems = [] if top <= limit else [f"MAX_ROUTING_LAYER is {os.environ['MAX_ROUTING_LAYER']}"]
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            if layer.getRoutingLevel() > limit:
                problems.append(f"{term.getName()} on {layer.getName()}")
            if term.getSigType() in ("POWER", "GROUND") and layer.getName() != "M7":
                problems.append(f"supply pin of {term.getName()} on {layer.getName()}")
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > limit:
                problems.append(f"{net.getName()} grid on {box.getTechLayer().getName()}")
                break
report("routing layers", problems, f"signals up to {os.environ['MAX_ROUTING_LAYER']}, supply pins on M7")

print(f"check floorplan: {len(failures)} of 8 checks failed" if failures else "check floorplan: all 8 checks passed")
sys.exit(1 if failures else 0)
