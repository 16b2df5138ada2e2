# Cell classes by stage

import fnmatch
import os
import re

import odb

stages = os.environ["CLASS_STAGES"].split()
flow_dir = os.environ["FLOW_DIR"]
report_path = os.environ["FLOW_REPORT"]
fill_patterns = os.environ["FILL_CELLS"].split()
tap_cell = os.environ["TAP_CELL"]

# Name patterns of the cells that the flow's stages add
# Order matters: the first pattern that matches names the class.
NAMED = [
    ("clock tree", r"^(clkbuf_|clkload|clknet_)|_(clk|rclk|wclk)_buffer\d*$|\.(capture|lane)_clock_buffer$|_pin_buffer$"),
    ("clock tree", "^" + re.escape(os.environ["DDR_LEAF_BUFFER_NAME"]) + "$"),
    ("port buffers", r"^(input|output)\d+$|_port_buffer$"),
    ("delay cells", r"\.delay_.*_buffer$|^scan_delay_"),
    ("scan", r"^scan_(mux_\d+|en_inverter|out_buffer_\d+)$|^scan_en(_n)?_tree_|_scan_buffer$"),
    ("hold repair", r"^hold\d+$"),
    ("slew and capacitance repair", r"^(load_slew|max_cap|max_length|wire)\d+$"),
]
ADDED_BY_REPAIR = r"^(rebuffer|remap|split|clone|gain|buffer|sizeup)\d+$"
CLASSES = ["synthesis cells", "taps", "tie cells", "port buffers", "scan", "placement repair",
           "slew and capacitance repair", "timing repair", "clock tree", "delay cells", "hold repair", "spare cells",
           "other"]

# Read the synthesized netlist's instance names and cells
# A cell line reads "CELL NAME (", with escaped names ending in a space.
synth_master = {}
with open(os.environ["NETLIST"]) as netlist:
    for line in netlist:
        found = re.match(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
            name = found.group(2)
            synth_master[name[1:] if name.startswith("\\") else name] = found.group(1)
print(f"cell classes: {len(synth_master)} instances in {os.environ['NETLIST']}")


def unescape(name):
    return name.replace("\\", "")


def classify(inst, first_stage):
    master = inst.getMaster()
    name = unescape(inst.getName())
    if master.isBlock():
        return "macros"
    if any(fnmatch.fnmatchcase(master.getName(), pattern) for pattern in fill_patterns):
        return "fill"
    if master.getName() == tap_cell:
        return "taps"
    if name.startswith("spare_"):
        return "spare cells"
    if master.getName().startswith(("TIEHI", "TIELO")):
        return "tie cells"
    for label, pattern in NAMED:
        if re.search(pattern, name):
            return label
    if name in synth_master:
        return "synthesis cells"
    if re.match(ADDED_BY_REPAIR, name):
        return "placement repair" if first_stage == "9_place" else "timing repair"
    return "other"


# Classify every instance of each stage
# A repair cell belongs to the stage after the last one that lacked its name, since a later session can
# reuse a name that an earlier stage removed.
table = {}
first_seen = {}
others = {}
synth_growth = {}
for stage in stages:
    path = os.path.join(flow_dir, stage + ".def")
    database = odb.dbDatabase.create()
    for lef in os.environ["LEF_FILES"].split():
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), path)
    if chip is None:
        raise SystemExit(f"cell classes: cannot read {path}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
    seen = {}
    counts = {}
    growth = {"flops": 0.0, "logic": 0.0, "removed": 0, "removed_area": 0.0}
    present = set()
    for inst in block.getInsts():
        name = unescape(inst.getName())
        seen[name] = first_seen.get(name, stage)
        label = classify(inst, seen[name])
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        count, total = counts.get(label, (0, 0.0))
        counts[label] = (count + 1, total + area)
        if label == "other":
            others.setdefault(stage, []).append(f"{name} {master.getName()}")
        if label == "synthesis cells":
            present.add(name)
            original = masters[synth_master[name]]
            delta = area - original.getWidth() * original.getHeight() / dbu / dbu
            growth["flops" if re.match(r"(S?DFF|SDF|ASYNC_DFF)", original.getName()) else "logic"] += delta
    for name, cell in synth_master.items():
        if name not in present and cell in masters and not masters[cell].isBlock():
            growth["removed"] += 1
            growth["removed_area"] += masters[cell].getWidth() * masters[cell].getHeight() / dbu / dbu
    first_seen = seen
    table[stage] = counts
    synth_growth[stage] = growth
    print(f"cell classes: {stage}, {sum(count for count, _ in counts.values())} instances")
    database.destroy(database)

# Write counts and areas by class and stage
# Routed cells are all cells but taps, fill and macros, as the utilization counts them.
with open(report_path, "w") as report:
    for title, index, form in (("instances", 0, "{:>9d}"), ("area (um2)", 1, "{:>9.1f}")):
        report.write(f"{title}\n{'class':30s}" + "".join(f"{stage:>16s}"[-16:] for stage in stages) + "\n")
        for label in CLASSES + ["macros", "fill"]:
            report.write(f"{label:30s}" + "".join(f"{form.format(table[stage].get(label, (0, 0.0))[index]):>16s}"
                                                   for stage in stages) + "\n")
        routed = [sum(value[index] for label, value in table[stage].items() if label not in ("taps", "fill", "macros"))
                  for stage in stages]
        report.write(f"{'routed cells (no taps or fill)':30s}" + "".join(f"{form.format(value):>16s}" for value in routed) + "\n\n")
    report.write("synthesis cells against their synthesized cells\n")
    for stage in stages:
        growth = synth_growth[stage]
        report.write(f"{stage:16s} flops {growth['flops']:+8.1f} um2, logic {growth['logic']:+8.1f} um2, "
                     f"{growth['removed']} removed ({growth['removed_area']:.1f} um2)\n")
    for stage, names in others.items():
        report.write(f"\nunclassified in {stage}: {len(names)}\n")
        for line in names[:20]:
            report.write(f"  {line}\n")
print(open(report_path).read())
if others:
    raise SystemExit("cell classes: some instances match no class")
