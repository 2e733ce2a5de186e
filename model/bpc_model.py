# Turbot-BPC reference model

import sys
from pathlib import Path

BEATS_PER_BLOCK = 64
LANES_PER_BEAT = 4
BLOCK_BYTES = 256
PLANES = 4

HEAD_ENTRIES = 512
CHAIN_ENTRIES = 1024
POSITION_MASK = 0xFFFF
MAX_DISTANCE = 1016
MIN_MATCH = 4
MAX_MATCH = 35
RAW_BITS = 2048
RAW_MODE = 4

FP32 = 0
BF16 = 1


def hash4(data, position):
    """Return the 9-bit bucket of the four bytes at position."""
    x = (data[position]
         | data[position + 1] << 8
         | data[position + 2] << 16
         | data[position + 3] << 24)
    return (x ^ x >> 9 ^ x >> 18 ^ x >> 27) & 511


def table_entry(word, table):
    """Return (code length, code) of one table from a code-table word."""
    entry = (word >> (16 * table)) & 0xFFFF
    return entry >> 12, entry & 0xFFF


def codable(length):
    return 1 <= length <= 12


class Token:
    __slots__ = ("position", "symbol", "length", "distance")

    def __init__(self, position, symbol=None, length=0, distance=0):
        self.position = position
        self.symbol = symbol
        self.length = length
        self.distance = distance

    @property
    def is_match(self):
        return self.symbol is None

    def word(self):
        """Return the 16-bit token as the match side issues it."""
        if self.is_match:
            return 0x8000 | (self.length - MIN_MATCH) << 10 | self.distance
        return self.symbol

    def __repr__(self):
        if self.is_match:
            return f"M({self.length},{self.distance})@{self.position}"
        return f"L({self.symbol:02x})@{self.position}"


class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def put(self, value, width):
        self.value |= (value & ((1 << width) - 1)) << self.count
        self.count += width

    def words(self):
        total = (self.count + 63) // 64
        return [(self.value >> (64 * i)) & (2**64 - 1) for i in range(total)]


class Engine:
    """One plane engine: head and chain tables, stream history, coding."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.head = [0] * HEAD_ENTRIES
        self.chain = [0] * CHAIN_ENTRIES
        self.history = bytearray()
        self.deferred = []

    def insert(self, position):
        bucket = hash4(self.history, position)
        candidate = self.head[bucket]
        self.chain[position % CHAIN_ENTRIES] = candidate
        self.head[bucket] = position & POSITION_MASK
        return candidate

    def distance(self, candidate, position):
        """Return the distance of a valid candidate, else 0."""
        distance = (position - candidate) & POSITION_MASK
        if 1 <= distance <= MAX_DISTANCE and distance <= position:
            return distance
        return 0

    def match_length(self, position, distance, limit):
        data = self.history
        length = 0
        while length < limit and data[position + length] == data[position + length - distance]:
            length += 1
        return length

    def search(self, block, first):
        """Insert the block's positions and return its token list."""
        if first:
            self.history = bytearray()
            self.deferred = []
        base = len(self.history)
        self.history += block

        # insert the previous block's last three positions
        for position in self.deferred:
            self.insert(position)
        self.deferred = [base + BLOCK_BYTES - 3 + i for i in range(3)]

        # insert this block's own positions
        candidates = []
        for offset in range(BLOCK_BYTES - 3):
            position = base + offset
            c1 = self.insert(position)
            c2 = self.chain[c1 % CHAIN_ENTRIES]
            candidates.append((c1, c2))

        # code from the first byte
        tokens = []
        offset = 0
        while offset < BLOCK_BYTES:
            position = base + offset
            left = BLOCK_BYTES - offset
            best_length = 0
            best_distance = 0
            if left >= MIN_MATCH:
                c1, c2 = candidates[offset]
                d1 = self.distance(c1, position)
                if d1:
                    limit = min(MAX_MATCH, left)
                    best_length = self.match_length(position, d1, limit)
                    best_distance = d1
                    d2 = self.distance(c2, position)
                    if d2:
                        l2 = self.match_length(position, d2, limit)
                        if l2 > best_length or (l2 == best_length and d2 < best_distance):
                            best_length = l2
                            best_distance = d2
            if best_length >= MIN_MATCH:
                tokens.append(Token(offset, length=best_length, distance=best_distance))
                offset += best_length
            else:
                tokens.append(Token(offset, symbol=block[offset]))
                offset += 1
        return tokens


