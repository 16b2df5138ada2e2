#!/usr/bin/env python3
"""Sequential equivalence of a unit's RTL with its release 1.3 form, from reset, with open tools"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

REFERENCE_COMMIT = "6ffb781"
KIT_CELLS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]

# Units under proof
# top: the module whose ports are compared; files: the RTL beside the package; cut: modules removed at
# their pins (their inputs compared, their outputs shared); valid: outputs compared only while another
# output of the 1.3 form is high; entry_valid: per-entry fields and their width, compared only for an
# entry that is not free; assume: constraints on the inputs, in the proof top's names.
# With --invariants: invariants: the file of assertions added to the proof top; observe: registers of either
# form shown to it as gold_NAME and gate_NAME; depth and engine: of the proof; gate_ports: ports of the new
# form alone; apart: inputs that reach the new form as NAME_new; single: the new form alone, no comparison.
UNITS = {
    "egress": {
        "top": "gse_egress",
        "files": ["gse_clock_gate.sv", "gse_egress.sv"],
        "valid": {"tup_tdata": "tup_tvalid"},
    },
    "coalescer": {
        "top": "gse_coalescer",
        "files": ["gse_clock_gate.sv", "gse_coalescer.sv"],
        "valid": {"failing_entry": "failing", "fail_entry": "fail_valid", "req_entry": "req_valid",
                  "req_gen": "req_valid", "req_line": "req_valid"},
        "assume": ["!fill_done || (fill_entry < 44 && ((gold_entry_pend >> fill_entry) & 44'd1) != 0)",
                   "!retire || (retire_entry < 44 && (((gold_entry_filled | gold_entry_failed) >> retire_entry) & 44'd1) != 0)",
                   "!alloc || gold_spare_valid",
                   "(join_target & ~(gold_entry_wait | gold_entry_pend)) == 0",
                   "$onehot0(join_target)",
                   "!(alloc && |join_target)",
                   "!fail_taken || gold_fail_valid"],
        "entry_valid": {"entry_line": 32, "entry_bank": 1, "entry_head": 7, "entry_count": 8},
        "invariants": "scripts/proof_invariants/coalescer.sv",
        "depth": 10,
        "observe": ["candidate_valid", "candidate_onehot", "candidate", "candidate_above", "candidate_index",
                    "prescale", "g_state[].entry_state", "g_state[].entry_retries", "g_state[].entry_age",
                    "g_state[].entry_due", "g_state[].entry_blocked"],
    },
    "lookup": {
        "top": "gse_lookup",
        "files": ["gse_clock_gate.sv", "gse_lookup.sv"],
        "valid": {"alloc_line": "alloc", "alloc_bank": "alloc", "waiter_word": "waiter_take",
                  "read_bank": "read_valid", "read_set": "read_valid", "read_rowtag": "read_valid",
                  "read_batch": "read_valid"},
        "invariants": "scripts/proof_invariants/lookup.sv",
        "depth": 12,
        "observe": ["decide_valid", "decide_first", "decide_line", "decide_rowtag", "decide_batch", "decide_bank",
                    "decide_match", "tag_hold", "hold_hit", "recent_onehot", "recent_same"],
    },
    "ingress": {
        "top": "gse_ingress",
        "files": ["gse_clock_gate.sv", "gse_ingress.sv"],
        "valid": {"head_line": "head_valid", "head_rowtag": "head_valid", "head_batch": "head_valid",
                  "head_bank": "head_valid"},
        "invariants": "scripts/proof_invariants/ingress.sv",
        "depth": 12,
        "observe": ["write_pointer", "read_pointer", "stored", "g_store[].item", "batch", "batch_numbered",
                    "hold_result", "take_result", "took", "previous_batch", "previous_fresh"],
    },
    "frame_fill": {
        "top": "gse_frame_fill_proof",
        "files": ["gse_clock_gate.sv", "gse_rx_frame.sv", "gse_fill.sv"],
        "shared": ["scripts/proof_frame_fill.sv"],
        "candidate_defines": ["HOF_PREDECODE"],
    },
    "fill": {
        "top": "gse_fill",
        "files": ["gse_clock_gate.sv", "gse_fill.sv"],
        "gate_ports": ["hof_row", "hof_column"],
        "valid": {"fill_bank": "fill_request", "fill_set": "fill_request", "fill_tag": "fill_request",
                  "fill_data": "fill_request", "fill_entry": "fill_done"},
        "apart": ["hof_data"],
        "invariants": "scripts/proof_invariants/fill.sv",
        "depth": 12,
        "observe": ["lane_select", "lane_check", "lane_bank_hold", "write_valid", "write_lane", "last_lane",
                    "stale_late", "write_entry", "write_select", "write_bank"],
    },
    "frame_pair": {
        "top": "gse_rx_frame",
        "files": ["gse_clock_gate.sv", "gse_rx_frame.sv"],
        "gate_ports": ["hof_row", "hof_column"],
        "valid": {"hof_entry": "hof_valid", "hof_gen": "hof_valid", "hof_data": "hof_valid"},
        "assume": ["beat_valid == 3'b000 || beat_valid == 3'b011 || beat_valid == 3'b111"],
        "invariants": "scripts/proof_invariants/frame_pair.sv",
        "engine": "pdr",
        "observe": ["g_line[].word_value", "in_frame", "position", "third", "frame_bad", "frame_entry", "frame_gen",
                    "hold_first", "hold_second", "group_valid", "group_first", "group_last", "group_a", "group_b",
                    "group_c", "crc", "check_loaded", "deferred", "check_bad", "truncated_seen", "saved_first",
                    "saved_entry", "saved_gen", "verdict_pending", "verdict_loaded", "verdict_bad",
                    "truncated_late", "drops_pending"],
    },
    "frame_handoff": {
        "top": "gse_rx_frame",
        "files": ["gse_clock_gate.sv", "gse_rx_frame.sv"],
        "single": True,
        "invariants": "scripts/proof_invariants/frame_handoff.sv",
        "depth": 12,
        "observe": [],
    },
    "release": {
        "top": "gse_release",
        "files": ["gse_clock_gate.sv", "gse_release.sv"],
        "valid": {"line_bank": "line_request", "line_set": "line_request",
                  "waiter_address": "waiter_read", "slot_given": "slot_give",
                  "retire_entry": "retire", "retire_index": "retire",
                  "push_line": "push_valid", "push_rowtag": "push_valid", "push_batch": "push_valid",
                  "push_error": "push_valid"},
        "assume": ["!fill_done || fill_entry < 44", "!fail_valid || fail_entry < 44"],
        "invariants": "scripts/proof_invariants/release.sv",
        "depth": 12,
        "observe": ["queue_read", "read_select", "queue_write", "queue_count", "store_push", "queue[]",
                    "head_valid", "head_entry", "next_valid", "next_entry", "next_head", "next_count",
                    "next_index", "next_bank", "next_failed", "start", "walk_count", "walk_first",
                    "walk_head", "walk_next", "walk_error", "read_error", "line_load", "line_zero",
                    "line_load_bank", "line_register", "slot_given", "push_valid", "waiter_read", "ev_fail"],
    },
}


def log(message):
    print("rtl_proof: " + message, flush=True)


def run(command, log_file, cwd=None, timeout=None):
    with open(log_file, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def design_files(repo):
    """Return the RTL file list of the design, package first."""
    import json
    with open(os.path.join(repo, "design.json")) as stream:
        return [os.path.basename(path) for path in json.load(stream)["files"]]


def extract_reference(repo, folder):
    """Write every RTL file of the reference commit into folder."""
    os.makedirs(folder, exist_ok=True)
    names = subprocess.run(["git", "-C", repo, "ls-tree", "--name-only", REFERENCE_COMMIT, "rtl/"],
                           capture_output=True, text=True, check=True).stdout.split()
    for name in names:
        text = subprocess.run(["git", "-C", repo, "show", "{}:{}".format(REFERENCE_COMMIT, name)],
                              capture_output=True, text=True, check=True).stdout
        with open(os.path.join(folder, os.path.basename(name)), "w") as stream:
            stream.write(text)


# RTLIL reading and rewriting

def parse_modules(text):
    """Split RTLIL text into modules: name -> list of lines."""
    modules = {}
    order = []
    current = None
    pending = []
    for line in text.splitlines():
        if line.startswith("module "):
            current = line.split()[1]
            modules[current] = pending + [line]
            pending = []
            order.append(current)
        elif current is None:
            if line.startswith("attribute"):
                pending.append(line)
        else:
            modules[current].append(line)
            if line == "end":
                current = None
    return modules, order


def module_ports(lines):
    """Return name -> (direction, width) of a module's ports."""
    found = {}
    for line in lines:
        words = line.split()
        if len(words) < 4 or words[0] != "wire" or line.startswith("    "):
            continue
        for direction in ("input", "output", "inout"):
            if direction in words:
                width = int(words[words.index("width") + 1]) if "width" in words else 1
                found[words[-1]] = (direction, width)
    return found


