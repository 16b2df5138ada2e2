# Line buffer equivalence of the two data macro kinds

import os
import re
import shlex
import subprocess
import sys
import time

SEQUENTIAL = "t:$*dff* t:$*DFF* t:$*latch* t:$*LATCH* t:$sr t:$_SR_* t:$ff t:$_FF_ t:$mem* t:$anyinit"
NARROW = "fakeram_256x128"
WIDE = "fakeram7_256x256"
TAG = "fakeram7_256x32"
SAT_TIMEOUT_S = int(os.environ.get("PROOF_SAT_TIMEOUT", "600"))
YOSYS_TIMEOUT_S = int(os.environ.get("PROOF_TIMEOUT", "1200"))

yosys = shlex.split(os.environ.get("YOSYS", "yosys"))
work = os.environ["PROOF_WORK"]
linebuf = os.environ.get("PROOF_LINEBUF", "rtl/gse_linebuf.sv")
tag_wrapper = os.environ.get("PROOF_TAG", "rtl/gse_sram_tag.sv")
narrow_wrapper = os.environ.get("PROOF_NARROW", "rtl/gse_sram_data.sv")
wide_wrapper = os.environ.get("PROOF_WIDE", "rtl/wide/gse_sram_data.sv")
halves = os.environ.get("PROOF_HALVES", "scripts/wide_macro_halves.sv")
models = os.environ.get("PROOF_MODELS", f"models/{NARROW}.sv models/{TAG}.sv").split()
os.makedirs(work, exist_ok=True)
started = time.monotonic()


def fail(message):
    print(f"FAIL  linebuf proof: {message}")
    sys.exit(1)


def run_yosys(name, lines):
    script = os.path.join(work, f"{name}.ys")
    log_path = os.path.join(work, f"{name}.log")
    with open(script, "w") as out:
        out.write("\n".join(lines) + "\n")
    if os.path.exists(log_path):
        os.remove(log_path)
    command = yosys + ["-q", "-l", log_path, "-s", script]
    try:
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                timeout=YOSYS_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"{name}: Yosys ran past {YOSYS_TIMEOUT_S} s, see {log_path}")
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "ERROR" in line]
        fail(f"{name}: Yosys exit {result.returncode}: {(errors or ['no message'])[-1].strip()}, see {log_path}")
    with open(log_path) as log:
        return log.read()


