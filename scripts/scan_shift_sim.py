# Scan shift simulation of the stitched netlist

import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

PERIOD_NS = 10.0
DRIVE_NS = 2.5
PATTERN_BITS = 512
TIMEOUT_S = int(os.environ.get("SCAN_TIMEOUT", "1800"))

netlist_path = os.environ["SCAN_NETLIST"]
work = os.environ["SCAN_WORK"]
chain_count = int(os.environ["SCAN_CHAINS"])
kit_models = os.environ["KIT_MODELS"]
macro_models = os.environ["MACRO_MODELS"].split()
testbench = os.environ["SCAN_TESTBENCH"]
simulator = shlex.split(os.environ["SIM_GATES"])
os.makedirs(work, exist_ok=True)
print(f"scan shift: netlist {netlist_path}")
if not os.path.isfile(netlist_path):
    raise SystemExit(f"scan shift: {netlist_path} does not exist")

# Parse the netlist
# Each statement ends in a semicolon. Escaped names end in a space and may hold brackets.
with open(netlist_path) as netlist:
    text = re.sub(r"//[^\n]*", "", netlist.read())
if len(re.findall(r"\bmodule\s", text)) != 1:
    raise SystemExit("scan shift: the netlist must hold one flat module")
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
instances = {}
loads = defaultdict(list)
assigns = []
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
for statement in text.split(";")[1:]:
    statement = statement.strip()
    words = statement.split(None, 1)
    if not words or words[0] in ("input", "output", "inout", "wire", "endmodule"):
        continue
    if words[0] == "assign":
        match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
        if match is None:
            raise SystemExit(f"scan shift: cannot parse '{statement[:80]}'")
        assigns.append((match.group(2), match.group(1)))
        continue
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
    if match is None:
        raise SystemExit(f"scan shift: cannot parse '{statement[:80]}'")
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if net.startswith("{") or "'" in net:
            continue
        if pin not in OUTPUT_PINS:
            loads[net].append((name, pin))
for source, target in assigns:
    loads[source].append(("assign", target))
print(f"  {len(instances)} instances, {len(assigns)} assigns")


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master) is not None


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def is_reset_flop(name):
    return name in instances and instances[name][0].startswith("DFFASRHQN")


def walk(net):
    # Find the nets behind a net through buffers, inverters and assigns, with the inversions on the way.
    reached = {}
    stack = [(net, 0)]
    while stack:
        current, inversions = stack.pop()
        if current in reached:
            continue
        reached[current] = inversions
        for name, pin in loads.get(current, []):
            if name == "assign":
                stack.append((pin, inversions))
                continue
            master, pins = instances[name]
            if pin == "A" and (is_buffer(master) or is_inverter(master)) and "Y" in pins:
                stack.append((pins["Y"], inversions + is_inverter(master)))
    return reached


def scan_element(name, pin):
    # A scan flop takes SI itself. A reset flop takes the B1 input of the AO22 in front of its D, which
    # repair may have moved behind buffers or inverters.
    if name == "assign":
        return None
    master, pins = instances[name]
    if master.startswith("SDF") and pin == "SI":
        return name, 0
    if master.startswith("AO22") and pin == "B1" and "Y" in pins:
        flops = [(flop, inversions) for net, inversions in walk(pins["Y"]).items()
                 for flop, flop_pin in loads.get(net, []) if flop_pin == "D" and is_reset_flop(flop)]
        if len(flops) == 1:
            return flops[0]
    return None


def next_step(net, chain_end):
    # Find the next scan input, or the chain's port, behind a net.
    found = []
    for current, inversions in walk(net).items():
        if current == chain_end:
            found.append((None, inversions))
        for name, pin in loads.get(current, []):
            element = scan_element(name, pin)
            if element is not None:
                found.append((element[0], inversions + element[1]))
    return found


# Trace each chain from scan_in to scan_out
chains = []
on_chains = set()
for index in range(chain_count):
    net, chain_end = f"scan_in[{index}]", f"scan_out[{index}]"
    elements, inversions = [], 0
    while True:
        found = next_step(net, chain_end)
        if len(found) != 1:
            places = [element or chain_end for element, _ in found] or ["nothing"]
            raise SystemExit(f"scan shift: chain {index} after {len(elements)} elements reaches {', '.join(places[:4])}")
        element, steps = found[0]
        inversions += steps
        if element is None:
            break
        if element in on_chains:
            raise SystemExit(f"scan shift: {element} is on a chain twice")
        on_chains.add(element)
        elements.append(element)
        inversions += 1
        net = instances[element][1]["QN"]
    chains.append({"elements": elements, "inverted": inversions % 2 == 1,
                   "falling": [instances[name][0].startswith(("SDFL", "DFFL")) for name in elements]})

# Count the scan flops that no chain reaches
# A reset flop counts as a scan flop when an AO22 B1 input reaches its D.
muxed = {element[0] for name, (master, pins) in instances.items() if master.startswith("AO22")
         for element in [scan_element(name, "B1")] if element is not None}
