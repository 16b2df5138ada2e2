#!/usr/bin/env python3
"""Replay of an equivalence witness on two RTL forms of one unit"""

import argparse
import os
import re
import shutil
import subprocess
import sys

FRAME = 10
DATA_DELAY = 2


def read_vcd(path, scope_name):
    """Return the frame times and, for every bit of the scope, its value in each frame."""
    codes = {}
    scope = None
    frames = []
    values = {}
    current = {}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("$scope"):
                scope = line.split()[2]
            elif line.startswith("$var"):
                fields = line.split()
                if scope == scope_name:
                    codes.setdefault(fields[3], []).append(fields[4])
            elif line.startswith("#"):
                if frames:
                    values[frames[-1]] = dict(current)
                frames.append(int(line[1:]))
            elif line and line[0] in "01xz" and not line.startswith("$"):
                for name in codes.get(line[1:], []):
                    current[name] = line[0]
    values[frames[-1]] = dict(current)
    return frames, values


def ports(source, top):
    """Return the module's ports as (direction, width, name), from an ANSI header."""
    with open(source) as stream:
        text = stream.read()
    header = text[text.index("module " + top):]
    header = header[:header.index(");")]
    found = []
    for direction, width, name in re.findall(
            r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", re.sub(r"//.*", "", header)):
        found.append((direction, width, name))
    return found


def width_of(width, parameters):
    if not width:
        return 1
    high, low = width[1:-1].split(":")
    return eval(high, {}, parameters) - eval(low, {}, parameters) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, help="witness with a golden and a candidate scope")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", nargs="+", required=True, help="older form, the unit's file last")
    parser.add_argument("--candidate", nargs="+", required=True, help="new form, the unit's file last")
    parser.add_argument("--common", nargs="*", default=[], help="package and cell models for both")
    parser.add_argument("--parameters", default="", help="NAME=VALUE,... for the port widths")
    parser.add_argument("--order", choices=["witness", "synchronized"], default="witness",
                        help="reset release at the clock edge, or one step after it")
    parser.add_argument("--extra", type=int, default=6, help="idle cycles after the witness")
    parser.add_argument("--show", default="", help="comma-separated outputs to print")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    parameters = dict(item.split("=") for item in args.parameters.split(",") if item)
    parameters = {key: int(value) for key, value in parameters.items()}

    # Rename the older form so that both forms elaborate together
    golden_top = args.top + "_golden"
    golden_file = os.path.join(work, os.path.basename(args.golden[-1]))
    with open(args.golden[-1]) as stream:
        text = stream.read()
    with open(golden_file, "w") as stream:
        stream.write(re.sub(r"\bmodule\s+{}\b".format(args.top), "module " + golden_top, text))

    # Read the witness inputs frame by frame
    frames, values = read_vcd(args.vcd, "golden")
    port_list = ports(args.candidate[-1], args.top)
    inputs = [(name, width_of(width, parameters)) for direction, width, name in port_list
              if direction == "input"]
    outputs = [(name, width_of(width, parameters)) for direction, width, name in port_list
               if direction == "output"]
    missing = 0
    stimulus = []
    for frame in frames:
        row = {}
        for name, width in inputs:
            bits = []
            for bit in reversed(range(width)):
                key = name if width == 1 else "{}[{}]".format(name, bit)
                value = values[frame].get(key, values[frame].get(name))
                if value is None or value not in "01":
                    missing += 1
                    value = "0"
                bits.append(value)
            row[name] = "".join(bits)
        stimulus.append(row)
    print("replay: {} frames from {}, {} input bits absent from the witness (driven 0)".format(
        len(frames), args.vcd, missing), flush=True)

    # Write the testbench: clock and reset at the frame start, the other inputs a little later
    clocked = {"core_clk", "core_reset_n"}
    shown = [name for name in args.show.split(",") if name] or [name for name, _ in outputs]
    lines = ["`timescale 1ns/1ps", "module replay_tb;"]
    for name, width in inputs:
        lines.append("  logic [{}:0] {};".format(width - 1, name))
    for name, width in outputs:
        lines.append("  logic [{}:0] golden_{}, candidate_{};".format(width - 1, name, name))
    for label, module in (("golden", golden_top), ("candidate", args.top)):
        connections = ["    .{0}({0})".format(name) for name, _ in inputs]
        connections += ["    .{0}({1}_{0})".format(name, label) for name, _ in outputs]
        lines.append("  {} u_{} (\n{}\n  );".format(module, label, ",\n".join(connections)))
    lines.append("  integer differences = 0;")
    lines.append("  task automatic show(input integer frame);")
    compare = " || ".join("golden_{0} !== candidate_{0}".format(name) for name, _ in outputs)
    fields = " ".join("{}=%h/%h".format(name) for name in shown)
    arguments = ", ".join("golden_{0}, candidate_{0}".format(name) for name in shown)
    lines.append("    if ({}) differences = differences + 1;".format(compare))
    lines.append('    $display("frame %0d clk=%b rst_n=%b tready=%b %s {}", frame, core_clk, core_reset_n, '
                 'tup_tready, ({}) ? "DIFFER" : "same", {});'.format(fields, compare, arguments))
    lines.append("  endtask")
    lines.append("  initial begin")
    rows = list(stimulus)
    for index in range(2 * args.extra):
        row = {name: "0" * width for name, width in inputs}
        row["core_reset_n"] = "1"
        row["core_clk"] = "0" if rows[-1]["core_clk"] == "1" else "1"
        rows.append(row)
    for index, row in enumerate(rows):
        lines.append("    #({} - $realtime);".format(index * FRAME))
        released = index > 0 and rows[index - 1]["core_reset_n"] == "0" and row["core_reset_n"] == "1"
        if args.order == "synchronized" and released:
            lines.append("    core_clk = 1'b{};".format(row["core_clk"]))
            lines.append("    #0.1 core_reset_n = 1'b1;")
        else:
            lines.append("    core_reset_n = 1'b{};".format(row["core_reset_n"]))
            lines.append("    core_clk = 1'b{};".format(row["core_clk"]))
        lines.append("    #{};".format(DATA_DELAY))
        for name, width in inputs:
            if name not in clocked:
                lines.append("    {} = {}'b{};".format(name, width, row[name]))
        lines.append("    #{} show({});".format(FRAME - DATA_DELAY - 1, index))
    lines.append('    $display("replay: %0d frames with a difference at the ports", differences);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = os.path.join(work, "replay_tb.sv")
    with open(bench, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Compile and run in the four-state simulator
    binary = os.path.join(work, "replay.vvp")
    sources = args.common + args.golden[:-1] + [golden_file] + args.candidate + [bench]
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "replay_tb"] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        sys.exit("replay: the bench did not compile\n" + build.stderr)
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "replay:" not in result.stdout:
        sys.exit("replay: the simulation failed\n" + result.stderr)


if __name__ == "__main__":
    main()
