#!/usr/bin/env python3
"""Pianola-GSE equivalence of one unit's new RTL with an older form of the same unit"""

import argparse
import json
import os
import shutil
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
THRESHOLDS = ["LVT", "RVT", "SLVT"]
CELL_GROUPS = ["INVBUF_{}_SS_nldm_220122.lib.gz", "SIMPLE_{}_SS_nldm_211120.lib.gz",
               "AO_{}_SS_nldm_211120.lib.gz", "OA_{}_SS_nldm_211120.lib.gz"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DHL*", "DLL*"]
MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_32x46", "fakeregfile_128x64"]


def libraries():
    cells = [os.path.join(LIB_DIR, "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")]
    cells += [os.path.join(LIB_DIR, "asap7sc7p5t_" + group.format(threshold))
              for threshold in THRESHOLDS for group in CELL_GROUPS]
    return cells + [os.path.join(LIB_DIR, macro + ".lib") for macro in MACROS]


def run(command, log, cwd=None):
    print("unit_equiv: running " + " ".join(command[:2]) + " ..., log in " + log, flush=True)
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", nargs="+", required=True, help="sources of the older form")
    parser.add_argument("--candidate", nargs="+", required=True, help="sources of the new form")
    parser.add_argument("--work", required=True)
    parser.add_argument("--mode", default="reset")
    parser.add_argument("--race", default="hold", choices=["free", "hold"])
    parser.add_argument("--clock-gates", default="as_enables", choices=["as_cells", "as_enables"])
    parser.add_argument("--clock", action="append", help="clock inputs, core_clk if none")
    parser.add_argument("--reset", action="append", help="active-low resets, core_reset_n if none")
    parser.add_argument("--const", action="append", help="NAME=VALUE held, scan_en=0 if none")
    parser.add_argument("--unset-registers", choices=["fixed", "chosen_after_reset"], default="fixed",
                        help="power-up of registers that no reset sets")
    parser.add_argument("--candidate-define", action="append", default=[], help="macros of the new form alone")
    parser.add_argument("--blackbox", action="append", default=[], help="modules compared at their pins")
    parser.add_argument("--wall", type=int, default=1200)
    args = parser.parse_args()

    # Work in the real folder, with every input one folder below
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries()
    lib_options = [option for lib in libs for option in ("--lib", lib)]
    for module in args.blackbox:
        lib_options += ["--blackbox", module]
    if args.blackbox:
        lib_options.append("--boxes-by-parameters")

    # Write the reference of the older form
    reference = os.path.join(inputs, "golden.v")
    command = ["gatesyn", "ref", "--top", args.top, "--ignore-assertions", "--names", "slang",
               "--findings", reference + ".findings", "-o", reference] + lib_options
    if run(command + [os.path.abspath(source) for source in args.golden],
           os.path.join(work, "reference.log")) != 0:
        sys.exit("unit_equiv: the reference could not be written")

    # Synthesize the new form on one thread, keeping its clock gates as written
    netlist = os.path.join(inputs, "candidate.v")
    command = ["gatesyn", "--top", args.top, "--threads", "1", "--same-polarity",
               "--stages", os.path.join(inputs, "stages"), "-o", netlist] + lib_options
    for pattern in DONT_USE:
        command += ["--dont-use", pattern]
    for macro in args.candidate_define:
        command += ["-D", macro]
    if run(command + [os.path.abspath(source) for source in args.candidate],
           os.path.join(work, "synth.log")) != 0:
        sys.exit("unit_equiv: the new form could not be synthesized")

    # Write the job: clocks, held inputs, and the reset for eight ticks
    clocks = args.clock or ["core_clk"]
    resets = args.reset or ["core_reset_n"]
    constants = args.const or ["scan_en=0"]
    job = [
        "verilog_design1_top: '{}'".format(args.top),
        "verilog_design2_top: '{}'".format(args.top),
        "mode: {}".format(args.mode),
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: [" + ", ".join("'{}'".format(clock) for clock in clocks) + "]",
        "constants: {" + ", ".join(item.replace("=", ": ") for item in constants) + "}",
        "reset: {" + ", ".join("{}: 0".format(reset) for reset in resets) + "}",
        "reset_cycles: 8",
        "race: {}".format(args.race),
        "unset_registers: {}".format(args.unset_registers),
        "clock_gates: {}".format(args.clock_gates),
        "threads: 1",
        "control_rule: {}".format("off" if len(clocks) > 1 else "on"),
        "budget_wall_s: {}".format(args.wall),
        "input_paths:",
        "  - ['inputs/golden.v', 'inputs/golden.v.boxes']",
        "  - ['inputs/candidate.v', 'inputs/golden.v.boxes']",
        "liberty_files: [" + ", ".join("'{}'".format(lib) for lib in libs) + "]",
        "hints: ['inputs/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'trace.vcd'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")

    # Prove, and print the verdict and the first difference
    code = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work)
    with open(os.path.join(work, "run.log")) as stream:
        for line in stream:
            if "Verdict" in line or "diagnosis" in line or "Found difference" in line:
                print("unit_equiv: " + line.rstrip().split("] ")[-1])
    report = os.path.join(work, "report.json")
    if os.path.exists(report):
        with open(report) as stream:
            result = json.load(stream)
        print("unit_equiv: " + result.get("why", "") if result.get("why") else "unit_equiv: no difference given")
        for item in result.get("assumes", []):
            print("unit_equiv: assumes " + item)
    print("unit_equiv: exit {}".format(code))
    sys.exit(code)


if __name__ == "__main__":
    main()
