#!/usr/bin/env python3
"""Test vector generator"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gse_model as m  # noqa: E402

SEED = 20261223


def hex_file(path, title, records):
    """Write records of hex words, a count first, for $readmemh."""
    words = [len(records)]
    for record in records:
        words.extend(record)
    with open(path, "w") as out:
        out.write(f"// {title}\n")
        out.write("// Written by model/gen_cases.py from the reference model, do not edit\n")
        for word in words:
            out.write(f"{word:x}\n")


def sample_lines(rng, count):
    lines = [0, 1, 0x1FF, 0x200, 0xFFFFFFFF, 0x80000001, 0x12345678]
    while len(lines) < count:
        lines.append(rng.getrandbits(32))
    return lines


def pattern_records(rng):
    return [[line] + [m.data_word(line, k) for k in range(m.DATA_BEATS)]
            for line in sample_lines(rng, 24)]


def request_records(rng):
    records = []
    for i in range(48):
        entry = rng.randrange(m.ENTRIES) if i else 0
        gen = rng.getrandbits(8)
        line = rng.getrandbits(32)
        word = m.request_encode(entry, gen, line)
        valid = 1
        # Corrupt every third word by one bit so that decode must refuse it.
        if i % 3 == 2:
            word ^= 1 << rng.randrange(1, 64)
            valid = 0 if m.request_decode(word) is None else 1
        lo, hi = m.request_halves(word)
        records.append([valid << 16 | gen << 8 | entry, line, lo, hi])
    return records


def frame_records(rng):
    records = []
    for line in sample_lines(rng, 16):
        entry = rng.randrange(m.ENTRIES)
        gen = rng.getrandbits(8)
        beats = m.frame_encode(entry, gen, line)
        parity = 0
        for i, (_, _, bit) in enumerate(beats):
            parity |= bit << i
        records.append([line] + [data for data, _, _ in beats] + [parity])
    return records


def pack_records(rng):
    records = []
    for _ in range(24):
        beats = [m.beat_value(rng.getrandbits(32), rng.getrandbits(1)) for _ in range(4)]
        perr = [rng.getrandbits(1) for _ in range(4)]
        words = m.pack_group(beats, perr)
        records.append([beats[i] | perr[i] << 33 for i in range(4)] + words)
    return records


def outcome_cases(rng):
    """Index streams with failing lines, an output order and its TLAST flags."""
    cases = []
    for number in range(6):
        lines = [rng.getrandbits(32) for _ in range(4)]
        length = 12 + 4 * number
        stream = []
        for tag in range(length):
            tlast = 1 if (number == 5 or rng.random() < 0.25) else 0
            stream.append((rng.choice(lines), 0x100 * number + tag, tlast))
        failing = [lines[0]] if number % 2 else []
        order = list(range(length))
        rng.shuffle(order)
        cases.append((stream, failing, order))
    return cases


def write_outcomes(path, rng):
    with open(path, "w") as out:
        out.write("# Expected outcomes of index streams\n")
        out.write("# Written by model/gen_cases.py from the reference model, do not edit\n")
        for number, (stream, failing, order) in enumerate(outcome_cases(rng)):
            out.write(f"case {number}\n")
            for line, rowtag, tlast in stream:
                out.write(f"index {line:08x} {rowtag:04x} {tlast}\n")
            for line in failing:
                out.write(f"fail {line:08x}\n")
            expected = m.expected_outcome(stream, failing)
            flags = m.tlast_flags(stream, order)
            for position, index in enumerate(order):
                item = expected[index]
                out.write(f"tuple {item['rowtag']:04x} {item['batch']} {item['error']} "
                          f"{item['data'] & 0xFFFFFFFF:08x} {flags[position]}\n")
            out.write("end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(SEED)

    # Write the bench vectors
    files = [
        ("pattern.hex", "Line data pattern: line, then data words 0..15", pattern_records),
        ("requests.hex", "Request words: {valid, gen, entry}, line, R[31:0], R[63:32]", request_records),
        ("frames.hex", "Response frames: line, beats 0..17, parity bits of beats 0..17", frame_records),
        ("pack.hex", "Lane packing: beats 0..3 as {perr, frame, data}, then words 0..2", pack_records),
    ]
    for name, title, make in files:
        path = os.path.join(args.out, name)
        hex_file(path, title, make(rng))
        print(f"wrote {path}")

    # Write the outcome cases
    path = os.path.join(args.out, "outcome.txt")
    write_outcomes(path, rng)
    print(f"wrote {path}")


if __name__ == "__main__":
    main()