def choose_table(tokens, table_words, table_enable):
    """Return (mode, payload bits) for a block's tokens."""
    best_mode = RAW_MODE
    best_cost = RAW_BITS
    for table in range(4):
        if not (table_enable >> table) & 1:
            continue
        cost = 0
        usable = True
        for token in tokens:
            if token.is_match:
                cost += 16
                continue
            length, _ = table_entry(table_words[token.symbol], table)
            if not codable(length):
                usable = False
                break
            cost += 1 + length
        if usable and cost < best_cost:
            best_mode = table
            best_cost = cost
    return best_mode, best_cost


def pack(tokens, table_words, table):
    writer = BitWriter()
    for token in tokens:
        if token.is_match:
            writer.put(1, 1)
            writer.put(token.length - MIN_MATCH, 5)
            writer.put(token.distance, 10)
        else:
            length, code = table_entry(table_words[token.symbol], table)
            writer.put(0, 1)
            writer.put(code, length)
    return writer


def raw_words(block):
    return [int.from_bytes(block[8 * i:8 * i + 8], "little") for i in range(32)]


class PlaneResult:
    def __init__(self, tokens, mode, bits, words):
        self.tokens = tokens
        self.mode = mode
        self.bits = bits
        self.words = words

    @property
    def descriptor(self):
        return self.bits | self.mode << 12

    @property
    def matches(self):
        return sum(1 for token in self.tokens if token.is_match)

    @property
    def literals(self):
        return sum(1 for token in self.tokens if not token.is_match)


class Frame:
    def __init__(self, value_count, fmt, first, last, block_index, planes):
        self.value_count = value_count
        self.format = fmt
        self.first = first
        self.last = last
        self.block_index = block_index
        self.planes = planes

    def header(self):
        low = (self.value_count
               | self.format << 10
               | self.first << 11
               | self.last << 12
               | (self.block_index & 0xFFFF) << 16)
        high = 0
        for plane, result in enumerate(self.planes):
            high |= result.descriptor << (16 * plane)
        return low | high << 64

    def beats(self):
        """Return the frame as a list of (tlast, tdata) beats."""
        words = []
        for result in self.planes:
            payload = list(result.words)
            if len(payload) % 2:
                payload.append(0)
            words += payload
        beats = [self.header()]
        for i in range(0, len(words), 2):
            beats.append(words[i] | words[i + 1] << 64)
        return [(int(i == len(beats) - 1), data) for i, data in enumerate(beats)]


def split_planes(beats):
    """Return the four plane byte strings of one block of 64 beats."""
    planes = [bytearray(BLOCK_BYTES) for _ in range(PLANES)]
    for beat_number, data in enumerate(beats):
        for lane in range(LANES_PER_BEAT):
            k = beat_number * LANES_PER_BEAT + lane
            for plane in range(PLANES):
                planes[plane][k] = (data >> (32 * lane + 8 * plane)) & 0xFF
    return planes


def join_planes(planes, beat_count):
    """Return beat_count beats rebuilt from four plane byte strings."""
    beats = []
    for beat_number in range(beat_count):
        data = 0
        for lane in range(LANES_PER_BEAT):
            k = beat_number * LANES_PER_BEAT + lane
            for plane in range(PLANES):
                data |= planes[plane][k] << (32 * lane + 8 * plane)
        beats.append(data)
    return beats


