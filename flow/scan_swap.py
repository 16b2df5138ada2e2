# Scan flop swap

import fnmatch
import os
import re

import odb

from layout import open_layout, save_layout

database, block = open_layout()
masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
skip_patterns = os.environ["SCAN_SKIP"].split()
capture_ports = os.environ["SCAN_CAPTURE_PORTS"].split()


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        raise SystemExit(f"port {name} is missing")
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        term.connect(net)
    return net


def driven_by_capture_port(net):
    # Follow buffers back from D, so that a capture flop is found behind a port buffer too.
    for _ in range(3):
        if net is None:
            return False
        if any(fnmatch.fnmatchcase(term.getName(), pattern) for term in net.getBTerms() for pattern in capture_ports):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = net_of(drivers[0].getInst(), "A")
    return False


# Sort flops into plain, reset and kept
plain = []
reset = []
kept = {"synchronizer": [], "capture": [], "no scan twin": []}
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not re.match(r"DFF", name):
        continue
    if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in skip_patterns):
        kept["synchronizer"].append(inst)
    elif driven_by_capture_port(net_of(inst, "D")):
        kept["capture"].append(inst)
    elif re.match(r"DFF[HL]QNx[123]_", name):
        plain.append(inst)
    elif name.startswith("DFFASRHQN"):
        reset.append(inst)
    else:
        kept["no scan twin"].append(inst)

# Swap plain flops to scan flops
# A new instance keeps the old name and group, since the scan flop has pins that the plain one lacks.
scan_en = port_net("scan_en")
for inst in plain:
    name = inst.getName()
    old = inst.getMaster().getName()
    new = re.sub(r"DFF([HL])QNx(\d)", r"SDF\1x\2", old)
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    group = inst.getGroup()
    odb.dbInst_destroy(inst)
    swapped = odb.dbInst_create(block, masters[new], name)
    if group is not None:
        group.addInst(swapped)
    for pin, net in connections.items():
        swapped.findITerm(pin).connect(net)
    swapped.findITerm("SE").connect(scan_en)

# Put a scan mux in front of each reset flop
# No scan flop in the kit has an asynchronous reset, so an AO22 selects SI over D while scan_en is high.
if reset:
    scan_en_n = odb.dbNet_create(block, "scan_en_n")
    inverter = odb.dbInst_create(block, masters[os.environ["SCAN_INVERTER"]], "scan_en_inverter")
    inverter.findITerm("A").connect(scan_en)
    inverter.findITerm("Y").connect(scan_en_n)
for number, inst in enumerate(reset):
    flavour = inst.getMaster().getName().rsplit("_", 1)[1]
    mux = odb.dbInst_create(block, masters[f"{os.environ['SCAN_MUX']}_{flavour}"], f"scan_mux_{number}")
    data = inst.findITerm("D")
    functional = data.getNet()
    selected = odb.dbNet_create(block, f"scan_d_{number}")
    data.disconnect()
    data.connect(selected)
    if functional is not None:
        mux.findITerm("A1").connect(functional)
    mux.findITerm("A2").connect(scan_en_n)
    mux.findITerm("B2").connect(scan_en)
    mux.findITerm("Y").connect(selected)

print(f"scan swap: {len(plain)} scan flops, {len(reset)} reset flops behind a scan mux")
for reason, insts in kept.items():
    print(f"  kept off the chains ({reason}): {len(insts)}")
    for inst in insts[:int(os.environ.get("SCAN_LIST_KEPT", "8"))]:
        print(f"    {inst.getName()} {inst.getMaster().getName()}")

save_layout(database, block)
