# Cell list of the lane error netlist, for the layout script

import re
import sys

netlist_path, tcl_path = sys.argv[1:3]
print(f"delta cells: reading {netlist_path}")
with open(netlist_path) as netlist:
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
if len(re.findall(r"\bmodule\s", text)) != 1:
    raise SystemExit("delta cells: the netlist must hold one flat module")

# Read ports and cells
# Each statement ends in a semicolon, and escaped names end in a space.
ports = []
cells = []
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
for statement in text.split(";")[1:]:
    statement = statement.strip()
    words = statement.split(None, 1)
    if not words or words[0] in ("wire", "endmodule"):
        continue
    if words[0] in ("input", "output"):
        match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)$", statement)
        if match is None:
            raise SystemExit(f"delta cells: cannot parse '{statement[:80]}'")
        direction, high, low, name = match.groups()
        if high is None:
            ports.append((name, direction))
        else:
            ports.extend((f"{name}[{bit}]", direction) for bit in range(int(low), int(high) + 1))
        continue
    match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
    if match is None:
        raise SystemExit(f"delta cells: cannot parse '{statement[:80]}'")
    master, name, body = match.groups()
    pins = [(pin, net.strip().lstrip("\\")) for pin, net in pin_pattern.findall(body)]
    if any("'" in net or net.startswith("{") for _, net in pins):
        raise SystemExit(f"delta cells: {name} has a constant or joined pin, which the layout script does not take")
    cells.append((master, name.lstrip("\\"), pins))

# Give each load of a tie cell a tie cell of its own, as the layout has them
loads = {}
for master, name, pins in cells:
    for pin, net in pins:
        loads.setdefault(net, []).append((name, pin))
renamed = {}
ties = []
for master, name, pins in cells:
    if master.startswith("TIE"):
        pin, net = pins[0]
        users = [load for load in loads[net] if load[0] != name]
        for number, user in enumerate(users):
            renamed[user] = f"{net}_{number}"
            ties.append((master, f"{name}_{number}", [(pin, f"{net}_{number}")]))
tied = [(master, name, [(pin, renamed.get((name, pin), net)) for pin, net in pins])
        for master, name, pins in cells if not master.startswith("TIE")] + ties

# Write Tcl lists
def quote(word):
    return "{" + word + "}"

with open(tcl_path, "w") as out:
    out.write("# Written by eco/delta_cells.py from " + netlist_path + "\n")
    out.write("set eco_ports {\n")
    for name, direction in ports:
        out.write(f"  {{{quote(name)} {direction}}}\n")
    out.write("}\nset eco_cells {\n")
    for master, name, pins in tied:
        connections = " ".join(f"{{{pin} {quote(net)}}}" for pin, net in pins)
        out.write(f"  {{{quote(name)} {master} {{{connections}}}}}\n")
    out.write("}\n")
print(f"delta cells: {len(ports)} port bits, {len(tied)} cells, wrote {tcl_path}")
