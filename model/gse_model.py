"""Pianola-GSE reference model"""

MASK32 = 0xFFFFFFFF
CRC_POLY = 0x04C11DB7
CRC_PRESET = 0xFFFFFFFF
BEATS_PER_FRAME = 18
DATA_BEATS = 16
BATCHES = 64
ENTRIES = 40
LANES = 4
STATUS = 0x08
DROPS = 0x28
LANE_ERRORS = 0x30
COUNT_LIMIT = 255
CORE_PS = 1250
BEAT_PS = 500


# Line address fields

def line_set(line):
    return (line >> 1) & 0xFF


def line_bank(line):
    return bin(line & 0x1FF).count("1") & 1


def line_tag(line):
    return (line >> 9) & 0x7FFFFF


# Line data pattern

def data_word(line, beat):
    """Word `beat` (0..15) of line `line`, a 32-bit hash of both."""
    x = (line * 0x9E3779B1 + beat * 0x85EBCA77 + 0x2545F491) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    return x


def line_data(line):
    """The 512-bit line as tup_tdata carries it, beat k at bits [32k+31:32k]."""
    value = 0
    for k in range(DATA_BEATS):
        value |= data_word(line, k) << (32 * k)
    return value


# Request word

def request_check(word):
    check = 0
    for i in range(7):
        check ^= (word >> (8 * i)) & 0xFF
    return check


def request_encode(entry, gen, line):
    word = 1 | (entry & 0xFF) << 1 | (gen & 0xFF) << 9 | (line & MASK32) << 17
    return word | request_check(word) << 56


def request_decode(word):
    """Return (entry, gen, line) for a valid word, None for idle or a bad word."""
    if not word & 1:
        return None
    if (word >> 49) & 0x7F:
        return None
    if (word >> 56) & 0xFF != request_check(word):
        return None
    return (word >> 1) & 0xFF, (word >> 9) & 0xFF, (word >> 17) & MASK32


def request_halves(word):
    """The two DDR beats: R[31:0] in the high phase of tx_fclk, then R[63:32]."""
    return word & MASK32, (word >> 32) & MASK32


# Response frame

def crc32_words(words, crc=CRC_PRESET):
    for word in words:
        for i in range(31, -1, -1):
            feedback = ((crc >> 31) ^ (word >> i)) & 1
            crc = (crc << 1) & MASK32
            if feedback:
                crc ^= CRC_POLY
    return crc


def parity_bit(data, frame):
    """Odd parity: data, frame and parity together hold an odd number of ones."""
    return (bin(data & MASK32).count("1") + frame + 1) & 1


def header_word(entry, gen):
    return (entry & 0xFF) | (gen & 0xFF) << 8


def frame_words(entry, gen, line):
    words = [header_word(entry, gen)]
    words += [data_word(line, k) for k in range(DATA_BEATS)]
    words.append(crc32_words(words))
    return words


def frame_encode(entry, gen, line):
    """18 beats of (data, frame, parity) for one answer."""
    beats = []
    for i, word in enumerate(frame_words(entry, gen, line)):
        frame = 1 if i == 0 else 0
        beats.append((word, frame, parity_bit(word, frame)))
    return beats


def idle_beat(data=0):
    return (data & MASK32, 0, parity_bit(data, 0))


def frame_outcomes(beats):
    """Frame unit over a beat stream, one (position, frame) for each frame it ends.

    position is the beat that ends the frame. frame is (entry, gen, data) for
    a good frame and None for a frame dropped for parity, CRC or truncation.
    """
    outcomes = []
    current = None
    for position, (data, frame, parity) in enumerate(beats):
        parity_ok = parity_bit(data, frame) == parity
        if current is None:
            if frame and parity_ok:
                current = {"words": [data], "ok": True}
            continue
        if frame:
            # Drop the truncated frame, then start on the new header if it is clean.
            outcomes.append((position, None))
            current = {"words": [data], "ok": True} if parity_ok else None
            continue
        current["words"].append(data)
        current["ok"] = current["ok"] and parity_ok
        if len(current["words"]) == BEATS_PER_FRAME:
            outcomes.append((position, frame_verdict(current)))
            current = None
    return outcomes


def frame_verdict(current):
    words = current["words"]
    if not current["ok"] or crc32_words(words[:17]) != words[17]:
        return None
    data_value = 0
    for k in range(DATA_BEATS):
        data_value |= words[1 + k] << (32 * k)
    return words[0] & 0xFF, (words[0] >> 8) & 0xFF, data_value


def frame_unit(beats):
    """Frame unit over a beat stream.

    Returns (frames, bad) where frames lists (entry, gen, data) of good frames
    and bad counts frames dropped for parity, CRC or truncation.
    """
    outcomes = frame_outcomes(beats)
    frames = [frame for _, frame in outcomes if frame is not None]
    return frames, len(outcomes) - len(frames)


# Receive lane packing