def ports(side):
    found = {}
    module = None
    with open(os.path.join(work, side + ".il")) as design:
        for line in design:
            if line.startswith("module "):
                module = line.split()[1]
            match = re.match(r"\s*wire (?:width (\d+) )?(?:upto )?(?:signed )?(input|output) \d+ \\(\S+)$", line)
            if match and module == "\\" + side:
                found[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    if not found:
        fail(f"no ports of module {side} in {side}.il")
    return found


# Refuse missing inputs
sources = [linebuf, tag_wrapper, narrow_wrapper, wide_wrapper, halves] + models
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    fail(f"missing {', '.join(missing)}")

# Elaborate each line buffer with its data wrapper, macros as black boxes
# The 256x256 is read as two 256x128 halves, so both sides hold the same black boxes. Registers become
# input and output pairs named after them, and each macro's pins become ports of the line buffer.
sides = {"narrow": [narrow_wrapper], "wide": [wide_wrapper, halves]}
counts = {}
for side, wrappers in sides.items():
    print(f"linebuf proof: elaborating the {side} line buffer from {', '.join(wrappers)}")
    lines = [f"read_verilog -sv -lib {' '.join(models)}",
             f"read_slang {' '.join(wrappers + [tag_wrapper, linebuf])} --top gse_linebuf",
             "hierarchy -check -top gse_linebuf", "proc", "flatten", "opt_clean",
             f"select -assert-none t:{WIDE}",
             f"tee -o {os.path.join(work, side + '_macros.txt')} select -list t:{NARROW} t:{TAG}",
             "opt_dff -nodffe -nosdff", f"expose -evert-dff {SEQUENTIAL}", "opt_clean",
             f"select -assert-none {SEQUENTIAL}",
             f"expose -evert t:{NARROW} t:{TAG}", f"select -assert-none t:{NARROW} t:{TAG}",
             "delete t:$scopeinfo", "opt_clean -purge", f"rename gse_linebuf {side}",
             f"write_rtlil {os.path.join(work, side + '.il')}"]
    run_yosys(f"elaborate_{side}", lines)
    with open(os.path.join(work, side + "_macros.txt")) as listing:
        cells = [line.strip() for line in listing if "/" in line]
    counts[side] = len(cells)
    print(f"  {len(cells)} macro black boxes")

# Name each data macro's pins by bank and quarter of the line
# Slice s of the wide side holds quarters 2s (low half) and 2s+1 (high half).
narrow_pin = re.compile(r"g_bank\[(\d)\]\.g_quarter\[(\d)\]\.u_data\.u_macro\.(\w+)$")
wide_pin = re.compile(r"g_bank\[(\d)\]\.g_quarter\[(\d)\]\.u_data\.u_macro\.u_(low|high)\.(\w+)$")
renames = {"narrow": {}, "wide": {}}
for name in ports("narrow"):
    match = narrow_pin.match(name)
    if match:
        renames["narrow"][name] = f"data_bank{match.group(1)}_quarter{match.group(2)}_{match.group(3)}"
for name in ports("wide"):
    match = wide_pin.match(name)
    if match:
        quarter = 2 * int(match.group(2)) + (match.group(3) == "high")
        renames["wide"][name] = f"data_bank{match.group(1)}_quarter{quarter}_{match.group(4)}"

# Compare the two interfaces
named = {}
for side in sides:
    named[side] = {renames[side].get(name, name): kind for name, kind in ports(side).items()}
only_narrow = sorted(set(named["narrow"]) - set(named["wide"]))
only_wide = sorted(set(named["wide"]) - set(named["narrow"]))
if only_narrow or only_wide:
    fail(f"the interfaces differ: narrow only {only_narrow[:6]}, wide only {only_wide[:6]}")
differing = [name for name in named["narrow"] if named["narrow"][name] != named["wide"][name]]
if differing:
    fail(f"ports differ in direction or width: {differing[:6]}")
data_pins = len(renames["narrow"])
if data_pins != 2 * 4 * 6 or len(renames["wide"]) != data_pins or counts["narrow"] != counts["wide"]:
    fail(f"{data_pins} narrow and {len(renames['wide'])} wide data macro pins, {counts['narrow']} and "
         f"{counts['wide']} macros, expected 48 pins of 8 data macros on each side")
outputs = sorted(name for name, (direction, _) in named["narrow"].items() if direction == "output")
inputs = sorted(name for name, (direction, _) in named["narrow"].items() if direction == "input")
output_bits = sum(named["narrow"][name][1] for name in outputs)
registers = sorted(name for name in outputs if name.endswith(".d"))
print(f"linebuf proof: {len(inputs)} inputs and {len(outputs)} outputs ({output_bits} bits) on each side, "
      f"{data_pins} data macro pins, registers {', '.join(name[:-2] for name in registers)}")

# Prove every output equal
lines = [f"read_rtlil {os.path.join(work, 'narrow.il')}", f"read_rtlil {os.path.join(work, 'wide.il')}"]
for side in sides:
    lines += [f"cd {side}"] + [f"rename \\{old} \\{new}" for old, new in sorted(renames[side].items())] + ["cd .."]
lines += ["miter -equiv -flatten -make_outcmp narrow wide miter", "hierarchy -top miter",
          "log PROOF BEGIN",
          f"sat -prove trigger 0 -set-def-inputs -enable_undef -timeout {SAT_TIMEOUT_S} -show-outputs miter",
          "log PROOF END"]
proof_started = time.monotonic()
text = run_yosys("prove", lines)
body = text.split("PROOF BEGIN", 1)[-1].split("PROOF END", 1)[0]
seconds = time.monotonic() - proof_started
if "PROOF END" not in text:
    fail(f"the proof run stopped early, see {os.path.join(work, 'prove.log')}")
if "SAT proof finished - no model found: SUCCESS!" in body:
    macro_outputs = sum(1 for name in renames["narrow"].values() if named["narrow"][name][0] == "output")
    print(f"pass  linebuf proof: the wide line buffer equals the narrow one at all {len(outputs)} outputs "
          f"({output_bits} bits), {macro_outputs} of them data macro input pins ({seconds:.1f} s proof, "
          f"{time.monotonic() - started:.1f} s in all)")
    sys.exit(0)
if "SAT proof finished - model found: FAIL!" in body:
    differences = re.findall(r"^\s*\\cmp_(\S+)\s+0\s+0\s+0$", body, flags=re.M)
    shown = ", ".join(differences[:8]) + (", ..." if len(differences) > 8 else "")
    fail(f"the line buffers differ at {len(differences)} outputs in one case ({shown}), "
         f"see {os.path.join(work, 'prove.log')}")
fail(f"undecided after {seconds:.1f} s (time-out {SAT_TIMEOUT_S} s), see {os.path.join(work, 'prove.log')}")
