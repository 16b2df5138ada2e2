# Macro enables in scan mode

import os
import re
import shlex
import subprocess
import sys
import time

# List the macros and the pins that scan_mode must hold low
# The data macros' kind and count per bank come from the build. The register files have no chip enable,
# so their read enable is checked beside the write enable.
try:
    data_kind = os.environ["DATA_KIND"]
    data_count = 2 * int(os.environ["DATA_PER_BANK"])
except (KeyError, ValueError) as error:
    print(f"FAIL  scan macro enables: no data macro kind and count per bank from the build ({error})")
    sys.exit(1)
MACROS = {
    data_kind: (data_count, ("ce_in", "we_in")),
    "fakeram7_256x32": (2, ("ce_in", "we_in")),
    "fakeregfile_32x46": (8, ("wen_in", "ren_in")),
    "fakeregfile_128x64": (1, ("wen_in", "ren_in")),
}
SEQUENTIAL = "t:$*dff* t:$*DFF* t:$*latch* t:$*LATCH* t:$sr t:$_SR_* t:$ff t:$_FF_ t:$mem* t:$anyinit"
SAT_TIMEOUT_S = int(os.environ.get("ENABLES_SAT_TIMEOUT", "120"))
YOSYS_TIMEOUT_S = int(os.environ.get("ENABLES_TIMEOUT", "600"))

yosys = shlex.split(os.environ.get("YOSYS", "yosys"))
top = os.environ.get("TOP", "pianola_gse")
work = os.environ["ENABLES_WORK"]
liberty = os.environ.get("KIT_LIBERTY", "").split()
models = os.environ.get("MACRO_MODELS", "").split()
rtl = os.environ.get("ENABLES_RTL", "").split()
netlists = [entry.split("=", 1) for entry in os.environ.get("ENABLES_NETLISTS", "").split()]
os.makedirs(work, exist_ok=True)


def run_yosys(script_path, log_path):
    command = yosys + ["-q", "-l", log_path, "-s", script_path]
    try:
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                timeout=YOSYS_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return f"Yosys ran past {YOSYS_TIMEOUT_S} s, see {log_path}"
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "ERROR" in line]
        return f"Yosys exit {result.returncode}: {(errors or ['no message'])[-1].strip()}, see {log_path}"
    return None


def model_modules(paths):
    names = {}
    for path in paths:
        with open(path) as model:
            match = re.search(r"^\s*module\s+(\w+)", model.read(), flags=re.M)
        if match:
            names[match.group(1)] = path
    return names