def split_cells(lines):
    """Return the module header lines, the cells (type, name, body lines) and the other body lines."""
    index = 0
    while not lines[index].startswith("module "):
        index += 1
    header = lines[:index + 1]
    cells = []
    rest = []
    pending = []
    index += 1
    while index < len(lines) - 1:
        line = lines[index]
        if line.startswith("  attribute "):
            pending.append(line)
        elif line.startswith("  cell "):
            _, kind, name = line.split()
            body = []
            index += 1
            while lines[index] != "  end":
                body.append(lines[index])
                index += 1
            cells.append([kind, name, body, pending])
            pending = []
        else:
            rest += pending + [line]
            pending = []
        index += 1
    return header, cells, rest


def connection(body, port):
    for line in body:
        if line.startswith("    connect {} ".format(port)):
            return line[len("    connect {} ".format(port)):]
    return None


def set_connection(body, port, signal):
    for index, line in enumerate(body):
        if line.startswith("    connect {} ".format(port)):
            body[index] = "    connect {} {}".format(port, signal)
            return
    body.append("    connect {} {}".format(port, signal))


def parameter(body, name):
    for line in body:
        if line.startswith("    parameter {} ".format(name)):
            return line.split()[-1]
    return None


def rewrite(text, top, new_name, clock, cut):
    """Read clock gates as enables and cut modules at their pins; return the new top as RTLIL."""
    modules, _ = parse_modules(text)
    if "\\" + top not in modules:
        sys.exit("rtl_proof: no module {} in the elaborated design".format(top))
    box_ports = {name: module_ports(lines) for name, lines in modules.items()}
    header, cells, rest = split_cells(modules["\\" + top])
    added_wires = []
    added_cells = []
    added_connections = []
    counter = [0]

    def new_wire(width=1):
        counter[0] += 1
        name = "$proof${}".format(counter[0])
        added_wires.append("  wire width {} {}".format(width, name))
        return name

    def gate_cell(kind, inputs, output):
        counter[0] += 1
        lines = ["    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1"]
        if len(inputs) == 2:
            lines += ["    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1"]
        lines += ["    parameter \\Y_WIDTH 1", "    connect \\A " + inputs[0]]
        if len(inputs) == 2:
            lines.append("    connect \\B " + inputs[1])
        lines.append("    connect \\Y " + output)
        added_cells.append([kind, "$proof$cell${}".format(counter[0]), lines, []])

    # Collect the clock gates
    gates = {}
    kept = []
    for cell in cells:
        kind, name, body, _ = cell
        if kind.lstrip("\\").split("$")[0] == "gse_clock_gate":
            enable = new_wire()
            gate_cell("$or", [connection(body, "\\enable"), connection(body, "\\test_enable")], enable)
            gates[connection(body, "\\gated_clk")] = (connection(body, "\\clk"), enable)
        else:
            kept.append(cell)
    cells = kept

    # Resolve gates behind gates
    def resolve(signal):
        enables = []
        while signal in gates:
            signal, enable = gates[signal]
            enables.append(enable)
        return signal, enables

    # Move every register to the root clock, with the gate enables as its enable
    registers = {"$dff": "$dffe", "$aldff": "$aldffe", "$adff": "$adffe", "$dffe": "$dffe",
                 "$aldffe": "$aldffe", "$adffe": "$adffe"}
    gated = 0
    for cell in cells:
        kind, name, body, _ = cell
        if kind in ("$dlatch", "$adlatch", "$dffsr", "$dffsre", "$sr", "$mem", "$mem_v2",
                    "$memwr", "$memwr_v2", "$sdff", "$sdffe", "$sdffce"):
            sys.exit("rtl_proof: {} {} is not handled".format(kind, name))
        if kind not in registers:
            continue
        root, enables = resolve(connection(body, "\\CLK"))
        if root != clock:
            sys.exit("rtl_proof: {} is clocked by {}, not {}".format(name, root, clock))
        if not enables:
            continue
        gated += 1
        enable = enables[0]
        for other in enables[1:]:
            combined = new_wire()
            gate_cell("$and", [enable, other], combined)
            enable = combined
        if kind in ("$dffe", "$aldffe", "$adffe"):
            own = connection(body, "\\EN")
            if parameter(body, "\\EN_POLARITY") == "0":
                inverted = new_wire()
                gate_cell("$not", [own], inverted)
                own = inverted
            combined = new_wire()
            gate_cell("$and", [own, enable], combined)
            enable = combined
            body[:] = [line for line in body if not line.startswith("    parameter \\EN_POLARITY ")]
        cell[0] = registers[kind]
        body.insert(0, "    parameter \\EN_POLARITY 1")
        set_connection(body, "\\CLK", clock)
        set_connection(body, "\\EN", enable)

    # Nothing else may read a gated clock
    for kind, name, body, _ in cells:
        for line in body:
            if line.startswith("    connect ") and line.split(" ", 6)[-1] in gates:
                sys.exit("rtl_proof: {} {} reads a gated clock".format(kind, name))

    # Cut the listed modules at their pins
    port_id = max([int(match) for match in re.findall(r" (?:input|output|inout) (\d+) ",
                                                        "\n".join(rest))] + [0])
    kept = []
    boxes = 0
    for cell in cells:
        kind, name, body, _ = cell
        base = kind.lstrip("\\").split("$")[0]
        if base not in cut:
            kept.append(cell)
            continue
        boxes += 1
        ports = box_ports.get(kind)
        if ports is None:
            sys.exit("rtl_proof: no ports known for {}".format(kind))
        instance = re.sub(r"[^A-Za-z0-9]+", "_", name.lstrip("\\")).strip("_")
        for line in body:
            if not line.startswith("    connect "):
                continue
            _, pin, signal = line.strip().split(" ", 2)
            direction, width = ports[pin]
            port_id += 1
            wire = "\\cut_{}_{}".format(instance, pin.lstrip("\\"))
            if direction == "output":
                added_wires.append("  wire width {} input {} {}".format(width, port_id, wire))
                added_connections.append("  connect {} {}".format(signal, wire))
            else:
                added_wires.append("  wire width {} output {} {}".format(width, port_id, wire))
                added_connections.append("  connect {} {}".format(wire, signal))
    cells = kept

    # Write the new top alone
    out = ["module \\" + new_name]
    out += rest + added_wires
    for kind, name, body, attributes in cells + added_cells:
        out += attributes
        out.append("  cell {} {}".format(kind, name))
        out += body
        out.append("  end")
    out += added_connections
    out.append("end")
    attributes = [line for line in header if line.startswith("attribute")]
    return "\n".join(attributes + out) + "\n", gated, boxes


