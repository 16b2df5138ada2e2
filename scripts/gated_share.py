# Share of flip-flops behind a clock gate

import re
import sys
from collections import defaultdict

# Kit cells by role. A flip-flop's clock is its CLK pin, and a clock gate drives GCLK. Clock buffers
# pass A to Y, and so does an assign.
FLOP = re.compile(r"^(ASYNC_)?S?DFF\w*_ASAP7_75t_\w+$|^SDF\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"FAIL  gated share: {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, flags=re.M)
    if len(modules) != 1:
        fail(f"expected one flat module in {path}, found {len(modules)}")
    if not re.search(r"\bendmodule\s*$", text):
        fail(f"{path} does not end with endmodule")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]

    instances = []
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^=\s]+)$", statement)
            if match is None:
                fail(f"cannot parse the assign '{statement[:80]}'")
            aliases.append((match.group(2), match.group(1)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if match is None:
            fail(f"cannot parse the statement '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances.append((master, name.lstrip("\\"), connections))
    return instances, aliases


# Read the netlist
path = sys.argv[1] if len(sys.argv) > 1 else ""
if not path:
    fail("no netlist given")
print(f"gated share: reading {path}")
instances, aliases = read_netlist(path)
print(f"  instances read: {len(instances)}")

# Index the clock network
flops_on_net = defaultdict(list)
stages_on_net = defaultdict(list)
driver_of_net = {}
gates = []
flop_count = 0
for master, name, connections in instances:
    if FLOP.match(master):
        if "CLK" not in connections:
            fail(f"flip-flop {name} has no CLK connection")
        flops_on_net[connections["CLK"]].append(name)
        flop_count += 1
    elif GATE.match(master):
        if "CLK" not in connections or "GCLK" not in connections:
            fail(f"clock gate {name} has no CLK or GCLK connection")
        gates.append((name, connections["CLK"], connections["GCLK"]))
        driver_of_net[connections["GCLK"]] = None
    elif BUFFER.match(master) and "A" in connections and "Y" in connections:
        stages_on_net[connections["A"]].append(connections["Y"])
        driver_of_net[connections["Y"]] = connections["A"]
for source, target in aliases:
    stages_on_net[source].append(target)
    driver_of_net[target] = source
if flop_count == 0:
    fail(f"no flip-flop found in {path}")
print(f"  flip-flops: {flop_count}, clock gates: {len(gates)}")


def registers_behind(net):
    count = 0
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        count += len(flops_on_net.get(net, []))
        pending.extend(stages_on_net.get(net, []))
    return count


def clock_source(net):
    while driver_of_net.get(net) is not None:
        net = driver_of_net[net]
    return net


# Count the registers behind each gate
gated = 0
print(f"  {'gate':64s} {'clock':10s} registers")
for name, clock, gated_clock in sorted(gates):
    count = registers_behind(gated_clock)
    gated += count
    print(f"  {name:64s} {clock_source(clock):10s} {count:9d}")

share = 100.0 * gated / flop_count
print(f"pass  gated share {share:.1f}%: {gated} of {flop_count} flip-flops behind {len(gates)} clock gates")
