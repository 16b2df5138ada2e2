"""Reference model tests"""

import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))
import gse_model as m  # noqa: E402


def read_hex(name):
    words = []
    with open(os.path.join(CASES, name)) as source:
        for text in source:
            text = text.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words[0], words[1:]


def records(name, size):
    count, words = read_hex(name)
    assert len(words) == count * size
    return [words[i * size:(i + 1) * size] for i in range(count)]


def crc_bytes(data):
    """Bytewise CRC-32/MPEG-2, written apart from the model."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) & 0xFFFFFFFF if crc & 0x80000000 else (crc << 1) & 0xFFFFFFFF
    return crc


# Known answers

def test_crc_catalogue_value():
    assert crc_bytes(b"123456789") == 0x0376E6E7


def test_crc_words_match_bytes():
    rng = random.Random(1)
    for _ in range(50):
        words = [rng.getrandbits(32) for _ in range(17)]
        data = b"".join(w.to_bytes(4, "big") for w in words)
        assert m.crc32_words(words) == crc_bytes(data)


def test_line_fields():
    assert (m.line_set(0x1FE), m.line_bank(0x1FE), m.line_tag(0x1FE)) == (0xFF, 0, 0)
    assert (m.line_set(0x200), m.line_bank(0x200), m.line_tag(0x200)) == (0, 0, 1)
    assert m.line_bank(0x001) == 1
    assert m.line_bank(0x003) == 0
    # every bank and set holds exactly one value of bits 8:0
    seen = {(m.line_bank(v), m.line_set(v)) for v in range(512)}
    assert len(seen) == 512


def test_request_fields():
    word = m.request_encode(5, 0xA7, 0xDEADBEEF)
    assert word & 1
    assert (word >> 1) & 0xFF == 5
    assert (word >> 9) & 0xFF == 0xA7
    assert (word >> 17) & 0xFFFFFFFF == 0xDEADBEEF
    assert (word >> 49) & 0x7F == 0
    check = 0
    for i in range(7):
        check ^= (word >> (8 * i)) & 0xFF
    assert word >> 56 == check
    assert m.request_decode(0) is None


def test_frame_parity_and_header():
    beats = m.frame_encode(3, 9, 0x1234)
    assert len(beats) == 18
    assert [f for _, f, _ in beats] == [1] + [0] * 17
    for data, frame, parity in beats:
        assert (bin(data).count("1") + frame + parity) % 2 == 1
    assert beats[0][0] == 0x0903


# Vectors in tests/cases

def test_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    for name in sorted(os.listdir(tmp_path)):
        with open(tmp_path / name) as fresh, open(os.path.join(CASES, name)) as kept:
            assert fresh.read() == kept.read(), name


def test_pattern_vectors():
    for record in records("pattern.hex", 17):
        line = record[0]
        assert record[1:] == [m.data_word(line, k) for k in range(16)]
        assert m.line_data(line) == sum(w << (32 * k) for k, w in enumerate(record[1:]))


def test_request_vectors():
    refused = 0
    for fields, line, lo, hi in records("requests.hex", 4):
        word = hi << 32 | lo
        decoded = m.request_decode(word)
        if fields >> 16:
            assert decoded == (fields & 0xFF, (fields >> 8) & 0xFF, line)
        else:
            assert decoded is None
            refused += 1
    assert refused > 5


def test_frame_vectors():
    for record in records("frames.hex", 20):
        line, beats, parity = record[0], record[1:19], record[19]
        entry, gen = beats[0] & 0xFF, (beats[0] >> 8) & 0xFF
        encoded = m.frame_encode(entry, gen, line)
        assert beats == [d for d, _, _ in encoded]
        assert parity == sum(p << i for i, (_, _, p) in enumerate(encoded))
        frames, bad = m.frame_unit(encoded)
        assert frames == [(entry, gen, m.line_data(line))] and bad == 0


def test_pack_vectors():
    for record in records("pack.hex", 7):
        beats = [b & ((1 << 33) - 1) for b in record[:4]]
        perr = [b >> 33 for b in record[:4]]
        assert m.pack_group(beats, perr) == record[4:]
        assert m.unpack_group(record[4:]) == (beats, perr)
        assert all(w < 1 << 46 for w in record[4:])


def read_outcomes():
    cases = []
    with open(os.path.join(CASES, "outcome.txt")) as source:
        for text in source:
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "case":
                case = {"stream": [], "fail": [], "tuples": []}
            elif fields[0] == "index":
                case["stream"].append((int(fields[1], 16), int(fields[2], 16), int(fields[3])))
            elif fields[0] == "fail":
                case["fail"].append(int(fields[1], 16))
            elif fields[0] == "tuple":
                case["tuples"].append((int(fields[1], 16), int(fields[2]), int(fields[3]),
                                       int(fields[4], 16), int(fields[5])))
            elif fields[0] == "end":
                cases.append(case)
    return cases


def observed_from(case):
    lines = {tag: line for line, tag, _ in case["stream"]}
    observed = []
    for rowtag, batch, error, _, tlast in case["tuples"]:
        data = 0 if error else m.line_data(lines[rowtag])
        observed.append((rowtag, data, batch, error, tlast))
    return observed


def test_outcome_vectors():
    cases = read_outcomes()
    assert len(cases) == 6
    for case in cases:
        expected = {e["rowtag"]: e for e in m.expected_outcome(case["stream"], case["fail"])}
        for rowtag, batch, error, word0, _ in case["tuples"]:
            assert (expected[rowtag]["batch"], expected[rowtag]["error"]) == (batch, error)
            assert expected[rowtag]["data"] & 0xFFFFFFFF == word0
        assert m.check_output(case["stream"], case["fail"], observed_from(case)) == []


def test_tlast_every_index():
    stream = [(7, tag, 1) for tag in range(70)]
    order = list(range(70))
    assert m.tlast_flags(stream, order) == [1] * 70
    assert [e["batch"] for e in m.expected_outcome(stream)][62:66] == [62, 63, None, None]


def observed_in_order(stream, numbers):
    return [(tag, m.line_data(line), number, 0, tlast)
            for (line, tag, tlast), number in zip(stream, numbers)]


def test_batch_numbers_after_the_first_64():
    stream = [(7, tag, 1) for tag in range(66)]
    numbers = list(range(64)) + [5, 9]
    assert m.check_output(stream, [], observed_in_order(stream, numbers)) == []


def test_batch_number_shared_while_open():
    stream = [(7, tag, 1) for tag in range(66)]
    numbers = list(range(64)) + [5, 9]
    observed = observed_in_order(stream, numbers)
    observed[5], observed[64] = observed[64], observed[5]
    faults = m.check_output(stream, [], observed)
    assert any("reused" in fault for fault in faults)


def test_batch_carries_one_number():
    stream = [(7, tag, 0) for tag in range(70)] + [(7, 70, 1)] + [(8, tag, 1) for tag in range(71, 137)]
    numbers = [0] * 71 + list(range(1, 64)) + [0, 1, 2]
    assert m.check_output(stream, [], observed_in_order(stream, numbers)) == []
    numbers[3] = 1
    faults = m.check_output(stream, [], observed_in_order(stream, numbers))
    assert any("its batch carries" in fault for fault in faults)


# Faults that the checks must catch

@pytest.mark.parametrize("fault", ["data", "batch", "error", "tlast", "missing", "extra"])
def test_check_output_catches(fault):
    case = read_outcomes()[1]
    observed = observed_from(case)
    rowtag, data, batch, error, tlast = observed[0]
    if fault == "data":
        observed[0] = (rowtag, data ^ 1, batch, error, tlast)
    elif fault == "batch":
        observed[0] = (rowtag, data, (batch + 1) % 64, error, tlast)
    elif fault == "error":
        observed[0] = (rowtag, data, batch, error ^ 1, tlast)
    elif fault == "tlast":
        observed[0] = (rowtag, data, batch, error, tlast ^ 1)
    elif fault == "missing":
        observed.pop(0)
    else:
        observed.append((0xFFFF, 0, 0, 0, 0))
    assert m.check_output(case["stream"], case["fail"], observed)


def faulty_frames():
    good = m.frame_encode(1, 2, 0x55)
    parity_fault = list(good)
    data, frame, parity = parity_fault[5]
    parity_fault[5] = (data, frame, parity ^ 1)
    crc_fault = list(good)
    data, frame, _ = crc_fault[7]
    crc_fault[7] = (data ^ 4, frame, m.parity_bit(data ^ 4, frame))
    truncated = good[:9]
    return good, parity_fault, crc_fault, truncated


def test_frame_unit_drops_bad_frames():
    good, parity_fault, crc_fault, truncated = faulty_frames()
    stream = [m.idle_beat(3)] + parity_fault + crc_fault + truncated + good + [m.idle_beat()]
    frames, bad = m.frame_unit(stream)
    assert frames == [(1, 2, m.line_data(0x55))]
    assert bad == 3

    # find the beat that ends each frame
    ends = [position for position, _ in m.frame_outcomes(stream)]
    assert ends == [18, 36, 46, 63]


def test_request_decode_refuses_flips():
    word = m.request_encode(11, 200, 0x0BADF00D)
    for bit in range(1, 64):
        assert m.request_decode(word ^ (1 << bit)) is None


# Drop counters

def quiet(count):
    return [m.quiet_cycle() for _ in range(count)]


def test_bad_frame_counts_on_its_lane():
    for lane in range(m.LANES):
        cycles = quiet(4)
        cycles[1]["lanes"][lane] = "bad"
        reads = m.register_reads(cycles)
        assert [drops for drops, _ in reads] == [0, 0, 1, 1, 1]
        assert [word for _, word in reads] == [0, 0] + [1 << (8 * lane)] * 3


def test_stale_and_lost_count_in_drops_only():
    cycles = quiet(3)
    cycles[0]["lanes"] = ["lost"] * m.LANES
    cycles[0]["stale"] = 1
    cycles[1]["lanes"] = ["bad", "lost", None, "lost"]
    cycles[1]["stale"] = 1
    reads = m.register_reads(cycles)
    assert reads[1] == (5, 0)
    assert reads[2] == (9, 1)
    assert m.lane_counts(reads[3][1]) == [1, 0, 0, 0]


def test_lane_count_saturates_at_255():
    cycles = quiet(300)
    for index, cycle in enumerate(cycles):
        cycle["lanes"][1] = "bad"
        if index < 254:
            cycle["lanes"][2] = "bad"
    reads = m.register_reads(cycles)
    assert m.lane_counts(reads[254][1]) == [0, 254, 254, 0]
    assert m.lane_counts(reads[255][1]) == [0, 255, 254, 0]
    assert reads[300] == (554, 255 << 8 | 254 << 16)


def test_write_clears_counters():
    cycles = quiet(8)
    cycles[0]["lanes"] = ["bad", "bad", "lost", "bad"]
    cycles[1]["stale"] = 1
    cycles[3]["write"] = m.LANE_ERRORS
    cycles[4]["lanes"][2] = "bad"
    cycles[6]["write"] = m.DROPS
    reads = m.register_reads(cycles)
    assert reads[3] == (5, 0x01000101)
    assert reads[4] == (5, 0)
    assert reads[5] == (6, 0x00010000)
    assert reads[7] == (0, 0x00010000)


def test_write_meets_bad_frame():
    cycles = quiet(6)
    cycles[0]["lanes"] = ["bad", "bad", None, "bad"]
    cycles[2]["write"] = m.LANE_ERRORS
    cycles[2]["lanes"] = ["lost", None, "bad", None]
    cycles[2]["stale"] = 1
    cycles[4]["write"] = m.DROPS
    cycles[4]["lanes"] = ["bad", "lost", "bad", "lost"]
    cycles[4]["stale"] = 1
    reads = m.register_reads(cycles)
    assert reads[2] == (3, 0x01000101)
    assert reads[3] == (6, 0x00010000)
    assert reads[5] == (5, 0x00020001)


def test_drops_wrap():
    cycle = m.quiet_cycle()
    cycle["lanes"] = ["bad", None, "lost", None]
    cycle["stale"] = 1
    assert m.count_cycle(m.MASK32 - 1, [7, 0, 0, 0], cycle) == (1, [8, 0, 0, 0])


def random_cycles(rng, count):
    drops = [None] * 12 + ["bad", "lost"]
    writes = [m.DROPS, m.LANE_ERRORS, 0x10]
    cycles = []
    last_write = -3
    for index in range(count):
        cycle = m.quiet_cycle()
        cycle["lanes"] = [rng.choice(drops) for _ in range(m.LANES)]
        cycle["stale"] = int(rng.random() < 0.1)
        # keep accesses three cycles apart, as the port allows
        if index - last_write >= 3 and rng.random() < 0.01:
            cycle["write"] = rng.choice(writes)
            last_write = index
        cycles.append(cycle)
    return cycles


def test_lane_sum_matches_bad_drops():
    cycles = random_cycles(random.Random(1130), 20000)
    reads = m.register_reads(cycles)

    # count bad frames in DROPS from the later of the two clears on
    lane_cleared_last = True
    base = 0
    other = 0
    checked = 0
    for index, (drops, word) in enumerate(reads):
        counts = m.lane_counts(word)
        if lane_cleared_last and max(counts) < m.COUNT_LIMIT:
            assert sum(counts) == (drops - base - other) & m.MASK32, f"cycle {index}"
            checked += 1
        if index == len(cycles):
            break
        cycle = cycles[index]
        if cycle["write"] == m.LANE_ERRORS:
            lane_cleared_last, base, other = True, drops, 0
        elif cycle["write"] == m.DROPS:
            lane_cleared_last, base, other = False, 0, 0
        other += cycle["stale"] + cycle["lanes"].count("lost")
    print(f"relation checked in {checked} of {len(reads)} cycles")
    assert checked > len(reads) // 4


def test_frame_unit_feeds_lane_counts():
    good, parity_fault, crc_fault, truncated = faulty_frames()
    lane_beats = [parity_fault + good, good, crc_fault + truncated + good, [m.idle_beat()] * 40]
    cycles = m.drop_cycles(lane_beats, stale=[3], lost=[(10, 1)])
    reads = m.register_reads(cycles)
    assert reads[-1] == (5, 0x00020001)
    assert [m.frame_unit(beats)[1] for beats in lane_beats] == m.lane_counts(reads[-1][1])

    # count the parity fault in the cycle of its last beat
    assert m.beat_cycle(17) == 6
    assert m.lane_counts(reads[6][1])[0] == 0
    assert m.lane_counts(reads[7][1])[0] == 1


def test_header_run_counts_one_a_cycle():
    header = m.frame_encode(4, 5, 0x77)[0]
    lane_beats = [[header] * 10, [header] * 10]
    assert m.frame_unit(lane_beats[0]) == ([], 9)
    cycles = m.drop_cycles(lane_beats, lost=[(1, 1)])
    reads = m.register_reads(cycles)
    assert reads[-1] == (19, 9 << 8 | 9)
    assert [cycle["lanes"][0] for cycle in cycles] == ["bad"] * 9 + [None]
    assert [cycle["lanes"][1] for cycle in cycles] == ["bad", "lost"] + ["bad"] * 8


def test_waiting_drops_are_capped():
    # Ten bad frames in one cycle: one is reported and seven wait, the last two are lost.
    drops = m.lane_drops([5] * 10, [])
    assert sorted(drops) == list(range(5, 13))
    assert set(drops.values()) == {"bad"}


# STATUS.ERROR

def test_error_set_by_bad_frame_on_each_lane():
    for lane in range(m.LANES):
        cycles = quiet(4)
        cycles[1]["lanes"][lane] = "bad"
        assert m.error_reads(cycles) == [0, 0, 1, 1, 1]
        # the same read that first shows the lane count shows the flag
        assert [word != 0 for _, word in m.register_reads(cycles)] == [False, False, True, True, True]


def test_error_set_by_failed_release():
    cycles = quiet(4)
    cycles[2]["fail"] = 1
    assert m.error_reads(cycles) == [0, 0, 0, 1, 1]


def test_error_ignores_stale_and_lost_frames():
    cycles = quiet(4)
    cycles[0]["stale"] = 1
    cycles[1]["lanes"] = ["lost"] * m.LANES
    cycles[2]["write"] = m.LANE_ERRORS
    assert m.error_reads(cycles) == [0] * 5
    assert m.register_reads(cycles)[-1] == (5, 0)


def test_error_set_at_saturated_count():
    cycles = quiet(260)
    for cycle in cycles[:255]:
        cycle["lanes"][3] = "bad"
    cycles[256]["write"] = m.STATUS
    cycles[258]["lanes"][3] = "bad"
    reads = m.register_reads(cycles)
    errors = m.error_reads(cycles)
    assert m.lane_counts(reads[256][1])[3] == 255 and errors[256] == 1
    assert errors[257] == 0
    assert m.lane_counts(reads[259][1])[3] == 255 and reads[259][0] == 256
    assert errors[259] == 1


def test_status_write_clears_error():
    cycles = quiet(6)
    cycles[0]["lanes"][1] = "bad"
    cycles[3]["write"] = m.STATUS
    assert m.error_reads(cycles) == [0, 1, 1, 1, 0, 0, 0]
    # from either start value
    assert m.error_reads(cycles[1:], error=1)[3:] == [0, 0, 0]


def test_error_at_status_write_edge_wins():
    for event in ("bad", "fail"):
        cycles = quiet(5)
        cycles[0]["lanes"][0] = "bad"
        cycles[2]["write"] = m.STATUS
        if event == "bad":
            cycles[2]["lanes"][2] = "bad"
        else:
            cycles[2]["fail"] = 1
        assert m.error_reads(cycles) == [0, 1, 1, 1, 1, 1]

        # one cycle later the write clears the new error too
        cycles[2]["write"] = None
        cycles[3]["write"] = m.STATUS
        assert m.error_reads(cycles) == [0, 1, 1, 1, 0, 0]


def test_other_writes_leave_error():
    for address in (m.DROPS, m.LANE_ERRORS, 0x00, 0x04, 0x0C, 0x2C):
        cycles = quiet(3)
        cycles[0]["fail"] = 1
        cycles[1]["write"] = address
        assert m.error_reads(cycles) == [0, 1, 1, 1]


def test_core_reset_clears_error_and_counts():
    cycles = quiet(12)
    cycles[0]["lanes"] = ["bad", None, "lost", None]
    for cycle in cycles[2:10]:
        cycle["reset"] = 1
    cycles[4]["lanes"][1] = "bad"
    cycles[5]["fail"] = 1
    errors = m.error_reads(cycles)
    reads = m.register_reads(cycles)
    assert errors[1:3] == [1, 1] and reads[2] == (2, 1)
    assert errors[3:] == [0] * 10
    assert reads[3:] == [(0, 0)] * 10


def test_error_start_value_cleared_by_reset():
    # The flag has no reset pin: a start value stays until the first cycle in reset.
    assert m.error_reads(quiet(3), error=1) == [1, 1, 1, 1]
    cycles = quiet(12)
    for cycle in cycles[:8]:
        cycle["reset"] = 1
    for start in (0, 1):
        reads = m.error_reads(cycles, error=start)
        assert reads[0] == start and reads[1:] == [0] * 12


def test_firmware_order_loses_no_error():
    # Clear ERROR, then read the counters: an error that a later read counts after the clear sets ERROR.
    rng = random.Random(1301)
    addresses = [m.STATUS, m.LANE_ERRORS, m.DROPS, 0x2C]
    cycles = []
    last_write = -3
    for index in range(20000):
        cycle = m.quiet_cycle()
        cycle["lanes"] = [rng.choice([None] * 40 + ["bad", "lost"]) for _ in range(m.LANES)]
        cycle["stale"] = int(rng.random() < 0.02)
        cycle["fail"] = int(rng.random() < 0.01)
        if index - last_write >= 3 and rng.random() < 0.1:
            cycle["write"] = rng.choice(addresses)
            last_write = index
        cycles.append(cycle)
    errors = m.error_reads(cycles)

    # count every error seen since reset, saturation aside
    seen = [0]
    for cycle in cycles:
        seen.append(seen[-1] + cycle["lanes"].count("bad") + cycle["fail"])

    clears = [index for index, cycle in enumerate(cycles) if cycle["write"] == m.STATUS]
    checked = 0
    for number, clear in enumerate(clears):
        end = clears[number + 1] if number + 1 < len(clears) else len(cycles)
        for read in range(clear + 1, end + 1):
            # count the errors of the clear's own cycle on
            assert errors[read] == int(seen[read] > seen[clear]), f"clear in cycle {clear}, read {read}"
            checked += 1
    edge_errors = sum(1 for clear in clears if seen[clear + 1] > seen[clear])
    print(f"{len(clears)} clears, {edge_errors} with an error at their edge, {checked} reads checked")
    assert edge_errors > 10 and checked > 15000