scan_flops = [name for name, (master, _) in instances.items() if master.startswith("SDF")] + sorted(muxed)
off_chains = [name for name in scan_flops if name not in on_chains]
print(f"  {len(on_chains)} scan flops on {chain_count} chains, {len(off_chains)} scan flops off them")


# Work out when a bit comes out
# A bit enters 2.5 ns after a rising edge. Each flop takes it at its next own edge, so a falling-edge flop
# ahead of a rising one passes it half a cycle early.
def latency(falling):
    time = DRIVE_NS
    for edge_falling in falling:
        offset = PERIOD_NS / 2 if edge_falling else 0.0
        time = offset + PERIOD_NS * (int((time - offset) // PERIOD_NS) + 1)
    return int(time // PERIOD_NS)


for chain in chains:
    chain["latency"] = latency(chain["falling"])

# Write the cell models the netlist needs
# The kit has models of the regular threshold cells only, and the other thresholds have the same functions.
used = {master for master, _ in instances.values()}
macros = {os.path.splitext(os.path.basename(path))[0] for path in macro_models}
sources = {}
primitives = {}
for path in sorted(os.listdir(kit_models)):
    if not re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", path):
        continue
    with open(os.path.join(kit_models, path)) as model:
        content = model.read()
    for block in re.findall(r"^module\s.*?^endmodule", content, re.S | re.M):
        sources[re.match(r"module\s+(\w+)", block).group(1)] = block
    for block in re.findall(r"^primitive\s.*?^endprimitive", content, re.S | re.M):
        primitives[re.match(r"primitive\s+(\w+)", block).group(1)] = block
cells = []
for master in sorted(used - macros):
    base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
    if base not in sources:
        raise SystemExit(f"scan shift: no kit model for {master}")
    cells.append(sources[base].replace(base, master, 1))
library = os.path.join(work, "cells.v")
with open(library, "w") as out:
    out.write("`timescale 1ns/10ps\n`celldefine\n")
    out.write("\n".join(primitives.values()) + "\n" + "\n".join(cells) + "\n`endcelldefine\n")
print(f"  {len(cells)} cell models written to {library}")

# Make the pattern
# Each chain gets its own seeded random stream, so every flop holds 512 known bits in turn.
generator = random.Random(1)
bits = [[generator.randint(0, 1) for _ in range(PATTERN_BITS)] for _ in range(chain_count)]
cycles = PATTERN_BITS + max(chain["latency"] for chain in chains) + 2
pattern = os.path.join(work, "pattern.hex")
with open(pattern, "w") as out:
    for cycle in range(cycles):
        word = sum(bits[index][cycle] << index for index in range(chain_count) if cycle < PATTERN_BITS)
        out.write(f"{word:04x}\n")

# Run the simulator
file_list = os.path.join(work, "files.f")
with open(file_list, "w") as out:
    out.write("\n".join([library] + macro_models + [netlist_path, testbench]) + "\n")
command = simulator + [file_list, "--top", "scan_shift_tb", f"+pattern={pattern}", f"+cycles={cycles}"]
log_path = os.path.join(work, "sim.log")
print(f"  simulating {cycles} shift cycles, log {log_path}")
try:
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
except subprocess.TimeoutExpired:
    raise SystemExit(f"scan shift: the simulator ran past {TIMEOUT_S} s")
with open(log_path) as log:
    lines = log.read().splitlines()
if result.returncode != 0 or "SHIFT DONE" not in lines:
    print("\n".join(lines[-20:]))
    raise SystemExit(f"scan shift: the simulator failed (exit {result.returncode})")

# Compare each chain's output with its input
samples = {}
for line in lines:
    match = re.match(r"SO (\d+) ([01xzXZ]{16})$", line)
    if match:
        samples[int(match.group(1))] = match.group(2)[::-1]
if len(samples) != cycles:
    raise SystemExit(f"scan shift: read {len(samples)} samples of {cycles}")
failed = bool(off_chains)
for index, chain in enumerate(chains):
    wrong, unknown = 0, 0
    for cycle in range(PATTERN_BITS):
        seen = samples[cycle + chain["latency"]][index]
        expected = str(bits[index][cycle] ^ chain["inverted"])
        unknown += seen not in "01"
        wrong += seen in "01" and seen != expected
    good = wrong == 0 and unknown == 0
    failed |= not good
    print(f"{'pass' if good else 'FAIL'}  chain {index:2d}: {len(chain['elements'])} flops, "
          f"{sum(chain['falling'])} falling-edge, {'inverting' if chain['inverted'] else 'not inverting'}, "
          f"out after {chain['latency']} cycles, {PATTERN_BITS - wrong - unknown} of {PATTERN_BITS} bits right, "
          f"{wrong} wrong, {unknown} unknown")
if off_chains:
    print(f"FAIL  scan flops off the chains: {len(off_chains)}, such as {', '.join(off_chains[:4])}")
print(f"scan shift: {'failed' if failed else 'all chains pass'}")
sys.exit(1 if failed else 0)
