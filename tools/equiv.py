#!/usr/bin/env python3
"""Pianola-GSE equivalence of a netlist with the RTL"""

import argparse
import os
import re
import shutil
import subprocess
import sys

TOOLS = os.path.dirname(os.path.abspath(__file__))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
THRESHOLDS = ["LVT", "RVT", "SLVT"]
CELL_GROUPS = ["SEQ_{}_SS_nldm_220123.lib", "INVBUF_{}_SS_nldm_220122.lib.gz",
               "SIMPLE_{}_SS_nldm_211120.lib.gz", "AO_{}_SS_nldm_211120.lib.gz",
               "OA_{}_SS_nldm_211120.lib.gz"]
MACROS = [os.environ["DATA_KIND"], "fakeram7_256x32", "fakeregfile_32x46", "fakeregfile_128x64"]
SCAN_OUTPUTS = "scan_out"


def libraries():
    cells = [os.path.join(LIB_DIR, "asap7sc7p5t_" + group.format(threshold))
             for threshold in THRESHOLDS for group in CELL_GROUPS]
    macros = [os.path.join(LIB_DIR, macro + ".lib") for macro in MACROS]
    return cells + macros


def demote_port(text, port):
    """Turn an output port of the top into an inner wire, keeping its drivers."""
    header_end = text.index(");")
    header = re.sub(r"\b{}\s*,\s*".format(port), "", text[:header_end], count=1)
    header = re.sub(r",\s*{}\s*$".format(port), "", header, count=1)
    body, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?{}\s*;".format(port),
                          lambda match: "wire " + (match.group(1) or "") + port + ";",
                          text[header_end:], count=1)
    if count != 1:
        sys.exit("equiv: the netlist has no output {}".format(port))
    return header + body


def run(command, log, cwd=None):
    print("equiv: running " + " ".join(command[:2]) + " ..., log in " + log, flush=True)
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stage folder written by synthesis")
    parser.add_argument("--work", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # Work in the real folder, with every input one folder below
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries()

    # Write the reference without the scan outputs, with array bits named as synthesis names them
    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", args.top, "--ignore-assertions", "--names", "slang",
               "--remove-port", SCAN_OUTPUTS, "--findings", reference + ".findings", "-o", reference]
    for lib in libs:
        command += ["--lib", lib]
    if run(command + [os.path.abspath(source) for source in args.sources],
           os.path.join(work, "reference.log")) != 0:
        sys.exit("equiv: the reference could not be written")

    # Copy the netlist without the scan outputs
    with open(args.netlist) as stream:
        netlist = demote_port(stream.read(), SCAN_OUTPUTS)

    with open(os.path.join(inputs, "netlist.v"), "w") as stream:
        stream.write(netlist)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Complete the job
    with open(os.path.join(TOOLS, "equiv.yaml")) as stream:
        job = stream.read()
    job += "input_paths:\n"
    job += "  - ['inputs/reference.v', 'inputs/reference.v.boxes']\n"
    job += "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']\n"
    job += "liberty_files: [" + ", ".join("'{}'".format(lib) for lib in libs) + "]\n"
    job += "hints: ['inputs/stages']\n"
    job += "report_json: 'report.json'\n"
    job += "log_file: 'eqcheck.log'\n"
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write(job)

    # Prove, and pass only on exit 0
    print("equiv: proving {} against the RTL".format(args.netlist), flush=True)
    code = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work)
    with open(os.path.join(work, "run.log")) as stream:
        verdict = [line.rstrip() for line in stream if "Verdict" in line]
    for line in verdict:
        print("equiv: " + line.split("] ")[-1])
    if code != 0:
        sys.exit("equiv: FAIL, exit {} (see {})".format(code, os.path.join(work, "run.log")))
    print("equiv: PASS")


if __name__ == "__main__":
    main()