def expose(text, patterns):
    """Make the named internal wires outputs; return the text and the observed names with their widths.

    A pattern with "[]" takes every row of a mapped memory or generate loop, name[0], name[1] and on."""
    lines = text.splitlines()
    port_id = max(int(match) for match in re.findall(r" (?:input|output|inout) (\d+) ", text))
    declared = {}
    for index, line in enumerate(lines):
        words = line.split()
        if line.startswith("  wire ") and not {"input", "output", "inout"} & set(words):
            declared[words[-1].lstrip("\\")] = index
    observed = []
    for pattern in patterns:
        if "[]" in pattern:
            form = re.escape(pattern).replace(r"\[\]", r"\[(\d+)\]")
            rows = sorted((int(re.fullmatch(form, name).group(1)), name) for name in declared
                          if re.fullmatch(form, name))
            names = [name for _, name in rows]
            if not names or [row for row, _ in rows] != list(range(len(rows))):
                continue
        elif pattern in declared:
            names = [pattern]
        else:
            continue
        widths = []
        for name in names:
            index = declared[name]
            words = lines[index].split()
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            port_id += 1
            lines[index] = "  wire {}output {} {}".format(
                "width {} ".format(width) if width > 1 else "", port_id, words[-1])
            widths.append(width)
        observed.append((pattern, names, widths))
    return "\n".join(lines) + "\n", observed