def beat_value(data, frame):
    return (data & MASK32) | (frame & 1) << 32


def pack_group(beats, perr):
    """Pack four 33-bit beats into three 46-bit elastic-buffer words."""
    b0, b1, b2, b3 = beats
    w0 = b0 | (b1 & 0x7FF) << 33
    w1 = (b1 >> 11) | (b2 & 0x3FFFFF) << 22
    w2 = (b2 >> 22) | b3 << 11
    w0 |= (perr[0] & 1) << 44
    w1 |= (perr[1] & 1) << 44
    w2 |= (perr[2] & 1) << 44 | (perr[3] & 1) << 45
    return [w0, w1, w2]


def unpack_group(words):
    """Inverse of pack_group: four beats and their parity-error flags."""
    w0, w1, w2 = words
    low = (1 << 44) - 1
    bits = (w0 & low) | (w1 & low) << 44 | (w2 & low) << 88
    beats = [(bits >> (33 * i)) & ((1 << 33) - 1) for i in range(4)]
    perr = [(w0 >> 44) & 1, (w1 >> 44) & 1, (w2 >> 44) & 1, (w2 >> 45) & 1]
    return beats, perr


# Drop counters of the register port

def quiet_cycle():
    """One core cycle for the counters: each lane's drop, a stale frame, a failed release, a write, a core reset."""
    return {"lanes": [None] * LANES, "stale": 0, "fail": 0, "write": None, "reset": 0}


def lane_errors_word(counts):
    word = 0
    for lane, count in enumerate(counts):
        word |= count << (8 * lane)
    return word


def lane_counts(word):
    return [(word >> (8 * lane)) & 0xFF for lane in range(LANES)]


def count_cycle(drops, counts, cycle):
    """DROPS and the lane counts after the edge that ends `cycle`.

    Each lane drops at most one frame a cycle, "bad" or "lost". A write in
    the cycle before its ack cycle clears first, and the cycle's drops are
    counted after the clear. A cycle in core reset clears both and counts
    nothing.
    """
    if cycle["reset"]:
        return 0, [0] * LANES
    if cycle["write"] == DROPS:
        drops = 0
    if cycle["write"] == LANE_ERRORS:
        counts = [0] * LANES
    lanes = cycle["lanes"]
    drops = (drops + cycle["stale"] + sum(drop is not None for drop in lanes)) & MASK32
    counts = [min(count + (drop == "bad"), COUNT_LIMIT) for count, drop in zip(counts, lanes)]
    return drops, counts


def register_reads(cycles):
    """(DROPS, LANE_ERRORS) held in each cycle from reset, one more than cycles.

    Entry c is what a read returns when cycle c is the cycle before its ack
    cycle, so a drop in that cycle shows only in a later read.
    """
    drops = 0
    counts = [0] * LANES
    reads = [(drops, lane_errors_word(counts))]
    for cycle in cycles:
        drops, counts = count_cycle(drops, counts, cycle)
        reads.append((drops, lane_errors_word(counts)))
    return reads


def error_cycle(error, cycle):
    """STATUS.ERROR after the edge that ends `cycle`.

    A bad frame on any lane, also one that a count held at 255 leaves out,
    and a failed release set it. A STATUS write in the cycle before its ack
    cycle clears it, but an error at that edge leaves it set. A cycle in core
    reset clears it.
    """
    if cycle["reset"]:
        return 0
    event = "bad" in cycle["lanes"] or cycle["fail"] > 0
    return int(event or (error and cycle["write"] != STATUS))


def error_reads(cycles, error=0):
    """STATUS.ERROR held in each cycle, one more than cycles, as register_reads.

    error is the value before the first cycle, which a cycle in core reset
    clears.
    """
    reads = [error]
    for cycle in cycles:
        error = error_cycle(error, cycle)
        reads.append(error)
    return reads


def beat_cycle(position):
    """Core cycle in which beat `position` of a lane arrives, 2.5 beats a cycle."""
    return position * BEAT_PS // CORE_PS


WAITING_DROPS = 7


def lane_drops(bad_cycles, lost_cycles):
    """Map of cycle to "bad" or "lost" for one lane, at most one drop a cycle.

    A lost frame keeps its cycle and a bad frame takes the next free one, so
    a run of headers that truncate each other is counted over several cycles.
    Bad frames beyond WAITING_DROPS waiting are not counted at all.
    """
    drops = {cycle: "lost" for cycle in lost_cycles}
    cycle = 0
    for wanted in sorted(bad_cycles):
        # Up to WAITING_DROPS wait behind the one reported in this cycle, and a further one is lost.
        if sum(1 for at, kind in drops.items() if kind == "bad" and at >= wanted) > WAITING_DROPS:
            continue
        cycle = max(cycle, wanted)
        while cycle in drops:
            cycle += 1
        drops[cycle] = "bad"
    return drops