class Slice:
    """The slice as seen at its ports: streams of beats in, frames out.

    The code tables are one list of 256 words (symbol s, table t in bits
    16t+15 to 16t), loaded into all four engines. A new Slice is the state
    after a core reset.
    """

    def __init__(self, table_words, table_enable):
        self.table_words = list(table_words)
        self.table_enable = table_enable
        self.engines = [Engine() for _ in range(PLANES)]

    def core_reset(self):
        self.table_enable = 0
        for engine in self.engines:
            engine.reset()

    def block(self, beats, fmt, first, last, block_index):
        planes = split_planes(beats + [0] * (BEATS_PER_BLOCK - len(beats)))
        results = []
        for engine, plane_bytes in zip(self.engines, planes):
            tokens = engine.search(plane_bytes, first)
            mode, bits = choose_table(tokens, self.table_words, self.table_enable)
            if mode == RAW_MODE:
                words = raw_words(plane_bytes)
            else:
                words = pack(tokens, self.table_words, mode).words()
            results.append(PlaneResult(tokens, mode, bits, words))
        value_count = len(beats) * LANES_PER_BEAT * (2 if fmt == BF16 else 1)
        return Frame(value_count, fmt, int(first), int(last), block_index, results)

    def stream(self, fmt, beats):
        """Code one stream (a list of 128-bit beats) and return its frames."""
        frames = []
        for start in range(0, len(beats), BEATS_PER_BLOCK):
            chunk = beats[start:start + BEATS_PER_BLOCK]
            last = start + BEATS_PER_BLOCK >= len(beats)
            frames.append(self.block(chunk, fmt, start == 0, last, start // BEATS_PER_BLOCK))
        return frames


# Input and output beats

def stream_beats(fmt, beats, other_tuser=None):
    """Return (tuser, tlast, tdata) beats of one stream."""
    result = []
    for i, data in enumerate(beats):
        tuser = fmt if i == 0 or other_tuser is None else other_tuser
        result.append((tuser, int(i == len(beats) - 1), data))
    return result


def split_streams(input_beats):
    """Return [(format, [tdata])] from (tuser, tlast, tdata) beats."""
    streams = []
    current = None
    for tuser, tlast, data in input_beats:
        if current is None:
            current = (tuser, [])
        current[1].append(data)
        if tlast:
            streams.append(current)
            current = None
    if current is not None:
        raise ValueError("input ends inside a stream")
    return streams


def run(input_beats, table_words, table_enable):
    """Return the frames that a fresh slice sends for the given input beats."""
    bpc = Slice(table_words, table_enable)
    frames = []
    for fmt, beats in split_streams(input_beats):
        frames += bpc.stream(fmt, beats)
    return frames


# Decoder

class BitReader:
    def __init__(self, words):
        self.value = 0
        for i, word in enumerate(words):
            self.value |= word << (64 * i)
        self.count = 0

    def get(self, width):
        value = (self.value >> self.count) & ((1 << width) - 1)
        self.count += width
        return value


def decode_table(table_words, table):
    codes = {}
    for symbol, word in enumerate(table_words):
        length, code = table_entry(word, table)
        if codable(length):
            key = (length, code & ((1 << length) - 1))
            if key in codes:
                raise ValueError(f"table {table} codes two symbols as {key}")
            codes[key] = symbol
    return codes


def decode_payload(words, bits, codes, history):
    """Append one coded plane block to history."""
    reader = BitReader(words)
    produced = 0
    while produced < BLOCK_BYTES:
        if reader.get(1):
            length = reader.get(5) + MIN_MATCH
            distance = reader.get(10)
            if not 1 <= distance <= MAX_DISTANCE or distance > len(history):
                raise ValueError(f"bad distance {distance}")
            for _ in range(length):
                history.append(history[-distance])
            produced += length
            continue
        code = 0
        for length in range(1, 13):
            code |= reader.get(1) << (length - 1)
            if (length, code) in codes:
                history.append(codes[(length, code)])
                break
        else:
            raise ValueError("no code matches")
        produced += 1
    if produced != BLOCK_BYTES:
        raise ValueError("match crosses the block end")
    if reader.count != bits:
        raise ValueError(f"payload has {reader.count} bits, descriptor says {bits}")
    if reader.value >> bits:
        raise ValueError("payload padding is not zero")


def decode(output_beats, table_words):
    """Return [(format, [tdata])] streams decoded from (tlast, tdata) beats."""
    codes = [decode_table(table_words, table) for table in range(4)]
    histories = [bytearray() for _ in range(PLANES)]
    streams = []
    expected_index = 0
    position = 0
    while position < len(output_beats):
        start = position
        header = output_beats[position][1]
        position += 1
        value_count = header & 0x3FF
        fmt = header >> 10 & 1
        first = header >> 11 & 1
        last = header >> 12 & 1
        block_index = header >> 16 & 0xFFFF
        if header >> 13 & 7 or header >> 32 & 0xFFFFFFFF:
            raise ValueError("reserved header bits set")
        if first:
            expected_index = 0
            streams.append((fmt, []))
        if block_index != expected_index or not streams or streams[-1][0] != fmt:
            raise ValueError(f"block {block_index} out of order")
        expected_index += 1

        # gather payload words
        descriptors = [(header >> (64 + 16 * plane)) & 0xFFFF for plane in range(PLANES)]
        planes = []
        for plane, descriptor in enumerate(descriptors):
            bits = descriptor & 0xFFF
            mode = descriptor >> 12
            count = 32 if mode == RAW_MODE else (bits + 63) // 64
            padded = count + count % 2
            words = []
            for i in range(padded // 2):
                tlast, data = output_beats[position + i]
                words += [data & (2**64 - 1), data >> 64]
            position += padded // 2
            words = words[:count]
            if first:
                histories[plane] = bytearray()
            history = histories[plane]
            if mode == RAW_MODE:
                if bits != RAW_BITS:
                    raise ValueError("raw payload length is not 2,048")
                for word in words:
                    history += word.to_bytes(8, "little")
            elif mode < 4:
                decode_payload(words, bits, codes[mode], history)
            else:
                raise ValueError(f"bad mode {mode}")
            planes.append(history[-BLOCK_BYTES:])
        if [beat[0] for beat in output_beats[start:position]] != [0] * (position - start - 1) + [1]:
            raise ValueError("tlast is not on the last beat of the frame")

        lanes = value_count // (2 if fmt == BF16 else 1)
        if lanes % LANES_PER_BEAT or not 0 < lanes <= BLOCK_BYTES:
            raise ValueError(f"bad value count {value_count}")
        streams[-1][1].extend(join_planes(planes, lanes // LANES_PER_BEAT))
        if not last and lanes != BLOCK_BYTES:
            raise ValueError("short block that is not last")
    return streams


# Case files

def read_hex(path):
    return [int(line.split()[0], 16) for line in Path(path).read_text().splitlines() if line.strip()]


def read_case(case_dir):
    """Return (input beats, output beats, table words, table enable) of a case."""
    case_dir = Path(case_dir)
    input_beats = [(v >> 129 & 1, v >> 128 & 1, v & (2**128 - 1)) for v in read_hex(case_dir / "input.hex")]
    output_beats = [(v >> 128 & 1, v & (2**128 - 1)) for v in read_hex(case_dir / "output.hex")]
    table_words = read_hex(case_dir / "tables.hex")
    meta = read_hex(case_dir / "meta.hex")
    return input_beats, output_beats, table_words, meta[2]


def block_tokens(case_dir, frame, plane):
    """Return the token words that engine `plane` issues for frame `frame` of a case.

    Call it as block_tokens("tests/cases/directed_r6", 3, 0), or from the shell
    as "python3 model/bpc_model.py tokens tests/cases/directed_r6 3 0". Frames
    count from 0 in the order of the case's output. Each word is coded as the
    match side issues it: bit 15 set for a match with bits 14:10 holding
    length - 4 and bits 9:0 the distance, bit 15 clear for a literal with the
    symbol in bits 7:0.
    """
    input_beats, _, table_words, table_enable = read_case(case_dir)
    frames = run(input_beats, table_words, table_enable)
    return [token.word() for token in frames[frame].planes[plane].tokens]


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "tokens":
        for word in block_tokens(arguments[1], int(arguments[2]), int(arguments[3])):
            print(f"{word:04x}")
        return 0
    if len(arguments) == 2 and arguments[0] == "check":
        input_beats, output_beats, table_words, table_enable = read_case(arguments[1])
        frames = run(input_beats, table_words, table_enable)
        expected = [beat for frame in frames for beat in frame.beats()]
        if expected != output_beats:
            print("FAIL output differs from the model")
            return 1
        print(f"PASS {len(frames)} frames")
        return 0
    print("usage: bpc_model.py tokens CASE_DIR FRAME PLANE | check CASE_DIR")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