def elaborate(side, files, top, work, cut, extra, defines=()):
    """Elaborate one form with read_slang and return its flat RTLIL text."""
    script = os.path.join(work, side + "_read.ys")
    boxes = " ".join(["gse_clock_gate"] + cut)
    with open(script, "w") as stream:
        stream.write("read_slang --top {} --keep-hierarchy --ignore-assertions {} {}\n".format(
            top, " ".join("-D " + define for define in defines), " ".join(extra + files)))
        stream.write("hierarchy -top {}\n".format(top))
        stream.write("blackbox {}\n".format(" ".join("{0} {0}$*".format(box) for box in boxes.split())))
        stream.write("proc\nflatten\nmemory\nmemory_map\nopt_clean\n")
        stream.write("write_rtlil {}\n".format(os.path.join(work, side + "_flat.il")))
    if run(["yosys", "-q", "-s", script], os.path.join(work, side + "_read.log")) != 0:
        sys.exit("rtl_proof: elaboration of the {} form failed, see {}".format(
            side, os.path.join(work, side + "_read.log")))
    with open(os.path.join(work, side + "_flat.il")) as stream:
        return stream.read()


def wrapper(ports, valid, reset, constants, clock, assumptions=(), entry_valid=None, observed=None,
            invariants=None, gate_ports=None, sides=("gold", "gate"), apart=()):
    """Write the proof top: both forms on shared inputs, reset for eight cycles, then outputs asserted equal.

    gate_ports gives the new form's ports where it has more than the 1.3 form; only the common outputs are
    compared. With one side the top only holds the new form and the invariants. The inputs named in apart
    reach the new form as NAME_new, which the invariants relate to NAME."""
    side_ports = {"gold": ports, "gate": gate_ports or ports}
    lines = ["`default_nettype none", "module proof_top ("]
    inputs = [(name, width) for name, (direction, width) in ports.items()
              if direction == "input" and name.lstrip("\\") not in constants]
    inputs += [(name, width) for name, (direction, width) in side_ports["gate"].items()
               if direction == "input" and name.lstrip("\\") not in constants and name not in ports]
    inputs += [("\\" + name + "_new", ports["\\" + name][1]) for name in apart]
    outputs = [(name, width) for name, (direction, width) in ports.items() if direction == "output"]
    if sides == ("gate",):
        outputs = []
    declarations = ["  input wire [{}:0] {}".format(width - 1, escape(name)) for name, width in inputs]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("  reg [3:0] ticks = 4'd0;")
    lines.append("  wire started = (ticks == 4'd8);")
    lines.append("  always @(posedge {}) if (!started) ticks <= ticks + 4'd1;".format(escape(clock)))
    for label in sides:
        for name, (direction, width) in side_ports[label].items():
            if direction == "output":
                lines.append("  wire [{}:0] {}_{};".format(width - 1, label, plain(name)))
    for label in sides:
        connections = []
        for name, (direction, width) in side_ports[label].items():
            bare = name.lstrip("\\")
            if direction == "input":
                if bare in constants:
                    value = "{}'d{}".format(width, constants[bare])
                elif bare == reset:
                    value = "({} & started)".format(escape(name))
                elif bare in apart and label == "gate":
                    value = escape(name + "_new")
                else:
                    value = escape(name)
                connections.append("    .{}({})".format(escape(name), value))
            else:
                connections.append("    .{}({}_{})".format(escape(name), label, plain(name)))
        for pattern, names, widths in (observed or {}).get(label, []):
            for name, width in zip(names, widths):
                lines.append("  wire [{}:0] {}_{};".format(width - 1, label, plain(name)))
                connections.append("    .{}({}_{})".format(escape(name), label, plain(name)))
            if "[]" in pattern:
                lines.append("  wire [{}:0] {}_{} = {{{}}};".format(
                    sum(widths) - 1, label, plain(pattern.replace("[]", "")),
                    ", ".join("{}_{}".format(label, plain(name)) for name in reversed(names))))
        lines.append("  proof_{0} u_{0} (\n{1}\n  );".format(label, ",\n".join(connections)))
    for assumption in assumptions:
        lines.append("  always @* assume ({});".format(assumption))
    entry_valid = entry_valid or {}
    if entry_valid:
        lines.append("  wire [43:0] gold_busy = gold_entry_wait | gold_entry_pend | gold_entry_filled | gold_entry_failed;")
        for bare, element in entry_valid.items():
            lines.append("  for (genvar entry = 0; entry < 44; entry++) begin : g_{}".format(bare))
            lines.append("    always @* if (started && gold_busy[entry]) assert (gold_{0}[entry*{1} +: {1}] == "
                         "gate_{0}[entry*{1} +: {1}]);".format(bare, element))
            lines.append("  end")
    lines.append("  always @* if (started) begin")
    for name, width in outputs:
        bare = name.lstrip("\\")
        if bare in entry_valid:
            continue
        if bare in valid:
            lines.append("    if (gold_{0}) assert (gold_{1} == gate_{1});".format(
                plain("\\" + valid[bare]), plain(name)))
        else:
            lines.append("    assert (gold_{0} == gate_{0});".format(plain(name)))
    lines.append("  end")
    if invariants:
        lines.append(invariants.rstrip("\n"))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def escape(name):
    bare = name.lstrip("\\")
    return bare if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", bare) else "\\" + bare + " "


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int, default=1200, help="wall-clock seconds for each engine")
    parser.add_argument("--candidate-file", help="a changed copy of the unit's new file, for the bad twin")
    parser.add_argument("--bmc-only", action="store_true")
    parser.add_argument("--invariants", action="store_true",
                        help="assert the unit's invariants beside the outputs and prove them all by induction")
    parser.add_argument("--engine", choices=["induction", "pdr"],
                        help="engine of the proof with invariants, the unit's own if not given")
    parser.add_argument("--depth", type=int, help="induction depth, the unit's own if not given")
    args = parser.parse_args()

    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    unit = UNITS[args.unit]
    work = os.path.abspath(os.path.join(args.work, args.unit))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Extract the reference into the unit's own folder, since several units run at once
    reference = os.path.join(work, "reference_rtl")
    extract_reference(repo, reference)

    # Sources of both forms
    files = unit["files"] or [name for name in design_files(repo) if name != "gse_pkg.sv"]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = [os.path.join(repo, "models", name) for name in sorted(os.listdir(os.path.join(repo, "models")))]
    extra = [os.path.join(flow_home, "platforms/asap7/verilog/stdcell", name) for name in KIT_CELLS] + models
    shared = [os.path.join(repo, name) for name in unit.get("shared", [])]
    old = [os.path.join(reference, "gse_pkg.sv")] + [os.path.join(reference, name) for name in files] + shared
    new = [os.path.join(repo, "rtl", "gse_pkg.sv")] + [os.path.join(repo, "rtl", name) for name in files] + shared
    if args.candidate_file:
        changed = os.path.basename(args.candidate_file)
        new = [os.path.abspath(args.candidate_file) if os.path.basename(path) == changed else path
               for path in new]
        log("candidate {} taken from {}".format(changed, args.candidate_file))
    cut = unit.get("cut", [])
    top = unit["top"]
    clock = "\\core_clk"
    reset = unit.get("reset", "core_reset_n")
    constants = unit.get("constants", {"scan_en": 0})

    # Elaborate both forms and read their clock gates as enables
    start = time.time()
    texts = {}
    sides = ("gate",) if unit.get("single") else ("gold", "gate")
    for side, sources in (("gold", old), ("gate", new)):
        if side not in sides:
            continue
        defines = unit.get("candidate_defines", []) if side == "gate" else []
        text = elaborate(side, sources, top, work, cut, extra, defines)
        texts[side], gated, boxes = rewrite(text, top, "proof_" + side, clock, cut)
        log("{}: {} form of {}, {} registers moved from gated clocks to enables, {} boxes cut".format(
            args.unit, "1.3" if side == "gold" else "new", top, gated, boxes))
        with open(os.path.join(work, side + ".il"), "w") as stream:
            stream.write(texts[side])

    # Compare the port lists, apart from the ports that only the new form has
    ports = {side: module_ports(texts[side].splitlines()) for side in texts}
    if "gold" not in ports:
        ports["gold"] = ports["gate"]
    added = {"\\" + name for name in unit.get("gate_ports", [])}
    common = {name: value for name, value in ports["gate"].items() if name not in added}
    if ports["gold"] != common:
        differ = sorted(set(ports["gold"].items()) ^ set(common.items()))
        sys.exit("rtl_proof: the ports differ between the forms: {}".format(differ[:8]))

    # Observe the registers that the invariants relate
    observed = {}
    fragment = None
    if args.invariants:
        if "invariants" not in unit:
            sys.exit("rtl_proof: {} has no invariants".format(args.unit))
        for side in texts:
            texts[side], observed[side] = expose(texts[side], unit["observe"])
            missing = [pattern for pattern in unit["observe"]
                       if pattern not in [item[0] for item in observed[side]]]
            log("{}: {} signals of the {} form observed{}".format(
                args.unit, len(observed[side]), "1.3" if side == "gold" else "new",
                ", absent: " + " ".join(missing) if missing else ""))
            with open(os.path.join(work, side + ".il"), "w") as stream:
                stream.write(texts[side])
        with open(os.path.join(repo, unit["invariants"])) as stream:
            fragment = stream.read()
    with open(os.path.join(work, "proof_top.sv"), "w") as stream:
        stream.write(wrapper(ports["gold"], unit.get("valid", {}), reset, constants, clock,
                             unit.get("assume", []), unit.get("entry_valid"), observed, fragment,
                             ports["gate"], sides, unit.get("apart", ())))
    if args.invariants:
        sys.exit(prove_with_invariants(args, unit, work, start))

    # Write the solver jobs
    common = ["[script]", "read_rtlil gold.il", "read_rtlil gate.il", "read -formal proof_top.sv",
              "prep -top proof_top", "", "[files]",
              os.path.join(work, "gold.il"), os.path.join(work, "gate.il"), os.path.join(work, "proof_top.sv")]
    jobs = {
        "prove": ["[options]", "mode prove", "timeout {}".format(args.budget), "", "[engines]", "abc pdr", ""] + common,
        "bmc": ["[options]", "mode bmc", "depth 400", "timeout {}".format(args.budget), "", "[engines]", "abc bmc3", ""] + common,
    }
    for name, lines in jobs.items():
        with open(os.path.join(work, name + ".sby"), "w") as stream:
            stream.write("\n".join(lines) + "\n")

    # Prove with PDR, then bound with BMC if PDR gives no answer
    verdict = None
    if not args.bmc_only:
        log("{}: PDR from reset, budget {} s".format(args.unit, args.budget))
        code = run(["sby", "-f", "prove.sby"], os.path.join(work, "prove.log"), cwd=work, timeout=args.budget + 300)
        status = sby_status(os.path.join(work, "prove.log"))
        log("{}: PDR ended {} after {:.0f} s".format(args.unit, status or "without an answer",
                                                      time.time() - start))
        if status == "PASS":
            verdict = "PROVED (unbounded, from reset)"
        elif status == "FAIL":
            trace = find_trace(os.path.join(work, "prove"))
            verdict = "NOT-EQUIVALENT (trace {})".format(trace)
    if verdict is None:
        log("{}: BMC from reset, budget {} s".format(args.unit, args.budget))
        code = run(["sby", "-f", "bmc.sby"], os.path.join(work, "bmc.log"), cwd=work, timeout=args.budget + 300)
        status = sby_status(os.path.join(work, "bmc.log"))
        depth = bmc_depth(os.path.join(work, "bmc.log"))
        if status == "FAIL":
            verdict = "NOT-EQUIVALENT (trace {})".format(find_trace(os.path.join(work, "bmc")))
        elif depth:
            verdict = "BOUNDED to {} steps, {} after the reset (not a proof)".format(depth, max(depth - 8, 0))
        else:
            verdict = "UNDECIDED within {} s".format(args.budget)
    seconds = time.time() - start
    print("VERDICT {:<11} {} in {:.0f} s".format(args.unit, verdict, seconds), flush=True)
    with open(os.path.join(work, "verdict.txt"), "w") as stream:
        stream.write("{} {}\n".format(args.unit, verdict))
    sys.exit(0 if verdict.startswith("PROVED") else 1)