def check_input(label, read_commands, sources):
    def fail(message):
        print(f"FAIL  scan macro enables  {label}: {message}")
        return False

    started = time.monotonic()
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    shown = sources[0] if len(sources) == 1 else f"{len(sources)} files"
    print(f"scan macro enables: {label}, {shown}, work {folder}")

    # Refuse missing inputs
    missing = [path for path in sources + liberty + models if not os.path.isfile(path)]
    if missing:
        return fail(f"missing {', '.join(missing)}")
    if not liberty:
        return fail("no kit Liberty files given")
    modules = model_modules(models)
    macro_models = [modules[name] for name in MACROS if name in modules]
    cell_models = [path for name, path in modules.items() if name not in MACROS]
    if len(macro_models) != len(MACROS):
        return fail(f"models found for {len(macro_models)} of {len(MACROS)} macro types")

    # Elaborate, flatten and cut
    # Registers, latches, memories and macros become free cut points. Only the cones of the enable pins
    # are kept, so each proof stays small.
    macro_list = os.path.join(folder, "macros.txt")
    cut_design = os.path.join(folder, "cut.il")
    macro_cells = " ".join("t:" + name for name in MACROS)
    enable_pins = sorted({pin for _, enables in MACROS.values() for pin in enables})
    enable_ports = " ".join(f"o:*.{pin} %d" for pin in enable_pins)
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    lines += [f"read_verilog -sv {path}" for path in cell_models]
    lines += [f"read_verilog -sv -lib {' '.join(macro_models)}"]
    lines += read_commands
    lines += [f"hierarchy -check -top {top}", "proc", "flatten", f"hierarchy -top {top}",
              f"select -write {macro_list} {macro_cells}",
              "log CUT BEGIN", f"cutpoint -noscopeinfo {SEQUENTIAL}", "log CUT END",
              f"select -assert-none {SEQUENTIAL}",
              f"expose -evert {macro_cells}", f"select -assert-none {macro_cells}",
              "delete t:$scopeinfo", f"delete -port o:* {enable_ports}", "opt_clean",
              f"write_rtlil {cut_design}"]
    script = os.path.join(folder, "elaborate.ys")
    with open(script, "w") as out:
        out.write("\n".join(lines) + "\n")
    for path in (macro_list, cut_design):
        if os.path.exists(path):
            os.remove(path)
    log_path = os.path.join(folder, "elaborate.log")
    error = run_yosys(script, log_path)
    if error:
        return fail(f"elaboration failed, {error}")
    with open(log_path) as log:
        text = log.read()
    cut = text.split("CUT BEGIN", 1)[-1].split("CUT END", 1)[0].count("making all cell outputs cutpoints")
    with open(macro_list) as listing:
        instances = sorted(line.strip().split("/", 1)[1] for line in listing if "/" in line)
    print(f"  elaborated in {time.monotonic() - started:.1f} s, cut at {cut} storage cells and {len(instances)} macros")

    # Find the macro types and the pins under proof
    types = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"Removing cell: \S+?/(.+) \((\w+)\)$", line.strip())
            if match and match.group(2) in MACROS:
                types[match.group(1)] = match.group(2)
    pins = []
    for name in instances:
        if name not in types:
            return fail(f"cannot find the type of macro {name}")
        pins += [(name, types[name], pin) for pin in MACROS[types[name]][1]]
    counts = {kind: sum(1 for name in instances if types[name] == kind) for kind in MACROS}
    print("  " + ", ".join(f"{counts[kind]} {kind}" for kind in MACROS))
    short = [kind for kind in MACROS if counts[kind] < MACROS[kind][0]]
    if short:
        return fail(", ".join(f"{counts[kind]} {kind} found, {MACROS[kind][0]} expected" for kind in short))
    expected_pins = sum(count * len(enables) for count, enables in MACROS.values())
    if len(pins) < expected_pins:
        return fail(f"{len(pins)} pins found, {expected_pins} expected")

    # Prove each pin low with scan_mode at 1
    # Undefined values are modelled, so a floating pin or an x constant in a cone fails. Inputs and cut
    # points carry defined values, as scan shifts only 0s and 1s through the registers.
    lines = [f"read_rtlil {cut_design}", f"cd {top}"]
    lines += [f"rename {name}.{pin} scan_pin_{index}" for index, (name, kind, pin) in enumerate(pins)]
    lines += ["cd .."]
    for index in range(len(pins)):
        lines += [f"log PIN {index}",
                  f"sat -set scan_mode 1 -prove scan_pin_{index} 0 -enable_undef -set-def-inputs -set-def-formal "
                  f"-timeout {SAT_TIMEOUT_S} w:scan_pin_{index} %ci*"]
    lines += ["log PROOFS DONE"]
    script = os.path.join(folder, "prove.ys")
    with open(script, "w") as out:
        out.write("\n".join(lines) + "\n")
    log_path = os.path.join(folder, "prove.log")
    proof_started = time.monotonic()
    error = run_yosys(script, log_path)
    if error:
        return fail(f"proof run failed, {error}")
    with open(log_path) as log:
        text = log.read()
    print(f"  {len(pins)} proofs in {time.monotonic() - proof_started:.1f} s")
    if "PROOFS DONE" not in text:
        return fail(f"the proof run stopped early, see {log_path}")

    # Read each verdict
    sections = re.split(r"^PIN (\d+)$", text, flags=re.M)
    verdicts = {}
    for number, body in zip(sections[1::2], sections[2::2]):
        cells = re.search(r"Imported (\d+) cells to SAT database", body)
        set_scan = re.search(r"Import set-constraint: \\scan_mode = 1'1", body)
        if not set_scan:
            verdict = "scan_mode not set"
        elif "SAT proof finished - no model found: SUCCESS!" in body:
            verdict = "held"
        elif "SAT proof finished - model found: FAIL!" in body:
            verdict = "not held"
        else:
            verdict = "undecided"
        verdicts[int(number)] = (verdict, int(cells.group(1)) if cells else 0)
    for index, (name, kind, pin) in enumerate(pins):
        verdict, cone = verdicts.get(index, ("undecided", 0))
        print(f"  {name:50s} {pin:7s} {verdict} at 0, cone of {cone} cells")

    # Report each pin group
    passed = True
    for kind in MACROS:
        for pin in MACROS[kind][1]:
            group = [(index, name) for index, (name, pin_kind, pin_name) in enumerate(pins)
                     if pin_kind == kind and pin_name == pin]
            bad = [name for index, name in group if verdicts.get(index, ("undecided",))[0] != "held"]
            if bad:
                passed = fail(f"{kind} {pin}, {len(bad)} of {len(group)} pins not proven 0 with scan_mode=1: "
                              + ", ".join(f"{name}.{pin}" for name in bad) + f", see {log_path}")
            else:
                print(f"pass  scan macro enables  {label}: {kind} {pin}, {len(group)} pin{'s' * (len(group) != 1)} held at 0")
    if passed:
        print(f"pass  scan macro enables  {label}: {len(pins)} pins held at 0 with scan_mode=1 "
              f"({time.monotonic() - started:.0f} s)")
    return passed


# Run every input
inputs = []
if rtl:
    inputs.append(("rtl", [f"read_slang {' '.join(rtl)} --top {top}"], rtl))
for label, path in netlists:
    inputs.append((label, [f"read_verilog {path}"], [path]))
if not inputs:
    print("FAIL  scan macro enables: no RTL and no netlist given")
    sys.exit(1)
results = [check_input(*entry) for entry in inputs]
print(f"scan macro enables: {sum(results)} of {len(results)} inputs pass")
sys.exit(0 if all(results) else 1)
