# Scan chain stitching

import fnmatch
import os

import odb

from layout import open_layout, save_layout

database, block = open_layout()
masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
chain_count = int(os.environ["SCAN_CHAINS"])
scan_en = block.findBTerm("scan_en").getNet()


def net_of(iterm):
    return iterm.getNet() if iterm else None


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    return drivers[0] if len(drivers) == 1 else None


def clock_root(net):
    # Follow a gated clock back through its clock gates, so that gated flops join their clock's run.
    while net is not None:
        source = driver(net)
        if source is None or source.getMTerm().getName() != "GCLK":
            return net
        net = net_of(source.getInst().findITerm("CLK"))
    return net


# Collect scan elements
# A scan flop takes SI itself, and a reset flop takes it on B1 of the AO22 in front of D.
elements = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith("SDF"):
        scan_input = inst.findITerm("SI")
    elif master.startswith("DFFASRHQN"):
        mux = driver(net_of(inst.findITerm("D")))
        if mux is None or net_of(mux.getInst().findITerm("B2")) != scan_en:
            continue
        scan_input = mux.getInst().findITerm("B1")
    else:
        continue
    x, y = inst.getLocation()
    falling = master.startswith("SDFL")
    clock = clock_root(net_of(inst.findITerm("CLK")))
    elements.append({"inst": inst, "in": scan_input, "x": x, "y": y, "falling": falling,
                     "clock": clock.getName() if clock else ""})
if len(elements) < chain_count:
    raise SystemExit(f"only {len(elements)} scan elements for {chain_count} chains")

# Order the flops by clock, then by place
# Each lane's own flops come first as one run, so that a chain crosses between clocks as seldom as
# possible. The core flops follow in vertical stripes. Each run goes down the west half of its area
# and back up the east half.
def serpentine(group):
    group = sorted(group, key=lambda element: (element["x"], element["y"]))
    middle = len(group) // 2
    return sorted(group[:middle], key=lambda element: -element["y"]) + sorted(group[middle:], key=lambda element: element["y"])


core_clock = block.findBTerm(os.environ["SCAN_CLOCK"]).getNet().getName()
lanes = {}
for element in elements:
    if element["clock"] != core_clock:
        lanes.setdefault(element["clock"], []).append(element)
sequence = []
for group in sorted(lanes.values(), key=lambda group: sum(element["x"] for element in group) / len(group)):
    sequence += serpentine(group)
core = sorted((element for element in elements if element["clock"] == core_clock), key=lambda element: (element["x"], element["y"]))
for index in range(chain_count):
    sequence += serpentine(core[index * len(core) // chain_count:(index + 1) * len(core) // chain_count])

# Cut the sequence into chains of equal length
# A chain starts with a rising-edge flop, and its falling-edge flops follow straight after it. A falling-edge
# flop at the head would leave scan_in only the half cycle after the input delay. Rising to falling and falling
# to rising are half-cycle steps, and every bit still passes each flop once.
chains = []
for index in range(chain_count):
    chain = sequence[index * len(sequence) // chain_count:(index + 1) * len(sequence) // chain_count]
    rising = [element for element in chain if not element["falling"]]
    falling = [element for element in chain if element["falling"]]
    if not rising:
        raise SystemExit(f"chain {index} has no rising-edge flop to start it")
    chains.append(rising[:1] + falling + rising[1:])

# End each chain at the flop nearest its scan_out pin
# In functional mode the chain's last flop drives the pin within the output budget, so a tail left at the far
# end of a stripe cost up to 170 ps at 1.0 ns. The flop taken out of the chain's middle shifts one place.
for index, chain in enumerate(chains):
    pin = block.findBTerm(f"{os.environ['SCAN_OUT']}[{index}]").getBBox()
    tails = [element for element in chain[1:]
             if element["falling"] == chain[-1]["falling"] and element["clock"] == chain[-1]["clock"]]
    tail = min(tails, key=lambda element: abs(element["x"] - pin.xCenter()) + abs(element["y"] - pin.yCenter()))
    chain.remove(tail)
    chain.append(tail)

# Check that no synchronizer stage joined a chain
# A synchronizer's first stage must take only its foreign signal, and its last stage would end a chain there.
skip_patterns = os.environ["SCAN_SKIP"].split()
for index, chain in enumerate(chains):
    for element in chain:
        if any(fnmatch.fnmatchcase(element["inst"].getName(), pattern) for pattern in skip_patterns):
            raise SystemExit(f"chain {index} holds the synchronizer stage {element['inst'].getName()}")


# Find a port's net or make one
def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        raise SystemExit(f"port {name} is missing")
    if term.getNet() is None:
        net = odb.dbNet_create(block, name)
        term.connect(net)
    return term.getNet()


def output_net(inst, number):
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, f"scan_q_{number}")
        iterm.connect(net)
    return iterm.getNet()


# Stitch each chain from scan_in to scan_out
# The scan flops have only QN, so every element inverts the shifted bit.
for index, chain in enumerate(chains):
    previous = port_net(f"{os.environ['SCAN_IN']}[{index}]")
    for position, element in enumerate(chain):
        element["in"].disconnect()
        element["in"].connect(previous)
        previous = output_net(element["inst"], f"{index}_{position}")

    # Take the port's tied buffer onto the last output, or add one.
    out = port_net(f"{os.environ['SCAN_OUT']}[{index}]")
    source = driver(out)
    if source is not None and source.getInst().getMaster().getName().startswith("BUF"):
        tie_net = net_of(source.getInst().findITerm("A"))
        source.getInst().findITerm("A").disconnect()
        source.getInst().findITerm("A").connect(previous)
        tie = driver(tie_net)
        if tie is not None and tie.getInst().getMaster().getName().startswith("TIE") and len(tie_net.getITerms()) == 1:
            odb.dbInst_destroy(tie.getInst())
            odb.dbNet_destroy(tie_net)
    else:
        if source is not None:
            source.disconnect()
        buffer = odb.dbInst_create(block, masters[os.environ["SCAN_OUT_BUFFER"]], f"scan_out_buffer_{index}")
        buffer.findITerm("A").connect(previous)
        buffer.findITerm("Y").connect(out)
        buffer.setLocation(*chain[-1]["inst"].getLocation())
        buffer.setPlacementStatus("PLACED")

    falling = sum(element["falling"] for element in chain)
    clocks = len({element["clock"] for element in chain})
    first, last = chain[0]["inst"].getName(), chain[-1]["inst"].getName()
    head = "falling" if chain[0]["falling"] else "rising"
    print(f"  chain {index:2d}: {len(chain):5d} flops, {falling} falling-edge, {clocks} clock nets, "
          f"{head}-edge head {first} .. {last}")

lengths = [len(chain) for chain in chains]
print(f"scan stitch: {len(elements)} flops in {chain_count} chains of {min(lengths)} to {max(lengths)}")

save_layout(database, block)
