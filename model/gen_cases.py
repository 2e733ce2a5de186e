# Turbot-BPC test case generator

import copy
import math
import random
import struct
import sys
import time
from collections import Counter
from pathlib import Path

import bpc_model as bpc

ALPHABET = list(range(0x60, 0x80))
SMALL = list(range(0x01, 0x10)) + list(range(0xF1, 0x100))
EXPONENT = list(range(0x38, 0x48)) + list(range(0xB8, 0xC8))
ALL_BYTES = list(range(256))

UNCODABLE_ZERO = 0x10
UNCODABLE_13 = 0x85
UNCODABLE_14 = 0x95
UNCODABLE_15 = 0xA5


# Code tables

def reverse_bits(value, width):
    result = 0
    for i in range(width):
        result |= ((value >> i) & 1) << (width - 1 - i)
    return result


def prefix_code(lengths):
    """Return {symbol: (length, code)} with codes sent bit 0 first."""
    kraft = sum(2.0 ** -length for length in lengths.values())
    assert kraft <= 1.0, kraft
    codes = {}
    code = 0
    previous = 0
    for symbol, length in sorted(lengths.items(), key=lambda item: (item[1], item[0])):
        code <<= length - previous
        codes[symbol] = (length, reverse_bits(code, length))
        code += 1
        previous = length
    return codes


def code_tables():
    """Return the 256 code-table words that every case loads."""
    tables = []

    # table 0, 32-symbol alphabet, everything else uncodable
    entries = {symbol: (0, 0) for symbol in ALL_BYTES}
    entries.update(prefix_code({symbol: 5 for symbol in ALPHABET}))
    for base, length in ((0x80, 13), (0x90, 14), (0xA0, 15)):
        for symbol in range(base, base + 16):
            entries[symbol] = (length, (symbol * 0x9D) & 0xFFF)
    tables.append(entries)

    # table 1, bytes near zero
    lengths = {symbol: 11 for symbol in ALL_BYTES}
    lengths[0] = 2
    lengths.update({symbol: 6 for symbol in SMALL})
    tables.append(prefix_code(lengths))

    # table 2, flat 8-bit code
    tables.append(prefix_code({symbol: 8 for symbol in ALL_BYTES}))

    # table 3, float exponent bytes
    lengths = {symbol: 10 for symbol in ALL_BYTES}
    lengths.update({symbol: 6 for symbol in EXPONENT})
    tables.append(prefix_code(lengths))

    words = []
    for symbol in ALL_BYTES:
        word = 0
        for table, entries in enumerate(tables):
            length, code = entries[symbol]
            word |= (length << 12 | code) << (16 * table)
        words.append(word)
    return words


# Plane data

class Plane:
    """Bytes of one plane of a stream, with the start of every 4-byte sequence."""

    def __init__(self, rng):
        self.rng = rng
        self.data = bytearray()
        self.seen = set()

    def __len__(self):
        return len(self.data)

    def append(self, value):
        self.data.append(value)
        if len(self.data) >= 4:
            self.seen.add(bytes(self.data[-4:]))

    def fresh(self, count, alphabet=ALL_BYTES):
        """Append bytes so that no 4-byte sequence occurs twice in the plane."""
        for _ in range(count):
            for _ in range(200):
                value = self.rng.choice(alphabet)
                if len(self.data) < 3 or bytes(self.data[-3:]) + bytes([value]) not in self.seen:
                    break
            else:
                raise RuntimeError("alphabet too small for unique sequences")
            self.append(value)

    def copy(self, distance, length):
        for _ in range(length):
            self.append(self.data[-distance])

    def random(self, count, alphabet=ALL_BYTES):
        for _ in range(count):
            self.append(self.rng.choice(alphabet))

    def matches(self, count, alphabet=ALL_BYTES, literal_run=(1, 3)):
        """Append count bytes of copies from recent history and literals."""
        end = len(self.data) + count
        if len(self.data) < 8:
            self.fresh(8, alphabet)
        while len(self.data) < end:
            distance = self.rng.randint(1, min(bpc.MAX_DISTANCE, len(self.data)))
            length = min(self.rng.randint(4, 40), end - len(self.data))
            self.copy(distance, length)
            self.fresh(min(self.rng.randint(*literal_run), max(0, end - len(self.data))), alphabet)

    def small(self, count):
        for _ in range(count):
            self.append(0 if self.rng.random() < 0.5 else self.rng.choice(SMALL))

    def pad(self, length, alphabet=ALL_BYTES):
        self.fresh(length - len(self.data), alphabet)