def drop_cycles(lane_beats, stale=(), lost=(), writes=None):
    """Counter cycles from the beat stream of each lane.

    Every frame that frame_outcomes drops is bad on its lane in the cycle of
    the beat that ends it. stale lists cycles with a stale frame at the fill,
    lost lists (cycle, lane) pairs and writes maps a cycle to the address
    written with its ack in the next cycle.
    """
    writes = writes or {}
    lanes = []
    for lane, beats in enumerate(lane_beats):
        bad = [beat_cycle(position) for position, frame in frame_outcomes(beats) if frame is None]
        lanes.append(lane_drops(bad, [cycle for cycle, which in lost if which == lane]))

    # run on until the last drop or write
    last = max([0, *stale, *writes] + [max(drops, default=0) for drops in lanes])
    cycles = []
    for index in range(last + 1):
        cycle = quiet_cycle()
        cycle["lanes"] = [drops.get(index) for drops in lanes] + [None] * (LANES - len(lanes))
        cycle["stale"] = int(index in stale)
        cycle["write"] = writes.get(index)
        cycles.append(cycle)
    return cycles


# Transactions

def expected_outcome(stream, failing_lines=()):
    """Expected tuple of every accepted index.

    stream lists (line, rowtag, tlast) in acceptance order. A line in
    failing_lines is released with the error bit and zero data.
    Each result holds rowtag, line, data, batch, error and the batch
    instance (the count of TLAST indices accepted before it). The stream
    fixes the batch number only for the first 64 batches after a reset,
    which take 0 to 63 in order. Later numbers depend on which batches are
    still open, and batch is None for them.
    """
    failing = set(failing_lines)
    results = []
    instance = 0
    for line, rowtag, tlast in stream:
        error = 1 if line in failing else 0
        results.append({
            "rowtag": rowtag,
            "line": line,
            "data": 0 if error else line_data(line),
            "batch": instance if instance < BATCHES else None,
            "error": error,
            "instance": instance,
        })
        if tlast:
            instance += 1
    return results


def tlast_flags(stream, order):
    """TLAST of each tuple when the tuples leave in `order`.

    order lists positions in stream. TLAST marks the last tuple of a batch
    instance that a TLAST index closed.
    """
    closed = set()
    instance = 0
    instances = []
    for _, _, tlast in stream:
        instances.append(instance)
        if tlast:
            closed.add(instance)
            instance += 1
    last_position = {}
    for position, index in enumerate(order):
        last_position[instances[index]] = position
    return [1 if instances[index] in closed and last_position[instances[index]] == position else 0
            for position, index in enumerate(order)]


def batch_faults(expected, order, numbers):
    """Faults of the batch numbers of tuples that leave in `order`.

    Every tuple of a batch instance carries one number, and two instances
    with one number never interleave: the earlier one is complete before
    the later one starts, so all its tuples leave first.
    """
    faults = []
    carried = {}
    latest = {}
    for index, number in zip(order, numbers):
        item = expected[index]
        instance = item["instance"]
        if item["batch"] is not None and number != item["batch"]:
            faults.append(f"row tag {item['rowtag']:#x}: batch {number}, expected {item['batch']}")
        if carried.setdefault(instance, number) != number:
            faults.append(f"row tag {item['rowtag']:#x}: batch {number}, its batch carries {carried[instance]}")
            continue
        if latest.setdefault(number, instance) > instance:
            faults.append(f"row tag {item['rowtag']:#x}: batch {number} reused before instance {instance} ended")
        latest[number] = max(latest[number], instance)
    return faults


def check_output(stream, failing_lines, observed):
    """Compare observed tuples (rowtag, data, batch, error, tlast) with the stream.

    Returns a list of faults, empty when the output is correct.
    """
    expected = expected_outcome(stream, failing_lines)
    by_tag = {}
    for index, item in enumerate(expected):
        by_tag[item["rowtag"]] = index
    faults = []
    order = []
    numbers = []
    seen = set()
    for rowtag, data, batch, error, _ in observed:
        index = by_tag.get(rowtag)
        if index is None:
            faults.append(f"tuple for row tag {rowtag:#x} never sent")
            continue
        if index in seen:
            faults.append(f"second tuple for row tag {rowtag:#x}")
            continue
        seen.add(index)
        order.append(index)
        numbers.append(batch)
        item = expected[index]
        if (data, error) != (item["data"], item["error"]):
            faults.append(f"row tag {rowtag:#x}: wrong data or error")
    faults.extend(batch_faults(expected, order, numbers))
    for index in range(len(expected)):
        if index not in seen:
            faults.append(f"no tuple for row tag {expected[index]['rowtag']:#x}")
    if not faults:
        flags = tlast_flags(stream, order)
        for position, (rowtag, _, _, _, tlast) in enumerate(observed):
            if tlast != flags[position]:
                faults.append(f"row tag {rowtag:#x}: TLAST {tlast}, expected {flags[position]}")
    return faults

