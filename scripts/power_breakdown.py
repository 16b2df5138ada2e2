# Power by unit and by kind

import csv
import re
import sys
from collections import defaultdict, deque

KINDS = ["registers", "clock gates", "tree buffers", "logic", "repair buffers", "port buffers", "hold buffers",
         "scan", "spares", "macros"]
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO = re.compile(r"^(fakeram|fakeregfile)")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PORT_UNITS = [("pt_", "u_passthrough"), ("tup_", "u_egress"), ("tx_", "u_link_tx"), ("idx_", "u_ingress"),
              ("reg_", "u_regs"), ("scan_", "scan")]
MACRO_OUTPUTS = re.compile(r"^(rd_out|dout|rdata|q|r_data)")


def fail(message):
    print(f"FAIL  power breakdown: {message}")
    sys.exit(1)


UNITS = ["u_coalescer", "u_egress", "u_fill", "u_ingress", "u_linebuf", "u_link_tx", "u_lookup", "u_passthrough",
         "u_regs", "u_release", "u_reset_sync", "u_rx_lane0", "u_rx_lane1", "u_rx_lane2", "u_rx_lane3", "u_waiters",
         "g_frame[0]", "g_frame[1]", "g_frame[2]", "g_frame[3]"]


def unit_of(name):
    name = name.lstrip("\\")
    for known in UNITS:
        if name.startswith(known) and name[len(known):len(known) + 1] in (".", "_", "["):
            return known
    return None


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    if not re.search(r"\bendmodule\s*$", text):
        fail(f"{path} does not end with endmodule")
    body = text.split(");", 1)[1]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if match is None:
            fail(f"cannot parse the statement '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {pin: [part.strip() for part in net.strip("{} \n").split(",")]
                       for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)}
        instances[name.lstrip("\\")] = (master, connections)
    return instances


def kind_of(name, master, clock_cells):
    if MACRO.match(master):
        return "macros"
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("ICG"):
        return "clock gates"
    if REGISTER.match(master):
        return "registers"
    if name in clock_cells:
        return "tree buffers"
    if name.startswith("hold") or master.startswith("HB"):
        return "hold buffers"
    if name.startswith("scan_"):
        return "scan"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith(("load_slew", "rebuffer", "remap", "split", "wire")):
        return "repair buffers"
    return "logic"


# Read the power of each instance and the netlist
if len(sys.argv) != 3:
    fail("usage: power_breakdown.py INSTANCES.tsv NETLIST.v")
try:
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
except OSError as error:
    fail(str(error))
if not rows or "total_w" not in rows[0]:
    fail(f"{sys.argv[1]} has no instance rows")
instances = read_netlist(sys.argv[2])
print(f"power breakdown: {len(rows)} instances in {sys.argv[1]}, {len(instances)} in {sys.argv[2]}")

# Index drivers and loads
driver = {}
loads = defaultdict(list)
for name, (master, connections) in instances.items():
    for pin, nets in connections.items():
        for net in nets:
            if not net or "'b" in net:
                continue
            if pin in OUTPUTS or (MACRO.match(master) and MACRO_OUTPUTS.match(pin)):
                driver[net] = name
            else:
                loads[net].append((name, pin))

# Find the clock network: buffers, inverters and muxes behind clock pins
clock_cells = set()
pending = deque(net for name, (master, connections) in instances.items() for pin, nets in connections.items()
                for net in nets if pin in ("CLK", "clk", "rclk", "wclk") and net)
seen = set()
while pending:
    net = pending.popleft()
    if net in seen or net not in driver:
        continue
    seen.add(net)
    name = driver[net]
    master, connections = instances[name]
    if re.match(r"^(BUF|INV|AO22|AO21|OA21)", master) or master.startswith("ICG"):
        if not master.startswith("ICG"):
            clock_cells.add(name)
        for pin in ("A", "A1", "A2", "B1", "B2", "CLK"):
            pending.extend(connections.get(pin, []))

# Give every cell a unit: its own name's, else that of the nearest named cell that it feeds
unit = {}
queue = deque()
for name in instances:
    found = unit_of(name)
    if found:
        unit[name] = found
        queue.append(name)
for name, (master, connections) in instances.items():
    if name in unit:
        continue
    for pin, nets in connections.items():
        net = nets[0]
        if pin in OUTPUTS and not loads.get(net):
            for prefix, port_unit in PORT_UNITS:
                if net.lstrip("\\").startswith(prefix):
                    unit[name] = port_unit
                    queue.append(name)
                    break
while queue:
    name = queue.popleft()
    master, connections = instances[name]
    for pin, nets in connections.items():
        if pin in OUTPUTS:
            continue
        for net in nets:
            source = driver.get(net)
            if source is not None and source not in unit:
                unit[source] = unit[name]
                queue.append(source)

# Sum by unit and kind
table = defaultdict(lambda: defaultdict(float))
counts = defaultdict(lambda: defaultdict(int))
unmatched = 0
for row in rows:
    name = row["instance"]
    master = row["cell"]
    if FILL.match(master) or name.startswith(("TAP", "PHY_EDGE", "FILLER")):
        continue
    try:
        watts = float(row["total_w"])
    except ValueError:
        fail(f"unparsed power '{row['total_w']}' of {name}")
    if name not in instances:
        unmatched += 1
    kind = kind_of(name, master, clock_cells)
    owner = unit.get(name, "other")
    table[owner][kind] += watts * 1e3
    counts[owner][kind] += 1
if unmatched > len(rows) // 100:
    fail(f"{unmatched} instances of the power file are not in the netlist")

# Print the table in mW
units = sorted(table, key=lambda owner: -sum(table[owner].values()))
print(f"  {'unit':16s} " + " ".join(f"{kind:>14s}" for kind in KINDS) + f" {'total':>9s}")
for owner in units:
    print(f"  {owner:16s} " + " ".join(f"{table[owner][kind]:14.3f}" for kind in KINDS)
          + f" {sum(table[owner].values()):9.3f}")
totals = {kind: sum(table[owner][kind] for owner in units) for kind in KINDS}
print(f"  {'all':16s} " + " ".join(f"{totals[kind]:14.3f}" for kind in KINDS) + f" {sum(totals.values()):9.3f}")
cells = {kind: sum(counts[owner][kind] for owner in units) for kind in KINDS}
print(f"  {'cells':16s} " + " ".join(f"{cells[kind]:14d}" for kind in KINDS))
print(f"pass  power breakdown: standard cells {sum(totals.values()) - totals['macros']:.3f} mW from the instance file "
      f"(macros {totals['macros']:.3f} mW before their estimates), {unmatched} instances not in the netlist")