def planes_to_beats(planes):
    lanes = len(planes[0])
    assert all(len(plane) == lanes for plane in planes) and lanes % 4 == 0
    return bpc.join_planes([plane.data if isinstance(plane, Plane) else plane for plane in planes], lanes // 4)


def float_beats(fmt, values):
    """Return beats holding FP32 or BF16 values, value 0 in the low bits."""
    words = [struct.unpack("<I", struct.pack("<f", value))[0] for value in values]
    if fmt == bpc.BF16:
        halves = [word >> 16 for word in words]
        words = [halves[i] | halves[i + 1] << 16 for i in range(0, len(halves), 2)]
    assert len(words) % 4 == 0
    return [words[i] | words[i + 1] << 32 | words[i + 2] << 64 | words[i + 3] << 96
            for i in range(0, len(words), 4)]


def smooth(count, rng, scale=100.0):
    phase = rng.random() * 6.28
    return [scale * math.sin(phase + i / 50) + 0.03 * scale * math.cos(i / 7) for i in range(count)]


def walk(count, rng):
    value = 1.0
    values = []
    for _ in range(count):
        value += rng.gauss(0, 0.01)
        values.append(value)
    return values


def small_exponent(count, rng):
    value = 8
    values = []
    for _ in range(count):
        value = max(0, min(63, value + rng.randint(-2, 2)))
        values.append(value / 16)
    return values


def stream(fmt, beats, other_tuser=None):
    return bpc.stream_beats(fmt, beats, other_tuser)


# Cases

def case_workload_raw(rng):
    planes = [Plane(rng) for _ in range(4)]
    for plane in planes:
        plane.random(32 * 256)
    return stream(bpc.FP32, planes_to_beats(planes)), 0xF


def case_workload_literal(rng):
    planes = [Plane(rng) for _ in range(4)]
    for plane in planes:
        plane.fresh(32 * 256, ALPHABET)
    return stream(bpc.FP32, planes_to_beats(planes)), 0xF


def case_workload_match(rng):
    planes = [Plane(rng) for _ in range(4)]
    for plane in planes:
        plane.matches(32 * 256)
    return stream(bpc.FP32, planes_to_beats(planes)), 0xF


def case_formats(rng):
    beats = []
    beats += stream(bpc.FP32, float_beats(bpc.FP32, smooth(600, rng)), bpc.BF16)
    beats += stream(bpc.BF16, float_beats(bpc.BF16, walk(1000, rng)), bpc.FP32)
    beats += stream(bpc.FP32, float_beats(bpc.FP32, small_exponent(1024, rng)), bpc.BF16)
    beats += stream(bpc.BF16, float_beats(bpc.BF16, small_exponent(512, rng)), bpc.FP32)
    beats += stream(bpc.FP32, float_beats(bpc.FP32, walk(520, rng)), bpc.BF16)
    return beats, 0xF


def case_short(rng):
    beats = []
    for length in (1, 5, 96):
        beats += stream(bpc.FP32, float_beats(bpc.FP32, smooth(4 * length, rng)))
        beats += stream(bpc.BF16, float_beats(bpc.BF16, walk(8 * length, rng)))
    for length in (1, 5, 96):
        beats += stream(bpc.BF16, float_beats(bpc.BF16, small_exponent(8 * length, rng)))
        beats += stream(bpc.FP32, float_beats(bpc.FP32, smooth(4 * length, rng, 3.0)))
    return beats, 0xF


def mixed_block(plane, kind):
    if kind == "alphabet":
        plane.fresh(256, ALPHABET)
    elif kind == "small":
        plane.small(256)
    elif kind == "flat":
        plane.matches(256, ALL_BYTES, (6, 12))
    elif kind == "exponent":
        plane.fresh(256, EXPONENT)
    elif kind == "match":
        plane.matches(256)
    else:
        plane.random(256)


def case_backpressure(rng):
    kinds = ["random", "alphabet", "match", "small", "exponent"]
    planes = [Plane(rng) for _ in range(4)]
    for block in range(5):
        for number, plane in enumerate(planes):
            mixed_block(plane, kinds[(block + number) % len(kinds)])
    beats = stream(bpc.FP32, planes_to_beats(planes))
    beats += stream(bpc.BF16, float_beats(bpc.BF16, walk(8 * 74, rng)))
    return beats, 0xF


def case_after_reset(rng):
    planes = [Plane(rng) for _ in range(4)]
    for plane in planes:
        plane.matches(40)
    return stream(bpc.FP32, planes_to_beats(planes)), 0x0


TABLE_KINDS = ["alphabet", "small", "flat", "exponent", "random"]


def table_planes(rng):
    planes = [Plane(rng) for _ in range(4)]
    for block in range(10):
        for number, plane in enumerate(planes):
            mixed_block(plane, TABLE_KINDS[(block + number) % len(TABLE_KINDS)])
    return planes


def case_tables(rng):
    return stream(bpc.FP32, planes_to_beats(table_planes(rng))), 0xF


def case_table_enable(rng):
    return stream(bpc.FP32, planes_to_beats(table_planes(rng))), 0xA


def case_directed_r6(rng):
    planes = [Plane(rng) for _ in range(4)]
    for plane in planes:
        plane.fresh(8)
        for distance in range(1, 49):
            plane.fresh(distance)
            plane.copy(distance, 4 + (distance * 13) % 32)
        for distance in range(1, 49):
            plane.fresh(distance)
            plane.copy(distance, bpc.MAX_MATCH)
    length = 256 * math.ceil(max(len(plane) for plane in planes) / 256)
    for plane in planes:
        plane.pad(length)
    return stream(bpc.FP32, planes_to_beats(planes)), 0xF


def case_directed_r14(rng):
    planes = [Plane(rng) for _ in range(4)]
    for plane in planes:
        plane.fresh(256, ALPHABET)
        for block in range(1, 8):
            boundary = 256 * block
            plane.pad(boundary + 20, ALPHABET)
            plane.copy(len(plane) - (boundary - 3), 4)
            plane.pad(boundary + 40, ALPHABET)
            plane.copy(len(plane) - (boundary - 2), 4)
            plane.pad(boundary + 60, ALPHABET)
            plane.copy(len(plane) - (boundary - 1), 4)
            plane.pad(boundary + 80, ALPHABET)
            plane.copy(len(plane) - (boundary - 3), 20)
            plane.pad(boundary + 256, ALPHABET)
    return stream(bpc.FP32, planes_to_beats(planes)), 0xF


def alphabet_with_matches(plane, end, uncodable=None):
    """Append alphabet bytes with a few copies up to end, one uncodable literal in it."""
    start = len(plane)
    plane.fresh(60, ALPHABET)
    if uncodable is not None:
        plane.append(uncodable)
    while len(plane) < end - 40:
        plane.fresh(14, ALPHABET)
        distance = plane.rng.randint(20, len(plane) - start)
        plane.copy(distance, 18)
    plane.pad(end, ALPHABET)


def case_directed_r15(rng):
    planes = [Plane(rng) for _ in range(4)]
    for plane in planes:
        for block, symbol in enumerate((UNCODABLE_ZERO, UNCODABLE_13, UNCODABLE_14, UNCODABLE_15)):
            alphabet_with_matches(plane, 256 * block + 256, symbol)

        # uncodable symbol only inside a match
        source = plane.data.rindex(UNCODABLE_15) - 10
        plane.fresh(30, ALPHABET)
        plane.copy(len(plane) - source, 24)
        alphabet_with_matches(plane, 256 * 5)

        # uncodable symbol among the last three literals
        plane.pad(256 * 6 - 2, ALPHABET)
        plane.append(UNCODABLE_ZERO)
        plane.fresh(1, ALPHABET)
    return stream(bpc.FP32, planes_to_beats(planes)), 0xF


def case_one_block(rng):
    beats = stream(bpc.FP32, float_beats(bpc.FP32, smooth(256, rng)))
    beats += stream(bpc.BF16, float_beats(bpc.BF16, walk(512, rng)))
    planes = [Plane(rng) for _ in range(4)]
    for plane in planes:
        plane.matches(256)
    beats += stream(bpc.FP32, planes_to_beats(planes))
    return beats, 0xF


def case_long_stream(rng):
    # Place each marker twice, 65,541 bytes apart, in zeros. The head entry
    # left by the first copy then reads as a distance of 5 at the second.
    length = 272 * 256
    planes = []
    for _ in range(4):
        plane = Plane(rng)
        plane.random(512)
        data = plane.data + bytearray(length - 512)
        for index in range(24):
            position = 1000 + 97 * index + rng.randint(0, 40)
            marker = bytes(rng.randint(1, 255) for _ in range(4))
            data[position:position + 4] = marker
            data[position + 65541:position + 65545] = marker
        planes.append(data)
    return stream(bpc.FP32, bpc.join_planes(planes, length // 4)), 0xF


# Token buffer corners

STREAM_END_MATCH = 34
RUN_START = 200
RUN_MATCH = 249


def head_misses(engine, block, first):
    """Return the offsets of a block that find no valid head candidate, and the block's tokens."""
    tokens = copy.deepcopy(engine).search(block, first)
    probe = copy.deepcopy(engine)
    if first:
        probe.history = bytearray()
        probe.deferred = []
    base = len(probe.history)
    probe.history += block
    for position in probe.deferred:
        probe.insert(position)
    misses = set()
    for offset in range(bpc.BLOCK_BYTES - 3):
        if not probe.distance(probe.insert(base + offset), base + offset):
            misses.add(offset)
    return misses, tokens


def stream_end_block(plane):
    """Append a block that ends in a 34-byte match up to byte 253 and three literals."""
    plane.fresh(bpc.BLOCK_BYTES - 3 - STREAM_END_MATCH)
    distance = plane.rng.randint(40, 120)
    plane.copy(distance, STREAM_END_MATCH)
    plane.fresh(1, [value for value in ALL_BYTES if value != plane.data[-distance]])
    plane.fresh(2)


def literal_run_block(plane, engine, first):
    """Append a block whose bytes 200 to 248 find no valid head candidate and whose last 7 bytes are one match."""
    rng = plane.rng
    distance = rng.randint(12, 40)
    run = bytearray(rng.randrange(256) for _ in range(RUN_MATCH - RUN_START))

    def score(candidate):
        block = bytearray(RUN_START) + candidate
        for _ in range(bpc.BLOCK_BYTES - RUN_MATCH):
            block.append(block[-distance])
        misses, tokens = head_misses(engine, bytes(block), first)
        last = tokens[-1]
        value = sum(1 for offset in range(RUN_START, RUN_MATCH) if offset in misses)
        if last.is_match and last.position == RUN_MATCH:
            value += 100
        return value, block

    # Change one byte at a time, keeping every change that loses nothing
    best, block = score(run)
    target = RUN_MATCH - RUN_START + 100
    for _ in range(20000):
        if best == target:
            break
        trial = bytearray(run)
        trial[rng.randrange(len(trial))] = rng.randrange(256)
        value, trial_block = score(trial)
        if value >= best:
            best, block, run = value, trial_block, trial
    if best != target:
        raise RuntimeError("no literal run without head candidates found")
    for value in block:
        plane.append(value)


def case_stream_end(rng):
    planes = [Plane(rng) for _ in range(4)]
    engines = [bpc.Engine() for _ in range(4)]
    beats = []
    for layout in (["end"], ["zero"] * 4 + ["run", "run", "end"], ["end"]):
        start = len(planes[0])
        for index, kind in enumerate(layout):
            for plane, engine in zip(planes, engines):
                if kind == "end":
                    stream_end_block(plane)
                elif kind == "zero":
                    for _ in range(bpc.BLOCK_BYTES):
                        plane.append(0)
                else:
                    literal_run_block(plane, engine, index == 0)
                engine.search(bytes(plane.data[-bpc.BLOCK_BYTES:]), index == 0)
        beats += stream(bpc.FP32, planes_to_beats([plane.data[start:] for plane in planes]))
    return beats, 0x0


CASES = [
    ("workload_raw", case_workload_raw),
    ("workload_literal", case_workload_literal),
    ("workload_match", case_workload_match),
    ("formats", case_formats),
    ("short", case_short),
    ("backpressure", case_backpressure),
    ("after_reset", case_after_reset),
    ("tables", case_tables),
    ("table_enable", case_table_enable),
    ("directed_r6", case_directed_r6),
    ("directed_r14", case_directed_r14),
    ("directed_r15", case_directed_r15),
    ("one_block", case_one_block),
    ("long_stream", case_long_stream),
    ("stream_end", case_stream_end),
]


# Checks on the intended content

def plane_results(frames):
    return [(number, plane, result)
            for number, frame in enumerate(frames)
            for plane, result in enumerate(frame.planes)]


def check_case(name, frames):
    """Assert what the case was built to show and return a note on it."""
    results = plane_results(frames)
    modes = Counter(result.mode for _, _, result in results)
    if name == "workload_raw":
        assert modes == {bpc.RAW_MODE: len(results)}, modes
    if name == "workload_literal":
        assert all(result.mode != bpc.RAW_MODE and result.matches == 0 for _, _, result in results)
    if name == "workload_match":
        assert all(result.mode != bpc.RAW_MODE for _, _, result in results)
    if name == "after_reset":
        assert modes == {bpc.RAW_MODE: len(results)}, modes
    if name == "tables":
        for plane in range(4):
            seen = {result.mode for _, number, result in results if number == plane}
            assert seen == {0, 1, 2, 3, 4}, (plane, seen)
    if name == "directed_r6":
        found = {(token.distance, token.length) for _, _, result in results
                 for token in result.tokens if token.is_match}
        distances = {distance for distance, _ in found}
        assert set(range(1, 49)) <= distances, sorted(set(range(1, 49)) - distances)
        assert any(length == bpc.MAX_MATCH for _, length in found)
        assert any(length > distance for distance, length in found)
        overlapping = sum(1 for distance, length in found if length > distance)
        return f"distances 1 to 48 all matched, {overlapping} overlapping distance and length pairs"
    if name == "directed_r14":
        deferred = 0
        for frame_number, _, result in results:
            for token in result.tokens:
                source = token.position - token.distance
                if token.is_match and 253 - 256 <= source <= 255 - 256:
                    deferred += 1
        assert deferred >= 4 * 7 * 3
        assert all(result.mode == 0 for _, _, result in results)
        return f"matches from a deferred position {deferred}"
    if name == "directed_r15":
        for _, _, result in results[:16]:
            assert result.mode not in (0, bpc.RAW_MODE), result.mode
        for _, _, result in results[16:20]:
            assert result.mode == 0, result.mode
        for _, _, result in results[20:24]:
            assert result.mode == bpc.RAW_MODE, result.mode
    if name == "stream_end":
        assert modes == {bpc.RAW_MODE: len(results)}, modes
        ends = 0
        for frame in frames:
            for result in frame.planes:
                tokens = result.tokens
                if frame.last:
                    assert tokens[-4].is_match and tokens[-4].position == 253 - STREAM_END_MATCH
                    assert tokens[-4].length == STREAM_END_MATCH
                    assert all(not token.is_match for token in tokens[-3:])
                    ends += 1
        runs = 0
        for frame in frames[5:7]:
            for result in frame.planes:
                literals = {token.position for token in result.tokens if not token.is_match}
                assert set(range(RUN_START, RUN_MATCH)) <= literals
                assert result.tokens[-1].is_match and result.tokens[-1].position == RUN_MATCH
                runs += 1
        return f"{ends} stream ends after a {STREAM_END_MATCH}-byte match, {runs} plane blocks end on a literal run"
    return ""


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(directory, name, build, table_words, seed):
    rng = random.Random(seed)
    input_beats, table_enable = build(rng)
    frames = bpc.run(input_beats, table_words, table_enable)
    output_beats = [beat for frame in frames for beat in frame.beats()]

    # decode the frames and compare with the input
    decoded = bpc.decode(output_beats, table_words)
    expected = [(fmt, beats) for fmt, beats in bpc.split_streams(input_beats)]
    if decoded != expected:
        raise RuntimeError(f"{name}: decoded frames differ from the input")
    note = check_case(name, frames)

    folder = directory / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "input.hex").write_text(
        hex_lines((tuser << 129 | tlast << 128 | data for tuser, tlast, data in input_beats), 33))
    (folder / "output.hex").write_text(
        hex_lines((tlast << 128 | data for tlast, data in output_beats), 33))
    (folder / "tables.hex").write_text(hex_lines(table_words, 16))
    meta = [len(input_beats), len(output_beats), table_enable, len(frames)]
    (folder / "meta.hex").write_text(hex_lines(meta, 8))

    # report the case
    results = plane_results(frames)
    raw = sum(1 for _, _, result in results if result.mode == bpc.RAW_MODE)
    matches = sum(result.matches for _, _, result in results)
    literals = sum(result.literals for _, _, result in results)
    modes = Counter(result.mode for _, _, result in results)
    mode_text = " ".join(f"{mode}:{modes[mode]}" for mode in sorted(modes))
    print(f"{name:17s} blocks {len(frames):4d}  raw {raw:4d}  coded {len(results) - raw:4d}  "
          f"matches {matches:6d}  literals {literals:6d}  modes {mode_text}")
    if note:
        print(f"{'':17s} {note}")


def main(arguments):
    directory = Path(arguments[0]) if arguments else Path(__file__).resolve().parent.parent / "tests" / "cases"
    table_words = code_tables()
    for table in range(4):
        bpc.decode_table(table_words, table)
    started = time.time()
    for seed, (name, build) in enumerate(CASES, start=1):
        write_case(directory, name, build, table_words, seed)
    print(f"all {len(CASES)} cases decode to their input, {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
