#!/usr/bin/env python3
"""Release 2.0 RTL against the release 1.3 RTL, unit by unit"""

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

REFERENCE_COMMIT = "6ffb781"

# Units and groups under proof: the top whose ports are compared, its sources, the modules compared at
# their pins, and the clocks, resets and held inputs where they differ from a core unit's
UNITS = {
    "egress": {"top": "gse_egress", "files": ["gse_pkg.sv", "gse_clock_gate.sv", "gse_egress.sv"]},
    "coalescer": {"top": "gse_coalescer", "files": ["gse_pkg.sv", "gse_clock_gate.sv", "gse_coalescer.sv"]},
    "lookup": {"top": "gse_lookup", "files": ["gse_pkg.sv", "gse_clock_gate.sv", "gse_lookup.sv"]},
    "ingress": {"top": "gse_ingress", "files": ["gse_pkg.sv", "gse_clock_gate.sv", "gse_ingress.sv"]},
    "waiters": {"top": "gse_waiters",
                "files": ["gse_pkg.sv", "gse_clock_gate.sv", "gse_rf_waiter.sv", "gse_waiters.sv"]},
    "release": {"top": "gse_release", "files": ["gse_pkg.sv", "gse_clock_gate.sv", "gse_release.sv"]},
    "regs": {"top": "gse_regs", "files": ["gse_pkg.sv", "gse_clock_gate.sv", "gse_regs.sv"]},
    # The hand-off from the four frame units to the fill changed on both sides, so they are proved together,
    # connected as the top connects them. The group shows the fill's write fields and entry only under
    # their flags, as every unit that reads them does.
    "frame_fill": {"top": "gse_frame_fill_proof",
                   "files": ["gse_pkg.sv", "gse_clock_gate.sv", "gse_rx_frame.sv", "gse_fill.sv"],
                   "shared": ["scripts/proof_frame_fill.sv"], "candidate_defines": ["HOF_PREDECODE"]},
}


def log(message):
    print("rtl_proofs: " + message, flush=True)


def design_files(repo):
    import json
    with open(os.path.join(repo, "design.json")) as stream:
        return [os.path.basename(path) for path in json.load(stream)["files"]]


def extract_reference(repo, folder):
    """Write the RTL of the reference commit into folder."""
    os.makedirs(folder, exist_ok=True)
    names = subprocess.run(["git", "-C", repo, "ls-tree", "--name-only", REFERENCE_COMMIT, "rtl/"],
                           capture_output=True, text=True, check=True).stdout.split()
    for name in names:
        text = subprocess.run(["git", "-C", repo, "show", "{}:{}".format(REFERENCE_COMMIT, name)],
                              capture_output=True, text=True, check=True).stdout
        with open(os.path.join(folder, os.path.basename(name)), "w") as stream:
            stream.write(text)


def prove(name, repo, work, reference, budget, checker, candidate_file=None, options=()):
    unit = UNITS[name]
    files = design_files(repo) if unit["files"] == "design" else unit["files"]
    shared = [os.path.join(repo, file) for file in unit.get("shared", [])]
    old = [os.path.join(reference, file) for file in files] + shared
    new = [os.path.join(repo, "rtl", file) for file in files] + shared
    if candidate_file:
        new = [candidate_file if os.path.basename(path) == os.path.basename(candidate_file) else path
               for path in new]
    command = shlex.split(checker) + ["--top", unit["top"], "--work", os.path.join(work, name),
                                      "--wall", str(budget)] + list(options) + ["--golden"] + old + ["--candidate"] + new
    for module in unit.get("blackbox", []):
        command += ["--blackbox", module]
    for macro in unit.get("candidate_defines", []):
        command += ["--candidate-define", macro]
    for clock in unit.get("clocks", []):
        command += ["--clock", clock]
    for reset in unit.get("resets", []):
        command += ["--reset", reset]
    for constant in unit.get("constants", []):
        command += ["--const", constant]
    os.makedirs(work, exist_ok=True)
    log_file = os.path.join(work, name + ".log")
    start = time.time()
    with open(log_file, "w") as stream:
        try:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=repo,
                                  timeout=budget + 600).returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - start
    verdicts = {0: "PROVED (unbounded, from reset)", 1: "NOT-EQUIVALENT",
                2: "UNDECIDED within {} s".format(budget)}
    verdict = verdicts.get(code, "ERROR (exit {}), see {}".format(code, log_file))
    return name, verdict, seconds, log_file


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", help="units to prove, all if none")
    parser.add_argument("--work", default="build/rtl_proofs")
    parser.add_argument("--budget", type=int, default=1200, help="wall-clock seconds for each proof")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--checker-option", action="append", default=[], help="one more option of the checker")
    parser.add_argument("--candidate-file", help="a changed copy of one new file, in place of rtl/")
    args = parser.parse_args()

    checker = os.environ.get("UNIT_EQUIV")
    if not checker:
        sys.exit("rtl_proofs: UNIT_EQUIV names no equivalence command")
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.abspath(args.work)
    reference = os.path.join(work, "reference_rtl")
    shutil.rmtree(reference, ignore_errors=True)
    extract_reference(repo, reference)
    head = subprocess.run(["git", "-C", repo, "rev-parse", "--short", "HEAD"], capture_output=True,
                          text=True).stdout.strip()
    units = args.units or list(UNITS)
    for name in units:
        if name not in UNITS:
            sys.exit("rtl_proofs: no unit {}".format(name))
    log("{} against {}, {} units, {} at a time, {} s each".format(head, REFERENCE_COMMIT, len(units),
                                                                   args.jobs, args.budget))

    # Run the proofs, one thread each
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove, name, repo, work, reference, args.budget, checker,
                               os.path.abspath(args.candidate_file) if args.candidate_file else None,
                               args.checker_option)
                   for name in units]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, seconds, log_file = future.result()
            log("{} done in {:.0f} s".format(name, seconds))
            results.append((name, verdict, seconds))

    # Print one verdict line per unit, in the order given
    results.sort(key=lambda item: units.index(item[0]))
    for name, verdict, seconds in results:
        print("VERDICT {:<11} {:<34} {:6.0f} s".format(name, verdict, seconds))
    proved = sum(1 for _, verdict, _ in results if verdict.startswith("PROVED"))
    print("{} passed, {} failed".format(proved, len(results) - proved))
    sys.exit(0 if proved == len(results) else 1)


if __name__ == "__main__":
    main()