def prove_with_invariants(args, unit, work, start):
    """Prove the outputs and the invariants together from reset; return the exit code."""
    depth = args.depth or unit.get("depth", 4)
    engine_name = args.engine or unit.get("engine", "induction")
    with open(os.path.join(work, "proof_top.sv")) as stream:
        text = stream.read().splitlines()
    first_invariant = next(index for index, line in enumerate(text) if line.startswith("// ")) + 1
    if engine_name == "induction":
        engine = ["mode prove", "depth {}".format(depth)], "smtbmc yices"
        label = "induction of depth {}".format(depth)
    else:
        engine = ["mode prove"], "abc pdr"
        label = "PDR"
    forms = ["gate.il"] if unit.get("single") else ["gold.il", "gate.il"]
    lines = (["[options]"] + engine[0] + ["timeout {}".format(args.budget), "", "[engines]", engine[1], "",
              "[script]"] + ["read_rtlil " + name for name in forms] + ["read -formal proof_top.sv",
              "prep -top proof_top", "", "[files]"]
             + [os.path.join(work, name) for name in forms + ["proof_top.sv"]])
    with open(os.path.join(work, "invariants.sby"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Prove, and name the assertions that fail or are not inductive
    log("{}: outputs and invariants by {}, budget {} s".format(args.unit, label, args.budget))
    run(["sby", "-f", "invariants.sby"], os.path.join(work, "invariants.log"), cwd=work,
        timeout=args.budget + 300)
    status = sby_status(os.path.join(work, "invariants.log"))
    with open(os.path.join(work, "invariants.log")) as stream:
        log_text = stream.read()
    failing = sorted(set(int(number) for number in re.findall(r"proof_top\.sv:(\d+)", log_text)))
    named = ["{} {}".format("invariant" if number >= first_invariant else "output", number) for number in failing]
    if status == "PASS":
        verdict = "PROVED (unbounded, {} with the invariants, from reset)".format(label)
    elif status == "FAIL":
        kind = "INVARIANT FAILS" if all(number >= first_invariant for number in failing) else "NOT-EQUIVALENT"
        verdict = "{} at proof_top.sv {} (trace {})".format(kind, " ".join(named), find_trace(
            os.path.join(work, "invariants")))
    elif failing:
        verdict = "UNDECIDED (not inductive at depth {}: proof_top.sv {})".format(depth, " ".join(named))
    else:
        verdict = "UNDECIDED within {} s".format(args.budget)
    print("VERDICT {:<11} {} in {:.0f} s".format(args.unit, verdict, time.time() - start), flush=True)
    with open(os.path.join(work, "verdict.txt"), "w") as stream:
        stream.write("{} {}\n".format(args.unit, verdict))
    return 0 if verdict.startswith("PROVED") else 1


def sby_status(path):
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        text = stream.read()
    match = re.findall(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)", text)
    return match[-1] if match else None


def bmc_depth(path):
    """Return the number of steps that the bounded check cleared, the eight reset steps included."""
    with open(path) as stream:
        text = stream.read()
    frames = [int(frame) for frame in re.findall(r"engine_0: (\d+) \+ :", text)]
    return max(frames) + 1 if frames else None


def find_trace(folder):
    for root, _, names in os.walk(folder):
        for name in names:
            if name.endswith(".vcd"):
                return os.path.join(root, name)
    return "none written"


if __name__ == "__main__":
    main()
